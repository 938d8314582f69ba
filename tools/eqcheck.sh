#!/bin/bash
# Equivalence of a level's netlist (.v, or .odb written out first) to its RTL with eqcheck.
# Usage: tools/eqcheck.sh rme_core|rme_top NETLIST
# Only exit 0 is a pass. Other codes are eqcheck's own (2 is no answer), 124 the
# outer time limit, and 6 a missing input.
set -euo pipefail

# any step that fails before the check exits 6, never 1, which means a difference
trap 'echo "FAIL: ${level:-eqcheck}: step at line $LINENO failed" >&2; exit 6' ERR

level=${1:-}
netlist=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
case $level in
  rme_core) rtl_dir=core; clocks="'clk'" ;;
  rme_top) rtl_dir=top; clocks="'clk', 'pclk'" ;;
  *) echo "usage: tools/eqcheck.sh rme_core|rme_top NETLIST" >&2; exit 6 ;;
esac
if [ ! -f "$netlist" ]; then
  echo "FAIL: $level: no netlist '$netlist' (run the flow first)" >&2
  exit 6
fi
netlist=$(readlink -f "$netlist")
newer=$(find "$(dirname "$netlist")" -maxdepth 1 -name "*.odb" -newer "$netlist" | wc -l)
if [ "$newer" -gt 0 ]; then
  echo "note: $newer stage databases beside $(basename "$netlist") are newer than it"
fi
cd "$root"

# eqcheck refuses paths through a link, and build/ is one: resolve the work
# folder to its real path and keep the inputs one folder below it
build=$(readlink -f "${PNR_BUILD:-$root/build}")
work=${EQCHECK_DIR:-$build/eqcheck/$level}
mkdir -p "$work"
work=$(readlink -f "$work")
inputs=$work/in
rm -rf "$inputs"
mkdir -p "$inputs"
rm -f "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log" "$work/result.txt"
wall=${EQCHECK_WALL:-1800}
threads=${EQCHECK_THREADS:-4}
golden_x=${EQCHECK_GOLDEN_X:-free}
start=$(date +%s)

# netlist: a private copy, so that a flow stage that rewrites it cannot race the check
case $netlist in
  *.odb)
    EQCHECK_DB=$netlist EQCHECK_NETLIST=$inputs/layout.v \
      laypnr -exit "$root/tools/eqcheck_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || { tail -20 "$work/write_netlist.log"; echo "FAIL: $level: no netlist from $netlist" >&2; exit 6; }
    ;;
  *) cp "$netlist" "$inputs/layout.v" ;;
esac

# libraries: slow corner as in synthesis, RVT, LVT and SLVT cells, then the SRAMs
liberty_list=build/grade/liberty.slow.txt
if [ ! -r "$liberty_list" ]; then
  echo "FAIL: $level: $liberty_list is missing; run 'make grade' first" >&2
  exit 6
fi
libraries=()
for flavour in RVT LVT SLVT; do
  libraries+=($(grep -E "_${flavour}_SS_" "$liberty_list" || true))
done
libraries+=($(grep -vE "_(RVT|LVT|SLVT)_SS_" "$liberty_list" || true))
if [ "${#libraries[@]}" -lt 4 ]; then
  echo "FAIL: $level: only ${#libraries[@]} libraries in $liberty_list" >&2
  exit 6
fi

# RTL as synthesis reads it; at the top the core is a box of its RTL ports
sources=(rtl/common/rme_pkg.sv)
for file in $(ls rtl/common/*.sv | sort); do
  [ "$file" = rtl/common/rme_pkg.sv ] || sources+=("$file")
done
sources+=($(ls rtl/$rtl_dir/*.sv | sort))
boxes=()
if [ "$level" = rme_top ]; then
  sources+=(rtl/core/rme_core.sv)
  boxes=(--blackbox rme_core)
fi

# reference without the scan outputs, which the RTL ties off
library_args=()
for library in "${libraries[@]}"; do
  library_args+=(--lib "$library")
done
gatesyn ref --top "$level" "${library_args[@]}" "${boxes[@]}" --remove-port scan_out \
  --ignore-assertions --threads "$threads" -o "$inputs/ref.v" --findings "$inputs/ref.findings" \
  "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "FAIL: $level: no reference" >&2; exit 6; }
grep -E "^(x|z|undriven|full_case|parallel_case|latch|async|stop) " "$inputs/ref.findings" \
  | sed "s/^/reference finding: /" || true

# netlist copy without the scan outputs: the port becomes a plain wire
python3 - "$inputs/layout.v" "$inputs/net.v" "$level" scan_out <<'PY'
import re, sys
source, target, top, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"^module\s+" + re.escape(top) + r"\s*\(([^;]*)\);", text, flags=re.M)
if not header:
    sys.exit(f"FAIL: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"FAIL: {top} has no port {' '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    declaration = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
    text, count = re.subn(declaration, r"\1wire\2" + port + ";", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL: no output declaration of {port}")
open(target, "w").write(text)
PY
rm -f "$inputs/layout.v"

# optional hints, such as the stages folder of the synthesis run
hints=""
if [ -n "${EQCHECK_HINTS:-}" ]; then
  cp -r "$(readlink -f "$EQCHECK_HINTS")" "$inputs/hints"
  hints="hints: ['in/hints']"
fi

# The top has two clocks, which needs control_rule off: glitches on clocks
# and resets and the crossings between pclk and clk then go unchecked here.
# Scan is held off by its constants.
control_rule=""
if [ "$level" = rme_top ]; then
  control_rule="control_rule: off"
fi
liberty_yaml=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty_yaml%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
$control_rule
constants: {scan_en: 0, test_mode: 0}
$hints
threads: $threads
budget_wall_s: $wall
budget_rss_gb: ${EQCHECK_RSS_GB:-16}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# the check itself, with an outer limit in case the budget is not kept
cd "$work"
status=0
timeout $((wall + 300)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -m1 -o "Verdict: .*" run.log || true)
case $status in
  0) meaning="equivalent" ;;
  1) meaning="NOT equivalent" ;;
  2) meaning="no answer" ;;
  3) meaning="netlist refused" ;;
  4) meaning="job, library or reference refused" ;;
  124) meaning="stopped after $((wall + 300)) s" ;;
  *) meaning="eqcheck could not run" ;;
esac
{
  echo "level: $level"
  echo "netlist: $netlist ($(sha256sum < "$inputs/net.v" | cut -c1-12) after scan_out removal)"
  echo "exit: $status ($meaning)"
  echo "wall: $seconds s"
  echo "${verdict:-no verdict line; see $work/run.log}"
} > result.txt
if [ "$status" -eq 0 ]; then
  echo "PASS: $level equivalent to RTL in $seconds s ($netlist)"
  echo "  ${verdict:0:400}"
  exit 0
fi
grep -E "\[(error|warning)\]|differ|Verdict" run.log | head -30 || true
echo "FAIL: $level: eqcheck exit $status ($meaning) after $seconds s; log in $work/run.log"
exit "$status"
