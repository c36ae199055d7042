source flow/libraries.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/stage_report.tcl
set out build/$level
set started [clock seconds]
file mkdir $out/reports

# SESSION
# Setup is repaired at the slow corner and hold at the fast one.
read_libraries {slow fast}
read_db $out/4_place.odb
set block [ord::get_db_block]
read_sdc constraints/${level}_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The platform's clock wire estimate is an average over the lower layers. The tree's
# long wires run on M5, so the estimate takes that layer.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS
# The tree builder would put every SRAM on a macro tree of its own, clocked well before
# the registers around it. The SRAM clock pins on the ungated clock are taken off their nets
# for the build and hung on the register tree afterwards. Pins behind a clock gate of their
# own stay, since the gate is a sink of the register tree.
proc sram_clock_iterms {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fake* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
            if {[$iterm getNet] eq "NULL"} continue
            lappend found $iterm
        }
    }
    return $found
}

proc gated_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set sram_clock_pins {}
foreach iterm [sram_clock_iterms] {
    set net [$iterm getNet]
    if {[gated_net $net]} continue
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# PARTITION CLOCK PINS
# The tree builder counts a partition's insertion from its timing view and balances every other
# sink to the partition's registers. At the top that put 9 to 16 delay buffers ahead of the
# top's own registers, which came at 565 to 709 ps at SS. Where a level sets tree_fed_partitions,
# those clock pins are taken off for the build and fed afterwards from the tree, below.
set tree_fed_pins {}
if {[info exists tree_fed_partitions]} {
    foreach name $tree_fed_partitions {
        set iterm [[$block findInst $name] findITerm clk]
        lappend tree_fed_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# MACRO CLOCK GATES
# The tree builder leaves a net with one sink unbuffered, so a clock gate that drives a register
# file's clock pin alone drove its whole wire and pin. From an ICGx1 that took 170 to 217 ps with
# 380 to 530 ps of slew at SS, and the latency balancer then delayed every other branch to match,
# which put all registers 130 ps later. Where a level sets macro_gate_buffer, each such pin gets
# that buffer beside it.
if {[info exists macro_gate_buffer]} {
    set gate_buffer_master [[ord::get_db] findMaster $macro_gate_buffer]
    foreach iterm [sram_clock_iterms] {
        set net [$iterm getNet]
        if {![gated_net $net]} continue
        set inst_name [[$iterm getInst] getName]
        set name "clkbuf_gate_[string map {. _} $inst_name]_[[$iterm getMTerm] getName]"
        set buffer [odb::dbInst_create $block $gate_buffer_master $name]
        set buffered_net [odb::dbNet_create $block "clknet_$name"]
        $buffered_net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered_net
        $iterm connect $buffered_net
        lassign [$iterm getAvgXY] found pin_x pin_y
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        puts "cts: $inst_name/[[$iterm getMTerm] getName] buffered behind its clock gate"
    }
    global_connect
    detailed_placement
}

# TREE
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_enable \
    -repair_clock_nets

# Each SRAM clock pin gets a buffer of its own beside it, fed from the nearest net of the
# register tree above any clock gate, since the SRAM must see every edge. The register
# leaves stand 90 to 160 um from the SRAM pins. Fed from a leaf, the pins came 130 ps after
# the registers and hold repair ran out of buffers, so the feed is taken from the trunk.
proc ungated_tree_nets {net_name} {
    set block [ord::get_db_block]
    set found {}
    set pending [list [$block findNet $net_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set leaves [dict create]
foreach entry $sram_clock_pins {
    set net_name [lindex $entry 1]
    if {![dict exists $leaves $net_name]} {
        dict set leaves $net_name [ungated_tree_nets $net_name]
    }
}
foreach entry $sram_clock_pins {
    lassign $entry iterm net_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest [$block findNet $net_name]
    if {$nearest eq "NULL"} {
        error "cts: clock net $net_name of [[$iterm getInst] getName] is gone after the build"
    }
    set best_distance ""
    foreach candidate [dict get $leaves $net_name] {
        foreach driver [$candidate getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_distance $distance
                set nearest $candidate
            }
        }
    }
    set sram_name [[$iterm getInst] getName]
    set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_[string map {. _} $sram_name]"]
    set sram_net [odb::dbNet_create $block "clknet_sram_[string map {. _} $sram_name]"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts "cts: $sram_name/[[$iterm getMTerm] getName] buffered from [$nearest getName], driver [format %.1f [microns [expr {$best_distance eq "" ? 0 : $best_distance}]]] um away"
}

global_connect

# FAR REGISTERS
# The tree builder hangs sparse registers on upper buffers of the register tree, up to 143 um
# from them, which gives up to 204 ps of clock slew at TT where 60 ps is allowed. Where a level
# sets leaf_reach_um, the registers of a clock net further than that from its driver are grouped
# within half that reach of the first of each group, and each group takes a buffer at its centre.
# A net's far registers can lie on several sides of its driver, and one buffer for them all
# would drive long wires. The buffer is fed from the tree net behind the same clock gate, or
# none, whose driver comes latest within that reach of it, but no later than the driver above the
# old one, so that the group keeps its depth in the tree without a long wire ahead of its buffer.
# Where no such driver is within reach, the nearest one feeds it. The leaf step below delays a
# group that comes early.
proc clock_domain {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL"} {
            return [$net getName]
        }
        set net $input
    }
}

proc driver_arrival {driver} {
    return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}

if {[info exists leaf_reach_um]} {
    set reach [expr {$leaf_reach_um * [$block getDbUnitsPerMicron]}]
    set leaf_master [[ord::get_db] findMaster $sram_clock_buffer]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set tree_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set arrival [driver_arrival $iterm]
                if {![string is double -strict $arrival]} continue
                lassign [$iterm getAvgXY] found x y
                lappend tree_nets [list $net [clock_domain $net] $arrival $x $y]
            }
        }
    }
    set moved 0
    set added 0
    foreach entry $tree_nets {
        set net [lindex $entry 0]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set parent [[[$driver getInst] findITerm A] getNet]
        if {$parent eq "NULL"} continue
        set domain [clock_domain $parent]
        set parent_arrival ""
        foreach iterm [$parent getITerms] {
            if {[$iterm isOutputSignal]} {
                set parent_arrival [driver_arrival $iterm]
            }
        }
        if {![string is double -strict $parent_arrival]} {
            set parent_arrival [driver_arrival $driver]
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set clusters {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]]} continue
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
            set joined 0
            for {set index 0} {$index < [llength $clusters]} {incr index} {
                lassign [lindex $clusters $index] seed_x seed_y members
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 2} {
                    lset clusters $index [list $seed_x $seed_y [linsert $members end $iterm]]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend clusters [list $x $y [list $iterm]]
            }
        }
        foreach cluster $clusters {
            set far [lindex $cluster 2]
            set sum_x 0
            set sum_y 0
            foreach iterm $far {
                lassign [$iterm getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
            }
            set centre_x [expr {$sum_x / [llength $far]}]
            set centre_y [expr {$sum_y / [llength $far]}]
            set feed $parent
            set latest ""
            set nearest ""
            set nearest_net ""
            foreach candidate $tree_nets {
                lassign $candidate candidate_net candidate_domain arrival x y
                if {$candidate_domain ne $domain || $arrival > $parent_arrival} continue
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$distance <= $reach && ($latest eq "" || $arrival > $latest)} {
                    set latest $arrival
                    set feed $candidate_net
                }
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set nearest_net $candidate_net
                }
            }
            if {$latest eq "" && $nearest_net ne ""} {
                set feed $nearest_net
            }
            set name "clkreach_${added}_[regsub -all {[^A-Za-z0-9_]+} [$net getName] _]"
            set buffer [odb::dbInst_create $block $leaf_master $name]
            set far_net [odb::dbNet_create $block "clknet_$name"]
            $far_net setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $far_net
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $far_net
            }
            $buffer setLocation $centre_x $centre_y
            $buffer setPlacementStatus PLACED
            incr moved [llength $far]
            incr added
        }
    }
    global_connect
    puts "cts: $moved registers further than $leaf_reach_um um from their clock driver moved to $added buffers beside them"
}

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, so the SDC is read again
# once the tree stands.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set reports $out/reports

# CLOCK ARRIVALS
proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Clock and arrival at each register, clock gates and macros left out.
proc register_arrivals {} {
    set arrivals [dict create]
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
        if {![$path_end is_check]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects [$path_end pin]]]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        dict set arrivals [$inst getName] [list [get_name [$path_end target_clk]] [sta::time_sta_ui [$path_end target_clk_delay]]]
    }
    return $arrivals
}

proc macro_clock_iterms {} {
    set found [sram_clock_iterms]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fake* [$master getName]]} continue
        lappend found [$inst findITerm clk]
    }
    return $found
}

# The mean of the view's shortest and longest clock tree paths, for a rising clock.
proc view_insertion {master_name} {
    set handle [open build/$master_name/views/${master_name}_slow.lib]
    set text [read $handle]
    close $handle
    set paths {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set start [string first "timing_type : $kind;" $text]
        if {$start < 0 || ![regexp {values\("([0-9.]+)"\)} [string range $text $start end] -> value]} {
            error "cts: no $kind in the slow view of $master_name"
        }
        lappend paths $value
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

proc register_median_arrival {} {
    set macro_masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_masters [[$inst getMaster] getName]
        }
    }
    set arrivals {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
        if {![$path_end is_check]} continue
        if {[get_property [get_cells -of_objects [$path_end pin]] ref_name] in $macro_masters} continue
        lappend arrivals [sta::time_sta_ui [$path_end target_clk_delay]]
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc macro_pin_arrivals {} {
    set arrivals [dict create]
    foreach iterm [macro_clock_iterms] {
        set inst_name [[$iterm getInst] getName]
        foreach path_end [find_timing_paths -path_delay max -scenes slow -to [get_cells $inst_name] -group_path_count 1000 -endpoint_path_count 1] {
            set clock_pin [get_full_name [[$path_end target_clk_path] pin]]
            dict set arrivals $clock_pin [sta::time_sta_ui [$path_end target_clk_delay]]
        }
    }
    return $arrivals
}

set insertion [dict create]
foreach iterm [macro_clock_iterms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match fake* $master_name]} {
        dict set insertion [[$iterm getInst] getName] 0.0
    } else {
        dict set insertion [[$iterm getInst] getName] [view_insertion $master_name]
    }
}

# A level may set macro_clock_offset_ps, a later target for the registers of some partitions,
# by instance. Their inputs then have that much more of the cycle and their outputs less.
proc macro_offset {inst_name} {
    global macro_clock_offset_ps
    if {[info exists macro_clock_offset_ps] && [dict exists $macro_clock_offset_ps $inst_name]} {
        return [dict get $macro_clock_offset_ps $inst_name]
    }
    return 0.0
}

# PARTITIONS
# The top feeds its partitions from the tree and mends the clock wires that cross them before
# the steps below balance the leaves, so that those steps see the branches as they will be routed.
if {[llength $tree_fed_pins]} {
    source flow/cts_partitions.tcl
}

# CLOCK GATE ARRIVAL
# The tree builder balances the branches behind clock gates against the ungated registers
# only coarsely. At the top, the registers behind the fill skid gates came up to 120 ps before
# the ungated registers. Where a level sets gate_delay_rounds, buffers go in series ahead of
# each early gate's clock pin until its registers' median is within half a buffer's delay of
# the median of the ungated registers on the same clock. A later gate stays. In a chain a
# buffer drives only the next one's input, so its step is set apart from the SRAM pins' step.
proc gated_sinks {gate} {
    set sinks {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend sinks [$inst getName]
            }
        }
    }
    return $sinks
}

proc gate_arrivals {gate_sinks} {
    set arrivals [register_arrivals]
    set gated [dict create]
    dict for {gate_name sinks} $gate_sinks {
        foreach sink $sinks {
            dict set gated $sink $gate_name
        }
    }
    set free [dict create]
    set groups [dict create]
    dict for {name entry} $arrivals {
        lassign $entry clock arrival
        if {[dict exists $gated $name]} {
            dict lappend groups [dict get $gated $name] $clock $arrival
        } else {
            dict lappend free $clock $arrival
        }
    }
    set result [dict create]
    dict for {gate_name entries} $groups {
        set clock [lindex $entries 0]
        set values {}
        foreach {entry_clock arrival} $entries {
            lappend values $arrival
        }
        if {![dict exists $free $clock]} continue
        dict set result $gate_name [list [median $values] [median [dict get $free $clock]]]
    }
    return $result
}

if {[info exists gate_delay_rounds]} {
    set gate_sinks [dict create]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict set gate_sinks [$inst getName] [gated_sinks $inst]
        }
    }
    set delay_master [[ord::get_db] findMaster $sram_delay_buffer]
    for {set round 1} {$round <= $gate_delay_rounds} {incr round} {
        set added 0
        dict for {gate_name medians} [gate_arrivals $gate_sinks] {
            lassign $medians gated free
            set count [expr {int(round(($free - $gated) / $gate_delay_step_ps))}]
            if {$count < 1} continue
            set iterm [[$block findInst $gate_name] findITerm CLK]
            lassign [$iterm getAvgXY] found pin_x pin_y
            for {set index 0} {$index < $count} {incr index} {
                set name "clkdelay_gate_${round}_${index}_[regsub -all {[^A-Za-z0-9_]+} $gate_name _]"
                set buffer [odb::dbInst_create $block $delay_master $name]
                set net [odb::dbNet_create $block "clknet_$name"]
                $net setSigType CLOCK
                [$buffer findITerm A] connect [$iterm getNet]
                [$buffer findITerm Y] connect $net
                $iterm disconnect
                $iterm connect $net
                $buffer setLocation $pin_x $pin_y
                $buffer setPlacementStatus PLACED
            }
            incr added $count
        }
        puts "cts: round $round, $added buffers ahead of clock gates"
        if {$added == 0} break
        global_connect
        estimate_parasitics -placement
    }
    dict for {gate_name medians} [gate_arrivals $gate_sinks] {
        lassign $medians gated free
        puts "cts: registers behind $gate_name at [format %.1f $gated] ps, [format %+.1f [expr {$gated - $free}]] ps from the ungated ones"
    }
}

# LEAF ARRIVAL
# Aligned by their medians, the gated branches still spread: at the top the fill skid
# registers came from 659 to 784 ps at SS, since the tree builder balances each gated branch
# on its own. Where a level sets leaf_delay_rounds, each leaf buffer whose registers' median
# comes half a step or more before the given fraction of the level's register arrivals on its
# clock gets buffers in series ahead of its input. A later leaf stays.
if {[info exists leaf_delay_rounds]} {
    set delay_master [[ord::get_db] findMaster $sram_delay_buffer]
    for {set round 1} {$round <= $leaf_delay_rounds} {incr round} {
        set leaves [dict create]
        set clock_arrivals [dict create]
        dict for {name entry} [register_arrivals] {
            lassign $entry clock arrival
            dict lappend clock_arrivals $clock $arrival
            set driver ""
            foreach iterm [[[[$block findInst $name] findITerm CLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
            dict lappend leaves [$driver getName] $clock $arrival
        }
        # The targets are taken again each round and rise with the leaves. Taken once, from the
        # first round, they left the registers within 22 ps at SS, but hold repair then ran out
        # of buffers on 3,845 scan links at FF.
        set targets [dict create]
        dict for {clock values} $clock_arrivals {
            set values [lsort -real $values]
            dict set targets $clock [lindex $values [expr {int($leaf_target_fraction * ([llength $values] - 1))}]]
        }
        dict for {clock target} $targets {
            puts "cts: round $round, $clock leaves aligned to [format %.1f $target] ps"
        }
        set added 0
        set moved 0
        dict for {leaf entries} $leaves {
            set clock [lindex $entries 0]
            set values {}
            foreach {entry_clock arrival} $entries {
                lappend values $arrival
            }
            set count [expr {int(round(([dict get $targets $clock] - [median $values]) / $gate_delay_step_ps))}]
            if {$count < 1} continue
            set iterm [[$block findInst $leaf] findITerm A]
            lassign [$iterm getAvgXY] found pin_x pin_y
            for {set index 0} {$index < $count} {incr index} {
                set name "clkdelay_leaf_${round}_${index}_[regsub -all {[^A-Za-z0-9_]+} $leaf _]"
                set buffer [odb::dbInst_create $block $delay_master $name]
                set net [odb::dbNet_create $block "clknet_$name"]
                $net setSigType CLOCK
                [$buffer findITerm A] connect [$iterm getNet]
                [$buffer findITerm Y] connect $net
                $iterm disconnect
                $iterm connect $net
                $buffer setLocation $pin_x $pin_y
                $buffer setPlacementStatus PLACED
            }
            incr added $count
            incr moved
        }
        puts "cts: round $round, $added buffers ahead of $moved leaf buffers"
        if {$added == 0} break
        global_connect
        estimate_parasitics -placement
    }
    set clock_arrivals [dict create]
    dict for {name entry} [register_arrivals] {
        dict lappend clock_arrivals {*}$entry
    }
    dict for {clock values} $clock_arrivals {
        set values [lsort -real $values]
        puts "cts: $clock registers from [format %.1f [lindex $values 0]] to [format %.1f [lindex $values end]] ps at SS"
    }
}

# MACRO CLOCK ARRIVAL
# Hung on the trunk or behind its own gate, an SRAM clock pin still comes up to 130 ps before
# the registers, and its write paths lose that as setup. At the top, the tree gives every
# partition's clock pin about the same arrival, although the sequencer's insertion is about
# 180 ps longer than a bank's. Buffers go in series ahead of each macro clock pin until the
# macro's registers, its pin arrival plus the insertion in its slow view, are within half a
# buffer's delay of the level's register median at the slow corner. A later pin stays.
set delay_master [[ord::get_db] findMaster $sram_delay_buffer]
set target [register_median_arrival]
puts "cts: register median clock arrival [format %.1f $target] ps at the slow corner"
for {set round 1} {$round <= $sram_delay_rounds} {incr round} {
    set arrivals [macro_pin_arrivals]
    set added 0
    foreach iterm [macro_clock_iterms] {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $arrivals $pin_name]} {
            error "cts: no timed path reaches $pin_name"
        }
        set inst_name [[$iterm getInst] getName]
        set registers [expr {[dict get $arrivals $pin_name] + [dict get $insertion $inst_name]}]
        set early [expr {$target + [macro_offset $inst_name] - $registers}]
        if {$early < $sram_delay_step_ps / 2.0} continue
        set name "clkdelay_${round}_[string map {. _ / _} $pin_name]"
        set buffer [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block "clknet_$name"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        lassign [$iterm getAvgXY] found pin_x pin_y
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        incr added
    }
    if {$added == 0} break
    global_connect
    estimate_parasitics -placement
}
dict for {pin_name arrival} [macro_pin_arrivals] {
    set inst_name [lindex [split $pin_name /] 0]
    set registers [expr {$arrival + [dict get $insertion $inst_name]}]
    puts "cts: $pin_name clock at [format %.1f $arrival] ps, registers [format %+.1f [expr {$registers - $target}]] ps from the median, target [format %+.1f [macro_offset $inst_name]] ps"
}

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/cts_setup_unrepaired.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/cts_hold_unrepaired.rpt
puts "cts: setup WNS [format %.1f [sta::worst_slack -max -scene slow]] ps, hold WNS [format %.1f [sta::worst_slack -min -scene fast]] ps before repair"

# SETUP REPAIR
# As at placement, SLVT is let in only when LVT and RVT leave the level short.
# A level may keep the wire buffers that placement put on long nets.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
set setup_options {}
if {[info exists cts_keep_wire_buffers] && $cts_keep_wire_buffers} {
    lappend setup_options -skip_buffer_removal
}
repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns 100 -skip_last_gasp {*}$setup_options
if {[sta::worst_slack -max -scene slow] < $cts_slvt_threshold_ps} {
    unset_dont_use $slvt_cells
    set_dont_use $dont_use_cells
    repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns 100 {*}$setup_options
    set_dont_use $slvt_cells
}

# GATE ENABLE SKEW
# A clock gate's clock pin comes before its registers by the branch below the gate, so an
# enable from a port can miss setup while the gated registers launch with time to spare. The
# sequencer's descriptor gate comes about 197 ps before the budgets' reference and missed by
# 57.1 ps at sign-off. Where a level sets gate_skew_rounds, such a gate gets buffers in series
# ahead of its clock pin, enough to bring its enable to gate_skew_target_ps, as long as its
# registers keep gate_skew_launch_ps of launch slack. It follows setup repair, since on the
# unrepaired tree the bank's entry gates asked for up to eight buffers each, and every buffer
# there adds hold buffers at the gated registers' inputs. The bank leaves it out: its four
# entry gates clock most of its registers, so the budgets' reference moves with them.
proc launch_slack {registers} {
    set worst ""
    foreach name $registers {
        foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack]} continue
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

if {[info exists gate_skew_rounds]} {
    set delay_master [[ord::get_db] findMaster $sram_delay_buffer]
    for {set round 1} {$round <= $gate_skew_rounds} {incr round} {
        set added 0
        foreach gate [$block getInsts] {
            if {![string match ICG* [[$gate getMaster] getName]]} continue
            set gate_name [$gate getName]
            set enable_slack [get_property [get_pins $gate_name/ENA] slack_max]
            if {![string is double -strict $enable_slack] || $enable_slack >= $gate_skew_target_ps} continue
            # A register file behind the gate would need its inputs' hold buffers longer by the
            # same delay. Four buffers ahead of a read gate cost the sequencer hold buffers on
            # its configuration ports, whose global route then overflowed at the north edge.
            set sinks [gated_sinks $gate]
            set macro_sinks 0
            foreach sink $sinks {
                if {[[[$block findInst $sink] getMaster] isBlock]} {
                    incr macro_sinks
                }
            }
            if {$macro_sinks > 0} continue
            set launch [launch_slack $sinks]
            if {$launch eq ""} continue
            set wanted [expr {int(ceil(($gate_skew_target_ps - $enable_slack) / $gate_delay_step_ps))}]
            set allowed [expr {int(floor(($launch - $gate_skew_launch_ps) / $gate_delay_step_ps))}]
            set count [expr {min($wanted, $allowed)}]
            if {$count < 1} continue
            set iterm [$gate findITerm CLK]
            lassign [$iterm getAvgXY] found pin_x pin_y
            for {set index 0} {$index < $count} {incr index} {
                set name "clkskew_gate_${round}_${index}_[regsub -all {[^A-Za-z0-9_]+} $gate_name _]"
                set buffer [odb::dbInst_create $block $delay_master $name]
                set net [odb::dbNet_create $block "clknet_$name"]
                $net setSigType CLOCK
                [$buffer findITerm A] connect [$iterm getNet]
                [$buffer findITerm Y] connect $net
                $iterm disconnect
                $iterm connect $net
                $buffer setLocation $pin_x $pin_y
                $buffer setPlacementStatus PLACED
            }
            puts "cts: round $round, $count buffers ahead of $gate_name, enable [format %.1f $enable_slack] ps, launch [format %.1f $launch] ps"
            incr added $count
        }
        if {$added == 0} break
        global_connect
        estimate_parasitics -placement
    }
}

# PORT REGISTER SKEW
# The sequencer's far slice inputs reach their registers late in the cycle, and the tree
# clocks those registers up to 68 ps before the budgets' reference, so they missed setup by up
# to 17.8 ps at sign-off. Where a level sets port_skew_inputs, each register fed from those
# ports that misses port_skew_target_ps gets buffers in series ahead of its clock pin. The
# count is bounded so that its own launch keeps port_skew_launch_ps and the hold at its data
# pins, at either corner, keeps port_skew_hold_ps before repair. Where a level sets
# port_skew_window_ps, the register's clock also stays within that of the mean over all
# registers, measured as the ECO measures it. Without that bound slice 2's miss register took
# two buffers and ended 64.7 ps after the mean at sign-off, where 50 ps is allowed.
proc pin_slack {pins kind} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $kind]
        if {![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

if {[info exists port_skew_inputs]} {
    set delay_master [[ord::get_db] findMaster $sram_delay_buffer]
    set ports [get_ports -filter "direction == input" $port_skew_inputs]
    for {set round 1} {$round <= $port_skew_rounds} {incr round} {
        set registers [dict create]
        foreach path_end [find_timing_paths -path_delay max -scenes slow -from $ports -group_path_count 100000 -endpoint_path_count 1] {
            if {![$path_end is_check]} continue
            set cell [get_cells -quiet -of_objects [$path_end pin]]
            if {[llength $cell] == 0} continue
            set inst [sta::sta_to_db_inst $cell]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            dict set registers [$inst getName] 1
        }
        set clock_mean ""
        set late_derate 1.05    ;# the SDC's
        if {[info exists port_skew_window_ps]} {
            set arrival_sum 0.0
            set register_count 0
            foreach pin [all_registers -clock_pins] {
                set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
                if {[$master isBlock] || [string match ICG* [$master getName]]} continue
                set arrival [get_property $pin arrival_max_rise]
                if {![string is double -strict $arrival]} continue
                set arrival_sum [expr {$arrival_sum + $arrival}]
                incr register_count
            }
            set clock_mean [expr {$arrival_sum / max(1, $register_count)}]
        }
        set added 0
        foreach name [dict keys $registers] {
            # The scan pins are left out, since a scan link's hold is cheap to repair.
            set data_pins {}
            foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"] {
                if {[get_property $pin lib_pin_name] ni {SI SE}} {
                    lappend data_pins $pin
                }
            }
            set setup [pin_slack $data_pins slack_max]
            if {$setup eq "" || $setup >= $port_skew_target_ps} continue
            set hold [pin_slack $data_pins slack_min]
            set launch [launch_slack [list $name]]
            if {$hold eq "" || $launch eq ""} continue
            set wanted [expr {int(ceil(($port_skew_target_ps - $setup) / $gate_delay_step_ps))}]
            set by_launch [expr {int(floor(($launch - $port_skew_launch_ps) / $gate_delay_step_ps))}]
            set by_hold [expr {int(floor(($hold - $port_skew_hold_ps) / $gate_delay_step_ps))}]
            set count [expr {min($wanted, $by_launch, $by_hold)}]
            if {$clock_mean ne ""} {
                set arrival [get_property [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"] arrival_max_rise]
                set offset [expr {($arrival - $clock_mean) / $late_derate}]
                set count [expr {min($count, int(floor(($port_skew_window_ps - $offset) / $gate_delay_step_ps)))}]
            }
            if {$count < 1} continue
            set iterm [[$block findInst $name] findITerm CLK]
            lassign [$iterm getAvgXY] found pin_x pin_y
            for {set index 0} {$index < $count} {incr index} {
                set buffer_name "clkskew_port_${round}_${index}_[regsub -all {[^A-Za-z0-9_]+} $name _]"
                set buffer [odb::dbInst_create $block $delay_master $buffer_name]
                set net [odb::dbNet_create $block "clknet_$buffer_name"]
                $net setSigType CLOCK
                [$buffer findITerm A] connect [$iterm getNet]
                [$buffer findITerm Y] connect $net
                $iterm disconnect
                $iterm connect $net
                $buffer setLocation $pin_x $pin_y
                $buffer setPlacementStatus PLACED
            }
            puts "cts: round $round, $count buffers ahead of $name, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, launch [format %.1f $launch] ps"
            incr added $count
        }
        puts "cts: round $round, $added buffers ahead of port registers"
        if {$added == 0} break
        global_connect
        estimate_parasitics -placement
    }
}

# HOLD REPAIR
# scan_en is freed, so that the shift paths from each scan flop to the next get their
# hold buffers too. The fakeram inputs need 50 ps of hold at every corner.
unset_case_analysis [get_ports scan_en]
set hold_options {}
if {[info exists cts_hold_buffer_percent]} {
    lappend hold_options -max_buffer_percent $cts_hold_buffer_percent
}
repair_timing -hold -hold_margin $cts_hold_margin_ps {*}$hold_options
set_case_analysis 0 [get_ports scan_en]
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt
report_clock_skew > $reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
write_stage_summary cts $started

write_db $out/5_cts.odb
