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

# engine interfaces on the north edge of the top, all else on its west edge
proc pin_side {name} {
  global level pin_edge
  if {$level eq "rcu_tile"} {
    return $pin_edge
  }
  if {[regexp {^(a|b|step|res|mis)_} $name]} {
    return top
  }
  return left
}

proc micron {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# the next scan input or scan output port on a net, through buffers and inverters that repair added
# (the final top has chains of a port buffer and seven hold buffers ahead of a chain's first flop),
# as far as they go; each net is visited once
proc next_scan_stop {net} {
  set nets [list $net]
  set visited {}
  while {[llength $nets]} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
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
if {$level eq "rcu_tile"} {
  verdict [expr {$utilization == $target_utilization}] settings:utilization "$utilization% set, $target_utilization% specified"
}
verdict [expr {$top_layer eq $limit_top_layer}] settings:top_layer "$top_layer set, $limit_top_layer specified"
verdict [expr {$scan_chain_limit <= $chain_limit}] settings:chain_limit "$scan_chain_limit set, at most $chain_limit"
if {$level eq "rcu_tile"} {
  verdict [expr {$scan_chains == $tile_chains}] settings:chains "$scan_chains set, TILE_CHAINS is $tile_chains"
} else {
  set package [read [open rtl/rcu_pkg.sv]]
  regexp {TOP_CORE_CHAINS\s*=\s*([0-9]+)} $package -> top_core_chains
  regexp {TOP_APB_CHAINS\s*=\s*([0-9]+)} $package -> top_apb_chains
  set first_top_chain [expr {8 * $tile_chains}]
  set expected_chains {}
  for {set chain 0} {$chain < $top_core_chains + $top_apb_chains} {incr chain} {
    lappend expected_chains [expr {$first_top_chain + $chain}]
  }
  verdict [expr {[concat $core_chains $apb_chains] eq $expected_chains}] settings:chains \
    "top chains $core_chains and $apb_chains set, package gives $expected_chains"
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

# supplies: every supply pin on its net, and each net in one piece with the grid
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $floating] == 0}] supply:pins "[llength $floating] supply pins on no net [lrange $floating 0 4]"
# the top has no supply pins, since its grid is fed at the bumps, so only connectivity is asked there
foreach supply {VDD VSS} {
  set terminals [expr {[llength [[$block findNet $supply] getBTerms]] ? {} : {-dont_require_terminals}}]
  set grid_ok [expr {![catch {check_power_grid -net $supply {*}$terminals} message]}]
  verdict $grid_ok supply:$supply "check_power_grid -net $supply [expr {$grid_ok ? {} : $message}]"
}

# macros legal: inside the core, no overlap, on the manufacturing grid (check_placement covers them)
set legal [expr {![catch {check_placement} message]}]
verdict $legal placement:legal "check_placement [expr {$legal ? {} : $message}]"

# every cell within the kit's 30 um of a tap in its own row
set tap_reach 30.0
set row_taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend row_taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set far {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 1e12
  if {[dict exists $row_taps [$box yMin]]} {
    foreach x [dict get $row_taps [$box yMin]] {
      set nearest [expr {min($nearest, abs($x - $centre))}]
    }
  }
  if {$nearest / $dbu > $tap_reach} {
    lappend far [$inst getName]
  }
}
verdict [expr {![llength $far]}] placement:tap_reach "[llength $far] cells farther than $tap_reach um from a tap in their row [lrange $far 0 2]"
if {$level eq "rcu_tile"} {
  verdict [expr {abs($placed_utilization - $target_utilization) <= $utilization_tolerance}] placement:utilization \
    [format "%.1f%% placed (%.0f of %.0f um2), target %d%% +/- %d" $placed_utilization $cell_area $core_area \
    $target_utilization $utilization_tolerance]
}

# top floorplan: outline, tile rows and channels, macro orientation, keep-outs, clock corner
if {$level eq "rcu_top"} {
  set die_width [micron [$die dx]]
  set die_height [micron [$die dy]]
  set aspect [expr {$die_width / $die_height}]
  verdict [expr {abs($aspect - 1.3) <= 0.05 && abs($die_width - 320) <= 16 && abs($die_height - 245) <= 12}] outline:aspect \
    [format "%.2f x %.2f um, %.3f:1, about 320 x 245 and 1.3:1 specified" $die_width $die_height $aspect]

  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      rcu_tile { lappend tiles $inst }
      fakeram_256x64 { lappend srams $inst }
    }
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]

  # tiles: u_tile0..3 north in MX, u_tile4..7 south in R0, west to east, channels at most 12 um
  set misplaced {}
  set channels {}
  set widest_channel 0.0
  foreach row {north south} first {0 4} orient {MX R0} {
    set previous ""
    for {set index $first} {$index < $first + 4} {incr index} {
      set tile [$block findInst u_tile$index]
      if {$tile eq "NULL"} {
        lappend misplaced "u_tile$index:missing"
        continue
      }
      set box [$tile getBBox]
      set north [expr {[$box yMin] > $middle}]
      if {[$tile getOrient] ne $orient || $north != ($row eq "north")} {
        lappend misplaced "u_tile$index:[$tile getOrient]:$row"
      }
      if {$previous ne ""} {
        set gap [micron [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        lappend channels [format %.2f $gap]
        if {$gap > $widest_channel} {
          set widest_channel $gap
        }
        if {$gap < 0} {
          lappend misplaced "u_tile$index:west_of_u_tile[expr {$index - 1}]"
        }
      }
      set previous $tile
    }
  }
  verdict [expr {[llength $tiles] == 8 && ![llength $misplaced]}] macros:tiles "[llength $tiles] tiles, misplaced: $misplaced"
  verdict [expr {[llength $channels] == 6 && $widest_channel <= 12.0}] outline:channels "channels $channels um, at most 12"

  # srams: back-to-back pairs with their pin edges (west in R0) facing away from the partner, A west and B east
  set wrong {}
  foreach sram $srams {
    set name [$sram getName]
    set box [$sram getBBox]
    if {![regexp {u_sram_([ab])([01])_(lo|hi)} $name -> operand panel half]} {
      lappend wrong "$name:unnamed"
      continue
    }
    set west [expr {[$box xMax] <= $centre}]
    if {$west != ($operand eq "a")} {
      lappend wrong "$name:side"
    }
    set partner [$block findInst [string map [list _$half [expr {$half eq "lo" ? "_hi" : "_lo"}]] $name]]
    if {$partner eq "NULL"} {
      lappend wrong "$name:no_partner"
      continue
    }
    set pin_west [expr {[$sram getOrient] in {R0 MX}}]
    set partner_east [expr {[[$partner getBBox] xMin] >= [$box xMax]}]
    set back_gap [micron [expr {$partner_east ? [[$partner getBBox] xMin] - [$box xMax] : [$box xMin] - [[$partner getBBox] xMax]}]]
    if {$pin_west != $partner_east || $back_gap > 1.0 || [[$partner getBBox] yMin] != [$box yMin]} {
      lappend wrong "$name:[$sram getOrient]"
    }
    if {[$box yMin] < [[[$block findInst u_tile4] getBBox] yMax] || [$box yMax] > [[[$block findInst u_tile0] getBBox] yMin]} {
      lappend wrong "$name:outside_band"
    }
  }
  verdict [expr {[llength $srams] == 8 && ![llength $wrong]}] macros:srams "[llength $srams] SRAMs, wrong: [lrange $wrong 0 4]"

  # no cell inside a macro's keep-out
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro [concat $tiles $srams] {
      set halo [expr {round(([[$macro getMaster] getName] eq "rcu_tile" ? $tile_halo : $sram_halo) * $dbu) - 1}]
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
          && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        lappend intruders "[$inst getName]@[$macro getName]"
      }
    }
  }
  verdict [expr {![llength $intruders]}] macros:keepouts "[llength $intruders] cells in a keep-out ($tile_halo um at tiles, $sram_halo at SRAMs) [lrange $intruders 0 2]"

  # port strips: only the port buffers, taps and fill, and each buffer within reach of its pin
  set north_strip_bottom [expr {[$core yMax] - round($port_strip_rows * 0.27 * $dbu)}]
  set west_strip_right [expr {[$core xMin] + round($port_strip_width * $dbu)}]
  set port_buffers {}
  set unbuffered {}
  set far_buffers {}
  set farthest 0.0
  # a clock port of pin_clock_buffers whose tree has begun counts its first buffer as its port buffer
  set pin_clocks [expr {[info exists pin_clock_buffers] ? $pin_clock_buffers : {}}]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set pin_clock [expr {[$bterm getName] in $pin_clocks && $net ne "NULL" && [llength [$net getITerms]] == 1}]
    if {[$bterm getSigType] in {POWER GROUND} || ([$bterm getName] in {clk apb_pclk} && !$pin_clock)
        || $net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      lappend unbuffered [$bterm getName]
      continue
    }
    dict set port_buffers [$buffer getName] [$bterm getName]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set box [$buffer getBBox]
    set distance [micron [expr {abs(([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2)
      + abs(([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2)}]]
    set in_own_strip [expr {[pin_side [$bterm getName]] eq "top" ? [$box yMin] >= $north_strip_bottom
      : [$box xMax] <= $west_strip_right}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $port_buffer_reach || !$in_own_strip} {
      lappend far_buffers [format "%s:%.2f" [$bterm getName] $distance]
    }
  }
  set strangers {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] <= $north_strip_bottom && [$box xMin] >= $west_strip_right} {
      continue
    }
    set type [[$inst getMaster] getType]
    if {[dict exists $port_buffers [$inst getName]] || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]
        || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend strangers [$inst getName]
  }
  verdict [expr {![llength $strangers]}] strips:cells \
    "[llength $strangers] cells other than port buffers, taps and fill in the port strips [lrange $strangers 0 4]"
  verdict [expr {![llength $far_buffers] && ![llength $unbuffered]}] strips:reach [format \
    "%d port buffers, farthest %.2f um from its pin, at most %.1f in its own strip; %d beyond %s; %d ports without one %s" \
    [dict size $port_buffers] $farthest $port_buffer_reach [llength $far_buffers] [lrange $far_buffers 0 4] \
    [llength $unbuffered] [lrange $unbuffered 0 4]]

  set clock [$block findBTerm clk]
  set clock_box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
  verdict [expr {[micron [$clock_box xMin]] <= 0.5 && [micron [$clock_box yMax]] <= 5.0}] pins:clock_corner \
    [format "clk at (%.2f, %.2f) um, southwest corner within 5 um" [micron [$clock_box xMin]] [micron [$clock_box yMin]]]
}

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
      if {[pin_side [$bterm getName]] ni $sides} {
        lappend wrong_side "[$bterm getName]:[join $sides /]"
      }
      if {[layer_level [[$box getTechLayer] getName]] > [layer_level $top_layer]} {
        lappend too_high [$bterm getName]
      }
    }
  }
}
verdict [expr {![llength $wrong_side]}] pins:side "$pins signal pins, [llength $wrong_side] off their edge [lrange $wrong_side 0 4]"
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
set synchronizer_ends {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  if {$level eq "rcu_top" && $index < $first_top_chain} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set reached ""
  set last_flop ""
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
    set last_flop [$object getName]
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
  if {[string match *sync_stage1* $last_flop]} {
    lappend synchronizer_ends "$index:$last_flop"
  }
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
verdict [expr {![llength $synchronizer_ends]}] scan:ends "[llength $synchronizer_ends] chains end on a synchronizer's first stage $synchronizer_ends"
verdict [expr {$unchained == 0 && $repeated == 0}] scan:coverage "[dict size $scan_flops] scan flops, $unchained on no chain, $repeated on several"

# tile chains through the top, buffers and inverters that repair added aside:
# scan_in[6t+c] to u_tile<t>/scan_in[c], u_tile<t>/scan_out[c] to scan_out[6t+c]
proc reached_pins {net} {
  set pins {}
  set nets [list $net]
  set visited {}
  while {[llength $nets]} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
      foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        } else {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $further
  }
  return $pins
}

if {$level eq "rcu_top"} {
  set detached {}
  for {set index 0} {$index < $first_top_chain} {incr index} {
    set tile u_tile[expr {$index / $tile_chains}]
    set chain [expr {$index % $tile_chains}]
    set input [[$block findBTerm "scan_in\[$index\]"] getNet]
    set output [[$block findInst $tile] findITerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || [$output getNet] eq "NULL"
        || "$tile/scan_in\[$chain\]" ni [reached_pins $input]
        || "scan_out\[$index\]" ni [reached_pins [$output getNet]]} {
      lappend detached $index
    }
  }
  verdict [expr {![llength $detached]}] scan:tile_chains "$first_top_chain tile chains, [llength $detached] not through to their ports [lrange $detached 0 4]"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
