set clock_grid_step 20.0              ;# um

# A macro's or pad's pin is taken from its shapes, because the instance
# centre of an index table lies about as far from its top edge as from
# the pin edge.
proc pin_location {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[$iterm getBBox] dx] > 0} {
      set box [$iterm getBBox]
    }
  }
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SPLIT LOCATIONS
# A halfway point that falls inside a macro is legalized back to the
# driver's side of it every pass, so halving a wire that runs round a macro
# never converges (0.435 ns at index table 1's A_CLK after 626 um of
# detour). The wire's path round the macro bodies is therefore found on a
# coarse grid of the core, and the buffer goes to a cell of it outside
# every halo and outside the array's fence (unless all loads lie in it).
proc clock_grid_build {} {
  global clock_grid clock_grid_step macro_halo
  array unset clock_grid
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set clock_grid(x0) [to_um [$core xMin]]
  set clock_grid(y0) [to_um [$core yMin]]
  set clock_grid(nx) [expr {int(([to_um [$core xMax]] - $clock_grid(x0)) / $clock_grid_step)}]
  set clock_grid(ny) [expr {int(([to_um [$core yMax]] - $clock_grid(y0)) / $clock_grid_step)}]

  # Kind 1 is a macro body, 2 a halo and 3 the array's fence
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list 1 [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
      lappend boxes [list 2 [expr {[to_um [$box xMin]] - $macro_halo}] [expr {[to_um [$box yMin]] - $macro_halo}] \
        [expr {[to_um [$box xMax]] + $macro_halo}] [expr {[to_um [$box yMax]] + $macro_halo}]]
    }
  }
  set group [$block findGroup array]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
      lappend boxes [list 3 [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
  }
  foreach box $boxes {
    lassign $box kind x0 y0 x1 y1
    set ix0 [expr {max(0, int(ceil(($x0 - $clock_grid(x0)) / $clock_grid_step - 0.5)))}]
    set ix1 [expr {min($clock_grid(nx) - 1, int(floor(($x1 - $clock_grid(x0)) / $clock_grid_step - 0.5)))}]
    set iy0 [expr {max(0, int(ceil(($y0 - $clock_grid(y0)) / $clock_grid_step - 0.5)))}]
    set iy1 [expr {min($clock_grid(ny) - 1, int(floor(($y1 - $clock_grid(y0)) / $clock_grid_step - 0.5)))}]
    for {set iy $iy0} {$iy <= $iy1} {incr iy} {
      for {set ix $ix0} {$ix <= $ix1} {incr ix} {
        if {![info exists clock_grid($ix,$iy)] || $kind < $clock_grid($ix,$iy)} {
          set clock_grid($ix,$iy) $kind
        }
      }
    }
  }
}

proc clock_grid_free {ix iy fence_ok} {
  global clock_grid
  if {$ix < 0 || $iy < 0 || $ix >= $clock_grid(nx) || $iy >= $clock_grid(ny)} {
    return 0
  }
  if {![info exists clock_grid($ix,$iy)]} {
    return 1
  }
  return [expr {$clock_grid($ix,$iy) == 3 && $fence_ok}]
}

proc clock_grid_routable {ix iy} {
  global clock_grid
  if {$ix < 0 || $iy < 0 || $ix >= $clock_grid(nx) || $iy >= $clock_grid(ny)} {
    return 0
  }
  return [expr {![info exists clock_grid($ix,$iy)] || $clock_grid($ix,$iy) != 1}]
}

proc clock_grid_point {cell} {
  global clock_grid clock_grid_step
  lassign $cell ix iy
  return [list [expr {$clock_grid(x0) + ($ix + 0.5) * $clock_grid_step}] [expr {$clock_grid(y0) + ($iy + 0.5) * $clock_grid_step}]]
}

# Free cell nearest to a point, searched in growing rings
proc clock_grid_nearest {x y fence_ok} {
  global clock_grid clock_grid_step
  set cx [expr {min($clock_grid(nx) - 1, max(0, int(($x - $clock_grid(x0)) / $clock_grid_step)))}]
  set cy [expr {min($clock_grid(ny) - 1, max(0, int(($y - $clock_grid(y0)) / $clock_grid_step)))}]
  set limit [expr {max($clock_grid(nx), $clock_grid(ny))}]
  for {set ring 0} {$ring < $limit} {incr ring} {
    set best ""
    set best_distance 0.0
    for {set dy -$ring} {$dy <= $ring} {incr dy} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        if {max(abs($dx), abs($dy)) != $ring || ![clock_grid_free [expr {$cx + $dx}] [expr {$cy + $dy}] $fence_ok]} {
          continue
        }
        lassign [clock_grid_point [list [expr {$cx + $dx}] [expr {$cy + $dy}]]] px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return [list $cx $cy]
}

# Shortest grid path round the macro bodies, breadth first
proc clock_grid_path {from to} {
  array set parent [list [join $from ,] ""]
  set frontier [list $from]
  set found 0
  while {[llength $frontier] && !$found} {
    set next {}
    foreach cell $frontier {
      lassign $cell ix iy
      foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
        set nx [expr {$ix + $dx}]
        set ny [expr {$iy + $dy}]
        if {[info exists parent($nx,$ny)] || ![clock_grid_routable $nx $ny]} {
          continue
        }
        set parent($nx,$ny) $cell
        if {[list $nx $ny] eq $to} {
          set found 1
          break
        }
        lappend next [list $nx $ny]
      }
      if {$found} {
        break
      }
    }
    set frontier $next
  }
  if {!$found} {
    return [list $from $to]
  }
  set path [list $to]
  set cell $to
  while {$parent([join $cell ,]) ne ""} {
    set cell $parent([join $cell ,])
    lappend path $cell
  }
  return [lreverse $path]
}

# A split buffer goes halfway between the driver and its loads. Only where
# that point lies in a macro or its halo does it go to the free cell
# nearest the middle of the path round the macro instead. Elsewhere the
# halfway point is kept, because moving trunk buffers off the straight
# line added up to ten repeaters to one branch of the core clock and
# 1.5 ns of hold violation.
proc clock_split_location {driver_x driver_y x y fence_ok} {
  global clock_grid clock_grid_step
  set half_x [expr {($driver_x + $x) / 2}]
  set half_y [expr {($driver_y + $y) / 2}]
  set half_ix [expr {int(floor(($half_x - $clock_grid(x0)) / $clock_grid_step))}]
  set half_iy [expr {int(floor(($half_y - $clock_grid(y0)) / $clock_grid_step))}]
  if {![info exists clock_grid($half_ix,$half_iy)] || $clock_grid($half_ix,$half_iy) == 3} {
    return [list $half_x $half_y]
  }
  set path [clock_grid_path [clock_grid_nearest $driver_x $driver_y 1] [clock_grid_nearest $x $y $fence_ok]]
  return [clock_grid_point [clock_grid_nearest {*}[clock_grid_point [lindex $path [expr {([llength $path] - 1) / 2}]]] $fence_ok]]
}

proc in_array {pins} {
  set group [[ord::get_db_block] findGroup array]
  if {$group eq "NULL"} {
    return 0
  }
  foreach pin $pins {
    if {[[sta::sta_to_db_inst [$pin instance]] getGroup] ne $group} {
      return 0
    }
  }
  return 1
}
