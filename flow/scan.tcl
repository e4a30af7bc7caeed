source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] repair.tcl]

read_db $out/3_detail_place.odb
read_constraints
set_dont_use [get_lib_cells [lmap pattern $dont_use_cells { string cat */$pattern }]]
set block [ord::get_db_block]
set db [ord::get_db]

# scan twins
# scan_replace crashes on this platform and swapMaster refuses a master with more pins, so each
# DFFHQNx1-3 is replaced by a new SDFH of the same drive, Vt, name, place and nets.
# SDFH has only QN like the flop it replaces, so every stage of a chain inverts.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus PLACED
    incr swapped
}
puts "scan: $swapped flops swapped for SDFH"

# flops by clock domain
proc clocked_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            }
        } elseif {[regexp {^(ICG|BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend flops {*}[clocked_flops [$output getNet]]
                }
            }
        }
    }
    return $flops
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set core_flops [clocked_flops [port_net clk]]
set apb_flops [clocked_flops [port_net apb_pclk]]
set scanned [llength [concat $core_flops $apb_flops]]
if {$scanned != $swapped} {
    error "scan: $swapped scan flops but $scanned reached from clk and apb_pclk"
}
puts "scan: [llength $core_flops] flops on clk, [llength $apb_flops] on apb_pclk"

# synchronizer pairs
# Each first stage is stitched straight into its own second stage, so it feeds that flop and nothing
# else, and no chain can end on it.
set by_name {}
foreach inst [concat $core_flops $apb_flops] {
    dict set by_name [$inst getName] $inst
}
set partner {}
dict for {name inst} $by_name {
    if {[regexp {^(.+)\.stage1((\[[0-9]+\])?(\$.*)?)$} $name -> prefix tail]} {
        # a synchronizer with copies of its last stage pairs with the first copy
        foreach second [list $prefix.stage2$tail "$prefix.stage2\\\[0\\\]"] {
            if {[dict exists $by_name $second]} {
                dict set partner $inst [dict get $by_name $second]
                break
            }
        }
    }
}
set seconds [dict values $partner]
puts "scan: [dict size $partner] synchronizer first stages"

# order by location
# Flops are taken in bands 20 rows high, alternately west to east and east to west, so each link of
# a chain is short and each chain covers a compact stretch of the core.
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc location_order {flops} {
    global band partner seconds
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set units {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $item 2]
        if {$inst in $seconds} continue
        if {[dict exists $partner $inst]} {
            lappend units [list $inst [dict get $partner $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

proc split_units {units count} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains [lrepeat $count {}]
    set placed 0
    foreach unit $units {
        set index [expr {min($count - 1, $placed * $count / $total)}]
        lset chains $index [concat [lindex $chains $index] $unit]
        incr placed [llength $unit]
    }
    return $chains
}

set chains [split_units [location_order $core_flops] 15]
lappend chains [concat {*}[location_order $apb_flops]]

# stitching
proc driven_net {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                return [$output getNet]
            }
        }
    }
    return $net
}

set enable [driven_net [port_net scan_en]]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# each scan input gets a port buffer of its own beside its pin, when repair has not given it one
# (sign-off's port check found scan_in[15] meeting its first flop directly in run route4)
proc input_buffer {name} {
    global block buffer_master
    set net [port_net $name]
    set driven [driven_net $net]
    if {$driven ne $net} {
        return $driven
    }
    set buffer [odb::dbInst_create $block $buffer_master "[string map {[ _ ] {}} $name]_buffer"]
    set buffered [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_buffered"]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $buffered
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set core [$block getCoreArea]
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffered
}

set report_lines {}
foreach chain $chains index [lsearch -all $chains *] {
    set previous [input_buffer "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName].scan_net"]
            $output connect $net
        }
        set previous [$output getNet]
    }

    # scan_out takes its existing port buffer, or a new one when the port had none
    set out_net [port_net "scan_out\[$index\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $previous
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[[lindex $chain end] getLocation]
        $buffer setPlacementStatus PLACED
    }

    set domain [expr {$index == 15 ? "apb_pclk" : "clk"}]
    lappend report_lines [format "%2d %-8s %5d %s %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

set handle [open $out/scan_chains.txt w]
puts $handle [join $report_lines \n]
close $handle
puts [join $report_lines \n]

# legalize the wider flops, then buffer the scan enable and the new long nets
# Cells keep one free site on each side, as in detailed placement (the padding is not kept in the
# database).
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design_all_modes
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

report_stage_timing scan
write_db $out/3_scan.odb
