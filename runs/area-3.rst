area-3: clock trunk buffered every 300 um, stopped after the tree stage
=======================================================================

The register tree of closure-7 runs fourteen buf_8 stages from its root to
a leaf, two or three in a row between branch points, because the tree
builder buffers the trunk every 100 um (area-1.rst). A buf_8 drives 300 um
of wire and the next buffer at about 0.1 ns of slew, so trial t3 set
``-distance_between_buffers 300`` and kept everything else of t2. It
started from t1's placement database.

The tree builder then placed fewer trunk buffers, but the flow's splitting
passes, which halve every clock net whose slew exceeds 0.14 ns on the
placement estimate, added them back as chains on some branches only::

    [INFO FLW-0221] Clock split pass 1: 109 buffers added or resized.
    [INFO FLW-0221] Clock split pass 2: 35 buffers added or resized.
    [INFO FLW-0229] 1627 of 1781 clock buffers within 3 levels of the sinks resized, 68006 um2 to 27535 um2.

The clock of a host decoder flop passed twelve split buffers inside the
tree of the gates and SRAMs (``core_clk_core``), between the tree
builder's own buffers, and the tree stage ended with::

    func slow setup: WNS -1.391 ns, TNS -11.18 ns
    func fast hold: WNS -0.670 ns, TNS -6.19 ns
    func slow hold: WNS -0.811 ns, TNS -4.12 ns

.. list-table:: Tree stage, slow corner, placement estimate
   :header-rows: 1

   * - Figure
     - t1 (100 um)
     - t3 (300 um)
   * - core_clk insertion
     - 1.880 to 4.674 ns
     - 1.487 to 4.789 ns
   * - core_clk skew
     - 2.794 ns
     - 3.302 ns
   * - core_clk buffer levels
     - 13 to 25
     - 8 to 24
   * - setup, hold (fast)
     - +0.030 ns, -0.002 ns
     - -1.391 ns, -0.670 ns

The shortest paths lost five levels, the longest only one, and the skew
grew by 0.5 ns. Hold repair in the tree stage left -0.771 ns at a scan
input. The run was stopped there. A shallower trunk needs the splitting
passes to balance the branches they touch, which this job did not take
on, so the trunk stays buffered every 100 um. The tree's depth and its
2.3 ns of skew stay as listed weaknesses.
