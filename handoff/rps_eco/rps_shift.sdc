# rps scan shift: the 100 MHz test clock on both clock pins (ps, fF)
# Resolved at SS on the routed block from constraints/rps_shift.sdc

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_mgmt
# Both pins carry the one test clock, so the two clocks keep a common phase
# and the chain steps from clk_mgmt flops into clk_core flops are timed.
create_clock -name clk_mgmt -period 10000 [get_ports clk_mgmt]
set_clock_uncertainty -setup 240 [get_clocks clk_mgmt]
set_clock_uncertainty -hold 8 [get_clocks clk_mgmt]

# after the tree
set_propagated_clock [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs carry 10% either way. Their
# setup and hold both grow by 10%, which makes the 50 ps hold 55 ps.
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# Hold every flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
# The reference pin is the register nearest that mean at SS.

# pins on clk_core, 40% of the test period
set core_inputs [get_ports {parser_hdr* parser_valid s0_credit ls_* dp_ready scan_en scan_in*}]
set core_outputs [get_ports {parser_ready s0_hdr* s0_meta* s0_pass* s0_prog* s0_tag* s0_sel* s0_valid dp_hdr* dp_valid scan_out*}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_tag_pool.record_sent_pass[30][1]$_DFFE_PP_/CLK}] -max 4000 $core_inputs
set_input_delay -clock clk_core -reference_pin [get_pins {u_tag_pool.record_sent_pass[30][1]$_DFFE_PP_/CLK}] -min 0 $core_inputs
set_output_delay -clock clk_core -reference_pin [get_pins {u_tag_pool.record_sent_pass[30][1]$_DFFE_PP_/CLK}] -max 4000 $core_outputs
set_output_delay -clock clk_core -reference_pin [get_pins {u_tag_pool.record_sent_pass[30][1]$_DFFE_PP_/CLK}] -min 0 $core_outputs

# register port, 40% of the test period
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay -clock clk_mgmt -reference_pin [get_pins {u_mgmt_reset_sync.q$_DFF_P_/CLK}] -max 4000 $reg_inputs
set_input_delay -clock clk_mgmt -reference_pin [get_pins {u_mgmt_reset_sync.q$_DFF_P_/CLK}] -min 0 $reg_inputs
set_output_delay -clock clk_mgmt -reference_pin [get_pins {u_mgmt_reset_sync.q$_DFF_P_/CLK}] -max 4000 $reg_outputs
set_output_delay -clock clk_mgmt -reference_pin [get_pins {u_mgmt_reset_sync.q$_DFF_P_/CLK}] -min 0 $reg_outputs

# reset pins
# The zero input delays give the timer a start point at each reset pin.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_mgmt 0 [get_ports rst_mgmt_n]
set core_reset_sync [get_pins u_core_reset_sync.first_stage*/D]
set mgmt_reset_sync [get_pins u_mgmt_reset_sync.first_stage*/D]

# Each reset pin is asynchronous and meets only the first stage of its own
# two-flop synchronizer, so its wire is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_sync
# No hold check on the asynchronous core reset pin
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_sync
# Asynchronous mgmt reset pin, bounded like the core one
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_mgmt_n] -to $mgmt_reset_sync
# No hold check on the asynchronous mgmt reset pin
set_false_path -hold -from [get_ports rst_mgmt_n] -to $mgmt_reset_sync

# The mgmt reset also enters clk_core, through the register port's own
# two-flop synchronizer, whose output clears the kept write. Its wire is
# bounded to one core period like the other crossings.
set mgmt_reset_launch [get_cells u_mgmt_reset_sync.q*]
set mgmt_reset_core_sync [get_pins u_reg_port.u_mgmt_rst_sync.first_stage*/D]
set_max_delay 1000 -ignore_clock_latency -from $mgmt_reset_launch -to $mgmt_reset_core_sync
# No hold check on the mgmt reset into clk_core
set_false_path -hold -from $mgmt_reset_launch -to $mgmt_reset_core_sync

# register port crossing
set mgmt_launch [get_cells {u_reg_port.mgmt_req* u_reg_port.held_write* u_reg_port.held_addr* u_reg_port.held_wdata*}]
set core_launch [get_cells {u_reg_port.core_ack* u_reg_port.core_rdata*}]

# The flops take their scan inputs here, so the request and its held fields
# keep the bound of the functional mode, 1500 ps into clk_core.
set_max_delay 1500 -ignore_clock_latency -from $mgmt_launch -to [get_clocks clk_core]
# No hold check on the request and its held fields into clk_core
set_false_path -hold -from $mgmt_launch -to [get_clocks clk_core]

# Acknowledge and held read data into clk_mgmt, bounded as in functional mode
set_max_delay 1000 -ignore_clock_latency -from $core_launch -to [get_clocks clk_mgmt]
# No hold check on the acknowledge and read data into clk_mgmt
set_false_path -hold -from $core_launch -to [get_clocks clk_mgmt]
