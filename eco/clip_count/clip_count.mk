# Clip-count ECO on the routed block of release 1.1

CLIP_DIR = $(PBS_ROOT)/eco/clip_count
CLIP_ROOT = $(PBS_ROOT)/build/clip_count
CLIP_SRC = $(CLIP_ROOT)/src
CLIP_WORK = $(CLIP_ROOT)/flow
CLIP_RESULTS = $(CLIP_WORK)/results/asap7/pbs/base
CLIP_ECO = $(CLIP_RESULTS)/eco
CLIP_START = $(FLOW_RESULTS)/6_final.odb
CLIP_PATCHES = $(sort $(wildcard $(CLIP_DIR)/*.patch))
CLIP_COPIED = rtl model tests tb constraints flow design.json

CLIP_MAKE = nice -n 10 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CLIP_SRC)/flow/config.mk \
	WORK_HOME=$(CLIP_WORK) \
	PBS_ROOT=$(CLIP_SRC) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Content of a list of files, to decide whether a stage must run again
clip_sum = $$(cat $(1) | sha256sum | cut -c1-16)

.PHONY: eco-copy eco-synth eco-clip-count eco-clip-count-final eco-views

# Copy the frozen design and apply the patches
# The copy is replaced only when its content changes, and its design.json
# names the files from the project's root for the sign-off command.
eco-copy:
	@rm -rf $(CLIP_SRC).new && mkdir -p $(CLIP_SRC).new
	@cp -r $(CLIP_COPIED) $(CLIP_SRC).new/
	@for patch in $(CLIP_PATCHES); do \
		echo "eco-copy: applying $$(basename $$patch)"; \
		patch -p1 -s --no-backup-if-mismatch -d $(CLIP_SRC).new < $$patch || exit 1; \
	done
	@cd $(CLIP_SRC).new && $(PYTHON) model/gen_vectors.py > /dev/null
	@if diff -r -q $(CLIP_SRC) $(CLIP_SRC).new > /dev/null 2>&1; then \
		rm -rf $(CLIP_SRC).new; echo "eco-copy: $(CLIP_SRC) is up to date"; \
	else \
		rm -rf $(CLIP_SRC) && mv $(CLIP_SRC).new $(CLIP_SRC) && echo "eco-copy: wrote $(CLIP_SRC)"; \
	fi
	@$(PYTHON) $(CLIP_DIR)/design_json.py $(CLIP_SRC)/design.json build/clip_count/src > $(CLIP_ROOT)/design.json.new
	@cmp -s $(CLIP_ROOT)/design.json.new $(CLIP_ROOT)/design.json && rm $(CLIP_ROOT)/design.json.new || \
		mv $(CLIP_ROOT)/design.json.new $(CLIP_ROOT)/design.json

# Synthesize the patched copy with the flow's own settings
eco-synth: eco-copy
	@sum=$(call clip_sum,$(CLIP_SRC)/design.json $(CLIP_SRC)/flow/config.mk $(CLIP_SRC)/constraints/func.sdc $(CLIP_SRC)/rtl/*.sv); \
	if [ -s $(CLIP_RESULTS)/1_2_yosys.v ] && [ "$$(cat $(CLIP_RESULTS)/synth.sum 2>/dev/null)" = "$$sum" ]; then \
		echo "eco-synth: $(CLIP_RESULTS)/1_2_yosys.v is up to date"; \
	else \
		rm -rf $(CLIP_WORK) && $(CLIP_MAKE) synth && echo "$$sum" > $(CLIP_RESULTS)/synth.sum; \
	fi

# Run one ECO step of this folder in its own session
# Arguments: log name, step, variables, and threads (4 when left out)
define clip_step
	$(call clip_try,$(1),$(2),$(or $(4),4),$(3))
	@test "$$(cat $(ECO_DIR)/$(1).rc)" = 0 || { echo "eco: step $(1) failed, see $(ECO_DIR)/$(1).log"; exit 1; }
endef

# Run one step that may fail, keeping its return code
# Arguments: log name, step, threads, variables
define clip_try
	@echo "eco: step $(1)"
	@{ $(ECO_ENV) ECO_STEP=$(2) $(4) $(ECO_OPENROAD) -threads $(3) $(CLIP_DIR)/eco.tcl 2>&1; echo $$? > $(ECO_DIR)/$(1).rc; } \
		| tee $(ECO_DIR)/$(1).log | grep --line-buffered -E '^eco |^Error|ERROR|Number of violations' || true
endef

CLIP_ENV = ECO_CELLS=$(ECO_DIR)/start_cells.txt ECO_REGISTERS=$(ECO_DIR)/registers.txt

# Route the changed nets
# Arguments: label, input, output, extra variables. eco_route.tcl routes them
# under the LEF's rules and refuses a shape within the LEF's spacing of the
# trunk. The nets that it lists then lose their wires in the refused
# database and are routed again with the clearance rule, up to three times.
define clip_route
	$(call clip_try,$(1),route,$(ECO_ROUTE_THREADS),ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(4))
	$(call clip_route_retry,$(1),$(3),$(4))
endef

# Arguments: label, output, extra variables
define clip_route_retry
	@for attempt in 1 2 3 4; do \
		[ "$$(cat $(ECO_DIR)/$(1)$${suffix}.rc)" != 0 ] || exit 0; \
		[ $$attempt -lt 4 ] && [ -s $(basename $(2))_close.txt ] || { echo "eco: step $(1)$${suffix} failed, see $(ECO_DIR)/$(1)$${suffix}.log"; exit 1; }; \
		mv $(basename $(2))-failed.odb $(ECO_DIR)/$(1)_refused_$$attempt.odb; \
		mv $(basename $(2))_close.txt $(ECO_DIR)/$(1)_close_$$attempt.txt; \
		echo "eco: $$(wc -l < $(ECO_DIR)/$(1)_close_$$attempt.txt) nets too close to the trunk, routing them again with the clearance rule"; \
		suffix=_again_$$attempt; \
		$(MAKE) --no-print-directory clip-route-again ECO_RESULTS=$(ECO_RESULTS) CLIP_LOG=$(1)$$suffix \
			CLIP_VARS='ECO_INPUT=$(ECO_DIR)/$(1)_refused_'$$attempt'.odb ECO_OUTPUT=$(2) ECO_REROUTE=1 \
			ECO_CLEARANCE_NETS=$(ECO_DIR)/$(1)_close_'$$attempt'.txt $(3)' || true; \
	done
endef

.PHONY: clip-route-again
clip-route-again:
	$(call clip_try,$(CLIP_LOG),route,$(ECO_ROUTE_THREADS),$(CLIP_VARS))

# One round of repairs, as the timing ECO's, with this folder's setup step
# Arguments: step number, input database, extra variables
define clip_repairs
	$(call eco_step,$(1)_hold_func,4,ECO_STEP=hold ECO_CORNER=$(ECO_HOLD_CORNERS) ECO_MODE=func ECO_INPUT=$(2) ECO_OUTPUT=$(ECO_DIR)/$(1)_hold_a.odb $(3))
	$(call eco_step,$(1)_hold_shift,4,ECO_STEP=hold ECO_CORNER=$(ECO_HOLD_CORNERS) ECO_MODE=shift ECO_INPUT=$(ECO_DIR)/$(1)_hold_a.odb ECO_OUTPUT=$(ECO_DIR)/$(1)_hold_b.odb $(3))
	$(call clip_step,$(1)_setup,setup,$(CLIP_ENV) ECO_INPUT=$(ECO_DIR)/$(1)_hold_b.odb ECO_OUTPUT=$(ECO_DIR)/$(1)_setup.odb $(3))
	$(call eco_step,$(1)_hold_func_again,4,ECO_STEP=hold ECO_CORNER=$(ECO_HOLD_CORNERS) ECO_MODE=func ECO_INPUT=$(ECO_DIR)/$(1)_setup.odb ECO_OUTPUT=$(ECO_DIR)/$(1)_hold_c.odb $(3))
	$(call eco_step,$(1)_hold_shift_again,4,ECO_STEP=hold ECO_CORNER=$(ECO_HOLD_CORNERS) ECO_MODE=shift ECO_INPUT=$(ECO_DIR)/$(1)_hold_c.odb ECO_OUTPUT=$(ECO_DIR)/$(1)_hold.odb $(3))
endef

# The ECO stage
# The flow's own ECO steps (extract, hold and setup repair, judge) run here
# with this stage's folder. They read the clock gates' Liberty copies that the
# timing ECO of the base flow wrote. Each phase can be run again on its own
# from the databases that the phase before it saved.
CLIP_PHASES = eco-clip-count-patch eco-clip-count-route eco-clip-count-repair eco-clip-count-route-repairs \
	eco-clip-count-finish

.PHONY: $(CLIP_PHASES)
$(CLIP_PHASES): ECO_RESULTS = $(CLIP_RESULTS)

eco-clip-count: eco-synth
	@for phase in $(CLIP_PHASES); do $(MAKE) --no-print-directory $$phase || exit 1; done
	@echo "eco: wrote $(CLIP_RESULTS)/6_final.odb and 6_final.gds"

# Patch, place, clock and stitch
eco-clip-count-patch:
	@test -s $(CLIP_START) || { echo "eco: no start database $(CLIP_START)"; exit 1; }
	@test -d $(FLOW_RESULTS)/eco/liberty || { echo "eco: no clock gate views in $(FLOW_RESULTS)/eco/liberty"; exit 1; }
	@test -s $(CLIP_RESULTS)/1_2_yosys.v || { echo "eco: no new synthesis, run make eco-synth"; exit 1; }
	@rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	@ln -s $(FLOW_RESULTS)/eco/liberty $(ECO_DIR)/liberty

	$(call clip_step,1_unfill,unfill,$(CLIP_ENV) ECO_INPUT=$(CLIP_START) ECO_OUTPUT=$(ECO_DIR)/1_unfilled.odb)
	$(call eco_step,2_extract,4,ECO_STEP=extract ECO_INPUT=$(ECO_DIR)/1_unfilled.odb)

	@# Compare the two syntheses and write the patch
	$(PYTHON) $(CLIP_DIR)/cones.py --base $(FLOW_RESULTS)/1_2_yosys.v --new $(CLIP_RESULTS)/1_2_yosys.v \
		--inventory $(ECO_DIR)/start_cells.txt --lef $(CLIP_LEFS) --liberty $(CLIP_LIBERTY) \
		--expect $(CLIP_EXPECTED) --tcl $(ECO_DIR)/patch.tcl --report $(ECO_DIR)/cones.json

	$(call clip_step,3_patch,patch,$(CLIP_ENV) ECO_INPUT=$(ECO_DIR)/1_unfilled.odb ECO_PATCH=$(ECO_DIR)/patch.tcl \
		ECO_FIGURES=$(ECO_DIR)/patch_figures.txt ECO_SWEPT=$(ECO_DIR)/swept_cells.txt ECO_OUTPUT=$(ECO_DIR)/3_patch.odb)
	$(call clip_step,4_place,place,$(CLIP_ENV) ECO_INPUT=$(ECO_DIR)/3_patch.odb ECO_OUTPUT=$(ECO_DIR)/4_place.odb)
	$(call clip_step,5_clock,clock,$(CLIP_ENV) ECO_INPUT=$(ECO_DIR)/4_place.odb ECO_OUTPUT=$(ECO_DIR)/5_clock.odb)
	$(call clip_step,6_scan,scan,$(CLIP_ENV) ECO_INPUT=$(ECO_DIR)/5_clock.odb ECO_OUTPUT=$(ECO_DIR)/6_scan.odb)

# Route the patch
eco-clip-count-route:
	$(call clip_route,7_route,$(ECO_DIR)/6_scan.odb,$(ECO_DIR)/7_route.odb,)

# Carry on from a refused first route
.PHONY: eco-clip-count-route-retry
eco-clip-count-route-retry: ECO_RESULTS = $(CLIP_RESULTS)
eco-clip-count-route-retry:
	$(call clip_route_retry,7_route,$(ECO_DIR)/7_route.odb,)

# Repair on the routed patch, and route the repairs
eco-clip-count-repair:
	$(call eco_step,8_extract,4,ECO_STEP=extract ECO_INPUT=$(ECO_DIR)/7_route.odb $(ECO_ROUND_2))
	$(call clip_step,9_drv,drv,$(CLIP_ENV) ECO_INPUT=$(ECO_DIR)/7_route.odb ECO_OUTPUT=$(ECO_DIR)/9_drv.odb $(ECO_ROUND_2))
	$(call clip_repairs,10,$(ECO_DIR)/9_drv.odb,$(ECO_ROUND_2))

# Route the repairs
eco-clip-count-route-repairs:
	$(call clip_route,11_route,$(ECO_DIR)/10_hold.odb,$(ECO_DIR)/11_route.odb,$(ECO_ROUND_2))
	$(call eco_step,12_extract,4,ECO_STEP=extract ECO_INPUT=$(ECO_DIR)/11_route.odb ECO_SPEF=$(ECO_DIR)/route_3.spef ECO_INVENTORY=$(ECO_DIR)/inventory_3.txt)
	$(call eco_step,13_judge,4,ECO_STEP=judge ECO_INPUT=$(ECO_DIR)/11_route.odb ECO_SPEF=$(ECO_DIR)/route_3.spef ECO_JUDGE=$(ECO_DIR)/judge.txt)

# Fill, and hand the result to the flow's final report and GDS
eco-clip-count-finish:
	$(call clip_step,14_fill,fill,$(CLIP_ENV) FILL_CELLS="$(call views_flow_variable,FILL_CELLS)" \
		ECO_INPUT=$(ECO_DIR)/11_route.odb ECO_OUTPUT=$(CLIP_RESULTS)/5_route.odb)
	cp $(FLOW_RESULTS)/5_route.sdc $(CLIP_RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory eco-clip-count-final

eco-clip-count-final:
	rm -f $(CLIP_RESULTS)/6_*
	$(CLIP_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(CLIP_MAKE) do-gds

CLIP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

# Cell functions for the cone comparison, and the existing registers that
# the change may reach: the response queue entries, which take the read value
CLIP_LIBERTY = $(foreach vt,L R SL,$(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib)))
CLIP_EXPECTED = 'u_config.u_queue.g_entry*'

# Views of the ECO build
eco-views:
	$(MAKE) --no-print-directory views views-check VIEWS_ODB=$(PBS_ROOT)/build/root_gate/clip_count/flow/results/asap7/pbs/base/6_final.odb VIEWS_OUT=build/clip_count/views

# Write the patch step's swept cells into the configuration's frozen.except
.PHONY: eco-except
eco-except:
	$(PYTHON) $(CLIP_DIR)/frozen_except.py $(CLIP_ECO)/swept_cells.txt signoff/pbs_clip_count.toml
