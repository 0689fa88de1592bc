# Procedures shared by the layout stages

proc read_slow_libs {} {
    foreach tag $::vt_tags {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            foreach lib [glob [format $::slow_lib_pattern $group $tag]] {
                read_liberty $lib
            }
        }
    }
    foreach master $::macro_masters {
        read_liberty [format $::macro_lib_pattern $master]
    }
}

# One corner's views, SS or FF, with the macros' typical views
# The kit holds two releases of one FF view, and the earlier one matches the other views.
proc read_corner {corner} {
    set pattern [dict get [list ss $::slow_lib_pattern ff $::fast_lib_pattern] $corner]
    set files {}
    foreach tag $::vt_tags {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            lappend files [lindex [lsort [glob [format $pattern $group $tag]]] 0]
        }
    }
    foreach master $::macro_masters {
        lappend files [format $::macro_lib_pattern $master]
    }
    foreach lib $files {
        read_liberty $lib
    }
    return $files
}

# SS and FF views, and a scene for each corner of both modes
proc read_scenes {} {
    set views [dict create ss [read_corner ss] ff [read_corner ff]]
    read_modes
    foreach mode {func shift} {
        foreach corner {ss ff} {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $views $corner]
        }
    }
}

proc read_modes {} {
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
}

# Instance names with the hierarchy separator written as / whatever synthesis escaped
proc plain_name {inst} {
    string map {\\/ / \\ {} . /} [$inst getName]
}

# Clock gates by instance name: the regional ones of u_clocking, and leaf gates in the wrappers of their banks
proc gate_region {inst} {
    if {[regexp {^u_clocking/u_gate_(\w+)/u_cell$} [plain_name $inst] -> region]} {
        return $region
    }
    return {}
}

proc is_leaf_gate {inst} {
    regexp {/u_leaf_\w+/u_cell$} [plain_name $inst]
}

proc is_clock_gate {inst} {
    expr {[gate_region $inst] ne {} || [is_leaf_gate $inst]}
}

proc leaf_gates {} {
    lmap inst [[ord::get_db_block] getInsts] {expr {[is_leaf_gate $inst] ? $inst : [continue]}}
}

proc find_macros {pattern} {
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [plain_name $inst]]} {
            lappend matches $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $matches]
}

proc is_flop {inst} {
    regexp {^(DFFHQN|SDFH)x} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# Database queries give NULL for nothing
proc found {object} {
    expr {$object ni {{} NULL}}
}

proc microns {dbu_value} {
    expr {$dbu_value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Worst and total slack of every scene, setup and hold, appended to the stage's summary
proc report_stage_timing {stage step} {
    set summary [open $::env(LAYOUT_DIR)/${stage}_summary.txt a]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        foreach side {max min} check {setup hold} {
            puts $summary [format "%-14s %-10s %-6s worst slack %8.1f ps  TNS %10.1f ps" $step $name $check \
                [worst_slack -$side -scene $name] [total_negative_slack -$side -scene $name]]
        }
    }
    close $summary
}

proc new_net {name} {
    if {[found [[ord::get_db_block] findNet $name]]} {
        error "net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc new_cell {master name input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# Centre a cell on a point, for the legalizer to settle
proc put {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] \
        [dbu [expr {$y - [microns [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
}

proc write_stage {name} {
    write_db $::env(LAYOUT_DIR)/$name.odb
    write_def $::env(LAYOUT_DIR)/$name.def
    write_verilog $::env(LAYOUT_DIR)/$name.v
}

# The place-and-route tool's own steps (keep_on_layer, begin_try, end_try, build_clock_trees,
# repair_design_with_case_ports, extract_for_timing, repair_routed, read_net_activity) are kept with the tool's
# other files, and make names them in LAYOUT_STEPS.
if {![info exists ::env(LAYOUT_STEPS)]} {
    error "LAYOUT_STEPS is not set: run the layout scripts through make"
}
source $::env(LAYOUT_STEPS)
