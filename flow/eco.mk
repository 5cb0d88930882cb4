# Timing ECO between route and final

# Last pass of the ECO's detailed router, counted from 0
# Passes 0 to 2 route only the nets without wires, but each still visits the whole partition: on the slice,
# pin access took 4 minutes and pass 0 over 35. With five passes the third ECO ended with no violation at the
# slice and two at the ingress (runs/partition_eco.rst), where one pass had left 3,293 and 369.
ECO_ROUTE_PASSES ?= 4
# Repair slew to this percentage under the Liberty limit
ECO_SLEW_MARGIN ?= 10
# Setup margin of the repair, in ps, against the routed wires of the nets that it changes
ECO_SETUP_MARGIN ?= 30
# Iteration caps of setup and hold repair
ECO_SETUP_ITERATIONS ?= 600
ECO_HOLD_ITERATIONS ?= 400
# 0 leaves hold unrepaired, for a setup repair that changes few nets
ECO_HOLD ?= 1
# The partitions' hold misses lie on their lane and cluster inputs against budget minima (specification, Port budgets
# of the partitions), where one buffer goes on almost every bit: at the ingress such a repair made 4,467 nets to route
# again and left 263 router violations (ECO 4), and at the slice it stopped at the cap of 10% more cells with 2,097
# hold buffers (ECO 4's first try). The ingress's ECO repairs setup and slew only. The slice's repairs hold inside,
# into its SRAMs' write words, with those inputs' hold left to the budget split (ECO_HOLD_SKIP_INPUTS).
ingress_ECO_HOLD = 0
slice_ECO_HOLD_SKIP_INPUTS = land_flit* land_valid* wake out_credit
# At the top the cluster flits and valids run from their ports to the ingress's pins over plain wires, with no room
# for a buffer, so a hold miss there lies inside the ingress. On top route run 23 the first round's hold repair spent
# its 400 iterations on in2_flit[53] (-98.1 ps by its two-corner estimate) without a buffer, and left the broadcast's
# misses into the stations unrepaired. The scan inputs meet the partitions' pins the same way: the second round,
# which left out only the cluster inputs, spent its iterations on scan_in[37] into u_ingress/scan_in[1] and kept no
# buffer (top_whole25); scan_in joined the list after that round.
top_ECO_HOLD_SKIP_INPUTS = in*_flit* in*_valid scan_in*

# How far, in um, a net's global route guides may reach beyond its pins' box before the ECO guides it over that box
# and routes it again (summed over width and height), and the margin round the box; empty keeps every guide
# The slice's band of landing registers below the north edge is full to the global router, whose incremental route
# led the first ECO's new nets up to 30 um round it (flow/common/eco.tcl).
slice_ECO_DETOUR_UM = 10
ECO_DETOUR_MARGIN_UM ?= 2
# 1 routes again the nets that the source route left in its violations, which the slice does with its detours
ECO_REROUTE_MARKED ?=

# Clock buffers to move toward their registers and size up, and the size they take
# At the ingress these five drive the 51 entry clock pins over the 60 ps clock slew limit at TT (sign-off run
# ingress_whole13), all through their routed wires. The names are those of this placement's tree: the four that the
# layout at 443d61a needed are in flow/archive.
ingress_ECO_CLOCK_BUFFERS = clock_gate_buffer9926 clock_gate_buffer9935 clock_gate_buffer9963 clock_gate_buffer9983 \
  clock_gate_buffer10016
ECO_CLOCK_BUFFER_MASTER ?= BUFx16f_ASAP7_75t_L

# Clock buffers to delay, each with the delay cell that goes in front of it, as a buffer name or register:NAME for the
# buffer that clocks that register
# None is set. On the layout at 443d61a, whose east port's arrival registers came about 55 ps before the budgets'
# mean, an HB1xp67 in front of their leaf took the ingress from -51.0 to -36.5 ps (flow/archive). In this placement
# the same leaf also clocks port 6's arrival registers and already comes about 55 ps after the entry registers that
# they feed: with the delay cell the worst path ran from port 7's arrival register into port 0's entry valid at
# -100.0 ps, 37 ps of it in the delay cell (ingress_whole13).

# Longest clock wire, in um, that the ECO leaves without a buffer (repair_clock_nets); empty leaves the clock nets alone
# At the top the reset synchronizers, accept registers, settings registers and station valids stand beside their pins,
# up to 103 um from their leaf buffer, and top route run 22 gave 72 of their clock pins more than the 60 ps slew limit
# at TT (up to 207 ps), all through routed wires (runs/top_route.rst, run 22).
top_ECO_CLOCK_WIRE_LENGTH = 60

# Clock nets, by name pattern, that the long-wire step leaves alone: at the top the root of the partitions' clocks and
# their chains and delay cells, which the tree stage balances
top_ECO_CLOCK_WIRE_SKIP = partition_clock_root_clk u_*_clock_*

# Inputs whose hold budget is zero in the scan shift mode but not in the functional constraints
ingress_ECO_HOLD_ZERO_INPUTS = port_enable[*] settings_valid rst_n slice_credit[*]

# The top's ingress clock pin, earlier by one LVT delay buffer taken out of its chain of two and the other made RVT
# On top route run 23, before its ECO and with the partitions' first ECO views (make top-ingress-margins on the
# router's database), the paths that the ingress launches kept 6.5 ps of setup at SS into the stations and -17.2 ps
# through the in<p>_credit gates to the ports, and the cluster flits it captures 27.8 ps; at FF the broadcast
# missed hold by 24.5 ps and the cluster flits by 52.2 ps. A delay buffer moves the pin about 24.7 ps at SS and
# 15.5 ps at FF, and an RVT one adds back 6.6 and 2.4 ps (Liberty tables), so this takes about 18 ps at SS and 13 ps
# at FF off the pin: about +1 ps at the credit gates, +10 ps at the flits, and hold left to the top's repair on both
# sides. The edit measured on the layout at 443d61a took three buffers out and made three RVT.
top_ECO_CHAIN = u_ingress_clock_delay* 1 1 BUFx12_ASAP7_75t_R

# Repair the routed level and hand the result to the final stage as 5_route.odb
# The router's own database (5_3_fillcell.odb) stays, so that every run of the ECO starts from it.
define ECO
.PHONY: $(1)-eco
$(1)-eco:
	rm -f $$($(1)_RESULTS)/5_4_eco.odb
	$$($(1)_RUN) ECO_STEP=extract RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$$($(1)_RUN) ECO_STEP=repair ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SETUP_ITERATIONS=$(ECO_SETUP_ITERATIONS) ECO_HOLD_ITERATIONS=$(ECO_HOLD_ITERATIONS) ECO_HOLD=$$(or $$($(1)_ECO_HOLD),$(ECO_HOLD)) \
	  ECO_CLOCK_BUFFERS="$$($(1)_ECO_CLOCK_BUFFERS)" ECO_CLOCK_BUFFER_MASTER=$(ECO_CLOCK_BUFFER_MASTER) \
	  ECO_HOLD_ZERO_INPUTS="$$($(1)_ECO_HOLD_ZERO_INPUTS)" ECO_CHAIN="$$($(1)_ECO_CHAIN)" \
	  ECO_HOLD_SKIP_INPUTS="$$($(1)_ECO_HOLD_SKIP_INPUTS)" ECO_CLOCK_DELAY="$$($(1)_ECO_CLOCK_DELAY)" \
	  ECO_CLOCK_WIRE_LENGTH="$$($(1)_ECO_CLOCK_WIRE_LENGTH)" ECO_CLOCK_WIRE_SKIP="$$($(1)_ECO_CLOCK_WIRE_SKIP)" \
	  ECO_DETOUR_UM="$$($(1)_ECO_DETOUR_UM)" ECO_DETOUR_MARGIN_UM=$(ECO_DETOUR_MARGIN_UM) \
	  ECO_REROUTE_MARKED="$$(or $$($(1)_ECO_REROUTE_MARKED),$(ECO_REROUTE_MARKED))" \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	cp $$($(1)_RESULTS)/5_4_eco.odb $$($(1)_RESULTS)/5_route.odb
endef

# A second round on the first round's routed database, with setup, slew and the level's hold repair only
# The first round's wires then stand in the repair's timing: in the ingress's sixth ECO, a rebuffer that the repair
# had placed on a strip-long net was 103 ps slow once routed, against the placement estimate that it was chosen on.
# The clock buffers, delay cells and chain edits of the first round are not made again.
define ECO_AGAIN
.PHONY: $(1)-eco-again
$(1)-eco-again:
	cp $$($(1)_RESULTS)/5_4_eco.odb $$($(1)_RESULTS)/5_4_eco_first.odb
	cp $$($(1)_REPORTS)/5_4_eco_drc.rpt $$($(1)_REPORTS)/5_4_eco_first_drc.rpt
	rm -f $$($(1)_RESULTS)/5_4_eco.odb
	$$($(1)_RUN) ECO_STEP=extract ECO_SOURCE=5_4_eco_first.odb RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_again_extract run
	$$($(1)_RUN) ECO_STEP=repair ECO_SOURCE=5_4_eco_first.odb ECO_SOURCE_DRC=5_4_eco_first_drc.rpt \
	  ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SETUP_ITERATIONS=$(ECO_SETUP_ITERATIONS) ECO_HOLD_ITERATIONS=$(ECO_HOLD_ITERATIONS) ECO_HOLD=$$(or $$($(1)_ECO_HOLD),$(ECO_HOLD)) \
	  ECO_HOLD_ZERO_INPUTS="$$($(1)_ECO_HOLD_ZERO_INPUTS)" ECO_HOLD_SKIP_INPUTS="$$($(1)_ECO_HOLD_SKIP_INPUTS)" \
	  ECO_DETOUR_UM="$$($(1)_ECO_DETOUR_UM)" ECO_DETOUR_MARGIN_UM=$(ECO_DETOUR_MARGIN_UM) \
	  ECO_REROUTE_MARKED="$$(or $$($(1)_ECO_REROUTE_MARKED),$(ECO_REROUTE_MARKED))" \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_again run
	cp $$($(1)_RESULTS)/5_4_eco.odb $$($(1)_RESULTS)/5_route.odb
endef

$(eval $(call ECO,slice))
$(eval $(call ECO,ingress))
$(eval $(call ECO,top))
$(eval $(call ECO_AGAIN,slice))
$(eval $(call ECO_AGAIN,ingress))
$(eval $(call ECO_AGAIN,top))

# Slack across the ingress's pins at the top, by direction, one corner a session, to choose ECO_CHAIN
MARGIN_STAGE ?= 6_final
.PHONY: top-ingress-margins
top-ingress-margins:
	for corner in slow fast; do \
	  libs="$$($(top_RUN) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z_]*: //p')"; \
	  MARGIN_LIBS="$$libs" MARGIN_ODB=$(top_RESULTS)/$(MARGIN_STAGE).odb MARGIN_SPEF=$(top_RESULTS)/$(MARGIN_STAGE).spef \
	    MARGIN_SDC=$(PROJECT_ROOT)/constraints/xbar_top_func.sdc MARGIN_CORNER=$$corner \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/ingress_margins.tcl || exit 1; \
	done
