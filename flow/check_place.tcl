# Checks on the placed block: constraints, macros and supplies
source flow/settings.tcl
source flow/helpers.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(LAYOUT_DIR)/4_place.odb"}]
read_db $database
read_slow_libs
set failures 0

proc failure {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

# Unconstrained endpoints in each mode
# A constraint that matches nothing is reported by read_sdc itself and failed by the make rule.
set func_sdc [expr {[info exists ::env(CHECK_FUNC_SDC)] ? $::env(CHECK_FUNC_SDC) : $::env(FUNC_SDC)}]
foreach {mode sdc} [list func $func_sdc shift $::env(SHIFT_SDC)] {
    read_sdc $sdc
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    foreach line [split $report \n] {
        if {[string trim $line] ne ""} {
            failure "$mode: $line"
        }
    }
}

# Macros placed, legal and inside the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        failure "macro [plain_name $inst] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        failure "macro [plain_name $inst] lies outside the core"
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second || [string compare [$first getName] [$second getName]] > 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            failure "macros [plain_name $first] and [plain_name $second] overlap"
        }
    }
}
if {[llength $macros] != 17} {
    failure "[llength $macros] macros placed, 17 expected"
}

# Standard cells legal
if {[catch {with_output_to_variable report { check_placement -verbose }} message]} {
    set report "ERROR $message"
}
foreach line [split $report \n] {
    if {[string match *ERROR* $line] || [string match *violation* $line]} {
        failure "placement: $line"
    }
}

# Every supply pin on its net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {![found $net] || [$net getSigType] ne $type} {
            failure "supply pin [plain_name $inst]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net_name {VDD VSS} {
    with_output_to_variable report { check_power_grid -net $net_name }
    foreach line [split $report \n] {
        if {[string match *unconnected* $line] || [string match *ERROR* $line]} {
            failure "$net_name grid: $line"
        }
    }
}

puts "placed-design check: $failures failures"
if {$failures} {
    exit 1
}
