# Opotiki-XBAR build

PROJECT_ROOT := $(abspath .)
SIGNOFF_CORES ?= 4
SIGNOFF = signoff run -j $(SIGNOFF_CORES)

include flow/flow.mk
include flow/eco.mk
include flow/checks.mk
include flow/scan.mk
include flow/flat.mk
include flow/signoff_scripts.mk

.DEFAULT_GOAL := all
.PHONY: all ci ci-function ci-flow ci-early ci-check model signoff

all: top-early-route pictures

# Rebuild every level to GDS and judge it
# The top's global route is built on the partitions' early views, from their trees, so that it runs beside their
# routes; its detailed route, ECO and final stage then read their final views. The detailed routes are capped as in
# the run records: nine passes at the slice, four at the ingress and five at the top. The timing ECO (flow/eco.mk)
# repairs each routed level before its final stage: the slice in four rounds (the second with the detour guides, the
# third and fourth routes of its marked nets with 16 and 24 passes), the ingress in three (the third with hold) and the top in two. Thread
# counts are those of the recorded runs, since the router's results follow them. The slice's first recorded round
# ran before the detour guides existed, which a rebuild now applies in that round too.
signoff:
	$(MAKE) slice-cts ingress-cts NUM_CORES=6
	$(MAKE) slice-views ingress-views VIEW_STAGE=4_1_cts NUM_CORES=1
	$(MAKE) top-grt NUM_CORES=3
	$(MAKE) slice-route ROUTE_PASSES=8 NUM_CORES=6
	$(MAKE) ingress-route ROUTE_PASSES=3 NUM_CORES=6
	$(MAKE) slice-eco ingress-eco NUM_CORES=6
	$(MAKE) ingress-eco-again NUM_CORES=6
	$(MAKE) slice-eco-again ECO_ROUTE_PASSES=8 NUM_CORES=6
	$(MAKE) slice-eco-again slice_ECO_DETOUR_UM= ECO_REROUTE_MARKED=1 ECO_HOLD=0 ECO_SETUP_ITERATIONS=0 \
	  ECO_ROUTE_PASSES=16 NUM_CORES=6
	$(MAKE) slice-eco-again slice_ECO_DETOUR_UM= ECO_REROUTE_MARKED=1 ECO_HOLD=0 ECO_SETUP_MARGIN=0 ECO_SETUP_ITERATIONS=0 \
	  ECO_ROUTE_PASSES=24 NUM_CORES=4
	$(MAKE) ingress-eco-again ingress_ECO_HOLD=1 HOLD_SLACK_MARGIN=3 ECO_REROUTE_MARKED=1 ECO_ROUTE_PASSES=8 NUM_CORES=6
	$(MAKE) slice-final-only ingress-final-only NUM_CORES=6
	$(MAKE) slice-views ingress-views
	$(MAKE) top-route-only ROUTE_PASSES=4 NUM_CORES=6
	$(MAKE) top-eco NUM_CORES=6
	$(MAKE) top-eco-again ECO_REROUTE_MARKED=1 NUM_CORES=8
	$(MAKE) top-final-only NUM_CORES=8
	$(SIGNOFF) signoff/xbar_slice.toml
	$(SIGNOFF) signoff/xbar_ingress.toml
	$(SIGNOFF) signoff/xbar_top.toml

# Checks of every landing: function at every level, the slice through placement, early constraints, floorplan
ci: ci-function ci-flow ci-early ci-check
	@echo "ci: all checks passed"

# Run the bench, coverage and mutants through signoff at every level
ci-function:
	$(SIGNOFF) signoff/xbar_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
	$(SIGNOFF) signoff/xbar_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice_function
	$(SIGNOFF) signoff/xbar_ingress.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_ingress_function

# Place the slice, and synthesize the other levels for their early checks
ci-flow: slice-place ingress-netlist top-netlist

# Hold each level's constraints and taps to its limits
ci-early: ci-flow
	$(SIGNOFF) signoff/xbar_slice.toml --early $(slice_RESULTS)/3_place.odb --out build/signoff/ci_slice_early
	$(SIGNOFF) signoff/xbar_ingress.toml --early $(ingress_RESULTS)/1_2_yosys.v --out build/signoff/ci_ingress_early
	$(SIGNOFF) signoff/xbar_top.toml --early $(top_RESULTS)/1_2_yosys.v --out build/signoff/ci_top_early

# Hold the placed slice to the floorplan and scan targets, and show the check fails on a bad input
ci-check: ci-flow
	$(MAKE) slice-check
	$(MAKE) check-negative

# Protocol models, outside CI
model:
	model/run_models.sh
