source flow/libraries.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set out build/$level
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/4_global.odb"}]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "checks: FAIL $message"
}

read_libraries slow
read_db $database
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# CONSTRAINTS
# Each mode's SDC is read in a session of its own, so the second cannot lean on the first.
set mode $::env(MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/${level}_$mode.sdc"}]
utl::teeStringBegin
read_sdc $sdc
set sdc_output [utl::teeStringEnd]
foreach line [split $sdc_output \n] {
    if {[string match -nocase "*not found*" $line]} {
        fail "$sdc matches nothing: [string trim $line]"
    }
}

utl::teeStringBegin
check_setup -unconstrained_endpoints
set setup_output [utl::teeStringEnd]
foreach line [split $setup_output \n] {
    if {[regexp -nocase {unconstrained} $line]} {
        fail "$mode: [string trim $line]"
    }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "$open_supplies supply pins in all are on no supply net"
}
# Before legalisation the cells are off their rows, so only the grid itself is traced.
set grid_options [expr {[string match *global* $database] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        fail "$net grid: $message"
    }
}

# VERDICT
if {[llength $failures]} {
    puts "checks: $level $mode FAILED, [llength $failures] findings"
    exit 1
}
puts "checks: $level $mode passed on [file tail $database] ([llength $macros] macros, no unconstrained endpoint, no unmatched name)"
