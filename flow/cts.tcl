source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] repair.tcl]

read_db $out/3_scan.odb
read_constraints
set_dont_use [get_lib_cells [lmap pattern $dont_use_cells { string cat */$pattern }]]
set block [ord::get_db_block]
# cells keep one free site on each side, as in detailed placement (the padding is not kept in the database)
set_placement_padding -global -left 1 -right 1

# The platform estimates clock wires at 51 ohm/um, which is M1 and M2. The tree runs on M5 (19 ohm/um).
proc clock_wire_rc {} {
    set_wire_rc -clock -layer M5
}
clock_wire_rc

# macro clock pins off the tree
# The tree builder gives the SRAMs a tree of their own, clocked well before the registers, and hold
# repair then has to pad every macro input. Their clock pins are taken off here and hung on the
# register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# clock tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets

# ungated leaf buffers of each root
proc leaf_buffers {net} {
    set leaves {}
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match ICG* $master]} {
            set drives_register 1
        } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend leaves {*}[leaf_buffers [[$inst findITerm Y] getNet]]
        }
    }
    if {$drives_register} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [$iterm getInst]
            }
        }
    }
    return $leaves
}

# each macro clock pin gets a strong buffer of its own beside it (the pin is 25 fF), fed in parallel with the nearest leaf
# buffer of its root, so it sees the registers' insertion delay without a long leaf wire
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach item $macro_clocks index [lsearch -all $macro_clocks *] {
    lassign $item iterm root
    set leaves [leaf_buffers [$block findNet $root]]
    if {![llength $leaves]} {
        error "cts: no leaf buffer on $root for [[$iterm getInst] getName]"
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    # The leaf's input net is one tree level too late for the macro: its long wire and the buffer's
    # 25 fF load put the macro about 50 ps after the median register in place21. The macro's buffer
    # is fed from the input of the tree buffer that drives the leaf, one level up.
    set feed [[$best findITerm A] getNet]
    set parent [$feed getFirstOutput]
    if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
        set feed [[[$parent getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
}

# propagated clocks, then repair
set ::clock_tree_built 1
read_constraints
clock_wire_rc
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# gated branches against the register tree
# The tree builder balances each clock gate's input against the register tree, not the flops behind
# the gate, so those flops were clocked up to 90 ps early and hold repair stalled on paths from them
# (run route3). Buffers go in front of each gate's clock input until its flops' mean arrival at the
# slow corner is within 15 ps of the ungated flops of the same clock.
proc clock_source {iterm} {
    set gate ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list $gate [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && $gate eq ""} {
            set gate [$inst getName]
        } elseif {![string match ICG* $master] && ![string match BUF* $master]} {
            break
        }
        set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    }
    return [list $gate ""]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set inserted 0

# early leaves against their root
# The tree builder left some ungated leaves well before the rest of their root: in place21 the
# leaf of table_write_header[192] was clocked at 453.9 ps at the slow corner, against a median of
# 518.4 ps for the register tree, and that early capture set the worst path at global routing. A
# leaf whose registers' mean arrival is at least 15 ps before the mean of its root's ungated
# registers gets BUFx2 delay buffers in front of it, one for each 30 ps.
for {set pass 0} {$pass < 2} {incr pass} {
    set root_arrivals [dict create]
    set leaf_arrivals [dict create]
    set leaf_root [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master] && ![string match DFF* $master]} continue
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} continue
        lassign [clock_source $clock_pin] gate root
        if {$gate ne "" || $root eq ""} continue
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        dict lappend root_arrivals $root $arrival
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {![string match BUF* [[$leaf getMaster] getName]]} continue
        dict lappend leaf_arrivals [$leaf getName] $arrival
        dict set leaf_root [$leaf getName] $root
    }
    set early 0
    dict for {leaf root} $leaf_root {
        set shortfall [expr {[mean [dict get $root_arrivals $root]] - [mean [dict get $leaf_arrivals $leaf]]}]
        set count [expr {int(($shortfall + 15.0) / 30.0)}]
        if {$count <= 0} continue
        incr early
        set leaf_inst [$block findInst $leaf]
        set input_pin [$leaf_inst findITerm A]
        lassign [$leaf_inst getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            set buffer [odb::dbInst_create $block $delay_master clkdelay_$inserted]
            set net [odb::dbNet_create $block clkdelay_net_$inserted]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [$input_pin getNet]
            [$buffer findITerm Y] connect $net
            $input_pin disconnect
            $input_pin connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr inserted
        }
    }
    puts "cts: leaf balance pass $pass, $early early leaves, $inserted delay buffers in all"
    if {$early == 0} break
    detailed_placement
    estimate_parasitics -placement
}

for {set pass 0} {$pass < 3} {incr pass} {
    set arrivals [dict create]
    set gate_root [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master] && ![string match DFF* $master]} continue
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] eq "NULL"} continue
        lassign [clock_source $clock_pin] gate root
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {$gate eq ""} {
            dict lappend arrivals tree/$root $arrival
        } else {
            dict lappend arrivals $gate $arrival
            dict set gate_root $gate $root
        }
    }

    set short 0
    dict for {gate root} $gate_root {
        if {![dict exists $arrivals tree/$root]} continue
        set shortfall [expr {[mean [dict get $arrivals tree/$root]] - [mean [dict get $arrivals $gate]]}]
        # a BUFx2 with its short wire adds about 30 ps at the slow corner
        set count [expr {int(($shortfall + 15.0) / 30.0)}]
        if {$count <= 0} continue
        incr short
        set gate_inst [$block findInst $gate]
        set clock_pin [$gate_inst findITerm CLK]
        lassign [$gate_inst getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            set buffer [odb::dbInst_create $block $delay_master clkdelay_$inserted]
            set net [odb::dbNet_create $block clkdelay_net_$inserted]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [$clock_pin getNet]
            [$buffer findITerm Y] connect $net
            $clock_pin disconnect
            $clock_pin connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr inserted
        }
    }
    puts "cts: gate balance pass $pass, $short gates short, $inserted delay buffers in all"
    if {$short == 0} break
    detailed_placement
    estimate_parasitics -placement
}

# electrical repair on the built tree
# Without it, the enable net of a cloned staging clock gate kept a 699 ps slew from the clock tree
# to global routing and set the stage's worst setup path at -545.7 ps (run route8).
repair_design_all_modes -slew_margin 20 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# The hold margin covers the gap between placement estimates and extracted wires.
# a run that only has to reach the later stages leaves out setup repair with FLOW_CTS_SETUP_REPAIR=0
# (-max_iterations does not bound it: 1,646 iterations in 60 minutes at 9,765 violating endpoints)
if {![info exists ::env(FLOW_CTS_SETUP_REPAIR)] || $::env(FLOW_CTS_SETUP_REPAIR)} {
    repair_timing -setup -verbose
}
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

report_stage_timing cts
write_db $out/4_cts.odb
