# Metal ECO sources

.PHONY: eco-source eco-synth

ECO := build/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := design.json $(sort $(shell find rtl tb -type f))

eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO)/synth.v

# Stamp the content of the base files and the patches
$(ECO)/src.stamp: $(ECO_BASE) $(ECO_PATCHES) FORCE
	@mkdir -p $(ECO)
	@md5sum $(ECO_BASE) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy's design.json names its own RTL and bench, and keeps every other path in the checkout,
# because the bench opens tests/cases by that path from the project root.
define ECO_DESIGN
import json, sys
folder = sys.argv[1]
path = folder + "/design.json"
design = json.load(open(path))
def moved(names):
    return [folder + "/" + name if name.split("/")[0] in ("rtl", "tb") else name for name in names]
for table in (design, design["bench"]):
    table["files"] = moved(table["files"])
    table["inc"] = moved(table["inc"])
json.dump(design, open(path + ".new", "w"), indent=2)
endef
export ECO_DESIGN

# Copy the RTL, bench and design.json, then apply every patch in eco/.
# A patch must apply exactly, so it is applied with no fuzz and never reversed.
$(ECO_SOURCE)/design.json: $(ECO)/src.stamp
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: FAILED, eco/ holds no patch"; exit 1; }
	@echo "eco-source: copying rtl/, tb/ and design.json into $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb design.json $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco-source: applying $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch \
			|| { echo "eco-source: FAILED, $$patch does not apply"; rm -f $@; exit 1; }; \
	done
	@python3 -c "$$ECO_DESIGN" $(ECO_SOURCE)
	@mv $@.new $@
	@echo "eco-source: done, $(ECO_SOURCE)/design.json written"

# Synthesize the copy's RTL as the base is synthesized, into build/eco
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')

$(ECO)/synth.stamp: $(ECO_SOURCE)/design.json flow/synth.tcl $(SETTINGS) FORCE
	@md5sum $(ECO_RTL_FILES) flow/synth.tcl $(SETTINGS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/synth.v: LOGS := $(ECO)/logs
$(ECO)/synth.v: REPORTS := $(ECO)/reports
$(ECO)/synth.v: $(ECO)/synth.stamp
	$(call run_stage,eco_synth,BUILD_DIR=$(ECO) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

# Sign-off of the metal ECO on the patched copy
.PHONY: signoff-eco
SIGNOFF_ECO_OUT := build/signoff/illimani_dpd_eco
signoff-eco: $(FLOW)/metal_eco.gds $(ECO_SOURCE)/design.json $(ECO)/synth.v
	@status=0; \
	echo "signoff-eco: running, log in $(LOGS)/signoff_eco.log"; \
	$(SIGNOFF) run eco/illimani_dpd_eco.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_ECO_OUT) > $(LOGS)/signoff_eco.log 2>&1 || status=1; \
	tail -n 1 $(LOGS)/signoff_eco.log; \
	exit $$status
