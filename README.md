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

<img src="doc/img/rme_top_routed.png" width="360" alt="routed rme_top of run R42: four cores in a 2x2 cluster, the top's logic in the north-west block, the notch at the north-east">

**Status: commit `0e1f75f`, run R42.** R42 ran the sign-off command on the
top and the own checks on both levels' files. The core's files are those of
R30 (final DEF `830d24af`), and its sign-off ran again in R40. The design
is not signed off, because the top's sign-off stays open on one row.

- `rme_core`: **SIGNOFF PASS** (29 checks passed).
- `rme_top`: **SIGNOFF OPEN** (29 checks passed) on one row of
  `signoff/pending`, drc's `tool:` row: the deck flags M4.W.3 (34,494
  markers) on the M4 landings of the cores' supply vias onto the memories
  inside the cores, because it draws a memory's LEF pins only where the
  memory is an instance of the level judged. The own check
  `check-drc-inner-memories` stands in for that rule and passes (every
  marker lies on such a pin). No via pad tried on the design's side is
  clean both alone and on the memories' bars (R29).
- The own checks pass, flat timing in every mode and corner among them.

RTL freeze: the core's outline is 269.46 x 179.55 um (48,381 um2) at 62.0%
placed utilization, and the top's L-shaped die is 584.01 x 603.99 um less a
233.604 x 211.41 um notch (303,350 um2; the command's die_area_um2 is the
bounding box, 352,736 um2); the RTL changes since freeze, each with its
reason, are listed in `doc/plan.rst`.

Open, and known: the top's load handshake sits in a narrow window between
setup and hold. At SS sign-off reads +1.1 ps of setup on `load_valid` to
`u_load_path.fire_q` and +5.3 ps of hold on `load_valid` to
`u_load_path.in_ready`, some 4 ps and 5 ps below the flow's timer. The
crossing check takes the top's `scan_in` ports into the cores as a static
crossing in functional mode on its reason alone. Every surviving mutant is
argued equivalent at the top or in pixels (core 5, 102 and 105; top 10, 11,
28, 90 and 95; `tb/README.rst`). The kills of core 12 and top 9 come from
extra benches, which do not count at a release.

## Targets

"Flow" is the flow's own timer after routing and extraction, with the
grade's derates; "sign-off" is `signoff run`. Runs are recorded in `runs/`.
Every figure comes from run R42 (commit `0e1f75f`) unless the row names
another run; the core's sign-off figures come from R40, on the same core
files. "Own check" is the own checks on R42's files.

| target | limit | measured | run |
|---|---|---|---|
| clock, core | 740.7 ps at SS, 0.63 V, 100 C | sign-off setup +1.6 ps at SS (input `load_addr[3]`; flow +9.0 ps) | R40 |
| clock, top | 740.7 ps | sign-off setup +1.1 ps at SS, every mode and corner (input `load_valid` to `u_load_path.fire_q`; flow +5.0 ps) | R42 |
| hold | at SS with aging, at FF without | sign-off core +17.8 ps (SS), +8.6 ps (FF); top +5.3 ps (SS), +11.1 ps (FF); the cores' scan inputs at the top +13.8 ps or more in shift at FF | R40, R42 |
| sustained workload | 90% of one sample per 16 cycles per core | 97% (worst core, composited samples; 1 sample dropped) | bench `workload`, R42 |
| SLVT share | at most 32% of cells | core 13.0%, top 10.6% | own check, R42 |
| core utilization | 62%, 3:2 outline | 62.0% placed in 269.46 x 179.55 um | R6 |
| data slew | 70 ps | core and top pass (sign-off electrical, every corner) | R40, R42 |
| clock-pin slew | 45 ps at every corner | core 41.8 ps at SS, 35.0 at TT, 33.3 at FF; top 42.5 ps at SS, 35.8 at TT, 34.4 at FF | own check, R42 |
| skew | 60 ps in a core, 120 ps across levels | core 36.6 ps at SS; across levels 87.5 ps at SS, 61.1 ps at TT, 57.8 ps at FF | own check, R42 |
| flat timing | no negative slack across the hierarchy | passes in every mode and corner: worst setup +1.1 ps (func SS), worst hold +5.3 ps (func SS), +7.6 ps in shift at FF | own check, R42 |
| scan and reset | every chain shifts; no control output unknown after reset | the core's 4 chains and the top's 20 shift with no wrong bit; 33 control outputs, none unknown after reset | own check, R42 |
| static IR drop | 2.5% a rail: 0.8% core + 1.7% top | core 0.42% VDD, 0.50% VSS; top from the bump array 1.14% VDD, 1.13% VSS; summed 1.55% and 1.63% | R40, R42 |
| port budgets | ray 330 ps, load 370 ps, pixels 300 ps, APB 4.0 ns | timed by sign-off at every corner in each level's SDC | R40, R42 |
| clock trunk layers | M5-M6 in a core, M6-M7 at the top | no segment below them at either level | own check, R42 |
| router violations | none | core 0, top 0 (the flow's rule check) | R42 |
| DRC, LVS | no class of error beyond a stock block's | core: pass; top: LVS passes, drc finds M4.W.3 alone (34,494 markers) on the memories inside the cores (`tool:` row; the own stand-in passes) | R40, R42 |
| mutants | 85% caught, all and control | core 29 of 30, 18 of 20; top 27 of 30, 18 of 20 (by the design's own bench alone core 28 of 30, top 26 of 30) | R40, R42 |
| sign-off | SIGNOFF PASS at both levels | core SIGNOFF PASS; top SIGNOFF OPEN on drc's `tool:` row alone; not signed off | R40, R42 |
| placed size | about 305,000 cells (estimate) | 423,722 standard cells: 95,148 a core, 43,130 at the top (the SLVT check's counts) | R42 |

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

`make signoff` runs the core's sign-off and then the top's, because the
top's power, IR and levels checks read the core's report. In R39 the build
took 18 minutes, the core's sign-off 25 (8 jobs) and the top's 100, and the
own checks about 60 one at a time. The top's run holds up to 24 GB of
memory, so two of them do not fit this machine at once, and a build with
both levels' sign-off files takes about 30 GB of disk. It does not write `runs/signoff.csv`:
after a change that moves the main figures, run the command once with
`--record` and commit the table, or the record check fails.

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
