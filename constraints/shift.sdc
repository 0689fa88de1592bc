# Huaraz-SCH scan shift mode (ps, fF)

# Clocks
create_clock -name mclk -period 10000 [get_ports mclk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks mclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {mclk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
# The setup checks at the SRAM inputs get the same 10% (55 ps where the view gives 50). A check derate below 1 would
# lower the hold requirement, so the early one stays at 1. Releases 1.0 to 2.1 were built and signed off without
# this derate; revision B0 sets SRAM_CHECK_DERATE.
if {[info exists ::env(SRAM_CHECK_DERATE)] && $::env(SRAM_CHECK_DERATE)} {
    set_timing_derate -late 1.10 -cell_check $sram_cells
}

# Shift
# scan_en is held high for the whole shift, which selects the scan input of every flop and forces every clock gate
# open through its SE pin, so the gated regions shift on every edge. Grade 8000 sets SCAN_EN_TIMED and times
# scan_en instead, as a data input against both clocks (see the port budgets below).
set scan_en_timed [expr {[info exists ::env(SCAN_EN_TIMED)] && $::env(SCAN_EN_TIMED)}]
if {!$scan_en_timed} {
    set_case_analysis 1 [get_ports scan_en]
}

# Board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, 40% of the period from the mean clock arrival
source /opt/signoff/sdc.tcl
set hclk_edge [at_mean_arrival hclk]
set mclk_edge [at_mean_arrival mclk]
set budget 4000

proc port_budget {edge budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$edge -max $budget $inputs
        set_input_delay {*}$edge -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$edge -max $budget $outputs
        set_output_delay {*}$edge -min 0 $outputs
    }
}

# West host interface
port_budget $hclk_edge $budget \
    [get_ports {host_req_valid host_req_hdr[*] host_rsp_ready}] \
    [get_ports {host_req_ready host_rsp_valid host_rsp_hdr[*]}]

# East channel interfaces
foreach channel {ch0 ch1} {
    port_budget $mclk_edge $budget \
        [get_ports "${channel}_cmd_ready ${channel}_cpl_valid ${channel}_cpl_tag[*]"] \
        [get_ports "${channel}_cmd_valid ${channel}_cmd[*] ${channel}_wdata[*] ${channel}_cpl_ready"]
}

# North engine results
port_budget $mclk_edge $budget \
    [get_ports {eng_res_valid eng_res_data[*] eng_res_id[*]}] \
    [get_ports eng_res_ready]

# South resets and scan enable
port_budget $mclk_edge $budget [get_ports {mrst_n scan_en}] {}
port_budget $hclk_edge $budget [get_ports hrst_n] {}

# Where scan_en is timed, it also reaches the SE pins of the hclk chain, so the tester's edge is stated against
# hclk as well and the paths into hclk flops are timed from an hclk launch.
if {$scan_en_timed} {
    set_input_delay {*}$hclk_edge -max $budget -add_delay [get_ports scan_en]
    set_input_delay {*}$hclk_edge -min 0 -add_delay [get_ports scan_en]
}

# Scan chains
# A chain holds flops of one clock only, so each scan port is timed on the clock of the flops behind it. Before
# stitching the ports drive nothing and stay on mclk.
proc scan_port_clock {port hclk_flops} {
    if {[get_property $port direction] eq "input"} {
        set flops [get_fanout -from $port -flat -only_cells -endpoints_only]
    } else {
        set flops [get_fanin -to $port -flat -only_cells -startpoints_only]
    }
    foreach flop $flops {
        if {[dict exists $hclk_flops [get_full_name $flop]]} { return hclk }
    }
    return mclk
}
set hclk_flops {}
foreach flop [all_registers -clock hclk -cells] { dict set hclk_flops [get_full_name $flop] 1 }
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set edge [expr {[scan_port_clock $port $hclk_flops] eq "hclk" ? $hclk_edge : $mclk_edge}]
    if {[get_property $port direction] eq "input"} {
        port_budget $edge $budget $port {}
    } else {
        port_budget $edge $budget {} $port
    }
}

# Reset inputs
# In shift the tester drives mrst_n and hrst_n against their own clocks, so they are timed as ordinary inputs with
# the 40% budget above and need no exception.

# Clock domain crossings
# Gray pointers and cross-domain reset indications enter the other domain only through the first stage of a
# synchronizer. The bound of the functional mode is kept, and hold is dropped because the two clock ports have no
# phase relation in shift either. Only paths from registers are bounded here, since the reset ports are timed above.
set first_stages [get_cells -hierarchical {*_sync.meta*}]
set_max_delay 1000 -ignore_clock_latency -from [all_registers] -to $first_stages
set_false_path -hold -from [all_registers] -to $first_stages
