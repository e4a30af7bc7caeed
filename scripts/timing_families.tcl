# failing setup paths of a placed database at SS, one per endpoint and path group
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(FLOW_ODB)
read_constraints
estimate_parasitics -placement

report_checks -scenes ss -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0 \
    -format summary > $::env(FAMILIES_FILE)

# the grant loop: paths between grant registers, and the worst into them
set grant {}
foreach cell [all_registers -cells] {
    if {[string match u_grant.* [get_full_name $cell]]} {
        lappend grant $cell
    }
}
puts "grant registers: [llength $grant]"
puts "loop:"
report_checks -scenes ss -path_delay max -from $grant -to $grant -format summary -group_path_count 1
puts "into the loop:"
report_checks -scenes ss -path_delay max -to $grant -format summary -group_path_count 1
