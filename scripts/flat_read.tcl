proc read_cell_libraries {process mended_dir} {
  set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
  file mkdir $mended_dir
  foreach vt {LVT RVT SLVT} {
    foreach file [list \
      asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/$file
    }

    # A clock gate whose SE is held at 1 (shift mode) passes no rising edge in OpenSTA, and its registers
    # would go untimed. The condition on the gate's falling arc is removed in a copy, as the sign-off command does.
    set sequential asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    set channel [open $lib_dir/$sequential]
    set text [read $channel]
    close $channel
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set channel [open $mended_dir/$sequential w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $mended_dir/$sequential
  }
  read_liberty $lib_dir/fakeram_256x64.lib
}

# both levels' netlists, every tile copy linked to the hardened tile
proc read_flat_netlists {} {
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design rcu_top
  foreach index {0 1 2 3 4 5 6 7} {
    set tile [get_cells -quiet u_tile$index]
    if {$tile eq ""} {
      problem "u_tile$index is missing from the top netlist"
    } elseif {[$tile is_leaf]} {
      problem "u_tile$index is not linked to the tile netlist"
    }
  }
}

proc read_parasitics {file path} {
  if {![file exists $file]} {
    problem "missing SPEF $file"
    return
  }
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "\*D_NET*" $line]} break
  }
  close $channel

  # the sign-off extraction writes '|' where the layout's names hold a slash
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  sta::set_path_divider /
}

# the top's extraction, then the tile's once for every copy
proc read_flat_parasitics {process} {
  read_parasitics [file join $::env(TOP_PARASITICS) $process.spef] ""
  set tile_spef [file join $::env(TILE_PARASITICS) $process.spef]
  if {[file exists $tile_spef]} {
    foreach index {0 1 2 3 4 5 6 7} {
      read_parasitics $tile_spef u_tile$index
    }
  } else {
    problem "missing SPEF $tile_spef"
  }
}
