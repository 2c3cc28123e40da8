# Corners by name (slow, fast or both), then the database. The register files
# have only a typical view, which serves every corner.
proc read_corners {db_path {corners {slow fast}}} {
    global platform_dir vt_tags macro_lib dont_use
    define_corners {*}$corners
    source $platform_dir/liberty_suppressions.tcl
    foreach corner $corners {
        set tag [dict get {slow SS fast FF} $corner]
        foreach lib [corner_libs $tag $vt_tags] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $macro_lib
    }
    read_db $db_path
    set_dont_use $dont_use

    source $platform_dir/setRC.tcl
    # The kit leaves M8 and M9 without resistance, so the grid analysis would stop (PSM-0021).
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.1e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.1e-01
}
