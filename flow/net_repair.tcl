# SPLIT NETS
# Run on its own, this script reads the database named by NET_REPAIR_CHECK,
# orders every routed wire as OpenRCX does before extraction, and lists each
# net whose ordered wire has more than one start, that is, a resistor network
# in more than one part.
if {[info exists ::env(NET_REPAIR_CHECK)]} {
  read_db $::env(NET_REPAIR_CHECK)
  set block [ord::get_db_block]

  # The ordering takes a logger for its errors only, and Tcl has none to
  # give. An error there ends this process, so the caller fails.
  odb::orderWires NULL $block

  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    set starts 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH} {
        incr starts
      }
    }
    if {$starts > 1} {
      puts "SPLIT_NET [$net getName] $starts"
    }
  }
  exit
}

set net_repair_script [file normalize [info script]]

proc split_nets {} {
  global build_dir net_repair_script
  set check_db $build_dir/net_repair_check.odb
  write_db $check_db
  set ::env(NET_REPAIR_CHECK) $check_db
  set failed [catch {exec openroad -exit -no_init -threads 1 $net_repair_script 2>@ stderr} output]
  unset ::env(NET_REPAIR_CHECK)
  file delete $check_db
  if {$failed} {
    utl::error FLW 430 "The extraction order check did not finish: $output"
  }
  set names {}
  foreach {line name} [regexp -all -inline -line {^SPLIT_NET (\S+) \d+$} $output] {
    lappend names $name
  }
  return $names
}

# WIRE PIECES
# A wire is taken apart into single segments, single vias and single
# patches, each with its own layer, wire type and layer rule. An empty list
# means a wire that this script does not rewrite (junctions, shorts,
# virtual wires).
proc wire_pieces {wire} {
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set rect_index 0
  set point {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set rule NULL
        set point {}
      } \
      $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$op == $odb::dbWireDecoder_POINT} {
          set next [concat [$decoder getPoint] {{}}]
        } else {
          set next [$decoder getPoint_ext]
        }
        if {[llength $point]} {
          lappend pieces [list $layer $type $rule $point [list P {*}$next]]
        }
        set point $next
      } \
      $odb::dbWireDecoder_TECH_VIA - \
      $odb::dbWireDecoder_VIA {
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
          set kind V
        } else {
          set via [$decoder getVia]
          set kind B
        }
        lappend pieces [list $layer $type $rule $point [list $kind $via]]
        if {[$via getBottomLayer] eq $layer} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        # The segment after a via starts with the default extension.
        set point [list [lindex $point 0] [lindex $point 1] {}]
      } \
      $odb::dbWireDecoder_RECT {
        lappend pieces [list $layer $type $rule $point [list R {*}[lindex $rects $rect_index]]]
        incr rect_index
      } \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM {
      } \
      default {
        return {}
      }
  }
  return $pieces
}

proc piece_start {piece} {
  lassign $piece layer type rule point
  return [list $layer [lindex $point 0] [lindex $point 1]]
}

# Where the next path must not begin, so that the ordering keeps the two
# pieces apart.
proc piece_end {piece} {
  lassign $piece layer type rule point item
  switch -- [lindex $item 0] {
    P {
      return [list $layer [lindex $item 1] [lindex $item 2]]
    }
    V - B {
      set via [lindex $item 1]
      set other [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      return [list $other [lindex $point 0] [lindex $point 1]]
    }
    default {
      return [piece_start $piece]
    }
  }
}

proc reversed_piece {piece} {
  lassign $piece layer type rule point item
  if {[lindex $item 0] ne "P"} {
    return {}
  }
  return [list $layer $type $rule [lrange $item 1 3] [list P {*}$point]]
}

# PIECE ORDER
# OpenRCX orders an unordered wire with odb's tmg_conn. A path that begins
# where the path before it ended, on the same layer, continues it, so their
# common point carries two wire edges. Where three or more other shapes
# also meet at that point, the short re-assignment in tmg_conn can drop
# every short to one of them, and that branch loses its resistors. Pieces
# are therefore written so that none begins where the one before it ended.
proc piece_order {pieces} {
  set order {}
  set end {}
  while {[llength $pieces]} {
    set chosen -1
    for {set index 0} {$index < [llength $pieces]} {incr index} {
      if {[piece_start [lindex $pieces $index]] ne $end} {
        set chosen $index
        set piece [lindex $pieces $index]
        break
      }
    }
    if {$chosen < 0} {
      for {set index 0} {$index < [llength $pieces]} {incr index} {
        set piece [reversed_piece [lindex $pieces $index]]
        if {[llength $piece] && [piece_start $piece] ne $end} {
          set chosen $index
          break
        }
      }
    }
    if {$chosen < 0} {
      set chosen 0
      set piece [lindex $pieces 0]
    }
    lappend order $piece
    set end [piece_end $piece]
    set pieces [lreplace $pieces $chosen $chosen]
  }
  return $order
}

proc write_pieces {net pieces} {
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach piece $pieces {
    lassign $piece layer type rule point item
    if {$rule eq "NULL"} {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    lassign $point x y extension
    if {$extension eq ""} {
      $encoder addPoint $x $y
    } else {
      $encoder addPoint $x $y $extension
    }
    switch -- [lindex $item 0] {
      P {
        lassign $item kind x y extension
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      }
      V {
        $encoder addTechVia [lindex $item 1]
      }
      B {
        $encoder addVia [lindex $item 1]
      }
      R {
        $encoder addRect {*}[lrange $item 1 4]
      }
    }
  }
  $encoder end
  return $wire
}

# Shapes as odb reports them, with the patches, for the check that a
# rewritten wire has the same geometry.
proc wire_geometry {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getVia] getName]}]
        lappend shapes [list via $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach piece [wire_pieces $wire] {
    lassign $piece layer type rule point item
    if {[lindex $item 0] eq "R"} {
      lassign $point x y
      lassign $item kind dx1 dy1 dx2 dy2
      lappend shapes [list patch [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] \
        [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return [lsort $shapes]
}

# REPAIR
set split_names [split_nets]
set rewritten {}
set left_alone {}
foreach name $split_names {
  set net [[ord::get_db_block] findNet $name]
  set pieces [wire_pieces [$net getWire]]
  if {![llength $pieces]} {
    lappend left_alone $name
    continue
  }
  set geometry [wire_geometry [$net getWire]]
  set wire [write_pieces $net [piece_order $pieces]]
  if {[wire_geometry $wire] ne $geometry} {
    utl::error FLW 431 "The rewritten wire of $name differs in shape from the routed one."
  }
  lappend rewritten $name
}
set still_split [expr {[llength $rewritten] ? [split_nets] : $split_names}]
if {[llength $still_split]} {
  utl::warn FLW 432 "Nets still split in extraction order: [join $still_split {, }]"
}
set net_repair_summary [format "nets split in extraction order: %d (%d rewritten, %d left alone, %d still split)" \
  [llength $split_names] [llength $rewritten] [llength $left_alone] [llength $still_split]]
puts $net_repair_summary
