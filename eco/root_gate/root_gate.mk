# Root-gate ECO on each routed build
# The input of the root gate's enable that the clk_frm reset synchronizer
# drives moves to a sibling input of the same cell, which gives the enable
# without the reset's term, and the changed nets are routed again. In the
# same ECO, clock leaf buffers are swapped to another threshold voltage where
# a port register lies more than RG_PORT_SKEW from its clock's mean arrival
# (eco/root_gate/port_skew.tcl). RG_BUILD names the build.

RG_DIR = $(PBS_ROOT)/eco/root_gate
RG_BUILD ?= pbs

# Start, design copy, flow settings and threads of each build
RG_START_pbs = $(FLOW_RESULTS)
RG_SOURCE_pbs = $(PBS_ROOT)
RG_CONFIG_pbs = $(PBS_ROOT)/flow/config.mk
RG_THREADS_pbs = 8
RG_START_clip_count = $(CLIP_RESULTS)
RG_SOURCE_clip_count = $(CLIP_SRC)
RG_CONFIG_clip_count = $(CLIP_SRC)/flow/config.mk
RG_THREADS_clip_count = 8
RG_START_3pass = $(D3_RESULTS)
RG_SOURCE_3pass = $(D3_SRC)
RG_CONFIG_3pass = $(D3_DIR)/config.mk
RG_THREADS_3pass = $(D3_THREADS)

RG_START = $(RG_START_$(RG_BUILD))
RG_SOURCE = $(RG_SOURCE_$(RG_BUILD))
RG_CONFIG = $(RG_CONFIG_$(RG_BUILD))
RG_THREADS = $(RG_THREADS_$(RG_BUILD))
RG_WORK = $(PBS_ROOT)/build/root_gate/$(RG_BUILD)/flow
RG_RESULTS = $(RG_WORK)/results/asap7/pbs/base
RG_ECO = $(RG_RESULTS)/eco

# The ECO's own synthesis reads the RTL, not the layouts' source
RG_MAKE = nice -n 10 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(RG_CONFIG) \
	WORK_HOME=$(RG_WORK) \
	PBS_ROOT=$(RG_SOURCE) \
	PBS_LAYOUT_IDLE= \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# The specification's port register skew is 30 ps. The step aims 2 ps inside
# it, for the difference between its parasitics and sign-off's, and keeps
# the worst setup slack at 0.5 ps or its start.
RG_PORT_SKEW ?= 28.0
RG_SETUP_GUARD ?= 0.5

RG_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PBS_ROOT=$(RG_SOURCE) ECO_DIR=$(RG_ECO) \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	RG_PORT_SKEW=$(RG_PORT_SKEW) RG_SETUP_GUARD=$(RG_SETUP_GUARD)

# Run one step, of the flow's ECO (flow) or a script of this folder
# Arguments: log name, threads, flow or the script's name, variables
define rg_step
	@echo "root-gate: step $(1)"
	@{ $(RG_ENV) $(4) $(ECO_OPENROAD) -threads $(2) $(if $(filter flow,$(3)),$(RG_SOURCE)/flow/eco.tcl,$(RG_DIR)/$(3).tcl) 2>&1; \
		echo $$? > $(RG_ECO)/$(1).rc; } | tee $(RG_ECO)/$(1).log | grep --line-buffered -E '^eco |^root_gate|^FAIL|^Error|ERROR' || true
	@test "$$(cat $(RG_ECO)/$(1).rc)" = 0 || { echo "root-gate: step $(1) failed, see $(RG_ECO)/$(1).log"; exit 1; }
endef

RG_PHASES = root-gate-synth root-gate-rewire root-gate-route root-gate-skew root-gate-finish root-gate-check root-gate-check-bad
.PHONY: root-gate root-gate-all $(RG_PHASES)

root-gate:
	@for phase in $(RG_PHASES); do $(MAKE) --no-print-directory $$phase RG_BUILD=$(RG_BUILD) || exit 1; done
	@echo "root-gate: wrote $(RG_RESULTS)/6_final.odb and 6_final.gds"

root-gate-all:
	@for build in pbs clip_count 3pass; do $(MAKE) --no-print-directory root-gate RG_BUILD=$$build || exit 1; done

# Synthesize the build's design for the equivalence check
root-gate-synth:
	@test -s $(RG_SOURCE)/design.json || { echo "root-gate: no design in $(RG_SOURCE)"; exit 1; }
	@sum=$(call clip_sum,$(RG_SOURCE)/design.json $(RG_CONFIG) $(RG_SOURCE)/flow/config.mk $(RG_SOURCE)/constraints/func.sdc $(RG_SOURCE)/rtl/*.sv); \
	if [ -s $(RG_RESULTS)/1_2_yosys.v ] && [ "$$(cat $(RG_RESULTS)/synth.sum 2>/dev/null)" = "$$sum" ]; then \
		echo "root-gate: $(RG_RESULTS)/1_2_yosys.v is up to date"; \
	else \
		rm -rf $(RG_WORK) && $(RG_MAKE) synth && echo "$$sum" > $(RG_RESULTS)/synth.sum; \
	fi

# List the routed cells and nets, and move the reset's input
root-gate-rewire:
	@test -s $(RG_START)/6_final.odb || { echo "root-gate: no start database $(RG_START)/6_final.odb"; exit 1; }
	@test -d $(RG_START)/eco/liberty || { echo "root-gate: no clock gate views in $(RG_START)/eco/liberty"; exit 1; }
	@rm -rf $(RG_ECO) && mkdir -p $(RG_ECO)
	@ln -s $(RG_START)/eco/liberty $(RG_ECO)/liberty
	$(call rg_step,1_extract,4,flow,ECO_STEP=extract ECO_INPUT=$(RG_START)/6_final.odb ECO_SPEF=$(RG_ECO)/start.spef \
		ECO_INVENTORY=$(RG_ECO)/inventory.txt)
	$(call rg_step,2_rewire,1,root_gate,RG_MODE=rewire RG_INPUT=$(RG_START)/6_final.odb RG_OUTPUT=$(RG_ECO)/2_rewire.odb)

# Route the changed nets, keeping every cell and the fill
root-gate-route:
	$(call rg_step,3_route,$(RG_THREADS),flow,ECO_STEP=route ECO_METAL_ONLY=1 ECO_INPUT=$(RG_ECO)/2_rewire.odb \
		ECO_OUTPUT=$(RG_ECO)/3_route.odb ECO_INVENTORY=$(RG_ECO)/inventory.txt)

# Pull the port registers towards their clock's mean
root-gate-skew:
	$(call rg_step,4_extract,4,flow,ECO_STEP=extract ECO_INPUT=$(RG_ECO)/3_route.odb ECO_SPEF=$(RG_ECO)/route.spef \
		ECO_INVENTORY=$(RG_ECO)/inventory_route.txt)
	$(call rg_step,5_port_skew_shift,4,port_skew,ECO_STEP=port_skew ECO_MODE=shift ECO_INPUT=$(RG_ECO)/3_route.odb \
		ECO_SPEF=$(RG_ECO)/route.spef ECO_OUTPUT=$(RG_ECO)/5_port_skew_shift.odb)
	$(call rg_step,5_port_skew,4,port_skew,ECO_STEP=port_skew ECO_MODE=func ECO_INPUT=$(RG_ECO)/5_port_skew_shift.odb \
		ECO_SPEF=$(RG_ECO)/route.spef ECO_OUTPUT=$(RG_ECO)/5_port_skew.odb)

# Hand the result to the flow's final report and GDS
root-gate-finish:
	cp $(RG_ECO)/5_port_skew.odb $(RG_RESULTS)/5_route.odb
	cp $(RG_START)/5_route.sdc $(RG_RESULTS)/5_route.sdc
	rm -f $(RG_RESULTS)/6_*
	$(RG_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(RG_MAKE) do-gds

# No asynchronous reset reaches a clock gate's enable but where it restores
# what the gate clocks
root-gate-check:
	$(call rg_step,6_check,1,root_gate,RG_MODE=check RG_INPUT=$(RG_RESULTS)/6_final.odb)

# The build before the ECO, which the check must refuse
root-gate-check-bad:
	@echo "root-gate: step 7_check_bad"
	@if $(RG_ENV) RG_MODE=check RG_INPUT=$(RG_START)/6_final.odb $(ECO_OPENROAD) $(RG_DIR)/root_gate.tcl > $(RG_ECO)/7_check_bad.log 2>&1; then \
		echo "root_gate: the check passed the build before the ECO"; exit 1; \
	fi
	@grep '^FAIL: rst_frm_n reaches the enable of u_clocks.u_root_gate.u_icg' $(RG_ECO)/7_check_bad.log
	@! grep '^FAIL' $(RG_ECO)/7_check_bad.log | grep -v 'rst_frm_n reaches the enable of u_clocks.u_root_gate.u_icg' || \
		{ echo "root_gate: the check refused the build before the ECO for another reason too"; exit 1; }
	@echo "root_gate: the check refused the build before the ECO as expected"

# The ECO and its check on the placed database, for CI
# The layouts' source gives the placed block the reset's term, so the check
# refuses it and passes the rewired copy.
RG_PLACED = $(PBS_ROOT)/build/root_gate/placed

.PHONY: root-gate-placed

root-gate-placed:
	@rm -rf $(RG_PLACED) && mkdir -p $(RG_PLACED)
	@echo "root-gate: rewiring $(notdir $(PLACED_ODB))"
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RG_MODE=rewire RG_INPUT=$(PLACED_ODB) RG_OUTPUT=$(RG_PLACED)/rewired.odb \
		$(ECO_OPENROAD) $(RG_DIR)/root_gate.tcl > $(RG_PLACED)/rewire.log 2>&1 || \
		{ grep -E '^FAIL|^Error' $(RG_PLACED)/rewire.log; exit 1; }
	@grep -E '^root_gate: (term|.* moved)' $(RG_PLACED)/rewire.log
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RG_MODE=check RG_INPUT=$(RG_PLACED)/rewired.odb \
		$(ECO_OPENROAD) $(RG_DIR)/root_gate.tcl > $(RG_PLACED)/check.log 2>&1 || \
		{ grep -E '^FAIL|^Error' $(RG_PLACED)/check.log; exit 1; }
	@grep -E '^root_gate: check passed' $(RG_PLACED)/check.log
	@if PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RG_MODE=check RG_INPUT=$(PLACED_ODB) \
		$(ECO_OPENROAD) $(RG_DIR)/root_gate.tcl > $(RG_PLACED)/check_bad.log 2>&1; then \
		echo "root_gate: the check passed the placed block before the ECO"; exit 1; \
	fi
	@grep '^FAIL: rst_frm_n reaches the enable of u_clocks.u_root_gate.u_icg' $(RG_PLACED)/check_bad.log
	@echo "root_gate: the check refused the placed block before the ECO as expected"
