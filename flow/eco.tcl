source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

# The base stepping reads the detailed route and writes 5_eco; stepping B gives its ECO's routed
# database and another output name (eco/eco.mk).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_detail_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_eco"}]
read_db $out/$eco_input.odb
set ::clock_tree_built 1
read_constraints
set_dont_use [get_lib_cells [lmap pattern $dont_use_cells { string cat */$pattern }]]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

extract_routed $out/$eco_input.spef
report_stage_timing eco_before extracted
lassign [violation_counts] slew capacitance setup hold
puts "eco_before: $slew slew, $capacitance capacitance, $setup setup and $hold hold violations"

# FLOW_ECO_EDITS=vt (the default) makes Vt swaps alone, FLOW_ECO_EDITS=all adds the electrical
# repair, the delayed capture clocks and hold buffers, and routes the design again. A cell of another
# Vt has the same outline and pins, so its wires stand and a swap-only round needs no routing; the
# whole round needs the memory of a routing pass (about 48 GB) and has not completed on any database.
set edits [expr {[info exists ::env(FLOW_ECO_EDITS)] ? $::env(FLOW_ECO_EDITS) : "vt"}]
if {$edits ni {vt all}} {
    error "eco: FLOW_ECO_EDITS must be vt or all, not $edits"
}

round_snapshot
# A master swap reports its nets to the global router, which crashes in addDirtyNet unless its
# incremental mode has been started (signal 11 in the swap-only round's first swap on route20).
# In that mode the routed wires of the swapped cells' nets are taken away: route22's first
# swap-only round wrote a database in which 4,229 nets had no wire, and the sign-off's LVS found
# them open. The swap-only round therefore keeps a copy of every wire and puts it back.
if {$edits eq "vt"} {
    set saved_wires [save_wires]
}
global_route -start_incremental
if {$edits eq "all"} {
    # electrical repair
    # Sign-off found 25 pins over the 0.32 ns slew limit at SS on route17, mostly clock-gate copies'
    # SE pins on the test-mode net, where the flow counted 26 and repair_design found only 6 to
    # repair, hence the margins.
    # Synthesis maps every constant to one tie cell of each kind, whose net spans the block (0.84 ns
    # slews on its loads in run route5). Each load gets a tie cell of its own first.
    foreach port [list $tie_low $tie_high] {
        lassign $port cell pin
        repair_tie_fanout [get_lib_pins */$cell/$pin]
    }
    repair_design_all_modes -slew_margin 20 -cap_margin 10
}

# setup by Vt swaps only
# Upsizing and buffering on run route17's routed database moved 1,077 cells and rerouted 3,149
# nets, which lost 57 ps (-86.1 to -143.3 ps) and left 400 routing violations.
# The move sequence alone still let the repair upsize 38 cells and swap the pins of 41 on route20's
# routed database, so every other move is switched off.
repair_timing -setup -setup_margin 3 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose

if {$edits eq "all"} {
    # capture clocks delayed where the data path cannot be shortened
    # route17's worst paths were captured up to 82 ps ahead of their launch (370.6 against 452.5 ps
    # at SS), the last wire of some of them has over 200 ps of slew, and the resizer could not
    # rebuffer routed nets (RSZ-0075).
    delay_capture_clocks BUFx2_ASAP7_75t_R 8.0

    # hold with the HB delay cells
    set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 10 -max_passes 1000000 -verbose
    set_dont_use $delay_cells

    round_legalize
    set markers [round_route eco]
    extract_routed $out/$eco_output.spef
} else {
    # The swap move also takes other cells of the same function: a larger drive (38 cells upsized
    # on route20, such as INVx1 to INVx2, whose outline is wider), or a plain buffer for a hold
    # buffer of the same outline (HB4xp67_R to BUFx4_SL on route22's input paths), whose pins lie
    # elsewhere and which gives up the hold delay. A cell whose cell name, Vt aside, changed keeps
    # its own cell, in the new Vt where that is faster and the cell is no hold buffer.
    set vt_rank {R 0 L 1 SL 2}
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::round_cells $name]} continue
        set old_master [lindex [dict get $::round_cells $name] 0]
        set new_master [[$inst getMaster] getName]
        if {$old_master eq $new_master} continue
        if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $old_master -> old_base old_tag] ||
            ![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $new_master -> new_base new_tag]} {
            error "eco: $name swapped from $old_master to $new_master, which the round cannot name"
        }
        if {$old_base eq $new_base} continue
        set master [[ord::get_db] findMaster $old_master]
        if {![string match HB* $old_base] && [dict get $vt_rank $new_tag] > [dict get $vt_rank $old_tag]} {
            set faster [[ord::get_db] findMaster ${old_base}_ASAP7_75t_$new_tag]
            if {$faster ne "NULL"} {
                set master $faster
            }
        }
        $inst swapMaster $master
        incr kept
    }
    puts "eco: $kept cells given another cell by the swap move kept their own"

    # A faster cell on a hold path takes hold slack. Swapped cells on the paths that miss hold at
    # either corner go back to their own Vt, until no such path holds a swapped cell.
    set reverted 0
    for {set pass 0} {$pass < 10} {incr pass} {
        set changed 0
        foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 2000 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} continue
                set name [get_full_name $cell]
                set inst [$block findInst $name]
                if {$inst eq "NULL" || ![dict exists $::round_cells $name]} continue
                set old_master [lindex [dict get $::round_cells $name] 0]
                if {[[$inst getMaster] getName] ne $old_master} {
                    $inst swapMaster [[ord::get_db] findMaster $old_master]
                    incr changed
                }
            }
        }
        incr reverted $changed
        if {!$changed} break
    }
    puts "eco: $reverted swapped cells on paths that miss hold put back to their own Vt"
    set restored [restore_wires $saved_wires]
    set unrouted 0
    foreach {net copy} $saved_wires {
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts "eco: wires of $restored nets put back after the swaps, $unrouted routed nets left without a wire"
    if {$unrouted} {
        error "eco: $unrouted nets that were routed have no wire"
    }
    # every cell keeps its place and outline and every net its pins, so no wire changes and the
    # extraction stands; the round stops if that is not so
    round_changes
    set moved [round_moved]
    set ::round_nets [llength [round_touched_nets $moved]]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::round_cells $name]} continue
        regsub {_ASAP7_75t_[A-Z]+$} [lindex [dict get $::round_cells $name] 0] {} old_base
        regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} new_base
        if {$old_base ne $new_base} {
            dict set moved $name 1
        }
    }
    if {$::round_added || [dict size $moved] || $::round_nets} {
        foreach name [lrange [dict keys $moved] 0 19] {
            set inst [$block findInst $name]
            puts "eco: moved $name: [dict get $::round_cells $name] -> [expr {$inst eq "NULL" ? "removed" : [cell_state $inst]}]"
        }
        error "eco: the swap-only round added $::round_added cells, moved [dict size $moved] and changed $::round_nets nets"
    }
    # the global routes are not rebuilt: no net changed, and the guides are not read after this
    puts "eco: $::round_resized cells swapped to another Vt, no cell moved and no net changed, routing left out"
    set markers 0
    # extracted again, so that the report reads the restored wires and the new cells' pins
    extract_routed $out/$eco_output.spef
}
report_stage_timing eco_after extracted
lassign [violation_counts] slew capacitance setup hold
puts "eco: $::round_added cells added, $::round_resized resized; $slew slew, $capacitance capacitance and $hold hold violations remain ($setup setup endpoints), $markers routing violations"

write_db $out/$eco_output.odb
