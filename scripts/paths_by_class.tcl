# Worst path of each path class on the routed block, one mode at one corner

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $::env(LAYOUT_THREADS)

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set check [dict get {ss setup ff hold} $corner]
set side [dict get {setup max hold min} $check]

# A placed database is timed with ideal clocks and the placement's estimate of the wires.
set placed [expr {[info exists ::env(PATHS_STAGE)] && $::env(PATHS_STAGE) eq "4_place"}]

read_db $::env(PATHS_DB)
read_corner $corner
set ::clock_tree_built [expr {!$placed}]
read_sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

# Parasitics
# A SPEF file given in PATHS_SPEF (one written by another extractor, say) replaces the flow's own extraction.
if {$placed} {
    source $rc_script
    estimate_parasitics -placement
    set parasitics "placement estimate, ideal clocks"
} elseif {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
    set parasitics $::env(PATHS_SPEF)
} else {
    extract_for_timing $platform/rcx_patterns.rules
    set parasitics "extracted with [file tail $platform/rcx_patterns.rules]"
}

set near_limit 50.0
set block [ord::get_db_block]
set output [open $::env(PATHS_PART).new w]

proc record {args} {
    puts $::output [join $args \t]
}

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

# Path classes
# Each class: name, modes timed for setup, modes timed for hold, start patterns, end patterns. A pattern names
# ports, pins (with a slash) or cells; "registers" and "memories" stand for all of them. Start patterns take input
# ports only and end patterns output ports only. An empty list leaves that end open.
set classes {
    {"grant loop ch0" func func
        {u_chq0.eligible_q* u_chq0.hit_q* u_chq0.older_pair_q* u_chq0.force_q* u_chq0.u_output.credit_ok_q*
            u_bucket0.mask_open*}
        {u_chq0.valid_q* u_chq0.eligible_q* u_chq0.hit_q* u_chq0.affected_q* u_chq0.pending_q* u_chq0.force_q*
            u_chq0.passed_q* u_chq0.grant_* u_bucket0.*}}
    {"grant loop ch1" func func
        {u_chq1.eligible_q* u_chq1.hit_q* u_chq1.older_pair_q* u_chq1.force_q* u_chq1.u_output.credit_ok_q*
            u_bucket1.mask_open*}
        {u_chq1.valid_q* u_chq1.eligible_q* u_chq1.hit_q* u_chq1.affected_q* u_chq1.pending_q* u_chq1.force_q*
            u_chq1.passed_q* u_chq1.grant_* u_bucket1.*}}
    {"gate enable chq0" func func {} {u_clocking.u_gate_chq0.u_cell/ENA}}
    {"gate enable chq1" func func {} {u_clocking.u_gate_chq1.u_cell/ENA}}
    {"gate enable stage0" func func {} {u_clocking.u_gate_stage0.u_cell/ENA}}
    {"gate enable stage1" func func {} {u_clocking.u_gate_stage1.u_cell/ENA}}
    {"gate enable kernel" func func {} {u_clocking.u_gate_kernel.u_cell/ENA}}
    {"completion to mask" func func
        {ch0_cpl_* ch1_cpl_* u_throttle.* u_bucket*}
        {u_throttle.g_channel*.u_channel.slot_* u_throttle.g_channel*.u_channel.table_*
            u_throttle.g_channel*.u_channel.sample_* u_throttle.u_table*.u_mem/raddr_in* u_throttle.u_table*.u_mem/ren_in
            u_throttle.average* u_throttle.kernel_rate* u_bucket*}}
    {"eng_res_data to result" func {func shift} {eng_res_data*} {u_kernel.result_data*}}
    {"result to stage0 SRAM" func {func shift} {u_kernel.result_data*} {u_stage0.u_ram_*.u_mem}}
    {"result to stage1 SRAM" func {func shift} {u_kernel.result_data*} {u_stage1.u_ram_*.u_mem}}
    {"stage0 SRAM to output" func func {u_stage0.u_ram_*.u_mem} {u_chq0.u_output.*}}
    {"stage1 SRAM to output" func func {u_stage1.u_ram_*.u_mem} {u_chq1.u_output.*}}
    {"output to ch0_wdata" func {func shift} {} {ch0_wdata*}}
    {"output to ch1_wdata" func {func shift} {} {ch1_wdata*}}
    {"SRAM read" func {func shift} {memories} {}}
    {"register to SRAM" func {func shift} {registers} {memories}}
    {"host in" func {func shift} {host_*} {}}
    {"host out" func {func shift} {} {host_*}}
    {"ch0 in" func {func shift} {ch0_*} {}}
    {"ch0 out" func {func shift} {} {ch0_*}}
    {"ch1 in" func {func shift} {ch1_*} {}}
    {"ch1 out" func {func shift} {} {ch1_*}}
    {"eng in" func {func shift} {eng_*} {}}
    {"eng out" func {func shift} {} {eng_*}}
    {"ingress write pointer" {func shift} {func shift} {} {u_ingress.u_write_gray_sync.meta*}}
    {"ingress read pointer" {func shift} {func shift} {} {u_ingress.u_read_gray_sync.meta*}}
    {"egress write pointer" {func shift} {func shift} {} {u_egress.u_write_gray_sync.meta*}}
    {"egress read pointer" {func shift} {func shift} {} {u_egress.u_read_gray_sync.meta*}}
    {"mclk reset to hclk" {func shift} {func shift} {} {u_clocking.u_m_rst_h_sync.meta*}}
    {"hclk reset to mclk" {func shift} {func shift} {} {u_clocking.u_h_rst_m_sync.meta*}}
    {"reset ports" {func shift} {func shift} {mrst_n hrst_n} {}}
    {"reset synchronizers" func {func shift} {u_clocking.u_mrst_sync.* u_clocking.u_hrst_sync.*}
        {u_clocking.m_rst* u_clocking.h_rst*}}
    {"reset fanout" func {func shift}
        {u_clocking.m_rst* u_clocking.h_rst* u_clocking.u_m_rst_h_sync.q* u_clocking.u_h_rst_m_sync.q*}
        {registers memories *}}
    {"scan chain" shift {func shift} {registers} {*/SI}}
    {"scan_in ports" shift shift {scan_in*} {}}
    {"scan_out ports" shift shift {} {scan_out*}}
    {"scan_en" shift shift {scan_en} {}}
}
if {[info exists ::env(PATHS_EXTRA_CLASSES)] && $::env(PATHS_EXTRA_CLASSES) ne ""} {
    source $::env(PATHS_EXTRA_CLASSES)
}

# Start objects are cells and input ports. End objects are pins and output ports, and a cell stands for its data
# inputs, so that the scan input of a flop ends only the scan classes.
proc objects {patterns direction} {
    set found {}
    foreach pattern $patterns {
        set cells {}
        set matches {}
        if {$pattern eq "registers"} {
            set cells [all_registers -cells]
        } elseif {$pattern eq "memories"} {
            set cells [memories]
        } elseif {[string first / $pattern] >= 0} {
            set matches [get_pins -quiet $pattern]
        } else {
            set matches [lmap port [get_ports -quiet $pattern] {
                expr {[get_property $port direction] eq $direction ? $port : [continue]}
            }]
            if {![llength $matches]} {
                set cells [get_cells -quiet $pattern]
            }
        }
        if {[llength $cells] && $direction eq "input"} {
            set matches $cells
        } elseif {[llength $cells]} {
            set matches [data_inputs $cells]
        }
        if {![llength $matches]} {
            fail "pattern $pattern matches nothing"
        }
        lappend found {*}$matches
    }
    return $found
}

proc data_inputs {cells} {
    lmap pin [get_pins -of_objects $cells] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]
            || [get_property $pin name] in {SI SE}} {
            continue
        }
        set pin
    }
}

proc memories {} {
    lmap cell [get_cells *] {
        expr {[get_property $cell is_memory] ? $cell : [continue]}
    }
}

proc path_options {from to} {
    set options {}
    if {[llength $from]} {
        lappend options -from $from
    }
    if {[llength $to]} {
        lappend options -to $to
    }
    return $options
}

# Reports in JSON
# A small reader of the report's JSON: objects become dicts, arrays lists.
proc json_skip {text position_name} {
    upvar $position_name position
    regexp -start $position -indices {\S} $text match
    set position [lindex $match 0]
}

proc json_value {text position_name} {
    upvar $position_name position
    json_skip $text position
    set char [string index $text $position]
    if {$char eq "\{"} {
        incr position
        set value [dict create]
        json_skip $text position
        while {[string index $text $position] ne "\}"} {
            set key [json_value $text position]
            json_skip $text position
            incr position
            dict set value $key [json_value $text position]
            json_skip $text position
            if {[string index $text $position] eq ","} {
                incr position
                json_skip $text position
            }
        }
        incr position
        return $value
    }
    if {$char eq "\["} {
        incr position
        set value {}
        json_skip $text position
        while {[string index $text $position] ne "\]"} {
            lappend value [json_value $text position]
            json_skip $text position
            if {[string index $text $position] eq ","} {
                incr position
                json_skip $text position
            }
        }
        incr position
        return $value
    }
    if {$char eq "\""} {
        regexp {^"((?:[^"\\]|\\.)*)"} [string range $text $position end] token body
        incr position [string length $token]
        return [subst -nocommands -novariables $body]
    }
    if {![regexp {^(-?[0-9.eE+-]+|true|false|null)} [string range $text $position end] token]} {
        error "unreadable report at [string range $text $position [expr {$position + 40}]]"
    }
    incr position [string length $token]
    return $token
}

# Worst path of the given options, as a dict of the report's fields with times in ps
proc worst_path {options} {
    with_output_to_variable text [list report_checks -path_delay $::side {*}$options -group_path_count 1 \
        -endpoint_path_count 1 -format json]
    set start [string first "\{" $text]
    if {$start < 0} {
        return {}
    }
    set position $start
    set worst {}
    foreach path [dict get [json_value $text position] checks] {
        if {$worst eq {} || [dict get $path slack] < [dict get $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc arrival {point} {
    ps [dict get $point arrival]
}

proc is_memory_cell {name} {
    set cells [get_lib_cells -quiet */$name]
    expr {[llength $cells] && [get_property [lindex $cells 0] is_memory]}
}

# Cell and wire delays of the data path, the launch time (clock to output, or the port's external delay), and the
# clock arrival at each end
proc path_terms {path} {
    set launch_clock [expr {[dict exists $path source_clock_path] ? [dict get $path source_clock_path] : {}}]
    set capture_clock [expr {[dict exists $path target_clock_path] ? [dict get $path target_clock_path] : {}}]
    set points [dict get $path source_path]
    set first [lindex $points 0]
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set memory_delay 0.0
    set port_delay 0.0
    if {[llength $launch_clock]} {
        set launch [expr {[arrival $first] - [arrival [lindex $launch_clock end]]}]
    } else {
        set launch [arrival $first]
    }
    if {[dict get $first instance] eq ""} {
        set port_delay $launch
    } elseif {[is_memory_cell [dict get $first cell]]} {
        set memory_delay $launch
    } else {
        set cell_delay $launch
    }
    foreach previous [lrange $points 0 end-1] point [lrange $points 1 end] {
        set delay [expr {[arrival $point] - [arrival $previous]}]
        if {[dict get $point instance] ne "" && [dict get $point instance] eq [dict get $previous instance]} {
            set cell_delay [expr {$cell_delay + $delay}]
            incr cells
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
        }
    }
    set skew ""
    if {[llength $launch_clock] && [llength $capture_clock]} {
        set launch_latency [expr {[arrival [lindex $launch_clock end]] - [arrival [lindex $launch_clock 0]]}]
        set capture_latency [expr {[arrival [lindex $capture_clock end]] - [arrival [lindex $capture_clock 0]]}]
        set skew [expr {$capture_latency - $launch_latency}]
    }
    list $cells $cell_delay $wire_delay $memory_delay $port_delay [ps [dict get $path margin]] $skew
}

proc endpoints_within {options limit} {
    set names {}
    foreach end [find_timing_paths -path_delay $::side {*}$options -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $limit] {
        dict set names [get_full_name [get_property $end endpoint]] 1
    }
    dict size $names
}

proc format_ps {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

# Worst path and near-failing endpoints of each class
set mode_index [dict get {setup 1 hold 2} $check]
set timed {}
foreach class $classes {
    lassign $class name setup_modes hold_modes from_patterns to_patterns
    if {$mode ni [lindex $class $mode_index]} {
        continue
    }
    # scan_en is held by case analysis in both modes, so its own class lifts it and puts back the shift value.
    if {$name eq "scan_en"} {
        unset_case_analysis [get_ports scan_en]
    }
    set options [path_options [objects $from_patterns input] [objects $to_patterns output]]
    set path [worst_path $options]
    if {$path eq {}} {
        if {$check eq "setup"} {
            fail "class $name has no timed path in $mode at $corner"
        }
        record class $name $mode $corner $check none
    } else {
        lassign [path_terms $path] cells cell_delay wire_delay memory_delay port_delay library skew
        set slack [ps [dict get $path slack]]
        set near [endpoints_within $options $near_limit]
        record class $name $mode $corner $check [format %.1f $slack] $near [dict get $path startpoint] \
            [dict get $path endpoint] $cells [format_ps $cell_delay] [format_ps $wire_delay] \
            [format_ps $memory_delay] [format_ps $port_delay] [format_ps $library] [format_ps $skew]
        dict set timed $name [list $slack [dict get $path startpoint] [dict get $path endpoint]]
    }
    if {$name eq "scan_en"} {
        set_case_analysis 1 [get_ports scan_en]
    }
}

# SRAM inputs and reads
# Worst path into each SRAM input pin and the delay of the hold buffers on it, then the worst read of each SRAM.
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
        dict set hold_buffers [$inst getName] $inst
    }
}

# Clock arrival at the launching register and at the SRAM, late for setup and early for hold at the launch
proc clock_arrival {pin edge} {
    set value [get_property $pin arrival_${edge}_rise]
    expr {[string is double -strict $value] ? [format %.1f $value] : "-"}
}
lassign [dict get {setup {max min} hold {min max}} $check] launch_edge capture_edge

# An SRAM read starts at its read clock
proc launch_clock_pin {cell} {
    foreach name {CLK rclk clk} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {[llength $pin]} {
            return $pin
        }
    }
    fail "no clock pin found on [get_full_name $cell]"
}

set memories [memories]
foreach end [find_timing_paths -path_delay $side -to [data_inputs $memories] -group_path_count 1000000 \
    -endpoint_path_count 1] {
    set buffer_delay 0.0
    set previous {}
    foreach point [get_property $end points] {
        set pin [get_full_name [get_property $point pin]]
        set inst [file dirname $pin]
        if {$previous ne {} && [lindex $previous 0] eq $inst && [dict exists $hold_buffers $inst]} {
            set buffer_delay [expr {$buffer_delay + [get_property $point arrival] - [lindex $previous 1]}]
        }
        set previous [list $inst [get_property $point arrival]]
    }
    set start [get_property $end startpoint]
    set launch "-"
    if {![get_property $start is_port]} {
        set launch [clock_arrival [launch_clock_pin [get_cells -of_objects $start]] $launch_edge]
    }
    set pin [get_full_name [get_property $end endpoint]]
    set clock_pin [get_property $end endpoint_clock_pin]
    record sram_input [file dirname $pin] [file tail $pin] [get_property $clock_pin name] \
        [format %.1f [get_property $end slack]] [format %.1f $buffer_delay] $launch \
        [clock_arrival $clock_pin $capture_edge] [get_full_name $start]
}

# Taps above each SRAM clock pin
# From the pin up to the root of its tree (a regional gate, the ungated buffer or the hclk port): each driver, its
# fanout and the clock arrival at its input, early and late.
foreach memory $memories {
    set inst [$block findInst [get_full_name $memory]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $sram_clock_pins || ![found [$iterm getNet]]} {
            continue
        }
        set clock_pin [[$iterm getMTerm] getName]
        set pin [get_pins [get_full_name $memory]/$clock_pin]
        record sram_clock [get_full_name $memory] $clock_pin 0 - - - [clock_arrival $pin min] [clock_arrival $pin max]
        set net [$iterm getNet]
        set level 0
        while {[found $net] && ![llength [$net getBTerms]]} {
            set source [driver $net]
            if {![found $source]} {
                break
            }
            set cell [$source getInst]
            set master [[$cell getMaster] getName]
            set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
            set pin [get_pins [$cell getName]/$input]
            record sram_clock [get_full_name $memory] $clock_pin [incr level] [$cell getName] $master \
                [llength [$net getITerms]] [clock_arrival $pin min] [clock_arrival $pin max]
            set net [[$cell findITerm $input] getNet]
            if {[string match ICG* $master] || ![is_repeater $cell] || [$net isDoNotTouch]} {
                break
            }
        }
    }
}

foreach memory $memories {
    set end [lindex [find_timing_paths -path_delay $side -from $memory -group_path_count 1] 0]
    if {$end ne ""} {
        record sram_read [get_full_name $memory] [format %.1f [get_property $end slack]]
    }
}

# Hold buffers by the endpoints that they serve
# Buffers that hold repair inserted are named hold<N>; the kit's hold cells are counted under any name, since the flow
# lets only hold repair use them. A buffer is counted once, under the first kind in the order sram, scan, port, other
# that its loads reach through buffers and inverters. A buffer right behind an input port counts as a port buffer.
proc load_kinds {net} {
    set kinds {}
    if {[llength [$net getBTerms]]} {
        dict set kinds port {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend kinds sram [$inst getName]
        } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            dict set kinds scan {}
        } elseif {[is_repeater $inst]} {
            dict for {kind memories} [load_kinds [[$inst findITerm Y] getNet]] {
                dict lappend kinds $kind {*}$memories
            }
        } else {
            dict set kinds other {}
        }
    }
    return $kinds
}

if {$check eq "hold"} {
    set counts {}
    set reach {}
    foreach kind {sram scan port other} {
        dict set counts $kind {0 0 0}
    }
    dict for {name inst} $hold_buffers {
        set kinds [load_kinds [[$inst findITerm Y] getNet]]
        if {[llength [[[$inst findITerm A] getNet] getBTerms]]} {
            dict set kinds port {}
        }
        set kind other
        foreach candidate {sram scan port other} {
            if {[dict exists $kinds $candidate]} {
                set kind $candidate
                break
            }
        }
        lassign [dict get $counts $kind] inserted kit renamed
        set is_kit [string match HB* [[$inst getMaster] getName]]
        set is_inserted [regexp {^hold[0-9]+$} $name]
        dict set counts $kind [list [expr {$inserted + $is_inserted}] [expr {$kit + $is_kit}] \
            [expr {$renamed + ($is_kit && !$is_inserted)}]]
        if {$kind eq "sram"} {
            dict incr reach [lsort -unique [dict get $kinds sram]]
        }
    }
    dict for {kind figures} $counts {
        record hold_buffers $kind {*}$figures
    }
    dict for {memories count} $reach {
        record hold_buffers_sram $count {*}$memories
    }

    # Worst hold endpoints, by kind
    proc endpoint_kind {pin} {
        if {[get_property $pin is_port]} {
            return port
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} {
            return sram
        }
        set name [get_property $pin name]
        if {$name eq "SI"} {
            return scan
        }
        if {[get_property $cell is_clock_gate]} {
            return gate
        }
        return flop
    }
    set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 20]
    set ends [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} \
        $ends]
    set tally {}
    foreach end $ends {
        set kind [endpoint_kind [get_property $end endpoint]]
        set slack [get_property $end slack]
        dict update tally $kind figures {
            lassign [expr {[info exists figures] ? $figures : {0 0}}] under_ten under_twenty
            set figures [list [expr {$under_ten + ($slack < 10.0)}] [expr {$under_twenty + 1}]]
        }
    }
    dict for {kind figures} $tally {
        record hold_endpoints $kind {*}$figures
    }
    foreach end [lrange $ends 0 11] {
        record worst [format %.1f [get_property $end slack]] [endpoint_kind [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }
}

# Whole-session figures
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
record session $mode $corner $check [format %.1f $worst] [format %.1f $total] $parasitics
record margins $setup_margin $hold_margin

# Derate share
# Each worst path is timed again between its own start and end with every derate taken off. The gain in slack is
# what the derates and their common-path credit cost it.
unset_timing_derate
dict for {name figures} $timed {
    lassign $figures slack start end
    set start_object [get_ports -quiet $start]
    if {![llength $start_object]} {
        set start_object [get_cells -of_objects [get_pins $start]]
    }
    if {$name eq "scan_en"} {
        unset_case_analysis [get_ports scan_en]
    }
    set end_object [get_pins -quiet $end]
    if {![llength $end_object]} {
        set end_object [get_ports $end]
    }
    set bare [lindex [find_timing_paths -path_delay $side -from $start_object -to $end_object -group_path_count 1] 0]
    if {$name eq "scan_en"} {
        set_case_analysis 1 [get_ports scan_en]
    }
    if {$bare eq ""} {
        fail "class $name: no path from $start to $end without derates"
    }
    record derate $name [format %.1f [expr {[get_property $bare slack] - $slack}]]
}

record end
close $output
file rename -force $::env(PATHS_PART).new $::env(PATHS_PART)
puts "paths by class: $mode at $corner written to $::env(PATHS_PART)"
