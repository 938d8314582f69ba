R21: the top's supply grid for the bump array
=============================================

Diagnostic runs, not sign-off: OpenROAD's ``analyze_power_grid`` on the
top's DEF, fed at the points that ``flow/top/bump_sources.py`` writes, each
point a square of its strap's width as the sign-off command draws it, with
the sign-off command's layer resistances. Each core draws 0.1345 W; where
the DEF is placed, the other instances draw their power from the sign-off
run R20. The script is not part of the project. On R20's layout and feed
points it read VDD 5.29% and VSS 5.61%, against R20's 5.30% and 5.61%, so
its figures rank grids and bump arrays; the sign-off figure of a grid is
the command's own. Runs on ``3_pdn.def`` have the cores and the top's SRAMs
only; runs on ``final.def`` have every cell.

What the analysis draws. A core's current enters at the middle of each of
its M6 supply pins, 28 pins a rail on one vertical line, 6.9 mA each; an
SRAM's enters at the middle of its M4 bars. M7 to M9 are 0.4 ohm a square,
so a 1.6 um strap costs 0.25 ohm a um, and R20's current file showed 12 mA
crossing 7.7 um of M8 next to a core's middle (about 23 mV), and the M9
strap over the middle without a bump above it.

.. list-table::
   :header-rows: 1

   * - grid and bumps
     - DEF
     - VDD
     - VSS
   * - R19's grid, R20's bumps (one point a strap under each bump)
     - ``3_pdn``
     - 5.29%
     - 5.61%
   * - R19's grid; a double column over each core's middle (VDD west, VSS
       east, 4 um apart, a row every 25 um), contacts along the bump
     - ``3_pdn``
     - 3.52%
     - 2.32%
   * - as above; M7 band at the middle with 64 nm between the middle and
       each rail's first strap; M8 over the cores at the pins' period
       (6.4 um, 2 um wide), each strap beside its pin
     - ``3_pdn``
     - 2.08%
     - 1.57%
   * - as above; an M9 spine over each core's middle, five 2 um straps a
       rail at 3 um under the double column
     - ``3_pdn``
     - 1.05%
     - 1.06%
   * - as above, the top's SRAMs drawing their power too
     - ``3_pdn``
     - 2.15%
     - 3.36%
   * - spines over the SRAMs as well (five straps), SRAM M8 at 6.4 um
     - ``3_pdn``
     - 1.03%
     - 1.06%
   * - the same, every cell drawing
     - ``final``
     - 2.63%
     - 1.73%
   * - regular VSS bumps in the VDD bumps' columns, 25 um below them
     - ``final``
     - 2.63%
     - 1.27%
   * - spines over the cores only
     - ``final``
     - 2.74%
     - 1.25%
   * - SRAM spines of two straps a rail
     - ``final``
     - 2.23%
     - 1.25%
   * - no M8 grid of the SRAMs' own; the top's M8 at 19.2 um
     - ``final``
     - 2.07%
     - 2.23%
   * - no M8 grid of the SRAMs' own; the top's M8 at 9.6 um (kept)
     - ``final``
     - 1.13%
     - 1.13%

Diagnosis, step by step. With the double column alone, the current still
crossed M8 from the middle to M9 straps that did not lie under a bump of
their rail. The M7 band had its VDD strap 0.44 um from the middle, which is
0.58 ohm of 0.29 um M6 pin; both rails' first straps now end 64 nm from it.
M8 at 9.6 um left a pin up to 4.8 um of M7 from its strap; at the pins'
period each pin rises to M8 within 0.4 um. The spine puts 10 um of M9 of
each rail under the bumps next to the middle, and the regular pattern
resumes beside it. The grid tool cuts the top's M8 where a macro grid of its
own begins, and cut the top grid's M9 over the cores when the cores' grid
had M9, which left the cores' grid without a path to the top's pins; the
spines are therefore straps of the top's grid.

With every cell drawing, the worst drops moved to the top's own logic. The
west margin had no VSS bump (the VSS array stood 25 um east of the VDD
array, so its first column was at x = 50 um); the VSS array now shares the
VDD array's columns, 25 um lower. The cells between the reorder SRAMs and
the notch had one VDD strap and no bump: the SRAM spine's VSS band stood
over them, and the SRAMs' own M8 grid cut the top's M8 short on both sides
of the SRAM. The SRAM spines now have two straps a rail, the SRAMs have no
M8 grid of their own, and the top's M8 runs at 9.6 um, which also brings
each SRAM bar's current up its thin M5 straps to M8 within 4.8 um.

The kept grid went through the top's flow with the router's 132 notch
markers only and no overflow after global routing's repair; its flow setup
at SS was +2.3 ps, on one path (``load_valid`` to
``u_load_path.in_ready``, a BUFx2 at the register), with the next at
+15.0 ps; M8 at 19.2 um gave +15.0 ps. Those runs were at six threads; the
build of this commit runs at eight, and its figures are in the next
records.
