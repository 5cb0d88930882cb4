# Flat timing, clock tree and scan flush across the hierarchy

FLAT_WORK = $(PROJECT_ROOT)/build/flat
FLAT_THREADS ?= 3
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty by corner: SS for slow and FF for fast, every threshold flavour, and the SRAMs' own view at both
flat_cells = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
FLAT_MACROS = $(FLAT_LIB_DIR)/fakeram7_64x256.lib $(FLAT_LIB_DIR)/fakeram7_64x28.lib
FLAT_SLOW_LIBERTY = $(call flat_cells,SS) $(FLAT_MACROS)
FLAT_FAST_LIBERTY = $(call flat_cells,FF) $(FLAT_MACROS)

# Inputs by stage: netlists and estimated parasitics from the placed databases, or the final files
FLAT_STAGE ?= place
ifeq ($(FLAT_STAGE),final)
FLAT_TOP_NETLIST ?= $(top_RESULTS)/6_final.v
FLAT_INGRESS_NETLIST ?= $(ingress_RESULTS)/6_final.v
FLAT_SLICE_NETLIST ?= $(slice_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(top_RESULTS)/6_final.spef
FLAT_INGRESS_SPEF ?= $(ingress_RESULTS)/6_final.spef
FLAT_SLICE_SPEF ?= $(slice_RESULTS)/6_final.spef
FLAT_CLOCK_TREE ?= 1
FLUSH_STAGE_ODB = 6_final.odb
else
FLAT_VIEWS = $(FLAT_WORK)/views
FLAT_TOP_NETLIST ?= $(FLAT_VIEWS)/xbar_top.v
FLAT_INGRESS_NETLIST ?= $(FLAT_VIEWS)/xbar_ingress.v
FLAT_SLICE_NETLIST ?= $(FLAT_VIEWS)/xbar_slice.v
FLAT_TOP_SPEF ?= $(FLAT_VIEWS)/xbar_top.spef
FLAT_INGRESS_SPEF ?= $(FLAT_VIEWS)/xbar_ingress.spef
FLAT_SLICE_SPEF ?= $(FLAT_VIEWS)/xbar_slice.spef
FLAT_CLOCK_TREE ?= 0
FLUSH_STAGE_ODB = 3_place.odb
endif

FLAT_TIMING_ENV = FLAT_WORK=$(FLAT_WORK) FLAT_THREADS=$(FLAT_THREADS) FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_INGRESS_NETLIST=$(FLAT_INGRESS_NETLIST) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_INGRESS_SPEF=$(FLAT_INGRESS_SPEF) \
  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SLOW_LIBERTY="$(FLAT_SLOW_LIBERTY)" FLAT_FAST_LIBERTY="$(FLAT_FAST_LIBERTY)"

.PHONY: flat-views flat-timing flat-timing-negative scan-flush-top scan-flush-top-negative

# Write each placed level's netlist and parasitics estimated from placement
define FLAT_VIEW
$(FLAT_WORK)/views/$(2).v: $$($(1)_RESULTS)/3_place.odb
	mkdir -p $(FLAT_WORK)/views
	VIEW_ODB=$$< VIEW_LIBERTY="$(FLAT_SLOW_LIBERTY)" VIEW_NETLIST=$$@ VIEW_SPEF=$(FLAT_WORK)/views/$(2).spef \
	  openroad -exit -no_init -threads 1 $(PROJECT_ROOT)/scripts/flat_views.tcl > $(FLAT_WORK)/views/$(2).log 2>&1 \
	  || { tail -5 $(FLAT_WORK)/views/$(2).log; exit 1; }
	grep '^flat_views: wrote' $(FLAT_WORK)/views/$(2).log

$(FLAT_WORK)/views/$(2).spef: $(FLAT_WORK)/views/$(2).v
endef
$(eval $(call FLAT_VIEW,top,xbar_top))
$(eval $(call FLAT_VIEW,ingress,xbar_ingress))
$(eval $(call FLAT_VIEW,slice,xbar_slice))

flat-views: $(FLAT_TOP_NETLIST) $(FLAT_INGRESS_NETLIST) $(FLAT_SLICE_NETLIST)

# Time the top with both partitions flat in both modes at both corners, with the clock arrivals in func
flat-timing: $(if $(filter place,$(FLAT_STAGE)),flat-views)
	mkdir -p $(FLAT_WORK)
	{ $(FLAT_TIMING_ENV) $(PROJECT_ROOT)/scripts/flat_timing.sh; echo $$? > $(FLAT_WORK)/flat_timing.status; } 2>&1 \
	  | tee $(FLAT_WORK)/flat_timing.log
	exit $$(cat $(FLAT_WORK)/flat_timing.status)

# Check that flat timing fails when the slices are given the ingress parasitics
flat-timing-negative: $(if $(filter place,$(FLAT_STAGE)),flat-views)
	mkdir -p $(FLAT_WORK)/negative
	if $(FLAT_TIMING_ENV) FLAT_WORK=$(FLAT_WORK)/negative FLAT_MODES=func FLAT_CORNERS=slow bash -c \
	  '. $(PROJECT_ROOT)/tests/cases/flat_timing_crossed_spef.sh && exec $(PROJECT_ROOT)/scripts/flat_timing.sh' \
	  > $(FLAT_WORK)/negative/flat_timing.log 2>&1; then \
	  echo "flat-timing-negative: flat timing passed crossed parasitics"; exit 1; \
	fi
	grep "flat_timing: FAIL .*partially annotated" $(FLAT_WORK)/negative/logs/func_slow.log
	tail -1 $(FLAT_WORK)/negative/flat_timing.log
	@echo "flat-timing-negative: failed as expected"

# Check that the port budget measurement fails when a group names a port that the slice does not have
.PHONY: port-budgets-negative
port-budgets-negative: $(if $(filter place,$(FLAT_STAGE)),flat-views)
	mkdir -p $(FLAT_WORK)/budgets_negative
	if $(FLAT_TIMING_ENV) FLAT_WORK=$(FLAT_WORK)/budgets_negative FLAT_MODES=func FLAT_CORNERS=slow FLAT_BUDGETS=1 \
	  FLAT_BUDGET_EDIT=$(PROJECT_ROOT)/tests/cases/port_budgets_stale_port.tcl $(PROJECT_ROOT)/scripts/flat_timing.sh \
	  > $(FLAT_WORK)/budgets_negative/flat_timing.log 2>&1; then \
	  echo "port-budgets-negative: flat timing passed a stale port group"; exit 1; \
	fi
	grep "^port_budgets: FAIL .*matches no pin" $(FLAT_WORK)/budgets_negative/logs/func_slow.log
	tail -1 $(FLAT_WORK)/budgets_negative/flat_timing.log
	@echo "port-budgets-negative: failed as expected"

# Chain count from SCAN_CHAINS of xbar_pkg
SCAN_FLUSH_TOP_ENV = FLUSH_SCAN_CHAINS=78 \
  FLUSH_TOP_ODB=$(top_RESULTS)/$(FLUSH_STAGE_ODB) FLUSH_INGRESS_ODB=$(ingress_RESULTS)/$(FLUSH_STAGE_ODB) \
  FLUSH_SLICE_ODB=$(slice_RESULTS)/$(FLUSH_STAGE_ODB) FLUSH_TOP_REPORT=$(top_REPORTS)/scan_chains.rpt \
  FLUSH_INGRESS_REPORT=$(ingress_REPORTS)/scan_chains.rpt FLUSH_SLICE_REPORT=$(slice_REPORTS)/scan_chains.rpt

# Shift a pattern through every top chain, across the partitions, on the placed or final databases
scan-flush-top:
	mkdir -p $(FLAT_WORK)
	{ $(SCAN_FLUSH_TOP_ENV) FLUSH_WORK=$(FLAT_WORK)/scanflush $(PROJECT_ROOT)/scripts/scan_flush_top.sh; \
	  echo $$? > $(FLAT_WORK)/scan_flush_top.status; } 2>&1 | tee $(FLAT_WORK)/scan_flush_top.log
	exit $$(cat $(FLAT_WORK)/scan_flush_top.status)

# Check that the flush fails once the top swaps the nets on two ingress scan outputs
scan-flush-top-negative:
	mkdir -p $(FLAT_WORK)
	if $(SCAN_FLUSH_TOP_ENV) FLUSH_WORK=$(FLAT_WORK)/scanflush_swap \
	  FLUSH_EDIT=$(PROJECT_ROOT)/tests/cases/scan_flush_top_swap.tcl $(PROJECT_ROOT)/scripts/scan_flush_top.sh \
	  > $(FLAT_WORK)/scan_flush_top_swap.log 2>&1; then \
	  echo "scan-flush-top-negative: the flush passed swapped chains"; exit 1; \
	fi
	grep -E '^3[67] .* FAIL$$' $(FLAT_WORK)/scan_flush_top_swap.log
	tail -1 $(FLAT_WORK)/scan_flush_top_swap.log
	@echo "scan-flush-top-negative: failed as expected"
