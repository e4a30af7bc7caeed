source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set base $::env(ECO_BASE)
read_db $base/6_final.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# fillers go back in at the finish stage
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7

# base timing on its own global routes
global_route -start_incremental
report_stage_timing eco_b_base global_routing

# cell functions
# Each output becomes a Tcl expression over words of random patterns, one bit a pattern.
# Registers, clock gates and macros are leaves. With 1,024 patterns stepping B's guard select was
# set in 11, too few to choose the select by, so 4,096 are taken.
set width 4096
set mask [expr {(1 << $width) - 1}]
expr {srand(7)}

proc is_leaf_master {name} {
    global leaf_masters db
    if {![info exists leaf_masters($name)]} {
        set master [$db findMaster $name]
        set leaf_masters($name) [expr {[$master isSequential] || [$master isBlock]}]
    }
    return $leaf_masters($name)
}

proc cell_model {name} {
    global models db
    if {[info exists models($name)]} {
        return $models($name)
    }
    set model {}
    if {![is_leaf_master $name]} {
        set cell [sta::find_liberty_cell $name]
        foreach mterm [[$db findMaster $name] getMTerms] {
            if {[$mterm getIoType] ne "OUTPUT"} continue
            set function [[$cell find_liberty_port [$mterm getName]] function]
            if {$function eq ""} continue
            if {[regexp {[^A-Za-z0-9_ ()!*+^&|]} $function]} {
                error "eco_b: function $function of $name/[$mterm getName] not understood"
            }
            set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
            set body [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $v &]}]
            set body [string map {! ~ * & + |} $body]
            set body [regsub -all {\m1\M} $body {$M}]
            dict set model [$mterm getName] [list $inputs [list {v M} "expr {($body) & \$M}"]]
        }
    }
    set models($name) $model
    return $model
}

proc output_pins {name} {
    global db
    set pins {}
    foreach mterm [[$db findMaster $name] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc input_pins {name} {
    global db
    set pins {}
    foreach mterm [[$db findMaster $name] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc random_bits {count} {
    set word 0
    for {set i 0} {$i < $count / 32} {incr i} {
        set word [expr {($word << 32) | int(rand() * 4294967296.0)}]
    }
    return $word
}

# A quarter of the patterns sets each leaf with a probability of 7/8, and another quarter with 1/8,
# so that wide enables and rare terms are also exercised.
# The new registers are set in the other half, whose leaves are even, because a change can need
# all of them set at once: stepping B's guard fires only at a count of 15, which the plain patterns
# reached in none of 1,024 once its select took registered terms only.
proc leaf {name} {
    global leaves width
    if {![info exists leaves($name)]} {
        set quarter [expr {$width / 4}]
        set high [expr {[random_bits $quarter] | [random_bits $quarter] | [random_bits $quarter]}]
        set low [expr {[random_bits $quarter] & [random_bits $quarter] & [random_bits $quarter]}]
        set even [random_bits [expr {2 * $quarter}]]
        if {[info exists ::new_registers] && [string range $name 4 end] in $::new_registers &&
            [string match reg:* $name]} {
            set even [expr {(1 << (2 * $quarter)) - 1}]
        }
        set leaves($name) [expr {($even << (2 * $quarter)) | ($high << $quarter) | $low}]
    }
    return $leaves($name)
}

# a register is one variable, whether read at Q or QN
proc leaf_name {inst pin} {
    expr {$pin in {Q QN} ? "reg:$inst" : "$inst/$pin"}
}

proc leaf_value {inst pin} {
    set value [leaf [leaf_name $inst $pin]]
    expr {$pin eq "QN" ? ~$value & $::mask : $value}
}

proc plain_name {name} {
    string map {\\ {}} $name
}

# The clock-tree stage copies each clock gate among its flops as NAME_1, NAME_2 and so on, with the
# original's inputs, so every copy stands for the synthesized gate.
proc db_leaf_name {inst} {
    set name [plain_name [$inst getName]]
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^(.*)_[0-9]+$} $name -> base]} {
        return $base
    }
    return $name
}

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# stepping B's netlist
# Synthesis splits every internal bus, so only ports and macro pins carry several bits.
proc net_key {text} {
    set text [string trim $text]
    if {[regexp {^\\(\S+)\s*(\[[0-9]+\])?$} $text -> name index] ||
        [regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*(\[[0-9]+\])?$} $text -> name index]} {
        return $name$index
    }
    if {[regexp {^1'[bh]([01])$} $text -> bit]} {
        return const:$bit
    }
    # Synthesis drives a kept net whose logic it rebuilt elsewhere from 1'bx (insbuf). Such a net
    # is an undriven leaf here; a new cone that read one would stop the ECO, which has no driver for it.
    if {$text eq "1'bx"} {
        return undriven:x
    }
    error "eco_b: connection $text not understood"
}

# a concatenation, a part of a port bus or a whole one, most significant bit first
proc net_bits {text} {
    global port_ranges
    set text [string trim $text]
    if {$text eq ""} {
        return {}
    }
    if {[regexp {^\{(.*)\}$} $text -> items]} {
        return [concat {*}[lmap item [split $items ,] { net_bits $item }]]
    }
    if {[info exists port_ranges($text)]} {
        set name $text
        lassign $port_ranges($text) msb lsb
    } elseif {![regexp {^\\?(\S+?)\s*\[([0-9]+):([0-9]+)\]$} $text -> name msb lsb]} {
        return [list [net_key $text]]
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set i $msb} {$i != $lsb + $step} {incr i $step} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set handle [open $out/1_synth.v]
set lines [split [read $handle] \n]
close $handle
set cell ""
foreach line $lines {
    if {$cell ne ""} {
        if {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin text]} {
            set bits [net_bits $text]
            if {[llength $bits] == 1 && [[$db findMaster $master] findMTerm $pin] ne "NULL"} {
                dict set connections $pin [lindex $bits 0]
            } else {
                foreach bit $bits index [lsearch -all $bits *] {
                    dict set connections "$pin\[[expr {[llength $bits] - 1 - $index}]\]" $bit
                }
            }
        } elseif {[regexp {^\s*\);} $line]} {
            set synth_cells($cell) [list $master $connections]
            set cell ""
        }
    } elseif {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
        set bits [list $name]
        if {$msb ne ""} {
            set port_ranges($name) [list $msb $lsb]
            set bits [net_bits $name]
        }
        foreach bit $bits {
            if {$direction eq "input"} {
                set synth_driver($bit) [list port]
            } else {
                lappend synth_outputs $bit
            }
        }
    } elseif {[regexp {^\s*assign\s} $line]} {
        error "eco_b: assign in $out/1_synth.v not handled: $line"
    } elseif {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$} $line -> master name]} {
        set cell [string trimleft $name \\]
        set connections {}
    }
}
unset lines

set synth_registers {}
foreach cell [array names synth_cells] {
    lassign $synth_cells($cell) master connections
    foreach pin [output_pins $master] {
        if {[dict exists $connections $pin]} {
            set synth_driver([dict get $connections $pin]) [list cell $cell $pin]
        }
    }
    if {[is_leaf_master $master]} {
        lappend synth_registers $cell
    }
}
puts "eco_b: [array size synth_cells] cells and [llength $synth_registers] registers and macros in stepping B"

# values of nets in both designs
proc synth_value {key} {
    global synth_values synth_driver synth_cells mask
    if {[info exists synth_values($key)]} {
        return $synth_values($key)
    }
    if {[string match const:* $key]} {
        set value [expr {[string index $key end] ? $mask : 0}]
    } elseif {![info exists synth_driver($key)]} {
        set value [leaf undriven:$key]
    } else {
        lassign $synth_driver($key) kind cell pin
        if {$kind eq "port"} {
            set value [leaf port:$key]
        } else {
            lassign $synth_cells($cell) master connections
            set model [cell_model $master]
            if {[dict exists $model $pin]} {
                lassign [dict get $model $pin] inputs lambda
                set values {}
                foreach input $inputs {
                    dict set values $input [synth_value [dict get $connections $input]]
                }
                set value [apply $lambda $values $mask]
            } else {
                set value [leaf_value $cell $pin]
            }
        }
    }
    set synth_values($key) $value
    return $value
}

proc synth_support {key} {
    global synth_supports synth_driver synth_cells
    if {[info exists synth_supports($key)]} {
        return $synth_supports($key)
    }
    set support {}
    if {[info exists synth_driver($key)]} {
        lassign $synth_driver($key) kind cell pin
        if {$kind eq "port"} {
            set support [list port:$key]
        } else {
            lassign $synth_cells($cell) master connections
            set model [cell_model $master]
            if {[dict exists $model $pin]} {
                foreach input [lindex [dict get $model $pin] 0] {
                    lappend support {*}[synth_support [dict get $connections $input]]
                }
                set support [lsort -unique $support]
            } else {
                set support [list [leaf_name $cell $pin]]
            }
        }
    }
    set synth_supports($key) $support
    return $support
}

proc db_value {net} {
    global db_values db_pool db_nets mask
    set id [$net getId]
    if {[info exists db_values($id)]} {
        return $db_values($id)
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        set model [cell_model [[$inst getMaster] getName]]
        if {[dict exists $model $pin]} {
            lassign [dict get $model $pin] inputs lambda
            set values {}
            foreach input $inputs {
                set input_net [[$inst findITerm $input] getNet]
                dict set values $input [expr {$input_net eq "NULL" ? 0 : [db_value $input_net]}]
            }
            set value [apply $lambda $values $mask]
        } else {
            set value [leaf_value [db_leaf_name $inst] $pin]
        }
    } elseif {[llength [$net getBTerms]]} {
        set value [leaf port:[[lindex [$net getBTerms] 0] getName]]
    } else {
        set value [leaf undriven:[$net getName]]
    }
    set db_values($id) $value
    set db_nets($id) $net
    lappend db_pool($value) $id
    return $value
}

proc db_support {net} {
    global db_supports
    set id [$net getId]
    if {[info exists db_supports($id)]} {
        return $db_supports($id)
    }
    set support {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        set model [cell_model [[$inst getMaster] getName]]
        if {[dict exists $model $pin]} {
            foreach input [lindex [dict get $model $pin] 0] {
                set input_net [[$inst findITerm $input] getNet]
                if {$input_net ne "NULL"} {
                    lappend support {*}[db_support $input_net]
                }
            }
            set support [lsort -unique $support]
        } else {
            set support [list [leaf_name [db_leaf_name $inst] $pin]]
        }
    } elseif {[llength [$net getBTerms]]} {
        set support [list port:[[lindex [$net getBTerms] 0] getName]]
    }
    set db_supports($id) $support
    return $support
}

# structural functions
# A net's literal is twice a node number plus its polarity, with 0 and 1 for the constants. A gate's
# node is keyed by its truth table over its distinct input nodes, once constants and unused inputs
# are folded in and the table is 0 with every input 0. Buffers, inverters, drive, Vt and pin order
# then drop out, and two nets of either design with the same literal have the same function of the
# registers, ports and macro outputs.
set node_count 0
proc node_literal {key} {
    global node_ids node_keys node_count
    if {![info exists node_ids($key)]} {
        set node_ids($key) [incr node_count]
        set node_keys($node_count) $key
    }
    expr {2 * $node_ids($key)}
}

proc projection {count index} {
    global projections
    if {![info exists projections($count,$index)]} {
        set word 0
        for {set bit [expr {(1 << $count) - 1}]} {$bit >= 0} {incr bit -1} {
            set word [expr {($word << 1) | (($bit >> $index) & 1)}]
        }
        set projections($count,$index) $word
    }
    return $projections($count,$index)
}

proc gate_literal {model pin literals} {
    lassign [dict get $model $pin] inputs lambda
    set nodes {}
    foreach input $inputs {
        set node [expr {[dict get $literals $input] >> 1}]
        if {$node} {
            lappend nodes $node
        }
    }
    set nodes [lsort -integer -unique $nodes]
    while {1} {
        set count [llength $nodes]
        set mask [expr {(1 << (1 << $count)) - 1}]
        set values {}
        foreach input $inputs {
            set literal [dict get $literals $input]
            set index [lsearch -exact -integer -sorted $nodes [expr {$literal >> 1}]]
            set word [expr {$index < 0 ? 0 : [projection $count $index]}]
            dict set values $input [expr {$literal & 1 ? ~$word & $mask : $word}]
        }
        set table [apply $lambda $values $mask]
        set used {}
        foreach node $nodes index [lsearch -all $nodes *] {
            set word [projection $count $index]
            if {(($table & $word) >> (1 << $index)) != ($table & ~$word & $mask)} {
                lappend used $node
            }
        }
        if {[llength $used] == $count} break
        set nodes $used
    }
    set polarity [expr {$table & 1}]
    if {$polarity} {
        set table [expr {~$table & $mask}]
    }
    if {$count == 0} {
        return $polarity
    }
    if {$count == 1 && $table == 2} {
        return [expr {2 * [lindex $nodes 0] + $polarity}]
    }
    expr {[node_literal "$table [join $nodes ,]"] | $polarity}
}

# An output without a Liberty function gets a node of its own, because instance names of the two
# syntheses coincide.
proc synth_literal {key} {
    global synth_literals synth_driver synth_cells
    if {[info exists synth_literals($key)]} {
        return $synth_literals($key)
    }
    if {[string match const:* $key]} {
        set literal [string index $key end]
    } elseif {![info exists synth_driver($key)]} {
        set literal [node_literal undriven:synth:$key]
    } else {
        lassign $synth_driver($key) kind cell pin
        if {$kind eq "port"} {
            set literal [node_literal leaf:port:$key]
        } else {
            lassign $synth_cells($cell) master connections
            set model [cell_model $master]
            if {[dict exists $model $pin]} {
                set literals {}
                foreach input [lindex [dict get $model $pin] 0] {
                    dict set literals $input [synth_literal [dict get $connections $input]]
                }
                set literal [gate_literal $model $pin $literals]
            } elseif {[is_leaf_master $master]} {
                set literal [expr {[node_literal leaf:[leaf_name $cell $pin]] | ($pin eq "QN")}]
            } else {
                set literal [node_literal opaque:synth:$key]
            }
        }
    }
    set synth_literals($key) $literal
}

proc db_literal {net} {
    global db_literals
    set id [$net getId]
    if {[info exists db_literals($id)]} {
        return $db_literals($id)
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        set master [[$inst getMaster] getName]
        set model [cell_model $master]
        if {[dict exists $model $pin]} {
            set literals {}
            foreach input [lindex [dict get $model $pin] 0] {
                set input_net [[$inst findITerm $input] getNet]
                dict set literals $input [expr {$input_net eq "NULL" ? 0 : [db_literal $input_net]}]
            }
            set literal [gate_literal $model $pin $literals]
        } elseif {[is_leaf_master $master]} {
            set literal [expr {[node_literal leaf:[leaf_name [db_leaf_name $inst] $pin]] | ($pin eq "QN")}]
        } else {
            set literal [node_literal opaque:db:$id]
        }
    } elseif {[llength [$net getBTerms]]} {
        set literal [node_literal leaf:port:[[lindex [$net getBTerms] 0] getName]]
    } else {
        set literal [node_literal undriven:db:$id]
    }
    set db_literals($id) $literal
}

# registers and macros of the database
foreach inst [$block getInsts] {
    if {[is_leaf_master [[$inst getMaster] getName]] && [db_leaf_name $inst] eq [plain_name [$inst getName]]} {
        set db_registers([plain_name [$inst getName]]) $inst
    }
}

# Registers are compared by name, and each input pin by the function of its net in terms of
# registers, ports and macro outputs. ECO_B_SCOPE (glob patterns, default every register) limits
# the comparison, for a base database whose other units are older than the base RTL.
set scope [expr {[info exists ::env(ECO_B_SCOPE)] ? $::env(ECO_B_SCOPE) : "*"}]
proc in_scope {name} {
    foreach pattern $::scope {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set new_registers {}
foreach cell [lsort $synth_registers] {
    if {[in_scope $cell] && ![info exists db_registers($cell)]} {
        lappend new_registers $cell
    }
}

# Supports are structural, and two syntheses can differ in redundant leaves, so they only decide
# a cone that reads a new register.
proc reads_new_register {key} {
    foreach name $::new_registers {
        if {"reg:$name" in [synth_support $key]} {
            return 1
        }
    }
    return 0
}

set changed_pins {}
foreach cell [lsort $synth_registers] {
    if {![in_scope $cell] || ![info exists db_registers($cell)]} continue
    lassign $synth_cells($cell) master connections
    foreach pin [input_pins $master] {
        if {![dict exists $connections $pin]} continue
        set key [dict get $connections $pin]
        set net [[$db_registers($cell) findITerm $pin] getNet]
        set old [expr {$net eq "NULL" ? 0 : [db_value $net]}]
        if {[synth_value $key] ne $old || [reads_new_register $key]} {
            lappend changed_pins [list $cell $pin]
        }
    }
}
set lost_registers {}
foreach name [array names db_registers] {
    if {[in_scope $name] && ![info exists synth_cells($name)]} {
        lappend lost_registers $name
    }
}
# scan outputs are tied low in the RTL and driven by the chains in the database
set changed_ports {}
foreach port $synth_outputs {
    if {[in_scope port:$port] && ![string match scan_out* $port]} {
        set net [[$block findBTerm $port] getNet]
        if {[synth_value $port] ne [db_value $net]} {
            lappend changed_ports $port
        }
    }
}

puts "eco_b: scope $scope"
puts "eco_b: [llength $new_registers] new registers"
foreach name $new_registers {
    puts [format "  %-40s %s" $name [lindex $synth_cells($name) 0]]
}
puts "eco_b: [llength $changed_pins] register inputs with a changed cone"
foreach item $changed_pins {
    puts [format "  %-40s %s" {*}$item]
}
if {[llength $lost_registers]} {
    puts "eco_b: [llength $lost_registers] registers of the database are not in stepping B: [lsort $lost_registers]"
}
if {[llength $changed_ports] || [llength $lost_registers]} {
    error "eco_b: [llength $changed_ports] changed output ports (first [lrange $changed_ports 0 3]) and\
        [llength $lost_registers] removed registers, which the ECO does not handle"
}

# slack of the changed registers before the edits
set base_slacks [dict create]
foreach item $changed_pins {
    lassign $item name pin
    set sta_pin [get_pins [$db_registers($name) getName]/$pin]
    dict set base_slacks $name/$pin [list [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
}

# every logic net of the database by its literal
set literal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} continue
    lappend db_by_literal([db_literal $net]) $net
    incr literal_nets
}
puts "eco_b: [array size db_by_literal] structural functions among $literal_nets nets of the database"

# edits
# Every connection made or broken is noted, so exactly those nets are routed again.
set touched [dict create]
proc note_net {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}
proc attach {iterm net} {
    note_net [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    note_net $net
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

set prefix eco_b
set serial 0
set added_cells {}
set added_names [dict create]
proc new_net {} {
    odb::dbNet_create $::block ${::prefix}_net_[incr ::serial]
}
proc new_cell {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    lappend ::added_cells $inst
    dict set ::added_names $name 1
    return $inst
}

proc remember {net literal} {
    set ::db_literals([$net getId]) $literal
    lappend ::db_by_literal($literal) $net
}

# new registers as scan flops, with their synthesized drive and Vt
foreach name $new_registers {
    set master [lindex $synth_cells($name) 0]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        error "eco_b: new register $name is a $master, which has no scan twin here"
    }
    set inst [new_cell SDFHx${drive}_ASAP7_75t_$vt [db_name $name]]
    set net [new_net]
    [$inst findITerm QN] connect $net
    set db_registers($name) $inst
    remember $net [expr {[node_literal leaf:reg:$name] | 1}]
}

# Each net of a new cone takes the nearest database net of the same literal, then the nearest net
# of the complement through an inverter, and only then a copy of the synthesized cell.
proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
lassign [centroid [lmap item $changed_pins { set db_registers([lindex $item 0]) }]] center_x center_y

proc nearest_net {literal} {
    global db_by_literal center_x center_y
    if {![info exists db_by_literal($literal)]} {
        return ""
    }
    set best ""
    foreach net $db_by_literal($literal) {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set distance inf
        } else {
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc realize {key} {
    global realized synth_driver synth_cells db_registers copies
    if {[info exists realized($key)]} {
        return $realized($key)
    }
    if {![string match const:* $key] && ![info exists synth_driver($key)]} {
        error "eco_b: $key, read by a new cone, has no driver in stepping B"
    }
    set literal [synth_literal $key]
    set net [nearest_net $literal]
    if {$net eq ""} {
        lassign [expr {[info exists synth_driver($key)] ? $synth_driver($key) : "const"}] kind cell pin
        if {$kind ne "cell"} {
            error "eco_b: $key, read by a new cone, is not in the database"
        }
        lassign $synth_cells($cell) master connections
        if {[is_leaf_master $master]} {
            if {![info exists db_registers($cell)]} {
                error "eco_b: $cell, read by a new cone, is not in the database"
            }
            set iterm [$db_registers($cell) findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco_b: $cell has no pin $pin in the database"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net]
                $iterm connect $net
            }
        } else {
            set source [nearest_net [expr {$literal ^ 1}]]
            if {$source ne ""} {
                set inverter [new_cell INVx1_ASAP7_75t_L ${::prefix}_cell_[incr ::serial]]
                attach [$inverter findITerm A] $source
                set net [new_net]
                attach [$inverter findITerm Y] $net
            } else {
                if {![info exists copies($cell)]} {
                    set copy [new_cell $master ${::prefix}_cell_[incr ::serial]]
                    set copies($cell) $copy
                    foreach input [input_pins $master] {
                        if {[dict exists $connections $input]} {
                            attach [$copy findITerm $input] [realize [dict get $connections $input]]
                        }
                    }
                }
                set net [new_net]
                attach [$copies($cell) findITerm $pin] $net
            }
        }
        remember $net $literal
    }
    set realized($key) $net
    return $net
}

# selects at the register inputs
# A changed input whose new function equals the old one except under a select keeps its old net,
# and one gate at the register takes the new value under that select. The late arbiter nets then
# pass one more gate instead of a copied cone. The select is the smallest net of stepping B that
# reads a new register and covers every difference. Each input's value under it is a kept net of
# stepping B, whose cone is built like any other.
proc popcount {value} {
    set count 0
    while {$value} {
        set value [expr {$value & ($value - 1)}]
        incr count
    }
    return $count
}

proc synth_cone {keys} {
    global synth_driver synth_cells
    set seen [dict create]
    while {[llength $keys]} {
        set keys [lassign $keys key]
        if {[dict exists $seen $key] || ![info exists synth_driver($key)]} continue
        dict set seen $key 1
        lassign $synth_driver($key) kind cell pin
        if {$kind ne "cell" || [is_leaf_master [lindex $synth_cells($cell) 0]]} continue
        lassign $synth_cells($cell) master connections
        foreach input [lindex [dict get [cell_model $master] $pin] 0] {
            lappend keys [dict get $connections $input]
        }
    }
    dict keys $seen
}

# The value under a select is stepping B's cone of the input with the select's node tied to its set
# value, and with every node that this implies tied too (the grant's reset, for one). Where the tied
# cone reaches a net kept by name in stepping B, that net's own cone is built, and the gates between
# it and the register (the reset term of another unit's register, for one) are copied as they are
# tied. Both agree with the input's new function wherever the select is set, because the tied nodes
# have those values there. Nets of the tied cone are never remembered for later matches, since they
# hold only under the select. A select under which some input reaches no kept net is not taken.
proc force_node {node value} {
    global forced node_keys
    if {[dict exists $forced $node]} return
    dict set forced $node $value
    if {![regexp {^([0-9]+) ([0-9,]+)$} $node_keys($node) -> table inputs]} return
    set inputs [split $inputs ,]
    set count [llength $inputs]
    set mask [expr {(1 << (1 << $count)) - 1}]
    set onset [expr {$value ? $table : ~$table & $mask}]
    foreach input $inputs index [lsearch -all $inputs *] {
        set word [projection $count $index]
        if {($onset & $word) == 0} {
            force_node $input 0
        } elseif {($onset & ~$word & $mask) == 0} {
            force_node $input 1
        }
    }
}

proc force_literal {literal} {
    force_node [expr {$literal >> 1}] [expr {($literal & 1) ^ 1}]
}

proc cofactor_literal {key} {
    global cofactors forced synth_driver synth_cells
    if {[info exists cofactors($key)]} {
        return $cofactors($key)
    }
    set literal [synth_literal $key]
    set node [expr {$literal >> 1}]
    if {[dict exists $forced $node]} {
        set literal [expr {[dict get $forced $node] ^ ($literal & 1)}]
    } elseif {[info exists synth_driver($key)] && [lindex $synth_driver($key) 0] eq "cell"} {
        lassign $synth_driver($key) kind cell pin
        lassign $synth_cells($cell) master connections
        set model [cell_model $master]
        if {[dict exists $model $pin]} {
            set literals {}
            foreach input [lindex [dict get $model $pin] 0] {
                dict set literals $input [cofactor_literal [dict get $connections $input]]
            }
            set literal [gate_literal $model $pin $literals]
        }
    }
    set cofactors($key) $literal
}

proc kept_net {literal} {
    global kept_nets
    if {[info exists kept_nets($literal)]} {
        return [lindex $kept_nets($literal) 0]
    }
    return ""
}

# kept nets reached through the nets that the tied nodes change
proc kept_under {key} {
    global walked synth_driver synth_cells
    if {[info exists walked($key)]} {
        return {}
    }
    set walked($key) 1
    set literal [cofactor_literal $key]
    if {$literal < 2 || $literal == [synth_literal $key]} {
        return {}
    }
    foreach polarity {0 1} {
        set kept [kept_net [expr {$literal ^ $polarity}]]
        if {$kept ne ""} {
            return [list $kept]
        }
    }
    set found {}
    lassign $synth_driver($key) kind cell pin
    lassign $synth_cells($cell) master connections
    foreach input [lindex [dict get [cell_model $master] $pin] 0] {
        lappend found {*}[kept_under [dict get $connections $input]]
    }
    lsort -unique $found
}

proc realize_value {key} {
    global valued value_copies synth_driver synth_cells tie_high tie_low
    if {[info exists valued($key)]} {
        return $valued($key)
    }
    set literal [cofactor_literal $key]
    set inverted 0
    if {$literal == [synth_literal $key]} {
        set net [realize $key]
    } elseif {$literal < 2} {
        set net [nearest_net $literal]
        if {$net eq ""} {
            lassign [expr {$literal ? $tie_high : $tie_low}] master pin
            set tie [new_cell $master ${::prefix}_cell_[incr ::serial]]
            set net [new_net]
            attach [$tie findITerm $pin] $net
        }
    } elseif {[kept_net $literal] ne ""} {
        set net [realize [kept_net $literal]]
    } elseif {[kept_net [expr {$literal ^ 1}]] ne ""} {
        set net [realize [kept_net [expr {$literal ^ 1}]]]
        set inverted 1
    } elseif {[nearest_net $literal] ne ""} {
        set net [nearest_net $literal]
    } elseif {[nearest_net [expr {$literal ^ 1}]] ne ""} {
        set net [nearest_net [expr {$literal ^ 1}]]
        set inverted 1
    } else {
        lassign $synth_driver($key) kind cell pin
        lassign $synth_cells($cell) master connections
        if {![info exists value_copies($cell)]} {
            set copy [new_cell $master ${::prefix}_cell_[incr ::serial]]
            set value_copies($cell) $copy
            foreach input [input_pins $master] {
                if {[dict exists $connections $input]} {
                    attach [$copy findITerm $input] [realize_value [dict get $connections $input]]
                }
            }
        }
        set net [new_net]
        attach [$value_copies($cell) findITerm $pin] $net
    }
    if {$inverted} {
        set inverter [new_cell INVx1_ASAP7_75t_L ${::prefix}_cell_[incr ::serial]]
        attach [$inverter findITerm A] $net
        set net [new_net]
        attach [$inverter findITerm Y] $net
    }
    set valued($key) $net
    return $net
}

# An input whose new cone reads no new register (stepping B's retransmit_waiting) changed for a
# reason of its own, which no select of the new registers covers: its cone is copied.
set select_pins {}
set differ 0
foreach item $changed_pins {
    lassign $item name pin
    set old_net [[$db_registers($name) findITerm $pin] getNet]
    if {$old_net eq "NULL"} continue
    set key [dict get [lindex $synth_cells($name) 1] $pin]
    if {![reads_new_register $key]} {
        puts "eco_b: $name/$pin reads no new register, so its cone is copied"
        continue
    }
    set old [db_value $old_net]
    set new [synth_value $key]
    set differ [expr {$differ | ($old ^ $new)}]
    lappend select_pins [list $name $pin $old_net $new $key]
}

set outside $differ
foreach name $new_registers {
    set outside [expr {$outside & ~[leaf reg:$name] & $mask}]
}
puts "eco_b: changed inputs differ in [popcount $differ] of $width patterns, [popcount $outside] of them with every new register low"
foreach item $select_pins {
    lassign $item name pin old_net new
    puts [format "  %-40s %4d %4d" $name/$pin [popcount [expr {[db_value $old_net] ^ $new}]] \
        [popcount [expr {([db_value $old_net] ^ $new) & $outside}]]]
}

# Besides the cones of the changed inputs, the named nets of the new registers' units are tried:
# a select kept as a net of its own in the RTL need not feed those cones, since synthesis may
# rebuild its readers from the select's own inputs.
set select_keys [synth_cone [lmap item $select_pins { lindex $item 4 }]]
set unit_prefixes [lsort -unique [lmap name $new_registers { regsub {\.[^.]*$} $name . }]]
foreach key [array names synth_driver] {
    if {[lindex $synth_driver($key) 0] ne "cell" || $key in $new_registers} continue
    foreach unit_prefix $unit_prefixes {
        if {[string first $unit_prefix $key] == 0 && $key ni $select_keys} {
            lappend select_keys $key
        }
    }
}
set candidates {}
foreach key $select_keys {
    if {![reads_new_register $key]} continue
    foreach polarity {0 1} {
        set value [synth_value $key]
        if {$polarity} {
            set value [expr {~$value & $mask}]
        }
        if {$value == 0 || ($differ & ~$value) != 0} continue
        lappend candidates [list [popcount $value] synth $key $polarity $value]
    }
}
# A select that synthesis merged into larger gates is looked for as a new register ANDed with a
# database net.
if {![llength $candidates]} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            db_value $net
        }
    }
    foreach name $new_registers {
        set register [leaf reg:$name]
        foreach value [array names db_pool] {
            foreach polarity {0 1} {
                set select [expr {$register & ($polarity ? ~$value & $mask : $value)}]
                if {$select == 0 || ($differ & ~$select) != 0} continue
                set id [lindex $db_pool($value) 0]
                lappend candidates [list [popcount $select] gate [list $name $db_nets($id)] $polarity $select]
            }
        }
    }
}

puts "eco_b: [llength $candidates] select candidates among [llength $select_keys] nets"

# nets kept by name in the new registers' units that read no new register, not register outputs
set kept_keys {}
foreach key [lsort [array names synth_driver]] {
    lassign $synth_driver($key) kind cell
    if {$kind ne "cell" || [regexp {^_[0-9]+_$} $key] || [is_leaf_master [lindex $synth_cells($cell) 0]] ||
        [lsearch -exact $unit_prefixes [regsub {\.[^.]*$} $key .]] < 0} continue
    set literal [synth_literal $key]
    if {$literal < 2 || [string match leaf:* $node_keys([expr {$literal >> 1}])] || [reads_new_register $key]} continue
    lappend kept_keys $key
}
puts "eco_b: [llength $kept_keys] kept nets for the values under a select"

set choices {}
foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 19] {
    lassign $candidate size select_kind select_key select_polarity select_value
    set forced [dict create]
    if {$select_kind eq "synth"} {
        force_literal [expr {[synth_literal $select_key] ^ $select_polarity}]
    } else {
        lassign $select_key register_name term_net
        force_literal [node_literal leaf:reg:$register_name]
        force_literal [expr {[db_literal $term_net] ^ $select_polarity}]
    }
    array unset cofactors
    array unset kept_nets
    foreach key $kept_keys {
        lappend kept_nets([cofactor_literal $key]) $key
    }
    set choices {}
    foreach item $select_pins {
        lassign $item name pin old_net new key
        set literal [cofactor_literal $key]
        array unset walked
        set kept [kept_under $key]
        if {$literal >= 2 && ![llength $kept]} {
            puts "eco_b: select $select_kind $select_key ([popcount $select_value] patterns) leaves $name/$pin without a kept net"
            set choices {}
            break
        }
        lappend choices [expr {$literal < 2 ? "const:$literal" : [list $key $kept]}]
    }
    if {[llength $choices]} break
}

# proofs
# A net of a new cone that no literal matches can still equal a database net that the patterns pair
# with it, such as the replay list's flags, which the two syntheses built differently. Each such
# pair is written out as two netlists over the same leaves and proved with Yosys's equiv_simple,
# and only the proved pairs are added to the literals.
proc plan {key} {
    global planned synth_driver synth_cells
    if {[info exists planned($key)] || ![info exists synth_driver($key)]} return
    set planned($key) 1
    set literal [synth_literal $key]
    if {[nearest_net $literal] ne "" || [nearest_net [expr {$literal ^ 1}]] ne ""} return
    lassign $synth_driver($key) kind cell pin
    if {$kind ne "cell" || [is_leaf_master [lindex $synth_cells($cell) 0]]} return
    lappend ::proof_keys $key
    lassign $synth_cells($cell) master connections
    foreach input [input_pins $master] {
        if {[dict exists $connections $input]} {
            plan [dict get $connections $input]
        }
    }
}

proc plan_value {key} {
    global planned_values synth_driver synth_cells
    if {[info exists planned_values($key)]} return
    set planned_values($key) 1
    set literal [cofactor_literal $key]
    if {$literal == [synth_literal $key]} {
        plan $key
    } elseif {[kept_net $literal] ne ""} {
        plan [kept_net $literal]
    } elseif {[kept_net [expr {$literal ^ 1}]] ne ""} {
        plan [kept_net [expr {$literal ^ 1}]]
    } elseif {$literal >= 2 && [nearest_net $literal] eq "" && [nearest_net [expr {$literal ^ 1}]] eq ""} {
        lassign $synth_driver($key) kind cell pin
        lassign $synth_cells($cell) master connections
        foreach input [input_pins $master] {
            if {[dict exists $connections $input]} {
                plan_value [dict get $connections $input]
            }
        }
    }
}

set proof_keys {}
if {[llength $choices]} {
    foreach item $select_pins choice $choices {
        if {![string match const:* $choice]} {
            plan_value [lindex $item 4]
        }
    }
    if {$select_kind eq "synth"} {
        plan $select_key
    }
}
foreach item $changed_pins {
    if {[llength $choices] && [lsearch -exact -index 0 $select_pins [lindex $item 0]] >= 0} continue
    plan [dict get [lindex $synth_cells([lindex $item 0]) 1] [lindex $item 1]]
}
foreach name $new_registers {
    lassign $synth_cells($name) master connections
    foreach pin [input_pins $master] {
        if {$pin ne "CLK" && [dict exists $connections $pin]} {
            plan [dict get $connections $pin]
        }
    }
}

# up to two database nets for each, the nearest of those whose leaves all lie within its own
set pairs {}
if {[llength $proof_keys]} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            db_value $net
        }
    }
}
foreach key $proof_keys {
    set value [synth_value $key]
    set support [synth_support $key]
    set found {}
    foreach polarity {0 1} {
        set wanted [expr {$polarity ? ~$value & $mask : $value}]
        if {$wanted == 0 || $wanted == $mask || ![info exists db_pool($wanted)]} continue
        foreach id $db_pool($wanted) {
            set net $db_nets($id)
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inside 1
            foreach leaf [db_support $net] {
                if {$leaf ni $support} {
                    set inside 0
                    break
                }
            }
            if {!$inside} continue
            lassign [[$driver getInst] getLocation] x y
            lappend found [list [expr {abs($x - $center_x) + abs($y - $center_y)}] $net $polarity]
        }
    }
    foreach item [lrange [lsort -integer -index 0 $found] 0 1] {
        lappend pairs [list $key {*}[lrange $item 1 2]]
    }
}

# Both netlists take every leaf as an input named after it, and pair N as the output pair_N.
proc verilog_name {name} {
    return "\\$name "
}

proc leaf_assign {lines_name wire leaf inverted} {
    upvar $lines_name lines
    lappend ::proof_leaves $leaf
    lappend lines "  assign [verilog_name $wire] = [expr {$inverted ? "~" : ""}][verilog_name l.$leaf];"
}

proc synth_proof_netlist {keys} {
    global synth_driver synth_cells
    set lines {}
    set wires {}
    set seen [dict create]
    while {[llength $keys]} {
        set keys [lassign $keys key]
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        lappend wires s.$key
        if {[string match const:* $key]} {
            lappend lines "  assign [verilog_name s.$key] = 1'b[string index $key end];"
        } elseif {![info exists synth_driver($key)]} {
            leaf_assign lines s.$key undriven:synth:$key 0
        } else {
            lassign $synth_driver($key) kind cell pin
            if {$kind eq "port"} {
                leaf_assign lines s.$key port:$key 0
                continue
            }
            lassign $synth_cells($cell) master connections
            if {[is_leaf_master $master]} {
                leaf_assign lines s.$key [leaf_name $cell $pin] [expr {$pin eq "QN"}]
                continue
            }
            if {[dict exists $seen cell:$cell]} continue
            dict set seen cell:$cell 1
            set pins {}
            dict for {name net} $connections {
                lappend pins ".$name\([verilog_name s.$net]\)"
                if {$name in [input_pins $master]} {
                    lappend keys $net
                } else {
                    lappend wires s.$net
                }
            }
            lappend lines "  $master [verilog_name s.cell.$cell]\([join $pins ,]\);"
        }
    }
    list $wires $lines
}

proc db_proof_netlist {nets} {
    set lines {}
    set wires {}
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set id [$net getId]
        if {[dict exists $seen $id]} continue
        dict set seen $id 1
        lappend wires d.$id
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]]} {
                leaf_assign lines d.$id port:[[lindex [$net getBTerms] 0] getName] 0
            } else {
                leaf_assign lines d.$id undriven:db:$id 0
            }
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[is_leaf_master $master]} {
            leaf_assign lines d.$id [leaf_name [db_leaf_name $inst] $pin] [expr {$pin eq "QN"}]
            continue
        }
        if {[dict exists $seen inst:[$inst getId]]} continue
        dict set seen inst:[$inst getId] 1
        set pins {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lappend pins ".[[$iterm getMTerm] getName]\([verilog_name d.[$other getId]]\)"
            if {[$iterm isInputSignal]} {
                lappend nets $other
            } else {
                lappend wires d.[$other getId]
            }
        }
        lappend lines "  $master [verilog_name d.inst.[$inst getId]]\([join $pins ,]\);"
    }
    list $wires $lines
}

set proved 0
if {[llength $pairs]} {
    set proof_leaves {}
    lassign [synth_proof_netlist [lmap pair $pairs { lindex $pair 0 }]] synth_wires synth_lines
    lassign [db_proof_netlist [lmap pair $pairs { lindex $pair 1 }]] db_wires db_lines
    set index 0
    set outputs [lmap pair $pairs { format pair_%d [incr index] }]
    set ports [concat [lmap leaf [lsort -unique $proof_leaves] { verilog_name l.$leaf }] $outputs]
    set handle [open $out/eco_b_proof.v w]
    foreach module {gold gate} wires [list $synth_wires $db_wires] lines [list $synth_lines $db_lines] {
        puts $handle "module $module ([join $ports ,]);"
        foreach leaf [lsort -unique $proof_leaves] {
            puts $handle "  input [verilog_name l.$leaf];"
        }
        foreach output $outputs {
            puts $handle "  output $output;"
        }
        foreach wire [lsort -unique $wires] {
            puts $handle "  wire [verilog_name $wire];"
        }
        puts $handle [join $lines \n]
        foreach output $outputs pair $pairs {
            lassign $pair key net polarity
            set source [expr {$module eq "gold" ? "s.$key" : "d.[$net getId]"}]
            puts $handle "  assign $output = [expr {$module eq "gate" && $polarity ? "~" : ""}][verilog_name $source];"
        }
        puts $handle "endmodule"
    }
    close $handle

    set handle [open $out/eco_b_proof.ys w]
    foreach lib [std_libs SS] {
        if {![string match *SEQ* $lib]} {
            puts $handle "read_liberty $lib"
        }
    }
    puts $handle "read_verilog $out/eco_b_proof.v"
    puts $handle "hierarchy -check"
    puts $handle "flatten -noscopeinfo gold gate"
    puts $handle "equiv_make gold gate equiv"
    puts $handle "hierarchy -top equiv"
    puts $handle "equiv_simple"
    puts $handle "tee -o $reports/eco_b_proof.txt equiv_status"
    close $handle
    exec yosys -q -s $out/eco_b_proof.ys > $out/eco_b_proof.log 2>@1

    set handle [open $reports/eco_b_proof.txt]
    set status [read $handle]
    close $handle
    if {![regexp {Found ([0-9]+) \$equiv cells} $status -> total] || $total != [llength $pairs]} {
        error "eco_b: Yosys checked [expr {[info exists total] ? $total : 0}] of [llength $pairs] pairs, see $reports/eco_b_proof.txt"
    }
    set unproved [lsort -unique [regexp -all -inline {pair_[0-9]+_gold} $status]]
    foreach output $outputs pair $pairs {
        if {"${output}_gold" in $unproved} continue
        lassign $pair key net polarity
        lappend db_by_literal([expr {[synth_literal $key] ^ $polarity}]) $net
        incr proved
    }
}
puts "eco_b: [llength $proof_keys] nets without a structural match, [llength $pairs] pairs tried, $proved proved"

set late_pins {}
if {[llength $choices]} {
    set select_low ""
    if {$select_kind eq "synth"} {
        set select_net [realize $select_key]
        if {$select_polarity} {
            set select_low $select_net
            set select_net ""
        }
    } else {
        # the new registers are scan flops with QN only: select = !QN & net = NOR2(QN, !net)
        lassign $select_key register_name term_net
        if {!$select_polarity} {
            set inverter [new_cell INVx1_ASAP7_75t_R ${::prefix}_cell_[incr ::serial]]
            attach [$inverter findITerm A] $term_net
            set term_net [new_net]
            attach [$inverter findITerm Y] $term_net
        }
        set gate [new_cell NOR2x1_ASAP7_75t_R ${::prefix}_cell_[incr ::serial]]
        attach [$gate findITerm A] [[$db_registers($register_name) findITerm QN] getNet]
        attach [$gate findITerm B] $term_net
        set select_net [new_net]
        attach [$gate findITerm Y] $select_net
    }
    proc select_net {high} {
        global select_net select_low
        set wanted [expr {$high ? "select_net" : "select_low"}]
        if {[set $wanted] eq ""} {
            set inverter [new_cell INVx2_ASAP7_75t_R ${::prefix}_cell_[incr ::serial]]
            attach [$inverter findITerm A] [set [expr {$high ? "select_low" : "select_net"}]]
            set $wanted [new_net]
            attach [$inverter findITerm Y] [set $wanted]
        }
        set $wanted
    }
    foreach item $select_pins choice $choices {
        lassign $item name pin old_net
        set iterm [$db_registers($name) findITerm $pin]
        set out_net [new_net]
        if {$choice eq "const:0"} {
            puts "eco_b: $name/$pin takes 0 under the select"
            set gate [new_cell AND2x2_ASAP7_75t_SL ${::prefix}_cell_[incr ::serial]]
            attach [$gate findITerm A] $old_net
            attach [$gate findITerm B] [select_net 0]
        } elseif {$choice eq "const:1"} {
            puts "eco_b: $name/$pin takes 1 under the select"
            set gate [new_cell OR2x2_ASAP7_75t_SL ${::prefix}_cell_[incr ::serial]]
            attach [$gate findITerm A] $old_net
            attach [$gate findITerm B] [select_net 1]
        } else {
            lassign $choice key kept
            set value_net [realize_value $key]
            puts "eco_b: $name/$pin takes [join $kept {, }] under the select"
            set gate [new_cell AO22x2_ASAP7_75t_SL ${::prefix}_cell_[incr ::serial]]
            attach [$gate findITerm A1] $old_net
            attach [$gate findITerm A2] [select_net 0]
            attach [$gate findITerm B1] $value_net
            attach [$gate findITerm B2] [select_net 1]
        }
        attach [$gate findITerm Y] $out_net
        attach $iterm $out_net
        lappend late_pins [list $name $pin]
    }
    puts "eco_b: [llength $late_pins] register inputs patched by a select set in $size of $width patterns"
} else {
    puts "eco_b: no select covers the changed register inputs; their cones are copied"
}

set old_nets {}
foreach item $changed_pins {
    if {$item in $late_pins} continue
    lassign $item name pin
    set iterm [$db_registers($name) findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    attach $iterm [realize [dict get [lindex $synth_cells($name) 1] $pin]]
}
foreach name $new_registers {
    lassign $synth_cells($name) master connections
    foreach pin [input_pins $master] {
        if {$pin ne "CLK" && [dict exists $connections $pin]} {
            attach [$db_registers($name) findITerm $pin] [realize [dict get $connections $pin]]
        }
    }
}

# gates left without loads
set removed_cells 0
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {[is_leaf_master [[$inst getMaster] getName]]} continue
    set outputs_used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set outputs_used 1
        }
    }
    if {$outputs_used} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
            note_net [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed_cells
    lappend old_nets {*}$inputs
}

# the patched cones against stepping B on a fresh set of patterns
set width 8192
set mask [expr {(1 << $width) - 1}]
expr {srand(11)}
array unset leaves
array unset synth_values
array unset db_values
set mismatches {}
foreach item [concat $changed_pins [lmap name $new_registers { list $name D }]] {
    lassign $item name pin
    set net [[$db_registers($name) findITerm $pin] getNet]
    if {[synth_value [dict get [lindex $synth_cells($name) 1] $pin]] ne [db_value $net]} {
        lappend mismatches $name/$pin
    }
}
if {[llength $mismatches]} {
    error "eco_b: patched cones differ from stepping B at $mismatches"
}
puts "eco_b: patched cones agree with stepping B on $width new patterns"

# first places for the new cells
# Each new cell starts at the changed registers' centre and is moved to the mean of the cells on its
# nets a few times over. Wide nets are left out of the mean.
foreach inst $added_cells {
    $inst setLocation $center_x $center_y
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added_cells {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                lassign [$other_inst getLocation] other_x other_y
                incr x $other_x
                incr y $other_y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        }
    }
}

# clock and scan of the new registers
# A new flop takes the clock leaf net and scan enable of the nearest register of its own unit on
# the same synthesized clock, and joins the chain just ahead of it.
proc chain_of {inst} {
    set net [[$inst findITerm SI] getNet]
    set steps 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
                return [list $index $steps]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco_b: chain of [$inst getName] ends without a scan input"
        }
        set previous [$driver getInst]
        set master [[$previous getMaster] getName]
        if {[string match SDF* $master]} {
            set net [[$previous findITerm SI] getNet]
            incr steps
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$previous findITerm A] getNet]
        } else {
            error "eco_b: chain of [$inst getName] passes $master [$previous getName]"
        }
    }
}

set handle [open $base/scan_chains.txt]
set chain_lines [split [string trimright [read $handle] \n] \n]
close $handle

foreach name $new_registers {
    set inst $db_registers($name)
    set clock [dict get [lindex $synth_cells($name) 1] CLK]
    set unit [lindex [split $name .] 0]
    lassign [$inst getLocation] x y
    set neighbour ""
    foreach cell $synth_registers {
        if {![string match $unit.* $cell] || $cell in $new_registers || ![info exists db_registers($cell)]} continue
        lassign $synth_cells($cell) master connections
        if {![string match DFF* $master] || [dict get $connections CLK] ne $clock} continue
        lassign [$db_registers($cell) getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$neighbour eq "" || $distance < $best_distance} {
            set neighbour $db_registers($cell)
            set best_distance $distance
        }
    }
    if {$neighbour eq ""} {
        error "eco_b: no register of $unit on $clock for $name"
    }
    attach [$inst findITerm CLK] [[$neighbour findITerm CLK] getNet]
    attach [$inst findITerm SE] [[$neighbour findITerm SE] getNet]

    lassign [chain_of $neighbour] chain steps
    set scan_in [$neighbour findITerm SI]
    attach [$inst findITerm SI] [$scan_in getNet]
    attach $scan_in [[$inst findITerm QN] getNet]
    regexp {^\s*([0-9]+)\s+(\S+)\s+([0-9]+)\s+(\S+)\s+(\S+)} [lindex $chain_lines $chain] -> index domain length first last
    if {$steps == 0} {
        set first [$inst getName]
    }
    lset chain_lines $chain [format "%2d %-8s %5d %s %s" $index $domain [expr {$length + 1}] $first $last]
    puts "eco_b: $name clocked from [[[$neighbour findITerm CLK] getNet] getName] ahead of [$neighbour getName] in chain $chain"
}

set handle [open $out/scan_chains.txt w]
puts $handle [join $chain_lines \n]
close $handle

# legalize only the new cells
# Every other placed cell is locked, so none moves under its wires.
foreach inst $added_cells {
    $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 1 -right 1
proc legalize_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::added_names [$inst getName]]} {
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
legalize_new_cells
global_connect

proc moved_cells {} {
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::cells_before $name] && [dict get $::cells_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            incr moved
        }
    }
    return $moved
}
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        note_net [$iterm getNet]
    }
}

# the stepping allows 300 cells added or moved
set cell_limit 300
set moved_cells [moved_cells]
puts "eco_b: [llength $added_cells] cells added, $moved_cells moved, $removed_cells removed, [dict size $touched] nets to route"
if {[llength $added_cells] + $moved_cells > $cell_limit} {
    error "eco_b: [expr {[llength $added_cells] + $moved_cells}] cells added or moved, limit $cell_limit"
}

# sizes of the new cells
# The cells come as synthesis mapped them. Each new cell in turn takes the drive and Vt (LVT or
# SLVT) of its kind that gives the least negative setup slack at SS summed over the ECO's register
# inputs, as long as the design's worst slack gets no worse. Sizing runs on placement estimates
# within the same incremental routing session: a second session after the first one's end moved
# clock arrivals across the die in a trial (FF hold TNS from -9.6 to -29.0 ns).
estimate_parasitics -placement
set eco_items [concat $changed_pins [lmap name $new_registers { list $name D }]]
set eco_pins [lmap item $eco_items {
    get_pins [$db_registers([lindex $item 0]) getName]/[lindex $item 1]
}]
proc eco_slack {} {
    tcl::mathfunc::min {*}[lmap pin $::eco_pins { get_property $pin slack_max }]
}
proc eco_negative_slack {} {
    tcl::mathop::+ {*}[lmap pin $::eco_pins { expr {min(0.0, [get_property $pin slack_max])} }]
}
proc design_slack {} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]
}
puts "eco_b: worst slack of the ECO's register inputs [format %.1f [eco_slack]] ps before sizing"

set kinds [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(.+)x[0-9]+f?_ASAP7_75t_(L|SL)$} [$master getName] -> kind]} {
            dict lappend kinds $kind [$master getName]
        }
    }
}

for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $added_cells {
        if {![regexp {^(.+)x[0-9]+f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> kind] ||
            ![dict exists $kinds $kind] || [string match TIE* $kind]} continue
        set name [$inst getName]
        set best [[$inst getMaster] getName]
        set best_total [eco_negative_slack]
        set floor [design_slack]
        foreach candidate [dict get $kinds $kind] {
            if {$candidate eq $best} continue
            replace_cell $name $candidate
            set total [eco_negative_slack]
            if {$total > $best_total + 0.5 && [design_slack] >= $floor - 0.5} {
                set best $candidate
                set best_total $total
            }
        }
        if {$best ne [[$inst getMaster] getName]} {
            replace_cell $name $best
        }
    }
}
puts "eco_b: worst slack of the ECO's register inputs [format %.1f [eco_slack]] ps after sizing"

legalize_new_cells
set moved_cells [moved_cells]
puts "eco_b: [llength $added_cells] cells added, $moved_cells moved after sizing"
if {[llength $added_cells] + $moved_cells > $cell_limit} {
    error "eco_b: [expr {[llength $added_cells] + $moved_cells}] cells added or moved, limit $cell_limit"
}

# wires of the changed nets
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# The incremental routing of the ECO's nets stops with GRT-0116 on congestion and writes no report
# (seen on a base database whose swapped cells' nets had lost their wires). Congestion is allowed so
# that a trial without detailed routing still reports its timing, the congested cells are counted,
# and detailed routing does not start while any remains.
file delete -force $reports/eco_b_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_b_congestion.rpt
set congestion_items 0
if {[file exists $reports/eco_b_congestion.rpt]} {
    set handle [open $reports/eco_b_congestion.rpt]
    set congestion_items [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "eco_b: $congestion_items congested global-routing cells after the incremental routing"
set eco_b_route [expr {![info exists ::env(FLOW_ECO_B_ROUTE)] || $::env(FLOW_ECO_B_ROUTE)}]
if {$congestion_items && $eco_b_route} {
    error "eco_b: global routing left $congestion_items congested cells"
}

report_stage_timing eco_b global_routing
set handle [open $reports/eco_b_registers.txt w]
puts $handle [format "%-40s %12s %12s %12s %12s" pin "base setup" "setup" "base hold" "hold"]
foreach item $eco_items pin $eco_pins {
    set name [join $item /]
    set base_setup -
    set base_hold -
    if {[dict exists $base_slacks $name]} {
        lassign [lmap slack [dict get $base_slacks $name] { format %.1f $slack }] base_setup base_hold
    }
    puts $handle [format "%-40s %12s %12.1f %12s %12.1f" $name $base_setup [get_property $pin slack_max] \
        $base_hold [get_property $pin slack_min]]
}
close $handle

write_verilog -remove_cells {TAPCELL* FILLER*} $out/5_eco.v
write_db $out/5_eco_global_route.odb

# detailed routing of the changed nets
# FLOW_ECO_B_ROUTE=0 stops after global routing, for trials on a machine without the memory of a
# full routing pass (about 45 GB).
if {[info exists ::env(FLOW_ECO_B_ROUTE)] && !$::env(FLOW_ECO_B_ROUTE)} {
    puts "eco_b: detailed routing left out"
    exit
}
set end_iteration [expr {[info exists ::env(FLOW_DR_END_ITER)] ? $::env(FLOW_DR_END_ITER) : 64}]
detailed_route -output_drc $reports/eco_b_drc.rpt \
    -droute_end_iter $end_iteration \
    -verbose 1
check_antennas -report_file $reports/eco_b_antennas.txt
write_db $out/5_eco.odb
