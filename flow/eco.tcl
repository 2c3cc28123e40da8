source flow/settings.tcl
set db_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$build_dir/place/$design.odb"}]
set db_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build_dir/eco/$design.odb"}]
source flow/setup.tcl
source flow/lib/odb.tcl
file mkdir [file dirname $db_out]

# EDITS
if {[info exists ::env(ECO_SCRIPT)] && $::env(ECO_SCRIPT) ne ""} {
    source $::env(ECO_SCRIPT)
}

# SUPPLIES
global_connect

write_db $db_out
