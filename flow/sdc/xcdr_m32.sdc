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
# M32 holds the clk_fc16 leg of the core clock mux off at its AO22.
set_case_analysis 0 [get_pins u_ck_mux.u_leg_ao22/A2]
# The DFT clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in functional operation, as is u_scan_se behind it.
set_case_analysis 0 [get_ports scan_en]

# WEST PORTS, CLK_FC32
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_fc32]
set west_in [get_ports cl_* -filter "direction == input"]
set west_out [get_ports cl_* -filter "direction == output"]
set_input_delay {*}$core -max 380 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 380 $west_out
set_output_delay {*}$core -min 0 $west_out

# EAST PORTS, CLK_ODU
set line [at_mean_arrival clk_odu]
set east_in [get_ports ln_* -filter "direction == input"]
set east_out [get_ports ln_* -filter "direction == output"]
set_input_delay {*}$line -max 800 $east_in
set_input_delay {*}$line -min 0 $east_in
set_output_delay {*}$line -max 800 $east_out
set_output_delay {*}$line -min 0 $east_out

# FIRE UNITS
set fire [get_fanout -from [get_pins -hierarchical u_fire_cg*/GCLK] -flat -endpoints_only -only_cells]

# The Fire gate is closed in M32 and never passes a clk_fc32 edge (asserted in xcdr). These registers are timed in m16.
set_false_path -from [get_clocks clk_fc32] -to $fire
# Paths that the Fire registers launch into the core, closed gate as above.
set_false_path -from $fire -to [get_clocks clk_fc32]

# CROSSINGS
set sync_d [get_pins {*.meta*/D u_ck_mux.*_meta/D}]

# Synchronizer inputs from the core, within one clk_fc32 period so that a Gray pointer has one bit in flight.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks clk_fc32] -to $sync_d
# No hold check on a synchronizer input.
set_false_path -hold -from [get_clocks clk_fc32] -to $sync_d
# The ingress frame marks are read on clk_odu only after the tail pointer that covers them has crossed.
set_max_delay 941.18 -ignore_clock_latency -from [get_cells u_ig_fifo.mark*] -to [get_clocks clk_odu]
# No hold check on held data.
set_false_path -hold -from [get_cells u_ig_fifo.mark*] -to [get_clocks clk_odu]
# The count holding register stays still from its copy until the next request.
set_max_delay 941.18 -ignore_clock_latency -from [get_cells snap_data*] -to [get_clocks clk_odu]
# No hold check on held data.
set_false_path -hold -from [get_cells snap_data*] -to [get_clocks clk_odu]

# Synchronizer inputs from the idle clk_fc16 leg of the clock mux.
set_max_delay 1176.47 -ignore_clock_latency -from [get_clocks clk_fc16] -to $sync_d
# No hold check on a synchronizer input.
set_false_path -hold -from [get_clocks clk_fc16] -to $sync_d

# Synchronizer inputs from the line side.
set_max_delay 1600 -ignore_clock_latency -from [get_clocks clk_odu] -to $sync_d
# No hold check on a synchronizer input.
set_false_path -hold -from [get_clocks clk_odu] -to $sync_d
# The egress frame marks are read in the core only after the tail pointer that covers them has crossed.
set_max_delay 1600 -ignore_clock_latency -from [get_cells u_eg_fifo.mark*] -to [get_clocks clk_fc32]
# No hold check on held data.
set_false_path -hold -from [get_cells u_eg_fifo.mark*] -to [get_clocks clk_fc32]
# The count select is held from the request toggle until the acknowledge returns.
set_max_delay 1600 -ignore_clock_latency -from [get_cells snap_sel*] -to [get_clocks clk_fc32]
# No hold check on held data.
set_false_path -hold -from [get_cells snap_sel*] -to [get_clocks clk_fc32]

# SCAN CHAINS
# scan_in is static here and takes a zero delay on its tester clock, so that its paths start
# clocked. The SI bound below sets their timing.
set tester [at_mean_arrival scan_clk]
set scan_in [get_ports scan_in*]
set_input_delay {*}$tester 0 $scan_in
set scan_si [get_pins */SI]

# SE is held low in this mode, so no data moves on SI, but the kit's scan flop checks SI whatever
# SE is. Chain hops, many of them between clocks, and scan_in get one core period instead.
set_max_delay 941.18 -ignore_clock_latency -to $scan_si
# No hold check on a scan input that is not selected.
set_false_path -hold -to $scan_si

# ASYNCHRONOUS INPUTS
# rst_n takes a zero delay on the clock of each reset synchronizer, so that its paths start
# clocked. The bound below sets their timing.
set rst_n [get_ports rst_n]
set_input_delay {*}$core 0 $rst_n
set_input_delay {*}$line 0 -add_delay $rst_n

# rst_n is asynchronous and reaches only synchronizers and the reset pins of the clock mux.
set_max_delay 1600 -ignore_clock_latency -from $rst_n
# No hold check on an asynchronous input.
set_false_path -hold -from $rst_n
