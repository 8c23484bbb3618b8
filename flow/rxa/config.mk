export DESIGN_NAME = rxa
export DESIGN_NICKNAME = rxa
include $(FLOW_ROOT)/flow/common/asap7.mk

# SOURCES
export FLOW_INPUTS ?= $(FLOW_ROOT)
# Synthesis reads the partitions for their ports and keeps them as black boxes. Later stages read their views.
export VERILOG_FILES = $(FLOW_INPUTS)/rtl/rxa_pkg.sv \
                       $(FLOW_INPUTS)/rtl/rxa_farrow_pkg.sv \
                       $(FLOW_INPUTS)/rtl/rxa_tables_pkg.sv \
                       $(FLOW_INPUTS)/rtl/rxa_clock_gate.sv \
                       $(FLOW_INPUTS)/rtl/rxa_reset_sync.sv \
                       $(FLOW_INPUTS)/rtl/rxa_sram_256x128.sv \
                       $(FLOW_INPUTS)/rtl/rxa_sram_256x64.sv \
                       $(sort $(wildcard $(FLOW_INPUTS)/rtl/lane/*.sv)) \
                       $(sort $(wildcard $(FLOW_INPUTS)/rtl/tracker/*.sv)) \
                       $(sort $(wildcard $(FLOW_INPUTS)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = rxa_lane rxa_tracker
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/rxa/canonicalize.tcl
export SDC_FILE = $(FLOW_INPUTS)/flow/sdc/rxa.sdc
export RXA_SDC = $(SDC_FILE)
export MACRO_LEF_FILES = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# PARTITION VIEWS
# Each partition's views from its own run (make views). A run of the top may name others on make's command line.
export LANE_VIEWS ?= $(FLOW_ROOT)/build/rxa_lane/results/asap7/rxa_lane/$(FLOW_VARIANT)/views
export TRACKER_VIEWS ?= $(FLOW_ROOT)/build/rxa_tracker/results/asap7/rxa_tracker/$(FLOW_VARIANT)/views
export ADDITIONAL_LEFS += $(LANE_VIEWS)/rxa_lane.lef $(TRACKER_VIEWS)/rxa_tracker.lef
export SLOW_LIB_FILES += $(LANE_VIEWS)/rxa_lane_slow.lib $(TRACKER_VIEWS)/rxa_tracker_slow.lib
export FAST_LIB_FILES += $(LANE_VIEWS)/rxa_lane_fast.lib $(TRACKER_VIEWS)/rxa_tracker_fast.lib

# FLOORPLAN
# OUTLINE: four lanes of 120 um, three 4 um gaps and 2 um at each side make 496 um. The south band of 62 um,
# the 12 um channel, the 156 um lanes and 2 um at each edge make 234 um. The rows reach 0.54 um from the die's
# edge, as in the partitions.
export DIE_AREA = 0 0 496 234
export CORE_AREA = 0.54 0.54 495.46 233.46
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/rxa/blocks.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/rxa/pins.tcl
export IO_PLACER_H = M4 M6

# The top routes signals to M7, and M8 and M9 carry its supply mesh.
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/rxa/fastroute.tcl
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/rxa/wire_rc.tcl

# POWER GRID
# The chip's bumps: each rail on a 50 um pitch, the ground bumps 25 um from the supply bumps in x and y. The
# first supply bump stands at BUMP_ORIGIN, which centres the pattern on the die, and each pad is 16 um wide.
export BUMP_PITCH = 50
export BUMP_ORIGIN = 10.5 4.5
export BUMP_PAD = 16
export PDN_TCL = $(FLOW_ROOT)/flow/common/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/common/check_supply.tcl

# SCAN
# Synchronizer flops stay out of the chains: the first two stages are not scan flops, and the tail stages
# keep out so that no chain can end on a synchronizer stage.
export SCAN_EXCLUDE = *reset_sync*
export SCAN_CHAINS = core_clk {0 1 2 3} cfg_clk {4} ul_clk {5}

# PLACEMENT
# The DFE pins of lanes 1 and 2 stand below the tracker, which has no rows, so the flow's own port buffers would
# not fit there. pre_resize.tcl places a buffer for each port instead, and repair keeps them.
export DONT_BUFFER_PORTS = 1
export SKIP_BUFFER_REMOVAL = 1
export PLACE_DENSITY = 0.40
# The regions place the top's cells, and timing-driven placement would take its buffers out and put back its own.
export GPL_TIMING_DRIVEN = 0
export PRE_RESIZE_TCL = $(FLOW_ROOT)/flow/rxa/pre_resize.tcl
# Repair puts repeaters on the straight line of each long net, over the partitions too, and legalization moves them
# to the nearest rows, some 70 um away for a repeater over the middle of the tracker.
export DETAIL_PLACEMENT_ARGS = -max_displacement {120 120}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/common/scan_stitch_top.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/rxa/release_regions.tcl

# CLOCK TREES
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/rxa/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/rxa/post_cts.tcl
