ECO1         := build/eco1
ECO1_PATCHES  = eco/closing_rtl.patch eco/closing_model.patch $(wildcard eco/closing_bench.patch)
ECO1_TESTS   ?= eco/bench_tests.txt
ECO1_SOURCES  = design.json eco/eco.mk $(ECO1_TESTS) $(ECO1_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv))
ECO1_FILES    = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1)/design.json)

.PHONY: eco1 eco1-synth

eco1: $(ECO1)/design.json

# like a stage stamp, rewritten only when the digest of the sources and patches differs
$(ECO1)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1 sources changed"; fi

# copies of rtl/ and tb/ with release 1.3's patches, the bench's patch last
$(ECO1)/design.json: $(ECO1)/sources.sha256
	rm -rf $(ECO1)/rtl $(ECO1)/tb $@
	cp -r rtl tb $(ECO1)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO1) -i $(ROOT)/$$patch || exit 1; \
	done
	$(PYTHON_EXE) -c "$$eco1_design" design.json $(ECO1_TESTS) $(ECO1) > $@.new
	mv $@.new $@

# design.json with the patched copies and the added bench runs
define eco1_design
import json, re, sys

source, tests, folder = sys.argv[1:]
design = json.load(open(source))


def moved(path):
    return f"{folder}/{path}" if path.split("/")[0] in ("rtl", "tb") else path


for part in (design, design["bench"]):
    part["files"] = [moved(path) for path in part["files"]]
    part["inc"] = [moved(path) for path in part["inc"]]
design["model"] = moved(design["model"])

runs = design["bench"]["plusargs"]
for number, line in enumerate(open(tests), 1):
    run = line.strip()
    if not re.fullmatch(r"\+test=\w+", run):
        sys.exit(f"{tests}:{number}: expected +test=NAME, found {line.rstrip()!r}")
    if run in runs:
        sys.exit(f"{tests}:{number}: {run} is already a bench run")
    runs.append(run)

json.dump(design, sys.stdout, indent=2)
print()
endef
export eco1_design

# synthesis of the patched copy for equivalence, in the released synth stage
eco1-synth: $(ECO1)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(ECO1)/frs FRS_RTL='$(addprefix $(ROOT)/,$(ECO1_FILES))'

# Release 1.3's metal-only change on release 1.2's final database. The database is first checked
# against release 1.2's committed digest; eco/closing_map.py then maps the change onto spare cells,
# eco/closing_eco.tcl makes the plan's connections and routes the touched nets again, and
# eco/check_mapping.py checks that only spares were used, each with its inputs untied and driven.
ECO1_BUILD     = $(ECO1)/frs
ECO1_BUILD_DIR = $(abspath $(ECO1_BUILD))
ECO1_RESULTS   = $(ECO1_BUILD_DIR)/orfs/results/asap7/$(DESIGN)/base
RELEASE_DIGEST ?= runs/release-1.2.digest
# The change's detailed route loads the whole block: on 14 threads it grew past 45 GB and was
# stopped by the kernel beside signoff's views (release-1.3 record), so it runs on 8 by default
# and alone. Its own variable, so that the release's stages keep their stamps.
ECO1_THREADS ?= 8
eco1_change_inputs = $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).sdc $(RELEASE_DIGEST) flow/digest.py \
	eco/netsim.py eco/closing_map.py eco/plan.tcl eco/closing_eco.tcl eco/check_mapping.py \
	flow/frs/setup.tcl flow/frs/global_route.tcl $(CONFIG)

.PHONY: eco1-change eco1-final signoff-eco1
eco1-change: $(ECO1_BUILD)/change/$(DESIGN).odb
eco1-final:  $(ECO1_BUILD)/final/$(DESIGN).odb

$(ECO1_BUILD)/change/inputs.sha256: FORCE | $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(@D)
	@{ sha256sum $(eco1_change_inputs) $(sort $(wildcard flow/lib/*.tcl)); echo 'ECO1_THREADS=$(ECO1_THREADS)'; } \
	  | sed 's|$(ROOT)/||g' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1 change inputs changed"; fi

$(ECO1_BUILD)/change/$(DESIGN).odb: $(ECO1_BUILD)/change/inputs.sha256
	openroad -python -exit -no_splash flow/digest.py $(BUILD)/final/$(DESIGN).odb --check $(RELEASE_DIGEST) \
	  > $(@D)/digest.log 2>&1 || { cat $(@D)/digest.log; exit 1; }
	openroad -python -exit -no_splash eco/closing_map.py $(BUILD)/final/$(DESIGN).odb $(@D)/plan.tcl $(@D)/mapping.txt \
	  > $(@D)/map.log 2>&1 || { tail -20 $(@D)/map.log; exit 1; }
	$(ORFS) vars > /dev/null
	VARS_TCL=$(ORFS_DIR)/objects/asap7/$(DESIGN)/base/vars.tcl INPUT_DB=$(BUILD_DIR)/final/$(DESIGN).odb \
	  PLAN=$(ECO1_BUILD_DIR)/change/plan.tcl OUTPUT_DB=$(ECO1_BUILD_DIR)/change/$(DESIGN).odb.new \
	  NETS=$(ECO1_BUILD_DIR)/change/nets.txt REPORTS=$(ECO1_BUILD_DIR)/change NUM_CORES=$(ECO1_THREADS) \
	  openroad -no_init -exit -threads $(ECO1_THREADS) eco/closing_eco.tcl > $(@D)/change.log 2>&1 \
	  || { tail -40 $(@D)/change.log; exit 1; }
	openroad -python -exit -no_splash eco/check_mapping.py $(BUILD)/final/$(DESIGN).odb $@.new \
	  > $(@D)/check_mapping.log 2>&1 || { cat $(@D)/check_mapping.log; exit 1; }
	tail -1 $(@D)/check_mapping.log
	cp $(BUILD)/final/$(DESIGN).sdc $(@D)/$(DESIGN).sdc
	mv $@.new $@

# the flow's finishing steps (final report, GDS) on the changed database, in a work folder of its own
$(ECO1_BUILD)/final/$(DESIGN).odb: $(ECO1_BUILD)/change/$(DESIGN).odb flow/frs/final.tcl | $(ECO1)/design.json
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_BUILD)/change/$(DESIGN).odb $(ECO1_RESULTS)/5_route.odb
	cp $(ECO1_BUILD)/change/$(DESIGN).sdc $(ECO1_RESULTS)/5_route.sdc
	flock $(ECO1_BUILD_DIR)/.lock env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(ROOT)/$(CONFIG) WORK_HOME=$(ECO1_BUILD_DIR)/orfs NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(DONT_USE)' FLOW_BANKS=$(FLOW_BANKS) FRS_RTL='$(addprefix $(ROOT)/,$(ECO1_FILES))' \
	  FRS_SDC=$(FRS_SDC) do-finish do-gds
	mkdir -p $(@D)
	cp $(ECO1_RESULTS)/6_final.sdc $(@D)/$(DESIGN).sdc
	cp $(ECO1_RESULTS)/6_final.gds $(@D)/$(DESIGN).gds
	cp $(ECO1_RESULTS)/6_final.v $(@D)/$(DESIGN).v
	cp $(ECO1_RESULTS)/6_final.odb $@

# slack through the used spares on the changed layout's extraction: setup at SS, hold at FF
eco1_timing = env FRS_FLOW=$(ROOT)/flow DATABASE=$(ECO1_BUILD_DIR)/final/$(DESIGN).odb \
	LIBERTY='$(strip $(call views_cells,$(1)))' MACRO_LIBERTY_DIR=$(views_nldm) \
	SPEF=$(ECO1_BUILD)/views/$(DESIGN)_$(2).spef SDC=$(FRS_SDC) \
	openroad -no_init -exit -threads $(THREADS) eco/closing_timing.tcl > $(ECO1_BUILD)/final/timing_$(2).log 2>&1 \
	|| { tail -20 $(ECO1_BUILD)/final/timing_$(2).log; exit 1; }

.PHONY: eco1-timing
eco1-timing: $(ECO1_BUILD)/final/$(DESIGN).odb
	$(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) $(ECO1_BUILD)/views/$(DESIGN)_ss.spef
	$(call eco1_timing,SS,ss)
	$(call eco1_timing,FF,ff)
	grep -h -E '^(used spares|block)' $(ECO1_BUILD)/final/timing_ss.log $(ECO1_BUILD)/final/timing_ff.log

# Release 1.3 judged as release 1.2 is: the changed layout's views and their read-back, signoff of
# the patched configuration and the own checks on the changed layout, whose spare check counts
# the change's spares (their connections are eco/check_mapping.py's) and holds the rest.
signoff-eco1: $(ECO1_BUILD)/final/$(DESIGN).odb sram-views
	status=0; \
	$(MAKE) -k views BUILD=$(ECO1_BUILD) || status=1; \
	$(MAKE) views-read BUILD=$(ECO1_BUILD) || status=1; \
	signoff run signoff/frs_eco1.toml -j $(THREADS) $(if $(RELEASE),--release) --out $(ECO1_BUILD)/signoff 2>&1 \
	  | tee $(ECO1_BUILD)/signoff.log; \
	tail -n 1 $(ECO1_BUILD)/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	$(MAKE) ir-map BUILD=$(ECO1_BUILD) || status=1; \
	$(MAKE) -k own-checks BUILD=$(ECO1_BUILD) CHECKS_BUILD=$(ECO1)/checks FLOORPLAN_ODB=$(BUILD)/floorplan/$(DESIGN).odb \
	  PLACED_ODB=$(BUILD)/place/$(DESIGN).odb SCAN_CHAINS=$(BUILD)/place/scan_chains.txt FLOORPLAN_FLAGS=--used-spares \
	  || status=1; \
	exit $$status
