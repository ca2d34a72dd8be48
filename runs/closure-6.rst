closure-6: two builds of commit a18ac41, stopped in the ECO stage
=================================================================

Commit ``a18ac41`` replaced ``optimize_mirroring`` with the flow's own
``mirror_cells`` (closure-5.rst). To judge whether the flow now repeats,
the commit was built twice at eight threads, each from an empty build in
a clone of its own: ``make signoff SIGNOFF_ARGS=--record
FLOW_THREADS=8`` in one (closure-6), and ``make gds FLOW_THREADS=8`` in the
other, whose path is one character longer. Each stage's database was
compared with ``cmp`` as it was written. Both runs were stopped in the ECO
stage once the comparison had decided.

Result
------

The new pass gives the same result as the command it replaces on this
design, and gives it in both builds::

    place.log  [INFO FLW-0142] 18539 of 49379 cells on a net's bounding box mirrored,
                 wire length estimate 2322315.1 to 2292355.1 um.
    cts.log    [INFO FLW-0142] 22227 of 54890 cells on a net's bounding box mirrored,
                 wire length estimate 2926439.7 to 2880505.2 um.

The synthesis, floorplan, global placement, scan and placement databases
of the two builds were byte for byte the same, and the same as those of
closure-4 and closure-5. The tree-stage databases were not. A listing of
every instance (master, place, orientation, status) and every net (its
pins) was the same in both once sorted, but six instances and six nets
had swapped places in the database::

    u_core/clksplit22947 and u_core/clksplit22948
    clksplit22981 and u_core/u_clock_reset/u_host_clk_mux/clksplit22982
    u_core/u_hash_buffer/sram_in22984 and u_core/u_hash_buffer/sram_out22985

The route stage's log was the same through global routing and its timing
repair (setup -1.006 ns at global route, +0.006 ns after the repair, in
both), and differed from track assignment on::

    closure-6      [INFO DRT-0186] Done with 34179 vertical wires in 8 frboxes and 29377 horizontal wires in 8 frboxes.
    second build   [INFO DRT-0186] Done with 34225 vertical wires in 8 frboxes and 29473 horizontal wires in 8 frboxes.

    closure-6      antenna violations after routing: 3 nets
    second build   antenna violations after routing: 1 nets

Diagnosis
---------

New objects take the database slots that deleted ones freed, last freed
first. The tree stage removes emptied clock repeaters up the chain, and
took the drivers of each round in the order of ``lsort -unique`` on their
object handles. A handle's text holds the object's address, so the order
of removal, and with it the slots that the later buffers took, followed
the heap of the run. The router takes nets and instances in slot order.

Fix
---

Commit ``01c2a6c`` takes the drivers in name order. No other ``lsort`` in
the flow sorts object handles. The two builds of that commit are closure-7.

What was not checked: the ECO stage of ``a18ac41`` did not finish in
either build, so this record has no timing of that commit after routing.
