#!/usr/bin/env python3
"""Condenses the flat run's port slack tables into one reStructuredText table.

Usage: scripts/port_table.py SLOW_TSV FAST_TSV

SLOW_TSV gives setup (build/flat/ports_func_slow.tsv) and FAST_TSV hold (ports_func_fast.tsv).
Each row of a table is a lane port or bus bit, with the worst slack of any path through it in
each lane instance. Bits of one bus are condensed to their worst; a dash or an infinite slack
is "no path".
A missing file, a short row or an unreadable figure stops the script with an error.
"""
import re
import sys


def read(path, columns):
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    header, body = rows[0], rows[1:]
    if len(header) != 9 or header[0] != "port":
        sys.exit(f"{path}: unexpected header {header}")
    table = {}
    for row in body:
        if len(row) != 9:
            sys.exit(f"{path}: row of {len(row)} fields: {row}")
        stem = re.sub(r"\[\d+\]$", "[*]", row[0])
        values = []
        for field in row[columns]:
            if field.lower() in ("-", "", "inf", "-inf"):
                values.append(None)
            else:
                try:
                    values.append(float(field))
                except ValueError:
                    sys.exit(f"{path}: unreadable figure '{field}' in {row}")
        old = table.get(stem, [None] * 4)
        table[stem] = [v if o is None else o if v is None else min(o, v) for o, v in zip(old, values)]
    return table


def cell(value):
    return "no path" if value is None else f"{value:+.3f}"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    setup, hold = read(sys.argv[1], slice(1, 5)), read(sys.argv[2], slice(5, 9))
    if set(setup) != set(hold):
        sys.exit("the two tables name different ports")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    titles = ["port", "setup, lane 0", "lane 1", "lane 2", "lane 3", "hold, lane 0", "lane 1", "lane 2", "lane 3"]
    print(f"   * - {titles[0]}")
    for title in titles[1:]:
        print(f"     - {title}")
    for stem in sorted(setup):
        print(f"   * - ``{stem}``")
        for value in setup[stem] + hold[stem]:
            print(f"     - {cell(value)}")


if __name__ == "__main__":
    main()
