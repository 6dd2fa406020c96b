# Own checks of the targets

CHECKS_WORK = build/checks
CHECKS_RESULTS ?= build/flow/results/asap7/pbs/base
CHECK_ODB ?= $(CHECKS_RESULTS)/3_place.odb
# Starting utilization is that of the synthesized cells and the macros over
# the core, before taps and the scan flop swap.
FLOORPLAN_ODB ?= $(CHECKS_RESULTS)/2_1_floorplan.odb
CHECKS_OPENROAD = nice -n 10 openroad -threads 4 -no_init -no_splash -exit

.PHONY: checks four-state four-state-bad check-targets check-targets-bad

checks: four-state four-state-bad check-targets check-targets-bad

# Four-state simulation from an unknown start
four-state:
	bash scripts/four_state_sim.sh reset

# Hold rst_dfe_n high throughout, which the simulation must refuse
four-state-bad:
	@mkdir -p $(CHECKS_WORK)
	@if bash scripts/four_state_sim.sh skip_dfe_reset +skip_dfe_reset > $(CHECKS_WORK)/four_state_bad.log 2>&1; then \
		echo "four-state passed without a clk_dfe reset"; exit 1; \
	fi
	@grep -m 3 '^output X at edge' $(CHECKS_WORK)/four_state/skip_dfe_reset/sim.log || \
		{ echo "four-state failed without reporting an unknown output"; exit 1; }
	@echo "four-state refused the run without a clk_dfe reset as expected"

# SLVT share, hold buffer area and utilization
check-targets:
	@mkdir -p $(CHECKS_WORK)
	CHECK_ODB=$(CHECK_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) \
		$(CHECKS_OPENROAD) scripts/check_targets.tcl > $(CHECKS_WORK)/check_targets.log 2>&1; \
		status=$$?; \
		cat $(CHECKS_WORK)/check_targets.log; \
		exit $$status

# Run each check on an impossible limit or an unreadable database
# Each case must exit non-zero and print its own failing line, because the
# other checks may fail on the real database at the same time.
define refused_case
	@echo "case $(1)"
	@if env $(2) $(CHECKS_OPENROAD) scripts/check_targets.tcl > $(CHECKS_WORK)/check_targets_$(1).log 2>&1; then \
		echo "check_targets passed case $(1)"; exit 1; \
	fi
	@grep -E '$(3)' $(CHECKS_WORK)/check_targets_$(1).log || \
		{ echo "check_targets failed case $(1) without the line '$(3)'"; exit 1; }
endef

check-targets-bad:
	@mkdir -p $(CHECKS_WORK)
	head -c 5000000 $(CHECK_ODB) > $(CHECKS_WORK)/truncated.odb
	$(call refused_case,slvt_limit,CHECK_ODB=$(CHECK_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) SLVT_LIMIT_PCT=0,^slvt_share_pct [0-9.]+ limit 0 FAIL)
	$(call refused_case,hold_limit,CHECK_ODB=$(CHECK_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) HOLD_LIMIT_PCT=0,^hold_buffer_area_pct [0-9.]+ limit 0 FAIL)
	$(call refused_case,utilization_tolerance,CHECK_ODB=$(CHECK_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) UTILIZATION_TOLERANCE_PCT=-1,^floorplan_utilization_pct [0-9.]+ target 52 tolerance -1 FAIL)
	$(call refused_case,truncated_database,CHECK_ODB=$(CHECKS_WORK)/truncated.odb FLOORPLAN_ODB=$(FLOORPLAN_ODB),^slvt_share_pct unknown)
	$(call refused_case,missing_floorplan,CHECK_ODB=$(CHECK_ODB) FLOORPLAN_ODB=$(CHECKS_WORK)/missing.odb,^floorplan_utilization_pct unknown)
	$(call refused_case,no_core,CHECK_ODB=$(CHECK_ODB) FLOORPLAN_ODB=$(CHECKS_RESULTS)/1_synth.odb,^FAIL: .*no core area)
	@echo "check_targets refused every damaged case as expected"
