Lane views on sign-off's extraction
===================================

The top is signed off over the lane's Liberty views, one a corner, and the
same views go to chip integration. In release 1.0 they were written from the
router's own extraction of the routed lane (``6_final.spef``), while sign-off
and the hand-off parasitics read OpenROAD's. Timed on the router's extraction,
the lane's port slacks differed from sign-off's by up to 12.8 ps at SS.

Fix
---

The base lane is now extracted by OpenROAD as the ECO extracts it (the
extraction rules and the platform's via resistances), into
``build/ymir_lane/extracted.spef``, which equals sign-off's own extraction
apart from its date line. ``make lane-abstract`` writes the views from it into
``build/ymir_lane/views``, one corner a session and without the port drivers,
as before. The top's sign-off configuration, the hand-off and the project's
own timing checks read these views. The extended-temperature lane and both 1.1
lanes were extracted so by their ECO stages already.

The top of release 1.0 was laid out and repaired over the former views
(``build/ymir_lane/abstract``), and that layout stays as released: the views
only time it. A trial that built the top again over the new views changed
its repair at global route (322 cells downsized, 369 hold cells added) and
took its extended-temperature ECO to 8.09% hold-buffer area, over the 8%
budget, so the top was not laid out again.

The top's own views for the chip, the flat timing runs and the clock-net
transition check now read OpenROAD's extraction at both levels too, and the
flat runs cover TT as well as SS and FF.

Result
------

``make lane-pin-views`` compares every lane pin's worst slack over the views
with the flat run, by pin group, for both revisions, in both modes and at SS,
FF and TT, and writes the record Lane pin timing through the views. Every
group is within 1.1 ps but ``rst_n``, whose differences the record explains:
in the functional mode the views are pessimistic, since they are written with
``test_mode`` free, and in shift mode the reset's maximum delay ends at the
lane pin over the views and at the register when timed flat. The flat run
times that limit with +99.6 ps at SS (``make flat-timing``). ``make lane-pin-views-fault`` shows the
comparison failing on a view whose arcs to ``out_`` are 3 ps late, and on an
unparsed line.

Sign-off's timing checks of the base top over the new views
(``signoff run signoff/ymir_ec.toml --only timing``, on the top of release
1.0) all passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Former views
     - Views on sign-off's extraction
   * - Setup WNS at SS
     - +116.2 ps
     - +121.1 ps
   * - Hold WNS at FF
     - +8.9 ps
     - +8.9 ps
   * - Worst top clock net (OpenROAD's extraction)
     - 66.0 ps
     - 66.0 ps

The lane's worst clock net reads 76.6 ps on OpenROAD's extraction, against the
80 ps limit (``make clock-slew``).

Whole runs of the base revision
-------------------------------

After the views and the time stamps changed, the base revision's two
configurations were signed off whole again on the build of commit 2321cb7,
the lane first, with the record compared:

.. code-block:: text

   SIGNOFF PASS ymir_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ymir_ec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The extended-temperature revision's two configurations were not run again in
this build; its lane views were already on sign-off's extraction.
