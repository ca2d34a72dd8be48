clock-2: far clock leaves at the ECO
====================================

Closure-11 missed the project's clock slew check at one pin, the input of
the leaf driver ``clkbuf_leaf_298_core_clk_core_regs`` (0.276 ns at the
slow corner against 0.220 ns). Trials t21 and t22 ran the ECO and final
stages alone on closure-11's routed database, in a clone with the changed
ECO script, at eight threads. Their clock figures come from the own clock
report and a timing session on the ECO database, with parasitics from the
ECO's own extraction (the kit's nominal rules with capacitance times
1.12, as sign-off extracts). Neither trial ran sign-off.

Cause
-----

The net ``clknet_6_16_0_core_clk_core_regs`` runs from its buf_16 at
(754, 903) um to five leaf drivers. Four lie within 65 um of it. The
fifth, ``clkbuf_leaf_298``, lies at (784, 612) um, south of index table 1,
which spans x = 360 to 1,145 um and y = 670 to 862 um and blocks Metal4
over its body. The final route reaches it round the table's east end::

    NEW Metal5 ( 819840 909300 ) ( 1245120 * )
    NEW Metal4 ( 1245600 658560 ) ( * 871200 )
    NEW Metal5 ( 785760 658560 ) ( 1245600 * )
    NEW Metal4 ( 785760 614460 ) ( * 658560 )

That is about 1,340 um of wire against 320 um between the pins. The
extraction gave the net 0.281 pF and 1,133 ohm at the slow corner. The
tree stage's global route estimate had 0.155 pF on the same route and
left the leaf's input under 0.16 ns, below its 0.18 ns threshold. The
kit's wire model gives Metal5 0.086 fF/um, about half of what the
extraction gives there, so every long Metal5 route is faster on the
estimate than in sign-off.

The ECO already sized up each clock buffer with a load over 0.18 ns on
the extraction, but a buf_16 has no larger size, so it left this one.
A second branch was close: ``clkbuf_leaf_295``, also south of table 1,
hung on a buf_16 north of key bank 1 and read 0.197 ns in closure-11.
Each leaf drives two or three index-table control flops.

Trial t21: a repeater
---------------------

The ECO put a buf_8 at the middle of the path round the macros in front
of each far load of a buf_16 over 0.18 ns. It placed two, for the two
leaves above. The worst clock pin read 0.179 ns after the ECO (the hash
buffer's A_CLK), with setup +0.661 ns and hold +0.016 ns. But the repeater
added a stage to two branches that were already among the latest:

.. list-table::
   :header-rows: 1

   * - Sinks (slow corner)
     - closure-11
     - t21
   * - behind ``clkbuf_leaf_298``
     - 2.457 ns
     - 2.496 ns
   * - behind ``clkbuf_leaf_295``
     - 2.357 ns
     - 2.559 ns
   * - core_clk insertion (budget 2.5 ns)
     - 2.482 ns
     - 2.559 ns, FAIL
   * - core_clk skew (budget 0.5 ns)
     - 0.386 ns
     - 0.462 ns

The repeater on leaf 295's branch took 0.18 ns itself. It was placed at
the straight halfway point, which lay clear of the macros, so the wire
behind it still ran round table 1. The clock report failed::

    insertion 2.559 ns at u_core/u_index_tables/g_table[0].u_ram/addr_q[2]$_DFFE_PN0P_/CLK, limit 2.50 ns, FAIL

Trial t22: the leaf driver moved
--------------------------------

The ECO moves a far load that is a clock buffer to the middle of the
path round the macros between the buf_16 and the buffer's own sinks, and
sizes it to a buf_8. The wire is halved and no stage is added. Loads of
any other kind would still get the repeater, which did not occur here.
The ECO's legalization now also treats a cell that moved as changed, so
that it is legalized and the decap beside it is taken out::

    [INFO FLW-0411] Clock buffer clkbuf_leaf_298_core_clk_core_regs moved to (1190.0, 769.1) um, the middle of its route from clkbuf_6_16_0_core_clk_core_regs.
    [INFO FLW-0411] Clock buffer clkbuf_leaf_295_core_clk_core_regs moved to (1150.0, 909.1) um, the middle of its route from clkbuf_6_24_0_core_clk_core_regs.
    clock pin slew after: 0.179 ns at worst (u_core/u_hash_buffer/u_sram/A_CLK), clock buffers moved: 2, clock repeaters added: 0, clock buffers sized up: 6

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - closure-11
     - t22
   * - input slew, ``clkbuf_leaf_298``
     - 0.276 ns
     - 0.111 ns
   * - input slew, ``clkbuf_leaf_295``
     - 0.197 ns
     - 0.143 ns
   * - sinks behind ``clkbuf_leaf_298`` and ``clkbuf_leaf_295``
     - 2.457 and 2.357 ns
     - 2.348 and 2.337 ns
   * - worst clock pin slew, both modes
     - 0.276 ns
     - 0.179 ns
   * - core_clk insertion and skew
     - 2.482 and 0.386 ns
     - 2.479 and 0.382 ns
   * - scan_clk, farthest register from the mean
     - 0.491 ns
     - 0.491 ns
   * - setup, ECO's extraction
     - +0.672 ns
     - +0.661 ns
   * - hold, fast
     - +0.016 ns
     - +0.016 ns
   * - standard cells
     - 876,524 um2, 55.22%
     - 876,558 um2, 55.22%

The clock budgets pass on t22. Its figures rest on the ECO's extraction
of the ECO database, not on sign-off's, and on one routed database. The
change was taken into the flow and built from empty in run closure-12.

The tree stage still judges its nets on the kit's wire model, so it
cannot see such a branch, and the ECO is the first stage that does. A
tree stage that routed round the macros with the extracted capacitance
per micron would catch it earlier. That was not tried here, since every
stage after it would change.
