# Illimani-DPD detailed route

source flow/settings.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
set_thread_count $threads
read_db $out/fill.odb
if {![grt::have_routes]} {
    error "fill.odb holds no global route"
}

# Route on the guides, never above the top signal layer
set_routing_layers -signal M2-$signal_top_layer -clock M5-$signal_top_layer
set drc_report $reports/detail_route_drc.rpt
# A run short of time may stop the router after a given iteration and keep what is left as violations
set iteration_limit {}
if {[info exists ::env(DROUTE_END_ITER)]} {
    set iteration_limit [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -output_drc $drc_report -output_maze $out/logs/detail_route_maze.log -drc_report_iter_step 10 -verbose 1 {*}$iteration_limit

# Repair antennas, and route again only where diodes went in; a short run leaves them to check_antennas
if {![llength $iteration_limit] && [repair_antennas -iterations 3]} {
    detailed_route -output_drc $drc_report -verbose 1 {*}$iteration_limit
}
check_antennas -report_file $reports/detail_route_antennas.txt

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "detail route: $violations violations left"
if {![design_is_routed -verbose]} {
    error "nets are left unrouted"
}
report_design_area

write_db $out/detail_route.odb
puts "detailed route written"

# Extract in this session, after the database is written, since extraction drops the router's patches in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/detail_route.spef
puts "detailed route extracted"
