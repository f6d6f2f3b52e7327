# Scan shift mode constraints

# Clocks from their pads
# The tester drives all three clock pads at 20 MHz from one source, so they are timed together.
set core_period 50.0
set sample_period 50.0
set board_period 50.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk -period $sample_period [get_ports smp_clk]
create_clock -name brd_clk -period $board_period [get_ports brd_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pads
# test_mode selects the scan pins and bypasses the reset synchronizers, and smp_i[6] stays free as
# scan enable.
set_case_analysis 1 [get_ports test_mode]

# The BIST controller must stay idle while the chains shift.
set_case_analysis 0 [get_ports bist_mode]

# Board edges
# The tuner, the demodulator and the ring neighbours drive 3.3 V CMOS over short board runs, which
# reach the pads with 10 to 90% edges of 0.5 to 1 ns. The values are 20 to 80% edges, because the
# cell library is read first and sets the slew thresholds of the SDC.
set_input_transition -min 0.375 [all_inputs]
set_input_transition -max 0.75 [all_inputs]

# Sample bus and scan inputs, smp_clk
set sample_inputs [get_ports {smp_frame smp_i[*] smp_q[*]}]
set_input_delay -clock smp_clk -max 20.0 $sample_inputs
set_input_delay -clock smp_clk -min 0.0 $sample_inputs

# Output port and scan outputs, brd_clk
# Loads are in pF, the unit of the Liberty files.
set port_outputs [get_ports {out_i[*] out_q[*] out_branch[*] out_start out_valid}]
set_input_delay -clock brd_clk -max 20.0 [get_ports out_ready]
set_input_delay -clock brd_clk -min 0.0 [get_ports out_ready]
set_output_delay -clock brd_clk -max 20.0 $port_outputs
set_output_delay -clock brd_clk -min 0.0 $port_outputs
set_load 15.0 $port_outputs

# Register ring, brd_clk
set ring_inputs [get_ports {ring_in ring_en}]
set_input_delay -clock brd_clk -max 20.0 $ring_inputs
set_input_delay -clock brd_clk -min 0.0 $ring_inputs
set_output_delay -clock brd_clk -max 20.0 [get_ports ring_out]
set_output_delay -clock brd_clk -min 0.0 [get_ports ring_out]
set_load 15.0 [get_ports ring_out]

# Resets and BIST request
# These pads are asynchronous and enter through synchronizers in every domain. Bound them to one
# core period, the shortest destination period, and drop hold because their arrival is free.
set async_inputs [get_ports {core_rst_n brd_rst_n bist_mode}]
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# BIST status
# bist_done and bist_fail hold still until bist_mode falls, so they have no budget. Bound them to
# one board period, the pace of the other board-facing pads.
set bist_outputs [get_ports {bist_done bist_fail}]
set_max_delay $board_period -ignore_clock_latency -to $bist_outputs
set_load 15.0 $bist_outputs

# Capture FIFO, smp_clk to core_clk
# The top bit of a Gray pointer equals that of the binary one, and synthesis keeps it under either
# name, so both names are taken.
set fifo u_core.u_capture_fifo
set write_pointer [get_cells $fifo.wr_*_q*]
set write_sync [get_cells $fifo.u_wr_gray_sync.stage1_q*]
set read_pointer [get_cells $fifo.rd_*_q*]
set read_sync [get_cells $fifo.u_rd_gray_sync.stage1_q*]
set words [get_cells $fifo.storage_q*]

# Gray pointers are bounded to the shorter of their two periods, so that the bits of one pointer
# skew by less than a period of either clock. The two-flop synchronizer takes any arrival, so hold
# is dropped.
set_max_delay $core_period -ignore_clock_latency -from $write_pointer -to $write_sync
set_false_path -hold -from $write_pointer -to $write_sync
set_max_delay $core_period -ignore_clock_latency -from $read_pointer -to $read_sync
set_false_path -hold -from $read_pointer -to $read_sync

# A word is read only after the synchronized write pointer has passed it, two edges after it was
# written. Bound it to one read period and drop hold.
set_max_delay $core_period -ignore_clock_latency -from $words -to [get_clocks core_clk]
set_false_path -hold -from $words -to [get_clocks core_clk]

# Output FIFO, core_clk to brd_clk
set fifo u_core.u_output_fifo
set write_pointer [get_cells $fifo.wr_*_q*]
set write_sync [get_cells $fifo.u_wr_gray_sync.stage1_q*]
set read_pointer [get_cells $fifo.rd_*_q*]
set read_sync [get_cells $fifo.u_rd_gray_sync.stage1_q*]
set words [get_cells $fifo.storage_q*]

# Gray pointers are bounded to the shorter of their two periods, so that the bits of one pointer
# skew by less than a period of either clock. The two-flop synchronizer takes any arrival, so hold
# is dropped.
set_max_delay $core_period -ignore_clock_latency -from $write_pointer -to $write_sync
set_false_path -hold -from $write_pointer -to $write_sync
set_max_delay $core_period -ignore_clock_latency -from $read_pointer -to $read_sync
set_false_path -hold -from $read_pointer -to $read_sync

# A word is read only after the synchronized write pointer has passed it, three edges after it was
# written. Bound it to one read period and drop hold.
set_max_delay $board_period -ignore_clock_latency -from $words -to [get_clocks brd_clk]
set_false_path -hold -from $words -to [get_clocks brd_clk]

# Ring hand-over, brd_clk to core_clk
set ring u_core.u_ring
set request [get_cells $ring.handover_req_q*]
set request_sync [get_cells $ring.u_handover_req_sync.stage1_q*]
set acknowledge [get_cells $ring.handover_ack_q*]
set acknowledge_sync [get_cells $ring.u_handover_ack_sync.stage1_q*]
set bundle [get_cells [list $ring.handover_kind_q* $ring.handover_data_q*]]

# Request and acknowledge are levels into two-flop synchronizers. Bound each to one period of its
# destination and drop hold.
set_max_delay $core_period -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync
set_max_delay $board_period -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Command kind and data are held from the request until the acknowledge returns, and the core
# takes them two edges after the request. Bound them to one core period and drop hold.
set_max_delay $core_period -ignore_clock_latency -from $bundle -to [get_clocks core_clk]
set_false_path -hold -from $bundle -to [get_clocks core_clk]

# Status mirror, core_clk to brd_clk
set request [get_cells $ring.mirror_req_q*]
set request_sync [get_cells $ring.u_mirror_req_sync.stage1_q*]
set acknowledge [get_cells $ring.mirror_ack_q*]
set acknowledge_sync [get_cells $ring.u_mirror_ack_sync.stage1_q*]
set bundle [get_cells $ring.mirror_bundle_q*]

# Request and acknowledge are levels into two-flop synchronizers. Bound each to one period of its
# destination and drop hold.
set_max_delay $board_period -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync
set_max_delay $core_period -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# The snapshot is held from the request until the acknowledge returns, and the board side takes
# it two edges after the request. Bound it to one board period and drop hold.
set_max_delay $board_period -ignore_clock_latency -from $bundle -to [get_clocks brd_clk]
set_false_path -hold -from $bundle -to [get_clocks brd_clk]

# Reset state between domains
set core_running [get_cells u_core.core_running_q*]
set core_running_sync [get_cells u_core.u_core_ready_sync.stage1_q*]
set board_running [get_cells u_core.board_running_q*]
set board_running_sync [get_cells [list u_core.u_board_ready_sync.stage1_q* u_core.u_board_clear_sync.stage1_q*]]

# The reset_sync bypass passes the reset pads straight through, which the bound on them covers.

# Each side tells the other that it runs through a level into a two-flop synchronizer. Bound each
# to one period of its destination and drop hold.
set_max_delay $board_period -ignore_clock_latency -from $core_running -to $core_running_sync
set_false_path -hold -from $core_running -to $core_running_sync
set_max_delay $core_period -ignore_clock_latency -from $board_running -to $board_running_sync
set_false_path -hold -from $board_running -to $board_running_sync
