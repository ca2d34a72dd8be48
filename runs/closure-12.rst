closure-12: make signoff of commit 2db1ab6 from an empty build
==============================================================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` ran in a fresh
clone of commit ``2db1ab6`` with an empty build, on cores 0 to 7. The
commit adds to closure-11's flow the ECO step of trial t22 (clock-2.rst):
a far leaf driver of a buf_16 clock net over 0.18 ns on the extraction
moves to the middle of its route round the macros and takes a buf_8. A
second build of the same commit (closure-12b) ran beside it from empty in
its own clone and build, on cores 8 to 14, through its sign-off and own
checks. Nothing was committed to either clone while they ran.

Second build
------------

Every database of closure-12b was byte for byte the same as closure-12's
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
    eco.odb          3c5291ab7cae 3c5291ab7cae same
    final.odb        3c5291ab7cae 3c5291ab7cae same
    final.def        ce0416dc8162 ce0416dc8162 same
    final.v          441096d8aebb 441096d8aebb same
    final.gds        47814cda37b9 47814cda37b9 same (529 date records cleared)

The synthesized Verilog differs only in the clone's path inside its
source attributes, and the tree and ECO reports only in their run time
lines. Through the routed database both builds also equal closure-11,
and their ECO database equals trial t22's. Closure-12b's sign-off read
``SIGNOFF OPEN saury_qkd (not signed off): 28 passed; open: routing``
and its own checks passed. Its record check compared against closure-11's
figures and passed.

Sign-off
--------

The make run read::

    SIGNOFF OPEN saury_qkd (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The one open item is the routing check's top-layer item, the ``tool:``
row, which read the same 66 bond-pad nets again on signoff 1.6d. Every
other item passed, DRC on 863 rules with density and LVS on 173,598
instances. The full report is in closure-12/report.txt and the worst path
of each mode, corner and check in closure-12/paths.txt.

Every own check passed. The clock slew check, closure-11's miss, read::

    PASS clock slew func slow: 0.179 ns at worst over 11652 clock pins (u_core/u_hash_buffer/u_sram/A_CLK), limit 0.220 ns
    PASS clock slew func typ: 0.139 ns at worst over 11652 clock pins (u_core/u_hash_buffer/u_sram/A_CLK), limit 0.220 ns
    PASS clock slew func fast: 0.112 ns at worst over 11652 clock pins (u_core/u_hash_buffer/u_sram/A_CLK), limit 0.220 ns
    PASS clock slew shift slow: 0.179 ns at worst over 11644 clock pins (u_core/u_hash_buffer/u_sram/A_CLK), limit 0.220 ns

and the ECO's log shows the two moves of trial t22::

    [INFO FLW-0411] Clock buffer clkbuf_leaf_298_core_clk_core_regs moved to (1190.0, 769.1) um, the middle of its route from clkbuf_6_16_0_core_clk_core_regs.
    [INFO FLW-0411] Clock buffer clkbuf_leaf_295_core_clk_core_regs moved to (1150.0, 909.1) um, the middle of its route from clkbuf_6_24_0_core_clk_core_regs.

The pending row ``clock_slew`` is taken out in ``b7d0615``, which also
holds the figures that this run recorded. The clock report read::

    core_clk  skew 0.382 ns, limit 0.50 ns, pass
              insertion 2.479 ns at u_core/u_recon/u_syndrome_ram/addr_q[5]$_DFF_P_/CLK, limit 2.50 ns, pass
    host_clk  skew 0.310 ns, limit 0.50 ns, pass
    det_clk   skew 0.066 ns, limit 0.50 ns, pass
    scan_clk  farthest 0.491 ns from the mean, 0 of 6646 registers over the limit, limit 1.50 ns, pass
    CLOCK BUDGETS PASS

Decap 21.8% of the free area, the farthest cell 161.0 um from a spare
cluster, current density 0.32 of the limit at worst (Metal1), and
utilization 55.22%. The views read back with 66 ports, 896 spare cells in
64 clusters, and 52,354 netlist cells and 883,453 fill cells placed in
the GDS.

Worst setup paths
-----------------

The three worst setup paths of each path group in sign-off's ``func``
report at the slow corner are those of closure-11 (closure-11.rst), on the
same routes, with slightly less slack on the first:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack
     - Path
     - What limits it
   * - ``core_clk``
     - +0.661, +0.666, +0.670 ns
     - host decoder ``cmd_index[2]`` to recon's ``ev_fifo[69]``, ``state[0]`` and ``ev_fifo[5]``
     - about 1.2 mm between the decoder and recon's event FIFO, 2.3 to 2.8
       ns of it in repair buffers, and a comparison chain of about 20
       gates.
   * - ``host_clk``
     - +3.029, +3.044, +3.150 ns
     - host output FIFO ``rd_data[1..3]`` to ``host_out_data``
     - the output pad into 10 pF, against 12 ns clock-to-out.
   * - ``det_clk``
     - +3.702, +3.850, +3.893 ns
     - ``det_valid``, ``det_click[0]``, ``det_click[2]`` to their capture flops
     - the 4.5 ns input delay, then pad, wire and repair buffers from the
       west pads.
   * - asynchronous
     - +4.053, +4.054, +4.092 ns
     - core reset synchronizer to recovery at the gather unit's ``ret_en[9..11]``
     - the reset's fanout tree of buf_1 and buf_4.
   * - path delay
     - +5.112, +5.113, +5.463 ns
     - ``rst_det_n`` to its synchronizers, and the host input FIFO's entry to its read register
     - the pad, buffers and hold cells, against 8.695 ns.

The moved leaf drivers clock index-table control flops, and none of them
is on these paths.

Figures of this build
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-11
     - closure-12
   * - setup after global-route repair
     - +0.228 ns
     - +0.228 ns
   * - setup after detailed routing, before the ECO
     - +0.250 ns
     - +0.250 ns
   * - setup, final (sign-off)
     - +0.672 ns
     - +0.661 ns
   * - hold, final (sign-off, fast)
     - +0.016 ns
     - +0.016 ns
   * - hold cells, final
     - 627 (10,239 um2)
     - 627 (10,239 um2)
   * - worst clock pin slew, slow, own check
     - 0.276 ns (missed)
     - 0.179 ns
   * - core_clk insertion and skew, own check
     - 2.482 and 0.386 ns
     - 2.479 and 0.382 ns
   * - standard cells, final
     - 876,524 um2, 55.22%
     - 876,558 um2, 55.22%
   * - power at the workload (clock group)
     - 60.78 mW (10.56 mW)
     - 60.79 mW (10.56 mW)
   * - static IR drop
     - 0.287% (3.44 mV)
     - 0.287% (3.44 mV)

The clock figure is the sum of the instances that sign-off's power check
puts in its clock group. Sign-off's own ``clock_power_mw`` figure is 10.54
mW in both runs. The two moved leaf drivers grew from buf_2 to buf_8,
which is the 29 um2 more of clock buffers and 34 um2 in all.

What was not checked: the ECO step that puts a repeater in front of a far
load that is not a clock buffer did not run in this build or in trial
t22, since both far loads were leaf drivers.
