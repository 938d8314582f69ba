# Place-and-route stages of both levels with the router (laypnr). Each stage
# reads the database of the one before, so a run restarts at the first stage
# whose script, settings or input changed in content (flow/content.mk).
#   make -f tools/pnr.mk place-core      core through placement, timing, picture
#   make -f tools/pnr.mk place-top       top through placement, timing, picture
#   make -f tools/pnr.mk route-core      core through the ECO rounds: final DEF, netlist, timing
#                                        at SS, TT and FF, picture, and the views for the top
#   make -f tools/pnr.mk route-top       top likewise, on the routed core's views
#   make -f tools/pnr.mk gds-core gds-top
#   make -f tools/pnr.mk check-floorplan-core check-floorplan-top
# The top is built on the views of the routed core. CORE_VIEW_SOURCE=placed
# writes them from the placed core instead, to start the top early.

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PNR_BUILD ?= $(PNR_ROOT)/build
export PNR_BUILD
STAMP_DIR := $(PNR_BUILD)/stamps
include $(PNR_ROOT)/flow/content.mk
RUN_STAGE := $(PNR_ROOT)/tools/run_stage.sh
PNR_STAGES := 1_floorplan 2_taps 3_pdn 4_scan_swap 5_place_global 6_scan_stitch 7_repair 8_place_detail
PNR_COMMON := $(PNR_ROOT)/flow/common/setup.tcl $(PNR_ROOT)/flow/common/macros.tcl
ROUTE_STAGES := 9_cts 10_cts_repair 11_shift_hold 12_route_global 13_route_detail 14_fill 15_eco 16_eco_shift 16_eco_shift_ff \
  17_eco_hold_ff 18_eco_slew 19_route_repair 20_eco_window
ROUTE_COMMON := $(PNR_COMMON) $(PNR_ROOT)/flow/common/route_setup.tcl $(PNR_ROOT)/flow/common/trunk_check.tcl \
  $(PNR_ROOT)/tools/route_hooks.tcl
# One thread count for every stage: results repeat only at a fixed count.
PNR_THREADS ?= 8
export PNR_THREADS
CORE_VIEW_SOURCE ?= routed

# each stage with the one after it, as BEFORE:AFTER
stage_pairs = $(join $(filter-out $(lastword $(1)),$(1)),$(addprefix :,$(wordlist 2,$(words $(1)),$(1))))

stage_script = $(firstword $(wildcard $(PNR_ROOT)/flow/$(2)/$(1).tcl $(PNR_ROOT)/flow/common/$(1).tcl $(PNR_ROOT)/flow/scan/$(1).tcl))

# $(1) level, $(2) flow folder, $(3) inputs of the first stage, $(4) views
# that timing at other corners needs, $(5) layouts that the GDS merges
define pnr_level
$(1)_DIR := $(PNR_BUILD)/$(1)/pnr
$(1)_FINAL := $$($(1)_DIR)/$(lastword $(PNR_STAGES)).odb

$$($(1)_DIR)/1_floorplan.odb: $$(call content,$(3) $(call stage_script,1_floorplan,$(2)) $(PNR_ROOT)/flow/$(2)/config.tcl $(PNR_COMMON))
	PNR_NETLIST=$(firstword $(3)) $(RUN_STAGE) $(1) 1_floorplan

$(foreach pair,$(call stage_pairs,$(PNR_STAGES)),
$$($(1)_DIR)/$(word 2,$(subst :, ,$(pair))).odb: $$(call content,$$($(1)_DIR)/$(word 1,$(subst :, ,$(pair))).odb $(call stage_script,$(word 2,$(subst :, ,$(pair))),$(2)) $(PNR_COMMON))
	$(RUN_STAGE) $(1) $(word 2,$(subst :, ,$(pair)))
)

$$($(1)_DIR)/reports/placed_timing.txt: $$(call content,$$($(1)_FINAL) $(PNR_ROOT)/flow/common/report.tcl)
	$(RUN_STAGE) $(1) report

$$($(1)_DIR)/$(1)_placed.png: $$(call content,$$($(1)_FINAL) $(PNR_ROOT)/flow/common/image.tcl)
	$(RUN_STAGE) $(1) image

check-floorplan-$(2): $$($(1)_FINAL)
	$(RUN_STAGE) $(1) check_floorplan

# clock tree, routing, fill and the ECO round
$$($(1)_DIR)/9_cts.odb: $$(call content,$$($(1)_FINAL) $(PNR_ROOT)/flow/common/9_cts.tcl $(ROUTE_COMMON) $(4))
	$(RUN_STAGE) $(1) 9_cts
$(foreach pair,$(call stage_pairs,$(ROUTE_STAGES)),
$$($(1)_DIR)/$(word 2,$(subst :, ,$(pair))).odb: $$(call content,$$($(1)_DIR)/$(word 1,$(subst :, ,$(pair))).odb $(PNR_ROOT)/flow/common/$(word 2,$(subst :, ,$(pair))).tcl $(ROUTE_COMMON))
	$(RUN_STAGE) $(1) $(word 2,$(subst :, ,$(pair)))
)
$$($(1)_DIR)/18_eco_slew.odb: $$(call content,$(PNR_ROOT)/flow/common/slew_survey.tcl)
$(1)_ROUTED := $$($(1)_DIR)/$(lastword $(ROUTE_STAGES)).odb

# final DEF, netlist, rule check and trunk layers at SS; timing at TT and FF
$$($(1)_DIR)/final.def $$($(1)_DIR)/final.v $$($(1)_DIR)/reports/final_ss.txt &: $$(call content,$$($(1)_ROUTED) $(PNR_ROOT)/flow/common/final.tcl $(ROUTE_COMMON))
	PNR_CORNER=SS $(RUN_STAGE) $(1) final
$$($(1)_DIR)/reports/final_tt.txt: $$(call content,$$($(1)_ROUTED) $(PNR_ROOT)/flow/common/final.tcl $(ROUTE_COMMON) $(4))
	PNR_CORNER=TT $(RUN_STAGE) $(1) final
$$($(1)_DIR)/reports/final_ff.txt: $$(call content,$$($(1)_ROUTED) $(PNR_ROOT)/flow/common/final.tcl $(ROUTE_COMMON) $(4))
	PNR_CORNER=FF $(RUN_STAGE) $(1) final

$$($(1)_DIR)/$(1)_routed.png: $$(call content,$$($(1)_DIR)/final.def $(PNR_ROOT)/flow/common/image_routed.tcl)
	$(RUN_STAGE) $(1) image_routed

$$($(1)_DIR)/final.gds: $$(call content,$$($(1)_DIR)/final.def $(PNR_ROOT)/flow/common/gds.sh $(5))
	$(RUN_STAGE) $(1) gds

route-$(2): $$($(1)_DIR)/final.def $$($(1)_DIR)/reports/final_tt.txt $$($(1)_DIR)/reports/final_ff.txt \
  $$($(1)_DIR)/$(1)_routed.png
gds-$(2): $$($(1)_DIR)/final.gds
endef

CORE_VIEWS := $(PNR_BUILD)/rme_core/views
CORE_NETLIST ?= $(PNR_BUILD)/rme_core/synth/rme_core.synth.v
TOP_NETLIST ?= $(PNR_BUILD)/rme_top/synth/rme_top.synth.v

$(eval $(call pnr_level,rme_core,core,$(CORE_NETLIST)))
$(eval $(call pnr_level,rme_top,top,$(TOP_NETLIST) $(CORE_VIEWS)/rme_core.lef $(CORE_VIEWS)/rme_core_ss.lib,\
  $(CORE_VIEWS)/rme_core_tt.lib $(CORE_VIEWS)/rme_core_ff.lib,$(rme_core_DIR)/final.gds))
# the top's own chains by clock, which the stitch reads with the settings
$(rme_top_DIR)/6_scan_stitch.odb: $(call content,$(PNR_ROOT)/constraints/rme_top.scan.tcl)

# one corner a session, so that no view takes another corner's delays
ifeq ($(CORE_VIEW_SOURCE),placed)
CORE_VIEW_INPUTS := $(rme_core_FINAL) $(PNR_ROOT)/flow/core/views.tcl $(PNR_COMMON)
else
CORE_VIEW_INPUTS := $(rme_core_ROUTED) $(PNR_ROOT)/flow/core/views.tcl $(ROUTE_COMMON)
endif
CORE_VIEW_RUN := PNR_VIEW_SOURCE=$(CORE_VIEW_SOURCE) $(RUN_STAGE) rme_core views
$(CORE_VIEWS)/rme_core.lef $(CORE_VIEWS)/rme_core_ss.lib &: $(call content,$(CORE_VIEW_INPUTS))
	PNR_CORNER=SS $(CORE_VIEW_RUN)
$(CORE_VIEWS)/rme_core_tt.lib: $(call content,$(CORE_VIEW_INPUTS))
	PNR_CORNER=TT $(CORE_VIEW_RUN)
$(CORE_VIEWS)/rme_core_ff.lib: $(call content,$(CORE_VIEW_INPUTS))
	PNR_CORNER=FF $(CORE_VIEW_RUN)

# hand-off views of a level from its routed database: $(1) level, $(2) flow
# folder, $(3) the abstract and timing models, written by this rule at the
# top and those that the top is built on for the core
HANDOFF_DIR := $(PNR_BUILD)/views
HANDOFF_INPUTS = $(call content,$($(1)_ROUTED) $(PNR_ROOT)/flow/common/handoff.tcl $(ROUTE_COMMON) $(TOP_LEVEL_VIEWS_$(1)))
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1)_ss.spef: $$(call HANDOFF_INPUTS,$(1))
	PNR_CORNER=SS $(RUN_STAGE) $(1) handoff
$(HANDOFF_DIR)/$(1)/$(1)_tt.spef: $$(call HANDOFF_INPUTS,$(1))
	PNR_CORNER=TT $(RUN_STAGE) $(1) handoff
$(HANDOFF_DIR)/$(1)/$(1)_ff.spef: $$(call HANDOFF_INPUTS,$(1))
	PNR_CORNER=FF $(RUN_STAGE) $(1) handoff
$(HANDOFF_DIR)/$(1)/$(1).func.sdc: $$(call HANDOFF_INPUTS,$(1))
	PNR_MODE=func $(RUN_STAGE) $(1) handoff
$(HANDOFF_DIR)/$(1)/$(1).shift.sdc: $$(call HANDOFF_INPUTS,$(1))
	PNR_MODE=shift $(RUN_STAGE) $(1) handoff
$(HANDOFF_DIR)/$(1)/$(1).gds: $$($(1)_DIR)/final.gds
	cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(1).v: $$($(1)_DIR)/final.v
	cp $$< $$@
views-$(2): $(foreach corner,ss tt ff,$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
  $(HANDOFF_DIR)/$(1)/$(1).func.sdc $(HANDOFF_DIR)/$(1)/$(1).shift.sdc \
  $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v $(3)
endef

# the core's hand-off abstract and models are the top's own inputs, copied
$(HANDOFF_DIR)/rme_core/%: $(CORE_VIEWS)/% $(HANDOFF_DIR)/rme_core/rme_core_ss.spef
	cp $< $@
$(eval $(call handoff_level,rme_core,core,$(addprefix $(HANDOFF_DIR)/rme_core/,rme_core.lef rme_core_ss.lib \
  rme_core_tt.lib rme_core_ff.lib)))

# the top's are written by its corner sessions
$(HANDOFF_DIR)/rme_top/rme_top_ss.lib $(HANDOFF_DIR)/rme_top/rme_top.lef: $(HANDOFF_DIR)/rme_top/rme_top_ss.spef ;
$(HANDOFF_DIR)/rme_top/rme_top_tt.lib: $(HANDOFF_DIR)/rme_top/rme_top_tt.spef ;
$(HANDOFF_DIR)/rme_top/rme_top_ff.lib: $(HANDOFF_DIR)/rme_top/rme_top_ff.spef ;
TOP_LEVEL_VIEWS_rme_top := $(CORE_VIEWS)/rme_core.lef $(CORE_VIEWS)/rme_core_ss.lib $(CORE_VIEWS)/rme_core_tt.lib \
  $(CORE_VIEWS)/rme_core_ff.lib
$(eval $(call handoff_level,rme_top,top,$(addprefix $(HANDOFF_DIR)/rme_top/,rme_top.lef rme_top_ss.lib \
  rme_top_tt.lib rme_top_ff.lib)))

.PHONY: place-core place-top route-core route-top gds-core gds-top check-floorplan-core check-floorplan-top \
  views-core views-top
place-core: $(rme_core_DIR)/reports/placed_timing.txt $(rme_core_DIR)/rme_core_placed.png
place-top: $(rme_top_DIR)/reports/placed_timing.txt $(rme_top_DIR)/rme_top_placed.png
route-core: $(CORE_VIEWS)/rme_core_ss.lib $(CORE_VIEWS)/rme_core_tt.lib $(CORE_VIEWS)/rme_core_ff.lib
