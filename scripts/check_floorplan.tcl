set level $::env(LEVEL)
set database build/$level/4_place.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
set settings flow/settings/$level.tcl
if {[info exists ::env(SETTINGS)]} {
    set settings $::env(SETTINGS)
}
source $settings
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0

proc verdict {name good detail} {
    global passed failed
    set detail [string trim $detail]
    if {$good} {
        incr passed
        puts "check $name: pass ($detail)"
    } else {
        incr failed
        puts "check $name: FAIL ($detail)"
    }
}

proc microns {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# TARGETS
# Utilisation is the plan's, counted as signoff does (cells, taps and macros over the core).
# A repaired database lies within the tolerance of it. One from before repair may lie lower
# by the flow's repair allowance, which the core was sized to leave.
set targets {
    tpf_bank {utilisation 0.54 pin_sides {right *} top_layer M6}
    tpf_seq  {utilisation 0.56 pin_sides {left {dsc_* prb_*} bottom {sl0_* sl1_* sl2_* sl3_*}} top_layer M6}
    tpf_top  {utilisation {} pin_sides {top {mu0_* mu1_* mu_*} bottom {sl0_* sl1_* sl2_* sl3_*} left {dsc_* prb_* apb_* scan_* clk rst_n}} top_layer M7 aspect 1.4}
}
set target [dict get $targets $level]
set utilisation_tolerance 0.03
set settings_tolerance 0.005

# UTILISATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilisation [expr {$used_area / $core_area}]
set wanted [dict get $target utilisation]
if {$wanted ne ""} {
    verdict utilisation_setting [expr {abs($core_utilisation - $wanted) <= $settings_tolerance}] \
        "settings give [format %.3f $core_utilisation], the plan [format %.2f $wanted]"
    set lowest [expr {$wanted / (1.0 + $repair_allowance) - $utilisation_tolerance}]
    set highest_utilisation [expr {$wanted + $utilisation_tolerance}]
    verdict utilisation [expr {$utilisation >= $lowest && $utilisation <= $highest_utilisation}] \
        "[format %.1f [expr {100 * $utilisation}]]% placed, from [format %.1f [expr {100 * $lowest}]] to [format %.1f [expr {100 * $highest_utilisation}]]"
}

# MACRO KEEP-OUTS
# The rows stop short of every macro's halo at any stage. Cells are judged only once they
# stand on rows: global placement leaves some inside a halo, and legalisation moves them out.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [expr {round($macro_halo_um * $dbu)}]
set row_origins [dict create]
foreach row [$block getRows] {
    dict set row_origins [[$row getBBox] yMin] 1
}
set off_row 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {![dict exists $row_origins [[$inst getBBox] yMin]]} {
        incr off_row
    }
}
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
            lappend intruders "row [$row getName] at [$macro getName]"
        }
    }
    if {$off_row} continue
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
if {$off_row} {
    set judged "rows only, $off_row cells not yet legalised"
} else {
    set judged "rows and cells"
}
verdict keepout_setting [expr {$macro_halo_um > 0}] "halo [format %.2f $macro_halo_um] um"
verdict keepout [expr {[llength $intruders] == 0}] "[llength $macros] macros, $judged, [llength $intruders] inside a halo [lrange $intruders 0 2]"

# MACRO ORIENTATION
# A macro's pin edge is the side of its box nearest the mean of its signal pins. Every pin edge
# must face open core, and in the bank the SRAMs stand in pairs whose pin edges face each other.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distance [dict create \
        left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
        bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

set blocked {}
foreach macro $macros {
    set box [$macro getBBox]
    set edge [pin_edge $macro]
    switch $edge {
        left   { set gap [expr {[$box xMin] - [$core xMin]}] }
        right  { set gap [expr {[$core xMax] - [$box xMax]}] }
        bottom { set gap [expr {[$box yMin] - [$core yMin]}] }
        top    { set gap [expr {[$core yMax] - [$box yMax]}] }
    }
    if {$gap < 2 * $halo} {
        lappend blocked "[$macro getName] faces the core edge"
    }
}
if {$level ne "tpf_top"} {
    verdict pin_edges [expr {[llength $blocked] == 0}] "[llength $macros] macros $blocked"
}

if {$level eq "tpf_bank"} {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
    set facing 0
    foreach {west east} $row {
        if {[pin_edge $west] eq "right" && [pin_edge $east] eq "left" && [[$west getBBox] yMin] == [[$east getBBox] yMin]} {
            incr facing
        }
    }
    verdict facing_pairs [expr {[llength $row] == 4 && $facing == 2}] "$facing of 2 pairs face each other, orientations [lmap inst $row {$inst getOrient}]"
}

# PARTITIONS
# The top's partitions are its black boxes. The spine is the gap between the two bank
# columns. Every other gap where two partitions face each other with none between is a plain
# channel, held to the specification's 12 um.
if {$level eq "tpf_top"} {
    set partitions {}
    set banks {}
    foreach inst $macros {
        set master_name [[$inst getMaster] getName]
        if {$master_name ni $synth_blackboxes} continue
        lappend partitions $inst
        if {$master_name eq "tpf_bank"} {
            lappend banks $inst
        }
    }

    set centre_sum 0.0
    foreach bank $banks {
        set centre_sum [expr {$centre_sum + ([[$bank getBBox] xMin] + [[$bank getBBox] xMax]) / 2.0}]
    }
    set bank_centre [expr {$centre_sum / [llength $banks]}]
    set die [$block getDieArea]
    set spine_west [$die xMin]
    set spine_east [$die xMax]
    set wrong_orientation {}
    foreach bank $banks {
        set box [$bank getBBox]
        if {([$box xMin] + [$box xMax]) / 2.0 < $bank_centre} {
            set spine_west [expr {max($spine_west, [$box xMax])}]
            set wanted_orientation R0
        } else {
            set spine_east [expr {min($spine_east, [$box xMin])}]
            set wanted_orientation MY
        }
        if {[$bank getOrient] ne $wanted_orientation} {
            lappend wrong_orientation "[$bank getName] [$bank getOrient], not $wanted_orientation"
        }
    }
    verdict bank_orientation [expr {[llength $banks] == 4 && [llength $wrong_orientation] == 0}] \
        "[llength $banks] banks, west R0 and east MY [lrange $wrong_orientation 0 3]"
    set spine [microns [expr {$spine_east - $spine_west}]]
    verdict spine [expr {$spine >= $spine_um}] "[format %.2f $spine] um between the bank columns, the settings [format %.2f $spine_um]"

    set channel_limit_um 12.0
    set channels {}
    set wide {}
    foreach a $partitions {
        set box_a [$a getBBox]
        foreach b $partitions {
            set box_b [$b getBBox]
            foreach axis {x y} {
                if {$axis eq "x"} {
                    set near [$box_a xMax]
                    set far [$box_b xMin]
                    set overlap [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
                } else {
                    set near [$box_a yMax]
                    set far [$box_b yMin]
                    set overlap [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
                }
                if {$far < $near || $overlap <= 0} continue

                # The spine is no channel.
                if {$axis eq "x" && $near <= $spine_west && $far >= $spine_east} continue

                # Only neighbours form a channel.
                set between 0
                foreach c $partitions {
                    set box_c [$c getBBox]
                    if {$axis eq "x"} {
                        set inside [expr {[$box_c xMin] >= $near && [$box_c xMax] <= $far}]
                        set facing [expr {[$box_c yMax] > max([$box_a yMin], [$box_b yMin]) && [$box_c yMin] < min([$box_a yMax], [$box_b yMax])}]
                    } else {
                        set inside [expr {[$box_c yMin] >= $near && [$box_c yMax] <= $far}]
                        set facing [expr {[$box_c xMax] > max([$box_a xMin], [$box_b xMin]) && [$box_c xMin] < min([$box_a xMax], [$box_b xMax])}]
                    }
                    if {$inside && $facing} {
                        set between 1
                    }
                }
                if {$between} continue
                set gap [microns [expr {$far - $near}]]
                lappend channels "[$a getName]-[$b getName] [format %.2f $gap]"
                if {$gap > $channel_limit_um} {
                    lappend wide "[$a getName]-[$b getName] [format %.2f $gap] um"
                }
            }
        }
    }
    verdict channels [expr {[llength $channels] > 0 && [llength $wide] == 0}] \
        "[llength $channels] channels of at most $channel_limit_um um: [join $channels {, }] [lrange $wide 0 3]"

    # Outline width over height, wide east-west.
    set aspect [expr {double([$die dx]) / [$die dy]}]
    set wanted_aspect [dict get $target aspect]
    set aspect_tolerance 0.05
    verdict aspect [expr {abs($aspect - $wanted_aspect) <= $aspect_tolerance}] \
        "die [format %.2f [microns [$die dx]]] x [format %.2f [microns [$die dy]]] um, [format %.3f $aspect]:1, the plan $wanted_aspect:1"
}

# PIN SIDES
proc port_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}

set misplaced {}
set checked 0
foreach {edge patterns} [dict get $target pin_sides] {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns {if {[string match $pattern $name]} {set pattern} else continue}]]} continue
        incr checked
        if {[port_edge $bterm] ne $edge} {
            lappend misplaced "$name on [port_edge $bterm]"
        }
    }
}
verdict pin_sides [expr {$checked > 0 && [llength $misplaced] == 0}] "$checked pins checked [lrange $misplaced 0 3]"

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
set highest 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
set decoder [odb::dbWireDecoder]
set layer_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code in $layer_codes} {
            set highest [expr {max($highest, [[$decoder getLayer] getRoutingLevel])}]
        }
    }
}
verdict layer_setting [expr {[layer_number $top_routing_layer] <= [layer_number $top_layer]}] "settings route to $top_routing_layer, the plan to $top_layer"
verdict layers [expr {$highest <= [layer_number $top_layer]}] "highest signal layer M$highest, at most $top_layer"

# SCAN CHAINS
# A chain runs from scan_in[N] through SI and QN of each scan flop to scan_out[N]. Buffers and
# inverters from stitching and repair may sit anywhere on it, and a flop's QN net also feeds
# functional logic, so every branch of a buffer and inverter tree is searched for the next
# stage. At the top a partition's scan_in pin to its scan_out pin is one stage.
proc repeater {master} {
    global repeaters
    set name [$master getName]
    if {![info exists repeaters($name)]} {
        set inputs 0
        set outputs 0
        if {![$master isBlock] && ![$master isSequential]} {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL"} continue
                switch [$mterm getIoType] {
                    INPUT { incr inputs }
                    OUTPUT { incr outputs }
                }
            }
        }
        set repeaters($name) [expr {$inputs == 1 && $outputs == 1}]
    }
    return $repeaters($name)
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The scan stages that a net reaches through buffers and inverters.
proc scan_loads {net} {
    set stages {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend stages [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend stages [list partition $inst $pin]
                }
            } elseif {$pin eq "SI"} {
                lappend stages [list flop $inst]
            } elseif {[repeater $master]} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $stages
}

# The clock port that a clock pin traces back to, through buffers and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} { return "" }
        set next NULL
        foreach input [$driver getITerms] {
            if {[[$input getMTerm] getName] in {A CLK}} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    return ""
}

proc scan_clock {inst} {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq "CLK" || ([$master isBlock] && $name eq "clk")} {
            return [clock_root $iterm]
        }
    }
    return ""
}

# Flops, partition stages, clocks, the scan output reached and the fault that stopped the walk.
proc follow_chain {bterm} {
    set flops {}
    set segments {}
    set clocks {}
    set end ""
    set fault ""
    set visited [dict create]
    set last [$bterm getName]
    set net [$bterm getNet]
    while {$fault eq ""} {
        set stages [scan_loads $net]
        if {[llength $stages] == 0} {
            set fault "breaks after $last"
            break
        }
        if {[llength $stages] > 1} {
            set fault "forks after $last into [llength $stages] stages"
            break
        }
        lassign [lindex $stages 0] kind object pin
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {[dict exists $visited $object,$pin]} {
            set fault "loops at [$object getName]"
            break
        }
        dict set visited $object,$pin 1
        lappend clocks [scan_clock $object]
        if {$kind eq "flop"} {
            lappend flops [$object getName]
            set last [$object getName]
            set net [output_net $object]
        } else {
            set partner [string map {scan_in scan_out} $pin]
            lappend segments "[$object getName]/$pin"
            set last "[$object getName]/$partner"
            set iterm [$object findITerm $partner]
            if {$iterm eq "NULL"} {
                set fault "has no $last"
                break
            }
            set net [$iterm getNet]
        }
    }
    return [list $flops $segments [lsort -unique $clocks] $end $fault]
}

proc port_index {bterm} {
    regexp {\[(\d+)\]$} [$bterm getName] -> index
    return $index
}

set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        lappend scan_inputs [list [port_index $bterm] $bterm]
    }
}

set own_chains [dict create]
set partition_chains 0
set chained {}
set chain_faults {}
foreach entry [lsort -integer -index 0 $scan_inputs] {
    set bterm [lindex $entry 1]
    set name [$bterm getName]
    lassign [follow_chain $bterm] flops segments clocks end fault
    set expected [string map {scan_in scan_out} $name]
    if {$fault ne ""} {
        lappend chain_faults "$name $fault (flop [llength $flops])"
        continue
    }
    if {$end ne $expected} {
        lappend chain_faults "$name ends at $end"
        continue
    }
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        lappend chain_faults "$name mixes clocks {$clocks}"
        continue
    }
    lappend chained {*}$flops
    if {[llength $segments]} {
        incr partition_chains
        puts "chain $name: [llength $flops] flops and partition stage [join $segments ,] on $clocks"
    } else {
        dict incr own_chains $clocks
        puts "chain $name: [llength $flops] flops on $clocks"
    }
}

# Chain counts come from the settings: the level's own chains by clock, and at the top also
# each partition instance's chains from that partition's settings.
set wanted_partition_chains 0
if {$level eq "tpf_top"} {
    foreach inst $partitions {
        set reader [interp create]
        $reader eval [list source flow/settings/[[$inst getMaster] getName].tcl]
        foreach {domain count} [$reader eval {set scan_chains}] {
            incr wanted_partition_chains $count
        }
        interp delete $reader
    }
}
set count_faults {}
foreach {domain count} $scan_chains {
    set found [expr {[dict exists $own_chains $domain] ? [dict get $own_chains $domain] : 0}]
    if {$found != $count} {
        lappend count_faults "$found chains on $domain, the settings $count"
    }
}
dict for {domain found} $own_chains {
    if {![dict exists $scan_chains $domain]} {
        lappend count_faults "$found chains on $domain, the settings none"
    }
}
if {$partition_chains != $wanted_partition_chains} {
    lappend count_faults "$partition_chains chains through partitions, their settings $wanted_partition_chains"
}
set chain_count [expr {$partition_chains + [tcl::mathop::+ 0 {*}[dict values $own_chains]]}]
verdict scan_chains [expr {[llength $chain_faults] == 0 && [llength $count_faults] == 0}] \
    [join [list "$chain_count good chains of [llength $scan_inputs] scan inputs" {*}[lrange $count_faults 0 2] {*}[lrange $chain_faults 0 2]] ", "]

# Every flop is on exactly one chain but the synchroniser first stages that the settings
# exclude, which must stay plain flops on none.
set on_chain [dict create]
set repeated {}
foreach name $chained {
    if {[dict exists $on_chain $name]} {
        lappend repeated $name
    }
    dict set on_chain $name 1
}
set loose {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match ICG* [$master getName]]} continue
    incr flop_count
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {[dict exists $on_chain $name] == $excluded} {
        lappend loose $name
    }
}
verdict scan_coverage [expr {[llength $loose] == 0 && [llength $repeated] == 0}] \
    "$flop_count flops, [llength $loose] misplaced, [llength $repeated] on two chains [lrange [concat $loose $repeated] 0 2]"

puts "floorplan check $level: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
