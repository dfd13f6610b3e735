# rps functional mode (ps, fF)
# Resolved at SS on the routed block from constraints/rps_func.sdc and constraints/rps_func_scan.sdc

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_mgmt
create_clock -name clk_mgmt -period 8000 [get_ports clk_mgmt]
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

# Scan shift is timed in its own mode, so the chains stay closed here.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {parser_ready s0_* dp_hdr* dp_valid}]
set_load 10 [get_ports {reg_ack reg_rdata* scan_out*}]

# Budgets count from the mean clock arrival at the registers.
# The reference pin is the register nearest that mean at SS.

# Four inputs drive a clock-gate enable directly: parser_valid (the skid
# slots' gates), ls_valid (the return register's gate), dp_ready (the output
# register's gate) and reg_req (the held fields' gate). A gate is checked at
# its own clock pin, which the tree reaches before the leaf registers, so that
# head start comes out of the budget of the input that drives it.

# parser in
set parser_inputs [get_ports {parser_hdr* parser_valid}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -max 450 $parser_inputs
set_input_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -min 0 $parser_inputs
set_output_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -max 450 [get_ports parser_ready]
set_output_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -min 0 [get_ports parser_ready]

# stage-0 out
set s0_outputs [get_ports {s0_hdr* s0_meta* s0_pass* s0_prog* s0_tag* s0_sel* s0_valid}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -max 400 $s0_outputs
set_output_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -min 0 $s0_outputs
set_input_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -max 400 [get_ports s0_credit]
set_input_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -min 0 [get_ports s0_credit]

# last-stage return
set ls_inputs [get_ports ls_*]
set_input_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -max 500 $ls_inputs
set_input_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -min 0 $ls_inputs

# deparser out
set dp_outputs [get_ports {dp_hdr* dp_valid}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -max 450 $dp_outputs
set_output_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -min 0 $dp_outputs
set_input_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -max 450 [get_ports dp_ready]
set_input_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -min 0 [get_ports dp_ready]

# register port
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay -clock clk_mgmt -reference_pin [get_pins {u_reg_port.reg_rdata[14]$_SDFF_PN0_/CLK}] -max 3200 $reg_inputs
set_input_delay -clock clk_mgmt -reference_pin [get_pins {u_reg_port.reg_rdata[14]$_SDFF_PN0_/CLK}] -min 0 $reg_inputs
set_output_delay -clock clk_mgmt -reference_pin [get_pins {u_reg_port.reg_rdata[14]$_SDFF_PN0_/CLK}] -max 3200 $reg_outputs
set_output_delay -clock clk_mgmt -reference_pin [get_pins {u_reg_port.reg_rdata[14]$_SDFF_PN0_/CLK}] -min 0 $reg_outputs

# scan pins, 40% of the core period
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -max 400 $scan_inputs
set_input_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -min 0 $scan_inputs
set_output_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -max 400 [get_ports scan_out*]
set_output_delay -clock clk_core -reference_pin [get_pins {u_recirc_queue.row_first[32]$_DFF_P_/CLK}] -min 0 [get_ports scan_out*]

# One chain starts on the clk_mgmt flops. Its scan input is captured only in
# shift, where both clock pins carry the test clock. Here the two clocks are
# asynchronous and the pin carries no data, so the hop is not timed.
set_false_path -from [get_ports scan_in*] -to [get_clocks clk_mgmt]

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

# The request level enters clk_core through a two-flop synchronizer, and the
# write flag, address and write data are held from the same mgmt edge until
# the request drops. The core uses them two core edges after the first stage
# takes the request, so 1500 ps leaves 500 ps for the skew between the trees.
set_max_delay 1500 -ignore_clock_latency -from $mgmt_launch -to [get_clocks clk_core]
# No hold check on the request and its held fields into clk_core
set_false_path -hold -from $mgmt_launch -to [get_clocks clk_core]

# The acknowledge level enters clk_mgmt through a two-flop synchronizer, and
# the read data is held from the same core edge until the request drops. The
# mgmt side takes the data two mgmt edges later, so one core period is ample.
set_max_delay 1000 -ignore_clock_latency -from $core_launch -to [get_clocks clk_mgmt]
# No hold check on the acknowledge and read data into clk_mgmt
set_false_path -hold -from $core_launch -to [get_clocks clk_mgmt]

# The chains bring a lockup latch, clocked by clk_mgmt, in front of the first
# clk_core flop of the chain that the clk_mgmt flops head. The latch drives
# only that flop's scan input, which scan_en at 0 leaves unselected in this
# mode, and the shift mode times the hop on its one clock. Like the register
# port's crossing, the hop is bounded to one core period here.
set lockups [get_cells -quiet scan_lockup*]
if {[llength $lockups] > 0} {
  set_max_delay 1000 -ignore_clock_latency -from $lockups -to [get_clocks clk_core]
  # No hold check on the lockup hop into clk_core in this mode
  set_false_path -hold -from $lockups -to [get_clocks clk_core]
}

# Scan inputs into the clk_mgmt chain head
# The placement constraints leave this hop untimed, because before the
# chains are stitched no scan input reaches a flop. Once they exist, its
# setup is bounded to one core period like the other crossings, and its
# hold is checked from the pin's zero minimum delay.
unset_path_exceptions -from [get_ports scan_in*] -to [get_clocks clk_mgmt]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks clk_mgmt]
