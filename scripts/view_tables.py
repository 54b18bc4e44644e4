#!/usr/bin/env python3
"""Accuracy tables of the timing views for doc/integration.rst (How the views were checked).

Reads the summary that `make view-vs-flat` writes (build/checks/view_vs_flat/summary.tsv) and
prints, for each level, two reStructuredText list-tables: by group of pins and by corner and mode.
A difference is view minus flat slack in ps at a group's worst pin. Every row must parse and every
group must be known, or the script stops with an error and prints nothing.

usage: scripts/view_tables.py build/checks/view_vs_flat/summary.tsv
"""
import csv
import sys

COLUMNS = ["level", "corner", "mode", "check", "group", "worst_pin", "view", "flat", "difference",
           "pins", "pessimistic", "optimistic", "untimed"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# group names of the summary, by prefix, in the order of the tables; None leaves a group out
TILE_GROUPS = [("bload", "``bload_*``"), ("cev", "``cev_*``"), ("hold", "``hold``"),
               ("parity", "``parity_error``"), ("res", "``res_*``"), ("rev", "``rev_*``"),
               ("rst", "``rst``"), ("step", "``step_*``"), ("scan_in", "``scan_in``"),
               ("scan_out", "``scan_out``")]
TOP_EXACT = {"apb_paddr": "APB inputs", "apb_penable": "APB inputs", "apb_psel": "APB inputs",
             "apb_pwdata": "APB inputs", "apb_pwrite": "APB inputs",
             "apb_prdata": "APB outputs, ``irq``", "apb_pready": "APB outputs, ``irq``",
             "apb_pslverr": "APB outputs, ``irq``", "irq": "APB outputs, ``irq``",
             "rst_n": "``rst_n``, ``apb_presetn``", "apb_presetn": "``rst_n``, ``apb_presetn``",
             "scan_in": "``scan_in``", "scan_out": "``scan_out``",
             # scan_en is untimed in every mode, as the views say
             "scan_en": None}
TOP_PREFIX = [("a_", "``a_*``"), ("b_", "``b_*``"), ("mis_", "``mis_*``"), ("res_", "``res_*``"),
              ("step_", "``step_*``")]


def table_group(level, group):
    if level == "rcu_tile":
        for prefix, name in TILE_GROUPS:
            if group.startswith(prefix):
                return name
    elif level == "rcu_top":
        if group in TOP_EXACT:
            return TOP_EXACT[group]
        for prefix, name in TOP_PREFIX:
            if group.startswith(prefix):
                return name
    raise SystemExit(f"view_tables: unknown group {group!r} of level {level!r}")


def span(values):
    return "\\-" if not values else f"{min(values):+.1f} to {max(values):+.1f}"


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    with open(sys.argv[1], newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise SystemExit(f"view_tables: unexpected columns {reader.fieldnames}")
        rows = list(reader)
    if not rows:
        raise SystemExit("view_tables: empty summary")
    for number, row in enumerate(rows, start=2):
        if row["level"] not in ("rcu_tile", "rcu_top") or row["corner"] not in CORNERS \
                or row["check"] not in ("setup", "hold") or None in row.values():
            raise SystemExit(f"view_tables: line {number} not understood: {row}")
    out = []
    for level in ("rcu_tile", "rcu_top"):
        groups, scenes = {}, {}
        for row in rows:
            if row["level"] != level:
                continue
            name = table_group(level, row["group"])
            if name is None:
                continue
            outside = int(row["pessimistic"]) + int(row["optimistic"])
            scene = (CORNERS[row["corner"]], row["mode"])
            for key, table in ((name, groups), (scene, scenes)):
                entry = table.setdefault(key, {"setup": [], "hold": [], "outside": 0})
                entry["outside"] += outside
                if row["difference"] != "-":
                    entry[row["check"]].append(float(row["difference"]))
        if not groups:
            raise SystemExit(f"view_tables: no rows of {level}")
        order = [name for _, name in TILE_GROUPS] if level == "rcu_tile" else \
            ["``a_*``", "APB inputs", "APB outputs, ``irq``", "``rst_n``, ``apb_presetn``", "``b_*``",
             "``mis_*``", "``res_*``", "``step_*``", "``scan_in``", "``scan_out``"]
        out += [f"{level}:", "", ".. list-table::", "   :header-rows: 1", "   :widths: 34 22 22 22", "",
                "   * - Pins", "     - Setup (ps)", "     - Hold (ps)", "     - Pin checks outside", ""]
        for name in order:
            if name not in groups:
                raise SystemExit(f"view_tables: {level} has no {name}")
            entry = groups[name]
            out += [f"   * - {name}", f"     - {span(entry['setup'])}", f"     - {span(entry['hold'])}",
                    f"     - {entry['outside'] or 'none'}"]
        out += ["", ".. list-table::", "   :header-rows: 1", "   :widths: 12 12 19 19 38", "",
                "   * - Corner", "     - Mode", "     - Setup (ps)", "     - Hold (ps)",
                "     - Pin checks outside", ""]
        for corner in ("SS", "TT", "FF"):
            for mode in ("func", "shift"):
                if (corner, mode) not in scenes:
                    raise SystemExit(f"view_tables: {level} has no rows at {corner} {mode}")
                entry = scenes[(corner, mode)]
                out += [f"   * - {corner}", f"     - {mode}", f"     - {span(entry['setup'])}",
                        f"     - {span(entry['hold'])}", f"     - {entry['outside'] or 'none'}"]
        out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
