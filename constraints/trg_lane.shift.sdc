# CLOCKS
# The tester drives every clock port at 10 ns in shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name lane_clk -period 10000 [get_ports lane_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift holds the shift enable high.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk lane_clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SCAN PORTS
source /opt/signoff/sdc.tcl
set lane [at_mean_arrival lane_clk]
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set lane_chains {0 1 2 3 4 5 6}
set core_chains {7 8}
set ring_chains {9}
foreach {clock chains} [list $lane $lane_chains $core $core_chains $ring $ring_chains] {
    foreach chain $chains {
        set_input_delay {*}$clock -max 3000 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$clock -min 30 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$clock -max 3000 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# FUNCTIONAL PORTS
# The functional ports keep their functional budgets, so that capture paths stay bounded in this mode too.
set lane_inputs [get_ports {lane_sym[*]}]
set_input_delay -clock lane_clk -max 460 $lane_inputs
set_input_delay -clock lane_clk -min 30 $lane_inputs
set_input_delay {*}$core -max 600 [get_ports dsk_read]
set_input_delay {*}$core -min 30 [get_ports dsk_read]
set_input_delay {*}$core -max 600 [get_ports {dsk_mode[*]}]
set_input_delay {*}$core -min 30 [get_ports {dsk_mode[*]}]
set_output_delay {*}$core -max 740 [get_ports {dsk_readable dsk_mark}]
set_output_delay {*}$core -min 0 [get_ports {dsk_readable dsk_mark}]
set core_outputs [get_ports {flit_* synd_* crc_* stat_*}]
set_output_delay {*}$core -max 600 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 30 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_data[*] ring_out_frame ring_out_rst_n}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_frame ring_out_rst_n}]

# ASYNCHRONOUS AND STATIC INPUTS
# The resets enter reset synchronizers only, and release is synchronized inside, so they keep a bound and no hold check.
set resets [get_ports {core_rst_n lane_rst_n ring_in_rst_n}]
set_max_delay 800 -from $resets
set_false_path -hold -from $resets

# lane_index is tied at the top and never changes while a clock runs.
set_max_delay 2000 -from [get_ports {lane_index[*]}]
set_false_path -hold -from [get_ports {lane_index[*]}]

# CROSSINGS
# Chains stay within one domain. The functional crossings keep the bounds of the functional mode.
set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]

# Core to lane: Gray read pointer.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]

# Ring to lane: commit toggle and held staging registers.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks lane_clk]

# Lane to ring: acknowledge toggle and the aligned status bit.
set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks ring_clk]
