# Samarinda-MAR port budgets

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count every budget from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Video streams, clock and reset
set video [at_mean_arrival clk]
set video_budget 3.0
set video_inputs [get_ports {rst_n cur_valid cur_data[*] ref_valid ref_data[*] vin_valid vin_data[*] vout_ready out_ready}]
set video_outputs [get_ports {cur_ready ref_ready vin_ready vout_valid vout_data[*] out_valid out_data[*]}]
set_input_delay {*}$video -max $video_budget $video_inputs
set_input_delay {*}$video -min 0.0 $video_inputs
set_output_delay {*}$video -max $video_budget $video_outputs
set_output_delay {*}$video -min 0.0 $video_outputs

# Register port
set register [at_mean_arrival cfg_clk]
set register_budget 10.0
set register_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$register -max $register_budget $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max $register_budget $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# TAP and scan. tdo leaves on the falling edge of tck and is taken on the
# next rising one.
set test [at_mean_arrival tck]
set test_budget 22.0
set test_inputs [get_ports {trst_n tms tdi scan_en scan_in[*]}]
set test_outputs [get_ports {tdo scan_out[*]}]
set_input_delay {*}$test -max $test_budget $test_inputs
set_input_delay {*}$test -min 0.0 $test_inputs
set_output_delay {*}$test -max $test_budget $test_outputs
set_output_delay {*}$test -min 0.0 $test_outputs
