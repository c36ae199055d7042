yosys -import
source flow/libraries.tcl
source flow/settings/$::env(LEVEL).tcl
set level $::env(LEVEL)
set out build/$level
file mkdir $out/reports

# LIBRARIES
set slow_liberty [concat [cell_liberty slow] [macro_liberty slow]]
foreach file $slow_liberty {
    read_liberty -lib $file
}

# RTL
# The SRAMs, and at the top the partitions, stay black boxes with the ports of their views.
set slang_options [list -D SYNTHESIS --threads $::env(THREADS) --top $level]
foreach module [concat $sram_masters $synth_blackboxes] {
    lappend slang_options --blackboxed-module $module
}
read_slang {*}$slang_options {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# The RTL marks some SRAM instances keep, which the front end does not carry over.
# Every SRAM is kept, so a column that no output reads yet still stands in the floorplan.
foreach master $sram_masters {
    setattr -set keep 1 t:$master
}

# SEPARATE REGISTERS
# Synthesis merges equal registers. At the top the reset registers for the sequencer, the
# banks and the top's own logic merged into one, which stood beside bank 0, and the path into
# the sequencer's rst_n missed its budget. Each bit of a register that the level lists gets a
# buffer on its D input, so that it stays a flop of its own. Placement removes the buffers.
if {[info exists split_registers]} {
    yosys proc
    foreach name $split_registers {
        techmap -max_iter 1 -map flow/split_register.v w:$name %ci1 c:* %i
    }
}

# GENERIC SYNTHESIS
set synth_options {}
if {$carry_map ne ""} {
    lappend synth_options -extra-map $carry_map
}
synth -top $level -flatten -noabc {*}$synth_options

# FLOP NAMES
# Each flop takes the name of the register bit that it drives, so scan exclusions and timing reports can name it.
splitnets -driver
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# FLOPS
# Sync resets become logic in front of DFFHQN, whose scan twin SDFHx1 has the same pins.
set dont_use_options {}
foreach pattern $dont_use_cells {
    lappend dont_use_options -dont_use $pattern
}
dfflibmap -liberty $liberty_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_options
opt

# LOGIC
setundef -zero
set constraints $out/reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set logic_liberty {}
foreach file [cell_liberty slow] {
    if {[string match *_LVT_* $file] && ![string match *SEQ* $file]} {
        lappend logic_liberty -liberty $file
    }
}
abc -D $clock_period_ps -constr $constraints {*}$logic_liberty {*}$dont_use_options
opt_clean -purge

# NETLIST CLEAN-UP
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# REPORTS
set liberty_options {}
foreach file $slow_liberty {
    lappend liberty_options -liberty $file
}
tee -q -o $out/reports/synth_stat.rpt stat -top $level {*}$liberty_options

# The front end gives each black-box instance the parameters of its module, localparams
# included, and OpenSTA cannot read a parameterised instance. The partitions take none from
# the top, so they are all removed.
foreach module $synth_blackboxes {
    set dump $out/reports/${module}_instance.il
    tee -q -o $dump dump t:$module
    set handle [open $dump]
    set parameters {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s+parameter (?:signed |real )?\\(\S+)} $line -> name]} {
            lappend parameters $name
        }
    }
    close $handle
    foreach name [lsort -unique $parameters] {
        setparam -unset $name t:$module
    }
}

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# CELL COUNT
# Standard cells by threshold voltage, and the macros or partitions apart.
set handle [open $out/reports/synth_stat.rpt]
set stat [read $handle]
close $handle
set counts [dict create LVT 0 RVT 0 SLVT 0 flops 0 blocks 0]
foreach line [split $stat \n] {
    if {![regexp {^\s+(\d+)\s+\S+\s+([A-Za-z]\S*)$} $line -> count cell]} continue
    switch -glob $cell {
        *_ASAP7_75t_SL { dict incr counts SLVT $count }
        *_ASAP7_75t_L  { dict incr counts LVT $count }
        *_ASAP7_75t_R  { dict incr counts RVT $count }
        default {
            if {$cell in [concat $sram_masters $synth_blackboxes]} {
                dict incr counts blocks $count
            }
        }
    }
    if {[string match DFF* $cell]} {
        dict incr counts flops $count
    }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
set handle [open $out/reports/synth_cells.rpt w]
puts $handle [format "%-10s %8s %8s %8s %8s %7s %8s %7s" level cells LVT RVT SLVT SLVT% flops macros]
puts $handle [format "%-10s %8d %8d %8d %8d %6.1f%% %8d %7d" $level $cells \
    [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] \
    [expr {100.0 * [dict get $counts SLVT] / max($cells, 1)}] [dict get $counts flops] [dict get $counts blocks]]
close $handle
