#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stamp.py : content stamp of a stage's inputs for make
# -----------------------------------------------------------------------------
"""stamp.py STAMP [FILE ...] [-- TEXT ...]

Write the SHA-256 of the named files' contents and of the text words into
STAMP, but only when it differs from what STAMP holds, so that its date moves
only when an input's content changes. A missing input is an error."""

import hashlib
import os
import sys


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit(__doc__)
    stamp, rest = args[0], args[1:]
    files, words = (rest[:rest.index("--")], rest[rest.index("--") + 1:]) if "--" in rest else (rest, [])
    digest = hashlib.sha256()
    lines = []
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        with open(path, "rb") as handle:
            file_digest = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"{file_digest}  {path}")
    lines.append("text " + hashlib.sha256(" ".join(words).encode()).hexdigest())
    for line in lines:
        digest.update(line.encode() + b"\n")
    text = digest.hexdigest() + "\n" + "\n".join(lines) + "\n"
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
