Two builds of one commit, every stage output equal
==================================================

Two clean builds of commit ``97f1d81``, each at ``THREADS=7``, wrote equal
synthesis netlists and an equal ``place.odb`` (md5 ``9b5bbe17...``), but
different ``cts.odb``. Their ``cts_outline.txt`` held the same cell boxes in
another order, and ``cts.log`` named different registers for the same
``port_clock_buffer_N``.

Cause
-----

``port_registers`` in flow/cts.tcl ended with ``lsort -unique`` over OpenSTA
pin handles. A handle prints as its memory address, so the registers were
sorted by where the heap had put them, and the port clock buffers were
inserted and numbered in that order. Two runs of that ``cts.tcl`` at
``THREADS=4`` on the ``place.odb`` below happened to agree (``cts_func.odb``
``e507e573...``). A third, with the heap laid out differently
(``MALLOC_ARENA_MAX=1 MALLOC_TOP_PAD_=67108864``), gave buffer 1 to
``u_command_link.nibble[0]`` instead of ``u_frame_controller.strobe`` and
wrote ``e1e3cec9...``.

Two further differences were stamped dates: ``write_spef`` puts the time of
the run on the ``*DATE`` line of every routed SPEF, and KLayout writes the
time into the BGNLIB and BGNSTR records of the GDS.

Fixes
-----

The port registers are kept once each and sorted by full name. The routed
SPEFs take the fixed date that the tool's estimate writer uses, and the GDS
is streamed with ``gds2_write_timestamps`` off. ``make checksums`` writes the
md5 of every stage output into ``checksums.txt`` of the build folder. The
seal ring GDS comes from the kit's script, which stamps its dates, so it is
hashed with them set to zero.

Run
---

``make place THREADS=4`` from an empty build folder gave the same four files
as the clean build of ``97f1d81`` elsewhere:

.. code-block:: text

   synth/erding_lrc.v         91789b8c986dc7e49c2a4f0f50208fba
   floorplan/floorplan.odb    ead110391ed8aea4fa6835d7bb4a8201
   place/global_place.odb     e85405169650b80a93ac50c5beb32220
   place/place.odb            9b5bbe177f42439f85b4f17aa1e31d52

That build folder was copied to a second checkout of commit ``b168582``,
and ``make final THREADS=4`` ran in both at once (2,837 s and 2,834 s).
Their ``checksums.txt`` are equal, all 70 files. Some of them:

.. code-block:: text

   cts/cts.odb                491a0d9b10203d6a7ff9196aa272eb1a
   route/final.odb            627d587dee4c8cc2867c0c8e37a1b72d
   eco/final.odb              2fc1a9ec64f171adaffbf09cee67e7b8
   final/erding_lrc.spef      9b38522fd706bb2ba23a5d895b36eaf6
   final/erding_lrc.v         6e85e9c4dfbda1474f6027f471e5621f
   final/erding_lrc.gds       a0e1f582981b5e2965f4bd7007cb7361
   final/sealring.gds         2c199ae74c5628d267ab7c014ea5d860  (GDS dates removed)

Every other file of the two build folders is equal as well, reports
included, except the logs (run times and memory) and the raw seal ring GDS.
The ``cts.tcl`` of ``b168582`` under the changed heap layout wrote the same
``cts_func.odb`` as both builds (``a37d8e61...``). The last ECO round ended
at +0.348 ns setup at slow and +0.058 ns hold at fast, with no router
violation.

Not checked: builds at another thread count after the clock tree stage, and
builds on another machine.
