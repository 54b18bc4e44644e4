#!/usr/bin/env bash
set -euo pipefail

view=${1:-rtl}
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
netlist=${NETLIST:-$root/build/flow/rcu_top/results/asap7/rcu_top/base/1_2_yosys.v}
top_netlist=${TOP_NETLIST:-$root/build/flow/rcu_top/final.v}
tile_netlist=${TILE_NETLIST:-$root/build/flow/rcu_tile/final.v}
lib_dir=${LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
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

  final)
    for file in "$top_netlist" "$tile_netlist"; do
      [ -s "$file" ] || fail "no netlist at $file"
    done
    ls "$cell_models/empty.v" "$lib_dir"/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib > /dev/null \
      || fail "no cell models in $cell_models or Liberty in $lib_dir"

    # Cell models come from Liberty here, because their registers take nonblocking assignments.
    # The kit's primitives change Q at once, which flops further down a clock tree would see.
    libraries=()
    for group in AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz OA_RVT_TT_nldm_211120.lib.gz \
      SIMPLE_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib; do
      libraries+=("$lib_dir/asap7sc7p5t_$group")
    done
    yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $out/final_cells.v" \
      > "$out/final_cells.log" 2>&1 || fail "no cell models from Liberty, see $out/final_cells.log"

    # Icarus joins the scan_out bits of the tiles and the top into the testbench's variable and
    # refuses its several drivers, so the top's bits are gathered on a wire of their own.
    sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' -e 's/\bscan_out\[/scan_out_bits[/g' \
      -e 's/^( *output +\[([0-9]+):0\] +scan_out;)/\1\n wire [\2:0] scan_out_bits;\n assign scan_out = scan_out_bits;/' \
      "$top_netlist" > "$out/final_rcu_top.v"
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$tile_netlist" > "$out/final_rcu_tile.v"
    sources+=("$out/final_cells.v" "$cell_models/empty.v" "$root/scripts/physical_cells.v" "$root"/tb/models/ICG*.v "$out/final_rcu_tile.v"
      "$out/final_rcu_top.v")
    ;;

  *)
    echo "usage: four_state.sh [rtl|netlist|final]"
    exit 2
    ;;
esac

sources+=("$root/tb/models/fakeram_256x64.v" "$root/tb/four_state_tb.sv")

iverilog -g2012 -s four_state_tb -I "$rtl_dir" -o "$out/$view.vvp" "${sources[@]}" > "$out/${view}_build.log" 2>&1 \
  || fail "$view does not compile, see $out/${view}_build.log"

timeout 600 vvp -n "$out/$view.vvp" > "$out/$view.log" 2>&1 || true
grep -E '^(UNKNOWN|NOT RESET|FOUR-STATE)' "$out/$view.log" || true
grep -q '^FOUR-STATE PASS' "$out/$view.log" || fail "$view, see $out/$view.log"
