# Clear-on-read ECO of the three-pass derivative
# A metal-only change on the derivative's routed layout, from a copy of the
# derivative's patched copy with this folder's patches.

RC_DIR = $(PBS_ROOT)/eco/read_clear
RC_ROOT = $(PBS_ROOT)/build/read_clear
RC_SRC = $(RC_ROOT)/src
RC_WORK = $(RC_ROOT)/flow
RC_RESULTS = $(RC_WORK)/results/asap7/pbs/base
RC_PATCHES = $(sort $(wildcard $(RC_DIR)/*.patch))
RC_CONFIG = signoff/pbs_3pass_read_clear.toml

# The ECO starts from the derivative after the root-gate ECO, so its
# synthesis reads the RTL, not the layouts' source
RC_MAKE = nice -n 10 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(D3_DIR)/config.mk \
	WORK_HOME=$(RC_WORK) \
	PBS_ROOT=$(RC_SRC) \
	PBS_LAYOUT_IDLE= \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: rc-copy rc-synth rc-bench rc-mutants

# Copy the derivative's copy and apply the patches
# make d3-copy writes the derivative's copy first; this target takes it as it
# stands, so that a bench run here never rewrites the derivative's flow inputs.
rc-copy:
	@test -s $(D3_SRC)/design.json || { echo "rc-copy: no copy of the derivative, run make d3-copy"; exit 1; }
	@rm -rf $(RC_SRC).new && mkdir -p $(RC_SRC).new
	@cp -r $(D3_SRC)/. $(RC_SRC).new/
	@for patch in $(RC_PATCHES); do \
		echo "rc-copy: applying $$(basename $$patch)"; \
		patch -p1 -s --no-backup-if-mismatch -d $(RC_SRC).new < $$patch || exit 1; \
	done
	@cd $(RC_SRC).new && $(PYTHON) model/gen_vectors.py > /dev/null
	@if diff -r -q $(RC_SRC) $(RC_SRC).new > /dev/null 2>&1; then \
		echo "rc-copy: $(RC_SRC) is up to date"; \
	else \
		mkdir -p $(RC_SRC) && rsync -rc --delete $(RC_SRC).new/ $(RC_SRC)/ && echo "rc-copy: wrote $(RC_SRC)"; \
	fi
	@rm -rf $(RC_SRC).new
	@$(PYTHON) $(CLIP_DIR)/design_json.py $(RC_SRC)/design.json build/read_clear/src \
		--flow-config derivative/3pass/config.mk > $(RC_ROOT)/design.json.new
	@cmp -s $(RC_ROOT)/design.json.new $(RC_ROOT)/design.json && rm $(RC_ROOT)/design.json.new || \
		mv $(RC_ROOT)/design.json.new $(RC_ROOT)/design.json

# Synthesize the patched copy with the derivative's settings
rc-synth: rc-copy
	@sum=$(call clip_sum,$(RC_ROOT)/design.json $(D3_DIR)/config.mk $(RC_SRC)/flow/config.mk $(RC_SRC)/constraints/func.sdc $(RC_SRC)/rtl/*.sv); \
	if [ -s $(RC_RESULTS)/1_2_yosys.v ] && [ "$$(cat $(RC_RESULTS)/synth.sum 2>/dev/null)" = "$$sum" ]; then \
		echo "rc-synth: $(RC_RESULTS)/1_2_yosys.v is up to date"; \
	else \
		rm -rf $(RC_WORK) && $(RC_MAKE) synth && echo "$$sum" > $(RC_RESULTS)/synth.sum; \
	fi

# Bench on the patched copy, and with mutants and coverage
rc-bench: rc-copy
	signoff run $(RC_CONFIG) --only lock,design,bench --out build/signoff/rc_bench

rc-mutants: rc-copy
	signoff run $(RC_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/rc_mutants

# The ECO on the derivative's routed block
# Each phase saves its database in build/read_clear's eco folder and can run
# again on its own. The flow's ECO steps (extract, route) run here with the
# copy's scripts and the derivative's clock gate views.
RC_ECO = $(RC_RESULTS)/eco
RC_START = $(D3_FINAL)
RC_THREADS = $(D3_THREADS)
RC_STEP_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PBS_ROOT=$(RC_SRC) RC_DIR=$(RC_DIR) ECO_DIR=$(RC_ECO) \
	PBS_SPARE_PREFIX=pbs_spare_ MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4

# Run one step of the flow's ECO (flow) or of this folder's (own)
# Arguments: log name, threads, flow or own, variables
define rc_step
	@echo "rc-eco: step $(1)"
	@{ $(RC_STEP_ENV) $(4) $(ECO_OPENROAD) -threads $(2) $(if $(filter own,$(3)),$(RC_DIR)/eco.tcl,$(RC_SRC)/flow/eco.tcl) 2>&1; \
		echo $$? > $(RC_ECO)/$(1).rc; } | tee $(RC_ECO)/$(1).log | grep --line-buffered -E '^eco |^Error|ERROR|Number of violations' || true
	@test "$$(cat $(RC_ECO)/$(1).rc)" = 0 || { echo "rc-eco: step $(1) failed, see $(RC_ECO)/$(1).log"; exit 1; }
endef

RC_PHASES = rc-eco-patch rc-eco-route rc-eco-coupling rc-eco-timing rc-eco-finish
.PHONY: rc-eco $(RC_PHASES)

rc-eco: rc-synth
	@for phase in $(RC_PHASES); do $(MAKE) --no-print-directory $$phase || exit 1; done
	@echo "rc-eco: wrote $(RC_RESULTS)/6_final.odb and 6_final.gds"

# Join the spares to the change
rc-eco-patch:
	@test -s $(RC_START) || { echo "rc-eco: no start database $(RC_START)"; exit 1; }
	@test -d $(D3_RESULTS)/eco/liberty || { echo "rc-eco: no clock gate views in $(D3_RESULTS)/eco/liberty"; exit 1; }
	@rm -rf $(RC_ECO) && mkdir -p $(RC_ECO)
	@ln -s $(D3_RESULTS)/eco/liberty $(RC_ECO)/liberty
	$(call rc_step,1_extract,4,flow,ECO_STEP=extract ECO_INPUT=$(RC_START) ECO_SPEF=$(RC_ECO)/start.spef ECO_INVENTORY=$(RC_ECO)/inventory.txt)
	$(call rc_step,2_patch,1,own,ECO_STEP=patch ECO_INPUT=$(RC_START) ECO_OUTPUT=$(RC_ECO)/2_patch.odb RC_REPORT=$(RC_ECO)/spares.txt)
	@# Name the new synthesis's clear registers after their spares, for the
	@# equivalence check, which pairs registers by name
	$(PYTHON) $(RC_DIR)/synth_names.py $(RC_RESULTS)/1_2_yosys.v $(RC_ECO)/spares.txt $(RC_RESULTS)/1_2_yosys_spares.v

# Route the changed nets, keeping every cell and the fill
# The route runs inside a fence: routing obstructions on the free tracks next
# to every clock net on the way to a port register that keeps its wire
# (rc_fence.py), so that no routed wire, the ECO's or a neighbour's that the
# router moves, comes onto the track beside it. The fence is taken out again
# after the route.
rc-eco-route:
	$(call rc_step,3_shapes_patch,1,own,ECO_STEP=shapes ECO_INPUT=$(RC_ECO)/2_patch.odb \
		ECO_INVENTORY=$(RC_ECO)/inventory.txt RC_SHAPES=$(RC_ECO)/shapes_patch.txt RC_PORTS=$(RC_ECO)/ports_patch.txt)
	$(PYTHON) $(RC_DIR)/rc_fence.py fence $(RC_ECO)/shapes_patch.txt $(RC_ECO)/ports_patch.txt $(RC_ECO)/fence.txt
	$(call rc_step,3_fence_add,1,own,ECO_STEP=fence RC_FENCE_MODE=add RC_FENCE=$(RC_ECO)/fence.txt \
		ECO_INPUT=$(RC_ECO)/2_patch.odb ECO_OUTPUT=$(RC_ECO)/2_fence.odb)
	$(call rc_step,3_route,$(RC_THREADS),flow,ECO_STEP=route ECO_METAL_ONLY=1 ECO_INPUT=$(RC_ECO)/2_fence.odb \
		ECO_OUTPUT=$(RC_ECO)/3_fenced.odb ECO_INVENTORY=$(RC_ECO)/inventory.txt)
	$(call rc_step,3_fence_remove,1,own,ECO_STEP=fence RC_FENCE_MODE=remove RC_FENCE=$(RC_ECO)/fence.txt \
		ECO_INPUT=$(RC_ECO)/3_fenced.odb ECO_OUTPUT=$(RC_ECO)/3_route.odb)

# No routed wire on the track beside a port register's clock net
# The start's clock nets against the routed change's: the check fails where
# a clock net on the way to a port register has a new wire or another net's
# new wire on the track beside it, and lists the other clock nets that do. The
# bad case adds one touched net's wire beside a port register's clock wire to
# a copy of the routed shapes, which the check must refuse.
RC_COUPLING = $(PYTHON) $(RC_DIR)/rc_fence.py coupling $(RC_ECO)/shapes_start.txt

.PHONY: rc-coupling rc-coupling-bad

rc-eco-coupling:
	$(call rc_step,4_shapes_start,1,own,ECO_STEP=shapes ECO_INPUT=$(RC_START) RC_SHAPES=$(RC_ECO)/shapes_start.txt \
		RC_PORTS=$(RC_ECO)/ports.txt)
	$(call rc_step,4_shapes_route,1,own,ECO_STEP=shapes ECO_INPUT=$(RC_ECO)/3_route.odb \
		ECO_INVENTORY=$(RC_ECO)/inventory.txt RC_SHAPES=$(RC_ECO)/shapes_route.txt)
	$(MAKE) --no-print-directory rc-coupling

rc-coupling:
	@$(RC_COUPLING) $(RC_ECO)/shapes_route.txt $(RC_ECO)/ports.txt > $(RC_ECO)/coupling.txt; \
		status=$$?; grep -v '^note' $(RC_ECO)/coupling.txt; exit $$status

# The refusal must name the damaged clock net with the added net beside it.
rc-coupling-bad:
	@$(PYTHON) $(RC_DIR)/rc_fence.py damage $(RC_ECO)/shapes_route.txt $(RC_ECO)/ports.txt $(RC_ECO)/shapes_damaged.txt \
		| tee $(RC_ECO)/damage.txt
	@if $(RC_COUPLING) $(RC_ECO)/shapes_damaged.txt $(RC_ECO)/ports.txt > $(RC_ECO)/coupling_bad.txt; then \
		echo "the coupling check passed a wire beside a port register's clock"; exit 1; \
	fi
	@net=$$(awk '{print $$5}' $(RC_ECO)/damage.txt); clock=$$(awk '{print $$11}' $(RC_ECO)/damage.txt); \
		line=$$(grep -F "FAIL $$clock (" $(RC_ECO)/coupling_bad.txt | grep -F " $$net "); \
		test -n "$$line" || { echo "the coupling check did not name $$net beside $$clock"; exit 1; }; \
		echo "the coupling check refused the damaged copy: $$line"

# Time the clear path and the clock leaves on the routed change
rc-eco-timing:
	$(call rc_step,4_extract,4,flow,ECO_STEP=extract ECO_INPUT=$(RC_ECO)/3_route.odb ECO_SPEF=$(RC_ECO)/route.spef \
		ECO_INVENTORY=$(RC_ECO)/inventory_route.txt)
	@rm -f $(RC_ECO)/timing.txt
	$(call rc_step,5_timing_start,4,own,ECO_STEP=timing RC_LABEL=start ECO_CORNER=SS ECO_MODE=func \
		ECO_INPUT=$(RC_START) ECO_SPEF=$(RC_ECO)/start.spef RC_REPORT=$(RC_ECO)/spares.txt RC_TIMING=$(RC_ECO)/timing.txt)
	$(call rc_step,5_timing_ss,4,own,ECO_STEP=timing RC_LABEL=routed ECO_CORNER=SS ECO_MODE=func \
		ECO_INPUT=$(RC_ECO)/3_route.odb ECO_SPEF=$(RC_ECO)/route.spef RC_REPORT=$(RC_ECO)/spares.txt RC_TIMING=$(RC_ECO)/timing.txt)
	$(call rc_step,5_timing_ff,4,own,ECO_STEP=timing RC_LABEL=routed ECO_CORNER=FF ECO_MODE=func \
		ECO_INPUT=$(RC_ECO)/3_route.odb ECO_SPEF=$(RC_ECO)/route.spef RC_REPORT=$(RC_ECO)/spares.txt RC_TIMING=$(RC_ECO)/timing.txt)
	$(call rc_step,5_timing_ff_shift,4,own,ECO_STEP=timing RC_LABEL=routed ECO_CORNER=FF ECO_MODE=shift \
		ECO_INPUT=$(RC_ECO)/3_route.odb ECO_SPEF=$(RC_ECO)/route.spef RC_REPORT=$(RC_ECO)/spares.txt RC_TIMING=$(RC_ECO)/timing.txt)
	@cat $(RC_ECO)/timing.txt | grep -v " leaf "

# Hand the routed change to the flow's final report and GDS
rc-eco-finish:
	cp $(RC_ECO)/3_route.odb $(RC_RESULTS)/5_route.odb
	cp $(D3_RESULTS)/5_route.sdc $(RC_RESULTS)/5_route.sdc
	rm -f $(RC_RESULTS)/6_*
	$(RC_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(RC_MAKE) do-gds

# No asynchronous reset reaches a clock gate's enable but where it restores
# what the gate clocks, as for the derivative (eco/root_gate)
.PHONY: rc-root-gate-check

rc-root-gate-check:
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RG_MODE=check RG_INPUT=$(RC_RESULTS)/6_final.odb \
		$(ECO_OPENROAD) $(PBS_ROOT)/eco/root_gate/root_gate.tcl > $(RC_ECO)/root_gate_check.log 2>&1 || \
		{ grep -E '^FAIL|^Error' $(RC_ECO)/root_gate_check.log; exit 1; }
	@grep -E '^root_gate: [0-9]+ clock gates|check passed' $(RC_ECO)/root_gate_check.log

# Views of the ECO build
.PHONY: rc-views rc-views-bad

rc-views:
	$(MAKE) --no-print-directory views views-check VIEWS_ODB=$(RC_RESULTS)/6_final.odb VIEWS_OUT=build/read_clear/views

rc-views-bad:
	$(MAKE) --no-print-directory views-check-bad VIEWS_ODB=$(RC_RESULTS)/6_final.odb VIEWS_OUT=build/read_clear/views

# The derivative's own checks on the ECO build
RC_FINAL = $(RC_RESULTS)/6_final.odb
RC_CLOCK = $(MAKE) --no-print-directory CLOCK_ODB=$(RC_FINAL) CLOCK_SPEF_DIR=$(PBS_ROOT)/build/signoff/pbs_3pass_read_clear/parasitics \
	CLOCK_WORK=$(PBS_ROOT)/build/checks/rc_clock CLOCK_SCHEDULE=$(D3_DIR)/skew_schedule.csv
RC_SKEW = $(MAKE) --no-print-directory SKEW_TABLE_CLOCK=build/checks/rc_clock \
	SKEW_TABLE_SCHEDULE=derivative/3pass/skew_schedule.csv

.PHONY: rc-clock-report rc-clock-report-bad rc-skew-table rc-skew-table-bad rc-scan-sim rc-scan-sim-bad \
	rc-four-state rc-four-state-bad rc-targets rc-targets-bad rc-idle-power rc-idle-power-bad

rc-clock-report:
	$(RC_CLOCK) clock-report

rc-clock-report-bad:
	$(RC_CLOCK) clock-report-bad

rc-skew-table:
	$(RC_SKEW) skew-table SKEW_TABLE_OUT=doc/skew_schedule_3pass_read_clear.rst \
		SKEW_TABLE_TITLE="Skew schedule of the clear-on-read build"

rc-skew-table-bad:
	$(RC_SKEW) skew-table-bad VIEWS_CHECK=build/read_clear/views/check

rc-scan-sim:
	$(MAKE) --no-print-directory scan-sim-final FINAL_RESULTS=$(RC_RESULTS) FINAL_SIM_WORK=$(PBS_ROOT)/build/checks/rc_scan_final

rc-scan-sim-bad:
	$(MAKE) --no-print-directory scan-sim-final-bad FINAL_RESULTS=$(RC_RESULTS) FINAL_SIM_WORK=$(PBS_ROOT)/build/checks/rc_scan_final

rc-four-state:
	FOUR_STATE_SOURCE=build/read_clear/src bash scripts/four_state_sim.sh read_clear

# Hold rst_dfe_n high throughout, which the simulation must refuse
rc-four-state-bad:
	@mkdir -p build/checks
	@if FOUR_STATE_SOURCE=build/read_clear/src bash scripts/four_state_sim.sh read_clear_skip_dfe_reset +skip_dfe_reset \
		> build/checks/read_clear_four_state_bad.log 2>&1; then \
		echo "four-state passed the ECO build without a clk_dfe reset"; exit 1; \
	fi
	@grep -m 3 '^output X at edge' build/checks/four_state/read_clear_skip_dfe_reset/sim.log || \
		{ echo "four-state failed without reporting an unknown output"; exit 1; }
	@echo "four-state refused the ECO build's run without a clk_dfe reset as expected"

rc-targets:
	$(MAKE) --no-print-directory check-targets CHECK_ODB=$(RC_FINAL) CHECKS_RESULTS=$(RC_RESULTS) \
		FLOORPLAN_ODB=$(D3_RESULTS)/2_1_floorplan.odb CHECKS_WORK=build/checks/rc_targets

rc-targets-bad:
	$(MAKE) --no-print-directory check-targets-bad CHECK_ODB=$(RC_FINAL) CHECKS_RESULTS=$(RC_RESULTS) \
		FLOORPLAN_ODB=$(D3_RESULTS)/2_1_floorplan.odb CHECKS_WORK=build/checks/rc_targets

rc-idle-power:
	POWER_SOURCE=build/read_clear/src $(MAKE) --no-print-directory idle-power IDLE_POWER_ODB=$(RC_FINAL) POWER_WORK=build/power_read_clear

rc-idle-power-bad:
	POWER_SOURCE=build/read_clear/src $(MAKE) --no-print-directory idle-power-bad IDLE_POWER_ODB=$(RC_FINAL) POWER_WORK=build/power_read_clear
