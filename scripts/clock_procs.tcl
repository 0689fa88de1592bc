# Clock queries shared by the clock check and the trunk report

# Midway between early and late, so that the 5% derates cancel
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($late + $early) / 2}
}

proc instance_of {pin} {
    $::block findInst [get_full_name [get_cells -of_objects $pin]]
}

proc is_clock_cell {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [string match ICG* [$master getName]]}
}

# Gates by instance name
# A regional gate's name gives its region, a leaf gate's name its bank (the wrapper instance), any other name nothing.
proc region_of_gate {name} {
    if {[regexp {^u_clocking/u_gate_(\w+)/u_cell$} $name -> region]} {
        return $region
    }
    return {}
}

proc bank_of_gate {name} {
    if {[regexp {^(.+/u_leaf_\w+)/u_cell$} $name -> bank]} {
        return $bank
    }
    return {}
}

# Regional gate or port that a net's clock comes through, past repeaters and leaf gates
proc net_clock_source {net} {
    while {[found $net]} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set source [driver $net]
        if {![found $source]} {
            break
        }
        set source [$source getInst]
        set name [plain_name $source]
        if {[region_of_gate $name] ne {}} {
            return $name
        }
        if {[bank_of_gate $name] ne {}} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[is_repeater $source]} {
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    return {}
}

# Regional gate or port that a register's clock comes through
proc clock_source {inst} {
    set source [net_clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq {}} {
        error "no clock source found for [plain_name $inst]"
    }
    return $source
}

# Input pins that a net reaches through repeaters
proc net_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {[found $output]} {
                    lappend nets $output
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Net at which a backward walk through repeaters stops, and the number of inversions on the way
proc net_behind_repeaters {net} {
    set inversions 0
    while {[llength [$net getBTerms]] == 0} {
        set source [driver $net]
        if {![found $source] || ![is_repeater [$source getInst]]} {
            break
        }
        set inst [$source getInst]
        if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
        if {![found $net]} {
            error "repeater [plain_name $inst] has no input net"
        }
    }
    list $net $inversions
}

# Data port of a net in the given direction; clocks, resets and scan ports do not count
proc data_port {net direction} {
    foreach bterm [$net getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] eq $direction && $name ni {mclk hclk mrst_n hrst_n} && ![string match scan_* $name]} {
            return $name
        }
    }
    return {}
}

proc is_logic {inst} {
    expr {![[$inst getMaster] isBlock] && ![found [$inst findITerm CLK]]}
}

proc reaches_output_port {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[data_port $net OUTPUT] ne {}} {
            return 1
        }
        foreach sink [$net getITerms] {
            set next [$sink getInst]
            if {[$sink isInputSignal] && [is_repeater $next] && [found [[$next findITerm Y] getNet]]} {
                lappend nets [[$next findITerm Y] getNet]
            }
        }
    }
    return 0
}

proc reaches_input_port {net} {
    expr {[data_port [lindex [net_behind_repeaters $net] 0] INPUT] ne {}}
}

# A port register drives a data output port, or has its D fed from a data input port, through repeaters and at
# most one logic cell. The one cell lets in the output muxes in front of the channel ports and the hold mux that
# synthesis puts in front of a register with a load enable, as on the result input register.
proc is_port_register {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || ![found [$iterm getNet]]} {
            continue
        }
        if {[reaches_output_port [$iterm getNet]]} {
            return 1
        }
        foreach sink [net_sinks [$iterm getNet]] {
            set cell [$sink getInst]
            if {![is_logic $cell]} {
                continue
            }
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [found [$output getNet]] && [reaches_output_port [$output getNet]]} {
                    return 1
                }
            }
        }
    }

    set data [$inst findITerm D]
    if {![found $data] || ![found [$data getNet]]} {
        return 0
    }
    if {[reaches_input_port [$data getNet]]} {
        return 1
    }
    set source [driver [lindex [net_behind_repeaters [$data getNet]] 0]]
    if {![found $source] || ![is_logic [$source getInst]]} {
        return 0
    }
    foreach input [[$source getInst] getITerms] {
        if {[$input isInputSignal] && [found [$input getNet]] && [reaches_input_port [$input getNet]]} {
            return 1
        }
    }
    return 0
}

# Register names grouped by bus, e.g. u_chq1/row_q[868:895]
proc bus_summary {names} {
    set buses {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\][^\[\]]*$} $name -> base index]} {
            dict lappend buses $base $index
        } else {
            dict set buses $name {}
        }
    }
    set parts {}
    dict for {base indices} $buses {
        if {![llength $indices]} {
            lappend parts $base
            continue
        }
        set indices [lsort -integer -unique $indices]
        set runs {}
        set first [lindex $indices 0]
        set last $first
        foreach index [lrange $indices 1 end] {
            if {$index != $last + 1} {
                lappend runs [expr {$first == $last ? $first : "$first:$last"}]
                set first $index
            }
            set last $index
        }
        lappend runs [expr {$first == $last ? $first : "$first:$last"}]
        lappend parts "$base\[[join $runs ,]\]"
    }
    join $parts " "
}
