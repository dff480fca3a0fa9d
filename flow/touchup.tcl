# Illimani-DPD touch-up: slew and hold repair on the repaired route, rerouting only the nets it changes
#
# The repair stage routes the whole block again, and that moves wires: on route-5 three scan-input
# paths that it had repaired with a 12 ps hold margin came out up to 6.9 ps short at FF. This stage
# reads the routed database as the router wrote it, takes the parasitics that the repair stage
# extracted from the same wires (read_spef, since extract_parasitics would drop the router's patches),
# repairs hold, and routes only the nets whose pins changed among the wires that stay.

source flow/settings.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
set_thread_count $threads
read_db $out/eco.odb
source flow/scenes.tcl
set block [ord::get_db_block]
source flow/routed_repair.tcl
foreach corner {ss ff} {
    read_spef -corner $corner $out/eco.spef
}

# Read the constraints on the extracted wires, so that the port budgets count from each corner's mean
set ::clock_tree_built 1
source flow/scenes.tcl

report_slack touchup "routed"

# Copy a database that meets hold with a small margin and has no slew violation as it is, dated now so that make
# takes it as built
set hold_target 3
if {[sta::worst_slack -min -scene ss] >= $hold_target && [sta::worst_slack -min -scene ff] >= $hold_target
    && [sta::max_slew_violation_count] == 0} {
    puts "touchup: nothing to repair"
    file copy -force $out/eco.odb $out/touchup.odb
    file copy -force $out/eco.spef $out/touchup.spef
    file mtime $out/touchup.odb [clock seconds]
    file mtime $out/touchup.spef [clock seconds]
    puts "touchup written"
    exit
}

# Note where every cell stands, and the pins of every routed signal net
set before [cell_places $block]
set pins_before [signal_net_pins $block]
remove_fillers
global_route -start_incremental

# Repair the slew violations that the repair stage's new route left, 11 pins up to 15 ps over on route-8
repair_design -slew_margin 10

# Hold, with a margin for the new buffers' own wires; setup is held by repair_timing's own check
repair_timing -hold -hold_margin 8 -max_utilization 75

# Legalize the new and resized cells around the others, held in place
legalize_changed $block $before

# Clear the wires of every net on a new, resized or moved cell, and of every net whose pins changed
lassign [clear_changed_nets $block $before $pins_before] changed cleared
puts "touchup: $changed cells new or changed, wires of $cleared nets cleared"
if {$changed > $eco_cell_limit} {
    error "touchup: $changed cells changed, more than this stage is meant for"
}

# Fill again, then route the cleared nets among the others
filler_placement [fill_cells]
global_route -end_incremental -resistance_aware
set_routing_layers -signal M2-$signal_top_layer -clock M5-$signal_top_layer
set drc_report $reports/touchup_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
puts "touchup: [route_violations $drc_report] violations left"
if {![design_is_routed -verbose]} {
    error "nets are left unrouted"
}
connect_supplies

# Write before extraction, which drops the router's patches
write_db $out/touchup.odb
puts "touchup written"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/touchup.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/touchup.spef
}
report_slack touchup "repaired"
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/touchup_hold.txt
