# ------------------------------------------------------------------
# Makefile: flow, test and sign-off targets
# ------------------------------------------------------------------

DESIGN      ?= whinchat_hdr
BUILD       ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
NUM_CORES   ?= 4

export NUM_CORES

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

SIGNOFF_CONFIG = signoff/$(DESIGN).toml

SYNTH_ODB     = $(BUILD)/synth/1_synth.odb
FLOORPLAN_ODB = $(BUILD)/floorplan/2_floorplan.odb
PDN_ODB       = $(BUILD)/pdn/2_pdn.odb
PLACE_ODB     = $(BUILD)/place/3_place.odb

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FUNC_SDC  = constraints/func.sdc

# save_image needs a display server, and the offscreen one serves
OPENROAD = BUILD_DIR=$(abspath $(BUILD)) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: all synth floorplan pdn place test signoff early clean check-floorplan check-floorplan-fault

all: place

# ------------------------------------------------------------------
# Synthesis (ORFS)
# ------------------------------------------------------------------

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	RESULTS_DIR=$(abspath $(BUILD))/synth \
	LOG_DIR=$(abspath $(BUILD))/synth/logs \
	REPORTS_DIR=$(abspath $(BUILD))/synth/reports \
	OBJECTS_DIR=$(abspath $(BUILD))/synth/objects

synth: $(SYNTH_ODB)

$(SYNTH_ODB): $(RTL_FILES) $(DESIGN_JSON) flow/config.mk
	rm -rf $(BUILD)/synth
	$(ORFS) synth
	cp $(BUILD)/synth/1_2_yosys.v $(BUILD)/synth/1_synth.v

# ------------------------------------------------------------------
# Floorplan, power grid and placement
# ------------------------------------------------------------------

floorplan: $(FLOORPLAN_ODB)
pdn:       $(PDN_ODB)
place:     $(PLACE_ODB)

STAGE_DEPENDENCIES = flow/setup.tcl $(FUNC_SDC)

$(FLOORPLAN_ODB): $(SYNTH_ODB) flow/floorplan.tcl $(STAGE_DEPENDENCIES)
$(PDN_ODB):       $(FLOORPLAN_ODB) flow/pdn.tcl $(STAGE_DEPENDENCIES)
$(PLACE_ODB):     $(PDN_ODB) flow/place.tcl $(STAGE_DEPENDENCIES)

# A stage starts in an empty folder, so a failed one leaves no database.
$(FLOORPLAN_ODB) $(PDN_ODB) $(PLACE_ODB):
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(OPENROAD) flow/$(notdir $(patsubst %/,%,$(dir $@))).tcl 2>&1 | tee $(@:.odb=.log)
	test -f $@

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

CHECK_FLOORPLAN = openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan: $(PLACE_ODB)
	CHECK_ODB=$(PLACE_ODB) $(CHECK_FLOORPLAN)

# The check must reject a copy with one line-store SRAM flipped.
check-floorplan-fault: $(PLACE_ODB)
	mkdir -p $(BUILD)/fault
	FAULT_IN=$(PLACE_ODB) FAULT_OUT=$(BUILD)/fault/flipped.odb openroad -exit -no_init tests/cases/flipped_macro.tcl > $(BUILD)/fault/flip.log
	if CHECK_ODB=$(BUILD)/fault/flipped.odb $(CHECK_FLOORPLAN) > $(BUILD)/fault/check.log; then \
		echo "check_floorplan passed a flipped SRAM"; exit 1; fi
	grep -q "^FAIL macro .*line store 0 MX" $(BUILD)/fault/check.log
	@echo "check_floorplan rejected the flipped SRAM"

early: $(PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_ODB) -j $(NUM_CORES) --out build/signoff/$(DESIGN).early

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/$(DESIGN).test
	python3 -m pytest -q tests
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

signoff: $(PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff/$(DESIGN)

clean:
	rm -rf $(BUILD) build/signoff/$(DESIGN) build/signoff/$(DESIGN).early build/signoff/$(DESIGN).test
