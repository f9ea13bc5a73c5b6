# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set port_reference [at_mean_arrival reg_clk]

# west edge, spectrum input
set west_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_reference -max 3.5 $west_inputs
set_input_delay {*}$core_reference -min 0.0 $west_inputs
set_output_delay {*}$core_reference -max 3.5 [get_ports s_axis_tready]
set_output_delay {*}$core_reference -min 0.0 [get_ports s_axis_tready]

# east edge, result output
set east_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_reference -max 4.3 $east_outputs
set_output_delay {*}$core_reference -min 0.0 $east_outputs
set_input_delay {*}$core_reference -max 4.3 [get_ports m_axis_tready]
set_input_delay {*}$core_reference -min 0.0 [get_ports m_axis_tready]

# north edge, register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$port_reference -max 18.0 $register_inputs
set_input_delay {*}$port_reference -min 0.0 $register_inputs
set_output_delay {*}$port_reference -max 18.0 $register_outputs
set_output_delay {*}$port_reference -min 0.0 $register_outputs

# north edge, test pins
set_input_delay {*}$port_reference -max 18.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$port_reference -min 0.0 [get_ports {test_mode scan_en}]

# scan ports, chains 0 to 6 on clk and chain 7 on reg_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 18.0 $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max 18.0 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$port_reference -max 18.0 [get_ports {scan_in[7]}]
set_input_delay {*}$port_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_reference -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$port_reference -min 0.0 [get_ports {scan_out[7]}]

# register crossing, reg_clk to clk
# The request goes through a two-flop synchronizer, so only its first stage sees the foreign clock.
# Its wire is bounded to one core period, and the hold check has no meaning across unrelated clocks.
set request_sync [get_pins u_reg_bank.u_req_sync.stage1*/D]
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks reg_clk] -to $request_sync
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync
# The holding registers load with the request and stay stable until the core has acknowledged it. The core
# uses them first on the step out of idle, one core cycle after the second synchronizer stage, so two core
# periods pass between the first stage seeing the request and that read, and two periods bound their wires.
set held_request [get_cells {u_reg_port.hold_we* u_reg_port.hold_addr* u_reg_port.hold_wdata*}]
set_max_delay -ignore_clock_latency [expr {2 * $crossing_delay}] -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# register crossing, clk to reg_clk
# The acknowledge goes through a two-flop synchronizer in the register-port domain.
set acknowledge_sync [get_pins u_reg_port.u_ack_sync.stage1*/D]
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync
# The core's read holding register is stable while its acknowledge is high, and the register port samples it
# only after the acknowledge has passed its synchronizer.
set held_response [get_cells u_reg_bank.core_rdata*]
set_max_delay -ignore_clock_latency $crossing_delay -from $held_response -to [get_clocks reg_clk]
set_false_path -hold -from $held_response -to [get_clocks reg_clk]

# asynchronous resets
# Both reset pins reach only the reset pins of the reset synchronizers, which assert at once and release on the
# clock of their domain, so only a bound on their wires is kept. A reset state carried into the other domain
# is a register output there and is timed as such.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
