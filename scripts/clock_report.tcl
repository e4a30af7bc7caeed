source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(FLOW_ODB)
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(FLOW_SPEF)] && [file exists $::env(FLOW_SPEF)]} {
    read_spef -corner ss $::env(FLOW_SPEF)
    read_spef -corner ff $::env(FLOW_SPEF)
    set parasitics "extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
report_tns > /dev/null

# the tool's own latency and skew, corner by corner
foreach scene {ss ff} {
    puts "== $scene"
    report_clock_latency -scenes $scene -include_internal_latency -digits 1
    report_clock_skew -setup -scenes $scene -include_internal_latency -digits 1
    report_clock_skew -hold -scenes $scene -include_internal_latency -digits 1
}

# register and macro clock pins by clock
# The late arrival is the slow corner's and the early one the fast corner's.
proc statistics {values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    list [llength $values] [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]
}

set failed 0
puts "\nclock pins, $parasitics (ps)"
puts [format "%-9s %-9s %-6s %6s %8s %8s %8s %8s" clock sinks edge count min mean max spread]
foreach clock {clk apb_pclk} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [get_full_name [lindex $clocks 0]] ne $clock} continue
        if {![get_property $pin is_register_clock] && ![string match */clk [get_full_name $pin]] &&
            ![string match */rclk [get_full_name $pin]] && ![string match */wclk [get_full_name $pin]]} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {[string match fake* $master] ? "macros" : "registers"}]
        dict lappend pins $kind $pin
    }
    if {![dict exists $pins registers]} {
        puts "FAIL clock_report: no register clock pins on $clock"
        incr failed
        continue
    }
    dict for {kind list} $pins {
        foreach edge {late early} property {arrival_max_rise arrival_min_rise} {
            set values [lmap pin $list { get_property $pin $property }]
            lassign [statistics $values] count low mean high
            puts [format "%-9s %-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind $edge $count $low $mean $high [expr {$high - $low}]]
        }
    }
}
exit [expr {$failed ? 1 : 0}]
