include = "signoff/saury_qkd_eco1.limits.toml"
design = "eco/eco1/design.json"
patience = 4

[files]
synth = "build/eco1/flow/results/1_synth.v"
odb = "build/eco1/flow/final.odb"
gds = "build/eco1/flow/final.gds"

# FROZEN LAYOUT
# The patched RTL is laid out afresh by the base flow, so only the pads,
# their order and the outline of release 1.6's database stay.

[frozen]
start = "build/flow/final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "ECO 1 is a new layout of the patched RTL inside release 1.6's die, pad ring and pinout"

# CORNERS
# The pad ring's own Liberty joins each corner of the kit.

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan shift ports, from the interface note's port timing: inputs valid 10 ns
# after the scan clock edge with 2 ns hold, outputs within 25 ns into 10 pF.

[[timing.port]]
name = ["host_in_valid", "host_in_data"]
modes = ["shift"]
input_ns = [2.0, 10.0]

# The other inputs are held by the tester and share the scan inputs' budget.

[[timing.port]]
name = ["det_valid", "det_click", "det_basis", "det_bit", "host_out_ready", "key_ready"]
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = ["host_out_data"]
modes = ["shift"]
output_ns = [0.0, 25.0]
load_ff = 10000.0

# SCAN
# Chains are stitched after placement through the existing host pads, and a
# gate at each host_out_data pad passes the chain end in test mode. Both are
# compared in functional use, with test_mode low.

[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "layout"
reason = "scan chains, their input gates and output multiplexers are added after placement and act only with test_mode high"

# OUTPUT PADS
# The board's 10 pF lies above the output pads' own Liberty limits (0.7 to
# 2.6 pF, 1.2 ns), though their delay tables reach it, so the pads' outside
# pins are held to the tables' range instead.

[[timing.macro_pin]]
name = ["u_pad_host_in_ready/pad", "u_pad_host_out_valid/pad", "u_pad_host_out_data_*/pad", "u_pad_key_valid/pad", "u_pad_key_data_*/pad"]
reason = "the board load of 10 pF is beyond the output pad's Liberty limit but inside its delay tables"

# CROSSINGS
# Shift mode first: the reset synchronizers are bypassed there, so the pins
# reach the flops directly while the tester holds them still.

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_det_n", "rst_host_n"]
reason = "in shift the reset pins bypass their synchronizers and are held by the tester around every shift edge"

# Every clock-domain FIFO passes its pointers in Gray code through two-flop
# synchronizers.

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_det_if.u_fifo.taken_gray", "u_core.u_det_if.u_fifo.taken_ptr[4]", "u_core.u_det_if.u_fifo.wr_gray", "u_core.u_det_if.u_fifo.wr_ptr[4]", "u_core.u_host_if.u_in_fifo.taken_gray", "u_core.u_host_if.u_in_fifo.taken_ptr[3]", "u_core.u_host_if.u_in_fifo.wr_gray", "u_core.u_host_if.u_in_fifo.wr_ptr[3]", "u_core.u_host_if.u_out_fifo.taken_gray", "u_core.u_host_if.u_out_fifo.taken_ptr[3]", "u_core.u_host_if.u_out_fifo.wr_gray", "u_core.u_host_if.u_out_fifo.wr_ptr[3]", "u_core.u_key_if.u_fifo.taken_gray", "u_core.u_key_if.u_fifo.taken_ptr[5]", "u_core.u_key_if.u_fifo.wr_gray", "u_core.u_key_if.u_fifo.wr_ptr[5]"]
reason = "Gray-coded FIFO pointers; the top bit of the binary pointer equals the Gray code's and synthesis merged the two"

# The sifter's started flag is a level from a flop of its own, held for
# the whole segment, and enters the detector domain through a two-flop
# synchronizer.

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sifter.sift_started"]
reason = "a level that changes only at the start and end of a sifting segment, synchronized in det_if"

# FIFO words are read only after the write pointer that covers them has
# passed the synchronizer.

[[crossing]]
scheme = "qualified"
from = ["u_core.u_det_if.u_fifo.g_entry[*].value", "u_core.u_host_if.u_in_fifo.g_entry[*].value", "u_core.u_host_if.u_out_fifo.g_entry[*].value", "u_core.u_key_if.u_fifo.g_entry[*].value"]
reason = "FIFO words, held from their write until the synchronized write pointer lets the read side load them"

# Resets are asserted asynchronously and released through synchronizers in
# each domain that they clear.

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_det_n", "rst_host_n"]
reason = "reset pins, released through a two-flop synchronizer in every domain they clear"

# POWER
# Full load is the sustained run's window in which sifting, reconciliation and
# the hash are all busy.

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
