source [file join [file dirname [info script]] common.tcl]
source $flow_dir/antenna_repair.tcl
set ::clock_tree_built 1
set start_time [clock seconds]
set summary {}

# Repair of antennas in the session that made nets again for the router
# crashed in repair_antennas (a segmentation fault in setDiodeLoc, run
# eco1-1), so the detailed route and the antenna rounds run in two
# sessions, with a database between them.
set step $::env(ECO1_ROUTE_STEP)

# DETAILED ROUTE
# An ECO route can stop with DRT-1231 on a pin of a net that was not
# touched. That net loses its wires as well and the route runs again.
set drt_args [list -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log -verbose 1]
proc route_eco {} {
  global block drt_args touched
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable drt_log "detailed_route $drt_args"} message]} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $drt_log]
    if {$attempt > 3 || ![llength $pins]} {
      utl::error FLW 730 "Detailed routing failed: $message"
    }
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 731 "Detailed routing failed on $pin, which names no cell."
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched [$net getName] $net
      utl::warn FLW 732 "DRT-1231 on $pin: net [$net getName] is routed again."
    }
  }
}

# Nets left with violations lose their wires and are routed once more, up
# to three times (shorts of long rerouted nets with the Metal5 straps in
# the first trial).
proc violating_nets {} {
  global build_dir block
  set file [open $build_dir/route_drc.rpt]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
  return $nets
}

proc route_clean {} {
  global touched reroutes
  route_eco
  for {set round 0} {$round < 3 && [dict size [set failing [violating_nets]]]} {incr round} {
    dict for {name net} $failing {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched $name $net
    }
    utl::warn FLW 733 "[dict size $failing] nets with router violations are routed again."
    route_eco
    incr reroutes
  }
}
if {$step eq "detail"} {
load_stage $build_dir/place.odb
set_dont_use_cells
set block [ord::get_db_block]

# TOUCHED NETS
# Nets whose pins the patch changed, and every net of a new cell.
set touched [dict create]
set file [open $build_dir/patch_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
close $file
set file [open $build_dir/place_cells.txt]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
close $file

# GLOBAL ROUTE
# The incremental router learns of changed nets only from edits made in
# its own session. Each touched net that has guides has one pin taken off
# and put back once it has started. A net that the earlier stages created
# has none, and the router leaves it out even so (3,716 nets in the first
# trial, unrouted with no router violation), so it is made again here.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
set destroyed 0
set remade 0
dict for {name net} $touched {
  if {[llength [$net getGuides]] || [llength [$net getBTerms]]} {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    continue
  }
  set pins [lmap iterm [$net getITerms] {list [$iterm getInst] [[$iterm getMTerm] getName]}]
  set type [$net getSigType]
  set keep [$net isDoNotTouch]
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach pin $pins {
    lassign $pin inst mterm
    [$inst findITerm $mterm] connect $net
  }
  $net setDoNotTouch $keep
  dict set touched $name $net
  incr remade
}
global_route -end_incremental
lappend summary "nets rerouted: [dict size $touched] ($destroyed had wires, $remade made again for the router)"

set reroutes 0
route_clean
write_db $build_dir/route_detail.odb
set file [open $build_dir/route_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
lappend summary "routes again for nets with router violations: $reroutes"
lappend summary [format "detailed route run time: %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
set report [open $build_dir/route_detail_report.txt w]
puts $report [join $summary \n]
close $report
exit
}

# SECOND SESSION
load_stage $build_dir/route_detail.odb
set_dont_use_cells
set block [ord::get_db_block]
set touched [dict create]
set file [open $build_dir/route_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set touched $name [$block findNet $name]
}
close $file
set file [open $build_dir/route_detail_report.txt]
set summary [split [string trim [read $file]] \n]
close $file
set reroutes 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
# Rerouted nets lose their jumpers and diodes, so up to four repair rounds
# run while any net breaks the rule, each with another incremental route.
set antenna_nets [check_antennas -report_file $build_dir/route_antennas.txt]
set first_antennas $antenna_nets
for {set rounds 0} {$antenna_nets > 0 && $rounds < 4} {incr rounds} {
  antenna_repair
  check_placement -verbose
  route_clean
  set antenna_nets [check_antennas -report_file $build_dir/route_antennas.txt]
}
lappend summary "antenna violations: $antenna_nets nets ($first_antennas before $rounds repair rounds)"
lappend summary "routes again for nets with router violations after the antenna rounds: $reroutes"

# ROUTED NETS
# Every touched net with more than one pin must have a wire, since the
# router reports no violation for a net that it left out.
set unrouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 734 "[llength $unrouted] touched nets have no wire after routing: [lrange $unrouted 0 4]"
}

# FILLER
# Only the sites that the new cells and decap left take filler.
filler_placement -prefix eco1_fill_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# A wire that OpenRCX orders into more than one tree loses its parasitics.
source $flow_dir/net_repair.tcl
lappend summary $net_repair_summary
write_db $build_dir/route.odb

set violations 0
set drc_file [open $build_dir/route_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $drc_file
lappend summary "router DRC violations: $violations"
lappend summary [format "run time: %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
set file [open $build_dir/route_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
set report [open $build_dir/route_report.txt w]
puts $report [join $summary \n]
close $report
