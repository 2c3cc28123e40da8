yosys -import
source flow/settings.tcl

set out $build_dir/synth
file mkdir $out/lib

# LIBRARIES
# ABC reads no compressed Liberty, so the slow corner is unpacked under build/.
set libs {}
foreach lib $slow_libs {
    set plain $out/lib/[file rootname [file tail $lib]]
    if {[file extension $lib] eq ".gz"} {
        if {![file exists $plain]} {
            exec gzip -dc $lib > $plain
        }
        lappend libs $plain
    } else {
        lappend libs $lib
    }
}
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load"
close $file

foreach lib $libs {
    read_liberty -lib $lib
}
read_liberty -lib $macro_lib

# READ
read_slang --top $design -G TRAP_PAR=$trap_par --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design
design -save rtl

# CELLS BY UNIT
# The same mapping on the hierarchical design gives each unit's count before flattening merges them.
synth -top $design -run :fine
synth -top $design -run fine: -noabc
dfflibmap -liberty $flop_lib {*}$dont_use_args
abc -D $abc_period -constr $constr {*}$lib_args {*}$dont_use_args
opt_clean -purge
tee -q -o $out/cells_by_unit.txt stat -top $design {*}$lib_args -liberty $macro_lib
tee -q -o $out/cells_by_unit.json stat -json -top $design {*}$lib_args -liberty $macro_lib

# ELABORATE FLAT
design -load rtl
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -run :fine -extra-map $extra_map

# MACRO NAMES
# Flattening leaves a scope cell under each wrapper's name, which would block the rename.
delete t:\$scopeinfo
foreach path [tee -q -s result.string select -list t:$macro_master] {
    set old [lindex [split $path /] 1]
    if {![regexp {(u_(?:cwb|igf|egf)[0-9])} $old -> new]} {
        error "macro $old has no u_cwb/u_igf/u_egf name"
    }
    yosys cd $design
    yosys rename $old $new
    yosys cd ..
}

# GENERIC SYNTHESIS
synth -top $design -run fine: -noabc -extra-map $extra_map
opt -purge

# REGISTER NAMES
# Flops take the name of the register bit they drive, before mapping hides it behind QN.
splitnets
yosys rename -wire -suffix _reg t:\$_*FF*

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
abc -D $abc_period -constr $constr {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -q -o $out/check.txt check
tee -q -o $out/stat.txt stat {*}$lib_args -liberty $macro_lib
check -assert -mapped

set total [llength [tee -q -s result.string select -list $design/c:*]]
set slvt [llength [tee -q -s result.string select -list $design/t:*_75t_SL]]
set share [expr {double($slvt) / $total}]
set file [open $out/vt.txt w]
puts $file [format "cells %d slvt %d share %.3f limit %.2f" $total $slvt $share $slvt_limit]
close $file
if {$share > $slvt_limit} {
    error [format "SLVT share %.3f over %.2f" $share $slvt_limit]
}

write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
