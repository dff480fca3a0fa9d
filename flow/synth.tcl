# Illimani-DPD synthesis

yosys -import
source flow/settings.tcl
set out $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)
file mkdir $out/reports

# Synthesis settings
set abc_target_ps 904
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# Read kit cells and the macro as black boxes
set libs [concat [corner_libs SS] [list $macro_lib]]
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
read_slang -D SYNTHESIS --top $design --compat=vcs --ignore-assertions --keep-hierarchy {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Map register arrays to flip-flops before synth can merge their ports.
# Its memory pass would pack the entries of an array such as u_lane.info into wider words,
# whose bits then carry the names of other entries and defeat the comparison with the RTL.
memory_collect
memory_map
opt_clean

# Keep the update's per-unit step copies apart.
# They share one input, so opt_merge would fold them back into a single register that fans out to every shifter.
setattr -set keep 1 w:*step_unit* %ci1 t:\$dff %i

# Keep the select copies apart for the same reason: the write select of each bank, the operand select of each
# update unit and the band select of each part of the lane's tap sum
setattr -set keep 1 w:*bank_write_init* %ci1 t:\$*dff %i
setattr -set keep 1 w:*select_unit* %ci1 t:\$*dff %i
setattr -set keep 1 w:*band_part* %ci1 t:\$*dff %i

# Keep each bank a module of its own through logic mapping.
# In the flat design ABC maps the bank's 33-bit one-cycle add as a carry chain of MAJ cells (740 ps);
# mapped on its own, the bank keeps the prefix form (614 ps at synthesis, runs/route-1.rst).
setattr -mod -set keep_hierarchy 1 dpd_bank*
select -assert-mod-count 4 A:keep_hierarchy

# Elaborate flat, with Booth multipliers and a Kogge-Stone carry chain
set fast_arith [list -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $design -noabc {*}$fast_arith
chformal -remove
delete t:\$print

# Name every flip-flop after its output bit
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flip-flops to DFFHQN, which has a scan twin
set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Map logic against the clock period at the slow corner, each bank on its own.
# The platform's speed script maps with &nf, which takes no delay target and built the lane's four-operand
# first difference and the bank add as carry chains (762 and 614 ps unplaced). The script named for area maps
# with 'map' against -D, which gave 507 and 319 ps for 15% more cells and 7% more logic area.
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib [corner_libs SS] {
    lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use -constr $constraints -D $abc_target_ps

# Flatten the banks into the top, so that every later stage and sign-off read one flat netlist
setattr -mod -unset keep_hierarchy
flatten
select -assert-none t:dpd_*

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# Check and report
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
check -assert -mapped
select -assert-count 30 */*step_unit* t:DFFHQN* %i
tee -o $out/reports/synth_write_select.txt select -list */*bank_write_init* t:DFFHQN* %i
tee -a $out/reports/synth_write_select.txt select -count */*bank_write_init* t:DFFHQN* %i
select -assert-count 4 */*bank_write_init* t:DFFHQN* %i
select -assert-count 12 */*select_unit* t:DFFHQN* %i
select -assert-count 2 */*band_part* t:DFFHQN* %i
write_verilog -noexpr -nohex -nodec $out/synth.v
