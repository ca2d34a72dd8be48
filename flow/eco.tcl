source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] antenna_repair.tcl]
set ::clock_tree_built 1
set eco_script [file normalize [info script]]
set extract_only [info exists ::env(ECO_EXTRACT)]
read_db [expr {$extract_only ? $::env(ECO_EXTRACT) : "$build_dir/route.odb"}]
set block [ord::get_db_block]
set start_time [clock seconds]

# NET NAMES
# A net named like an instance breaks the SPEF read back below, so such a
# net takes a suffix here already.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename "[$net getName]_net"
  }
}

# EXTRACTION SESSION
# OpenRCX rewrites the wires that it reads and drops the router's patches,
# so it runs in a session of its own, which this script starts on itself.
# Sign-off extracts once with the kit's nominal rules and its own cut
# resistances, then scales every capacitance by 1.12 at slow and by 0.88 at
# fast (the SPEF's C_UNIT). The same is done here.
set corners {slow typ fast}
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
if {$extract_only} {
  set signoff_cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  dict for {name ohms} $signoff_cuts {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_nominal.spef

  set file [open $build_dir/eco_nominal.spef]
  set text [read $file]
  close $file
  foreach corner $corners {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $capacitance_scale $corner] PF" scaled]} {
      utl::error FLW 401 "No C_UNIT line of 1 PF in the extracted SPEF."
    }
    set file [open $build_dir/eco_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  file delete $build_dir/eco_nominal.spef
  exit
}

# LIBRARIES AND MODES
# Both modes are timed in one session, so that a hold buffer for shift
# cannot break func and the other way round.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
set macros [lsort -unique $macros]
set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $io_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
# The kit ships no SRAM view at -40 C, so the fast corner reads the m55C one.
foreach macro $macros {
  lappend corner_libs(slow) $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  lappend corner_libs(typ) $sram_dir/lib/${macro}_typ_1p20V_25C.lib
  lappend corner_libs(fast) $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}
set modes {func shift}
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}
set slew_sdc [open $build_dir/eco_data_slew.sdc w]
puts $slew_sdc "set_max_transition $eco_slew_limit \[current_design\]"
close $slew_sdc
foreach mode $modes {
  read_sdc -mode $mode $project_root/constraints/$mode.sdc
  read_sdc -mode $mode $build_dir/eco_data_slew.sdc
}
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  }
}
source $platform_dir/setRC.tcl
set_clock_wire_rc
set_dont_use_cells
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PARASITICS
proc read_parasitics {odb} {
  global eco_script build_dir corners modes
  set ::env(ECO_EXTRACT) $odb
  exec openroad -exit -no_init $eco_script >@ stdout 2>@ stderr
  unset ::env(ECO_EXTRACT)
  foreach corner $corners {
    foreach mode $modes {
      read_spef -corner ${mode}_$corner $build_dir/eco_$corner.spef
    }
    file delete $build_dir/eco_$corner.spef
  }
}

# Setup at every corner is listed, though only slow binds.
proc timing_summary {label} {
  global corners modes
  set lines {}
  foreach mode $modes {
    foreach corner $corners {
      set scene [sta::find_scene ${mode}_$corner]
      foreach kind {max min} check {setup hold} {
        lappend lines [format "%s %s %s %s: WNS %.3f ns, TNS %.2f ns" $label $mode $corner $check \
          [expr {[sta::worst_slack_scene $scene $kind] * 1e9}] \
          [expr {[sta::total_negative_slack_scene_cmd $scene $kind] * 1e9}]]
      }
    }
  }
  lappend lines [format "%s slew violations: %d pins, capacitance violations: %d pins" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $lines
}

read_parasitics $build_dir/route.odb
set summary [timing_summary before]
puts [join $summary \n]

# SNAPSHOT
# Masters, places and pins before the repair tell which cells may move and
# which nets lose their wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set old_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set old_nets [$net getName] [net_pins $net]
  }
}

# FILLER REMOVAL
# Only filler goes. The decap cells are CORE_SPACER too, and remove_fillers
# would take them along.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::info FLW 402 "$fillers filler cells removed."

# CLOCK LEAVES
# A leaf whose route detours far past its estimate slows the clock edge at
# its sinks (signoff-2: 266 ps at typical at index table 2's capture flops,
# limit 150). Each clock buffer with a sink over 0.18 ns at the slow corner
# takes the next larger size, and its nets are rerouted with the other
# touched nets. The project's clock slew check allows 0.22 ns, and in run
# closure-3 it read 0.228 ns on a branch that this step, then at 0.20 ns,
# had passed.
set clock_leaf_slew_limit 0.18        ;# ns, slow corner
set larger_buffer {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set clock_upsized 0
set clock_far_loads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $larger_buffer $master] && $master ne "sg13g2_buf_16"} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set worst 0.0
  set over {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] && [[$load getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_leaf_slew_limit} {
      lappend over $pin
    }
  }
  if {$worst <= $clock_leaf_slew_limit} {
    continue
  }
  if {$master eq "sg13g2_buf_16"} {
    lappend clock_far_loads $inst $over
  } else {
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger_buffer $master]]
    incr clock_upsized
  }
}
utl::info FLW 407 "$clock_upsized clock buffers took the next larger size."

# A buf_16 that still misses drives a route round a macro, which no size
# can fix. In run closure-11 clkbuf_6_16_0_core_clk_core_regs reached a
# leaf driver 290 um to its south, across index table 1, through 1,340 um
# of wire round the table's east end, and that leaf read 0.276 ns at the
# slow corner. The extraction gave the net 0.281 pF where the tree stage's
# global route estimate had 0.155 pF, since the kit's Metal5 figure is
# about half of the extracted one, so the tree stage had passed it.
# A far load that is a clock buffer moves to the middle of the path round
# the macros between the driver and the buffer's own loads, and takes at
# least a buf_8, so the long wire is halved with no stage added. A buf_8
# repeater at the middle of the wire put in front of such a leaf in trial
# t21 added 0.2 ns to its branch and took the core clock's insertion to
# 2.559 ns, over its 2.5 ns budget. Other far loads get that repeater.
# The changes are made once the incremental global route has started, so
# that their nets are routed with the other touched nets.
source $flow_dir/clock_grid.tcl

# REPAIR
# Changed nets are estimated from placement, every other net keeps its
# extracted parasitics.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
est::set_parasitics_src placement
global_route -start_incremental

clock_grid_build
proc clock_path_middle {from_x from_y to_x to_y fence_ok} {
  set path [clock_grid_path [clock_grid_nearest $from_x $from_y 1] [clock_grid_nearest $to_x $to_y $fence_ok]]
  set middle [clock_grid_point [lindex $path [expr {([llength $path] - 1) / 2}]]]
  return [clock_grid_point [clock_grid_nearest {*}$middle $fence_ok]]
}

set clock_moved 0
set clock_repeaters 0
foreach {inst loads} $clock_far_loads {
  lassign [pin_location [sta::find_pin "[$inst getName]/X"]] driver_x driver_y
  set repeated {}
  foreach load $loads {
    set leaf [sta::sta_to_db_inst [$load instance]]
    set leaf_master [[$leaf getMaster] getName]
    set output [$leaf findITerm X]
    if {![string match sg13g2_buf_* $leaf_master] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend repeated $load
      continue
    }
    set points {}
    foreach sink [[$output getNet] getITerms] {
      if {[$sink getInst] ne $leaf} {
        lappend points [inst_centre [$sink getInst]]
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set fence_ok [expr {[$leaf getGroup] ne "NULL" && [[$leaf getGroup] getName] eq "array"}]
    lassign [clock_path_middle $driver_x $driver_y $x $y $fence_ok] x y
    $leaf setLocation [um $x] [um $y]
    if {$leaf_master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    }
    utl::info FLW 411 [format "Clock buffer %s moved to (%.1f, %.1f) um, the middle of its route from %s." \
      [$leaf getName] $x $y [$inst getName]]
    incr clock_moved
  }
  if {![llength $repeated]} {
    continue
  }
  set points [lmap load $repeated {pin_location $load}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lassign [clock_path_middle $driver_x $driver_y $x $y [in_array $repeated]] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $repeated -location [list $x $y] \
    -buffer_name eco_clock_repeater_$clock_repeaters -net_name eco_clock_net_$clock_repeaters
  utl::info FLW 412 [format "Clock repeater at (%.1f, %.1f) um for %d loads of %s." $x $y [llength $repeated] [$inst getName]]
  incr clock_repeaters
}

# Capacitance keeps 20% in hand for the same reason as setup below (six
# flop outputs ended 14% over their 300 fF after the first ECO). Slew is
# held to the ECO's own data limit, well inside Liberty's.
repair_design -slew_margin 0 -cap_margin 20 -verbose

# MACRO PIN BUFFERS
# repair_design judges a wire by the places of its pins, but the route to
# an SRAM pin on the far side of the macro runs around it and is several
# times longer. Every macro pin still over its slew or capacitance limit
# gets a buffer on the row point nearest to it, and repair_design then runs
# again on the nets that the buffers split.
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      dict set macro_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" $iterm
    }
  }
}
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set checks [sta::redirect_string_end]
set pin_buffers 0
foreach name [lsort -unique [regexp -all -inline -line {^\S+(?=\s.*\(VIOLATED\))} $checks]] {
  if {![dict exists $macro_pins $name]} {
    continue
  }
  set iterm [dict get $macro_pins $name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best_distance inf
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set row_x [expr {min(max($x, $x0), $x1)}]
    set row_y [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set location [list [to_um $row_x] [to_um $row_y]]
    }
  }
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  # Without names of its own, insert_buffer crashes here.
  set names [list -buffer_name eco_pin_buffer_$pin_buffers -net_name eco_pin_net_$pin_buffers]
  if {[$iterm isInputSignal]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location {*}$names
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -location $location {*}$names
  }
  incr pin_buffers
}
utl::info FLW 406 "$pin_buffers buffers at macro pins."
repair_design -slew_margin 0 -cap_margin 20 -verbose

# A changed net is estimated from placement, while its route may detour
# round the macros (route-2: 458 um between pins, 1,701 um routed), and the
# first ECO on the present design estimated +0.140 ns where signoff then
# read -0.745 ns. Setup repair therefore aims at a margin of 1 ns on the
# worst path only, and by sizing and pin swaps alone. Buffering put a chain
# of 31 buf_1 on one net across recon in trial t2, estimated at +0.632 ns
# and routed at -1.046 ns.
repair_timing -setup -setup_margin 1.0 -repair_tns 0 -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose

# Hold is repaired to 0.12 ns on the estimate. In trial t2 a host input
# path in shift mode was repaired to +0.047 ns with a margin of 0.03 ns and
# read -0.009 ns once routed and extracted, and in run closure-10 a scan
# path (half_word[14] to out_wr, at the fast corner) was repaired to
# +0.080 ns and read -0.0004 ns.
set eco_hold_margin 0.12              ;# ns

# The shift-mode input paths run from the pads to the first flops of the
# chains, whose clock leaves in the capture strips are routed again when
# the legalizer moves the strip's flops. In trial t5 one of them was
# repaired to +0.103 ns on the estimate and read -0.126 ns routed and
# extracted. Hold repair therefore sees those inputs 0.25 ns earlier than
# the shift SDC's 2.0 ns, and the SDC's value is set again after it.
set scan_input_margin 0.25            ;# ns
set scan_inputs {host_in_valid host_in_data* host_out_ready key_ready det_valid det_click* det_basis* det_bit*}
proc scan_input_delay {delay} {
  global build_dir scan_inputs
  set file [open $build_dir/eco_scan_inputs.sdc w]
  puts $file "set_input_delay -clock scan_clk -min $delay \[get_ports {$scan_inputs}\]"
  close $file
  read_sdc -mode shift $build_dir/eco_scan_inputs.sdc
}
scan_input_delay [expr {2.0 - $scan_input_margin}]

set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose
hold_cells_to_sinks $before_hold

# Loads that hold repair and sizing lengthened are split once more. The
# new buffers speed up short paths into SRAM inputs (-0.028 ns of hold at
# table 0's address in run route-3), so hold is repaired after them again.
repair_design -slew_margin 0 -cap_margin 20 -verbose
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose
hold_cells_to_sinks $before_hold
scan_input_delay 2.0
lappend summary {*}[timing_summary estimated]

# FENCES
# New cells join no group, so the legalizer would move those placed inside
# an exclusive region or a capture strip out of it. Macro pin buffers land
# in the strip in front of their pin.
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region ne "NULL" && ([$region getRegionType] eq "EXCLUSIVE" || [string match capture_* [$group getName]])} {
    foreach box [$region getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach fence $fences {
    lassign $fence group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      break
    }
  }
}

# DECAP BESIDE CHANGED CELLS
# The route stage fills the gaps between cells with decap, and the
# legalizer keeps a decap cell where it stands, so a cell that grew between
# locked neighbours went to the nearest gap that was still empty: in run
# closure-3 a repair buffer sized up in index tables 0 and 1's channel moved
# 291 um, and the net it drove then missed slew by 5 ns. The decap within a
# few sites of every new or resized cell is therefore removed before the
# legalization, and filler takes what the cells leave. Where the locked
# cells alone fill the rows, as between the capture strips of a table pair,
# a resized cell that still moves past the limit takes its old size and
# place back, and the legalization runs again. On closure-3's routed design
# that undo alone reverted 100 resizes, setup repairs among them, and setup
# went from -0.509 to -1.019 ns. Freeing the unchanged cells beside each
# changed one instead let the legalizer reshuffle them (74,667 um of moves
# against 33,184), and the incremental global route did not finish in 40
# minutes.
set eco_decap_reach 10.0              ;# um beside a changed cell, one row above and below
set eco_move_limit 50.0               ;# um
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [um $eco_decap_reach]
set bin_width [um 20.0]
set windows [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ([dict exists $old_cells $name]
      && [lrange [dict get $old_cells $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]])} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $row_height}]
  set y1 [expr {[$box yMax] + $row_height}]
  for {set bin [expr {$x0 / $bin_width}]} {$bin <= $x1 / $bin_width} {incr bin} {
    dict lappend windows $bin [list $x0 $y0 $x1 $y1]
  }
}
set decap_removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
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
    odb::dbInst_destroy $inst
    incr decap_removed
  }
}
utl::info FLW 408 "$decap_removed decap cells beside new or resized cells removed."

# LEGALIZATION
# Unchanged cells are LOCKED, so only new and resized cells move. Decap
# cells stay free as well: in the array's fence the gap fill left no room
# for a cell that grew (DPL-0017 on array flops, run route-3), and a decap
# carries no signal, so moving it touches no route.

set locked {}
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    continue
  }
  # The cells of a capture strip stand side by side, so a flop that setup
  # repair sized up found no gap while its neighbours were locked (DPL-0017
  # on index table 2's rdata[0] in run closure-3). They stay free, move
  # along the strip, and their nets are routed again.
  set group [$inst getGroup]
  if {$group ne "NULL" && [string match capture_* [$group getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set free $name [list $inst {*}[$inst getLocation]]
    }
    continue
  }
  if {[dict exists $old_cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lrange [dict get $old_cells $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    dict set free $name [list $inst {*}[$inst getLocation]]
  }
}
detailed_placement
set reverted 0
dict for {name place} $free {
  lassign $place inst x y
  if {![dict exists $old_cells $name]} {
    continue
  }
  lassign [dict get $old_cells $name] old_master old_location old_orient
  lassign [$inst getLocation] new_x new_y
  if {$old_master ne [[$inst getMaster] getName]
      && [to_um [expr {abs($new_x - $x) + abs($new_y - $y)}]] > $eco_move_limit} {
    $inst swapMaster [[ord::get_db] findMaster $old_master]
    $inst setLocation {*}$old_location
    $inst setOrient $old_orient
    incr reverted
  }
}
utl::info FLW 409 "$reverted resized cells moved over $eco_move_limit um and took their old size back."
if {$reverted} {
  detailed_placement
}

# NEW CELLS MOVED FAR
# Repair puts a new buffer between its driver and its loads, and where no
# gap is left there the legalizer takes it to the nearest one (a fanout
# buffer 225.9 um off in run closure-7). Such a cell goes to the centre of
# its loads instead, the decap within reach of that point is removed, and
# the legalization runs again. A buffer that still lands over the limit is
# taken out, and its loads go back on its input net.
proc far_new_cells {} {
  global free old_cells eco_move_limit
  set far {}
  dict for {name place} $free {
    lassign $place inst x y
    lassign [$inst getLocation] new_x new_y
    if {![dict exists $old_cells $name] && [to_um [expr {abs($new_x - $x) + abs($new_y - $y)}]] > $eco_move_limit} {
      lappend far $name
    }
  }
  return $far
}

set far_cells [far_new_cells]
set replaced 0
foreach name $far_cells {
  set inst [lindex [dict get $free $name] 0]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst} {
        lassign [inst_centre [$load getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  set y [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  $inst setLocation $x $y
  dict set free $name [list $inst $x $y]
  set x0 [expr {$x - $reach}]
  set x1 [expr {$x + [[$inst getMaster] getWidth] + $reach}]
  set y0 [expr {$y - $row_height}]
  set y1 [expr {$y + 2 * $row_height}]
  foreach decap [$block getInsts] {
    if {![string match sg13g2_decap_* [[$decap getMaster] getName]]} {
      continue
    }
    set box [$decap getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $decap
      incr decap_removed
    }
  }
  incr replaced
}
set removed_far 0
if {$replaced} {
  detailed_placement
  foreach name [far_new_cells] {
    set inst [lindex [dict get $free $name] 0]
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      continue
    }
    set input_net [$input getNet]
    set output_net [$output getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]]} {
      continue
    }
    foreach load [$output_net getITerms] {
      if {$load ne $output} {
        $load disconnect
        $load connect $input_net
      }
    }
    dict unset free $name
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed_far
  }
}
utl::info FLW 410 "[llength $far_cells] new cells moved over $eco_move_limit um, $replaced placed again at their loads, $removed_far buffers taken out."

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set longest_move 0.0
set longest_moved none
set long_moves 0
dict for {name place} $free {
  lassign $place inst x y
  lassign [$inst getLocation] new_x new_y
  set move [to_um [expr {abs($new_x - $x) + abs($new_y - $y)}]]
  if {$move > $eco_move_limit} {
    incr long_moves
  }
  if {$move > $longest_move} {
    set longest_move $move
    set longest_moved $name
  }
}

# TOUCHED NETS
set touched [dict create]
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $old_cells $name]} {
    incr new_cells
  } elseif {[dict get $old_cells $name] ne $now} {
    incr changed_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
lappend summary "cells added: $new_cells ($pin_buffers at macro pins), resized or moved: $changed_cells"
lappend summary [format "longest legalization move: %.1f um (%s), %d cells over %.0f um" \
  $longest_move $longest_moved $long_moves $eco_move_limit]
lappend summary "decap cells removed beside changed cells: $decap_removed, resized cells reverted after a long move: $reverted"
lappend summary "new cells moved over $eco_move_limit um: [llength $far_cells], placed again at their loads: $replaced, buffers taken out: $removed_far"
lappend summary "nets rerouted: [dict size $touched] ($destroyed had wires)"
global_route -end_incremental

# DETAILED ROUTE
# An ECO route can stop with DRT-1231 on a pin of a net that was not
# touched. That net loses its wires as well and the route runs again.
set drt_args [list -output_drc $build_dir/eco_drc.rpt -output_maze $build_dir/eco_maze.log -verbose 1]
proc route_eco {} {
  global block drt_args
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable drt_log "detailed_route $drt_args"} message]} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $drt_log]
    if {$attempt > 3 || ![llength $pins]} {
      utl::error FLW 403 "Detailed routing failed: $message"
    }
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 404 "Detailed routing failed on $pin, which names no cell."
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 405 "DRT-1231 on $pin: net [$net getName] is routed again."
    }
  }
}
route_eco

# ANTENNAS
# Rerouted nets lose the jumpers and diodes that routing gave them, and the
# route stage's two rounds can leave a net or two (two in run closure-4).
# Up to four more rounds run while any net breaks the rule. Two rounds left
# one net (hash buffer write data, Metal3) in a trial of the capture-strip
# buffers, and every round is another incremental detailed route.
proc rerouted_antennas {} {
  global build_dir touched antenna_nets
  set antenna_nets [check_antennas -report_file $build_dir/eco_antennas.txt]
  set file [open $build_dir/eco_antennas.txt]
  set text [read $file]
  close $file
  set count 0
  foreach {line name} [regexp -all -inline -line {^Net: (\S+)} $text] {
    if {[dict exists $touched $name]} {
      incr count
    }
  }
  return $count
}
set new_antennas [rerouted_antennas]
set first_antennas $new_antennas
for {set rounds 0} {$antenna_nets > 0 && $rounds < 4} {incr rounds} {
  antenna_repair
  check_placement -verbose
  route_eco
  set new_antennas [rerouted_antennas]
}
lappend summary "antenna violations after the ECO: $antenna_nets nets, $new_antennas of them rerouted ($first_antennas before $rounds repair rounds)"

# FILLER
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# A wire that OpenRCX orders into more than one tree loses its parasitics
# (the spare tie net spare_59_gates_L_LO_0 in runs signoff-2 and eco-2).
source $flow_dir/net_repair.tcl
lappend summary $net_repair_summary
write_db $build_dir/eco.odb
source $project_root/scripts/cell_area.tcl
report_cell_area eco $build_dir/eco_area.txt

# REPORTS
read_parasitics $build_dir/eco.odb
lappend summary {*}[timing_summary after]

# Clock pins of cells and macros, worst over both modes and every corner
set clock_worst 0.0
set clock_worst_pin none
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isCore] && ![$master isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $clock_worst} {
    set clock_worst $slew
    set clock_worst_pin [get_full_name $pin]
  }
}
lappend summary [format "clock pin slew after: %.3f ns at worst (%s), clock buffers moved: %d, clock repeaters added: %d, clock buffers sized up: %d" \
  $clock_worst $clock_worst_pin $clock_moved $clock_repeaters $clock_upsized]
set violations 0
set drc_file [open $build_dir/eco_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $drc_file
lappend summary "router DRC violations: $violations"
lappend summary [format "run time: %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
set report [open $build_dir/eco_report.txt w]
puts $report [join $summary \n]
close $report
report_checks -path_delay max -scenes func_slow -group_path_count 3 >> $build_dir/eco_report.txt
report_checks -path_delay min -scenes {func_fast func_slow shift_fast shift_slow} -group_path_count 3 >> $build_dir/eco_report.txt
report_check_types -max_slew -max_capacitance -violators >> $build_dir/eco_report.txt
