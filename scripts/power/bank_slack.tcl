# Worst setup slack at the D pin of every bank register in A1's routed database, SS corner, func mode, with the
# flow's own extraction (as scripts/paths_by_class.tcl times the routed block), and what each register drives:
# a block output port through buffers or inverters only (a port register), an SRAM macro input the same way, and
# whether an SRAM clock pin hangs on the register's own clock net. Port registers are those of the clock check's
# is_port_register (scripts/clock_procs.tcl), which the B0 clock check holds every leaf gate to; an SRAM feeder
# reaches an SRAM input the same way, through repeaters and at most one logic cell.
# Input BANK_PINS: lines "bank instance"; output BANK_SLACK_OUT: "bank instance slack port sram leaf_sram".

source flow/settings.tcl
source flow/helpers.tcl
source scripts/clock_procs.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(POWER_DB)
read_corner ss
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
extract_for_timing $platform/rcx_patterns.rules

set block [ord::get_db_block]
set ::block $block

proc exact {names} {
    lmap name $names {string map {[ \\[ ] \\]} $name}
}

proc sram_sink {net} {
    foreach sink [net_sinks $net] {
        if {[[[$sink getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# An SRAM input reached from a register's outputs through repeaters and at most one logic cell
proc feeds_sram {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || ![found [$iterm getNet]]} {
            continue
        }
        if {[sram_sink [$iterm getNet]]} {
            return 1
        }
        foreach sink [net_sinks [$iterm getNet]] {
            set cell [$sink getInst]
            if {![is_logic $cell]} {
                continue
            }
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [found [$output getNet]] && [sram_sink [$output getNet]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set rows {}
set handle [open $::env(BANK_PINS)]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 2} {
        puts "FAIL $::env(BANK_PINS):$number: line not understood: $line"
        exit 1
    }
    lappend rows $line
}
close $handle

set out [open $::env(BANK_SLACK_OUT) w]
set missing 0
foreach row $rows {
    lassign $row bank name
    set inst [$block findInst $name]
    if {![found $inst]} {
        puts "FAIL no instance $name in $::env(POWER_DB)"
        exit 1
    }
    set pin [get_pins [exact [list $name/D]]]
    if {[llength $pin] != 1} {
        puts "FAIL the timer finds no pin $name/D"
        exit 1
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack -
        incr missing
    } else {
        set slack [format %.1f $slack]
    }
    set port [is_port_register $inst]
    set sram [feeds_sram $inst]
    set leaf_sram 0
    set clock [[$inst findITerm CLK] getNet]
    if {[found $clock]} {
        foreach iterm [$clock getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set leaf_sram 1
            }
        }
    }
    puts $out "$bank $name $slack $port $sram $leaf_sram"
}
close $out
puts "bank registers [llength $rows], without a setup slack $missing, worst setup slack [worst_slack -max] ps"
