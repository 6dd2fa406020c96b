# Physical flow of pbs

PBS_ROOT ?= $(CURDIR)
FLOW_WORK = $(PBS_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pbs/base

# The block as handed off, after the root-gate ECO on the flow's result
FINAL_RESULTS ?= $(PBS_ROOT)/build/root_gate/pbs/flow/results/asap7/pbs/base

# Yosys maps flops to DFFHQx4, which has no scan twin, and the platform
# overwrites DONT_USE_CELLS, so the list is given on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_MAKE = nice -n 10 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PBS_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	PBS_ROOT=$(PBS_ROOT) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Scan work area
# Scan runs stop at detailed placement and keep their own work area.
SCAN_WORK = $(PBS_ROOT)/build/scan
SCAN_RESULTS = $(SCAN_WORK)/results/asap7/pbs/base
SCAN_MAKE = nice -n 10 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PBS_ROOT)/flow/config.mk \
	WORK_HOME=$(SCAN_WORK) \
	PBS_ROOT=$(PBS_ROOT) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# CI places through global placement, so its database is the one judged
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: place print-placed-odb flow-synth flow-floorplan flow-place flow-cts flow-clean ci-place check-floorplan check-floorplan-bad scan-floorplan scan-place scan-sim scan-sim-bad

# Stages
flow-synth:
	$(FLOW_MAKE) synth

flow-floorplan:
	$(FLOW_MAKE) floorplan

flow-place:
	$(FLOW_MAKE) place

place: flow-place

print-placed-odb:
	@echo $(PLACED_ODB)

flow-cts:
	$(FLOW_MAKE) cts

flow-clean:
	$(FLOW_MAKE) clean_all

# Continuous integration through global placement
ci-place:
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(PBS_ROOT)/constraints/func.sdc CHECK_GRID=1 \
		$(FLOW_MAKE) run RUN_SCRIPT=$(PBS_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(PBS_ROOT)/constraints/shift.sdc CHECK_FREE_PORTS=scan_en \
		$(FLOW_MAKE) run RUN_SCRIPT=$(PBS_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift

# Floorplan and scan targets
check-floorplan:
	CHECK_ODB=$(PLACED_ODB) $(FLOW_MAKE) run RUN_SCRIPT=$(PBS_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Rotate one macro and move one pin in a copy, which the check must refuse
check-floorplan-bad:
	CHECK_ODB=$(PLACED_ODB) DAMAGED_ODB=$(FLOW_RESULTS)/damaged.odb \
		$(FLOW_MAKE) run RUN_SCRIPT=$(PBS_ROOT)/flow/damage_floorplan.tcl RUN_LOG_NAME_STEM=damage_floorplan
	if CHECK_ODB=$(FLOW_RESULTS)/damaged.odb $(FLOW_MAKE) run RUN_SCRIPT=$(PBS_ROOT)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan_bad; then \
		echo "check_floorplan passed a damaged floorplan"; exit 1; \
	else \
		echo "check_floorplan refused the damaged floorplan as expected"; \
	fi

# Scan chains through detailed placement
scan-floorplan:
	$(SCAN_MAKE) floorplan

scan-place:
	$(SCAN_MAKE) place

# Scan shift simulation on the placed netlist
SCAN_SIM_WORK = $(SCAN_WORK)/sim
SCAN_NETLIST = $(SCAN_SIM_WORK)/3_place.v

$(SCAN_RESULTS)/3_place.odb:
	$(SCAN_MAKE) place

$(SCAN_NETLIST): $(SCAN_RESULTS)/3_place.odb
	mkdir -p $(SCAN_SIM_WORK)
	rm -f $@
	SCAN_ODB=$< SCAN_NETLIST=$@ $(SCAN_MAKE) run RUN_SCRIPT=$(PBS_ROOT)/scripts/scan_shift_sim.tcl RUN_LOG_NAME_STEM=scan_netlist
	test -s $@

scan-sim: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_NETLIST) --work $(SCAN_SIM_WORK)/pass

# Skip one flop of chain 0 in a copy, which the simulation must refuse
scan-sim-bad: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_NETLIST) --work $(SCAN_SIM_WORK)/bad --damage $(SCAN_SIM_WORK)/bad/3_place_cut.v
	if $(PYTHON) scripts/scan_shift_sim.py $(SCAN_SIM_WORK)/bad/3_place_cut.v --work $(SCAN_SIM_WORK)/bad; then \
		echo "scan_shift_sim passed a netlist with a cut chain"; exit 1; \
	else \
		echo "scan_shift_sim refused the cut chain as expected"; \
	fi

# Later stages
# The do- targets run one stage from the database on disk, so a stage can be
# run again after a script change without rebuilding the stages before it.
.PHONY: flow-route flow-route-stage flow-final flow-cts-only flow-route-only flow-grt-only flow-detail-only flow-final-only

flow-route:
	$(FLOW_MAKE) route

# Detailed route without fill, the database that the timing ECO reads
flow-route-stage:
	$(FLOW_MAKE) $(FLOW_RESULTS)/5_2_route.odb

flow-final:
	$(FLOW_MAKE) finish

flow-cts-only:
	$(FLOW_MAKE) do-cts

flow-route-only:
	$(FLOW_MAKE) do-route

# Global route alone, to be judged before detailed routing starts
flow-grt-only:
	$(FLOW_MAKE) do-grt

flow-detail-only:
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

flow-final-only:
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds

# Clock figures at both corners
# The clock tree database is judged with placement estimates, the final one
# with extracted parasitics.
CLOCK_ODB ?= $(FINAL_RESULTS)/6_final.odb
CLOCK_SCHEDULE ?= $(PBS_ROOT)/flow/skew_schedule.csv
CLOCK_SPEF_DIR ?=
CLOCK_WORK = $(PBS_ROOT)/build/checks/clock
CLOCK_OPENROAD = nice -n 10 openroad -threads 4 -no_init -no_splash -exit

.PHONY: clock-report clock-report-bad

clock-report:
	@mkdir -p $(CLOCK_WORK)
	status=0; \
	for corner in slow fast; do \
		CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner CLOCK_SCHEDULE=$(CLOCK_SCHEDULE) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) PBS_ROOT=$(PBS_ROOT) \
			$(CLOCK_OPENROAD) $(PBS_ROOT)/scripts/clock_report.tcl > $(CLOCK_WORK)/clock_$$corner.log 2>&1 || status=1; \
		grep -v "^\[\|^read\|^source\|^  " $(CLOCK_WORK)/clock_$$corner.log; \
	done; \
	exit $$status

# Arrival chain from the trunk driver to each macro clock pin at SS
CLOCK_SPEF ?= $(PBS_ROOT)/build/signoff/pbs/parasitics/SS.spef

.PHONY: clock-chain

clock-chain:
	@mkdir -p $(CLOCK_WORK)
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) PBS_ROOT=$(PBS_ROOT) \
		$(CLOCK_OPENROAD) $(PBS_ROOT)/scripts/clock_chain.tcl > $(CLOCK_WORK)/chain_slow.log 2>&1 || \
		{ grep -E '^FAIL|^Error' $(CLOCK_WORK)/chain_slow.log; exit 1; }
	@grep -v '^\[' $(CLOCK_WORK)/chain_slow.log

# Shift every intent by 40 ps in a copy, which the report must refuse
clock-report-bad:
	@mkdir -p $(CLOCK_WORK)
	awk -F, 'BEGIN {OFS = ","} NR > 1 {$$2 = $$2 + 40} {print}' $(CLOCK_SCHEDULE) > $(CLOCK_WORK)/shifted_schedule.csv
	@if CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=slow CLOCK_SCHEDULE=$(CLOCK_WORK)/shifted_schedule.csv CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) PBS_ROOT=$(PBS_ROOT) \
		$(CLOCK_OPENROAD) $(PBS_ROOT)/scripts/clock_report.tcl > $(CLOCK_WORK)/clock_bad.log 2>&1; then \
		echo "clock_report passed a schedule shifted by 40 ps"; exit 1; \
	fi
	@grep -m 3 '^FAIL: .* from its intent$$' $(CLOCK_WORK)/clock_bad.log
	@! grep '^FAIL' $(CLOCK_WORK)/clock_bad.log | grep -v ' from its intent$$' || \
		{ echo "clock_report refused the shifted schedule for another reason too"; exit 1; }
	@echo "clock_report refused the shifted schedule as expected"

# Scan shift simulation on the final netlist
FINAL_SIM_WORK = $(PBS_ROOT)/build/checks/scan_final
FINAL_NETLIST = $(FINAL_SIM_WORK)/6_final.v

.PHONY: scan-sim-final scan-sim-final-bad

$(FINAL_NETLIST): $(FINAL_RESULTS)/6_final.odb
	mkdir -p $(FINAL_SIM_WORK)
	rm -f $@
	SCAN_ODB=$< SCAN_NETLIST=$@ $(CLOCK_OPENROAD) $(PBS_ROOT)/scripts/scan_shift_sim.tcl
	test -s $@

scan-sim-final: $(FINAL_NETLIST)
	$(PYTHON) scripts/scan_shift_sim.py $(FINAL_NETLIST) --work $(FINAL_SIM_WORK)/pass

scan-sim-final-bad: $(FINAL_NETLIST)
	$(PYTHON) scripts/scan_shift_sim.py $(FINAL_NETLIST) --work $(FINAL_SIM_WORK)/bad --damage $(FINAL_SIM_WORK)/bad/6_final_cut.v
	if $(PYTHON) scripts/scan_shift_sim.py $(FINAL_SIM_WORK)/bad/6_final_cut.v --work $(FINAL_SIM_WORK)/bad; then \
		echo "scan_shift_sim passed a netlist with a cut chain"; exit 1; \
	else \
		echo "scan_shift_sim refused the cut chain as expected"; \
	fi
