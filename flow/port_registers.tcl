# Port registers by interface

# Return the interface that a port belongs to
proc port_interface {name} {
    foreach {pattern interface} {cap_* capture exp_* export scan_* scan *_rst_n reset h* ahb irq ahb} {
        if {[string match $pattern $name]} {
            return $interface
        }
    }
    return other
}

# Return a dict from the clock pin of each register on a port path to its interface.
# Registers are found as sign-off finds them, through any logic: the endpoints of each data input
# and the startpoints of each output. Clock ports and the ports under case analysis are left out.
proc port_registers {} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name [$pin instance]] $pin
    }
    set registers [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output} || [sta::is_clock_src [sta::get_port_pin $port]] || $name in {scan_en scan_mode}} {
            continue
        }
        if {$direction eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            set instance [get_full_name [$pin instance]]
            if {[dict exists $clock_pins $instance]} {
                dict set registers [dict get $clock_pins $instance] [port_interface $name]
            }
        }
    }
    return $registers
}

# Return a dict from each clock to the mean arrival of its register clock pins
proc clock_means {} {
    set sums [dict create]
    foreach pin [all_registers -clock_pins] {
        foreach clock [get_property $pin clocks] {
            dict lappend sums [get_property $clock full_name] [get_property $pin arrival_max_rise]
        }
    }
    dict map {clock values} $sums {
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }
}
