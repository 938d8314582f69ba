# Equivalence of the flow's last netlist to the RTL at each level (eqcheck).
# Only a proof passes; "no answer" fails like a difference.

EQCHECK := tools/eqcheck.sh

# The final netlist of a level, or else one written from the last stage
# database that the flow has left (the top may be placed only).
EQCHECK_STAGES := 20_eco_window 19_route_repair 18_eco_slew 17_eco_hold_ff 16_eco_shift_ff 16_eco_shift 15_eco 14_fill 13_route_detail 12_route_global 11_shift_hold \
  10_cts_repair 9_cts 8_place_detail
eqcheck_netlist = $(firstword $(wildcard build/$(1)/pnr/final.v \
  $(foreach stage,$(EQCHECK_STAGES),build/$(1)/pnr/$(stage).odb)) build/$(1)/pnr/final.v)
EQCHECK_CORE_NETLIST ?= $(call eqcheck_netlist,rme_core)
EQCHECK_TOP_NETLIST ?= $(call eqcheck_netlist,rme_top)

.PHONY: eqcheck eqcheck-core eqcheck-top eqcheck-selftest

eqcheck: eqcheck-core eqcheck-top

eqcheck-core:
	$(EQCHECK) rme_core $(EQCHECK_CORE_NETLIST)

eqcheck-top:
	$(EQCHECK) rme_top $(EQCHECK_TOP_NETLIST)

# The core's netlist with the pins of one flop exchanged (tests/eqcheck) must
# be found unequal: exit 1, not a pass and not "no answer".
EQCHECK_SELFTEST_NETLIST ?= build/rme_core/pnr/final.v
EQCHECK_SELFTEST_DIR := build/eqcheck/rme_core_selftest
eqcheck-selftest:
	@mkdir -p $(EQCHECK_SELFTEST_DIR)
	python3 tests/eqcheck/swap_pins.py $(EQCHECK_SELFTEST_NETLIST) $(EQCHECK_SELFTEST_DIR)/swapped.v \
	  tests/eqcheck/rme_core.swap
	@status=0; EQCHECK_DIR=$(EQCHECK_SELFTEST_DIR) $(EQCHECK) rme_core $(EQCHECK_SELFTEST_DIR)/swapped.v || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "PASS: the swapped netlist is found unequal"; \
	else \
	  echo "FAIL: the swapped netlist gave exit $$status, expected 1 (not equivalent)"; exit 1; \
	fi
