source flow/libraries.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl

# A database other than the final one is timed on estimated parasitics unless SPEF names
# its extraction.
set database build/$level/final.odb
set parasitics build/$level/final.spef
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
    set parasitics ""
}
if {[info exists ::env(SPEF)]} {
    set parasitics $::env(SPEF)
}
set figures build/layout_checks/$level.txt
if {[info exists ::env(FIGURES)]} {
    set figures $::env(FIGURES)
}
set partition_figures build/layout_checks
if {[info exists ::env(PARTITION_FIGURES)]} {
    set partition_figures $::env(PARTITION_FIGURES)
}

# A case file may load and edit the database before it sources this script.
if {[ord::get_db_block] eq "NULL"} {
    read_db $database
}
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

# SLVT SHARE
# Cells are counted as signoff counts them, without macros, partitions, taps and fillers.
set slvt_limit 0.35
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
}
set slvt_share [expr {$cell_count ? double($slvt_count) / $cell_count : 1.0}]
verdict slvt_share [expr {$cell_count > 0 && $slvt_share <= $slvt_limit}] \
    "$slvt_count SLVT of $cell_count cells, [format %.1f [expr {100 * $slvt_share}]]%, at most [format %.0f [expr {100 * $slvt_limit}]]%"

# TIMING SESSION
# The clock port is left undriven, as in the partition views, so that every insertion counts
# from the clock pin. A partition's figure then adds to the top's arrival at its pin without
# the SDC's port driver counted twice.
read_libraries {slow}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set kept {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_name $port] ni {clk apb_pclk}} {
            lappend kept $port
        }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
if {$parasitics ne ""} {
    read_spef $parasitics
    set parasitics_source $parasitics
} else {
    estimate_parasitics -placement
    set parasitics_source "placement estimate"
}

# REGISTER CLOCK ARRIVAL
# Each register's arrival is midway between its early and late arrival at the slow corner,
# as the port budgets take it. SRAMs and partitions are no registers of this level.
proc midway {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        return ""
    }
    return [expr {($late + $early) / 2.0}]
}

# The instance that drives a clock pin, named in reports.
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "nothing"
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [[$other getInst] getName]
        }
    }
    return "the port"
}

set port_net [[$block findBTerm clk] getNet]
set arrivals {}
set register_pins {}
set unclocked {}
set on_port_net {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [midway $pin]
    if {$arrival eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend arrivals $arrival
    lappend register_pins [list $arrival $pin]
    if {[[sta::sta_to_db_pin $pin] getNet] eq $port_net} {
        lappend on_port_net [get_full_name $pin]
    }
}
foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
        lappend on_port_net "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

set register_count [llength $arrivals]
set arrivals [lsort -real $arrivals]
if {$register_count} {
    set median [lindex $arrivals [expr {$register_count / 2}]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $register_count}]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
} else {
    lassign {0 0 0 0} median mean earliest latest
}
set spread [expr {$latest - $earliest}]
set tree_built [expr {$register_count > 0 && [llength $unclocked] == 0 && [llength $on_port_net] == 0}]

# The specification sets no insertion delay. What the levels need of it is a tree that reaches
# every register, and a figure that the top adds to its arrival at each partition pin.
verdict clock_insertion $tree_built \
    "median [format %.1f $median] ps over $register_count registers at the slow corner, [llength $unclocked] unclocked, [llength $on_port_net] on the clock port's net [lrange [concat $unclocked $on_port_net] 0 2]"

# Sign-off takes a port register as on time within 5% of the period or 30 ps of the mean
# arrival, the larger, and the budgets count from that mean (Port budgets). Every register
# of the level is held to the same window, so any of them can serve a port.
set skew_window_ps [expr {max(0.05 * $clock_period_ps, 30.0)}]
set off_mean 0.0
set farthest "none"
foreach entry $register_pins {
    lassign $entry arrival pin
    if {abs($arrival - $mean) > $off_mean} {
        set off_mean [expr {abs($arrival - $mean)}]
        set farthest "[get_full_name $pin], clocked by [clock_driver [sta::sta_to_db_pin $pin]]"
    }
}
verdict clock_skew [expr {$register_count > 0 && $off_mean <= $skew_window_ps}] \
    "registers from [format %.1f $earliest] to [format %.1f $latest] ps, mean [format %.1f $mean], window [format %.0f $skew_window_ps] ps, farthest [format %.1f $off_mean] ps off at $farthest"

# PORT SLACK
# The setup slack that the level leaves against its budgets, on its inputs and on its outputs.
proc worst_slack {paths} {
    set worst ""
    foreach path_end $paths {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set input_slack [worst_slack [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1]]
set output_slack [worst_slack [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1]]

# FIGURES
# The top reads a partition's figures from the partition's own run of this script.
file mkdir [file dirname $figures]
set handle [open $figures w]
puts $handle "level $level"
puts $handle "database $database"
puts $handle "database_time [expr {[file exists $database] ? [file mtime $database] : 0}]"
puts $handle "parasitics {$parasitics_source}"
puts $handle "corner slow"
puts $handle "tree_built $tree_built"
puts $handle "cells $cell_count"
puts $handle "slvt_percent [format %.2f [expr {100 * $slvt_share}]]"
puts $handle "registers $register_count"
puts $handle "arrival_median_ps [format %.2f $median]"
puts $handle "arrival_mean_ps [format %.2f $mean]"
puts $handle "arrival_earliest_ps [format %.2f $earliest]"
puts $handle "arrival_latest_ps [format %.2f $latest]"
puts $handle "arrival_spread_ps [format %.2f $spread]"
puts $handle "input_slack_ps [expr {$input_slack eq "" ? "none" : [format %.2f $input_slack]}]"
puts $handle "output_slack_ps [expr {$output_slack eq "" ? "none" : [format %.2f $output_slack]}]"
close $handle
puts "figures $level: SLVT [format %.1f [expr {100 * $slvt_share}]]%, clock arrival median [format %.1f $median] ps, spread [format %.1f $spread] ps, written to $figures"

if {$level eq "tpf_top"} {
    # M7 TRACKS
    # The chip mesh takes every third vertical M7 track, at x = 0.144 + 0.192 k um from the die
    # origin. A shape nearer to a mesh wire than the layer's spacing blocks that track.
    set m7 [$tech findLayer M7]
    set mesh_offset [expr {round(0.144 * $dbu)}]
    set mesh_pitch [expr {round(0.192 * $dbu)}]
    set die_x [[$block getDieArea] xMin]
    set keep_off [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]

    proc mesh_tracks_hit {x_min x_max} {
        global mesh_offset mesh_pitch die_x keep_off
        set hit {}
        set first [expr {($x_min - $die_x - $mesh_offset - $keep_off) / $mesh_pitch}]
        set last [expr {($x_max - $die_x - $mesh_offset + $keep_off) / $mesh_pitch + 1}]
        for {set k [expr {max($first, 0)}]} {$k <= $last} {incr k} {
            set x [expr {$die_x + $mesh_offset + $k * $mesh_pitch}]
            if {$x_max > $x - $keep_off && $x_min < $x + $keep_off} {
                lappend hit $k
            }
        }
        return $hit
    }

    proc via_boxes {via x y layer} {
        set boxes {}
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $layer} continue
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        return $boxes
    }

    # Routing tracks of M7 must leave out every mesh position.
    set grid [$block findTrackGrid $m7]
    set track_xs {}
    set blocked_tracks 0
    if {$grid ne "NULL"} {
        set track_xs [$grid getGridX]
        foreach x $track_xs {
            if {[llength [mesh_tracks_hit $x $x]]} {
                incr blocked_tracks
            }
        }
    }

    # The Tcl decoder cannot return a patch's offsets, so they are read from the wire's
    # opcodes, where 14 marks a patch and its four offsets follow.
    proc wire_patches {wire} {
        set patches {}
        set length [$wire length]
        for {set i 0} {$i < $length} {incr i} {
            if {([$wire getOpcode $i] & 0x1f) == 14} {
                lappend patches [lmap j {0 1 2 3} {$wire getData [expr {$i + $j}]}]
                incr i 3
            }
        }
        return $patches
    }

    # Signal wires, their vias and patches, decoded path by path.
    set signal_hits {}
    set signal_shapes 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set previous ""
        set width 0
        set drawn 1
        set patches {}
        set scanned 0
        while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            set boxes {}
            if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                set previous ""
                set width [[$decoder getLayer] getWidth]
                set drawn [expr {$code != $::odb::dbWireDecoder_VWIRE}]
            } elseif {$code == $::odb::dbWireDecoder_RULE} {
                set width [[$decoder getRule] getWidth]
            } elseif {$code in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
                lassign [$decoder getPoint] x y
                if {$previous ne "" && $drawn && [$decoder getLayer] eq $m7} {
                    lassign $previous x0 y0
                    set half [expr {$width / 2}]
                    lappend boxes [list [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]
                }
                set previous [list $x $y]
            } elseif {$code in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA] && $previous ne ""} {
                set via [expr {$code == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                set boxes [via_boxes $via {*}$previous $m7]
            } elseif {$code == $::odb::dbWireDecoder_RECT} {
                if {!$scanned} {
                    set patches [wire_patches $wire]
                    set scanned 1
                }
                set patches [lassign $patches offsets]
                if {$previous ne "" && [$decoder getLayer] eq $m7} {
                    lassign $offsets dx0 dy0 dx1 dy1
                    lassign $previous x y
                    lappend boxes [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
                }
            }
            foreach box $boxes {
                incr signal_shapes
                lassign $box x_min y_min x_max y_max
                foreach k [mesh_tracks_hit $x_min $x_max] {
                    lappend signal_hits "[$net getName] from x [format %.3f [expr {double($x_min) / $dbu}]] to [format %.3f [expr {double($x_max) / $dbu}]] over mesh track $k"
                }
            }
        }
    }

    # Supply wires, minimum width on free tracks: VDD on track 0 and VSS on track 6 of every
    # twelve, counted from the first M7 routing track.
    set track_pitch [$m7 getPitch]
    set track_origin [expr {[llength $track_xs] ? [tcl::mathfunc::min {*}$track_xs] : $die_x}]
    set supply_tracks {VDD 0 VSS 6}
    set supply_hits {}
    set supply_misplaced {}
    set supply_wires 0
    foreach {net_name wanted_track} $supply_tracks {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set boxes [via_boxes $via {*}[$sbox getViaXY] $m7]
                    set wire 0
                } elseif {[$sbox getTechLayer] eq $m7} {
                    set boxes [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
                    set wire 1
                } else {
                    continue
                }
                foreach box $boxes {
                    lassign $box x_min y_min x_max y_max
                    set centre [expr {($x_min + $x_max) / 2}]
                    set where "$net_name at x [format %.3f [expr {double($centre) / $dbu}]]"
                    foreach k [mesh_tracks_hit $x_min $x_max] {
                        lappend supply_hits "$where over mesh track $k"
                    }
                    if {!$wire} continue
                    incr supply_wires
                    set track [expr {($centre - $track_origin) / $track_pitch}]
                    if {$x_max - $x_min != [$m7 getWidth] || ($centre - $track_origin) % $track_pitch != 0 || $track % 12 != $wanted_track} {
                        lappend supply_misplaced "$where, [format %.3f [expr {double($x_max - $x_min) / $dbu}]] um wide, track [expr {$track % 12}] of twelve"
                    }
                }
            }
        }
    }

    verdict m7_reservation [expr {[llength $track_xs] > 0 && $blocked_tracks == 0 && [llength $signal_hits] == 0 && [llength $supply_hits] == 0}] \
        "[llength $track_xs] routing tracks, $blocked_tracks on the mesh, $signal_shapes signal shapes and $supply_wires supply wires on M7, [llength $signal_hits] signal and [llength $supply_hits] supply shapes on mesh tracks [lrange [concat $signal_hits $supply_hits] 0 2]"
    verdict m7_supply [expr {$supply_wires > 0 && [llength $supply_misplaced] == 0}] \
        "$supply_wires supply wires, [llength $supply_misplaced] off VDD track 0 and VSS track 6 or not of minimum width [lrange $supply_misplaced 0 2]"

    # PARTITION ARRIVAL
    # A partition's registers see the top's arrival at its clock pin plus the partition's own
    # insertion, from the figures of its own run.
    # A shift of that arrival from the top's mean moves each of the partition's budgets by as
    # much (Port budgets), so it must stay within the setup slack that the partition leaves
    # against its budgets on the side that the shift shortens: its outputs when it is later
    # than the top, its inputs when it is earlier.
    set shifts {}
    set faults {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {$master_name ni $partitions} continue
        set name [$inst getName]
        set file $partition_figures/$master_name.txt
        if {![file exists $file]} {
            lappend faults "$name has no figures in $file"
            continue
        }
        set handle [open $file]
        set partition [dict create {*}[read $handle]]
        close $handle
        set recorded [dict get $partition database]
        if {[file exists $recorded] && [file mtime $recorded] != [dict get $partition database_time]} {
            lappend faults "$name figures are older than $recorded"
            continue
        }
        if {![dict get $partition tree_built]} {
            lappend faults "$name figures come from a database without a tree"
            continue
        }
        set pin_arrival [midway [get_pins $name/clk]]
        if {$pin_arrival eq ""} {
            lappend faults "$name/clk has no clock arrival"
            continue
        }
        set shift [expr {$pin_arrival + [dict get $partition arrival_mean_ps] - $mean}]
        set driver [clock_driver [$inst findITerm clk]]
        puts "partition $name: clock at the pin [format %.1f $pin_arrival] ps from $driver, insertion [dict get $partition arrival_mean_ps] ps from [dict get $partition database] ([dict get $partition parasitics])"
        if {$shift >= 0} {
            set allowed [dict get $partition output_slack_ps]
            set entry "$name clocked by $driver later by [format %.1f $shift] ps, output slack $allowed"
        } else {
            set allowed [dict get $partition input_slack_ps]
            set entry "$name clocked by $driver earlier by [format %.1f [expr {-$shift}]] ps, input slack $allowed"
        }
        lappend shifts $entry
        if {$allowed eq "none" || abs($shift) > $allowed} {
            lappend faults $entry
        }
    }
    if {!$tree_built} {
        set faults [linsert $faults 0 "the top's own tree is not built"]
    }
    verdict partition_skew [expr {[llength $shifts] > 0 && [llength $faults] == 0}] \
        "top mean [format %.1f $mean] ps, [expr {[llength $faults] ? "over: [join $faults {, }]" : [join $shifts {, }]}]"
}

puts "layout check $level: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
