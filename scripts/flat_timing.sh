#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
root=$PWD
action=${1:-run}

export PROJECT_ROOT=$root

# The chain-head note of functional mode is taken on two small netlists. Two chains whose heads only the
# scan ports feed must pass with the heads noted, and must fail in shift mode. A register behind a scan
# input, a register named like a scan port, an undriven scan input and a functional input fed from a scan
# port must each fail, as must a setup and a hold miss behind a chain head.
# The engine port check is taken on a third. Its port paths must pass from its own registers' mean clock
# arrival and fail from the later engine target of the chip's context, and the check must fail when the
# context leaves it no port path.
# The block's own constraints must time every engine-facing side at least as tightly as the engine
# target does, so each worst slack under them may not exceed the one counted from the target.
compare_budgets() {
  local mode=$1 corner=$2 block_log=$3 target_log=$4
  python3 - "$mode" "$corner" "$block_log" "$target_log" <<'PYTHON'
import re, sys
mode, corner, block_log, target_log = sys.argv[1:]
pattern = rf"^BUDGET {mode} {corner} (block|target) inputs setup (\S+) hold (\S+) outputs setup (\S+) hold (\S+)$"
found = {}
for path in (block_log, target_log):
    for line in open(path):
        match = re.match(pattern, line.strip())
        if match:
            found[match.group(1)] = match.groups()[1:]
if set(found) != {"block", "target"}:
    print(f"FAIL {mode} {corner}: no BUDGET line of the {' and '.join(sorted({'block', 'target'} - set(found)))} session")
    sys.exit(1)
status = 0
names = ["inputs setup", "inputs hold", "outputs setup", "outputs hold"]
for name, block, target in zip(names, found["block"], found["target"]):
    try:
        block, target = float(block), float(target)
    except ValueError:
        print(f"FAIL {mode} {corner}: {name} slack not read (block {block}, target {target})")
        status = 1
        continue
    if block > target + 0.05:
        print(f"FAIL {mode} {corner}: the block's constraints time the engine {name} {block - target:.1f} ps looser than the target (block {block:+.1f} ps, target {target:+.1f} ps)")
        status = 1
    else:
        print(f"BUDGET {mode} {corner}: {name} block {block:+.1f} ps, target {target:+.1f} ps")
sys.exit(status)
PYTHON
}

if [ "$action" = selftest ]; then
  out=${FLAT_SELFTEST_OUT:-$root/build/checks/flat_timing_selftest}
  rm -rf "$out"
  mkdir -p "$out"
  status=0

  session() {
    local name=$1 mode=$2 design=$3 constraints=$4
    local run=$out/${name}_$mode
    FLAT_DESIGN=$design FLAT_MODE=$mode FLAT_CONSTRAINTS=$constraints FLAT_RUN_DIR=$run \
      sta -no_init -no_splash -threads 1 -exit scripts/flat_selftest.tcl > "$run.log" 2>&1
    echo "$name $mode:"
    grep -E '^(SLACK|ENGINE|FAIL|NOTE|DONE) ' "$run.log"
    if ! grep -q '^DONE ' "$run.log"; then
      echo "SELFTEST FAIL: the $name $mode session stopped early ($run.log)"
      grep -E '^Error|command not found' "$run.log" | head -3
      status=1
    fi
  }
  session chains_good func chains_good chains_good
  session chains_good shift chains_good chains_good
  session chains_bad func chains_bad chains_bad
  session engine_mean func engine_ports engine_mean
  session engine_target func engine_ports context
  session engine_cut func engine_ports "context engine_cut"

  expect() {
    local log=$out/$1.log pattern=$2
    if ! grep -qE "$pattern" "$log"; then
      echo "SELFTEST FAIL: no line matching '$pattern' in $log"
      status=1
    fi
  }
  expect chains_good_func '^DONE func typical 0 problems$'
  expect chains_good_func '^NOTE func typical: 2 chain heads '
  expect chains_good_shift '^DONE shift typical 1 problems$'
  expect chains_good_shift '^FAIL shift typical: 2 unconstrained .*: head0/SI, head1/SI$'
  expect chains_bad_func '^DONE func typical 3 problems$'
  expect chains_bad_func '^FAIL func typical: 4 unconstrained .*: data/D, floating/SI, mixed/SI, named/SI$'
  expect chains_bad_func '^NOTE func typical: 1 chain heads '
  expect chains_bad_func '^FAIL func typical: setup WNS (-[0-9.]+) ps, TNS \1 ps$'
  expect chains_bad_func '^FAIL func typical: hold WNS (-[0-9.]+) ps, TNS \1 ps$'
  grep -qE '^next/SI .*VIOLATED' "$out/chains_bad_func/setup_endpoints.txt" 2>/dev/null \
    || { echo "SELFTEST FAIL: the setup miss is not at next/SI"; status=1; }
  grep -qE '^feeder/SI .*VIOLATED' "$out/chains_bad_func/hold_endpoints.txt" 2>/dev/null \
    || { echo "SELFTEST FAIL: the hold miss is not at feeder/SI"; status=1; }

  port_path='\(from a_valid to a_register/D\)'
  expect engine_mean_func "^ENGINE func typical setup \\+[0-9.]+ ps $port_path hold \\+[0-9.]+ ps \\(from \\S+ to \\S+\\)$"
  expect engine_mean_func '^DONE func typical 0 problems$'
  expect engine_target_func "^ENGINE func typical setup -[0-9.]+ ps $port_path hold -[0-9.]+ ps \\(from mis_register/QN to mis_valid\\)$"
  expect engine_target_func '^FAIL func typical: engine-facing setup slack -[0-9.]+ ps, from a_valid to a_register/D$'
  expect engine_target_func '^FAIL func typical: engine-facing hold slack -[0-9.]+ ps, from mis_register/QN to mis_valid$'
  expect engine_target_func '^DONE func typical 2 problems$'
  expect engine_cut_func '^ENGINE func typical setup none hold none$'
  expect engine_cut_func '^FAIL func typical: no setup path from the engine inputs$'
  expect engine_cut_func '^FAIL func typical: no hold path to the mismatch port$'
  expect engine_cut_func '^FAIL func typical: no engine path report '
  expect engine_cut_func '^DONE func typical 5 problems$'
  # constraints counted from the registers' own mean arrival are looser than the target, and the
  # target against itself passes
  compare_budgets func typical "$out/engine_mean_func.log" "$out/engine_target_func.log" > "$out/budgets_mean.txt"
  [ $? = 1 ] && grep -qE "^FAIL func typical: the block's constraints time the engine (inputs setup|outputs hold) " "$out/budgets_mean.txt" \
    || { echo "SELFTEST FAIL: constraints counted from the mean arrival are not found looser than the target"; cat "$out/budgets_mean.txt"; status=1; }
  sed 's/^BUDGET func typical target /BUDGET func typical block /' "$out/engine_target_func.log" > "$out/engine_target_as_block.log"
  compare_budgets func typical "$out/engine_target_as_block.log" "$out/engine_target_func.log" > "$out/budgets_same.txt" \
    || { echo "SELFTEST FAIL: the target against itself does not pass"; cat "$out/budgets_same.txt"; status=1; }
  grep -qE '^Endpoint: a_register ' "$out/engine_mean_func/engine_paths.txt" 2>/dev/null \
    || { echo "SELFTEST FAIL: the engine path report does not hold the a_valid path"; status=1; }
  grep -qE 'slack \(VIOLATED\)' "$out/engine_target_func/engine_paths.txt" 2>/dev/null \
    || { echo "SELFTEST FAIL: the engine path report holds no miss counted from the target"; status=1; }
  [ $status = 0 ] && echo "SELFTEST PASS: the chain heads are noted in functional mode only, every other unconstrained endpoint and miss fails, engine port paths that pass from the block's own clock arrival fail from the later engine target, and constraints counted from that arrival are found looser than the target"
  exit $status
fi
[ "$action" = run ] || { echo "usage: flat_timing.sh [run|selftest]"; exit 2; }

# inputs, from the sign-off runs unless given
export TILE_NETLIST=${TILE_NETLIST:-$root/build/signoff/rcu_tile/layout/final.v}
export TOP_NETLIST=${TOP_NETLIST:-$root/build/signoff/rcu_top/layout/final.v}
export TILE_DEF=${TILE_DEF:-$(dirname "$TILE_NETLIST")/final.def}
export TOP_DEF=${TOP_DEF:-$(dirname "$TOP_NETLIST")/final.def}
export TILE_PARASITICS=${TILE_PARASITICS:-$root/build/signoff/rcu_tile/parasitics}
export TOP_PARASITICS=${TOP_PARASITICS:-$root/build/signoff/rcu_top/parasitics}
export ENGINE_CLOCK=${ENGINE_CLOCK:-$root/constraints/rcu_top.engine.tcl}
out=${FLAT_OUT:-$root/build/checks/flat_timing}
modes=${MODES:-func shift}
corners=${CORNERS:-slow typical fast}
threads=${THREADS:-2}
jobs=${JOBS:-2}

# limits of the specification; an option can only tighten them
tighter() {
  python3 -c 'import sys; print(min(float(value) for value in sys.argv[1:] if value))' "$@"
}
export FLAT_INSERTION_PS=$(tighter 600 "${FLAT_INSERTION_PS:-}")
export FLAT_SKEW_PS=$(tighter 100 "${FLAT_SKEW_PS:-}")

for file in "$TILE_NETLIST" "$TOP_NETLIST" "$TILE_DEF" "$TOP_DEF" "$ENGINE_CLOCK"; do
  if [ ! -s "$file" ]; then
    echo "FLAT TIMING FAIL: no input $file"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"
status=0

# one session for each mode and corner, a few at a time
runs=()
for mode in $modes; do
  for corner in $corners; do
    runs+=("$mode $corner")
  done
done

start_run() {
  local mode=$1 corner=$2
  local run=$out/${mode}_$corner
  local sdc=${FLAT_SDC:-$root/constraints/rcu_top.$mode.sdc}
  mkdir -p "$run"
  date +%s > "$run/start"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_RUN_DIR=$run FLAT_SDC=$sdc \
    sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$run/sta.log" 2>&1
  date +%s > "$run/end"

  # the engine-facing ports against the engine target, in a session of their own
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_RUN_DIR=$run \
    sta -no_init -no_splash -threads "$threads" -exit scripts/flat_engine.tcl > "$run/engine.log" 2>&1
  date +%s > "$run/engine_end"
}

finish_run() {
  local mode=$1 corner=$2
  local run=$out/${mode}_$corner
  echo "$mode $corner: $(( $(cat "$run/end") - $(cat "$run/start") )) s"
  grep -E '^(SLACK|CLOCK|FAIL|NOTE) ' "$run/sta.log"
  if ! grep -q "^DONE $mode $corner 0 problems" "$run/sta.log"; then
    status=1
    if ! grep -q "^DONE $mode $corner" "$run/sta.log"; then
      echo "FAIL $mode $corner: the session stopped early"
      grep -E '^Error' "$run/sta.log" | head -5
    fi
  fi

  echo "$mode $corner engine ports: $(( $(cat "$run/engine_end") - $(cat "$run/end") )) s"
  grep -E '^(ENGINE|FAIL|NOTE) ' "$run/engine.log"
  if ! grep -q "^DONE $mode $corner " "$run/engine.log"; then
    status=1
    echo "FAIL $mode $corner: the engine port session stopped early"
    grep -E '^Error' "$run/engine.log" | head -5
  elif ! grep -q "^DONE $mode $corner 0 problems" "$run/engine.log"; then
    status=1
  elif ! grep -qE "^ENGINE $mode $corner setup [-+][0-9.]+ ps \(from \S+ to \S+\) hold [-+][0-9.]+ ps \(from \S+ to \S+\)$" "$run/engine.log" \
      || [ ! -s "$run/engine_paths.txt" ]; then
    status=1
    echo "FAIL $mode $corner: the engine port session passed without its slack line or its path report"
  fi
  compare_budgets "$mode" "$corner" "$run/sta.log" "$run/engine.log" || status=1
}

# every corner needs its own extraction at both levels; another corner's is never read in its place
# the sign-off run of each level writes one SPEF per corner into its parasitics folder
missing_parasitics() {
  local process
  process=$(python3 -c 'import sys; print({"slow": "SS", "typical": "TT", "fast": "FF"}.get(sys.argv[1], ""))' "$1")
  for folder in "$TOP_PARASITICS" "$TILE_PARASITICS"; do
    if [ -z "$process" ] || [ ! -s "$folder/$process.spef" ]; then
      echo "$folder/${process:-?}.spef"
    fi
  done
}

index=0
while [ $index -lt ${#runs[@]} ]; do
  batch=("${runs[@]:$index:$jobs}")
  index=$(( index + jobs ))
  started=()
  for entry in "${batch[@]}"; do
    set -- $entry
    missing=$(missing_parasitics "$2")
    if [ -n "$missing" ]; then
      echo "$1 $2: not run"
      echo "FAIL $1 $2: no parasitics at this corner ($(echo $missing)); a sign-off run of the level writes them"
      status=1
      continue
    fi
    start_run "$1" "$2" &
    started+=("$entry")
  done
  wait
  for entry in "${started[@]}"; do
    finish_run $entry
  done
done

if [ $status -eq 0 ]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL (reports in $out)"
fi
exit $status
