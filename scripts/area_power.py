#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

GROUPS = ("clock", "register", "hold_buffer", "port_buffer", "combinational", "macro", "physical")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASS_COLUMNS = ["instance", "master", "area_um2", "group"]
TOLERANCE_W = 1e-9


def fail(message):
    print(f"AREA POWER FAIL: {message}")
    sys.exit(1)


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path}: no such file")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path}: header is not {' '.join(columns)}")
    rows = {}
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{index}: {len(fields)} fields, not {len(columns)}")
        if fields[0] in rows:
            fail(f"{path}:{index}: {fields[0]} twice")
        rows[fields[0]] = fields[1:]
    if not rows:
        fail(f"{path}: no rows")
    return rows


def value(text, path, name):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: {name} has no number but {text}")


def report_power(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    try:
        figure = json.loads(path.read_text())["checks"]["power"]["figures"]["power_mw"]["value"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{path}: no power figure ({error})")
    return float(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", type=Path, required=True, help="instances.tsv of the sign-off power check")
    parser.add_argument("--classes", type=Path, required=True, help="classes.tsv of hold_buffers.tcl")
    parser.add_argument("--report", type=Path, help="report.json of the same sign-off run")
    parser.add_argument("--block-report", type=Path, action="append", default=[],
                        help="report.json of a hardened block that the table lists without power")
    args = parser.parse_args()

    power = read_table(args.power, POWER_COLUMNS)
    classes = read_table(args.classes, CLASS_COLUMNS)
    missing = sorted(set(power) - set(classes))
    extra = sorted(set(classes) - set(power))
    if missing or extra:
        fail(f"{len(missing)} table instances without a group ({missing[:3]}), "
             f"{len(extra)} grouped instances not in the table ({extra[:3]})")

    # sums by group, macros by cell
    sums = {}
    table_total = 0.0
    for name, (cell, internal, switching, leakage, total) in power.items():
        master, area, group = classes[name]
        if group not in GROUPS:
            fail(f"{args.classes}: {name} in an unknown group {group}")
        if master != cell:
            fail(f"{name} is {cell} in the power table and {master} in the groups")
        figures = [value(text, args.power, name) for text in (internal, switching, leakage, total)]
        if abs(sum(figures[:3]) - figures[3]) > TOLERANCE_W:
            fail(f"{name}: internal, switching and leakage do not add up to its total")
        key = f"macro {cell}" if group == "macro" else group
        entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += value(area, args.classes, name)
        for index, figure in enumerate(figures):
            entry[2 + index] += figure
        table_total += figures[3]
    group_total = sum(entry[5] for entry in sums.values())
    if abs(group_total - table_total) > TOLERANCE_W:
        fail(f"groups add up to {group_total:.12e} W, the table to {table_total:.12e} W")

    order = [key for group in GROUPS for key in sorted(sums) if key == group or key.startswith(f"{group} ")]
    print("group\tcells\tarea_um2\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_percent")
    for key in order:
        count, area, internal, switching, leakage, total = sums[key]
        print(f"{key}\t{count}\t{area:.2f}\t{internal * 1e3:.4f}\t{switching * 1e3:.4f}\t{leakage * 1e3:.4f}\t"
              f"{total * 1e3:.4f}\t{100 * total / table_total:.2f}")
    totals = [sum(sums[key][index] for key in order) for index in range(6)]
    print(f"table\t{totals[0]}\t{totals[1]:.2f}\t{totals[2] * 1e3:.4f}\t{totals[3] * 1e3:.4f}\t"
          f"{totals[4] * 1e3:.4f}\t{totals[5] * 1e3:.4f}\t100.00")

    # against the sign-off figure
    if args.report:
        reported = report_power(args.report)
        silent = [name for name, row in power.items() if classes[name][2] == "macro" and float(row[4]) == 0.0]
        print(f"\nsign-off total\t{reported:.4f} mW")
        print(f"table total\t{table_total * 1e3:.4f} mW")
        if not silent:
            if abs(reported * 1e-3 - table_total) > TOLERANCE_W:
                fail(f"the table gives {table_total * 1e3:.6f} mW, the sign-off report {reported:.6f} mW")
            print("the table holds every cell of the sign-off total")
            return
        blocks = {}
        for name in silent:
            blocks[power[name][0]] = blocks.get(power[name][0], 0) + 1
        print(f"macros listed without power\t{', '.join(f'{count} x {cell}' for cell, count in sorted(blocks.items()))}")
        added = 0.0
        for path in args.block_report:
            figure = report_power(path)
            cell = json.loads(path.read_text()).get("top")
            if cell not in blocks:
                fail(f"{path}: its design {cell} is no macro of the table")
            print(f"{cell}\t{blocks[cell]} x {figure:.4f} mW = {blocks[cell] * figure:.4f} mW")
            added += blocks[cell] * figure
        rest = reported - table_total * 1e3 - added
        print(f"sign-off total less the table and those blocks\t{rest:.4f} mW")
        powered = {}
        for name, row in power.items():
            if classes[name][2] == "macro" and name not in silent:
                powered[row[0]] = powered.get(row[0], 0) + 1
        for cell, count in sorted(powered.items()):
            print(f"remainder per {cell}\t{count} x {rest / count:.4f} mW")


if __name__ == "__main__":
    main()
