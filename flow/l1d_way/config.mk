# Way partition l1d_way

export DESIGN_NAME = l1d_way
export PLATFORM    = ihp-sg13g2

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
WAY_FLOW     = $(PROJECT_ROOT)/flow/l1d_way
COMMON_FLOW  = $(PROJECT_ROOT)/flow/common
SRAM_REF     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  l1d_ecc_pkg.sv \
  l1d_way.sv \
  l1d_ecc_data_encode.sv \
  l1d_ecc_data_syndrome.sv \
  l1d_ecc_data_locate.sv \
  l1d_ecc_data_correct.sv \
  l1d_sram_512x64.sv \
  l1d_sram_512x16.sv \
  l1d_bist_collar.sv)

# Set by the project Makefile: the flow SDC, or a clock-only one until it exists
export SDC_FILE ?= $(PROJECT_ROOT)/flow/sdc/l1d_way.sdc

# SRAM views
WAY_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach m,$(WAY_SRAMS),$(SRAM_REF)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(WAY_SRAMS),$(SRAM_REF)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(WAY_SRAMS),$(SRAM_REF)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(WAY_SRAMS),$(SRAM_REF)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(WAY_SRAMS),$(SRAM_REF)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export LOAD_ADDITIONAL_FILES = 0

# Synthesis maps against the slow corner, where the clock is signed off
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8470
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# Outline frozen with the RTL: the SRAM row's width, and half the top's
# core height less the channel between the rows of partitions
export WAY_OUTLINE ?= 1040.64 880.74
export PRE_FLOORPLAN_TCL = $(WAY_FLOW)/setup.tcl
export MAKE_TRACKS       = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL     = $(COMMON_FLOW)/routing.tcl
export FOOTPRINT_TCL     = $(WAY_FLOW)/floorplan.tcl
export PDN_TCL           = $(WAY_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The SRAMs are placed by floorplan.tcl; these halos only guide the macro step
export MACRO_PLACE_HALO = 12 12

# Placement
export POST_GLOBAL_PLACE_TCL = $(WAY_FLOW)/placement.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_repair.tcl
export PLACE_DENSITY     = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT = 100

# Repair margins
# Sign-off extracts at the maximum RC, 12% over the flow's nominal rules,
# so slew, capacitance and setup are repaired with room to spare. The
# SRAMs' data inputs (0.6 ns at the slow corner) and outputs (64 fF) and
# the unregistered syndrome flags are the tightest.
export CAP_MARGIN  = 50
export SLEW_MARGIN = 40
export SETUP_SLACK_MARGIN = 0.15

# Clock tree (the IHP fanout limit of 8 binds the tree too)
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(WAY_FLOW)/clock.tcl
export FLOW_SDC          = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(WAY_FLOW)/antenna.tcl
export POST_DETAIL_ROUTE_TCL = $(WAY_FLOW)/sram_diodes.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Filler cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

export NUM_CORES = 4
