# setup and hold at both corners, the worst endpoints, and any unconstrained endpoint
proc report_stage_timing {stage {parasitics placement}} {
    set file $::reports/${stage}_timing.txt
    if {$parasitics ne "extracted"} {
        estimate_parasitics -$parasitics
    }

    set summary {}
    foreach scene {ss ff} {
        foreach side {max min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            lappend summary [format "%-8s %-3s %-6s WNS %9.1f ps  TNS %12.1f ps" $stage $scene $check $worst $total]
        }
    }
    set handle [open $file w]
    puts $handle [join $summary \n]
    close $handle
    puts [join $summary \n]

    report_checks -scenes ss -path_delay max -group_path_count 10 -format end >> $file
    report_checks -scenes ff -path_delay min -group_path_count 10 -format end >> $file
    report_checks -scenes ss -path_delay max -fields {slew capacitance fanout} -digits 1 >> $file
    report_checks -scenes ff -path_delay min -fields {slew capacitance fanout} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

    foreach scene {ss ff} side {max min} {
        report_checks -scenes $scene -path_delay $side -group_path_count 3 -format end
    }

    check_setup -verbose -unconstrained_endpoints > $::reports/${stage}_check_setup.txt
}
