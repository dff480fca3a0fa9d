#!/usr/bin/env tclsh
# Vt shares of a netlist

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/vt_shares.tcl NETLIST.v"
    exit 2
}
set netlist [lindex $argv 0]

# Vt mix of the specification, in percent of the standard cells
set slvt_most 32.0
set rvt_least 30.0

proc fail {message} {
    puts "vt_shares: FAIL, $message"
    exit 2
}

if {[catch {open $netlist} handle]} {
    fail "cannot read $netlist"
}
set text [read $handle]
close $handle
puts "vt_shares: reading $netlist"

# Drop comments, then take the netlist statement by statement
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
set modules [regexp -all {(?:^|\s)module\s} $text]
if {$modules != 1} {
    fail "$modules modules in $netlist, where a flat netlist has one"
}
if {![regexp {;\s*endmodule\s*$} $text]} {
    fail "$netlist does not end with endmodule"
}

# Count every instance by flavor, leaving taps, fill and decap out as sign-off's placed cells do
set counts [dict create SL 0 L 0 R 0]
set physical 0
set macros [dict create]
set statements 0
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|endmodule|input|output|inout|wire|assign|supply0|supply1)\M} $statement]} {
        continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(.*\)$} $statement -> master name]} {
        fail "cannot parse the statement '[string range $statement 0 80]'"
    }
    incr statements
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
        dict incr counts $flavor
    } elseif {[regexp {_ASAP7_} $master]} {
        fail "$name is a $master, of no known flavor"
    } else {
        dict incr macros $master
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    fail "no standard cell in $netlist"
}
set left_out [lmap {master count} $macros {string cat $count " " $master}]
puts "vt_shares: $statements instances, $physical taps, fill and decap left out, macros left out: [expr {$left_out eq {} ? {none} : [join $left_out {, }]}]"

# Print the shares and judge them
foreach {flavor label} {SL SLVT L LVT R RVT} {
    set count [dict get $counts $flavor]
    set share($flavor) [expr {100.0 * $count / $total}]
    puts [format "vt_shares: %-4s %6d of %d cells, %5.2f%%" $label $count $total $share($flavor)]
}
set status 0
if {$share(SL) > $slvt_most} {
    puts [format "vt_shares: FAIL, SLVT %.2f%% is over %.0f%%" $share(SL) $slvt_most]
    set status 1
}
if {$share(R) < $rvt_least} {
    puts [format "vt_shares: FAIL, RVT %.2f%% is under %.0f%%" $share(R) $rvt_least]
    set status 1
}
if {$status == 0} {
    puts [format "vt_shares: PASS, SLVT at most %.0f%% and RVT at least %.0f%%" $slvt_most $rvt_least]
}
exit $status
