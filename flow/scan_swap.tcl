set input_db 3_pdn.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# flops to scan flops
# swapMaster refuses masters with other pins, so each flop is created anew under its own name
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_unswapped
  set flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_$flavor] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"

write_db $build_dir/4_scan.odb
