# Clock tree figures at SS against the specification's targets

source flow/settings.tcl
source flow/helpers.tcl
source scripts/clock_procs.tcl

# A target given in the environment replaces the setting, e.g. GATE_ARRIVAL="0 1"
foreach name {gate_arrival insertion_limit skew_limit port_spread_limit gated_share_floor} {
    set variable [string toupper $name]
    if {[info exists ::env($variable)]} {
        set $name $::env($variable)
    }
}

read_db $::env(CLOCK_DB)
set routed [design_is_routed]

# Routing is judged before a self-test case puts its fault into the database, because the case's new nets have no
# wires. The block is then still extracted, and those nets are timed without wire load.
if {[info exists ::env(CLOCK_EDIT)]} {
    source $::env(CLOCK_EDIT)
}

read_slow_libs
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $rc_script
if {$routed} {
    extract_for_timing $platform/rcx_patterns.rules
} else {
    set_wire_rc -clock -layers $clock_layers
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set failures {}

proc fail {text} {
    lappend ::failures $text
}

set farthest_port {}

# Register clock pins and arrivals by domain
set registers {}
foreach clock {mclk hclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [instance_of $pin]
        if {[is_clock_cell $inst]} {
            continue
        }
        dict set registers $clock [get_full_name $pin] [arrival $pin]
    }
}

# Registers on the paths of the interface ports
# scan_en is held by case analysis and the reset ports are bounded without clock latency, so they are left out.
set port_registers {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {mclk hclk scan_en mrst_n hrst_n}} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -flat -endpoints_only]
    } else {
        set pins [get_fanin -to $port -flat -startpoints_only]
    }
    foreach cell [get_cells -of_objects $pins] {
        set inst [$block findInst [get_full_name $cell]]
        if {![found $inst] || [is_clock_cell $inst] || ![found [$inst findITerm CLK]]} {
            continue
        }
        dict set port_registers "[get_full_name $cell]/CLK" 1
    }
}

set report [open $::env(CLOCK_REPORT) w]
proc say {text} {
    puts $::report $text
    puts $text
}

say "Clock tree of $::env(CLOCK_DB) at SS, midway between early and late arrival (ps)"
say ""
say [format "%-6s %9s %10s %9s %6s %7s %15s %12s" domain registers insertion earliest skew mean "port registers" "port spread"]
dict for {clock pins} $registers {
    set times [dict values $pins]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread 0.0
    set farthest {}
    set count 0
    dict for {pin time} $pins {
        if {[dict exists $port_registers $pin]} {
            if {abs($time - $mean) >= $spread} {
                set spread [expr {abs($time - $mean)}]
                set farthest $pin
            }
            incr count
        }
    }
    dict set farthest_port $clock $farthest
    say [format "%-6s %9d %10.1f %9.1f %6.1f %7.1f %15d %12.1f" $clock [llength $times] $latest $earliest \
        [expr {$latest - $earliest}] $mean $count $spread]
    if {$latest > $insertion_limit} {
        fail "$clock insertion [format %.1f $latest] ps is over $insertion_limit ps"
    }
    if {$latest - $earliest > $skew_limit} {
        fail "$clock skew [format %.1f [expr {$latest - $earliest}]] ps is over $skew_limit ps"
    }
    if {$spread > $port_spread_limit} {
        fail "$clock port registers lie up to [format %.1f $spread] ps from the mean, over $port_spread_limit ps"
    }
    if {!$count} {
        fail "$clock has no port registers"
    }
}

say ""
dict for {clock pin} $farthest_port {
    if {$pin ne {}} {
        say [format "farthest %s port register: %s at %.1f ps" $clock $pin [dict get $registers $clock $pin]]
    }
}

say ""
say [format "%-8s %8s" gate arrival]
lassign $gate_arrival earliest latest
set gates 0
foreach inst [$block getInsts] {
    if {![regexp {^u_clocking/u_gate_(\w+)/u_cell$} [plain_name $inst] -> region]} {
        continue
    }
    set time [arrival [get_pins "[$inst getName]/CLK"]]
    say [format "%-8s %8.1f" $region $time]
    if {$time < $earliest || $time > $latest} {
        fail "$region gate is reached at [format %.1f $time] ps, outside $earliest to $latest ps"
    }
    incr gates
}
if {$gates != 5} {
    fail "found $gates regional gates, not five"
}

# Leaf gates
# They are held to no arrival band. Each must sit below a regional gate with SE on scan_en, and clock registers
# only, none of them a port register (see is_port_register), a spare flop or an SRAM.
set leaf_gates {}
foreach inst [$block getInsts] {
    set bank [bank_of_gate [plain_name $inst]]
    if {$bank ne {}} {
        lappend leaf_gates [list $bank $inst]
    }
}
say ""
if {![llength $leaf_gates]} {
    say "no leaf gates found"
} else {
    say [format "%-44s %-7s %8s %10s  %s" "leaf gate bank" region arrival registers names]
}
set leaf_registers 0
foreach pair [lsort -dictionary -index 0 $leaf_gates] {
    lassign $pair bank inst
    set region [region_of_gate [net_clock_source [[$inst findITerm CLK] getNet]]]
    if {$region eq {}} {
        set region none
        fail "leaf gate $bank is behind no regional gate"
    }
    if {[catch {arrival [get_pins "[$inst getName]/CLK"]} time]} {
        set time -
        fail "leaf gate $bank has no clock arrival"
    } else {
        set time [format %.1f $time]
    }

    set net [[$inst findITerm SE] getNet]
    if {![found $net]} {
        fail "leaf gate $bank has SE unconnected"
    } else {
        lassign [net_behind_repeaters $net] source inversions
        if {"scan_en" ni [lmap bterm [$source getBTerms] {$bterm getName}] || $inversions % 2} {
            fail "leaf gate $bank has SE on [$source getName], not on scan_en"
        }
    }

    set names {}
    set port_names {}
    set net [[$inst findITerm GCLK] getNet]
    foreach sink [expr {[found $net] ? [net_sinks $net] : {}}] {
        set cell [$sink getInst]
        set name [plain_name $cell]
        set pin [[$sink getMTerm] getName]
        if {[[$cell getMaster] isBlock]} {
            fail "leaf gate $bank clocks SRAM pin $name/$pin"
        } elseif {[regexp {(^|/)spare_} $name]} {
            fail "leaf gate $bank clocks spare flop $name"
        } elseif {[bank_of_gate $name] ne {} && $pin eq "CLK"} {
            # A leaf gate below lists its own registers
        } elseif {$pin ne "CLK" || [is_clock_cell $cell]} {
            fail "leaf gate $bank clocks $name/$pin, which is no register clock pin"
        } else {
            lappend names $name
            if {[is_port_register $cell]} {
                lappend port_names $name
            }
        }
    }
    if {[llength $port_names]} {
        fail "leaf gate $bank clocks [llength $port_names] port registers: [bus_summary $port_names]"
    }
    if {![llength $names]} {
        fail "leaf gate $bank clocks no registers"
    }
    incr leaf_registers [llength $names]
    say [string trimright [format "%-44s %-7s %8s %10d  %s" $bank $region $time [llength $names] [bus_summary $names]]]
}
if {[llength $leaf_gates]} {
    say [format "%d leaf gates clock %d registers" [llength $leaf_gates] $leaf_registers]
}

# Share of mclk flops behind a regional gate
set gated 0
set flops 0
foreach pin [dict keys [dict get $registers mclk]] {
    set inst [$block findInst [file dirname $pin]]
    incr flops
    if {[clock_source $inst] ne "port"} {
        incr gated
    }
}
set share [expr {100.0 * $gated / $flops}]
say ""
say [format "mclk flops behind a regional gate: %d of %d (%.1f%%)" $gated $flops $share]
if {$share < $gated_share_floor} {
    fail "[format %.1f $share]% of mclk flops are gated, under $gated_share_floor%"
}

say ""
foreach text $failures {
    say "FAIL $text"
}
if {[llength $failures]} {
    close $report
    exit 1
}
say "PASS every clock target"
close $report
