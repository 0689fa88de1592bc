# Hold cells at the roots of scan_en and mrst_n, sourced by the clock tree stage where cts_steps names it
# Both ports are timed with a minimum input delay of 0, so their hold at FF is what the path from the port gives.
# A cell at the root serves every load of the port, where hold repair would put one ahead of each short endpoint.

set block [ord::get_db_block]

# Worst hold slack of paths from a port, in the shift scene at FF
proc port_hold {port} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1 \
        -scenes shift_ff] 0]
    expr {$path eq {} ? 1e9 : [get_property $path slack]}
}

# Middle of a port's pin, in um
proc port_place {port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan_en: a buffer of the tree's strength at the port, and hold cells between the port and that buffer, beside the
# pin, until the tree's hold at FF is above the margin. The tree itself is kept as the electrical repair left it.
set port_net [[$block findBTerm scan_en] getNet]
set cell [insert_buffer -buffer_cell $scan_en_port_buffer -net [$port_net getName] -buffer_name scan_en_root \
    -net_name scan_en_root_net -location [port_place scan_en]]
[$block findInst [get_full_name $cell]] setDoNotTouch 1
detailed_placement
estimate_parasitics -placement
set count 0
set slack [port_hold scan_en]
set start $slack
while {$slack < $hold_margin + $scan_en_hold_extra && $count < $scan_en_hold_limit} {
    set cell [insert_buffer -buffer_cell $scan_en_hold_cell -net [$port_net getName] -buffer_name scan_en_hold \
        -net_name scan_en_hold_net -location [port_place scan_en]]
    [$block findInst [get_full_name $cell]] setDoNotTouch 1
    detailed_placement
    estimate_parasitics -placement
    incr count
    set slack [port_hold scan_en]
}
puts [format "cts: scan_en hold at FF in shift from %.1f to %.1f ps with %d cells at its root" $start $slack $count]
if {$slack < $hold_margin} {
    error [format "scan_en hold %.1f ps after %d cells at its root" $slack $count]
}

# mrst_n: one cell ahead of the first stage of its synchronizer
set first [get_pins u_clocking.u_mrst_sync.meta*/D]
if {[llength $first] != 1} {
    error "expected one first stage of the mrst_n synchronizer, found [llength $first]"
}
set before [port_hold mrst_n]
set flop [[sta::sta_to_db_pin $first] getInst]
lassign [$flop getLocation] x y
set cell [insert_buffer -buffer_cell $reset_hold_cell -load_pins $first -buffer_name mrst_n_hold \
    -net_name mrst_n_hold_net -location [list [microns $x] [microns $y]]]
[$block findInst [get_full_name $cell]] setDoNotTouch 1
detailed_placement
estimate_parasitics -placement
puts [format "cts: mrst_n hold at FF in shift from %.1f to %.1f ps with %s ahead of its synchronizer" \
    $before [port_hold mrst_n] $reset_hold_cell]
