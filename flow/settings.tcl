# DESIGN
set design xcdr
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/xcdr"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set trap_par [expr {[info exists ::env(TRAP_PAR)] ? $::env(TRAP_PAR) : 40}]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib
set site asap7sc7p5t

set vt_tags {L R SL}
set cell_lefs {}
foreach vt $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc corner_libs {corner vts} {
    global lib_dir
    set libs {}
    foreach vt $vts {
        set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libs $lib_dir/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_$date.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
    }
    return $libs
}
set slow_libs [corner_libs SS $vt_tags]

# MODES
# The core period is in ps, as the kit's Liberty counts.
set period_m32 941
set modes {m32 m16 shift}

# SYNTHESIS
# DFFHQx4 has no scan twin and the async, latch and x1p/xp cells are not wanted,
# so dfflibmap falls back to DFFHQN cells that have an SDFH equivalent.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set abc_period $period_m32
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898
set slvt_limit 0.35

# Instances whose kit cells sit on a clock path are remapped: flops to LVT, the rest to SLVT.
set clock_cells {u_ck_mux u_root_cg u_fire_cg u_odu_dft}

# FLOORPLAN
set core_util 0.54
set aspect 1.4
set core_margin 2.16
set site_width 0.054
# Core height in multiples of 4.32 um keeps both core edges on the M4 track grid,
# so the pins of a macro flush with the north edge land on tracks.
set core_step_y 4.32
# Release 1.0's core, sized from its first synthesis at 54% utilization and 1.4:1. Later
# releases keep it, so that the block stays a drop-in for 1.0 in the mapper.
set core_width 199.584
set core_height 142.56
set macro_height 33.6
set macro_halo {3.0 2.16}

# Macro placement: instance, edge, anchor (core centre or east end), offset of the
# west side from the anchor in um, orientation. Pins face west in R0, east in MY.
set macros {
    u_cwb0 south centre -54.00 R0
    u_cwb1 south centre -45.64 MY
    u_cwb2 south centre -17.28 MY
    u_igf0 south east   -58.72 R0
    u_igf1 south east   -28.36 R0
    u_egf0 north east   -58.72 R0
    u_egf1 north east   -28.36 R0
}

# Pins: port pattern, edge, range along the edge as fractions of its length
# (west and east run south to north, north runs west to east).
set pin_layer_ns M5
set pin_layer_ew M6
set pin_groups {
    {cl_rx_*}                               west  0.02 0.48
    {cl_tx_*}                               west  0.52 0.98
    {ln_tx_*}                               east  0.02 0.48
    {ln_rx_*}                               east  0.52 0.98
    {rst_n scan_mode scan_en scan_in*}       north 0.30 0.44
    {clk_fc16 clk_fc32 clk_odu scan_clk}    north 0.47 0.53
    {scan_out*}                              north 0.56 0.70
}

set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# POWER GRID
set pdn_rail_width 0.018
set pdn_rail_pitch 0.54
set pdn_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set pdn_m7 {width 0.544 spacing 0.544 pitch 21.6 offset 2.0}
set pdn_m8 {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set pdn_m9 {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set pdn_cut_pitch_m6_m7 0.078
set pdn_cut_pitch_m8_m9 0.114

# SCAN
set scan_chains 12
set scan_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_exclude {u_ck_mux.*}
set scan_gate_cell AND2x2_ASAP7_75t_L
set scan_out_buffer_cell BUFx4f_ASAP7_75t_R
# Tree levels for the test signals, tile in um and buffer, leaves first. Leaves of 6.5 um
# take about 22 scan flops each. The scan_se root is one buffer for the whole die at the
# centroid of the six 80 um buffers: without it the enable gate drove those six across the
# die, and their inputs saw up to 442 ps of slew at SS (r14).
set scan_se_levels {
    {6.5 BUFx4f_ASAP7_75t_R}
    {26.0 BUFx8_ASAP7_75t_R}
    {80.0 BUFx12f_ASAP7_75t_R}
    {210.0 BUFx16f_ASAP7_75t_R}
}
set scan_mode_levels {
    {40.0 BUFx4f_ASAP7_75t_R}
}
set fire_se_levels {
    {30.0 BUFx4f_ASAP7_75t_R}
    {90.0 BUFx8_ASAP7_75t_R}
}

# PLACEMENT
set place_density 0.62
set place_timing_driven 1

# CLOCK TREE
# Core insertion at the placement estimate, in ps. The routed tree undercuts the estimate:
# by 19 ps in r13, and in r15 a trim to 322.4 to 356.6 ps came out at 294.4 to 332.6 ps
# (28 ps at the early end, 24 at the late). The window is set so that the routed tree
# lands near 303 to 345 ps, inside the specification's 300 to 350 with room for m16, which
# arrives about 3 ps later than m32.
set insertion_low 331.0
set insertion_high 369.0
set insertion_aim 350.0
set scan_delay_cell BUFx2_ASAP7_75t_SL

# TIMING REPAIR MARGINS, in ps
# Shift holds the chain hops, which have no logic and wait on the skew between neighbours:
# at 15 ps the tree stage took 9,611 hold buffers there, at 5 ps 2,336 (r14, 7,270 of them
# on an SI pin). The functional modes keep 15 ps at the tree and 10 at global route. The
# ECO rounds of r14 lost up to 7.6 ps of setup and 7.4 of hold to the detailed route after
# a 5 ps repair, so they repair to 10 and 8.
set shift_hold_margin 5.0
set eco_setup_margin 10.0
set eco_hold_margin 8.0
# Global route to detailed route in r15: shift hold went from +5.0 to -4.2 ps, m16 setup
# from +7.0 to +0.8 ps, m16 hold from +10.0 to +7.2 ps. Global route repairs to these, so
# that the routed database needs no ECO route (whose detailed route stopped twice on
# DRT-1231 in r15).
set route_setup_margin 15.0
set route_hold_margin 10.0
set route_shift_hold_margin 12.0
