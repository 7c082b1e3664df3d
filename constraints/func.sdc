# wct functional mode, times in ps and loads in fF

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name dfi_clk -period 1250 [get_ports dfi_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls held low, so every clock mux passes its functional clock
set_case_analysis 0 [get_ports test_mode]
# Clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl

# West edge, scheduler ports on core_clk
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 470 [get_ports sch_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports sch_* -filter "direction == input"]
set_output_delay {*}$outside -max 470 [get_ports sch_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports sch_* -filter "direction == output"]

# East edge, issued writes on core_clk
set_output_delay {*}$outside -max 530 [get_ports cmd_*]
set_output_delay {*}$outside -min 0 [get_ports cmd_*]

# Scan ports of the core chains, idle in this mode
set_input_delay {*}$outside -max 588 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set_output_delay {*}$outside -max 588 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]

# East edge, channel responses on dfi_clk
set outside [at_mean_arrival dfi_clk]
set_input_delay {*}$outside -max 680 [get_ports dfi_rsp*]
set_input_delay {*}$outside -min 0 [get_ports dfi_rsp*]

# Scan ports of the dfi chains
set_input_delay {*}$outside -max 625 [get_ports {scan_in[13] scan_in[14]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[13] scan_in[14]}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out[13] scan_out[14]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[13] scan_out[14]}]

# South edge, register ring on ring_clk
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 5000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# Scan ports of the ring chain
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# Reset pins
# Each reset pin is asserted asynchronously at the wct_reset_sync flops of its domain and released through them.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n dfi_rst_n ring_rst_n}]
# The release is retimed by wct_reset_sync, so a reset pin has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n dfi_rst_n ring_rst_n}]

# Cross-domain reset synchronizers
# The response FIFOs and the ring handshake reset both sides from the AND of two reset pins, each side through its own wct_reset_sync.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n dfi_rst_n ring_rst_n}] -through [get_pins {u_resp.u_wr_reset_sync.*/RESETN u_resp.u_rd_reset_sync.*/RESETN u_ring.u_handshake.u_src_reset_sync.*/RESETN u_ring.u_handshake.u_dst_reset_sync.*/RESETN}]

# Response FIFOs, dfi_clk to core_clk
# Gray write pointer, Gray high-water mark and overflow toggle of each wct_cdc_fifo into their core-side wct_sync.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks dfi_clk] -to [get_pins {u_resp.u_fifo*.u_wr_ptr_sync.meta*/D u_resp.u_fifo*.u_high_sync.meta*/D u_resp.u_fifo*.u_overflow_sync.meta*/D}]
# Same signals, each changing one bit at a time, so they need no hold relation.
set_false_path -hold -from [get_clocks dfi_clk] -to [get_pins {u_resp.u_fifo*.u_wr_ptr_sync.meta*/D u_resp.u_fifo*.u_high_sync.meta*/D u_resp.u_fifo*.u_overflow_sync.meta*/D}]
# FIFO word registers, written on dfi_clk and read by the core side only behind the synchronized write pointer.
set_max_delay 1176 -ignore_clock_latency -from [get_cells u_resp.u_fifo*.words*] -to [get_clocks core_clk]
# Same word registers, stable while the core side reads them.
set_false_path -hold -from [get_cells u_resp.u_fifo*.words*] -to [get_clocks core_clk]

# Response FIFOs, core_clk to dfi_clk
# Gray read pointer of each wct_cdc_fifo into its dfi-side wct_sync.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_resp.u_fifo*.u_rd_ptr_sync.meta*/D]
# Same Gray pointer, one bit changing at a time.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_resp.u_fifo*.u_rd_ptr_sync.meta*/D]

# Ring handshake, ring_clk to core_clk
# Request of the four-phase wct_cdc_handshake into its core-side wct_sync.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_ring.u_handshake.u_req_sync.meta*/D]
# Same request, a level held until the acknowledge returns.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_ring.u_handshake.u_req_sync.meta*/D]
# Request word, held stable on ring_clk while the request is high.
set_max_delay 1176 -ignore_clock_latency -from [get_cells u_ring.u_handshake.request_held*] -to [get_clocks core_clk]
# Same request word, unchanged while the core side takes it.
set_false_path -hold -from [get_cells u_ring.u_handshake.request_held*] -to [get_clocks core_clk]

# Ring handshake, core_clk to ring_clk
# Acknowledge of the handshake into its ring-side wct_sync.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_ring.u_handshake.u_ack_sync.meta*/D]
# Same acknowledge, a level held until the request falls.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_ring.u_handshake.u_ack_sync.meta*/D]
# Reply word, held stable on core_clk while the acknowledge is high.
set_max_delay 1176 -ignore_clock_latency -from [get_cells u_ring.u_handshake.reply_held*] -to [get_clocks ring_clk]
# Same reply word, unchanged while the ring side takes it.
set_false_path -hold -from [get_cells u_ring.u_handshake.reply_held*] -to [get_clocks ring_clk]
