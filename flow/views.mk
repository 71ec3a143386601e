VIEWS_DIR := $(FLOW_BUILD)/views
VIEWS_CORNERS := SS TT FF
VIEWS := $(addprefix $(VIEWS_DIR)/delta_scheduler,.lef .v .spef .gds .sdc _shift.sdc $(VIEWS_CORNERS:%=_%.lib))
INPUTS_views = $(FLOW_DIR)/views.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/final.gds \
	$(FLOW_SDC)

.PHONY: views

views: $(VIEWS)
	$(call run_stage,views_check,env VIEWS_SESSION=check $(OPENROAD) -exit flow/views.tcl)

$(FLOW_STAMPS)/views.sha: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/final.gds FORCE
	$(content_stamp)

$(VIEWS_DIR)/delta_scheduler.lef $(VIEWS_DIR)/delta_scheduler.v $(VIEWS_DIR)/delta_scheduler.spef $(VIEWS_DIR)/delta_scheduler.gds &: \
		$(FLOW_STAMPS)/views.sha
	$(call run_stage,views_layout,env VIEWS_SESSION=layout $(OPENROAD) -exit flow/views.tcl)

$(VIEWS_DIR)/delta_scheduler.sdc: $(FLOW_STAMPS)/views.sha
	$(call run_stage,views_func,env VIEWS_SESSION=func $(OPENROAD) -exit flow/views.tcl)

$(VIEWS_DIR)/delta_scheduler_shift.sdc: $(FLOW_STAMPS)/views.sha
	$(call run_stage,views_shift,env VIEWS_SESSION=shift $(OPENROAD) -exit flow/views.tcl)

# one session a corner, so that no model carries another corner's delays
$(VIEWS_DIR)/delta_scheduler_%.lib: $(FLOW_STAMPS)/views.sha
	$(call run_stage,views_$*,env VIEWS_SESSION=$* $(OPENROAD) -exit flow/views.tcl)
