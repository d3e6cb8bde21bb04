# Mundilfari-DDC build: synthesis and placement of both levels, bench, models

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth_lane place_lane views_lane synth_top place_top ci_flow \
        check_lane check_top model sim clean FORCE

export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

BUILD := build
LANE := $(BUILD)/ddc_lane
TOP := $(BUILD)/ddc_top
OPENROAD := openroad -exit -no_splash -no_init
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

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

$(LANE)/place.stamp: $(LANE)/global_place.odb $(OPENROAD_SETUP) flow/place.tcl sdc/ddc_lane.sdc FORCE
	$(call update_stamp,ddc_lane)

$(LANE)/place.odb: $(LANE)/place.stamp
	$(call run_stage,place,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc $(OPENROAD) flow/place.tcl)
	@cat $(LANE)/place_timing.txt

# Views of the placed partition for the top
# Each corner's timing model is written in a session of its own, since a
# session with several corners gives every view the slow clock-to-output.
$(LANE)/views.stamp: $(LANE)/place.odb $(OPENROAD_SETUP) flow/views.tcl sdc/ddc_lane.sdc FORCE
	$(call update_stamp,ddc_lane)

$(LANE)/views/ddc_lane.lef: $(LANE)/views.stamp
	@mkdir -p $(LANE)/views
	$(call run_stage,views_slow,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc CORNERS=slow $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_typ,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc CORNERS=typ $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_fast,env DESIGN=ddc_lane OUT=$(LANE) SDC=sdc/ddc_lane.sdc CORNERS=fast $(OPENROAD) flow/views.tcl)

# Top level
synth_top: $(TOP)/synth.v
place_top: $(TOP)/place.odb

TOP_ENV := DESIGN=ddc_top OUT=$(TOP) LANE_VIEWS=$(LANE)/views

$(TOP)/synth.stamp: $(TOP_RTL) flow/synth.tcl FORCE
	$(call update_stamp,ddc_top)

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call run_stage,synth,env DESIGN=ddc_top OUT=$(TOP) RTL="$(TOP_RTL)" yosys -c flow/synth.tcl)
	@cat $(TOP)/synth_cells.txt

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(LANE)/views/ddc_lane.lef $(OPENROAD_SETUP) flow/floorplan_top.tcl FORCE
	$(call update_stamp,ddc_top)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_stage,floorplan,env $(TOP_ENV) NETLIST=$(TOP)/synth.v $(OPENROAD) flow/floorplan_top.tcl)

$(TOP)/pdn.stamp: $(TOP)/floorplan.odb $(OPENROAD_SETUP) flow/pdn_top.tcl FORCE
	$(call update_stamp,ddc_top)

$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(call run_stage,pdn,env $(TOP_ENV) $(OPENROAD) flow/pdn_top.tcl)

$(TOP)/global_place.stamp: $(TOP)/pdn.odb $(OPENROAD_SETUP) flow/global_place.tcl sdc/ddc_top.sdc FORCE
	$(call update_stamp,ddc_top,$(LANE)/views/ddc_lane_*.lib)

$(TOP)/global_place.odb: $(TOP)/global_place.stamp
	$(call run_stage,global_place,env $(TOP_ENV) SDC=sdc/ddc_top.sdc $(OPENROAD) flow/global_place.tcl)

$(TOP)/place.stamp: $(TOP)/global_place.odb $(OPENROAD_SETUP) flow/place.tcl sdc/ddc_top.sdc FORCE
	$(call update_stamp,ddc_top,$(LANE)/views/ddc_lane_*.lib)

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run_stage,place,env $(TOP_ENV) SDC=sdc/ddc_top.sdc $(OPENROAD) flow/place.tcl)
	@cat $(TOP)/place_timing.txt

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

$(SIM)/sim.stamp: $(TOP_RTL) tb/ddc_top_tb.sv FORCE
	$(call update_stamp,verilator)

$(SIM)/Vddc_top_tb: $(SIM)/sim.stamp
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module ddc_top_tb --Mdir $(SIM) -o Vddc_top_tb \
	    $(SIM_MODELS) $(TOP_RTL) tb/ddc_top_tb.sv > $(SIM)/build.log 2>&1 || { tail -40 $(SIM)/build.log; exit 1; }

sim: $(SIM)/Vddc_top_tb
	set -o pipefail; $(SIM)/Vddc_top_tb +test=$(TEST) | tee $(SIM)/$(TEST).log
	grep -q "BENCH PASS" $(SIM)/$(TEST).log

clean:
	rm -rf $(LANE) $(TOP) $(SIM)

FORCE:
