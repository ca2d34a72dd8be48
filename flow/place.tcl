source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/floorplan.odb
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Metal2 and Metal3 carry most pin access here, so global routing keeps
# more of their tracks free for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL PLACEMENT
# A first pass by wirelength alone shows where the logic of each index
# table control lies.
global_placement -density 0.60 -pad_left 1 -pad_right 1

# SHARED TIE CELLS
# The floorplan's clean-up gives every tied pin a tie cell of its own, and
# 6,748 of them took 49,000 um2 in run closure-7, about 5% of the cell area.
# Most tie a flop's reset pin high, since the kit has no flop without one.
# Once the first pass has put the cells near their loads, the pins that a
# tie type serves in each group are split along their longer side into
# parts of eight pins (the kit's fanout limit), halved again where a part
# spans over 60 um, and each part keeps one tie at its centre. This runs
# before the timing-driven pass, because the resizer stopped on the removed
# ties' pins (ORD-2018) when it ran after it. Ties at SRAM and pad pins are
# left alone, since the route stage gives every SRAM pin a tie of its own.
set block [ord::get_db_block]
set tie_span 60.0                     ;# um
set tie_pins [dict create]
set tie_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isCore]} {
      set loads {}
      break
    }
    lappend loads $iterm
  }
  if {![llength $loads]} {
    continue
  }
  set group [$inst getGroup]
  set key [list [$master getName] [expr {$group eq "NULL" ? "" : [$group getName]}]]
  dict set tie_cells [$inst getName] [list $inst $output $loads $key]
}
set ties_before [dict size $tie_cells]
foreach name [lsort [dict keys $tie_cells]] {
  lassign [dict get $tie_cells $name] inst output loads key
  foreach load $loads {
    lassign [inst_centre [$load getInst]] x y
    dict lappend tie_pins $key [list $x $y [list $load $name]]
  }
}
set ties_after 0
dict for {key points} $tie_pins {
  foreach part [fanout_parts $points 8 $tie_span 1] {
    set names [lsort -unique [lmap point $part {lindex $point 2 1}]]
    lassign [dict get $tie_cells [lindex $names 0]] kept output
    set net [$output getNet]
    foreach point $part {
      set load [lindex $point 2 0]
      if {[$load getNet] ne $net} {
        $load disconnect
        $load connect $net
      }
    }
    foreach name [lrange $names 1 end] {
      lassign [dict get $tie_cells $name] inst other
      set other_net [$other getNet]
      if {[llength [$other_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $other_net
        dict unset tie_cells $name
      }
    }
    set xs [lmap point $part {lindex $point 0}]
    set ys [lmap point $part {lindex $point 1}]
    $kept setLocation [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    incr ties_after
  }
}
utl::info FLW 137 "$ties_before tie cells shared out as $ties_after, at most eight pins within $tie_span um each."

# INDEX TABLE GATED REGISTERS
# Each table pair has its own copy of the command register and the table
# control behind it. Left to the placer, the single register of commit
# 8948152 spread between the host decoder in the north-east and the tables,
# its gated tree took twelve levels, and its clock came 2.3 ns late (setup
# -0.878 ns into table 3 in run closure-2). Gathered after placement, the
# flops left their decode behind, and the path from the command register to
# the write assembly took eight wire repeaters (setup -0.509 ns in run
# closure-3). Left free, the write-assembly flops spread along both tables
# of the pair and their gated tree crossed the pair twice (0.32 ns of clock
# slew after the tree stage). The flops on each copy's two gated clocks,
# their clock gates and their ties are therefore packed in one block at the
# median place of the copy's other cells, and held there while the second
# pass places the logic around them.

# Tie cells that serve only the given flop
proc flop_ties {inst} {
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
        lappend ties [$pin getInst]
      }
    }
  }
  return $ties
}

proc pack_cells {insts centre_x centre_y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set total 0
  foreach inst $insts {
    incr total [[$inst getMaster] getWidth]
  }
  set rows [expr {int(ceil(sqrt(double($total) * $row_height) / $row_height))}]
  set width [expr {int(ceil(double($total) / $rows / $site_width)) * $site_width}]
  set x0 [expr {[$core xMin] + int(round(($centre_x - $width / 2.0 - [$core xMin]) / double($site_width))) * $site_width}]
  set y0 [expr {[$core yMin] + int(round(($centre_y - $rows * $row_height / 2.0 - [$core yMin]) / double($row_height))) * $row_height}]
  set x $x0
  set y $y0
  foreach inst $insts {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $x0 + $width} {
      set x $x0
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x $cell_width
  }
}

set block [ord::get_db_block]
set packed {}
foreach copy {a b} {
  set prefix u_core/u_index_tables/u_control_$copy/
  set gathered [dict create]
  foreach gate_name {u_cmd_gate u_asm_gate} {
    set gate [$block findInst ${prefix}$gate_name/u_gate]
    if {$gate eq "NULL"} {
      utl::error FLW 134 "No clock gate $gate_name under $prefix."
    }
    dict set gathered [$gate getName] $gate
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      set flop [$load getInst]
      dict set gathered [$flop getName] $flop
      foreach tie [flop_ties $flop] {
        dict set gathered [$tie getName] $tie
      }
    }
  }
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && ![dict exists $gathered [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    utl::error FLW 134 "No logic under $prefix."
  }
  set centre_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set centre_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  pack_cells [dict values $gathered] $centre_x $centre_y
  lappend packed {*}[dict values $gathered]
  utl::info FLW 135 [format "%d gated flops, gates and ties of %s packed at (%.1f, %.1f)." \
    [dict size $gathered] [string trimright $prefix /] [to_um $centre_x] [to_um $centre_y]]
}

# ARRAY NETS
# The placer keeps its own repair buffers out of the array fence, so nets
# that stay inside the array are held from repair until the placer is done.
set array_group [[ord::get_db_block] findGroup array]
set array_nets {}
foreach inst [$array_group getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set inside 1
    foreach pin [$net getITerms] {
      if {[[$pin getInst] getGroup] ne $array_group} {
        set inside 0
        break
      }
    }
    if {$inside} {
      $net setDoNotTouch 1
      lappend array_nets $net
    }
  }
}
utl::info FLW 130 "[llength $array_nets] nets inside the array wait for repair."

# Timing-driven mode runs with the scan flops in place, and the placer keeps
# the buffers and sizes of its own repair passes.
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven
foreach inst $packed {
  $inst setPlacementStatus PLACED
}

# SRAM CAPTURE GROUPS
# Each SRAM wrapper captures the macro's outputs in flops on a gated clock
# of their own. Left free, the placer spread index table 2's capture flops
# to both sides of its macro and legalization moved the gate 330 um across
# it, so the gated tree's leaves detoured round the macro once routed (246 ps
# at typical in run eco-2). The flops and their gate are fenced in a strip
# of rows along the macro's pin edge, just outside the halo, each flop at
# its pin. The fence is drawn after global placement, because the placer
# diverges (GPL-0305) on fences only a few rows high. The legalizer still
# moves every cell of no group out of the strip, inclusive or not, so the
# later stages add the cells they put in a strip to its group: a buffer and
# a diode at each captured output (3.4 um of row together) and the decap in
# its gaps. The flops fill about half of a strip, but with their buffers
# up to 94% of it over their own span. The hash buffer and the seed RAM
# face the array's fence and keep no strip.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set capture_fill 0.6
set capture_groups 0

proc overlapped_region {x0 y0 x1 y1} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        return $region
      }
    }
  }
  return NULL
}

foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }

  # Capture flops with the x of their pin, and the pin edge they face
  set flop_x {}
  set pin_y {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst ne $macro && [[$inst getMaster] isCore] && [[$inst getMaster] isSequential]} {
        dict set flop_x $inst [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {![dict size $flop_x]} {
    continue
  }

  # Gates whose every load is a capture flop
  set gates {}
  dict for {flop x} $flop_x {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set inside 1
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } elseif {![dict exists $flop_x [$pin getInst]]} {
        set inside 0
      }
    }
    if {$driver ne "" && $inside && [string match *lgcp* [[$driver getMaster] getName]]} {
      dict lappend gates $driver $x
    }
  }

  # Strip of whole rows beyond the halo, as wide as the macro and deep
  # enough for the flops at the given fill
  set macro_box [$macro getBBox]
  set pins_on_top [expr {abs([tcl::mathfunc::min {*}$pin_y] - [$macro_box yMax]) < abs([tcl::mathfunc::max {*}$pin_y] - [$macro_box yMin])}]
  set width [expr {[$macro_box xMax] - [$macro_box xMin]}]
  set length 0
  foreach flop [dict keys $flop_x] {
    incr length [[$flop getMaster] getWidth]
  }
  set rows [expr {max(2, int(ceil($length / ($capture_fill * $width))))}]
  if {$pins_on_top} {
    set y0 [expr {[$core yMin] + (([$macro_box yMax] + [um $macro_halo] - [$core yMin] + $row_step - 1) / $row_step) * $row_step}]
    set y1 [expr {$y0 + $rows * $row_step}]
    set row_y $y0
  } else {
    set y1 [expr {[$core yMin] + (([$macro_box yMin] - [um $macro_halo] - [$core yMin]) / $row_step) * $row_step}]
    set y0 [expr {$y1 - $rows * $row_step}]
    set row_y [expr {$y1 - $row_step}]
  }
  set x0 [$macro_box xMin]
  set x1 [$macro_box xMax]
  # The hash buffer and the seed RAM face the array's fence, which leaves
  # no row outside it near their pins. Their capture flops stood up to
  # 250 um off, and setup repair then took out the pin buffers (83 fF on
  # the hash buffer's B_DOUT[17] in run closure-2). They join the array's
  # group instead, at their pins just inside the fence.
  set region [overlapped_region $x0 $y0 $x1 $y1]
  if {$y0 < [$core yMin] || $y1 > [$core yMax] || ($region ne "NULL" && $region ne [$array_group getRegion])} {
    utl::info FLW 133 "[$macro getName]: no capture strip, its pin edge faces a fence or the core edge."
    continue
  }
  if {$region ne "NULL"} {
    set group $array_group
    set name array
  } else {
    set name capture_[incr capture_groups]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
  }

  # Tie cells of the flops go just beyond the strip, next to their flop.
  set tie_y [expr {$pins_on_top ? $y1 : $y0 - $row_step}]
  dict for {flop x} $flop_x {
    set x [expr {min(max($x - [[$flop getMaster] getWidth] / 2, $x0), $x1 - [[$flop getMaster] getWidth])}]
    $flop setLocation $x $row_y
    $group addInst $flop
    foreach tie [flop_ties $flop] {
      $tie setLocation $x $tie_y
      if {$group eq $array_group} {
        $group addInst $tie
      }
    }
  }
  dict for {gate xs} $gates {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    $gate setLocation [expr {min(max($x, $x0), $x1 - [[$gate getMaster] getWidth])}] $row_y
    $group addInst $gate
  }
  utl::info FLW 132 [format "%s: %d capture flops and %d gates in %d rows along %s." $name \
    [dict size $flop_x] [dict size $gates] $rows [$macro getName]]
}

# HOST RESET SYNCHRONIZER
# The host domain's flops lie in two groups, at the host input pads in the
# north and at the host output pads in the south. Left to the placer, the
# host reset synchronizer sat between them near its pad, alone on a leaf of
# the host tree behind three repeaters, and in shift mode its clock came
# 1.61 ns after the mean of the port registers (limit 1.5, run closure-3).
# Its cells go to the host-domain flop nearest the reset pad, so that the
# tree builder clusters its flops with that flop's neighbours.
set host_clock [[[$block findInst u_core/u_clock_reset/u_host_clk_mux/u_mux] findITerm X] getNet]
set reset_pad [$block findInst u_pad_rst_host_n]
set synchronizer {}
foreach inst [$block getInsts] {
  if {[string first u_core/u_clock_reset/u_host_rst/ [$inst getName]] == 0} {
    lappend synchronizer $inst
  }
}
set pad_box [$reset_pad getBBox]
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set nearest NULL
set nearest_distance inf
foreach load [$host_clock getITerms] {
  set flop [$load getInst]
  if {[$load isOutputSignal] || $flop in $synchronizer} {
    continue
  }
  lassign [$flop getLocation] x y
  set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
  if {$distance < $nearest_distance} {
    set nearest $flop
    set nearest_distance $distance
  }
}
if {$nearest eq "NULL" || ![llength $synchronizer]} {
  utl::error FLW 136 "No host reset synchronizer or host-domain flop found."
}
lassign [$nearest getLocation] x y
foreach inst $synchronizer {
  $inst setLocation $x $y
}
utl::info FLW 136 [format "%d cells of the host reset synchronizer moved beside %s at (%.1f, %.1f)." \
  [llength $synchronizer] [$nearest getName] [to_um $x] [to_um $y]]

foreach net $array_nets {
  $net setDoNotTouch 0
}

global_connect
write_db $build_dir/place_global.odb

if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "global"} {
  exit
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# Repair buffers join no group, so those in the array's hierarchy are added
# to its fence here. Otherwise the legalizer moves them out of it.
set array_joined 0
foreach inst [insts_under u_core/u_toeplitz/u_array/] {
  if {[$inst getGroup] eq "NULL"} {
    $array_group addInst $inst
    incr array_joined
  }
}
utl::info FLW 131 "$array_joined repair buffers joined the array fence."

# DETAILED PLACEMENT
# The SRAM pin ties that the placer leaves inside the array's fence move
# up to 480 um out of it, and with the default reach of 240 um across and
# 378 um up the legalizer gave up on a capture flop of index table 1
# (DPL-0017) once the ties were shared.
detailed_placement -max_displacement {1000 400}
mirror_cells
check_placement -verbose
write_db $build_dir/place.odb
source $project_root/scripts/cell_area.tcl
report_cell_area place $build_dir/place_area.txt

# REPORTS
# Placement parasitics and ideal clocks, so setup is read at the slow
# corner and hold at the fast one.
estimate_parasitics -placement
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set report $build_dir/place_report.txt
set summary [open $report w]
puts $summary [format "setup WNS %.3f ns, TNS %.1f ns at the slow corner" \
  [expr {[sta::worst_slack_scene $slow max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]]
puts $summary [format "hold WNS %.3f ns, TNS %.1f ns at the fast corner" \
  [expr {[sta::worst_slack_scene $fast min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}]]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 >> $report

# PICTURE
# Cells are coloured by the unit that holds them, or by their group, and
# the capture strips share one colour.
set boxes [open $build_dir/place_boxes.txt w]
set block [ord::get_db_block]
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.1f [to_um $value]}]
}
puts $boxes "die [box_um [$block getDieArea]]"
puts $boxes "core [box_um [$block getCoreArea]]"
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    puts $boxes "region [box_um $boundary]"
  }
}
foreach blockage [$block getBlockages] {
  puts $boxes "blockage [box_um [$blockage getBBox]]"
}

# The array's slot runs from the hash buffer's top edge to the seed RAM's
# bottom edge, over the hash buffer's width.
set slot_buffer [lindex [find_insts RM_IHPSG13_2P_512x32_* hash_buffer] 0]
set slot_seed [lindex [find_insts RM_IHPSG13_1P_256x32_* seed_ram] 0]
if {$slot_buffer ne "" && $slot_seed ne ""} {
  set buffer_box [$slot_buffer getBBox]
  puts $boxes "slot [format %.1f [to_um [$buffer_box xMin]]] [format %.1f [to_um [$buffer_box yMax]]] \
[format %.1f [to_um [$buffer_box xMax]]] [format %.1f [to_um [[$slot_seed getBBox] yMin]]]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $boxes "macro [box_um [$inst getBBox]]"
  } elseif {[$master isPad] || [$master isCover]} {
    puts $boxes "pad [box_um [$inst getBBox]]"
  } elseif {[$master isCore]} {
    set path [split $name /]
    set unit [expr {[llength $path] > 2 ? [lindex $path 1] : "top"}]
    if {[$inst getGroup] ne "NULL"} {
      set unit [[$inst getGroup] getName]
      if {[string match capture_* $unit]} {
        set unit capture
      }
    }
    puts $boxes "cell [box_um [$inst getBBox]] $unit"
  }
}
close $boxes
exec python3 $flow_dir/picture.py $build_dir/place_boxes.txt $build_dir/place.png > $build_dir/place_legend.txt
