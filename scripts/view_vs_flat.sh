#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
root=$PWD
action=${1:-run}

export PROJECT_ROOT=$root

# inputs, from the sign-off runs unless given
export TILE_NETLIST=${TILE_NETLIST:-$root/build/signoff/rcu_tile/layout/final.v}
export TOP_NETLIST=${TOP_NETLIST:-$root/build/signoff/rcu_top/layout/final.v}
export TILE_PARASITICS=${TILE_PARASITICS:-$root/build/signoff/rcu_tile/parasitics}
export TOP_PARASITICS=${TOP_PARASITICS:-$root/build/signoff/rcu_top/parasitics}

# views, {corner} standing for slow, typical or fast and {mode} for func or shift
tile_views=${TILE_VIEW_PATTERN:-"$root/build/flow/rcu_tile/views/rcu_tile_{corner}.lib"}
top_views=${TOP_VIEW_PATTERN:-"$root/build/flow/rcu_top/views/rcu_top_{corner}_{mode}.lib"}

# tables, logs and the compare
out=${VIEW_OUT:-$root/build/checks/view_vs_flat}
# sessions at a time, and threads in each
parallel=${JOBS:-4}
threads=${THREADS:-4}
levels="rcu_tile rcu_top"
corners="slow typical fast"
modes="func shift"
lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM

view_file() {
  local level=$1 corner=$2 mode=$3 pattern=$tile_views
  [ "$level" = rcu_top ] && pattern=$top_views
  pattern=${pattern//"{corner}"/$corner}
  echo "${pattern//"{mode}"/$mode}"
}

process_of() {
  case $1 in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac
}

session() {
  local folder=$1 level=$2 role=$3 corner=$4 mode=$5
  local log=$folder/$level/${role}_${corner}_$mode.log start=$SECONDS liberty
  liberty=$(view_file "$level" "$corner" "$mode")
  # the top's APB clock is measured in the routed top with the tile's views
  [ "$role" = insertion ] && liberty=$(view_file rcu_tile "$corner" "$mode")
  VIEW_OUT=$folder VIEW_LEVEL=$level VIEW_ROLE=$role VIEW_CORNER=$corner VIEW_MODE=$mode \
    VIEW_LIBERTY=$liberty VIEW_WRAPPER=$wrapper VIEW_MENDED=$mended VIEW_INSERTION=$insertion \
    sta -no_init -no_splash -threads "$threads" -exit scripts/view_vs_flat.tcl > "$log" 2>&1
  echo "WALL $(( SECONDS - start )) s" >> "$log"
}

# every session runs, a few at a time; one that does not end with its DONE line fails
run_sessions() {
  local folder=$1 entry level role corner mode log status=0
  shift
  for entry in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n; done
    session "$folder" $entry &
  done
  wait
  for entry in "$@"; do
    read -r level role corner mode <<< "$entry"
    log=$folder/$level/${role}_${corner}_$mode.log
    if grep -q "^DONE $level $role $corner $mode " "$log"; then
      echo "$entry: $(grep -E '^WALL' "$log" | cut -d' ' -f2-), $(grep "^DONE " "$log" | cut -d' ' -f6-)"
    else
      echo "VIEW VS FLAT FAIL: the $entry session stopped early ($log)"
      grep -E '^Error' "$log" | head -5
      status=1
    fi
  done
  return $status
}

compare() {
  local folder=$1 corners=$2 modes=$3
  VIEW_ROLE=compare VIEW_OUT=$folder VIEW_CORNERS=$corners VIEW_MODES=$modes \
    sta -no_init -no_splash -exit scripts/view_vs_flat.tcl > "$folder/compare.log" 2>&1
  grep -q '^DONE compare 0 problems$' "$folder/compare.log"
}

# A copy of one tile view and one top view with every setup and hold constraint and every clock to
# output delay 20 ps larger must fail at both levels against the flat tables of the last run. Against
# that run's own view tables, every pin that is timed must then lie outside the bound, which shows
# the shift at every pin even where the views fail already.
if [ "$action" = selftest ]; then
  corner=slow
  mode=func
  run=$out
  folder=$run/selftest
  wrapper=$run/rcu_top_context.v
  mended=$run/liberty
  insertion=$run/insertion
  rm -rf "$folder"
  mkdir -p "$folder/views" "$folder/against_views"
  for level in $levels; do
    mkdir -p "$folder/$level" "$folder/against_views/$level"
    for role in flat view; do
      if [ ! -s "$run/$level/${role}_${corner}_$mode.tsv" ]; then
        echo "SELFTEST FAIL: no table $run/$level/${role}_${corner}_$mode.tsv; run the check first"
        exit 1
      fi
    done
    cp "$run/$level/flat_${corner}_$mode.tsv" "$folder/$level/"
    cp "$run/$level/view_${corner}_$mode.tsv" "$folder/against_views/$level/flat_${corner}_$mode.tsv"
  done
  for file in "$wrapper" "$mended" "$insertion" "$run/views.sha256"; do
    [ -e "$file" ] || { echo "SELFTEST FAIL: no $file; run the check first"; exit 1; }
  done
  if ! sha256sum --check --quiet "$run/views.sha256"; then
    echo "SELFTEST FAIL: the views differ from those of the last run; run the check again"
    exit 1
  fi

  # Numbers are shifted only inside values() of constraint and cell_rise or cell_fall tables under a
  # check or an edge arc, over as many lines as the table takes. Index lines and transitions stay.
  for level in $levels; do
    source_view=$(view_file "$level" "$corner" "$mode")
    shifted=$folder/views/$(basename "$source_view")
    awk -v shift=20 '
      function moved(text,    result, count, numbers, i, list) {
        result = ""
        while (match(text, /"[^"]*"/)) {
          count = split(substr(text, RSTART + 1, RLENGTH - 2), numbers, ",")
          list = ""
          for (i = 1; i <= count; i++) list = list (i > 1 ? ", " : "") sprintf("%.5f", numbers[i] + shift)
          result = result substr(text, 1, RSTART) list "\""
          text = substr(text, RSTART + RLENGTH)
        }
        return result text
      }
      {
        line = $0
        opens = gsub(/\{/, "{", line)
        closes = gsub(/\}/, "}", line)
      }
      /^[ \t]*timing[ \t]*\([ \t]*\)/ { arc = ""; arc_depth = depth }
      /timing_type[ \t]*:/ {
        arc = ""
        if ($0 ~ /(setup|hold)_(rising|falling)/) arc = "check"
        if ($0 ~ /(rising|falling)_edge/) arc = "edge"
      }
      /^[ \t]*(rise|fall)_constraint[ \t]*\(/ { table = "check"; table_depth = depth }
      /^[ \t]*cell_(rise|fall)[ \t]*\(/ { table = "edge"; table_depth = depth }
      /^[ \t]*values[ \t]*\(/ && table != "" && table == arc { inside = 1; moved_tables[arc]++ }
      inside {
        $0 = moved($0)
        if ($0 ~ /\)[ \t]*;/) inside = 0
      }
      {
        print
        depth += opens - closes
        if (table != "" && depth <= table_depth) table = ""
        if (arc != "" && depth <= arc_depth) arc = ""
      }
      END { if (!moved_tables["check"] || !moved_tables["edge"]) exit 1 }' "$source_view" > "$shifted" \
      || { echo "SELFTEST FAIL: no constraint or clock to output table shifted in $source_view"; exit 1; }
  done

  tile_views=$folder/views/$(basename "$(view_file rcu_tile "$corner" "$mode")")
  top_views=$folder/views/$(basename "$(view_file rcu_top "$corner" "$mode")")
  run_sessions "$folder" "rcu_tile view $corner $mode" "rcu_top view $corner $mode" || exit 1
  for level in $levels; do
    cp "$folder/$level/view_${corner}_$mode.tsv" "$folder/against_views/$level/"
  done

  status=0
  if compare "$folder" "$corner" "$mode"; then
    echo "SELFTEST FAIL: views shifted by 20 ps passed against flat timing ($folder/compare.log)"
    status=1
  fi
  if grep -qE '^FAIL .*(no table|unparsed|empty table|session only|one session)' "$folder/compare.log"; then
    echo "SELFTEST FAIL: the compare could not judge every pin ($folder/compare.log)"
    status=1
  fi
  compare "$folder/against_views" "$corner" "$mode"
  for level in $levels; do
    if ! grep -qE "^FAIL $level $mode $corner (setup|hold): " "$folder/compare.log"; then
      echo "SELFTEST FAIL: no $level pin outside the bound with the shifted view ($folder/compare.log)"
      status=1
    fi
    # every timed pin against the unshifted view tables
    awk -F '\t' -v level=$level '
      $1 == level { timed += $10 - $13; outside += $11 + $12 }
      END { exit !(timed > 0 && outside == timed) }' "$folder/against_views/summary.tsv" \
      || { echo "SELFTEST FAIL: the shift leaves $level pins inside the bound ($folder/against_views/compare.log)"; status=1; }
  done
  for level in $levels; do
    grep -E "^FAIL $level " "$folder/compare.log" | head -3
  done
  if [ $status -eq 0 ]; then
    echo "SELFTEST PASS: views shifted by 20 ps fail at both levels"
  fi
  exit $status
fi
[ "$action" = run ] || { echo "usage: view_vs_flat.sh [run|selftest]"; exit 2; }

# every view and every input is needed, at every corner and mode
missing=0
for file in "$TILE_NETLIST" "$TOP_NETLIST"; do
  [ -s "$file" ] || { echo "VIEW VS FLAT FAIL: no netlist $file"; missing=1; }
done
for corner in $corners; do
  for folder in "$TILE_PARASITICS" "$TOP_PARASITICS"; do
    [ -s "$folder/$(process_of $corner).spef" ] || { echo "VIEW VS FLAT FAIL: no SPEF $folder/$(process_of $corner).spef"; missing=1; }
  done
  for level in $levels; do
    for mode in $modes; do
      file=$(view_file "$level" "$corner" "$mode")
      [ -s "$file" ] || { echo "VIEW VS FLAT FAIL: no $level view $file at $corner in $mode"; missing=1; }
    done
  done
done
[ $missing -eq 0 ] || exit 1

rm -rf "$out"
mkdir -p "$out/rcu_tile" "$out/rcu_top" "$out/liberty" "$out/insertion"

# the self-test shifts the same views that this run read
for corner in $corners; do
  for level in $levels; do
    for mode in $modes; do
      view_file "$level" "$corner" "$mode"
    done
  done
done | sort -u | xargs sha256sum > "$out/views.sha256"

# A clock gate whose SE is held at 1 (shift mode) passes no rising edge in OpenSTA, and its registers
# would go untimed. The condition on the gate's falling arc is removed in a copy, as flat timing does.
mended=$out/liberty
for corner in $corners; do
  for vt in LVT RVT SLVT; do
    file=asap7sc7p5t_SEQ_${vt}_$(process_of $corner)_nldm_220123.lib
    perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$lib_dir/$file" > "$mended/$file"
    if cmp -s "$lib_dir/$file" "$mended/$file"; then
      echo "VIEW VS FLAT FAIL: no clock gate condition removed in $file"
      exit 1
    fi
  done
done

# the top's view stands in a wrapper with the ports of the routed top, each straight to its pin
wrapper=$out/rcu_top_context.v
awk '
  /^module rcu_top[ (]/ { inside = 1; next }
  inside && /^endmodule/ { exit }
  inside && ($1 == "input" || $1 == "output" || $1 == "inout") {
    line = $0
    sub(/;.*/, "", line)
    sub(/^[ \t]*/, "", line)
    count = split(line, words, " ")
    ports[++total] = words[count]
    declarations[total] = line ";"
  }
  END {
    if (!total) exit 1
    printf "module rcu_top_context ("
    for (i = 1; i <= total; i++) printf "%s%s", (i > 1 ? ",\n    " : ""), ports[i]
    print ");"
    for (i = 1; i <= total; i++) print "  " declarations[i]
    printf "  rcu_top u_block ("
    for (i = 1; i <= total; i++) printf "%s.%s(%s)", (i > 1 ? ",\n    " : ""), ports[i], ports[i]
    print ");"
    print "endmodule"
  }' "$TOP_NETLIST" > "$wrapper" || { echo "VIEW VS FLAT FAIL: no port of module rcu_top in $TOP_NETLIST"; exit 1; }

# A flat session holds about 4 GB, so fewer run together when memory is short.
available=$(awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo)
if [ $(( available / 5 )) -lt "$parallel" ]; then
  parallel=$(( available / 5 > 0 ? available / 5 : 1 ))
  echo "$available GB available, $parallel sessions at a time"
fi

# The APB budgets of the context count from the mean apb_pclk arrival at the top's registers, which
# the top's view hides. It is measured first, once a corner and mode, and every session reads it.
insertion=$out/insertion
measures=()
for mode in $modes; do
  for corner in $corners; do
    measures+=("rcu_top insertion $corner $mode")
  done
done
run_sessions "$out" "${measures[@]}" || exit 1

# flat sessions first, since they take longest
sessions=()
for role in flat view; do
  for level in $levels; do
    for mode in $modes; do
      for corner in $corners; do
        sessions+=("$level $role $corner $mode")
      done
    done
  done
done
start=$SECONDS
status=0
run_sessions "$out" "${sessions[@]}" || status=1
echo "sessions: $(( SECONDS - start )) s with $parallel at a time and $threads threads each"

compare "$out" "$corners" "$modes" || status=1
cat "$out/compare.log"

if [ $status -eq 0 ]; then
  echo "VIEW VS FLAT PASS"
else
  echo "VIEW VS FLAT FAIL (tables in $out)"
fi
exit $status
