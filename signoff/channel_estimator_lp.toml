# Channel estimator chip, release 1.2, flat with its pad ring
include = "signoff/channel_estimator_lp.limits.toml"
name = "channel_estimator_lp"
design = "design.json"

# The routing folder; -D route=FOLDER judges another build of the later stages
[vars]
route = "build/route"

[files]
synth = "build/flow/channel_estimator/1_synth.v"
odb = "$route/6_final.odb"
gds = "$route/6_final.gds"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Kit corners with the pad library beside the cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Output pads facing the board
[[timing.macro_pin]]
name = ["u_pad_out_i_*/pad", "u_pad_out_q_*/pad", "u_pad_out_branch_*/pad", "u_pad_out_start/pad", "u_pad_out_valid/pad",
        "u_pad_ring_out/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "The board load of 15 pF lies above the pad's own 2.6 pF limit, and inside its delay tables, which reach 30 pF."

# FIFO pointers
# A Gray pointer's top bit equals the binary pointer's, and synthesis keeps it under either name.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture_fifo.wr_*_q", "u_core.u_capture_fifo.rd_*_q", "u_core.u_output_fifo.rd_*_q"]
modes = ["func", "bist"]
reason = "Gray-coded pointers, each read through a two-flop sync_cell in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_output_fifo.wr_*_q"]
modes = ["func", "bist"]
stages = 3
reason = "Gray-coded write pointer, read through a sync_cell and a third flop, so that a core reset reaches the output port no later than any word written after it"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture_fifo.storage_q", "u_core.u_output_fifo.storage_q"]
modes = ["func", "bist"]
reason = "FIFO words are read only at entries that the synchronized write pointer has passed"

# Ring hand-over and status mirror
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.handover_req_q", "u_core.u_ring.handover_ack_q",
        "u_core.u_ring.mirror_req_q", "u_core.u_ring.mirror_ack_q"]
modes = ["func", "bist"]
reason = "request and acknowledge levels of the four-phase handshakes, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.handover_kind_q", "u_core.u_ring.handover_data_q", "u_core.u_ring.mirror_bundle_q"]
modes = ["func", "bist"]
reason = "held bundles, stable from the request until its acknowledge returns, taken under the synchronized request"

# Core reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.core_reset_req_q", "u_core.core_reset_ack_q"]
modes = ["func", "bist"]
reason = "the core reset request, held until the board side acknowledges it, and the acknowledge, each a level through a two-flop sync_cell"

# Mode pads
[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
modes = ["func", "bist"]
reason = "asynchronous tester pin, synchronized into core_clk inside memory_bist"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "tester strap, fixed for the whole of a test and held by case analysis in every mode"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "brd_rst_n", "u_core.u_run_reset_sync.stage2_q"]
modes = ["func", "bist"]
reason = "asserted at once and released through a reset_sync in each clock that it resets; the board reset stays in brd_clk, where a second synchronizer asserts it on edges"

[[crossing]]
scheme = "reset"
from = ["u_core.core_running_q", "u_core.board_running_q"]
modes = ["func", "bist"]
reason = "each side's running flag, released by that side's reset, enters a two-flop sync_cell in the other clock"

# Scan shift
[[crossing]]
scheme = "other"
from = ["core_rst_n", "brd_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset_sync, so the tester drives the resets straight from their pads"

[[crossing]]
scheme = "other"
from = ["smp_i"]
modes = ["shift"]
reason = "scan enable and scan inputs, set by the tester against its one 50 ns source, which drives all three clocks"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["out_i"]
modes = ["shift"]
reason = "the last register of each chain drives out_i[5:0] through the test_mode mux, strobed by the tester against its one source"

[[crossing]]
scheme = "other"
from = ["u_core.u_capture_fifo.*", "u_core.u_output_fifo.*", "u_core.u_ring.handover_*", "u_core.u_ring.mirror_*",
        "u_core.core_running_q", "u_core.board_running_q", "u_core.core_reset_req_q", "u_core.core_reset_ack_q"]
modes = ["shift"]
reason = "every register takes its scan input while the chains shift, so the functional crossings carry nothing"

# Scan
[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "chains are stitched after placement and shift only with test_mode high"

# Power virus
# The grid is fed only at the ten core supply pads, each taken at the point of the core ring
# that faces it on the 2,342 um die. The pad's own rails and straps are left out.
[power]
mode = "func"
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [["TopMetal1", 328.9, 1981.0], ["TopMetal2", 1009.0, 330.04], ["TopMetal2", 1576.0, 330.04],
               ["TopMetal1", 2013.5, 1981.0], ["TopMetal2", 847.0, 2009.78]]
sources.VSS = [["TopMetal1", 341.4, 361.0], ["TopMetal2", 1090.0, 342.54], ["TopMetal2", 1657.0, 342.54],
               ["TopMetal1", 2001.0, 361.0], ["TopMetal2", 928.0, 1997.28]]
