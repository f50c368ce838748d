#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# weight_map.py : weight table map generator and checker
# -----------------------------------------------------------------------------
"""Places the 33 weight tables in the seven weight macros and writes
rtl/weight_map_pkg.sv.

Table 3 * class + channel (channel 0 X, 1 Y, 2 B) has a rows and b columns.
Its even rows take a * b / 4 words in macro E from base BE and its odd rows
the same number of words in macro O from base BO. Tables are placed largest
first, each part in the least used macro that has room (the odd part not in
the macro of the even part). The sizes are powers of two, so every base is a
multiple of its part size.
"""

import argparse
import pathlib
import sys

MACROS = 7
MACRO_WORDS = 2048
TABLES = 33
CHANNEL_NAMES = ("X", "Y", "B")

CLASS_SIZES = (
    (8, 8), (8, 8), (8, 8), (8, 8),
    (8, 16), (16, 16), (8, 32), (16, 32),
    (32, 32), (32, 64), (64, 64),
)

CLASS_STRATEGIES = (
    "DCT8", "DCT2X2", "DCT4X4", "DCT4X8, DCT8X4",
    "DCT8X16, DCT16X8", "DCT16X16", "DCT8X32, DCT32X8",
    "DCT16X32, DCT32X16", "DCT32X32", "DCT32X64, DCT64X32", "DCT64X64",
)


class MapError(Exception):
    pass


def table_size(table):
    return CLASS_SIZES[table // 3]


def part_words(table):
    rows, cols = table_size(table)
    return rows * cols // 4


# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

def build_map():
    """Returns a list of 33 entries (even_macro, even_base, odd_macro, odd_base)."""
    order = sorted(range(TABLES), key=lambda table: (-part_words(table), table))
    used = [0] * MACROS
    table_map = [None] * TABLES
    for table in order:
        words = part_words(table)
        entry = []
        for parity in (0, 1):
            candidates = [macro for macro in range(MACROS)
                          if used[macro] + words <= MACRO_WORDS
                          and (parity == 0 or macro != entry[0])]
            if not candidates:
                raise MapError("table %d parity %d does not fit" % (table, parity))
            macro = min(candidates, key=lambda m: (used[m], m))
            entry += [macro, used[macro]]
            used[macro] += words
        table_map[table] = tuple(entry)
    return table_map


def bad_map():
    """A map with the odd rows of table 0 in the macro of its even rows."""
    table_map = build_map()
    even_macro, even_base = table_map[0][:2]
    end = max(base + part_words(table)
              for table, entry in enumerate(table_map)
              for macro, base in ((entry[0], entry[1]), (entry[2], entry[3]))
              if macro == even_macro)
    table_map[0] = (even_macro, even_base, even_macro, end)
    return table_map


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def check_map(table_map):
    """Raises MapError unless every table fits, none overlap and E != O."""
    if len(table_map) != TABLES:
        raise MapError("map has %d tables, expected %d" % (len(table_map), TABLES))

    owner = [[None] * MACRO_WORDS for _ in range(MACROS)]
    for table, (even_macro, even_base, odd_macro, odd_base) in enumerate(table_map):
        if even_macro == odd_macro:
            raise MapError("table %d has both parities in macro %d" % (table, even_macro))
        words = part_words(table)
        for parity, macro, base in ((0, even_macro, even_base), (1, odd_macro, odd_base)):
            if not 0 <= macro < MACROS:
                raise MapError("table %d parity %d in macro %d" % (table, parity, macro))
            if base < 0 or base + words > MACRO_WORDS:
                raise MapError("table %d parity %d does not fit in macro %d at %d"
                               % (table, parity, macro, base))
            for address in range(base, base + words):
                if owner[macro][address] is not None:
                    raise MapError("table %d parity %d overlaps table %d parity %d "
                                   "in macro %d at %d"
                                   % ((table, parity) + owner[macro][address]
                                      + (macro, address)))
                owner[macro][address] = (table, parity)
    return sum(1 for macro in owner for word in macro if word is not None)


def weight_location(table_map, table, row, column):
    """Macro, word and half (0 for bits [18:0], 1 for [37:19]) of T[row][column]."""
    rows, cols = table_size(table)
    even_macro, even_base, odd_macro, odd_base = table_map[table]
    word = (row // 2) * (cols // 2) + column // 2
    if row % 2 == 0:
        return even_macro, even_base + word, column % 2
    return odd_macro, odd_base + word, column % 2


# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

def package_text(table_map):
    rule = "// " + "-" * 77
    lines = [
        rule,
        "// weight_map_pkg.sv : weight table map, generated",
        rule,
        "// Generated by model/weight_map.py. Do not edit.",
        "",
        "package weight_map_pkg;",
        "",
    ]
    columns = (
        ("EVEN_MACRO", 3, 0), ("EVEN_BASE", 11, 1),
        ("ODD_MACRO", 3, 2), ("ODD_BASE", 11, 3),
    )
    for name, bits, field in columns:
        lines.append("  localparam logic [%d:0] %s [%d] = '{" % (bits - 1, name, TABLES))
        for table, entry in enumerate(table_map):
            separator = "," if table < TABLES - 1 else ""
            value = "%d'd%d%s" % (bits, entry[field], separator)
            lines.append("    %-10s// table %d" % (value, table))
        lines.append("  };")
        lines.append("")
    lines += ["endpackage", ""]
    return "\n".join(lines)


def rst_table(table_map):
    header = ("Table", "Class", "Channel", "Size", "Strategies", "E", "BE", "O", "BO")
    rows = []
    for table, (even_macro, even_base, odd_macro, odd_base) in enumerate(table_map):
        rows_a, cols_b = table_size(table)
        rows.append((str(table), str(table // 3), CHANNEL_NAMES[table % 3],
                     "%d x %d" % (rows_a, cols_b), CLASS_STRATEGIES[table // 3],
                     "W%d" % even_macro, str(even_base), "W%d" % odd_macro, str(odd_base)))
    widths = [max(len(header[i]), max(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    out = [".. table:: Weight table map", "", rule, line(header), rule]
    out += [line(row) for row in rows]
    out += [rule, ""]
    return "\n".join(out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="weight table map generator")
    parser.add_argument("--package", default="rtl/weight_map_pkg.sv",
                        help="package to write")
    parser.add_argument("--rst", action="store_true", help="print the map as an rst table")
    parser.add_argument("--bad-map", action="store_true",
                        help="put both parities of table 0 in one macro, so the check fails")
    parser.add_argument("--check-only", action="store_true", help="check and write nothing")
    args = parser.parse_args(argv)

    table_map = bad_map() if args.bad_map else build_map()
    try:
        words = check_map(table_map)
    except MapError as error:
        print("weight map check FAILED: %s" % error, file=sys.stderr)
        return 1
    print("weight map check passed: %d tables, %d of %d words used"
          % (TABLES, words, MACROS * MACRO_WORDS))

    if args.rst:
        print(rst_table(table_map))
    if not args.check_only:
        pathlib.Path(args.package).write_text(package_text(table_map))
        print("wrote %s" % args.package)
    return 0


if __name__ == "__main__":
    sys.exit(main())
