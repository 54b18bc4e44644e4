#!/usr/bin/env bash
set -euo pipefail

mode=${1:-runs}
root=$(cd "$(dirname "$0")/.." && pwd)
top_netlist=${TOP_NETLIST:-$root/build/flow/rcu_top/final.v}
tile_netlist=${TILE_NETLIST:-$root/build/flow/rcu_tile/final.v}
cell_models=${CELL_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
lib_dir=${LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
out=${OUT:-$root/build/checks/netlist_bench}
threads=${THREADS:-4}
runs=${RUNS:-holds results workload}
period_ns=0.943

fail() {
  echo "BENCH FAIL $*"
  exit 1
}

# a copy of the top with mis_valid inverted at its driver must fail
if [ "$mode" = selftest ]; then
  [ -s "$top_netlist" ] || fail "no top netlist at $top_netlist"
  mkdir -p "$out/selftest"
  copy=$out/selftest/rcu_top_inverted.v
  awk '
    /^ output mis_valid;/ { print; print " wire mis_valid_source;"; next }
    /\.(Y|QN|Q)\(mis_valid\)/ && !done { sub(/\(mis_valid\)/, "(mis_valid_source)"); done = 1 }
    /^endmodule/ && done == 1 {
      print " INVx1_ASAP7_75t_R mis_valid_inverter (.A(mis_valid_source), .Y(mis_valid));"
      done = 2
    }
    { print }
    END { if (done != 2) exit 1 }' "$top_netlist" > "$copy" || fail "selftest could not invert mis_valid"
  if OUT=$out/selftest TOP_NETLIST=$copy RUNS=holds "$0" > "$out/selftest/inverted.log" 2>&1; then
    echo "SELFTEST FAIL the inverted output passed, see $out/selftest/inverted.log"
    exit 1
  fi
  grep -E '^(error|BENCH|run )' "$out/selftest/inverted.log" | head -5
  echo "SELFTEST PASS the inverted output fails"
  exit 0
fi
[ "$mode" = runs ] || { echo "usage: netlist_bench.sh [runs|selftest]"; exit 2; }

for file in "$top_netlist" "$tile_netlist"; do
  [ -s "$file" ] || fail "no netlist at $file"
done
ls "$cell_models/empty.v" "$lib_dir"/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib > /dev/null \
  || fail "no cell models in $cell_models or Liberty in $lib_dir"
mkdir -p "$out"
start=$SECONDS

# the kit ships models for its R cells only, so L and SL cells are simulated as their R
# equivalents, which have the same function
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$top_netlist" > "$out/rcu_top.v"
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$tile_netlist" > "$out/rcu_tile.v"

# cell models from Liberty, which has no clock gate or physical-only cell
libraries=()
for group in AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz OA_RVT_TT_nldm_211120.lib.gz \
  SIMPLE_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib; do
  libraries+=("$lib_dir/asap7sc7p5t_$group")
done
yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "no cell models from Liberty, see $out/cells.log"
models=("$out/cells.v" "$cell_models/empty.v" "$root/scripts/physical_cells.v" "$root"/tb/models/*.v)

# every cell needs a model
cat "${models[@]}" "$out/rcu_tile.v" | sed -nE 's/^ *module +([A-Za-z0-9_]+).*/\1/p' | sort -u > "$out/modeled.txt"
sed -nE 's/^ +([A-Za-z][A-Za-z0-9_]*) +[^ ]+ +\(.*/\1/p' "$out/rcu_top.v" "$out/rcu_tile.v" | sort -u > "$out/cell_types.txt"
unmodeled=$(comm -13 "$out/modeled.txt" "$out/cell_types.txt")
[ -z "$unmodeled" ] || fail "no model for $(echo $unmodeled)"

rm -rf "$out/obj"
# The C++ is compiled without optimisation, which halves the build of the flat netlist and
# costs little in these short runs.
verilator --binary --timing -j "$threads" --top-module rcu_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -Wno-UNOPTFLAT -Wno-PINMISSING --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" --Mdir "$out/obj" -o rcu_tb "$root/rtl/rcu_pkg.sv" \
  "${models[@]}" "$out/rcu_tile.v" "$out/rcu_top.v" "$root/tb/rcu_tb.sv" > "$out/build.log" 2>&1 \
  || fail "the netlists do not build with the testbench, see $out/build.log"
echo "build: $((SECONDS - start)) s"

# the testbench reads its cases from the project root
status=0
cd "$root"
for run in $runs; do
  log=$out/run.$run.log
  begin=$SECONDS
  timeout 900 "$out/obj/rcu_tb" +test="$run" +period_ns=$period_ns > "$log" 2>&1 || true
  grep -E '^(FIGURE|note: worst latency)' "$log" || true
  # Verilator's own closing lines begin with "- "
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -qE 'BENCH FAIL|%Error|\$error|Assertion failed' "$log"; then
    echo "run $run: BENCH PASS ($((SECONDS - begin)) s)"
  else
    grep -E '^error' "$log" | head -5 || true
    echo "run $run: BENCH FAIL ($((SECONDS - begin)) s), see $log"
    status=1
  fi
done

echo "time: $((SECONDS - start)) s"
[ $status = 0 ] && echo "NETLIST BENCH PASS $runs" || echo "NETLIST BENCH FAIL"
exit $status
