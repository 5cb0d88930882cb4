# Flow targets by level

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# Keep DFFHQx4 out of synthesis, because it has no scan twin
# The platform sets this list with '=', so it is given on make's command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Stop the detailed router after this many passes, with what violations are left, for example ROUTE_PASSES=2
ROUTE_PASSES ?=

# Stages
# level: the build folder's name; design: the top module, whose config is flow/DESIGN/config.mk
define LEVEL
$(1)_CONFIG = $(PROJECT_ROOT)/flow/$(2)/config.mk
$(1)_WORK = $(PROJECT_ROOT)/build/$(1)
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(2)/base
$(1)_REPORTS = $$($(1)_WORK)/reports/asap7/$(2)/base
$(1)_RUN = $$(ORFS) DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_WORK) NUM_CORES=$$(NUM_CORES) \
  DONT_USE_CELLS="$$(DONT_USE_CELLS)" $$(if $$(ROUTE_PASSES),DETAILED_ROUTE_END_ITERATION=$$(ROUTE_PASSES))

.PHONY: $(1)-synth $(1)-netlist $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-route-only $(1)-final $(1)-final-only $(1)-abstract $(1)-views $(1)-check

$(1)-synth:
	$$($(1)_RUN) synth

# Write the synthesized netlist alone, which needs no views of the blocks inside
$(1)-netlist:
	$$($(1)_RUN) $$($(1)_RESULTS)/1_2_yosys.v

$(1)-floorplan:
	$$($(1)_RUN) floorplan

$(1)-place:
	$$($(1)_RUN) place

$(1)-cts:
	$$($(1)_RUN) cts

$(1)-grt:
	$$($(1)_RUN) grt

$(1)-route:
	$$($(1)_RUN) route

$(1)-final:
	$$($(1)_RUN) finish

# The detailed route alone, from 5_1_grt.odb, by the flow's do- targets
# The top's global route is built on the partitions' early views (VIEW_STAGE=4_1_cts). Their final views, written
# after their routes, are newer, and the stock target would start the top again from synthesis.
$(1)-route-only:
	$$($(1)_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final stage alone, from 5_route.odb, by the flow's do- targets, which don't compare dates with the earlier stages
# After a timing ECO to edited constraints, the stock target would start again from synthesis, since the SDC is newer.
$(1)-final-only:
	$$($(1)_RUN) do-finish do-gds

# Write the abstract from the placed design, so that the top can start before this level is routed
$(1)-abstract: $(1)-place
	$$($(1)_RUN) ABSTRACT_SOURCE=3_place do-generate_abstract
	cp $$($(1)_RESULTS)/$(2).lef $$($(1)_WORK)/$(2).lef

# Write the routed partition's abstract and one timing view per corner, each in a session of its own
# The typical view serves sign-off's power run at the top, which reads the typical corner.
# VIEW_STAGE=4_1_cts gives early views from the built tree, with estimated wires, so that the top can start.
# The abstract keeps its date when its content is unchanged, so that the top's stages are not rerun.
VIEW_STAGE ?= 6_final
$(1)-views:
	mkdir -p $$($(1)_WORK)/views
	for corner in slow fast typical; do \
	  libs="$$$$($$($(1)_RUN) print-$$$$(echo $$$$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z_]*: //p')"; \
	  VIEW_LIBS="$$$$libs" VIEW_ODB=$$($(1)_RESULTS)/$$(VIEW_STAGE).odb \
	    VIEW_SPEF=$$(if $$(filter 6_final,$$(VIEW_STAGE)),$$($(1)_RESULTS)/6_final.spef) PLATFORM_DIR=$$(FLOW_HOME)/platforms/asap7 \
	    VIEW_SDC_FILE=$$(shell sed -n 's/^export FLOW_SDC_FILE = //p;s/^export SDC_FILE = //p' $$($(1)_CONFIG) | head -1 | sed 's|$$$$(PROJECT_ROOT)|$(PROJECT_ROOT)|') \
	    VIEW_NAME=$(2) VIEW_LIB=$$($(1)_WORK)/views/$(2)_$$$$corner.lib VIEW_LEF=$$($(1)_WORK)/views/$(2).lef.new \
	    $$(OPENROAD) $(PROJECT_ROOT)/flow/common/write_views.tcl || exit 1; \
	done
	cmp -s $$($(1)_WORK)/views/$(2).lef.new $$($(1)_WORK)/views/$(2).lef \
	  || mv $$($(1)_WORK)/views/$(2).lef.new $$($(1)_WORK)/views/$(2).lef
	rm -f $$($(1)_WORK)/views/$(2).lef.new

# Hold the placed design to the floorplan and scan targets
$(1)-check:
	CHECK_DESIGN=$(2) CHECK_ODB=$$($(1)_RESULTS)/3_place.odb CHECK_CONFIG=$$($(1)_CONFIG) \
	  CHECK_REPORTS=$$($(1)_REPORTS) $$(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# Rerun a stage and those after it, for example slice-clean-place
$(1)-clean-%:
	$$($(1)_RUN) clean_$$*
endef

# Slice partition
$(eval $(call LEVEL,slice,xbar_slice))

# Channel usage on M3 and M5 after global routing
.PHONY: slice-channel
slice-channel: slice-grt
	CHANNEL_ODB=$(slice_RESULTS)/5_1_grt.odb $(OPENROAD) $(PROJECT_ROOT)/flow/xbar_slice/channel.tcl \
	  | tee $(slice_REPORTS)/channel.rpt

# Check that the floorplan check fails on a config with the wrong top routing layer
.PHONY: check-negative
check-negative:
	mkdir -p $(PROJECT_ROOT)/build/check
	if CHECK_DESIGN=xbar_slice CHECK_ODB=$(slice_RESULTS)/3_place.odb \
	  CHECK_CONFIG=$(PROJECT_ROOT)/tests/cases/check_floorplan_top_layer/config.mk CHECK_REPORTS=$(slice_REPORTS) \
	  $(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(PROJECT_ROOT)/build/check/top_layer.log 2>&1; then \
	  echo "check-negative: the check passed a wrong top layer"; exit 1; \
	else \
	  grep FAIL $(PROJECT_ROOT)/build/check/top_layer.log; echo "check-negative: failed as expected"; \
	fi

# Ingress partition
$(eval $(call LEVEL,ingress,xbar_ingress))

# Top level
$(eval $(call LEVEL,top,xbar_top))

# Early global route of the top with the partitions as blocks, with the congestion picture
.PHONY: top-early-route
top-early-route: top-place
	EARLY_RESULTS=$(top_RESULTS) EARLY_REPORTS=$(top_REPORTS) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(NUM_CORES) \
	  $(PROJECT_ROOT)/flow/xbar_top/early_route.tcl | tee $(top_REPORTS)/early_route.log

# Repair timing on the placed partitions and top, to judge placed timing ahead of the clock tree
.PHONY: ingress-place-repair top-place-repair
ingress-place-repair:
	$(ingress_RUN) place_repair_timing

top-place-repair:
	$(top_RUN) place_repair_timing

# Write the ingress abstract and timing views from the repaired placement, for the top
.PHONY: ingress-place-views
ingress-place-views: ingress-place-repair
	$(ingress_RUN) ABSTRACT_SOURCE=3_6_place_repair_timing do-generate_abstract
	cp $(ingress_RESULTS)/xbar_ingress.lef $(ingress_WORK)/xbar_ingress.lef

# Layout pictures of the levels, for the run records, placed or with PICTURE_STAGE=6_final routed
# The GUI draws offscreen, so no display server is needed.
PICTURE_STAGE ?= 3_place
picture_name = $(if $(filter 6_final,$(PICTURE_STAGE)),routed,placed)
.PHONY: pictures
pictures:
	for level in slice:xbar_slice:800 ingress:xbar_ingress:2400 top:xbar_top:1600; do \
	  set -- $$(echo $$level | tr : ' '); \
	  PICTURE_ODB=$(PROJECT_ROOT)/build/$$1/results/asap7/$$2/base/$(PICTURE_STAGE).odb \
	  PICTURE_PNG=$(PROJECT_ROOT)/build/$$1/$$2_$(picture_name).png PICTURE_WIDTH=$$3 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads 1 $(PROJECT_ROOT)/flow/common/picture.tcl; \
	done
