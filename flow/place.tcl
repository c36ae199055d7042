source flow/libraries.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set out build/$level
set step $::env(PLACE_STEP)
file mkdir $out/reports

# SESSION
# Setup is judged at the slow corner and hold at the fast one.
read_libraries {slow fast}
if {$step eq "global"} {
    read_db $out/3_pdn.odb
} else {
    read_db $out/4_global.odb
}
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc constraints/${level}_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

if {$step eq "global"} {

    # SCAN SWAP
    # Every DFFHQN becomes an SDFHx1 of its own threshold voltage, except the first stage of
    # each synchroniser, which must not sit in a chain. SE goes to scan_en now, SI after placement.
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match DFFHQN* $master_name]} continue
        set name [$inst getName]
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {$excluded} {
            lappend kept $name
            continue
        }
        regexp {_ASAP7_75t_(\w+)$} $master_name -> flavour
        set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped, [llength $kept] synchroniser first stages kept: $kept"

    # PORT BUFFERS
    # Synthesis buffers go, and every used port gets a buffer of its own. At the top the
    # sequencer's descriptor and probe buffers stand in a column between it and the die edge.
    remove_buffers

    # TIED OUTPUTS
    # Synthesis gives a level one tie cell for each constant, and its buffers, which go above,
    # kept the tied outputs apart. Joined inside a partition, their nets would short there at
    # the top, so each tied output gets a tie cell of its own.
    set tied_outputs 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "OUTPUT"} continue
        set net [$port getNet]
        if {$net eq "NULL"} continue
        set tie_pin ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tie_pin $iterm
            }
        }
        if {$tie_pin eq ""} continue
        if {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} continue
        set name [string map {[ _ ] {}} [$port getName]]
        set own_net [odb::dbNet_create $block "${name}_tied"]
        $port connect $own_net

        # A shared net named after this port would join the port to it in the netlist.
        if {[$net getName] eq [$port getName]} {
            $net rename "${name}_shared"
        }
        set own_tie [odb::dbInst_create $block [[$tie_pin getInst] getMaster] "${name}_tie"]
        [$own_tie findITerm [[$tie_pin getMTerm] getName]] connect $own_net
        incr tied_outputs
    }
    global_connect
    puts "place: $tied_outputs tied outputs given a tie cell of their own"

    buffer_ports

    # GLOBAL PLACEMENT
    global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

    # PORT BUFFERS AT THEIR PORTS
    # Timing-driven placement pulled some port buffers up to 90 um towards their loads, and the
    # port's outside driver then saw slews over 600 ps at sign-off. Each port buffer goes back
    # beside its port, inside the core, and the wire beyond it is the buffer's to drive.
    set core [$block getCoreArea]
    set moved_buffers 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
            set box [$port getBBox]
            set master [$inst getMaster]
            set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
            $inst setLocation $x $y
            incr moved_buffers
        }
    }
    puts "place: $moved_buffers port buffers set beside their ports"

    # CHANNEL BUFFERS
    # The top has no horizontal layer over a partition. A net between two partitions whose
    # pins face across one has its shortest path over it, and the global router then runs it
    # there and overflows rather than take a channel outside the net's bounding box. Each net
    # that a waypoint names gets a buffer at the waypoint, where two channels meet, so that
    # both halves find a free path. A waypoint lies between the first pair of partitions in x
    # and the second pair in y.
    if {[info exists channel_waypoints]} {
        set buffer_master [[ord::get_db] findMaster $channel_buffer]
        foreach {inst_name pin_pattern west_east south_north} $channel_waypoints {
            set boxes {}
            foreach name [concat $west_east $south_north] {
                lappend boxes [[$block findInst $name] getBBox]
            }
            lassign $boxes west east south north
            set x [expr {([$west xMax] + [$east xMin]) / 2}]
            set y [expr {([$south yMax] + [$north yMin]) / 2}]
            set count 0
            foreach iterm [[$block findInst $inst_name] getITerms] {
                if {![string match $pin_pattern [[$iterm getMTerm] getName]]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set name "channel_[regsub -all {[^A-Za-z0-9_]+} [[$iterm getMTerm] getName] _]"
                set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
                set half [odb::dbNet_create $block "${name}_net"]
                $iterm disconnect
                $iterm connect $half
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $half
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                incr count
            }
            puts "place: $count nets of $inst_name/$pin_pattern buffered at ([format %.1f [microns $x]], [format %.1f [microns $y]]) um"
        }
        global_connect
    }

    # SCAN ENABLE TREE
    # Repair buffers a net as wide as the top's scan_en as one long chain, which in shift mode
    # reached the far fill skid gates 1.8 ns late. Where a level sets scan_enable_cluster_um,
    # scan_en is built as a tree before repair: its pins are grouped by square, at most
    # scan_enable_group to a buffer at the group's centre, and the buffers are grouped again on
    # squares three times as wide until the port's buffer drives at most scan_enable_fanout.
    if {[info exists scan_enable_cluster_um]} {
        set buffer_master [$db findMaster $scan_enable_buffer]
        set scan_flop ""
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                set scan_flop $inst
                break
            }
        }
        set root [[$scan_flop findITerm SE] getNet]
        set sinks {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        set size [expr {round($scan_enable_cluster_um * [$block getDbUnitsPerMicron])}]
        set level 0
        while {[llength $sinks] > $scan_enable_fanout} {
            set squares [dict create]
            foreach sink $sinks {
                lassign [$sink getAvgXY] found x y
                dict lappend squares "[expr {$x / $size}] [expr {$y / $size}]" [list $x $sink]
            }
            set next {}
            set index 0
            dict for {square members} $squares {
                set members [lsort -integer -index 0 $members]
                for {set first 0} {$first < [llength $members]} {incr first $scan_enable_group} {
                    set group [lrange $members $first [expr {$first + $scan_enable_group - 1}]]
                    if {[llength $group] == 1} {
                        lappend next [lindex $group 0 1]
                        continue
                    }
                    set name "scan_enable_tree_${level}_$index"
                    set buffer [odb::dbInst_create $block $buffer_master $name]
                    set net [odb::dbNet_create $block "${name}_net"]
                    [$buffer findITerm A] connect $root
                    [$buffer findITerm Y] connect $net
                    set sum_x 0
                    set sum_y 0
                    foreach member $group {
                        set sink [lindex $member 1]
                        lassign [$sink getAvgXY] found x y
                        incr sum_x $x
                        incr sum_y $y
                        $sink disconnect
                        $sink connect $net
                    }
                    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
                    $buffer setPlacementStatus PLACED
                    lappend next [$buffer findITerm A]
                    incr index
                }
            }
            puts "place: scan_en tree level $level, $index buffers over [llength $sinks] pins"
            set sinks $next
            set size [expr {$size * 3}]
            incr level
        }
        global_connect
    }

    # SCAN STITCHING
    # Chains are cut from one serpentine walk over the placed flops of a clock domain, so each
    # chain covers one stretch of the block. SDFHx1 has only QN, so every link inverts.
    proc clock_root {net} {
        while {1} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                return ""
            }
            set inst [$driver getInst]
            set next ""
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
            if {$next eq ""} {
                return ""
            }
            set net $next
        }
    }

    # The instance that drives a net, looked up through the port buffers.
    proc net_source {net} {
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                return $driver
            }
            set net [[$driver findITerm A] getNet]
        }
    }

    # A scan port is free when no partition drives or reads it: the RTL ties the output low
    # and leaves the input unread.
    proc free_scan_ports {direction} {
        set ports {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {![regexp "^scan_${direction}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} continue
            set net [$bterm getNet]
            if {$direction eq "in"} {
                set free [expr {[llength [$net getITerms]] == 0}]
            } else {
                set source [net_source $net]
                set free [expr {$source eq "" || ![[$source getMaster] isBlock]}]
            }
            if {$free} {
                lappend ports [list $index $bterm]
            }
        }
        set sorted {}
        foreach port [lsort -integer -index 0 $ports] {
            lappend sorted [lindex $port 1]
        }
        return $sorted
    }

    set scan_inputs [free_scan_ports in]
    set scan_outputs [free_scan_ports out]
    set chain_total 0
    foreach {domain count} $scan_chains {
        incr chain_total $count
    }
    if {[llength $scan_inputs] != $chain_total || [llength $scan_outputs] != $chain_total} {
        error "scan: [llength $scan_inputs] free scan inputs and [llength $scan_outputs] outputs for $chain_total chains"
    }

    set domain_flops [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [[$inst findITerm CLK] getNet]]
        dict lappend domain_flops $root $inst
    }
    foreach root [dict keys $domain_flops] {
        if {$root ni [dict keys $scan_chains]} {
            error "scan: [llength [dict get $domain_flops $root]] flops on clock '$root', which has no chain"
        }
    }

    set die [$block getDieArea]
    set band_height [expr {([$die yMax] - [$die yMin]) / $scan_bands}]
    set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
    set chain_index 0
    set chain_report {}
    foreach {domain count} $scan_chains {
        set walk {}
        foreach inst [dict get $domain_flops $domain] {
            lassign [$inst getLocation] x y
            set band [expr {int(($y - [$die yMin]) / $band_height)}]
            set key [expr {$band % 2 ? -$x : $x}]
            lappend walk [list $band $key $inst]
        }
        set walk [lsort -integer -index 1 $walk]
        set walk [lsort -integer -index 0 $walk]
        set per_chain [expr {int(ceil(double([llength $walk]) / $count))}]
        for {set chain 0} {$chain < $count} {incr chain} {
            set members [lrange $walk [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
            set scan_in [lindex $scan_inputs $chain_index]
            set scan_out [lindex $scan_outputs $chain_index]
            set first_flop [lindex [lindex $members 0] 2]
            set previous [odb::dbNet_create $block "[$scan_in getName]_buffered"]
            set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_[lindex [split [$scan_in getName] {[]}] 1]"]
            [$buffer findITerm A] connect [$scan_in getNet]
            [$buffer findITerm Y] connect $previous
            lassign [$first_flop getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach member $members {
                set inst [lindex $member 2]
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                    [$inst findITerm QN] connect $previous
                }
            }

            # The RTL ties each scan output low. The port moves to a net of its own, driven by a
            # buffer from the last flop, and a tie left driving nothing is removed.
            set old_net [$scan_out getNet]
            set port_net [odb::dbNet_create $block "[$scan_out getName]_chain"]
            $scan_out connect $port_net
            set loads 0
            set old_drivers {}
            foreach iterm [$old_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend old_drivers [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads + [llength [$old_net getBTerms]] == 0} {
                foreach inst $old_drivers {
                    odb::dbInst_destroy $inst
                }
                odb::dbNet_destroy $old_net
            } else {
                # A tie shared with other loads keeps its net, which must not keep the port's
                # name: the netlist would join it to the port.
                $old_net rename "[$scan_out getName]_tie"
            }
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[lindex [split [$scan_out getName] {[]}] 1]"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $port_net
            lassign [[lindex [lindex $members end] 2] getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend chain_report [list [$scan_in getName] [$scan_out getName] $domain [llength $members]]
            incr chain_index
        }
    }
    global_connect

    set handle [open $out/reports/scan_chains.rpt w]
    puts $handle [format "%-14s %-14s %-10s %6s" "scan in" "scan out" clock flops]
    foreach row $chain_report {
        puts $handle [format "%-14s %-14s %-10s %6d" {*}$row]
    }
    close $handle
    puts "scan: [llength $chain_report] chains stitched"

    write_db $out/4_global.odb
    exit
}

# ELECTRICAL REPAIR
# The SDC holds scan_en by case analysis, and repair leaves a constant net alone. It is freed
# for repair, so that its tree to every SE pin gets buffered, and held again for the reports.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set repair_options {}
if {[info exists max_wire_length_um]} {
    lappend repair_options -max_wire_length $max_wire_length_um
}
# A level may set max_fanout, so that repair builds a tree of local buffers under a net with
# many loads. Without it, the top's fill pick grants reached their 279 muxes along the spine
# through three buffers in series with 38 to 60 loads each, which took 300 ps once routed.
if {[info exists max_fanout]} {
    set_max_fanout $max_fanout [current_design]
}
repair_design {*}$repair_options
set_case_analysis 0 [get_ports scan_en]
set reports $out/reports
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/place_setup_unrepaired.rpt
puts "repair: setup WNS [format %.1f [sta::worst_slack -max -scene slow]] ps before timing repair"

# LOCAL FANOUT TREES
# Repair builds a net's buffer tree in chains. In the eighth pass each fill pick grant reached
# its 277 muxes, which lie within about 30 by 35 um, through up to seven BUFx2 and BUFx3 in
# series, and that took 390 ps of the worst fill path. Where a level sets local_tree_loads, the
# repair buffers under each logic or register output with at least that many loads inside
# local_tree_span_um give way to a tree of local_tree_group loads a buffer, split by location,
# under one root buffer. Port, scan and channel buffers count as loads.
proc repair_buffer {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    if {![regexp {^(place|fanout|wire|max_length|split|rebuffer)\d+$} [$inst getName]]} {
        return 0
    }
    return [expr {[llength [[[$inst findITerm Y] getNet] getBTerms]] == 0}]
}

# Leaves and repair buffers under a net, or an empty list where the tree reaches a port.
proc buffer_tree {net} {
    set leaves {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$current getBTerms]]} {
            return {}
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[repair_buffer $inst]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend leaves $iterm
            }
        }
    }
    return [list $leaves $buffers]
}

# Groups of at most size entries {x y object}, halved along the longer side each time.
proc split_by_location {entries size} {
    if {[llength $entries] <= $size} {
        return [list $entries]
    }
    set xs [lsort -integer [lmap entry $entries {lindex $entry 0}]]
    set ys [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
                [split_by_location [lrange $sorted $half end] $size]]
}

proc tree_buffer {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "net_$name"]
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

if {[info exists local_tree_loads]} {
    set group_master [$db findMaster $local_tree_group_buffer]
    set root_master [$db findMaster $local_tree_root_buffer]
    set span [expr {$local_tree_span_um * [$db getDbuPerMicron]}]
    set roots {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set tree [buffer_tree $net]
            if {[llength $tree] == 0} continue
            lassign $tree leaves buffers
            if {[llength $leaves] < $local_tree_loads} continue
            set xs [lsort -integer [lmap leaf $leaves {lindex [$leaf getAvgXY] 1}]]
            set ys [lsort -integer [lmap leaf $leaves {lindex [$leaf getAvgXY] 2}]]
            if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $span} continue
            lappend roots [list $iterm $leaves $buffers]
        }
    }
    set tree_index 0
    set removed 0
    set inserted 0
    foreach root $roots {
        lassign $root driver leaves buffers
        set net [$driver getNet]
        foreach leaf $leaves {
            $leaf disconnect
        }
        foreach buffer $buffers {
            set output [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
        }
        set sinks [lmap leaf $leaves {list {*}[lrange [$leaf getAvgXY] 1 2] $leaf}]
        set depth 0
        while {[llength $sinks] > $local_tree_group} {
            set master [expr {$depth == 0 ? $group_master : $root_master}]
            set next {}
            foreach group [split_by_location $sinks $local_tree_group] {
                set sum_x 0
                set sum_y 0
                foreach entry $group {
                    incr sum_x [lindex $entry 0]
                    incr sum_y [lindex $entry 1]
                }
                set x [expr {$sum_x / [llength $group]}]
                set y [expr {$sum_y / [llength $group]}]
                set buffer [tree_buffer $master "local_tree_${tree_index}_${depth}_[llength $next]" $x $y]
                set output [[$buffer findITerm Y] getNet]
                foreach entry $group {
                    [lindex $entry 2] connect $output
                }
                lappend next [list $x $y [$buffer findITerm A]]
                incr inserted
            }
            set sinks $next
            incr depth
        }
        # The root stands among the groups rather than at the driver. Beside the driver, its
        # wire to 16 groups over 30 by 35 um took up to 100 ps at global route.
        set sum_x 0
        set sum_y 0
        foreach entry $sinks {
            incr sum_x [lindex $entry 0]
            incr sum_y [lindex $entry 1]
        }
        set x [expr {$sum_x / [llength $sinks]}]
        set y [expr {$sum_y / [llength $sinks]}]
        set buffer [tree_buffer $root_master "local_tree_${tree_index}_root" $x $y]
        [$buffer findITerm A] connect $net
        set output [[$buffer findITerm Y] getNet]
        foreach entry $sinks {
            [lindex $entry 2] connect $output
        }
        incr inserted
        puts "place: [[$driver getInst] getName]/[[$driver getMTerm] getName], [llength $leaves] loads, [llength $buffers] buffers replaced by a tree of [expr {$depth + 1}] levels"
        incr tree_index
    }
    global_connect
    estimate_parasitics -placement
    puts "place: $tree_index local fanout trees, $removed repair buffers removed, $inserted inserted"
}

# SETUP REPAIR
# The first pass sizes and buffers in LVT and RVT. SLVT is let in only for a second pass, and
# only when the first leaves the level short of its target, so it lands on the failing paths.
# The first pass skips the last-gasp sizing, which costs most of its time; the second runs it.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_last_gasp
puts "repair: setup WNS [format %.1f [sta::worst_slack -max -scene slow]] ps without SLVT"
if {[sta::worst_slack -max -scene slow] < $slvt_threshold_ps} {
    unset_dont_use $slvt_cells
    set_dont_use $dont_use_cells
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
    set_dont_use $slvt_cells
    puts "repair: setup WNS [format %.1f [sta::worst_slack -max -scene slow]] ps with SLVT"
}

# HOLD REPAIR
# With ideal clocks this catches paths that are short whatever the tree does, such as
# flop to flop through no logic and flop to SRAM input. The margin is small for that reason.
repair_timing -hold -hold_margin $hold_margin_ps

# Timing repair removes and resizes buffers, which can leave a slew or load over its limit.
unset_case_analysis [get_ports scan_en]
repair_design {*}$repair_options
set_case_analysis 0 [get_ports scan_en]
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/place_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set setup_wns [sta::worst_slack -max -scene slow]
set setup_tns [sta::total_negative_slack -max -scene slow]
set hold_wns [sta::worst_slack -min -scene fast]

# Utilisation as signoff counts it: cells, taps and macros over the core.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
}

set handle [open $reports/place_summary.rpt w]
puts $handle [format "%-10s %9s %9s %9s %7s %7s %7s" level "WNS ps" "TNS ps" "hold ps" cells SLVT% util%]
puts $handle [format "%-10s %9.1f %9.1f %9.1f %7d %6.1f%% %6.1f%%" $level \
    $setup_wns $setup_tns $hold_wns \
    $cell_count [expr {100.0 * $slvt_count / $cell_count}] [expr {100.0 * $used_area / $core_area}]]
close $handle

write_db $out/4_place.odb
write_def $out/4_place.def

# SLVT LIMIT
# The specification allows SLVT on at most 35% of the cells of each level. The database is
# written first, so that a level over the limit can still be inspected.
set slvt_limit 0.35
if {$slvt_count > $slvt_limit * $cell_count} {
    error "place: $slvt_count of $cell_count cells are SLVT, over the limit of [expr {round(100 * $slvt_limit)}]%"
}
