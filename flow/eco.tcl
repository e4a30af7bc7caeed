source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

read_db $out/5_detail_route.odb
set ::clock_tree_built 1
read_constraints
set_dont_use [get_lib_cells [lmap pattern $dont_use_cells { string cat */$pattern }]]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

extract_routed $out/5_detail_route.spef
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
    extract_routed $out/5_eco.spef
} else {
    # The swap move also takes a larger drive of the same function (35 cells on route20, such as
    # INVx1 to INVx2), whose outline is wider. Each such cell keeps its original drive in the Vt
    # that the move chose.
    set kept 0
    foreach name [dict keys [round_moved]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set old_master [lindex [dict get $::round_cells $name] 0]
        regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> tag
        regsub {_ASAP7_75t_[A-Z]+$} $old_master "_ASAP7_75t_$tag" kept_name
        set kept_master [[ord::get_db] findMaster $kept_name]
        if {$kept_master eq "NULL"} {
            set kept_master [[ord::get_db] findMaster $old_master]
        }
        $inst swapMaster $kept_master
        incr kept
    }
    puts "eco: $kept cells given another drive by the swap move kept their original drive"
    # every cell keeps its place and outline and every net its pins, so no wire changes and the
    # extraction stands; the round stops if that is not so
    round_changes
    set moved [round_moved]
    set ::round_nets [llength [round_touched_nets $moved]]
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
}
report_stage_timing eco_after extracted
lassign [violation_counts] slew capacitance setup hold
puts "eco: $::round_added cells added, $::round_resized resized; $slew slew, $capacitance capacitance and $hold hold violations remain ($setup setup endpoints), $markers routing violations"

write_db $out/5_eco.odb
