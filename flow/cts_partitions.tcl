# PARTITION FEEDS
# Each partition taken off the tree gets a buffer beside its pin, fed from the ungated tree net
# whose driver comes latest while still leaving the wire to the pin before the partition's
# target, less 20 ps for the buffer. The wire is taken at 0.6 ps a micron; at 0.15 ps a pin
# 170 um from its feed's driver comes 130 ps late. The macro step below then delays each pin to
# its target. A net that drives registers is no feed, since the leaf step below may delay it.
proc trunk_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
            return 0
        }
    }
    return 1
}

if {[llength $tree_fed_pins]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set median [register_median_arrival]
    set feed_master [[ord::get_db] findMaster $sram_clock_buffer]
    set feed_nets {}
    foreach entry $tree_fed_pins {
        lassign $entry iterm net_name
        set inst_name [[$iterm getInst] getName]
        set wanted [expr {$median + [macro_offset $inst_name] - [view_insertion [[[$iterm getInst] getMaster] getName]] - 20.0}]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set feed [$block findNet $net_name]
        set feed_gap 0.0
        foreach candidate [ungated_tree_nets $net_name] {
            if {[$candidate getName] in $feed_nets || ![trunk_net $candidate]} continue
            foreach driver [$candidate getITerms] {
                if {![$driver isOutputSignal]} continue
                set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
                if {![string is double -strict $arrival]} continue
                lassign [[$driver getInst] getLocation] x y
                set gap [expr {$wanted - $arrival - 0.6 * [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]}]
                if {$gap >= 0 && ($feed eq [$block findNet $net_name] || $gap < $feed_gap)} {
                    set feed $candidate
                    set feed_gap $gap
                }
            }
        }
        set name "clkbuf_feed_[string map {. _} $inst_name]"
        set buffer [odb::dbInst_create $block $feed_master $name]
        set feed_net [odb::dbNet_create $block "clknet_$name"]
        $feed_net setSigType CLOCK
        lappend feed_nets "clknet_$name"
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $feed_net
        $iterm connect $feed_net
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        puts "cts: $inst_name/clk fed from [$feed getName], [format %.1f $feed_gap] ps before its target"
    }
    # The estimates are made again before the feed wires are buffered, or repair stops with EST-0104.
    global_connect
    estimate_parasitics -placement
    repair_clock_nets
    global_connect
    estimate_parasitics -placement
}

# CLOCK WIRES ACROSS PARTITIONS
# A partition blocks M1 to M6, and above it M7 carries the top's long wires on the tracks that
# the chip mesh leaves free, so the global router takes a clock wire round a partition that the
# tree builder and repair_clock_nets run straight across. The branch beyond it then comes late
# by the way round, and a branch of the response crossbar in the north strip, fed across bank 0
# from the bank channel, is long enough to break the port registers' 50 ps skew limit.
#
# Where a net's sinks lie beyond a partition from its driver, they are fed through a buffer
# beside them from the ungated tree net on their own side, driving no register, whose driver
# comes latest while still leaving the branch's registers before the level's register median. The
# wire is taken at 0.6 ps a micron and the buffer at 20 ps, as for the partition feeds, and the
# branch below the sinks at its delay as built. The leaf step then delays the branch to its target with every other early
# leaf. Where no such net exists, the sinks take two buffers in the nearer channel beside the
# partition, level with the driver and with the sinks, so that the estimate follows the route;
# with one buffer the far wire would run about 175 um. The step comes after the last repair of
# the clock nets, which places its buffers along the straight line over the partition, so the
# cells are legalised first.
proc crossed_partition {x0 y0 x1 y1 partitions} {
    foreach partition $partitions {
        lassign $partition px0 py0 px1 py1
        set south [expr {min($y0, $y1)}]
        set north [expr {max($y0, $y1)}]
        set west [expr {min($x0, $x1)}]
        set east [expr {max($x0, $x1)}]
        if {$south < $py0 && $north > $py1 && $west > $px0 && $east < $px1} {
            return [list vertical $partition]
        }
        if {$west < $px0 && $east > $px1 && $south > $py0 && $north < $py1} {
            return [list horizontal $partition]
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Registers below a sink, through buffers and clock gates.
proc sink_registers {sinks} {
    set found {}
    set pending {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
            lappend pending $inst
        } else {
            lappend found $iterm
        }
    }
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set sink [$iterm getInst]
                set master [$sink getMaster]
                if {[$master isBlock]} continue
                if {[regexp {^(BUF|ICG)} [$master getName]]} {
                    lappend pending $sink
                } else {
                    lappend found $iterm
                }
            }
        }
    }
    return $found
}

proc median_arrival {iterms} {
    set values {}
    foreach iterm $iterms {
        set arrival [pin_arrival $iterm]
        if {[string is double -strict $arrival]} {
            lappend values $arrival
        }
    }
    if {[llength $values] == 0} {
        return ""
    }
    return [median $values]
}

# Sinks beyond a partition from their net's driver, as net, direction, partition and sinks.
proc crossing_groups {partitions} {
    set groups {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set crossings [dict create]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            set crossing [crossed_partition $driver_x $driver_y $x $y $partitions]
            if {$crossing ne ""} {
                dict lappend crossings $crossing $iterm
            }
        }
        dict for {crossing sinks} $crossings {
            lappend groups [list $net {*}$crossing $sinks]
        }
    }
    return $groups
}

proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A buffer at x y fed from net, and its output net.
proc chain_buffer {name master feed x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "clknet_$name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

proc move_sinks {sinks net} {
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
}

proc detour {index net direction partition sinks side master} {
    lassign $partition px0 py0 px1 py1
    lassign [[net_driver $net] getAvgXY] found driver_x driver_y
    lassign [centre $sinks] sink_x sink_y
    if {$direction eq "vertical"} {
        set west [expr {abs($driver_x - $px0) + abs($sink_x - $px0)}]
        set east [expr {abs($driver_x - $px1) + abs($sink_x - $px1)}]
        set x [expr {$west <= $east ? $px0 - $side : $px1 + $side}]
        set corners [list $x $driver_y $x $sink_y]
    } else {
        set south [expr {abs($driver_y - $py0) + abs($sink_y - $py0)}]
        set north [expr {abs($driver_y - $py1) + abs($sink_y - $py1)}]
        set y [expr {$south <= $north ? $py0 - $side : $py1 + $side}]
        set corners [list $driver_x $y $sink_x $y]
    }
    set feed $net
    foreach {x y} $corners suffix {a b} {
        set feed [chain_buffer "clkcross_${index}${suffix}_[regsub -all {[^A-Za-z0-9_]+} [$net getName] _]" $master $feed $x $y]
    }
    move_sinks $sinks $feed
    puts "cts: [llength $sinks] sinks of [$net getName] beyond a partition, $direction, taken round it by buffers at [format %.1f [microns [lindex $corners 0]]] [format %.1f [microns [lindex $corners 1]]] and [format %.1f [microns [lindex $corners 2]]] [format %.1f [microns [lindex $corners 3]]]"
}

# The root net of a clock net, through buffers.
proc root_net {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL"} {
            return $net
        }
        set net $input
    }
}

# Clock nets below a list of sinks.
proc nets_below {sinks} {
    set found {}
    set pending {}
    foreach iterm $sinks {
        lappend pending [$iterm getInst]
    }
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            if {[$net getSigType] ne "CLOCK"} continue
            lappend found [$net getName]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend pending [$iterm getInst]
                }
            }
        }
    }
    return $found
}

if {[info exists cross_partition_buffer]} {
    detailed_placement
    estimate_parasitics -placement
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set cross_master [[ord::get_db] findMaster $cross_partition_buffer]
    set side [expr {round($cross_partition_margin_um * [$block getDbUnitsPerMicron])}]
    set target [register_median_arrival]
    set crossed 0
    set fed 0
    foreach group [crossing_groups $partitions] {
        lassign $group net direction partition sinks
        set registers [sink_registers $sinks]
        set register_arrival [median_arrival $registers]
        set sink_arrival [median_arrival $sinks]
        lassign [centre $sinks] sink_x sink_y
        set feed ""
        if {$register_arrival ne "" && $sink_arrival ne ""} {
            set wanted [expr {$target - ($register_arrival - $sink_arrival) - 20.0}]
            set below [nets_below $sinks]
            set best ""
            foreach candidate [ungated_tree_nets [[root_net $net] getName]] {
                if {[$candidate getName] in $below || [$candidate getName] in $feed_nets || $candidate eq $net || ![trunk_net $candidate]} continue
                set driver [net_driver $candidate]
                if {$driver eq ""} continue
                lassign [$driver getAvgXY] found x y
                if {[crossed_partition $x $y $sink_x $sink_y $partitions] ne ""} continue
                set arrival [pin_arrival $driver]
                if {![string is double -strict $arrival]} continue
                set estimate [expr {$arrival + 0.6 * [microns [expr {abs($x - $sink_x) + abs($y - $sink_y)}]]}]
                if {$estimate <= $wanted && ($best eq "" || $estimate > $best)} {
                    set best $estimate
                    set feed $candidate
                }
            }
        }
        if {$feed eq ""} {
            detour $crossed $net $direction $partition $sinks $side $cross_master
            incr crossed
            continue
        }
        set name "clkfeed_${fed}_[regsub -all {[^A-Za-z0-9_]+} [$net getName] _]"
        move_sinks $sinks [chain_buffer $name $cross_master $feed $sink_x $sink_y]
        puts "cts: [llength $sinks] sinks of [$net getName] beyond a partition fed from [$feed getName] by $name, registers at [format %.1f $register_arrival] ps as built, [format %.1f [expr {$best + 20.0 + $register_arrival - $sink_arrival}]] ps expected, median [format %.1f $target] ps"
        incr fed
    }
    # The new feeds' wires are buffered, and any crossing that their repair makes is taken round.
    global_connect
    if {$fed > 0} {
        estimate_parasitics -placement
        repair_clock_nets
        global_connect
        detailed_placement
        foreach group [crossing_groups $partitions] {
            detour $crossed {*}$group $side $cross_master
            incr crossed
        }
        global_connect
    }
    estimate_parasitics -placement
    puts "cts: $fed clock wires across partitions fed from their own side, $crossed taken round them"
}
