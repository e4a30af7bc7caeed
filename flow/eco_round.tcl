# procedures of a repair round on a routed database

# Extraction rewrites every wire in its own order and drops the router's patches. Each wire is
# copied before it and put back after it, with the extracted segments removed, so the database
# written afterwards keeps the patches. Each corner reads the SPEF on its own, because one read for
# both left fast-corner hold 6 ps away from sign-off.
proc extract_routed {spef} {
    set saved {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set copy [odb::dbWire_create $::block]
            $copy append $wire
            lappend saved $net $copy
        }
    }
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    foreach {net copy} $saved {
        $net destroyParasitics
        $copy attach $net
    }
}

# A copy of every signal wire, so that wires that a step takes away can be put back
proc save_wires {} {
    set saved {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            set copy [odb::dbWire_create $::block]
            $copy append $wire
            lappend saved $net $copy
        }
    }
    return $saved
}

# Puts a saved wire back on each net that has lost its own, drops the other copies, and returns the
# number put back.
proc restore_wires {saved} {
    set restored 0
    foreach {net copy} $saved {
        if {[$net getWire] eq "NULL"} {
            $copy attach $net
            incr restored
        } else {
            odb::dbWire_destroy $copy
        }
    }
    return $restored
}

proc violation_counts {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    lsort $pins
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# cells and connections before the edits
proc round_snapshot {} {
    set ::round_cells [dict create]
    foreach inst [$::block getInsts] {
        dict set ::round_cells [$inst getName] [cell_state $inst]
    }
    set ::round_connections [dict create]
    foreach net [$::block getNets] {
        dict set ::round_connections [$net getName] [net_pins $net]
    }
}

# New and resized cells are legalized with every other placed cell locked, so no unchanged cell
# moves under its wires. The padding is not kept in the database.
# cells added and cells given another master since the snapshot
proc round_changes {} {
    set ::round_added 0
    set ::round_resized 0
    set changed [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::round_cells $name]} {
            incr ::round_added
            dict set changed $name 1
        } elseif {[lindex [dict get $::round_cells $name] 0] ne [[$inst getMaster] getName]} {
            incr ::round_resized
            dict set changed $name 1
        }
    }
    return $changed
}

proc round_legalize {} {
    set changed [round_changes]
    set_placement_padding -global -left 1 -right 1
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# wires of every net whose pins changed or whose cells moved, then incremental routing
# The router can stop with DRT-1231 on a pin of a net that was not touched, whose old wire blocks
# the pin's access. That net's wires are removed too and the routing is started again.
# A cell swapped for another Vt of the same size keeps its pins, so its wires stand.
# cells added, moved, or given a master of another outline since the snapshot
proc round_moved {} {
    set moved [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::round_cells $name]} {
            dict set moved $name 1
            continue
        }
        lassign [dict get $::round_cells $name] master x y orient
        set old [[ord::get_db] findMaster $master]
        set new [$inst getMaster]
        if {[list $x $y $orient] ne [lrange [cell_state $inst] 1 end] ||
            [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
            dict set moved $name 1
        }
    }
    return $moved
}

# nets whose pins changed or whose cells moved
proc round_touched_nets {moved} {
    set touched_nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set touched [expr {![dict exists $::round_connections $name] || [dict get $::round_connections $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$touched} break
            set touched [dict exists $moved [[$iterm getInst] getName]]
        }
        if {$touched} {
            lappend touched_nets $net
        }
    }
    return $touched_nets
}

proc round_route {stage} {
    set moved [round_moved]
    set ::round_nets 0
    foreach net [round_touched_nets $moved] {
        incr ::round_nets
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "$stage: $::round_added cells added, $::round_resized resized, [dict size $moved] placed, $::round_nets nets to route"

    # The router's incremental mode still assigns tracks and runs its workers over the whole die,
    # so it saves no time: on route17's database, with 604 nets changed, its first iteration left
    # 15,296 violations after 26 minutes, the second 593 after 25, and the third stopped at DRT-1231
    # on an untouched scan-enable pin, after which the run had to start again. With every signal
    # wire removed, the router starts from the global route's guides, as the routing stage did,
    # where it converged with no violation. FLOW_ECO_REROUTE=changed keeps the unchanged wires.
    set reroute [expr {[info exists ::env(FLOW_ECO_REROUTE)] ? $::env(FLOW_ECO_REROUTE) : "all"}]
    if {$reroute eq "all" && $::round_nets} {
        set removed 0
        foreach net [$::block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr removed
            }
        }
        puts "$stage: wires of all $removed remaining signal nets removed, the design is routed again from its guides"
    } elseif {$reroute ni {all changed}} {
        error "$stage: FLOW_ECO_REROUTE must be all or changed, not $reroute"
    }

    global_route -end_incremental -congestion_report_file $::reports/${stage}_congestion.rpt
    global_connect
    if {!$::round_nets} {
        puts "$stage: no net changed, detailed routing left out"
        return 0
    }

    set end_iteration [expr {[info exists ::env(FLOW_DR_END_ITER)] ? $::env(FLOW_DR_END_ITER) : 64}]
    set log_file $::env(FLOW_OUT)/logs/$stage.log
    set drc_file $::reports/${stage}_drc.rpt
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $drc_file -droute_end_iter $end_iteration -verbose 1} message]} {
            break
        }
        set pins {}
        if {[file exists $log_file]} {
            set handle [open $log_file]
            set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read $handle]]
            close $handle
        }
        if {$attempt == 3 || ![llength $pins]} {
            error "$stage: detailed routing stopped: $message"
        }
        foreach {match pin} $pins {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
            set inst [$::block findInst $inst_name]
            if {$inst eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    puts "$stage: wires of [$net getName] removed for $pin"
                }
            }
        }
    }
    check_antennas -report_file $::reports/${stage}_antennas.txt

    set markers 0
    if {[file exists $drc_file]} {
        set handle [open $drc_file]
        set markers [regexp -all -line {^\s*violation type} [read $handle]]
        close $handle
    }
    return $markers
}

# capture clocks delayed where the data path cannot be shortened
# Each failing register whose launched paths and input hold leave room gets buffers between its
# clock leaf net and its clock pin, one at a time, while its input still fails. A buffer that costs
# a launched path or hold, or gains nothing, is taken out again. The changed clock nets lose their
# extracted parasitics until the final extraction, hence the margin.
proc register_of {pin} {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    set inst [$iterm getInst]
    # clock gates have a clock pin too, but no D
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL" || ![[$inst getMaster] isSequential]} {
        return ""
    }
    return $inst
}
proc launch_slack {inst} {
    set pin [get_pins -quiet [$inst getName]/QN]
    if {![llength $pin]} {
        set pin [get_pins -quiet [$inst getName]/Q]
    }
    get_property $pin slack_max
}
proc capture_hold {inst} {
    tcl::mathfunc::min {*}[lmap name {D SI} {
        set pin [get_pins -quiet [$inst getName]/$name]
        expr {[llength $pin] ? [get_property $pin slack_min] : 1e6}
    }]
}
proc capture_setup {inst} {
    get_property [get_pins [$inst getName]/D] slack_max
}

proc delay_clock {inst name} {
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::skew_cell] $name]
    set net [odb::dbNet_create $::block ${name}_clk]
    $net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    list $buffer $net $leaf
}
proc undo_delay {inst change} {
    lassign $change buffer net leaf
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $clock_pin connect $leaf
}

proc delay_capture_clocks {cell margin} {
    set ::skew_cell $cell
    set skew_margin $margin
    set skew_serial 0
    set skewed 0
    set skew_buffers 0
    # path objects do not survive a timing update, so the registers are collected first
    set registers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
        set inst [register_of [$path pin]]
        if {$inst ne "" && $inst ni $registers} {
            lappend registers $inst
        }
    }
    foreach inst $registers {
        set added 0
        while {[capture_setup $inst] < $skew_margin && $added < 4} {
            set setup_before [capture_setup $inst]
            set change [delay_clock $inst skew_[incr skew_serial]]
            if {[launch_slack $inst] < $skew_margin || [capture_hold $inst] < $skew_margin ||
                [capture_setup $inst] <= $setup_before} {
                undo_delay $inst $change
                break
            }
            incr added
        }
        if {$added} {
            incr skewed
            incr skew_buffers $added
            puts [format "skew: %s clock delayed by %d buffers, input setup %.1f ps, launched %.1f ps, hold %.1f ps" \
                [$inst getName] $added [capture_setup $inst] [launch_slack $inst] [capture_hold $inst]]
        }
    }
    puts "skew: $skewed registers with delayed clocks, $skew_buffers buffers"
}
