# Route correlation

.PHONY: route-correlation

# Setup slack at SS of every endpoint near the worst, at global route and on the routed database before repair.
# The routed session runs first, because it picks the reference pins that the global-route session must use.
GR_DATABASE ?= $(FLOW)/global_route.odb
ROUTED_DATABASE ?= $(FLOW)/detail_route.odb
ROUTED_SPEF ?= $(wildcard $(FLOW)/detail_route.spef)
CORRELATION := $(LOGS)/route_correlation
route-correlation:
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(CORRELATION)_routed.* $(CORRELATION)_global_route.* $(REPORTS)/route_correlation.txt
	@echo "route-correlation: routed session on $(ROUTED_DATABASE), log in $(CORRELATION)_routed.log"
	@STAGE=routed DATABASE=$(ROUTED_DATABASE) SPEF=$(ROUTED_SPEF) TABLE=$(CORRELATION)_routed.tsv \
		$(OPENROAD_RUN) scripts/route_correlation.tcl > $(CORRELATION)_routed.log 2>&1 \
		|| { grep '^FAIL' $(CORRELATION)_routed.log || { tail -n 5 $(CORRELATION)_routed.log; \
			echo "FAIL route correlation: the routed session stopped, see $(CORRELATION)_routed.log"; }; exit 1; }
	@grep '^route correlation:' $(CORRELATION)_routed.log
	@echo "route-correlation: global-route session on $(GR_DATABASE), log in $(CORRELATION)_global_route.log"
	@STAGE=global_route DATABASE=$(GR_DATABASE) REFERENCES=$(CORRELATION)_routed.tsv TABLE=$(CORRELATION)_global_route.tsv \
		$(OPENROAD_RUN) scripts/route_correlation.tcl > $(CORRELATION)_global_route.log 2>&1 \
		|| { grep '^FAIL' $(CORRELATION)_global_route.log || { tail -n 5 $(CORRELATION)_global_route.log; \
			echo "FAIL route correlation: the global-route session stopped, see $(CORRELATION)_global_route.log"; }; exit 1; }
	@grep '^route correlation:' $(CORRELATION)_global_route.log
	@python3 scripts/route_correlation.py $(CORRELATION)_global_route.tsv $(CORRELATION)_routed.tsv \
		$(REPORTS)/route_correlation.txt
	@sed -n '/^Endpoints within/,/^Largest gain/p' $(REPORTS)/route_correlation.txt

# Wire resistance and capacitance by layer, fitted to the routed database's extraction
.PHONY: layer-rc
LAYER_DATABASE ?= $(FLOW)/detail_route.odb
LAYER_SPEF ?= $(FLOW)/detail_route.spef
layer-rc:
	@mkdir -p $(LOGS) $(REPORTS)
	@DATABASE=$(LAYER_DATABASE) TABLE=$(LOGS)/layer_rc.tsv $(OPENROAD_RUN) scripts/layer_rc.tcl > $(LOGS)/layer_rc.log 2>&1 \
		|| { grep '^FAIL' $(LOGS)/layer_rc.log || tail -n 5 $(LOGS)/layer_rc.log; exit 1; }
	@python3 scripts/layer_rc.py $(LOGS)/layer_rc.tsv $(LAYER_SPEF) --report $(REPORTS)/layer_rc.txt > /dev/null
	@sed -n '/^layer /,/^$$/p' $(REPORTS)/layer_rc.txt
