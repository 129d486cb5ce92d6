DESIGN  := frs
THREADS ?= $(or $(NUM_CORES),8)

# Detailed routing is most of a run. route-7 routed on 14 threads; route-8, on 8, matched it in every
# figure it reached (37,828 violations after the first pass). Its peak memory was 41.5 GB on
# 8 threads (route-8) and 44.8 GB on 14 (route-7), which leaves about 3 GB of a 48 GB machine without swap.
# On the slower machines of this kind routing took 3 h 33 min on 14 threads (route-9), whose first
# pass ran 1.5 times as fast as on 8 (route-8), so 14 is the default; give ROUTE_THREADS=8 on a
# machine with less memory.
ROUTE_THREADS ?= 14
BUILD   ?= build/$(DESIGN)

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME

ROOT      := $(CURDIR)
BUILD_DIR := $(abspath $(BUILD))
ORFS_DIR  := $(BUILD_DIR)/orfs
RESULTS   := $(ORFS_DIR)/results/asap7/$(DESIGN)/base
LOGS      := $(ORFS_DIR)/logs/asap7/$(DESIGN)/base
CONFIG    := flow/config.mk

# design settings that a run may override on the command line
FLOW_BANKS ?= 6
FRS_RTL    ?= $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FRS_SDC    ?= $(ROOT)/constraints/func.sdc
# The thread counts are stamped too: a stage is repeatable at a fixed count, and no run has shown
# that another count gives the same database.
DESIGN_VARIABLES = FLOW_BANKS FRS_RTL FRS_SDC DONT_USE ROUTE_REPAIR THREADS ROUTE_THREADS

# The platform overwrites DONT_USE_CELLS unless it comes from the command line. Its weak *xp*
# cells stay barred except the HB delay cells, which hold repair needs; DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*

# two runs in one build folder would overwrite each other's results, so they take turns
ORFS = mkdir -p $(BUILD_DIR) && flock $(BUILD_DIR)/.lock env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/$(CONFIG) WORK_HOME=$(ORFS_DIR) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)' FLOW_BANKS=$(FLOW_BANKS) FRS_RTL='$(FRS_RTL)' FRS_SDC=$(FRS_SDC)

STAGES = synth floorplan place cts route eco final

.PHONY: all $(STAGES) signoff sram-views ir-map timing clock-arrivals channels picture spares digest digest-check merge-slack clean FORCE
all: place

synth:     $(BUILD)/synth/$(DESIGN).odb
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place:     $(BUILD)/place/$(DESIGN).odb
cts:       $(BUILD)/cts/$(DESIGN).odb
route:     $(BUILD)/route/$(DESIGN).odb
eco:       $(BUILD)/eco/$(DESIGN).odb
final:     $(BUILD)/final/$(DESIGN).odb

# stage inputs
SDC_FILES = $(FRS_SDC) $(wildcard $(dir $(FRS_SDC))*.tcl)
synth_inputs     = $(FRS_RTL) $(SDC_FILES)
floorplan_inputs = $(BUILD)/synth/$(DESIGN).odb $(BUILD)/synth/$(DESIGN).sdc \
	flow/frs/setup.tcl flow/frs/scan.tcl flow/frs/pins.tcl flow/frs/floorplan.tcl flow/frs/pass_through.tcl \
	flow/frs/pdn.tcl flow/frs/bumps.tcl
place_inputs     = $(BUILD)/floorplan/$(DESIGN).odb $(BUILD)/floorplan/$(DESIGN).sdc \
	flow/frs/setup.tcl flow/frs/global_place.tcl flow/frs/stitch.tcl flow/frs/spares.tcl flow/frs/supplies.tcl
cts_inputs       = $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/$(DESIGN).sdc $(SDC_FILES) \
	flow/frs/setup.tcl flow/frs/clock.tcl flow/frs/clock_repair.tcl
route_inputs     = $(BUILD)/cts/$(DESIGN).odb $(BUILD)/cts/$(DESIGN).sdc flow/frs/setup.tcl flow/frs/global_route.tcl \
	flow/frs/supplies.tcl
eco_inputs       = $(BUILD)/route/$(DESIGN).odb $(BUILD)/route/$(DESIGN).sdc flow/frs/setup.tcl flow/frs/extract.tcl \
	flow/frs/eco.tcl flow/frs/clock_slew.tcl flow/views/load.tcl
final_inputs     = $(BUILD)/eco/$(DESIGN).odb $(BUILD)/eco/$(DESIGN).sdc flow/frs/setup.tcl flow/frs/final.tcl

# config.mk paragraphs are labelled by stage; each stage reads the common ones and its own
config_labels = synthesis floorplan placement clock routing eco finishing
synth_label     = synthesis
floorplan_label = floorplan
place_label     = placement
cts_label       = clock
route_label     = routing
eco_label       = routing
final_label     = finishing

# A stage reruns only when the content of its inputs changes: the stamp is rewritten, and so
# gets a new date, only when the digest of those inputs differs from the one it holds. Paths in
# it are relative to the checkout, so a checkout elsewhere keeps its stages.
$(BUILD)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_inputs) $(sort $(wildcard flow/lib/*.tcl)); \
	   awk -v RS= -v skip="$(filter-out $($*_label),$(config_labels))" \
	     '{ split($$0, line, "\n"); label = line[1]; sub(/^# /, "", label); split(label, word, " "); \
	        if (index(" " skip " ", " " word[1] " ") == 0) print }' $(CONFIG) | sha256sum; \
	   $(foreach v,$(DESIGN_VARIABLES),echo '$(v)=$($(v))';) } | sed 's|$(ROOT)/||g' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# each stage hashes the database of the one before, so that one is brought up to date first
$(BUILD)/floorplan/inputs.sha256: | $(BUILD)/synth/$(DESIGN).odb
$(BUILD)/place/inputs.sha256:     | $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/cts/inputs.sha256:       | $(BUILD)/place/$(DESIGN).odb
$(BUILD)/route/inputs.sha256:     | $(BUILD)/cts/$(DESIGN).odb
$(BUILD)/eco/inputs.sha256:       | $(BUILD)/route/$(DESIGN).odb
$(BUILD)/final/inputs.sha256:     | $(BUILD)/eco/$(DESIGN).odb

define seed
	mkdir -p $(RESULTS)
	cp $(BUILD)/$(1)/$(DESIGN).odb $(RESULTS)/$(2).odb
	cp $(BUILD)/$(1)/$(DESIGN).sdc $(RESULTS)/$(2).sdc
endef

define keep
	mkdir -p $(@D)
	cp $(RESULTS)/$(1).odb $(@D)/$(DESIGN).odb
	cp $(RESULTS)/$(1).sdc $(@D)/$(DESIGN).sdc
endef

# synthesis
$(BUILD)/synth/$(DESIGN).odb: $(BUILD)/synth/inputs.sha256
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call keep,1_synth)
	cp $(RESULTS)/1_2_yosys.v $(@D)/$(DESIGN).v
	grep -A3 "Chip area\|Number of cells" $(ORFS_DIR)/reports/asap7/$(DESIGN)/base/synth_stat.txt | head -8

# floorplan, pins, taps and grid
$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(call seed,synth,1_synth)
	$(ORFS) do-floorplan
	$(call keep,2_floorplan)
	OUTPUT_DIR=$(@D) openroad -no_init -exit -db $@ flow/frs/bumps.tcl > $(@D)/bumps.log 2>&1 \
	  || { cat $(@D)/bumps.log; exit 1; }

# global placement, scan stitching, repair and detailed placement
$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(call seed,floorplan,2_floorplan)
	$(ORFS) do-place
	$(call keep,3_place)
	cp $(RESULTS)/scan_chains.txt $(@D)/scan_chains.txt

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	$(call seed,place,3_place)
	$(ORFS) do-cts
	$(call keep,4_cts)

# Global route's setup repair may not remove buffers: on route-3's tree it took 41 from the
# scan_en tree and left 795 SE pins over the 320 ps slew limit, which a trial without removal
# avoided (functional setup -3.5 -> -1.1 ps with global-route parasitics). The floorplan's repair
# reads the same setting, so it is given to this stage alone.
# Its design repair aims 30% under the slew limit instead of the 20% of the earlier stages: in
# route-4 to route-6 the only slew misses (42 pins, worst 334.5 ps at SS and 361.1 ps at FF) were
# the far pins of six nets with 53 to 122 loads whose routed wires ran about 1.3 times global
# route's estimate, and a pin estimated at 224 ps stays under 320 ps at that ratio. Global route's
# parasitics are the last estimate before the wires exist, so the margin is taken here.
ROUTE_REPAIR = SKIP_BUFFER_REMOVAL=1 SLEW_MARGIN=30
$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(call seed,cts,4_cts)
	$(subst NUM_CORES=$(THREADS),NUM_CORES=$(ROUTE_THREADS),$(ORFS)) $(ROUTE_REPAIR) do-route
	$(call keep,5_route)

# setup and hold repair on the extracted layout by threshold swaps, then the clock slew repair at TT
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha256
	$(ORFS) vars > /dev/null
	mkdir -p $(@D)/input
	cp $(BUILD)/route/$(DESIGN).odb $(BUILD)/route/$(DESIGN).sdc $(@D)/input/
	VARS_TCL=$(ORFS_DIR)/objects/asap7/$(DESIGN)/base/vars.tcl STAGE_DIR=$(BUILD_DIR)/eco/input \
	  OUTPUT_SPEF=$(BUILD_DIR)/eco/input/$(DESIGN).spef \
	  openroad -no_init -exit -threads $(ROUTE_THREADS) flow/frs/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -40 $(@D)/extract.log; exit 1; }
	VARS_TCL=$(ORFS_DIR)/objects/asap7/$(DESIGN)/base/vars.tcl STAGE_DIR=$(BUILD_DIR)/eco/input \
	  NUM_CORES=$(ROUTE_THREADS) OUTPUT_DB=$(BUILD_DIR)/eco/$(DESIGN).odb.new \
	  openroad -no_init -exit -threads $(ROUTE_THREADS) flow/frs/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -40 $(@D)/eco.log; exit 1; }
	env FRS_FLOW=$(ROOT)/flow NUM_CORES=$(THREADS) DATABASE=$@.new LIBERTY='$(strip $(call views_cells,TT))' \
	  MACRO_LIBERTY_DIR=$(views_nldm) SPEF=$(BUILD_DIR)/eco/input/$(DESIGN).spef SDC=$(FRS_SDC) \
	  OUTPUT_DB=$@.slew openroad -no_init -exit -threads $(THREADS) flow/frs/clock_slew.tcl \
	  > $(@D)/clock_slew.log 2>&1 || { tail -40 $(@D)/clock_slew.log; exit 1; }
	mv $@.slew $@.new
	cp $(@D)/input/$(DESIGN).sdc $(@D)/$(DESIGN).sdc
	rm -rf $(@D)/input
	mv $@.new $@

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha256
	$(call seed,eco,5_route)
	$(ORFS) do-finish do-gds
	$(call keep,6_final)
	cp $(RESULTS)/6_final.gds $(@D)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(@D)/$(DESIGN).v

# reports on a saved stage: make timing STAGE=place
STAGE ?= place
timing: $(BUILD)/$(STAGE)/$(DESIGN).odb
	$(ORFS) vars > /dev/null
	VARS_TCL=$(ORFS_DIR)/objects/asap7/$(DESIGN)/base/vars.tcl STAGE_DIR=$(BUILD_DIR)/$(STAGE) \
	  openroad -no_init -exit -threads $(THREADS) flow/frs/timing.tcl 2>&1 | tee $(BUILD)/$(STAGE)/timing.log

# clock arrival of every clk register at SS, with its leaf buffer and clock gate
clock-arrivals: $(BUILD)/$(STAGE)/$(DESIGN).odb
	env DATABASE=$< SDC=$(BUILD)/$(STAGE)/$(DESIGN).sdc OUTPUT=$(BUILD)/$(STAGE)/clock_arrivals.csv \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FRS_FLOW=$(ROOT)/flow $(if $(SPEF),SPEF=$(SPEF)) \
	  openroad -no_init -exit -threads $(THREADS) flow/frs/clock_arrivals.tcl
	$(PYTHON_EXE) flow/clock_branches.py $(BUILD)/$(STAGE)/clock_arrivals.csv

# reports on the placed database
channels: $(BUILD)/place/$(DESIGN).odb
	openroad -no_init -exit -threads $(THREADS) -db $< flow/frs/channels.tcl \
	  2>&1 | tee $(BUILD)/place/channels.log

picture: $(BUILD)/$(STAGE)/$(DESIGN).png

# every spare cell of the final database, by group, type and location
spares: $(BUILD)/final/$(DESIGN).odb flow/spares.py
	openroad -python -exit -no_splash flow/spares.py $< $(BUILD)/final/spares.csv

# digest of the final database's placement (master, origin and orientation of every instance)
DIGEST ?= $(BUILD)/final/$(DESIGN).digest
digest: $(BUILD)/final/$(DESIGN).odb flow/digest.py
	openroad -python -exit -no_splash flow/digest.py $< --write $(DIGEST)

digest-check: $(BUILD)/final/$(DESIGN).odb flow/digest.py
	openroad -python -exit -no_splash flow/digest.py $< --check $(DIGEST)

# slack at SS into each flow bank's write-data gates, on the hand-off views
merge-slack: $(BUILD)/views/$(DESIGN)_ss.spef
	env FRS_FLOW=$(ROOT)/flow DATABASE=$(VIEWS_FROM)/$(DESIGN).odb LIBERTY='$(strip $(call views_cells,SS))' \
	  MACRO_LIBERTY_DIR=$(views_nldm) SPEF=$< SDC=$(FRS_SDC) \
	  openroad -no_init -exit -threads $(THREADS) flow/frs/merge_slack.tcl > $(BUILD)/final/merge_slack.log 2>&1 \
	  || { tail -20 $(BUILD)/final/merge_slack.log; exit 1; }
	sed -n '/^bank way/,$$p' $(BUILD)/final/merge_slack.log

$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).odb flow/frs/picture.tcl flow/shrink_png.py
	PICTURE=$(@D)/full.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit -db $< flow/frs/picture.tcl
	$(PYTHON_EXE) flow/shrink_png.py $(@D)/full.png $@ $(@D)/full.png.marks

# SRAM views for power, without the internal energy that the specification's estimate covers
SRAM_LIBS = $(foreach macro,fakeram7_256x256 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
sram-views:
	$(PYTHON_EXE) flow/sram_power_views.py $(BUILD)/views/sram $(SRAM_LIBS)

# every stage, the hand-off views and their read-back, signoff and the project's own checks; each part runs even when
# one before it failed, and the target fails if any did. RELEASE=1 takes the release verdict in the same
# signoff run (signoff run --release), so that a release build needs one.
RELEASE ?=
signoff: final sram-views
	status=0; \
	$(MAKE) -k views || status=1; \
	$(MAKE) views-read || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(if $(RELEASE),--release) --out $(BUILD)/signoff 2>&1 | tee $(BUILD)/signoff.log; \
	tail -n 1 $(BUILD)/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	$(MAKE) ir-map || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# IR drop map of the signoff run, at the typical corner's 0.7 V
ir-map:
	$(PYTHON_EXE) flow/ir_map.py $(BUILD)/signoff/ir 0.7 $(BUILD)/views

clean:
	rm -rf $(BUILD)

FORCE:

# hand-off views of the final database, and their read-back
include flow/views.mk
include tests/views/readback.mk

# scan shift and four-state reset simulations, and the targets that signoff does not measure
include tests/checks.mk

# Murphi models of the ring handshake and the flow bank pipeline, outside CI
include model/model.mk
