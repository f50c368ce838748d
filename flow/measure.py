# -----------------------------------------------------------------------------
# measure.py : run one command, then record its time and peak memory
# -----------------------------------------------------------------------------
"""python3 flow/measure.py RECORD LABEL -- COMMAND [ARGS...]

Runs COMMAND, then appends one line to RECORD:

    LABEL SECONDS s PEAK MB

PEAK is the largest resident set of the command or of any process it
waited for (getrusage of the children). The exit status is the command's.

python3 flow/measure.py --system RECORD -- COMMAND [ARGS...]

Runs COMMAND and samples the machine's memory in use (MemTotal less
MemAvailable) every 5 s while it runs, then appends the peak and its time
to RECORD. A missing /proc/meminfo is an error, not a zero."""

import os
import resource
import subprocess
import sys
import threading
import time


def memory_in_use_mb():
    fields = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0])
    return (fields["MemTotal"] - fields["MemAvailable"]) / 1024.0


def main():
    args = sys.argv[1:]
    system = args[:1] == ["--system"]
    if system:
        args = args[1:]
    if "--" not in args:
        sys.exit(__doc__)
    split = args.index("--")
    head, command = args[:split], args[split + 1:]
    if not command or len(head) != (1 if system else 2):
        sys.exit(__doc__)
    record = head[0]
    label = "whole" if system else head[1]

    peak = [memory_in_use_mb(), 0.0]
    start = time.time()
    done = threading.Event()

    def sample():
        while not done.wait(5.0):
            value = memory_in_use_mb()
            if value > peak[0]:
                peak[0], peak[1] = value, time.time() - start

    sampler = threading.Thread(target=sample, daemon=True) if system else None
    if sampler:
        sampler.start()
    status = subprocess.call(command)
    seconds = time.time() - start
    done.set()

    os.makedirs(os.path.dirname(os.path.abspath(record)), exist_ok=True)
    with open(record, "a") as handle:
        if system:
            handle.write(f"{label} {seconds:.0f} s, machine memory in use at most {peak[0]:.0f} MB "
                         f"({peak[1]:.0f} s in)\n")
        else:
            rss = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0
            handle.write(f"{label} {seconds:.0f} s {rss:.0f} MB\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
