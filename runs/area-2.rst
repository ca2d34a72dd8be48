area-2: SRAM pin ties and diodes, setup margin at global route, and the ECO's buffer chain
==========================================================================================

Trial t2 took trial t1's tree-stage database (area-1.rst) through the
route, ECO and final stages with three more changes in the route stage:

* Neighbouring tied SRAM pins of one macro share a tie, at most eight
  pins within 25 um of the pin edge, with the tie at the middle pin. Each
  tie had stood at its own pin since run signoff-1, because ties far from
  the pins had broken the antenna rule there.
* A diode goes only on these tie nets, at the middle pin, since run route-1
  had found a checker ratio of 0 on a tied BIST pin. The other SRAM pins
  hang on a stub from a buffer at the pin, and the kit's SRAM LEF gives
  their gate and diffusion areas, so the router's antenna repair judges
  them like any other pin.
* Setup repair on global routes aims at a margin of 0.10 ns.

::

    [INFO FLW-0304] Tied SRAM inputs: 483 ties at their pins, 1085 ties removed.
    [INFO FLW-0301] 483 diodes at tied SRAM pins.

Route stage
-----------

::

    global route func slow setup: WNS -0.305 ns, TNS -8.16 ns
    global route func fast hold: WNS -0.163 ns, TNS -0.44 ns
    repaired func slow setup: WNS 0.109 ns, TNS 0.00 ns
    repaired func fast hold: WNS 0.042 ns, TNS 0.00 ns
    decap 337371 um2 in 30019 cells, 23.0% of 1466841 um2 free core area
    antenna violations after routing: 2 nets
    router DRC violations: 0

Closure-7's global route had read -1.006 ns before its repair and
+0.006 ns after it. The antenna repair after detailed routing found 113
pins to fix where closure-7 found 78, and left two nets on long signal
routes (a scan input and a clock split net), not on SRAM pins. The ECO's
own antenna repair cleared them. The antenna repairs of the route and ECO
stages added 445 diodes in all, against 297 in closure-7.

.. list-table:: Cell area, t2 against closure-7 (um2)
   :header-rows: 1

   * - Stage
     - closure-7
     - t2
   * - global route
     - 964,248 (57.88%)
     - 883,119 (55.42%)
   * - route
     - 965,827 (57.93%)
     - 885,400 (55.48%)
   * - ECO and final
     - 966,703 (57.95%)
     - 887,419 (55.55%)
   * - of which ties
     - 48,974
     - 10,632
   * - of which diodes
     - 14,550
     - 5,051
   * - of which clock-tree buffers
     - 69,435
     - 33,223
   * - of which hold cells
     - 21,767
     - 25,082

The ECO's buffer chain
----------------------

After detailed routing, with sign-off's extraction, setup was +0.039 ns.
The ECO stage ended at -1.046 ns::

    before func slow setup: WNS 0.039 ns, TNS 0.00 ns
    estimated func slow setup: WNS 0.632 ns, TNS 0.00 ns
    after func slow setup: WNS -1.046 ns, TNS -1.39 ns

The ECO's setup repair aims at 1 ns on the worst path. On estimated wires
it buffered one net across recon, from the host decoder's
``cmd_index[0]`` to ``fold_addr``, into a chain of 31 buf_1
(``rebuffer25466`` to ``rebuffer25496``), 121 buffers in all. Routed and
extracted, the chain took about 4.7 ns. The ECO now repairs setup by sizing
and pin swaps only, and the route stage's setup margin went up to
0.20 ns, since 0.10 ns had left only +0.039 ns after detailed routing.

No new cell moved over 50 um in t2's ECO (longest move 48.9 um, a capture
flop of index table 2), so the placing again of new cells at their loads
was not exercised by this run.
