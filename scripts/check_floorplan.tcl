set level $::env(LEVEL)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/settings.tcl"}]
set failures 0

proc verdict {ok name detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc limit_value {file key} {
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp -line "^$key\\s*=\\s*\"(\[^\"\]*)\"" $text -> value]} {
    error "$file has no $key"
  }
  return $value
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# the next scan input or scan output port on a net, through buffers and inverters that repair added
proc next_scan_stop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return {open {}}
}

# targets of the specification
set target_utilization 58
set utilization_tolerance 2
set chain_limit 700
set limits signoff/$level.limits.toml
set limit_top_layer [limit_value $limits top_layer]
set limit_supply_layer [limit_value $limits top_supply_layer]
regexp {TILE_CHAINS\s*=\s*([0-9]+)} [read [open rtl/rcu_pkg.sv]] -> tile_chains

# flow settings
source $settings
verdict [expr {$utilization == $target_utilization}] settings:utilization "$utilization% set, $target_utilization% specified"
verdict [expr {$top_layer eq $limit_top_layer}] settings:top_layer "$top_layer set, $limit_top_layer specified"
verdict [expr {$scan_chain_limit <= $chain_limit}] settings:chain_limit "$scan_chain_limit set, at most $chain_limit"
if {$level eq "rcu_tile"} {
  verdict [expr {$scan_chains == $tile_chains}] settings:chains "$scan_chains set, TILE_CHAINS is $tile_chains"
}

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# placement and utilization
set cell_area 0.0
set unplaced 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set placed_utilization [expr {100.0 * $cell_area / $core_area}]
verdict [expr {$unplaced == 0}] placement:placed "$unplaced instances unplaced"
verdict [expr {$taps > 0}] placement:taps "$taps tap cells"
verdict [expr {abs($placed_utilization - $target_utilization) <= $utilization_tolerance}] placement:utilization \
  [format "%.1f%% placed (%.0f of %.0f um2), target %d%% +/- %d" $placed_utilization $cell_area $core_area \
  $target_utilization $utilization_tolerance]

# pin sides and layers
set wrong_side {}
set too_high {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set sides {}
      if {[$box yMax] >= [$die yMax]} { lappend sides top }
      if {[$box yMin] <= [$die yMin]} { lappend sides bottom }
      if {[$box xMin] <= [$die xMin]} { lappend sides left }
      if {[$box xMax] >= [$die xMax]} { lappend sides right }
      if {$pin_edge ni $sides} {
        lappend wrong_side "[$bterm getName]:[join $sides /]"
      }
      if {[layer_level [[$box getTechLayer] getName]] > [layer_level $top_layer]} {
        lappend too_high [$bterm getName]
      }
    }
  }
}
verdict [expr {![llength $wrong_side]}] pins:side "$pins signal pins, [llength $wrong_side] off the $pin_edge edge [lrange $wrong_side 0 4]"
verdict [expr {![llength $too_high]}] pins:layer "[llength $too_high] above $top_layer [lrange $too_high 0 4]"

# routing layers
set signal_high 0
set supply_high 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {$supply} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"
            && [layer_level [[$box getTechLayer] getName]] > [layer_level $limit_supply_layer]} {
          incr supply_high
        }
      }
    }
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr wired
  set decoder [odb::new_dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getType] eq "ROUTING"
        && [layer_level [[$decoder getLayer] getName]] > [layer_level $top_layer]} {
      incr signal_high
      break
    }
  }
  odb::delete_dbWireDecoder $decoder
}
verdict [expr {$signal_high == 0}] routing:signal_layers "$signal_high of $wired routed nets above $top_layer"
verdict [expr {$supply_high == 0}] routing:supply_layers "$supply_high supply shapes above $limit_supply_layer"

# scan chains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set reached ""
  while {$length <= [dict size $scan_flops]} {
    lassign [next_scan_stop $net] kind object
    if {$kind eq "port"} {
      set reached [$object getName]
      break
    }
    if {$kind ne "flop"} {
      break
    }
    dict incr scan_flops [$object getName]
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
  if {$reached ne "scan_out\[$index\]"} {
    lappend broken "scan_in\[$index\]->[expr {$reached eq {} ? {open} : $reached}]"
  }
}
set unchained 0
set repeated 0
dict for {name count} $scan_flops {
  if {$count == 0} { incr unchained }
  if {$count > 1} { incr repeated }
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
verdict [expr {[llength $lengths] > 0 && ![llength $broken]}] scan:stitched "[llength $lengths] chains, broken: [lrange $broken 0 4]"
verdict [expr {$longest <= $chain_limit && $longest > 0}] scan:length "lengths $lengths, at most $chain_limit"
verdict [expr {$unchained == 0 && $repeated == 0}] scan:coverage "[dict size $scan_flops] scan flops, $unchained on no chain, $repeated on several"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
