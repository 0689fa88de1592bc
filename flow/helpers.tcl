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

proc write_stage {name} {
    write_db $::env(LAYOUT_DIR)/$name.odb
    write_def $::env(LAYOUT_DIR)/$name.def
}
