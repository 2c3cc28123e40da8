set_thread_count $threads

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $macro_lib

# DESIGN
if {[info exists db_in]} {
    read_db $db_in
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    read_verilog $build_dir/synth/$design.v
    link_design $design
}
set_dont_use $dont_use

# PARASITICS
source $platform_dir/setRC.tcl
# The kit leaves M8 and M9 without resistance, so the grid analysis would stop (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.1e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.1e-01
