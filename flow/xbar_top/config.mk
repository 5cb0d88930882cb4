# Top level flow settings

PROJECT_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR := $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = xbar_top
export DESIGN_NICKNAME = xbar_top

# Synthesis, with both partitions as black boxes
RTL_PACKAGES = $(PROJECT_ROOT)/rtl/slice/xbar_slice_pkg.sv $(PROJECT_ROOT)/rtl/common/xbar_pkg.sv
export VERILOG_FILES = $(RTL_PACKAGES) \
  $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/ingress/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = xbar_ingress xbar_slice
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/xbar_top/synth_blackboxes.tcl
# The slice RTL is read for its ports, so its SRAMs need their Liberty as black boxes too
export ADDITIONAL_LIBS = $(foreach macro,fakeram7_64x256 fakeram7_64x28,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SDC_FILE = $(PROJECT_ROOT)/constraints/xbar_top_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
# Leave adders to the generic map and ABC, since the platform's full-adder map builds ripple chains
export ADDER_MAP_FILE :=

# Partition views: each partition's abstract and its timing view per corner, from its own build
INGRESS_VIEWS ?= $(PROJECT_ROOT)/build/ingress/views
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/slice/views
export ADDITIONAL_LEFS = $(INGRESS_VIEWS)/xbar_ingress.lef $(SLICE_VIEWS)/xbar_slice.lef
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/ingress/results/asap7/xbar_ingress/base/6_final.gds \
  $(PROJECT_ROOT)/build/slice/results/asap7/xbar_slice/base/6_final.gds
PARTITION_SLOW_LIBS = $(wildcard $(INGRESS_VIEWS)/xbar_ingress_slow.lib $(SLICE_VIEWS)/xbar_slice_slow.lib)
PARTITION_FAST_LIBS = $(wildcard $(INGRESS_VIEWS)/xbar_ingress_fast.lib $(SLICE_VIEWS)/xbar_slice_fast.lib)

# Corners for placement and repair, slow for setup and fast for hold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIBS)

# Floorplan: 540 um wide for the ingress strip of 530 um and four slices of 111.56 um with
# channels of 12 um. The height is 871 rows (235.17 um) for a slice of 155.25 um, the strip
# of 22.14 um and a band of 57.51 um between them, inside a margin of 1.08 um. The band's
# height is set by its east-west tracks for the broadcast, not by the cells in it. At 46.98 um
# the band's guides in top route run 8 filled every east-west track at each cut (see the run
# records), so the band is 10.8 um taller and the outline 2.28:1.
export DIE_AREA = 0 0 540.00 237.33
export CORE_AREA = 1.08 1.08 538.92 236.25
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/xbar_top/floorplan.tcl
export SCAN_CHAINS = clk 69 8 pclk 77 1
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/xbar_top/pdn.tcl

# Placement
# Fix the station valid registers halfway to their slices, then stitch the chains (post_gp_skip_io.tcl)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/xbar_top/post_gp_skip_io.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/post_detail_place.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/xbar_top/pins.tcl
export PLACE_DENSITY = 0.40
# The ports that meet a partition pin connect straight to it, and the partition buffers its own ports
export DONT_BUFFER_PORTS = 1
# Inflating cells can't relieve the broadcast between fixed partition pins, and the routability loop diverged
export GPL_ROUTABILITY_DRIVEN = 0

# Clock tree
# LVT buffers of one size, as in the partitions, to keep the whole hierarchy's insertion delay low
export PRE_CTS_TCL = $(FLOW_DIR)/xbar_top/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# The top's own steps (the measured wire estimate and the earlier clock of its registers) come ahead of the common
# repair, which they source
export POST_CTS_TCL = $(FLOW_DIR)/xbar_top/post_cts.tcl
# Clock chains from the port to the partition pins (post_cts.tcl): a buffer every 60 um, the top registers' mean
# 240 ps after the slice pins, so that the stations launch about 20 ps ahead of the slices' landing registers at SS,
# and the ingress pin TOP_INGRESS_LEAD_PS ahead of that mean. At 280 ps (top route run 20, signed off at SS and FF)
# the ingress's outputs into the stations missed hold at FF by up to 54.6 ps (338 endpoints, 2,264 within 150 ps),
# and the cluster inputs into the ingress missed setup at SS by up to 46.7 ps, while neither the ingress's outputs at
# SS nor the cluster inputs at FF came within 150 ps of a miss: 60 ps less lead moves both misses to about +6 ps.
export TOP_CLOCK_CHAIN_UM = 60
export TOP_SLICE_LEAD_PS = 240
export TOP_INGRESS_LEAD_PS = 220
# Station valid registers stand this fraction of the way from their ingress pin to their slice pin
# (post_gp_skip_io.tcl). The slice's landing valid opens a lane clock gate, which its tree clocks early, so the
# slice needs it 204 ps before the edge at SS, while the stations launch after the slice's pin: halfway, the valids'
# second cycle missed setup by up to 193 ps (top route run 20) while their first had 120 to 445 ps to spare. About 130
# ps of the second cycle and 650 ps of the first are left for wire, which puts the register near 0.85.
export TOP_VALID_FRACTION = 0.85
# Broadcast repeaters (broadcast.tcl): a BUFx12f every 60 um along each trunk and a small tap above each slice pin
# (top route run 11). In trials on run 10's tree-stage database, BUFx12f every 60 um left the far slice's landing
# pins faster than BUFx16f every 80 um or BUFx8 every 50 um.
export BROADCAST_REPEATER_UM = 60
export BROADCAST_REPEATER_CELL = BUFx12f_ASAP7_75t_L
export BROADCAST_TAP_CELL = BUFx2_ASAP7_75t_R
# The trunks' rows stop this far below the strip, leaving the rows where the stations pack under their ingress pins
export BROADCAST_TRUNK_CLEAR_UM = 12
# Hold repair may use the platform's delay cells, which it otherwise bars with every *xp* cell; two or three buffers on
# each of the 2,264 broadcast bits crowded the band in top route run 7
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 10
# Repair every violating endpoint: the broadcast into the slices fails on 2,000 and more
export TNS_END_PERCENT = 100
export SETUP_REPAIR_PASSES = 3000

# Routing: signals up to M8, and M9 for supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(FLOW_DIR)/xbar_top/fastroute.tcl
# Go on to detailed routing with the overflow that the rounds leave at the slice pin rows, so that the router's own
# markers show what is left; the early routes never cleared it (see the run records). Ten rounds: early run 2 left
# 418 after ten, and more rounds on the same placement (early run 4, 22 rounds of about 4 minutes) did not decide more.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
# Repair slews before the route (pre_grt.tcl), and repair again on the route's own parasitics. With the band of
# 46.98 um the incremental route after that repair did not end, so it was skipped, and top route run 9 then left
# unbuffered broadcast wires of 400 um (-644 ps). With the taller band the route left 58 overflows, and pre_grt.tcl
# lets the incremental routes end with congestion.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/xbar_top/pre_grt.tcl
export SKIP_INCREMENTAL_REPAIR = 0
# Skip the stage's antenna step, which found no violation at the top and after which the parasitics estimate stopped
# at EST-0005; the route stage repairs antennas after detailed routing
export SKIP_ANTENNA_REPAIR = 1

# Final report
# Cells that share a net's name get a suffix, since a Verilog netlist cannot declare both
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/xbar_top/pre_final.tcl
