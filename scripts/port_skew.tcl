# Port register clock spread

source flow/settings.tcl
source flow/port_registers.tcl
source scripts/corner_session.tcl
set corner $::env(CORNER)
set database $::env(DATABASE)
set problem [database_problem $database]
if {$problem ne ""} {
    puts "FAIL port skew: $problem"
    exit 1
}

# Load one corner
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set parasitics [load_corner "port skew" $corner $database $spef]

# Collect each port register's arrival under its clock
set arrivals [dict create]
dict for {pin interface} [port_registers] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        puts "FAIL port skew: [get_full_name $pin] is clocked by [llength $clocks] clocks"
        exit 1
    }
    dict lappend arrivals [get_property [lindex $clocks 0] full_name] \
        [list $interface [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
if {![dict size $arrivals]} {
    puts "FAIL port skew: no port registers found"
    exit 1
}
set means [clock_means]

# Report the spread about the mean of each clock's registers, and each interface's range
puts [format "port skew at %s, %s parasitics, %s" $corner $parasitics [file tail $database]]
puts [format "%-11s %-9s %5s %8s %8s %8s %9s" clock interface count min mean max "from mean"]
dict for {clock entries} $arrivals {
    set values [lmap entry $entries {lindex $entry 1}]
    set mean [dict get $means $clock]
    set worst 0.0
    foreach entry $entries {
        if {abs([lindex $entry 1] - $mean) > $worst} {
            set worst [expr {abs([lindex $entry 1] - $mean)}]
            set worst_name [lindex $entry 2]
        }
    }
    set groups [dict create]
    foreach entry $entries {
        dict lappend groups [lindex $entry 0] [lindex $entry 1]
    }
    foreach interface [lsort [dict keys $groups]] {
        set group [dict get $groups $interface]
        set low [tcl::mathfunc::min {*}$group]
        set high [tcl::mathfunc::max {*}$group]
        puts [format "%-11s %-9s %5d %8.1f %8.1f %8.1f %9.1f" $clock $interface [llength $group] $low \
                  [expr {[tcl::mathop::+ {*}$group] / [llength $group]}] $high [expr {max($high - $mean, $mean - $low)}]]
    }
    puts [format "%-11s %-9s %5d %8s %8.1f %8s %9.1f  %s" $clock all [llength $values] "" $mean "" $worst $worst_name]
}
