# Physical flow of pbs

PBS_ROOT ?= $(CURDIR)
FLOW_WORK = $(PBS_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pbs/base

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
