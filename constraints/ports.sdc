source /opt/signoff/sdc.tcl

set eq_arrival [at_mean_arrival clk_eq]
set tx_arrival [at_mean_arrival clk_tx]
set ring_arrival [at_mean_arrival clk_ring]

# sample stream, north edge
set budget [expr {$shift_mode ? 15.0 : 3.4}]
set sample_inputs [get_ports {sample_valid sample_data[*] sample_carrier[*] sample_slot[*] sample_first sample_last}]
set_input_delay {*}$eq_arrival -max $budget $sample_inputs
set_input_delay {*}$eq_arrival -min 0.0 $sample_inputs
set_output_delay {*}$eq_arrival -max $budget [get_ports sample_ready]
set_output_delay {*}$eq_arrival -min 0.0 [get_ports sample_ready]

# soft-bit stream, south edge
set budget [expr {$shift_mode ? 15.0 : 4.3}]
set soft_outputs [get_ports {soft_valid soft_data[*] soft_carrier[*] soft_slot[*] soft_first soft_last}]
set_output_delay {*}$eq_arrival -max $budget $soft_outputs
set_output_delay {*}$eq_arrival -min 0.0 $soft_outputs
set_input_delay {*}$eq_arrival -max $budget [get_ports soft_ready]
set_input_delay {*}$eq_arrival -min 0.0 [get_ports soft_ready]

# transmit bus, in on the west edge and out on the east
set budget [expr {$shift_mode ? 15.0 : 4.3}]
set_input_delay {*}$tx_arrival -max $budget [get_ports {tx_in_data[*]}]
set_input_delay {*}$tx_arrival -min 0.0 [get_ports {tx_in_data[*]}]
set_output_delay {*}$tx_arrival -max $budget [get_ports {tx_out_data[*]}]
set_output_delay {*}$tx_arrival -min 0.0 [get_ports {tx_out_data[*]}]

# register ring, south edge
set budget 15.0
set_input_delay {*}$ring_arrival -max $budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_arrival -max $budget [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan chains, south edge: 0 to 7 on clk_eq, 8 on clk_tx, 9 on clk_ring
set budget [expr {$shift_mode ? 15.0 : 4.3}]
set eq_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$eq_arrival -max $budget $eq_chains
set_input_delay {*}$eq_arrival -min 0.0 $eq_chains
set_input_delay {*}$tx_arrival -max $budget [get_ports {scan_in[8]}]
set_input_delay {*}$tx_arrival -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_arrival -max $budget [get_ports {scan_in[9]}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {scan_in[9]}]
set eq_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$eq_arrival -max $budget $eq_chains
set_output_delay {*}$eq_arrival -min 0.0 $eq_chains
set_output_delay {*}$tx_arrival -max $budget [get_ports {scan_out[8]}]
set_output_delay {*}$tx_arrival -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_arrival -max $budget [get_ports {scan_out[9]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[9]}]

# test controls reach registers of every clock
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$eq_arrival -max $budget $test_controls
set_input_delay {*}$eq_arrival -min 0.0 $test_controls
set_input_delay {*}$tx_arrival -max $budget -add_delay $test_controls
set_input_delay {*}$tx_arrival -min 0.0 -add_delay $test_controls
set_input_delay {*}$ring_arrival -max $budget -add_delay $test_controls
set_input_delay {*}$ring_arrival -min 0.0 -add_delay $test_controls
