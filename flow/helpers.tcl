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

# SS and FF views, and a scene for each corner of both modes
# The kit holds two releases of one FF view, and the earlier one matches the other views.
proc read_scenes {} {
    set views {}
    foreach {corner pattern} [list ss $::slow_lib_pattern ff $::fast_lib_pattern] {
        foreach tag $::vt_tags {
            foreach group {INVBUF SIMPLE AO OA SEQ} {
                set lib [lindex [lsort [glob [format $pattern $group $tag]]] 0]
                read_liberty $lib
                dict lappend views $corner $lib
            }
        }
    }
    foreach master $::macro_masters {
        set lib [format $::macro_lib_pattern $master]
        read_liberty $lib
        dict lappend views ss $lib
        dict lappend views ff $lib
    }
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

proc find_macros {pattern} {
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [plain_name $inst]]} {
            lappend matches $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $matches]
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
            puts $summary [format "%-14s %-10s %-6s WNS %8.1f ps  TNS %10.1f ps" $step $name $check \
                [worst_negative_slack -$side -scene $name] [total_negative_slack -$side -scene $name]]
        }
    }
    close $summary
}

proc write_stage {name} {
    write_db $::env(LAYOUT_DIR)/$name.odb
    write_def $::env(LAYOUT_DIR)/$name.def
    write_verilog $::env(LAYOUT_DIR)/$name.v
}
