#!/usr/bin/env bash
# usage: scripts/handoff.sh (HANDOFF_BUILD, HANDOFF_DIR and HANDOFF_THREADS in the environment)
set -u
cd "$(dirname "$0")/.."
root=$PWD

build=$(realpath -m "${HANDOFF_BUILD:-$root/build}")
out=$(realpath -m "${HANDOFF_DIR:-$root/build/handoff}")
threads=${HANDOFF_THREADS:-2}
kit=/opt/orfs/flow/platforms/asap7

fail() {
  echo "HANDOFF FAIL: $*"
  exit 1
}

# the hand-off folder is cleared first, so it must hold no build result
case "$out/" in
  "$build"/flow/*|"$build"/signoff/*) fail "$out lies inside the build results" ;;
esac
case "$build/" in
  "$out"/*) fail "the build results $build lie inside $out" ;;
esac

# an earlier hand-off goes first, so that a failed run leaves no manifest behind
rm -rf "$out"

declare -A process=([slow]=SS [typical]=TT [fast]=FF)
corners="slow typical fast"
modes="func shift"
# the tile's view serves both modes, the top has one a mode
declare -A view_modes=([rcu_tile]="-" [rcu_top]="func shift")

# files taken as they are: source, place in the hand-off, level, kind, corner, mode
copies=()
for level in rcu_tile rcu_top; do
  flow=$build/flow/$level
  copies+=("$flow/final.gds|$level/$level.gds|$level|gds|-|-")
  copies+=("$flow/views/$level.lef|$level/$level.lef|$level|lef|-|-")
  copies+=("$flow/final.v|$level/${level}_physical.v|$level|netlist_physical|-|-")
  for corner in $corners; do
    for mode in ${view_modes[$level]}; do
      view=${level}_$corner
      [ "$mode" = - ] || view=${view}_$mode
      copies+=("$flow/views/$view.lib|$level/$view.lib|$level|liberty|${process[$corner]}|$mode")
    done
    copies+=("$flow/views/${level}_$corner.insertion|$level/${level}_$corner.insertion|$level|insertion|${process[$corner]}|-")
    copies+=("$build/signoff/$level/parasitics/${process[$corner]}.spef|$level/${level}_$corner.spef|$level|spef|${process[$corner]}|-")
  done
done

# inputs
inputs=()
for entry in "${copies[@]}"; do
  inputs+=("${entry%%|*}")
done
for level in rcu_tile rcu_top; do
  inputs+=("$build/flow/$level/final.odb" "$build/signoff/$level/layout/final.odb" "$build/signoff/$level/liberty")
  for mode in $modes; do
    inputs+=("$root/constraints/$level.$mode.sdc")
  done
done
inputs+=("$kit/lib/NLDM/fakeram_256x64.lib")

problems=0
for file in "${inputs[@]}"; do
  if [ ! -e "$file" ]; then
    echo "HANDOFF MISSING: $file"
    problems=$((problems + 1))
  elif [ ! -s "$file" ]; then
    echo "HANDOFF EMPTY: $file"
    problems=$((problems + 1))
  fi
done
if [ "$problems" -ne 0 ]; then
  fail "$problems input files missing or empty, nothing written"
fi

# The sign-off run extracts its parasitics from its own copy of the layout. A copy that differs from
# the final database means the SPEF belongs to another layout than the netlist beside it.
for level in rcu_tile rcu_top; do
  final=$(sha256sum < "$build/flow/$level/final.odb")
  extracted=$(sha256sum < "$build/signoff/$level/layout/final.odb")
  if [ "$final" != "$extracted" ]; then
    fail "the sign-off parasitics of $level were extracted from another layout than flow/$level/final.odb"
  fi
done

mkdir -p "$out/logs" "$out/rcu_tile" "$out/rcu_top"

declare -A fields
for entry in "${copies[@]}"; do
  IFS='|' read -r source name level kind corner mode <<< "$entry"
  cp "$source" "$out/$name" || fail "cannot copy $source"
  fields[$name]="$level|$kind|$corner|$mode|${source#"$build"/}"
done

# effective SDC per mode and corner; the first session of a level also checks its abstract against
# the final layout and writes the netlist without physical cells
for level in rcu_tile rcu_top; do
  for corner in $corners; do
    for mode in $modes; do
      name=$level/${level}_${mode}_$corner.sdc
      log=$out/logs/${level}_${mode}_$corner.log
      netlist=
      if [ "$corner $mode" = "slow func" ]; then
        netlist=$out/$level/$level.v
      fi
      views=
      if [ "$level" = rcu_top ]; then
        views="$kit/lib/NLDM/fakeram_256x64.lib $build/flow/rcu_tile/views/rcu_tile_$corner.lib"
      fi
      env HANDOFF_PROCESS="${process[$corner]}" HANDOFF_LIBERTY="$build/signoff/$level/liberty" HANDOFF_VIEWS="$views" \
        HANDOFF_DB="$build/flow/$level/final.odb" HANDOFF_SPEF="$build/signoff/$level/parasitics/${process[$corner]}.spef" \
        HANDOFF_SDC="$root/constraints/$level.$mode.sdc" HANDOFF_SDC_OUT="$out/$name" \
        ${netlist:+HANDOFF_NETLIST="$netlist" HANDOFF_LEF="$build/flow/$level/views/$level.lef"} \
        openroad -no_init -threads "$threads" -exit scripts/handoff.tcl > "$log" 2>&1
      if ! grep -q '^HANDOFF SESSION DONE' "$log" || [ ! -s "$out/$name" ]; then
        grep -E '^(Error|\[ERROR)' "$log" | head -5 | cut -c1-400
        fail "the session for $name stopped early, see $log"
      fi
      echo "$name written"
      fields[$name]="$level|sdc|${process[$corner]}|$mode|constraints/$level.$mode.sdc"

      if [ -n "$netlist" ]; then
        if [ ! -s "$netlist" ]; then
          fail "no netlist written for $level, see $log"
        fi
        if grep -Eq '^ *(FILLER|TAPCELL|DECAP)' "$netlist"; then
          fail "$netlist still holds fill, tap or decap cells"
        fi
        fields[$level/$level.v]="$level|netlist|-|-|flow/$level/final.odb"
      fi
    done
  done
done

# manifest
commit=$(git rev-parse HEAD) || fail "no commit for the manifest"
tree=clean
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  tree=dirty
fi
rows=()
for name in $(printf '%s\n' "${!fields[@]}" | sort); do
  if [ ! -s "$out/$name" ]; then
    fail "$name is missing or empty in the hand-off"
  fi
  IFS='|' read -r level kind corner mode source <<< "${fields[$name]}"
  sum=$(sha256sum "$out/$name" | cut -d' ' -f1)
  rows+=("$(printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s' "$name" "$level" "$kind" "$corner" "$mode" "$sum" \
    "$commit" "$tree" "$source")")
done
{
  printf 'path\tlevel\tkind\tcorner\tmode\tsha256\tcommit\ttree\tsource\n'
  printf '%s\n' "${rows[@]}"
} > "$out/MANIFEST.tsv"

echo "HANDOFF PASS: ${#rows[@]} files from $build at ${commit:0:12} ($tree), listed in $out/MANIFEST.tsv"
