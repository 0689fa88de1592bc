# Pin placement by group, edge and stretch

set block [ord::get_db_block]
set die [$block getDieArea]

# Stretch along the edge in microns: fractions of the edge, its middle, or beside macros
proc stretch {span edge} {
    set die $::die
    if {$edge in {west east}} {
        set low [microns [$die yMin]]
        set high [microns [$die yMax]]
    } else {
        set low [microns [$die xMin]]
        set high [microns [$die xMax]]
    }
    if {$span eq "middle"} {
        set middle [expr {($low + $high) / 2}]
        return [list $middle $middle]
    }
    if {[string is double -strict [lindex $span 0]]} {
        lassign $span from to
        return [list [expr {$low + $from * ($high - $low)}] [expr {$low + $to * ($high - $low)}]]
    }
    set macros [find_macros $span]
    if {$macros eq {}} {
        error "no macro matches $span"
    }
    set from 1e9
    set to -1e9
    foreach inst $macros {
        set box [$inst getBBox]
        if {$edge in {west east}} {
            set from [expr {min($from, [microns [$box yMin]])}]
            set to [expr {max($to, [microns [$box yMax]])}]
        } else {
            set from [expr {min($from, [microns [$box xMin]])}]
            set to [expr {max($to, [microns [$box xMax]])}]
        }
    }
    list $from $to
}

foreach group $pin_groups {
    lassign $group patterns edge layers span
    set ports {}
    foreach port [get_ports $patterns] {
        lappend ports [get_full_name $port]
    }
    set ports [lsort -dictionary $ports]
    lassign [stretch $span $edge] from to
    set step [expr {($to - $from) / [llength $ports]}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list [microns [$die xMin]] $along] }
            east  { set location [list [microns [$die xMax]] $along] }
            south { set location [list $along [microns [$die yMin]]] }
            north { set location [list $along [microns [$die yMax]]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Every port belongs to a group
set loose {}
foreach bterm [$block getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    if {![found $pin] || [$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend loose [$bterm getName]
    }
}
if {$loose ne {}} {
    error "ports in no pin group: [lrange $loose 0 9]"
}
