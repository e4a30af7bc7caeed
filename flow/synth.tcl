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

# the lookup's copies of the table set select stay apart, where opt_merge would make one register of them
setattr -set keep 1 w:*set_select* w:*compare_set* %u {%ci1:+$dff[Q]} {t:$dff} %i

# generic synthesis, flat
synth -top $top -flatten -noabc
opt_clean -purge
yosys rename -wire -move-to-cell {t:$_*DFF*}

# A register that drives an output port takes the port's name above (the weight-stream stage 2
# takes wso_data[N]). A SPEF reader then takes the port net's nodes, such as wso_data[5]:18, for pins
# of that cell and drops the net's parasitics, so such registers get the suffix _reg.
tee -q -o $reports/synth_ports.txt select -list x:*
tee -q -o $reports/synth_flops.txt select -list {t:$_*DFF*}
set port_names {}
set handle [open $reports/synth_ports.txt]
foreach line [split [read $handle] \n] {
    if {$line ne ""} {
        lappend port_names [lindex [split $line /] end]
    }
}
close $handle
set renamed 0
yosys cd $top
set handle [open $reports/synth_flops.txt]
foreach line [split [read $handle] \n] {
    if {$line eq ""} {
        continue
    }
    set name [join [lrange [split $line /] 1 end] /]
    set base $name
    set index ""
    regexp {^(.*)(\[[0-9]+\])$} $name -> base index
    if {[lsearch -exact $port_names $base] >= 0} {
        yosys rename "\\$name" "\\${base}_reg$index"
        incr renamed
    }
}
close $handle
yosys cd ..
puts "synth: $renamed registers named after ports renamed with _reg"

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

# Logic maps to LVT and SLVT only. Given RVT as well, abc took RVT for most gates, which are about
# a fifth slower at SS, and left setup repair to swap them one by one after placement.
set liberty_args {}
foreach lib $slow_libs {
    if {[regexp {_(LVT|SLVT)_} [file tail $lib]]} {
        lappend liberty_args -liberty $lib
    }
}
abc -D 1000 -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args

set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}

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
