# ECO
# The last violations of a routed partition are fixed on its database, in a flow variant of its own that starts
# from the routed result, so that make rebuilds the routed database unchanged. The ECO's result is the level's
# final layout, and the views and the sign-off read it.
ECO_VARIANT = $(VARIANT)-eco
ECO_RESULTS = $(WORK)/results/asap7/$(LEVEL)/$(ECO_VARIANT)
# Clock leaves above this slew at the slow corner, in ps, are split. The kit's clock pin limit is 60 ps at TT, and
# slew at SS is never less than at TT. The tracker's leaves are short and cell-bound, so 75 ps at SS keeps them
# under 60 ps at TT. The top's leaves are long wires and the lanes' gated leaves long too, whose slew changes
# little between corners, so both split at the limit itself. A top leaf that has no side to split gets a BUFx24
# driver (eco.tcl, section Long clock leaves).
ECO_CLOCK_SLEW_rxa = 60
ECO_CLOCK_SLEW_rxa_lane = 60
ECO_CLOCK_SLEW ?= $(or $(ECO_CLOCK_SLEW_$(LEVEL)),75)
ECO_CLOCK_UPSIZE_rxa = BUFx24_ASAP7_75t_L
ECO_CLOCK_UPSIZE ?= $(ECO_CLOCK_UPSIZE_$(LEVEL))
# In the lanes, a far clock sink over the bound that no leaf of its tree within 20 um takes gets a buffer of its
# own halfway from its leaf's driver (eco.tcl, section Long clock leaves).
ECO_CLOCK_SINK_BUFFER_rxa_lane = 1
ECO_CLOCK_SINK_BUFFER ?= $(or $(ECO_CLOCK_SINK_BUFFER_$(LEVEL)),0)
# Signal nets with more loads than ECO_SPLIT_LOADS are split in two.
ECO_SPLIT_LOADS ?= 100
# The tracker routes every net again after its edits, and the top and the lanes only the changed nets (eco.tcl,
# section Routing). A full reroute of a lane gives new wires that take more slack than the edits win, so the
# lanes keep their timed wires, and padding and the DRT-1231 tries keep new cells off kept pins.
ECO_ROUTE_rxa = incremental
ECO_ROUTE_rxa_lane = incremental
ECO_ROUTE ?= $(or $(ECO_ROUTE_$(LEVEL)),full)
# The lanes' first pass takes the wires off every signal net and routes them again in their guides at its first
# try, as the last try after DRT-1231 does (flow/common/eco_pass.sh), since a lane's incremental route stops on
# kept scan flops' SE pins.
ECO_ALL_NETS_rxa_lane = 1
ECO_ALL_NETS ?= $(or $(ECO_ALL_NETS_$(LEVEL)),0)
# Data pins under ECO_HOLD_FLOOR after repair get a buffer each while setup keeps ECO_HOLD_SETUP, both in ps.
ECO_HOLD_FLOOR ?= 5
# The top's registers fed from its input ports are held to ECO_HOLD_PORT_FLOOR, for flat timing's reference
# register (eco.tcl, section Hold endpoints that repair leaves).
ECO_HOLD_PORT_FLOOR_rxa = 20
ECO_HOLD_PORT_FLOOR ?= $(or $(ECO_HOLD_PORT_FLOOR_$(LEVEL)),$(ECO_HOLD_FLOOR))
ECO_HOLD_SETUP ?= 15
# The top and the lanes take a second pass on their routed result (eco.tcl, ECO_PASS 2), which repairs setup and
# hold on that result's extraction, since the first pass only estimates the nets that it changes. The tracker
# routes in full and takes one pass. The top's third pass routes again the nets that the second left at markers,
# with their cells off the partitions' edges, and with nothing left it writes nothing.
ECO_PASSES_rxa = 3
ECO_PASSES_rxa_lane = 2
ECO_PASSES ?= $(or $(ECO_PASSES_$(LEVEL)),1)
# The new and changed cells of the levels that route incrementally keep ECO_PAD_SITES free sites on each side
# through legalization, so that none stands against a kept cell's pins (eco.tcl, section Repair). The tracker
# routes every net again and pads none.
ECO_PAD_SITES_rxa = 1
ECO_PAD_SITES_rxa_lane = 1
ECO_PAD_SITES ?= $(or $(ECO_PAD_SITES_$(LEVEL)),0)
# After routing, Vt swaps bring failing paths above ECO_TRIM_MARGIN, in ps.
ECO_TRIM_MARGIN ?= 2
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk \
	FLOW_ROOT=$(ROOT) WORK_HOME=$(WORK) FLOW_VARIANT=$(ECO_VARIANT) FLOW_INPUTS=$(INPUTS) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# The ECO runs again only when the content of its inputs changed: the routed database with its constraints and
# parasitics, the views that a top reads, the scripts and the level's settings without their comment lines, and
# the ECO's own settings. A run that resumes from a new checkout then keeps an ECO result whose inputs are the
# same, whatever their dates, and a comment's change keeps it too.
ECO_DATA = $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef \
  $(if $(filter rxa,$(LEVEL)),$(sort $(wildcard $(LANE_VIEWS)/*.lib $(TRACKER_VIEWS)/*.lib)))
ECO_SCRIPTS = flow/common/eco.tcl flow/common/eco_pass.sh flow/common/eco_trim.tcl mk/eco.mk flow/$(LEVEL)/config.mk \
  flow/common/asap7.mk
ECO_SETTINGS = $(ECO_CLOCK_SLEW) $(ECO_CLOCK_UPSIZE) $(ECO_CLOCK_SINK_BUFFER) $(ECO_SPLIT_LOADS) $(ECO_ROUTE) $(ECO_HOLD_FLOOR) \
  $(ECO_HOLD_PORT_FLOOR) $(ECO_HOLD_SETUP) $(ECO_ACCESS_TRIES) $(ECO_PAD_SITES) \
  $(ECO_PASSES) $(ECO_TRIM_MARGIN) $(ECO_ALL_NETS) $(NUM_CORES) $(DONT_USE)
ECO_STAMP = $(ECO_RESULTS)/eco.inputs
ECO_LOGS = $(WORK)/logs/asap7/$(LEVEL)/$(ECO_VARIANT)
# Runs of a pass that stops with DRT-1231 (flow/common/eco_pass.sh). The Vt trim after the passes runs again when
# OpenROAD stops at random with ORD-2018, as a pass does, up to three runs.
ECO_ACCESS_TRIES ?= 3

.PHONY: eco eco-run
eco:
	@test -s $(RESULTS)/6_final.odb || { echo "no routed database in $(RESULTS)"; exit 1; }
	@mkdir -p $(ECO_RESULTS)
	@sum=$$( { cat $(ECO_DATA); sed '/^[[:space:]]*#/d' $(ECO_SCRIPTS); echo "$(ECO_SETTINGS)"; } | sha256sum | cut -d' ' -f1); \
	if [ -s $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_STAMP) 2>/dev/null)" = "$$sum" ]; then \
	  echo "ECO of $(LEVEL) $(VARIANT): inputs unchanged, result kept"; \
	else \
	  rm -f $(ECO_STAMP) && $(MAKE) --no-print-directory eco-run && echo $$sum > $(ECO_STAMP); \
	fi

eco-run:
	@mkdir -p $(ECO_RESULTS)
	@test -s $(RESULTS)/6_final.odb || { echo "no routed database in $(RESULTS)"; exit 1; }
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco.sdc
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_eco.spef
	ECO_ALL_FIRST=$(ECO_ALL_NETS) $(ROOT)/flow/common/eco_pass.sh 1 $(ECO_LOGS)/6_0_eco.log $(ECO_RESULTS)/eco_access_pins_1.txt $(ECO_ACCESS_TRIES) \
	  $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	  ECO_SPLIT_LOADS=$(ECO_SPLIT_LOADS) ECO_ROUTE=$(ECO_ROUTE) ECO_CLOCK_UPSIZE=$(ECO_CLOCK_UPSIZE) \
	  ECO_CLOCK_SINK_BUFFER=$(ECO_CLOCK_SINK_BUFFER) \
	  ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_HOLD_PORT_FLOOR=$(ECO_HOLD_PORT_FLOOR) ECO_HOLD_SETUP=$(ECO_HOLD_SETUP) \
	  ECO_PAD_SITES=$(ECO_PAD_SITES) ECO_DRC_REPORT=$(WORK)/reports/asap7/$(LEVEL)/$(VARIANT)/5_route_drc.rpt
	@test -s $(ECO_RESULTS)/6_1_fill.odb
	for pass in $$(seq 2 $(ECO_PASSES)); do \
	  $(ROOT)/flow/common/eco_pass.sh $$pass $(ECO_LOGS)/6_0_eco$$pass.log $(ECO_RESULTS)/eco_access_pins_$$pass.txt \
	    $(ECO_ACCESS_TRIES) $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco$$pass \
	    ECO_PASS=$$pass ECO_ROUTE=incremental ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_SPLIT_LOADS=$(ECO_SPLIT_LOADS) \
	    ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_HOLD_PORT_FLOOR=$(ECO_HOLD_PORT_FLOOR) ECO_HOLD_SETUP=$(ECO_HOLD_SETUP) \
	    ECO_PAD_SITES=$(ECO_PAD_SITES) || exit 1; \
	done
	@for try in 1 2 3; do \
	  $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/common/eco_trim.tcl RUN_LOG_NAME_STEM=6_0_trim \
	    ECO_TRIM_MARGIN=$(ECO_TRIM_MARGIN) && break; \
	  if [ $$try -lt 3 ] && grep -q "ERROR ORD-2018" $(ECO_LOGS)/6_0_trim.log; then \
	    echo "ECO trim: OpenROAD stopped with ORD-2018, run again"; \
	  else \
	    echo "ECO trim failed on try $$try (log $(ECO_LOGS)/6_0_trim.log)"; exit 1; \
	  fi; \
	done
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	@test -s $(ECO_RESULTS)/6_final.gds
