source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $macro_lib
read_db $::env(ACTIVITY_ODB)

# CLOCKS
create_clock -name clk_fc32 -period 941.18 [get_ports clk_fc32]
create_clock -name clk_fc16 -period 1176.47 [get_ports clk_fc16]
create_clock -name clk_odu -period 1600 [get_ports clk_odu]

# ACTIVITY
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_VCD)
report_activity_annotation
