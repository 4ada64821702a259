# ------------------------------------------------------------------
# checks.mk: the project's own checks and their bad-input runs
# ------------------------------------------------------------------

CHECKS       ?= build/checks
CHECK_ROUTED ?= $(FINAL_ODB)
SIGNOFF_OUT  ?= build/signoff/$(DESIGN)

# Each fault target runs its check on a deliberately bad input and
# passes only when the check fails there with the expected message.
define expect_failure
	if $(1) > $(2); then echo "$(3) passed a bad input"; exit 1; fi
	grep -q "$(4)" $(2)
	@echo "$(3) rejected its bad input"
endef

.PHONY: checks-rtl checks-placed checks-routed
.PHONY: check-four-state check-four-state-fault check-isolation check-isolation-fault
.PHONY: check-gating-share check-gating-share-fault check-scan-shift check-scan-shift-fault
.PHONY: check-power check-power-fault check-current-density check-current-density-fault
.PHONY: check-clock-tree check-clock-tree-fault check-views check-views-fault
.PHONY: check-chains-final check-chains-final-fault check-scan-shift-final check-scan-shift-final-fault
.PHONY: check-macro-diodes check-macro-diodes-fault check-antenna-strict check-antenna-strict-fault

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

checks-rtl: check-four-state check-four-state-fault check-isolation check-isolation-fault \
	check-gating-share check-gating-share-fault check-power-fault check-antenna-strict-fault

checks-placed: check-scan-shift check-scan-shift-fault check-clock-tree-fault check-current-density-fault

checks-routed: check-clock-tree check-power check-current-density check-views check-views-fault \
	check-chains-final check-chains-final-fault check-scan-shift-final check-scan-shift-final-fault \
	check-macro-diodes check-macro-diodes-fault check-antenna-strict

# ------------------------------------------------------------------
# RTL and synthesized netlist
# ------------------------------------------------------------------

check-four-state:
	scripts/four_state.sh rtl $(CHECKS)/four_state

check-four-state-fault:
	rm -rf $(CHECKS)/four_state_fault
	mkdir -p $(CHECKS)/four_state_fault/rtl
	cp rtl/*.sv $(CHECKS)/four_state_fault/rtl/
	sed -i -f tests/cases/four_state_no_reset.sed $(CHECKS)/four_state_fault/rtl/reg_file.sv
	$(call expect_failure,scripts/four_state.sh $(CHECKS)/four_state_fault/rtl $(CHECKS)/four_state_fault,$(CHECKS)/four_state_fault.log,four_state,^FAIL four_state: .*s_axil_bvalid)

check-isolation:
	scripts/isolation.sh rtl $(CHECKS)/isolation

check-isolation-fault:
	rm -rf $(CHECKS)/isolation_fault
	mkdir -p $(CHECKS)/isolation_fault/rtl
	cp rtl/*.sv $(CHECKS)/isolation_fault/rtl/
	sed -i -f tests/cases/isolation_free_operand.sed $(CHECKS)/isolation_fault/rtl/merge_lane.sv
	$(call expect_failure,scripts/isolation.sh $(CHECKS)/isolation_fault/rtl $(CHECKS)/isolation_fault,$(CHECKS)/isolation_fault.log,isolation,^FAIL isolation: .*ramp)

check-gating-share: $(SYNTH_ODB)
	CHECK_NETLIST=$(BUILD)/synth/1_synth.v openroad -exit -no_init scripts/gating_share.tcl

check-gating-share-fault:
	mkdir -p $(CHECKS)
	$(call expect_failure,CHECK_NETLIST=tests/cases/gating_few.v openroad -exit -no_init scripts/gating_share.tcl,$(CHECKS)/gating_share_fault.log,gating_share,^FAIL gating_share: 40.00 %)

# ------------------------------------------------------------------
# Placed database with scan chains
# ------------------------------------------------------------------

check-scan-shift: $(SCAN_ODB)
	scripts/scan_shift.sh $(SCAN_ODB) $(CHECKS)/scan_shift

check-scan-shift-fault: $(SCAN_ODB)
	mkdir -p $(CHECKS)
	FAULT_IN=$(SCAN_ODB) FAULT_OUT=$(CHECKS)/broken_chain.v openroad -exit -no_init tests/cases/broken_chain.tcl > $(CHECKS)/broken_chain.log
	$(call expect_failure,scripts/scan_shift.sh $(CHECKS)/broken_chain.v $(CHECKS)/scan_shift_fault,$(CHECKS)/scan_shift_fault.log,scan_shift,^FAIL scan_shift: chain 3 is broken)

check-clock-tree-fault: $(SCAN_ODB)
	mkdir -p $(CHECKS)
	$(call expect_failure,CHECK_ODB=$(SCAN_ODB) openroad -exit -no_init scripts/clock_tree.tcl,$(CHECKS)/clock_tree_fault.log,clock_tree,^FAIL clock_tree: core_clk has no clock tree)

# ------------------------------------------------------------------
# Routed database and the sign-off run
# ------------------------------------------------------------------

check-clock-tree: $(CHECK_ROUTED) $(VIEWS)/views.done
	CHECK_SPEF=$(VIEWS)/$(DESIGN)_slow.spef CHECK_ODB=$(CHECK_ROUTED) openroad -exit -no_init scripts/clock_tree.tcl

check-power: $(CHECK_ROUTED) $(VIEWS)/views.done
	scripts/power_ratio.sh $(CHECK_ROUTED) $(CHECKS)/power_ratio $(VIEWS)/$(DESIGN)_typ.spef

check-power-fault:
	mkdir -p $(CHECKS)
	$(call expect_failure,CHECK_POWER_REPORT=tests/cases/power_fabricated.txt openroad -exit -no_init scripts/power_ratio.tcl,$(CHECKS)/power_fault.log,power_ratio,^FAIL power_ratio idle 21.0 %)

check-current-density: $(CHECK_ROUTED)
	CHECK_IR=$(SIGNOFF_OUT)/ir CHECK_ODB=$(CHECK_ROUTED) openroad -exit -no_init scripts/current_density.tcl

check-current-density-fault: $(SCAN_ODB)
	mkdir -p $(CHECKS)
	$(call expect_failure,CHECK_IR=tests/cases/current_over CHECK_ODB=$(SCAN_ODB) openroad -exit -no_init scripts/current_density.tcl,$(CHECKS)/current_density_fault.log,current_density,^FAIL current_density VDD: .* 1 over)

# The views as a user reads them: the LEF abstract in a fresh database,
# and the Liberty view in a one-instance top against the netlist with its
# SPEF, at each corner.
check-views: $(CHECK_ROUTED) $(VIEWS)/views.done
	scripts/views_read_back.sh $(CHECK_ROUTED) $(VIEWS) $(CHECKS)/views

# The slow corner's flat slacks against the fast corner's late and early
# Liberty views, views written with the wrong corner's delays, must fail
# with the model's output setup slack over 1 ns better than the netlist's.
check-views-fault: $(VIEWS)/views.done
	rm -rf $(CHECKS)/views_fault
	mkdir -p $(CHECKS)/views_fault
	VIEWS_STEP=flat VIEW_CORNER=slow VIEWS_DIR=$(VIEWS) READ_BACK_DIR=$(CHECKS)/views_fault sta -no_splash -exit scripts/views_read_back.tcl > $(CHECKS)/views_fault/flat.log 2>&1
	$(call expect_failure,VIEWS_STEP=model VIEW_CORNER=slow VIEWS_DIR=$(VIEWS) READ_BACK_DIR=$(CHECKS)/views_fault VIEW_LIBERTY=$(VIEWS)/$(DESIGN)_fast.lib sta -no_splash -exit scripts/views_read_back.tcl,$(CHECKS)/views_fault.log,views_read_back,^views_read_back slow output setup .*model minus flat .* to +[1-9][0-9]*\.[0-9]* ns)

# ------------------------------------------------------------------
# Scan chains of the routed database
# ------------------------------------------------------------------

# Hold repair, the ECO and clock-eco all edit scan nets after stitching,
# so the chains of the hand-off layout are traced against the stitching
# report and shifted again.
SCAN_REPORT ?= $(BUILD)/scan/scan_chains.rpt

check-chains-final: $(CHECK_ROUTED)
	CHECK_CHAINS_ONLY=1 CHECK_SCAN_REPORT=$(SCAN_REPORT) CHECK_ODB=$(CHECK_ROUTED) $(CHECK_FLOORPLAN)

check-chains-final-fault: $(CHECK_ROUTED)
	mkdir -p $(CHECKS)
	FAULT_IN=$(CHECK_ROUTED) FAULT_OUT=$(CHECKS)/lockup_clock_swapped.odb openroad -exit -no_init tests/cases/lockup_clock_swapped.tcl > $(CHECKS)/lockup_clock_swapped.log
	$(call expect_failure,CHECK_CHAINS_ONLY=1 CHECK_SCAN_REPORT=$(SCAN_REPORT) CHECK_ODB=$(CHECKS)/lockup_clock_swapped.odb $(CHECK_FLOORPLAN),$(CHECKS)/chains_final_fault.log,check_floorplan,^FAIL chains .*scan_lockup_latch on core_clk)

check-scan-shift-final: $(CHECK_ROUTED)
	scripts/scan_shift.sh $(CHECK_ROUTED) $(CHECKS)/scan_shift_final

check-scan-shift-final-fault: $(CHECK_ROUTED)
	mkdir -p $(CHECKS)
	FAULT_IN=$(CHECK_ROUTED) FAULT_OUT=$(CHECKS)/scan_enable_lost.v openroad -exit -no_init tests/cases/scan_enable_lost.tcl > $(CHECKS)/scan_enable_lost.log
	$(call expect_failure,scripts/scan_shift.sh $(CHECKS)/scan_enable_lost.v $(CHECKS)/scan_shift_final_fault,$(CHECKS)/scan_shift_final_fault.log,scan_shift,^FAIL scan_shift: [0-9]* of [0-9]* bits wrong)

# ------------------------------------------------------------------
# Antennas at the SRAMs
# ------------------------------------------------------------------

FINAL_GDS ?= $(BUILD)/final/6_final.gds

check-macro-diodes: $(CHECK_ROUTED)
	CHECK_ODB=$(CHECK_ROUTED) openroad -exit -no_init scripts/macro_diodes.tcl

check-macro-diodes-fault: $(CHECK_ROUTED)
	mkdir -p $(CHECKS)
	FAULT_IN=$(CHECK_ROUTED) FAULT_OUT=$(CHECKS)/diode_removed.odb openroad -exit -no_init tests/cases/diode_removed.tcl > $(CHECKS)/diode_removed.log
	$(call expect_failure,CHECK_ODB=$(CHECKS)/diode_removed.odb openroad -exit -no_init scripts/macro_diodes.tcl,$(CHECKS)/macro_diodes_fault.log,macro_diodes,^FAIL macro_diodes: .*u_line_store.u_ram1.u_macro/A_ADDR\[4\])

# The kit's antenna rules on the final GDS, in the strict reading of
# scripts/antenna_strict.sh (over half an hour on the full layout).
check-antenna-strict: $(FINAL_ODB)
	scripts/antenna_strict.sh $(FINAL_GDS) $(DESIGN) $(CHECKS)/antenna_strict $(NUM_CORES)

# Generated layouts: a gate under 200 um of Metal4 without a diode, and
# with a diode joined only by Metal5, must fail; with the diode joined on
# Metal1 it must pass.
check-antenna-strict-fault:
	rm -rf $(CHECKS)/antenna_cases
	mkdir -p $(CHECKS)/antenna_cases
	klayout -b -r tests/cases/antenna_long_wire.py -rd out=$(CHECKS)/antenna_cases
	$(call expect_failure,scripts/antenna_strict.sh $(CHECKS)/antenna_cases/antenna_bare.gds antenna_case $(CHECKS)/antenna_cases/bare 2,$(CHECKS)/antenna_cases/bare.log,antenna_strict,^FAIL antenna_strict: 4 markers over the limit)
	grep -q "^antenna_strict fault: Ant.b_Metal4 .* ratio 402.4" $(CHECKS)/antenna_cases/bare.log
	$(call expect_failure,scripts/antenna_strict.sh $(CHECKS)/antenna_cases/antenna_high.gds antenna_case $(CHECKS)/antenna_cases/high 2,$(CHECKS)/antenna_cases/high.log,antenna_strict,^antenna_strict fault: Ant.b_Metal4 .* ratio 402.4)
	scripts/antenna_strict.sh $(CHECKS)/antenna_cases/antenna_low.gds antenna_case $(CHECKS)/antenna_cases/low 2 > $(CHECKS)/antenna_cases/low.log
	grep -q "^PASS antenna_strict" $(CHECKS)/antenna_cases/low.log
	@echo "antenna_strict passed the diode joined on Metal1"
