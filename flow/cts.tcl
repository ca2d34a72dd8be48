source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/place.odb
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set stage_start [clock seconds]

# SCAN AND SPARES
source $flow_dir/scan_stitch.tcl
source $flow_dir/spares.tcl

# The scan enable and the chain links are new long nets. Scan enable and
# test_mode are constants in functional timing, and repair skips constant
# nets, so their fanout is repaired with the case analysis lifted.
# Liberty allows 2.5 ns of slew, and a weak cell on a long route then
# costs over a nanosecond once it is routed. Repair holds every net to
# 1 ns here, where it is quick, rather than at global route.
estimate_parasitics -placement
set_max_transition 1.0 [current_design]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
global_connect
array_group_join
detailed_placement
check_placement -verbose
write_db $build_dir/stitch.odb

# Clock buffers that drive only array cells are placed inside the array's
# fence with them, so that the leaf wires stay short.
proc clock_array_join {} {
  set array_group [[ord::get_db_block] findGroup array]
  set joined 0
  set before -1
  while {$joined > $before} {
    set before $joined
    foreach driver [get_pins -hierarchical */X] {
      if {![sta::is_clock $driver]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$driver instance]]
      set net [[$inst findITerm X] getNet]
      if {[$inst getGroup] ne "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || $net eq "NULL"} {
        continue
      }
      set inside 1
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst && [[$load getInst] getGroup] ne $array_group} {
          set inside 0
          break
        }
      }
      if {$inside} {
        $array_group addInst $inst
        incr joined
      }
    }
  }
  utl::info FLW 222 "$joined clock buffers joined the array group."
}

# CLOCK TREES
# Clock nets above the leaves run on Metal4 and Metal5, and the tree builder
# sizes its H-tree segments with their resistance and capacitance. It is
# not given a buffer spacing, because a buf_8 keeps 0.14 ns of slew over
# about 700 um of these layers, and the 100 um that earlier trees used put
# ten repeaters between the pad and the first gate. Leaf clusters hold at
# most eight sinks, the kit's fanout limit on clock nets. Clock gates and
# SRAM clock pins form a tree of their own, clustered in the same way, since
# clusters of four across the whole core (the builder's default) sent a
# branch 900 um north and back on trial t12. Dummy loads are
# left out, because the tree builder stops on them here (CTS-0118, no
# layout for sg13g2_inv_8).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_16 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 100 \
  -dont_use_dummy_load \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60
global_connect
clock_array_join
array_group_join
detailed_placement

# CLOCK NET SPLITTING
# A pad drives its clock mux across the core edge, and a few leaves of the
# tree builder span wider than a cluster. Every clock net whose slew exceeds
# the target is split: behind a gate, pad or inverter a buffer takes all
# loads, a single long branch gets a repeater halfway, and loads spread
# wider than a leaf are halved, each half behind a buffer halfway to its
# centre. The depth that a split adds to one branch is evened out by the
# latency balancing further below.
set clock_slew_target 0.14            ;# ns at the slow corner, placement estimate
set clock_leaf_span 60.0              ;# um
set clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# A netlist edit refuses to start while some net's parasitics are stale
# (EST-0104, seen in the fifth splitting pass of run route-3). Nothing has
# changed by then, so the edit runs again after a fresh estimate.
proc estimated {args} {
  if {[catch {uplevel 1 $args} result options]} {
    if {![string match *EST-0104* $result]} {
      return -options $options $result
    }
    estimate_parasitics -placement
    return [uplevel 1 $args]
  }
  return $result
}

source $flow_dir/clock_grid.tcl

# The next size up of a clock buffer, or nothing for the largest
proc clock_buffer_larger {cell_name} {
  global clock_buffer_sizes
  set index [lsearch -exact $clock_buffer_sizes $cell_name]
  if {$index < 0 || $index == [llength $clock_buffer_sizes] - 1} {
    return ""
  }
  return [lindex $clock_buffer_sizes $index+1]
}

proc clock_split_pass {target span {only {}}} {
  set inserted 0
  foreach driver [get_pins -hierarchical *] {
    if {![sta::is_clock $driver] || [get_property $driver direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $driver]
    if {[llength $only] && [get_full_name $net] ni $only} {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 0 || [llength [get_ports -quiet -of_objects $net]]} {
      continue
    }
    set worst 0.0
    foreach load $loads {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst <= $target} {
      continue
    }

    set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]

    # A buffer below the largest size is first sized up by one step, and
    # split only once it is at the top, so that a slow branch gains no level.
    set larger [clock_buffer_larger [get_name $cell]]
    if {$larger ne ""} {
      estimated replace_cell [get_cells -of_objects $driver] $larger
      incr inserted
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    set points {}
    foreach load $loads {
      lappend points [list {*}[pin_location $load] $load]
    }

    # A single load beside its driver gains nothing from a buffer, since
    # the slew there is the driver's own (a pad, or a slow input upstream).
    # The exception is a clock gate (sg13g2_slgcp_1) in front of the 16 fF
    # root buffer of its tree, which reached 0.185 ns on a global route. A
    # buffer of 3.5 fF beside the gate takes that load, but only on the
    # nets the global route picks, to keep the other gated trees balanced.
    if {[llength $points] == 1} {
      lassign [lindex $points 0] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $span} {
        if {[llength $only] && [string match sg13g2_slgcp_* [get_name $cell]]} {
          estimated insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list $driver_x $driver_y] \
            -buffer_name clksplit -net_name clksplit
          incr inserted
        }
        continue
      }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    if {![get_property $cell is_buffer]} {
      set groups [list [list beside $driver_x $driver_y $loads]]
    } elseif {max($width, $height) <= $span} {
      set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
      if {$distance <= 2 * $span} {
        if {[get_name $cell] ne "sg13g2_buf_16"} {
          estimated replace_cell [get_cells -of_objects $driver] sg13g2_buf_16
          incr inserted
        }
        continue
      }
      set groups [list [list half $centre_x $centre_y $loads]]
    } else {
      # Loads within a leaf's reach of the driver stay on it, so that only
      # the far ones take another buffer level.
      set near {}
      set far {}
      foreach point $points {
        lassign $point x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= 2 * $span} {
          lappend near $point
        } else {
          lappend far $point
        }
      }
      if {![llength $near] || ![llength $far]} {
        set far $points
      }
      set far_xs [lmap point $far {lindex $point 0}]
      set far_ys [lmap point $far {lindex $point 1}]
      set far_width [expr {[tcl::mathfunc::max {*}$far_xs] - [tcl::mathfunc::min {*}$far_xs]}]
      set far_height [expr {[tcl::mathfunc::max {*}$far_ys] - [tcl::mathfunc::min {*}$far_ys]}]
      if {[llength $far] < [llength $points] && max($far_width, $far_height) <= $span} {
        set parts [list $far]
      } else {
        set axis [expr {$far_width >= $far_height ? 0 : 1}]
        set sorted [lsort -real -index $axis $far]
        set half [expr {[llength $sorted] / 2}]
        set parts [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
      }
      set groups {}
      foreach part $parts {
        set part_xs [lmap point $part {lindex $point 0}]
        set part_ys [lmap point $part {lindex $point 1}]
        set part_x [expr {[tcl::mathop::+ {*}$part_xs] / [llength $part]}]
        set part_y [expr {[tcl::mathop::+ {*}$part_ys] / [llength $part]}]
        lappend groups [list half $part_x $part_y [lmap point $part {lindex $point 2}]]
      }
    }

    foreach group $groups {
      lassign $group mode x y group_loads
      if {$mode eq "half"} {
        lassign [clock_split_location $driver_x $driver_y $x $y [in_array $group_loads]] x y
      }
      set net_arg [expr {[llength $group_loads] > 1 ? [list -net $net] : {}}]
      estimated insert_buffer -buffer_cell sg13g2_buf_8 {*}$net_arg -load_pins $group_loads \
        -location [list $x $y] -buffer_name clksplit -net_name clksplit
      incr inserted
    }
  }
  return $inserted
}

# CLOCK TREE ORIGIN
# The tree origin of a clock net (a pad, gate or mux) and the number of
# buffers between them.
proc clock_origin {net} {
  set depth 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [list $driver [$net getName] $depth]
    }
    incr depth
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list $driver "" $depth]
    }
  }
}

# CLOCK FANOUT
# Where the branch points of a small tree fall close together, the tree
# builder leaves out the levels between them, and in run closure-2 the root
# buffers of recon's two 64-sink gated trees drove 16 leaf buffers each
# (the kit allows eight). The loads of every clock driver over the limit
# are halved along their longer side until each part fits, and each part
# gets a buffer of its own, so every load keeps the same number of levels.
proc clock_fanout_split {fanout} {
  set inserted 0
  foreach driver [get_pins -hierarchical *] {
    if {![sta::is_clock $driver] || [get_property $driver direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] <= $fanout || [llength [get_ports -quiet -of_objects $net]]} {
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    set points [lmap load $loads {list {*}[pin_location $load] $load}]
    foreach part [fanout_parts $points $fanout] {
      set part_x [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]] / [llength $part]}]
      set part_y [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / [llength $part]}]
      set part_loads [lmap point $part {lindex $point 2}]
      lassign [clock_split_location $driver_x $driver_y $part_x $part_y [in_array $part_loads]] x y
      estimated insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $part_loads \
        -location [list $x $y] -buffer_name clkfanout -net_name clkfanout
      incr inserted
    }
  }
  utl::info FLW 228 "$inserted buffers added on clock nets over a fanout of $fanout."
  return $inserted
}

# HOST CLOCK IN SHIFT MODE
# In shift mode the host domain takes the core clock through its clock mux.
# The tree builder balances the mux's test input with the core tree's gates
# and macros, and the host tree behind the mux then adds up to 1.9 ns along
# the east edge, so the host output FIFO's synchronizer came 1.6 ns after
# the mean of the port registers in trial t5 (limit 1.5 ns). The test input
# therefore moves onto the core clock pad's net, ahead of the tree root, and
# the splitting below buffers the way to it. Functional timing is unchanged,
# because the mux passes host_clk there. The test input hangs on a buffer
# of its own beside the pad. Hung on the pad's net itself, it took the
# splitting's halving between the pad and the two tree roots, and run
# closure-9 had two more buffers there than closure-8 (core root 0.95 ns
# against 0.72 ns at the tree stage).
set clock_root_taps {u_core/u_clock_reset/u_host_clk_mux/u_mux}
set block [ord::get_db_block]
foreach pin [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[$pin getInst] findITerm p2c] ne "NULL"} {
    set core_clock_pad [$pin getInst]
  }
}
set core_clock_net [[$core_clock_pad findITerm p2c] getNet]
foreach mux_name $clock_root_taps {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    utl::error FLW 231 "No clock mux $mux_name."
  }
  set test_input [$mux findITerm A1]
  set leaf_net [$test_input getNet]
  set leaf_name [$leaf_net getName]
  set origin [lindex [clock_origin $leaf_net] 0]
  if {$origin ne $core_clock_pad} {
    utl::error FLW 232 "The test input of $mux_name is not on the core clock tree."
  }
  $test_input disconnect
  set prefix [join [lrange [split $mux_name /] 0 end-1] /]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $prefix/clkroot_tap]
  set tap_net [odb::dbNet_create $block $prefix/clkroot_tap_net]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $core_clock_net
  [$tap findITerm X] connect $tap_net
  $test_input connect $tap_net
  set pad_pin [[$core_clock_pad findITerm p2c] getBBox]
  $tap setLocation [$pad_pin xMin] [$pad_pin yMin]
  $tap setPlacementStatus PLACED

  # A leaf that served the mux alone goes with its buffer. The net was made
  # by the tree builder and has no estimated parasitics yet.
  if {[llength [$leaf_net getITerms]] == 1} {
    set leaf_buffer [[lindex [$leaf_net getITerms] 0] getInst]
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf_net
  }
  utl::info FLW 233 "$mux_name test input moved from $leaf_name to a buffer on [$core_clock_net getName]."
}

set clock_split_total 0
clock_grid_build
clock_fanout_split 8
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set changes [clock_split_pass $clock_slew_target $clock_leaf_span]
  utl::info FLW 221 "Clock split pass $pass: $changes buffers added or resized."
  incr clock_split_total $changes
  if {$changes == 0} {
    break
  }
}

# CLOCK BUFFER SIZES
# The tree builder gives the root buffer's size (buf_16) to every level of
# the small gated trees, and the splitting above puts a buf_8 or buf_16 at
# every leaf. In run closure-7 the clock buffers took 69,400 um2, of which
# 46,800 um2 drove sinks alone, and a leaf of eight flops within 60 um
# needs a buf_4 at most. Buffers up to three levels above the sinks are
# resized, in name order, to the smallest buffer that keeps the slew at
# their loads and at their input within 0.10 ns on the placement estimate.
# The trunk repeaters keep their sizes, because resizing them too took the
# insertion delay from 4.1 to 6.7 ns on a global route of closure-7's tree.
# The global-route passes below size up again where the routes run longer.
# In shift mode the detector and host domains' flops take the core clock
# through their clock mux, and the port skew limit of 1.5 ns holds them to
# the core's port registers. With their buffers resized, the host output
# FIFO's synchronizer came 1.77 ns after the mean (run closure-8), so the
# buffers on the way to those muxes and behind them keep their sizes.
set clock_size_target 0.10            ;# ns at the slow corner, placement estimate

# Clock buffers by name, with their levels above the sinks
proc clock_buffer_heights {} {
  set buffers [dict create]
  foreach driver [get_pins -hierarchical */X] {
    if {![sta::is_clock $driver]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      dict set buffers [$inst getName] $inst
    }
  }
  set heights [dict create]
  foreach name [dict keys $buffers] {
    dict set heights $name 0
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $buffers {
      set height 0
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        set load_name [[$load getInst] getName]
        if {$load_name ne $name && [dict exists $heights $load_name]} {
          set height [expr {max($height, [dict get $heights $load_name] + 1)}]
        }
      }
      if {$height != [dict get $heights $name]} {
        dict set heights $name $height
        set changed 1
      }
    }
  }
  return [list $buffers $heights]
}

# Clock buffers on the way to the detector and host domains' clock muxes,
# and every clock buffer behind them, through gates too
proc clock_domain_buffers {} {
  set block [ord::get_db_block]
  set kept [dict create]
  foreach mux_name {u_core/u_clock_reset/u_det_clk_mux/u_mux u_core/u_clock_reset/u_host_clk_mux/u_mux} {
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
      utl::error FLW 230 "No clock mux $mux_name."
    }
    set nets {}
    foreach iterm [$mux getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {A0 A1 X}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend nets $net
        continue
      }
      while {$net ne "NULL"} {
        set driver NULL
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          break
        }
        dict set kept [$driver getName] 1
        set net [[$driver findITerm A] getNet]
      }
    }
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[$pin isOutputSignal] || [dict exists $kept [$inst getName]]} {
          continue
        }
        if {[string match sg13g2_buf_* $master]} {
          dict set kept [$inst getName] 1
          lappend nets [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      }
    }
  }
  return $kept
}

proc clock_buffer_downsize {target levels} {
  global clock_buffer_sizes
  lassign [clock_buffer_heights] buffers heights
  set kept [clock_domain_buffers]
  set order {}
  dict for {name height} $heights {
    if {$height < $levels && ![dict exists $kept $name]} {
      lappend order [list $height $name]
    }
  }
  set area_before 0.0
  set area_after 0.0
  set resized 0
  foreach entry [lsort -index 1 $order] {
    set name [lindex $entry 1]
    set inst [dict get $buffers $name]
    set current [[$inst getMaster] getName]
    set cell [sta::find_instance $name]
    set pins [concat [get_pins $name/A] \
      [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction==input"]]
    set chosen $current
    foreach size $clock_buffer_sizes {
      if {$size eq $current} {
        break
      }
      estimated replace_cell $cell $size
      set worst 0.0
      foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $target} {
        set chosen $size
        break
      }
    }
    if {$chosen ne [get_name [get_lib_cells -of_objects $cell]]} {
      estimated replace_cell $cell $chosen
    }
    if {$chosen ne $current} {
      incr resized
    }
    set before [[ord::get_db] findMaster $current]
    set after [[ord::get_db] findMaster $chosen]
    set area_before [expr {$area_before + [to_um [$before getWidth]] * [to_um [$before getHeight]]}]
    set area_after [expr {$area_after + [to_um [$after getWidth]] * [to_um [$after getHeight]]}]
  }
  utl::info FLW 229 [format "%d of %d clock buffers within %d levels of the sinks resized, %.0f um2 to %.0f um2, %d kept on the domain clocks." \
    $resized [llength $order] $levels $area_before $area_after [dict size $kept]]
}


estimate_parasitics -placement
clock_buffer_downsize $clock_size_target 3
global_connect
clock_array_join
array_group_join
detailed_placement

# SRAM PINS
# An SRAM output may drive 64 fF and an input takes at most 0.6 ns of slew
# at the slow corner. Routes to the pins run well beyond the placement
# estimate (2 ns of slew at the hash buffer's inputs at global route), so
# every SRAM signal pin that is not tied gets a buffer of its own beside it,
# and only that short stub hangs on the macro pin.
set block [ord::get_db_block]

# The hash buffer's and the seed RAM's pins face the array, so their
# buffers join the array's group and sit inside its fence by the pins.
set array_group [$block findGroup array]
set array_boxes [[$array_group getRegion] getBoundaries]
proc facing_array {location} {
  global array_boxes macro_halo
  lassign $location x y
  foreach box $array_boxes {
    set dx [expr {max([to_um [$box xMin]] - $x, $x - [to_um [$box xMax]], 0)}]
    set dy [expr {max([to_um [$box yMin]] - $y, $y - [to_um [$box yMax]], 0)}]
    if {$dx + $dy <= 2 * $macro_halo} {
      return 1
    }
  }
  return 0
}

# An output whose only loads are capture flops gets its buffer inside their
# strip, at the pin, and the buffer joins the strip's group. Without a
# buffer the route stage's pin diode and the ECO's repair buffers found no
# room by the flop and were legalized up to 360 um away, which left 413 fF
# on an index table output in run closure-1. A cell of no group is moved
# out of a strip even though its region is inclusive.
proc capture_group {net} {
  set group NULL
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set group [[$load getInst] getGroup]
    if {$group eq "NULL" || ![string match capture_* [$group getName]]} {
      return NULL
    }
  }
  return $group
}

proc strip_point {group location} {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set row_height [to_um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  lassign $location x y
  set x [expr {min(max($x, [to_um [$box xMin]]), [to_um [$box xMax]] - 4.0)}]
  set y [expr {min(max($y, [to_um [$box yMin]]), [to_um [$box yMax]] - $row_height)}]
  return [list $x $y]
}

# Legalization moved cells after the last estimate, and insert_buffer
# stops on stale parasitics (EST-0104), so they are estimated again first.
estimate_parasitics -placement
set sram_buffers 0
set strip_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin [$macro getName]/[[$iterm getMTerm] getName]]
    if {[sta::is_clock $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set location [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffer ""
    set group [expr {[$iterm isOutputSignal] ? [capture_group $net] : "NULL"}]
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2} {
      continue
    } elseif {$group ne "NULL"} {
      # One flop a few microns away is the whole load.
      set buffer [estimated insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] \
        -location [strip_point $group $location] -buffer_name sram_out -net_name sram_out]
      $group addInst [sta::sta_to_db_inst $buffer]
      incr strip_buffers
    } elseif {[$iterm isOutputSignal]} {
      set buffer [estimated insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $location \
        -buffer_name sram_out -net_name sram_out]
    } elseif {[$iterm isInputSignal]} {
      set tied 1
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set tied 0
        }
      }
      if {!$tied} {
        set buffer [estimated insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location $location \
          -buffer_name sram_in -net_name sram_in]
      }
    }
    if {$buffer ne ""} {
      incr sram_buffers
      if {$group eq "NULL" && [facing_array $location]} {
        $array_group addInst [sta::sta_to_db_inst $buffer]
      }
    }
  }
}
utl::info FLW 223 "$sram_buffers SRAM pins buffered, $strip_buffers of them in a capture strip."
global_connect
detailed_placement

# CLOCK NETS ON GLOBAL ROUTES
# Leaf routes detour round the macros well past the placement estimate (on
# run eco-2's tree a global route gave 0.66 ns at index table 2's capture
# flops at the slow corner). The clock nets are therefore checked on a
# global route's estimate, and every clock net over 0.18 ns at the slow
# corner there has its driver sized up one step, or split once more on the
# placement estimate if the driver is already the largest buffer. A buffer
# inserted on global route parasitics reroutes incrementally and took
# minutes each, so the global route only picks the nets.
set clock_route_target 0.18           ;# ns at the slow corner, global route estimate
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
for {set pass 1} {$pass <= 8} {incr pass} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set slow_nets {}
  foreach driver [get_pins -hierarchical *] {
    if {![sta::is_clock $driver] || [get_property $driver direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $driver]
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      if {[get_property $load slew_max] > $clock_route_target} {
        lappend slow_nets [get_full_name $net]
        break
      }
    }
  }
  estimate_parasitics -placement
  if {![llength $slow_nets]} {
    utl::info FLW 225 "Clock split pass $pass on global routes: no net over $clock_route_target ns."
    break
  }
  set changes [clock_split_pass 0.0 $clock_leaf_span $slow_nets]
  utl::info FLW 225 "Clock split pass $pass on global routes: [llength $slow_nets] nets over $clock_route_target ns, $changes buffers added or resized."
  incr clock_split_total $changes
  global_connect
  clock_array_join
  array_group_join
  detailed_placement
  if {$changes == 0} {
    break
  }
}

clock_fanout_split 8
global_connect
clock_array_join
array_group_join
detailed_placement

# SRAM CLOCK PINS
# A split whose single load is an SRAM clock pin across the macro puts its
# buffer halfway round the macro, and index table 2's clock pin then hung
# on 640 um of wire round the table's end (0.221 ns on the placement
# estimate of trial t17). A clock pin whose driver stands farther off than
# a leaf's reach gets a buffer of its own beside the pin.
set sram_clock_reach 150.0            ;# um, driver to SRAM clock pin
estimate_parasitics -placement
set sram_clock_buffers 0
foreach pin [get_pins -hierarchical *] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock] || ![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  lassign [pin_location $driver] driver_x driver_y
  lassign [pin_location $pin] x y
  if {abs($driver_x - $x) + abs($driver_y - $y) > $sram_clock_reach} {
    estimated insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location [list $x $y] \
      -buffer_name clksplit -net_name clksplit
    incr sram_clock_buffers
  }
}
utl::info FLW 236 "$sram_clock_buffers SRAM clock pins buffered beside the pin."
global_connect
detailed_placement

# LATENCY BALANCING
# The tree builder balances each tree on its own, and a clock gate is a
# sink of the tree above it, so the registers behind a gate come later by
# the gate and its own tree (0.5 to 0.8 ns on the tree of trial t12), and
# ungated registers earliest. The tree is therefore balanced from the root
# down, on the global route's estimate. The latest register arrival of each
# clock is the target. A load whose subtree ends earlier than the target,
# less the delay already put in front of its ancestors, by 0.08 ns or more
# gets a chain in front of it: a delay cell for each 0.63 ns and a buffer
# for each 0.11 ns left. Each node is held to the clock's target rather than
# to its siblings, because the shortfalls below one step added up over
# seven levels to 0.5 ns on trial t13. SRAM clock pins are left early (see
# the clocking section of the specification), and a clock mux is followed
# through its functional input only. A register that a split left one level
# above its neighbours gets its own chain in the same way.
set clock_balance_step 0.11           ;# ns, a buf_1 driving one clock input, slow corner
set clock_balance_delay 0.63          ;# ns, a dlygate4sd3_1 driving one clock input, slow corner
set clock_balance_threshold 0.08      ;# ns

proc clock_node_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return [$inst findITerm X]
  }
  if {[string match sg13g2_*lgcp* $master]} {
    return [$inst findITerm GCLK]
  }
  if {[string match sg13g2_mux2* $master]} {
    return [$inst findITerm X]
  }
  return NULL
}

# Latest register arrival below a load pin, or nothing
proc clock_load_late {load} {
  global clock_late
  set inst [$load getInst]
  set output [clock_node_output $inst]
  if {$output ne "NULL"} {
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]] && [[$load getMTerm] getName] ne "A0"} {
      return ""
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set key [$net getName]
    if {![info exists clock_late($key)]} {
      set late ""
      foreach next [$net getITerms] {
        if {[$next isOutputSignal]} {
          continue
        }
        set next_late [clock_load_late $next]
        if {$next_late ne "" && ($late eq "" || $next_late > $late)} {
          set late $next_late
        }
      }
      set clock_late($key) $late
    }
    return $clock_late($key)
  }
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  set pin [sta::find_pin [$inst getName]/[[$load getMTerm] getName]]
  if {$pin eq "" || ![get_property $pin is_register_clock]} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e3} {
    return ""
  }
  return $arrival
}

proc clock_balance_net {net target padded} {
  global clock_balance_step clock_balance_delay clock_balance_threshold clock_padding
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    set output [clock_node_output $inst]
    set late [clock_load_late $load]
    if {$late eq ""} {
      continue
    }
    set deficit [expr {$target - $late - $padded}]
    set added 0.0
    if {$deficit >= $clock_balance_threshold && ![string match sg13g2_mux2* [[$inst getMaster] getName]]} {
      set delays [expr {int(floor(($deficit + 0.2 * $clock_balance_step) / $clock_balance_delay))}]
      set rest [expr {max(0.0, $deficit - $delays * $clock_balance_delay)}]
      set buffers [expr {int(floor($rest / $clock_balance_step + 0.2))}]
      set cells [concat [lrepeat $delays sg13g2_dlygate4sd3_1] [lrepeat $buffers sg13g2_buf_1]]
      if {[llength $cells]} {
        lappend clock_padding [list [$inst getName] [[$load getMTerm] getName] $cells]
        set added [expr {$delays * $clock_balance_delay + $buffers * $clock_balance_step}]
      }
    }
    if {$output ne "NULL"} {
      clock_balance_net [$output getNet] $target [expr {$padded + $added}]
    }
  }
}

proc clock_balance {} {
  global clock_late clock_padding clock_targets
  array unset clock_late
  set clock_padding {}
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set block [ord::get_db_block]
  foreach port {core_clk det_clk host_clk} {
    foreach pin [[[$block findBTerm $port] getNet] getITerms] {
      set pad_output [[$pin getInst] findITerm p2c]
      if {$pad_output eq "NULL"} {
        continue
      }
      if {![dict exists $clock_targets $port]} {
        set target ""
        foreach load [[$pad_output getNet] getITerms] {
          set late [expr {[$load isOutputSignal] ? "" : [clock_load_late $load]}]
          if {$late ne "" && ($target eq "" || $late > $target)} {
            set target $late
          }
        }
        dict set clock_targets $port $target
      }
      set target [dict get $clock_targets $port]
      if {$target ne ""} {
        clock_balance_net [$pad_output getNet] $target 0.0
      }
    }
  }

  # Chains are inserted on the placement estimate, since an insertion on
  # global route parasitics reroutes the net at once. A chain joins the
  # group of the cell that it drives (the array's fence or a capture strip),
  # which the legalizer would otherwise move it out of.
  estimate_parasitics -placement
  set added 0
  foreach entry $clock_padding {
    lassign $entry inst_name pin_name cells
    set pin [sta::find_pin $inst_name/$pin_name]
    lassign [pin_location $pin] x y
    set group [[[ord::get_db_block] findInst $inst_name] getGroup]
    foreach cell $cells {
      set buffer [estimated insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
        -buffer_name clkdelay -net_name clkdelay]
      if {$group ne "NULL"} {
        $group addInst [sta::sta_to_db_inst $buffer]
      }
      set pin [sta::find_pin [get_full_name $buffer]/A]
      incr added
    }
  }
  utl::info FLW 235 "Clock latency balancing: [llength $clock_padding] loads delayed by $added buffers."
  return $added
}

# Clocks are propagated from here on. The targets are those of the first
# pass, so that a chain that came out long does not raise them.
set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc
set clock_targets [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  if {[clock_balance] == 0} {
    break
  }
  global_connect
  clock_array_join
  array_group_join
  detailed_placement
}

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -verbose
set before_hold [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 0.04 -verbose
hold_cells_to_sinks $before_hold

# Hold repair puts delay cells in front of SRAM inputs, and the weakest of
# them reached 4.4 ns of slew once routed. Slew and capacitance are repaired
# again with a quarter in hand for the routes' detours.
estimate_parasitics -placement
set_max_transition 1.0 [current_design]
repair_design -slew_margin 25 -cap_margin 25
global_connect
array_group_join

detailed_placement
mirror_cells
check_placement -verbose

# SPLIT BUFFER NAMES
# insert_buffer names a new buffer after one of its loads, and in run
# closure-8 a split buffer that drives five hash control flops beside the
# array took the array's hierarchy, which the floorplan check holds to the
# array's slot. Every split buffer takes the hierarchy that its loads share.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(?:.*/)?(clksplit\d+)$} $name match base]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set common {}
  set first 1
  foreach load [$net getITerms] {
    if {[$load getInst] eq $inst} {
      continue
    }
    set path [lrange [split [[$load getInst] getName] /] 0 end-1]
    if {$first} {
      set common $path
      set first 0
      continue
    }
    set shared 0
    while {$shared < [llength $common] && $shared < [llength $path] && [lindex $common $shared] eq [lindex $path $shared]} {
      incr shared
    }
    set common [lrange $common 0 $shared-1]
  }
  set new_name [join [concat $common [list $base]] /]
  if {$new_name ne $name && [$block findInst $new_name] eq "NULL"} {
    $inst rename $new_name
    incr renamed
  }
}
utl::info FLW 234 "$renamed split buffers renamed after their loads' hierarchy."
write_db $build_dir/cts.odb
source $project_root/scripts/cell_area.tcl
report_cell_area cts $build_dir/cts_area.txt

# REPORTS
estimate_parasitics -placement
set report [open $build_dir/cts_report.txt w]
foreach {scene kind} {slow max fast min slow min} {
  set handle [sta::find_scene $scene]
  puts $report [format "func %s %s: WNS %.3f ns, TNS %.2f ns" $scene \
    [expr {$kind eq "max" ? "setup" : "hold"}] \
    [expr {[sta::worst_slack_scene $handle $kind] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $handle $kind] * 1e9}]]
}
set worst 0.0
set worst_pin ""
set over 0
foreach pin [get_pins -hierarchical *] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input" || [$master isPad] || [$master isCover]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew_target} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "clock pin slew %.3f ns at worst (%s), %d pins over %.2f ns; %d buffers added or resized by splitting" \
  $worst $worst_pin $over $clock_slew_target $clock_split_total]
puts $report [format "run time %d s" [expr {[clock seconds] - $stage_start}]]
close $report
set report [open $build_dir/cts_report.txt a]
foreach clock {core_clk det_clk host_clk} {
  set arrivals [lmap pin [all_registers -clock_pins -clock $clock] {get_property $pin arrival_max_rise}]
  set arrivals [lsort -real $arrivals]
  puts $report [format "%s register clock pins %d: late arrival %.3f to %.3f ns, mean %.3f ns" $clock [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
close $report
report_clock_skew >> $build_dir/cts_report.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded >> $build_dir/cts_report.txt
report_checks -path_delay min -scenes fast -group_path_count 3 >> $build_dir/cts_report.txt
