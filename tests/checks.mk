CHECKS_BUILD  ?= build/checks

# inputs
FINAL_NETLIST ?= $(BUILD)/final/$(DESIGN).v
FINAL_ODB     ?= $(BUILD)/final/$(DESIGN).odb
FINAL_SDC     ?= $(BUILD)/final/$(DESIGN).sdc
FLOORPLAN_ODB ?= $(BUILD)/floorplan/$(DESIGN).odb
PLACED_ODB    ?= $(BUILD)/place/$(DESIGN).odb
SCAN_CHAINS   ?= $(BUILD)/place/scan_chains.txt
SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v

targets_command = env TARGETS_ODB=$(1) TARGETS_SDC=$(2) TARGETS_FLOORPLAN=$(3) TARGETS_WORK=$(4) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FRS_FLOW=$(CURDIR)/flow \
	openroad -no_init -exit -threads $(THREADS) tests/targets/targets.tcl

.PHONY: own-checks scan-sim reset-sim targets floorplan-final checks-fail scan-sim-rejects reset-sim-rejects targets-rejects ir-map-rejects sram-views-rejects

own-checks: scan-sim reset-sim targets floorplan-final checks-fail

scan-sim:
	@tests/scan_shift/run.sh $(FINAL_NETLIST) $(SCAN_CHAINS) $(CHECKS_BUILD)/scan

# Icarus does not read the RTL (unpacked array parameters, assignment patterns of structures),
# so the synthesized netlist stands in for it.
reset-sim:
	@status=0; \
	tests/reset_x/run.sh $(FINAL_NETLIST) $(CHECKS_BUILD)/reset_final || status=1; \
	tests/reset_x/run.sh $(SYNTH_NETLIST) $(CHECKS_BUILD)/reset_synth || status=1; \
	exit $$status

targets:
	@mkdir -p $(CHECKS_BUILD)/targets
	@$(call targets_command,$(FINAL_ODB),$(FINAL_SDC),$(FLOORPLAN_ODB),$(CHECKS_BUILD)/targets) \
	  > $(CHECKS_BUILD)/targets/targets.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|      |targets )' $(CHECKS_BUILD)/targets/targets.log; \
	grep -q '^targets FAIL' $(CHECKS_BUILD)/targets/targets.log && exit 1; \
	[ $$status -eq 0 ] && grep -q '^targets PASS' $(CHECKS_BUILD)/targets/targets.log || \
	  { tail -n 5 $(CHECKS_BUILD)/targets/targets.log; exit 1; }

# floorplan, scan and spare targets on the final database; CI holds the placed one to them
floorplan-final:
	@mkdir -p $(CHECKS_BUILD)
	@openroad -python -exit -no_splash tests/check_floorplan.py $(FINAL_ODB) --floorplan $(FLOORPLAN_ODB) --placed $(PLACED_ODB) --chains $(FLOORPLAN_FLAGS) \
	  > $(CHECKS_BUILD)/floorplan_final.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|      |floorplan check)' $(CHECKS_BUILD)/floorplan_final.log; exit $$status

# each check must reject its bad case with the message named here
checks-fail: scan-sim-rejects reset-sim-rejects targets-rejects ir-map-rejects sram-views-rejects \
	views-lef-rejects views-gds-rejects views-flat-rejects views-model-rejects views-early-rejects

define rejects
	@mkdir -p $(CHECKS_BUILD)/cases
	@if $(3) > $(CHECKS_BUILD)/cases/$(1).log 2>&1; then \
	  echo "FAIL  $(1) passed its bad case"; exit 1; \
	elif grep -q '$(2)' $(CHECKS_BUILD)/cases/$(1).log; then \
	  echo "PASS  $(1) rejects its bad case: $$(grep -m1 '$(2)' $(CHECKS_BUILD)/cases/$(1).log)"; \
	else \
	  echo "FAIL  $(1) failed without the line '$(2)', see $(CHECKS_BUILD)/cases/$(1).log"; exit 1; \
	fi
endef

scan-sim-rejects:
	$(call rejects,scan-sim,^FAIL  chain  9 ,tests/scan_shift/run.sh tests/cases/broken_chain.v tests/cases/broken_chain.txt $(CHECKS_BUILD)/cases/scan)

reset-sim-rejects:
	$(call rejects,reset-sim,^FAIL  desc_ready ,tests/reset_x/run.sh tests/cases/x_after_reset.v $(CHECKS_BUILD)/cases/reset)

targets-rejects:
	@mkdir -p $(CHECKS_BUILD)/cases
	@CASE_ODB=$(CHECKS_BUILD)/cases/slvt_heavy.odb openroad -no_init -exit tests/cases/slvt_heavy.tcl \
	  > $(CHECKS_BUILD)/cases/slvt_heavy.log 2>&1 || { cat $(CHECKS_BUILD)/cases/slvt_heavy.log; exit 1; }
	$(call rejects,targets,^FAIL  SLVT share,$(call targets_command,$(CHECKS_BUILD)/cases/slvt_heavy.odb,tests/cases/slvt_heavy.sdc,$(CHECKS_BUILD)/cases/slvt_heavy.odb,$(CHECKS_BUILD)/cases/targets))

# the IR map and the SRAM power views refuse inputs they cannot read
ir-map-rejects:
	$(call rejects,ir-map,unexpected header,$(PYTHON_EXE) flow/ir_map.py tests/cases/ir_bad_header 0.7 $(CHECKS_BUILD)/cases/ir)

sram-views-rejects:
	$(call rejects,sram-views,no internal_power group found,$(PYTHON_EXE) flow/sram_power_views.py $(CHECKS_BUILD)/cases/sram tests/cases/sram_no_power/fakeram_case.lib)
