# Illimani-DPD corners, one mode each

if {![info exists scene_corners]} {
    set scene_corners {ss ff}
}

# Run a command in each mode.
# set_mode does not switch to a mode that exists already in this OpenSTA, and the command scene sets the current mode
# instead, so SDC commands after this file reach only the first corner's mode unless they go through here.
proc in_every_mode {command} {
    global scene_corners
    foreach corner $scene_corners {
        sta::set_cmd_scene [sta::find_scene $corner]
        uplevel #0 $command
    }
    sta::set_cmd_scene [sta::find_scene [lindex $scene_corners 0]]
}

# Load each corner once a session, as a scene with a mode of its own
if {[sta::find_scene [lindex $scene_corners 0]] eq "NULL"} {
    foreach corner $scene_corners {
        foreach lib [corner_libs [string toupper $corner]] {
            read_liberty $lib
        }
    }
    read_liberty $macro_lib
    foreach corner $scene_corners {
        set_mode $corner
        define_scene $corner -mode $corner -liberty [concat [corner_libs [string toupper $corner]] [list $macro_lib]]
    }

    # Wire parasitics
    source flow/wire_rc.tcl
    set_dont_use $layout_dont_use
}

# Read the constraints into each mode, so that each corner's port budgets count from its own mean clock arrival.
# at_mean_arrival ranks the registers over every scene that a clock reaches, ideal clocks too, so the clock
# sources of the other modes are held at 0 while one mode is read.
# The sign-off SDC procedures refuse to replace an input delay that has a reference pin, and keep one list of them
# for the session, so the list is kept for each mode apart.
namespace eval ::clock_arrival {}
if {![info exists scene_references]} {
    set scene_references [dict create]
}
foreach corner $scene_corners {
    foreach other $scene_corners {
        sta::set_cmd_scene [sta::find_scene $other]
        set clock_sources($other) [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]]
        if {$other ne $corner && [llength $clock_sources($other)]} {
            set_case_analysis 0 $clock_sources($other)
        }
    }

    sta::set_cmd_scene [sta::find_scene $corner]
    set ::clock_arrival::referenced [expr {[dict exists $scene_references $corner] ? [dict get $scene_references $corner] : {}}]
    read_sdc constraints/func.sdc
    dict set scene_references $corner $::clock_arrival::referenced

    foreach other $scene_corners {
        if {$other ne $corner && [llength $clock_sources($other)]} {
            sta::set_cmd_scene [sta::find_scene $other]
            unset_case_analysis $clock_sources($other)
        }
    }
}
sta::set_cmd_scene [sta::find_scene [lindex $scene_corners 0]]
