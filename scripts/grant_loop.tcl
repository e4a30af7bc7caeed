source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(FLOW_ODB)
set ::clock_tree_built 1
read_constraints
if {![file exists $::env(FLOW_SPEF)]} {
    error "grant_loop: no parasitics in $::env(FLOW_SPEF)"
}
read_spef -corner ss $::env(FLOW_SPEF)

# grant registers
set grant {}
foreach cell [all_registers -cells] {
    if {[string match u_grant.* [get_full_name $cell]]} {
        lappend grant $cell
    }
}
if {![llength $grant]} {
    error "grant_loop: no register in u_grant"
}
puts "grant registers: [llength $grant]"

# worst setup path of the core clock into each grant register group at SS
# The APB command and configuration crossings into the unit are constrained by max_delay in their
# own path group and are left out.
set groups {}
foreach cell $grant {
    regsub {\[[0-9]+\]$} [get_full_name $cell] {} group
    dict lappend groups $group $cell
}
set worst_all ""
foreach group [lsort [dict keys $groups]] {
    set pins [get_pins -of_objects [dict get $groups $group] -filter "direction == input"]
    set paths [find_timing_paths -scenes ss -path_delay max -from [get_clocks clk] -to $pins -group_path_count 1]
    if {![llength $paths]} {
        puts [format "grant_loop %-40s unconstrained" $group]
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts [format "grant_loop %-40s %8.1f ps  from %s" $group $slack $start]
    if {$worst_all eq "" || $slack < $worst_all} {
        set worst_all $slack
    }
}
puts [format "grant_loop worst %.1f ps at SS" $worst_all]
