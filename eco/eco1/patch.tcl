source [file join [file dirname [info script]] common.tcl]
read_db $eco_build/start.odb
set block [ord::get_db_block]
set start_time [clock seconds]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc must_inst {name} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 701 "The patch names $name, which is not in the database."
  }
  return $inst
}

proc must_net {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    utl::error FLW 702 "The patch names net $name, which is not in the database."
  }
  return $net
}

proc must_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 703 "[$inst getName] has no pin $pin."
  }
  return $iterm
}

# PLAN
# The cone comparison wrote one edit a line, in the order of execution.
set touched [dict create]
set emptied [dict create]
set added {}
set removed {}
set file [open $eco_build/patch_plan.tcl]
set plan [split [string trim [read $file]] \n]
close $file
foreach line $plan {
  set args [lassign $line action]
  switch -- $action {
    net {
      if {[find_net [lindex $args 0]] ne "NULL"} {
        utl::error FLW 704 "Net [lindex $args 0] is already in the database."
      }
      odb::dbNet_create $block [db_name [lindex $args 0]]
    }
    cell {
      lassign $args name master_name x y
      if {[find_inst $name] ne "NULL"} {
        utl::error FLW 705 "Cell $name is already in the database."
      }
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master [db_name $name]]
      $inst setLocation [expr {[um $x] - [$master getWidth] / 2}] [expr {[um $y] - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    connect {
      lassign $args name pin net_name
      set net [must_net $net_name]
      set iterm [must_iterm [must_inst $name] $pin]
      if {[$iterm getNet] ne "NULL"} {
        utl::error FLW 706 "$name/$pin is already on net [[$iterm getNet] getName]."
      }
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    move {
      lassign $args name pin net_name
      set net [must_net $net_name]
      set iterm [must_iterm [must_inst $name] $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
        dict set emptied [$old getName] 1
      }
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    remove {
      lassign $args name q_net
      set inst [must_inst $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          dict set touched [[$iterm getNet] getName] 1
          dict set emptied [[$iterm getNet] getName] 1
        }
      }
      lappend removed "$name [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
    }
    default {
      utl::error FLW 707 "Unknown patch line: $line"
    }
  }
}
utl::info FLW 708 "[llength $plan] patch lines, [llength $added] cells added."

# DEAD LOGIC
# A gate or buffer whose outputs reach no pin and no port goes, and the
# nets it read are checked in turn. Flops, clock gates, macros, pads,
# spare clusters and their ties stay. A net left with only diodes loses
# them too.
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

proc sweepable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isCore] || [string match spare_* [$inst getName]] || [$inst isFixed]} {
    return 0
  }
  if {[string match sg13g2_*df* $name] || [string match sg13g2_*gcp* $name] || [string match {sg13g2_dl[hl]*} $name]
      || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] || $name eq "sg13g2_antennanp"} {
    return 0
  }
  return 1
}

set work [dict keys $emptied]
set swept 0
set diodes 0
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  if {[live_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ![sweepable $driver]} {
    continue
  }
  if {$driver ne ""} {
    set outputs_dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} {
        set outputs_dead 0
      }
    }
    if {!$outputs_dead} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
      } else {
        lappend inputs $pin_net
      }
    }
    lappend removed "[verilog_name [$driver getName]] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    incr swept
    foreach input $inputs {
      dict set touched [$input getName] 1
      lappend work [$input getName]
    }
  } else {
    set outputs [list $net]
  }

  # The dead net goes with its diodes.
  foreach output $outputs {
    foreach iterm [$output getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend removed "[verilog_name [$inst getName]] sg13g2_antennanp"
        odb::dbInst_destroy $inst
        incr diodes
      }
    }
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      dict unset touched [$output getName]
      odb::dbNet_destroy $output
    }
  }
}
utl::info FLW 709 "$swept dead cells and $diodes diodes removed."

# New cells take their supplies like the rest.
global_connect

# CHECKS
# Every pin of a new cell but the scan pins of its kind is connected, and
# every net that a new cell reads has a driver.
set open_pins 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      utl::warn FLW 710 "[$inst getName]/[[$iterm getMTerm] getName] is not connected."
      incr open_pins
    }
  }
}
set undriven 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    utl::warn FLW 711 "Net $name has $drivers drivers."
    incr undriven
  }
}
if {$open_pins || $undriven} {
  utl::error FLW 712 "$open_pins open pins on new cells, $undriven touched nets without exactly one driver."
}

# REPORT
set file [open $eco_build/patch_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
set file [open $eco_build/patch_cells.txt w]
foreach inst $added {
  puts $file [$inst getName]
}
close $file
set file [open $eco_build/patch_report.txt a]
puts $file [format "cells removed: %d (%d gates and buffers, %d diodes, %d flops)" [llength $removed] $swept $diodes \
  [expr {[llength $removed] - $swept - $diodes}]]
puts $file "nets touched: [dict size $touched]"
foreach line $removed {
  puts $file "removed $line"
}
close $file
write_db $eco_build/patch.odb
utl::info FLW 713 [format "patch: %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
