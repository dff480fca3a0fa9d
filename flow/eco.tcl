# Illimani-DPD repair on the routed database

source flow/settings.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
set_thread_count $threads
read_db $out/detail_route.odb
source flow/scenes.tcl
set block [ord::get_db_block]
source flow/routed_repair.tcl

# Extract the routed wires and time both corners on them
define_process_corner -ext_model_index 0 X
proc extract_and_read {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

extract_and_read $out/eco_routed.spef

# Read the constraints on the extracted wires, so that the port budgets count from each corner's mean
set ::clock_tree_built 1
source flow/scenes.tcl
report_slack eco "routed"

# Leave a clean routed database as it is
set clean [expr {[sta::worst_slack -max -scene ss] >= 0 && [sta::worst_slack -min -scene ss] >= 3
                 && [sta::worst_slack -min -scene ff] >= 3 && [sta::max_slew_violation_count] == 0
                 && [sta::max_capacitance_violation_count] == 0}]
# extract_parasitics drops the router's patches from the database in memory, so the routed database is copied as it is,
# dated now so that make takes it as built
if {$clean} {
    puts "eco: nothing to repair"
    file copy -force $out/eco_routed.spef $out/eco.spef
    file copy -force $out/detail_route.odb $out/eco.odb
    file mtime $out/eco.odb [clock seconds]
    file mtime $out/eco.spef [clock seconds]
    puts "eco written"
    exit
}

# Note where every cell stands, so that only new and changed cells move
set before [cell_places $block]

# Take the fill out, so the repairs find room
remove_fillers
global_route -start_incremental

# Clock an SRAM later where its inputs miss setup on the routed wires, through delay buffers ahead of its clock gate,
# as far as the paths from its outputs allow. On route-8 the write data that bank_write_init selects in every bank had
# 10 ps of setup at global route and missed by 62 ps at bank00 on the routed wires.
# Hold repair below takes what the later clock costs at the macro's inputs.
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_estimate 18.0
set sram_setup_target 10.0
proc worst_sram_slack {inst direction} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -to [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] \
                       -path_delay max -scenes ss -group_path_count 1000 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -from [get_pins [$inst getName]/clk] -path_delay max -scenes ss -group_path_count 1]
    }
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
set delay_index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set inputs [worst_sram_slack $inst in]
    if {$inputs >= $sram_setup_target} {
        continue
    }
    set outputs [worst_sram_slack $inst out]
    set shift [expr {min($sram_setup_target - $inputs, $outputs - $sram_setup_target)}]
    set count [expr {int(ceil($shift / $delay_estimate))}]
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "[$inst getName] has no driver on its clock pin"
    }
    lassign [$gate getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        set input [$gate findITerm CLK]
        set source [$input getNet]
        set delay [odb::dbInst_create $block $delay_buffer clkdelay_eco_$delay_index]
        set net [odb::dbNet_create $block clknet_eco_delay_$delay_index]
        $net setSigType CLOCK
        $input disconnect
        [$delay findITerm A] connect $source
        [$delay findITerm Y] connect $net
        $input connect $net
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        incr delay_index
    }
    puts [format "eco: %s inputs at %.1f ps and outputs at %.1f ps of setup at SS, %d delay buffers ahead of %s" \
              [$inst getName] $inputs $outputs $count [$gate getName]]
}

# Repair slew and capacitance, then setup at SS, then hold at both corners.
# The slew margin is wide because the new route moves wires again: with 5% on route-2, 12 of 29 pins were still over.
# The hold margin covers the difference between this extraction and sign-off's.
repair_design -slew_margin 20 -cap_margin 10
# The setup margin covers the change from this route to the new one: 13 export endpoints were 2.9 ps short after route-4's repair.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 12 -max_utilization 75

# Legalize the new and resized cells around the others, held in place
legalize_changed $block $before

# Clear every signal wire and route the whole block again on the updated guides.
# Routing the changed nets alone among the old wires left over a million markers after the router's first pass.
set changed 0
foreach inst [$block getInsts] {
    if {[cell_changed $before $inst]} {
        incr changed
    }
}
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco: $changed cells new or changed, wires of $cleared nets cleared"

# Fill again, then route
filler_placement [fill_cells]
global_route -end_incremental -resistance_aware
set_routing_layers -signal M2-$signal_top_layer -clock M5-$signal_top_layer
set drc_report $reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[repair_antennas -iterations 3]} {
    detailed_route -output_drc $drc_report -verbose 1
}
check_antennas -report_file $reports/eco_antennas.txt
puts "eco: [route_violations $drc_report] violations left"
if {![design_is_routed -verbose]} {
    error "nets are left unrouted"
}

connect_supplies

# Write the database before extraction, which drops the router's patches (Min_Area fills):
# written after it, route-4's database read about 27,000 router markers at sign-off where the router had left none
write_db $out/eco.odb
puts "eco written"

# Report on the new wires
extract_and_read $out/eco.spef
report_slack eco "repaired"
report_design_area
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco_hold.txt
