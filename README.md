# Oroblanco-RME

Oroblanco-RME is the neural-radiance-field ray-marching engine of an automotive
AR head-up-display accelerator. The top level `rme_top` queues 128-bit ray
descriptors, dispatches them to four hardened ray cores (`rme_core`), puts the
finished 64-bit pixels back into input order and sends them through the notch
in the die to the display warp engine. Each core marches 64 rays through a
32x32x32 occupancy grid, encodes every sample with an eight-level hash table
behind a four-by-eight crossbar, runs a 20-32-4 INT8 MLP on 48 lanes and
composites front to back. The block is built on ASAP7 at 1.35 GHz with the
15-year automotive grade: 52,000 synthesized cells a core, 19,000 at the top,
and 55 SRAMs.

<img src="doc/img/rme_top_routed.png" width="360" alt="routed rme_top: four cores in a 2x2 cluster, the top's logic in the north-west block, the notch at the north-east">

**Status: neither level is signed off on the layouts of this commit.** The
core passed all 28 checks of the sign-off command on its earlier layout
(SIGNOFF PASS, run R11). On this layout, which buffers every port whose net
reaches logic, its whole run R15 passes 27 checks and fails electrical on
one pin: 70.66 ps against 70 ps at a clock gate's scan-enable pin, which the
router's timer reads as 14.1 ps, so no repair of the flow saw it (open). The
top's last sign-off figures are those of R13 and R14 on the layout of
`d5ebf5e`: timing passes at every corner and mode but one endpoint at SS
(-0.887 ps), LVS passes, and drc, one router marker, two port buffers and
the IR drop (VDD 2.1%, VSS 6.7% against 1.7%) were open. This commit changes
the top's supply grid for the IR drop and for three of R14's four drc rules
(R16: VDD 1.47% and VSS 1.27% in a diagnostic analysis) and the ECO rounds'
setup margin. On that layout sign-off timing passes at every corner and
mode (setup +9.6 ps, hold +4.7 ps) and every port has its buffer, with two
slews over 70 ps (75.1 and 71.3 ps) open (R17, slack and electrical only);
no whole run has judged it yet. The fourth drc
rule, M4.W.3, lies on the via pads onto the memories inside the cores,
which the command's deck sees without their pins: it stays open as a
`tool:` row, and an own check stands in for it. `signoff/pending` lists
every open item with its figure. RTL freeze: the core's outline is
269.46 x 179.55 um (48,381 um2) at 62.0% placed utilization, and the top's
L-shaped die is 584.01 x 603.99 um less a 233.604 x 211.41 um notch
(303,350 um2); the RTL changes since freeze, each with its reason, are
listed in `doc/plan.rst`.

## Targets

"Flow" is the flow's own timer after routing and extraction, with the
grade's derates; "sign-off" is `signoff run`. Runs are recorded in `runs/`.
The sign-off figures are those of the runs named: R11 on the core of
commit `d5ebf5e`, R15 on the core of `2031746` (the core of this commit),
R13 and R14 on the top of `d5ebf5e`, R17 (slack and electrical only) on the
top of this commit. The flow's figures of the top and R16 are those of this
commit's layout.

| target | limit | measured | run |
|---|---|---|---|
| clock, core | 740.7 ps at SS, 0.63 V, 100 C | sign-off setup +5.2 ps at SS (flow +4.5 ps) | R15 |
| clock, top | 740.7 ps | sign-off setup +9.6 ps, hold +4.7 ps on this commit's layout, every mode and corner (R17); flow +7.0 ps at SS | R17 |
| hold | at SS with aging, at FF without | core: sign-off +5.8 ps (R15); top: sign-off passes at SS, TT and FF, func and shift (R13); flow on this commit's layout +6.0 ps (SS) | R15, R13 |
| sustained workload | 90% of one sample per 16 cycles per core | 97% (worst core, composited samples; 1 sample dropped) | bench `workload`, R11 |
| SLVT share | at most 32% of cells | core 13.3%, top 9.0% (routed) | own check on R11, R13 |
| core utilization | 62%, 3:2 outline | 62.0% placed in 269.46 x 179.55 um | R6 |
| clock-pin slew | 45 ps at every corner | core 45.5 ps at u_stepper.u_state's SRAM pin at SS (open; 38.6 TT, 35.3 FF); top 56.6 ps at SS at a core trunk repeater, 3 pins over (open) | own check |
| skew | 60 ps in a core, 120 ps across levels | core 36.8 ps at SS; across levels 81.3 ps at SS, 53.7 at TT, 50.6 at FF over 62,261 registers | own check |
| flat timing | no negative slack across the hierarchy | func SS setup -18.8 ps on load_data[0] (budgets from the mean of all 62,261 registers; open); hold +21.5 ps; TT, FF and shift pass | own check on R11, R13 |
| scan and reset | every chain shifts; no control output unknown after reset | all 20 chains of the top and 4 of the core shift; four-state start passes | own check |
| static IR drop | 2.5% a rail: 0.8% core + 1.7% top | core 0.53% VDD, 0.47% VSS (R11); top on R13's grid VDD 2.11%, VSS 6.71% (open); this commit's grid VDD 1.47%, VSS 1.27% in a diagnostic analysis (R16), not yet in sign-off | R11, R13, R16 |
| port budgets | ray 330 ps, load 370 ps, pixels 300 ps, APB 4.0 ns | timed by sign-off at every corner in the top's SDC | R13 |
| clock trunk layers | M5-M6 in a core, M6-M7 at the top | core: 24 faults in 4 gated trees (jogs on M3-M4 up to 2.9 um); top: 188 faults on 3 nets (open) | own check |
| router violations | none | core 0; top 133: 132 markers between the pixel ports and the notch (DRT-9950), 1 at a reorder SRAM pin (open) | R11, R10 |
| DRC, LVS | no class of error beyond a stock block's | core: pass (R11, R15); top: LVS passes (R13); the deck found 4 rules beyond a stock block's in 720 windows (R14): M4.W.3 on the memories inside the cores is a `tool:` row with the own stand-in check; the three in the top's grid are redrawn in this commit and not yet judged (open) | R11, R13, R14, R15 |
| sign-off | SIGNOFF PASS at both levels | core: SIGNOFF PASS on R11's layout; SIGNOFF FAIL on this commit's (R15: electrical, one pin over by 0.66 ps); top: no whole run to its end; on R13's layout 18 of the 23 checks run passed | R11, R13, R14, R15 |

## The grade

`flow/grade.tcl` reads the installed kit at build time and writes
`build/grade/`. It only tightens what the kit gives.

| item | value |
|---|---|
| late derate at SS | 1.05 x 1.07 = 1.1235 on cell and wire delays (OCV and aging) |
| early derate at SS | 0.95 |
| derates at TT and FF | 1.05 late, 0.95 early, no aging |
| SRAM views (typical only) | a further 10% (1.2359 late at SS) |
| maximum transition | 70 ps on data nets, 45 ps on clock nets |
| clock trunk layers | M5-M6 in a core, M6-M7 at the top |
| uncertainty | 25 ps setup, 10 ps hold |

The SDC of every mode sources the grade, so the sign-off command's own timing
runs apply the aging derate at SS. Setup is checked at SS with it, and hold at
SS with it and at FF without it.

## Building

Sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts.
Besides it the build needs OpenROAD with OpenSTA, Yosys, Verilator, KLayout,
Python 3, Tcl and the ASAP7 platform under `$FLOW_HOME`, and the team's own
synthesis, place-and-route, simulation and equivalence tools, which
`tools/README.rst` names with their versions and steps.

```
make ci          # the test command: what CI runs
make route-core  # grade, synthesis and the core's flow to a routed database
make gds-top     # the top to GDS (the core first)
make signoff     # every level to GDS, the sign-off command, the own checks
```

`make ci` checks the design description, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, and beside it the flow at
full size through detailed routing at both levels, the early sign-off and
the floorplan checks on the placed databases, `flow/ci_gate.py` (no negative
slack or router violation that `signoff/pending` does not list) and the
equivalence of each level's last netlist to the RTL. It prints
`N passed, N failed`.

The project's own checks (`checks/`) cover what the sign-off command does
not measure: clock-tree slew against 45 ps, skew, the SLVT share, clock trunk
layers, flat timing across the hierarchy, the IR drop summed over the
levels, the scan flush through every chain and a four-state start, and
stand in for the deck on one rule that it cannot judge at the top (the
drc markers on the memories inside the cores). Each is
seen to fail on a bad input by `make own-checks-selftest`.

## Documents

- `doc/plan.rst`: the design plan, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, formats and behaviour, to verify from
- `doc/design_review.rst`: faults found in the plan and the runs that cover them
- `model/README.rst`: the reference model and its rate figures
- `tb/README.rst`: the testbench runs
- `runs/`: the run table and records
