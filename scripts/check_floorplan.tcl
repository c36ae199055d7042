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
    tpf_bank {utilisation 0.54 chains 3 pin_sides {right *} top_layer M6}
    tpf_seq  {utilisation 0.56 chains 4 pin_sides {left {dsc_* prb_*} bottom {sl0_* sl1_* sl2_* sl3_*}} top_layer M6}
    tpf_top  {utilisation {} chains 24 pin_sides {top {mu0_* mu1_* mu_*} bottom {sl0_* sl1_* sl2_* sl3_*} left {dsc_* prb_* apb_* scan_*}} top_layer M7}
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
# No standard cell may lie within the halo of a macro.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [expr {round($macro_halo_um * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
verdict keepout_setting [expr {$macro_halo_um > 0}] "halo [format %.2f $macro_halo_um] um"
verdict keepout [expr {[llength $intruders] == 0}] "[llength $macros] macros, [llength $intruders] cells inside a halo [lrange $intruders 0 2]"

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
# A chain runs from scan_in[N] through SI and QN of each scan flop, across buffers and
# inverters that repair may add, to scan_out[N]. At the top, chains 0 to 15 run through
# the partitions, which count as one stage each.
proc single_input {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return "" }
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend inputs $mterm
        }
    }
    return [expr {[llength $inputs] == 1}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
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

proc follow_chain {bterm} {
    set net [$bterm getNet]
    set flops {}
    set clocks {}
    set end ""
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        set next NULL
        foreach bterm_out [$net getBTerms] {
            if {[$bterm_out getIoType] eq "OUTPUT"} {
                set end [$bterm_out getName]
            }
        }
        if {$end ne ""} break
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend flops [$inst getName]
                lappend clocks [scan_clock $inst]
                set next [output_net $inst]
                break
            }
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend flops [$inst getName]
                lappend clocks [scan_clock $inst]
                set partner [string map {scan_in scan_out} $pin]
                set next [[$inst findITerm $partner] getNet]
                break
            }
            if {[single_input $inst]} {
                set next [output_net $inst]
            }
        }
        set net $next
    }
    return [list $flops [lsort -unique $clocks] $end]
}

set chains 0
set chained {}
set chain_faults {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {![string match scan_in* [$bterm getName]]} continue
    lassign [follow_chain $bterm] flops clocks end
    set expected [string map {scan_in scan_out} [$bterm getName]]
    if {$end ne $expected || ![llength $flops]} {
        lappend chain_faults "[$bterm getName] ends at '$end' after [llength $flops] stages"
        continue
    }
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        lappend chain_faults "[$bterm getName] has clocks {$clocks}"
    }
    incr chains
    lappend chained {*}$flops
    puts "chain [$bterm getName]: [llength $flops] stages on [join $clocks ,]"
}
set wanted_chains [dict get $target chains]
verdict scan_chains [expr {$chains == $wanted_chains && [llength $chain_faults] == 0}] "$chains of $wanted_chains chains [lrange $chain_faults 0 2]"

# Every flop is on a chain but the first stages of synchronisers, which must stay plain flops.
set chained [lsort -unique $chained]
set loose {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match ICG* [$master getName]]} continue
    incr flop_count
    set name [$inst getName]
    set on_chain [expr {[lsearch -sorted $chained $name] >= 0}]
    set first_stage [string match *first_stage* $name]
    if {$on_chain == $first_stage} {
        lappend loose $name
    }
}
verdict scan_coverage [expr {[llength $loose] == 0}] "$flop_count flops, [llength $loose] misplaced [lrange $loose 0 2]"

puts "floorplan check $level: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
