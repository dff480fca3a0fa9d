# Vt recovery

.PHONY: vt vt-shares signoff-vt

# The touch-up stage writes the parasitics beside its database
$(FLOW)/touchup.spef: $(FLOW)/touchup.odb

vt_inputs := $(FLOW)/final.odb $(FLOW)/touchup.spef flow/vt.tcl flow/scenes.tcl flow/wire_rc.tcl $(SETTINGS) constraints/func.sdc
NOTE_LINES := $(NOTE_LINES)|^vt:

vt: $(FLOW)/vt.gds

$(FLOW)/vt.odb: $(FLOW)/vt.stamp
	$(call run_stage,vt,$(OPENROAD_RUN) flow/vt.tcl)

$(FLOW)/vt.def $(FLOW)/vt.v: $(FLOW)/vt.odb

# Stream the swapped layout as the final GDS is streamed, then check it against its DEF
$(FLOW)/vt.gds: $(FLOW)/vt.odb $(FLOW)/klayout.lyt flow/check_gds.py
	$(call run_stage,vt_stream,GDS_ALLOW_EMPTY=fakeram_256x128 $(KLAYOUT) -zz -rd design_name=illimani_dpd \
		-rd in_def=$(FLOW)/vt.def -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(FLOW)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)
	$(PYTHON_EXE) flow/check_gds.py $@ $(FLOW)/vt.def illimani_dpd fakeram_256x128 | tee $(REPORTS)/vt_check_gds.txt

# Vt shares of a netlist against the specification's mix
VT_NETLIST ?= $(FLOW)/vt.v
vt-shares: $(VT_NETLIST)
	@mkdir -p $(REPORTS)
	@tclsh scripts/vt_shares.tcl $(VT_NETLIST) 2>&1 | tee $(REPORTS)/vt_shares.txt

# Sign-off of the recovered block, then its Vt shares
SIGNOFF_VT_OUT := build/signoff/illimani_dpd_vt
signoff-vt: $(FLOW)/vt.gds
	@status=0; \
	echo "signoff-vt: running, log in $(LOGS)/signoff_vt.log"; \
	$(SIGNOFF) run signoff/illimani_dpd_vt.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_VT_OUT) > $(LOGS)/signoff_vt.log 2>&1 || status=1; \
	tail -n 1 $(LOGS)/signoff_vt.log; \
	$(MAKE) --no-print-directory vt-shares || status=1; \
	exit $$status
