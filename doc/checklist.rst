Saury-QKD tapeout checklist
===========================

Each tapeout checklist item and exit criterion of the requirements, and
each limit of the project's own checks that the run misses, with its
figure, the check that judged it, and the run with its commit. Every row is
from run ``closure-3``, one ``make signoff`` of commit ``483f80c`` in a clean
clone. Its stages from synthesis to routing were reused from commit
``bc94d4b``, whose inputs to those stages are byte-identical, and the ECO and
every later stage were built from ``483f80c``. A second sign-off run with
``--release`` (release 1.0 of ``483f80c``) read the same database. In the
plain run, sign-off, the project's own checks and the view read-back all
ran on the same database.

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
     - closure-3, ``483f80c``
     - met
   * - Fill, with the seal ring, meets the deck's density rules
     - clean on 863 rules with density
     - signoff ``drc``
     - closure-3, ``483f80c``
     - met
   * - Decap at least a fifth of the free area
     - 23.1% (316,566 of 1,372,949 um2)
     - ``layout_checks.tcl``, decap
     - closure-3, ``483f80c``
     - met
   * - Decap and filler in every empty site
     - 615 rows, no empty site
     - ``layout_checks.tcl``, empty_sites
     - closure-3, ``483f80c``
     - met
   * - No cell over 200 um from a spare cluster
     - 64 clusters, 148.7 um at most
     - ``layout_checks.tcl``, spares
     - closure-3, ``483f80c``
     - met
   * - Spare clusters tied off and in the LVS netlist
     - 896 cells in 64 clusters, every input on a tie cell
     - ``make views``, netlist read-back
     - closure-3, ``483f80c``
     - met
   * - Setup closed in both modes at both corners
     - -0.509 ns at func slow (2 of 13,957 endpoints, 0.528 ns in all), shift slow +13.30 ns
     - signoff ``slack``
     - closure-3, ``483f80c``
     - miss
   * - Hold closed in both modes at both corners
     - +0.030 ns at worst (fast)
     - signoff ``slack``
     - closure-3, ``483f80c``
     - met
   * - Testbench passes
     - 12 of 12 runs on the RTL, and the same 12 on the synthesised and final netlists from four start states each
     - signoff ``bench``, ``gatesim``
     - closure-3, ``483f80c``
     - met
   * - Hash cycles per block, at most 2,200 at 128 columns
     - 2,164.5 (2,886 at 96 columns), 2,048 output bits
     - signoff ``goals``, ``bench``
     - closure-3, ``483f80c``
     - met
   * - Static IR drop at most 2% per rail at 1.25 times full load
     - 0.34% at full load (limit 1.6%), 0.43% scaled to 1.25 times
     - signoff ``ir``
     - closure-3, ``483f80c``
     - met
   * - Current density within the LEF's DC limits at 1.25 times
     - 0.41 of the limit at worst (Metal1)
     - ``current_density.py``
     - closure-3, ``483f80c``
     - met
   * - DRC clean without waiver
     - clean on 863 rules
     - signoff ``drc``
     - closure-3, ``483f80c``
     - met
   * - LVS clean without waiver
     - clean, 26 of 26 items, 178,257 instances
     - signoff ``lvs``
     - closure-3, ``483f80c``
     - met
   * - Final GDS with seal ring and fill
     - read back, seal ring on the outline, 60,598 cells and 827,296 fill cells placed
     - ``make views``, ``views_check.py``
     - closure-3, ``483f80c``
     - met
   * - Pad pinout
     - 84 pads match the integration notes
     - ``pinout_check.py``
     - closure-3, ``483f80c``
     - met
   * - Constraints, IR and current density results
     - both modes' SDC read back, results in the integration notes
     - ``make views``
     - closure-3, ``483f80c``
     - met
   * - Clock slew at most 0.220 ns at every clock pin, as constrained
     - 0.228 ns at the slow corner in both modes, at ``u_core/u_index_tables/clksplit23468/A``, typical 0.165 ns, fast 0.135 ns
     - ``layout_checks.tcl``, clock slew
     - closure-3, ``483f80c``
     - miss
   * - Core utilization 56% plus or minus 2 points after routing
     - 58.3% (977,914 um2 of cells and 941,184 um2 of macros in 3,292,047 um2)
     - ``check_floorplan.tcl``
     - closure-3, ``483f80c``
     - miss
   * - Every criterion on one build
     - setup, clock slew and utilization miss, and sign-off fails or leaves open the items listed below
     - signoff, own checks
     - closure-3, ``483f80c``
     - miss

Notes:

* The DRC check does not count 978 markers where a bond pad meets its I/O
  cell, inside the kit's black boxes. The antenna check does not reach the
  inputs of the output pads and bond pads, whose LEF gives no gate area.
* The plain run ran the full DRC deck of 863 rules. The release run leaves
  out the kit's extra rules for a design of over 10,000 cells and ran 591,
  also clean.
* Sign-off's placement check judges legality only, so the empty-site figure
  comes from the project's own layout check alone.
* The drop at 1.25 times is the full-load drop scaled by 1.25 and was not
  analysed. The static analysis is linear in the load.
* Sign-off's ``equiv`` and ``rtl`` checks compare the netlists with
  ``test_mode`` at 0 only. The ``rtl`` check proves 6,683 of 6,707 registers
  equal to the RTL and rests the other 24 compare points on 64 random runs
  of 20,000 cycles.

Besides setup, sign-off fails on these items in run closure-3, none of them
a checklist row of its own. The plain run marks the first four open because
the pending rows name them, and the release run fails them.

* Slew over the limit on 64 pins at the slow corner in each mode, worst
  ``u_core/u_index_tables/place18982/A`` at 5.487 ns (limit 2.507 ns), on
  index table 0's read-data flops and the buffers after them.
* Capacitance over the limit on 24 pins at the slow corner, worst index
  table 0's read-data flop ``rdata[14]`` at 803.5 fF (limit 300 fF).
* Port skew of ``scan_clk`` in shift, 1.611 ns at the slow corner (limit
  1.5 ns), on 2 of 6,646 port registers.
* The routing check's top-layer item, which counts the 66 signal bond pads
  as signal metal on TopMetal2.
* The pending row for fanout, which matches no failure and alone fails the
  electrical check. It has since been removed from the pending list.
* The release run's ``record`` check, whose figures for cell area, excepted
  endpoints, power, setup slack and wire length differ from the recorded
  ones.

The project's ``signal_layers`` check found no signal or clock wire or via
above Metal5, and stands in for the routing check's top-layer item. The
other own checks passed: scan flush, four-state outputs, current density and
the rest of the layout check (decap, empty sites, spares and TopMetal2
spacing), with no cell of the array outside its slot.
The layout check's own utilization line reads 58.3% and passes, since it
sets no bound. The floorplan check holds the same figure to 56% plus or
minus 2 points and misses.
