# Hand-off views

.PHONY: views save-views picture

# Build every view from the Vt-recovered database, each timing model in a session of its own
VIEWS := $(FLOW)/views
VIEW_MODELS := $(VIEWS)/illimani_dpd.lef $(VIEWS)/illimani_dpd_ss.lib $(VIEWS)/illimani_dpd_ff.lib
views: $(VIEW_MODELS) $(VIEWS)/illimani_dpd.spef $(VIEWS)/illimani_dpd.v $(VIEWS)/illimani_dpd.gds \
	$(VIEWS)/func.sdc $(VIEWS)/shift.sdc

$(VIEWS)/illimani_dpd.spef: $(FLOW)/vt.odb flow/views.tcl $(SETTINGS)
	$(call run_stage,views_spef,VIEW=spef $(OPENROAD_RUN) flow/views.tcl)

$(VIEWS)/illimani_dpd.lef: $(FLOW)/vt.odb flow/views.tcl $(SETTINGS)
	$(call run_stage,views_lef,VIEW=lef $(OPENROAD_RUN) flow/views.tcl)

$(VIEWS)/illimani_dpd_%.lib: $(VIEWS)/illimani_dpd.spef $(FLOW)/vt.odb flow/views.tcl $(SETTINGS) constraints/func.sdc
	$(call run_stage,views_$*,VIEW=$* $(OPENROAD_RUN) flow/views.tcl)

$(VIEWS)/illimani_dpd.v: $(FLOW)/vt.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/illimani_dpd.gds: $(FLOW)/vt.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

# Copy the abstract and timing models into views/ for committing
save-views: $(VIEW_MODELS)
	@mkdir -p views
	cp $^ views/

# Layout picture of the Vt-recovered placement
picture: doc/images/layout.png

doc/images/layout.png: $(FLOW)/vt.def scripts/layout_picture.py
	DEF=$(FLOW)/vt.def LEFS="$(STREAM_LEFS)" IMAGE=$@ $(PYTHON_EXE) scripts/layout_picture.py
