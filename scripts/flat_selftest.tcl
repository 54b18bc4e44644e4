set root $::env(PROJECT_ROOT)
set mode $::env(FLAT_MODE)
set corner typical
set design $::env(FLAT_DESIGN)
set out $::env(FLAT_RUN_DIR)
set problems {}
file mkdir $out

source [file join $root scripts flat_endpoints.tcl]

# the LVT buffers are the context's port drivers
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach file {
    asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
    asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
    asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib} {
  read_liberty $lib_dir/$file
}
read_verilog [file join $root tests flat_timing chains.v]
read_verilog [file join $root tests flat_timing engine_ports.v]
link_design $design

# constraints, with the settings of the flat session
# the engine sessions name theirs, where context stands for the chip's context at this corner
set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : $design}]
foreach name $constraints {
  if {$name eq "context"} {
    read_engine_context [file join $root constraints rcu_top.context.sdc] $corner
  } else {
    source [file join $root tests flat_timing $name.sdc]
  }
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

if {$design eq "engine_ports"} {
  judge_engine_ports $out
  engine_sides [expr {$constraints eq "engine_mean" ? "block" : "target"}]
  puts "DONE $mode $corner [llength $problems] problems"
  exit
}

judge_slack
report_checks -path_delay max -format end > $out/setup_endpoints.txt
report_checks -path_delay min -format end > $out/hold_endpoints.txt
judge_unconstrained $out
puts "DONE $mode $corner [llength $problems] problems"
