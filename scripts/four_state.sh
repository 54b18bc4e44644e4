#!/usr/bin/env bash
set -euo pipefail

view=${1:-rtl}
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
netlist=${NETLIST:-$root/build/flow/rcu_top/results/asap7/rcu_top/base/1_2_yosys.v}
cell_models=${CELL_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
out=${OUT:-$root/build/checks/four_state}

fail() {
  echo "FOUR-STATE FAIL $*"
  exit 1
}

mkdir -p "$out"
[ -f "$rtl_dir/rcu_pkg.sv" ] || fail "no rcu_pkg.sv in $rtl_dir"
sources=("$rtl_dir/rcu_pkg.sv")

case $view in
  rtl)
    for file in "$rtl_dir"/*.sv; do
      [ "$(basename "$file")" = rcu_pkg.sv ] || sources+=("$file")
    done
    sources+=("$root/tb/models/ICGx1_ASAP7_75t_R.v")
    ;;

  netlist)
    [ -s "$netlist" ] || fail "no netlist at $netlist"
    ls "$cell_models"/asap7sc7p5t_*_RVT_*.v > /dev/null || fail "no cell models in $cell_models"

    # tiles stay RTL around the synthesized top
    for file in "$rtl_dir"/*.sv; do
      case $(basename "$file") in
        rcu_pkg.sv | rcu_top.sv) ;;
        *) sources+=("$file") ;;
      esac
    done

    # the kit ships models for its R cells only, so L and SL cells are simulated as their R
    # equivalents, which have the same function
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/rcu_top_netlist.v"
    sources+=("$cell_models"/asap7sc7p5t_*_RVT_*.v "$out/rcu_top_netlist.v")
    ;;

  *)
    echo "usage: four_state.sh [rtl|netlist]"
    exit 2
    ;;
esac

sources+=("$root/tb/models/fakeram_256x64.v" "$root/tb/four_state_tb.sv")

iverilog -g2012 -s four_state_tb -I "$rtl_dir" -o "$out/$view.vvp" "${sources[@]}" > "$out/${view}_build.log" 2>&1 \
  || fail "$view does not compile, see $out/${view}_build.log"

timeout 600 vvp -n "$out/$view.vvp" > "$out/$view.log" 2>&1 || true
grep -E '^(UNKNOWN|NOT RESET|FOUR-STATE)' "$out/$view.log" || true
grep -q '^FOUR-STATE PASS' "$out/$view.log" || fail "$view, see $out/$view.log"
