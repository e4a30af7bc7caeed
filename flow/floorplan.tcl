source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef [concat [std_lefs] [macro_lefs]] {
    read_lef $lef
}
read_verilog $out/1_synth.v
link_design $design
read_constraints
set block [ord::get_db_block]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline frozen at RTL freeze: 48% of 18,449 um2 of cells and 17,939 um2 of macros, 2:1.
# It is fixed here so that a small RTL change cannot move macros, pins or the grid.
# 2.16 um is a whole number of rows (0.27), sites (0.054) and M4/M5 tracks (0.048),
# so macros snapped to it sit on rows and have their M4 pins on track
set grid 2.16
set core_width 393.12
set core_height 196.56
set margin $grid
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.1f%% utilization" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

proc snap {value step} {
    expr {$step * floor($value / $step + 1e-9)}
}

# macros by master and instance name
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $master matching $pattern: found [llength $found]"
    }
    return [lindex $found 0]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# macro columns, 16.72 um wide with a channel of about 8 um on the pin side
set column_pitch [expr {58 * 0.432}]
set column_width 16.72
set table_y [expr {$core_y1 - 42.0}]
set columns {
    west {{lo 0 a 0} {hi 0 b 0} {lo 1 a 1} {hi 1 b 1}}
    east {{lo 2 a 2} {hi 2 b 2} {lo 3 a 3} {hi 3 b 3}}
}

# west of the spine the macros are mirrored so their west-edge pins face it
foreach column [dict get $columns west] index {0 1 2 3} {
    lassign $column half class set bank
    set x [expr {$core_x0 + $index * $column_pitch}]
    put_macro [find_macro fakeram_256x128 "^u_retry\\.u_buffer_${half}${class}\\."] $x $core_y0 MY
    put_macro [find_macro fakeram_256x64 "^u_lookup\\.u_table_${set}${bank}\\."] $x $table_y MY
}
set spine_x0 [expr {$core_x0 + 4 * $column_pitch}]

foreach column [dict get $columns east] index {0 1 2 3} {
    lassign $column half class set bank
    set x [snap [expr {$core_x1 - $column_width - (3 - $index) * $column_pitch}] 0.432]
    put_macro [find_macro fakeram_256x128 "^u_retry\\.u_buffer_${half}${class}\\."] $x $core_y0 R0
    put_macro [find_macro fakeram_256x64 "^u_lookup\\.u_table_${set}${bank}\\."] $x $table_y R0
}
set spine_x1 [snap [expr {$core_x1 - 4 * $column_pitch}] 0.432]

# the north spine macros stand at the spine's edges beside the table rows
# Left 30 um inside the spine, the fault map blocked the lower horizontal layers in the middle of
# the north logic, and the logic on both sides met over it on M6 (run place6).
set inset 30.24
put_macro [find_macro fakeram7_256x32 {^u_recompute\.u_fault_map\.}] $spine_x0 $table_y MY
put_macro [find_macro fakeregfile_32x46 {^u_recompute\.u_queue\.}] \
    [snap [expr {$spine_x1 - 6.08}] 0.432] [snap [expr {$core_y1 - 16.8}] 0.048] R0
foreach class {0 1 2 3} {
    put_macro [find_macro fakeram7_64x28 "^u_retry\\.u_tracker${class}\\."] \
        [expr {$spine_x0 + $inset}] [expr {$core_y0 + $class * 8.16}] MY
}
put_macro [find_macro fakeregfile_128x64 {^u_link_tx\.u_seq_table\.}] \
    [snap [expr {$spine_x1 - $inset - 8.36}] 0.432] $core_y0 R0

# rows cut around macros, taps and end caps
set halo 1.08
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

set band_y0 [expr {$core_y0 + 84.0 + $halo}]
set band_y1 [expr {$table_y - $halo}]

# pins, spread in order over one edge segment and alternating over the given layers
proc place_group {ports edge from to layers} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
    set count [llength $ports]
    set step [expr {($to - $from) / double($count)}]
    foreach port $ports index [lsearch -all $ports *] {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [dict get $tracks $layer] offset pitch
        set along [expr {$offset + $pitch * round(($from + ($index + 0.5) * $step - $offset) / $pitch)}]
        set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
        switch $edge {
            north { set location [list $along [expr {[microns [$die yMax]] - 0.25}]]; set size [list $width 0.5] }
            south { set location [list $along 0.25]; set size [list $width 0.5] }
            west { set location [list 0.25 $along]; set size [list 0.5 $width] }
            east { set location [list [expr {[microns [$die xMax]] - 0.25}] $along]; set size [list 0.5 $width] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

# The compute-engine control pins stand at the middle of the edge, between the two halves of
# ce_data, because an arriving head's lookup drives the address pins of path tables at both ends of
# the macro row in its own cycle. At the west end of the spine they were 274 um from the farthest
# table (run route20).
set ce_data [port_names {ce_data*}]
set ce_control [port_names {ce_valid ce_tc* ce_dest* ce_last ce_ready*}]
set north [concat [lrange $ce_data 0 146] $ce_control [lrange $ce_data 147 end] [port_names {clk rst_n an_*}]]
place_group $north north $spine_x0 $spine_x1 {M5 M7}
set south [port_names {rt_*}]
place_group $south south $spine_x0 $spine_x1 {M5 M7}
place_group [port_names {wsi_*}] west $band_y0 $band_y1 {M4 M6}
place_group [port_names {wso_*}] east $band_y0 $band_y1 {M4 M6}
place_group [port_names {apb_*}] west $table_y $core_y1 {M6}
place_group [port_names {scan_* test_mode}] west $core_y0 [expr {$core_y0 + 84.0}] {M6}

write_db $out/2_floorplan.odb
