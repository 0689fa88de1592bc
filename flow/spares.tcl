# Spare cells for metal-only changes, sourced by the placement stage where the settings list spare_cells
# Groups stand on a grid over the core, moved off the macros. Every input is tied low by the group's own tie cell
# and every output is left open. The group's flop takes its clock from the gated net of the region whose registers
# lie nearest, so that the tree builder hangs it on a leaf of that region and timing sees a clocked register. The
# spares are inserted after the chains are stitched, so none is on a chain.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

# Macro outlines with their halo and the spares' own clearance
set blocked {}
foreach macro [find_macros *] {
    set box [$macro getBBox]
    set clearance [expr {$macro_halo + $spare_clearance}]
    lappend blocked [list [expr {[microns [$box xMin]] - $clearance}] [expr {[microns [$box yMin]] - $clearance}] \
        [expr {[microns [$box xMax]] + $clearance}] [expr {[microns [$box yMax]] + $clearance}]]
}

proc spare_point_free {x y} {
    lassign $::core_box left bottom right top
    set edge $::spare_clearance
    if {$x < $left + $edge || $x > $right - $edge || $y < $bottom + $edge || $y > $top - $edge} {
        return 0
    }
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# The free point nearest to a grid point, searched on rings of one micron
proc spare_point {x y} {
    for {set ring 0} {$ring <= $::spare_reach} {incr ring} {
        set best {}
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
                if {[spare_point_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
                    return [list [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
    }
    error [format "no free place for a spare group within %d um of (%.1f, %.1f)" $::spare_reach $x $y]
}

# Registers of each gated region, by the gate's output net
set regions {}
foreach inst [$block getInsts] {
    if {[regexp {^u_clocking/u_gate_(\w+)/u_cell$} [plain_name $inst] -> region]} {
        dict set regions $region [[$inst findITerm GCLK] getNet]
    }
}
set region_flops {}
dict for {region net} $regions {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_flop [$iterm getInst]]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend region_flops [list $region [microns $x] [microns $y]]
        }
    }
}

proc nearest_region {x y} {
    set best {}
    foreach flop $::region_flops {
        lassign $flop region flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $region $distance]
        }
    }
    lindex $best 0
}

# Groups
# A placed group blocks its own place, so that no two groups that start inside one macro end side by side.
set db [ord::get_db]
set group_width 0.0
foreach master [list $spare_tie {*}$spare_cells] {
    set group_width [expr {$group_width + [microns [[$db findMaster $master] getWidth]]}]
}
lassign $spare_grid columns rows
lassign $core_box left bottom right top
set pitch_x [expr {($right - $left) / $columns}]
set pitch_y [expr {($top - $bottom) / $rows}]
set spares {}
set group 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lassign [spare_point [expr {round($left + ($column + 0.5) * $pitch_x)}] \
            [expr {round($bottom + ($row + 0.5) * $pitch_y)}]] x y
        set region [nearest_region $x $y]
        set half [expr {$group_width / 2 + $spare_clearance}]
        lappend blocked [list [expr {$x - $half}] [expr {$y - $spare_clearance}] [expr {$x + $half}] \
            [expr {$y + $spare_clearance}]]

        set tie_net [new_net spare_${group}_low]
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend spares $tie

        set index 0
        foreach master $spare_cells {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect [dict get $regions $region]
                } else {
                    $iterm connect $tie_net
                }
            }
            lappend spares $inst
            incr index
        }

        # Side by side, centred on the point
        set cursor [expr {$x - $group_width / 2}]
        foreach inst [lrange $spares end-[llength $spare_cells] end] {
            set cell_width [microns [[$inst getMaster] getWidth]]
            put $inst [expr {$cursor + $cell_width / 2}] $y
            set cursor [expr {$cursor + $cell_width}]
        }
        puts [format "spares: group %d at (%.1f, %.1f), flop on the %s region" $group $x $y $region]
        incr group
    }
}
global_connect
foreach inst $spares {
    $inst setDoNotTouch 1
}
puts "spares: [llength $spares] cells in $group groups"
