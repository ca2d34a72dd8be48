# The spare clusters' tie nets are dont_touch, and repair_antennas stops
# with ODB-0373 when one of them breaks the rule (spare_7_gates_L_LO_1 in
# the first attempt of run release-1.0). The flag is lifted for the repair
# and set again after it, so that only a diode joins such a net.
proc antenna_repair {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  foreach net $held {
    $net setDoNotTouch 1
  }
  utl::info FLW 150 "[llength $held] dont_touch nets open to antenna repair."
}
