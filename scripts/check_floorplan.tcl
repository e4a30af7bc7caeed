source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(FLOW_ODB)
read_constraints
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# rows under signoff/pending named floorplan_check_ITEM stay open without failing the check
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp {^floorplan_check_(\S+)} $line -> item]} {
            lappend pending $item
        }
    }
    close $handle
}

set failed 0
proc verdict {item ok detail} {
    global failed pending
    if {$ok} {
        puts "PASS $item: $detail"
    } elseif {$item in $pending} {
        puts "OPEN $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failed
    }
}

# cell classes
set cells {}
set taps {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}
proc area {insts} {
    set total 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set total [expr {$total + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    return $total
}

# utilization and aspect ratio
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {([area $cells] + [area $macros]) / $core_area}]
verdict utilization [expr {$utilization >= 0.46 && $utilization <= 0.60}] \
    [format "%.1f%% of %.0f um2 (48%% at the floorplan, repair adds cells)" [expr {100 * $utilization}] $core_area]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect_ratio [expr {abs($aspect - 2.0) <= 0.02 && [$core dx] > [$core dy]}] [format "%.3f, long side east-west" $aspect]

# macros
set expected {fakeram_256x64 8 fakeram_256x128 8 fakeram7_64x28 4 fakeregfile_128x64 1 fakeram7_256x32 1 fakeregfile_32x46 1}
set counts {}
foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
}
set wrong {}
dict for {master count} $expected {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
        lappend wrong $master
    }
}
verdict macro_count [expr {![llength $wrong]}] "[llength $macros] macros[expr {[llength $wrong] ? ", wrong count of $wrong" : ""}]"

# legal: placed and fixed, inside the core, M4 pins on track, no overlap
set illegal {}
set track [dbu 0.048]
set site [dbu 0.054]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend illegal "[$inst getName] not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    if {[$box yMin] % $track || ([$box xMin] - [$core xMin]) % $site} { lappend illegal "[$inst getName] off grid" }
    foreach other $macros {
        if {$other eq $inst} break
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macro_legal [expr {![llength $illegal]}] [expr {[llength $illegal] ? [join [lrange $illegal 0 4] "; "] : "placed, fixed, on grid, no overlap"}]

# pins are on the west edge of every macro, so each is mirrored or not to face the middle of the block
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set facing {}
foreach inst $macros {
    set box [$inst getBBox]
    set want [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
        lappend facing "[$inst getName] [$inst getOrient], not $want"
    }
}
verdict macro_orientation [expr {![llength $facing]}] [expr {[llength $facing] ? [join [lrange $facing 0 4] "; "] : "pins face the spine"}]

# band free of macros across the whole width
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} { set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax])}] }
    if {$master eq "fakeram_256x64"} { set band_y1 [expr {min($band_y1, [[$inst getBBox] yMin])}] }
}
set crossing {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] < $band_y1 && [$box yMax] > $band_y0} { lappend crossing [$inst getName] }
}
verdict band [expr {![llength $crossing] && $band_y1 - $band_y0 >= [dbu 20]}] \
    [format "y %.1f to %.1f um, macros in it: %s" [microns $band_y0] [microns $band_y1] [expr {[llength $crossing] ? $crossing : "none"}]]

# keep-outs: no cell under a macro halo, channels at most half full
set halo [dbu 1.0]
set channel [dbu 8.0]
set intruders 0
set channel_area 0.0
set channel_cells 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set pin_side [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
    set channel_x0 [expr {$pin_side eq "east" ? [$box xMax] : [$box xMin] - $channel}]
    set channel_x1 [expr {$channel_x0 + $channel}]
    set channel_area [expr {$channel_area + [microns $channel] * [microns [$box getDY]]}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < [$box xMax] + $halo && [$cell_box xMax] > [$box xMin] - $halo &&
            [$cell_box yMin] < [$box yMax] + $halo && [$cell_box yMax] > [$box yMin] - $halo} {
            incr intruders
        }
        if {[$cell_box xMin] >= $channel_x0 && [$cell_box xMax] <= $channel_x1 &&
            [$cell_box yMin] >= [$box yMin] && [$cell_box yMax] <= [$box yMax]} {
            set channel_cells [expr {$channel_cells + [microns [$cell_box getDX]] * [microns [$cell_box getDY]]}]
        }
    }
}
set rows_in_halo 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
            [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
            incr rows_in_halo
        }
    }
}
set legalized 1
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set row_step [dbu 0.27]
foreach inst $cells {
    lassign [$inst getLocation] x y
    if {($x - $core_x0) % $site || ($y - $core_y0) % $row_step} { set legalized 0; break }
}
if {$legalized} {
    verdict keep_outs [expr {$intruders == 0 && $rows_in_halo == 0}] "$intruders cells and $rows_in_halo rows within 1 um of a macro"
} else {
    verdict keep_outs [expr {$rows_in_halo == 0}] "$rows_in_halo rows within 1 um of a macro (cells are not legalized yet, so only the rows are judged)"
}
set channel_density [expr {$channel_cells / $channel_area}]
verdict channels [expr {$channel_density <= 0.5}] [format "pin-side channels %.1f%% full" [expr {100 * $channel_density}]]

# pin sides and layers
set sides {
    north {ce_* an_* clk rst_n}
    south {rt_*}
    west {wsi_* apb_* scan_* test_mode}
    east {wso_*}
}
set layers {wsi_* {M4 M6} wso_* {M4 M6} apb_* M6 scan_* M6 test_mode M6}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} { lappend misplaced "$name unplaced"; continue }
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set edge [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : [$box xMin] <= [$die xMin] ? "west" : "east"}]
    set want ""
    dict for {side patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set want $side } }
    }
    if {$edge ne $want} { lappend misplaced "$name on $edge" }
    dict for {pattern allowed} $layers {
        if {[string match $pattern $name] && $layer ni $allowed} { lappend misplaced "$name on $layer" }
    }
    if {[regexp {^(wsi|wso)_} $name] && ([$box yMin] < $band_y0 || [$box yMax] > $band_y1)} { lappend misplaced "$name outside the band" }
}
verdict pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced]: [join [lrange $misplaced 0 4] {; }]" : "[llength [$block getBTerms]] pins on their edges and layers"}]

# routing layers: signals M1 to M7, supply pins on M6
set too_high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
            if {$level > 7 || ($supply && [[$box getTechLayer] getName] ne "M6")} { lappend too_high "[$bterm getName] [[$box getTechLayer] getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} { lappend too_high "[$net getName] strap on [$layer getName]" }
        }
    }
}
verdict routing_layers [expr {![llength $too_high]}] [expr {[llength $too_high] ? [join [lrange $too_high 0 4] "; "] : "pins on M7 or below, grid and supply pins up to M6"}]

# SLVT share of logic cells
set slvt 0
foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
set share [expr {double($slvt) / max(1, [llength $cells])}]
verdict slvt_share [expr {$share <= 0.28}] [format "%d of %d cells, %.1f%% (limit 28%%)" $slvt [llength $cells] [expr {100 * $share}]]

# taps within 30 um along every row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc row_of {box} {
    expr {round(double([$box yMin] - [[[ord::get_db_block] getCoreArea] yMin]) / $::row_height)}
}
set tap_x {}
foreach tap $taps {
    set box [$tap getBBox]
    dict lappend tap_x [row_of $box] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set far 0
set reach [dbu 30]
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set near 0
    if {[dict exists $tap_x [row_of $box]]} {
        foreach position [dict get $tap_x [row_of $box]] {
            if {abs($position - $x) <= $reach} { set near 1; break }
        }
    }
    if {!$near} { incr far }
}
verdict taps [expr {$far == 0}] "$far cells more than 30 um from a tap in their row"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
set grid_ok [expr {[llength [[$block findNet VDD] getSWires]] > 0 && [llength [[$block findNet VSS] getSWires]] > 0}]
verdict supplies [expr {$unconnected == 0 && $grid_ok}] "$unconnected supply pins without a net, grid [expr {$grid_ok ? "built" : "missing"}]"

# every endpoint constrained
set report $::reports/check_setup_[file rootname [file tail $::env(FLOW_ODB)]].txt
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set findings [string trim [read $handle]]
close $handle
verdict constrained [expr {$findings eq ""}] [expr {$findings eq "" ? "no unconstrained endpoint or unclocked register" : [lindex [split $findings \n] 0]}]

# scan chains: 16 of them, 15 balanced on clk and one on apb_pclk, none ending on a synchronizer's first stage
set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
proc next_stage {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    if {$depth > 40} { return {} }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal] && [[$inst findITerm Y] getNet] ne "NULL"} {
            set found [next_stage [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {[llength $found]} { return $found }
        }
    }
    return {}
}
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}
set chain_faults {}
set lengths {}
set stitched 0
for {set index 0} {$index < 16} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    set roots {}
    set end ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [next_stage $net] kind object
        if {$kind eq "flop"} {
            incr length
            set last $object
            dict set roots [clock_root $object] 1
            set net [[$object findITerm QN] getNet]
        } else {
            set end $object
            break
        }
    }
    incr stitched $length
    lappend lengths $length
    set want [expr {$index == 15 ? "apb_pclk" : "clk"}]
    if {$end ne "scan_out\[$index\]"} { lappend chain_faults "chain $index does not reach scan_out\[$index\]" }
    if {[dict keys $roots] ne $want} { lappend chain_faults "chain $index clocked by [dict keys $roots], not $want" }
    if {$last ne "" && [regexp {\.stage1(\[[0-9]+\])?(\$.*)?$} [$last getName]]} { lappend chain_faults "chain $index ends on [$last getName]" }
}
set core_lengths [lsort -integer [lrange $lengths 0 14]]
if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 2} { lappend chain_faults "clk chains from [lindex $core_lengths 0] to [lindex $core_lengths end] flops" }
if {$stitched != $scan_flops} { lappend chain_faults "$stitched of $scan_flops scan flops on chains" }
if {$scan_flops == 0} {
    verdict chains 0 "no scan flops: chains are stitched after detailed placement"
} else {
    verdict chains [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] : "16 chains of $lengths flops"}]
}

puts "floorplan check: $failed failed"
exit [expr {$failed ? 1 : 0}]
