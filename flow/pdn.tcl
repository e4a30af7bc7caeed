source [file join [file dirname [info script]] setup.tcl]

read_db $out/2_floorplan.odb
set block [ord::get_db_block]

source [file join [file dirname [info script]] pdn_grid.tcl]

pdngen

# every supply pin on a net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_pdn.odb
