Saury-QKD tapeout checklist
===========================

Each tapeout checklist item and exit criterion of the requirements, with its
figure, the check that judged it, and the run with its commit. Every row is
from run ``closure-2``, one ``make signoff`` of commit ``8948152`` from an
empty build, in which sign-off, the project's own checks and the view
read-back all ran on the same database.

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
     - closure-2, ``8948152``
     - met
   * - Fill, with the seal ring, meets the deck's density rules
     - DRC clean on 863 rules with density
     - signoff ``drc``
     - closure-2, ``8948152``
     - met
   * - Decap at least a fifth of the free area
     - 23.0% (322,660 of 1,401,243 um2)
     - ``layout_checks.tcl``, decap
     - closure-2, ``8948152``
     - met
   * - Decap and filler in every empty site
     - 615 rows, no empty site
     - ``layout_checks.tcl``, empty_sites
     - closure-2, ``8948152``
     - met
   * - No cell over 200 um from a spare cluster
     - 64 clusters, 145.4 um at most
     - ``layout_checks.tcl``, spares
     - closure-2, ``8948152``
     - met
   * - Spare clusters tied off and in the LVS netlist
     - 896 cells in 64 clusters, every input on a tie cell
     - ``make views``, netlist read-back
     - closure-2, ``8948152``
     - met
   * - Setup closed in both modes at both corners
     - -0.878 ns at func slow (11 of 13,696 endpoints, 2.78 ns in all), shift slow +13.45 ns
     - signoff ``slack``
     - closure-2, ``8948152``
     - miss
   * - Hold closed in both modes at both corners
     - +0.030 ns at worst (fast)
     - signoff ``slack``
     - closure-2, ``8948152``
     - met
   * - Testbench passes
     - 12 of 12 runs on the RTL, and the same 12 on the synthesised and final netlists from four start states each
     - signoff ``bench``, ``gatesim``
     - closure-2, ``8948152``
     - met
   * - Hash cycles per block, at most 2,200 at 128 columns
     - 2,164.5 (2,886 at 96 columns), 2,048 output bits
     - signoff ``goals``, ``bench``
     - closure-2, ``8948152``
     - met
   * - Static IR drop at most 2% per rail at 1.25 times full load
     - 0.32% at full load (limit 1.6%), 0.39% scaled to 1.25 times
     - signoff ``ir``
     - closure-2, ``8948152``
     - met
   * - Current density within the LEF's DC limits at 1.25 times
     - 0.36 of the limit at worst (Metal1)
     - ``current_density.py``
     - closure-2, ``8948152``
     - met
   * - DRC clean without waiver
     - clean
     - signoff ``drc``
     - closure-2, ``8948152``
     - met
   * - LVS clean without waiver
     - clean, 26 of 26 items, 180,091 instances
     - signoff ``lvs``
     - closure-2, ``8948152``
     - met
   * - Final GDS with seal ring and fill
     - read back, seal ring on the outline, 59,126 cells and 872,826 fill cells placed
     - ``make views``, ``views_check.py``
     - closure-2, ``8948152``
     - met
   * - Pad pinout
     - 84 pads match the integration notes
     - ``pinout_check.py``
     - closure-2, ``8948152``
     - met
   * - Constraints, IR and current density results
     - both modes' SDC read back, results in the integration notes
     - ``make views``
     - closure-2, ``8948152``
     - met
   * - Every criterion on one build
     - setup misses, and sign-off fails or leaves open the items listed below
     - signoff, own checks
     - closure-2, ``8948152``
     - miss

Notes:

* The DRC check does not count 978 markers where a bond pad meets its I/O
  cell, inside the kit's black boxes. The antenna check does not reach the
  inputs of the output pads and bond pads, whose LEF gives no gate area.
* Sign-off's placement check judges legality only, so the empty-site figure
  comes from the project's own layout check alone.
* The drop at 1.25 times is the full-load drop scaled by 1.25 and was not
  analysed. The static analysis is linear in the load.
* Sign-off's ``equiv`` and ``rtl`` checks compare the netlists with
  ``test_mode`` at 0 only. The ``rtl`` check proves 6,553 of 6,577 registers
  equal to the RTL and rests the other 24 compare points on 64 random runs
  of 20,000 cycles.

Besides setup, sign-off fails on these items in run closure-2, none of them
a checklist row of its own:

* Slew over the limit on 14 pins at the slow corner in each mode, worst the
  hash buffer SRAM's ``B_ADDR[4]`` at 1.209 ns (limit 0.595 ns).
* Capacitance over the limit on two pins at the slow corner, 328 fF (limit
  300 fF) at a hold cell of index table 3 and 83.3 fF (limit 64 fF) at the
  hash buffer SRAM's ``B_DOUT[17]``.
* Fanout of 16 (limit 8) on the root buffers of recon's gated clocks
  ``entry_clk`` and ``pending_clk``.
* Port skew of ``scan_clk`` in shift, 1.981 ns at the slow corner (limit
  1.5 ns).

The routing check's top-layer item stays open, because it counts the 66
signal bond pads as signal metal on TopMetal2. The project's
``signal_layers`` check found no signal wire above Metal5. Every own check
of run closure-2 passed: scan flush, four-state outputs, layout, current
density and floorplan, with no cell of the array outside its slot.
