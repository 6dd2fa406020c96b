# Three-pass derivative pbs_3pass
# A new layout of release 1.2's function at three reshaping passes, from a
# copy of the design with the clip-count patches and this folder's own.

D3_DIR = $(PBS_ROOT)/derivative/3pass
D3_ROOT = $(PBS_ROOT)/build/3pass
D3_SRC = $(D3_ROOT)/src
D3_WORK = $(D3_ROOT)/flow
D3_RESULTS = $(D3_WORK)/results/asap7/pbs/base
# The derivative as handed off, after the root-gate ECO
D3_FINAL_RESULTS = $(PBS_ROOT)/build/root_gate/3pass/flow/results/asap7/pbs/base
D3_FINAL = $(D3_FINAL_RESULTS)/6_final.odb
D3_PATCHES = $(CLIP_PATCHES) $(sort $(wildcard $(D3_DIR)/*.patch))
D3_THREADS = 7

D3_MAKE = nice -n 10 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(D3_DIR)/config.mk \
	WORK_HOME=$(D3_WORK) \
	PBS_ROOT=$(D3_SRC) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: d3-copy d3-synth d3-floorplan d3-place d3-cts d3-grt d3-route-stage

# Copy the design and apply the clip-count patches, then this folder's
# The derivative's skew schedule takes the place of the base's in the copy.
d3-copy:
	@rm -rf $(D3_SRC).new && mkdir -p $(D3_SRC).new
	@cp -r $(CLIP_COPIED) $(D3_SRC).new/
	@for patch in $(D3_PATCHES); do \
		echo "d3-copy: applying $$(basename $$patch)"; \
		patch -p1 -s --no-backup-if-mismatch -d $(D3_SRC).new < $$patch || exit 1; \
	done
	@cp $(D3_DIR)/skew_schedule.csv $(D3_SRC).new/flow/skew_schedule.csv
	@cd $(D3_SRC).new && $(PYTHON) model/gen_vectors.py > /dev/null
	@# Rewrite only the files whose content changed, so that a new test
	@# leaves the flow's inputs with their dates and the flow does not rerun
	@if diff -r -q $(D3_SRC) $(D3_SRC).new > /dev/null 2>&1; then \
		echo "d3-copy: $(D3_SRC) is up to date"; \
	else \
		mkdir -p $(D3_SRC) && rsync -rc --delete $(D3_SRC).new/ $(D3_SRC)/ && echo "d3-copy: wrote $(D3_SRC)"; \
	fi
	@rm -rf $(D3_SRC).new
	@$(PYTHON) $(CLIP_DIR)/design_json.py $(D3_SRC)/design.json build/3pass/src \
		--flow-config derivative/3pass/config.mk > $(D3_ROOT)/design.json.new
	@cmp -s $(D3_ROOT)/design.json.new $(D3_ROOT)/design.json && rm $(D3_ROOT)/design.json.new || \
		mv $(D3_ROOT)/design.json.new $(D3_ROOT)/design.json

# Synthesize the copy
d3-synth: d3-copy
	@sum=$(call clip_sum,$(D3_SRC)/design.json $(D3_DIR)/config.mk $(D3_SRC)/flow/config.mk $(D3_SRC)/constraints/func.sdc $(D3_SRC)/rtl/*.sv); \
	if [ -s $(D3_RESULTS)/1_2_yosys.v ] && [ "$$(cat $(D3_RESULTS)/synth.sum 2>/dev/null)" = "$$sum" ]; then \
		echo "d3-synth: $(D3_RESULTS)/1_2_yosys.v is up to date"; \
	else \
		rm -rf $(D3_WORK) && $(D3_MAKE) synth && echo "$$sum" > $(D3_RESULTS)/synth.sum; \
	fi

d3-floorplan:
	$(D3_MAKE) floorplan

d3-place:
	$(D3_MAKE) place

d3-cts:
	$(D3_MAKE) cts

d3-grt:
	$(D3_MAKE) do-grt

d3-route-stage:
	$(D3_MAKE) $(D3_RESULTS)/5_2_route.odb

# Later stages
# The do- targets run one stage again from the database on disk.
.PHONY: d3-cts-only d3-grt-only d3-detail-only d3-route-only d3-final d3-final-only d3-clean

d3-cts-only:
	$(D3_MAKE) do-cts

d3-grt-only:
	$(D3_MAKE) do-grt

d3-detail-only:
	$(D3_MAKE) do-5_2_route

d3-final:
	$(D3_MAKE) finish

d3-final-only:
	$(D3_MAKE) do-finish
	$(D3_MAKE) do-gds

d3-clean:
	rm -rf $(D3_ROOT)

# Timing ECO on the routed database, with the base's steps on the copy
# The last swaps may take the launching registers too: on r41 the worst paths
# ran from the pass 2 LOG_L registers of the bank, clocked 79 ps after their
# capture registers.
D3_ECO = $(MAKE) --no-print-directory ECO_RESULTS=$(D3_RESULTS) PBS_ROOT=$(D3_SRC) ECO_ROUTE_THREADS=$(D3_THREADS) \
	ECO_SWAP_REGISTERS=1 ECO_REFIT=1 ECO_CLOSE=1

.PHONY: d3-eco d3-eco-bad d3-eco-swaps d3-eco-close d3-eco-close-launch

d3-eco:
	$(D3_ECO) flow-eco

d3-eco-swaps:
	$(D3_ECO) eco-swaps

# The ECO's last tail alone, from the swap step's result
d3-eco-close:
	$(D3_ECO) eco-close eco-handover

d3-eco-close-launch:
	$(D3_ECO) eco-close-launch eco-handover

d3-eco-bad:
	$(D3_ECO) flow-eco-bad

# Continuous integration through global placement
D3_PLACED_ODB = $(D3_RESULTS)/3_3_place_gp.odb

.PHONY: d3-ci-place d3-check-floorplan d3-check-floorplan-bad

d3-ci-place:
	$(D3_MAKE) $(D3_PLACED_ODB)
	CHECK_ODB=$(D3_PLACED_ODB) CHECK_SDC=$(D3_SRC)/constraints/func.sdc CHECK_GRID=1 \
		$(D3_MAKE) run RUN_SCRIPT=$(PBS_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func
	CHECK_ODB=$(D3_PLACED_ODB) CHECK_SDC=$(D3_SRC)/constraints/shift.sdc CHECK_FREE_PORTS=scan_en \
		$(D3_MAKE) run RUN_SCRIPT=$(PBS_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift

d3-check-floorplan:
	CHECK_ODB=$(D3_PLACED_ODB) $(D3_MAKE) run RUN_SCRIPT=$(PBS_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Damage three copies, which the check must refuse each for its own damage
# The copies have a rotated macro and a moved pin, one spare cluster removed,
# and one spare flop renamed without the prefix. The spare flops' scan
# exemption goes by name alone, so the renamed flop must fail the scan rule.
D3_LOGS = $(D3_WORK)/logs/asap7/pbs/base
D3_DAMAGES = macro_and_pin spare_cluster spare_flop

d3-check-floorplan-bad:
	@for damage in $(D3_DAMAGES); do \
		echo "d3-check-floorplan-bad: damaging a copy ($$damage)"; \
		CHECK_ODB=$(D3_PLACED_ODB) DAMAGED_ODB=$(D3_RESULTS)/damaged_$$damage.odb DAMAGE=$$damage \
			$(D3_MAKE) run RUN_SCRIPT=$(PBS_ROOT)/flow/damage_floorplan.tcl RUN_LOG_NAME_STEM=damage_$$damage || exit 1; \
		echo "d3-check-floorplan-bad: checking the copy ($$damage)"; \
		if CHECK_ODB=$(D3_RESULTS)/damaged_$$damage.odb $(D3_MAKE) run RUN_SCRIPT=$(PBS_ROOT)/scripts/check_floorplan.tcl \
			RUN_LOG_NAME_STEM=check_floorplan_$$damage; then \
			echo "check_floorplan passed the copy with damage $$damage"; exit 1; \
		fi; \
	done
	@echo "d3-check-floorplan-bad: reasons for refusal"
	@log=$(D3_LOGS)/check_floorplan_macro_and_pin.log; \
	grep -E '^FAIL: macro .* is R180, not (MY|R0)$$' $$log && \
	grep -Fx 'FAIL: pin in0_tvalid is on the east edge, not west' $$log || \
		{ echo "check_floorplan refused the rotated macro and moved pin for another reason"; exit 1; }
	@cluster=$$(sed -n 's/^removed spare cluster \([^ ]*\) .*/\1/p' $(D3_LOGS)/damage_spare_cluster.log); \
	test -n "$$cluster" && grep -Fx "FAIL: spare cluster $$cluster is missing" $(D3_LOGS)/check_floorplan_spare_cluster.log || \
		{ echo "check_floorplan refused the copy without a spare cluster for another reason"; exit 1; }
	@flop=$$(sed -n 's/^renamed spare flop .* to //p' $(D3_LOGS)/damage_spare_flop.log); \
	test -n "$$flop" && grep -F "FAIL: flop without scan: $$flop (" $(D3_LOGS)/check_floorplan_spare_flop.log || \
		{ echo "check_floorplan refused the copy with a renamed spare flop for another reason"; exit 1; }
	@echo "check_floorplan refused the three damaged copies as expected"

# Views of the derivative
.PHONY: d3-views d3-views-bad

d3-views:
	$(MAKE) --no-print-directory views views-check VIEWS_ODB=$(D3_FINAL) VIEWS_OUT=build/3pass/views

d3-views-bad:
	$(MAKE) --no-print-directory views-check-bad VIEWS_ODB=$(D3_FINAL) VIEWS_OUT=build/3pass/views

# Own checks on the derivative's routed block
D3_SPEF = $(PBS_ROOT)/build/signoff/pbs_3pass/parasitics
D3_CLOCK = $(MAKE) --no-print-directory CLOCK_ODB=$(D3_FINAL) CLOCK_SPEF_DIR=$(D3_SPEF) \
	CLOCK_WORK=$(PBS_ROOT)/build/checks/3pass_clock CLOCK_SCHEDULE=$(D3_DIR)/skew_schedule.csv
D3_SKEW = $(MAKE) --no-print-directory SKEW_TABLE_CLOCK=build/checks/3pass_clock \
	SKEW_TABLE_SCHEDULE=derivative/3pass/skew_schedule.csv

.PHONY: d3-clock-report d3-clock-report-bad d3-skew-table d3-skew-table-bad d3-scan-sim d3-scan-sim-bad \
	d3-four-state d3-targets d3-targets-bad d3-idle-power d3-idle-power-bad

d3-clock-report:
	$(D3_CLOCK) clock-report

d3-clock-report-bad:
	$(D3_CLOCK) clock-report-bad

d3-skew-table:
	$(D3_SKEW) skew-table SKEW_TABLE_OUT=doc/skew_schedule_3pass.rst SKEW_TABLE_TITLE="Skew schedule of the three-pass derivative"

d3-skew-table-bad:
	$(D3_SKEW) skew-table-bad VIEWS_CHECK=build/3pass/views/check

d3-scan-sim:
	$(MAKE) --no-print-directory scan-sim-final FINAL_RESULTS=$(D3_FINAL_RESULTS) FINAL_SIM_WORK=$(PBS_ROOT)/build/checks/3pass_scan_final

d3-scan-sim-bad:
	$(MAKE) --no-print-directory scan-sim-final-bad FINAL_RESULTS=$(D3_FINAL_RESULTS) FINAL_SIM_WORK=$(PBS_ROOT)/build/checks/3pass_scan_final

d3-four-state:
	FOUR_STATE_SOURCE=build/3pass/src bash scripts/four_state_sim.sh 3pass

d3-targets:
	$(MAKE) --no-print-directory check-targets CHECK_ODB=$(D3_FINAL) CHECKS_RESULTS=$(D3_RESULTS) CHECKS_WORK=build/checks/3pass_targets

# The base's floorplan beside the derivative's block must be refused too
d3-targets-bad:
	$(MAKE) --no-print-directory check-targets-bad CHECK_ODB=$(D3_FINAL) CHECKS_RESULTS=$(D3_RESULTS) CHECKS_WORK=build/checks/3pass_targets
	@test -s $(FLOW_RESULTS)/2_1_floorplan.odb || { echo "check_targets: no base floorplan to mix in"; exit 1; }
	@if CHECK_ODB=$(D3_FINAL) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb $(CHECKS_OPENROAD) scripts/check_targets.tcl \
		> build/checks/3pass_targets/check_targets_other_build.log 2>&1; then \
		echo "check_targets passed the base's floorplan beside the derivative"; exit 1; \
	fi
	@grep -E '^FAIL: the databases differ in macros' build/checks/3pass_targets/check_targets_other_build.log
	@echo "check_targets refused the base's floorplan beside the derivative as expected"

d3-idle-power:
	POWER_SOURCE=build/3pass/src $(MAKE) --no-print-directory idle-power IDLE_POWER_ODB=$(D3_FINAL) POWER_WORK=build/power_3pass

d3-idle-power-bad:
	POWER_SOURCE=build/3pass/src $(MAKE) --no-print-directory idle-power-bad IDLE_POWER_ODB=$(D3_FINAL) POWER_WORK=build/power_3pass

# Hold rst_dfe_n high throughout, which the simulation must refuse
.PHONY: d3-four-state-bad
d3-four-state-bad:
	@mkdir -p build/checks
	@if FOUR_STATE_SOURCE=build/3pass/src bash scripts/four_state_sim.sh 3pass_skip_dfe_reset +skip_dfe_reset \
		> build/checks/3pass_four_state_bad.log 2>&1; then \
		echo "four-state passed the derivative without a clk_dfe reset"; exit 1; \
	fi
	@grep -m 3 '^output X at edge' build/checks/four_state/3pass_skip_dfe_reset/sim.log || \
		{ echo "four-state failed without reporting an unknown output"; exit 1; }
	@echo "four-state refused the derivative's run without a clk_dfe reset as expected"

# Layout picture with the spare clusters marked
# PICTURE names the PNG to write, such as runs/r44_3pass_final.png.
.PHONY: d3-picture
d3-picture:
	@test -n "$(PICTURE)" || { echo "d3-picture: set PICTURE to the PNG to write"; exit 1; }
	SPARE_ODB=$(D3_FINAL) SPARE_BOXES=$(D3_ROOT)/spare_boxes.txt PBS_SPARE_PREFIX=pbs_spare_ \
		openroad -no_init -no_splash -exit $(PBS_ROOT)/scripts/spare_boxes.tcl
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) $(PBS_ROOT)/scripts/layout_picture.py $(D3_FINAL_RESULTS)/6_final.def $(PICTURE) \
		--mark $(D3_ROOT)/spare_boxes.txt
