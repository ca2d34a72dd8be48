source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common.tcl]
set eco_dir [file dirname [file normalize [info script]]]
set eco_build $build_dir

# The database escapes brackets in hierarchical names, the netlist does not.
proc verilog_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  return $net
}
