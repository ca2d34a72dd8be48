eco1-1: development run of ECO 1 on release 1.6's database
=========================================================

``make eco1 FLOW_THREADS=5`` ran in a scratch worktree of commit
``5c0866f`` with the layout scripts of commit ``1b64272``, on a copy of
closure-13's build (release 1.6, ``build/flow/final.odb`` with the sha256
that the start stage checks). It is a development run: five threads
instead of the eight of a build of record, and its route stage was run
three times as the scripts changed (below). Two earlier trials of the
scripts, on a trial patch and on the first form of the RTL patch, are
summarized at the end.

Patch and placement
-------------------

The patched RTL synthesized by the frozen settings to 37,964 logic cells
(release 1.6: 37,911). The patch stage read::

    endpoints compared: 20637, differing in structure: 2897, changed before the moves: 875 (201 in simulation, 674 unproven), changed: 135, on new registers: 51
    registers changed: 131, new: 17, removed: 0
    cells added: 884 (17 flops, 815 gates copied, 52 inverters and ties)
    moved pins: 30 onto 19 nets of new logic, 755 endpoints behind them proved again, 740 of them no longer changed, 0 changed now
    nets taken from the database: 313 (130 by structure, 52 through an inverter), 504 pairs tried in 5 rounds, 271 not proved
    cells removed: 481 (480 gates and buffers, 1 diodes, 0 flops)
    nets touched: 1512

The placement stage read::

    repair buffers on new nets: 170
    filler removed: 4731, decap removed: 1098
    new cells placed: 1051, longest legalization move 372.4 um (u_core/u_host_if/u_decoder/eco1_960), 15 over 50 um
    decap 330517 um2, 22.5% of 1468617 um2 free core area
    estimated func slow setup: WNS -0.442 ns, TNS -0.44 ns
    estimated func fast hold: WNS 0.025 ns, TNS 0.00 ns
    slew violations: 809 pins, capacitance violations: 27 pins

The 17 new flops and the 131 changed registers are those that the
specification's ECO 1 section names, in recon, the sifter, ``host_if``,
its decoder, mask queue and event queue, and the hash. Release 1.6's own
cells did not move. The setup estimate at placement is on the kit's wire
model and is judged again after routing.

Route
-----

The first route (the scripts of the second trial) left every net of a new
cell without a wire and reported no router violation. The incremental
router takes only nets that it saw change in its own session, and nets
that the earlier stages made are not among them. The route stage now makes
each such net again inside the incremental session and fails when a
touched net has no wire. That route ran the detailed router to 0
violations in 31.7 minutes::

    [INFO DRT-0199]   Number of violations = 4768.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The antenna check then found 8 nets, and ``repair_antennas`` stopped with
a segmentation fault in ``RepairAntennas::setDiodeLoc`` (``dbInst::getBBox``).
The fault comes in the session whose nets were destroyed and made again,
which the base flow's ECO never does. The route stage now runs in two
sessions with ``route_detail.odb`` between them: the detailed route in the
first, the antenna rounds, the unrouted-net check, filler and the net
repair in the second.

Earlier trials
--------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Changed endpoints
     - Cells added
     - Cells removed
     - Result
   * - first
     - a trial patch (queue entry and marker gate only)
     - 759
     - 3,716 with repair buffers
     - 2,676
     - equiv and rtl passed, frozen passed with the generated exceptions; 3,716 new nets unrouted, found by the routing and LVS checks; setup +0.570 ns, hold +0.018 ns on the partial parasitics
   * - second
     - the first RTL patch, with a bus valid flop in ``host_if``
     - 1,159
     - 2,567 placed
     - 1,896
     - every bus reader counted as changed, because its valid came from a new flop; the route ran 85 minutes on four cores and was stopped with 36 Metal5 shorts of a rerouted long net
   * - eco1-1
     - the present patch, the bus valid delay inside the decoder
     - 135
     - 884 and 170 repair buffers
     - 481
     - see above

Second route and the rest of the run
------------------------------------

The route in two sessions ran the detailed router to 0 violations again
(36.7 minutes on five threads, with ``route_detail.odb`` written), and the
antenna repair of the second session crashed in the same place, in a fresh
session. So the crash does not come from the nets made again but from the
data: every one of the 8 nets lies in ``host_if``'s decoder, whose new
cells the legalization moved up to 372 um into a region that the decap
refill had closed again, and we take it that the repair finds no site for
a diode. That is not proved. To judge the rest of the layout, the second
session was run once more by hand with the antenna rounds set to none,
then ``flow/finish.tcl``, ``flow/shift.tcl`` and the GDS recipe by hand
(the stage hashes of route and final were therefore not written). The
committed scripts were not changed for this, and they still stop in the
antenna repair.

The finishing report read::

    func slow setup: WNS -1.122 ns, TNS -1.12 ns
    func fast hold: WNS 0.016 ns, TNS 0.00 ns
    func slow hold: WNS 0.084 ns, TNS 0.00 ns

Sign-off of the development build
---------------------------------

``signoff run signoff/saury_qkd_eco1.toml -j 4`` ran every check but
lock, coverage, mutants (run bench-4), DRC and LVS (a separate run on the
GDS), rebuilt, levels, faults and record. Items as they read when this
record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure, crossings, placement, grid, parasitics, corners, clocks, sdc, constrained, exceptions, power
     - pass
   * - bench (RTL)
     - pass, 17 of 17 items
   * - routing
     - open on the ``tool:`` row alone (5 of 6 items)
   * - equiv
     - FAIL: 24 of 6,663 registers' next states differ from the patched synthesis: the input FIFO's read side (``rd_data``, ``rd_ptr``, ``rd_gray``) and the decoder's ``discard``
   * - slack
     - FAIL: setup -1.122 ns at the slow corner, one endpoint, ``u_events/rd_ptr[0]`` to ``u_decoder/left[4]``; hold met
   * - electrical
     - FAIL: fanout, 4 pins over 8 in func (worst ``fanout25034/X`` 19, ``clkbuf_leaf_235_core_clk_core_regs/X`` 15)
   * - antenna
     - FAIL: 8 nets, from the skipped repair (worst ratio 245 against 200)
   * - macros, ir
     - pass
   * - gatesim
     - FAIL on the final netlist in 2 entries (``backpressure``: no host output word for 400 us; ``tag_wait,...``: block 2 fails verification), from every start state; every entry passes on the synthesized netlist, which matches the equivalence miss
   * - frozen
     - FAIL on one listed exception: ``ANTENNA_352``, which the patch removed and the final database holds again under the same name

The equivalence miss is a fault of the patch stage, found by the sign-off
check as intended. Each of the 24 registers is fed through the decoder's
``take``, which the patch changes through ``hold`` (now with
``own_pending``, ``basis_drop`` and ``config_drop``). The patch report
lists them as changed and reconnected to copied logic, so the copy itself
is wrong there. We suspect a net of the database that the copy reused
after proving it equal, while the step that moves readers onto new logic
changed that net's function afterwards; this was not checked. The setup miss is on the same logic: the event
queue's read pointer reaches the decoder's count through ``hold``, and the
copied gates sit where the legalization moved them. The fanout misses are
on repair buffers of the place stage and on a clock leaf that a new flop
joined. None of these was fixed in this run.

The RTL comparison and the goals were still running, and DRC and LVS had
started on the GDS, when this record was written.

The picture of the development build's GDS with fill and seal ring is
eco1-1/final.png, and the sign-off lines as far as they had come are in
eco1-1/report.txt.
