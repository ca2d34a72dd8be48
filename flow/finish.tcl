source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $build_dir/eco.odb
set block [ord::get_db_block]

# NET NAMES
# A net named like an instance makes the written Verilog declare one name
# twice, which netlist readers reject, so such a net takes a suffix.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
global_connect
write_db $build_dir/final.odb
source $project_root/scripts/cell_area.tcl
report_cell_area final $build_dir/final_area.txt
write_def $build_dir/final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER COVER_BUMP} || [$master getName] eq "sg13g2_Corner"} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# CELL COUNTS
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} {
    set kind spare
  } elseif {[string match sg13g2_fill_* $master]} {
    set kind filler
  } elseif {[string match sg13g2_decap_* $master]} {
    set kind decap
  } elseif {[string match sg13g2_antennanp $master]} {
    set kind diode
  } elseif {[[$inst getMaster] isCore]} {
    set kind logic
  } else {
    set kind other
  }
  dict incr counts $kind
}

# EXTRACTED TIMING
read_extracted_parasitics final
set report [open $build_dir/final_report.txt w]
dict for {kind count} $counts {
  puts $report "cells $kind: $count"
}
foreach {scene kind} {slow max fast min slow min} {
  set handle [sta::find_scene $scene]
  puts $report [format "func %s %s: WNS %.3f ns, TNS %.2f ns" $scene \
    [expr {$kind eq "max" ? "setup" : "hold"}] \
    [expr {[sta::worst_slack_scene $handle $kind] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $handle $kind] * 1e9}]]
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 3 >> $build_dir/final_report.txt
report_checks -path_delay min -scenes fast -group_path_count 3 >> $build_dir/final_report.txt
