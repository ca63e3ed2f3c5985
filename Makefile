# Shuozhou-L1D build

ROOT      := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
BUILD     := $(ROOT)/build
NUM_CORES := 4
# The top routes on eight threads; every run repeats at its own count.
TOP_CORES := 8
PLATFORM  := ihp-sg13g2

WAY_WORK := $(BUILD)/l1d_way
TOP_WORK := $(BUILD)/l1d_top
WAY_RESULTS := $(WAY_WORK)/results/$(PLATFORM)/l1d_way/base
TOP_RESULTS := $(TOP_WORK)/results/$(PLATFORM)/l1d_top/base

# Flow SDC per level; a clock-only one stands in until the real one exists
WAY_SDC ?= $(firstword $(wildcard $(ROOT)/flow/sdc/l1d_way.sdc) $(WAY_WORK)/clock_only.sdc)
TOP_SDC ?= $(firstword $(wildcard $(ROOT)/flow/sdc/l1d_top.sdc) $(TOP_WORK)/clock_only.sdc)

# ORFS runs serially (-j 1): under make signoff's parallel jobs its floorplan rule
# asks for 2_1_floorplan.sdc, a side file of 2_1_floorplan.odb with no rule
# of its own, before that step has run ("No rule to make target").
ORFS_WAY = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/l1d_way/config.mk WORK_HOME=$(WAY_WORK) \
  SDC_FILE=$(WAY_SDC) NUM_CORES=$(NUM_CORES)
ORFS_TOP = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/l1d_top/config.mk WORK_HOME=$(TOP_WORK) \
  SDC_FILE=$(TOP_SDC) NUM_CORES=$(TOP_CORES) WAY_VIEWS=$(WAY_WORK)/views \
  WAY_ODB=$(WAY_WORK)/final.odb

CORNERS_VIEWS := slow typ fast

.PHONY: all way top synth-way floorplan-way place-way views-way \
        synth-top floorplan-top place-top check-way check-top \
        way-step top-step clean-way clean-top
.PHONY: way-synth way-floorplan way-place way-views top-synth top-floorplan top-place

all: way top
way: place-way views-way check-way
top: place-top check-top

# Partition

$(WAY_WORK)/clock_only.sdc:
	mkdir -p $(@D)
	printf '%s\n' \
	  'create_clock -name clk -period 8.47 [get_ports clk]' \
	  'set_clock_uncertainty -setup 0.25 [all_clocks]' \
	  'set_clock_uncertainty -hold 0.05 [all_clocks]' \
	  'set_timing_derate -early 0.95' \
	  'set_timing_derate -late 1.05' > $@

synth-way: $(WAY_SDC)
	$(ORFS_WAY) synth
	cp -p $(WAY_RESULTS)/1_2_yosys.v $(WAY_WORK)/synth.v

floorplan-way: synth-way
	$(ORFS_WAY) floorplan

place-way: floorplan-way
	$(ORFS_WAY) place
	cp -p $(WAY_RESULTS)/3_place.odb $(WAY_WORK)/placed.odb
	cp -p $(WAY_RESULTS)/3_place.sdc $(WAY_WORK)/placed.sdc

cts-way: place-way
	$(ORFS_WAY) cts

route-way: cts-way
	$(ORFS_WAY) route

# Final database, GDS, netlist, SDC and extracted parasitics
final-way: route-way
	$(ORFS_WAY) finish
	for ext in odb gds v sdc spef; do cp -p $(WAY_RESULTS)/6_final.$$ext $(WAY_WORK)/final.$$ext || exit 1; done

# Timing views are written one corner a session, since with several
# corners loaded the fast view takes the slow corner's clock-to-output.
# They come from sign-off's extraction of the routed partition, one file a
# corner, under the stem 6_signoff (a copy of 6_final), because the flow's
# own extraction gives a shorter clock to the partition's outputs. CI,
# which stops at placement, takes them from the placed partition.
VIEW_SOURCE ?= 6_final
WAY_VIEW_PARASITICS := $(BUILD)/signoff/l1d_way-views

# A view is copied only when its content changes, since ORFS reruns every
# stage of the top from synthesis when a library file is newer.
update_view = cmp -s $(1) $(2) || cp $(1) $(2) || exit 1
views-way: $(if $(filter 6_final,$(VIEW_SOURCE)),final-way,place-way)
	mkdir -p $(WAY_WORK)/views
ifeq ($(VIEW_SOURCE),6_final)
	signoff run signoff/l1d_way.toml --only parasitics -j $(WAY_SIGNOFF_CORES) --out $(WAY_VIEW_PARASITICS)
	cp -p $(WAY_RESULTS)/6_final.odb $(WAY_RESULTS)/6_signoff.odb
	cp -p $(WAY_RESULTS)/6_final.sdc $(WAY_RESULTS)/6_signoff.sdc
	for corner in $(CORNERS_VIEWS); do \
	  spef=$$(ls $(WAY_VIEW_PARASITICS)/parasitics/$${corner}_*.spef) && test -s "$$spef" || exit 1; \
	  cp "$$spef" $(WAY_RESULTS)/6_signoff.spef || exit 1; \
	  $(ORFS_WAY) do-generate_abstract ABSTRACT_SOURCE=6_signoff CORNERS=$$corner || exit 1; \
	  $(call update_view,$(WAY_RESULTS)/l1d_way_$$corner.lib,$(WAY_WORK)/views/l1d_way_$$corner.lib); \
	done
else
	for corner in $(CORNERS_VIEWS); do \
	  $(ORFS_WAY) do-generate_abstract ABSTRACT_SOURCE=$(VIEW_SOURCE) CORNERS=$$corner || exit 1; \
	  $(call update_view,$(WAY_RESULTS)/l1d_way_$$corner.lib,$(WAY_WORK)/views/l1d_way_$$corner.lib); \
	done
endif
	ANTENNA_ODB=$(WAY_RESULTS)/$(VIEW_SOURCE).odb ANTENNA_LEF_IN=$(WAY_RESULTS)/l1d_way.lef \
	  ANTENNA_LEF_OUT=$(WAY_RESULTS)/l1d_way_antenna.lef ANTENNA_CELL_LEFS="$(WAY_CELL_LEFS)" \
	  openroad -no_init -exit $(ROOT)/scripts/abstract_antenna.tcl
	$(call update_view,$(WAY_RESULTS)/l1d_way_antenna.lef,$(WAY_WORK)/views/l1d_way.lef)

check-way: place-way
	CHECK_ODB=$(WAY_WORK)/placed.odb CHECK_DESIGN=l1d_way openroad -no_init -exit -threads $(NUM_CORES) \
	  -log $(WAY_WORK)/check_floorplan.log $(ROOT)/scripts/check_floorplan.tcl

# Any single ORFS step again, e.g. make way-step STEP=3_3_place_gp
way-step:
	$(ORFS_WAY) do-$(STEP)

clean-way:
	rm -rf $(WAY_WORK)

# Top

$(TOP_WORK)/clock_only.sdc:
	mkdir -p $(@D)
	printf '%s\n' \
	  'create_clock -name clk -period 8.47 [get_ports clk]' \
	  'create_clock -name reg_clk -period 40.0 [get_ports reg_clk]' \
	  'set_clock_groups -asynchronous -group clk -group reg_clk' \
	  'set_clock_uncertainty -setup 0.25 [all_clocks]' \
	  'set_clock_uncertainty -hold 0.05 [all_clocks]' \
	  'set_timing_derate -early 0.95' \
	  'set_timing_derate -late 1.05' > $@

# A caller that has built the partition's views passes TOP_DEPS empty
TOP_DEPS ?= views-way
synth-top: $(TOP_SDC) $(TOP_DEPS)
	$(ORFS_TOP) synth
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

floorplan-top: synth-top
	$(ORFS_TOP) floorplan

place-top: floorplan-top
	$(ORFS_TOP) place
	cp -p $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	cp -p $(TOP_RESULTS)/3_place.sdc $(TOP_WORK)/placed.sdc

# Hold repair in capture mode on the tree database (flow/l1d_top/test_hold.tcl),
# in a session of its own, from 4_1_cts.odb to the 4_cts.odb that global
# routing reads. It reruns only when the tree or the script changes, so that
# a later call leaves the routed stages standing.
$(TOP_RESULTS)/4_2_test_capture.odb: $(TOP_RESULTS)/4_1_cts.odb $(ROOT)/flow/l1d_top/test_hold.tcl $(TOP_SDC)
	rm -f $@
	$(ORFS_TOP) RUN_SCRIPT=$(ROOT)/flow/l1d_top/test_hold.tcl TEST_HOLD_MODE=capture \
	  TEST_HOLD_IN=4_1_cts.odb TEST_HOLD_OUT=4_2_test_capture.odb RUN_LOG_NAME_STEM=4_2_test_capture run
	test -s $@
	cp -p $@ $(TOP_RESULTS)/4_cts.odb

cts-top: place-top
	$(ORFS_TOP) cts
	$(MAKE) --no-print-directory $(TOP_RESULTS)/4_2_test_capture.odb

route-top: cts-top
	$(ORFS_TOP) route

final-top: route-top
	$(ORFS_TOP) finish
	for ext in odb gds v sdc spef; do cp -p $(TOP_RESULTS)/6_final.$$ext $(TOP_WORK)/final.$$ext || exit 1; done

# Timing ECO on the routed top, as a flow variant of its own: repair in one
# mode with sign-off's parasitics when they exist, route the changed nets,
# then the flow's finishing steps and GDS. final.* then come from it.
ECO_SPEF_DIR ?= $(BUILD)/signoff/l1d_top-func/parasitics
ECO_MODE ?= func
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.05
# ECO_REPAIR=1 settings: no port buffers and no SRAM-pin buffers (a limit
# of 100 ns takes none)
# Detailed routing in the stage runs up to the router's default of 64
# passes, which the antenna rounds need.
ECO_DRT_END_ITERATION ?= 64
ECO_ANTENNA_ITERATIONS ?= 3
# Rounds that route the nets of the remaining violations again
ECO_REROUTE_ROUNDS ?= 3
ECO_SLEW_MARGIN ?= 20
ECO_CAP_MARGIN ?= 20
ECO_SRAM_SLEW ?= 100
ECO_STAGGER_CELLS ?= 0
ECO_PORT_BUFFERS ?= 0
ECO_REPAIR ?= 0
ECO_DRY_RUN ?= 0
# ECO_REPAIR=slew: a buffer beside the driver of each net whose load slew
# exceeds ECO_SLEW_LIMIT ns with sign-off's parasitics, nothing else
ECO_SLEW_LIMIT ?= 2.0
ECO_SLEW_CELL ?= sg13g2_buf_4
# ECO_REPAIR=electrical: fanout limit (IHP's Liberty) and the delay cell
# ahead of each scan_out buffer
ECO_FANOUT_LIMIT ?= 8
ECO_SCAN_OUT_CELL ?= sg13g2_dlygate4sd3_1
# ECO_REPAIR=slew: a capture register still short of ECO_SETUP_MARGIN after
# resizing gets the first of ECO_SKEW_CELLS in front of its clock pin that
# brings it there while its data pins keep ECO_SKEW_HOLD ns of hold slack
ECO_SKEW_CELLS ?= sg13g2_buf_1 sg13g2_dlygate4sd1_1
ECO_SKEW_HOLD ?= 0.1
# ECO_REPAIR=slew: on the worst paths still under ECO_SETUP_MARGIN, a buffer
# that alone loads a weaker driver more than ECO_PATH_MOVE_UM away moves
# beside it, and a buffer whose loads all stand within ECO_PATH_MOVE_UM is
# taken out where its loads keep ECO_PATH_HOLD ns of hold slack
ECO_PATH_MOVE_UM ?= 20
ECO_PATH_HOLD ?= 0.3
# The stage's input: the base flow's routed database, or a later one
ECO_INPUT ?= $(TOP_RESULTS)/5_route.odb
# With ECO_REPAIR=slew: top-level load pins whose gates fail the strict
# antenna deck, each to get a diode (scripts/antenna_strict_nets.py)
ECO_DIODE_FILE ?=
ECO_IR_POWERS ?=
ECO_IR_TAPS_VDD ?=
ECO_IR_TAPS_VSS ?=
ECO_VARIANT ?= eco

eco-top:
	test -f $(ECO_INPUT)
	rm -rf $(TOP_WORK)/results/$(PLATFORM)/l1d_top/$(ECO_VARIANT) $(TOP_WORK)/logs/$(PLATFORM)/l1d_top/$(ECO_VARIANT) $(TOP_WORK)/reports/$(PLATFORM)/l1d_top/$(ECO_VARIANT)
	mkdir -p $(TOP_WORK)/results/$(PLATFORM)/l1d_top/$(ECO_VARIANT)
	cp $(ECO_INPUT) $(TOP_WORK)/results/$(PLATFORM)/l1d_top/$(ECO_VARIANT)/5_0_eco_in.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_WORK)/results/$(PLATFORM)/l1d_top/$(ECO_VARIANT)/5_0_eco_in.sdc
	ECO_SPEF_SLOW=$(firstword $(wildcard $(ECO_SPEF_DIR)/slow*.spef)) \
	ECO_SPEF_TYP=$(firstword $(wildcard $(ECO_SPEF_DIR)/typ*.spef)) \
	ECO_SPEF_FAST=$(firstword $(wildcard $(ECO_SPEF_DIR)/fast*.spef)) \
	ECO_MODE=$(ECO_MODE) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_DRT_END_ITERATION=$(ECO_DRT_END_ITERATION) ECO_ANTENNA_ITERATIONS=$(ECO_ANTENNA_ITERATIONS) ECO_REROUTE_ROUNDS=$(ECO_REROUTE_ROUNDS) \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_SRAM_SLEW=$(ECO_SRAM_SLEW) ECO_STAGGER_CELLS=$(ECO_STAGGER_CELLS) ECO_REPAIR="$(ECO_REPAIR)" ECO_PORT_BUFFERS=$(ECO_PORT_BUFFERS) \
	ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_CELL=$(ECO_SLEW_CELL) ECO_DRY_RUN=$(ECO_DRY_RUN) ECO_DIODE_FILE=$(ECO_DIODE_FILE) \
	ECO_FANOUT_LIMIT=$(ECO_FANOUT_LIMIT) ECO_SCAN_OUT_CELL=$(ECO_SCAN_OUT_CELL) \
	ECO_SKEW_CELLS="$(ECO_SKEW_CELLS)" ECO_SKEW_HOLD=$(ECO_SKEW_HOLD) \
	ECO_PATH_MOVE_UM=$(ECO_PATH_MOVE_UM) ECO_PATH_HOLD=$(ECO_PATH_HOLD) \
	ECO_ELEC_MARGIN=$(ECO_ELEC_MARGIN) ECO_LOCKUP_CELL=$(ECO_LOCKUP_CELL) ECO_LOCKUP_GROUP=$(ECO_LOCKUP_GROUP) ECO_LINE_CELLS="$(ECO_LINE_CELLS)" \
	ECO_FLAT_MARGIN=$(ECO_FLAT_MARGIN) ECO_WIRE_SLEW=$(ECO_WIRE_SLEW) ECO_WIRE_CELL=$(ECO_WIRE_CELL) \
	ECO_PARTITION_HOLD=$(ECO_PARTITION_HOLD) ECO_PARTITION_SETUP=$(ECO_PARTITION_SETUP) ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_PORT_SKEW_KEEP=$(ECO_PORT_SKEW_KEEP) \
	ECO_IR_POWERS=$(ECO_IR_POWERS) ECO_IR_TAPS_VDD=$(ECO_IR_TAPS_VDD) ECO_IR_TAPS_VSS=$(ECO_IR_TAPS_VSS) ECO_IR_VOLTS=1.2 \
	ECO_IR_TARGET_MV=$(ECO_IR_TARGET_MV) ECO_IR_ROUNDS=$(ECO_IR_ROUNDS) ECO_IR_WINDOW_UM=$(ECO_IR_WINDOW_UM) ECO_IR_SLACK=$(ECO_IR_SLACK) \
	  $(ORFS_TOP) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(ROOT)/flow/l1d_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $(TOP_WORK)/results/$(PLATFORM)/l1d_top/$(ECO_VARIANT)/5_route.odb
	$(ORFS_TOP) FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds
	for ext in odb gds v sdc spef; do cp -p $(TOP_WORK)/results/$(PLATFORM)/l1d_top/$(ECO_VARIANT)/6_final.$$ext $(TOP_WORK)/final.$$ext || exit 1; done

# Inputs of a repair round, from a copy of the final files of the variant
# it starts from (ECO_FROM), so that a second call reads the same ones:
# sign-off's extraction for every corner, the strict antenna deck's
# findings on the GDS (top-level load pins whose gates fail it, each to get
# a diode, and an empty list when they all lie inside the partition) and
# the scaled power table and feed points of make ir-scaled's function
# workload on that layout. ECO_INPUTS_READY=1 takes them as they stand.
ECO_FROM ?= base
ECO_FROM_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/l1d_top/$(ECO_FROM)
ECO_FROM_LAYOUT = $(TOP_WORK)/from-$(ECO_FROM)
ECO_FROM_ANTENNA = $(BUILD)/antenna-$(ECO_FROM)
ECO_FROM_IR = $(BUILD)/ir-scaled-$(ECO_FROM)
ECO_FROM_PARASITICS = $(BUILD)/signoff/top-$(ECO_FROM)-parasitics
ECO_INPUTS_READY ?= 0
ECO_INPUT_CORES ?= 4
eco-inputs:
	rm -rf $(ECO_FROM_LAYOUT) $(ECO_FROM_ANTENNA) $(ECO_FROM_IR)
	mkdir -p $(ECO_FROM_LAYOUT)
	for ext in odb gds v sdc spef; do cp -p $(ECO_FROM_RESULTS)/6_final.$$ext $(ECO_FROM_LAYOUT)/final.$$ext || exit 1; done
	$(MAKE) -j 3 eco-inputs-parasitics eco-inputs-antenna eco-inputs-ir

eco-inputs-parasitics:
	signoff run signoff/l1d_top.toml -D layout=$(ECO_FROM_LAYOUT) --only parasitics -j $(ECO_INPUT_CORES) \
	  --out $(ECO_FROM_PARASITICS)

eco-inputs-antenna:
	if ANTENNA_OUT=$(ECO_FROM_ANTENNA) ANTENNA_TIMEOUT=5400 $(ROOT)/scripts/antenna_strict.sh $(ECO_FROM_LAYOUT)/final.gds l1d_top; then \
	  printf 'top_net\tload_instance\tload_pin\tpin_x_um\tpin_y_um\tworst_ratio\tgates\n' > $(ECO_FROM_ANTENNA)/top_diodes.tsv; \
	else \
	  $(PYTHON_EXE) $(ROOT)/scripts/antenna_strict_nets.py --report $(ECO_FROM_ANTENNA)/l1d_top.lyrdb \
	    --gds $(ECO_FROM_LAYOUT)/final.gds --top-odb $(ECO_FROM_LAYOUT)/final.odb --partition-odb $(WAY_WORK)/final.odb \
	    --allow-partition-internal --out $(ECO_FROM_ANTENNA)/top_diodes.tsv || exit 1; \
	  test -f $(ECO_FROM_ANTENNA)/top_diodes.tsv || \
	    printf 'top_net\tload_instance\tload_pin\tpin_x_um\tpin_y_um\tworst_ratio\tgates\n' > $(ECO_FROM_ANTENNA)/top_diodes.tsv; \
	fi

# ir_scaled.sh fails on the layout's own verdict, which is not the round's
eco-inputs-ir:
	IR_WAY_ODB=$(WAY_WORK)/final.odb IR_WAY_NETLIST=$(WAY_WORK)/final.v IR_WAY_SPEF=$(WAY_WORK)/final.spef \
	  IR_WAY_SDC=$(WAY_SDC) IR_WAY_VIEWS=$(WAY_WORK)/views \
	  IR_TOP_ODB=$(ECO_FROM_LAYOUT)/final.odb IR_TOP_NETLIST=$(ECO_FROM_LAYOUT)/final.v IR_TOP_SPEF=$(ECO_FROM_LAYOUT)/final.spef \
	  IR_TOP_SDC=$(TOP_SDC) IR_THREADS=$(ECO_INPUT_CORES) IR_OUT=$(ECO_FROM_IR) scripts/ir_scaled.sh || true
	test -s $(ECO_FROM_IR)/grid/l1d_top.scaled.tsv && test -s $(ECO_FROM_IR)/grid/l1d_top.VDD.taps && test -s $(ECO_FROM_IR)/grid/l1d_top.VSS.taps

eco_round_args = ECO_SETUP_MARGIN=0.1 ECO_INPUT=$(TOP_WORK)/results/$(PLATFORM)/l1d_top/$(1)/5_route.odb \
  ECO_SPEF_DIR=$(BUILD)/signoff/top-$(1)-parasitics/parasitics ECO_DIODE_FILE=$(BUILD)/antenna-$(1)/top_diodes.tsv

# Repair round on the base flow's routed layout (ECO_REPAIR="slew closure",
# variant eco3), which takes the channel's supply pin shapes off and runs
# the antenna rounds after its routing too. The slew repair: setup repair
# by resizing and by clock buffers in front of registers that resizing left
# short, with a margin of 0.1 ns for the wires routed again, a buffer
# beside the driver of each net whose load slew exceeds ECO_SLEW_LIMIT, and
# a diode beside each partition or macro pin of each net whose gate fails
# the strict deck. The closure repair (flow/l1d_top/eco_closure.tcl): macro
# pins near their slew or load limit and drivers over the fanout limit, the
# shift stagger's delay cells, the margins of the paths from the
# partitions, which flat timing reads worse than the partition's views, and
# of the partitions' input hold, and cell moves out of the places of the
# top's highest static IR drop.
ECO_ELEC_MARGIN ?= 0.1
ECO_LOCKUP_CELL ?= sg13g2_dlygate4sd3_1
ECO_LOCKUP_GROUP ?= 1
ECO_LINE_CELLS ?= u_clocking.g_delay[28].u_cell.u_delay sg13g2_dlygate4sd3_1
ECO_FLAT_MARGIN ?= 0.3
ECO_WIRE_SLEW ?= 0.8
ECO_WIRE_CELL ?= sg13g2_buf_8
ECO_PARTITION_HOLD ?= 0.1
ECO_PARTITION_SETUP ?= 0.5
ECO_HOLD_CELL ?= sg13g2_dlygate4sd1_1
ECO_PORT_SKEW_KEEP ?= 0.25
ECO_IR_TARGET_MV ?= 10.5
ECO_IR_ROUNDS ?= 6
ECO_IR_WINDOW_UM ?= 40
ECO_IR_SLACK ?= 0.3
# Seven threads, so that it can run beside an eight-thread round
ECO_CLOSURE_CORES := 7
eco-closure-top:
	if [ "$(ECO_INPUTS_READY)" != 1 ]; then $(MAKE) eco-inputs ECO_FROM=base || exit 1; fi
	$(MAKE) eco-top ECO_REPAIR="slew closure" ECO_VARIANT=eco3 TOP_CORES=$(ECO_CLOSURE_CORES) \
	  ECO_IR_POWERS=$(BUILD)/ir-scaled-base/grid/l1d_top.scaled.tsv \
	  ECO_IR_TAPS_VDD=$(BUILD)/ir-scaled-base/grid/l1d_top.VDD.taps \
	  ECO_IR_TAPS_VSS=$(BUILD)/ir-scaled-base/grid/l1d_top.VSS.taps \
	  $(call eco_round_args,base)

# Outside make top-final: the two rounds that made the top's previous final
# layout, the antenna rounds alone (make eco-top) and then the slew repair
# alone on their layout (variant eco2)
eco-slew-top:
	if [ "$(ECO_INPUTS_READY)" != 1 ]; then $(MAKE) eco-inputs ECO_FROM=eco || exit 1; fi
	$(MAKE) eco-top ECO_REPAIR=slew ECO_VARIANT=eco2 $(call eco_round_args,eco)

.PHONY: eco-top eco-slew-top eco-closure-top eco-inputs eco-inputs-parasitics eco-inputs-antenna eco-inputs-ir

check-top: place-top
	CHECK_ODB=$(TOP_WORK)/placed.odb CHECK_DESIGN=l1d_top CHECK_WAY_ODB=$(WAY_WORK)/final.odb \
	  openroad -no_init -exit -threads $(NUM_CORES) \
	  -log $(TOP_WORK)/check_floorplan.log $(ROOT)/scripts/check_floorplan.tcl

top-step:
	$(ORFS_TOP) do-$(STEP)

clean-top:
	rm -rf $(TOP_WORK)

# Aliases
way-synth: synth-way
way-floorplan: floorplan-way
way-place: place-way
way-views: views-way
top-synth: synth-top
top-floorplan: floorplan-top
top-place: place-top

# Placed-database gate: constraints that match nothing, unconstrained
# endpoints, illegal macros and open supply pins
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
WAY_CHECK_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib

check-placed-way: $(WAY_WORK)/placed.odb
	CHECK_ODB=$(WAY_WORK)/placed.odb CHECK_SDC=$(ROOT)/flow/sdc/l1d_way.sdc CHECK_LIBS="$(WAY_CHECK_LIBS)" \
	  openroad -no_init -exit -threads $(NUM_CORES) -log $(WAY_WORK)/check_placed.log $(ROOT)/scripts/check_placed.tcl
	$(ROOT)/scripts/check_placed_log.sh $(WAY_WORK)/check_placed.log

# Sign-off runs
SIGNOFF_OUT := $(BUILD)/signoff

SIGNOFF_CORES := 8

signoff-function:
	signoff run signoff/l1d_way.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function-way
	signoff run signoff/l1d_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function-top

signoff-early: $(WAY_WORK)/placed.odb $(TOP_WORK)/synth.v
	signoff run signoff/l1d_way.toml --early $(WAY_WORK)/placed.odb --out $(SIGNOFF_OUT)/early-way
	signoff run signoff/l1d_top.toml --early $(TOP_WORK)/synth.v --out $(SIGNOFF_OUT)/early-top

# Project checks beside the sign-off command
TOP_CHECK_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(WAY_WORK)/views/l1d_way_slow.lib

.PHONY: formal-shift scan-check-way scan-check-top flat-timing stagger layout-checks-way \
        layout-checks-top scan-chains

# Flat timing across both levels in every mode at both corners, and the
# shift stagger read from the layout; both after the levels' sign-off runs
flat-timing:
	scripts/flat_timing.sh

stagger:
	sta -no_splash -exit scripts/stagger.tcl

# Hold-buffer area, utilization and channels, TM2.bR and clock-pin slew
layout-checks-way:
	HOLD_ODB=$(WAY_WORK)/final.odb openroad -no_init -exit -threads $(NUM_CORES) scripts/hold_buffers.tcl
	klayout -b -r scripts/tm2_spacing.py -rd gds=$(WAY_WORK)/final.gds
	SLEW_DESIGN=l1d_way sta -no_init -no_splash -exit scripts/clock_slew.tcl

layout-checks-top:
	HOLD_ODB=$(TOP_WORK)/final.odb openroad -no_init -exit -threads $(NUM_CORES) scripts/hold_buffers.tcl
	FLOORPLAN_TOP_ODB=$(TOP_WORK)/final.odb FLOORPLAN_PARTITION_ODB=$(WAY_WORK)/final.odb \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/floorplan_metrics.tcl
	klayout -b -r scripts/tm2_spacing.py -rd gds=$(TOP_WORK)/final.gds
	SLEW_DESIGN=l1d_top SLEW_VIEWS=$(WAY_WORK)/views sta -no_init -no_splash -exit scripts/clock_slew.tcl

# Antennas with the kit's deck made strict (a driver joined only by a higher
# metal does not count), for nets across the partitions' edges
antenna-strict-way:
	$(ROOT)/scripts/antenna_strict.sh $(WAY_WORK)/final.gds l1d_way

antenna-strict-top:
	ANTENNA_TIMEOUT=5400 $(ROOT)/scripts/antenna_strict.sh $(TOP_WORK)/final.gds l1d_top

.PHONY: antenna-strict-way antenna-strict-top

scan-chains:
	SCAN_WAY_ODB=$(WAY_WORK)/final.odb SCAN_TOP_ODB=$(TOP_WORK)/final.odb \
	  openroad -no_init -exit scripts/scan_chains.tcl

# Proofs of the shift-mode hold exclusions (sby resolves its files from its own folder)
formal-shift:
	cd formal/shift_hold && for proof in way_shift top_shift reset_release; do \
	  sby -f -d $(BUILD)/formal/$$proof $$proof.sby || exit 1; \
	done

# Every flop a scan flop on scan_en, so shift deselects its D pin
scan-check-way: $(WAY_WORK)/final.odb
	CHECK_ODB=$< CHECK_LIBS="$(WAY_CHECK_LIBS)" openroad -no_init -exit -threads $(NUM_CORES) \
	  -log $(WAY_WORK)/scan_mux_check.log scripts/scan_mux_check.tcl

scan-check-top: $(TOP_WORK)/final.odb
	CHECK_ODB=$< CHECK_LIBS="$(TOP_CHECK_LIBS)" openroad -no_init -exit -threads $(NUM_CORES) \
	  -log $(TOP_WORK)/scan_mux_check.log scripts/scan_mux_check.tcl

# Full sign-off: every level rebuilt to GDS, the command on both power
# workloads of each, and the project's own checks. Every step runs, and the
# target fails if any of them did. The partition's two runs and its own
# checks go on while the top is built; the top's two runs and its own
# checks of the layout go on side by side once it is final; flat timing and
# the stagger, which read the sign-off runs' parasitics, come last. Each
# step runs at a fixed thread count.
SHIFT_RUN := -D variant=shift -D run=shift -D "period= +period_ns=40.0"
WAY_CHECKS := scan-check-way layout-checks-way antenna-strict-way
TOP_CHECKS := scan-check-top scan-chains layout-checks-top antenna-strict-top scan-sim reset-xcheck \
  bist-sim ir-scaled
SIGNED_CHECKS := flat-timing stagger
WAY_SIGNOFF_CORES := 3
TOP_SIGNOFF_CORES := 6
SIGNOFF_RUNS := signoff-way-func signoff-way-shift signoff-top-func signoff-top-shift

signoff:
	status=0; \
	$(MAKE) -k -j 6 $(SIGNOFF_RUNS) formal-shift own-checks-way own-checks-top || status=1; \
	$(MAKE) -k -j 2 $(SIGNED_CHECKS) || status=1; \
	exit $$status

own-checks-way: views-way
	$(MAKE) -k -j 1 $(WAY_CHECKS)

own-checks-top: top-final
	$(MAKE) -k -j 2 $(TOP_CHECKS)

signoff-way-func: views-way
	signoff run signoff/l1d_way.toml -j $(WAY_SIGNOFF_CORES) --record

signoff-way-shift: views-way
	signoff run signoff/l1d_way.toml $(SHIFT_RUN) -j $(WAY_SIGNOFF_CORES) --record

# The top's final layout: the flow to GDS, then the ECO stage's repair round
top-final: views-way
	$(MAKE) final-top TOP_DEPS=
	$(MAKE) eco-closure-top

# The top's runs read the partition's sign-off folder of the same workload
# (its layout for DRC and its power), so each waits for that run.
signoff-top-func: top-final signoff-way-func
	signoff run signoff/l1d_top.toml -j $(TOP_SIGNOFF_CORES) --record

signoff-top-shift: top-final signoff-way-shift
	signoff run signoff/l1d_top.toml $(SHIFT_RUN) -j $(TOP_SIGNOFF_CORES) --record

.PHONY: signoff top-final own-checks-way own-checks-top $(SIGNOFF_RUNS)

# Scan shift through every chain, and the four-state reset check, on the final netlists
scan-sim:
	scripts/scan_shift_sim.sh

reset-xcheck:
	scripts/reset_xcheck.sh

# Memory BIST over all 20 SRAMs on the final netlists, with SDF at the slow and fast corners
bist-sim:
	BIST_WAY_ODB=$(WAY_WORK)/final.odb BIST_TOP_ODB=$(TOP_WORK)/final.odb BIST_WAY_VIEWS=$(WAY_WORK)/views \
	  BIST_OUT=$(BUILD)/bist-sim/final scripts/bist_final_sim.sh

.PHONY: signoff scan-sim reset-xcheck bist-sim

# Static IR drop of both levels at 1.25 times the power of both workloads, the
# functional one scaled to the specification's per-cycle rates
ir-scaled:
	IR_WAY_ODB=$(WAY_WORK)/final.odb IR_WAY_NETLIST=$(WAY_WORK)/final.v IR_WAY_SPEF=$(WAY_WORK)/final.spef \
	  IR_WAY_SDC=$(WAY_SDC) IR_WAY_VIEWS=$(WAY_WORK)/views \
	  IR_TOP_ODB=$(TOP_WORK)/final.odb IR_TOP_NETLIST=$(TOP_WORK)/final.v IR_TOP_SPEF=$(TOP_WORK)/final.spef \
	  IR_TOP_SDC=$(TOP_SDC) IR_THREADS=$(NUM_CORES) IR_OUT=$(BUILD)/ir-scaled scripts/ir_scaled.sh

.PHONY: ir-scaled

# Murphi models, outside CI
model:
	$(MAKE) -C model

# CI: function checks, the partition through global placement with its
# gates, and the early constraint runs of both levels
ci: signoff-function
	$(MAKE) place-way
	$(MAKE) check-placed-way check-way
	$(MAKE) synth-top VIEW_SOURCE=3_place
	$(MAKE) signoff-early

.PHONY: check-placed-way signoff-function signoff-early model ci

# Layout pictures of the placed levels, for runs/ and the README
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(KIT_LIB)/sg13g2_sram/lef
PICTURE_LEFS_WAY := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
PICTURE_LEFS_TOP := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(WAY_WORK)/views/l1d_way.lef

$(BUILD)/pictures/%_placed.def: $(BUILD)/%/placed.odb
	mkdir -p $(@D)
	echo 'read_db $<; write_def $@' | openroad -no_init -exit > $(@D)/$*_def.log 2>&1

pictures: $(BUILD)/pictures/l1d_way_placed.def $(BUILD)/pictures/l1d_top_placed.def
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/pictures/l1d_way_placed.def \
	  -rd lefs="$(PICTURE_LEFS_WAY)" -rd png=$(BUILD)/pictures/l1d_way_placed.png -rd width=600
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/pictures/l1d_top_placed.def \
	  -rd lefs="$(PICTURE_LEFS_TOP)" -rd png=$(BUILD)/pictures/l1d_top_placed.png -rd width=600

.PHONY: pictures

# Final layouts without fillers: macros, cell density and supply straps.
# The partitions in the top's picture are drawn from the top's own GDS.
# DEFs are written afresh each time, since the levels' folders may be re-pointed.
pictures-final:
	mkdir -p $(BUILD)/pictures
	rm -f $(BUILD)/pictures/l1d_way_final.def $(BUILD)/pictures/l1d_top_final.def
	echo 'read_db $(WAY_WORK)/final.odb; write_def $(BUILD)/pictures/l1d_way_final.def' | \
	  openroad -no_init -exit -threads 1 > $(BUILD)/pictures/l1d_way_final_def.log 2>&1
	echo 'read_db $(TOP_WORK)/final.odb; write_def $(BUILD)/pictures/l1d_top_final.def' | \
	  openroad -no_init -exit -threads 1 > $(BUILD)/pictures/l1d_top_final_def.log 2>&1
	klayout -zz -r scripts/layout_picture_final.py -rd def=$(BUILD)/pictures/l1d_way_final.def \
	  -rd lefs="$(PICTURE_LEFS_WAY)" -rd straps="Metal5 TopMetal1" -rd png=$(BUILD)/pictures/l1d_way_final.png
	klayout -zz -r scripts/layout_picture_final.py -rd def=$(BUILD)/pictures/l1d_top_final.def \
	  -rd lefs="$(PICTURE_LEFS_TOP)" -rd straps="TopMetal1 TopMetal2" -rd part_gds=$(TOP_WORK)/final.gds \
	  -rd png=$(BUILD)/pictures/l1d_top_final.png

.PHONY: pictures-final

# Result tables of doc/results.rst, from the latest runs; STAGGER_LOG keeps
# the output of make stagger
FLAT_OUT ?= build/flat
STAGGER_LOG ?= build/logs/stagger.log
TOP_SHIFT_REPORT ?= build/signoff/l1d_top-shift/report.json
WAY_SHIFT_REPORT ?= build/signoff/l1d_way-shift/report.json
results:
	scripts/results_tables.py --flat $(FLAT_OUT) --stagger $(STAGGER_LOG) --top-shift $(TOP_SHIFT_REPORT) \
	  --way-shift $(WAY_SHIFT_REPORT)

.PHONY: results

# Hand-off

# The partition's views, committed in views/ with a first line naming their
# generator; sign-off compares them with the build ([[rebuilt]]). The LEF
# has that line from views-way already, since it is compared as text.
WAY_CELL_LEFS := $(KIT_LIB)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_LIB)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(KIT_LIB)/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
VIEWS_FROM ?= $(WAY_WORK)/views
WAY_VIEW_FILES := l1d_way.lef $(foreach corner,$(CORNERS_VIEWS),l1d_way_$(corner).lib)

views-copy: $(addprefix $(VIEWS_FROM)/,$(WAY_VIEW_FILES))
	grep -q ANTENNAGATEAREA $(VIEWS_FROM)/l1d_way.lef || { echo "$(VIEWS_FROM)/l1d_way.lef has no antenna areas"; exit 1; }
	mkdir -p $(ROOT)/views
	cp $(VIEWS_FROM)/l1d_way.lef $(ROOT)/views/l1d_way.lef
	for corner in $(CORNERS_VIEWS); do \
	  { echo "/* Generated by make views-way (OpenROAD write_timing_model on sign-off's extraction, $$corner corner), copied by make views-copy */"; \
	    cat $(VIEWS_FROM)/l1d_way_$$corner.lib; } > $(ROOT)/views/l1d_way_$$corner.lib || exit 1; \
	done

# Netlists, GDS, views, parasitics per corner and constraints per mode of
# both levels in build/handoff/, from the final layouts and the parasitics
# of the levels' last sign-off runs; no flow runs
HANDOFF := $(BUILD)/handoff
HANDOFF_SPEF_WAY ?= $(SIGNOFF_OUT)/l1d_way-func/parasitics
HANDOFF_SPEF_TOP ?= $(SIGNOFF_OUT)/l1d_top-func/parasitics
HANDOFF_INPUTS := $(WAY_WORK)/final.v $(WAY_WORK)/final.odb $(TOP_WORK)/final.v $(TOP_WORK)/final.odb \
  $(TOP_WORK)/final.gds $(ROOT)/flow/sdc/l1d_way.sdc $(ROOT)/flow/sdc/l1d_top.sdc \
  $(addprefix $(ROOT)/views/,$(WAY_VIEW_FILES)) $(ROOT)/scripts/handoff.sh $(ROOT)/scripts/handoff_sdc.tcl \
  $(wildcard $(HANDOFF_SPEF_WAY)/*.spef $(HANDOFF_SPEF_TOP)/*.spef)

handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(HANDOFF_INPUTS)
	HANDOFF=$(HANDOFF) WAY_WORK=$(WAY_WORK) TOP_WORK=$(TOP_WORK) \
	  HANDOFF_SPEF_WAY=$(HANDOFF_SPEF_WAY) HANDOFF_SPEF_TOP=$(HANDOFF_SPEF_TOP) \
	  WAY_LIBS="$(WAY_CHECK_LIBS)" TOP_LIBS="$(TOP_CHECK_LIBS)" \
	  $(ROOT)/scripts/handoff.sh

.PHONY: views-copy handoff
