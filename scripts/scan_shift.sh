#!/usr/bin/env bash
set -euo pipefail

mode=${1:-top}
root=$(cd "$(dirname "$0")/.." && pwd)
top_netlist=${TOP_NETLIST:-$root/build/flow/rcu_top/final.v}
tile_netlist=${TILE_NETLIST:-$root/build/flow/rcu_tile/final.v}
cell_models=${CELL_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
lib_dir=${LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
out=${OUT:-$root/build/checks/scan_shift}
threads=${THREADS:-4}
chain_limit=700

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

# broken copies of the tile: one scan input cut, then one chain expected with the wrong inversion
if [ "$mode" = selftest ]; then
  [ -s "$tile_netlist" ] || fail "no tile netlist at $tile_netlist"
  mkdir -p "$out/selftest"
  awk '/\.SI\(/ && ++count == 1000 { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") } { print }' "$tile_netlist" \
    > "$out/selftest/rcu_tile_cut.v"
  cmp -s "$tile_netlist" "$out/selftest/rcu_tile_cut.v" && fail "selftest could not cut a scan input"
  status=0
  if OUT=$out/selftest/cut TILE_NETLIST=$out/selftest/rcu_tile_cut.v "$0" tile > "$out/selftest/cut.log" 2>&1; then
    echo "SELFTEST FAIL a cut scan input passed, see $out/selftest/cut.log"
    status=1
  fi
  grep -E 'TRACE FAIL chain|SCAN SHIFT' "$out/selftest/cut.log" | head -3 || true
  if OUT=$out/selftest/flip TILE_NETLIST=$tile_netlist FLIP_CHAIN=3 "$0" tile > "$out/selftest/flip.log" 2>&1; then
    echo "SELFTEST FAIL a wrong inversion passed, see $out/selftest/flip.log"
    status=1
  fi
  grep -m 1 'mismatch: chain 3' "$out/selftest/flip.log" || true
  grep -E '^chain +3 |^SCAN SHIFT' "$out/selftest/flip.log" || true
  grep -qE '^chain +3 .* fail$' "$out/selftest/flip.log" || { echo "SELFTEST FAIL chain 3 not failed"; status=1; }
  [ $status = 0 ] && echo "SELFTEST PASS both broken copies fail"
  exit $status
fi

case $mode in
  top)
    design=rcu_top
    netlists=("$top_netlist" "$tile_netlist")
    ;;
  tile)
    design=rcu_tile
    netlists=("$tile_netlist")
    ;;
  *)
    echo "usage: scan_shift.sh [top|tile|selftest]"
    exit 2
    ;;
esac

for file in "${netlists[@]}"; do
  [ -s "$file" ] || fail "no netlist at $file"
done
ls "$cell_models/empty.v" "$lib_dir"/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib > /dev/null \
  || fail "no cell models in $cell_models or Liberty in $lib_dir"
run=$out/$mode
rm -rf "$run"
mkdir -p "$run"
start=$SECONDS

# the kit ships models for its R cells only, so L and SL cells are simulated as their R
# equivalents, which have the same function
sources=()
for file in "${netlists[@]}"; do
  copy=$run/$(basename "$(dirname "$file")")_$(basename "$file")
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$file" > "$copy"
  sources+=("$copy")
done

# cell models from Liberty, which has no clock gate or physical-only cell
libraries=()
for group in AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz OA_RVT_TT_nldm_211120.lib.gz \
  SIMPLE_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib; do
  libraries+=("$lib_dir/asap7sc7p5t_$group")
done
yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $run/cells.v" > "$run/cells.log" 2>&1 \
  || fail "no cell models from Liberty, see $run/cells.log"
models=("$run/cells.v" "$cell_models/empty.v" "$root/scripts/physical_cells.v" "$root"/tb/models/*.v)

# chain trace
trace_status=0
python3 - "$design" "$chain_limit" "$run" "${sources[@]}" > "$run/trace.log" <<'EOF' || trace_status=$?
import re
import sys
from collections import defaultdict

top, chain_limit, out_dir = sys.argv[1], int(sys.argv[2]), sys.argv[3]
netlists = sys.argv[4:]

token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
output_pins = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
ports_of = {}
modules = {}

# netlist reading
for path in netlists:
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = token_pattern.findall(text)
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1]
        end = tokens.index("endmodule", position)
        body = tokens[position + 2:end]
        position = end + 1
        statements = []
        current = []
        for token in body:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        module = {"ports": {}, "widths": {}, "instances": [], "assigns": []}
        for statement in statements[1:]:
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                width = None
                if rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for net in rest:
                    if net == ",":
                        continue
                    module["widths"][net] = width
                    if keyword != "wire":
                        module["ports"][net] = keyword
            elif keyword == "assign":
                equal = statement.index("=")
                module["assigns"].append((statement[1:equal], statement[equal + 1:]))
            else:
                cell, instance = statement[0], statement[1]
                pins = {}
                index = 3
                while index < len(statement) - 1:
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        depth = 0
                        start = index + 3
                        index = start
                        while True:
                            if statement[index] == "(":
                                depth += 1
                            elif statement[index] == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            index += 1
                        pins[pin] = statement[start:index]
                    index += 1
                module["instances"].append((cell, instance, pins))
        modules[name] = module


def bits(module, expression):
    """Expand an expression into net bit names, most significant first."""
    result = []
    index = 0
    items = [token for token in expression if token not in ("{", "}", ",")]
    while index < len(items):
        item = items[index]
        if "'" in item:
            size, value = item.split("'")
            value = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:].zfill(int(size))
            result += ["const" + digit for digit in value[-int(size):]]
            index += 1
        elif index + 1 < len(items) and items[index + 1] == "[":
            if items[index + 3] == ":":
                high, low = int(items[index + 2]), int(items[index + 4])
                step = -1 if high >= low else 1
                result += [f"{item}[{bit}]" for bit in range(high, low + step, step)]
                index += 6
            else:
                result.append(f"{item}[{items[index + 2]}]")
                index += 4
        else:
            width = module["widths"].get(item)
            if width:
                step = -1 if width[0] >= width[1] else 1
                result += [f"{item}[{bit}]" for bit in range(width[0], width[1] + step, step)]
            else:
                result.append(item)
            index += 1
    return result


def port_bits(module, port):
    return bits(module, [port])


# flattening, with one name per joined net
parent = {}


def find(net):
    root = net
    while parent.get(root, root) != root:
        root = parent[root]
    while parent.get(net, net) != root:
        parent[net], net = root, parent[net]
    return root


def join(first, second):
    first, second = find(first), find(second)
    if first != second:
        if first.startswith("const") or "/" not in first:
            parent[second] = first
        else:
            parent[first] = second


def flat_net(prefix, net):
    return net if net.startswith("const") else prefix + net


cells = []
if top not in modules:
    sys.exit(f"SCAN SHIFT FAIL no module {top} in the netlists")


def flatten(name, prefix):
    module = modules[name]
    for left, right in module["assigns"]:
        for a, b in zip(bits(module, left), bits(module, right)):
            join(flat_net(prefix, a), flat_net(prefix, b))
    for cell, instance, pins in module["instances"]:
        path = prefix + instance.lstrip("\\")
        if cell in modules:
            inner = modules[cell]
            for pin, expression in pins.items():
                for a, b in zip(port_bits(inner, pin), bits(module, expression)):
                    join(f"{path}/{a}", flat_net(prefix, b))
            flatten(cell, path + "/")
        else:
            connections = {}
            for pin, expression in pins.items():
                nets = bits(module, expression)
                if len(nets) == 1:
                    connections[pin] = flat_net(prefix, nets[0])
            cells.append((cell, path, connections))


flatten(top, "")
top_module = modules[top]

sinks = defaultdict(list)
drivers = {}
for number, (cell, path, connections) in enumerate(cells):
    for pin, net in connections.items():
        net = find(net)
        connections[pin] = net
        if pin in output_pins:
            drivers[net] = (number, pin)
        else:
            sinks[net].append((number, pin))

port_of_net = {}
for port, direction in top_module["ports"].items():
    for bit in port_bits(top_module, port):
        port_of_net.setdefault(find(bit), []).append((bit, direction))


def kind(cell):
    base = cell.split("_ASAP7")[0]
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if base.startswith("SDF"):
        return "scan"
    if base.startswith("ICG"):
        return "gate"
    if re.match(r"(DFF|DHL|DLL|ASYNC|SDF)", base):
        return "sequential"
    return "logic"


# scan path successors of a net: SI pins and scan_out ports, through buffers and inverters
def successors(net, inverted=False, depth=0):
    found = []
    for bit, direction in port_of_net.get(net, []):
        if direction == "output" and bit.startswith("scan_out["):
            found.append(("port", bit, inverted))
    for number, pin in sinks.get(net, []):
        cell, path, connections = cells[number]
        role = kind(cell)
        if role == "scan" and pin == "SI":
            found.append(("flop", number, inverted))
        elif role in ("buffer", "inverter") and pin == "A" and depth < 64 and "Y" in connections:
            found += successors(connections["Y"], inverted ^ (role == "inverter"), depth + 1)
    return found


# port behind a net, back through buffers, inverters and clock gates
def source_port(net, pins=("A", "CLK")):
    for depth in range(64):
        for bit, direction in port_of_net.get(net, []):
            if direction == "input":
                return bit
        if net not in drivers:
            return None
        number, _ = drivers[net]
        cell, path, connections = cells[number]
        if kind(cell) not in ("buffer", "inverter", "gate"):
            return None
        inputs = [connections[pin] for pin in pins if pin in connections]
        if not inputs:
            return None
        net = inputs[0]
    return None


problems = []
flops = [number for number, (cell, path, connections) in enumerate(cells) if kind(cell) == "scan"]
for number, (cell, path, connections) in enumerate(cells):
    if kind(cell) == "sequential":
        problems.append(f"{path} ({cell}) is a register that no chain can hold")
    if kind(cell) in ("scan", "gate") and source_port(connections.get("SE", "none"), ("A",)) != "scan_en":
        problems.append(f"{path} SE is not driven from scan_en")

chain_count = len(port_bits(top_module, "scan_in")) if "scan_in" in top_module["ports"] else 0
if chain_count == 0:
    problems.append(f"{top} has no scan_in port")
owner = {}
table = []
for chain in range(chain_count):
    net = find(f"scan_in[{chain}]")
    order = []
    inverted = False
    ending = None
    domains = set()
    while True:
        found = successors(net)
        if len(found) != 1:
            where = cells[order[-1]][1] if order else f"scan_in[{chain}]"
            ending = f"{len(found)} scan successors after {where}" if found else f"ends at {where} short of scan_out"
            break
        role, target, through = found[0]
        inverted ^= through
        if role == "port":
            if target != f"scan_out[{chain}]":
                ending = f"leaves at {target}"
            break
        if target in owner:
            ending = f"reaches {cells[target][1]} of chain {owner[target]} again"
            break
        owner[target] = chain
        order.append(target)
        domains.add(source_port(cells[target][2].get("CLK", "none")))
        inverted = not inverted
        net = cells[target][2].get("QN", "none")
    if not order and ending is None:
        ending = "holds no flop"
    if len(order) > chain_limit:
        problems.append(f"chain {chain} holds {len(order)} flops, over {chain_limit}")
    if len(domains) != 1 or None in domains:
        problems.append(f"chain {chain} clocks: {', '.join(sorted(str(domain) for domain in domains))}")
    if ending:
        problems.append(f"chain {chain} {ending}")
    domain = ",".join(sorted(str(domain) for domain in domains))
    table.append((chain, 0 if ending else len(order), int(inverted), domain, len(order)))

missing = [cells[number][1] for number in flops if number not in owner]
for path in missing[:10]:
    problems.append(f"{path} is on no chain")
if missing:
    problems.append(f"{len(missing)} of {len(flops)} scan flops are on no chain")

with open(f"{out_dir}/chains.txt", "w") as file:
    for chain, length, inverted, domain, count in table:
        file.write(f"{chain} {length} {inverted}\n")
with open(f"{out_dir}/chain_domains.txt", "w") as file:
    for chain, length, inverted, domain, count in table:
        file.write(f"{chain} {count} {domain}\n")

# the testbench's instance of the netlist
clocks = {domain for chain, length, inverted, domain, count in table if "," not in domain and domain != "None"}
lines = []
for port, direction in top_module["ports"].items():
    if port in clocks:
        lines.append(f"    .{port}(clock)")
    elif port == "scan_en" or port == "scan_in" or port == "scan_out":
        lines.append(f"    .{port}({port})")
    elif re.fullmatch(r"(rst|reset|\w*_rst|\w*reset)", port):
        lines.append(f"    .{port}(reset)")
    elif re.fullmatch(r"(rst_n|\w*resetn|\w*rst_n|\w*presetn)", port):
        lines.append(f"    .{port}(!reset)")
    elif direction == "input":
        lines.append(f"    .{port}('0)")
    else:
        lines.append(f"    .{port}()")
with open(f"{out_dir}/scan_dut.svh", "w") as file:
    file.write(f"  {top} dut (\n" + ",\n".join(lines) + "\n  );\n")

used = sorted({cell for cell, path, connections in cells})
with open(f"{out_dir}/cell_types.txt", "w") as file:
    file.write("\n".join(used) + "\n")

print(f"TRACE {len(cells)} cells, {len(flops)} scan flops, {chain_count} chains, clocks {' '.join(sorted(clocks))}")
for chain, length, inverted, domain, count in table:
    print(f"TRACE chain {chain} {count} flops {'inverting' if inverted else 'noninverting'} {domain}")
for problem in problems:
    print(f"TRACE FAIL {problem}")
sys.exit(1 if problems else 0)
EOF
grep '^TRACE' "$run/trace.log" | grep -v '^TRACE chain' || true
[ -s "$run/chains.txt" ] || fail "trace stopped, see $run/trace.log"
if [ -n "${FLIP_CHAIN:-}" ]; then
  awk -v chain="$FLIP_CHAIN" '$1 == chain { $3 = 1 - $3 } { print }' "$run/chains.txt" > "$run/chains.tmp"
  mv "$run/chains.tmp" "$run/chains.txt"
fi

# every cell needs a model
cat "${models[@]}" | sed -nE 's/^ *module +([A-Za-z0-9_]+).*/\1/p' | sort -u > "$run/modeled.txt"
sed -nE 's/^ *module +([A-Za-z0-9_]+).*/\1/p' "${sources[@]}" | sort -u >> "$run/modeled.txt"
unmodeled=$(sort -u "$run/modeled.txt" | comm -13 - "$run/cell_types.txt")
[ -z "$unmodeled" ] || fail "no model for $(echo $unmodeled)"

chains=$(wc -l < "$run/chains.txt")
# The C++ is compiled without optimisation, which halves the build of the flat netlist and
# costs little in these short runs.
verilator --binary --timing -j "$threads" --timescale 1ns/1ps --top-module scan_shift_tb -Wno-fatal -Wno-lint \
  -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING +define+SCAN_CHAINS="$chains" -I"$run" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" --Mdir "$run/obj" -o scan_shift \
  "${models[@]}" "${sources[@]}" "$root/tb/scan_shift_tb.sv" \
  > "$run/build.log" 2>&1 || fail "the netlist does not build, see $run/build.log"
built=$SECONDS

timeout 600 "$run/obj/scan_shift" +chains="$run/chains.txt" > "$run/shift.log" 2>&1 || true
grep '^mismatch' "$run/shift.log" | head -10 || true

# per chain verdict from trace and simulation
status=0
while read -r chain flops domain; do
  result=$(sed -nE "s/^SHIFT chain $chain .* (pass|fail)\$/\1/p" "$run/shift.log")
  inversion=$(sed -nE "s/^TRACE chain $chain [0-9]+ flops ([a-z]+) .*/\1/p" "$run/trace.log")
  [ "$result" = pass ] || { result=fail; status=1; }
  printf 'chain %2d  %4d flops  %-12s %-9s %s\n' "$chain" "$flops" "$inversion" "$domain" "$result"
done < "$run/chain_domains.txt"
[ "$trace_status" = 0 ] || status=1
grep -q '^SHIFT done' "$run/shift.log" || { echo "simulation did not finish, see $run/shift.log"; status=1; }
echo "time: build $((built - start)) s, shift $((SECONDS - built)) s"
if [ $status = 0 ]; then
  echo "SCAN SHIFT PASS $chains chains of $design"
else
  echo "SCAN SHIFT FAIL $design, see $run"
fi
exit $status
