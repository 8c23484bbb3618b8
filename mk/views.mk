# PARTITION VIEWS
# The top reads each partition as an abstract, a timing model per corner, a netlist and, once routed, its
# parasitics, all written from one stage's database. A partition's final layout is its ECO's result. VIEW_SOURCE
# names another run's results, which are only read.
VIEW_STAGE ?= 6_final
VIEW_SOURCE ?= $(ECO_RESULTS)
VIEWS ?= $(RESULTS)/views
VIEW_CORNERS ?= slow fast typ

.PHONY: views
views: $(addprefix views-,$(VIEW_CORNERS))

# The first corner's session also writes the abstract, the netlist and the parasitics. The constraints come from
# the level's input snapshot, which a folder of views alone first takes from the checkout.
# A view is written again only when the content of its database, constraints or scripts changed, so that a run
# resumed in the same build folder keeps the top's stages that read it.
VIEW_SCRIPTS = flow/common/write_views.tcl flow/common/view_derates.tcl flow/common/check_wire_parasitics.tcl \
  flow/common/wire_rc.tcl mk/views.mk
views-%:
	@mkdir -p $(VIEWS)
	@test -d $(INPUTS)/flow/sdc || { mkdir -p $(INPUTS)/flow/sdc && rsync -r flow/sdc/ $(INPUTS)/flow/sdc/; }
	@sum=$$(cat $(VIEW_SOURCE)/$(VIEW_STAGE).odb $(INPUTS)/flow/sdc/$(LEVEL)*.sdc $(VIEW_SCRIPTS) | sha256sum | cut -d' ' -f1)-$(VIEW_SHARED_$*); \
	if [ -s $(VIEWS)/$(LEVEL)_$*.lib ] && [ "$$(cat $(VIEWS)/$*.inputs 2>/dev/null)" = "$$sum" ]; then \
	  echo "view $* of $(LEVEL) $(VARIANT) in $(notdir $(VIEWS)): inputs unchanged, kept"; \
	else \
	  rm -f $(VIEWS)/$*.inputs $(LOGS)/views_$*.log && \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	    VIEW_ODB=$(VIEW_SOURCE)/$(VIEW_STAGE).odb VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* VIEW_SHARED=$(VIEW_SHARED_$*) && \
	  test -s $(VIEWS)/$(LEVEL)_$*.lib && echo $$sum > $(VIEWS)/$*.inputs; \
	fi
VIEW_SHARED_slow = $(if $(filter slow,$(firstword $(VIEW_CORNERS))),1,0)
VIEW_SHARED_fast = $(if $(filter fast,$(firstword $(VIEW_CORNERS))),1,0)
VIEW_SHARED_typ = $(if $(filter typ,$(firstword $(VIEW_CORNERS))),1,0)

# The top's flow starts on a partition's routed database, written before its ECO into views_routed (slow and fast
# only), and the top's ECO and sign-off read the views of the ECO's result. The ECO changes no pin and no
# obstruction of the abstract.
.PHONY: views-routed
views-routed:
	$(MAKE) --no-print-directory views VIEW_SOURCE=$(RESULTS) VIEWS=$(RESULTS)/views_routed VIEW_CORNERS="slow fast"
