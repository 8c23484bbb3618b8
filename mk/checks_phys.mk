# PHYSICAL CHECKS
# A log without its PASS line fails the target, so a check that could not run fails too.
PHYS_STAGE ?= 3_place
PHYS_ODB ?= $(RESULTS)/$(PHYS_STAGE).odb
PHYS_PLAN ?= $(ROOT)/flow/$(LEVEL)/plan.tcl
PHYS_RUN = $(ORFS) run PHYS_ODB=$(abspath $(PHYS_ODB))
PHYS_CASES = $(ROOT)/tests/cases

.PHONY: check-utilization check-channels check-vt check-clocks freeze-record check-freeze
# The bound is the target plus the plan's placement margin on a placed database, or its layout margin on the final
# layout (UTILIZATION_AT=placement or layout).
UTILIZATION_AT ?= layout
check-utilization:
	@rm -f $(LOGS)/phys_utilization.log
	$(PHYS_RUN) RUN_SCRIPT=$(ROOT)/flow/common/check_utilization.tcl RUN_LOG_NAME_STEM=phys_utilization \
	  PHYS_PLAN=$(abspath $(PHYS_PLAN)) UTILIZATION_AT=$(UTILIZATION_AT)
	@grep -q "^UTILIZATION CHECK PASS" $(LOGS)/phys_utilization.log

# The top's database, with the partitions as hardened blocks: make check-channels LEVEL=rxa
check-channels:
	@rm -f $(LOGS)/phys_channels.log
	$(PHYS_RUN) RUN_SCRIPT=$(ROOT)/flow/common/check_channels.tcl RUN_LOG_NAME_STEM=phys_channels
	@grep -q "^CHANNEL CHECK PASS" $(LOGS)/phys_channels.log

check-vt:
	@rm -f $(LOGS)/phys_vt.log
	$(PHYS_RUN) RUN_SCRIPT=$(ROOT)/flow/common/check_vt.tcl RUN_LOG_NAME_STEM=phys_vt
	@grep -q "^VT CHECK PASS" $(LOGS)/phys_vt.log

# One session a corner, since a session with several corners mixes their clock latencies.
CLOCKS_STAGE ?= 4_cts
CLOCKS_ODB ?= $(RESULTS)/$(CLOCKS_STAGE).odb
CLOCKS_SDC ?= $(ROOT)/flow/sdc/$(LEVEL).func.sdc
CLOCK_CORNERS = slow fast typical
# A routed database's extraction stands beside it; without one the check times placement estimates.
CLOCKS_SPEF ?= $(wildcard $(basename $(CLOCKS_ODB)).spef)

check-clocks:
	@for corner in $(CLOCK_CORNERS); do rm -f $(LOGS)/phys_clocks_$$corner.log; done
	@for corner in $(CLOCK_CORNERS); do \
	  $(ORFS) run PHYS_ODB=$(abspath $(CLOCKS_ODB)) CLOCKS_SDC=$(abspath $(CLOCKS_SDC)) CLOCKS_CORNER=$$corner \
	    CLOCKS_SPEF=$(if $(CLOCKS_SPEF),$(abspath $(CLOCKS_SPEF))) \
	    RUN_SCRIPT=$(ROOT)/flow/common/check_clocks.tcl RUN_LOG_NAME_STEM=phys_clocks_$$corner || true; \
	done
	@grep -h "^INSERTION\|^CLOCK CHECK" $(foreach corner,$(CLOCK_CORNERS),$(LOGS)/phys_clocks_$(corner).log)
	@for corner in $(CLOCK_CORNERS); do grep -q "^CLOCK CHECK PASS" $(LOGS)/phys_clocks_$$corner.log || exit 1; done

# The record of pins and macros that later revisions must keep. It is written only on request.
FREEZE_RECORD ?= $(ROOT)/flow/$(LEVEL)/frozen.txt

freeze-record:
	@rm -f $(LOGS)/phys_freeze_record.log
	$(PHYS_RUN) RUN_SCRIPT=$(ROOT)/flow/common/check_freeze.tcl RUN_LOG_NAME_STEM=phys_freeze_record \
	  FREEZE_RECORD=$(abspath $(FREEZE_RECORD)) FREEZE_WRITE=1
	@grep -q "^FREEZE RECORD WRITTEN" $(LOGS)/phys_freeze_record.log

check-freeze:
	@rm -f $(LOGS)/phys_freeze.log
	$(PHYS_RUN) RUN_SCRIPT=$(ROOT)/flow/common/check_freeze.tcl RUN_LOG_NAME_STEM=phys_freeze \
	  FREEZE_RECORD=$(abspath $(FREEZE_RECORD))
	@grep -q "^FREEZE CHECK PASS" $(LOGS)/phys_freeze.log

# TESTS OF THE CHECKS
# Each bad case must run to its verdict and fail, or the check is broken. The channel check has a good case
# as well, because the top's database does not exist yet.
PHYS_CHANNEL_CASE = $(ORFS) run PHYS_LEFS="$(PHYS_CASES)/check_channels_good/partitions.lef"

# phys_expect_fail LOG, VERDICT: the log ends in that check's FAIL verdict
phys_expect_fail = grep "^FAIL\|^$(2) CHECK FAIL" $(1); \
  grep -q "^$(2) CHECK FAIL" $(1) || { echo "$(2) check did not fail its bad case"; exit 1; }

.PHONY: test-checks-phys test-check-utilization test-check-channels test-check-vt test-check-clocks test-check-freeze
test-checks-phys: test-check-utilization test-check-channels test-check-vt test-check-clocks test-check-freeze

test-check-utilization:
	@rm -f $(LOGS)/phys_utilization_bad.log
	-@$(ORFS) run PHYS_DEF=$(PHYS_CASES)/check_utilization_bad/placed.def PHYS_PLAN=$(ROOT)/flow/rxa_lane/plan.tcl \
	  UTILIZATION_AT=layout RUN_SCRIPT=$(ROOT)/flow/common/check_utilization.tcl RUN_LOG_NAME_STEM=phys_utilization_bad >/dev/null 2>&1
	@$(call phys_expect_fail,$(LOGS)/phys_utilization_bad.log,UTILIZATION)
	@rm -f $(LOGS)/phys_utilization_placement_bad.log
	-@$(ORFS) run PHYS_DEF=$(PHYS_CASES)/check_utilization_placement_bad/placed.def \
	  PHYS_PLAN=$(ROOT)/flow/rxa_lane/plan.tcl UTILIZATION_AT=placement RUN_SCRIPT=$(ROOT)/flow/common/check_utilization.tcl \
	  RUN_LOG_NAME_STEM=phys_utilization_placement_bad >/dev/null 2>&1
	@$(call phys_expect_fail,$(LOGS)/phys_utilization_placement_bad.log,UTILIZATION)

test-check-channels:
	@rm -f $(LOGS)/phys_channels_good.log $(LOGS)/phys_channels_bad.log
	-@$(PHYS_CHANNEL_CASE) PHYS_DEF=$(PHYS_CASES)/check_channels_good/floorplan.def \
	  RUN_SCRIPT=$(ROOT)/flow/common/check_channels.tcl RUN_LOG_NAME_STEM=phys_channels_good >/dev/null 2>&1
	@grep "^CHANNEL CHECK" $(LOGS)/phys_channels_good.log
	@grep -q "^CHANNEL CHECK PASS" $(LOGS)/phys_channels_good.log
	-@$(PHYS_CHANNEL_CASE) PHYS_DEF=$(PHYS_CASES)/check_channels_bad/floorplan.def \
	  RUN_SCRIPT=$(ROOT)/flow/common/check_channels.tcl RUN_LOG_NAME_STEM=phys_channels_bad >/dev/null 2>&1
	@$(call phys_expect_fail,$(LOGS)/phys_channels_bad.log,CHANNEL)

test-check-vt:
	@rm -f $(LOGS)/phys_vt_bad.log
	-@$(ORFS) run PHYS_DEF=$(PHYS_CASES)/check_vt_bad/placed.def \
	  RUN_SCRIPT=$(ROOT)/flow/common/check_vt.tcl RUN_LOG_NAME_STEM=phys_vt_bad >/dev/null 2>&1
	@$(call phys_expect_fail,$(LOGS)/phys_vt_bad.log,VT)

test-check-clocks:
	@rm -f $(LOGS)/phys_clocks_bad.log
	-@$(ORFS) run PHYS_DEF=$(PHYS_CASES)/check_clocks_bad/tree.def CLOCKS_CORNER=typical \
	  CLOCKS_SDC=$(PHYS_CASES)/check_clocks_bad/constraints.sdc \
	  RUN_SCRIPT=$(ROOT)/flow/common/check_clocks.tcl RUN_LOG_NAME_STEM=phys_clocks_bad >/dev/null 2>&1
	@$(call phys_expect_fail,$(LOGS)/phys_clocks_bad.log,CLOCK)

# The record was written by freeze-record from base.def. Each bad case differs from base.def in one entry and
# must fail on that entry alone: moved.def moves a pin, macro.def the SRAM, and strap.def narrows a VSS strap.
PHYS_FROZEN_CASE = $(PHYS_CASES)/check_freeze_bad/frozen.txt

# freeze_case CASE: compares CASE.def with the case's record
freeze_case = $(ORFS) run PHYS_DEF=$(PHYS_CASES)/check_freeze_bad/$(1).def FREEZE_RECORD=$(PHYS_FROZEN_CASE) \
  RUN_SCRIPT=$(ROOT)/flow/common/check_freeze.tcl RUN_LOG_NAME_STEM=phys_freeze_$(1) >/dev/null 2>&1

# freeze_expect_fail CASE, ENTRY: the case fails on that entry and on nothing else
freeze_expect_fail = $(call phys_expect_fail,$(LOGS)/phys_freeze_$(1).log,FREEZE); \
  grep -q "^FAIL $(2) differs" $(LOGS)/phys_freeze_$(1).log && grep -q "^FREEZE CHECK FAIL 1:" $(LOGS)/phys_freeze_$(1).log \
  || { echo "freeze check did not fail $(1).def on $(2) alone"; exit 1; }

test-check-freeze:
	@rm -f $(foreach case,base moved macro strap,$(LOGS)/phys_freeze_$(case).log)
	-@$(call freeze_case,base)
	@grep "^FREEZE CHECK" $(LOGS)/phys_freeze_base.log
	@grep -q "^FREEZE CHECK PASS" $(LOGS)/phys_freeze_base.log
	-@$(call freeze_case,moved)
	@$(call freeze_expect_fail,moved,pin dfe_valid)
	-@$(call freeze_case,macro)
	@$(call freeze_expect_fail,macro,macro u_ring.u_macro)
	-@$(call freeze_case,strap)
	@$(call freeze_expect_fail,strap,grid VSS M5)

# STATIC IR DROP WITH SPREAD LOADS
# The top's final database, with each partition's current drawn along its supply pins rather than at their
# middle: make check-ir-spread LEVEL=rxa. The partitions' own final databases give their power.
# The revision's own top and lane; the tracker is the same in both.
IR_SPREAD_ODB ?= $(ROOT)/build/rxa/results/asap7/rxa/$(VARIANT)-eco/6_final.odb
IR_LANE_ODB ?= $(ROOT)/build/rxa_lane/results/asap7/rxa_lane/$(VARIANT)-eco/6_final.odb
IR_TRACKER_ODB ?= $(ROOT)/build/rxa_tracker/results/asap7/rxa_tracker/base-eco/6_final.odb
IR_SPREAD_RUN = $(ORFS) run PHYS_ODB=$(abspath $(IR_SPREAD_ODB)) IR_LANE_ODB=$(abspath $(IR_LANE_ODB)) \
  IR_TRACKER_ODB=$(abspath $(IR_TRACKER_ODB)) RUN_SCRIPT=$(ROOT)/flow/common/check_ir_spread.tcl

.PHONY: check-ir-spread test-check-ir-spread
check-ir-spread:
	@rm -f $(LOGS)/phys_ir_spread.log
	$(IR_SPREAD_RUN) RUN_LOG_NAME_STEM=phys_ir_spread
	@grep -q "^IR SPREAD CHECK PASS" $(LOGS)/phys_ir_spread.log

# The same database with three of every four M7 straps removed: make test-check-ir-spread LEVEL=rxa
test-check-ir-spread:
	@rm -f $(LOGS)/phys_ir_spread_bad.log
	-@$(IR_SPREAD_RUN) IR_SPREAD_EDIT=$(PHYS_CASES)/check_ir_spread_bad/thin_straps.tcl \
	  RUN_LOG_NAME_STEM=phys_ir_spread_bad >/dev/null 2>&1
	@$(call phys_expect_fail,$(LOGS)/phys_ir_spread_bad.log,IR SPREAD)
