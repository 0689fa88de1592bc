source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(POWER_DB)

# Typical corner in every flavour, and the macros' views
foreach tag $vt_tags {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob [format [string map {_SS_ _TT_} $slow_lib_pattern] $group $tag]]] 0]
    }
}
foreach master $macro_masters {
    read_liberty [format $macro_lib_pattern $master]
}

# A cell without a timing view would drop out of the sum unnoticed.
set physical [list $tap_master {*}$fill_cells]
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]]
set missing {}
foreach master $masters {
    if {$master ni $physical && [get_lib_cells -quiet */$master] eq ""} {
        lappend missing $master
    }
}
if {[llength $missing]} {
    puts "FAIL no Liberty view of [join $missing {, }]"
    exit 1
}

set ::clock_tree_built [expr {$::env(POWER_PARASITICS) ne "placement"}]
read_sdc $::env(FUNC_SDC)

# Parasitics
switch $::env(POWER_PARASITICS) {
    placement {
        source $rc_script
        estimate_parasitics -placement
    }
    extracted {
        set spef [file rootname $::env(POWER_REPORT)].spef
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    }
    default {
        read_spef $::env(POWER_PARASITICS)
    }
}

# Activity of the run's window
# The dump holds the block's nets and no cell pins, so each net's activity is given to the pins on it.
read_net_activity $::env(POWER_ACTIVITY) power_top/bench/dut $::env(POWER_FROM) $::env(POWER_TO)
report_activity_annotation > $::env(POWER_REPORT).annotation
report_power -digits 4 -format json > $::env(POWER_REPORT)

# Split of the standard-cell power
# Clock cells are the buffers and gates from the clock ports down to the leaves, and their switching power holds
# the clock pins' load. A register's clock-pin power is the internal power that it keeps once its other pins are
# made quiet, each at its own duty, so that the state-dependent tables still weigh the same.
# Clock gates are told apart by instance name, never by cell type: a regional gate is .../u_clocking/u_gate_<region>/
# u_cell, a leaf gate any .../u_leaf_<word>/u_cell, with / or the netlist's . as the separator. The walk down each
# clock carries the region that the cells and registers below it belong to: the mclk trunk above the regional gates,
# a regional gate and everything below it (leaf gates and their registers included), the ungated mclk branch below
# mclk_ungated_buffer, and hclk.
set block [ord::get_db_block]
proc gate_kind {inst} {
    set name [plain_name $inst]
    if {[regexp {(?:^|/)u_clocking/u_gate_(\w+)/u_cell$} $name -> region]} {
        return [list regional $region]
    }
    if {[regexp {(?:^|/)u_leaf_\w+/u_cell$} $name]} {
        return leaf
    }
    return {}
}
# Each cell's output nets, whatever its pins are called
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [found [$iterm getNet]]} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}
set ::regions {}
set ::region_of {}
set ::leaf_gates {}
set ::regional_gates {}
proc add_to_region {region kind name} {
    dict set ::region_of $name $region
    dict lappend ::regions $region $kind $name
}
proc walk_clock {net region} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set kind [gate_kind $inst]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $::region_of $name]} {
            puts "FAIL $name is reached twice in the clock walk"
            exit 1
        }
        if {[lindex $kind 0] eq "regional" && $pin eq "CLK"} {
            set below [lindex $kind 1]
            dict set ::regional_gates $below [plain_name $inst]
            add_to_region $below clock $name
            foreach out [output_nets $inst] {
                walk_clock $out $below
            }
        } elseif {$kind eq "leaf" && $pin eq "CLK"} {
            dict lappend ::leaf_gates $region [plain_name $inst]
            add_to_region $region clock $name
            foreach out [output_nets $inst] {
                walk_clock $out $region
            }
        } elseif {[is_repeater $inst]} {
            set below $region
            if {[regexp {(?:^|/)mclk_ungated_buffer$} [plain_name $inst]]} {
                set below "mclk ungated"
            }
            add_to_region $below clock $name
            foreach out [output_nets $inst] {
                walk_clock $out $below
            }
        } elseif {[is_flop $inst] && $pin eq "CLK"} {
            add_to_region $region register $name
        }
    }
}
walk_clock [[$block findBTerm mclk] getNet] "mclk trunk"
walk_clock [[$block findBTerm hclk] getNet] hclk
set clock_names {}
dict for {region members} $::regions {
    foreach {kind name} $members {
        if {$kind eq "clock"} {
            dict set clock_names $name 1
        }
    }
}
set classes {clock {} registers {} logic {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical} {
        continue
    }
    if {[dict exists $clock_names [$inst getName]]} {
        dict lappend classes clock [$inst getName]
    } elseif {[is_flop $inst]} {
        dict lappend classes registers [$inst getName]
        if {![dict exists $::region_of [$inst getName]]} {
            add_to_region "no clock tree" register [$inst getName]
        }
    } else {
        dict lappend classes logic [$inst getName]
    }
}
dict for {class names} $classes {
    if {![llength $names]} {
        puts "FAIL no $class cells found for the power split"
        exit 1
    }
}

# Instance names as exact patterns, since synthesis leaves brackets in them
proc exact {names} {
    lmap name $names {string map {[ \\[ ] \\]} $name}
}

# Sums of internal, switching and leakage power over the cells, from the report by instance
# With a variable name, the figures of each cell are kept in that dictionary as well, by the report's name.
set listing [file rootname $::env(POWER_REPORT)].cells.txt
proc class_power {names {store {}}} {
    if {$store ne ""} {
        upvar $store kept
    }
    report_power -instances [get_cells [exact $names]] -digits 6 > $::listing
    set sums {0.0 0.0 0.0}
    set count 0
    set handle [open $::listing]
    set pattern {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+[-0-9.e+]+\s+(\S+)$}
    foreach line [split [read $handle] \n] {
        if {[regexp $pattern $line -> internal switching leakage name]} {
            set sums [lmap sum $sums value [list $internal $switching $leakage] {expr {$sum + $value}}]
            incr count
            if {$store ne ""} {
                dict set kept $name [list $internal $switching $leakage]
            }
        }
    }
    close $handle
    file delete $::listing
    if {$count != [llength $names]} {
        puts "FAIL the power report lists $count of [llength $names] cells"
        exit 1
    }
    return $sums
}
set split {}
dict for {class names} $classes {
    lassign [class_power $names] internal switching leakage
    dict set split $class [dict create cells [llength $names] internal $internal switching $switching leakage $leakage]
}

# Each region's clock cells, in a report of their own, so that the sums over the regions are a check on the split
set region_figures {}
set cell_figures {}
dict for {region members} $::regions {
    set clocks [lmap {kind name} $members {if {$kind ne "clock"} continue; set name}]
    set registers [lmap {kind name} $members {if {$kind ne "register"} continue; set name}]
    set values [list clock_cells [llength $clocks] registers [llength $registers] \
        leaf_gates [llength [expr {[dict exists $::leaf_gates $region] ? [dict get $::leaf_gates $region] : {}}]] \
        gate [expr {[dict exists $::regional_gates $region] ? [dict get $::regional_gates $region] : {}}]]
    lassign {0.0 0.0 0.0} internal switching leakage
    if {[llength $clocks]} {
        lassign [class_power $clocks cell_figures] internal switching leakage
    }
    lappend values clock_internal $internal clock_switching $switching clock_leakage $leakage
    dict set region_figures $region $values
}

# Every new setting makes the next activity query propagate afresh, so the toggling data pins are found first and
# quieted by duty afterwards.
set data_pins {}
set clocked 0
foreach name [dict get $classes registers] {
    foreach iterm [[$block findInst $name] getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ne "CLK" && [$iterm getSigType] ni {POWER GROUND} && [found [$iterm getNet]]} {
            lappend data_pins $name/$pin_name
        }
    }
}
set clock_pins [get_pins [exact [lmap name [dict get $classes registers] {format %s/CLK $name}]]]
set pins [get_pins [exact $data_pins]]
if {[llength $clock_pins] != [llength [dict get $classes registers]] || [llength $pins] != [llength $data_pins]} {
    puts "FAIL the timer finds [llength $clock_pins] clock and [llength $pins] other register pins, not\
        [llength [dict get $classes registers]] and [llength $data_pins]"
    exit 1
}
foreach pin $clock_pins {
    if {[lindex [get_property $pin activity] 0] > 0} {
        incr clocked
    }
}
set by_duty {}
set quiet 0
foreach pin $pins {
    lassign [get_property $pin activity] density duty
    if {[string is double -strict $density] && $density > 0} {
        dict lappend by_duty $duty $pin
        incr quiet
    }
}
dict for {duty pins} $by_duty {
    set_power_activity -pins $pins -density 0 -duty $duty
}
lassign [class_power [dict get $classes registers]] internal
dict set split register_clock_pins [dict create cells [llength [dict get $classes registers]] clocked $clocked \
    internal $internal quieted_pins $quiet]

# Each region's register clock pins, in the same quiet state
set register_figures {}
dict for {region members} $::regions {
    set registers [lmap {kind name} $members {if {$kind ne "register"} continue; set name}]
    set internal 0.0
    if {[llength $registers]} {
        lassign [class_power $registers register_figures] internal
    }
    dict set region_figures $region pin_internal $internal
}

# The regions, for the judge, and every clock cell and register with its region and figures, for the bank table.
# A register's line names the cell that drives its clock pin.
set handle [open [file rootname $::env(POWER_REPORT)]_regions.json w]
puts $handle "{"
set entries {}
dict for {region values} $region_figures {
    lappend entries "  \"$region\": {[join [lmap {key value} $values {
        format {"%s": %s} $key [expr {[string is double -strict $value] ? $value : "\"$value\""}]}] {, }]}"
}
puts $handle [join $entries ",\n"]
puts $handle "}"
close $handle

set handle [open [file rootname $::env(POWER_REPORT)]_cells.txt w]
puts $handle "# kind region name internal_W switching_W leakage_W clock_driver (regions with spaces written with _)"
dict for {region members} $::regions {
    set tag [string map {{ } _} $region]
    foreach {kind name} $members {
        set figures [expr {$kind eq "clock" ? $cell_figures : $register_figures}]
        set key [expr {[dict exists $figures $name] ? $name : [string map {\\ {}} $name]}]
        if {![dict exists $figures $key]} {
            puts "FAIL no power figures for $kind $name"
            exit 1
        }
        set drives -
        if {$kind eq "register"} {
            set net [[[$block findInst $name] findITerm CLK] getNet]
            set source [driver $net]
            set drives [expr {[found $source] ? [plain_name [$source getInst]] : "-"}]
        }
        puts $handle [format "%s %s %s %s %s" $kind $tag [plain_name [$block findInst $name]] \
            [join [dict get $figures $key]] $drives]
    }
}
close $handle

set handle [open [file rootname $::env(POWER_REPORT)]_split.json w]
puts $handle "{"
set entries {}
dict for {class values} $split {
    lappend entries "  \"$class\": {[join [lmap {key value} $values {format {"%s": %s} $key $value}] {, }]}"
}
puts $handle [join $entries ",\n"]
puts $handle "}"
close $handle
