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

**Status: the core is signed off; the top is not.** On the layouts of this
commit the core passes all 28 checks of the sign-off command (SIGNOFF PASS,
run R22, which repeats R18 from a clean build). The top's power grid was
rebuilt for the bump array that the plan names (run R21): its IR drop now
reads 1.21% on VDD and 1.42% on VSS against the top's 1.7%, fed from the
bumps, and 1.73% and 1.89% summed with the core's against 2.5% (R24). The top's
flow ends at setup +15.0 ps and hold +6.4 ps at SS (+6.1 ps at FF) after
ECO rounds that change cells' threshold flavours where buffers can't serve
(run R23). The top's whole run R24 passes 28 checks with setup +6.8 ps and
hold +2.9 ps at every mode and corner, LVS clean and no sign-off router
marker, and ends SIGNOFF OPEN on drc alone: M4.W.3 on the via pads onto the
memories inside the cores, which the command's deck sees without their
pins, stays open as a `tool:` row, and the own check that stands in for it
passes.
Of the own checks, the top's clock slew (49.5 ps at SS, 4 pins over 45 ps)
and the clock trunk layers at both levels fail; `signoff/pending` lists
every open item with its figure. RTL freeze: the core's outline is
269.46 x 179.55 um (48,381 um2) at 62.0% placed utilization, and the top's
L-shaped die is 584.01 x 603.99 um less a 233.604 x 211.41 um notch
(303,350 um2; the command's die_area_um2 is the bounding box, 352,736 um2);
the RTL changes since freeze, each with its reason, are listed in
`doc/plan.rst`.

## Targets

"Flow" is the flow's own timer after routing and extraction, with the
grade's derates; "sign-off" is `signoff run`. Runs are recorded in `runs/`.
Every figure below comes from the layouts of commit `ddb326d`, which the
later commits up to this one leave unchanged: R22 is the core's whole
sign-off run, R24 the top's, and "own check" is the own checks on the
files of R22 and R24 (`checks/checks.mk`, target by target).

| target | limit | measured | run |
|---|---|---|---|
| clock, core | 740.7 ps at SS, 0.63 V, 100 C | sign-off setup +5.2 ps at SS (flow +4.5 ps) | R22 |
| clock, top | 740.7 ps | sign-off setup +6.8 ps, every mode and corner (worst func SS, ray_data to the ray queue; flow +15.0 ps at SS) | R24 |
| hold | at SS with aging, at FF without | sign-off core +5.8 ps; top +2.9 ps at SS, +6.1 ps at FF, both modes | R22, R24 |
| sustained workload | 90% of one sample per 16 cycles per core | 97% (worst core, composited samples; 1 sample dropped) | bench `workload`, R22, R24 |
| SLVT share | at most 32% of cells | core 12.8%, top 8.8% | own check |
| core utilization | 62%, 3:2 outline | 62.0% placed in 269.46 x 179.55 um | R6 |
| data slew | 70 ps | core 65.3 ps, top 65.9 ps (sign-off, SS) | R22, R24 |
| clock-pin slew | 45 ps at every corner | core 42.1 ps at SS; top 49.5 ps at SS (4 pins over), 45.3 ps at TT (1), 44.0 ps at FF, at the cores' trunk repeaters (open) | own check |
| skew | 60 ps in a core, 120 ps across levels | core 36.0 ps at SS; across levels 60.7 ps at SS, 37.7 at TT, 38.8 at FF over 62,261 registers | own check |
| flat timing | no negative slack across the hierarchy | passes at every mode and corner: func SS setup +6.6 ps, hold +6.1 ps; worst hold +5.8 ps at FF | own check |
| scan and reset | every chain shifts; no control output unknown after reset | all 20 chains of the top and 4 of the core shift; four-state start passes | own check |
| static IR drop | 2.5% a rail: 0.8% core + 1.7% top | core 0.52% VDD, 0.47% VSS; top from the bump array 1.21% VDD, 1.42% VSS; summed 1.73% and 1.89% | R22, R24 |
| port budgets | ray 330 ps, load 370 ps, pixels 300 ps, APB 4.0 ns | timed by sign-off at every corner in the top's SDC | R24 |
| clock trunk layers | M5-M6 in a core, M6-M7 at the top | core: 10 segments on 3 gated trees' root nets (M3-M4, up to 2.9 um); top: 104 segments on M4-M5, up to 10.9 um, north of the cores (open) | own check |
| router violations | none | core 0; top 0 in sign-off's check (routing); the router's own list keeps 132 markers between the pixel ports and the notch (DRT-9950) | R22, R24 |
| DRC, LVS | no class of error beyond a stock block's | core: pass; top: LVS passes, drc finds M4.W.3 alone (34,539 markers), on the memories inside the cores (`tool:` row; the own stand-in check passes) | R22, R24 |
| sign-off | SIGNOFF PASS at both levels | core: SIGNOFF PASS; top: SIGNOFF OPEN, 28 passed, drc open (`tool:` row) | R22, R24 |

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
make views       # hand-off views of both levels in build/views
make signoff     # every level to GDS, the sign-off command, the own checks
```

Make redoes a step when one of its inputs changes in content, not in date
(`flow/content.mk` keeps a checksum of each input under `build/stamps`).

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
- `doc/integration.rst`: outline, pins, clocks, resets, supply and budgets for chip integration
- `model/README.rst`: the reference model and its rate figures
- `tb/README.rst`: the testbench runs
- `runs/`: the run table and records
