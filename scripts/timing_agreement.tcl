# Illimani-DPD flow timing against sign-off

source flow/settings.tcl
set_thread_count $threads
set started [clock seconds]
set limit_ps 2.0
set failures 0

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc elapsed {} {
    global started
    return "[expr {[clock seconds] - $started}] s"
}

# Check the inputs
foreach name {DATABASE SPEF SIGNOFF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set report $::env(SIGNOFF_OUT)/report.json
foreach file [list $::env(DATABASE) $::env(SPEF) $report] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Read sign-off's figures: worst slacks from its report, worst slacks from inputs from its endpoint lists
proc read_text {file} {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}
set report_text [read_text $report]
set signoff [dict create]
foreach check {setup hold} {
    foreach corner {SS TT FF} {
        if {![regexp "\"${check}_slack_func_${corner}_ns\": (\[-0-9.eE+\]+)" $report_text -> value]} {
            fail "no ${check}_slack_func_${corner}_ns in $report"
        }
        dict set signoff "$check all $corner" [expr {$value * 1000.0}]
    }
}
foreach corner {SS TT FF} {
    set facts $::env(SIGNOFF_OUT)/timing/func/$corner/sta.tsv
    set inputs [dict create]
    set lines 0
    foreach line [split [read_text $facts] \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            port {
                if {[lindex $fields 2] eq "input"} {
                    dict set inputs [lindex $fields 1] 1
                }
            }
            slack {
                lassign $fields kind side role is_port slack endpoint startpoint
                if {![string is double -strict $slack] || $side ni {max min}} {
                    fail "cannot read line of $facts: $line"
                }
                lappend ends($side) [list $slack $startpoint]
                incr lines
            }
        }
    }
    if {![info exists ends(max)] || ![info exists ends(min)] || [dict size $inputs] == 0} {
        fail "no endpoint or port lines in $facts"
    }
    foreach {side check} {max setup min hold} {
        set from_inputs {}
        foreach end $ends($side) {
            if {[dict exists $inputs [lindex $end 1]]} {
                lappend from_inputs [lindex $end 0]
            }
        }
        if {![llength $from_inputs]} {
            fail "no $check endpoint from an input in $facts"
        }
        dict set signoff "$check inputs $corner" [expr {1000.0 * [tcl::mathfunc::min {*}$from_inputs]}]
    }
    array unset ends
    puts "timing agreement: read sign-off's $lines endpoints at $corner, at [elapsed]"
}

# Load the layout the flow's way, each corner in a mode of its own, and time it on the given parasitics
read_db $::env(DATABASE)
set scene_corners {ss tt ff}
source flow/scenes.tcl
foreach corner $scene_corners {
    read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
source flow/scenes.tcl
puts "timing agreement: layout, parasitics and constraints read at [elapsed]"

# Worst slack over all endpoints, and over endpoints whose worst path starts at an input, as sign-off counts them
set flow [dict create]
set input_ports [dict create]
foreach port [all_inputs] {
    dict set input_ports [get_full_name $port] 1
}
foreach {check side} {setup max hold min} {
    foreach corner {ss tt ff} {
        set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1]
        if {![llength $ends]} {
            fail "no $check paths at $corner"
        }
        set worst 1e30
        set worst_input 1e30
        foreach end $ends {
            set slack [get_property $end slack]
            set worst [expr {min($worst, $slack)}]
            if {[dict exists $input_ports [get_full_name [get_property $end startpoint]]]} {
                set worst_input [expr {min($worst_input, $slack)}]
            }
        }
        set upper [string toupper $corner]
        dict set flow "$check all $upper" $worst
        dict set flow "$check inputs $upper" $worst_input
        puts "timing agreement: $check at $upper, [llength $ends] endpoints, at [elapsed]"
    }
}

# Compare
puts [format "%-8s %-6s %-12s %10s %10s %10s" check corner paths flow signoff difference]
foreach {check paths corner} {setup all SS setup inputs SS hold all SS hold inputs SS hold all TT hold inputs TT
                              hold all FF hold inputs FF} {
    set key "$check $paths $corner"
    set mine [dict get $flow $key]
    set theirs [dict get $signoff $key]
    if {$mine >= 1e29} {
        fail "$key: the flow finds no such path"
    }
    set difference [expr {$mine - $theirs}]
    set verdict [expr {abs($difference) > $limit_ps ? "FAIL" : "ok"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%-8s %-6s %-12s %10.2f %10.2f %+10.2f  %s" $check $corner \
              [expr {$paths eq "all" ? "all" : "from inputs"}] $mine $theirs $difference $verdict]
}
if {$failures} {
    puts "FAIL timing agreement: $failures figures differ from sign-off's by more than $limit_ps ps"
    exit 1
}
puts "PASS timing agreement: every figure within $limit_ps ps of sign-off's, at [elapsed]"
