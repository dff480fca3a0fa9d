# Test targets

.PHONY: ci test-model

# The README's test command
ci:
	@bash scripts/run_ci.sh

test-model:
	@python3 model/test_model.py

.PHONY: scan-shift scan-shift-vt reset-xcheck own-checks

# Scan shift through every chain of the routed netlist, closed and after the Vt recovery
SCAN_DATABASE ?= $(FLOW)/final.odb
scan-shift:
	@mkdir -p build/checks
	tclsh scripts/scan_shift/run.tcl $(SCAN_DATABASE) $(REPORTS)/scan_chains.txt 2>&1 | tee build/checks/scan_shift.log

scan-shift-vt:
	@mkdir -p build/checks
	tclsh scripts/scan_shift/run.tcl $(FLOW)/vt.odb $(REPORTS)/scan_chains.txt 2>&1 | tee build/checks/scan_shift_vt.log

# Four-state reset simulation of the synthesized netlist
reset-xcheck: $(FLOW)/synth.v
	@mkdir -p build/checks
	tclsh scripts/reset_xcheck/run.tcl $(FLOW)/synth.v 2>&1 | tee build/checks/reset_xcheck.log

# The project's own checks beside sign-off
own-checks: scan-shift reset-xcheck check-floorplan

.PHONY: port-skew hold-buffers

# Port register spread at each corner, after the tree (placement estimate) and after routing (extracted)
port-skew: $(FLOW)/cts.odb $(FLOW)/touchup.odb
	@mkdir -p $(REPORTS)
	@for corner in SS TT FF; do \
		for stage in cts touchup; do \
			spef=$$( [ $$stage = touchup ] && echo $(FLOW)/touchup.spef ); \
			CORNER=$$corner DATABASE=$(FLOW)/$$stage.odb SPEF=$$spef $(OPENROAD_RUN) scripts/port_skew.tcl \
				> $(LOGS)/port_skew_$${stage}_$$corner.log 2>&1 || { tail -n 5 $(LOGS)/port_skew_$${stage}_$$corner.log; exit 1; }; \
			sed -n '/^port skew at/,$$p' $(LOGS)/port_skew_$${stage}_$$corner.log; \
		done; \
	done | tee $(REPORTS)/port_skew.txt

# Hold buffers by kind, after the tree unless DATABASE names another
hold-buffers: DATABASE ?= $(FLOW)/cts.odb
hold-buffers:
	@mkdir -p $(REPORTS)
	@DATABASE=$(DATABASE) $(OPENROAD_RUN) scripts/hold_buffers.tcl 2>&1 | tee $(REPORTS)/hold_buffers.txt \
		| grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components'
