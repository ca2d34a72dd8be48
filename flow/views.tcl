source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set views_dir $build_dir/views
set step $::env(VIEWS_STEP)
if {$step ni {layout slow fast check netlist}} {
  utl::error FLW 310 "Unknown views step $step."
}

if {$step in {layout slow fast}} {
  file mkdir $views_dir
  read_db $build_dir/final.odb
  set block [ord::get_db_block]
}

# LAYOUT VIEWS
if {$step eq "layout"} {
  # Nothing can route over a padded chip, so every layer is one obstruction
  # over the die and only the bond pads stay open as pins.
  write_abstract_lef -bloat_occupied_layers $views_dir/saury_qkd.lef

  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER PAD_SPACER COVER COVER_BUMP} || [$master getName] eq "sg13g2_Corner"} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/saury_qkd.v
  write_verilog -include_pwr_gnd -remove_cells $physical_only $views_dir/saury_qkd_pg.v

  # PAD PINOUT
  # Each pad is matched to the bond pad that touches it, and the bond pad's
  # pin carries the port or supply net.
  set bonds {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "COVER" && [llength [$inst getITerms]] == 1} {
      lappend bonds $inst
    }
  }
  set die [$block getDieArea]
  set rows {}
  set port_pads [dict create]
  foreach pad [$block getInsts] {
    set type [[$pad getMaster] getType]
    if {![string match PAD* $type] || $type eq "PAD_SPACER"} {
      continue
    }
    set box [$pad getBBox]
    set touching {}
    foreach bond $bonds {
      set bond_box [$bond getBBox]
      if {[$bond_box xMin] <= [$box xMax] && [$bond_box xMax] >= [$box xMin] &&
          [$bond_box yMin] <= [$box yMax] && [$bond_box yMax] >= [$box yMin]} {
        lappend touching $bond
      }
    }
    if {[llength $touching] != 1} {
      utl::error FLW 312 "Pad [$pad getName] touches [llength $touching] bond pads."
    }
    set bond_box [[lindex $touching 0] getBBox]
    set net [[lindex [[lindex $touching 0] getITerms] 0] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 313 "The bond pad of [$pad getName] has no net."
    }

    set x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]
    set y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]
    set edges [list \
      [list west $x $y] [list east [expr {[$die xMax] - $x}] $y] \
      [list south $y $x] [list north [expr {[$die yMax] - $y}] $x]]
    lassign [lindex [lsort -real -index 1 $edges] 0] side distance along
    set use [dict get {PAD_INPUT input PAD_OUTPUT output PAD_INOUT inout PAD_POWER supply PAD supply} $type]
    if {$use eq "supply"} {
      set use [string tolower [$net getSigType]]
    } else {
      dict lappend port_pads [$net getName] [$pad getName]
    }
    lappend rows [list [lsearch {west north south east} $side] $along \
      [$pad getName] [[$pad getMaster] getName] $side [to_um $x] [to_um $y] [$net getName] $use]
  }

  # Every signal port must land on exactly one bond pad.
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set count [expr {[dict exists $port_pads [$port getName]] ? [llength [dict get $port_pads [$port getName]]] : 0}]
    if {$count != 1} {
      utl::error FLW 314 "Port [$port getName] is on $count signal pads."
    }
  }

  set csv [open $views_dir/pinout.csv w]
  puts $csv "pad,cell,side,x_um,y_um,net,use"
  foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    puts $csv [format "%s,%s,%s,%.3f,%.3f,%s,%s" {*}[lrange $row 2 end]]
  }
  close $csv
  puts "pinout: [llength $rows] pads"
  exit
}

if {$step in {slow fast}} {
  # LIBRARIES
  # Each corner is written in a session of its own. With both corners loaded,
  # the fast model took the slow clock-to-output (key_valid 4.54 ns against 1.92).
  set macros {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend macros [[$inst getMaster] getName]
    }
  }
  switch $step {
    slow {
      read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      read_liberty $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
      set sram_view slow_1p08V_125C
    }
    fast {
      read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
      read_liberty $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
      set sram_view fast_1p32V_m55C   ;# the kit has no SRAM view at -40 C
    }
  }
  foreach macro [lsort -unique $macros] {
    read_liberty $sram_dir/lib/${macro}_${sram_view}.lib
  }

  # CONSTRAINTS
  read_sdc $project_root/constraints/func.sdc

  # PARASITICS
  # The kit's rules hold one nominal process corner. The slow view takes its
  # capacitance times 1.12 and the fast view times 0.88, through the SPEF's
  # C_UNIT, as sign-off does. The timer in this session gave far smaller
  # wire loads after extraction than the same SPEF read back, so the file
  # is read back before the timing model is written.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/nominal_$step.spef
  set file [open $views_dir/nominal_$step.spef]
  set text [read $file]
  close $file
  file delete $views_dir/nominal_$step.spef
  set scale [dict get {slow 1.12 fast 0.88} $step]
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    utl::error FLW 315 "No C_UNIT line of 1 PF in the extracted SPEF."
  }
  set file [open $views_dir/saury_qkd_$step.spef w]
  puts -nonewline $file $text
  close $file
  read_spef $views_dir/saury_qkd_$step.spef

  # TIMING MODEL
  write_timing_model -library_name saury_qkd_$step -cell_name saury_qkd $views_dir/saury_qkd_$step.lib

  # MODE CONSTRAINTS
  # Written as plain SDC with the clocks propagated and the netlist's names.
  if {$step eq "slow"} {
    write_sdc -no_timestamp $views_dir/func.sdc
    read_sdc -mode shift $project_root/constraints/shift.sdc
    set_mode shift
    write_sdc -no_timestamp $views_dir/shift.sdc
  }
  exit
}

# READ-BACK CHECK
# The written views are read the way a customer reads them: the netlist is
# linked to the kit's cells, the parasitics and constraints are put on it,
# and the abstract, timing models and pinout must show the same ports.
set netlist_file [expr {$step eq "netlist" ? "saury_qkd_pg.v" : "saury_qkd.v"}]
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $io_dir/lef/sg13g2_io.lef
set netlist [open $views_dir/$netlist_file]
set netlist_text [read $netlist]
close $netlist
set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $netlist_text]]
foreach macro $macros {
  read_lef $sram_dir/lef/$macro.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $views_dir/$netlist_file
link_design saury_qkd
set failures 0

# SUPPLY NETLIST
# The LVS netlist must carry the supply ports and every spare cluster, each
# with its gates, flops and muxes tied off. The Liberty cells have no supply
# pins, so linking it warns once for each supply connection.
if {$step eq "netlist"} {
  set csv [open $views_dir/pinout.csv]
  gets $csv
  set listed {}
  while {[gets $csv line] > 0} {
    lappend listed [lindex [split $line ,] 5]
  }
  close $csv
  set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
  if {$ports ne [lsort -unique $listed]} {
    puts "FAIL supply netlist ports differ from the pinout's nets"
    incr failures
  }

  set clusters [dict create]
  foreach cell [get_cells spare_*] {
    if {[regexp {^spare_(\d+)_} [get_full_name $cell] -> cluster]} {
      dict lappend clusters $cluster [get_property [get_lib_cells -of_objects $cell] name]
    }
  }
  set netlist [open $views_dir/saury_qkd.v]
  set plain_spares [llength [lsort -unique [regexp -all -inline {\mspare_\d+_\w+(?=\s*\()} [read $netlist]]]]
  close $netlist
  set spares [llength [get_cells spare_*]]
  if {[dict size $clusters] == 0 || $spares != $plain_spares} {
    puts "FAIL supply netlist holds $spares spare cells in [dict size $clusters] clusters, the netlist $plain_spares"
    incr failures
  }
  dict for {cluster masters} $clusters {
    foreach {kind pattern} {gates {^sg13g2_(inv|nand|nor)} flops {^sg13g2_s?df} muxes {^sg13g2_mux}} {
      if {[lsearch -regexp $masters $pattern] < 0} {
        puts "FAIL spare cluster $cluster has no $kind"
        incr failures
      }
    }
  }

  set loose 0
  foreach pin [get_pins -of_objects [get_cells spare_*] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    set drivers [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
    if {[llength $drivers] != 1 ||
        ![string match sg13g2_tie* [get_property [get_lib_cells -of_objects [get_cells -of_objects $drivers]] name]]} {
      incr loose
    }
  }
  if {$loose} {
    puts "FAIL $loose spare cell inputs are not tied off"
    incr failures
  }

  # The fast parasitics and the shift constraints go on this netlist, since
  # a second mode read into the other session left shift with no path timed.
  read_spef $views_dir/saury_qkd_fast.spef
  read_sdc $views_dir/shift.sdc
  report_parasitic_annotation
  report_worst_slack -max
  report_worst_slack -min
  foreach limit {max min} {
    if {[sta::worst_slack_cmd $limit] > 1e29} {
      puts "FAIL shift constraints leave no path timed for $limit delay"
      incr failures
    }
  }

  if {$failures} {
    utl::error FLW 316 "$failures supply netlist checks failed."
  }
  puts "netlist read back: [llength $ports] ports, $spares spare cells in [dict size $clusters] clusters, shift timed"
  exit
}

read_spef $views_dir/saury_qkd_slow.spef
read_sdc $views_dir/func.sdc
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]

read_lef $views_dir/saury_qkd.lef
set abstract [[ord::get_db] findMaster saury_qkd]
set pins [dict create]
set pin_names [lsort [lmap pin [$abstract getMTerms] {$pin getName}]]
foreach pin [$abstract getMTerms] {
  if {[$pin getSigType] ni {POWER GROUND}} {
    set box [lindex [[lindex [$pin getMPins] 0] getGeometry] 0]
    dict set pins [$pin getName] [list \
      [to_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
  }
}
if {[lsort [dict keys $pins]] ne $ports} {
  puts "FAIL abstract pins differ from the netlist ports"
  incr failures
}

# The models list each bus by its bits as well, and the supplies as inputs.
foreach corner {slow fast} {
  read_liberty $views_dir/saury_qkd_$corner.lib
  set model_pins [lmap pin [get_lib_pins saury_qkd_$corner/saury_qkd/*] {get_name $pin}]
  set bit_pins {}
  foreach pin $model_pins {
    if {[lsearch -glob $model_pins "$pin\\\[*"] < 0} {
      lappend bit_pins $pin
    }
  }
  if {[lsort $bit_pins] ne $pin_names} {
    puts "FAIL $corner timing model pins differ from the abstract pins"
    incr failures
  }
}

set csv [open $views_dir/pinout.csv]
gets $csv
set listed {}
while {[gets $csv line] > 0} {
  lassign [split $line ,] pad cell side x y net use
  if {$use in {power ground}} {
    continue
  }
  lappend listed $net
  if {![dict exists $pins $net] || abs([lindex [dict get $pins $net] 0] - $x) > 0.001 ||
      abs([lindex [dict get $pins $net] 1] - $y) > 0.001} {
    puts "FAIL pinout puts $net at ($x, $y), away from its abstract pin"
    incr failures
  }
}
close $csv
if {[lsort $listed] ne $ports} {
  puts "FAIL pinout signal nets differ from the netlist ports"
  incr failures
}

if {$failures} {
  utl::error FLW 311 "$failures read-back checks failed."
}
puts "views read back: [llength $ports] ports"
