Release 1.1 sign-off
====================

The release run of commit 5453113 (``runs/make_signoff.rst``) signed off the
four configurations again with the release bars, on a fresh clone with an
empty build folder, with the lock and the record compared:

.. code-block:: text

   SIGNOFF PASS ymir_lane_search: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ymir_ec_search: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ymir_lane_eco_search: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ymir_ec_eco_search: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of the table below came out the same, but the tops' mutation
draw in control, which caught 20 of 20 after the case that ``sweeps`` gained
(Mutants, below).

Before the release, the four configurations were signed off one at a time on one
build, each lane ahead of its top, with ``--record`` since they had no row in
``runs/signoff.csv`` yet. The lanes' whole runs were made on commit 6cbfecb,
before the case that ``short_windows`` gained against a surviving mutant
(below), and their function checks again on commit 3b782ea. The tops' whole
runs were made on commit 3b782ea. Each reads the patched copy of
the sources in ``build/search`` for its RTL, bench and model, the synthesis of
the patched lane for its equivalence check, and has a ``[frozen]`` table
against the 1.0 database it starts from.

.. code-block:: text

   SIGNOFF PASS ymir_lane_search: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ymir_ec_search: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ymir_lane_eco_search: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ymir_ec_eco_search: 30 passed; not applicable: antenna, rebuilt, faults, record

The lanes' function checks on the bench with the added case:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   SIGNOFF PARTIAL ymir_lane_search (not signed off): 5 passed

A first try of it failed ``gatesim`` (no file ``build/search/synth/ymir_lane.v``):
the new patch had made the patched copy again and taken the synthesis of the
patched lane with it. The synthesis now lies outside the copy, in
``build/search_synth``, and its netlist equals, byte for byte, the one that
the whole lane runs had read.

``record`` had nothing to compare in these first runs; the release run
compares it. ``frozen`` gave, for the lanes, clock tree, placement, pins, pin
order and outline unchanged, with 8 cells added and 39 (base) and 41
(extended temperature) nets routed again. For the tops it starts from the 1.0
netlists, since it refuses a start layout equal to the final one, and gave
ports, netlist, clock tree and logic unchanged; ``make search-top-same``
found both tops' DEF equal to release 1.0's byte for byte. A first run of the
extended-temperature top, whose table then started from the 1.0 DEF, stopped
on that refusal (frozen.start is the final layout itself).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ymir_lane_search``
     - ``ymir_ec_search``
     - ``ymir_lane_eco_search``
     - ``ymir_ec_eco_search``
   * - Setup WNS at SS
     - +40.4 ps
     - +121.1 ps
     - +40.4 ps
     - +121.0 ps
   * - Hold WNS at FF
     - +5.1 ps
     - +8.9 ps
     - +5.0 ps (10 ps uncertainty)
     - +5.1 ps (10 ps uncertainty)
   * - Change against the 1.0 database
     - 8 added, 0 removed, resized or moved (0.021%, goal at most 0.5%)
     - none
     - 8 added, 0 removed, resized or moved (0.021%, goal at most 0.5%)
     - none
   * - Power on the workload
     - 36.83 mW
     - 296.7 mW
     - 36.83 mW
     - 296.7 mW
   * - Static drop
     - 0.53%
     - 1.97% (limit 2%)
     - 0.53%
     - 1.97% (limit 2%)
   * - DRC markers judged / stock-class, not judged
     - 0 / 15,886
     - 0 / 254,537
     - 0 / 15,882
     - 0 / 256,496
   * - Coverage, lines and branches
     - 99.6%, 99.2%
     - 99.7%, 98.5%
     - 99.6%, 99.2%
     - 99.7%, 98.5%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 19 of 20 (release run 20 of 20)
     - 28 of 30, 20 of 20
     - 29 of 30, 19 of 20 (release run 20 of 20)

The lanes' workload power rose from 35.44 to 36.83 mW because the 1.1 bench
run ``workload`` integrates its automatic windows over 128 errors and moves
segments at other sweep ends. Each lane instance counts at the top with its
own run's power, so the top's static drop rose from 1.90% to 1.97%, 0.03
points under the limit. The lanes' 4 further stock-class markers lie in the
rules that the deck does not judge (run record Stock-class DRC markers at the
top).

Mutants
-------

No mutant of either lane draw lies in the changed lines. The first run of the
base top's draw left three alive: the reload of ``reg_rdata``, left alive in
release 1.0 as well and answered by a proof (Release notes, Release 1.0,
Known weaknesses), an
inverted ``place_write`` condition of lane 0's ``place_idx_q``, and

.. code-block:: text

   ymir_allocator.sv:246: 'sweep_apply && !manual' stuck at 1 as the condition of
   'sweep_apply && !manual ? pending : '0', in the logic of u_lane2.u_allocator.allocator_move

which applies the pending moves in every cycle instead of at a sweep's apply
with MANUAL at 0. In release 1.1 a sweep of short windows leaves nothing
pending, so the manual-mode runs at K = 4 no longer reach the case that would
show it. The run ``short_windows`` now also sets MANUAL to 1 in
lanes 0 and 2 at the end of a sweep of long windows whose walk would move a
segment, and checks that nothing moves until the next sweep end; the
generator asserts that the walk would have moved. The second run of the draw
catches the mutant (29 of 30), and ``make search-mutants`` plants it in lane 2
alone and sees ``short_windows`` fail:

.. code-block:: text

   apply_any_cycle: caught by +test=short_windows, MISMATCH cycle 159000: read 314: 00001403, expected 80002402

The inverted ``place_write`` condition still survived that draw (19 of 20 in
control, above the 70% bar). The draw's netlist shows why a change made by
hand in every lane's whole process had been caught: the draw inverts the
condition only in the enable of segment 0's index on the allocator's branch.
Its lane 0 keeps segment 0's index when the walk moves the segment, and no
run had lane 0's walk move segment 0. ``sweeps`` now does
(``runs/search_function.rst``), and the release run's draw of both 1.1 tops
catches all 20 control mutants; the one survivor left of 30 is the reload of
``reg_rdata`` above.

``make search-mutants`` plants the mutants of the changed logic and the two
survivors by hand, and the patched bench catches each (release run):

.. code-block:: text

   length_ignores_manual: caught by +test=workload, MISMATCH cycle 20710: read 104: 00000000, expected 00000001
   length_floor_6: caught by +test=workload, MISMATCH cycle 58703: read 118: 80001302, expected 80003200
   short_below_4: caught by +test=short_windows, MISMATCH cycle 94697: read 410: 00001502, expected 80000000
   no_rearm: caught by +test=workload, MISMATCH cycle 121967: lane 4: out_sample -6, expected -10
   reset_clear: caught by +test=sweeps, MISMATCH cycle 58613: read 112: 80000002, expected 00003402
   apply_any_cycle: caught by +test=short_windows, MISMATCH cycle 159000: read 314: 00001403, expected 80002402
   idx_move_lane0: caught by +test=sweeps, MISMATCH cycle 239126: read 110: 00002800, expected 00000000

Own checks
----------

On the same build, each own check of the 1.1 databases passed (the 1.0
checks' planted faults show the same scripts failing on a bad input):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-budget-search``
     - lanes 0.02% changed (at most 0.5%); extended-temperature lane 0.06% from the 1.0 base (at most 3%), hold buffers 1.03%; tops 0 changed
   * - ``make search-equiv``, ``search-equiv-fault``
     - both ECO'd lanes EQUIVALENT to the patched RTL; the 1.0 lane NOT-EQUIVALENT
   * - ``make search-top-same``, ``search-top-same-fault``
     - both tops' DEF equal to release 1.0's; a moved component is refused
   * - ``make check-floorplan-search``
     - 0 failed on both lanes
   * - ``make xcheck-search``
     - XCHECK PASS on the patched RTL
   * - ``make scan-shift-search``
     - SCAN PASS, 2 chains in each lane and 17 at each top, both revisions
   * - ``make flat-timing-search``, ``flat-timing-eco-search``
     - FLAT PASS, setup +39.6 ps at SS, hold +5.1 ps at FF, in both revisions
   * - ``make clock-slew-search``, ``clock-slew-eco-search``
     - CLOCK PASS, worst clock net 76.6 ps in the lane and 66.0 ps at the top
   * - ``make vt-share-search``
     - SLVT PASS, lane 8.38%, top 18.20%, chip 8.61%
   * - ``make search-mutants``
     - seven mutants, each caught by a bench run
   * - ``make worst-paths-search``
     - record Worst paths of release 1.1 written from the four runs, every table checked against sign-off's slack of its end
   * - ``make handoff-check-search``
     - 24 passed, 0 failed: every port of both levels and 1.1 revisions within 0.001 ps of sign-off's, in both modes at SS, FF and TT
