read_db $::env(DATABASE)
set block [ord::get_db_block]
set fault $::env(FAULT)

# The first scan flop by name is the victim, so every run edits the same one.
set victim ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {$victim eq "" || [string compare [$inst getName] [$victim getName]] < 0} {
        set victim $inst
    }
}

switch $fault {
    cut {
        [$victim findITerm SI] disconnect
    }
    clock {
        set port [odb::dbBTerm_create [odb::dbNet_create $block test_clock] test_clock]
        $port setIoType INPUT
        [$victim findITerm CLK] connect [$port getNet]
    }
    loose {
        set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] loose_flop]
        [$plain findITerm CLK] connect [[$victim findITerm CLK] getNet]
        [$plain findITerm D] connect [[$victim findITerm D] getNet]
    }
    partitions {
        # A 13 um channel above bank 2, an east bank unmirrored and the die 40 um taller.
        set dbu [$block getDbUnitsPerMicron]
        set bank [$block findInst u_bank0]
        $bank setPlacementStatus PLACED
        lassign [$bank getLocation] x y
        $bank setLocation $x [expr {$y + 3 * $dbu}]
        set bank [$block findInst u_bank1]
        $bank setPlacementStatus PLACED
        $bank setOrient R0
        set die [$block getDieArea]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 40 * $dbu}]]
    }
    default {
        error "no fault named $fault"
    }
}
puts "fault $fault planted"
write_db $::env(OUTPUT)
