read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(FAULT)

# Buffers in series ahead of one clock pin, stacked at the pin.
proc delay_chain {iterm count prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block $master ${prefix}_$i]
        set output [odb::dbNet_create $block ${prefix}_net_$i]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $iterm disconnect
    $iterm connect $net
}

# The first scan flop by name is the victim, so every run edits the same one.
set victim ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {$victim eq "" || [string compare [$inst getName] [$victim getName]] < 0} {
        set victim $inst
    }
}

set m7 [$tech findLayer M7]
set die [$block getDieArea]

switch $fault {
    slvt {
        # Two cells in five take their SLVT twin, in the order of the database.
        set counted {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
            lappend counted $inst
        }
        set wanted [expr {int(ceil(0.4 * [llength $counted]))}]
        set swapped 0
        foreach inst $counted {
            if {$swapped >= $wanted} break
            set name [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
            set master [[ord::get_db] findMaster $twin]
            if {$master ne "NULL" && [$inst swapMaster $master]} {
                incr swapped
            }
        }
        puts "fault slvt: $swapped of [llength $counted] cells swapped to SLVT"
    }
    skew {
        delay_chain [$victim findITerm CLK] 8 skew_fault
        puts "fault skew: 8 buffers ahead of [$victim getName]/CLK"
    }
    tree {
        set iterm [$victim findITerm CLK]
        $iterm disconnect
        $iterm connect [[$block findBTerm clk] getNet]
        puts "fault tree: [$victim getName]/CLK on the clock port's net"
    }
    mesh {
        # A signal wire 20 um long on the mesh track nearest the middle of the die.
        set k [expr {([$die dx] / 2 - round(0.144 * $dbu)) / round(0.192 * $dbu)}]
        set x [expr {[$die xMin] + round(0.144 * $dbu) + $k * round(0.192 * $dbu)}]
        set y [expr {[$die yMin] + 10 * $dbu}]
        set net [odb::dbNet_create $block mesh_fault]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $m7 ROUTED
        $encoder addPoint $x $y
        $encoder addPoint $x [expr {$y + 20 * $dbu}]
        $encoder end
        puts "fault mesh: mesh_fault on M7 at x [format %.3f [expr {double($x) / $dbu}]] um, mesh track $k"
    }
    supply {
        # A minimum-width VDD wire on free track 3 of a group of twelve, near the middle of the die.
        set origin [tcl::mathfunc::min {*}[[$block findTrackGrid $m7] getGridX]]
        set pitch [$m7 getPitch]
        set group [expr {([$die dx] / 2 - $origin) / (12 * $pitch)}]
        set centre [expr {$origin + (12 * $group + 3) * $pitch}]
        set half [expr {[$m7 getWidth] / 2}]
        set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
        odb::dbSBox_create $swire $m7 [expr {$centre - $half}] [expr {[$die yMin] + 10 * $dbu}] \
            [expr {$centre + $half}] [expr {[$die yMin] + 30 * $dbu}] STRIPE
        puts "fault supply: VDD on M7 track 3 of twelve at x [format %.3f [expr {double($centre) / $dbu}]] um"
    }
    partition {
        delay_chain [[$block findInst u_bank0] findITerm clk] 24 partition_fault
        puts "fault partition: 24 buffers ahead of u_bank0/clk"
    }
    default {
        error "no fault named $fault"
    }
}

source scripts/check_layout.tcl
