"""Power by kind, as an RST table, from per-instance power.

The kinds come from scripts/power_report.tcl's TSV of the same database (--kinds). The figures
come from that TSV or from sign-off's power/instances.tsv (--power), joined by instance name;
every instance of either file must be in the other, else the script fails. --leakage adds the
leakage column of another corner's TSV from power_report.tcl (for example SS beside TT).

    python3 scripts/power_table.py --kinds build/power/rxfe_trib_tt.tsv \
        --power build/signoff/rxfe_trib/power/instances.tsv --leakage build/power/rxfe_trib_ss.tsv \
        --title "rxfe_trib, release 1.1" [--logic-units] [--csv out.csv]
"""
import argparse
import csv
import sys
from collections import OrderedDict

ORDER = ["clock tree buffers", "clock gates", "registers", "hold buffers", "repair buffers", "port buffers"]


class Unusable(Exception):
    pass


def read_tsv(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows:
        raise Unusable(f"{path}: empty")
    return rows[0], rows[1:]


def column(header, path, *names):
    lowered = [name.strip().lower() for name in header]
    for name in names:
        if name in lowered:
            return lowered.index(name)
    raise Unusable(f"{path}: no column {' or '.join(names)} in {header}")


def read_power(path):
    """instance -> (internal, switching, leakage) in mW, from either file's columns."""
    header, rows = read_tsv(path)
    name = column(header, path, "instance", "inst", "name")
    scale = 1.0
    try:
        internal = column(header, path, "internal_mw")
        switching = column(header, path, "switching_mw")
        leakage = column(header, path, "leakage_mw")
    except Unusable:
        internal = column(header, path, "internal_w", "internal")
        switching = column(header, path, "switching_w", "switching")
        leakage = column(header, path, "leakage_w", "leakage")
        scale = 1e3
    power = {}
    for number, row in enumerate(rows, 2):
        try:
            power[row[name].replace("\\", "")] = tuple(float(row[index]) * scale for index in (internal, switching, leakage))
        except (IndexError, ValueError):
            raise Unusable(f"{path}:{number}: unparsed line {row}")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--power")
    parser.add_argument("--leakage")
    parser.add_argument("--leakage-label", default="SS")
    parser.add_argument("--title", required=True)
    parser.add_argument("--logic-units", action="store_true", help="one row per logic unit")
    parser.add_argument("--csv")
    args = parser.parse_args()
    try:
        header, rows = read_tsv(args.kinds)
        name, kind = column(header, args.kinds, "instance"), column(header, args.kinds, "kind")
        kinds = {row[name].replace("\\", ""): row[kind] for row in rows}
        power = read_power(args.power or args.kinds)
        missing = sorted(set(power) ^ set(kinds))
        if missing:
            raise Unusable(f"{len(missing)} instances are in one file only, e.g. {missing[:3]}")
        leakage = read_power(args.leakage) if args.leakage else None
        if leakage is not None and set(leakage) != set(kinds):
            raise Unusable(f"{args.leakage}: not the same instances")
    except (Unusable, OSError) as error:
        print(f"power-table: {error}")
        return 1

    def group(kind):
        if kind.startswith("logic ") and not args.logic_units:
            return "other logic"
        return kind

    sums = OrderedDict()
    for instance, values in power.items():
        key = group(kinds[instance])
        entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index in range(3):
            entry[index + 1] += values[index]
        if leakage is not None:
            entry[4] += leakage[instance][2]
    keys = [key for key in ORDER if key in sums]
    outside = ("SRAM", "partitions")
    keys += sorted(key for key in sums if key not in ORDER and key not in ("tap, filler and decap",) + outside)
    keys += [key for key in ("tap, filler and decap",) + outside if key in sums]
    total = [sum(sums[key][index] for key in keys) for index in range(5)]
    logic = [total[index] - sum(sums.get(key, [0] * 5)[index] for key in outside) for index in range(5)]
    logic[0] -= sums.get("tap, filler and decap", [0])[0]  # cells: the logic's own, as sign-off counts them

    columns = ["kind", "cells", "internal mW", "switching mW", "leakage mW (TT)", "total mW", "share of logic"]
    if leakage is not None:
        columns.insert(5, f"leakage mW ({args.leakage_label})")
    lines = [args.title, "", ".. list-table::", "   :header-rows: 1", ""]
    records = []

    def add(label, entry, share):
        total_mw = entry[1] + entry[2] + entry[3]
        cells = [label, f"{entry[0]:,}", f"{entry[1]:.3f}", f"{entry[2]:.3f}", f"{entry[3]:.4f}", f"{total_mw:.3f}",
                 share]
        if leakage is not None:
            cells.insert(5, f"{entry[4]:.4f}")
        records.append(cells)

    logic_total = logic[1] + logic[2] + logic[3]
    for key in keys:
        entry = sums[key]
        share = "" if key in outside else f"{100 * (entry[1] + entry[2] + entry[3]) / logic_total:.1f}%"
        add(key, entry, share)
    add("logic (all but SRAM" + (" and partitions" if "partitions" in sums else "") + ")", logic, "100.0%")
    add("total", total, "")
    lines.append("   * - " + "\n     - ".join(columns))
    for cells in records:
        lines.append("   * - " + "\n     - ".join(cells))
    print("\n".join(lines) + "\n")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(columns)
            writer.writerows(records)
    return 0


if __name__ == "__main__":
    sys.exit(main())
