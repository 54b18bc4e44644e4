#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

STAGES = ("6_cts", "7_groute", "8_route", "final")
PAIRS = (("6_cts", "8_route"), ("7_groute", "8_route"), ("8_route", "final"))
HOLD_WINDOW_PS = 20.0
SETUP_COUNT = 200


def fail(message):
    print(f"HOLD STAGES FAIL: {message}")
    sys.exit(1)


def number(text, path, line):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line}: not a slack: {text}")


def read_stage(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["endpoint", "class", "hold_ps", "setup_ps"]:
        fail(f"{path}: not a stage table")
    rows = {}
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{index}: {len(fields)} fields")
        endpoint, kind, hold, setup = fields
        rows[endpoint] = (kind, number(hold, path, index), number(setup, path, index))
    if not rows:
        fail(f"{path}: no endpoints")
    return rows


def percentile(values, fraction):
    values = sorted(values)
    position = fraction * (len(values) - 1)
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def spread(selected, values):
    if not values:
        return [str(selected), "0", "-", "-", "-", "-", "-"]
    figures = [min(values)] + [percentile(values, f) for f in (0.01, 0.05, 0.5)] + [max(values)]
    return [str(selected), str(len(values))] + [f"{value:.2f}" for value in figures]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder with the stage tables of hold_stages.tcl")
    args = parser.parse_args()
    tables = {stage: read_stage(args.folder / f"stage_{stage}.tsv") for stage in STAGES}

    # joined table
    names = sorted(set().union(*tables.values()))
    with open(args.folder / "hold_stages.tsv", "w") as joined:
        columns = ["endpoint", "class"] + [f"{stage}_{kind}" for stage in STAGES for kind in ("hold_ps", "setup_ps")]
        print("\t".join(columns), file=joined)
        for name in names:
            kind = next(tables[stage][name][0] for stage in STAGES if name in tables[stage])
            cells = [name, kind]
            for stage in STAGES:
                row = tables[stage].get(name, (kind, None, None))
                cells += ["-" if value is None else f"{value:.3f}" for value in row[1:]]
            print("\t".join(cells), file=joined)

    print("stage\tendpoints\tworst_hold_ps\tworst_setup_ps")
    for stage in STAGES:
        holds = [row[1] for row in tables[stage].values() if row[1] is not None]
        setups = [row[2] for row in tables[stage].values() if row[2] is not None]
        if not holds or not setups:
            fail(f"stage {stage}: no hold or no setup slack")
        print(f"{stage}\t{len(tables[stage])}\t{min(holds):.2f}\t{min(setups):.2f}")

    print("\njoin\tboth\tonly_earlier\tonly_later")
    for earlier, later in PAIRS:
        first, second = set(tables[earlier]), set(tables[later])
        print(f"{earlier} to {later}\t{len(first & second)}\t{len(first - second)}\t{len(second - first)}")
        for name in sorted(first ^ second)[:5]:
            print(f"  not joined: {name} ({earlier if name in first else later} only)")

    header = "pair\tselected\tjoined\tmin\tp1\tp5\tp50\tmax"
    print(f"\nhold, later minus earlier (ps), endpoints within {HOLD_WINDOW_PS:g} ps of the earlier stage's worst")
    print(header)
    for earlier, later in PAIRS:
        holds = {name: row[1] for name, row in tables[earlier].items() if row[1] is not None}
        limit = min(holds.values()) + HOLD_WINDOW_PS
        selected = [name for name, slack in holds.items() if slack <= limit]
        changes = [tables[later][name][1] - holds[name] for name in selected
                   if name in tables[later] and tables[later][name][1] is not None]
        print("\t".join([f"{earlier} to {later}"] + spread(len(selected), changes)))

    print(f"\nsetup, later minus earlier (ps), the earlier stage's worst {SETUP_COUNT} endpoints")
    print(header)
    for earlier, later in PAIRS:
        setups = sorted((row[2], name) for name, row in tables[earlier].items() if row[2] is not None)
        changes = [tables[later][name][2] - slack for slack, name in setups[:SETUP_COUNT]
                   if name in tables[later] and tables[later][name][2] is not None]
        print("\t".join([f"{earlier} to {later}"] + spread(len(setups[:SETUP_COUNT]), changes)))


if __name__ == "__main__":
    main()
