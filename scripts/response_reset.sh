#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
out=${OUT:-$root/build/checks/response_reset}

fail() {
  echo "RESPONSE-RESET FAIL $*"
  exit 1
}

mkdir -p "$out" || fail "cannot create $out"
[ -f "$rtl_dir/rcu_pkg.sv" ] || fail "no rcu_pkg.sv in $rtl_dir"
sources=("$rtl_dir/rcu_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$(basename "$file")" = rcu_pkg.sv ] || sources+=("$file")
done
sources+=("$root/tb/models/fakeram_256x64.v" "$root/tb/models/ICGx1_ASAP7_75t_R.v" "$root/tb/response_reset_tb.sv")

# the verdict must be the last BENCH line and a PASS, so a run cut short fails
verdict() {
  local simulator=$1
  local log=$2
  grep -E '^(error:|note:|BENCH|%Error)' "$log" | sed "s/^/$simulator: /"
  if ! grep -q '^BENCH ' "$log"; then
    echo "$simulator: no verdict, see $log"
    return 1
  fi
  grep -q -E '^(BENCH FAIL|%Error)' "$log" && return 1
  [ "$(grep '^BENCH ' "$log" | tail -n 1 | cut -d' ' -f2)" = PASS ]
}

status=0

# verilator
rm -rf "$out/verilator"
if ! command -v verilator > /dev/null; then
  echo "verilator: not installed"
  status=1
elif ! verilator --binary --timing -Wno-fatal -j 2 --top-module response_reset_tb -I"$rtl_dir" \
  "${sources[@]}" --Mdir "$out/verilator" -o response_reset_tb > "$out/verilator_build.log" 2>&1; then
  echo "verilator: build failed, see $out/verilator_build.log"
  status=1
else
  (cd "$root" && timeout 600 "$out/verilator/response_reset_tb") > "$out/verilator.log" 2>&1
  code=$?
  verdict verilator "$out/verilator.log" || status=1
  [ $code -eq 0 ] || { echo "verilator: exit status $code"; status=1; }
fi

# icarus
rm -f "$out/response_reset.vvp"
if ! command -v iverilog > /dev/null; then
  echo "icarus: not installed"
  status=1
elif ! iverilog -g2012 -s response_reset_tb -I "$rtl_dir" -o "$out/response_reset.vvp" "${sources[@]}" \
  > "$out/icarus_build.log" 2>&1; then
  echo "icarus: build failed, see $out/icarus_build.log"
  status=1
else
  (cd "$root" && timeout 1200 vvp -n "$out/response_reset.vvp") > "$out/icarus.log" 2>&1
  code=$?
  verdict icarus "$out/icarus.log" || status=1
  [ $code -eq 0 ] || { echo "icarus: exit status $code"; status=1; }
fi

if [ $status -ne 0 ]; then
  fail "see $out"
fi
echo "RESPONSE-RESET PASS"
