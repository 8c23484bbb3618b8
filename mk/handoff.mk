# HAND-OFF
# A level's deliverables in build/handoff/VARIANT/LEVEL, all from its final layout, the ECO's result. Logs and
# scratch files go to a work folder beside it. No flow stage runs here, so the layout must exist.
HANDOFF_SOURCE ?= $(ECO_RESULTS)
HANDOFF = $(ROOT)/build/handoff/$(VARIANT)/$(LEVEL)
HANDOFF_WORK = $(ROOT)/build/handoff/$(VARIANT)/work/$(LEVEL)
HANDOFF_LOGS = $(HANDOFF_WORK)/logs/asap7/$(LEVEL)/$(VARIANT)
HANDOFF_CORES ?= 2
HANDOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk \
  FLOW_ROOT=$(ROOT) WORK_HOME=$(HANDOFF_WORK) FLOW_VARIANT=$(VARIANT) FLOW_INPUTS=$(HANDOFF_WORK)/inputs \
  NUM_CORES=$(HANDOFF_CORES)

# The top reads the partitions' views that its own run read, the base tracker's in both revisions (mk/top.mk).
ifeq ($(LEVEL),rxa)
HANDOFF_ORFS += LANE_VIEWS=$(LANE_VIEWS) TRACKER_VIEWS=$(TRACKER_VIEWS)
endif

# $(call handoff_setting,NAME): one of the flow's settings for the level
handoff_setting = $(shell $(HANDOFF_ORFS) print-$(1) | sed -n 's/^[A-Z_]*: //p')

# The top is timed on the partitions' models that its own run read, the *_slow.lib files of its slow corner.
HANDOFF_PARTITIONS = $(patsubst %_slow.lib,%,$(filter %_slow.lib,$(call handoff_setting,SLOW_LIB_FILES)))

# The mode files source the level's file, and that sources the sign-off command's port budget helper.
HANDOFF_SDC = $(addprefix flow/sdc/$(LEVEL),.func.sdc .shift.sdc .sdc) /opt/signoff/sdc.tcl

# VIEWS
# A partition's abstract and models are those that the top reads (write_views.tcl). The top's abstract keeps
# its M6 obstruction.
HANDOFF_VIEW_SCRIPT_rxa = handoff_views.tcl
HANDOFF_VIEW_SCRIPT = $(or $(HANDOFF_VIEW_SCRIPT_$(LEVEL)),write_views.tcl)
HANDOFF_LEF_NOTE_PARTITION = The abstract leaves out its M6 obstruction, which the top puts back over the partition.
HANDOFF_LEF_NOTE_rxa = The abstract keeps an obstruction on every layer that the layout uses.
HANDOFF_LEF_NOTE = $(or $(HANDOFF_LEF_NOTE_$(LEVEL)),$(HANDOFF_LEF_NOTE_PARTITION))

# $(call handoff_view,CORNER)
handoff_view = $(HANDOFF_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/$(HANDOFF_VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_$(1) \
  VIEW_ODB=$(HANDOFF_SOURCE)/6_final.odb VIEWS_DIR=$(HANDOFF_WORK)/views VIEW_CORNER=$(1) \
  VIEW_SHARED=$(if $(filter slow,$(1)),1,0) VIEW_TYP_PARTITIONS="$(addsuffix _typ.lib,$(HANDOFF_PARTITIONS))" \
  > /dev/null; test -s $(HANDOFF_WORK)/views/$(LEVEL)_$(1).lib || { tail -n 20 $(HANDOFF_LOGS)/views_$(1).log; exit 1; }

# TIMING
# $(call handoff_timing,MODE,CORNER,CHECKS,LIBRARY SETTING)
handoff_timing = HANDOFF_DESIGN=$(LEVEL) HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_MODE=$(1) \
  HANDOFF_CORNER=$(2) HANDOFF_CHECKS="$(3)" HANDOFF_LIBERTY="$(call handoff_setting,$(4))" \
  sta -no_init -no_splash -threads $(HANDOFF_CORES) -exit $(ROOT)/flow/common/handoff_timing.tcl \
  > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1; \
  grep -A3 "^$(1) $(2) " $(HANDOFF_WORK)/timing_$(1)_$(2).log | grep -v "^--"; \
  $(foreach check,$(3),test -s $(HANDOFF)/timing/$(1)_$(2)_$(check).rpt &&) true || \
  { tail -n 20 $(HANDOFF_WORK)/timing_$(1)_$(2).log; exit 1; }

.PHONY: handoff handoff-all
handoff:
	@test -s $(HANDOFF_SOURCE)/6_final.odb || { echo "no final layout in $(HANDOFF_SOURCE)"; exit 1; }
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/timing $(HANDOFF_WORK)/inputs/flow/sdc
	rsync -r flow/sdc/ $(HANDOFF_WORK)/inputs/flow/sdc/
	cd $(HANDOFF_SOURCE) && sha256sum 6_final.odb 6_final.gds 6_final.v \
	  $(foreach partition,$(HANDOFF_PARTITIONS),$(partition)_slow.lib $(partition)_fast.lib $(partition)_typ.lib) \
	  > $(HANDOFF_WORK)/source.sha256

# LAYOUT, NETLIST AND CONSTRAINTS
	cp $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(HANDOFF_SOURCE)/6_final.v $(HANDOFF)/$(LEVEL).v
	cp $(HANDOFF_SDC) $(HANDOFF)/

# ABSTRACT AND TIMING MODELS
	@$(call handoff_view,slow)
	@$(call handoff_view,fast)
	@$(call handoff_view,typ)
	cp $(HANDOFF_WORK)/views/$(LEVEL).lef $(HANDOFF_WORK)/views/$(LEVEL)_slow.lib \
	  $(HANDOFF_WORK)/views/$(LEVEL)_fast.lib $(HANDOFF_WORK)/views/$(LEVEL)_typ.lib $(HANDOFF)/

# PARASITICS
	@$(HANDOFF_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/handoff_parasitics.tcl RUN_LOG_NAME_STEM=parasitics \
	  HANDOFF_ODB=$(HANDOFF_SOURCE)/6_final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNERS="slow fast typ" > /dev/null
	@test -s $(HANDOFF)/$(LEVEL)_typ.spef || { tail -n 20 $(HANDOFF_LOGS)/parasitics.log; exit 1; }

# TIMING REPORTS
# Setup at SS, hold at SS and FF, in both modes
	@$(call handoff_timing,func,SS,setup hold,SLOW_LIB_FILES)
	@$(call handoff_timing,func,FF,hold,FAST_LIB_FILES)
	@$(call handoff_timing,shift,SS,setup hold,SLOW_LIB_FILES)
	@$(call handoff_timing,shift,FF,hold,FAST_LIB_FILES)

# SOURCE CHECK AND FILE LIST
# A layout or partition model that changed while the hand-off ran fails it.
	@cd $(HANDOFF_SOURCE) && sha256sum --quiet -c $(HANDOFF_WORK)/source.sha256 || \
	  { echo "the inputs in $(HANDOFF_SOURCE) changed during the hand-off"; exit 1; }
	@{ echo "$(LEVEL), $(VARIANT) revision"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  changes=$$(git status --porcelain -- Makefile mk flow | wc -l); \
	  echo "checkout: $$([ $$changes = 0 ] && echo clean || echo "$$changes changed or new files in Makefile, mk and flow")"; \
	  echo "layout: $(HANDOFF_SOURCE)/6_final.odb of $$(date -u -r $(HANDOFF_SOURCE)/6_final.odb '+%F %T UTC')"; \
	  edited=$$(for file in $(filter flow/sdc/%,$(HANDOFF_SDC)); do \
	    cmp -s $$file $(INPUTS)/$$file || printf ' %s' $$(basename $$file); done); \
	  echo "constraints: $${edited:+differ from the run's snapshot in $(INPUTS)/flow/sdc:}$${edited:-as in the run's snapshot}"; \
	  $(foreach partition,$(HANDOFF_PARTITIONS),echo "partition models, as the top's run read them: $(partition)_{slow,fast,typ}.lib";) \
	  echo; \
	  echo "$(HANDOFF_LEF_NOTE)"; \
	  echo "The asap7 extraction rules hold one RC corner, so the three SPEF files are the same extraction."; \
	  echo "$(LEVEL).sdc sources /opt/signoff/sdc.tcl, of which sdc.tcl here is a copy."; \
	  echo; \
	  cd $(HANDOFF) && sha256sum $$(find . -type f ! -name handoff.txt | sed 's|^\./||' | sort); \
	} > $(HANDOFF)/handoff.txt
	@cat $(HANDOFF)/handoff.txt

handoff-all:
	@status=0; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory handoff LEVEL=$$level || status=1; done; \
	exit $$status
