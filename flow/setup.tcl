source [file join [file dirname [info script]] platform.tcl]

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
suppress_message STA 1212

# slow and fast corners in one session
define_corners ss ff
foreach lib [std_libs SS] {
    read_liberty -corner ss $lib
}
foreach lib [std_libs FF] {
    read_liberty -corner ff $lib
}
foreach lib [macro_libs] {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform_dir/setRC.tcl
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
