set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set process $::env(HANDOFF_PROCESS)

# libraries of one corner
# The sign-off run keeps its own copy of every kit library whose clock gates it times differently.
# With the kit's copy OpenSTA passes no edge through an ICG held enabled, so in shift mode the
# registers behind the gates would drop out of the mean clock arrival that places the budgets.
set copies 0
foreach vt {LVT RVT SLVT} {
  foreach file [list \
    asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
    set library $lib_dir/$file
    set copy $::env(HANDOFF_LIBERTY)$library
    if {[file exists $copy]} {
      set library $copy
      incr copies
    }
    read_liberty $library
  }
}
if {$copies == 0} {
  error "no library of the sign-off run for $process under $::env(HANDOFF_LIBERTY)"
}
foreach view $::env(HANDOFF_VIEWS) {
  read_liberty $view
}
read_db $::env(HANDOFF_DB)

# The abstract is written in a session of its own, which a later layout does not redo by itself, so
# its die and signal pins are compared with the final layout's before anything is written.
if {[info exists ::env(HANDOFF_LEF)]} {
  set block [ord::get_db_block]
  set design [$block getName]
  read_lef -library $::env(HANDOFF_LEF)
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "$::env(HANDOFF_LEF) holds no macro $design"
  }
  set die [$block getDieArea]
  set problems {}
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend problems "size [$master getWidth] by [$master getHeight] against the die's [$die dx] by [$die dy]"
  }
  set moved 0
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL"} {
      lappend problems "no pin [$bterm getName]"
      continue
    }
    incr checked
    set placed [$bterm getBBox]
    set drawn [$mterm getBBox]
    if {[$placed xMin] - [$die xMin] != [$drawn xMin] || [$placed yMin] - [$die yMin] != [$drawn yMin] ||
        [$placed xMax] - [$die xMin] != [$drawn xMax] || [$placed yMax] - [$die yMin] != [$drawn yMax]} {
      if {[incr moved] <= 3} {
        lappend problems "[$bterm getName] at ([$drawn xMin] [$drawn yMin]) against ([$placed xMin] [$placed yMin])"
      }
    }
  }
  if {$moved} {
    lappend problems "$moved of $checked signal pins elsewhere than in the layout"
  } elseif {$checked == 0} {
    lappend problems "no signal pin compared"
  }
  if {[llength $problems]} {
    error "the abstract does not match the final layout, so the level's views are from an earlier one:\
      [join $problems {; }]"
  }
  puts "abstract: die and $checked signal pins as in the final layout"
}

# netlist without fill, tap and decap cells
if {[info exists ::env(HANDOFF_NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  if {[llength $physical] == 0} {
    error "no fill, tap or decap master in the database"
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
}

# effective constraints
# The SDC places the port budgets at the register nearest the mean clock arrival, which is measured
# on the sign-off parasitics of this one corner, as in each sign-off timing session.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set body $::env(HANDOFF_SDC_OUT).body
write_sdc -no_timestamp $body

# write_sdc gives values in the library's units and does not name them
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  error "the session's units are not ps and fF"
}
set channel [open $body]
set text [read $channel]
close $channel
set channel [open $::env(HANDOFF_SDC_OUT) w]
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $text
close $channel
file delete $body

puts "HANDOFF SESSION DONE"
