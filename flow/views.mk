# Hand-off views of the final database. The final stage is named by its absolute path, which
# no rule builds, so a missing database fails here instead of starting the flow.
VIEWS      = $(BUILD)/views
VIEWS_FROM = $(BUILD_DIR)/final
VIEWS_LOGS = $(VIEWS)/logs

views_kit  = $(FLOW_HOME)/platforms/asap7
views_nldm = $(views_kit)/lib/NLDM
views_vt   = LVT RVT SLVT

# standard cell Liberty of one corner (SS, TT or FF) in the flavours used
views_cells = $(foreach vt,$(views_vt), \
	$(views_nldm)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(views_nldm)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(views_nldm)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(views_nldm)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(views_nldm)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN),.gds .v .lef .sdc _shift.sdc _pins.csv \
	_ss.spef _tt.spef _ff.spef _ss.lib _tt.lib _ff.lib _ss_early.lib _tt_early.lib _ff_early.lib \
	_clocks_ss.csv _clocks_tt.csv _clocks_ff.csv _scan_enable_ss.csv _scan_enable_tt.csv _scan_enable_ff.csv)

.PHONY: views
views: $(VIEW_FILES)

# one openroad session: script, variables and options; a failed step leaves no output
views_openroad = mkdir -p $(VIEWS_LOGS) && \
	env FRS_FLOW=$(ROOT)/flow $(2) openroad -no_init -exit -threads $(THREADS) $(3) flow/views/$(1).tcl \
	  > $(VIEWS_LOGS)/$(notdir $@).log 2>&1 \
	  || { rm -f $(or $(4),$@); tail -n 20 $(VIEWS_LOGS)/$(notdir $@).log; exit 1; }

$(VIEWS)/$(DESIGN).gds: $(VIEWS_FROM)/$(DESIGN).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(VIEWS_FROM)/$(DESIGN).odb flow/views/verilog.tcl
	$(call views_openroad,verilog,OUTPUT=$@,-db $<)

$(VIEWS)/$(DESIGN).lef: $(VIEWS_FROM)/$(DESIGN).odb flow/views/lef.tcl
	$(call views_openroad,lef,OUTPUT=$@,-db $<)

$(VIEWS)/$(DESIGN)_pins.csv: $(VIEWS_FROM)/$(DESIGN).odb flow/views/pins.tcl
	$(call views_openroad,pins,OUTPUT=$@,-db $<)

# The kit has one set of extraction rules, so the three corners share one extraction.
views_spef = $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_tt.spef $(VIEWS)/$(DESIGN)_ff.spef

$(views_spef) &: $(VIEWS_FROM)/$(DESIGN).odb flow/views/spef.tcl $(views_kit)/rcx_patterns.rules
	$(call views_openroad,spef,OUTPUTS='$(views_spef)' RCX_RULES=$(views_kit)/rcx_patterns.rules,-db $<,$(views_spef))

# Each corner's timing is read in a session of its own. With several corners loaded, the fast
# model gets the slow clock-to-output, which hides hold misses at the top. An early library
# (fifth argument) is written in a session of its own too.
views_timing_inputs = $(VIEWS_FROM)/$(DESIGN).odb flow/views/load.tcl constraints/handoff.sdc $(SDC_FILES)
views_timing = $(call views_openroad,$(1), \
	DATABASE=$(VIEWS_FROM)/$(DESIGN).odb LIBERTY='$(strip $(call views_cells,$(2)))' \
	MACRO_LIBERTY_DIR=$(views_nldm) SPEF=$(VIEWS)/$(DESIGN)_$(3).spef SDC=$(4) \
	LIBRARY=$(DESIGN)_$(3)$(if $(5),_$(5) ANALYSIS=$(5)) OUTPUT=$@)

$(VIEWS)/$(DESIGN)_ss.lib: $(VIEWS)/$(DESIGN)_ss.spef flow/views/liberty.tcl $(views_timing_inputs) $(call views_cells,SS)
	$(call views_timing,liberty,SS,ss,constraints/handoff.sdc)

$(VIEWS)/$(DESIGN)_tt.lib: $(VIEWS)/$(DESIGN)_tt.spef flow/views/liberty.tcl $(views_timing_inputs) $(call views_cells,TT)
	$(call views_timing,liberty,TT,tt,constraints/handoff.sdc)

$(VIEWS)/$(DESIGN)_ff.lib: $(VIEWS)/$(DESIGN)_ff.spef flow/views/liberty.tcl $(views_timing_inputs) $(call views_cells,FF)
	$(call views_timing,liberty,FF,ff,constraints/handoff.sdc)

# early libraries, for the top's hold analysis (read_liberty -min beside the late one)
$(VIEWS)/$(DESIGN)_ss_early.lib: $(VIEWS)/$(DESIGN)_ss.spef flow/views/liberty.tcl $(views_timing_inputs) $(call views_cells,SS)
	$(call views_timing,liberty,SS,ss,constraints/handoff.sdc,early)

$(VIEWS)/$(DESIGN)_tt_early.lib: $(VIEWS)/$(DESIGN)_tt.spef flow/views/liberty.tcl $(views_timing_inputs) $(call views_cells,TT)
	$(call views_timing,liberty,TT,tt,constraints/handoff.sdc,early)

$(VIEWS)/$(DESIGN)_ff_early.lib: $(VIEWS)/$(DESIGN)_ff.spef flow/views/liberty.tcl $(views_timing_inputs) $(call views_cells,FF)
	$(call views_timing,liberty,FF,ff,constraints/handoff.sdc,early)

# the functional SDC with its driving cells, at the slow corner
$(VIEWS)/$(DESIGN).sdc: $(VIEWS)/$(DESIGN)_ss.spef flow/views/sdc.tcl $(views_timing_inputs) $(call views_cells,SS)
	$(call views_timing,sdc,SS,ss,$(FRS_SDC))

# the shift mode's SDC, with scan_en held high
$(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_ss.spef flow/views/sdc.tcl $(views_timing_inputs) $(call views_cells,SS)
	$(call views_timing,sdc,SS,ss,constraints/shift.sdc)

# clock insertion at the registers, the SRAMs and the port registers, one corner a session
$(VIEWS)/$(DESIGN)_clocks_ss.csv: $(VIEWS)/$(DESIGN)_ss.spef flow/views/clocks.tcl $(views_timing_inputs) $(call views_cells,SS)
	$(call views_timing,clocks,SS,ss,constraints/handoff.sdc)

$(VIEWS)/$(DESIGN)_clocks_tt.csv: $(VIEWS)/$(DESIGN)_tt.spef flow/views/clocks.tcl $(views_timing_inputs) $(call views_cells,TT)
	$(call views_timing,clocks,TT,tt,constraints/handoff.sdc)

$(VIEWS)/$(DESIGN)_clocks_ff.csv: $(VIEWS)/$(DESIGN)_ff.spef flow/views/clocks.tcl $(views_timing_inputs) $(call views_cells,FF)
	$(call views_timing,clocks,FF,ff,constraints/handoff.sdc)

# scan_en's window at the pin in the shift mode, from its ideal edge, one corner a session
$(VIEWS)/$(DESIGN)_scan_enable_ss.csv: $(VIEWS)/$(DESIGN)_ss.spef flow/views/scan_enable.tcl $(views_timing_inputs) $(call views_cells,SS)
	$(call views_timing,scan_enable,SS,ss,/dev/null)

$(VIEWS)/$(DESIGN)_scan_enable_tt.csv: $(VIEWS)/$(DESIGN)_tt.spef flow/views/scan_enable.tcl $(views_timing_inputs) $(call views_cells,TT)
	$(call views_timing,scan_enable,TT,tt,/dev/null)

$(VIEWS)/$(DESIGN)_scan_enable_ff.csv: $(VIEWS)/$(DESIGN)_ff.spef flow/views/scan_enable.tcl $(views_timing_inputs) $(call views_cells,FF)
	$(call views_timing,scan_enable,FF,ff,/dev/null)
