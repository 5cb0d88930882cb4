# Reset, threshold flavour and channel checks

CHECKS_WORK = $(PROJECT_ROOT)/build/xcheck
CHECKS_OPENROAD = openroad -exit -no_init -threads 2

.PHONY: reset-xcheck vt-share channel-width reset-xcheck-negative vt-share-negative channel-width-negative

# Simulate the top in four states through reset and watch its control outputs
reset-xcheck:
	$(PROJECT_ROOT)/scripts/reset_xcheck.sh

# Hold the placed partitions to the SLVT share
vt-share:
	VT_ODB=$(slice_RESULTS)/3_place.odb $(CHECKS_OPENROAD) $(PROJECT_ROOT)/scripts/vt_share.tcl
	VT_ODB=$(ingress_RESULTS)/3_place.odb $(CHECKS_OPENROAD) $(PROJECT_ROOT)/scripts/vt_share.tcl

# Hold the placed top to the channel width between the slices
channel-width:
	CHANNEL_ODB=$(top_RESULTS)/3_place.odb $(CHECKS_OPENROAD) $(PROJECT_ROOT)/scripts/channel_width.tcl

# Check that the reset check fails when an owed-credit counter loses its reset
reset-xcheck-negative:
	mkdir -p $(CHECKS_WORK)
	if $(PROJECT_ROOT)/scripts/reset_xcheck.sh --patch $(PROJECT_ROOT)/tests/cases/reset_xcheck_owed_credits.patch \
	  --work build/xcheck/reset_owed_credits > $(CHECKS_WORK)/reset_owed_credits.log 2>&1; then \
	  echo "reset-xcheck-negative: the check passed an unreset credit counter"; exit 1; \
	else \
	  tail -n 1 $(CHECKS_WORK)/reset_owed_credits.log; echo "reset-xcheck-negative: failed as expected"; \
	fi

# Check that the flavour check fails on a slice with SLVT cells swapped in and a lowered limit
vt-share-negative:
	mkdir -p $(CHECKS_WORK)
	SWAP_ODB=$(slice_RESULTS)/3_place.odb SWAP_OUT=$(CHECKS_WORK)/xbar_slice_slvt.odb SWAP_PERCENT=15 \
	  $(CHECKS_OPENROAD) $(PROJECT_ROOT)/tests/cases/vt_share_slvt_swap.tcl
	if VT_ODB=$(CHECKS_WORK)/xbar_slice_slvt.odb VT_LIMIT=5 $(CHECKS_OPENROAD) $(PROJECT_ROOT)/scripts/vt_share.tcl \
	  > $(CHECKS_WORK)/vt_share_low_limit.log 2>&1; then \
	  echo "vt-share-negative: the check passed an SLVT share over its limit"; exit 1; \
	else \
	  grep "vt_share:" $(CHECKS_WORK)/vt_share_low_limit.log; echo "vt-share-negative: failed as expected"; \
	fi

# Check that the channel check fails with a lowered limit
channel-width-negative:
	mkdir -p $(CHECKS_WORK)
	if CHANNEL_ODB=$(top_RESULTS)/3_place.odb CHANNEL_LIMIT=11.5 $(CHECKS_OPENROAD) \
	  $(PROJECT_ROOT)/scripts/channel_width.tcl > $(CHECKS_WORK)/channel_low_limit.log 2>&1; then \
	  echo "channel-width-negative: the check passed channels over its limit"; exit 1; \
	else \
	  grep "channel_width:" $(CHECKS_WORK)/channel_low_limit.log; echo "channel-width-negative: failed as expected"; \
	fi
