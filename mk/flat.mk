# FLAT TIMING
# Every level's final netlist and parasitics in one sta session, the top linked, once for each mode and corner.
# The inputs are the sign-off command's output folders, or with FLAT_SOURCE=flow the flow's results. FLAT_DIR_LEVEL
# moves one level's folder (FLAT_DIR_rxa_lane, for example), and FLAT_NETLIST_LEVEL and FLAT_SPEF_LEVEL its files,
# in which CORNER stands for SS or FF.
FLAT_OUT ?= $(ROOT)/build/flat
FLAT_TOP ?= rxa
FLAT_PARTITIONS_rxa = rxa_lane rxa_tracker
FLAT_PARTITIONS ?= $(FLAT_PARTITIONS_$(FLAT_TOP))
FLAT_LEVELS = $(FLAT_TOP) $(FLAT_PARTITIONS)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 3600
FLAT_SOURCE ?= signoff

# FLAT_PARASITICS=0 times the netlists without wires, for a dry run before routing. It never stands for the check.
FLAT_PARASITICS ?= 1

# The tracker is the same in both revisions, and only the base builds it.
FLAT_VARIANT_rxa_tracker = base
flat_variant = $(or $(FLAT_VARIANT_$(1)),$(VARIANT))

ifeq ($(FLAT_SOURCE),flow)
flat_folder = $(ROOT)/build/$(1)/results/asap7/$(1)/$(call flat_variant,$(1))-eco
flat_netlist = 6_final.v
flat_spef = 6_final.spef
else
flat_folder = $(ROOT)/build/signoff/$(1)-$(call flat_variant,$(1))
flat_netlist = layout/final.v
flat_spef = parasitics/CORNER.spef
endif
$(foreach level,$(FLAT_LEVELS),$(eval FLAT_DIR_$(level) ?= $(call flat_folder,$(level))))
$(foreach level,$(FLAT_LEVELS),$(eval FLAT_NETLIST_$(level) ?= $$(FLAT_DIR_$(level))/$(flat_netlist)))
$(foreach level,$(FLAT_LEVELS),$(eval FLAT_SPEF_$(level) ?= $$(FLAT_DIR_$(level))/$(flat_spef)))

# LIBRARIES
# The platform's lists for our Vt flavours, SS as WC and FF as BC, and the SRAMs' typical-only views.
FLAT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/rxa/config.mk FLOW_ROOT=$(ROOT) \
  WORK_HOME=$(FLAT_OUT)/orfs
FLAT_LISTS_SS = WC_NLDM_LIB_FILES
FLAT_LISTS_FF = BC_NLDM_LIB_FILES
flat_liberty = $(shell $(FLAT_ORFS) print-$(FLAT_LISTS_$(1)) print-MACRO_LIB_FILES | sed -n 's/^[A-Z_]*: //p')

# $(call flat_session,NAME,TOP,MODE,CORNER,SDC,LEVELS): one sta session, its log and report under FLAT_OUT
flat_session = FLAT_TOP=$(2) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_SDC=$(strip $(5)) FLAT_LEVELS="$(strip $(6))" \
  FLAT_LIBERTY="$(call flat_liberty,$(4))" FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_REPORT=$(FLAT_OUT)/$(1).rpt \
  timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(ROOT)/flow/common/flat_timing.tcl \
  > $(FLAT_OUT)/$(1).log 2>&1

flat_levels = $(foreach level,$(FLAT_LEVELS),$(level) $(FLAT_NETLIST_$(level)) $(subst CORNER,$(1),$(FLAT_SPEF_$(level))))

# Every session runs, and a session whose log has no PASS line fails the target.
FLAT_NAME = $(FLAT_TOP)-$(VARIANT)

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  log=$(FLAT_OUT)/$(FLAT_NAME)_$(mode)_$(corner).log; \
	  rm -f $$log $(FLAT_OUT)/$(FLAT_NAME)_$(mode)_$(corner).rpt; \
	  $(call flat_session,$(FLAT_NAME)_$(mode)_$(corner),$(FLAT_TOP),$(mode),$(corner), \
	    $(ROOT)/flow/sdc/$(FLAT_TOP).$(mode).sdc,$(call flat_levels,$(corner))); \
	  grep "^FAIL\|^FLAT TIMING" $$log | head -n 30; \
	  grep -q "^FLAT TIMING PASS" $$log || \
	    { echo "FLAT TIMING FAIL $(mode) $(corner): no PASS line in $$log"; status=1; };)) \
	grep -h "^FLAT [a-z]" $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  $(FLAT_OUT)/$(FLAT_NAME)_$(mode)_$(corner).log)); \
	exit $$status

# BAD CASES
# A top with two copies of a block, in the shift state of its clock gate. The intact case must pass, and each
# fault must fail the session for its own reason.
FLAT_CASE = $(ROOT)/tests/cases/flat_timing_bad
FLAT_CASE_TOP = tiny_top $(FLAT_CASE)/tiny_top.v $(FLAT_CASE)/tiny_top.spef
FLAT_CASE_BLOCK = tiny_block $(FLAT_CASE)/tiny_block.v $(FLAT_CASE)/tiny_block.spef

# $(call flat_case,NAME,SDC,LEVELS)
flat_case = $(call flat_session,test/$(1),tiny_top,func,SS,$(FLAT_CASE)/$(2),$(3)) || true

# $(call flat_expect_fail,NAME,PATTERN OF THE EXPECTED FAIL LINE)
flat_expect_fail = grep "^FAIL\|^FLAT TIMING" $(FLAT_OUT)/test/$(1).log | head -n 6; \
  grep -q "^FLAT TIMING FAIL" $(FLAT_OUT)/test/$(1).log && grep -Eq "$(2)" $(FLAT_OUT)/test/$(1).log || \
  { echo "$(1): the check did not fail as expected"; exit 1; }

.PHONY: test-flat-timing
test-flat-timing:
	@mkdir -p $(FLAT_OUT)/test
	@rm -rf $(FLAT_OUT)/test/*
	@$(call flat_case,intact,constraints.sdc,$(FLAT_CASE_TOP) $(FLAT_CASE_BLOCK))
	@grep "^FAIL\|^FLAT TIMING" $(FLAT_OUT)/test/intact.log
	@grep -q "^FLAT TIMING PASS" $(FLAT_OUT)/test/intact.log || { echo "intact: the check did not pass"; exit 1; }
	@$(call flat_case,missing_spef,constraints.sdc,$(FLAT_CASE_TOP) tiny_block $(FLAT_CASE)/tiny_block.v \
	  $(FLAT_CASE)/routed/tiny_block.spef)
	@$(call flat_expect_fail,missing_spef,^FAIL missing parasitics of tiny_block)
	@$(call flat_case,wrong_spef,constraints.sdc,$(FLAT_CASE_TOP) tiny_block $(FLAT_CASE)/tiny_block.v \
	  $(FLAT_CASE)/tiny_top.spef)
	@$(call flat_expect_fail,wrong_spef,^FAIL parasitics: [0-9]+ unannotated)
	@$(call flat_case,unlinked,constraints.sdc,$(FLAT_CASE_TOP))
	@$(call flat_expect_fail,unlinked,^FAIL unlinked cell u_block0 \(tiny_block\))
	@$(call flat_case,short_period,short_period.sdc,$(FLAT_CASE_TOP) $(FLAT_CASE_BLOCK))
	@$(call flat_expect_fail,short_period,^FAIL setup: worst slack -)
