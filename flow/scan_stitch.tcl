set block [ord::get_db_block]
set chain_count 16

# SCAN ENABLE
# Every clock gate's test enable already sits on the net that the clock and
# reset unit derives from test_mode and host_in_valid.
set gates [find_insts sg13g2_slgcp* .]
set scan_enable [[[lindex $gates 0] findITerm SCE] getNet]
foreach gate $gates {
  if {[[$gate findITerm SCE] getNet] ne $scan_enable} {
    utl::error FLW 201 "Clock gate [$gate getName] has its test enable on another net."
  }
}
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
utl::info FLW 202 "Scan enable is [$scan_enable getName], test mode [$test_mode getName]."

# TEST ENTRY FLOPS
# The two flops that hold scan enable and the scan outputs off for two
# core_clk edges after test_mode rises stay out of the chains. Each one
# shifts its own D, so it acts the same in shift as in capture. Older RTL
# has neither flop and passes through unchanged.
set entry_flops [find_insts sg13g2_sdf* {^u_core/u_clock_reset/test_}]
set test_ready ""
if {[llength $entry_flops] == 2} {
  lassign $entry_flops first second
  set first_q [[$first findITerm Q] getNet]
  set second_q [[$second findITerm Q] getNet]
  if {$first_q ne "NULL" && $first_q eq [[$second findITerm D] getNet]} {
    set test_ready $second
  } elseif {$second_q ne "NULL" && $second_q eq [[$first findITerm D] getNet]} {
    set test_ready $first
  }
}
if {[llength $entry_flops] != 0 && $test_ready eq ""} {
  utl::error FLW 207 "Found [llength $entry_flops] test entry flops, not none or a pair in series."
}
foreach flop $entry_flops {
  if {[[$flop findITerm SCD] getNet] ne "NULL"} {
    utl::error FLW 203 "Flop [$flop getName] already has a scan input."
  }
  [$flop findITerm SCD] connect [[$flop findITerm D] getNet]
  [$flop findITerm SCE] connect $scan_enable
}
utl::info FLW 208 "[llength $entry_flops] test entry flops kept out of the chains."

# CLOCK DOMAINS
# A flop belongs to the root that its clock pin reaches through clock
# gates and buffers. The two test clock muxes root the detector and host
# domains.
set roots [dict create \
  u_pad_core_clk core_clk \
  u_core/u_clock_reset/u_det_clk_mux/u_mux det_clk \
  u_core/u_clock_reset/u_host_clk_mux/u_mux host_clk]

proc clock_root {iterm} {
  global roots
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $roots [$inst getName]]} {
      return [dict get $roots [$inst getName]]
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

set domains {core_clk det_clk host_clk}
foreach domain $domains {
  dict set members $domain {}
}
foreach flop [find_insts sg13g2_sdf* .] {
  if {$flop in $entry_flops} {
    continue
  }
  if {[[$flop findITerm SCD] getNet] ne "NULL"} {
    utl::error FLW 203 "Flop [$flop getName] already has a scan input."
  }
  set domain [clock_root [$flop findITerm CLK]]
  if {$domain eq ""} {
    utl::error FLW 204 "Flop [$flop getName] has no clock root."
  }
  set box [$flop getBBox]
  dict lappend members $domain [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [to_um [expr {([$box yMin] + [$box yMax]) / 2}]] $flop]
}

# CHAINS PER DOMAIN
# Shares follow the flop counts, with at least one chain a domain, and
# the remainders go to the largest fractions.
set flop_total 0
foreach domain $domains {
  incr flop_total [llength [dict get $members $domain]]
}
set assigned 0
set fractions {}
foreach domain $domains {
  set share [expr {double($chain_count) * [llength [dict get $members $domain]] / $flop_total}]
  dict set chains_of $domain [expr {max(1, int($share))}]
  incr assigned [dict get $chains_of $domain]
  lappend fractions [list $domain [expr {$share - int($share)}]]
}
foreach item [lsort -real -decreasing -index 1 $fractions] {
  if {$assigned >= $chain_count} {
    break
  }
  dict incr chains_of [lindex $item 0]
  incr assigned
}
while {$assigned > $chain_count} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $chains_of] 0]
  dict incr chains_of $largest -1
  incr assigned -1
}

# ORDER
# Each domain is cut into upright strips of equal flop count. A chain runs
# through its strip in bands from north, where the scan inputs enter, to
# south, where the outputs leave, turning at the end of every band.
proc is_first_stage {flop} {
  return [regexp {/stage1(\\\[\d+\\\])?\$} [$flop getName]]
}

set strips {}
foreach domain $domains {
  set flops [lsort -real -index 0 [dict get $members $domain]]
  set count [dict get $chains_of $domain]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set part [lrange $flops $first $last]
    set xs [lmap item $part {lindex $item 0}]
    set ys [lmap item $part {lindex $item 1}]
    set width [expr {max(10.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(10.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set top [tcl::mathfunc::max {*}$ys]
    # Bands about twice the mean flop spacing keep the turns short.
    set band [expr {min(60.0, max(7.56, 2.0 * sqrt($width * $height / [llength $part])))}]

    set keyed {}
    foreach item $part {
      lassign $item x y flop
      set row [expr {int(($top - $y) / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $flop]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

    # A synchronizer's first stage never ends a chain, because its output
    # would then reach a pad. The last flop of another kind closes it instead.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [is_first_stage [lindex $order $last]]} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 205 "A chain of $domain holds only synchronizer first stages."
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    lappend strips [list $mean_x $domain $order]
  }
}

# Chains are numbered from west to east, like their pads.
set strips [lsort -real -index 0 $strips]

# SCAN OUTPUT ENABLE
# With the test entry flops, the scan outputs wait for test_ready as well as
# test_mode. One AND gate next to the second flop drives every output mux.
set scan_out_enable $test_mode
if {$test_ready ne ""} {
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_out_enable_gate]
  set scan_out_enable [odb::dbNet_create $block scan_out_enable]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect [[$test_ready findITerm Q] getNet]
  [$gate findITerm X] connect $scan_out_enable
  set location [$test_ready getLocation]
  $gate setLocation [lindex $location 0] [lindex $location 1]
  $gate setPlacementStatus PLACED
}

# STITCHING
set chain_file [open $build_dir/scan_chains.txt w]
set chain 0
foreach strip $strips {
  lassign $strip mean_x domain order
  set in_pad [$block findInst u_pad_host_in_data_$chain]
  set out_pad [$block findInst u_pad_host_out_data_$chain]

  # The scan input passes an AND with test_mode, so that in functional
  # timing the first scan pin is a constant and not a path from the host pad.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_in_gate_$chain]
  set previous [odb::dbNet_create $block scan_in_$chain]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect [[$in_pad findITerm p2c] getNet]
  [$gate findITerm X] connect $previous
  set location [[lindex $order 0] getLocation]
  $gate setLocation [lindex $location 0] [lindex $location 1]
  $gate setPlacementStatus PLACED

  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$flop getId]"]
      $q connect $previous
    }
  }

  # The functional output is already held low in test mode, so an AND-OR
  # cell adds the chain's last flop when the scan outputs are enabled.
  set c2p [$out_pad findITerm c2p]
  set functional [$c2p getNet]
  set driver ""
  foreach candidate [$functional getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  set mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_a21o_1] scan_out_mux_$chain]
  set scan_out [odb::dbNet_create $block scan_out_$chain]
  $c2p disconnect
  $c2p connect $scan_out
  [$mux findITerm X] connect $scan_out
  [$mux findITerm A1] connect $scan_out_enable
  [$mux findITerm A2] connect $previous
  [$mux findITerm B1] connect $functional
  set location [$driver getLocation]
  $mux setLocation [lindex $location 0] [lindex $location 1]
  $mux setPlacementStatus PLACED

  # Names are written as in the netlist, without the database's escapes.
  set names [lmap flop $order {string map {\\\[ \[ \\\] \]} [$flop getName]}]
  puts $chain_file "$chain $domain [llength $order] [join $names { }]"
  utl::info FLW 206 [format "Chain %2d: %-8s %4d flops" $chain $domain [llength $order]]
  incr chain
}
close $chain_file

# No lockup latch is needed. Every chain stays on one clock root, and gated
# branches of that root are balanced with the rest by the tree, so hold
# between neighbours is closed by repair like any other path.
