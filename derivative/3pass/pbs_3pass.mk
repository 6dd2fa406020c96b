# Three-pass derivative pbs_3pass
# A new layout of release 1.2's function at three reshaping passes, from a
# copy of the design with the clip-count patches and this folder's own.

D3_DIR = $(PBS_ROOT)/derivative/3pass
D3_ROOT = $(PBS_ROOT)/build/3pass
D3_SRC = $(D3_ROOT)/src
D3_WORK = $(D3_ROOT)/flow
D3_RESULTS = $(D3_WORK)/results/asap7/pbs/base
D3_PATCHES = $(CLIP_PATCHES) $(sort $(wildcard $(D3_DIR)/*.patch))
D3_THREADS = 7

D3_MAKE = nice -n 10 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(D3_DIR)/config.mk \
	WORK_HOME=$(D3_WORK) \
	PBS_ROOT=$(D3_SRC) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: d3-copy d3-synth d3-floorplan d3-place d3-cts d3-grt d3-route-stage

# Copy the design and apply the clip-count patches, then this folder's
# The copy is replaced only when its content changes. The derivative's skew
# schedule takes the place of the base's in the copy.
d3-copy:
	@rm -rf $(D3_SRC).new && mkdir -p $(D3_SRC).new
	@cp -r $(CLIP_COPIED) $(D3_SRC).new/
	@for patch in $(D3_PATCHES); do \
		echo "d3-copy: applying $$(basename $$patch)"; \
		patch -p1 -s --no-backup-if-mismatch -d $(D3_SRC).new < $$patch || exit 1; \
	done
	@cp $(D3_DIR)/skew_schedule.csv $(D3_SRC).new/flow/skew_schedule.csv
	@cd $(D3_SRC).new && $(PYTHON) model/gen_vectors.py > /dev/null
	@if diff -r -q $(D3_SRC) $(D3_SRC).new > /dev/null 2>&1; then \
		rm -rf $(D3_SRC).new; echo "d3-copy: $(D3_SRC) is up to date"; \
	else \
		rm -rf $(D3_SRC) && mv $(D3_SRC).new $(D3_SRC) && echo "d3-copy: wrote $(D3_SRC)"; \
	fi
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
