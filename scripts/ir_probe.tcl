# A flow estimate of the static drop, to judge a power-grid change on a placed database before
# routing. It is not sign-off's ir check: power comes from the constraints' default activity rather
# than the workload, the supply enters at the block's M6 pins, and the figure is only compared
# between grids on one placement.
#   FLOW_OUT=<dir> PROBE_ODB=<db> [PROBE_REGRID=1] openroad -exit -no_init scripts/ir_probe.tcl
# PROBE_REGRID=1 removes the database's grid and builds flow/pdn_grid.tcl's in its place.
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(PROBE_ODB)
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {[info exists ::env(PROBE_REGRID)] && $::env(PROBE_REGRID)} {
    pdngen -ripup
    source [file join [file dirname [info script]] .. flow pdn_grid.tcl]
    pdngen
}

# sheet and via resistances from the platform's extraction rules (kOhm per um at minimum width)
set rules [open $::platform_dir/setRC.tcl]
set layers 0
while {[gets $rules line] >= 0} {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name r]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {$r * 1000.0 * [microns [$layer getWidth]]}]
        incr layers
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name r]} {
        [$tech findLayer $name] setResistance [expr {$r * 1000.0}]
        incr layers
    }
}
close $rules
if {$layers < 14} {
    error "only $layers layer resistances read from setRC.tcl"
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss -voltage_file $out/ir_probe_$net.csv
}
