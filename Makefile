# Oroblanco-RME build and checks; run from the project root.

SHELL := /bin/bash
.DELETE_ON_ERROR:
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/content.mk
include tools/tools.mk
include tools/eqcheck.mk
include checks/checks.mk

CORE_RTL := $(wildcard rtl/common/*.sv rtl/core/*.sv)
TOP_RTL := $(wildcard rtl/common/*.sv rtl/top/*.sv) rtl/core/rme_core.sv
CORE_NETLIST := build/rme_core/synth/rme_core.synth.v
TOP_NETLIST := build/rme_top/synth/rme_top.synth.v
GRADE := build/grade/grade.sdc
CORE_VIEW := build/rme_core/views/rme_core_ss.lib
COMMON_SDC := constraints/grade.sdc constraints/drive_load.sdc

.PHONY: all grade synth synth-core synth-top counts design-files sdc-check place-core place-top \
        route-core route-top gds-core gds-top views floorplan-checks signoff-early check flow-ci ci signoff

all: synth

# grade constraints and flow settings from the installed kit
grade: $(GRADE)

$(GRADE): $(call content,flow/grade.tcl)
	tclsh flow/grade.tcl build/grade

# synthesis
synth: synth-core synth-top

synth-core: $(CORE_NETLIST)
synth-top: $(TOP_NETLIST)

$(CORE_NETLIST): $(call content,$(GRADE) $(CORE_RTL) $(SYNTH_SCRIPT) constraints/rme_core.func.sdc $(COMMON_SDC))
	$(call synthesize,rme_core)
	python3 flow/cell_counts.py --max-slvt 32 $@

# The top is synthesized on the routed core's slow view, so the core is routed
# first: with the view read only where it existed, a clean build synthesized
# the top around a black box and the next build again on the view.
$(CORE_VIEW): place-core
	$(MAKE) -f $(PNR_MAKE) route-core

$(TOP_NETLIST): $(call content,$(GRADE) $(TOP_RTL) $(CORE_VIEW) $(SYNTH_SCRIPT) constraints/rme_top.func.sdc \
                 constraints/rme_top.ports.sdc constraints/rme_top.scan.tcl $(COMMON_SDC))
	$(call synthesize,rme_top)
	python3 flow/cell_counts.py --max-slvt 32 $@

counts: $(CORE_NETLIST) $(TOP_NETLIST)
	python3 flow/cell_counts.py $^

# each mode's SDC on the synthesized netlists, in sta: check_setup, slack and slews
sdc-check: grade $(CORE_NETLIST) $(TOP_NETLIST)
	@mkdir -p build/sdc_check
	for level in rme_core rme_top; do \
	  for mode in func shift; do \
	    LEVEL=$$level MODE=$$mode NETLIST=build/$$level/synth/$$level.synth.v \
	      sta -no_splash -exit flow/check_sdc.tcl > build/sdc_check/$$level.$$mode.log 2>&1 || exit 1; \
	    grep -E "unconstrained endpoints|^worst slack|^tns" build/sdc_check/$$level.$$mode.log | sed "s/^/$$level $$mode: /"; \
	  done; \
	done

# design.json and designs/rme_core.json follow the RTL and bench folders
design-files:
	python3 flow/design_files.py

# physical flow: the router's stages are in tools/pnr.mk, their scripts in flow/
PNR_MAKE := tools/pnr.mk

place-core: grade synth-core
	$(MAKE) -f $(PNR_MAKE) place-core

place-top: grade synth-top place-core
	$(MAKE) -f $(PNR_MAKE) place-top

route-core: place-core
	$(MAKE) -f $(PNR_MAKE) route-core

route-top: place-top route-core
	$(MAKE) -f $(PNR_MAKE) route-top

gds-core: route-core
	$(MAKE) -f $(PNR_MAKE) gds-core

gds-top: route-top
	$(MAKE) -f $(PNR_MAKE) gds-top

# hand-off views of both levels in build/views: GDS, abstract, timing models
# and parasitics at SS, TT and FF, netlist, and the constraints of each mode
views: gds-core gds-top
	$(MAKE) -f $(PNR_MAKE) views-core views-top

floorplan-checks: place-core place-top
	$(MAKE) -f $(PNR_MAKE) check-floorplan-core check-floorplan-top

# constraints and taps on the placed databases
signoff-early: place-core place-top
	signoff run signoff/rme_core.toml --early build/rme_core/pnr/8_place_detail.def
	signoff run signoff/rme_top.toml --early build/rme_top/pnr/8_place_detail.def

# configuration, design description, bench, coverage and mutants on both levels
check:
	python3 flow/design_files.py --check
	signoff validate signoff/rme_core.limits.toml
	signoff validate signoff/rme_top.limits.toml
	signoff validate signoff/rme_core.toml
	signoff validate signoff/rme_top.toml
	signoff run signoff/rme_core.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/rme_top.toml --only lock,design,bench,coverage,mutants

# The flow at full size through detailed routing at both levels. A level
# that has never routed goes as far as it can; flow/ci_gate.py then holds
# the last reports to signoff/pending.
flow-ci: route-core floorplan-checks signoff-early
	-$(MAKE) route-top
	python3 flow/ci_gate.py rme_core rme_top
	$(MAKE) eqcheck-core eqcheck-top

ci: check flow-ci

# The top's bump array as the sign-off IR analysis's feed points, from the
# routed top's M9 straps; the file is committed, so rerun this after a
# change to the top's grid.
.PHONY: bump-sources
BUMP_LEFS := build/rme_core/views/rme_core.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
bump-sources: build/rme_top/pnr/final.def flow/top/bump_sources.py
	python3 flow/top/bump_sources.py $< signoff/rme_top.bumps.toml --lef $(BUMP_LEFS)

# Every level from a clean checkout to GDS, the sign-off command on the core
# and then on the top, then the own checks on their files. Each runs to its
# end, and any failure fails the target. The top waits for the core because
# its power, IR and levels checks read the core's report: run side by side,
# the top reached them 44 minutes in, before the core's run had ended (R37).
SIGNOFF_CORE_JOBS ?= 8
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_CHECK_JOBS ?= 6
signoff: gds-core gds-top
	@mkdir -p build/signoff
	signoff run signoff/rme_core.toml -j $(SIGNOFF_CORE_JOBS) > build/signoff/rme_core.log 2>&1; core_status=$$?; \
	signoff run signoff/rme_top.toml -j $(SIGNOFF_TOP_JOBS) > build/signoff/rme_top.log 2>&1; top_status=$$?; \
	tail -3 build/signoff/rme_core.log build/signoff/rme_top.log; \
	$(MAKE) own-checks CHECK_JOBS=$(SIGNOFF_CHECK_JOBS); own_status=$$?; \
	echo "sign-off: rme_core exit $$core_status, rme_top exit $$top_status, own checks exit $$own_status"; \
	[ $$core_status -eq 0 ] && [ $$top_status -eq 0 ] && [ $$own_status -eq 0 ]
