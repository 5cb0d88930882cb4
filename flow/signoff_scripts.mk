# Targets that signoff does not measure: idle power, IR drop across levels, utilization

SCRIPTS_WORK = $(PROJECT_ROOT)/build/checks
SCRIPTS_THREADS ?= 3
SCRIPTS_OPENROAD = openroad -exit -no_init -threads 1

# Layout stage that the checks read
# Only the final stage has its own netlist and parasitics. Before it, the netlist is written from the database and
# the parasitics are estimated from the placement, for example with LAYOUT_STAGE=4_1_cts.
LAYOUT_STAGE ?= 6_final
layout_odb = $($(1)_RESULTS)/$(LAYOUT_STAGE).odb
layout_netlist = $(if $(filter 6_final,$(LAYOUT_STAGE)),$($(1)_RESULTS)/6_final.v,$(call layout_odb,$(1)))
layout_spef = $(if $(filter 6_final,$(LAYOUT_STAGE)),$($(1)_RESULTS)/6_final.spef)
IDLE_POWER = POWER_THREADS=$(SCRIPTS_THREADS) $(PROJECT_ROOT)/scripts/idle_power.sh

.PHONY: idle-power-slice idle-power-ingress idle-power-top idle-power-negative
.PHONY: ir-drop-sum ir-drop-sum-negative utilization-slice utilization-ingress utilization-negative

# Compare idle with full-load standard-cell power, each level on its own netlist
idle-power-slice:
	POWER_ODB=$(call layout_odb,slice) POWER_NETLISTS="$(call layout_netlist,slice)" \
	  POWER_SPEF=$(call layout_spef,slice) $(IDLE_POWER) slice

idle-power-ingress:
	POWER_ODB=$(call layout_odb,ingress) POWER_NETLISTS="$(call layout_netlist,ingress)" \
	  POWER_SPEF=$(call layout_spef,ingress) $(IDLE_POWER) ingress

idle-power-top:
	POWER_ODB=$(call layout_odb,top) \
	  POWER_NETLISTS="$(foreach level,top slice ingress,$(call layout_netlist,$(level)))" \
	  POWER_SPEF=$(call layout_spef,top) $(IDLE_POWER) top

# Check that the power check fails on a slice whose root clock gate never closes
idle-power-negative:
	mkdir -p $(SCRIPTS_WORK)
	GATES_ODB=$(call layout_odb,slice) GATES_OUT=$(SCRIPTS_WORK)/xbar_slice_gates_open.odb \
	  $(SCRIPTS_OPENROAD) $(PROJECT_ROOT)/tests/cases/idle_power_gates_open.tcl
	if POWER_ODB=$(SCRIPTS_WORK)/xbar_slice_gates_open.odb POWER_WORK=build/checks/power/slice_gates_open \
	  $(IDLE_POWER) slice > $(SCRIPTS_WORK)/idle_power_gates_open.log 2>&1; then \
	  echo "idle-power-negative: the check passed a slice with its root clock gate open"; exit 1; \
	else \
	  grep "idle_power: FAIL xbar_slice idle .* ratio" $(SCRIPTS_WORK)/idle_power_gates_open.log \
	    || { tail -n 1 $(SCRIPTS_WORK)/idle_power_gates_open.log; exit 1; }; \
	  echo "idle-power-negative: failed as expected"; \
	fi

# Sum the IR drop of the top and its worst partition on each rail, from whole sign-off runs
IR_REPORTS = $(PROJECT_ROOT)/build/signoff
IR_DROP_SUM = python3 $(PROJECT_ROOT)/scripts/ir_drop_sum.py
ir_reports = --top $(1)/xbar_top/report.json --partition $(1)/xbar_slice/report.json \
  --partition $(1)/xbar_ingress/report.json

ir-drop-sum:
	$(IR_DROP_SUM) $(call ir_reports,$(IR_REPORTS))

# Check that the sum fails when a partition gives no drop for one rail
ir-drop-sum-negative:
	mkdir -p $(SCRIPTS_WORK)
	if $(IR_DROP_SUM) $(call ir_reports,$(PROJECT_ROOT)/tests/cases/ir_drop_sum_missing_rail) \
	  > $(SCRIPTS_WORK)/ir_drop_sum_missing_rail.log 2>&1; then \
	  echo "ir-drop-sum-negative: the sum passed a missing rail"; exit 1; \
	else \
	  grep "ir_drop_sum: FAIL xbar_ingress gives no drop for VSS" $(SCRIPTS_WORK)/ir_drop_sum_missing_rail.log \
	    || { tail -n 1 $(SCRIPTS_WORK)/ir_drop_sum_missing_rail.log; exit 1; }; \
	  echo "ir-drop-sum-negative: failed as expected"; \
	fi

# Measure the partitions' utilization, and size the core for the target
utilization-slice utilization-ingress: utilization-%:
	UTIL_DESIGN=xbar_$* UTIL_SYNTH_ODB=$($*_RESULTS)/1_synth.odb UTIL_PLACED_ODB=$($*_RESULTS)/3_place.odb \
	  UTIL_FINAL_ODB=$(call layout_odb,$*) $(SCRIPTS_OPENROAD) $(PROJECT_ROOT)/scripts/utilization.tcl

# Check that the utilization check fails on a slice with a tenth of its rows removed
utilization-negative:
	mkdir -p $(SCRIPTS_WORK)
	SHORT_ODB=$(slice_RESULTS)/3_place.odb SHORT_OUT=$(SCRIPTS_WORK)/xbar_slice_short_core.odb SHORT_PERCENT=10 \
	  $(SCRIPTS_OPENROAD) $(PROJECT_ROOT)/tests/cases/utilization_short_core.tcl
	if UTIL_DESIGN=xbar_slice UTIL_SYNTH_ODB=$(slice_RESULTS)/1_synth.odb \
	  UTIL_PLACED_ODB=$(SCRIPTS_WORK)/xbar_slice_short_core.odb UTIL_FINAL_ODB=$(slice_RESULTS)/3_place.odb \
	  $(SCRIPTS_OPENROAD) $(PROJECT_ROOT)/scripts/utilization.tcl > $(SCRIPTS_WORK)/utilization_short_core.log 2>&1; then \
	  echo "utilization-negative: the check passed an overfull core"; exit 1; \
	else \
	  grep "utilization: FAIL placed xbar_slice .* over its" $(SCRIPTS_WORK)/utilization_short_core.log \
	    || { tail -n 1 $(SCRIPTS_WORK)/utilization_short_core.log; exit 1; }; \
	  echo "utilization-negative: failed as expected"; \
	fi
