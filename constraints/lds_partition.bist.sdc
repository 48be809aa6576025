# CLOCKS
set core_period 1000
set ring_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan enable is low during the self-test, so the scan inputs of the flops and the clock gates' test enables are off.
set_case_analysis 0 [get_ports scan_en]
# bist_run stays high for the whole self-test, so its input register holds one value.
set_case_analysis 1 [get_ports bist_run]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
# Their setup and hold times both grow by it, since a smaller check would only help.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x32]

# CORE INTERFACE
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {core_rst_n issue_load issue_row[*] issue_op[*] issue_data0[*] issue_data1[*]
    issue_grant[*] issue_lane[*] bist_run scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core_outside -max 600 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

set core_outputs [get_ports {ret_data[*] ret_mask[*] bist_done scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core_outside -max 600 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RING INTERFACE
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_rst_n ring_shift ring_capture ring_update ring_sdi scan_in[9]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs

set ring_outputs [get_ports {ring_sdo scan_out[9]}]
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CROSSINGS
# Status bits reach the ring only through two-flop synchronizers, so the crossing needs a bound on its wire and logic delay rather than a phase relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
