R25: flow scripts merged, both layouts unchanged
================================================

Three pairs of near-copies in the flow were merged. The core's views come
from one script, ``flow/core/views.tcl``, which reads the routed core on
extracted wires or the placed core on estimates (``PNR_VIEW_SOURCE``, set
from ``CORE_VIEW_SOURCE``), and both sources leave the port drivers out
through ``VIEWS_WITHOUT_DRIVERS``. The ECO rounds swap threshold flavours
for hold and for setup with one proc, ``vt_swap``. The top's scan chains are
split by clock once, in ``constraints/rme_top.scan.tcl``, which both SDCs of
the top and the top's settings source.

``make route-top PNR_THREADS=8`` ran on the sources of commit ``5d07100``
in a build folder of its own, copied from a build of commit ``4aeb5a4``, so
make redid only the stages whose inputs had changed. These were the core
from ``9_cts`` to its final reports and views, the top's synthesis, its
``1_floorplan`` and ``6_scan_stitch``, and the top from ``9_cts`` to its
final reports. The top's netlist, floorplan and stitched database came out
byte for byte as before, so its stages 2 to 8 were not run again. The
rebuild took 34 minutes (2,053 s). Every checksum below is the same before
and after.

.. list-table::
   :header-rows: 1

   * - file
     - md5 before (``4aeb5a4``)
     - md5 after (``5d07100``)
   * - ``rme_core/pnr/final.def``
     - ``96262474e20951aecc37a7a19dee98e3``
     - ``96262474e20951aecc37a7a19dee98e3``
   * - ``rme_top/pnr/final.def``
     - ``77a4e3f511c84ef2b4e5176a8e565251``
     - ``77a4e3f511c84ef2b4e5176a8e565251``
   * - ``rme_core/pnr/final.v``
     - ``c9b3ed84a9fc4f4529f0d769afea988d``
     - ``c9b3ed84a9fc4f4529f0d769afea988d``
   * - ``rme_top/pnr/final.v``
     - ``fb82a4c0e86fba07511f7aa10f2c9eca``
     - ``fb82a4c0e86fba07511f7aa10f2c9eca``
   * - ``rme_core/views/rme_core.lef``
     - ``90170518115ce7f213facf381819a1d4``
     - ``90170518115ce7f213facf381819a1d4``
   * - ``rme_core/views/rme_core_ss.lib``
     - ``3d4e3199439b298dd881d83f6a69b5e0``
     - ``3d4e3199439b298dd881d83f6a69b5e0``
   * - ``rme_core/views/rme_core_tt.lib``
     - ``4c404fcfe78ecac9352f7f535a20e4e4``
     - ``4c404fcfe78ecac9352f7f535a20e4e4``
   * - ``rme_core/views/rme_core_ff.lib``
     - ``fc08e0b72cb97b841fedc101a6919876``
     - ``fc08e0b72cb97b841fedc101a6919876``

The final reports read as before: setup +4.5 ps at SS and hold +6.2 ps at
FF on the core, setup +15.0 ps and hold +6.1 ps at FF on the top, no router
marker on the core and 132 on the top. The top's first functional round
printed the same ECO lines as before, with 237 setup flavour changes::

    ECO: setup at u_reorder.pix_data[10]$_DFFE_PP_/D stays -0.6 ps: no cell on its path can speed up
    ECO: 237 flavour changes for setup, worst setup -0.7 ps

No round of this run needed hold flavours, so the hold side of ``vt_swap``
was compared in separate sessions of the router on the top's
``18_eco_slew`` database at four threads, the old procs against the new
one. Hold at margins of 10 and 20 ps (setup floors 10 and 5 ps) and setup
at 25 ps (hold floor 5 ps) changed the same cells in the same order, with
4, 21 and 235 changes. The placed core's views from the merged script at
four threads equal those of the former placed-view script at SS, TT and
FF. Both SDCs of the top, read by sta on the top's netlist, give the same
``write_sdc`` file as before apart from its date line. On the rebuilt
top, ``signoff run signoff/rme_top.toml --only sdc,constrained,exceptions
-j 4`` passed all three checks (68 minutes)::

    PASS  exceptions   3 of 3 items passed, 4072 s
    PASS  constrained  19 of 19 items passed, 4072 s
    PASS  sdc          23 of 23 items passed, 4074 s

The top's floorplan check passes on its placed layout.

The placed source was not run through ``tools/pnr.mk``. Its recipe was
only listed with ``make -n``, and its script was run directly as above.
