# Clock tree measurements

.PHONY: clock-tree hold-pairs tree-picture clock-power

# Insertion delay, levels, branches and latency breakdown at each corner, on the routed database with its extraction.
# Give DATABASE and SPEF together; an empty SPEF times the database with the placement estimate.
clock-tree: DATABASE ?= $(FLOW)/touchup.odb
clock-tree: SPEF ?= $(FLOW)/touchup.spef
clock-tree:
	@mkdir -p $(REPORTS) $(LOGS)
	@for corner in SS TT FF; do \
		echo "clock-tree: $$corner on $(DATABASE), log in $(LOGS)/clock_tree_$$corner.log" >&2; \
		CORNER=$$corner DATABASE=$(DATABASE) SPEF=$(SPEF) $(OPENROAD_RUN) scripts/clock_tree.tcl \
			> $(LOGS)/clock_tree_$$corner.log 2>&1 || { tail -n 5 $(LOGS)/clock_tree_$$corner.log; exit 1; }; \
		sed -n '/^Clock tree at/,$$p' $(LOGS)/clock_tree_$$corner.log; \
	done | tee $(REPORTS)/clock_tree.txt

# Worst hold paths at FF and SS on the tree before hold repair, with the clock path that each pair shares
HOLD_PAIRS ?= 100
hold-pairs: DATABASE ?= $(FLOW)/cts_tree.odb
hold-pairs:
	@mkdir -p $(REPORTS) $(LOGS)
	@for corner in FF SS; do \
		echo "hold-pairs: $$corner on $(DATABASE), log in $(LOGS)/hold_pairs_$$corner.log" >&2; \
		CORNER=$$corner DATABASE=$(DATABASE) SPEF= HOLD_PAIRS=$(HOLD_PAIRS) $(OPENROAD_RUN) scripts/clock_tree.tcl \
			> $(LOGS)/hold_pairs_$$corner.log 2>&1 || { tail -n 5 $(LOGS)/hold_pairs_$$corner.log; exit 1; }; \
		sed -n '/^Worst [0-9]* hold paths/,$$p' $(LOGS)/hold_pairs_$$corner.log; \
	done | tee $(REPORTS)/hold_pairs.txt

# Picture of the tree over the floorplan
tree-picture: DATABASE ?= $(FLOW)/touchup.odb
tree-picture: IMAGE ?= $(REPORTS)/clock_tree.png
tree-picture:
	@mkdir -p $(REPORTS)
	DATABASE=$(DATABASE) IMAGE=$(IMAGE) $(OPENROAD) -python -no_init -exit scripts/tree_picture.py

# Clock power by part of the tree, from the last sign-off run's power by instance
clock-power:
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "clock-power: on $(SIGNOFF_OUT), log in $(LOGS)/clock_power.log" >&2
	@SIGNOFF_DIR=$(SIGNOFF_OUT) $(OPENROAD_RUN) scripts/clock_power.tcl > $(LOGS)/clock_power.log 2>&1 \
		|| { tail -n 5 $(LOGS)/clock_power.log; exit 1; }
	@grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(LOGS)/clock_power.log | tee $(REPORTS)/clock_power.txt
