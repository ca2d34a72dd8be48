Saury-QKD tapeout checklist
===========================

Each tapeout checklist item and exit criterion of the requirements, and
each limit of the project's own checks, with its figure, the check that
judged it, and the run with its commit. Every row is from run
``closure-13``, one ``make signoff`` of commit ``4cb4c73`` in a fresh clone
with an empty build. Sign-off, the project's own checks and the view
read-back all ran on that build. Its databases and GDS equal those of
closure-12 (release 1.5), because the RTL, constraints and flow did not
change. Release 1.6 is this build.

.. list-table::
   :header-rows: 1
   :widths: 24 30 20 14 8

   * - Item
     - Figure
     - Judged by
     - Run
     - Status
   * - No antenna violation
     - 0 nets break a rule
     - signoff ``antenna``
     - closure-13, ``4cb4c73``
     - met
   * - Fill, with the seal ring, meets the deck's density rules
     - clean on 863 rules with density
     - signoff ``drc``
     - closure-13, ``4cb4c73``
     - met
   * - Decap at least a fifth of the free area
     - 21.8% (321,749 of 1,474,305 um2)
     - ``layout_checks.tcl``, decap
     - closure-13, ``4cb4c73``
     - met
   * - Decap and filler in every empty site
     - 615 rows, no empty site
     - ``layout_checks.tcl``, empty_sites
     - closure-13, ``4cb4c73``
     - met
   * - No cell over 200 um from a spare cluster
     - 64 clusters, 161.0 um at most
     - ``layout_checks.tcl``, spares
     - closure-13, ``4cb4c73``
     - met
   * - Spare clusters tied off and in the LVS netlist
     - 896 cells in 64 clusters, every input on a tie cell
     - ``make views``, netlist read-back
     - closure-13, ``4cb4c73``
     - met
   * - Setup closed in both modes at both corners
     - +0.661 ns at func slow, shift slow +14.82 ns
     - signoff ``slack``
     - closure-13, ``4cb4c73``
     - met
   * - Hold closed in both modes at both corners
     - +0.016 ns at worst (fast, both modes)
     - signoff ``slack``
     - closure-13, ``4cb4c73``
     - met
   * - Testbench passes
     - 21 of 23 runs on the RTL; ``tag_wait`` and ``det_reset_started_order`` fail on design faults of the frozen RTL, and so does their entry on the synthesised and final netlists, where the other 11 entries pass from four start states each
     - signoff ``bench``, ``gatesim``
     - closure-13, ``4cb4c73``
     - missed
   * - Hash cycles per block, at most 2,200 at 128 columns
     - 2,164.5 (2,886 at 96 columns), 2,048 output bits
     - signoff ``goals``, ``bench``
     - closure-13, ``4cb4c73``
     - met
   * - Static IR drop at most 2% per rail at 1.25 times full load
     - 0.287% at full load (limit 1.6%), 0.36% scaled to 1.25 times
     - signoff ``ir``
     - closure-13, ``4cb4c73``
     - met
   * - Current density within the LEF's DC limits at 1.25 times
     - 0.32 of the limit at worst (Metal1)
     - ``current_density.py``
     - closure-13, ``4cb4c73``
     - met
   * - DRC clean without waiver
     - clean on 863 rules
     - signoff ``drc``
     - closure-13, ``4cb4c73``
     - met
   * - LVS clean without waiver
     - clean, 173,598 instances, 51,898 nets and 70 ports
     - signoff ``lvs``
     - closure-13, ``4cb4c73``
     - met
   * - Final GDS with seal ring and fill
     - read back, seal ring on the outline, 52,354 cells and 883,453 fill cells placed
     - ``make views``, ``views_check.py``
     - closure-13, ``4cb4c73``
     - met
   * - Pad pinout
     - 84 pads match the integration notes
     - ``pinout_check.py``
     - closure-13, ``4cb4c73``
     - met
   * - Constraints, IR and current density results
     - both modes' SDC read back, results in the integration notes
     - ``make views``
     - closure-13, ``4cb4c73``
     - met
   * - Clock slew at most 0.220 ns at every clock pin, as constrained
     - 0.179 ns at the slow corner in both modes, at the hash buffer's ``A_CLK``, typical 0.139 ns, fast 0.112 ns
     - ``layout_checks.tcl``, clock slew
     - closure-13, ``4cb4c73``
     - met
   * - Core utilization at most 56% after routing
     - 55.22% (876,558 um2 of cells and 941,184 um2 of macros in 3,292,047 um2)
     - ``check_floorplan.tcl``
     - closure-13, ``4cb4c73``
     - met
   * - Reset-domain crossings listed, and correct under a capture on either side
     - 219 crossings, all in the specification's table; the reset probe passes 9 of 11 runs, and 2 fail on design faults of the frozen RTL
     - ``reset_crossings.py``, ``reset_bench.sh``
     - closure-13, ``4cb4c73``
     - missed
   * - Every criterion on one build
     - every layout row above is met on the one build; sign-off is open on the routing check's top-layer item, a ``tool:`` row, and on the bench, gate-level, coverage and mutant items that the design faults hold, so the chip is not signed off
     - signoff, own checks
     - closure-13, ``4cb4c73``
     - open

Notes:

* The DRC check does not count 978 markers where a bond pad meets its I/O
  cell, inside the kit's black boxes. The antenna check does not reach the
  inputs of the output pads and bond pads, whose LEF gives no gate area.
* Sign-off's placement check judges legality only, so the empty-site figure
  comes from the project's own layout check alone.
* The drop at 1.25 times is the full-load drop scaled by 1.25 and was not
  analysed. The static analysis is linear in the load.
* Sign-off's ``equiv`` and ``rtl`` checks compare the netlists with
  ``test_mode`` at 0 only. The ``rtl`` check proves 6,683 of 6,707 registers
  equal to the RTL and rests the other 24 compare points on 64 random runs
  of 20,000 cycles.
* The floorplan check holds utilization to 56.0% with no room above it.
  The layout check prints the same 55.22% as a figure and judges nothing.
* The floorplan check found no cell of the array outside its slot.

The routing check's top-layer item is open, because it counts the 66
signal bond pads as signal metal on TopMetal2. The project's
``signal_layers`` check stands in for it and found no signal or clock wire
or via above Metal5. Four design faults of the frozen RTL hold the bench,
its gate-level runs and the reset probe, and while the failing bench entry
stands the sign-off coverage and mutant checks judge nothing
(specification, section "Faults of the frozen RTL"). The other own checks
passed: scan flush, four-state outputs, current density, clock slew, the
clock budgets, the rest of the layout check (decap, empty sites, spares and
TopMetal2 spacing), the floorplan check and the crossing query.
