set corner $::env(CORNER)
set mode $::env(MODE)
set estimated [expr {$::env(PARASITICS) eq "estimated"}]
set reports $::env(FLAT_REPORTS)
set session ${corner}_$mode
set started [clock seconds]
file mkdir $reports
set summary [open $reports/$session.summary w]
set problems {}

# Each result is a line of the summary, from which the make target prints one table.
proc record {args} {
    global summary
    puts $summary [join $args \t]
    flush $summary
}

proc fail {message} {
    global corner mode
    record verdict FAIL $message
    puts "flat-timing $corner $mode: FAIL, $message"
    exit 1
}

if {$estimated} {
    puts "flat-timing $corner $mode: PARASITICS ESTIMATED FROM PLACEMENT AND CLOCKS IDEAL, NOT A SIGN-OFF RESULT"
}
record parasitics $::env(PARASITICS)

# INPUTS
# Each level's sign-off folder holds its final netlist and its own extracted parasitics,
# one file a corner.
set spef_name [dict get {slow SS typical TT fast FF} $corner]
set folders [dict create tpf_top $::env(TOP_OUT) tpf_seq $::env(SEQ_OUT) tpf_bank $::env(BANK_OUT)]
dict for {level folder} $folders {
    dict set netlists $level $folder/layout/final.v
    dict set spefs $level $folder/parasitics/$spef_name.spef
}
foreach file [concat [dict values $netlists] [dict values $spefs]] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}

# LIBRARIES
# One corner a session, as at sign-off. The SRAMs' one typical view serves every corner,
# derated by the SDC.
source flow/libraries.tcl
suppress_msg 1212
foreach file [concat [cell_liberty $corner] [macro_liberty $corner]] {
    read_liberty $file
}

# NETLISTS
# The top's netlist instantiates the partitions, which the partitions' own netlists define.
foreach level {tpf_top tpf_seq tpf_bank} {
    read_verilog [dict get $netlists $level]
}
sta::redirect_string_begin
set linked [link_design -no_black_boxes tpf_top]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {!$linked} {
    set missing [lsort -unique [regexp -all -inline {module \S+ not found} $messages]]
    fail "tpf_top does not link: [join $missing {, }]"
}

set partitions [dict create]
foreach level {tpf_seq tpf_bank} count {1 4} {
    set instances [get_cells -quiet -filter "ref_name == $level" *]
    if {[llength $instances] != $count} {
        fail "the top holds [llength $instances] instances of $level, not $count"
    }
    foreach instance $instances {
        set name [get_full_name $instance]
        set cells [llength [get_cells -quiet $name/*]]
        if {![get_property $instance is_hierarchical] || $cells == 0} {
            fail "$name is not linked to the module $level of [dict get $netlists $level]"
        }
        dict set partitions $name $level
        record partition $name $level $cells
    }
}

# PARASITICS
# The top's file goes first. Each partition's file then joins its port nets to the top's
# nets at the partition pins, so a net that crosses a boundary is one network. The files
# are read once and ahead of the SDC. A second read would add each partition's wire
# capacitance to its nets again, and the SDC sets every port load before it first asks
# for an arrival, so the nets are reduced with those loads in place.
sta::redirect_string_begin
read_spef [dict get $spefs tpf_top]
dict for {instance level} $partitions {
    read_spef -path $instance [dict get $spefs $level]
}
set messages [sta::redirect_string_end]
puts -nonewline $messages
set lost [llength [regexp -all -inline -line {\.spef line \d+, .* not found} $messages]]
record spef_names_not_found $lost
if {$lost} {
    lappend problems "$lost names in the parasitics are not in the netlists"
}

# CONSTRAINTS
# The tree is built, so the SDC's port budgets count from the mean clock arrival, as at sign-off.
set ::clock_tree_built [expr {!$estimated}]
source constraints/tpf_top_$mode.sdc
if {!$estimated} {
    set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ANNOTATION
# A driver without parasitics, or with some loads left out, counts when it has a load and
# is no tie cell. Unused SRAM outputs have no net, and a tie cell's net never switches.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
    fail "cannot read report_parasitic_annotation"
}

set without {}
set tied {}
set unloaded 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
        lappend without $name
        continue
    }
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
    }
    if {$loads == 0} {
        incr unloaded
    } elseif {![$pin is_top_level_port] && [string match TIE* [get_property [$pin instance] ref_name]]} {
        lappend tied $name
    } else {
        lappend without $name
    }
}
record annotation [llength $without] [llength $tied] $unloaded
if {[llength $without]} {
    lappend problems "[llength $without] nets without parasitics"
}

# MODE
# In shift every scan flop takes its scan input. The top's SDC finds the flops with
# get_cells, which in a linked hierarchy sees only the top's own cells, so the count shows
# whether the partitions' flops are held too.
if {$mode eq "shift"} {
    set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*" *]
    set held 0
    foreach pin [get_pins -quiet -of_objects $scan_flops -filter "name == SE"] {
        if {[sta::pin_case_logic_value $pin] eq "1"} {
            incr held
        }
    }
    record scan_enable_held $held [llength $scan_flops]
}

# CLOCKS
sta::redirect_string_begin
check_setup -verbose -no_clock
set clocking [sta::redirect_string_end]
set unclocked 0
regexp {There (?:is|are) (\d+) unclocked} $clocking -> unclocked
record unclocked $unclocked
if {$unclocked} {
    lappend problems "$unclocked register clock pins without a clock"
}

# SLACK BY PATH GROUP
# Slack and totals in ps. The total sums the worst path to each failing endpoint. A search
# frees the paths of the one before, so each slack is read at once.
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
set negative {}
foreach side {max min} check {setup hold} {
    foreach group $groups {
        set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
        if {![llength $worst]} continue
        set slack [expr {[[lindex $worst 0] slack] * 1e12}]
        set failing [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        set count 0
        foreach end $failing {
            if {[$end slack] < 0} {
                set total [expr {$total + [$end slack] * 1e12}]
                incr count
            }
        }
        if {$slack < 0} {
            lappend negative "$check $group"
        }
        record group $check $group [format %.1f $slack] [format %.1f $total] $count
    }
}

# PATHS ACROSS PARTITION BOUNDARIES
# The worst setup and hold path into and out of each partition, through its hierarchical pins.
set crossings ""
foreach side {max min} check {setup hold} {
    dict for {instance level} $partitions {
        foreach direction {input output} {
            set pins [get_pins -quiet -filter "direction == $direction" $instance/*]
            sta::redirect_string_begin
            report_checks -path_delay $side -through $pins -sort_by_slack -format full_clock_expanded \
                -fields {slew cap hier} -digits 1
            set paths [sta::redirect_string_end]
            set slack -
            regexp -line {^\s*(-?[0-9.]+)\s+slack \(} $paths -> slack
            record boundary $check $instance $direction $slack
            append crossings "\n$instance, $check, through its ${direction}s\n$paths"
        }
    }
}

# REPORT
set report $reports/$session.rpt
set handle [open $report w]
puts $handle "Flat timing of tpf_top at the $corner corner in $mode mode"
if {$estimated} {
    puts $handle "Parasitics estimated from placement, clocks ideal: not a sign-off result"
}
puts $handle ""
foreach file [concat [dict values $netlists] [dict values $spefs]] {
    puts $handle "[clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]  $file"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts $handle "Port budgets of $clock count from the clock arrival at $pin"
}
puts $handle "\nNets without parasitics: [llength $without]"
foreach name $without {
    puts $handle "  $name"
}
puts $handle "Tie cell nets with some loads left out: [llength $tied]"
foreach name $tied {
    puts $handle "  $name"
}
puts $handle "Drivers without a load: $unloaded"
puts $handle "Names in the parasitics not found in the netlists: $lost"
puts $handle "\n$clocking"
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout hier} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout hier} -digits 1
puts $handle [sta::redirect_string_end]
puts $handle "PATHS ACROSS PARTITION BOUNDARIES"
puts $handle $crossings
close $handle

# VERDICT
# An estimate is never a pass. It fails only where its inputs are incomplete.
record seconds [expr {[clock seconds] - $started}]
if {[llength $problems]} {
    fail "[join $problems {, }], see $report"
}
if {$estimated} {
    record verdict ESTIMATE
    puts "flat-timing $corner $mode: ESTIMATE, see $report"
    exit 0
}
if {[llength $negative]} {
    fail "negative slack in [join $negative {, }], see $report"
}
record verdict PASS
puts "flat-timing $corner $mode: PASS"
