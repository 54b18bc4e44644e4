foreach name {PROJECT_ROOT BUILD_DIR DESIGN SIGNOFF_DIR OUT_DIR} {
  if {![info exists ::env($name)]} {
    error "hold_buffers: $name is not set"
  }
}
set input_db [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "final.odb"}]
set spef $::env(SIGNOFF_DIR)/parasitics/FF.spef
foreach file [list $::env(BUILD_DIR)/$input_db $spef] {
  if {![file exists $file]} {
    error "hold_buffers: no file $file"
  }
}
set out $::env(OUT_DIR)
file mkdir $out

# the clock arrivals are read at FF only
set ::env(CORNERS) fast
source $::env(PROJECT_ROOT)/flow/load.tcl
set design $::env(DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]
}

proc signal_iterms {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "output") == [$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# hold buffers and the names around them
# the cells that hold repair and the closing stage insert: BUFx2 and the kit's delay cells
set hold_cell BUFx2_ASAP7_75t_R
set hold_cells [list $hold_cell HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R]
set holds {}
set odd_masters {}
array set names {}
array set hold_masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(eco_)?hold_?[0-9]+$} $name]} {
    lappend holds $inst
    set is_hold($name) 1
    incr hold_masters($master)
    if {$master ni $hold_cells} {
      lappend odd_masters "$name $master"
    }
  } elseif {$master eq $hold_cell || ([string match -nocase *hold* $name] && ![is_register $inst])} {
    regsub {[0-9_]+$} $name {} prefix
    incr names($prefix)
  }
}
if {[llength $holds] == 0} {
  error "hold_buffers: no cell named hold* or eco_hold* in $::env(BUILD_DIR)/$input_db"
}

read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $project_root/constraints/$design.flow.sdc

# clock ports, from the settings at the top and from the constraints in the tile
if {![info exists port_clocks]} {
  set port_clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend port_clocks [get_full_name $source]
    }
  }
}

# port buffers
# A hold buffer can stand between a port and the buffer that buffer_ports gave it, and then passes
# check_port_buffers as the port's own buffer, so the search goes on past hold buffers.
set port_holds 0
foreach bterm [$block getBTerms] {
  set buffer [port_buffer $bterm]
  while {$buffer ne "" && [info exists is_hold([$buffer getName])]} {
    incr port_holds
    if {[$bterm getIoType] eq "INPUT"} {
      set next [signal_iterms [[$buffer findITerm Y] getNet] input]
    } else {
      set next [signal_iterms [[$buffer findITerm A] getNet] output]
    }
    set buffer [expr {[llength $next] == 1 ? [[lindex $next 0] getInst] : ""}]
  }
  if {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
    set is_port_buffer([$buffer getName]) 1
  }
}

proc pin_class {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro_pin
  } elseif {[info exists ::is_hold($name)]} {
    return hold_buffer
  } elseif {[info exists ::is_port_buffer($name)]} {
    return port_buffer
  } elseif {[string match ICG* $master] && $pin in {ENA SE}} {
    return gate_enable
  } elseif {[string match SDF* $master] && $pin eq "SI"} {
    return scan_input
  } elseif {[is_register $inst] && $pin eq "D"} {
    return d_pin
  }
  return other
}

# clock gate branch and leaf of a register, up its clock pin
# ungated registers hang on a buffer in place of a gate, the tile's free gate or one of the top's register taps
set branch_heads {clock_free_gate* clock_tap_*}
proc clock_place {inst} {
  global branch_heads
  set iterm [$inst findITerm CLK]
  set leaf ""
  for {set level 0} {$level < 64} {incr level} {
    set net [$iterm getNet]
    set drivers [expr {$net eq "NULL" ? {} : [signal_iterms $net output]}]
    if {[llength $drivers] == 0} {
      set port [expr {$net eq "NULL" ? "-" : [[lindex [$net getBTerms] 0] getName]}]
      return [list [expr {$leaf eq "" ? $port : $leaf}] $port]
    }
    set driver [[lindex $drivers 0] getInst]
    set name [$driver getName]
    if {$leaf eq ""} {
      set leaf $name
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list $leaf $name]
    }
    foreach pattern $branch_heads {
      if {[string match $pattern $name]} {
        return [list $leaf $name]
      }
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      error "hold_buffers: clock path of [$inst getName] passes $name ($master) without an A pin"
    }
  }
  error "hold_buffers: clock path of [$inst getName] deeper than 64 cells"
}

proc clock_arrival {inst} {
  set pin [sta::find_pin [$inst getName]/CLK]
  if {$pin eq "NULL" || $pin eq ""} {
    error "hold_buffers: no timing pin [$inst getName]/CLK"
  }
  return [get_property $pin arrival_max_rise]
}

# one row a hold buffer
set channel [open $out/hold_buffers.tsv w]
set columns {name master area_um2 class final_class final_pin final_master loads position driver driver_master distance_um
  register_hop gate_crossing leaf_crossing skew_ps}
puts $channel [join $columns \t]
set rows {}
foreach inst $holds {
  set name [$inst getName]

  # served pins, down through any further hold buffers
  set position 0
  set current $inst
  while 1 {
    set loads [signal_iterms [[$current findITerm Y] getNet] input]
    set ports [[[$current findITerm Y] getNet] getBTerms]
    set next ""
    foreach load $loads {
      if {[pin_class $load] eq "hold_buffer"} {
        set next [$load getInst]
      }
    }
    if {$current eq $inst} {
      set classes [lsort -unique [lmap load $loads {pin_class $load}]]
      set class [expr {[llength $ports] ? "port" : [join $classes +]}]
      set load_count [expr {[llength $loads] + [llength $ports]}]
    }
    if {$next eq ""} {
      break
    }
    incr position
    set current $next
  }
  if {[llength $ports]} {
    set final_class port
    set final [[lindex $ports 0] getName]
    set final_inst ""
    set final_master port
  } elseif {[llength $loads] == 0} {
    error "hold_buffers: [$current getName] drives nothing"
  } else {
    set final_class [join [lsort -unique [lmap load $loads {pin_class $load}]] +]
    set first [lindex $loads 0]
    foreach load $loads {
      if {[pin_class $load] ne "other"} {
        set first $load
      }
    }
    set final [[$first getInst] getName]/[[$first getMTerm] getName]
    set final_inst [$first getInst]
    set final_master [[$final_inst getMaster] getName]
  }

  # driver of the chain, up through any hold buffers
  set input [$inst findITerm A]
  while 1 {
    set net [$input getNet]
    set drivers [signal_iterms $net output]
    if {[llength $drivers] == 0} {
      set bterm [lindex [$net getBTerms] 0]
      set driver [$bterm getName]
      set driver_master port
      set box [$bterm getBBox]
      set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set driver_inst ""
      break
    }
    set driver_inst [[lindex $drivers 0] getInst]
    if {![info exists is_hold([$driver_inst getName])]} {
      set driver [$driver_inst getName]/[[[lindex $drivers 0] getMTerm] getName]
      set driver_master [[$driver_inst getMaster] getName]
      set from [location [lindex $drivers 0]]
      break
    }
    set input [$driver_inst findITerm A]
  }
  lassign $from x0 y0
  lassign [location [$inst findITerm A]] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]

  # register to register hops
  set hop no
  set gate_crossing -
  set leaf_crossing -
  set skew -
  if {$driver_inst ne "" && [is_register $driver_inst] && $final_inst ne "" && [is_register $final_inst]
      && [pin_class $first] in {d_pin scan_input}} {
    set hop yes
    lassign [clock_place $driver_inst] launch_leaf launch_branch
    lassign [clock_place $final_inst] capture_leaf capture_branch
    set gate_crossing [expr {$launch_branch eq $capture_branch ? "same" : "different"}]
    set leaf_crossing [expr {$launch_leaf eq $capture_leaf ? "same" : "different"}]
    set skew [format %.2f [expr {[clock_arrival $final_inst] - [clock_arrival $driver_inst]}]]
  }
  set values [list $name [[$inst getMaster] getName] [format %.4f [area $inst]] $class $final_class $final \
    $final_master $load_count $position $driver $driver_master [format %.3f $distance] $hop $gate_crossing $leaf_crossing $skew]
  puts $channel [join $values \t]
  set row {}
  foreach column $columns value $values {
    dict set row $column $value
  }
  lappend rows $row
}
close $channel

# groups of every instance, for the power table
proc add_clock_cells {net} {
  global clock_cell clock_odd
  foreach iterm [signal_iterms $net input] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $inst] || [[$inst getMaster] isBlock] || [info exists clock_cell([$inst getName])]} {
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      lappend clock_odd [$inst getName]
      continue
    }
    set clock_cell([$inst getName]) 1
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        add_clock_cells [$other getNet]
      }
    }
  }
}
array set clock_cell {}
set clock_odd {}
foreach port $port_clocks {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "hold_buffers: clock port $port not found"
  }
  add_clock_cells [$bterm getNet]
}
if {[array size clock_cell] == 0} {
  error "hold_buffers: no clock cells below $port_clocks"
}

set channel [open $out/classes.tsv w]
puts $channel [join {instance master area_um2 group} \t]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] ne "CORE" || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    set group physical
  } elseif {[info exists clock_cell($name)]} {
    set group clock
  } elseif {[info exists is_hold($name)]} {
    set group hold_buffer
  } elseif {[info exists is_port_buffer($name)]} {
    set group port_buffer
  } elseif {[is_register $inst]} {
    set group register
  } else {
    set group combinational
  }
  puts $channel [join [list [string map {\\ {}} $name] [$master getName] [format %.6f [area $inst]] $group] \t]
}
close $channel

# summary
proc quantile {values fraction} {
  set values [lsort -real $values]
  set index [expr {$fraction * ([llength $values] - 1)}]
  set low [lindex $values [expr {int(floor($index))}]]
  set high [lindex $values [expr {int(ceil($index))}]]
  return [expr {$low + ($high - $low) * ($index - floor($index))}]
}

proc tally {channel title key_columns} {
  global rows
  array set count {}
  array set total {}
  array set later {}
  foreach row $rows {
    set key [join [lmap column $key_columns {dict get $row $column}] " "]
    incr count($key)
    set total($key) [expr {([info exists total($key)] ? $total($key) : 0.0) + [dict get $row area_um2]}]
    set skew [dict get $row skew_ps]
    if {$skew ne "-" && $skew > 0} {
      incr later($key)
    }
  }
  puts $channel "\n$title\tcount\tarea_um2\tcapture_later"
  foreach key [lsort [array names count]] {
    puts $channel [format "%s\t%d\t%.3f\t%s" $key $count($key) $total($key) \
      [expr {[info exists later($key)] ? $later($key) : 0}]]
  }
}

set channel [open $out/hold_buffers.summary.txt w]
puts $channel "database\t$::env(BUILD_DIR)/$input_db"
puts $channel "parasitics\t$spef"
puts $channel "hold buffers\t[llength $holds]"
foreach master [lsort [array names hold_masters]] {
  puts $channel "hold buffers of cell $master\t$hold_masters($master)"
}
foreach entry $odd_masters {
  puts $channel "hold buffer of another cell\t$entry"
}
foreach prefix [lsort [array names names]] {
  puts $channel "$hold_cell or hold in the name, not a hold buffer, prefix $prefix\t$names($prefix)"
}
puts $channel "hold buffers on a port's net, ahead of its port buffer\t$port_holds"
puts $channel "clock cells\t[array size clock_cell]"
puts $channel "clock net loads left out as logic\t[llength $clock_odd] [lrange $clock_odd 0 9]"
tally $channel class class
tally $channel final_class final_class
tally $channel "final class, cell" {final_class final_master}
tally $channel position position
tally $channel "register hop, gate, leaf" {register_hop gate_crossing leaf_crossing}

puts $channel "\ndistance_um\tcount\tmin\tq1\tmedian\tq3\tmax"
foreach class [concat all [lsort -unique [lmap row $rows {dict get $row final_class}]]] {
  set values {}
  foreach row $rows {
    if {$class eq "all" || [dict get $row final_class] eq $class} {
      lappend values [dict get $row distance_um]
    }
  }
  puts $channel [join [list $class [llength $values] {*}[lmap fraction {0 0.25 0.5 0.75 1} {
    format %.2f [quantile $values $fraction]}]] \t]
}
close $channel
puts "hold_buffers: [llength $holds] hold buffers, tables in $out"
