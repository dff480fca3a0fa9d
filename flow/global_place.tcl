# Illimani-DPD global placement and scan stitching

source flow/settings.tcl
set out $::env(BUILD_DIR)
set_thread_count $threads
read_db $out/scan.odb
source flow/timing.tcl
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# Placement settings
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_L
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}

# Split the tie cells so each sits by its loads
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 $lib/$cell/$port
}

# Buffer the ports, the scan controls by hand because buffer_ports skips inputs under case analysis
buffer_ports -buffer_cell $port_buffer
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_name ${port}_buffer
}

# Place
global_placement -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Return {port name} or {inst object} for the register or port behind a net, through buffers and inverters
proc driver_of {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set port [lindex [$net getBTerms] 0]
            return [expr {$port eq "" ? {none {}} : [list port [$port getName]]}]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list inst $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Return the clock port of a register, through clock gates, buffers and inverters
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        lassign [driver_of $net] kind root
        if {$kind eq "port"} {
            return $root
        }
        if {$kind ne "inst" || ![string match ICG* [[$root getMaster] getName]]} {
            return ""
        }
        set net [[$root findITerm CLK] getNet]
    }
}

# Return the clock gate that drives a register's clock, or root for the free branch
proc branch_of {inst} {
    lassign [driver_of [[$inst findITerm CLK] getNet]] kind root
    if {$kind eq "inst" && [string match ICG* [[$root getMaster] getName]]} {
        return [$root getName]
    }
    return root
}

# Return the register that the first stage of a chain feeds alone, or nothing
proc next_stage {inst} {
    set loads {}
    set pending [list [[$inst findITerm QN] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        return ""
    }
    return [[lindex $loads 0] getInst]
}

# Return the registers behind a combinational gate's inputs, through up to four levels of gates.
# A synchronizer's first stage may take its input through the scan-mode reset bypass.
proc cone_registers {inst domain {depth 4}} {
    set key "[$inst getName] $depth"
    if {[info exists ::cone_cache($key)]} {
        return $::cone_cache($key)
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [driver_of [$iterm getNet]] kind source
        if {$kind ne "inst"} {
            continue
        }
        if {[dict exists $domain $source]} {
            lappend found $source
        } elseif {$depth > 1 && ![regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} [[$source getMaster] getName]]
                  && ![[$source getMaster] isBlock]} {
            lappend found {*}[cone_registers $source $domain [expr {$depth - 1}]]
        }
    }
    set ::cone_cache($key) [lsort -unique $found]
    return $::cone_cache($key)
}

# Sort the scan flops by clock
set domain [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [clock_of $inst]
        if {$clock eq ""} {
            error "scan flop [$inst getName] has no clock port"
        }
        dict set domain $inst $clock
    }
}

# Keep register chains across clocks in order.
# A first stage takes a register of the other clock, directly or through gates such as the scan-mode reset bypass,
# or a reset port, and feeds one flop of its own clock alone.
# Its stages stay together in one scan chain, so that no synchronizer ends a chain or feeds another flop.
set reset_ports {core_rst_n fabric_rst_n}
set follows [dict create]
set segments [dict create]
set report [open $out/reports/synchronizers.txt w]
dict for {inst clock} $domain {
    lassign [driver_of [[$inst findITerm D] getNet]] kind source
    switch $kind {
        port    { set foreign [expr {$source in $reset_ports}] }
        inst    {
            if {[dict exists $domain $source]} {
                set foreign [expr {[dict get $domain $source] ne $clock}]
            } else {
                set foreign 0
                foreach register [cone_registers $source $domain] {
                    if {[dict get $domain $register] ne $clock} {
                        set foreign 1
                    }
                }
            }
        }
        default { set foreign 0 }
    }
    set stages [list $inst]
    set stage $inst
    while {$foreign && [set next [next_stage $stage]] ne "" && [dict exists $domain $next] && [dict get $domain $next] eq $clock
           && $next ni $stages && [llength $stages] < 4} {
        lappend stages $next
        set stage $next
    }
    if {[llength $stages] < 2} {
        continue
    }
    dict set segments $inst $stages
    foreach stage [lrange $stages 1 end] {
        dict set follows $stage 1
    }
    puts $report [lmap stage $stages {$stage getName}]
}
close $report
puts "scan: [dict size $domain] flops, [dict size $segments] register chains across clocks kept in order"

# Group the flops of each clock into units, a synchronizer being one unit
set units [dict create]
dict for {inst clock} $domain {
    if {[dict exists $follows $inst]} {
        continue
    }
    set members [expr {[dict exists $segments $inst] ? [dict get $segments $inst] : [list $inst]}]
    lassign [$inst getLocation] x y
    dict lappend units $clock [list $x $y $members]
}

# Every scan flop stands in exactly one unit
set placed [dict create]
dict for {clock pool} $units {
    foreach unit $pool {
        foreach flop [lindex $unit 2] {
            dict incr placed [$flop getName]
        }
    }
}
if {[dict size $placed] != [dict size $domain] || [llength [lsearch -all -not [dict values $placed] 1]]} {
    error "scan units hold [dict size $placed] of [dict size $domain] flops, some more than once"
}

# Order each clock's units in vertical strips, up the west half and down the east half,
# so that every chain starts and ends near the scan ports on the south edge
set chain_index 0
set report [open $out/reports/scan_chains.txt w]
foreach {clock chains} $scan_chains {
    set pool [lsort -integer -index 0 [dict get $units $clock]]
    set total 0
    foreach unit $pool {
        incr total [llength [lindex $unit 2]]
    }
    set target [expr {double($total) / $chains}]
    set strips {}
    set strip {}
    set count 0
    foreach unit $pool {
        lappend strip $unit
        incr count [llength [lindex $unit 2]]
        if {$count >= $target * ([llength $strips] + 1) && [llength $strips] < $chains - 1} {
            lappend strips $strip
            set strip {}
        }
    }
    lappend strips $strip
    foreach strip $strips {
        set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] 0]
        set west {}
        set east {}
        foreach unit $strip {
            if {[lindex $unit 0] < $middle} {
                lappend west $unit
            } else {
                lappend east $unit
            }
        }
        set path [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]

        # Group the strip's units by clock-gate branch, in the order the path first meets each branch.
        # A hop between two gated branches sees their full difference in insertion delay as hold,
        # and such hops took most of the tree stage's hold buffers.
        set groups [dict create]
        foreach unit $path {
            dict lappend groups [branch_of [lindex [lindex $unit 2] 0]] $unit
        }
        # Start and end on the free branch, whose registers are clocked nearest the mean that the scan ports' budgets
        # count from: a chain that ended on a late gated branch put its last flop 66 ps after the mean at SS.
        set free {}
        if {[dict exists $groups root]} {
            set free [dict get $groups root]
            dict unset groups root
        }
        set half [expr {[llength $free] / 2}]
        set order [concat [lrange $free 0 [expr {$half - 1}]] {*}[dict values $groups] [lrange $free $half end]]
        puts "scan: chain $chain_index passes [dict size $groups] clock-gate branches"

        # Stitch from scan_in through every SI to scan_out
        set net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
        set length 0
        foreach unit $order {
            foreach flop [lindex $unit 2] {
                [$flop findITerm SI] connect $net
                set net [[$flop findITerm QN] getNet]
                incr length
            }
        }
        set port [$block findBTerm "scan_out\[$chain_index\]"]
        set old [$port getNet]
        $port connect $net
        foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
        puts $report "chain $chain_index $clock $length [[lindex [lindex [lindex $order 0] 2] 0] getName] [[lindex [lindex [lindex $order end] 2] end] getName]"
        puts "scan: chain $chain_index on $clock, $length flops"
        incr chain_index
    }
}
close $report

# Remove the tie cells that drive nothing now
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && ($net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]))} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            break
        }
    }
}
puts "scan: $removed unused tie cells removed"

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Connect the supply pins of added cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $out/global_place.odb
puts "global placement written"
