#!/usr/bin/env bash
# The floorplan check must fail on a placed top with one logic cell moved into the north port strip
# and one north port buffer moved 20 um along the strip.
set -u
cd "$(dirname "$0")/.."
good=${1:-build/flow/rcu_top/5_place.odb}
out=build/checks/floorplan_selftest
mkdir -p $out

cat > $out/bad.tcl <<'TCL'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved_cell ""
set moved_buffer ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$moved_cell eq "" && [string match SDFH* $master]} {
    $inst setLocation 100000 [expr {[$core yMax] - 270}]
    set moved_cell [$inst getName]
  }
}
foreach bterm [$block getBTerms] {
  if {$moved_buffer ne "" || ![regexp {^res_} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x > 150000 ? $x - 20000 : $x + 20000}] $y
    set moved_buffer [$inst getName]
  }
}
if {$moved_cell eq "" || $moved_buffer eq ""} {
  error "no cell or port buffer to move"
}
puts "moved $moved_cell into the north strip and $moved_buffer 20 um from its pin"
write_db $::env(BAD_DB)
TCL

if ! GOOD_DB=$good BAD_DB=$out/bad.odb openroad -no_init -exit $out/bad.tcl > $out/bad.log 2>&1; then
  echo "FLOORPLAN SELFTEST FAIL: the bad input was not written ($out/bad.log)"
  exit 1
fi
LEVEL=rcu_top DB=$out/bad.odb openroad -no_init -exit scripts/check_floorplan.tcl > $out/check.log 2>&1
status=$?
grep -E '^FAIL (strips|placement:legal)' $out/check.log
if [ $status -ne 0 ] && grep -q '^FAIL strips:cells .*[1-9][0-9]* cells' $out/check.log \
    && grep -q '^FAIL strips:reach' $out/check.log; then
  echo "FLOORPLAN SELFTEST PASS: the check fails on the cell in the strip and on the displaced buffer"
  exit 0
fi
echo "FLOORPLAN SELFTEST FAIL: the check did not fail on both faults (exit $status, $out/check.log)"
exit 1
