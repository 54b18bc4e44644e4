#!/usr/bin/env python3
"""Input pin capacitances of a level's Liberty view, for doc/integration.rst (Port budgets).

Prints, for each group of input pins, the number of pins, the least and the largest non-zero
capacitance and the number of pins at zero (pins that nothing reads), and then every input pin
over 1 fF by name. An input pin without a capacitance, or a pin group that does not parse, stops
the script with an error.

usage: scripts/pin_capacitance.py build/flow/rcu_top/views/rcu_top_slow_func.lib
"""
import re
import sys

GROUPS = [("a_", "a_*"), ("b_", "b_*"), ("step_", "step_*"), ("res_", "res_*"), ("apb_presetn", "apb_presetn"),
          ("apb_pclk", "apb_pclk"), ("apb_p", "APB"), ("scan_in", "scan_in"), ("scan_en", "scan_en"),
          ("rst_n", "rst_n"), ("clk", "clk")]


def group_of(name):
    for prefix, group in GROUPS:
        if name.startswith(prefix):
            return group
    raise SystemExit(f"pin_capacitance: input pin {name} belongs to no group")


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    pins = re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{(.*?)\n\s*\}', text, re.S)
    if not pins:
        raise SystemExit("pin_capacitance: no pin groups found")
    groups = {}
    large = []
    for name, body in pins:
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)', body)
        if direction is None:
            raise SystemExit(f"pin_capacitance: pin {name} has no direction")
        if direction.group(1) != "input":
            continue
        capacitance = re.search(r'\bcapacitance\s*:\s*"?([0-9.eE+-]+)', body)
        if capacitance is None:
            raise SystemExit(f"pin_capacitance: input pin {name} has no capacitance")
        value = float(capacitance.group(1))
        entry = groups.setdefault(group_of(name), {"values": [], "zero": 0})
        if value == 0.0:
            entry["zero"] += 1
        else:
            entry["values"].append(value)
        if value > 1.0:
            large.append((name, value))
    if not groups:
        raise SystemExit("pin_capacitance: no input pins")
    print(f"{'group':12s} {'pins':>5s} {'least':>7s} {'largest':>7s} {'zero':>5s}")
    for _, group in GROUPS:
        if group in groups:
            values = groups[group]["values"]
            least = f"{min(values):.3f}" if values else "-"
            largest = f"{max(values):.3f}" if values else "-"
            print(f"{group:12s} {len(values) + groups[group]['zero']:5d} {least:>7s} {largest:>7s} "
                  f"{groups[group]['zero']:5d}")
    for name, value in sorted(large):
        print(f"over 1 fF: {name} {value:.3f}")


if __name__ == "__main__":
    main()
