# Timing ECO on the routed database

# The ECO reads the routed database before fill and writes it again under the
# same name, so that fill, the final report and the GDS are rebuilt from it.
# The first run keeps the router's own result as 5_2_route_noeco.odb, and
# every run starts from that copy.
ECO_RESULTS ?= $(PBS_ROOT)/build/flow/results/asap7/pbs/base
ECO_DIR = $(ECO_RESULTS)/eco
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 10
ECO_ROUTE_THREADS ?= 8
ECO_BALANCE_BRANCHES ?= 0
ECO_SWAP_MARGIN ?= 3
ECO_SWAP_HOLD_GUARD ?= 40
ECO_LEAF_SLEW ?= 60
ECO_SWAP_REGISTERS ?= 0
ECO_REFIT ?= 0
ECO_CLOSE ?= 0
# The kit's Liberty sets max_transition to 320 ps on cell inputs
ECO_SLEW_LIMIT ?= 320
ECO_SLEW_MARGIN ?= 5

ECO_OPENROAD = nice -n 10 openroad -no_init -no_splash -exit
ECO_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PBS_ROOT=$(PBS_ROOT) \
	ECO_DIR=$(ECO_DIR) ECO_SPEF=$(ECO_DIR)/route.spef ECO_INVENTORY=$(ECO_DIR)/inventory.txt \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_BALANCE_BRANCHES=$(ECO_BALANCE_BRANCHES) \
	ECO_SWAP_MARGIN=$(ECO_SWAP_MARGIN) ECO_SWAP_HOLD_GUARD=$(ECO_SWAP_HOLD_GUARD) ECO_LEAF_SLEW=$(ECO_LEAF_SLEW) \
	ECO_SWAP_REGISTERS=$(ECO_SWAP_REGISTERS) \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4

# Run one step in its own session
# Arguments: log name, threads, step and its variables. The console shows
# only the step's own progress lines and errors, and the whole log stays in
# the ECO folder. A step that fails stops the stage.
define eco_step
	@echo "eco: step $(1)"
	@{ $(ECO_ENV) $(3) $(ECO_OPENROAD) -threads $(2) $(PBS_ROOT)/flow/eco.tcl 2>&1; echo $$? > $(ECO_DIR)/$(1).rc; } \
		| tee $(ECO_DIR)/$(1).log | grep --line-buffered -E '^eco |^Error|ERROR|Number of violations' || true
	@test "$$(cat $(ECO_DIR)/$(1).rc)" = 0 || { echo "eco: step $(1) failed, see $(ECO_DIR)/$(1).log"; exit 1; }
endef

# Run one step that may fail without stopping the stage
# Its return code stays in the ECO folder for the recipe to read.
define eco_try
	@echo "eco: step $(1)"
	@{ $(ECO_ENV) $(3) $(ECO_OPENROAD) -threads $(2) $(PBS_ROOT)/flow/eco.tcl 2>&1; echo $$? > $(ECO_DIR)/$(1).rc; } \
		| tee $(ECO_DIR)/$(1).log | grep --line-buffered -E '^eco |^Error|ERROR|Number of violations' || true
endef

# The clock gates' views as sign-off reads them
# The kit's sequential Liberty gives each clock gate's arc a when condition on
# ENA and SE, under which OpenSTA passes no edge through a gate held by case
# analysis. Sign-off times those registers, so the ECO reads copies without it.
ECO_SEQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# One round of repairs: hold, setup at SS, and hold again
# Arguments: step number, input database, extra variables. Hold is repaired
# with SS, TT and FF loaded together, so that its buffers respect setup at SS,
# and again after setup repair, which can speed up short paths.
ECO_HOLD_CORNERS = "SS TT FF"
define eco_repairs
	$(call eco_step,$(1)_hold_func,4,ECO_STEP=hold ECO_CORNER=$(ECO_HOLD_CORNERS) ECO_MODE=func ECO_INPUT=$(2) ECO_OUTPUT=$(ECO_DIR)/$(1)_hold_a.odb $(3))
	$(call eco_step,$(1)_hold_shift,4,ECO_STEP=hold ECO_CORNER=$(ECO_HOLD_CORNERS) ECO_MODE=shift ECO_INPUT=$(ECO_DIR)/$(1)_hold_a.odb ECO_OUTPUT=$(ECO_DIR)/$(1)_hold_b.odb $(3))
	$(call eco_step,$(1)_setup,4,ECO_STEP=setup ECO_INPUT=$(ECO_DIR)/$(1)_hold_b.odb ECO_OUTPUT=$(ECO_DIR)/$(1)_setup.odb $(3))
	$(call eco_step,$(1)_hold_func_again,4,ECO_STEP=hold ECO_CORNER=$(ECO_HOLD_CORNERS) ECO_MODE=func ECO_INPUT=$(ECO_DIR)/$(1)_setup.odb ECO_OUTPUT=$(ECO_DIR)/$(1)_hold_c.odb $(3))
	$(call eco_step,$(1)_hold_shift_again,4,ECO_STEP=hold ECO_CORNER=$(ECO_HOLD_CORNERS) ECO_MODE=shift ECO_INPUT=$(ECO_DIR)/$(1)_hold_c.odb ECO_OUTPUT=$(ECO_DIR)/$(1)_hold.odb $(3))
endef

ECO_ROUND_2 = ECO_SPEF=$(ECO_DIR)/route_2.spef ECO_INVENTORY=$(ECO_DIR)/inventory_2.txt

.PHONY: flow-eco

flow-eco:
	@mkdir -p $(ECO_DIR)/liberty
	@test -f $(ECO_RESULTS)/5_2_route.odb || { echo "eco: no routed database in $(ECO_RESULTS)"; exit 1; }

	@# Keep the router's result, and take a new one if the flow has routed again
	@if [ ! -f $(ECO_RESULTS)/5_2_route_noeco.odb ] || \
		{ [ -f $(ECO_DIR)/output.sum ] && [ "$$(cksum < $(ECO_RESULTS)/5_2_route.odb)" != "$$(cat $(ECO_DIR)/output.sum)" ] && \
		! cmp -s $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_2_route_noeco.odb; }; then \
		echo "eco: keeping 5_2_route.odb as 5_2_route_noeco.odb"; \
		cp $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_2_route_noeco.odb; \
		if [ -f $(ECO_RESULTS)/5_2_route.sdc ]; then cp $(ECO_RESULTS)/5_2_route.sdc $(ECO_RESULTS)/5_2_route_noeco.sdc; fi; \
	fi
	@ln -sf $(ECO_RESULTS)/5_2_route_noeco.odb $(ECO_DIR)/input.odb
	@rm -f $(ECO_DIR)/*.rc $(ECO_DIR)/[2-8]_*.odb $(ECO_DIR)/chosen.* $(ECO_DIR)/trimmed.odb $(ECO_DIR)/swapped.odb $(ECO_DIR)/result.odb $(ECO_DIR)/output.sum \
		$(ECO_DIR)/refit*

	@for lib in $(ECO_SEQ_LIBS); do \
		awk '/timing_type : combinational/ {arc = 1} \
			arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {print "        "; arc = 0; next} \
			/cell_(rise|fall)/ {arc = 0} {print}' \
			$(FLOW_HOME)/platforms/asap7/lib/NLDM/$$lib > $(ECO_DIR)/liberty/$$lib || exit 1; \
		test "$$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $(ECO_DIR)/liberty/$$lib)" -lt \
			"$$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$lib)" || \
			{ echo "eco: no clock gate arc changed in $$lib"; exit 1; }; \
	done

	$(call eco_step,1_extract,4,ECO_STEP=extract ECO_INPUT=$(ECO_DIR)/input.odb)
	$(call eco_step,2_clock,4,ECO_STEP=clock)
	$(call eco_repairs,3,$(ECO_DIR)/2_clock.odb,)
	$(call eco_step,5_route,$(ECO_ROUTE_THREADS),ECO_STEP=route ECO_INPUT=$(ECO_DIR)/3_hold.odb ECO_OUTPUT=$(ECO_DIR)/5_route.odb)

	@# Repair once more on the routed result, whose new nets now have wires
	@# The first round's result stands where the second does not route.
	$(call eco_step,6_extract,4,ECO_STEP=extract ECO_INPUT=$(ECO_DIR)/5_route.odb $(ECO_ROUND_2))
	$(call eco_repairs,7,$(ECO_DIR)/5_route.odb,$(ECO_ROUND_2))
	$(call eco_try,8_route,$(ECO_ROUTE_THREADS),ECO_STEP=route ECO_INPUT=$(ECO_DIR)/7_hold.odb ECO_OUTPUT=$(ECO_DIR)/8_route.odb $(ECO_ROUND_2))

	@# Keep the second round only where its routed setup at SS is better
	@# Its repairs are timed before its new wires exist: on r11's database
	@# it reached +2.0 ps on its own timer and -18.7 ps once routed, against
	@# -7.2 ps for the first round.
	@if [ "$$(cat $(ECO_DIR)/8_route.rc)" = 0 ]; then \
		$(MAKE) --no-print-directory eco-judge-rounds; \
	else \
		echo "eco: the second round did not route, so the first round's result stands (see $(ECO_DIR)/8_route.log)"; \
		cp $(ECO_DIR)/5_route.odb $(ECO_DIR)/chosen.odb; cp $(ECO_DIR)/route_2.spef $(ECO_DIR)/chosen.spef; \
	fi

	@$(MAKE) --no-print-directory eco-swaps

# Trim, swap and hand over the chosen round
# This tail of the ECO can run again on its own from the chosen round.
.PHONY: eco-swaps

eco-swaps:
ifeq ($(ECO_REFIT),1)
	@$(MAKE) --no-print-directory eco-refit
endif
	@# Trim the macro clock pins by threshold-voltage swaps, which keep every wire
	$(call eco_step,10_trim,4,ECO_STEP=trim ECO_INPUT=$(ECO_DIR)/chosen.odb ECO_SPEF=$(ECO_DIR)/chosen.spef ECO_OUTPUT=$(ECO_DIR)/trimmed.odb)

	@# Speed up the last failing paths by threshold-voltage swaps, and keep
	@# them only where a session of their own times them better
	$(call eco_step,11_swap,4,ECO_STEP=swap ECO_INPUT=$(ECO_DIR)/trimmed.odb ECO_SPEF=$(ECO_DIR)/chosen.spef ECO_OUTPUT=$(ECO_DIR)/swapped.odb)
	$(call eco_step,12_judge_trim,4,ECO_STEP=judge ECO_INPUT=$(ECO_DIR)/trimmed.odb ECO_SPEF=$(ECO_DIR)/chosen.spef ECO_JUDGE=$(ECO_DIR)/judge_trim.txt)
	$(call eco_step,12_judge_swap,4,ECO_STEP=judge ECO_INPUT=$(ECO_DIR)/swapped.odb ECO_SPEF=$(ECO_DIR)/chosen.spef ECO_JUDGE=$(ECO_DIR)/judge_swap.txt)
	@python3 $(PBS_ROOT)/flow/eco_choose.py $(ECO_DIR)/judge_trim.txt $(ECO_DIR)/judge_swap.txt trim swaps > $(ECO_DIR)/swap_choice.txt
	@cat $(ECO_DIR)/swap_choice.txt
	@case "$$(head -1 $(ECO_DIR)/swap_choice.txt)" in \
		"trim kept") cp $(ECO_DIR)/trimmed.odb $(ECO_DIR)/result.odb ;; \
		"swaps kept") cp $(ECO_DIR)/swapped.odb $(ECO_DIR)/result.odb ;; \
		*) echo "eco: no choice after the swaps"; exit 1 ;; \
	esac

ifeq ($(ECO_CLOSE),1)
	@$(MAKE) --no-print-directory eco-close
endif

	@$(MAKE) --no-print-directory eco-handover

# Hand the result to the later stages
.PHONY: eco-handover
eco-handover:
	cp $(ECO_DIR)/result.odb $(ECO_RESULTS)/5_2_route.odb
	@if [ -f $(ECO_RESULTS)/5_2_route_noeco.sdc ]; then \
		cp $(ECO_RESULTS)/5_2_route_noeco.sdc $(ECO_RESULTS)/5_2_route.sdc; \
	else \
		cp $(ECO_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_2_route.sdc; \
	fi
	@cksum < $(ECO_RESULTS)/5_2_route.odb > $(ECO_DIR)/output.sum
	@echo "eco: wrote $(ECO_RESULTS)/5_2_route.odb"

# Close the last misses on the result: slew splits, then launch clock swaps
# Nets whose far pins come within ECO_SLEW_MARGIN percent of the slew limit
# are split (flow/eco_split.tcl) and routed; the launching clock branches of
# the paths still below ECO_SWAP_MARGIN are then swapped faster
# (flow/eco_launch.tcl) on the routed wires, and the swaps stay only where
# a session of their own times setup at SS better. Off unless ECO_CLOSE is 1
# (the base's ECO leaves it off, so that it rebuilds as before). The tail can
# run again on its own from the swap step's result (closed_input.odb).
.PHONY: eco-close eco-close-split-route eco-close-launch
eco-close:
	@if [ ! -f $(ECO_DIR)/closed_input.odb ] || ! cmp -s $(ECO_DIR)/result.odb $(ECO_DIR)/closed.odb; then \
		cp $(ECO_DIR)/result.odb $(ECO_DIR)/closed_input.odb; fi
	@rm -f $(ECO_DIR)/split*
	$(call eco_step,13_split_list,4,ECO_STEP=extract ECO_INPUT=$(ECO_DIR)/closed_input.odb ECO_SPEF=$(ECO_DIR)/split_input.spef ECO_INVENTORY=$(ECO_DIR)/split_inventory.txt)
	$(call eco_step,13_split,4,ECO_STEP=split ECO_INPUT=$(ECO_DIR)/closed_input.odb ECO_SPEF=$(ECO_DIR)/split_input.spef ECO_OUTPUT=$(ECO_DIR)/split.odb \
		ECO_SPLIT_COUNT=$(ECO_DIR)/split_count.txt ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN))
	@count="$$(cat $(ECO_DIR)/split_count.txt)"; \
	if [ "$$count" = 0 ]; then \
		echo "eco: no net to split"; \
		cp $(ECO_DIR)/closed_input.odb $(ECO_DIR)/split_route.odb; cp $(ECO_DIR)/split_input.spef $(ECO_DIR)/split_route.spef; \
	elif [ "$$count" -gt 0 ] 2>/dev/null; then \
		$(MAKE) --no-print-directory eco-close-split-route; \
	else \
		echo "eco: unreadable split count '$$count'"; exit 1; \
	fi
	@$(MAKE) --no-print-directory eco-close-launch

# The launch clock swaps alone, on the split step's routed result
eco-close-launch:
	@rm -f $(ECO_DIR)/launch* $(ECO_DIR)/closed.odb $(ECO_DIR)/close_choice.txt $(ECO_DIR)/judge_split.txt $(ECO_DIR)/judge_launch.txt
	$(call eco_step,14_launch,4,ECO_STEP=launch ECO_INPUT=$(ECO_DIR)/split_route.odb ECO_SPEF=$(ECO_DIR)/split_route.spef ECO_OUTPUT=$(ECO_DIR)/launch.odb)
	$(call eco_step,14_judge_split,4,ECO_STEP=judge ECO_INPUT=$(ECO_DIR)/split_route.odb ECO_SPEF=$(ECO_DIR)/split_route.spef ECO_JUDGE=$(ECO_DIR)/judge_split.txt)
	$(call eco_step,14_judge_launch,4,ECO_STEP=judge ECO_INPUT=$(ECO_DIR)/launch.odb ECO_SPEF=$(ECO_DIR)/split_route.spef ECO_JUDGE=$(ECO_DIR)/judge_launch.txt)
	@python3 $(PBS_ROOT)/flow/eco_choose.py $(ECO_DIR)/judge_split.txt $(ECO_DIR)/judge_launch.txt split "launch swaps" > $(ECO_DIR)/close_choice.txt
	@cat $(ECO_DIR)/close_choice.txt
	@case "$$(head -1 $(ECO_DIR)/close_choice.txt)" in \
		"split kept") cp $(ECO_DIR)/split_route.odb $(ECO_DIR)/closed.odb ;; \
		"launch swaps kept") cp $(ECO_DIR)/launch.odb $(ECO_DIR)/closed.odb ;; \
		*) echo "eco: no choice after the launch swaps"; exit 1 ;; \
	esac
	cp $(ECO_DIR)/closed.odb $(ECO_DIR)/result.odb

eco-close-split-route:
	$(call eco_step,13_split_route,$(ECO_ROUTE_THREADS),ECO_STEP=route ECO_INPUT=$(ECO_DIR)/split.odb ECO_OUTPUT=$(ECO_DIR)/split_route.odb ECO_INVENTORY=$(ECO_DIR)/split_inventory.txt)
	$(call eco_step,13_split_extract,4,ECO_STEP=extract ECO_INPUT=$(ECO_DIR)/split_route.odb ECO_SPEF=$(ECO_DIR)/split_route.spef ECO_INVENTORY=$(ECO_DIR)/split_route_inventory.txt)

# Refit the macro clock pins that the routes moved out of reach
# Where the chosen round leaves a macro clock pin outside its window for every
# threshold-voltage choice of its own cells, flow/eco_refit.tcl fits it again
# with delay cells, the routing step routes their nets, and the routed result
# becomes the chosen round for the trim. Where no pin needs it, the chosen
# round stays as it is. Off unless ECO_REFIT is 1 (the base's ECO leaves it
# off, so that it rebuilds as before).
.PHONY: eco-refit
eco-refit:
	@rm -f $(ECO_DIR)/refit*
	$(call eco_step,10_refit_list,4,ECO_STEP=extract ECO_INPUT=$(ECO_DIR)/chosen.odb ECO_SPEF=$(ECO_DIR)/refit_input.spef ECO_INVENTORY=$(ECO_DIR)/refit_inventory.txt)
	$(call eco_step,10_refit,4,ECO_STEP=refit ECO_INPUT=$(ECO_DIR)/chosen.odb ECO_SPEF=$(ECO_DIR)/chosen.spef ECO_OUTPUT=$(ECO_DIR)/refit.odb ECO_REFIT_COUNT=$(ECO_DIR)/refit_count.txt)
	@count="$$(cat $(ECO_DIR)/refit_count.txt)"; \
	if [ "$$count" = 0 ]; then \
		echo "eco: every macro clock pin can be trimmed into its window, so the chosen round stays"; \
	elif [ "$$count" -gt 0 ] 2>/dev/null; then \
		$(MAKE) --no-print-directory eco-refit-route; \
	else \
		echo "eco: unreadable refit count '$$count'"; exit 1; \
	fi

.PHONY: eco-refit-route
eco-refit-route:
	$(call eco_step,10_refit_route,$(ECO_ROUTE_THREADS),ECO_STEP=route ECO_INPUT=$(ECO_DIR)/refit.odb ECO_OUTPUT=$(ECO_DIR)/refit_route.odb ECO_INVENTORY=$(ECO_DIR)/refit_inventory.txt)
	$(call eco_step,10_refit_extract,4,ECO_STEP=extract ECO_INPUT=$(ECO_DIR)/refit_route.odb ECO_SPEF=$(ECO_DIR)/refit_route.spef ECO_INVENTORY=$(ECO_DIR)/refit_route_inventory.txt)
	cp $(ECO_DIR)/refit_route.odb $(ECO_DIR)/chosen.odb
	cp $(ECO_DIR)/refit_route.spef $(ECO_DIR)/chosen.spef
	@echo "eco: the refit's routed result is now the chosen round"

# Time both rounds' routed results at SS and keep the better
# Each is timed on its own extraction in a session of its own. A tie keeps
# the first round, which has fewer new cells.
.PHONY: eco-judge-rounds eco-judge-rounds-bad

eco-judge-rounds:
	$(call eco_step,9_extract,4,ECO_STEP=extract ECO_INPUT=$(ECO_DIR)/8_route.odb ECO_SPEF=$(ECO_DIR)/route_3.spef ECO_INVENTORY=$(ECO_DIR)/inventory_3.txt)
	$(call eco_step,9_judge_1,4,ECO_STEP=judge ECO_INPUT=$(ECO_DIR)/5_route.odb ECO_SPEF=$(ECO_DIR)/route_2.spef ECO_JUDGE=$(ECO_DIR)/judge_1.txt)
	$(call eco_step,9_judge_2,4,ECO_STEP=judge ECO_INPUT=$(ECO_DIR)/8_route.odb ECO_SPEF=$(ECO_DIR)/route_3.spef ECO_JUDGE=$(ECO_DIR)/judge_2.txt)
	@python3 $(PBS_ROOT)/flow/eco_choose.py $(ECO_DIR)/judge_1.txt $(ECO_DIR)/judge_2.txt > $(ECO_DIR)/choice.txt
	@cat $(ECO_DIR)/choice.txt
	@case "$$(head -1 $(ECO_DIR)/choice.txt)" in \
		"round 1"*) cp $(ECO_DIR)/5_route.odb $(ECO_DIR)/chosen.odb; cp $(ECO_DIR)/route_2.spef $(ECO_DIR)/chosen.spef ;; \
		"round 2"*) cp $(ECO_DIR)/8_route.odb $(ECO_DIR)/chosen.odb; cp $(ECO_DIR)/route_3.spef $(ECO_DIR)/chosen.spef ;; \
		*) echo "eco: no choice between the rounds"; exit 1 ;; \
	esac

# A figure that can't be read must stop the choice
eco-judge-rounds-bad:
	@mkdir -p $(PBS_ROOT)/build/checks/eco_choose
	@printf '%s\n' '-7.20 8' > $(PBS_ROOT)/build/checks/eco_choose/good.txt
	@printf '%s\n' 'worst' > $(PBS_ROOT)/build/checks/eco_choose/bad.txt
	@if python3 $(PBS_ROOT)/flow/eco_choose.py $(PBS_ROOT)/build/checks/eco_choose/good.txt $(PBS_ROOT)/build/checks/eco_choose/bad.txt; then \
		echo "eco: the choice took an unreadable figure"; exit 1; \
	else \
		echo "eco: the choice refused the unreadable figure as expected"; \
	fi

# Open one net of the result in a copy, which the routing check must refuse,
# remove the trunk's wire in another, which the held-wire check must refuse,
# and draw a wire beside the trunk in a third, which the clearance check must
# refuse
.PHONY: flow-eco-bad

flow-eco-bad:
	@test -f $(ECO_DIR)/result.odb || { echo "eco: run flow-eco first"; exit 1; }
	@for damage in net trunk clearance; do \
		if $(ECO_ENV) ECO_STEP=damage ECO_DAMAGE=$$damage ECO_INPUT=$(ECO_DIR)/result.odb \
			$(ECO_OPENROAD) -threads 4 $(PBS_ROOT)/flow/eco.tcl > $(ECO_DIR)/damage_$$damage.log 2>&1; then \
			echo "eco: the check passed the damaged $$damage"; exit 1; \
		else \
			grep -E '^eco |^Error' $(ECO_DIR)/damage_$$damage.log; \
			echo "eco: the check refused the damaged $$damage as expected"; \
		fi; \
	done
