# Release 1.1 core reset handshake

set core_period 8.267
set board_period 66.137

# Core reset request and acknowledge
# Both are levels into two-flop synchronizers, held until the other side
# answers. Bound each to one period of its destination and drop hold.
set request [get_cells u_core.core_reset_req_q*]
set request_sync [get_cells u_core.u_core_reset_req_sync.stage1_q*]
set acknowledge [get_cells u_core.core_reset_ack_q*]
set acknowledge_sync [get_cells u_core.u_core_reset_ack_sync.stage1_q*]
set_max_delay $board_period -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync
set_max_delay $core_period -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync
