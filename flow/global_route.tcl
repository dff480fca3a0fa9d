# Illimani-DPD global route

source flow/settings.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
set_thread_count $threads
read_db $out/cts.odb
source flow/scenes.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/scenes.tcl

# Buffer the scan enable, which reaches every scan flop.
# Case analysis holds it constant in the functional mode, and repair_design leaves a constant net alone.
in_every_mode {unset_case_analysis [get_ports scan_en]}
repair_design
in_every_mode {set_case_analysis 0 [get_ports scan_en]}
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Route signals on M2 to M7 and clocks on the upper layers
set_routing_layers -signal M2-$signal_top_layer -clock M5-$signal_top_layer

# Take capacity off M2 and M3 to push long nets up.
# The first route left M4 to M7 at 1 to 13% of use, and the long nets on M2 and M3, at 36 to 46 ohm/um, lost up to 300 ps.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-$signal_top_layer 0.2

# Keep the clock nets at default width and spacing.
# A double width and spacing rule on M4 to M7 left 40,599 violations after the router's first pass, most of them Rect Only on M4 and M5.

# Route
pin_access
global_route -congestion_report_file $reports/congestion.rpt -resistance_aware -verbose

# Repair slew and capacitance with routed parasitics
estimate_parasitics -global_routing
puts "global route: before repair, setup [sta::worst_slack -max -scene ss] ps at SS,\
      hold [sta::worst_slack -min -scene ss] ps at SS and [sta::worst_slack -min -scene ff] ps at FF"
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/congestion_repair_design.rpt

# Repair setup at SS, then hold at both corners, then the slew of the hold buffers' wires.
# The hold margin is that of the routed repair stages, which repair hold again on the extracted wires.
# At 18 ps route-9's trial inserted 3,075 hold buffers here, where route-8's repair had stopped after 69 (RSZ-0064)
# and still signed off with +7.9 ps of hold at FF (runs/margin-1.rst).
set hold_margin 8
estimate_parasitics -global_routing
# A setup margin of 10 ps: route-4 lost 1.8 ps from global route to the extracted route, and its repair on the routed database stopped 2.9 ps short
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/congestion_repair_timing.rpt

# Repair antennas
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.txt

# Report
estimate_parasitics -global_routing
foreach corner {ss ff} {
    puts [format "global route: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
              [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
              [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_design_area
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/global_route_hold.txt

# Connect the supply pins of added cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_guides $out/route.guide
write_db $out/global_route.odb
puts "global route written"
