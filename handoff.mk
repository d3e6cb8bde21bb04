# Hand-off of both routed levels
# Everything goes to build/handoff, and nothing is written beside the
# routed databases. Where the flow already makes a view (the GDS, the
# netlists and SPEF from flow/finish.tcl, the partition's abstract and
# timing models from flow/views.tcl), the hand-off copies it.
.PHONY: handoff gray_report

HANDOFF := $(BUILD)/handoff
HANDOFF_LANE := $(HANDOFF)/ddc_lane
HANDOFF_TOP := $(HANDOFF)/ddc_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

HANDOFF_LANE_FILES := $(addprefix $(HANDOFF_LANE)/,ddc_lane.gds ddc_lane.lef ddc_lane.v \
    $(HANDOFF_CORNERS:%=ddc_lane_%.lib) $(HANDOFF_CORNERS:%=ddc_lane_%.spef) $(HANDOFF_MODES:%=ddc_lane_%.sdc))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,ddc_top.gds ddc_top.lef ddc_top.v \
    $(HANDOFF_CORNERS:%=ddc_top_%.lib) $(HANDOFF_CORNERS:%=ddc_top_%.spef) $(HANDOFF_MODES:%=ddc_top_%.sdc))

handoff: $(HANDOFF)/levels.txt $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF)/view_compare.txt
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES)) > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES)) views in $(HANDOFF), checksums in $(HANDOFF)/SHA256SUMS"

# Levels
# The top must have been routed against the very partition views that go
# out with it, or the two levels do not fit. Its final stamp holds their
# hashes. Nothing is copied before this holds.
$(HANDOFF)/levels.txt: $(TOP)/final.odb $(LANE)/views/ddc_lane.lef FORCE
	@mkdir -p $(@D)
	@sha256sum $(LANE)/views/ddc_lane_*.lib > $@.new
	@while read -r line; do \
	    grep -qxF "$$line" $(TOP)/final.stamp || { echo "handoff: $(TOP) was not built against $${line#*  }"; rm $@.new; exit 1; }; \
	done < $@.new
	@mv $@.new $@

$(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES): | $(HANDOFF)/levels.txt

# Partition
$(HANDOFF_LANE)/ddc_lane.gds: $(LANE)/ddc_lane.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LANE)/ddc_lane.lef: $(LANE)/views/ddc_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LANE)/ddc_lane_%.lib: $(LANE)/views/ddc_lane.lef
	@mkdir -p $(@D)
	cp $(LANE)/views/ddc_lane_$*.lib $@

$(HANDOFF_LANE)/ddc_lane.v: $(LANE)/final.odb
	@mkdir -p $(@D)
	cp $(LANE)/ddc_lane.v $@

$(HANDOFF_LANE)/ddc_lane_%.spef: $(LANE)/final.odb
	@mkdir -p $(@D)
	cp $(LANE)/ddc_lane_$*.spef $@

$(HANDOFF_LANE)/ddc_lane_%.sdc: $(LANE)/final.odb $(OPENROAD_SETUP) flow/handoff_sdc.tcl sdc/ddc_lane.sdc sdc/ddc_lane_shift.sdc
	@mkdir -p $(@D)
	$(call run_stage,sdc_$*,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc SIGNOFF_MODE=$* CORNERS="$(HANDOFF_CORNERS)" \
	    SDC_OUT=$@ $(OPENROAD) flow/handoff_sdc.tcl)

# Top
# The top's abstract is written in the slow corner's session.
$(HANDOFF_TOP)/ddc_top.gds: $(TOP)/ddc_top.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/ddc_top_%.lib: $(TOP)/final.odb $(LANE)/views/ddc_lane.lef $(OPENROAD_SETUP) flow/handoff.tcl sdc/ddc_top.sdc
	@mkdir -p $(@D)
	$(call run_stage,views_$*,env $(TOP_ENV) SDC=sdc/ddc_top.sdc CORNERS=$* VIEW_DIR=$(@D) $(OPENROAD) flow/handoff.tcl)

$(HANDOFF_TOP)/ddc_top.lef: $(HANDOFF_TOP)/ddc_top_slow.lib
	@test -s $@ || { echo "handoff: no abstract from the slow session, log in $(@D)/views_slow.log"; exit 1; }

$(HANDOFF_TOP)/ddc_top.v: $(TOP)/final.odb
	@mkdir -p $(@D)
	cp $(TOP)/ddc_top.v $@

$(HANDOFF_TOP)/ddc_top_%.spef: $(TOP)/final.odb
	@mkdir -p $(@D)
	cp $(TOP)/ddc_top_$*.spef $@

$(HANDOFF_TOP)/ddc_top_%.sdc: $(TOP)/final.odb $(LANE)/views/ddc_lane.lef $(OPENROAD_SETUP) flow/handoff_sdc.tcl sdc/ddc_top.sdc sdc/ddc_top_shift.sdc
	@mkdir -p $(@D)
	$(call run_stage,sdc_$*,env $(TOP_ENV) SDC=sdc/ddc_top.sdc SIGNOFF_MODE=$* CORNERS="$(HANDOFF_CORNERS)" \
	    SDC_OUT=$@ $(OPENROAD) flow/handoff_sdc.tcl)

# Models against flat timing
$(HANDOFF)/view_compare.txt: $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES) scripts/view_compare.sh scripts/view_compare.tcl
	scripts/view_compare.sh --report $@ $(HANDOFF_TOP) $(HANDOFF_LANE) $(HANDOFF_TOP) $(HANDOFF_LANE)

# Gray buses of all four partitions, timed flat across the hierarchy
gray_report: $(LANE)/final.odb $(TOP)/final.odb $(HANDOFF)/levels.txt
	scripts/gray_skew.sh --top $(TOP) --report $(HANDOFF)/gray_report.txt --logs $(HANDOFF)/gray_report $(LANE)
