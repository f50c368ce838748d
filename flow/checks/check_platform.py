#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_platform.py : derived technology differs from the kit only by M8/M9
# -----------------------------------------------------------------------------
"""Compare the derived technology files with the kit's. Every difference must
be the removal of M8, M9, V7, V8, V9 or of an entry that uses them (and the
renumbering of the Pad level in the OpenRCX rules). Exit 1 on any other."""

import argparse
import difflib
import os
import re
import subprocess
import sys
import tempfile

REMOVED = {"M8", "M9", "V7", "V8", "V9"}
KEPT_ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "Pad"]
KEPT_CUT = ["V0", "V1", "V2", "V3", "V4", "V5", "V6"]

PAIRS = (
    ("lef/asap7_tech_1x_201209.lef", "asap7_tech_7m.lef"),
    ("setRC.tcl", "setRC_7m.tcl"),
    ("rcx_patterns.rules", "rcx_patterns_7m.rules"),
)

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read(path):
    with open(path) as handle:
        return handle.read().splitlines()


def deleted_hunks(kit, derived, label):
    """Derived must be the kit with whole hunks deleted; return those hunks."""
    hunks = []
    matcher = difflib.SequenceMatcher(None, kit, derived, autojunk=False)
    for tag, i1, i2, j1, j2 in matcher.get_opcodes():
        if tag == "equal":
            continue
        if tag != "delete":
            fail(f"{label}: lines {i1 + 1}-{i2} of the kit were {tag}d, not deleted")
            continue
        hunks.append(kit[i1:i2])
    return hunks


# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------

def lef_items(lines):
    """Top-level LAYER, VIA and VIARULE blocks as single items, other lines
    alone; blank lines carry nothing and are left out."""
    items, index = [], 0
    while index < len(lines):
        head = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", lines[index])
        if not head:
            if lines[index].strip():
                items.append(("TEXT", None, (lines[index],)))
            index += 1
            continue
        stop = index + 1
        while stop < len(lines) and not re.match(r"^\s*END\s+" + re.escape(head.group(2)) + r"\s*$", lines[stop]):
            stop += 1
        items.append((head.group(1), head.group(2), tuple(lines[index:stop + 1])))
        index = stop + 1
    return items


def check_lef(kit, derived):
    label = "technology LEF"
    kit_items, new_items = lef_items(kit), lef_items(derived)
    matcher = difflib.SequenceMatcher(None, kit_items, new_items, autojunk=False)
    removed = []
    for tag, i1, i2, j1, j2 in matcher.get_opcodes():
        if tag == "equal":
            continue
        if tag != "delete":
            fail(f"{label}: kit items {i1 + 1}-{i2} were {tag}d, not deleted")
            continue
        removed.extend(kit_items[i1:i2])
    for kind, name, text in removed:
        if kind == "TEXT":
            fail(f"{label}: line {text[0].strip()!r} outside the removed blocks was deleted")
            continue
        uses = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "\n".join(text), re.M))
        if kind == "LAYER" and name not in REMOVED:
            fail(f"{label}: layer {name} was removed")
        if kind in ("VIA", "VIARULE") and not uses & REMOVED:
            fail(f"{label}: {kind} {name} was removed but uses none of {sorted(REMOVED)}")
    names = {(kind, name) for kind, name, _ in removed if kind != "TEXT"}
    for name in sorted(REMOVED):
        if ("LAYER", name) not in names:
            fail(f"{label}: layer {name} was not removed")
    for kind, name, text in new_items:
        if kind in ("VIA", "VIARULE") and set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "\n".join(text), re.M)) & REMOVED:
            fail(f"{label}: {kind} {name} still uses a removed layer")
    print(f"     {label}: removed {', '.join(f'{k} {n}' for k, n, _ in removed if k != 'TEXT')}")


# -----------------------------------------------------------------------------
# Layer RC script
# -----------------------------------------------------------------------------

def check_set_rc(kit, derived):
    label = "layer RC script"
    removed_lines = 0
    for hunk in deleted_hunks(kit, derived, label):
        for line in hunk:
            match = re.match(r"^\s*set_layer_rc\s+.*-(?:layer|via)\s+(\S+)", line)
            if not match or match.group(1) not in REMOVED:
                fail(f"{label}: removed line does not belong to M8/M9/V7/V8/V9: {line.strip()!r}")
            removed_lines += 1
    if not removed_lines:
        fail(f"{label}: nothing was removed")
    for line in derived:
        if re.search(r"-(?:layer|via)\s+(M8|M9|V7|V8|V9)\b", line):
            fail(f"{label}: still sets {line.strip()!r}")


# -----------------------------------------------------------------------------
# OpenRCX rules
# -----------------------------------------------------------------------------
# Levels are M1..M9 = 1..9 and Pad = 10 in the kit; Pad is 8 after M8 and M9 go.

SECTION = re.compile(r"^Metal\s+(\d+)\s+([A-Z]+)(.*)$")


def rcx_parse(lines, label):
    header, sections = [], []
    for line in lines:
        match = SECTION.match(line)
        if match:
            metal, kind, rest = match.groups()
            levels = tuple(int(n) for n in re.findall(r"\d+", rest))
            words = re.sub(r"\d+", "#", rest).split()
            sections.append([(int(metal), kind, levels, tuple(words)), []])
        elif sections:
            sections[-1][1].append(line)
        else:
            header.append(line)
    if not sections:
        fail(f"{label}: no sections found")
    return header, sections


def check_rcx(kit, derived):
    label = "OpenRCX rules"
    kit_header, kit_sections = rcx_parse(kit, label + " (kit)")
    new_header, new_sections = rcx_parse(derived, label)
    level_map = {n: n for n in range(0, 8)}
    level_map[10] = 8

    expected_header = [("LayerCount 8" if line.startswith("LayerCount") else line) for line in kit_header]
    if new_header != expected_header:
        fail(f"{label}: header differs beyond LayerCount")

    expected = []
    for (metal, kind, levels, words), body in kit_sections:
        if metal in (8, 9) or set(levels) & {8, 9}:
            continue
        expected.append(((level_map[metal], kind, tuple(level_map[n] for n in levels), words), body))
    got = [(tuple(key), body) for key, body in new_sections]
    if len(got) != len(expected):
        fail(f"{label}: {len(got)} sections, expected {len(expected)}")
    for (got_key, got_body), (want_key, want_body) in zip(got, expected):
        if got_key != want_key:
            fail(f"{label}: section {got_key} where {want_key} was expected")
            break
        if got_body != want_body:
            fail(f"{label}: table of section {got_key} differs from the kit's")
    for (metal, kind, levels, _), _ in new_sections:
        if metal > 8 or any(n > 8 for n in levels):
            fail(f"{label}: section Metal {metal} {kind} {levels} names a level above 8")


# -----------------------------------------------------------------------------
# Reading the LEF in OpenROAD
# -----------------------------------------------------------------------------

def check_openroad(lef):
    script = (
        f"read_lef {{{lef}}}\n"
        "foreach layer [[ord::get_db_tech] getLayers] {\n"
        "  puts \"LAYER [$layer getName] [$layer getType]\"\n"
        "}\n"
        "foreach via [[ord::get_db_tech] getVias] { puts \"VIA [$via getName]\" }\n"
        "foreach rule [[ord::get_db_tech] getViaGenerateRules] { puts \"RULE [$rule getName]\" }\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", path],
                                capture_output=True, text=True, timeout=120)
    finally:
        os.unlink(path)
    output = result.stdout + result.stderr
    if result.returncode != 0 or re.search(r"\[ERROR", output):
        fail(f"openroad could not read {lef}")
        return
    layers = re.findall(r"^LAYER (\S+) (\S+)", output, re.M)
    routing = [name for name, kind in layers if kind == "ROUTING"]
    cuts = [name for name, kind in layers if kind == "CUT"]
    if routing != KEPT_ROUTING:
        fail(f"openroad: routing layers {routing}, expected {KEPT_ROUTING}")
    if cuts != KEPT_CUT:
        fail(f"openroad: cut layers {cuts}, expected {KEPT_CUT}")
    print(f"openroad: routing {' '.join(routing)}; cut {' '.join(cuts)}; "
          f"{len(re.findall(r'^VIA ', output, re.M))} vias; {len(re.findall(r'^RULE ', output, re.M))} via rules")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--derived", required=True)
    args = parser.parse_args()

    checks = (check_lef, check_set_rc, check_rcx)
    for (source, target), check in zip(PAIRS, checks):
        kit_path = os.path.join(args.kit, source)
        new_path = os.path.join(args.derived, target)
        if not os.path.isfile(kit_path) or not os.path.isfile(new_path):
            fail(f"missing {kit_path if not os.path.isfile(kit_path) else new_path}")
            continue
        before = len(failures)
        check(read(kit_path), read(new_path))
        if len(failures) == before:
            print(f"ok   {target}")
    lef = os.path.join(args.derived, PAIRS[0][1])
    if os.path.isfile(lef):
        check_openroad(lef)

    if failures:
        print(f"check_platform: {len(failures)} failures")
        sys.exit(1)
    print("check_platform: derived technology matches the kit less M8, M9, V7, V8, V9")


if __name__ == "__main__":
    main()
