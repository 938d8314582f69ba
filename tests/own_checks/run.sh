#!/bin/bash
# Self-test of the own checks on small inputs (needs make grade)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cases=tests/own_checks
out=${CHECKS_DIR:-build/checks}/selftest
rm -rf "$out"
mkdir -p "$out"
export GRADE_DIR=${GRADE_DIR:-build/grade}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lef=$FLOW_HOME/platforms/asap7/lef
cell_lefs=("$lef/asap7_tech_1x_201209.lef" "$lef"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)
test -f "$GRADE_DIR/grade.sdc" || { echo "FAIL: no $GRADE_DIR/grade.sdc; run make grade first"; exit 1; }

passed=0
failed=0

# expect pass|fail NAME COMMAND...: the check's exit status must match
expect() {
  local wanted=$1 name=$2
  shift 2
  local log=$out/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local got=pass
  [ "$status" -ne 0 ] && got=fail
  local reason
  reason=$(grep -m 1 -E "^FAIL|FAIL:" "$log" | sed 's/^.*FAIL: *//')
  if [ "$got" = "$wanted" ]; then
    passed=$((passed + 1))
    echo "ok    $name: $got${reason:+ ($reason)}"
  else
    failed=$((failed + 1))
    echo "WRONG $name: expected $wanted, got $got${reason:+ ($reason)}; log in $log"
  fi
}

# Timing session in OpenSTA on the small netlists. Their SPEF files hold the
# clock nets alone, so partial annotation is allowed but where a case says not.
timing() {
  local script=$1
  shift
  env CHECK_SDC=$cases/good/tiny.sdc CHECK_PARTIAL_SPEF=1 "$@" sta -no_splash -exit "checks/$script.tcl"
}
core_netlist=(CHECK_NETLISTS=$cases/good/tiny_core.v CHECK_TOP=tiny_core)
flat_netlists=(CHECK_NETLISTS="$cases/good/tiny_top.v $cases/good/tiny_core.v" CHECK_TOP=tiny_top)
flat_spef="none u_core0=$cases/good/tiny_core.spef u_core1=$cases/good/tiny_core.spef"

# clock slew
expect pass slew_good timing clock_slew "${core_netlist[@]}" CHECK_PARASITICS=$cases/good/tiny_core.spef
expect fail slew_limit_1ps timing clock_slew "${core_netlist[@]}" CHECK_PARASITICS=$cases/good/tiny_core.spef CHECK_SLEW_LIMIT=1
expect fail slew_long_leaf timing clock_slew "${core_netlist[@]}" CHECK_PARASITICS=$cases/bad/tiny_core_long_leaf.spef
expect fail slew_long_leaf_in_copy timing clock_slew "${flat_netlists[@]}" CHECK_CORNER=FF \
  CHECK_PARASITICS="none u_core0=$cases/good/tiny_core.spef u_core1=$cases/bad/tiny_core_long_leaf.spef"
expect fail slew_partial_spef timing clock_slew "${core_netlist[@]}" CHECK_PARASITICS=$cases/good/tiny_core.spef CHECK_PARTIAL_SPEF=0
expect fail slew_missing_spef timing clock_slew "${core_netlist[@]}" CHECK_PARASITICS=$cases/good/missing_%c.spef

# skew
expect pass skew_good timing skew "${core_netlist[@]}" CHECK_PARASITICS=$cases/good/tiny_core.spef CHECK_SKEW_LIMIT=60
expect fail skew_long_leaf timing skew "${core_netlist[@]}" CHECK_PARASITICS=$cases/bad/tiny_core_long_leaf.spef CHECK_SKEW_LIMIT=60
expect pass skew_flat_good timing skew "${flat_netlists[@]}" CHECK_PARASITICS="$flat_spef" CHECK_SKEW_LIMIT=120
expect fail skew_flat_limit_10ps timing skew "${flat_netlists[@]}" CHECK_PARASITICS="$flat_spef" CHECK_SKEW_LIMIT=10

# flat timing
for corner in SS TT FF; do
  expect pass flat_timing_good_$corner timing flat_timing "${flat_netlists[@]}" CHECK_PARASITICS="$flat_spef" CHECK_CORNER=$corner
done
expect fail flat_timing_no_hold_delay_FF timing flat_timing CHECK_NETLISTS="$cases/bad/tiny_top_no_hold_delay.v $cases/good/tiny_core.v" \
  CHECK_TOP=tiny_top CHECK_PARASITICS="$flat_spef" CHECK_CORNER=FF
expect fail flat_timing_missing_netlist timing flat_timing CHECK_NETLISTS="$cases/good/missing.v" CHECK_TOP=tiny_top CHECK_PARASITICS=none
# port references from the top's own timing
ports_sdc=(CHECK_SDC=$cases/good/tiny_ports.sdc)
sed -f $cases/bad/reference_pin_missing.sed $cases/good/tiny_reference.sdc > "$out/reference_pin_missing.sdc"
sed -f $cases/bad/reference_pin_two.sed $cases/good/tiny_reference.sdc > "$out/reference_pin_two.sdc"
for corner in SS FF; do
  expect pass flat_timing_reference_$corner timing flat_timing "${flat_netlists[@]}" CHECK_PARASITICS="$flat_spef" \
    CHECK_CORNER=$corner "${ports_sdc[@]}" CHECK_REFERENCE_SDC=$cases/good/tiny_reference.sdc
done
expect fail flat_timing_reference_missing_pin timing flat_timing "${flat_netlists[@]}" CHECK_PARASITICS="$flat_spef" \
  "${ports_sdc[@]}" CHECK_REFERENCE_SDC="$out/reference_pin_missing.sdc"
expect fail flat_timing_reference_two_pins timing flat_timing "${flat_netlists[@]}" CHECK_PARASITICS="$flat_spef" \
  "${ports_sdc[@]}" CHECK_REFERENCE_SDC="$out/reference_pin_two.sdc"
expect fail flat_timing_reference_none timing flat_timing "${flat_netlists[@]}" CHECK_PARASITICS="$flat_spef" \
  "${ports_sdc[@]}" CHECK_REFERENCE_SDC=$cases/good/tiny.sdc
expect fail flat_timing_reference_missing_file timing flat_timing "${flat_netlists[@]}" CHECK_PARASITICS="$flat_spef" \
  "${ports_sdc[@]}" CHECK_REFERENCE_SDC=$cases/good/missing.sdc

# SLVT share
sed -f $cases/bad/slvt_everywhere.sed $cases/good/tiny_core.def > "$out/tiny_core_slvt.def"
expect pass slvt_good python3 checks/slvt_share.py $cases/good/tiny_core.def --level tiny_core
expect pass slvt_good_netlist python3 checks/slvt_share.py $cases/good/tiny_core.v --level tiny_core
expect fail slvt_everywhere python3 checks/slvt_share.py "$out/tiny_core_slvt.def" --level tiny_core
expect fail slvt_missing python3 checks/slvt_share.py $cases/good/missing.def

# trunk layers
trunk() {
  python3 checks/trunk_layers.py "$1" --lef "${cell_lefs[@]}" --layers M5-M6 --level tiny_core
}
sed -f $cases/bad/unknown_via.sed $cases/good/tiny_core.def > "$out/tiny_core_unknown_via.def"
expect pass trunk_good trunk $cases/good/tiny_core.def
expect fail trunk_on_m3 trunk $cases/bad/tiny_core_trunk_m3.def
expect fail trunk_clock_pin_on_m4 trunk $cases/bad/tiny_core_clk_pin_m4.def
expect fail trunk_unknown_via trunk "$out/tiny_core_unknown_via.def"

# IR sum
expect pass ir_good python3 checks/ir_sum.py --core $cases/good/report_core.json --top $cases/good/report_top.json
expect fail ir_over python3 checks/ir_sum.py --core $cases/good/report_core.json --top $cases/bad/report_top_high_drop.json
expect fail ir_no_figure python3 checks/ir_sum.py --core $cases/good/report_core.json --top $cases/bad/report_top_no_ir.json

# DRC markers on the memories inside the block
sram_lef=$lef/fakeram_256x128.lef
drc_inner() {
  python3 checks/drc_inner_memories.py --report "$1" --markers "$2" --top-def $cases/good/drc_top.def \
    --block-def $cases/good/drc_block.def --lef $cases/good/drc_block.lef "$sram_lef"
}
sed -f $cases/bad/drc_marker_outside.sed $cases/good/drc_markers.txt > "$out/drc_marker_outside.txt"
sed -f $cases/bad/drc_other_rule.sed $cases/good/drc_report.json > "$out/drc_other_rule.json"
sed -f $cases/bad/drc_not_run.sed $cases/good/drc_report.json > "$out/drc_not_run.json"
sed 's#"status": "fail", "items"#"status": "open", "items"#' $cases/good/drc_report.json > "$out/drc_open.json"
expect pass drc_inner_good drc_inner $cases/good/drc_report.json $cases/good/drc_markers.txt
expect pass drc_inner_open drc_inner "$out/drc_open.json" $cases/good/drc_markers.txt
expect fail drc_inner_marker_outside drc_inner $cases/good/drc_report.json "$out/drc_marker_outside.txt"
expect fail drc_inner_other_rule drc_inner "$out/drc_other_rule.json" $cases/good/drc_markers.txt
expect fail drc_inner_not_run drc_inner "$out/drc_not_run.json" $cases/good/drc_markers.txt
expect fail drc_inner_missing_markers drc_inner $cases/good/drc_report.json $cases/good/missing.txt

# scan shift
flush() {
  local name=$1
  shift
  python3 checks/scan_flush.py "$@" --liberty-list "$GRADE_DIR/liberty.typical.txt" --out-dir "$out/scan_$name" --jobs 2
}
expect pass scan_good flush good $cases/good/tiny_core.v --top tiny_core
expect pass scan_good_top flush good_top $cases/good/tiny_top.v $cases/good/tiny_core.v --top tiny_top
expect fail scan_broken_chain flush broken $cases/bad/tiny_core_broken_chain.v --top tiny_core
expect fail scan_gate_without_test_enable flush gate $cases/bad/tiny_core_gate_without_test_enable.v --top tiny_core

# four-state start of the real top, and with the APB error flag left unreset
sed -f $cases/bad/apb_error_unreset.sed rtl/top/rme_apb_regs.sv > "$out/rme_apb_regs.sv"
expect pass xprop_rtl tools/xprop.sh "$out/xprop_good"
expect fail xprop_apb_error_unreset env XPROP_REPLACE="rtl/top/rme_apb_regs.sv=$out/rme_apb_regs.sv" tools/xprop.sh "$out/xprop_bad"

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
