# Idle power against full load

POWER_WORK ?= build/power
IDLE_POWER_ODB ?= build/root_gate/pbs/flow/results/asap7/pbs/base/6_final.odb

.PHONY: idle-power idle-power-bad

# Gate-level activity of the bench's idle and workload runs, power at SS
idle-power:
	POWER_WORK=$(POWER_WORK) bash scripts/idle_power.sh $(IDLE_POWER_ODB)

# Measure the idle figure over the workload's window, which the check must refuse
# This reuses the workload activity of the last idle-power run.
idle-power-bad:
	@mkdir -p $(POWER_WORK)
	@if POWER_WORK=$(POWER_WORK) POWER_IDLE_VCD=$(POWER_WORK)/workload.vcd POWER_WORKLOAD_VCD=$(POWER_WORK)/workload.vcd \
		bash scripts/idle_power.sh $(IDLE_POWER_ODB) > $(POWER_WORK)/idle_power_bad.log 2>&1; then \
		cat $(POWER_WORK)/idle_power_bad.log; \
		echo "idle-power passed with the clock running in the idle window"; exit 1; \
	fi
	@grep -E '^idle-power: idle_ratio_pct [0-9.]+ limit [0-9.]+ FAIL' $(POWER_WORK)/idle_power_bad.log || \
		{ cat $(POWER_WORK)/idle_power_bad.log; echo "idle-power failed without refusing the ratio"; exit 1; }
	@grep -E '^idle-power: idle_root_gate_mhz [0-9.]+ limit 0 FAIL' $(POWER_WORK)/idle_power_bad.log || \
		{ cat $(POWER_WORK)/idle_power_bad.log; echo "idle-power failed without seeing the root gate open"; exit 1; }
	@echo "idle-power refused the idle window with the clock running as expected"
