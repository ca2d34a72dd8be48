Saury-QKD tapeout checklist
===========================

Each tapeout checklist item and exit criterion of the requirements, and
each limit of the project's own checks, with its figure, the check that
judged it, and the run with its commit. Every row is from run
``closure-7``, one ``make signoff`` of commit ``01c2a6c`` in a fresh clone
with an empty build. Sign-off, the project's own checks and the view
read-back all ran on that build. A second build of the same commit wrote
the same databases. Release 1.2 is commit ``afed601``, which adds only the
recorded figures.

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
     - closure-7, ``01c2a6c``
     - met
   * - Fill, with the seal ring, meets the deck's density rules
     - clean on 863 rules with density
     - signoff ``drc``
     - closure-7, ``01c2a6c``
     - met
   * - Decap at least a fifth of the free area
     - 22.7% (314,628 of 1,384,160 um2)
     - ``layout_checks.tcl``, decap
     - closure-7, ``01c2a6c``
     - met
   * - Decap and filler in every empty site
     - 615 rows, no empty site
     - ``layout_checks.tcl``, empty_sites
     - closure-7, ``01c2a6c``
     - met
   * - No cell over 200 um from a spare cluster
     - 64 clusters, 157.5 um at most
     - ``layout_checks.tcl``, spares
     - closure-7, ``01c2a6c``
     - met
   * - Spare clusters tied off and in the LVS netlist
     - 896 cells in 64 clusters, every input on a tie cell
     - ``make views``, netlist read-back
     - closure-7, ``01c2a6c``
     - met
   * - Setup closed in both modes at both corners
     - +0.132 ns at func slow, shift slow +13.25 ns
     - signoff ``slack``
     - closure-7, ``01c2a6c``
     - met
   * - Hold closed in both modes at both corners
     - +0.033 ns at worst (fast)
     - signoff ``slack``
     - closure-7, ``01c2a6c``
     - met
   * - Testbench passes
     - 12 of 12 runs on the RTL, and the same 12 on the synthesised and final netlists from four start states each
     - signoff ``bench``, ``gatesim``
     - closure-7, ``01c2a6c``
     - met
   * - Hash cycles per block, at most 2,200 at 128 columns
     - 2,164.5 (2,886 at 96 columns), 2,048 output bits
     - signoff ``goals``, ``bench``
     - closure-7, ``01c2a6c``
     - met
   * - Static IR drop at most 2% per rail at 1.25 times full load
     - 0.305% at full load (limit 1.6%), 0.38% scaled to 1.25 times
     - signoff ``ir``
     - closure-7, ``01c2a6c``
     - met
   * - Current density within the LEF's DC limits at 1.25 times
     - 0.37 of the limit at worst (Metal1)
     - ``current_density.py``
     - closure-7, ``01c2a6c``
     - met
   * - DRC clean without waiver
     - clean on 863 rules
     - signoff ``drc``
     - closure-7, ``01c2a6c``
     - met
   * - LVS clean without waiver
     - clean, 26 of 26 items, 178,512 instances
     - signoff ``lvs``
     - closure-7, ``01c2a6c``
     - met
   * - Final GDS with seal ring and fill
     - read back, seal ring on the outline, 59,887 cells and 877,579 fill cells placed
     - ``make views``, ``views_check.py``
     - closure-7, ``01c2a6c``
     - met
   * - Pad pinout
     - 84 pads match the integration notes
     - ``pinout_check.py``
     - closure-7, ``01c2a6c``
     - met
   * - Constraints, IR and current density results
     - both modes' SDC read back, results in the integration notes
     - ``make views``
     - closure-7, ``01c2a6c``
     - met
   * - Clock slew at most 0.220 ns at every clock pin, as constrained
     - 0.165 ns at the slow corner in both modes, at ``clkbuf_0_u_core/u_index_tables/g_table[0].u_ram/cap_clk/A``, typical 0.114 ns, fast 0.092 ns
     - ``layout_checks.tcl``, clock slew
     - closure-7, ``01c2a6c``
     - met
   * - Core utilization 56% plus or minus 2 points after routing
     - 58.0% (966,703 um2 of cells and 941,184 um2 of macros in 3,292,047 um2)
     - ``check_floorplan.tcl``
     - closure-7, ``01c2a6c``
     - met
   * - Every criterion on one build
     - every row above is met on the one build; sign-off reads SIGNOFF OPEN, open only on the routing check's top-layer item, a ``tool:`` row, so the chip is not signed off
     - signoff, own checks
     - closure-7, ``01c2a6c``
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
* Utilization is 57.95% before rounding, 0.05 points inside the floorplan
  check's bound. The layout check's own utilization line reads the same
  58.0% and passes, since it sets no bound.
* The floorplan check found one cell of the array outside its slot, on a
  net that leaves the slot, which the check allows.

The routing check's top-layer item is open, because it counts the 66
signal bond pads as signal metal on TopMetal2. The project's
``signal_layers`` check stands in for it and found no signal or clock wire
or via above Metal5. The other own checks passed: scan flush, four-state
outputs, current density and the rest of the layout check (decap, empty
sites, spares, TopMetal2 spacing and clock slew in both modes at every
corner), and the floorplan check.
