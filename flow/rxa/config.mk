export DESIGN_NAME = rxa
export DESIGN_NICKNAME = rxa
include $(FLOW_ROOT)/flow/common/asap7.mk

# SOURCES
export FLOW_INPUTS ?= $(FLOW_ROOT)
# The partitions are read for their ports and kept as black boxes until their abstracts exist.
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
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/rxa/blackbox_partitions.tcl
export SDC_FILE = $(FLOW_INPUTS)/flow/sdc/rxa.sdc
export RXA_SDC = $(SDC_FILE)
export MACRO_LEF_FILES = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The top routes signals to M7, and M8 and M9 carry its supply mesh.
export MAX_ROUTING_LAYER = M7

# Synchronizer flops stay out of the chains: the first two stages are not scan flops, and the tail stages
# keep out so that no chain can end on a synchronizer stage.
export SCAN_EXCLUDE = *reset_sync*
export SCAN_CHAINS = core_clk {0 1 2 3} cfg_clk {4} ul_clk {5}
