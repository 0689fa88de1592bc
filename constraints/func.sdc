# Huaraz-SCH functional mode (ps, fF)

# Clocks
# Grade 8000 runs mclk at 1,000 ps and sets MCLK_PERIOD. Every mclk port that has no budget of its own in ps gets
# 40% of the period.
set mclk_period [expr {[info exists ::env(MCLK_PERIOD)] ? $::env(MCLK_PERIOD) : 1111.1}]
set mclk_port_budget [format %.2f [expr {0.4 * $mclk_period}]]
create_clock -name mclk -period $mclk_period [get_ports mclk]
create_clock -name hclk -period 1000.0 [get_ports hclk]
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

# Test mode off
# Scan shift is a mode of its own, so scan_en is held low here and the scan muxes and the SE pins of the clock
# gates stay quiet.
set_case_analysis 0 [get_ports scan_en]

# Board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set hclk_edge [at_mean_arrival hclk]
set mclk_edge [at_mean_arrival mclk]

# Synthesis builds a clock tree of its own into its estimate and would count that into every port budget. Where it
# asks for port_clocks_virtual, the budgets go on virtual clocks of the same periods, which arrive with the
# registers' clock as the budgets are meant.
if {[info exists port_clocks_virtual] && $port_clocks_virtual} {
    create_clock -name mclk_ports -period $mclk_period
    create_clock -name hclk_ports -period 1000.0
    set_clock_uncertainty -setup 33 [get_clocks mclk_ports]
    set_clock_uncertainty -setup 30 [get_clocks hclk_ports]
    set mclk_edge {-clock mclk_ports}
    set hclk_edge {-clock hclk_ports}
}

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
port_budget $hclk_edge 400 \
    [get_ports {host_req_valid host_req_hdr[*] host_rsp_ready}] \
    [get_ports {host_req_ready host_rsp_valid host_rsp_hdr[*]}]

# East channel interfaces
foreach channel {ch0 ch1} {
    port_budget $mclk_edge 550 \
        [get_ports "${channel}_cmd_ready ${channel}_cpl_valid ${channel}_cpl_tag[*]"] \
        [get_ports "${channel}_cmd_valid ${channel}_cmd[*] ${channel}_wdata[*] ${channel}_cpl_ready"]
}

# North engine results
port_budget $mclk_edge 450 \
    [get_ports {eng_res_valid eng_res_data[*] eng_res_id[*]}] \
    [get_ports eng_res_ready]

# South resets and test ports
port_budget $mclk_edge $mclk_port_budget [get_ports {mrst_n scan_en}] {}
port_budget $hclk_edge 400 [get_ports hrst_n] {}

# Scan chains
# A chain holds flops of one clock only, so each scan port is timed on the clock of the flops behind it. Before
# stitching, as in synthesis, the ports drive nothing and stay on mclk.
proc scan_port_clock {port hclk_flops} {
    if {[info exists ::port_clocks_virtual] && $::port_clocks_virtual} { return mclk }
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
    if {[scan_port_clock $port $hclk_flops] eq "hclk"} {
        set edge $hclk_edge
        set budget 400
    } else {
        set edge $mclk_edge
        set budget $mclk_port_budget
    }
    if {[get_property $port direction] eq "input"} {
        port_budget $edge $budget $port {}
    } else {
        port_budget $edge $budget {} $port
    }
}

# Reset inputs
# mrst_n and hrst_n are asynchronous at the port and enter through two-flop synchronizers. Bound the wire to the
# synchronizer to one hclk period and drop hold, because the board gives no phase against either clock.
set reset_ports [get_ports {mrst_n hrst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock domain crossings
# Gray pointers and cross-domain reset indications enter the other domain only through the first stage of a
# synchronizer. Bound each such path to one hclk period so the Gray code stays valid at the capture edge, and drop hold
# because mclk and hclk have no phase relation.
set first_stages [get_cells -hierarchical {*_sync.meta*}]
set_max_delay 1000 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages
