Saury-QKD tapeout checklist
===========================

Each tapeout checklist item and exit criterion of the requirements, and
each limit of the project's own checks, with its figure and the check that
judged it. Every row is from run ``eco1-2``, the layout of ECO 1's patched
RTL: one ``make signoff SIGNOFF_ARGS=--record`` of commit ``0315063`` on a
build folder that ``make gds`` and ``make eco1`` had filled from empty at
the same commit. Sign-off of ``saury_qkd_eco1``, the project's own checks
and the view read-back all ran on that build. Release 1.6's record is run
``closure-13``.

.. list-table::
   :header-rows: 1
   :widths: 26 40 22 8

   * - Item
     - Figure
     - Judged by
     - Status
   * - No antenna violation
     - 0 nets break a rule
     - signoff ``antenna``
     - met
   * - Fill, with the seal ring, meets the deck's density rules
     - clean on 863 rules with density
     - signoff ``drc``
     - met
   * - Decap at least a fifth of the free area
     - 21.6% (313,452 of 1,452,353 um2)
     - ``layout_checks.tcl``, decap
     - met
   * - Decap and filler in every empty site
     - 615 rows, no empty site
     - ``layout_checks.tcl``, empty_sites
     - met
   * - No cell over 200 um from a spare cluster
     - 64 clusters, 158.3 um at most
     - ``layout_checks.tcl``, spares
     - met
   * - Spare clusters tied off and in the LVS netlist
     - 896 cells in 64 clusters, every input on a tie cell
     - ``make views-eco1``, netlist read-back
     - met
   * - Setup closed in both modes at both corners
     - +0.712 ns at func slow, shift slow +12.909 ns
     - signoff ``slack``
     - met
   * - Hold closed in both modes at both corners
     - +0.076 ns at worst (fast, both modes)
     - signoff ``slack``
     - met
   * - Testbench passes
     - 17 of 17 items on the RTL, all 12 entries (30 runs); the 12 entries pass on the synthesized and final netlists from four start states each
     - signoff ``bench``, ``gatesim``
     - met
   * - Hash cycles per block, at most 2,200 at 128 columns
     - 2,164.5 (2,886 at 96 columns), 2,048 output bits; reconciliation 1,844 cycles
     - signoff ``goals``, ``bench``
     - met
   * - Static IR drop at most 2% per rail at 1.25 times full load
     - 0.295% at full load (limit 1.6%), 0.37% scaled to 1.25 times
     - signoff ``ir``
     - met
   * - Current density within the LEF's DC limits at 1.25 times
     - 0.29 of the limit at worst (Metal1)
     - ``current_density.py``
     - met
   * - DRC clean without waiver
     - clean on 863 rules
     - signoff ``drc``
     - met
   * - LVS clean without waiver
     - clean, 176,261 instances, 54,536 nets and 70 ports
     - signoff ``lvs``
     - met
   * - Final GDS with seal ring and fill
     - read back, seal ring on the outline, 55,028 cells and 876,971 fill cells placed
     - ``make views-eco1``, ``views_check.py``
     - met
   * - Pad pinout
     - 84 pads match the integration notes
     - ``pinout_check.py``
     - met
   * - Constraints, IR and current density results
     - both modes' SDC read back, results in the integration notes
     - ``make views-eco1``
     - met
   * - Clock slew at most 0.220 ns at every clock pin, as constrained
     - 0.215 ns at the slow corner in both modes, at the hash buffer's ``A_CLK``, typical 0.167 ns, fast 0.140 ns
     - ``layout_checks.tcl``, clock slew
     - met
   * - Clock budgets of the specification at the slow corner
     - ``core_clk`` insertion 3.085 ns against 2.50 ns; ``core_clk`` skew 0.453 ns, ``host_clk`` 0.219 ns and ``det_clk`` 0.067 ns against 0.50 ns, every SRAM clock pin in its window, shift distance 0.947 ns from the mean against 1.50 ns
     - ``clock_tree_report.tcl``
     - missed
   * - Core utilization at most 56% after routing
     - 55.88% (898,511 um2 of cells and 941,184 um2 of macros in 3,292,047 um2)
     - ``check_floorplan.tcl``
     - met
   * - Scan chains shift, and no key bit reaches a host pad in scan
     - 16 chains of 6,666 flops flush; after a 256-byte key is read, no register holds a run of four of its bytes, and the scan outputs stay low over test entry
     - ``scan_flush.py``, ``scan_key.py``
     - met
   * - Reset-domain crossings listed, and correct under a capture on either side
     - 225 crossings to 1,107 registers, all in the specification's table; the reset probe passes 18 of 18 runs and reaches all 76 cover points
     - ``reset_crossings.py``, ``reset_bench.sh``
     - met
   * - Every criterion on one build
     - every row above but the clock budgets is met on the one build; sign-off is open on the routing check's top-layer item alone, a ``tool:`` row, and the ``core_clk`` insertion is over its budget, so the chip is not signed off
     - signoff, own checks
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
  ``test_mode`` at 0 only. The ``rtl`` check proves 6,707 of 6,731
  registers equal to the RTL and rests the other 24 compare points on 64
  random runs of 20,000 cycles.
* The floorplan check holds utilization to 56.0%, and the ECO leaves 0.12
  points. The floorplan check found no cell of the array outside its slot.
* The ``[frozen]`` table compares pins, pin order and outline with release
  1.6's database and found no change. Cells and routes are new, so its
  counts of added, removed and moved cells are figures only.

The routing check's top-layer item is open, because it counts the 66
signal bond pads as signal metal on TopMetal2. The project's
``signal_layers`` check stands in for it and found no signal or clock wire
or via above Metal5 on the 53,860 signal and clock nets. Every other
sign-off item passed (29 of 30).

The clock report finds the ``core_clk`` insertion 0.585 ns over its budget,
at the array's output register. The tree stage built two more buffer
levels on the patched netlist than on release 1.6's (7 to 18 against 6 to
16), and its latency balancing padded every branch up to the host
decoder's word gate, whose own tree is four to seven levels deep. The stage's own estimate read 2.921 ns, but the tree and
route stages report the budgets without judging them. Setup and hold at
sign-off include the larger on-chip variation term and pass. The miss
stands in the pending list until a new layout mends it. The other own
checks passed: scan flush and key scan, four-state outputs, the layout
check, current density, the floorplan check, the crossing query, the reset
probe and the column runs.
