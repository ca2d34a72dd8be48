closure-8: make signoff of commit 5c0c0f5, with the ECO of f4f8fb3, from an empty build
=======================================================================================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` ran once in a fresh
clone with an empty build folder. It started from commit ``5c0c0f5``, which
holds the area fixes of trials t1 and t2 (area-1.rst, area-2.rst) and the
ECO's setup repair by sizing alone. During the route stage the clone was
moved to ``f4f8fb3``, which changes only ``flow/eco.tcl`` (hold repair in
the ECO to a margin of 0.08 ns, after trial t2's ECO left -0.009 ns in
shift mode). Every stage up to the route stage has the same inputs in both
commits, and the ECO stage and every later one ran from ``f4f8fb3``, so
the build is the one that an empty build of ``f4f8fb3`` makes, but it is
not one make run of one commit. A second build of ``f4f8fb3`` from empty,
``make gds FLOW_THREADS=8`` in another clone, was stopped in its ECO stage
once closure-8's sign-off had failed. Its synthesis, floorplan, placement,
scan, tree-stage and routed databases are byte for byte the same as
closure-8's, and so are the placement and tree-stage databases of trial t1
in a third folder. The global-route snapshot (``route_global.odb``) of the
second build differs from byte 29,110,848 on and is 4 bytes shorter, while
the routed database written after it in the same session is the same. The
cause was not read.

While sign-off ran, a ``make picture FLOW_THREADS=4`` in closure-8's clone
took the other thread count for a change of settings and ran synthesis,
floorplan, placement and scan again into the same build. It was stopped
in the tree stage. The databases it wrote are byte for byte the same as
the second build's. The synthesized netlist that sign-off reads was
written again too, and differs from the second build's only in the clone's
path in its source attributes. The stage hashes were written again for
eight threads, and the tree stage's log of closure-8 was overwritten. Its figures below
come from the tree-stage report, which was not.

Area
----

The utilization target is met::

    area final: standard cells 888443 um2 in 53170 cells, utilization 55.58% (macros 941184 um2, core 3292047 um2)

.. list-table:: Cell area by class, release 1.2 (closure-7) against closure-8 (cells / um2)
   :header-rows: 1

   * - Class
     - closure-7
     - closure-8
   * - logic gates of synthesis
     - 31,106 / 299,561
     - 31,114 / 299,637
   * - scan flops
     - 6,646 / 422,859
     - 6,646 / 422,793
   * - clock gates
     - 207 / 6,385
     - 207 / 6,385
   * - placement repair buffers
     - 7,275 / 60,677
     - 7,336 / 61,388
   * - clock-tree buffers
     - 2,061 / 69,435
     - 2,076 / 33,236
   * - ties
     - 6,748 / 48,974
     - 1,465 / 10,632
   * - SRAM pin buffers
     - 809 / 7,200
     - 808 / 7,185
   * - hold cells
     - 1,333 / 21,767
     - 1,652 / 26,976
   * - spares
     - 896 / 14,864
     - 896 / 14,864
   * - antenna diodes
     - 2,673 / 14,550
     - 946 / 5,149
   * - setup repair cells
     - 38 / 432
     - 24 / 196
   * - total
     - 59,792 / 966,703
     - 53,170 / 888,443
   * - utilization
     - 57.95%
     - 55.58%

Every class is within the specification's area budget but the hold cells
(26,976 against 26,000) and the diodes (5,149 against 5,000), and the total
is 2,000 um2 under the budget's. The stage reports read 52.81% after placement,
55.40% after the tree stage, 55.42% after global route, 55.49% after
detailed routing and 55.58% after the ECO.

Timing before and in the ECO
----------------------------

::

    global route func slow setup: WNS -0.305 ns, TNS -8.16 ns
    repaired func slow setup: WNS 0.202 ns, TNS 0.00 ns
    before func slow setup: WNS 0.083 ns, TNS 0.00 ns
    before shift slow hold: WNS -0.024 ns, TNS -0.04 ns
    after func slow setup: WNS 0.373 ns, TNS 0.00 ns
    after func fast hold: WNS 0.074 ns, TNS 0.00 ns
    after shift slow hold: WNS 0.005 ns, TNS 0.00 ns
    longest legalization move: 48.9 um (u_core/u_index_tables/g_table\[2\].u_ram/rdata\[21\]$_DFF_P_), 0 cells over 50 um
    antenna violations after the ECO: 1 nets, 0 of them rerouted (14 before 4 repair rounds)

Setup is met after global route with 0.20 ns in hand and after detailed
routing with 0.083 ns, and the ECO takes it to +0.373 ns. No new cell
moved over 50 um.

Sign-off
--------

::

    FAIL  antenna      0 of 1 items passed, 194 s
            fail nets: 1 nets break an antenna rule: u_core/u_hash_buffer/clksplit22989 on Metal3 at u_core/u_hash_buffer/u_sram/A_CLK (ratio 261.71, at most 200.00)
    FAIL  clocks       12 of 13 items passed, 383 s
            fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.7749 ns (at most 1.5), u_core/u_host_if/u_out_fifo/u_wr_gray_sync/sync_out[3]$_DFF_PN0_/CLK at 4.653, mean 2.878; 6 of 6646 port registers over
    OPEN  routing      5 of 6 items passed, 750 s
    PASS  drc          3 of 3 items passed, 2879 s
    SIGNOFF FAIL saury_qkd (not signed off): 25 passed; failed: antenna, clocks; open: routing;
      not applicable: lock, frozen, rebuilt, levels, faults, record

Slack, electrical, power, IR, DRC, LVS, equivalence, the RTL comparison,
crossings, the bench, gate-level runs, coverage and mutants pass
(closure-8/report.txt, worst paths in closure-8/paths.txt).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - closure-7 (release 1.2)
     - closure-8
   * - setup, func slow
     - +0.132 ns
     - +0.373 ns
   * - hold, worst
     - +0.033 ns
     - +0.005 ns (shift slow); +0.074 ns in func
   * - port skew, worst
     - 1.365 ns
     - 1.775 ns (limit 1.5)
   * - clock skew, clock latency (sign-off's figures)
     - 2.312 ns, 2.862 ns
     - 2.529 ns, 2.878 ns
   * - power at the workload, typical
     - 65.22 mW (clock 14.70 mW)
     - 61.25 mW (clock 10.78 mW)
   * - static IR drop
     - 3.66 mV (0.305%)
     - 3.70 mV (0.308%)
   * - wire length
     - 3.504 m
     - 3.453 m
   * - cell area
     - 966,703 um2
     - 888,443 um2
   * - DRC, LVS, router
     - clean
     - clean
   * - antenna nets
     - 0
     - 1

Two sign-off items fail that passed in release 1.2:

* ``clocks``, port skew in shift mode at the slow corner: 1.775 ns against
  1.5 ns, at the host output FIFO's write-pointer synchronizer
  (``sync_out[3]``, 4.653 ns against a mean of 2.878 ns). In shift mode the
  host domain's flops take the core clock through their clock mux, behind
  a leaf of the core tree, and then the host tree. The leaf resizing made
  the buffers on that way and in the host tree smaller and slower. Closure-7
  read 1.365 ns.
* ``antenna``: one net, the hash buffer's ``A_CLK`` clock net, at a Metal3
  ratio of 261.71 against 200. SRAM clock pins never had a diode of their
  own, since the route stage's SRAM pin diodes were for signal nets. The
  net's route changed with the new placement, and four rounds of antenna
  repair in the ECO did not fix it, as the repair's diode could not be
  placed at the pin, which faces the array's fence.

Both stand in signoff/pending with their figures. Trial t5 (area-4.rst)
keeps the sizes of the clock buffers on the way to and behind the domain
clock muxes, and gives every SRAM clock pin a diode in the route stage.

Own checks
----------

Every own check passes but one of the floorplan check::

    figure utilization: cells 888443 um2 and macros 941184 um2 over a core of 1814.4 x 1814.4 um, 55.58%
    PASS clock slew func slow: 0.204 ns at worst over 11248 clock pins (clkbuf_2_2_1_core_clk_core/A), limit 0.220 ns
    PASS Metal1: 0.30 of the limit at worst, 0.0788 mA through 0.26 um on VDD at (2163.07, 1036.39), limit 1 mA per um
    PASS spares: 64 clusters, farthest cell 161.0 um away (wire20503), 0 cells beyond 200 um
    PASS decap: 330506 um2 of decap in 1462421 um2 free (core 3292047 - macros 941184 - cells 888443), 22.6%, at least 20%
    cells 888443 um2, macros 941184 um2, core 3292047 um2, utilization 55.58%
    MISS array cell u_core/u_toeplitz/u_array/clksplit22878 lies outside the slot between hash buffer and seed RAM, and none of its nets leaves the slot

The utilization check passes at 55.58%. The floorplan check's miss is a
clock split buffer of the tree stage, named into the
array's hierarchy by ``insert_buffer`` because the net it split had been
named there, that drives five flops of the hash control outside the
array's fence. It stands in the array's slot rule as an array cell, and it
is already there after the tree stage (trial t5 has it too). Its name, not
its place, is wrong, and the fix was not made in this job. The clock tree
report reads::

    clock core_clk slow: 6348 sinks, insertion 1.759 to 4.614 ns, skew 2.855 ns, levels 13 to 25
    clock host_clk slow: 240 sinks, insertion 1.529 to 3.197 ns, skew 1.668 ns, levels 8 to 20
    clock scan_clk slow: 6865 sinks, insertion 1.759 to 4.893 ns, skew 3.134 ns, levels 13 to 31

against 1.716 to 4.031 ns (core_clk) and 1.312 to 2.639 ns (host_clk) in
closure-7. The smaller leaves lengthened the insertion by up to 0.6 ns,
the skew grew, and the hold cells with it.

The views were written and read back. ``make`` exited 2, on sign-off and
on the own checks. Since closure-8 fails two sign-off items that release
1.2 passes, it is not made a release, and its recorded figures
(``--record``) are not committed: ``runs/signoff.csv`` keeps release 1.2's.
