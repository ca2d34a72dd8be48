closure-13: make signoff of commit 4cb4c73 from an empty build
==============================================================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` ran in a fresh
clone of commit ``4cb4c73`` with an empty build, on cores 0 to 7. The
commit changes no file that the flow reads against closure-12's
``2db1ab6``: the testbench, the model, the proofs, the crossing query and
probe, the specification and the pending list changed (run bench-3). The
make run also runs the crossing query and the reset probe as own checks.

Same layout as closure-12
-------------------------

Every database and the final netlist are byte for byte those of closure-12
(MD5 of each file), and so is the final GDS once the date stamps of its
library and cell headers are cleared::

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

The synthesized Verilog differs only in the clone's path inside its source
attributes. A make run of ``fdbe4e0`` started earlier the same day also
matched through the routed database before it was stopped to free its
cores.

Sign-off
--------

The make run read::

    SIGNOFF OPEN saury_qkd (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Every open item is on the pending list. The routing check's top-layer
item is the ``tool:`` row, tried again on signoff 1.6d with the same 66
bond-pad nets. The bench entry ``tag_wait,det_reset_started_order`` fails
on two design faults of the frozen RTL (run bench-3), on the RTL and on
both netlists from all four start states. Coverage and the mutant draw
judge nothing while that entry fails, because each needs every run to
pass. The other 11 entries pass on the RTL and both netlists. Every layout
item passed as in closure-12: DRC on 863 rules with density, LVS, antennas,
setup +0.661 ns and hold +0.016 ns. The run recorded 21 figures in
``runs/signoff.csv``, which are exactly closure-12's, so the file is
unchanged. The full report is in closure-13/report.txt and the worst paths
in closure-13/paths.txt, the same paths as closure-12's.

Own checks
----------

Every own check passed but the reset probe. The crossing query read::

    reset-crossings: PASS, 219 crossings to 1031 registers, all in the table

and the probe::

    reset-bench: host_reset_crossings:pointer FAILED in 8 s: ERROR at 3148086.1 ns: block 8 had 236 key bytes out and was not abandoned
    reset-bench: host_reset_crossings:input:120 FAILED in 9 s: ERROR at 2841965.6 ns: unexpected DROPPED: type 0, block 0, reason 1
    reset-bench: all 39 cover points hit
    reset-bench: FAIL

Both failures are design faults of the frozen RTL and stand in the pending
list as the own row ``reset_bench``. The other nine probe runs passed. The
clock slew check read 0.179 ns at worst against 0.220 ns, the clock budgets
passed, decap is 21.8% of the free area, the farthest cell 161.0 um from a
spare cluster, current density 0.32 of the limit at worst (Metal1), and
utilization 55.22%. The views read back with 66 ports, 896 spare cells in
64 clusters, and 52,354 netlist cells and 883,453 fill cells placed in the
GDS. The make run ended with exit 2, from the failing own check.
