route-3: the command register and the data-path slew limit, to the final database
===================================================================================

A scratch build, from an empty folder, of commit ``0e60eca``'s RTL with the
index tables' command register (the ``tag_sent`` change was not yet in it)
and the flow changes of commit ``7ec1d4a``: data pins held to 0.6 ns in
every repair step, hold cells beside their sinks, array buffers joined by
their loads, and the wire repair before extraction. The tree stage was the
one of run eco-2. It ran to the final database at eight threads. Signoff
was not run on it, so its figures are the flow's own reports, which time
the extraction read back from SPEF as signoff does.

The first attempt stopped in the tree stage's fifth splitting pass::

    [INFO FLW-0221] Clock split pass 4: 2 buffers added or resized.
    [ERROR EST-0104] inconsistent parasitics state

A netlist edit refuses to start while some net's parasitics are stale.
For this judging run the splitting loop stopped there (not committed). The
committed tree stage now repeats such an edit after a fresh estimate.

The ECO stage then stopped twice in legalization::

    [INFO RSZ-0034] Found 431 slew violations.
    [INFO RSZ-0039] Resized 336 instances.
    [ERROR DPL-0017] cannot place instance u_core/u_toeplitz/u_array/window\[97\]$_SDFF_PP0_.

At 0.6 ns the extracted design had 431 slew misses, mostly on the array's
window and word flops, and the upsized cells found no room in the array
fence, whose gaps the decap fill had taken. The ECO now repairs stages over
1 ns only, and lets decap cells move. With both, 68 cells were resized and
13 buffers added, and the stage finished.

.. list-table::
   :header-rows: 1

   * - Figure (slow setup, fast hold)
     - eco-2
     - route-3
   * - placement, setup WNS (ideal clocks)
     - +0.106 ns
     - +0.312 ns
   * - tree stage, setup WNS
     - +0.243 ns
     - +0.110 ns
   * - global route, setup WNS before repair
     - -0.488 ns
     - -0.305 ns
   * - routed and extracted, before the ECO, setup WNS
     - -0.796 ns
     - +0.463 ns
   * - after the ECO, setup WNS
     - -0.457 ns
     - +0.935 ns
   * - after the ECO, hold WNS (func fast)
     - +0.016 ns
     - -0.028 ns
   * - router DRC, antenna nets
     - 0, 0
     - 0, 0
   * - cell area after routing, utilization
     - 926,170 um2, 56.7%
     - 934,773 um2, 57.0%
   * - array cells outside the slot (floorplan check)
     - 27
     - 0

The decoder's paths into the index tables are now flop to flop, and setup
is met with 0.46 ns in hand before the ECO. The worst setup path of the
final database is a reset recovery path (3.27 ns of slack). The placement
repair at 0.6 ns added about 8,600 um2 of cells (0.3 points of
utilization).

The one hold miss after the ECO is at index table 0's address pin
``A_ADDR[1]``: the ECO's last design repair, which runs after hold repair,
put a ``load_slew`` buffer in front of the SRAM input and made the path
0.028 ns too fast for the macro's 0.35 ns hold time. The committed ECO
repairs hold once more after that step. No spare net split in extraction
order in this build, so the wire repair found nothing to do.
