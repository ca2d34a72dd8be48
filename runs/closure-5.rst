closure-5: make signoff of commit c26991f from an empty build
==============================================================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` ran once in a fresh
clone of commit ``c26991f`` (release 1.1) with an empty build folder, from
synthesis to the views. Nothing was committed to the clone while it ran.
``signoff run signoff/saury_qkd.toml -j 6 --release --out
build/signoff/release`` ran beside its sign-off step on the same build. The
run was made to close the one gap of closure-4, whose stages came from
three commits.

Result
------

The make run gave a verdict on every check, and every own check passed::

    OPEN  routing      5 of 6 items passed, 638 s
            fail top_layer: 66 nets above Metal5: core_clk on TopMetal2 at 2429.000 1259.000 um, ...
    SIGNOFF OPEN saury_qkd (not signed off): 27 passed; open: routing;
      not applicable: lock, frozen, rebuilt, levels, faults, record
    === own checks passed, logs in build/own_checks

The release run failed on the routing check's ``tool:`` row, as an open
item does there, and on the record check::

    FAIL  record       21 of 23 items passed, 0 s
            fail excepted_endpoints: 7870, recorded as 7874 (within 0.02)
            fail setup_slack_ns: 0.15663, recorded as 0.36969 (within 0.174)
    SIGNOFF FAIL saury_qkd (not signed off): 27 passed; failed: routing, record;
      not applicable: lock, frozen, rebuilt, levels, faults

The recorded figures are closure-4's. closure-5 had the same inputs to
every stage, yet its setup slack is 0.213 ns lower, more than the 2% of
the period that the record allows.

Diagnosis
---------

The synthesis, floorplan, global placement and placement databases of
closure-5 are byte for byte those of closure-4. The tree stage's log is
the same line for line up to the last legalization, and then::

    closure-4   [INFO DPL-0020] Mirrored 22228 instances
                [INFO DPL-0022] HPWL after           2880503.8 u
    closure-5   [INFO DPL-0020] Mirrored 22227 instances
                [INFO DPL-0022] HPWL after           2880505.2 u

One cell was mirrored in one run and not in the other. The route stage
reported the same timing at global route and after its repair, but left
one net over the antenna ratio where closure-4 left two, and the ECO then
took a different course (53 cells added and 143 resized, against 62 and
150). The placement stage runs the same command, and there the two runs
happened to agree.

``optimize_mirroring`` keeps its net boxes in an unordered map keyed by
the nets' addresses, sorts them by length and takes the candidate cells
in that order. The sort is not stable and most nets share their length
with others, so the order of equal nets, and the cells that are mirrored
first, follow the heap addresses of the run. The earlier claim that the
flow repeats exactly at eight threads (closure-4.rst) rested on the
placement database and the tree stage's reports, which do not show this.

Fix
---

Commit ``a18ac41`` replaces both calls of ``optimize_mirroring`` with a
pass of the flow's own, ``mirror_cells``. It does the same work (cells
with a pin on the edge of a net's bounding box, in order of falling net
length, mirrored when the sum of their nets' lengths does not grow) with
ties broken by net name. On closure-5's placement database two runs of
the pass gave the same orientation for every instance. Whether the whole
flow now repeats is judged by building ``a18ac41`` twice (closure-6).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-4 (stages from three commits)
     - closure-5 (``c26991f``, empty build)
   * - setup, func slow
     - +0.370 ns
     - +0.157 ns
   * - hold, every mode and corner
     - +0.031 ns
     - +0.030 ns
   * - port skew, shift
     - 1.363 ns
     - 1.348 ns
   * - slew, capacitance, fanout
     - met
     - met
   * - antennas after the ECO, DRC (full deck), LVS
     - none, clean, clean
     - none, clean, clean
   * - cell area, utilization (own check)
     - 967,144 um2, 58.0%
     - 966,977 um2, 58.0% (57.96%)
   * - clock slew, own check at slow
     - 0.166 ns
     - 0.166 ns
   * - decap share, spares
     - 22.6%, 157.5 um
     - 22.7%, 157.5 um
   * - wire length
     - 3.507 m
     - 3.505 m
   * - power at the sustained run's window, IR drop
     - 65.2 mW, 0.31% (3.66 mV)
     - 65.2 mW, 0.30% (3.66 mV)
   * - current density, worst of the limit
     - 0.37 (Metal1)
     - 0.37 (Metal1)
   * - coverage, mutants
     - 98.8% lines, 97.6% branches, 27 of 30 and 20 of 20
     - the same

closure-5 meets the closing condition of one ``make signoff`` of one commit
from an empty build, in which only the ``tool:`` row stays open. Its
release run does not reproduce the recorded figures, which is what
``a18ac41`` addresses.

Files
-----

``closure-5/paths.txt`` holds the worst setup and hold path of each mode
and corner from sign-off's timing reports, ``closure-5/report.txt`` the
sign-off, own-check and view lines of the make run and
``closure-5/release.txt`` those of the release run. No picture was taken,
since the layout differs from closure-4's only in the ECO's cells.
