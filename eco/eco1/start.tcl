source [file join [file dirname [info script]] common.tcl]
read_db $eco_build/start.odb
set block [ord::get_db_block]

# NETLIST AND PLACES
# The cone comparison reads the database through its netlist and the
# centre of every cell, filler and decap aside.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER COVER_BUMP} || [$master getName] eq "sg13g2_Corner"} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $eco_build/start.v

set file [open $eco_build/start_cells.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical_only} {
    continue
  }
  lassign [inst_centre $inst] x y
  puts $file [format "%s %s %.3f %.3f" [verilog_name [$inst getName]] [$master getName] $x $y]
}
close $file
