# TOP LEVEL
# The partitions' views that the top reads, each from its own run's VIEW_STAGE
.PHONY: top-views
top-views:
	$(MAKE) views LEVEL=rxa_lane
	$(MAKE) views LEVEL=rxa_tracker

# The top's own hooks join the checksums that restart a stage.
ifeq ($(LEVEL),rxa)
HOOKS_2_1_floorplan += flow/rxa/blocks.tcl flow/rxa/wire_rc.tcl flow/rxa/fastroute.tcl
HOOKS_2_4_floorplan_pdn = flow/common/pdn_top.tcl flow/common/check_supply.tcl
HOOKS_3_1_place_gp_skip_io += flow/common/scan_stitch_top.tcl
HOOKS_3_2_place_iop += flow/rxa/release_regions.tcl flow/rxa/pre_resize.tcl
HOOKS_5_1_grt += flow/rxa/fastroute.tcl mk/top.mk

# The flow's repair after global routing reroutes the top incrementally after every few buffers, some 20 seconds
# an endpoint, which comes to hours for the top's few hundred hold endpoints. The top's last hold misses are left
# to its ECO instead.
ORFS += SKIP_INCREMENTAL_REPAIR=1

# The partitions' layouts in the top's GDS are their ECO results, which only the merge reads. A run may name
# other views and layouts on make's command line.
# The tracker is the same in both revisions, so the final top carries the base tracker.
PARTITION_GDS ?= $(ROOT)/build/rxa_lane/results/asap7/rxa_lane/$(VARIANT)-eco/6_final.gds \
  $(ROOT)/build/rxa_tracker/results/asap7/rxa_tracker/base-eco/6_final.gds
LANE_VIEWS ?= $(ROOT)/build/rxa_lane/results/asap7/rxa_lane/$(VARIANT)/views
TRACKER_VIEWS ?= $(ROOT)/build/rxa_tracker/results/asap7/rxa_tracker/base/views
# The top's flow reads the lanes' views from their routed databases (make views-routed), so that it runs beside
# the lanes' ECOs, some 80 minutes each. Its ECO and sign-off read the views of the lanes' ECO results.
LANE_FLOW_VIEWS ?= $(ROOT)/build/rxa_lane/results/asap7/rxa_lane/$(VARIANT)/views_routed
ORFS += ADDITIONAL_GDS="$(PARTITION_GDS)" LANE_VIEWS=$(LANE_FLOW_VIEWS) TRACKER_VIEWS=$(TRACKER_VIEWS)
ORFS_ECO += ADDITIONAL_GDS="$(PARTITION_GDS)" LANE_VIEWS=$(LANE_VIEWS) TRACKER_VIEWS=$(TRACKER_VIEWS)
HOOKS_4_1_cts = flow/rxa/pre_cts.tcl flow/rxa/post_cts.tcl flow/common/wire_rc.tcl flow/rxa/wire_rc.tcl
endif

# POWER SOURCES
# The feed points for the sign-off drop analysis, on the M9 straps under each bump, from the top's power grid.
SOURCES_STAGE ?= 2_floorplan
POWER_SOURCES ?= $(ROOT)/flow/rxa/power_sources.toml

.PHONY: power-sources
power-sources: LEVEL = rxa
power-sources:
	@rm -f $(LOGS)/2_power_sources.log
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/rxa/power_sources.tcl RUN_LOG_NAME_STEM=2_power_sources \
	  SOURCES_STAGE=$(SOURCES_STAGE) POWER_SOURCES=$(POWER_SOURCES)
	@grep -q "^POWER SOURCES WRITTEN" $(LOGS)/2_power_sources.log
