closure-1: one make signoff of commit ee7c67d from an empty build
==================================================================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` ran once in a fresh
clone of commit ``ee7c67d`` with an empty build folder, and the checkout
stayed at that commit. It built every stage from synthesis to the filled GDS,
ran ``signoff run`` with ``--record``, the project's own checks and
``make views``. A first attempt at commit ``a9948cf`` stopped in the route
stage (below), and the fix changed only ``flow/route.tcl``.

First attempt
-------------

::

    [WARNING DPL-0006] Site aligned check failed (70).
    [ERROR DPL-0033] detailed placement checks failed.

The new capture strips span their macros exactly, so their edges lie off
the site grid. The decap gap fill started a gap at a region edge and put 70
decap cells off the grid. A gap now starts at the next site after a region
edge. The stages up to the tree gave the same reports in both attempts.

Result
------

The verdict is ``SIGNOFF FAIL``::

    SIGNOFF FAIL saury_qkd (not signed off): 19 passed; failed: parasitics, slack, clocks,
    electrical; open: bench, coverage, mutants, gatesim, routing; not applicable: lock, frozen,
    rebuilt, levels, faults, record

``parasitics``, ``slack`` and ``clocks`` fail because their pending rows
(setup, clock slew, parasitics) have nothing left under them, and those
rows were removed after the run. ``electrical`` fails on the slew of nine
read-data outputs of the index tables, which had no row, and its
capacitance item and the shift-mode port skew are open. Setup and hold are met in
both modes at every corner, DRC and LVS are clean, and every own check
passes, clock slew included. ``make views`` passed with the pinout check.

Classes
-------


.. list-table::
   :header-rows: 1

   * - Class
     - Before (eco-2 or signoff-2)
     - After (closure-1)
     - Cause and fix
   * - setup, func slow
     - -0.457 ns, decoder to table 0's address register
     - +0.096 ns (+0.013 ns before the ECO), hash buffer port B to its capture flop
     - The command bus now passes a register at the index tables' entry (commit ``e59acd5``). Data pins held to 0.6 ns in every repair step before the ECO.
   * - hold, every mode and corner
     - +0.016 ns
     - +0.027 ns (func and shift fast)
     - Hold repaired again after the ECO's last design repair.
   * - clock-pin slew, typical (signoff)
     - 246 ps, 23 pins
     - met
     - Capture flops in strips at the SRAM pin edges, clock nets split again on global-route estimates (commit ``98bf326``).
   * - clock slew, own check at slow (limit 0.22 ns)
     - 0.347 ns (signoff-2), 0.299 ns (eco-2)
     - 0.191 ns, at table 3's capture gate
     - As above.
   * - port skew, func ``host_clk`` (limit 0.6 ns)
     - 0.778 ns at ``rd_data[0]``
     - met
     - Sinks move to a nearby leaf with fewer buffer levels.
   * - port skew, shift ``scan_clk`` (limit 1.5 ns)
     - 1.787 ns at ``rd_data[0]``
     - 1.575 ns at the host input FIFO's read-pointer synchronizer, 2 registers
     - Open. Its place in the scan tree has not been read.
   * - capacitance (slow)
     - 4 pins, 314.6 fF (limit 300)
     - 48 pins: 46 index-table read-data outputs (limit 64 fF, worst 413.4 fF), 2 hold buffers (343.6 fF)
     - Open, and new. The tree stage no longer buffers an SRAM output whose only load is its capture flop in the strip, the route with the pin diode exceeds 64 fF on the low bits, and the ECO's buffers found no row near the pins and landed up to 360 um away. Two hold buffers are plain buffers, which the move to the sink does not cover.
   * - slew (slow, limit 1 ns at SRAM outputs)
     - met
     - 9 index-table read-data outputs, worst 1.188 ns
     - Open, same cause as capacitance.
   * - parasitics
     - 1 spare tie net partial
     - met
     - The wire that OpenRCX ordered into two trees is rewritten before extraction (``flow/net_repair.tcl``). No net needed it in this build.
   * - routing top layer
     - 66 bond-pad pins on TopMetal2
     - unchanged, now a ``tool:`` row
     - The own check ``signal_layers`` stands in and passes (55,096 nets, nothing above Metal5).
   * - array slot (own)
     - 27 cells outside
     - 0
     - A buffer joins the array group when all it drives lies in the array. The floorplan check now allows a cell outside the slot only where one of its nets leaves it.
   * - utilization (own, 56% with 2 points of room)
     - 56.7%
     - 57.0% (935,508 um2 of cells)
     - The data-pin limit of 0.6 ns added about 8,600 um2 at placement (run route-3), the command register 47 flops. Not recovered.
   * - bench, coverage, mutants, gatesim
     - all passed (26 of 30 and 17 of 20 mutants)
     - open: run ``exchange_tag_after_send`` fails
     - The model check found that a host reset loses outcome events. The run stays in and blocks coverage and mutants, which need every run to pass.
   * - DRC, LVS, antenna
     - clean
     - clean
     -

The run's figures, written with ``--record``, are in ``runs/signoff.csv``:
power 66.0 mW, IR drop 0.32% (3.88 mV), 36,732 logic cells, wire length
3.72 m.

Worst paths
-----------

``closure-1/paths.txt`` holds the worst setup and hold path of each mode
(``func``, ``shift``) and corner (slow, typical, fast), from sign-off's
timing reports. ``closure-1/report.txt`` holds the sign-off and own-check
lines. ``closure-1/final.png`` is the filled GDS and
``closure-1/place.png`` the placed design.
