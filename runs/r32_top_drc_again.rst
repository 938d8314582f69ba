R32: the top's drc row tried again
==================================

The sign-off command's drc check ran alone on the top from the clean clone of
commit ``3fc37fe`` that R31 used, on R30's GDS and with sign-off 1.6d, the
version that R30 ran (eight jobs, 74 minutes). The result is R30's::

    OPEN  drc          3 of 4 items passed, 4491 s
            fail rule/M4.W.3: 34204 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' at (278.31, 376.61) in rme_top, ...
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: the deck ran on 720 of the die's 3599 windows; --seed draws others

The markers are again the M4 pads of the cores' supply vias onto the memories
inside the cores, which the deck draws only where a memory is an instance of
the level judged, so the ``tool:`` row in ``signoff/pending`` stays with this
run added. Nothing else was run.
