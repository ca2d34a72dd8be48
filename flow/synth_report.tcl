source [file join [file dirname [info script]] common.tcl]
read_db $build_dir/synth.odb

# Buffers go at the floorplan, and ties, pads and macros are no logic.
set logic_cells 0
set logic_area 0.0
set buffers 0
set ties 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isCore]} {
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    incr buffers
  } elseif {[string match sg13g2_tie* $name]} {
    incr ties
  } else {
    incr logic_cells
    set logic_area [expr {$logic_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[string match sg13g2_*df* $name]} {
      incr flops
    }
  }
}

set report [open $build_dir/synth_report.txt w]
puts $report [format "logic cells %d (first estimate 31000, %.0f%%), of which %d flops" $logic_cells [expr {100.0 * $logic_cells / 31000}] $flops]
puts $report [format "logic area %.0f um2" $logic_area]
puts $report "left out: $buffers buffers, $ties ties"
close $report
puts [exec cat $build_dir/synth_report.txt]
