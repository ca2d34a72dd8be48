source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $build_dir/patch.odb
set_dont_use_cells
set block [ord::get_db_block]
set start_time [clock seconds]
set summary {}

set new_cells [dict create]
set file [open $build_dir/patch_cells.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set new_cells $name [$block findInst $name]
}
close $file

# OLD CELLS HELD
# Every cell of the start database keeps its place, and repair may touch
# only the nets that new cells drive and those whose pins the patch
# changed. Old cells are locked, so no repair sizes them, but not
# dont_touch, because a buffer cannot go in front of a dont_touch pin
# (RSZ-3006).
set status [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
set new_nets [dict create]
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
set file [open $build_dir/patch_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set new_nets $name 1
}
close $file
set held {}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# FENCES
# A new cell whose place lies in an exclusive region or a capture strip
# joins its group, or the legalizer would move it out.
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region ne "NULL" && ([$region getRegionType] eq "EXCLUSIVE" || [string match capture_* [$group getName]])} {
    foreach box [$region getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc join_fence {inst} {
  global fences
  if {[$inst getGroup] ne "NULL"} {
    return
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach fence $fences {
    lassign $fence group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      return
    }
  }
}

# REPAIR
# The copied cones come without synthesis buffers, so their wide nets are
# buffered here, on the placement estimate. Only new nets are open to it.
estimate_parasitics -placement
repair_design -slew_margin 0 -cap_margin 20 -verbose
# Setup is repaired on the estimate with some margin, since the routes of
# the new nets are not known yet.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose

# Locked cells are still sized, so an old cell that repair sized goes back
# to its own master and place.
set reverted 0
dict for {name was} $status {
  set inst [$block findInst $name]
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    incr reverted
  }
}
lappend summary "old cells sized by repair and taken back: $reverted"
set repair_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
    dict set new_cells [$inst getName] $inst
    incr repair_buffers
  }
}
foreach net $held {
  $net setDoNotTouch 0
}
lappend summary "repair buffers on new nets: $repair_buffers"
dict for {name inst} $new_cells {
  join_fence $inst
}

# ROOM
# Filler and decap within reach of every new cell, one row above and
# below, make way. Whatever the new cells leave free is filled again.
set eco_reach 10.0                    ;# um beside a new cell
set eco_move_limit 50.0               ;# um
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Repair puts long-wire buffers on the straight line between pins, often
# over a macro, where no row runs. Such a cell first goes to the nearest
# point of a row, so that the room is made where it can stand.
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $row_spans]]
set row_bottom [lindex $row_ys 0]
set snapped 0
dict for {name inst} $new_cells {
  set box [$inst getBBox]
  set width [$box getDX]
  set x [$box xMin]
  set y [$box yMin]
  set index [expr {max(0, min([llength $row_ys] - 1, ($y - $row_bottom) / $row_height))}]
  set best {}
  set best_distance inf
  for {set step 0} {$step < [llength $row_ys] && $step * $row_height <= $best_distance} {incr step} {
    foreach candidate [lsort -unique [list [expr {$index - $step}] [expr {$index + $step}]]] {
      if {$candidate < 0 || $candidate >= [llength $row_ys]} {
        continue
      }
      set row_y [lindex $row_ys $candidate]
      foreach span [dict get $row_spans $row_y] {
        lassign $span x0 x1
        set row_x [expr {min(max($x, $x0), $x1 - $width)}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $row_x $row_y]
        }
      }
    }
  }
  if {$best_distance > 0 && $best ne ""} {
    $inst setLocation {*}$best
    incr snapped
  }
}
lappend summary "new cells put on their nearest row before legalization: $snapped"
set reach [um $eco_reach]
set bin_width [um 20.0]
set windows [dict create]
set targets [dict create]
dict for {name inst} $new_cells {
  set box [$inst getBBox]
  dict set targets $name [list [$box xMin] [$box yMin]]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $row_height}]
  set y1 [expr {[$box yMax] + $row_height}]
  for {set bin [expr {$x0 / $bin_width}]} {$bin <= $x1 / $bin_width} {incr bin} {
    dict lappend windows $bin [list $x0 $y0 $x1 $y1]
  }
}
set cleared [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_fill_* $master] && ![string match sg13g2_decap_* $master]} {
    continue
  }
  set box [$inst getBBox]
  set near 0
  for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width && !$near} {incr bin} {
    if {![dict exists $windows $bin]} {
      continue
    }
    foreach window [dict get $windows $bin] {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    dict incr cleared [string range $master 7 10]
    dict set status [$inst getName] REMOVED
    odb::dbInst_destroy $inst
  }
}

# LEGALIZATION
# A new cell that lands far from its place goes back there, the filler
# and decap within a wider reach make way, and the cells that landed well
# stay where they are for the next round.
proc far_cells {} {
  global new_cells targets eco_move_limit
  set far {}
  dict for {name inst} $new_cells {
    lassign [dict get $targets $name] x y
    lassign [$inst getLocation] new_x new_y
    if {[to_um [expr {abs($new_x - $x) + abs($new_y - $y)}]] > $eco_move_limit} {
      lappend far $name
    }
  }
  return $far
}

detailed_placement
set rounds 0
set far_names [far_cells]
while {[llength $far_names] && $rounds < 2} {
  incr rounds
  set wide [um [expr {$eco_reach * (1 + 2 * $rounds)}]]
  dict for {name inst} $new_cells {
    if {$name ni $far_names} {
      $inst setPlacementStatus LOCKED
    }
  }
  set boxes {}
  foreach name $far_names {
    set inst [dict get $new_cells $name]
    lassign [dict get $targets $name] x y
    $inst setLocation $x $y
    lappend boxes [list [expr {$x - $wide}] [expr {$y - 2 * $row_height}] \
      [expr {$x + [[$inst getMaster] getWidth] + $wide}] [expr {$y + 3 * $row_height}]]
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_fill_* $master] && ![string match sg13g2_decap_* $master]} {
      continue
    }
    set box [$inst getBBox]
    foreach window $boxes {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict incr cleared [string range $master 7 10]
        dict set status [$inst getName] REMOVED
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  detailed_placement
  dict for {name inst} $new_cells {
    $inst setPlacementStatus PLACED
  }
  set far_names [far_cells]
}

# A repair buffer that still lands far goes, and its loads go back on its
# input net. In the first trial a long-wire buffer moved 445 um from its
# place, and the decoder net that it ended shorted with the Metal5 straps.
set buffers_removed 0
foreach name $far_names {
  set inst [dict get $new_cells $name]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]]} {
    continue
  }
  foreach load [$output_net getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input_net
    }
  }
  dict unset new_cells $name
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr buffers_removed
}
set far_names [far_cells]
lappend summary "far repair buffers taken out: $buffers_removed"
check_placement -verbose
set longest 0.0
set longest_name none
set far 0
dict for {name inst} $new_cells {
  lassign [dict get $targets $name] x y
  lassign [$inst getLocation] new_x new_y
  set move [to_um [expr {abs($new_x - $x) + abs($new_y - $y)}]]
  if {$move > $eco_move_limit} {
    incr far
  }
  if {$move > $longest} {
    set longest $move
    set longest_name $name
  }
}
set fill_removed [expr {[dict exists $cleared fill] ? [dict get $cleared fill] : 0}]
set decap_removed [expr {[dict exists $cleared deca] ? [dict get $cleared deca] : 0}]
lappend summary "filler removed: $fill_removed, decap removed: $decap_removed"
lappend summary "legalization rounds with a wider reach: $rounds"
foreach name $far_names {
  set inst [dict get $new_cells $name]
  lassign [dict get $targets $name] x y
  lassign [$inst getLocation] new_x new_y
  set group [expr {[$inst getGroup] eq "NULL" ? "none" : [[$inst getGroup] getName]}]
  lappend summary [format "far: %s %s from (%.1f, %.1f) to (%.1f, %.1f) um, group %s" [verilog_name $name] \
    [[$inst getMaster] getName] [to_um $x] [to_um $y] [to_um $new_x] [to_um $new_y] $group]
}
lappend summary [format "new cells placed: %d, longest legalization move %.1f um (%s), %d over %.0f um" \
  [dict size $new_cells] $longest [verilog_name $longest_name] $far $eco_move_limit]

# DECAP
# Every gap that the new cells left takes decap in its middle, with four
# sites kept free for diodes, as the route stage does. The rest is filler
# after routing. The start database has no empty site, so every gap found
# is one that this stage opened.
set gap_keep 4
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set decap_masters {}
foreach master {sg13g2_decap_8 sg13g2_decap_4} {
  lappend decap_masters [[ord::get_db] findMaster $master]
}
set decap_added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set step [$row getSpacing]
  set cells [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  foreach region [$block getRegions] {
    foreach edge [$region getBoundaries] {
      if {$y >= [$edge yMin] && $y < [$edge yMax]} {
        lappend cells [list [$edge xMin] [$edge xMin]] [list [$edge xMax] [$edge xMax]]
      }
    }
  }
  set x [$box xMin]
  foreach cell [concat [lsort -integer -index 0 $cells] [list [list [$box xMax] [$box xMax]]]] {
    lassign $cell cell_x0 cell_x1
    if {$cell_x1 <= $x || $cell_x0 > [$box xMax]} {
      continue
    }
    set sites [expr {($cell_x0 - $x) / $step - $gap_keep}]
    set position [expr {$x + ($gap_keep / 2) * $step}]
    foreach master $decap_masters {
      set width [expr {[$master getWidth] / $step}]
      while {$sites >= $width} {
        set decap [odb::dbInst_create $block $master eco1_decap_$decap_added]
        $decap setOrient [$row getOrient]
        $decap setLocation $position $y
        $decap setPlacementStatus PLACED
        join_fence $decap
        set position [expr {$position + $width * $step}]
        incr sites -$width
        incr decap_added
      }
    }
    set x [expr {max($x, $cell_x1)}]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $step - 1) / $step) * $step}]
  }
}
lappend summary "decap added in the cleared gaps: $decap_added"

# Old cells take their own status back.
dict for {name was} $status {
  if {$was eq "PLACED"} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}
global_connect
check_placement -verbose

# DECAP SHARE
# As the layout check counts it: decap against the core less macros and
# cells.
set core [$block getCoreArea]
set macro_area 0.0
set cell_area 0.0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_decap_* [$master getName]]} {
    set decap_area [expr {$decap_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[to_um [$core dx]] * [to_um [$core dy]] - $macro_area - $cell_area}]
lappend summary [format "decap %.0f um2, %.1f%% of %.0f um2 free core area" $decap_area \
  [expr {100.0 * $decap_area / $free_area}] $free_area]
if {$decap_area < 0.2 * $free_area} {
  utl::error FLW 720 "Decap is under a fifth of the free core area."
}

set file [open $build_dir/place_cells.txt w]
dict for {name inst} $new_cells {
  puts $file $name
}
close $file
write_db $build_dir/place.odb

# REPORT
estimate_parasitics -placement
foreach {scene kind} {slow max fast min} {
  set handle [sta::find_scene $scene]
  lappend summary [format "estimated func %s %s: WNS %.3f ns, TNS %.2f ns" $scene \
    [expr {$kind eq "max" ? "setup" : "hold"}] \
    [expr {[sta::worst_slack_scene $handle $kind] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $handle $kind] * 1e9}]]
}
lappend summary [format "slew violations: %d pins, capacitance violations: %d pins" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
lappend summary [format "run time: %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
set report [open $build_dir/place_report.txt w]
puts $report [join $summary \n]
close $report
report_checks -path_delay max -scenes slow -group_path_count 3 >> $build_dir/place_report.txt
report_checks -path_delay min -scenes fast -group_path_count 3 >> $build_dir/place_report.txt
