# Worst setup and hold path at every data port, for the hand-off checks

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $::env(LAYOUT_THREADS)

# The routed block or the hand-off netlist, with parasitics before the constraints as sign-off reads them,
# because the port budgets follow the clock arrival that the parasitics give
read_corner $::env(PORT_CORNER)
if {[info exists ::env(PORT_DB)]} {
    read_db $::env(PORT_DB)
} else {
    read_verilog $::env(PORT_NETLIST)
    link_design $design
}
if {[info exists ::env(PORT_SPEF)]} {
    read_spef $::env(PORT_SPEF)
} else {
    extract_for_timing $platform/rcx_patterns.rules
}
set ::clock_tree_built 1
puts "port timing: reading $::env(PORT_SDC)"
read_sdc $::env(PORT_SDC)
puts "port timing: constraints read"

proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return -
    }
    format %.3f $value
}

# One line per port, side and edge: slack, arrival and required time at the end, arrival at the port or at the
# launching pin, and the clock and period at the end. The edge is that of the data at the port. A port without a path
# gets dashes.
proc write_table {file_name} {
    set table [open $file_name w]
    puts $table "# port direction side edge slack arrival required start_arrival clock period"
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports || $direction ni {input output}} {
            continue
        }
        foreach side {max min} {
            foreach edge {rise fall} {
                if {$direction eq "input"} {
                    set paths [find_timing_paths -${edge}_from $port -path_delay $side]
                } else {
                    set paths [find_timing_paths -${edge}_to $port -path_delay $side]
                }
                if {![llength $paths]} {
                    puts $table "$name $direction $side $edge - - - - - -"
                    continue
                }
                set path [lindex $paths 0]
                set clock [get_property $path endpoint_clock]
                set start [lindex [get_property $path points] 0]
                puts $table [join [list $name $direction $side $edge [figure [get_property $path slack]] \
                    [figure [get_property $path arrival]] [figure [get_property $path required]] \
                    [figure [get_property $start arrival]] [get_name $clock] [figure [get_property $clock period]]]]
            }
        }
    }
    close $table
    puts "port timing: $file_name written"
}

# Traces for the hold tables that the hand-off step may lower: for each listed port and data edge of this corner,
# the worst hold path at every pair of clock and data port slews given, with the cells it runs through. The slews are
# points of the written model's index, so the step compares model and block at each point without interpolation.
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell]} {
            set name [get_property $cell ref_name]
            if {[lindex $cells end] ne $name} {
                lappend cells $name
            }
        }
    }
    join $cells ,
}

proc write_traces {list_file file_name slews} {
    set entries {}
    set list [open $list_file]
    foreach line [split [read $list] \n] {
        set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
        if {![llength $words]} {
            continue
        }
        if {[llength $words] < 5} {
            error "$list_file: unread line: $line"
        }
        lassign $words port corner edge
        if {$corner eq $::env(PORT_CORNER)} {
            lappend entries [list $port $edge]
        }
    }
    close $list
    set table [open $file_name w]
    puts $table "# port edge clock_slew data_slew slack start_arrival cells"
    foreach entry $entries {
        lassign $entry name edge
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            error "$list_file: no port $name"
        }
        foreach clock_slew $slews {
            foreach data_slew $slews {
                set paths [find_timing_paths -${edge}_from $port -path_delay min]
                if {![llength $paths]} {
                    error "no hold path from $name ($edge)"
                }
                set clock_port [get_property [get_property [lindex $paths 0] endpoint_clock] sources]
                set_input_transition $clock_slew $clock_port
                set_input_transition $data_slew $port
                set path [lindex [find_timing_paths -${edge}_from $port -path_delay min] 0]
                set start [lindex [get_property $path points] 0]
                puts $table [join [list $name $edge $clock_slew $data_slew [figure [get_property $path slack]] \
                    [figure [get_property $start arrival]] [path_cells $path]]]
                set_input_transition 0 [list $clock_port $port]
            }
        }
    }
    close $table
    puts "port timing: $file_name written, [llength $entries] listed tables traced"
}

# For the timing model: setup and hold without clock uncertainty, which the model leaves to its user, and
# clock-to-output also without derates, since the model's delays are nominal.
if {[info exists ::env(PORT_NOMINAL_REPORT)]} {
    set_clock_uncertainty 0 [all_clocks]
}
write_table $::env(PORT_REPORT)
if {[info exists ::env(PORT_TRACE_REPORT)]} {
    write_traces $::env(PORT_TRACE_LIST) $::env(PORT_TRACE_REPORT) $::env(PORT_TRACE_SLEWS)
}
if {[info exists ::env(PORT_NOMINAL_REPORT)]} {
    unset_timing_derate
    write_table $::env(PORT_NOMINAL_REPORT)
}
