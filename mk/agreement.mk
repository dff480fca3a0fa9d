# Flow timing against sign-off

.PHONY: timing-agreement timing-agreement-vt

# Time a routed database as the repair stages do and compare it with a sign-off run of the same layout.
# The log must end in PASS, so that a crash of the session fails the target too.
AGREEMENT ?= timing_agreement
timing-agreement: DATABASE ?= $(FLOW)/touchup.odb
timing-agreement: SPEF ?= $(FLOW)/touchup.spef
timing-agreement:
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "timing-agreement: running on $(DATABASE) against $(SIGNOFF_OUT), log in $(LOGS)/$(AGREEMENT).log"
	@DATABASE=$(DATABASE) SPEF=$(SPEF) SIGNOFF_OUT=$(SIGNOFF_OUT) $(OPENROAD_RUN) scripts/timing_agreement.tcl \
		> $(LOGS)/$(AGREEMENT).log 2>&1; \
	grep -E '^(timing agreement|check |setup |hold |PASS|FAIL)' $(LOGS)/$(AGREEMENT).log | tee $(REPORTS)/$(AGREEMENT).txt; \
	grep -q '^PASS timing agreement' $(LOGS)/$(AGREEMENT).log || { echo "FAIL timing agreement: see $(LOGS)/$(AGREEMENT).log"; exit 1; }

# The same for the Vt recovery, which keeps the touch-up stage's wires
timing-agreement-vt:
	@$(MAKE) --no-print-directory timing-agreement DATABASE=$(FLOW)/vt.odb SPEF=$(FLOW)/touchup.spef \
		SIGNOFF_OUT=build/signoff/illimani_dpd_vt AGREEMENT=timing_agreement_vt
