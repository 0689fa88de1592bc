source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_DIR)/2_pdn.odb
read_slow_libs

set db [ord::get_db]
set block [ord::get_db_block]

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

# Port that clocks a pin, through repeaters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {[found $net]} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source [driver $net]
        if {![found $source]} {
            break
        }
        set inst [$source getInst]
        if {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    error "no clock port reaches [plain_name [$iterm getInst]]"
}

# Synchronizer first stages
# A first stage takes its D from outside its synchronizer. It stays a plain flop and joins no
# chain, so that no chain ends on a flop that may go metastable.
proc synchronizer_of {inst} {
    set path {}
    foreach level [lrange [split [plain_name $inst] /] 0 end-1] {
        lappend path $level
        foreach pattern $::synchronizers {
            if {[string match $pattern $level]} {
                return [join $path /]
            }
        }
    }
    return {}
}

set first_stages {}
foreach inst [$block getInsts] {
    set wrapper [synchronizer_of $inst]
    if {![is_flop $inst] || $wrapper eq {}} {
        continue
    }
    set source [driver [[$inst findITerm D] getNet]]
    while {[found $source] && [is_repeater [$source getInst]]} {
        set source [driver [[[$source getInst] findITerm A] getNet]]
    }
    if {![found $source] || ![is_flop [$source getInst]] || [synchronizer_of [$source getInst]] ne $wrapper} {
        lappend first_stages [$inst getName]
    }
}
puts "scan: [llength $first_stages] synchronizer first stages kept out of the chains"

# Scan flops
# scan_replace crashes on this kit, so each DFFHQN is rebuilt as its SDFH twin with the same
# name and nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {$name in $first_stages} {
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
        if {[found $net]} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops replaced by scan flops"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getName] ni $first_stages && [regexp {^(DFF|DHL|DLL)} $master]} {
        puts "scan: no scan twin for [plain_name $inst] ($master)"
    }
}

# First placement, for stitching by location
global_placement -density $scan_place_density

# Clock domains
set domains {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
}

# Chains per domain
# Each domain starts with one chain, and the next chain goes to the domain whose chains are longest.
set ports [llength [get_ports scan_in*]]
set shares {}
set needed 0
set flops 0
dict for {clock members} $domains {
    dict set shares $clock 1
    incr needed [expr {int(ceil([llength $members] / double($scan_max_chain)))}]
    incr flops [llength $members]
}
if {$needed > $ports} {
    error "$flops scan flops need $needed chains of at most $scan_max_chain, and SCAN_CHAINS gives $ports"
}
for {set given [dict size $shares]} {$given < $ports} {incr given} {
    set fullest {}
    set longest 0
    dict for {clock members} $domains {
        set length [expr {double([llength $members]) / [dict get $shares $clock]}]
        if {$length > $longest} {
            set longest $length
            set fullest $clock
        }
    }
    dict incr shares $fullest
}

# Cells left driving nothing once a scan output is taken from them
proc remove_dead_driver {net} {
    while {[found $net] && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
            return
        }
        set input [$inst findITerm A]
        set next [expr {[found $input] ? [$input getNet] : {}}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitching
# Flops are ordered in a snake over horizontal strips, and each domain's snake is cut into equal chains.
# ASAP7's scan flop has only QN, so every chain inverts at each stage.
proc snake_key {inst} {
    lassign [$inst getLocation] x y
    set strip [expr {int($y / [dbu $::scan_strip])}]
    list $strip [expr {$strip % 2 ? -$x : $x}]
}

proc by_snake {a b} {
    lassign [snake_key $a] strip_a x_a
    lassign [snake_key $b] strip_b x_b
    if {$strip_a != $strip_b} {
        return [expr {$strip_a - $strip_b}]
    }
    expr {$x_a < $x_b ? -1 : ($x_a > $x_b ? 1 : 0)}
}

set report [open $::env(LAYOUT_DIR)/scan_chains.txt w]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set port 0
dict for {clock members} $domains {
    set members [lsort -command by_snake $members]
    set count [dict get $shares $clock]
    for {set chain 0} {$chain < $count} {incr chain; incr port} {
        set start [expr {$chain * [llength $members] / $count}]
        set end [expr {($chain + 1) * [llength $members] / $count - 1}]
        set links [lrange $members $start $end]
        set net [[$block findBTerm "scan_in\[$port\]"] getNet]
        if {![found $net]} {
            set net [odb::dbNet_create $block "scan_in\[$port\]"]
            [$block findBTerm "scan_in\[$port\]"] connect $net
        }
        foreach inst $links {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {![found $net]} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $net
            }
        }

        # The scan output's tie from synthesis gives way to a buffer from the last flop.
        set output [$block findBTerm "scan_out\[$port\]"]
        set tied [$output getNet]
        $output disconnect
        remove_dead_driver $tied
        # Plain names: a bracket in an instance name reads as a bus bit in the
        # extracted parasitics, and the buffer's pins are then not found there.
        set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$port"]
        [$driver findITerm A] connect $net
        set name "scan_out\[$port\]"
        if {[found [$block findNet $name]]} {
            set name "scan_out_net_$port"
        }
        set out [odb::dbNet_create $block $name]
        [$driver findITerm Y] connect $out
        $output connect $out

        puts $report "chain $port $clock [llength $links] scan_in\[$port\] scan_out\[$port\]"
        foreach inst $links {
            puts $report "  [plain_name $inst]"
        }
    }
}
close $report
global_connect
puts "scan: $port chains, [join [lmap {clock n} $shares {format "%s %d" $clock $n}] {, }]"

write_stage 3_scan
