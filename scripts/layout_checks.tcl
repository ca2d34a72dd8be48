source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "$build_dir/final.odb"}]
set sdc_dir [expr {[info exists ::env(LAYOUT_SDC_DIR)] ? $::env(LAYOUT_SDC_DIR) : "$project_root/constraints"}]
set spef_dir [expr {[info exists ::env(LAYOUT_SPEF_DIR)] ? $::env(LAYOUT_SPEF_DIR) : "$project_root/build/signoff/saury_qkd/parasitics"}]
set spare_pattern [expr {[info exists ::env(SPARE_PATTERN)] ? $::env(SPARE_PATTERN) : {^spare_(\d+)_}}]
set spare_reach 200.0                  ;# um
set decap_share 0.2                    ;# of the free area
set wide_width 5.0                     ;# um, TopMetal2
set wide_spacing 5.0                   ;# um
set wide_run 50.0                      ;# um
set misses 0

proc result {passed item text} {
  global misses
  puts "[expr {$passed ? "PASS" : "MISS"}] $item: $text"
  if {!$passed} {
    incr misses
  }
}

if {![file exists $odb]} {
  result 0 inputs "$odb does not exist"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# CELLS BY KIND
set logic {}
set spares {}
set logic_area 0.0
set decap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    if {[string match sg13g2_decap* [$master getName]]} {
      set decap_area [expr {$decap_area + $area}]
    } elseif {![$master isFiller]} {
      set logic_area [expr {$logic_area + $area}]
      if {[regexp -- $spare_pattern [$inst getName] -> cluster]} {
        dict lappend spares $cluster [$inst getBBox]
      } else {
        lappend logic $inst
      }
    }
  }
}
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]

# SPARE REACH
# The distance is from a cell's centre to the nearest edge of a cluster's
# bounding box.
if {[dict size $spares] == 0} {
  result 0 spares "no instance matches $spare_pattern"
} else {
  set clusters {}
  dict for {cluster boxes} $spares {
    set xs {}
    set ys {}
    foreach box $boxes {
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    lappend clusters [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  set worst 0.0
  set worst_cell ""
  set beyond 0
  set reach [um $spare_reach]
  foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e30
    foreach cluster $clusters {
      lassign $cluster x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1)}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > $reach} {
      incr beyond
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  result [expr {$beyond == 0}] spares [format "%d clusters, farthest cell %.1f um away (%s), %d cells beyond %.0f um" \
    [dict size $spares] [to_um $worst] $worst_cell $beyond $spare_reach]
}

# DECAP SHARE
set free_area [expr {$core_area - $macro_area - $logic_area}]
set share [expr {$free_area > 0 ? $decap_area / $free_area : 0.0}]
result [expr {$share >= $decap_share}] decap [format "%.0f um2 of decap in %.0f um2 free (core %.0f - macros %.0f - cells %.0f), %.1f%%, at least %.0f%%" \
  $decap_area $free_area $core_area $macro_area $logic_area [expr {100 * $share}] [expr {100 * $decap_share}]]

# EMPTY SITES
# Every site of every row holds a cell: logic, decap, filler, tap, or a
# macro or pad over the row.
set row_cover [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend row_cover [$box yMin] [list [$box xMin] [$box xMax]]
}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    lappend blocks [$inst getBBox]
  }
}
set empty_sites 0
set first_empty ""
set rows_checked 0
foreach row [$block getRows] {
  incr rows_checked
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set spans [expr {[dict exists $row_cover [$box yMin]] ? [dict get $row_cover [$box yMin]] : {}}]
  foreach other $blocks {
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend spans [list [$other xMin] [$other xMax]]
    }
  }
  set x [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x1 <= $x} {
      continue
    }
    if {$x0 > $x && $x < [$box xMax]} {
      incr empty_sites [expr {(min($x0, [$box xMax]) - $x) / $site}]
      if {$first_empty eq ""} {
        set first_empty [format "row %s at x %.2f um" [$row getName] [to_um $x]]
      }
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$box xMax]} {
    incr empty_sites [expr {([$box xMax] - $x) / $site}]
    if {$first_empty eq ""} {
      set first_empty [format "row %s at x %.2f um" [$row getName] [to_um $x]]
    }
  }
}
result [expr {$rows_checked > 0 && $empty_sites == 0}] empty_sites [format "%d rows, %d empty sites%s" \
  $rows_checked $empty_sites [expr {$first_empty ne "" ? ", first $first_empty" : ""}]]

# UTILIZATION
# Printed as a figure here and judged by the floorplan check.
puts [format "figure utilization: cells %.0f um2 and macros %.0f um2 over a core of %.1f x %.1f um, %.2f%%" \
  $logic_area $macro_area [to_um [$core dx]] [to_um [$core dy]] [expr {100 * ($logic_area + $macro_area) / $core_area}]]

# TOPMETAL2 SPACING
# Every TopMetal2 rectangle of supply wires, vias and pins takes part.
# Rectangles that touch or overlap are one shape and are not compared.
set rects {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
          lappend rects [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}] [$net getName]]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "TopMetal2"} {
        lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}

set width [um $wide_width]
set spacing [um $wide_spacing]
set run [um $wide_run]
set close 0
set first ""
foreach wide $rects {
  lassign $wide ax0 ay0 ax1 ay1 aname
  if {min($ax1 - $ax0, $ay1 - $ay0) <= $width} {
    continue
  }
  foreach other $rects {
    lassign $other bx0 by0 bx1 by1 bname
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x <= 0 && $gap_y <= 0} {
      continue
    }
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {($gap_y > 0 && $gap_y < $spacing && $overlap_x > $run) ||
        ($gap_x > 0 && $gap_x < $spacing && $overlap_y > $run)} {
      if {$close == 0} {
        set first [format "%s at (%.1f, %.1f) is %.2f um from %s" $aname [to_um $ax0] [to_um $ay0] \
          [to_um [expr {max($gap_x, $gap_y)}]] $bname]
      }
      incr close
    }
  }
}
result [expr {$close == 0}] topmetal2 [format "%d TopMetal2 rectangles, %d pairs closer than %.0f um along more than %.0f um%s" \
  [llength $rects] $close $wide_spacing $wide_run [expr {$close ? ", first $first" : ""}]]

# SIGNAL LAYERS
# Signals are routed on Metal1 to Metal5. A signal pad's own pin and its
# bond pad reach TopMetal2, so on TopMetal1 and TopMetal2 a signal net may
# only own pin shapes of a pad cell or a bond pad, and ports that lie on
# a bond pad.
set signal_top Metal5
set top_layers {TopMetal1 TopMetal2}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
proc above_signal_top {layer} {
  global top_level
  return [expr {[$layer getRoutingLevel] > $top_level || ([$layer getType] eq "CUT" && [[$layer getUpperLayer] getRoutingLevel] > $top_level)}]
}
proc pad_like {inst} {
  set master [$inst getMaster]
  return [expr {[string match PAD* [$master getType]] || [string match bondpad* [$master getName]]}]
}
set high_wires 0
set high_pins 0
set stray_ports 0
set first_high ""
set nets_checked 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  incr nets_checked
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      set layer ""
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
        set layer [$decoder getLayer]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      }
      if {$layer ne "" && [above_signal_top $layer]} {
        incr high_wires
        if {$first_high eq ""} {
          set first_high "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[above_signal_top [$box getTechLayer]]} {
        incr high_wires
        if {$first_high eq ""} {
          set first_high "[$net getName] on [[$box getTechLayer] getName] (special wire)"
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[pad_like $inst]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $top_layers} {
          incr high_pins
          if {$first_high eq ""} {
            set first_high "[$inst getName]/[[$iterm getMTerm] getName] on [$layer getName]"
          }
        }
      }
    }
  }
}
set bond_boxes {}
foreach inst [$block getInsts] {
  if {[pad_like $inst]} {
    lappend bond_boxes [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $top_layers} {
        continue
      }
      set inside 0
      foreach pad $bond_boxes {
        if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr stray_ports
        if {$first_high eq ""} {
          set first_high "port [$bterm getName] on [[$box getTechLayer] getName] outside every pad"
        }
      }
    }
  }
}
result [expr {$nets_checked > 0 && $high_wires + $high_pins + $stray_ports == 0}] signal_layers \
  [format "%d signal and clock nets, %d wires or vias above %s, %d pins of other cells and %d ports outside a pad on %s%s" \
  $nets_checked $high_wires $signal_top $high_pins $stray_ports [join $top_layers " or "] \
  [expr {$first_high ne "" ? ", first $first_high" : ""}]]

# CLOCK SLEW
# A clock slew limit in the SDC is judged at every clock pin, for each
# mode that sets one and at each corner, one session apiece.
set limited 0
foreach sdc [lsort [glob -nocomplain $sdc_dir/*.sdc]] {
  set limits [regexp -all -inline -- {set_max_transition\s+-clock_path\s+([0-9.]+)} [read [open $sdc]]]
  if {[llength $limits] == 0} {
    continue
  }
  set limit [tcl::mathfunc::min {*}[lmap {match value} $limits {set value}]]
  incr limited
  foreach corner {slow typ fast} {
    set spef [lindex [glob -nocomplain $spef_dir/${corner}_*.spef] 0]
    if {$spef eq ""} {
      result 0 "clock slew [file rootname [file tail $sdc]] $corner" "no extracted parasitics for this corner in $spef_dir"
      continue
    }
    set status [catch {exec env CLOCK_SLEW_ODB=$odb CLOCK_SLEW_SDC=$sdc CLOCK_SLEW_CORNER=$corner \
      CLOCK_SLEW_LIMIT=$limit CLOCK_SLEW_SPEF=$spef \
      openroad -exit -no_init -threads 4 [file join $project_root scripts clock_slew.tcl] 2>@1} output]
    set lines [regexp -all -inline -line {^(?:PASS|MISS|note:).*$} $output]
    if {[llength [lsearch -all -regexp $lines {^(PASS|MISS)}]] != 1} {
      result 0 "clock slew [file rootname [file tail $sdc]] $corner" "the session gave no result: [lindex [split $output \n] end]"
      continue
    }
    foreach line $lines {
      puts $line
      if {[string match MISS* $line]} {
        incr misses
      }
    }
  }
}
if {$limited == 0} {
  puts "SKIP clock slew: no SDC in $sdc_dir sets set_max_transition -clock_path, so no clock slew limit is judged"
}

# RESULT
if {$misses} {
  puts "layout_checks: $misses misses in $odb"
  exit 1
}
puts "layout_checks: $odb passes"
