# Own checks of both levels, after a whole sign-off run (see checks/README.rst)

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/checks
GRADE_DIR ?= build/grade
CHECK_JOBS ?= 2
CHECK_THREADS ?= 2
export FLOW_HOME CHECKS_DIR GRADE_DIR CHECK_THREADS

OWN_CORNERS ?= SS TT FF
OWN_MODES ?= func shift
OWN_LEVELS ?= rme_core rme_top
SIGNOFF_DIR ?= build/signoff

# Final files of each level. A SPEF path holds %c for the corner. While the
# layout is in progress, FINAL_CORE_SPEF=estimate (or FINAL_TOP_SPEF) takes
# placement estimates of an earlier DEF, which are not sign-off data.
FINAL_CORE_DEF ?= build/rme_core/pnr/final.def
FINAL_TOP_DEF ?= build/rme_top/pnr/final.def
FINAL_CORE_NETLIST ?= $(SIGNOFF_DIR)/rme_core/layout/final.v
FINAL_TOP_NETLIST ?= $(SIGNOFF_DIR)/rme_top/layout/final.v
FINAL_CORE_SPEF ?= $(SIGNOFF_DIR)/rme_core/parasitics/%c.spef
FINAL_TOP_SPEF ?= $(SIGNOFF_DIR)/rme_top/parasitics/%c.spef
FINAL_CORE_REPORT ?= $(SIGNOFF_DIR)/rme_core/report.json
FINAL_TOP_REPORT ?= $(SIGNOFF_DIR)/rme_top/report.json
FINAL_CORE_CHAINS ?= build/rme_core/pnr/reports/scan_chains.txt
FINAL_TOP_CHAINS ?= build/rme_top/pnr/reports/scan_chains.txt
FINAL_CORE_LEF ?= build/rme_core/views/rme_core.lef
FINAL_CORE_LIBS ?= build/rme_core/views/rme_core_%c.lib
# the constraints that the top's sign-off timed, %m for the mode: the flat
# timing takes its port reference pins from them
FINAL_TOP_SDC ?= $(SIGNOFF_DIR)/rme_top/timing/%m/%c/effective.sdc
export FINAL_CORE_DEF FINAL_TOP_DEF FINAL_CORE_NETLIST FINAL_TOP_NETLIST FINAL_CORE_SPEF FINAL_TOP_SPEF FINAL_CORE_LEF FINAL_CORE_LIBS \
  FINAL_TOP_SDC

# limits of the grade and the targets
CLOCK_SLEW_PS ?= 45
CORE_SKEW_PS ?= 60
FLAT_SKEW_PS ?= 120
SLVT_PCT ?= 32
IR_PCT ?= 2.5

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach sram,fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64,$(KIT_LEF)/$(sram).lef)
SRAM_MODELS := rtl/models/fakeram_256x128.v rtl/models/fakeram7_64x256.v rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v

# sessions: script, then one "level mode corner" a line, CHECK_JOBS at a time
define sessions
	@mkdir -p $(CHECKS_DIR)
	@for level in $(2); do for mode in $(3); do for corner in $(OWN_CORNERS); do \
	  echo "$$level $$mode $$corner"; done; done; done | \
	  CHECK_SLEW_LIMIT=$(CLOCK_SLEW_PS) xargs -P $(CHECK_JOBS) -L 1 checks/run_session.sh $(1) \
	  || { echo "FAIL: $(1) (logs in $(CHECKS_DIR)/$(1))"; exit 1; }
endef

.PHONY: own-checks check-clock-slew check-skew check-slvt check-trunk-layers check-flat-timing \
        check-ir-sum check-drc-inner-memories check-scan-flush check-xprop own-checks-selftest

# All of them, each to its end, then one verdict.
own-checks:
	@failed=""; \
	for check in check-clock-slew check-skew check-slvt check-trunk-layers check-flat-timing \
	             check-ir-sum check-drc-inner-memories check-scan-flush check-xprop; do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory -f checks/checks.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# clock tree slew at every corner and mode, each level on its own
check-clock-slew:
	$(call sessions,clock_slew,$(OWN_LEVELS),$(OWN_MODES))

# skew within the core, and across the hierarchy on the flat netlists
check-skew:
	@status=0; \
	CHECK_SKEW_LIMIT=$(CORE_SKEW_PS) $(MAKE) --no-print-directory -f checks/checks.mk skew-sessions SKEW_LEVEL=rme_core || status=1; \
	CHECK_SKEW_LIMIT=$(FLAT_SKEW_PS) $(MAKE) --no-print-directory -f checks/checks.mk skew-sessions SKEW_LEVEL=flat || status=1; \
	exit $$status

.PHONY: skew-sessions
skew-sessions:
	$(call sessions,skew,$(SKEW_LEVEL),func)

check-slvt:
	@status=0; \
	python3 checks/slvt_share.py $(FINAL_CORE_DEF) --level rme_core --max-pct $(SLVT_PCT) || status=1; \
	python3 checks/slvt_share.py $(FINAL_TOP_DEF) --level rme_top --max-pct $(SLVT_PCT) || status=1; \
	exit $$status

check-trunk-layers:
	@mkdir -p $(CHECKS_DIR)/trunk_layers
	@set -o pipefail; status=0; \
	python3 checks/trunk_layers.py $(FINAL_CORE_DEF) --lef $(KIT_LEFS) --layers M5-M6 --level rme_core \
	  | tee $(CHECKS_DIR)/trunk_layers/rme_core.log || status=1; \
	python3 checks/trunk_layers.py $(FINAL_TOP_DEF) --lef $(KIT_LEFS) $(FINAL_CORE_LEF) --layers M6-M7 --level rme_top \
	  | tee $(CHECKS_DIR)/trunk_layers/rme_top.log || status=1; \
	exit $$status

check-flat-timing:
	$(call sessions,flat_timing,flat,$(OWN_MODES))

check-ir-sum:
	python3 checks/ir_sum.py --core $(FINAL_CORE_REPORT) --top $(FINAL_TOP_REPORT) --max-pct $(IR_PCT)

# the top's drc markers that lie on the supply pins of the memories inside
# the cores, which the deck sees without their pins (see checks/README.rst)
FINAL_TOP_MARKERS ?= $(SIGNOFF_DIR)/rme_top/drc/violations.txt
CORE_SRAM_LEFS := $(foreach sram,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(KIT_LEF)/$(sram).lef)
check-drc-inner-memories:
	python3 checks/drc_inner_memories.py --report $(FINAL_TOP_REPORT) --markers $(FINAL_TOP_MARKERS) \
	  --top-def $(FINAL_TOP_DEF) --block-def $(FINAL_CORE_DEF) --lef $(FINAL_CORE_LEF) $(CORE_SRAM_LEFS)

check-scan-flush:
	@status=0; \
	python3 checks/scan_flush.py $(FINAL_CORE_NETLIST) --top rme_core --models $(SRAM_MODELS) \
	  --liberty-list $(GRADE_DIR)/liberty.typical.txt --report $(FINAL_CORE_CHAINS) \
	  --out-dir $(CHECKS_DIR)/scan_flush/rme_core --jobs $(CHECK_THREADS) || status=1; \
	python3 checks/scan_flush.py $(FINAL_TOP_NETLIST) $(FINAL_CORE_NETLIST) --top rme_top --models $(SRAM_MODELS) \
	  --liberty-list $(GRADE_DIR)/liberty.typical.txt --report $(FINAL_TOP_CHAINS) --clocks "clk pclk" \
	  --out-dir $(CHECKS_DIR)/scan_flush/rme_top --jobs $(CHECK_THREADS) || status=1; \
	exit $$status

check-xprop:
	tools/xprop.sh $(CHECKS_DIR)/xprop

# each check once on good and once on bad inputs of its own
own-checks-selftest:
	tests/own_checks/run.sh
