# Illimani-DPD final database

source flow/settings.tcl
set out $::env(BUILD_DIR)
set_thread_count $threads
read_db $out/touchup.odb

# Connect every supply pin, fill and repair cells too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Write the database and its DEF for streaming
write_db $out/final.odb
write_def $out/final.def

# Write the netlist without taps, fill and decap
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/final.v

# Report
report_design_area
puts "final: [llength [[ord::get_db_block] getInsts]] instances written"
