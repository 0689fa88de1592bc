# Macro placement from the data flow

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
lassign $macro_grid grid_x grid_y

proc facing {inst} {
    foreach {pattern side} $::macro_facing {
        if {[string match $pattern [plain_name $inst]]} {
            return $side
        }
    }
    error "no pin side declared for [plain_name $inst]"
}

proc size_of {pattern} {
    set master [[lindex [find_macros $pattern] 0] getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Lattice points in core coordinates, rounded down or up
proc down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# Pins are on the left edge in the LEF, so R0 faces them west and MY east.
# With the pin column of a west-facing macro right on a lattice point, the router found no clean way into the
# pins of the 128x64 register file, so west-facing macros sit half an M5 pitch east of the lattice.
proc put_macro {pattern x y} {
    set insts [find_macros $pattern]
    if {[llength $insts] != 1} {
        error "$pattern matches [llength $insts] macros"
    }
    set inst [lindex $insts 0]
    set west [expr {[facing $inst] eq "west"}]
    $inst setOrient [expr {$west ? "R0" : "MY"}]
    set x [expr {$x + ($west ? $::west_pin_offset : 0)}]
    $inst setLocation [dbu [expr {$::core_x + $x}]] [dbu [expr {$::core_y + $y}]]
    $inst setPlacementStatus FIRM
}

# Staging block: 2 x 2 in the north-east corner under the eng_ pins.
# Stage 0 feeds channel 0 and takes the upper row. The lo halves face west into the channel
# they share with the descriptor SRAM, the hi halves face east towards the write-data pins.
lassign [size_of u_stage0/u_ram_lo/u_mem] ram_width ram_height
set hi_x [down [expr {$core_width - $side_channel - $ram_width}] $grid_x]
set lo_x [down [expr {$hi_x - 2 * $macro_halo - $ram_width}] $grid_x]
set upper_y [down [expr {$core_height - $ram_height}] $grid_y]
set lower_y [down [expr {$upper_y - 2 * $macro_halo - $ram_height}] $grid_y]
foreach {stage y} [list 0 $upper_y 1 $lower_y] {
    put_macro u_stage$stage/u_ram_lo/u_mem $lo_x $y
    put_macro u_stage$stage/u_ram_hi/u_mem $hi_x $y
}

# Descriptor SRAM in the north-west corner, facing the kernel logic east of it
put_macro u_kernel/u_desc/u_mem 0 $upper_y
set kernel_channel [expr {$lo_x - $ram_width - 2 * $macro_halo}]
if {$kernel_channel < $row_min_width} {
    error "kernel channel of $kernel_channel um is too narrow for tapped rows"
}

# Timestamp tables at the centre, facing each other across the throttle logic,
# and clear of the staging block's lower row.
lassign [size_of u_throttle/u_table0/u_mem] table_width table_height
set table0_x [down [expr {$core_width / 2 - $side_channel / 2 - $table_width}] $grid_x]
set table1_x [expr {$table0_x + [up [expr {$table_width + $side_channel}] $grid_x]}]
set table_y [expr {min($core_height / 2, $lower_y - $stage_clearance - $table_height / 2)}]
set table_y [down [expr {$table_y - $table_height / 2}] $grid_y]
put_macro u_throttle/u_table0/u_mem $table0_x $table_y
put_macro u_throttle/u_table1/u_mem $table1_x $table_y

# Channel queues on the east side below the staging block, chq0 above chq1.
# Payload regfiles face the command pins, the open-row SRAM faces the queue logic.
lassign [size_of u_chq0/u_payload_host/u_mem] payload_width payload_height
lassign [size_of u_chq0/u_open_row/u_mem] row_table_width row_table_height
set stack_height [expr {2 * $payload_height + $row_table_height + 4 * $macro_halo}]
set payload_x [down [expr {$core_width - $side_channel - $payload_width}] $grid_x]
set row_table_x [down [expr {$core_width - $side_channel - $row_table_width}] $grid_x]
foreach {chq region} [list chq0 [list [expr {$lower_y / 2}] $lower_y] chq1 [list 0 [expr {$lower_y / 2}]]] {
    set top [expr {([lindex $region 0] + [lindex $region 1] + $stack_height) / 2}]
    set y [down [expr {$top - $payload_height}] $grid_y]
    put_macro u_$chq/u_payload_host/u_mem $payload_x $y
    set y [down [expr {$y - 2 * $macro_halo - $payload_height}] $grid_y]
    put_macro u_$chq/u_payload_kernel/u_mem $payload_x $y
    set y [down [expr {$y - 2 * $macro_halo - $row_table_height}] $grid_y]
    put_macro u_$chq/u_open_row/u_mem $row_table_x $y
}

# Ingress above and egress below the middle of the west edge, facing the hclk channel
# along that edge, where the host pins and the hclk side of both FIFOs sit.
set fifo_x [up $side_channel $grid_x]
lassign [size_of u_ingress/u_rf_lo/u_mem] ingress_width ingress_height
set y [up [expr {$core_height / 2 + 2 * $macro_halo}] $grid_y]
put_macro u_ingress/u_rf_lo/u_mem $fifo_x $y
set y [up [expr {$y + $ingress_height + 2 * $macro_halo}] $grid_y]
put_macro u_ingress/u_rf_hi/u_mem $fifo_x $y
if {$y + $ingress_height + 2 * $macro_halo > $upper_y} {
    error "ingress FIFO reaches the descriptor SRAM"
}
lassign [size_of u_egress/u_rf_lo/u_mem] egress_width egress_height
set y [down [expr {$core_height / 2 - 2 * $macro_halo - $egress_height}] $grid_y]
put_macro u_egress/u_rf_lo/u_mem $fifo_x $y
set y [down [expr {$y - 2 * $macro_halo - $egress_height}] $grid_y]
put_macro u_egress/u_rf_hi/u_mem $fifo_x $y

# Halos and keep-outs
# The halo is hard. The strip in front of the pins is soft, so that global placement leaves it
# free and the hold buffers added later can still be legalized next to the pins.
foreach inst [find_macros *] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "macro [plain_name $inst] is not placed"
    }
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    set keepout [dbu $pin_keepout]
    if {[facing $inst] eq "west"} {
        set strip [list [expr {max($x0 - $keepout, [$core xMin])}] $y0 $x0 $y1]
    } else {
        set strip [list $x1 $y0 [expr {min($x1 + $keepout, [$core xMax])}] $y1]
    }
    if {[lindex $strip 2] > [lindex $strip 0]} {
        [odb::dbBlockage_create $block {*}$strip] setSoft
    }
}
