source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build_dir/place.odb"}]
read_db $odb
set block [ord::get_db_block]
set misses {}

# TARGETS
# From the specification, sections Floorplan and Power.
set utilization_goal 0.56
set utilization_room 0.02
set halo_goal 40.0
set top_signal_layer Metal5
set pads_per_side {west 19 north 22 south 22 east 21}

# FLOW SETTINGS
if {abs($utilization_target - $utilization_goal) > 1e-6} {
  lappend misses "the flow sizes the core for $utilization_target, not $utilization_goal"
}
if {$macro_halo != $halo_goal} {
  lappend misses "the flow's macro halo is $macro_halo um, not $halo_goal"
}
if {$max_routing_layer ne $top_signal_layer} {
  lappend misses "the flow routes signals up to $max_routing_layer, not $top_signal_layer"
}
set top_layer [[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]]
if {$top_layer eq "NULL" || [$top_layer getName] ne $top_signal_layer} {
  lappend misses "the database routes signals up to [expr {$top_layer eq "NULL" ? "no layer" : [$top_layer getName]}]"
}

# CORE
set core [$block getCoreArea]
set core_width [to_um [$core dx]]
set core_height [to_um [$core dy]]
if {abs($core_width - $core_height) > 3.78} {
  lappend misses [format "the core is %.2f by %.2f um, not square" $core_width $core_height]
}

# UTILIZATION
# Standard cells and macros over the core, as the specification derives it.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f%%" \
  $cell_area $macro_area [expr {$core_width * $core_height}] [expr {100 * $utilization}]]

# The specification's utilization is a bound after routing, with no room
# above it. Before routing, the tree, repair and hold buffers are still to
# come, so a placed design must lie below it too. A routed design more than
# the room below it would waste die area. The planned figure is the flow's
# cell area target over the frozen core.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set planned [expr {($cell_area_target + $macro_area_target) / ($core_width * $core_height)}]
puts [format "planned utilization %.1f%%, database %s" [expr {100 * $planned}] \
  [expr {$routed ? "routed" : "not routed"}]]
if {abs($planned - $utilization_goal) > $utilization_room + 1e-9} {
  lappend misses [format "the core is sized for %.1f%%, outside %.0f%% +- %.0f points" \
    [expr {100 * $planned}] [expr {100 * $utilization_goal}] [expr {100 * $utilization_room}]]
}
if {$utilization > $utilization_goal + 1e-9} {
  lappend misses [format "utilization is %.2f%%, over %.1f%%" [expr {100 * $utilization}] [expr {100 * $utilization_goal}]]
} elseif {$routed && $utilization < $utilization_goal - $utilization_room - 1e-9} {
  lappend misses [format "utilization is %.2f%%, more than %.0f points under %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $utilization_room}] [expr {100 * $utilization_goal}]]
}

# MACROS
set halo [um $halo_goal]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend misses "$name is [$inst getOrient], not R0 or MX"
  }
  if {![$inst isPlaced]} {
    lappend misses "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "$name leaves the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend misses "$name is off the 5 nm grid"
  }
  foreach other $macros {
    if {[string compare $name [$other getName]] >= 0} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend misses "$name overlaps [$other getName]"
    }
  }
}

# HALOS
# No standard cell may come nearer than the halo to a macro. Global
# placement only spreads the cells, so this waits for legal placement.
set intruders 0
foreach inst [expr {[info exists ::env(CHECK_UNPLACED)] ? {} : $cells}] {
  set box [$inst getBBox]
  foreach macro $macros {
    set outer [$macro getBBox]
    if {[$box xMin] < [$outer xMax] + $halo && [$outer xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$outer yMax] + $halo && [$outer yMin] - $halo < [$box yMax]} {
      if {$intruders < 5} {
        lappend misses "[$inst getName] lies in the halo of [$macro getName]"
      }
      incr intruders
      break
    }
  }
}
if {$intruders > 5} {
  lappend misses "[expr {$intruders - 5}] more cells lie in macro halos"
}

# EAST COLUMN
# From the south: syndrome RAM, hash buffer facing up, the array, seed RAM
# facing down. Every cell of the array lies between buffer and seed RAM.
proc one_macro {macros master_pattern name_pattern} {
  foreach inst $macros {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}
set syndrome [one_macro $macros RM_IHPSG13_1P_256x16_* *syndrome_ram*]
set buffer [one_macro $macros RM_IHPSG13_2P_512x32_* *hash_buffer*]
set seed [one_macro $macros RM_IHPSG13_1P_256x32_* *seed_ram*]
if {"NULL" in [list $syndrome $buffer $seed]} {
  lappend misses "the syndrome RAM, hash buffer or seed RAM is missing"
} else {
  if {[[$syndrome getBBox] yMax] > [[$buffer getBBox] yMin] || [[$buffer getBBox] yMax] > [[$seed getBBox] yMin]} {
    lappend misses "the east column is not syndrome RAM, hash buffer, seed RAM from the south"
  }
  if {[$buffer getOrient] ne "MX" || [$seed getOrient] ne "R0"} {
    lappend misses "the hash buffer is [$buffer getOrient] and the seed RAM [$seed getOrient], not MX and R0"
  }
  set slot_bottom [[$buffer getBBox] yMax]
  set slot_top [[$seed getBBox] yMin]
  proc in_slot {inst bottom top} {
    set box [$inst getBBox]
    return [expr {[$box yMin] >= $bottom && [$box yMax] <= $top}]
  }

  # A repair, fanout or hold cell of the array may stand outside the slot
  # only where one of its nets leaves the slot (key words from the hash
  # buffer, seed words from the seed RAM's capture flops), since it serves
  # that net's outside part there. Antenna diodes are not counted as the
  # net's cells.
  set strays 0
  set serving 0
  foreach inst [expr {[info exists ::env(CHECK_UNPLACED)] ? {} : $cells}] {
    if {[string first u_core/u_toeplitz/u_array/ [$inst getName]] != 0 || [in_slot $inst $slot_bottom $slot_top]} {
      continue
    }
    set leaves 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set leaves 1
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [[$other_inst getMaster] getName] eq "sg13g2_antennanp"} {
          continue
        }
        if {[[$other_inst getMaster] isBlock] || ![in_slot $other_inst $slot_bottom $slot_top]} {
          set leaves 1
        }
      }
    }
    if {$leaves} {
      incr serving
      continue
    }
    if {$strays < 5} {
      lappend misses "array cell [$inst getName] lies outside the slot between hash buffer and seed RAM, and none of its nets leaves the slot"
    }
    incr strays
  }
  if {$strays > 5} {
    lappend misses "[expr {$strays - 5}] more array cells lie outside the slot"
  }
  puts "cells of the array outside the slot, on nets that leave it: $serving"
}

# PADS
# A pad's side follows from its port, or from its name for a supply pad.
proc port_side {port} {
  switch -regexp -- $port {
    {^(det_|rst_det_n)} { return west }
    {^host_in_} { return north }
    {^host_out_} { return south }
    {^(key_|core_clk|host_clk|rst_core_n|rst_host_n|test_mode)} { return east }
  }
  return unknown
}

set die [$block getDieArea]
set counts {west 0 north 0 south 0 east 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set gaps [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  if {[regexp {^u_pad_(.+?)(_\d+)?$} $name -> port]} {
    set wanted [port_side $port]
  } elseif {[regexp {^u_(vdd|vss|iovdd|iovss)_(west|north|south|east)} $name -> kind wanted]} {
  } else {
    set wanted unknown
  }
  if {$side ne $wanted} {
    lappend misses "pad $name is on the $side side, not $wanted"
  }
  dict incr counts $side
}
foreach side {west north south east} {
  if {[dict get $counts $side] != [dict get $pads_per_side $side]} {
    lappend misses "the $side side has [dict get $counts $side] pads, not [dict get $pads_per_side $side]"
  }
}

# SCAN
# Every flop is a scan flop by the time cells are placed. Once chains are
# stitched, there are 16 of them, each from a host_in_data pad to the
# host_out_data pad of the same number.
set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $cell]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_df} $cell]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  lappend misses "$plain_flops flops are not scan flops"
}
if {$scan_flops == 0} {
  lappend misses "the design has no scan flop"
}
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_file [open $::env(SCAN_CHAINS)]
  set chains [llength [split [string trim [read $chain_file]] "\n"]]
  close $chain_file
  if {$chains != 16} {
    lappend misses "$::env(SCAN_CHAINS) lists $chains chains, not 16"
  }
}

# RESULT
foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses]} {
  puts "check_floorplan: [llength $misses] misses in $odb"
  exit 1
}
puts "check_floorplan: $odb meets the floorplan targets"
