set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# CELL LIBRARIES
# Logic is mapped in LVT. Repair may also take RVT and SLVT, so all three are read.
set vt_flavours {LVT RVT SLVT}
set corner_tags {slow SS fast FF typical TT}

proc cell_liberty {corner} {
    global liberty_dir vt_flavours corner_tags
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $vt_flavours {
        lappend files $liberty_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend files $liberty_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $liberty_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    return $files
}

set technology_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# MACROS
# The SRAM views are typical only, so every corner reads the same file.
set sram_masters {fakeram_256x128 fakeregfile_64x64}

proc macro_liberty {corner} {
    global liberty_dir sram_masters
    set files {}
    foreach master $sram_masters {
        lappend files $liberty_dir/$master.lib
    }
    return $files
}

proc macro_lefs {} {
    global lef_dir sram_masters
    set files {}
    foreach master $sram_masters {
        lappend files $lef_dir/$master.lef
    }
    return $files
}

# Partition views for the top, written by abstract.tcl.
set partitions {tpf_seq tpf_bank}

proc partition_liberty {corner} {
    global partitions
    set files {}
    foreach level $partitions {
        lappend files build/$level/views/${level}_$corner.lib
    }
    return $files
}

proc partition_lefs {} {
    global partitions
    set files {}
    foreach level $partitions {
        lappend files build/$level/views/$level.lef
    }
    return $files
}

# CELLS KEPT OUT OF MAPPING AND REPAIR
# Weak xp cells crowd the pins. DFFHQx4 has no scan twin, and scan flops come only from the swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
    XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R}

# OPENROAD SESSION
# The kit's Liberty repeats a timing group on output ports, which OpenSTA reports line by line.
# Its fast RVT file lacks some XOR and XNOR arcs of the slow one, so those cells are kept out of repair.
# With several corners, each is a scene over its own libraries; the SRAMs' one typical view is in all.
proc read_library {file} {
    set before [get_libs -quiet *]
    read_liberty $file
    foreach library [get_libs *] {
        if {$library ni $before} {
            return [get_name $library]
        }
    }
}

proc read_libraries {corners} {
    suppress_message STA 1212
    suppress_message STA 1111
    set scene_libraries [dict create]
    foreach corner $corners {
        set files [cell_liberty $corner]
        if {$::env(LEVEL) eq "tpf_top"} {
            set files [concat $files [partition_liberty $corner]]
        }
        foreach file $files {
            dict lappend scene_libraries $corner [read_library $file]
        }
    }
    foreach file [macro_liberty typical] {
        set library [read_library $file]
        foreach corner $corners {
            dict lappend scene_libraries $corner $library
        }
    }
    if {[llength $corners] > 1} {
        foreach corner $corners {
            define_scene $corner -liberty [dict get $scene_libraries $corner]
        }
    }
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc read_physical {} {
    global technology_lef cell_lefs
    read_lef $technology_lef
    foreach lef [concat $cell_lefs [macro_lefs]] {
        read_lef $lef
    }
    if {$::env(LEVEL) eq "tpf_top"} {
        foreach lef [partition_lefs] {
            read_lef $lef
        }
    }
}
