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
