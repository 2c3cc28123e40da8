# CLOCKS
create_clock -name clk_fc32 -period 941.18 [get_ports clk_fc32]
create_clock -name clk_fc16 -period 1176.47 [get_ports clk_fc16]
create_clock -name clk_odu -period 1600 [get_ports clk_odu]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks clk_fc32]
set_clock_uncertainty -setup 35 [get_clocks clk_fc16]
set_clock_uncertainty -setup 50 [get_clocks clk_odu]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macros have only a typical view, which takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports ln_* -filter "direction == output"]

# MODE
# Shift runs every scan flop on scan_clk through the DFT clock muxes. scan_mode is held high at
# the pins it drives, not at the port, because OpenSTA passes no clock through a clock gate whose
# SE is held at 1. The gates' SE and the scan_out gates then see scan_mode as a tester input.
set_case_analysis 1 [get_pins {u_ck_mux.u_dft.u_ao22/B2 u_odu_dft.u_ao22/B2}]
set_case_analysis 0 [get_pins {u_ck_mux.u_dft.u_ao22/A2 u_odu_dft.u_ao22/A2}]
# The scan flops take their scan input, with scan_mode held at the enable gate as above.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_pins u_scan_se/B]

# TESTER PORTS, SCAN_CLK
source /opt/signoff/sdc.tcl

set tester [at_mean_arrival scan_clk]
set tester_in [get_ports {cl_* ln_* scan_mode scan_en scan_in*} -filter "direction == input"]
set_input_delay {*}$tester -max 2000 $tester_in
set_input_delay {*}$tester -min 0 $tester_in
set_output_delay {*}$tester -max 2000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# CROSSINGS
set sync_d [get_pins {*.meta*/D u_ck_mux.*_meta/D}]

# The clock mux flops stay on the client clocks in shift. Their synchronizer inputs get one period of the launching clock.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks clk_fc32] -to $sync_d
# No hold check on a synchronizer input.
set_false_path -hold -from [get_clocks clk_fc32] -to $sync_d
# Synchronizer inputs from clk_fc16.
set_max_delay 1176.47 -ignore_clock_latency -from [get_clocks clk_fc16] -to $sync_d
# No hold check on a synchronizer input.
set_false_path -hold -from [get_clocks clk_fc16] -to $sync_d
# The mux select comes from a scan flop in shift.
set_max_delay 1600 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_pins u_ck_mux.*_meta/D]
# No hold check on a synchronizer input.
set_false_path -hold -from [get_clocks scan_clk] -to [get_pins u_ck_mux.*_meta/D]

# ASYNCHRONOUS INPUTS
# rst_n takes a zero delay on the tester clock, so that its paths start clocked. The bound
# below sets their timing.
set rst_n [get_ports rst_n]
set_input_delay {*}$tester 0 $rst_n

# rst_n is asynchronous and reaches only synchronizers and the reset pins of the clock mux.
set_max_delay 1600 -ignore_clock_latency -from $rst_n
# No hold check on an asynchronous input.
set_false_path -hold -from $rst_n
