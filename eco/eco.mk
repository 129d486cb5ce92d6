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
