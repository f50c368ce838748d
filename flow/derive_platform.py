#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# derive_platform.py : seven-layer ASAP7 technology from the kit
# -----------------------------------------------------------------------------
"""Write the technology LEF, layer RC script and OpenRCX rules of the
seven-layer stack into an output folder, taking the kit's files as they are
and dropping M8, M9, V7, V8, V9 and everything that uses them."""

import argparse
import hashlib
import json
import os
import re
import sys

REMOVED_ROUTING = ("M8", "M9")
REMOVED_CUT = ("V7", "V8", "V9")
REMOVED = REMOVED_ROUTING + REMOVED_CUT

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
SET_RC = "setRC.tcl"
RCX_RULES = "rcx_patterns.rules"

DERIVED = {
    TECH_LEF: "asap7_tech_7m.lef",
    SET_RC: "setRC_7m.tcl",
    RCX_RULES: "rcx_patterns_7m.rules",
}


# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------

BLOCK_START = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
LAYER_REF = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def lef_blocks(lines):
    """Split into (kind, name, lines) chunks; text between blocks has kind None."""
    chunks = []
    index = 0
    while index < len(lines):
        match = BLOCK_START.match(lines[index])
        if not match:
            chunks.append((None, None, [lines[index]]))
            index += 1
            continue
        kind, name = match.groups()
        end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
        stop = index + 1
        while stop < len(lines) and not end.match(lines[stop]):
            stop += 1
        if stop == len(lines):
            sys.exit(f"derive_platform: {kind} {name} has no END")
        chunks.append((kind, name, lines[index:stop + 1]))
        index = stop + 1
    return chunks


def block_layers(chunk_lines):
    return {m.group(1) for m in map(LAYER_REF.match, chunk_lines) if m}


def derive_lef(lines):
    kept, dropped = [], []
    for kind, name, chunk in lef_blocks(lines):
        if kind == "LAYER" and name in REMOVED:
            dropped.append(f"LAYER {name}")
            continue
        if kind in ("VIA", "VIARULE") and block_layers(chunk) & set(REMOVED):
            dropped.append(f"{kind} {name}")
            continue
        kept.extend(chunk)
    return kept, dropped


# -----------------------------------------------------------------------------
# Layer RC script
# -----------------------------------------------------------------------------

RC_LINE = re.compile(r"^\s*set_layer_rc\s+.*-(?:layer|via)\s+(\S+)")


def derive_set_rc(lines):
    kept, dropped = [], []
    for line in lines:
        match = RC_LINE.match(line)
        if match and match.group(1) in REMOVED:
            dropped.append(line.strip())
            continue
        kept.append(line)
    return kept, dropped


# -----------------------------------------------------------------------------
# OpenRCX rules
# -----------------------------------------------------------------------------
# The rules number metals by routing level (M1 = 1 ... M9 = 9, Pad = 10).
# Sections of M8 and M9, and every table that names level 8 or 9 as a
# neighbour, are dropped. Pad then sits at level 8 in the database, so its
# level is renumbered to 8 and LayerCount lowered to match; the tables
# themselves are copied unchanged.

SECTION = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b(.*)$")
OLD_PAD_LEVEL = 10
NEW_PAD_LEVEL = 8
DROPPED_LEVELS = {8, 9}


def rcx_sections(lines):
    """Header lines, then one chunk per 'Metal N ...' line up to the next one."""
    header, sections, current = [], [], None
    for line in lines:
        if SECTION.match(line):
            current = [line]
            sections.append(current)
        elif current is None:
            header.append(line)
        else:
            current.append(line)
    return header, sections


def renumber(level):
    return NEW_PAD_LEVEL if level == OLD_PAD_LEVEL else level


def derive_rcx(lines):
    header, sections = rcx_sections(lines)
    kept, dropped = [], []
    for line in header:
        if line.startswith("LayerCount"):
            line = f"LayerCount {renumber(int(line.split()[1]))}\n"
        kept.append(line)
    for chunk in sections:
        metal, kind, rest = SECTION.match(chunk[0]).groups()
        metal = int(metal)
        neighbours = {int(n) for n in re.findall(r"\d+", rest)}
        if metal in DROPPED_LEVELS or neighbours & DROPPED_LEVELS:
            dropped.append(chunk[0].strip())
            continue
        text = re.sub(r"\d+", lambda m: str(renumber(int(m.group()))), rest)
        first = f"Metal {renumber(metal)} {kind}{text}\n"
        kept.append(first)
        kept.extend(chunk[1:])
    return kept, dropped


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    record = {"kit": os.path.abspath(args.kit), "removed": list(REMOVED), "files": {}}
    for source, derive in ((TECH_LEF, derive_lef), (SET_RC, derive_set_rc), (RCX_RULES, derive_rcx)):
        path = os.path.join(args.kit, source)
        with open(path) as handle:
            lines = handle.readlines()
        kept, dropped = derive(lines)
        if not dropped:
            sys.exit(f"derive_platform: nothing removed from {path}")
        target = os.path.join(args.out, DERIVED[source])
        with open(target, "w") as handle:
            handle.writelines(kept)
        record["files"][DERIVED[source]] = {
            "source": source, "source_sha256": digest(path), "dropped": dropped,
        }
        print(f"derive_platform: {DERIVED[source]} from {source}, {len(dropped)} entries dropped")

    with open(os.path.join(args.out, "derived.json"), "w") as handle:
        json.dump(record, handle, indent=2)


if __name__ == "__main__":
    main()
