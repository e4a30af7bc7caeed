# pins, supply pins and macros of a final database, as the integration notes tabulate them
#   FLOW_ODB=<db> openroad -exit -no_init scripts/integration_tables.tcl
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x0 die_y0 die_x1 die_y1

proc um {value} {
    format %.2f [expr {double($value) / $::unit}]
}

proc pin_edge {box} {
    global die_x0 die_y0 die_x1 die_y1
    if {[$box yMax] == $die_y1} { return north }
    if {[$box yMin] == $die_y0} { return south }
    if {[$box xMin] == $die_x0} { return west }
    if {[$box xMax] == $die_x1} { return east }
    return inside
}

# signal pins by interface
set groups {
    {compute-engine link} {^ce_}
    {acks and fault notices} {^an_}
    {router link and credits} {^rt_}
    {weight stream in} {^wsi_}
    {weight stream out} {^wso_}
    {APB} {^apb_(psel|penable|pwrite|paddr|pwdata|pstrb|prdata|pready|pslverr)}
    {scan and test} {^(scan_in|scan_out|scan_en|test_mode)}
    {clocks and resets} {^(clk|rst_n|apb_pclk|apb_presetn)}
}
set grouped 0
foreach {title pattern} $groups {
    set inputs 0
    set outputs 0
    set edges {}
    set layers {}
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || ![regexp $pattern $name]} continue
        incr grouped
        if {[$bterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set edge [pin_edge $box]
                if {$edge ni $edges} { lappend edges $edge }
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} { lappend layers $layer }
                set position [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                if {$low eq "" || $position < $low} { set low $position }
                if {$high eq "" || $position > $high} { set high $position }
            }
        }
    }
    set axis [expr {[lindex $edges 0] in {north south} ? "x" : "y"}]
    puts [format "pins | %-26s | in %4d | out %4d | %-12s | %-8s | %s %s to %s" $title $inputs $outputs \
        [join $edges ,] [join [lsort $layers] ,] $axis [um $low] [um $high]]
}
foreach name {clk rst_n apb_pclk apb_presetn} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge [pin_edge $box]
            set axis [expr {$edge in {north south} ? "x" : "y"}]
            set position [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
            puts [format "pins | %-26s | %-5s | %s | %s %s" $name $edge [[$box getTechLayer] getName] $axis [um $position]]
        }
    }
}
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
}
puts "pins: $grouped of $signals signal ports in the groups above"
if {$grouped != $signals} {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set found 0
        foreach {title pattern} $groups {
            if {[regexp $pattern $name]} { set found 1 }
        }
        if {!$found} { puts "pins: $name is in no group" }
    }
}

# supply pins
foreach net {VDD VSS} {
    set centres {}
    set layers {}
    set widths {}
    set spans {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} { lappend layers $layer }
                set width [um [expr {[$box yMax] - [$box yMin]}]]
                if {$width ni $widths} { lappend widths $width }
                set span "x [um [$box xMin]] to [um [$box xMax]]"
                if {$span ni $spans} { lappend spans $span }
            }
        }
    }
    set centres [lsort -integer -unique $centres]
    set pitches {}
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
        set pitch [um [expr {$b - $a}]]
        if {$pitch ni $pitches} { lappend pitches $pitch }
    }
    puts [format "supply | %s | %s | %d pins | width %s | pitch %s | first centre y %.3f | %s" $net [join $layers ,] \
        [llength $centres] [join $widths ,] [join $pitches ,] [expr {double([lindex $centres 0]) / $unit}] [join $spans ,]]
}

# macros
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [$inst getLocation] x y
    puts [format "macro | %-36s | %-20s | %s x %s | x %s y %s | %s | %s" [$inst getName] [$master getName] \
        [um [$master getWidth]] [um [$master getHeight]] [um $x] [um $y] [$inst getOrient] [$inst getPlacementStatus]]
}
