source flow/settings.tcl
set out $build_dir/final
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : ""}]
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
file mkdir $out

source flow/lib/odb.tcl
source flow/lib/timing.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl

# MODE REPORT
if {$mode ne ""} {
    read_corners $out/$design.odb $corner
    set ::clock_tree_built 1
    read_sdc [mode_sdc $mode]
    set_propagated_clock [all_clocks]
    extract_spef $out/${design}_${mode}_$corner.spef
    file delete $out/${design}_${mode}_$corner.spef
    write_mode_report $out/timing_${mode}_$corner.rpt final $mode $corner
    exit
}

read_corners $build_dir/close/$design.odb
write_area_report $out/area.rpt

# FILL
# Plain fillers, because decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach vt $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# DATABASE
write_db $out/$design.odb
write_def $out/$design.def
# The netlist leaves out the cells that have no logic: taps and fillers.
write_verilog -remove_cells [concat $tap_cell $fillers] $out/$design.v

# GDS
# The layer file names its LEFs relative to the DEF's folder, and build is a link, so both
# take the real path. Through the link, KLayout left every cell empty and only warned.
set flow_home $::env(FLOW_HOME)
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set def_dir [exec realpath $out]
exec $python $flow_home/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $def_dir/klayout.lyt --lef-files $tech_lef {*}$cell_lefs $macro_lef --reference-dir $def_dir
set cell_gds {}
foreach vt $vt_tags {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
# The register files have no layout of their own, so their cells may stay empty.
set ::env(GDS_ALLOW_EMPTY) "${macro_master}.*"
exec klayout -zz -rd design_name=$design -rd in_def=$def_dir/$design.def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd out_file=$def_dir/$design.gds -rd tech_file=$def_dir/klayout.lyt -rd layer_map= \
    -r $flow_home/util/def2stream.py >& $out/gds.log

# PICTURE
save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $out/$design.png

# PARASITICS
extract_spef $out/$design.spef
