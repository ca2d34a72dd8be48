Runs
====

Each row is one run of the flow or the bench that decided something. Timing
is at the slow corner for setup and the fast corner for hold, extracted
from signoff-1 on. Area is the standard-cell area without fill and decap,
after placement up to place-3 and after routing from signoff-1 on.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - synthesis, 128 columns
     -
     -
     -
     -
     -
     - 37,269 cells
     - ``synth-1.rst``
   * - bench-1
     - RTL bench
     -
     -
     -
     -
     -
     -
     - ``bench-1.rst``
   * - place-1
     - detailed placement, 96 columns
     - -0.062
     - -0.3
     - -0.260 (no repair)
     - 0
     - not run
     - 748,953
     - ``place-1.rst``
   * - place-2
     - detailed placement, 56% core, array fenced
     - -0.594
     - -12.6
     - -0.211 (no repair)
     - 0
     - not run
     - 752,800
     - ``place-2.rst``
   * - place-3
     - detailed placement, gather fetch fixed
     - +0.076
     - 0.0
     - -0.194 (no repair)
     - not run
     - not run
     - 770,668
     - ``place-3.rst``
   * - route-1
     - GDS (trial, scratch build, place-2 RTL)
     - +1.575
     - 0.0
     - -0.139 (slow), -0.048 (fast)
     - 0
     - 0 router; decks not run
     - 
     - ``route-1.rst``
   * - signoff-1
     - GDS, signoff by groups
     - -0.865
     - -14.0
     - -0.041 (func fast), -0.277 (shift slow)
     - 0
     - router 0; DRC 31 (density only); LVS clean
     - 908,755
     - ``signoff-1.rst``
   * - route-2
     - GDS (scratch build, new RTL and core, old tree and route stages)
     - -2.682
     - -36.4
     - -0.073 (func fast), -0.186 (func slow)
     - 0
     - router 0; decks not run
     - 913,120
     - ``route-2.rst``
   * - signoff-2
     - make signoff, whole run from an empty build
     - -0.745
     - -0.75
     - +0.028 (met in both modes)
     - 0
     - router 0; DRC clean; LVS clean
     - 925,482
     - ``signoff-2.rst``
   * - eco-2
     - ECO again on signoff-2's routing; timing, layout, decks
     - -0.457
     - -0.46
     - +0.016 (met in both modes)
     - 0
     - router 0; DRC clean; LVS clean
     - 926,170
     - ``eco-2.rst``
   * - route-3
     - final database (scratch build, command register, data slew limit)
     - +0.935
     - 0.0
     - -0.028 (func fast)
     - 0
     - router 0; decks not run
     - 934,773
     - ``route-3.rst``
   * - closure-1
     - make signoff, whole run from an empty build of one commit
     - +0.096
     - 0.0
     - +0.027 (met in both modes)
     - 0
     - router 0; DRC clean; LVS clean
     - 935,508
     - ``closure-1.rst``
   * - model-3
     - Murphi model check, 12 cases
     -
     -
     -
     -
     -
     -
     - ``model-3.rst``
   * - bench-2
     - RTL bench, coverage and mutants after the host-reset fixes
     -
     -
     -
     -
     -
     -
     - ``bench-2.rst``
   * - model-5
     - Murphi model check, 20 cases, after the host-reset fixes
     -
     -
     -
     -
     -
     -
     - ``model-5.rst``
   * - closure-2
     - make signoff, whole run from an empty build of one commit
     - -0.878
     - -2.78
     - +0.030 (met in both modes)
     - 0
     - router 0; DRC clean; LVS clean
     - 949,621
     - ``closure-2.rst``
   * - closure-2 trial
     - ECO stage, scratch build, command register gathered between the table pairs
     - -1.392 (extracted before the ECO)
     - -25.4
     - +0.016
     - 0
     - router 0; decks not run
     -
     - ``closure-2.rst``
   * - closure-3 trials
     - tree stage, scratch build, command register copies gathered in the pair's channel, then every cell of a copy gathered
     - -3.701 (placement, whole copy gathered)
     - -269.7
     -
     - global route stopped after 30 min in overflow iterations (channel)
     -
     -
     - ``closure-3.rst``
   * - closure-3
     - make signoff of commit 483f80c (stages to routing from bc94d4b), release 1.0
     - -0.509
     - -0.53
     - +0.030 (met in both modes)
     - 0
     - router 0; DRC clean; LVS clean
     - 977,914
     - ``closure-3.rst``, ``release-1.0.rst``
   * - closure-4 trial 1
     - global route, scratch build, command register alone gathered
     - +0.125 (tree stage)
     - 0.0
     - +0.013 (tree stage)
     - global route stopped after 23 overflow passes
     -
     -
     - ``closure-4.rst``
   * - closure-4 trial 2
     - global route, scratch build, gated control flops packed before a second placement pass
     - -1.006 (global route, before repair)
     - -26.04
     - -0.072 (global route)
     - 0 (7 extra passes)
     -
     -
     - ``closure-4.rst``
   * - closure-4 trials 3 and 4
     - ECO stage on closure-3's routed design, neighbours freed (stopped in global route), then resizes undone
     - -1.019 (trial 4)
     - -7.02
     - +0.006
     - 0
     - router 0; decks not run
     -
     - ``closure-4.rst``
   * - closure-4
     - make signoff, stages to routing from 3519731, ECO onward from 7a05400; signoff again at c26991f, release 1.1
     - +0.370
     - 0.00
     - +0.031 (met in both modes)
     - 0
     - router 0; DRC clean; LVS clean
     - 967,144
     - ``closure-4.rst``, ``release-1.1.rst``
   * - closure-5
     - make signoff of commit c26991f from an empty build, release run beside it
     - +0.157
     - 0.00
     - +0.030 (met in both modes)
     - 0
     - router 0; DRC clean; LVS clean
     - 966,977
     - ``closure-5.rst``
   * - closure-6
     - two builds of commit a18ac41 compared stage by stage, stopped in the ECO
     - +0.006 (route stage, both builds)
     - 0.00
     - +0.040 (route stage)
     - 0
     - router 0 in both; 3 and 1 nets over the antenna ratio
     -
     - ``closure-6.rst``
   * - closure-7
     - make signoff of commit 01c2a6c from an empty build, built twice with the same databases; release 1.2
     - +0.132
     - 0.00
     - +0.033 (met in both modes)
     - 0
     - router 0; DRC clean; LVS clean
     - 966,703
     - ``closure-7.rst``, ``release-1.2.rst``
   * - area-1
     - account of closure-7's cell area by class; trial t1 (shared ties, clock leaf sizes) through global route, stopped in detailed routing
     - +0.009 (global route, repaired)
     - 0.00
     - +0.042 (global route)
     - 0
     -
     - 900,984 (55.96%, global route)
     - ``area-1.rst``
   * - area-2
     - trial t2 on t1's tree stage: shared SRAM pin ties, diodes on tie nets only, setup margin at global route; through the final stage
     - -1.046 (after the ECO; +0.039 before it)
     - -1.39
     - +0.035
     - 0
     - router 0; 0 antenna nets after the ECO
     - 887,419 (55.55%)
     - ``area-2.rst``
   * - area-3
     - trial t3 on t1's placement: clock trunk buffered every 300 um, stopped after the tree stage
     - -1.391 (tree stage, estimate)
     - -11.18
     - -0.670 (tree stage, estimate)
     -
     -
     -
     - ``area-3.rst``
   * - closure-8
     - make signoff of commit 5c0c0f5 from an empty build, its ECO and later stages from f4f8fb3; not a release
     - +0.373
     - 0.00
     - +0.005 (shift slow; met in both modes)
     - 0
     - router 0; DRC clean; LVS clean; 1 antenna net; port skew in shift 1.775 ns against 1.5
     - 888,443 (55.58%)
     - ``closure-8.rst``
   * - area-4
     - trial t5 on closure-8's placement: domain clock buffers keep their sizes, a diode at every SRAM clock pin; through the final stage, antenna, clocks and slack checks alone
     - +0.530
     - 0.00
     - -0.126 (shift slow)
     - 0
     - router 0; 0 antenna nets; port skew in shift 1.605 ns against 1.5
     - 891,224 (55.66%)
     - ``area-4.rst``
   * - area-5
     - trials t6 to t11 on closure-8's placement through the tree stage (host mux test input at the core clock root, then on its own buffer; gated-tree sizes kept; late gates moved to earlier nets; -balance_levels), and e6, e7 on t5's routed database through the ECO (repair rounds; scan input hold margin)
     - +0.532 (e7)
     - 0.00
     - +0.072 (e7, func fast; shift slow +0.223)
     -
     - e6 stopped in its second round on DPL-0017; e7 router 0, 0 antenna nets
     - tree stage with dropped changes in: 899,959 (t6), 890,676 (t9)
     - ``area-5.rst``
   * - closure-9
     - make signoff of commit 9affc8b from an empty build; release 1.3 (commit 3709a96)
     - +0.505
     - 0.00
     - +0.011 (fast, both modes)
     - 0
     - router 0; DRC clean; LVS clean; 0 antenna nets; port skew in shift 1.632 ns against 1.5
     - 890,457 (55.64%)
     - ``closure-9.rst``, ``release-1.3.rst``
   * - clock-1
     - trials t12 to t18 on closure-9's placement through the tree stage (clock distribution from the floorplan, latency balancing, clock budgets), and t12r on t12's tree through the final stage with the clock trunk rule
     - +0.092 (t18, tree stage, estimate); +0.652 (t12r, final)
     - 0.00
     - +0.035 (t18, tree stage, fast); +0.022 (t12r, fast)
     - 0 (t12r)
     - t12r router 0; 115 clock nets with pins outside their extracted network
     - 869,139 (t18, tree stage); 872,505 (t12r, 55.09%)
     - ``clock-1.rst``
   * - closure-10
     - make signoff of commit 5a516ab from an empty build, and a second build (closure-10b) identical through the routed database and stopped in its ECO; not a release
     - +0.719
     - 0.00
     - -0.0004 (fast, both modes, one scan link)
     - 0
     - router 0; 108 clock nets open with the clock trunk rule, 185 Metal4 and Metal5 spacing and area markers on them; port skew in shift met
     - 870,584 (55.03%)
     - ``closure-10.rst``
   * - t19 (closure-10.rst)
     - trial of commit 376e1ff on closure-10's tree stage through the final stage; sign-off's parasitics, corners, electrical, slack, clocks and routing items and the own clock report alone
     - +0.672
     - 0.00
     - +0.016 (fast, both modes)
     - 0
     - router 0; routing open on the tool row alone; DRC and LVS clean, 0 antenna nets; clock budgets met
     - 876,524 (55.22%)
     - ``closure-10.rst``
   * - closure-11
     - make signoff of commit b494d8b from an empty build (flow of 376e1ff), and a second build (closure-11b) identical through the final database and GDS, stopped in its sign-off; release 1.4 (commit 8974722 on this build)
     - +0.672
     - 0.00
     - +0.016 (fast, both modes)
     - 0
     - router 0; DRC clean; LVS clean; 0 antenna nets; routing open on the tool row alone; clock budgets met; own clock slew 0.276 ns at the slow corner against 0.220 at one leaf driver
     - 876,524 (55.22%)
     - ``closure-11.rst``, ``release-1.4.rst``
   * - t20 (closure-11.rst)
     - ECO stage alone of b494d8b with a 0.08 ns hold margin on closure-11's routed database
     - +0.837 (estimate)
     - 0.00
     - +0.080 (estimate, func fast)
     -
     - 236 hold cells, against 627 at 0.12 ns
     - 870,117 (55.02%)
     - ``closure-11.rst``
   * - t21 (clock-2.rst)
     - ECO and final stages alone on closure-11's routed database, a buf_8 repeater in front of each far load of a buf_16 clock net over 0.18 ns
     - +0.661 (ECO extraction)
     - 0.00
     - +0.016 (fast, ECO extraction)
     -
     - router 0; worst clock pin slew 0.179 ns; core insertion 2.559 ns against 2.5, budget missed
     - 876,451 (55.21%)
     - ``clock-2.rst``
   * - t22 (clock-2.rst)
     - as t21, with the far leaf drivers moved to the middle of their route and sized to buf_8 instead
     - +0.661 (ECO extraction)
     - 0.00
     - +0.016 (fast, ECO extraction)
     -
     - router 0; worst clock pin slew 0.179 ns; clock budgets met (core insertion 2.479 ns, skew 0.382 ns)
     - 876,558 (55.22%)
     - ``clock-2.rst``
   * - closure-12
     - make signoff of commit 2db1ab6 from an empty build, and a second build (closure-12b) identical through the final database and GDS, with its own sign-off; release 1.5 (commit b7d0615 on this build)
     - +0.661
     - 0.00
     - +0.016 (fast, both modes)
     - 0
     - router 0; DRC clean; LVS clean; 0 antenna nets; routing open on the tool row alone; clock budgets met; own clock slew 0.179 ns at worst, every own check passed
     - 876,558 (55.22%)
     - ``closure-12.rst``, ``release-1.5.rst``
   * - bench-3 and model-6
     - RTL bench, reset probe, crossing query, proofs and Murphi models of commits 8df516f to 4cb4c73
     -
     -
     -
     -
     -
     -
     - ``bench-3.rst``
   * - closure-13
     - make signoff of commit 4cb4c73 from an empty build, equal to closure-12 through the GDS; release 1.6 (commit a012890 on this build)
     - +0.661
     - 0.00
     - +0.016 (fast, both modes)
     - 0
     - router 0; DRC clean; LVS clean; 0 antenna nets; open on the routing tool row and on the bench entry of two design faults; reset probe 2 of 11 runs failed on design faults
     - 876,558 (55.22%)
     - ``closure-13.rst``, ``release-1.6.rst``
   * - bench-4 and model-7
     - ECO 1 on the RTL: bench, coverage and mutants of ``saury_qkd_eco1``, the reset probe, the Murphi models and the crossing query on the patched copies of commits 5c0866f to ca049df
     -
     -
     -
     -
     -
     -
     - ``bench-4.rst``
   * - eco1-1
     - ECO 1 layout stages on a copy of closure-13's database (development run, five threads): patch and placement of 884 cells; first route left the new nets unrouted, antenna repair crashed in one and in two sessions, finished by hand without it; sign-off fails on equiv (24 registers), setup, fanout, 8 antenna nets and one frozen exception
     - -1.122
     - -1.12
     - +0.016 (fast)
     -
     - router 0; 8 antenna nets unrepaired
     -
     - ``eco1-1.rst``
   * - columns-1
     - RTL bench, sustained run on ECO 1's patched copies at 96, 128 and 160 columns; reconciliation 111 cycles slower than the hash at 160, which is no longer offered
     -
     -
     -
     -
     -
     -
     - ``columns-1.rst``
   * - eco1-2
     - ECO 1's patched RTL (three more faults fixed) laid out by the release flow in release 1.6's die and pads, built twice (commit 7b5ec62, and from an empty build at commit 0315063) with the same figures; make signoff of saury_qkd_eco1
     - +0.712
     - 0.00
     - +0.076 (fast, both modes)
     - 0
     - router 0; DRC clean; LVS clean; 0 antenna nets; sign-off open on the routing tool row alone (29 of 30 items pass); own clock slew 0.215 ns at worst; own checks pass but the core_clk insertion budget (3.085 ns over 2.50)
     - 898,511 (55.88%)
     - ``eco1-2.rst``
