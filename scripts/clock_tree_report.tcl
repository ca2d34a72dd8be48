source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

proc fail {text} {
  puts "ERROR clock tree report: $text"
  exit 1
}

proc require_file {path what} {
  if {![file isfile $path]} {
    fail "no $what at $path"
  }
}

# INPUTS
foreach name {CLOCK_TREE_ODB CLOCK_TREE_SDC CLOCK_TREE_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb $::env(CLOCK_TREE_ODB)
set sdc $::env(CLOCK_TREE_SDC)
set corner $::env(CLOCK_TREE_CORNER)
set spef [expr {[info exists ::env(CLOCK_TREE_SPEF)] ? $::env(CLOCK_TREE_SPEF) : ""}]
set mode [file rootname [file tail $sdc]]

set names {slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
           typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
           fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}}
if {![dict exists $names $corner]} {
  fail "unknown corner $corner, expected one of [dict keys $names]"
}
require_file $odb database
require_file $sdc SDC
if {$spef ne ""} {
  require_file $spef SPEF
}

# LIBRARIES
lassign [dict get $names $corner] cell_corner pad_corner sram_corner
read_db $odb
set libraries [list $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib $io_dir/lib/sg13g2_io_$pad_corner.lib]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  lappend libraries $sram_dir/lib/${macro}_$sram_corner.lib
}
foreach library $libraries {
  require_file $library Liberty
  read_liberty $library
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "note: no extracted parasitics, delays estimated from placement"
}

# The path iterators below only see arrivals the timer has already found.
sta::find_requireds

# CLOCK SINKS
set clocks {}
foreach clock [all_clocks] {
  dict set clocks [get_name $clock] [expr {[$clock time rise] * 1e9}]
}

set roles {}
proc cell_role {cell} {
  global roles
  if {![dict exists $roles $cell]} {
    set library_cell [lindex [get_lib_cells -quiet */$cell] 0]
    if {[string match sg13g2_*lgcp_* $cell]} {
      dict set roles $cell gate
    } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
      dict set roles $cell buffer
    } else {
      dict set roles $cell other
    }
  }
  return [dict get $roles $cell]
}

# Each record is {pin kind early late pins}, the pins from the sink back to
# the clock source along the latest path.
set sinks {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || ![$pin is_load]} {
    continue
  }
  set inst [$pin instance]
  if {[cell_role [get_property $inst ref_name]] eq "gate" && [$pin port_name] eq "CLK"} {
    set kind gate
  } elseif {![get_property $pin is_register_clock]} {
    continue
  } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set kind sram
  } else {
    set kind register
  }

  set early {}
  set late {}
  set route {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach min_max {min max} {
      set iterator [$vertex path_iterator $transition $min_max]
      while {[$iterator has_next]} {
        set path [$iterator next]
        # The timer prints a tag as index, scene, transition, clock and clock edge.
        if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock } [$path tag] -> clock edge]} {
          fail "unparsed path tag at [get_full_name $pin]: [$path tag]"
        }
        if {$edge ne "^"} {
          continue
        }
        set arrival [expr {[$path arrival] * 1e9 - [dict get $clocks $clock]}]
        if {$min_max eq "min"} {
          if {![dict exists $early $clock] || $arrival < [dict get $early $clock]} {
            dict set early $clock $arrival
          }
        } elseif {![dict exists $late $clock] || $arrival > [dict get $late $clock]} {
          dict set late $clock $arrival
          dict set route $clock [$path pins]
        }
      }
      $iterator finish
    }
  }
  dict for {clock arrival} $late {
    if {![dict exists $early $clock]} {
      fail "[get_full_name $pin] has a late arrival of $clock but no early one"
    }
    dict lappend sinks $clock [list [get_full_name $pin] $kind [dict get $early $clock] $arrival [dict get $route $clock]]
  }
}

foreach clock [dict keys $clocks] {
  if {![dict exists $sinks $clock]} {
    fail "clock $clock of $sdc reaches no register, SRAM or clock gate pin"
  }
}

# TREES
# A sink belongs to the tree of the nearest clock gate above it. Without a
# gate it belongs to the nearest tree root that clock tree synthesis built
# (clkbuf_0_<net>), so a domain clock that passes a mux in test mode keeps
# its own tree. Levels count buffers and inverters, the root buffer included.
proc sink_tree {route} {
  set levels 0
  set gate ""
  set root ""
  foreach pin [lrange $route 1 end] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set inst [$pin instance]
    switch [cell_role [get_property $inst ref_name]] {
      gate {
        if {$gate eq ""} {
          set gate [list [get_full_name $inst] $levels]
        }
      }
      buffer {
        incr levels
        set name [get_full_name $inst]
        if {$root eq "" && [string match clkbuf_0_* $name]} {
          set root [list [string range $name 9 end] $levels]
        }
      }
    }
  }
  if {$gate ne ""} {
    return [list {*}$gate $levels]
  }
  if {$root ne ""} {
    return [list {*}$root $levels]
  }
  return [list ungated $levels $levels]
}

proc add_sink {group record tree_levels} {
  lassign $record pin kind early late
  if {$group eq ""} {
    return [dict create count 1 early $early early_pin $pin late $late late_pin $pin \
      late_low $late levels_low $tree_levels levels_high $tree_levels]
  }
  dict incr group count
  if {$early < [dict get $group early]} {
    dict set group early $early
    dict set group early_pin $pin
  }
  if {$late > [dict get $group late]} {
    dict set group late $late
    dict set group late_pin $pin
  }
  dict set group late_low [expr {min([dict get $group late_low], $late)}]
  dict set group levels_low [expr {min([dict get $group levels_low], $tree_levels)}]
  dict set group levels_high [expr {max([dict get $group levels_high], $tree_levels)}]
  return $group
}

proc summary {group} {
  dict with group {
    return [format "%d sinks, insertion %.3f to %.3f ns, skew %.3f ns, levels %d to %d" \
      $count $early $late [expr {$late - $early}] $levels_low $levels_high]
  }
}

# REPORT
puts "clock_tree_report mode $mode, corner $corner, rise edge of each clock at the sinks"
puts "insertion runs from the earliest early (min) arrival to the latest late (max) arrival, as report_clock_latency gives them"
puts "late skew is the spread of the late arrivals alone"
set lines {}
foreach clock [lsort -dictionary [dict keys $clocks]] {
  set whole {}
  set registers {}
  set trees {}
  set counts {register 0 sram 0 gate 0}
  foreach record [dict get $sinks $clock] {
    lassign [sink_tree [lindex $record 4]] tree tree_levels levels
    set whole [add_sink $whole $record $levels]
    if {[lindex $record 1] ne "gate"} {
      set registers [add_sink $registers $record $levels]
    }
    dict set trees $tree [add_sink [expr {[dict exists $trees $tree] ? [dict get $trees $tree] : ""}] $record $tree_levels]
    dict incr counts [lindex $record 1]
  }

  puts ""
  puts "CLOCK $clock"
  dict with whole {
    puts [format "  sinks %d, %d registers, %d SRAM clock pins, %d clock gates" $count \
      [dict get $counts register] [dict get $counts sram] [dict get $counts gate]]
    puts [format "  earliest %.3f ns at %s" $early $early_pin]
    puts [format "  latest %.3f ns at %s" $late $late_pin]
    puts [format "  skew %.3f ns, late skew %.3f ns" [expr {$late - $early}] [expr {$late - $late_low}]]
    puts [format "  levels %d to %d" $levels_low $levels_high]
  }
  if {$registers ne ""} {
    puts [format "  registers and SRAM alone %.3f to %.3f ns, the sinks report_clock_latency covers" \
      [dict get $registers early] [dict get $registers late]]
  }
  puts "  trees [dict size $trees]"
  lappend lines "clock $clock $corner: [summary $whole]"

  puts ""
  puts "TREES $clock"
  puts [format "  %6s %8s %8s %7s %9s %6s  %s" sinks earliest latest skew "late skew" levels "tree, earliest sink, latest sink"]
  foreach tree [lsort -dictionary [dict keys $trees]] {
    set group [dict get $trees $tree]
    dict with group {
      puts [format "  %6d %8.3f %8.3f %7.3f %9.3f %3d %2d  %s %s %s" $count $early $late [expr {$late - $early}] \
        [expr {$late - $late_low}] $levels_low $levels_high $clock/$tree $early_pin $late_pin]
    }
    lappend lines "tree $clock/$tree $corner: [summary $group]"
  }
}

puts ""
puts "SUMMARY"
foreach line $lines {
  puts $line
}
