# Mundilfari-DDC build: synthesis and placement of both levels, bench, models

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth_lane place_lane route_lane gds_lane views_lane synth_top place_top \
        route_top gds_top fill_lane fill_top signoff signoff_lane signoff_top ci_flow check_lane check_top model sim clean FORCE \
        own_checks scan_shift flat_timing clock_tree gray_skew check_area ir_drop xcheck port_skew_check

export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

BUILD := build
LANE := $(BUILD)/ddc_lane
TOP := $(BUILD)/ddc_top
OPENROAD := openroad -exit -no_splash -no_init
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Physical views for the GDS
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_SRAMS := RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_SRAMS := $(LANE_SRAMS) RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
LANE_SRAM_LEFS := $(foreach sram,$(LANE_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
LANE_SRAM_GDS := $(foreach sram,$(LANE_SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
TOP_SRAM_LEFS := $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
TOP_SRAM_GDS := $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
OPENROAD_SETUP := flow/setup.tcl

all: place_lane place_top

# Content stamps
# A stamp holds the hash of its stage's inputs (the prerequisites and any
# files named in the second argument) and is rewritten only when that hash
# changes, so a stage reruns when an input's content changes and not when
# only its date does.
define update_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) $(2) > $@.new
@echo "$(1)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage's tool runs with its log beside the output, and the log's end is
# printed when it fails.
define run_stage
@echo "$(2): $(@D)/$(1).log"
@$(2) > $(@D)/$(1).log 2>&1 || { tail -40 $(@D)/$(1).log; exit 1; }
endef

# Lane partition
synth_lane: $(LANE)/synth.v
place_lane: $(LANE)/place.odb
views_lane: $(LANE)/views/ddc_lane.lef

$(LANE)/synth.stamp: $(LANE_RTL) flow/synth.tcl FORCE
	$(call update_stamp,ddc_lane)

$(LANE)/synth.v: $(LANE)/synth.stamp
	$(call run_stage,synth,env DESIGN=ddc_lane OUT=$(LANE) RTL="$(LANE_RTL)" yosys -c flow/synth.tcl)
	@cat $(LANE)/synth_cells.txt

$(LANE)/floorplan.stamp: $(LANE)/synth.v $(OPENROAD_SETUP) flow/floorplan_lane.tcl FORCE
	$(call update_stamp,ddc_lane)

$(LANE)/floorplan.odb: $(LANE)/floorplan.stamp
	$(call run_stage,floorplan,env DESIGN=ddc_lane OUT=$(LANE) NETLIST=$(LANE)/synth.v $(OPENROAD) flow/floorplan_lane.tcl)

$(LANE)/pdn.stamp: $(LANE)/floorplan.odb $(OPENROAD_SETUP) flow/pdn_lane.tcl FORCE
	$(call update_stamp,ddc_lane)

$(LANE)/pdn.odb: $(LANE)/pdn.stamp
	$(call run_stage,pdn,env DESIGN=ddc_lane OUT=$(LANE) $(OPENROAD) flow/pdn_lane.tcl)

$(LANE)/global_place.stamp: $(LANE)/pdn.odb $(OPENROAD_SETUP) flow/global_place.tcl sdc/ddc_lane.sdc FORCE
	$(call update_stamp,ddc_lane)

$(LANE)/global_place.odb: $(LANE)/global_place.stamp
	$(call run_stage,global_place,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc $(OPENROAD) flow/global_place.tcl)

$(LANE)/place.stamp: $(LANE)/global_place.odb $(OPENROAD_SETUP) flow/place.tcl sdc/ddc_lane.sdc flow/repair_design.tcl FORCE
	$(call update_stamp,ddc_lane)

$(LANE)/place.odb: $(LANE)/place.stamp
	$(call run_stage,place,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc $(OPENROAD) flow/place.tcl)
	@cat $(LANE)/place_timing.txt

$(LANE)/cts.stamp: $(LANE)/place.odb $(OPENROAD_SETUP) flow/cts.tcl flow/clock_group.tcl flow/repair_design.tcl flow/timing_summary.tcl sdc/ddc_lane.sdc FORCE
	$(call update_stamp,ddc_lane)

$(LANE)/cts.odb: $(LANE)/cts.stamp
	$(call run_stage,cts,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc $(OPENROAD) flow/cts.tcl)
	@cat $(LANE)/cts_clocks.txt $(LANE)/cts_timing.txt

$(LANE)/global_route.stamp: $(LANE)/cts.odb $(OPENROAD_SETUP) flow/global_route.tcl flow/timing_summary.tcl sdc/ddc_lane.sdc flow/repair_design.tcl FORCE
	$(call update_stamp,ddc_lane)

$(LANE)/global_route.odb: $(LANE)/global_route.stamp
	$(call run_stage,global_route,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc $(OPENROAD) flow/global_route.tcl)
	@cat $(LANE)/global_route_timing.txt

$(LANE)/route.stamp: $(LANE)/global_route.odb $(OPENROAD_SETUP) flow/detail_route.tcl FORCE
	$(call update_stamp,ddc_lane)

$(LANE)/route.odb: $(LANE)/route.stamp
	$(call run_stage,detail_route,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc $(OPENROAD) flow/detail_route.tcl)
	@grep "DRC markers" $(LANE)/detail_route.log

# Final views of the routed partition
# Parasitics are extracted for every corner, and timing is reported for
# each sign-off mode in a session of its own.
# Timing ECO on the routed database
$(LANE)/eco.stamp: $(LANE)/route.odb $(OPENROAD_SETUP) flow/eco_extract.tcl flow/eco.tcl flow/timing_summary.tcl sdc/ddc_lane.sdc flow/repair_design.tcl FORCE
	$(call update_stamp,ddc_lane)

$(LANE)/eco.odb: $(LANE)/eco.stamp
	$(call run_stage,eco_extract,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc $(OPENROAD) flow/eco_extract.tcl)
	$(call run_stage,eco,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc $(OPENROAD) flow/eco.tcl)
	@grep "DRC markers" $(LANE)/eco.log

# SRAM input slew from the ECO database's own extraction
$(LANE)/eco_slew.stamp: $(LANE)/eco.odb $(OPENROAD_SETUP) flow/eco_extract.tcl flow/eco_slew.tcl sdc/ddc_lane.sdc FORCE
	$(call update_stamp,ddc_lane)

$(LANE)/eco_slew.odb: $(LANE)/eco_slew.stamp
	$(call run_stage,eco_slew_extract,env DESIGN=ddc_lane OUT=$(LANE) EXTRACT_FROM=eco $(OPENROAD) flow/eco_extract.tcl)
	$(call run_stage,eco_slew,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc $(OPENROAD) flow/eco_slew.tcl)
	@grep "eco_slew:" $(LANE)/eco_slew.log

$(LANE)/final.stamp: $(LANE)/eco_slew.odb $(OPENROAD_SETUP) flow/finish.tcl flow/final_timing.tcl sdc/ddc_lane.sdc sdc/ddc_lane_shift.sdc FORCE
	$(call update_stamp,ddc_lane)

$(LANE)/final.odb: $(LANE)/final.stamp
	$(call run_stage,finish,env DESIGN=ddc_lane OUT=$(LANE) FINISH_FROM=eco_slew CORNERS="slow typ fast" $(OPENROAD) flow/finish.tcl)
	$(call run_stage,final_timing_func,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc SIGNOFF_MODE=func $(OPENROAD) flow/final_timing.tcl)
	$(call run_stage,final_timing_shift,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc SIGNOFF_MODE=shift $(OPENROAD) flow/final_timing.tcl)
	@cat $(LANE)/final_timing_func.txt

$(LANE)/ddc_lane.gds: $(LANE)/final.odb flow/gds.py
	$(call run_stage,gds,klayout -zz -r flow/gds.py -rd design=ddc_lane -rd def_file=$(LANE)/ddc_lane.def \
	    -rd lef_files="$(KIT_LEFS) $(LANE_SRAM_LEFS)" -rd gds_files="$(KIT_GDS) $(LANE_SRAM_GDS)" -rd out_file=$@)

route_lane: $(LANE)/route.odb
gds_lane: $(LANE)/ddc_lane.gds

# Views of the routed partition for the top
# Each corner's timing model is written in a session of its own, since a
# session with several corners gives every view the slow clock-to-output.
$(LANE)/views.stamp: $(LANE)/final.odb $(OPENROAD_SETUP) flow/views.tcl sdc/ddc_lane.sdc FORCE
	$(call update_stamp,ddc_lane)

$(LANE)/views/ddc_lane.lef: $(LANE)/views.stamp
	@mkdir -p $(LANE)/views
	$(call run_stage,views_slow,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc CORNERS=slow $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_typ,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc CORNERS=typ $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_fast,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc CORNERS=fast $(OPENROAD) flow/views.tcl)

# Early views of the partition
# The top is floorplanned and placed against views of the partition's clock
# tree database (views_cts), so that it need not wait for the partition's
# routing. Its own clock tree and routing use the routed partition's views.
# CI's early run of the top takes views of the placed partition
# (views_place).
$(LANE)/views_%.stamp: $(LANE)/%.odb $(OPENROAD_SETUP) flow/views.tcl sdc/ddc_lane.sdc FORCE
	$(call update_stamp,ddc_lane)

$(LANE)/views_%/ddc_lane.lef: $(LANE)/views_%.stamp
	@mkdir -p $(@D)
	$(call run_stage,views_slow,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc VIEW_STAGE=$* CORNERS=slow $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_typ,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc VIEW_STAGE=$* CORNERS=typ $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_fast,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc VIEW_STAGE=$* CORNERS=fast $(OPENROAD) flow/views.tcl)

.PRECIOUS: $(LANE)/views_%.stamp $(LANE)/views_%/ddc_lane.lef

# Top level
synth_top: $(TOP)/synth.v
place_top: $(TOP)/place.odb

TOP_EARLY_ENV := DESIGN=ddc_top OUT=$(TOP) LANE_VIEWS=$(LANE)/views_cts
TOP_ENV := DESIGN=ddc_top OUT=$(TOP) LANE_VIEWS=$(LANE)/views

$(TOP)/synth.stamp: $(TOP_RTL) flow/synth.tcl FORCE
	$(call update_stamp,ddc_top)

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call run_stage,synth,env DESIGN=ddc_top OUT=$(TOP) RTL="$(TOP_RTL)" yosys -c flow/synth.tcl)
	@cat $(TOP)/synth_cells.txt

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(LANE)/views_cts/ddc_lane.lef $(OPENROAD_SETUP) flow/floorplan_top.tcl FORCE
	$(call update_stamp,ddc_top)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_stage,floorplan,env $(TOP_EARLY_ENV) NETLIST=$(TOP)/synth.v $(OPENROAD) flow/floorplan_top.tcl)

$(TOP)/pdn.stamp: $(TOP)/floorplan.odb $(OPENROAD_SETUP) flow/pdn_top.tcl FORCE
	$(call update_stamp,ddc_top)

$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(call run_stage,pdn,env $(TOP_EARLY_ENV) $(OPENROAD) flow/pdn_top.tcl)

$(TOP)/global_place.stamp: $(TOP)/pdn.odb $(OPENROAD_SETUP) flow/global_place.tcl flow/fence_top.tcl sdc/ddc_top.sdc FORCE
	$(call update_stamp,ddc_top,$(LANE)/views_cts/ddc_lane_*.lib)

$(TOP)/global_place.odb: $(TOP)/global_place.stamp
	$(call run_stage,global_place,env $(TOP_EARLY_ENV) SDC=sdc/ddc_top.sdc $(OPENROAD) flow/global_place.tcl)
	$(call run_stage,fence,env $(TOP_EARLY_ENV) $(OPENROAD) flow/fence_top.tcl)

$(TOP)/place.stamp: $(TOP)/global_place.odb $(OPENROAD_SETUP) flow/place.tcl sdc/ddc_top.sdc flow/repair_design.tcl FORCE
	$(call update_stamp,ddc_top,$(LANE)/views_cts/ddc_lane_*.lib)

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run_stage,place,env $(TOP_EARLY_ENV) SDC=sdc/ddc_top.sdc $(OPENROAD) flow/place.tcl)
	@cat $(TOP)/place_timing.txt

$(TOP)/cts.stamp: $(TOP)/place.odb $(LANE)/views/ddc_lane.lef $(OPENROAD_SETUP) flow/cts.tcl flow/clock_group.tcl flow/repair_design.tcl flow/clock_span.tcl flow/early_branch.tcl flow/gate_balance.tcl flow/clock_pull.tcl flow/timing_summary.tcl sdc/ddc_top.sdc FORCE
	$(call update_stamp,ddc_top,$(LANE)/views/ddc_lane_*.lib)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call run_stage,cts,env $(TOP_ENV) SDC=sdc/ddc_top.sdc $(OPENROAD) flow/cts.tcl)
	@cat $(TOP)/cts_clocks.txt $(TOP)/cts_timing.txt

$(TOP)/global_route.stamp: $(TOP)/cts.odb $(OPENROAD_SETUP) flow/global_route.tcl flow/timing_summary.tcl sdc/ddc_top.sdc flow/repair_design.tcl FORCE
	$(call update_stamp,ddc_top,$(LANE)/views/ddc_lane_*.lib)

$(TOP)/global_route.odb: $(TOP)/global_route.stamp
	$(call run_stage,global_route,env $(TOP_ENV) SDC=sdc/ddc_top.sdc $(OPENROAD) flow/global_route.tcl)
	@cat $(TOP)/global_route_timing.txt

$(TOP)/route.stamp: $(TOP)/global_route.odb $(OPENROAD_SETUP) flow/detail_route.tcl FORCE
	$(call update_stamp,ddc_top)

$(TOP)/route.odb: $(TOP)/route.stamp
	$(call run_stage,detail_route,env $(TOP_ENV) SDC=sdc/ddc_top.sdc $(OPENROAD) flow/detail_route.tcl)
	@grep "DRC markers" $(TOP)/detail_route.log

# Timing ECO on the routed database
$(TOP)/eco.stamp: $(TOP)/route.odb $(OPENROAD_SETUP) flow/eco_extract.tcl flow/eco.tcl flow/timing_summary.tcl sdc/ddc_top.sdc flow/repair_design.tcl flow/unrouted.tcl FORCE
	$(call update_stamp,ddc_top)

$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(call run_stage,eco_extract,env $(TOP_ENV) SDC=sdc/ddc_top.sdc $(OPENROAD) flow/eco_extract.tcl)
	$(call run_stage,eco,env $(TOP_ENV) SDC=sdc/ddc_top.sdc $(OPENROAD) flow/eco.tcl)
	@grep "DRC markers" $(TOP)/eco.log

# Nets that the ECO left with router markers are routed again.
$(TOP)/reroute.stamp: $(TOP)/eco.odb $(OPENROAD_SETUP) flow/reroute.tcl FORCE
	$(call update_stamp,ddc_top)

$(TOP)/reroute.odb: $(TOP)/reroute.stamp
	$(call run_stage,reroute,env $(TOP_ENV) $(OPENROAD) flow/reroute.tcl)
	@grep "DRC markers" $(TOP)/reroute.log

# Nets left with markers are routed again with their neighbours.
$(TOP)/clear.stamp: $(TOP)/reroute.odb $(OPENROAD_SETUP) flow/clear.tcl flow/unrouted.tcl FORCE
	$(call update_stamp,ddc_top)

$(TOP)/clear.odb: $(TOP)/clear.stamp
	$(call run_stage,clear,env $(TOP_ENV) $(OPENROAD) flow/clear.tcl)
	@grep "clear:" $(TOP)/clear.log

# Antenna diodes in free sites, then the nets left with markers and their
# neighbours routed again.
$(TOP)/antenna.stamp: $(TOP)/clear.odb $(OPENROAD_SETUP) flow/antenna.tcl flow/unrouted.tcl FORCE
	$(call update_stamp,ddc_top)

$(TOP)/antenna.odb: $(TOP)/antenna.stamp
	$(call run_stage,antenna,env $(TOP_ENV) ANTENNA_FROM=clear $(OPENROAD) flow/antenna.tcl)
	@grep "antenna:" $(TOP)/antenna.log | tail -1

$(TOP)/tidy.stamp: $(TOP)/antenna.odb $(OPENROAD_SETUP) flow/clear.tcl flow/unrouted.tcl FORCE
	$(call update_stamp,ddc_top)

$(TOP)/tidy.odb: $(TOP)/tidy.stamp
	$(call run_stage,tidy,env $(TOP_ENV) CLEAR_FROM=antenna CLEAR_TO=tidy $(OPENROAD) flow/clear.tcl)
	@grep "clear:" $(TOP)/tidy.log

# A last sizing pass on the extraction after the diodes.
$(TOP)/eco_last.stamp: $(TOP)/tidy.odb $(OPENROAD_SETUP) flow/eco_extract.tcl flow/eco.tcl flow/timing_summary.tcl sdc/ddc_top.sdc flow/repair_design.tcl flow/unrouted.tcl FORCE
	$(call update_stamp,ddc_top)

$(TOP)/eco_last.odb: $(TOP)/eco_last.stamp
	$(call run_stage,eco_last_extract,env $(TOP_ENV) EXTRACT_FROM=tidy EXTRACT_DIR=eco_last $(OPENROAD) flow/eco_extract.tcl)
	$(call run_stage,eco_last,env $(TOP_ENV) SDC=sdc/ddc_top.sdc ECO_PASS=last $(OPENROAD) flow/eco.tcl)
	@grep "DRC markers" $(TOP)/eco_last.log

# Antenna rounds again after the last ECO pass
# A round's detailed route also reroutes neighbouring nets, which can end
# over the ratio after the last round, and so can the last ECO pass's
# routing. The antenna stage runs again on that pass's database, in a
# folder of its own.
$(TOP)/antenna_last.stamp: $(TOP)/eco_last.odb $(OPENROAD_SETUP) flow/antenna.tcl flow/unrouted.tcl FORCE
	$(call update_stamp,ddc_top)

$(TOP)/antenna_last.odb: $(TOP)/antenna_last.stamp
	@mkdir -p $(TOP)/antenna_last
	cp $(TOP)/eco_last.odb $(TOP)/antenna_last/eco_last.odb
	$(call run_stage,antenna_last,env $(TOP_ENV) OUT=$(TOP)/antenna_last ANTENNA_FROM=eco_last $(OPENROAD) flow/antenna.tcl)
	@grep "antenna:" $(TOP)/antenna_last.log | tail -1
	mv $(TOP)/antenna_last/antenna.odb $@
	rm $(TOP)/antenna_last/eco_last.odb

# Port registers brought toward their clock's mean arrival, on the routed
# database's own extraction; only the tree nets that change are routed again.
$(TOP)/balance.stamp: $(TOP)/antenna_last.odb $(OPENROAD_SETUP) flow/eco_extract.tcl flow/port_balance.tcl flow/port_skew.tcl flow/unrouted.tcl sdc/ddc_top.sdc FORCE
	$(call update_stamp,ddc_top,$(LANE)/views/ddc_lane_*.lib)

$(TOP)/balance.odb: $(TOP)/balance.stamp
	$(call run_stage,balance_extract,env $(TOP_ENV) EXTRACT_FROM=antenna_last EXTRACT_DIR=balance $(OPENROAD) flow/eco_extract.tcl)
	$(call run_stage,balance,env $(TOP_ENV) SDC=sdc/ddc_top.sdc BALANCE_FROM=antenna_last BALANCE_SPEF=balance $(OPENROAD) flow/port_balance.tcl)
	@grep "port_balance:" $(TOP)/balance.log

# The final stage stops when a port register lies beyond sign-off's bound
# from its clock's mean arrival, in either mode at any corner.
$(TOP)/final.stamp: $(TOP)/balance.odb $(OPENROAD_SETUP) flow/finish.tcl flow/final_timing.tcl flow/port_skew_check.tcl flow/port_skew.tcl sdc/ddc_top.sdc sdc/ddc_top_shift.sdc FORCE
	$(call update_stamp,ddc_top,$(LANE)/views/ddc_lane_*.lib)

$(TOP)/final.odb: $(TOP)/final.stamp
	$(call run_stage,finish,env $(TOP_ENV) FINISH_FROM=balance CORNERS="slow typ fast" $(OPENROAD) flow/finish.tcl)
	$(call run_stage,final_timing_func,env $(TOP_ENV) SDC=sdc/ddc_top.sdc SIGNOFF_MODE=func $(OPENROAD) flow/final_timing.tcl)
	$(call run_stage,final_timing_shift,env $(TOP_ENV) SDC=sdc/ddc_top.sdc SIGNOFF_MODE=shift $(OPENROAD) flow/final_timing.tcl)
	@cat $(TOP)/final_timing_func.txt
	$(call port_skew_check,$(TOP))

# Port skew of a final database: each mode and corner in a session of its
# own, the six side by side
define port_skew_check
@pids=""; for mode in func shift; do for corner in slow typ fast; do \
    env $(TOP_ENV) OUT=$(1) SDC=sdc/ddc_top.sdc SIGNOFF_MODE=$$mode CORNERS=$$corner $(OPENROAD) flow/port_skew_check.tcl \
        > $(1)/port_skew_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
done; done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
for mode in func shift; do for corner in slow typ fast; do \
    log=$(1)/port_skew_$${mode}_$$corner.log; \
    grep -h "port_skew_check:" $$log || { echo "port_skew_check: $$mode $$corner ended without a verdict:"; tail -5 $$log; failed=1; }; \
done; done; exit $$failed
endef

# The port skew check alone, on the final database of TOP_DIR
port_skew_check:
	$(call port_skew_check,$(or $(TOP_DIR),$(TOP)))

# The partition's GDS is read last and replaces its abstract.
$(TOP)/ddc_top.gds: $(TOP)/final.odb $(LANE)/ddc_lane.gds flow/gds.py
	$(call run_stage,gds,klayout -zz -r flow/gds.py -rd design=ddc_top -rd def_file=$(TOP)/ddc_top.def \
	    -rd lef_files="$(KIT_LEFS) $(TOP_SRAM_LEFS) $(LANE)/views/ddc_lane.lef" \
	    -rd gds_files="$(KIT_GDS) $(TOP_SRAM_GDS) $(LANE)/ddc_lane.gds" -rd out_file=$@)

route_top: $(TOP)/route.odb
gds_top: $(TOP)/ddc_top.gds

# Fill
# Activ, GatPoly and metal fill in each level's own top cell, outside the
# SRAMs, the partitions and the northeast keep-out. The partition leaves
# TopMetal2 to the top's straps above it. The filled GDS is not yet the one
# that sign-off reads.
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc

$(LANE)/ddc_lane_filled.gds: $(LANE)/ddc_lane.gds flow/fill.py
	$(call run_stage,fill,klayout -zz -r flow/fill.py -rd in_file=$< -rd out_file=$@ -rd design=ddc_lane -rd skip=TopMetal2)

$(TOP)/ddc_top_filled.gds: $(TOP)/ddc_top.gds flow/fill.py
	$(call run_stage,fill,klayout -zz -r flow/fill.py -rd in_file=$< -rd out_file=$@ -rd design=ddc_top \
	    -rd keepout="$$(awk '/^DIEAREA/ {w = $$7 / 1000; h = $$8 / 1000; printf "%.2f,%.2f,%.2f,%.2f", 0.8 * w - 10, 0.75 * h - 10, w, h}' $(TOP)/ddc_top.def)")

define density
klayout -b -r $(DENSITY_DECK) -rd input=$< -rd topcell=$(1) -rd report=$(abspath $(2))/density.lyrdb \
    -rd log=$(abspath $(2))/density.log -rd threads=4 > $(2)/density.txt
endef

fill_lane: $(LANE)/ddc_lane_filled.gds
	$(call density,ddc_lane,$(LANE))

fill_top: $(TOP)/ddc_top_filled.gds
	$(call density,ddc_top,$(TOP))

# Sign-off of both levels
# Every level is built to GDS first, and each level's run gets its own
# folder, since a run empties it. With make -j2 the partition's run goes
# side by side with the top's build, and the top's run waits for it, since
# its levels check reads the partition's verdict. SIGNOFF_FLAGS takes
# --record or --release; the cores of each run are fixed so that runs
# repeat.
SIGNOFF_FLAGS ?=
SIGNOFF_LANE_CORES ?= 4
SIGNOFF_TOP_CORES ?= 12
signoff: signoff_lane signoff_top
	$(MAKE) -k own_checks OWN_STAGE=final

signoff_lane: gds_lane views_lane
	signoff run signoff/ddc_lane.toml -j $(SIGNOFF_LANE_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ddc_lane

signoff_top: gds_top signoff_lane
	signoff run signoff/ddc_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ddc_top

# Own checks
# What the sign-off command does not measure. OWN_STAGE=final takes the
# final netlists, databases and SPEF; place takes the placed ones with
# placement parasitics, which every figure then says.
OWN_STAGE ?= final
ifeq ($(OWN_STAGE),final)
OWN_LANE_NETLIST := $(LANE)/ddc_lane.v
OWN_TOP_NETLIST := $(TOP)/ddc_top.v
PARASITICS :=
else
OWN_LANE_NETLIST := $(LANE)/place.v
OWN_TOP_NETLIST := $(TOP)/place.v
PARASITICS := --placement-parasitics
endif
OWN_LANE_DB := $(LANE)/$(OWN_STAGE).odb
OWN_TOP_DB := $(TOP)/$(OWN_STAGE).odb

own_checks: scan_shift flat_timing clock_tree gray_skew check_area ir_drop xcheck

scan_shift: $(OWN_LANE_DB) $(OWN_TOP_DB)
	python3 scripts/scan_shift.py ddc_lane $(OWN_LANE_NETLIST)
	python3 scripts/scan_shift.py ddc_top $(OWN_TOP_NETLIST) --lane $(OWN_LANE_NETLIST)

flat_timing: $(OWN_LANE_DB) $(OWN_TOP_DB)
	scripts/flat_timing.sh $(PARASITICS) $(TOP) $(LANE)

clock_tree: $(OWN_LANE_DB) $(OWN_TOP_DB)
	scripts/clock_tree.sh $(PARASITICS) $(TOP) $(LANE)

gray_skew: $(OWN_LANE_DB)
	scripts/gray_skew.sh $(PARASITICS) --report $(LANE)/gray_skew.txt $(LANE)

check_area: $(OWN_LANE_DB) $(OWN_TOP_DB)
	env DESIGN=ddc_lane CHECK_DB=$(OWN_LANE_DB) $(OPENROAD) scripts/check_area.tcl
	env DESIGN=ddc_top CHECK_DB=$(OWN_TOP_DB) $(OPENROAD) scripts/check_area.tcl

ir_drop: $(OWN_LANE_DB) $(OWN_TOP_DB)
	scripts/ir_drop.sh $(OWN_TOP_DB) $(OWN_LANE_DB)

xcheck:
	tests/xcheck/run.sh

# Checks of the placed levels
check_lane: $(LANE)/place.odb
	env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc CHECK_DB=$(LANE)/place.odb $(OPENROAD) scripts/check_floorplan.tcl
	env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc CHECK_DB=$(LANE)/place.odb $(OPENROAD) scripts/check_scan.tcl

check_top: $(TOP)/place.odb
	env $(TOP_ENV) SDC=sdc/ddc_top.sdc CHECK_DB=$(TOP)/place.odb $(OPENROAD) scripts/check_floorplan.tcl
	env $(TOP_ENV) SDC=sdc/ddc_top.sdc CHECK_DB=$(TOP)/place.odb $(OPENROAD) scripts/check_scan.tcl

# Continuous integration: the partition through global placement
ci_flow: $(LANE)/global_place.odb
	env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc CHECK_DB=$(LANE)/global_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Protocol models
model:
	$(MAKE) -C model model

# Top-level bench
# TEST picks the bench's run (+test=NAME).
TEST ?= workload
SIM := $(BUILD)/sim
SIM_MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
              $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
              $(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
              $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
              tb/cells/sg13g2_slgcp_1.sv

$(SIM)/sim.stamp: $(TOP_RTL) tb/ddc_top_tb.sv $(wildcard tb/*.svh) FORCE
	$(call update_stamp,verilator)

$(SIM)/Vddc_top_tb: $(SIM)/sim.stamp
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module ddc_top_tb -Itb --Mdir $(SIM) -o Vddc_top_tb \
	    $(SIM_MODELS) $(TOP_RTL) tb/ddc_top_tb.sv > $(SIM)/build.log 2>&1 || { tail -40 $(SIM)/build.log; exit 1; }

sim: $(SIM)/Vddc_top_tb
	set -o pipefail; $(SIM)/Vddc_top_tb +test=$(TEST) | tee $(SIM)/$(TEST).log
	grep -q "BENCH PASS" $(SIM)/$(TEST).log

clean:
	rm -rf $(LANE) $(TOP) $(SIM)

FORCE:

include handoff.mk
