Saury-QKD tapeout checklist
===========================

Each tapeout checklist item and exit criterion of the requirements, with its
present figure, the check that judged it, and the run with its commit. Run
``signoff-2`` is the build of commit ``0d8e11c``. Run ``eco-2`` is the ECO
stage of commit ``d22dcb1`` on signoff-2's routed database, with the
sign-off groups timing, layout and decks. Both hold the RTL of commit
``926165d``. Own checks marked eco-2 ran on
eco-2's database with the scripts of the commit that holds this record.

Run ``closure-1`` (one ``make signoff`` of commit ``ee7c67d`` from an
empty build) has since met setup and clock slew and replaced most figures
in the README and its run record (runs/closure-1.rst), with the misses
listed in signoff/pending. The rows below keep the runs that measured them
until the release run renews the record.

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
     - eco-2, ``d22dcb1``
     - met
   * - Fill, with the seal ring, meets the deck's density rules
     - DRC clean on 863 rules with density
     - signoff ``drc``
     - eco-2, ``d22dcb1``
     - met
   * - Decap at least a fifth of the free area
     - 23.0% (328,131 of 1,424,694 um2)
     - ``layout_checks.tcl``, decap
     - eco-2, ``d22dcb1``
     - met
   * - Decap and filler in every empty site
     - 615 rows, no empty site
     - ``layout_checks.tcl``, empty_sites
     - closure-1, ``ee7c67d``
     - met
   * - No cell over 200 um from a spare cluster
     - 64 clusters, 152.1 um at most
     - ``layout_checks.tcl``, spares
     - eco-2, ``d22dcb1``
     - met
   * - Spare clusters tied off and in the LVS netlist
     - 896 cells in 64 clusters, every input on a tie cell
     - ``make views``, netlist read-back
     - eco-2, ``d22dcb1``
     - met
   * - Setup closed in both modes at both corners
     - -0.457 ns at func slow (1 of 13,310 endpoints), shift slow +13.80 ns
     - signoff ``slack``
     - eco-2, ``d22dcb1``
     - miss
   * - Hold closed in both modes at both corners
     - +0.016 ns at worst (fast)
     - signoff ``slack``
     - eco-2, ``d22dcb1``
     - met
   * - Hash cycles per block, at most 2,200 at 128 columns
     - 2,164.5 (2,886 at 96 columns), 2,048 output bits
     - signoff ``goals``, ``bench``
     - signoff-2, ``0d8e11c``
     - met
   * - Static IR drop at most 2% per rail at 1.25 times full load
     - 0.30% at full load (limit 1.6%), 0.38% scaled to 1.25 times
     - signoff ``ir``
     - eco-2, ``d22dcb1``
     - met
   * - Current density within the LEF's DC limits at 1.25 times
     - 0.38 of the limit at worst (Metal1)
     - ``current_density.py``
     - eco-2, ``d22dcb1``
     - met
   * - DRC clean without waiver
     - clean
     - signoff ``drc``
     - eco-2, ``d22dcb1``
     - met
   * - LVS clean without waiver
     - clean, 26 of 26 items, 177,899 instances
     - signoff ``lvs``
     - eco-2, ``d22dcb1``
     - met
   * - Final GDS with seal ring and fill
     - read back, seal ring on the outline, 57,165 cells placed
     - ``make views``, ``views_check.py``
     - eco-2, ``d22dcb1``
     - met
   * - Pad pinout
     - 84 pads match the integration notes
     - ``pinout_check.py``
     - eco-2, ``d22dcb1``
     - met
   * - Constraints, IR and current density results
     - both modes' SDC read back, results in the integration notes
     - ``make views``
     - eco-2, ``d22dcb1``
     - met
   * - Every criterion on one build
     - timing, layout and decks on eco-2, the other groups on signoff-2
     - 
     - 
     - open

Notes:

* The antenna and DRC checks failed in both runs only on pending rows with
  nothing left under them, which were then removed. The DRC check does not
  count 978 markers where a bond pad meets its I/O cell, inside the kit's
  black boxes. The antenna check does not reach the inputs of the output
  pads and bond pads, whose LEF gives no gate area.
* No check of the project or of sign-off looks for an empty site. Sign-off's
  placement check judges legality only.
* The drop at 1.25 times is the full-load drop scaled by 1.25 and was not
  analysed. The static analysis is linear in the load.
* The function and logic groups, the bench, the goals and the own checks
  scan flush and four-state ran on signoff-2's build only. The ECO stage
  changed the netlist by buffers and sizes alone.

Other sign-off misses open on eco-2, each with a row in ``signoff/pending``:
clock-pin slew (246 ps at typical, limit 150 ps), port skew (0.778 ns on
``host_clk``, limit 0.6 ns, and 1.787 ns on ``scan_clk``, limit 1.5 ns),
four capacitance pins (314.6 fF, limit 300 fF), one spare tie net with
partial parasitics, and the TopMetal2 item of the routing check. The own
checks miss clock slew (0.299 ns at slow, limit 0.22 ns, run eco-2) and the
array slot (27 buffers, run signoff-2).
