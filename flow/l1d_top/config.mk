# Top l1d_top

export DESIGN_NAME = l1d_top
export PLATFORM    = ihp-sg13g2

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW     = $(PROJECT_ROOT)/flow/l1d_top
COMMON_FLOW  = $(PROJECT_ROOT)/flow/common
SRAM_REF     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Sources
# The partition is a hardened block here, known only by its LEF and timing
# views, so its own sources stay out.
export SYNTH_HDL_FRONTEND = slang
WAY_ONLY_SOURCES = l1d_ecc_pkg.sv l1d_way.sv l1d_sram_512x64.sv l1d_sram_512x16.sv
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/l1d_ecc_pkg.sv \
  $(filter-out $(addprefix %/,$(WAY_ONLY_SOURCES)),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

# Set by the project Makefile: the flow SDC, or a clock-only one until it exists
export SDC_FILE ?= $(PROJECT_ROOT)/flow/sdc/l1d_top.sdc

# Tag SRAM and partition views
WAY_VIEWS ?= $(PROJECT_ROOT)/build/l1d_way/views
TAG_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(SRAM_REF)/lef/$(TAG_SRAM).lef $(WAY_VIEWS)/l1d_way.lef
WAY_GDS ?= $(PROJECT_ROOT)/build/l1d_way/final.gds
export ADDITIONAL_GDS       = $(SRAM_REF)/gds/$(TAG_SRAM).gds $(WAY_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_REF)/lib/$(TAG_SRAM)_slow_1p08V_125C.lib $(WAY_VIEWS)/l1d_way_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_REF)/lib/$(TAG_SRAM)_fast_1p32V_m55C.lib $(WAY_VIEWS)/l1d_way_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_REF)/lib/$(TAG_SRAM)_typ_1p20V_25C.lib $(WAY_VIEWS)/l1d_way_typ.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export LOAD_ADDITIONAL_FILES = 0

# Synthesis maps against the slow corner, where the clock is signed off
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
# Repair sees every corner that sign-off loads: the tag SRAMs' address pins
# have their tightest slew limit at the typical one (0.476 ns).
export CORNERS = slow typ fast
# Wire parasitics scaled per corner to what sign-off extracts
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/rc.tcl

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8470
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# Outline frozen with the RTL: 54% of the core holds the placed cells of
# every level and all SRAMs, at 3:2
export TOP_OUTLINE ?= 2701.92 1808.10
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/setup.tcl
export MAKE_TRACKS       = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL     = $(TOP_FLOW)/routing.tcl
export FOOTPRINT_TCL     = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL           = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL      = $(TOP_FLOW)/pdn_trim.tcl

# Macros are placed by floorplan.tcl; this halo only sizes the macro step's check
export MACRO_PLACE_HALO = 5 5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1


# Placement
# Scan chains are stitched once the flops have places (WAY_ODB is the
# partition's final database, where its two segments are counted), and the
# cells in the south tag channel that have no net to the outer SRAM leave it.
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/clock_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_post.tcl
export PLACE_DENSITY     = 0.60
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
# Every port gets a buffer of the top's own, the south pins in the two rows
# left along the core's edge as far as they reach. The feedthrough ports
# get none, since floorplan.tcl holds their nets: they reach the
# partitions' pins directly.
export DONT_BUFFER_PORTS = 0
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT = 100
# Margins for what detailed routing adds beyond the scaled estimates. Without
# them, single-strength gates were left on 100 to 250 fF of routed wire at
# 1.4 to 3.6 ns slew, which set sign-off's worst setup paths (-1.40 ns).
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
export SETUP_SLACK_MARGIN = 0.2

# Clock tree (the IHP fanout limit of 8 binds the tree too)
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 100
# The tree builder's latency matching for the tag SRAMs put a chain of 34
# delay buffers (3.6 ns at the slow corner) ahead of their clock pins, 2.2 ns
# after the flops, which broke hold at their inputs and setup at their pin
# registers. Without it the SRAMs are balanced as plain sinks.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL       = $(TOP_FLOW)/clock_prepare.tcl
export POST_CTS_TCL      = $(TOP_FLOW)/clock.tcl
export FLOW_SDC          = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.08

# Routing
# Global routing may end with overflows (-allow_congestion), so that
# detailed routing, which can clear a few, still runs.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/antenna.tcl
# Antennas. The hook after global routing (antenna_repair.tcl) puts a
# diode beside each input pin that the antenna check names on the global
# routes, routes the whole top globally again and repairs design rules and
# timing on the new routes. The rounds after detailed routing run in the
# ECO stage (make eco-top), not in the flow's detailed-routing step, so
# that the detailed routes before any diode are saved (5_2_route.odb) and
# the rounds can start again from them.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export TOP_ANTENNA_ITERATIONS = 0
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/antenna_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The base flow's detailed routing stops after pass 20, where its
# violations have stopped falling; the ECO stage, with up to 64 passes,
# takes the rest.
export DETAILED_ROUTE_END_ITERATION = 21

# Filler cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

export NUM_CORES ?= 8

# The stock metrics' reg-to-reg report_checks did not end within ten
# minutes after global routing (the clock muxes select the clock ahead of
# the SDC's reference pins); timing is read by the project's own reports.
export SKIP_REPORT_METRICS = 1

# The flow's own drop analysis of VSS stops the final report (PSM-0069)
# on the two TopMetal2 VSS pin shapes along the partition channel, which
# the ECO stage's first round takes off (channel_trim.tcl). VDD is still
# analysed here; sign-off's grid and IR checks judge both supplies.
export GND_NETS_VOLTAGES =
