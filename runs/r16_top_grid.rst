R16: the top's supply grid against the static drop
==================================================

Diagnostic runs, not sign-off: OpenROAD's ``analyze_power_grid`` on the
top's database after the grid stage (``3_pdn.def``), each core drawing
0.1345 W (its sign-off power in R15), the M9 pins as sources and the layer
resistances of the sign-off command. The script is not part of the
project. On the grid of ``d5ebf5e`` it gave VDD 2.10% and VSS 6.71%, the
figures of the sign-off run R13, so its figures rank grids; the sign-off
figure of a grid is the command's own.

=====================================================  ======  ======
grid (M7 over the cores; M8 and M9 pitch, um)          VDD     VSS
=====================================================  ======  ======
3 um pair at the middle (R13); 19.2, 19.2              2.10%   6.71%
band of 4 pairs of 0.544 um straps; 19.2, 19.2         2.82%   2.45%
0.544 um pairs every 2.176 um over the whole core      2.75%   2.26%
band; M8 9.6, M9 19.2                                  1.96%   1.44%
band; M8 6.4, M9 19.2                                  1.59%   1.33%
band; M8 9.6, M9 9.6                                   1.42%   1.27%
band; M8 6.4, M9 9.6                                   1.19%   1.22%
band; M8 9.6 over the cores only, 19.2 elsewhere;      1.47%   1.27%
M9 9.6 (this commit)
=====================================================  ======  ======

Diagnosis. The 3 um pair had only its power strap: the ground strap of the
pair lay on the regular power strap and was dropped, which left VSS as it
was. Each core's current enters at the middle of its supply pins, so most
of the drop lies in the spread from there up to M9; the M7 straps near the
middle matter less than M8 and M9 above them. M7 may be no wider than
0.64 um, so the band is made of 0.544 um straps (R14's M7.W.2 markers).

M8 at 9.6 um over the whole die brought stacks down to M5 at twice the
places over the top's own logic: the router then left 31 markers more than
before (shorts and end-of-line spacing on M3-M5 at the channel and the
west margin). With the denser M8 over the cores alone, the routed top has
the 133 markers of R13 again (132 at the notch, 1 at a reorder SRAM pin),
flow setup +7.0 ps and hold +6.0 ps at SS with the ECO rounds' setup
margin raised to 15 ps (+5.0 and +0.7 at 5 ps).

The stacks from M5 to M8 now keep to seven cuts a layer (``-max_rows 7``):
their M6 pads are 0.522 um, under the 0.64 um of M6.W.2, and the V6 and V7
columns have the same length, which R14's V7.M7.EN.1 markers lacked. No
deck run has judged this layout yet.
