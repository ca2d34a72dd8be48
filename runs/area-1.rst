area-1: where release 1.2's cell area comes from, and trial t1
===============================================================

Release 1.2 (run closure-7) routed 966,703 um2 of standard cells, 57.95% of
the 1,814.4 um core with the 941,184 um2 of macros. The specification asks
for 56%, which leaves at most 902,362 um2 for the cells. The floorplan
check had allowed two points of room above 56% and passed the figure. It
now holds 56.0% with no room above it, and on closure-7's final database
it reads::

    cells 966703 um2, macros 941184 um2, core 3292047 um2, utilization 57.95%
    planned utilization 56.2%, database routed
    MISS utilization is 57.95%, over 56.0%
    check_floorplan: 1 misses in .../c7_build/flow/final.odb

Before any change, the cell area of closure-7 was taken apart by class
with ``scripts/cell_area.tcl`` on each stage's database of the release
build, and the clock trees with ``scripts/clock_tree_report.tcl`` on its
final database and sign-off parasitics.

Account by class
----------------

A class follows from the name that the adding stage gives a cell, or from
its master where the name is kept from synthesis. Areas are in um2.

.. list-table:: closure-7, by stage
   :header-rows: 1

   * - Class
     - Placement
     - Tree stage
     - Global route
     - Final
     - Added by
   * - logic gates of synthesis
     - 31,058 / 298,768
     - 31,091 / 299,262
     - 31,097 / 299,443
     - 31,106 / 299,561
     - synthesis (37,912 logic cells, 629,452 um2 with the flops); repair resized about 800 um2
   * - scan flops
     - 6,646 / 422,773
     - 6,646 / 422,781
     - 6,646 / 422,782
     - 6,646 / 422,859
     - synthesis as plain flops; scan replacement at the floorplan adds 96,468 um2 over plain flops
   * - clock gates
     - 207 / 6,385
     - 207 / 6,385
     - 207 / 6,385
     - 207 / 6,385
     - RTL wrappers
   * - ties
     - 6,748 / 48,974
     - 6,748 / 48,974
     - 6,748 / 48,974
     - 6,748 / 48,974
     - floorplan clean-up, one tie per tied pin; 1,568 of them at SRAM pins
   * - placement repair buffers (fanout, slew, wire)
     - 5,985 / 50,685
     - 7,268 / 60,423
     - 7,265 / 60,445
     - 7,275 / 60,677
     - placement (fanout limit of eight, slew); the tree stage's repair of the scan enable and chain nets
   * - clock-tree buffers
     - 0
     - 2,061 / 69,370
     - 2,061 / 69,370
     - 2,061 / 69,435
     - tree stage: tree builder, splitting, resizing
   * - SRAM pin buffers
     - 0
     - 808 / 7,185
     - 808 / 7,185
     - 809 / 7,200
     - tree stage, one at each SRAM signal pin
   * - hold cells
     - 0
     - 1,260 / 20,575
     - 1,325 / 21,637
     - 1,333 / 21,767
     - tree stage (both modes), global route, ECO
   * - spares
     - 0
     - 896 / 14,864
     - 896 / 14,864
     - 896 / 14,864
     - tree stage, 64 clusters on an 8 x 8 grid
   * - antenna diodes
     - 0
     - 0
     - 2,376 / 12,933
     - 2,673 / 14,550
     - route stage: a diode at every SRAM input and beside every gate an SRAM output drives; 290 from antenna repair; 7 in the ECO
   * - setup repair (new cells)
     - 0
     - 4 / 45
     - 24 / 230
     - 38 / 432
     - global route and ECO; most setup repair resizes cells in place
   * - total
     - 50,644 / 827,586
     - 56,989 / 949,864
     - 59,453 / 964,248
     - 59,792 / 966,703
     -
   * - utilization
     - 53.73%
     - 57.44%
     - 57.88%
     - 57.95%
     -

The ECO stage added 49 cells (651 um2) and resized 341. The tree stage
added 122,278 um2 and is the largest single step. Three classes stand out
against what the function needs:

* Ties, 48,974 um2. The floorplan's ``repair_tie_fanout`` gives every tied
  pin a tie of its own. Most tie a flop's reset pin high, since the kit has
  no flop without one. The kit's fanout limit of eight allows one tie for
  eight pins.
* Clock-tree buffers, 69,435 um2: 955 buf_16, 1,122 buf_8, 11 buf_4, 6 buf_2
  and 3 buf_1 were added by the tree stage. The tree builder gives the
  root's buf_16 to every level of the small gated trees (a FIFO entry's
  gated clock gets a buf_16 root and two to four buf_16 below it), and the
  splitting passes
  put a buf_8 or buf_16 at every leaf. By levels above the sinks, on the
  tree-stage database: 46,848 um2 drive sinks alone, 13,628 um2 one level
  up, 3,347 two levels up, and about 5,500 um2 the trunk above that.
* The SRAM pins, 1,568 ties and 2,376 diodes, 24,300 um2 together. The
  diodes were added because the SRAM abstracts were taken to carry no
  antenna values. The kit's LEF does carry them: every SRAM input has an
  ``ANTENNAGATEAREA`` and every data output an ``ANTENNADIFFAREA``. Every
  SRAM signal pin that is not tied hangs on a short stub from its own
  buffer. Run route-1 had found a checker ratio of 0 on a tied BIST pin.

Clock trees
-----------

On closure-7's final database with sign-off's slow parasitics::

    clock core_clk slow: 6348 sinks, insertion 1.716 to 4.031 ns, skew 2.315 ns, levels 13 to 25
    clock det_clk slow: 277 sinks, insertion 0.911 to 1.688 ns, skew 0.777 ns, levels 5 to 8
    clock host_clk slow: 240 sinks, insertion 1.312 to 2.639 ns, skew 1.328 ns, levels 8 to 17

and at the fast corner 0.721 to 1.679 ns (core_clk), 0.380 to 0.708 ns
(det_clk), 0.544 to 1.098 ns (host_clk). The core clock has 184 trees:
the register tree ``core_clk_core_regs``, the tree of the gates and SRAMs
``core_clk_core``, and 182 gated trees. Release 1.2's worst setup path
(runs/closure-7/paths.txt) shows where the levels come from. After the
pad and three split buffers, the register tree runs fourteen buf_8
stages from its root to the leaf, two or three in a row between branch
points because the tree builder buffers the trunk every 100 um, each
driving 30 to 60 fF in 0.13 to 0.19 ns. The launch flop's clock arrives
at 2.67 ns and the capture flop's, on the other tree, at 2.16 ns.

Placement repair chains
-----------------------

The fanout limit of eight makes repair build a chain on a net of many
loads: a buffer drives seven loads and the next buffer. The worst setup
path of closure-7 starts on such a chain of seven buffers
(``place19914`` to ``place19904``, 1.76 ns). The area report counts every
repair buffer that drives both loads of its own and another repair
buffer. In closure-7 there are 1,738 of them at placement (14,446 um2) and
2,212 after routing (18,097 um2). A balanced tree under the same limit
needs about as many buffers, so the chains cost time rather than area,
and they were left as they are in this job.

Which additions still earn their area was judged only where a trial ran.
The command register copies of the index tables, the data-path slew limit
of 0.6 ns and the hold cells at the SRAM inputs were kept and not
re-tested. Of the 1,333 hold cells, chains ending at a scan input take
478, at an SRAM input buffer 388, and at a flop's D input 250 (each
hold cell counted at the end of its chain).

Trial t1
--------

The first fixes went into one trial, built from closure-7's floorplan
database in a build folder of its own.

* Placement. After the first, wirelength-only global placement, the pins
  that each tie type serves in each group are split into parts of eight
  within 60 um, and each part keeps one tie at its centre. Ties at SRAM and
  pad pins are left alone. In a first attempt the sharing ran after the
  timing-driven pass and the resizer stopped on the removed ties' pins::

      [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.

  It now runs before that pass. The second attempt stopped in detailed
  placement::

      [ERROR DPL-0017] cannot place instance u_core/u_index_tables/g_table\[1\].u_ram/rdata\[29\]$_DFF_P_.

  The capture strip held the flop with room to spare. The legalizer moves
  the SRAM ties that the placer leaves inside the array's fence up to
  480 um, and with its default reach of 240 um across it gave up. With a
  reach of 1,000 by 400 um it places every cell. The largest move is
  345 um, and the flop stays at its pin.
* Tree stage. Clock buffers up to three levels above the sinks are sized
  to the smallest buffer that holds the slew at their loads and input
  within 0.10 ns on the placement estimate. The global-route passes then
  size a driver up one step before they split it. Resizing the trunk too
  was tried first on closure-7's tree-stage database: it took the largest
  insertion delay on a global route from 4.13 to 6.68 ns, so the trunk
  keeps its sizes.

::

    [INFO FLW-0137] 5161 tie cells shared out as 963, at most eight pins within 60.0 um each.
    [INFO FLW-0229] 1677 of 1899 clock buffers within 3 levels of the sinks resized, 66238 um2 to 28290 um2.
    [INFO FLW-0225] Clock split pass 1 on global routes: 25 nets over 0.18 ns, 25 buffers added or resized.

.. list-table:: t1 against closure-7
   :header-rows: 1

   * - Figure
     - closure-7
     - t1
   * - cells after placement
     - 827,586 um2, 53.73%
     - 797,385 um2, 52.81%
   * - ties
     - 6,748 / 48,974
     - 2,550 / 18,507
   * - cells after the tree stage
     - 949,864 um2, 57.44%
     - 882,493 um2, 55.40%
   * - clock-tree buffers
     - 2,061 / 69,370
     - 2,076 / 33,160
   * - setup and hold after the tree stage (estimate)
     - -0.101 ns, +0.010 ns
     - +0.030 ns, -0.002 ns
   * - clock pin slew after the tree stage (estimate)
     - 0.208 ns
     - 0.212 ns
   * - core_clk insertion at the tree stage, slow (estimate)
     - 1.794 to 4.220 ns, skew 2.426 ns
     - 1.880 to 4.674 ns, skew 2.794 ns
   * - cells after global route
     - 964,248 um2, 57.88%
     - 900,984 um2, 55.96%
   * - hold cells after global route
     - 1,325 / 21,637
     - 1,512 / 24,690

At global route t1 stood at 55.96%, with the route stage's diodes, the
antenna repair and the ECO still to come (1,600 and 900 um2 in
closure-7), so it would have ended just over 56%. The smaller leaves also
lengthened the core clock's insertion by 0.45 ns, and 187 more hold cells
came with the larger skew. t1 was stopped in detailed routing, and the
SRAM pin ties and diodes went into trial t2 (area-2.rst).
