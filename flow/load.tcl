set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set project_root $::env(PROJECT_ROOT)
set build_dir $::env(BUILD_DIR)
source $project_root/flow/$::env(DESIGN)/settings.tcl

# libraries
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach vt {LVT RVT SLVT} {
  foreach corner $corners {
    set process [dict get {slow SS fast FF typical TT} $corner]
    foreach file [list \
      asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/$file
    }
  }
}
foreach {corner view} [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : {}}] {
  if {$corner in $corners} {
    read_liberty -corner $corner $view
  }
}

# physical views
if {![info exists input_db]} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach view [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}] {
    read_lef $view
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
} else {
  read_db $build_dir/$input_db
}

# cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* TIEHI* TIELO*}

source $platform_dir/setRC.tcl

# every signal port meets exactly one buffer, and nothing else, on its net
proc check_port_buffers {} {
  if {[llength [all_clocks]] == 0} {
    error "check_port_buffers needs the constraints read"
  }
  set unbuffered {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [get_clocks -quiet [$bterm getName]] ne ""} {
      continue
    }
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $iterms] == 0} {
      # an input that the logic does not read
      continue
    }
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend unbuffered [$bterm getName]
    }
  }
  if {[llength $unbuffered]} {
    error "[llength $unbuffered] ports without their own buffer: [lrange $unbuffered 0 9]"
  }
  puts "port buffers: every signal port has its own buffer"
}

# Port buffers at their pins, in the strips along the edges that hold the pins, and every other
# site of the strips filled and fixed, so that no other cell is legalized there. Repair may resize a
# port buffer, so the buffers are placed again at their current size before every legalization.
# a port's own buffer, the one cell on its net, or "" for a clock port or a port without one
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $::port_clocks
      || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  return [expr {[string match BUF* [[$inst getMaster] getName]] ? $inst : ""}]
}

# Hold repair to the margin. Delay cells given as cells are freed for this repair alone, since every
# other repair would take them as slow buffers.
proc repair_hold {margin {cells {}}} {
  if {[llength $cells]} {
    unset_dont_use $cells
  }
  repair_timing -hold -hold_margin $margin -verbose
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

# A clock port whose tree begins with one buffer at its pin: that buffer, once the tree is built, or
# an empty string. It takes a site of the port strip as a port buffer does, but its net is not held.
proc pin_clock_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  return [expr {[string match BUF* [[$inst getMaster] getName]] ? $inst : ""}]
}

# every port net that meets its own buffer held, so that repair adds no cell on the port's side
proc hold_port_nets {} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[port_buffer $bterm] ne ""} {
      [$bterm getNet] setDoNotTouch 1
      incr held
    }
  }
  return $held
}

proc place_port_buffers {} {
  global port_strip_rows port_strip_width
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set north_bottom [expr {[$core yMax] - round($port_strip_rows * 0.27 * $dbu)}]
  set west_right [expr {[$core xMin] + round($port_strip_width * $dbu)}]

  # strip rows as spans, with the taps in them taken
  foreach inst [$block getInsts] {
    if {[string match port_strip_fill_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set spans {north {} west {}}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $north_bottom} {
      dict lappend spans north [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
    } elseif {[$box xMin] < $west_right} {
      dict lappend spans west [list [$box xMin] [expr {min([$box xMax], $west_right)}] [$box yMin] [$row getOrient] \
        [[$row getSite] getWidth]]
    }
  }
  array set taken {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      set box [$inst getBBox]
      lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }

  # each buffer on the free site nearest its pin, in the strip of the pin's edge
  set placed 0
  set farthest 0
  foreach bterm [$block getBTerms] {
    set buffer [port_buffer $bterm]
    if {$buffer eq "" && [info exists ::pin_clock_buffers] && [$bterm getName] in $::pin_clock_buffers} {
      set buffer [pin_clock_buffer $bterm]
    }
    if {$buffer eq ""} {
      continue
    }
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edge [expr {[$pin yMax] >= [$die yMax] ? "north" : "west"}]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set best ""
    set best_cost 1e12
    foreach span [dict get $spans $edge] {
      lassign $span left right y orient site
      set ideal [expr {$left + round(($pin_x - $width / 2.0 - $left) / double($site)) * $site}]
      set row_cost [expr {abs($y + $height / 2 - $pin_y)}]
      if {$row_cost >= $best_cost} {
        continue
      }
      for {set step 0} {$step < 1000 && $row_cost + ($step - 1) * $site < $best_cost} {incr step} {
        foreach x [lsort -unique [list [expr {$ideal + $step * $site}] [expr {$ideal - $step * $site}]]] {
          if {$x < $left || $x + $width > $right} {
            continue
          }
          set free 1
          foreach other [expr {[info exists taken($y)] ? $taken($y) : {}}] {
            if {$x < [lindex $other 1] && $x + $width > [lindex $other 0]} {
              set free 0
              break
            }
          }
          set cost [expr {$row_cost + abs($x + $width / 2 - $pin_x)}]
          if {$free && $cost < $best_cost} {
            set best [list $x $y $orient]
            set best_cost $cost
          }
        }
      }
    }
    if {$best eq ""} {
      error "port buffer [$buffer getName] of [$bterm getName] finds no site in its strip"
    }
    lassign $best x y orient
    $buffer setPlacementStatus PLACED
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend taken($y) [list $x [expr {$x + $width}]]
    set farthest [expr {max($farthest, $best_cost)}]
    incr placed
  }

  # Fill of tap cells, two and three sites wide, since the legalizer counts filler cells as free.
  # A gap of one site stays open, as no cell fits it.
  set two [$db findMaster TAPCELL_ASAP7_75t_L]
  set three [$db findMaster TAPCELL_WITH_FILLER_ASAP7_75t_L]
  set filled 0
  foreach edge {north west} {
    foreach span [dict get $spans $edge] {
      lassign $span left right y orient site
      set occupied [lsort -integer -index 0 [expr {[info exists taken($y)] ? $taken($y) : {}}]]
      set x $left
      foreach other [concat $occupied [list [list $right $right]]] {
        lassign $other start end
        set sites [expr {(min($start, $right) - $x) / $site}]
        while {$sites >= 2} {
          set master [expr {$sites % 2 ? $three : $two}]
          set inst [odb::dbInst_create $block $master port_strip_fill_$filled]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          set x [expr {$x + [$master getWidth]}]
          set sites [expr {$sites - [$master getWidth] / $site}]
          incr filled
        }
        set x [expr {max($x, $end)}]
      }
    }
  }
  puts [format "port strips: %d port buffers at their pins, farthest %.2f um, %d fill cells" \
    $placed [expr {double($farthest) / $dbu}] $filled]
}

# Cells that repair puts beside a port buffer lie in a strip and go to the band, some 80 um away at
# the north edge, so the legalizer searches as far as the level allows.
proc legalize {args} {
  if {[[ord::get_db_block] findInst port_strip_fill_0] ne "NULL"} {
    place_port_buffers
    if {![llength $args] && [info exists ::place_max_displacement]} {
      set args [list -max_displacement $::place_max_displacement]
    }
  }
  detailed_placement {*}$args
}
