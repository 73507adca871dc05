# Lakebed-DET scan shift mode

source /opt/signoff/sdc.tcl

# Channel clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Clock-path transition
# Both trees are held to 90 ps at every pin from the entry buffers to the
# register and SRAM clock pins. The limit binds at SS.
set_max_transition 90 -clock_path [all_clocks]

# Shift enable
# Hold scan_en high, so every scan flop takes its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their arcs get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# Channel ports
# Chain 0 holds the reg_clk flops, so scan_in[0] and scan_out[0] are timed
# with the register port.
set channel_edge [at_mean_arrival clk]
set channel_budget [expr {0.30 * 10000}]
set channel_inputs [get_ports {smp_* rdb_in* scan_en
    scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set channel_outputs [get_ports {dec_* rdb_out*
    scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$channel_edge -max $channel_budget $channel_inputs
set_input_delay {*}$channel_edge -min 0 $channel_inputs
set_output_delay {*}$channel_edge -max $channel_budget $channel_outputs
set_output_delay {*}$channel_edge -min 0 $channel_outputs

# Register port
set port_edge [at_mean_arrival reg_clk]
set port_budget [expr {0.30 * 10000}]
set port_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[0]}]
set port_outputs [get_ports {reg_ack reg_rdata* scan_out[0]}]
set_input_delay {*}$port_edge -max $port_budget $port_inputs
set_input_delay {*}$port_edge -min 0 $port_inputs
set_output_delay {*}$port_edge -max $port_budget $port_outputs
set_output_delay {*}$port_edge -min 0 $port_outputs

# Resets
# Both reset pins are asynchronous and end in two-flop synchronizers, so they
# get a bound of one channel period instead of a port budget, and no hold check.
set_max_delay 1066.6 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Skip hold on the asynchronous reset pins
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossings
# The two clocks stay asynchronous in shift, and every chain keeps to one
# domain. The crossings keep their functional bound of one channel period,
# and hold is not checked.
set_max_delay 1066.6 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Bound the acknowledge, read data and reset flag into reg_clk alike
set_max_delay 1066.6 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Skip hold on the synchronized crossings into clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Skip hold on the synchronized crossings into reg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
