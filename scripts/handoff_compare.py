#!/usr/bin/env python3
"""Port slacks of the Liberty view in its wrapper against the flat block's, by port group.

Usage: scripts/handoff_compare.py [NAME=]BASE.tsv [NAME=]OTHER.tsv [[NAME=]MORE.tsv ...]
Prints an RST table of the worst setup and hold slack of each group in every file, and the largest
difference of any port of OTHER from its figure in BASE. Exits 1 when a port is missing from a file.
"""
import re
import sys


def slacks(path):
    table = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            port, direction, setup, hold = line.rstrip("\n").split("\t")
            table[port] = (direction, number(setup), number(hold))
    return table


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    # An unconstrained port reads as a huge slack
    return None if abs(value) > 1e20 else value


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "none" if value is None else "%+.3f" % value


def main():
    tables = []
    for argument in sys.argv[1:]:
        name, _, path = argument.rpartition("=")
        tables.append((name or path, slacks(path)))
    (base_name, flat), others = tables[0], tables[1:]
    missing = [(name, port) for name, table in others for port in flat if port not in table]
    for name, port in missing:
        print(f"handoff_compare: {port} missing in {name}", file=sys.stderr)

    groups = {}
    for port in flat:
        groups.setdefault(group_of(port), []).append(port)
    header = ["Ports", "Check", base_name] + [name for name, _ in others] + [f"{others[0][0]} - {base_name}"]
    rows = []
    for group, ports in groups.items():
        for check, column in (("setup", 1), ("hold", 2)):
            row = [group + (f" ({len(ports)})" if len(ports) > 1 else ""), check,
                   show(worst(flat[port][column] for port in ports))]
            largest = None
            for index, (name, table) in enumerate(others):
                row.append(show(worst(table[port][column] for port in ports if port in table)))
                if index > 0:
                    continue
                for port in ports:
                    if port in table and flat[port][column] is not None and table[port][column] is not None:
                        difference = table[port][column] - flat[port][column]
                        if largest is None or abs(difference) > abs(largest):
                            largest = difference
            row.append(show(largest))
            rows.append(row)

    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(item.ljust(width) for item, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(item.ljust(width) for item, width in zip(row, widths)))
    print(rule)
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
