# Tool commands for the Makefile. Everything that names a tool lives here.

SYNTH_TOOL ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT := tools/synth.tcl

# synthesize LEVEL: netlist and cell report in build/LEVEL/synth
define synthesize
	@mkdir -p build/$(1)/synth
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) > build/$(1)/synth/synth.log 2>&1 \
	  || { tail -30 build/$(1)/synth/synth.log; echo "synthesis of $(1) failed; log in build/$(1)/synth/synth.log"; exit 1; }
	@grep -E "FLOW-04[0-2]" build/$(1)/synth/synth.log || true
endef
