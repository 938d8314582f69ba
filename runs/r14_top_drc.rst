R14: the deck on the top's final GDS
====================================

``signoff run signoff/rme_top.toml -j 11 --only drc`` on the top's final GDS
(commit ``d5ebf5e`` layout, streamed with the merge of ``a6edf37``), as a run
of its own because the deck takes most of a whole run at the top: 720 of
the die's 3,599 windows of 10 um, in 54 minutes at 11 cores. The GDS is the
database's (the gds items pass). Markers in rules that stock blocks keep:

==============  =======  =============================================================
rule            markers  where, from the layout at the first places named
==============  =======  =============================================================
M4.W.3          34,319   the M4 pads of the core's own via4_5_216_96_2_1_250_58 (M4 to
                         M5), inside the cores, e.g. (268.01, 376.61) in u_core2; the
                         core's own run of R11 found none in its 98 windows
M6.W.2          674      M6 pads of 1.54 um of the top's supply stacks from M5 to M8
                         (VIA56_20_1_78_78, via6_7_120_1600), over the 640 nm maximum
                         width, e.g. (222.06, 388.54)
V7.M7.EN.1      113      V7 in those stacks, enclosed by less than 11 nm of M7,
                         e.g. (273.90, 445.36)
M7.W.2          3        the 3 um pair of M7 straps over each core's middle that was
                         added for the IR drop, over the 640 nm maximum width:
                         (162.07, 286.14), (443.31, 286.14), (443.31, 94.37)
==============  =======  =============================================================

276,074 further markers lie in 14 rules that stock blocks break too and are
not judged. Not fixed in this pass: the stacks need a via rule of their own
from M5 to M8 (pads within the width limits), the middle straps a width
under 640 nm (several narrow straps), and the core's M4-M5 via a pad of a
legal width, which would change the signed-off core. All four rules are
listed in ``signoff/pending``.
