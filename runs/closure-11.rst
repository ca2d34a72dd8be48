closure-11: make signoff of commit b494d8b from an empty build
==============================================================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` ran in a fresh
clone of commit ``b494d8b`` with an empty build, on cores 0 to 7. It is
the first build from empty of the flow of ``376e1ff`` (no clock trunk
rule, ECO hold margin 0.12 ns). ``b494d8b`` changes no file that the build
reads since ``376e1ff``. A second build of the same commit (closure-11b)
ran beside it from empty in its own clone and build, on cores 8 to 14.
Nothing was committed to either clone while they ran.

Second build
------------

Every database of closure-11b was byte for byte the same as closure-11's
(MD5 of each ODB), and so was the final GDS once the date stamps of its
library and cell headers were cleared::

    synth.odb        a71b046aedbc a71b046aedbc same
    floorplan.odb    0b9bfa40306f 0b9bfa40306f same
    place_global.odb f90535e5747f f90535e5747f same
    place.odb        57a076974414 57a076974414 same
    stitch.odb       5084d2db5bb6 5084d2db5bb6 same
    cts.odb          42c73112f8f8 42c73112f8f8 same
    route_global.odb 3daca17f802c 3daca17f802c same
    route.odb        41fee1293ebe 41fee1293ebe same
    eco.odb          447f149e033c 447f149e033c same
    final.odb        447f149e033c 447f149e033c same
    final.def        e3ec12931eac e3ec12931eac same
    final.v          c3ead487c9e2 c3ead487c9e2 same
    final.gds        a3202ab037fa a3202ab037fa same (529 date records cleared)

The synthesized Verilog differs only in the clone's path inside its source
attributes, and the tree and ECO reports only in their run time lines.
Closure-11b was stopped once its GDS was written, in its sign-off run, so
its sign-off and views were not run. Through the tree stage both builds
equal closure-10, whose tree stage had the same inputs, and from global
route on they equal trial t19, which took ``376e1ff`` from closure-10's
tree.

Sign-off
--------

The make run read::

    SIGNOFF FAIL saury_qkd (not signed off): 23 passed; failed: routing, drc, lvs, parasitics, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Every failed line is a pending row of closure-10 under which nothing
failed any more, for example::

    FAIL  parasitics   3 of 6 items passed, 190 s
            fail pending/slow_1p08V_125C: nothing fails under the pending row saury_qkd:parasitics:slow_1p08V_125C: remove the row
    FAIL  drc          3 of 6 items passed, 4339 s
            fail pending/rule/M4.b: nothing fails under the pending row saury_qkd:drc:rule/M4.b: remove the row

The design's own items all passed but the routing check's top-layer item,
which is the ``tool:`` row and read the same 66 bond-pad nets again on
signoff 1.6d. Those stale rows are removed in ``8974722``, which also
holds the figures that this run recorded. The full report is in
closure-11/report.txt and the worst path of each mode, corner and check
in closure-11/paths.txt.

The own checks passed but for the layout check's clock slew, which
failed the make run at the slow and typical corners in both modes::

    MISS clock slew func slow: 0.276 ns at worst over 11652 clock pins (clkbuf_leaf_298_core_clk_core_regs/A), limit 0.220 ns
    MISS clock slew func typ: 0.221 ns at worst over 11652 clock pins (clkbuf_leaf_298_core_clk_core_regs/A), limit 0.220 ns
    PASS clock slew func fast: 0.182 ns at worst over 11652 clock pins (clkbuf_leaf_298_core_clk_core_regs/A), limit 0.220 ns
    layout_checks: 4 misses in build/flow/final.odb

The pin is the input of the leaf driver ``clkbuf_leaf_298_core_clk_core_regs``
(buf_2), which the tree stage placed at (784, 612) um, 290 um south of its
driver ``clkbuf_6_16_0_core_clk_core_regs`` (buf_16, at (754, 903) um),
which drives five leaf drivers. Closure-10 had the same tree stage and
read 0.201 ns at worst, at another pin, with that net under the
double-width trunk rule. With the rule out since ``376e1ff`` the long
branch is slower, and the tree stage judges slew only on its own estimate
(0.163 ns at worst), so it did not see it. Trial t19 had not run the
layout check. The miss stands in the pending list under ``clock_slew``.
Sign-off's clocks item, which judges clock slew at the typical corner
against its own limit, passed. The fix, a repeater on the far branch or
the leaf driver placed nearer its driver, is not made yet.

The clock report read::

    core_clk  skew 0.386 ns, limit 0.50 ns, pass
              insertion 2.482 ns at u_core/u_index_tables/g_table[0].u_ram/rdata[1]$_DFF_P_/CLK, limit 2.50 ns, pass
    host_clk  skew 0.310 ns, limit 0.50 ns, pass
    det_clk   skew 0.066 ns, limit 0.50 ns, pass
    scan_clk  farthest 0.491 ns from the mean, 0 of 6646 registers over the limit, limit 1.50 ns, pass
    CLOCK BUDGETS PASS

Decap 21.8% of the free area, the farthest cell 161.0 um from a spare
cluster, current density 0.32 of the limit at worst (Metal1), and
utilization 55.22%.

Worst setup paths
-----------------

The three worst setup paths of each path group in sign-off's ``func``
report at the slow corner:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack
     - Path
     - What limits it
   * - ``core_clk``
     - +0.672, +0.678, +0.682 ns
     - host decoder ``cmd_index[2]`` to recon's event FIFO (``ev_fifo[69]``, ``ev_fifo[5]``) and ``state[0]``
     - 30 to 34 stages and 7.3 ns of data path. The decoder flop sits at
       (1,067, 1,512) um and the event FIFO at (1,717, 922) um, about 1.2
       mm apart, and 2.3 to 2.8 ns of the path is repair buffers on that
       distance (one of them a buf_2 driving 205 fF). The rest is a
       NOR/inverter chain of about 20 gates that compares the packet's
       index with recon's state. The launch flop sits behind the decoder's
       word gate and is clocked 2.245 ns after the pad, 0.15 ns after the
       capture flops.
   * - ``host_clk``
     - +3.031, +3.046, +3.152 ns
     - host output FIFO ``rd_data[1..3]`` to ``host_out_data``
     - the output pad into 10 pF (4.5 to 4.7 ns of the 6.4 to 6.5 ns),
       against the 12 ns clock-to-out budget.
   * - ``det_clk``
     - +3.702, +3.823, +3.873 ns
     - ``det_valid``, ``det_click[0]``, ``det_click[2]`` to their capture flops
     - the 4.5 ns input delay, then 2.3 to 2.5 ns of pad and wire from the
       west pads to the capture flops, of which about 1 ns is repair
       buffers.
   * - asynchronous
     - +4.066, +4.067, +4.105 ns
     - core reset synchronizer ``stage2`` to recovery at the gather unit's
       return registers (``ret_en[9..11]``)
     - the reset's fanout tree, 3.2 ns of its 3.8 ns in buffers.
   * - path delay
     - +5.111, +5.112, +5.463 ns
     - ``rst_det_n`` to its two synchronizers, and the host input FIFO's
       entry to its read register
     - the pad and 1.9 to 2.0 ns of buffers and hold cells, against the
       8.695 ns maximum delay.

Only the ``core_clk`` group is near its limit. Its worst paths all start
at one decoder flop, so the margin rests on the distance between the host
input logic and recon's event FIFO.

Figures of this build
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-9
     - closure-10
     - closure-11
   * - setup after global-route repair
     - +0.172 ns
     - +0.203 ns
     - +0.228 ns
   * - setup after detailed routing, before the ECO
     - +0.348 ns
     - -0.068 ns
     - +0.250 ns
   * - setup, final (sign-off)
     - +0.505 ns
     - +0.719 ns
     - +0.672 ns
   * - hold, final (sign-off, fast)
     - +0.011 ns
     - -0.0004 ns
     - +0.016 ns
   * - hold cells, final
     - 1,568 (25,605 um2)
     - 208 (3,397 um2)
     - 627 (10,239 um2)
   * - standard cells, final
     - 890,457 um2, 55.64%
     - 870,584 um2, 55.03%
     - 876,524 um2, 55.22%
   * - power at the workload (clock group)
     - 61.61 mW (11.17 mW)
     - 60.09 mW (9.94 mW)
     - 60.78 mW (10.56 mW)

The clock figure is the sum of the instances that sign-off's power check
puts in its clock group (the tree's buffers, gates, muxes and delay
cells). Sign-off's own ``clock_power_mw`` figure for closure-11 is 10.54
mW.

Trial t20: hold cells and the ECO margin
----------------------------------------

The ECO put 522 hold cells into closure-11 (105 at the route stage, 627
after it), against 112 in closure-10 at a 0.08 ns margin. To tell the
margin from the changed routes, trial t20 ran the ECO stage alone of
``b494d8b`` with the margin set back to 0.08 ns, on closure-11's routed
database (t19's, the same bytes), at eight threads. It left 236 hold cells
(3,854 um2), so about 390 of the 627 come from the larger margin and about
30 from the routes that differ from closure-10's. Its estimated fast hold
was +0.080 ns. The trial stopped after the ECO stage, so its routed and
extracted hold was not measured, and the flow keeps 0.12 ns, since 0.08
ns left closure-10's scan link 0.0004 ns short.
