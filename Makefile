# Illimani-DPD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.SECONDEXPANSION:

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 12
export BUILD_DIR ?= build/flow
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
OPENROAD_RUN = $(OPENROAD) -threads $(THREADS) -no_init -exit
FLOW := $(BUILD_DIR)
LOGS := $(FLOW)/logs
REPORTS := $(FLOW)/reports

# Flow stages and the files each one reads
STAGES := synth floorplan pdn scan global_place place cts global_route fill detail_route eco touchup final
SETTINGS := flow/settings.tcl
synth_inputs := $(RTL_FILES) flow/synth.tcl $(SETTINGS)
floorplan_inputs := $(FLOW)/synth.v flow/floorplan.tcl $(SETTINGS)
pdn_inputs := $(FLOW)/floorplan.odb flow/pdn.tcl $(SETTINGS)
scan_inputs := $(FLOW)/pdn.odb flow/scan.tcl $(SETTINGS)
global_place_inputs := $(FLOW)/scan.odb flow/global_place.tcl flow/timing.tcl flow/wire_rc.tcl $(SETTINGS) constraints/func.sdc
place_inputs := $(FLOW)/global_place.odb flow/place.tcl flow/spares.tcl flow/timing.tcl flow/wire_rc.tcl $(SETTINGS) constraints/func.sdc
cts_inputs := $(FLOW)/place.odb flow/cts.tcl flow/scan_order.tcl flow/port_registers.tcl flow/scenes.tcl flow/wire_rc.tcl $(SETTINGS) constraints/func.sdc
global_route_inputs := $(FLOW)/cts.odb flow/global_route.tcl flow/scenes.tcl flow/wire_rc.tcl $(SETTINGS) constraints/func.sdc
fill_inputs := $(FLOW)/global_route.odb flow/fill.tcl $(SETTINGS)
detail_route_inputs := $(FLOW)/fill.odb flow/detail_route.tcl $(SETTINGS)
eco_inputs := $(FLOW)/detail_route.odb flow/eco.tcl flow/scenes.tcl flow/wire_rc.tcl $(SETTINGS) constraints/func.sdc
touchup_inputs := $(FLOW)/eco.odb flow/touchup.tcl flow/scenes.tcl flow/wire_rc.tcl $(SETTINGS) constraints/func.sdc
final_inputs := $(FLOW)/touchup.odb flow/final.tcl $(SETTINGS)

.PHONY: $(STAGES) gds views signoff ci-place ci-checks check-floorplan congestion-map worst-paths report-units clean-flow FORCE

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
scan: $(FLOW)/scan.odb
global_place: $(FLOW)/global_place.odb
place: $(FLOW)/place.odb
cts: $(FLOW)/cts.odb
global_route: $(FLOW)/global_route.odb
fill: $(FLOW)/fill.odb
detail_route: $(FLOW)/detail_route.odb
eco: $(FLOW)/eco.odb
touchup: $(FLOW)/touchup.odb
final: $(FLOW)/final.gds
gds: $(FLOW)/final.gds

# Run one stage into its log, and report its time
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $@
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
		echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(REPORTS)/times.txt; \
	else \
		tail -n 20 $(LOGS)/$(1).log; \
		echo "$(1): FAILED, see $(LOGS)/$(1).log"; \
		exit 1; \
	fi
	@test -s $@ || { echo "$(1): wrote no $@"; exit 1; }
	@grep -E '$(NOTE_LINES)' $(LOGS)/$(1).log > $(REPORTS)/$(1).txt; tail -n 1 $(REPORTS)/times.txt >> $(REPORTS)/$(1).txt
endef

# Lines of each log kept in the stage's note under reports
NOTE_LINES := ^eco:|^touchup:|worst slack|^tns|Design area|WNS|[Oo]verflow|^Total |GRT-0018|Number of violations|violations left|outline:|fill:|check_gds:|RSZ-00(34|36|38|39|40|43|46|51|59|62|64)

# Content stamps change only when the content of a stage's inputs changes
$(FLOW)/%.stamp: $$($$*_inputs) FORCE
	@mkdir -p $(FLOW)
	@md5sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(FLOW)/%.stamp

$(FLOW)/synth.v: $(FLOW)/synth.stamp
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.stamp
	$(call run_stage,floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

$(FLOW)/pdn.odb: $(FLOW)/pdn.stamp
	$(call run_stage,pdn,$(OPENROAD_RUN) flow/pdn.tcl)

$(FLOW)/scan.odb: $(FLOW)/scan.stamp
	$(call run_stage,scan,$(OPENROAD_RUN) flow/scan.tcl)

$(FLOW)/global_place.odb: $(FLOW)/global_place.stamp
	$(call run_stage,global_place,$(OPENROAD_RUN) flow/global_place.tcl)

$(FLOW)/place.odb: $(FLOW)/place.stamp
	$(call run_stage,place,$(OPENROAD_RUN) flow/place.tcl)

$(FLOW)/cts.odb: $(FLOW)/cts.stamp
	$(call run_stage,cts,$(OPENROAD_RUN) flow/cts.tcl)

$(FLOW)/global_route.odb: $(FLOW)/global_route.stamp
	$(call run_stage,global_route,$(OPENROAD_RUN) flow/global_route.tcl)

$(FLOW)/fill.odb: $(FLOW)/fill.stamp
	$(call run_stage,fill,$(OPENROAD_RUN) flow/fill.tcl)

$(FLOW)/detail_route.odb: $(FLOW)/detail_route.stamp
	$(call run_stage,detail_route,$(OPENROAD_RUN) flow/detail_route.tcl)

$(FLOW)/eco.odb: $(FLOW)/eco.stamp
	$(call run_stage,eco,$(OPENROAD_RUN) flow/eco.tcl)

$(FLOW)/touchup.odb: $(FLOW)/touchup.stamp
	$(call run_stage,touchup,$(OPENROAD_RUN) flow/touchup.tcl)

$(FLOW)/final.odb: $(FLOW)/final.stamp
	$(call run_stage,final,$(OPENROAD_RUN) flow/final.tcl)

$(FLOW)/final.def $(FLOW)/final.v: $(FLOW)/final.odb

# KLayout finds the LEFs relative to the folder of the DEF, so the technology file is written beside it
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(STREAM_LEFS) --reference-dir $(FLOW)

# Stream the GDS with the SRAMs as black boxes, then check it against the DEF
$(FLOW)/final.gds: $(FLOW)/final.odb $(FLOW)/klayout.lyt flow/check_gds.py
	$(call run_stage,stream,GDS_ALLOW_EMPTY=fakeram_256x128 $(KLAYOUT) -zz -rd design_name=illimani_dpd \
		-rd in_def=$(FLOW)/final.def -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(FLOW)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)
	$(PYTHON_EXE) flow/check_gds.py $@ $(FLOW)/final.def illimani_dpd fakeram_256x128 | tee $(REPORTS)/check_gds.txt

# Sign-off: every stage from a clean build to GDS, the Vt recovery and the views, then the
# sign-off command on the closed block and on its Vt recovery, and the project's own checks.
# signoff exits 0 on OPEN, so open items do not stop the target, and a FAIL or ERROR does.
# Each run writes its figures to runs/signoff.csv, one after the other.
SIGNOFF_OUT := build/signoff/illimani_dpd
SIGNOFF_CHECKS ?= scan-shift scan-shift-vt reset-xcheck check-floorplan congestion-map worst-paths port-skew hold-buffers clock-tree hold-pairs tree-picture clock-power timing-agreement timing-agreement-vt route-correlation
SIGNOFF_JOBS ?= 14
signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory final vt views
	@status=0; \
	echo "signoff: running, log in $(FLOW)/logs/signoff.log"; \
	$(SIGNOFF) run signoff/illimani_dpd.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) > $(FLOW)/logs/signoff.log 2>&1 || status=1; \
	tail -n 1 $(FLOW)/logs/signoff.log; \
	$(MAKE) --no-print-directory signoff-vt || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# CI: the flow through global placement, then the checks on it in both modes
ci-place:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-checks; \
	status=$$?; \
	echo "ci-place: $$( [ $$status -eq 0 ] && echo passed || echo FAILED ) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

ci-checks: $(FLOW)/global_place.odb
	@for mode in func shift; do \
		echo "ci-check $$mode: running, log in $(LOGS)/ci_check_$$mode.log"; \
		MODE=$$mode $(OPENROAD_RUN) flow/ci_check.tcl > $(LOGS)/ci_check_$$mode.log 2>&1; \
		status=$$?; \
		grep -E '^(PASS|FAIL|CHECKS|  )' $(LOGS)/ci_check_$$mode.log; \
		[ $$status -eq 0 ] || { echo "ci-check $$mode: FAILED"; exit 1; }; \
	done

# Floorplan and scan targets on the placed database
check-floorplan: $(FLOW)/place.odb
	@DATABASE=$(FLOW)/place.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -E '^(PASS|FAIL|INFO|CHECKS)'

# Congestion picture and track usage by layer of the routed database
congestion-map: $(FLOW)/final.odb
	DATABASE=$(FLOW)/final.odb IMAGE=$(REPORTS)/congestion.png REPORT=$(REPORTS)/congestion.txt \
		$(OPENROAD) -python -no_init -exit scripts/congestion_map.py

# Worst setup and hold path of each func corner from the last sign-off run, with clocks expanded
WORST_PATHS ?= $(REPORTS)/worst_paths.txt
worst-paths:
	python3 scripts/timing_excerpts.py $(SIGNOFF_OUT) $(WORST_PATHS)

# Cells by unit and floorplan region on the placed database
report-units: $(FLOW)/place.odb
	@DATABASE=$(FLOW)/place.odb $(OPENROAD_RUN) flow/report_units.tcl 2>&1 | tee $(REPORTS)/units.txt | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components'

clean-flow:
	rm -f $(foreach stage,$(STAGES),$(FLOW)/$(stage).stamp) $(FLOW)/*.odb $(FLOW)/synth.v $(FLOW)/abc.constr
	rm -f $(FLOW)/vt.stamp $(FLOW)/vt.def $(FLOW)/vt.v $(FLOW)/vt.gds
	rm -f $(FLOW)/final.def $(FLOW)/final.v $(FLOW)/final.gds $(FLOW)/klayout.lyt $(FLOW)/route.guide
	rm -rf $(LOGS) $(REPORTS) $(VIEWS)
include mk/checks.mk
include mk/tree.mk
include mk/agreement.mk
include mk/views.mk
include mk/vt.mk
include mk/correlation.mk
include mk/spares.mk
