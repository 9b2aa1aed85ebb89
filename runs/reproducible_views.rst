Reproducible layout and parasitics views
========================================

Each hand-off folder holds a level's GDS (``6_final.gds``) and SPEF
(``6_final.spef``). The GDS is the flow's stream-out, a KLayout merge of the
routed DEF with the kit's cell layouts and, at the top, the lane's GDS. The
SPEF is OpenROAD's extraction (``eco_extract.tcl``), which the ECO runs on both
sides of each repair round and the hand-off runs on the base layouts. A
``make signoff`` on a fresh clone reproduced the checksum of every hand-off
view but these two, in all four hand-off folders. This record covers the
working tree of fc4b3f4.

Cause
-----

Both writers put the time of writing into the file. KLayout fills the
modification and access dates of the BGNLIB record and of every BGNSTR record
(255 structures in the lane, 276 at the top) with the current time, and
OpenROAD's ``write_spef`` writes it into the header's ``*DATE``:

.. code-block:: text

   BGNLIB (2026, 12, 20, 7, 32, 25, 2026, 12, 20, 7, 32, 25)
   *DATE "08:52:53 Sunday December 20, 2026"

Nothing else varies. The GDS and ECO SPEF of the working build and of the
release run's build, written hours apart from the same databases, were equal
byte for byte in all six files once those dates were cleared, and so were the
two builds below. Record order, coordinates and the SPEF's numbers are
therefore the same on every run. The router's own SPEF of the base layouts
(``build/ymir_lane/6_final.spef``, ``build/ymir_ec/6_final.spef``) already
has an empty ``*DATE``. It is not handed off.

Fix
---

``scripts/clear_dates.py`` clears the dates in place where the files are
made. It writes zero dates into BGNLIB and BGNSTR, as KLayout's own writer does
with its time stamps turned off, and an empty ``*DATE``, as the router's own
extraction writes it. It walks every GDS record to the ENDLIB and checks the
SPEF header. A file that it cannot read, such as a GDS cut short or a SPEF
without a ``*DATE`` in its header, is left as it was, and the script exits
with 2, which stops the flow.

.. list-table::
   :header-rows: 1

   * - Where
     - Files
   * - ``lane_stream`` (flow for the lane)
     - ``6_final.gds`` of the lane and of its ECO revision
   * - ``top_stream`` (flow for the top)
     - ``6_final.gds`` of the top and of its ECO revision
   * - ``eco_extract`` (ECO flow)
     - every SPEF of the ECO's rounds and so ``6_final.spef`` of both ECO
       revisions, and the base hand-off's ``6_final.spef``

Sign-off reads the build's GDS and the hand-off copies it, so sign-off, the
build and the hand-off hold the same bytes. The script is an input of the
stream-out stamps, so ``make`` streams out all four layouts again and changes
no other stage. It is not an input of the ECO's stamp, since the repair does
not depend on the SPEF's date, so a build whose ECO ran before this change
keeps the dated SPEF in ``build/ymir_lane_eco`` and ``build/ymir_ec_eco``. In
the working build these were cleared once with the script, and the ECO
revisions' LEF and Liberty views, which ``make`` then wrote again from them,
were byte for byte the same as before.

Two builds
----------

``make reproducible-views`` writes every level and revision into
``build/reproducible_views/first`` and then ``second``, each by the flow's own
stream-out and extraction (4 threads) of the build's databases. The top of
each build merges that build's own lane GDS. The two builds must be equal byte
for byte, and equal to the build's own GDS of all four layouts and the ECO's
SPEF of both levels. ``make signoff`` runs it after the hand-off and compares
the hand-off folders too.

The first build ran from 00:26:38 to 00:27:46 UTC and the second from 00:27:46
to 00:29:20, so every file of the second was written at a later second than
its match in the first. An earlier pair of builds, without the hand-off, gave
the same checksums.

.. list-table:: Checksums before (release 1.0, first 12 digits) and after
   :header-rows: 1

   * - View
     - Release 1.0
     - Both builds
     - Build
     - Hand-off
   * - ``base/ymir_lane/6_final.gds``
     - 06fc8049dfc4
     - ``6cd39d44469fb69a93408216abbdd4203f369b324cc9f2d343380932df1a674e``
     - same
     - same
   * - ``base/ymir_lane/6_final.spef``
     - b3d101b11fb0
     - ``4c16fcf5fe5f6bc6c6400e04d0aa6cc36884f6175177a4b5492fab6b665895d4``
     - not built
     - same
   * - ``base/ymir_ec/6_final.gds``
     - 430397f86399
     - ``90ab6e2f13ca64fa1828e4ca65821029d18be44043516586d7a4c158a6f7cdf3``
     - same
     - same
   * - ``base/ymir_ec/6_final.spef``
     - bf85110a9939
     - ``e5d9b404961269c73f2899d475324cf89e0e1ba1264af1b6f606b8ca64ef043e``
     - not built
     - same
   * - ``eco/ymir_lane/6_final.gds``
     - 55d003e03206
     - ``af8a48ecb200090d4966e3c9b537ea169910e934da5439de0692c0d94ffc37da``
     - same
     - same
   * - ``eco/ymir_lane/6_final.spef``
     - be752bf07f27
     - ``287a11d2a6a444d04630765ea1f1430b1601bbafa2a39c8ce8a204c01b13e60e``
     - same
     - same
   * - ``eco/ymir_ec/6_final.gds``
     - cda7c005c7fc
     - ``11f9f3bbedf1e3853223757ab94a902da63cd7fc097e02dd57d255e827840413``
     - same
     - same
   * - ``eco/ymir_ec/6_final.spef``
     - acd9e78645de
     - ``44718913bdc30a526ca565d46b78d8087c25ddb254f2d3a93e307544cdee5da5``
     - same
     - same

.. code-block:: text

   VIEWS PASS every view equals first's (second 8, build 6, handoff 8)

The ECO extracted its SPEF on 8 threads and the two builds on 4, so the
extraction does not depend on its thread count either. The base build holds
no extracted SPEF of its own, since its hand-off SPEF is extracted in the
hand-off. The hand-off folders were written again by ``make handoff`` on the
working build, and their 68 other files kept the checksums of the release
notes.

Planted fault
-------------

``make reproducible-views-fault`` copies the first build and writes the base
lane's GDS and SPEF into the copy again, by the flow's stream-out and
extraction without the dates cleared. The comparison must fail on these two
views alone, and must stop with exit 2 once a view of the copy is removed. The
clearing must stop with exit 2 on a GDS cut after 100,000 bytes and on a SPEF
header without its ``*DATE``, and leave both files unchanged.

.. code-block:: text

   base/ymir_lane/6_final.gds: dated differs from first at byte 10, in record BGNLIB at byte 6
   base/ymir_lane/6_final.spef: dated differs from first at line 3: '*DATE ""' against '*DATE "00:29:40 Monday December 21, 2026"'
   VIEWS FAIL 2 of 8 views differ from first (dated 8)
   ERROR missing view dated: eco/ymir_ec/6_final.spef
   ERROR build/reproducible_views/fault/cut.gds: record 0x10 of length 44 at byte 99976 of 100000; file left as it was
   ERROR build/reproducible_views/fault/undated.spef: 0 *DATE lines in the first 40 lines, one expected in the header; file left as it was

Sign-off on the new GDS
-----------------------

Sign-off's ``drc`` and ``lvs`` checks read the GDS. They were run on the new
layouts of the base revision with 4 jobs, each with its own output folder. The
lane passed both, with the same 15,882 markers in stock-class rules as its
release run. The top passed ``lvs``, and its ``drc`` was stopped after 184 of
its 339 windows, so it was not judged.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 57 s      (ymir_lane)
   PASS  drc          3 of 3 items passed, 353 s     (ymir_lane)
   PASS  lvs          7 of 7 items passed, 414 s     (ymir_ec)

Not checked
-----------

The new views were not run through a whole ``make signoff`` on a fresh clone,
and the ECO revisions' GDS and the top's whole ``drc`` were not judged by
sign-off. ``make handoff-check`` was not run again on the new hand-off, whose
SPEF differ from the timed ones in their ``*DATE`` alone. The merge's
intermediate ``6_1_merged.gds`` in each build folder keeps its dates, since
nothing reads it but the copy to ``6_final.gds``. The release notes give the checksums of the dated 1.0 release files and,
for release 1.1, those of the dateless files.

A third build
-------------

The 1.0 hand-off folders written by ``make handoff`` in a separate build of
commit 3b782ea, an hour and a half later and from its own copies of the
databases, gave the same eight checksums as the two builds above, and the 1.1
folders use the same stream-out and extraction steps (release notes, Release
1.1, Checksums). ``make reproducible-views`` compares only the 1.0 views; the
1.1 views were written once.
