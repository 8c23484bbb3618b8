LEVEL ?= rxa_lane
VARIANT ?= base
# Threads per level and revision, fixed so that each level's runs repeat exactly; the two partitions, or the
# two revisions of the lane, run side by side.
NUM_CORES_rxa_tracker = 6
NUM_CORES_rxa_lane_final = 6
NUM_CORES_rxa_final = 6
NUM_CORES ?= $(or $(NUM_CORES_$(LEVEL)_$(VARIANT)),$(NUM_CORES_$(LEVEL)),8)
FLOW_HOME ?= /opt/orfs/flow
ROOT := $(abspath .)

WORK ?= $(ROOT)/build/$(LEVEL)
RESULTS = $(WORK)/results/asap7/$(LEVEL)/$(VARIANT)
LOGS = $(WORK)/logs/asap7/$(LEVEL)/$(VARIANT)

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS with '=', so only the command line adds to it.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk \
	FLOW_ROOT=$(ROOT) WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# STAGES
# ORFS tracks its own inputs. Our hooks are not among them, so each stage keeps a checksum of the hooks that
# shaped its database, and a changed checksum removes that database, so that make restarts from there.
# Checksums rather than dates, because a fresh checkout dates every file anew.
HOOKS_2_1_floorplan = flow/$(LEVEL)/config.mk flow/common/asap7.mk flow/common/scan_swap.tcl flow/common/macro_place.tcl
HOOKS_2_4_floorplan_pdn = flow/common/pdn_partition.tcl flow/common/check_supply.tcl
HOOKS_3_1_place_gp_skip_io = flow/common/scan_stitch.tcl
HOOKS_3_2_place_iop = $(wildcard flow/$(LEVEL)/pins.tcl)
HOOKS_4_1_cts = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/wire_rc.tcl flow/common/scan_reorder.tcl \
  $(wildcard flow/$(LEVEL)/tree.tcl)
HOOKS_5_1_grt = flow/common/asap7_route.mk
HOOKED = 2_1_floorplan 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 4_1_cts 5_1_grt

.PHONY: stale
stale:
	@mkdir -p $(RESULTS)
	@for stage in $(HOOKED); do \
	  case $$stage in \
	    2_1_floorplan) hooks="$(HOOKS_2_1_floorplan)" ;; \
	    2_4_floorplan_pdn) hooks="$(HOOKS_2_4_floorplan_pdn)" ;; \
	    3_1_place_gp_skip_io) hooks="$(HOOKS_3_1_place_gp_skip_io)" ;; \
	    3_2_place_iop) hooks="$(HOOKS_3_2_place_iop)" ;; \
	    4_1_cts) hooks="$(HOOKS_4_1_cts)" ;; \
	    5_1_grt) hooks="$(HOOKS_5_1_grt)" ;; \
	  esac; \
	  odb=$(RESULTS)/$$stage.odb; \
	  stamp=$(RESULTS)/$$stage.hooks; \
	  sum=$$(cat $$hooks | sha256sum | cut -d' ' -f1); \
	  if [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then \
	    if [ -f $$odb ]; then echo "hooks of $$stage changed: rerun from $$stage"; rm -f $$odb; fi; \
	    echo $$sum > $$stamp; \
	  fi; \
	done

.PHONY: synth floorplan place cts route finish
# Synthesis maps to LVT alone, and repair later moves to SLVT only the cells that timing needs. Every later
# stage first brings synthesis up to date under that rule, since ORFS would otherwise redo it with its own.
#
# The RTL and constraints are read from a snapshot under build/, which only this target refreshes, and only
# where a file's content changed. Edits made while a run is under way then reach the next synthesis.
# The final revision takes its RTL from the patched copy that mk/final.mk builds, through a snapshot of its own.
FINAL_VARIANT = $(filter final,$(VARIANT))
INPUTS = $(WORK)/inputs$(if $(FINAL_VARIANT),_final)
RTL_SOURCES = $(if $(FINAL_VARIANT),$(FINAL_SOURCES)/rtl,rtl)
ORFS += FLOW_INPUTS=$(INPUTS)

# Until the partitions have abstracts, the top stops at its netlist.
SYNTH_GOAL_rxa = $(RESULTS)/1_2_yosys.v
SYNTH_GOAL = $(or $(SYNTH_GOAL_$(LEVEL)),synth)

# KEEP_INPUTS=1 carries a run on to later stages from its snapshot as it stands.
synth: $(if $(FINAL_VARIANT),final-sources)
	@mkdir -p $(INPUTS)/rtl $(INPUTS)/flow/sdc
	@if [ -z "$(KEEP_INPUTS)" ]; then \
	  rsync -r --checksum --delete $(RTL_SOURCES)/ $(INPUTS)/rtl/; \
	  rsync -r --checksum --delete flow/sdc/ $(INPUTS)/flow/sdc/; \
	fi
	$(ORFS) $(SYNTH_GOAL) DONT_USE_CELLS='$(DONT_USE) *_ASAP7_75t_SL'

floorplan place cts route finish: synth stale
	$(ORFS) $@

# The routed, filled and reported database without the GDS merge
.PHONY: final-report
final-report: synth stale
	$(ORFS) $(LOGS)/6_report.log $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc

.PHONY: global-place global-route
global-place: synth stale
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

global-route: synth stale
	$(ORFS) $(RESULTS)/5_1_grt.odb

# REPORTS AND CHECKS
.PHONY: report-place check-floorplan check-constraints
report-place:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

check-floorplan:
	@rm -f $(LOGS)/3_check_floorplan.log
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	  FLOORPLAN_PLAN=$(ROOT)/flow/$(LEVEL)/plan.tcl
	@grep -q "^FLOORPLAN CHECK PASS" $(LOGS)/3_check_floorplan.log

check-constraints:
	@rm -f $(LOGS)/3_check_constraints.log
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/check_constraints.tcl RUN_LOG_NAME_STEM=3_check_constraints
	@grep -q "^CONSTRAINT CHECK PASS" $(LOGS)/3_check_constraints.log

# The bad case must run to the end and fail, or the check is broken.
.PHONY: test-check-floorplan
test-check-floorplan:
	@rm -f $(LOGS)/3_check_floorplan_bad.log
	-@$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan_bad \
	  FLOORPLAN_PLAN=$(ROOT)/tests/cases/check_floorplan_bad/plan.tcl \
	  FLOORPLAN_DEF_INPUT=$(ROOT)/tests/cases/check_floorplan_bad/placed.def >/dev/null 2>&1
	@grep "^FAIL" $(LOGS)/3_check_floorplan_bad.log
	@grep -q "^FLOORPLAN CHECK FAIL" $(LOGS)/3_check_floorplan_bad.log || \
	  { echo "check_floorplan did not fail the bad case"; exit 1; }

# CI
# The flow through global placement of the lane on 6 threads, then the checks that CI holds it to, side by
# side, since each only reads the placed database.
.PHONY: ci-flow ci-flow-checks ci-check-constraints ci-check-floorplan ci-test-check-floorplan ci-early-lane ci-checks-phys ci-scan-flush
ci-flow:
	$(MAKE) global-place LEVEL=rxa_lane NUM_CORES=6
	$(MAKE) -j 4 ci-flow-checks

ci-flow-checks: ci-check-constraints ci-check-floorplan ci-test-check-floorplan ci-early-lane ci-checks-phys ci-scan-flush

ci-check-constraints:
	$(MAKE) check-constraints LEVEL=rxa_lane NUM_CORES=2 CONSTRAINT_STAGE=3_3_place_gp

ci-check-floorplan:
	$(MAKE) check-floorplan LEVEL=rxa_lane NUM_CORES=2 FLOORPLAN_STAGE=3_3_place_gp

ci-test-check-floorplan:
	$(MAKE) test-check-floorplan LEVEL=rxa_lane NUM_CORES=2

ci-early-lane:
	$(MAKE) early LEVEL=rxa_lane EARLY_CORES=4

# The scan flush through the lane's chains as stitched at global placement.
ci-scan-flush:
	$(MAKE) check-scan-flush LEVEL=rxa_lane SCAN_ODB=$(ROOT)/build/rxa_lane/results/asap7/rxa_lane/$(VARIANT)/3_3_place_gp.odb

# Our physical checks on their bad cases, then Vt mix, utilization and the frozen pins and macros on the lane's
# global placement.
ci-checks-phys:
	$(MAKE) test-checks-phys LEVEL=rxa_lane NUM_CORES=1
	$(MAKE) check-vt LEVEL=rxa_lane NUM_CORES=1 PHYS_STAGE=3_3_place_gp
	$(MAKE) check-utilization LEVEL=rxa_lane NUM_CORES=1 PHYS_STAGE=3_3_place_gp UTILIZATION_AT=placement
	$(MAKE) check-freeze LEVEL=rxa_lane NUM_CORES=1 PHYS_STAGE=3_3_place_gp

# LAYOUT PICTURE
IMAGE_STAGE ?= 3_place
IMAGE_WIDTH ?= 900

.PHONY: picture
picture:
	IMAGE_ODB=$(RESULTS)/$(IMAGE_STAGE).odb IMAGE_PNG=$(ROOT)/runs/$(LEVEL)_$(IMAGE_STAGE).png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/common/save_image.tcl

# BENCHES AND SIGNOFF
SIGNOFF_CORES ?= 6
LEVELS = rxa_lane rxa_tracker rxa

# Benches and mutants of one level, as CI runs them.
.PHONY: bench
bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/$(LEVEL).bench

# The listed misses of the top bench, which fail on the present RTL (README, open items). Outside CI.
.PHONY: bench-misses
bench-misses:
	signoff run signoff/rxa_misses.toml --only design,bench -j 2 --out build/signoff/rxa.misses

# Constraints and taps before routing: the lane on its placed database, the others on their netlists.
EARLY_INPUT_rxa_lane = $(RESULTS)/3_3_place_gp.odb
EARLY_INPUT = $(or $(EARLY_INPUT_$(LEVEL)),$(RESULTS)/1_2_yosys.v)

EARLY_CORES ?= 2

.PHONY: early
early:
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT) -j $(EARLY_CORES) --out build/signoff/$(LEVEL).early

.PHONY: ci-benches ci-netlists ci
# The top's benches, base and final, are the longest, so they run beside the two partitions' benches.
ci-benches:
	@mkdir -p build/ci
	@( $(MAKE) bench LEVEL=rxa SIGNOFF_CORES=3 > build/ci/bench_rxa.log 2>&1; echo $$? > build/ci/bench_rxa.rc ) & \
	( $(MAKE) final-bench LEVEL=rxa SIGNOFF_CORES=3 > build/ci/bench_rxa_final.log 2>&1; \
	  echo $$? > build/ci/bench_rxa_final.rc ) & \
	$(MAKE) bench LEVEL=rxa_tracker SIGNOFF_CORES=3 && $(MAKE) bench LEVEL=rxa_lane SIGNOFF_CORES=3 && \
	  $(MAKE) final-bench LEVEL=rxa_lane SIGNOFF_CORES=3; \
	rc=$$?; wait; cat build/ci/bench_rxa.log build/ci/bench_rxa_final.log; [ $$rc = 0 ] && \
	  [ "$$(cat build/ci/bench_rxa.rc)" = 0 ] && [ "$$(cat build/ci/bench_rxa_final.rc)" = 0 ]

ci-netlists:
	$(MAKE) -j 4 check-reset-x check-uplink-stages check-slip-latency check-reset-x-final check-uplink-stages-final \
	  check-slip-latency-final test-sim-checks test-flat-timing
	$(MAKE) synth LEVEL=rxa_tracker NUM_CORES=2
	$(MAKE) early LEVEL=rxa_tracker
	$(MAKE) synth LEVEL=rxa NUM_CORES=2
	$(MAKE) early LEVEL=rxa

# The test command: three independent streams side by side, each failing CI on its own.
ci:
	@mkdir -p build/ci
	@( $(MAKE) ci-flow > build/ci/flow.log 2>&1; echo $$? > build/ci/flow.rc ) & \
	( $(MAKE) ci-netlists > build/ci/netlists.log 2>&1; echo $$? > build/ci/netlists.rc ) & \
	( $(MAKE) ci-benches > build/ci/benches.log 2>&1; echo $$? > build/ci/benches.rc ) & \
	wait; \
	status=0; \
	for part in flow netlists benches; do \
	  rc=$$(cat build/ci/$$part.rc 2>/dev/null || echo 1); \
	  tail -n 25 build/ci/$$part.log; \
	  echo "CI $$part: exit $$rc"; \
	  [ "$$rc" = 0 ] || status=1; \
	done; \
	exit $$status


# FULL BUILD AND SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command on each and our own checks. It takes
# hours and runs outside CI, as `make -j 4 signoff`. Each level's run goes to build/signoff/LEVEL, where the
# top's levels check finds the partitions' runs. The final revision's lane and top follow the base's, in the
# base's outline, pins, macros and grid; the tracker is the same in both revisions, and its sign-off serves both.
#
# A level's build (flow, ECO and, for a partition, its views) waits only for the builds whose results it reads:
#   the lane (8 threads) and the tracker (6) first;
#   the base top (8) once both partitions' views are written;
#   the final lane (6) once the base lane's ECO is done, so that its detailed route (some 20 GB) does not meet
#   the base lane's ECO route (some 20 GB);
#   the final top (6) once the final lane's views are written.
# A level's sign-off run and our own checks on it follow its build, and the top's sign-off run follows the
# partitions' runs, which its levels check reads; the final top's [frozen] table reads the base top's ECO result.
# The sign-off runs and our checks do not stop the builds that follow: each verdict is written to
# build/signoff/status.txt, and the target fails at the end unless every sign-off run exited 0 (PASS or OPEN) and
# every own check passed. The first clean run stopped every later level on our lane utilization check.
# Every stage restarts only where its inputs' content changed, so a run stopped part way resumes from a new
# checkout with the same build folder.
# Each level's own steps run one at a time: under make's job server the flow's makefile looked for
# 2_1_floorplan.sdc before the floorplan stage had written it ("No rule to make target") on a clean checkout.
LEVEL_MAKE = $(MAKE) -j1
SIGNOFF_STATUS = build/signoff/status.txt
# $(call judged,NAME,COMMAND): runs COMMAND and writes its outcome under NAME without stopping make.
judged = if $(2); then echo "pass  $(1)" >> $(SIGNOFF_STATUS); else echo "FAIL  $(1)" >> $(SIGNOFF_STATUS); fi

LANE_ECO = $(ROOT)/build/rxa_lane/results/asap7/rxa_lane/base-eco
LANE_FINAL_ECO = $(ROOT)/build/rxa_lane/results/asap7/rxa_lane/final-eco
TRACKER_ECO = $(ROOT)/build/rxa_tracker/results/asap7/rxa_tracker/base-eco
TOP_ECO = $(ROOT)/build/rxa/results/asap7/rxa/base-eco
TOP_FINAL_ECO = $(ROOT)/build/rxa/results/asap7/rxa/final-eco

.PHONY: signoff signoff-start build-lane-routed build-lane signoff-lane build-tracker signoff-tracker build-top signoff-top
.PHONY: build-top-flow build-lane-final-route build-lane-final-routed build-lane-final signoff-lane-final
.PHONY: build-top-final-flow build-top-final signoff-top-final release
signoff: signoff-lane signoff-tracker signoff-top signoff-lane-final signoff-top-final
	@echo "SIGN-OFF RUNS AND OWN CHECKS"
	@cat $(SIGNOFF_STATUS)
	@! grep -q "^FAIL" $(SIGNOFF_STATUS)

signoff-start:
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_STATUS)
	@echo "make signoff at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown), $$(date -u +%FT%TZ)" \
	  > build/signoff/started.txt

# The top's flow starts on the lane's routed views and runs beside the lane's ECO (mk/top.mk).
build-lane-routed: signoff-start
	$(LEVEL_MAKE) finish LEVEL=rxa_lane
	$(LEVEL_MAKE) views-routed LEVEL=rxa_lane

build-lane: build-lane-routed
	$(LEVEL_MAKE) eco LEVEL=rxa_lane
	$(LEVEL_MAKE) views LEVEL=rxa_lane

signoff-lane: build-lane
	@$(call judged,signoff rxa_lane,signoff run signoff/rxa_lane.toml -j $(SIGNOFF_CORES))
	@$(call judged,scan flush rxa_lane,$(LEVEL_MAKE) check-scan-flush LEVEL=rxa_lane SCAN_NETLIST=$(LANE_ECO)/6_final.v)
	@$(call judged,clocks rxa_lane,$(LEVEL_MAKE) check-clocks LEVEL=rxa_lane CLOCKS_ODB=$(LANE_ECO)/6_final.odb)
	@for check in vt utilization freeze; do \
	  $(call judged,$$check rxa_lane,$(LEVEL_MAKE) check-$$check LEVEL=rxa_lane PHYS_ODB=$(LANE_ECO)/6_final.odb); \
	done

build-tracker: signoff-start
	$(LEVEL_MAKE) finish LEVEL=rxa_tracker
	$(LEVEL_MAKE) eco LEVEL=rxa_tracker
	$(LEVEL_MAKE) views LEVEL=rxa_tracker

signoff-tracker: build-tracker
	@$(call judged,signoff rxa_tracker,signoff run signoff/rxa_tracker.toml -j $(SIGNOFF_CORES))
	@$(call judged,scan flush rxa_tracker,$(LEVEL_MAKE) check-scan-flush LEVEL=rxa_tracker SCAN_NETLIST=$(TRACKER_ECO)/6_final.v)
	@$(call judged,clocks rxa_tracker,$(LEVEL_MAKE) check-clocks LEVEL=rxa_tracker CLOCKS_ODB=$(TRACKER_ECO)/6_final.odb)
	@for check in vt utilization; do \
	  $(call judged,$$check rxa_tracker,$(LEVEL_MAKE) check-$$check LEVEL=rxa_tracker PHYS_ODB=$(TRACKER_ECO)/6_final.odb); \
	done

# The top's flow stops at its final report: the merged GDS needs the lanes' ECO layouts, and the ECO needs only the
# database, constraints and parasitics.
build-top-flow: build-lane-routed build-tracker
	$(LEVEL_MAKE) final-report LEVEL=rxa
	$(LEVEL_MAKE) power-sources

build-top: build-top-flow build-lane
	$(LEVEL_MAKE) eco LEVEL=rxa
	$(LEVEL_MAKE) finish LEVEL=rxa

signoff-top: build-top signoff-lane signoff-tracker
	@$(call judged,signoff rxa,signoff run signoff/rxa.toml -j $(SIGNOFF_CORES))
	@for check in reset-x uplink-stages slip-latency; do \
	  $(call judged,$$check,$(LEVEL_MAKE) check-$$check); \
	done
	@$(call judged,scan flush rxa,$(LEVEL_MAKE) check-scan-flush LEVEL=rxa SCAN_NETLIST=$(TOP_ECO)/6_final.v)
	@for check in channels vt freeze; do \
	  $(call judged,$$check rxa,$(LEVEL_MAKE) check-$$check LEVEL=rxa PHYS_ODB=$(TOP_ECO)/6_final.odb); \
	done
	@$(call judged,ir spread rxa,$(LEVEL_MAKE) check-ir-spread LEVEL=rxa)
	@$(call judged,flat timing rxa,$(LEVEL_MAKE) flat-timing)

# The final lane runs up to its global route once the base top's flow is done, beside the top's and the base
# lane's ECOs, and routes in detail after the base lane is built: two lanes' detailed routes or ECOs side by side
# need some 42 GB, near the machine's 47 GB.
build-lane-final-route: build-top-flow
	$(LEVEL_MAKE) global-route LEVEL=rxa_lane VARIANT=final

build-lane-final-routed: build-lane build-lane-final-route
	$(LEVEL_MAKE) finish LEVEL=rxa_lane VARIANT=final
	$(LEVEL_MAKE) views-routed LEVEL=rxa_lane VARIANT=final

build-lane-final: build-lane-final-routed
	$(LEVEL_MAKE) eco LEVEL=rxa_lane VARIANT=final
	$(LEVEL_MAKE) views LEVEL=rxa_lane VARIANT=final

signoff-lane-final: build-lane-final signoff-lane
	@$(call judged,signoff rxa_lane_final,signoff run signoff/rxa_lane_final.toml -j $(SIGNOFF_CORES))
	@$(call judged,scan flush rxa_lane_final,$(LEVEL_MAKE) check-scan-flush LEVEL=rxa_lane VARIANT=final SCAN_NETLIST=$(LANE_FINAL_ECO)/6_final.v)
	@$(call judged,clocks rxa_lane_final,$(LEVEL_MAKE) check-clocks LEVEL=rxa_lane VARIANT=final CLOCKS_ODB=$(LANE_FINAL_ECO)/6_final.odb)
	@for check in vt utilization freeze; do \
	  $(call judged,$$check rxa_lane_final,$(LEVEL_MAKE) check-$$check LEVEL=rxa_lane VARIANT=final PHYS_ODB=$(LANE_FINAL_ECO)/6_final.odb); \
	done

# The power sources are the base top's, from the same grid (build-top writes them).
build-top-final-flow: build-lane-final-routed build-tracker
	$(LEVEL_MAKE) final-report LEVEL=rxa VARIANT=final

build-top-final: build-top-final-flow build-lane-final
	$(LEVEL_MAKE) eco LEVEL=rxa VARIANT=final
	$(LEVEL_MAKE) finish LEVEL=rxa VARIANT=final

signoff-top-final: build-top-final build-top signoff-lane-final signoff-tracker
	@$(call judged,signoff rxa_final,signoff run signoff/rxa_final.toml -j $(SIGNOFF_CORES))
	@for check in reset-x-final uplink-stages-final slip-latency-final; do \
	  $(call judged,$$check,$(LEVEL_MAKE) check-$$check); \
	done
	@$(call judged,scan flush rxa_final,$(LEVEL_MAKE) check-scan-flush LEVEL=rxa VARIANT=final SCAN_NETLIST=$(TOP_FINAL_ECO)/6_final.v)
	@for check in channels vt freeze; do \
	  $(call judged,$$check rxa_final,$(LEVEL_MAKE) check-$$check LEVEL=rxa VARIANT=final PHYS_ODB=$(TOP_FINAL_ECO)/6_final.odb); \
	done
	@$(call judged,ir spread rxa_final,$(LEVEL_MAKE) check-ir-spread LEVEL=rxa VARIANT=final)
	@$(call judged,flat timing rxa_final,$(LEVEL_MAKE) flat-timing VARIANT=final)

# RELEASE
# After `make signoff`, the release bars on every level and revision, each in a folder of its own under
# build/release, since a run empties its folder and the top's levels check reads the partitions' runs under
# build/signoff. Every level runs, whatever another gives; the target fails unless each gives SIGNOFF PASS, and
# build/release/verdicts.txt lists the verdicts.
RELEASE_LEVELS = rxa_lane rxa_tracker rxa rxa_lane_final rxa_final
RELEASE_CORES ?= 3
release:
	@mkdir -p build/release
	@rm -f build/release/verdicts.txt
	@for level in $(RELEASE_LEVELS); do \
	  ( signoff run signoff/$$level.toml --release -j $(RELEASE_CORES) --out build/release/$$level \
	      > build/release/$$level.log 2>&1; \
	    echo "$$level: $$(tail -n 1 build/release/$$level.log)" >> build/release/verdicts.txt ) & \
	done; wait
	@cat build/release/verdicts.txt
	@test $$(grep -c ': SIGNOFF PASS$$' build/release/verdicts.txt) -eq $(words $(RELEASE_LEVELS))

# HOUSEKEEPING
.PHONY: clean-level
clean-level:
	rm -rf $(WORK)

# CHECKS AND STAGES OF THEIR OWN
include $(wildcard mk/*.mk)
