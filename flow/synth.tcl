yosys -import
source [file join [file dirname [info script]] platform.tcl]
package require json

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports $out/lib

set handle [open $::env(DESIGN_JSON)]
set manifest [json::json2dict [read $handle]]
close $handle
set top [dict get $manifest top]

# abc reads no compressed Liberty, so it gets plain run-time copies
set slow_libs {}
foreach lib [std_libs SS] {
    set plain $out/lib/[file rootname [file tail $lib]]
    if {[file extension $lib] ne ".gz"} {
        set plain $out/lib/[file tail $lib]
        file copy -force $lib $plain
    } else {
        exec gzip -dc $lib > $plain
    }
    lappend slow_libs $plain
}

# cells and macros as black boxes
foreach lib [concat $slow_libs [macro_libs]] {
    read_liberty -lib $lib
}

# elaboration
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach dir [dict get $manifest inc] {
    lappend slang_args -I $dir
}
if {[dict exists $manifest defines]} {
    foreach define [dict get $manifest defines] {
        lappend slang_args -D $define
    }
}
read_slang {*}$slang_args {*}[dict get $manifest files]
setattr -unset init
hierarchy -check -top $top
yosys proc

# registers keep their names, so queries and equivalence find them
setattr -set keep 1 {t:$*dff*} {%x:+[Q]} {t:$*dff*} %d

# generic synthesis, flat
synth -top $top -flatten -noabc
opt_clean -purge
yosys rename -wire -move-to-cell {t:$_*DFF*}

# flops and gates
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
set seq_lvt [lsearch -inline $slow_libs *SEQ_LVT*]
dfflibmap -liberty $seq_lvt {*}$dont_use_args
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
abc -D 1000 -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args

# ties, buffers for feed-throughs, clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# reports
tee -o $reports/synth_check.txt check -mapped
foreach lib [macro_libs] {
    lappend liberty_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
