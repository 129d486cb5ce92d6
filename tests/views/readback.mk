# The hand-off views read back as the top level reads them, in fresh sessions with the kit's files
# only. Nothing is built here, so a missing view fails its part.
READBACK = $(VIEWS)/readback

readback_tech_lef = $(views_kit)/lef/asap7_tech_1x_201209.lef
readback_outline  = $(shell sed -n 's/^FRS_DIE_WIDTH *?= *//p; s/^FRS_DIE_HEIGHT *?= *//p' flow/config.mk)
readback_liberty  = $(strip $(call views_cells,$(1)) $(SRAM_LIBS))
readback_sdc      = constraints/handoff.sdc
readback_lower    = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# abstract, pin order, netlist and outline
readback_lef = env READ_TECH_LEF=$(readback_tech_lef) READ_LEF=$(1) READ_PINS=$(2) READ_NETLIST=$(3) \
	READ_OUTLINE='$(4)' READ_DESIGN=$(DESIGN) openroad -no_init -exit tests/views/lef.tcl

# layout and abstract, as KLayout reads the layout with the kit's layer map
readback_lyt = $(views_kit)/KLayout/asap7.lyt
readback_gds = $(PYTHON_EXE) tests/views/gds.py $(1) $(2) $(readback_lyt) $(DESIGN)

# corner, netlist, SPEF and SDC
readback_flat = env READ_CORNER=$(1) READ_LIBERTY='$(call readback_liberty,$(1))' READ_NETLIST=$(2) \
	READ_SPEF=$(3) READ_SDC=$(4) READ_DESIGN=$(DESIGN) sta -no_init -no_splash -exit tests/views/flat.tcl

# model against block at one corner, with netlist, SPEF, model, early model, SDC, a folder for
# figures and tables, and the corner (SS when left out)
readback_block = env READ_SIDE=block READ_LIBERTY='$(call readback_liberty,$(or $(7),SS))' READ_NETLIST=$(1) \
	READ_SPEF=$(2) READ_SDC=$(5) READ_DESIGN=$(DESIGN) \
	READ_FIGURES=$(6)/ports_block_$(call readback_lower,$(or $(7),SS)).csv \
	sta -no_init -no_splash -exit tests/views/ports.tcl
readback_model = env READ_SIDE=model READ_LIBERTY='$(call readback_liberty,$(or $(7),SS))' READ_NETLIST=$(1) \
	READ_MODEL=$(3) READ_EARLY_MODEL=$(4) READ_SDC=$(5) READ_DESIGN=$(DESIGN) \
	READ_FIGURES=$(6)/ports_model_$(call readback_lower,$(or $(7),SS)).csv \
	READ_WRAPPER=$(6)/$(DESIGN)_top.v READ_BLOCK_FIGURES=$(6)/ports_block_$(call readback_lower,$(or $(7),SS)).csv \
	READ_TABLE=$(6)/ports_$(call readback_lower,$(or $(7),SS)).csv \
	sta -no_init -no_splash -exit tests/views/ports.tcl
readback_ports = { $(call readback_step,ports block,$(call readback_block,$(1),$(2),$(3),$(4),$(5),$(6),$(7)),$(6)/ports_block_$(call readback_lower,$(or $(7),SS)).log) \
	&& $(call readback_step,ports model,$(call readback_model,$(1),$(2),$(3),$(4),$(5),$(6),$(7)),$(6)/ports_model_$(call readback_lower,$(or $(7),SS)).log); }

# A part passes only when its tool exits cleanly, prints its own PASS line and no FAIL line.
readback_step = { $(2) > $(3) 2>&1; code=$$?; grep -E '^(PASS|FAIL|      |$(1) (PASS|FAIL)$$$$)' $(3); \
	if [ $$code -eq 0 ] && grep -qx '$(1) PASS' $(3) && ! grep -q '^FAIL' $(3); then true; \
	else grep -qx '$(1) FAIL' $(3) || { echo "FAIL  $(1) stopped without a verdict (exit $$code), see $(3)"; tail -n 5 $(3); }; false; fi; }

.PHONY: views-read views-lef-rejects views-gds-rejects views-flat-rejects views-model-rejects views-early-rejects

views-read:
	@mkdir -p $(READBACK); status=0; \
	echo "== abstract"; \
	$(call readback_step,lef,$(call readback_lef,$(VIEWS)/$(DESIGN).lef,$(VIEWS)/$(DESIGN)_pins.csv,$(VIEWS)/$(DESIGN).v,$(readback_outline)),$(READBACK)/lef.log) || status=1; \
	echo "== layout against the abstract"; \
	$(call readback_step,gds,$(call readback_gds,$(VIEWS)/$(DESIGN).gds,$(VIEWS)/$(DESIGN).lef),$(READBACK)/gds.log) || status=1; \
	$(foreach corner,SS TT FF, \
	echo "== flat netlist at $(corner)"; \
	$(call readback_step,flat $(corner),$(call readback_flat,$(corner),$(VIEWS)/$(DESIGN).v,$(VIEWS)/$(DESIGN)_$(call readback_lower,$(corner)).spef,$(VIEWS)/$(DESIGN).sdc),$(READBACK)/flat_$(call readback_lower,$(corner)).log) || status=1;) \
	$(foreach corner,SS TT FF, \
	echo "== model against block at $(corner)"; \
	$(call readback_ports,$(VIEWS)/$(DESIGN).v,$(VIEWS)/$(DESIGN)_$(call readback_lower,$(corner)).spef,$(VIEWS)/$(DESIGN)_$(call readback_lower,$(corner)).lib,$(VIEWS)/$(DESIGN)_$(call readback_lower,$(corner))_early.lib,$(readback_sdc),$(READBACK),$(corner)) || status=1;) \
	if [ $$status -eq 0 ]; then echo "views-read PASS"; else echo "views-read FAIL"; exit 1; fi

# bad cases: a pin off its edge, a pin moved in the abstract against the layout, outputs without
# a budget, a model with a doctored setup arc and an early model with a doctored clock-to-output arc
views-lef-rejects:
	$(call rejects,views-lef,desc_ready at .* does not touch the north edge,$(call readback_step,lef,$(call readback_lef,tests/cases/readback_off_edge.lef,tests/cases/readback_pins.csv,tests/cases/readback_block.v,30 20),$(CHECKS_BUILD)/cases/readback_lef.log))

views-gds-rejects:
	@mkdir -p $(CHECKS_BUILD)/cases
	@$(PYTHON_EXE) tests/views/def_to_gds.py $(readback_lyt) $(readback_tech_lef) tests/cases/readback_gds.def \
	  $(CHECKS_BUILD)/cases/readback_gds.gds > $(CHECKS_BUILD)/cases/readback_gds_case.log 2>&1 \
	  || { cat $(CHECKS_BUILD)/cases/readback_gds_case.log; exit 1; }
	$(call rejects,views-gds,^FAIL  1 of 4 abstract pins without a label on their shapes: desc_ready,$(call readback_step,gds,$(call readback_gds,$(CHECKS_BUILD)/cases/readback_gds.gds,tests/cases/readback_gds_moved.lef),$(CHECKS_BUILD)/cases/readback_gds.log))

views-flat-rejects:
	$(call rejects,views-flat,^FAIL  SS unconstrained endpoints: 3,$(call readback_step,flat SS,$(call readback_flat,SS,tests/cases/readback_block.v,tests/cases/readback_block.spef,tests/cases/readback_unconstrained.sdc),$(CHECKS_BUILD)/cases/readback_flat.log))

views-model-rejects:
	@mkdir -p $(CHECKS_BUILD)/cases/readback
	$(call rejects,views-model,^FAIL  pt_in setup slack differs by -40.00,$(call readback_ports,tests/cases/readback_block.v,tests/cases/readback_block.spef,tests/cases/readback_block_ss.lib,tests/cases/readback_block_ss_early.lib,tests/cases/readback_block.sdc,$(CHECKS_BUILD)/cases/readback))

views-early-rejects:
	@mkdir -p $(CHECKS_BUILD)/cases/readback_early
	$(call rejects,views-early,^FAIL  desc_ready hold slack differs by +28.50,$(call readback_ports,tests/cases/readback_block.v,tests/cases/readback_block.spef,tests/cases/readback_block_ss_clean.lib,tests/cases/readback_optimistic_hold_ss_early.lib,tests/cases/readback_block.sdc,$(CHECKS_BUILD)/cases/readback_early))
