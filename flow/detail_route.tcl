source flow/libraries.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/stage_report.tcl
set out build/$level
set started [clock seconds]
set reports $out/reports
file mkdir $reports

# SESSION
read_libraries {slow fast}
read_db $out/5_global_route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# SUPPLY STRAP ENDS AT PARTITIONS
# The core grid ends its M6 straps, and the supply pins drawn over them, 0.1 um from a
# partition's edge, in line with the partition's M6 pins there. The router cannot reach those
# pins, and the top's first route kept about 450 violations against the strap ends through
# eight iterations. Where a level sets strap_end_gap_um, each such end is cut back to leave
# that gap, with the vias on the piece that goes.
proc kept_extent {box partitions gap} {
    set x0 [$box xMin]
    set x1 [$box xMax]
    foreach partition $partitions {
        lassign $partition px0 py0 px1 py1
        if {[$box yMax] <= $py0 || [$box yMin] >= $py1} continue
        if {[$box xMin] >= $px1 && [$box xMin] < $px1 + $gap} {
            set x0 [expr {$px1 + $gap}]
        }
        if {[$box xMax] <= $px0 && [$box xMax] > $px0 - $gap} {
            set x1 [expr {$px0 - $gap}]
        }
    }
    return [list $x0 $x1]
}

if {[info exists strap_end_gap_um]} {
    set block [ord::get_db_block]
    set m6 [[ord::get_db_tech] findLayer M6]
    set gap [expr {round($strap_end_gap_um * [$block getDbUnitsPerMicron])}]
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set trimmed 0
    set trimmed_pins 0
    set removed_vias 0
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            set pieces {}
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m6} continue
                lassign [kept_extent $box $partitions $gap] kept_x0 kept_x1
                if {$kept_x0 == [$box xMin] && $kept_x1 == [$box xMax]} continue
                set y0 [$box yMin]
                set y1 [$box yMax]
                if {$kept_x0 > [$box xMin]} {
                    lappend pieces [list [$box xMin] $y0 $kept_x0 $y1]
                }
                if {$kept_x1 < [$box xMax]} {
                    lappend pieces [list $kept_x1 $y0 [$box xMax] $y1]
                }
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                if {$kept_x1 > $kept_x0} {
                    odb::dbSBox_create $swire $m6 $kept_x0 $y0 $kept_x1 $y1 $shape
                }
                incr trimmed
            }
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {$m6 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
                foreach piece $pieces {
                    lassign $piece cx0 cy0 cx1 cy1
                    if {[$box xMax] > $cx0 && [$box xMin] < $cx1 && [$box yMax] > $cy0 && [$box yMin] < $cy1} {
                        odb::dbSBox_destroy $box
                        incr removed_vias
                        break
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] ne $m6} continue
                    lassign [kept_extent $box $partitions $gap] kept_x0 kept_x1
                    if {$kept_x0 == [$box xMin] && $kept_x1 == [$box xMax]} continue
                    set y0 [$box yMin]
                    set y1 [$box yMax]
                    odb::dbBox_destroy $box
                    if {$kept_x1 > $kept_x0} {
                        odb::dbBox_create $bpin $m6 $kept_x0 $y0 $kept_x1 $y1
                    }
                    incr trimmed_pins
                }
            }
        }
    }
    puts "route: $trimmed M6 strap ends and $trimmed_pins supply pin ends cut back $strap_end_gap_um um from the partitions, $removed_vias vias removed"
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# ANTENNAS
# The ASAP7 technology LEF states no antenna rule, so there is nothing to repair.
check_antennas -report_file $reports/route_antennas.rpt

# DETAILED ROUTE
set violations [route_detailed $reports/route_drc.rpt]
puts "route: $violations violations after detailed route"
check_antennas -report_file $reports/route_antennas.rpt

# The database is written ahead of the reports, since one session did not end after them.
write_db $out/6_route.odb

# REPORTS
# Extraction comes after the database is written, since it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_route.spef

# The SDC picks the register that its port budgets count from as it is read, so it is read
# once the wires are, and the wires again for the port loads that it sets.
foreach scene {slow fast} {
    read_spef -corner $scene $out/6_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
    read_spef -corner $scene $out/6_route.spef
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/route_hold.rpt
write_stage_summary route $started "" $violations
