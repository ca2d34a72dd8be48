Saury-QKD
=========

Saury-QKD is the post-processing chip of a QKD receiver terminal, built in
IHP SG13G2 at 115 MHz. It sifts the detector's four slots a cycle against
the peer's bases, reconciles each 4,096-bit block with the peer in two
Winnow passes (parities and Hamming syndromes, exchanged through the host),
checks the result with a 32-bit verification tag, and compresses it with a
Toeplitz hash into a final key of up to 2,048 bits that leaves only on the
key port. The chip has eleven SRAMs and 84 pads and is signed off as one flat
level, `saury_qkd`. It is not signed off yet.

![placed design](runs/closure-1/place.png)

The placed design of run closure-1: macros outlined in white, the array's
slot between hash buffer and seed RAM dashed, fences and capture strips in
magenta, cells coloured by unit. The filled GDS is in runs/closure-1/final.png.

| Target | Measured (run closure-1) |
|---|---|
| setup at 8.695 ns, slow corner, extracted | met, +0.096 ns |
| hold at slow and fast corners, both modes | met, +0.027 ns at worst |
| hash cycles per block at 128 columns, at most 2,200 | 2,164.5 (2,886 at 96 columns) |
| hash output bits, at least 2,048 | 2,048 |
| reconciliation no slower than the hash | 1,846 against 2,886 cycles |
| about 31,000 cells | 36,732 logic cells at 96 columns (118%) |
| utilization 56% of a square core | 57.0% after routing, core 1,814.4 um, die 2,534 um |
| static IR drop at most 1.6% at the workload's power | 0.32% at 66.0 mW |
| current density within the LEF's DC limits at 1.25 times | worst 0.44 of the limit (Metal1), own check |
| DRC and LVS clean without waiver | both clean |
| no antenna violation | none |
| decap at least a fifth of the free area, filler in every other site | 23.0%, no empty site, own check |
| no cell over 200 um from a spare cluster | 160.6 um at most, own check |
| clock-pin slew, 150 ps at typical; 0.22 ns at slow (own check) | met; 0.191 ns |
| port skew at port registers | func met; shift 1.575 ns against 1.5 ns |
| slew and capacitance | 46 SRAM read-data outputs and 2 hold buffers over |
| bench, coverage, mutants | 16 of 17 runs pass; coverage and mutants not measured |

All figures come from run closure-1, one `make signoff` of commit ee7c67d
from an empty build (runs/closure-1.rst, and runs/signoff.csv from its
`--record`). Later commits change only the records, the documents and the
pending list. runs/index.rst holds the table of runs.

Status
------

The RTL was frozen at commit 926165d with the outline of run route-2: die
2,534 x 2,534 um (6,421,156 um2), core 1,814.4 x 1,814.4 um (3,292,047 um2).
Two changes followed, each with a reason from a report or a failing run: a
register stage on the command bus at the index tables' entry (setup miss
of run eco-2), and the acceptance of the peer's TAG only after the chip's
own (a fault found by the model check). Both are in the specification, the
interface note and the review table.

The design is not signed off.

Closed:

* Specification, interface note, review table, integration notes and the
  checklist record (doc/).
* Bit-exact reference model (model/) and its cases (tests/cases/), and
  Murphi models of the reconciliation exchange and pipeline (`make model`,
  written after RTL freeze).
* Full RTL of every unit at full size (rtl/), with the testbench (tb/).
* Constraints for `func` and `shift`, and the flow from synthesis through
  scan, clock trees, routing and a post-route ECO stage to a GDS with seal
  ring and fill. Setup and hold in both modes at every corner, clock slew,
  antennas, DRC, LVS, equivalence, the RTL comparison, crossings, power, IR
  drop, current density, decap, filler, spares, utilization, the array
  slot, signal layers, scan flush through all 16 chains and the four-state
  check pass.
* Hand-off views (`make views`): GDS, LEF, Liberty and SPEF for the slow
  and fast corners, netlists, SDC by mode and the pad pinout, each read back.

Open (signoff/pending lists each with its figure and cause):

* 46 read-data outputs of the index tables over their 64 fF (worst 413.4
  fF, 9 of them over 1 ns of slew) and 2 hold buffers over 300 fF. The tree
  stage stopped buffering SRAM outputs that feed a capture flop in the
  strip at the pin edge, and the ECO's buffers then landed far away.
* Port skew in shift, 1.575 ns against 1.5 ns on two registers.
* A host reset loses outcome events queued for the host (found by the
  model check). Bench run `exchange_tag_after_send` fails, which also
  leaves coverage and mutants unmeasured, and `make model` lists it with a
  second fault (a block reconciled after a host reset when abandon events
  back up) that no bench run has reached yet.
* The routing check's top-layer item is a `tool:` row: it counts the 66
  signal bond pads, which the kit's pads draw on TopMetal2, as signal metal
  above Metal5. The project's `signal_layers` check stands in and passes.

Use
---

The machine must have the `signoff` command (the project's sign-off), the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, Yosys, OpenROAD, KLayout and Python 3 with numpy.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, lock, design, bench, coverage and mutants, the flow through global placement with its checks, and the early sign-off |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make gds` | clock trees, routing, the ECO stage, final database and netlist, GDS with seal ring and fill |
| `make views` | the hand-off views in build/flow/views |
| `make signoff` | everything through GDS, then `signoff run`, the project's own checks and the views (`SIGNOFF_ARGS=--record` keeps the figures) |
| `make columns` | the sustained run at 96, 128 and 160 columns against the hash bound |
| `make cases` | regenerate tests/cases from the reference model |
| `make model` | the Murphi models of the reconciliation exchange, outside CI (needs Debian's `rumur`) |

Only a `SIGNOFF PASS` from `signoff run signoff/saury_qkd.toml` is signed
off.
