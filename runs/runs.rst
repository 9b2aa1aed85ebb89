Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty; hold at the fast
corner with 5 ps. Areas are standard-cell area without the macros. A dash
means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Lane sizing
     - a556cbe
     - ``ymir_lane``
     - synthesis at 4 to 7 segments
     - 0 (estimate)
     - -
     - -
     - -
     - -
     - 4,059 at five segments
     - Lane sizing from the first synthesis
   * - Lane placement
     - 04a6724
     - ``ymir_lane``
     - detailed placement
     - 0 (+31 worst)
     - 0
     - +6.5 (ideal clocks)
     - -
     - -
     - 4,874
     - Lane flow through placement (commit message)
   * - Top floorplan on stand-ins
     - a6e2f22
     - ``ymir_ec``
     - global placement, routed in a scratch session
     - -
     - -
     - -
     - 0.099 (placement)
     - 0
     - -
     - Top-level floorplan on the L-shaped die
   * - Lane route
     - 3eb74a2
     - ``ymir_lane``
     - GDS and abstract views
     - 0 (+31.7 worst)
     - 0
     - +7.9
     - 0 (6 gcell edges one track over the adjusted capacity)
     - 0
     - 5,067
     - Lane layout from placement to sign-off
   * - Lane sign-off
     - 3eb74a2
     - ``ymir_lane``
     - SIGNOFF PASS, record written
     - 0 (+39.2 worst)
     - 0
     - +7.2
     - -
     - 0
     - 5,067
     - Lane sign-off
   * - Top route
     - e22a528
     - ``ymir_ec``
     - merged GDS
     - 0 (+147.8 worst)
     - 0
     - +9.5
     - 0
     - 0
     - 787
     - Top level through routing
   * - Top sign-off
     - e22a528
     - ``ymir_ec``
     - SIGNOFF FAIL on static drop (3.16%) and the record
     - 0 (+143 worst)
     - 0
     - +9.9
     - -
     - 0
     - 787
     - Top sign-off
   * - Top sign-off, denser M6 and M7
     - bb716d4
     - ``ymir_ec``
     - every check passed but the record (and two stale pending rows, now removed)
     - 0 (+119 worst)
     - 0
     - +8.0
     - 0
     - 0
     - 849
     - Top sign-off
   * - Lane sign-off after the covered-cluster change
     - 0d9924c
     - ``ymir_lane``
     - SIGNOFF PASS, record written
     - 0 (+40.4 worst)
     - 0
     - +5.1
     - 0
     - 0
     - 5,268
     - Lane sign-off
   * - Top sign-off after the covered-cluster change
     - 0d9924c
     - ``ymir_ec``
     - every check passed, record written; record failed only on its stale pending row, now removed
     - 0 (+58.4 worst)
     - 0
     - +19.0
     - 0
     - 0
     - 803
     - Top sign-off
   * - Top sign-off, record compared
     - 0d9924c
     - ``ymir_ec``
     - SIGNOFF PASS
     - 0 (+58.4 worst)
     - 0
     - +19.0
     - 0
     - 0
     - 803
     - Top sign-off
   * - Lane ECO revision
     - 0d9924c
     - ``ymir_lane``
     - SIGNOFF PASS, record written; 17 hold cells added
     - 0 (+40.4 worst)
     - 0
     - +5.0 at 10 ps uncertainty
     - 0
     - 0
     - 5,269
     - Hold and transition ECO
   * - Top ECO revision
     - 0d9924c
     - ``ymir_ec``
     - SIGNOFF PASS, record written; one buffer added, one resized, 15 nets spaced
     - 0 (+58.5 worst)
     - 0
     - +14.4 at 10 ps uncertainty
     - 0
     - 0
     - 803
     - Hold and transition ECO
   * - make signoff, both revisions
     - feba426
     - both levels, both revisions
     - SIGNOFF PASS at every level of both revisions; every own check passed and failed on its planted fault
     - 0 (+40.4 lane, +58.4 top)
     - 0
     - +5.1 lane, +19.0 top; +5.0 and +14.4 at 10 ps in the ECO revision
     - 0
     - 0
     - 5,268 lane, 803 top
     - Whole sign-off by make
   * - Top sign-off, hold repaired once at global route
     - ec84ab1
     - ``ymir_ec``
     - SIGNOFF PASS, record written; 805 hold cells in place of 925
     - 0 (+46.8 worst)
     - 0
     - +8.1
     - 0
     - 0
     - 782
     - Top hold-buffer area
   * - Top ECO revision on that layout
     - ec84ab1
     - ``ymir_ec``
     - SIGNOFF PASS, record written; 5 hold cells added, one buffer resized, 16 nets spaced; own hold buffers 7.43%
     - 0 (+47.8 worst)
     - 0
     - +5.3 at 10 ps uncertainty
     - 0
     - 0
     - 782
     - Hold and transition ECO
   * - make signoff, empty build folder, assertions in the RTL
     - d187d66
     - both levels
     - lane SIGNOFF FAIL on its gate-level runs (register-port assertion before the first reset); stopped
     - 0 (+40.4 lane)
     - 0
     - +5.1 lane
     - 0
     - 0
     - 5,268 lane
     - Whole sign-off by make
   * - make signoff, empty build folder
     - 4f1a063
     - both levels
     - lane SIGNOFF PASS; top FAIL on its gate-level runs with seed 2 (correlator assertion before the first reset); stopped
     - 0 (+40.4 lane, +46.8 top)
     - 0
     - +5.1 lane, +8.1 top
     - 0
     - 0
     - 5,268 lane, 782 top
     - Whole sign-off by make
   * - make signoff, empty build folder
     - 0028676
     - both levels, both revisions
     - SIGNOFF PASS at every level of both revisions, records compared; every own check passed and failed on its planted fault
     - 0 (+40.4 lane, +46.8 top)
     - 0
     - +5.1 lane, +8.1 top; +5.0 and +5.3 at 10 ps in the ECO revision
     - 0
     - 0
     - 5,268 lane, 782 top
     - Whole sign-off by make
   * - Top grid with 0.288 um M7 straps
     - 427ce7e and the grid change
     - ``ymir_ec``
     - GDS; drc, ir and grid of sign-off; V6.M7.AUX.2 cleared, 254,511 stock-class markers (782,261 before)
     - 0 (+105.3 worst, flow report)
     - 0
     - +9.9 (flow report)
     - 0
     - 0
     - -
     - Stock-class DRC markers at the top
   * - Top sign-off after the grid change, with its ECO revision
     - 1f9cc18, fae66ce
     - ``ymir_ec``, both revisions
     - every check passed but ``levels`` (lane reports older than the lane's assertions); records written
     - 0 (+116.2, ECO +120.9)
     - 0
     - +8.9; +5.1 at 10 ps in the ECO revision
     - 0
     - 0
     - 785.5
     - Top sign-off (Run after the grid change); Hold and transition ECO
   * - make release, empty build folder
     - fae66ce
     - both levels, both revisions
     - SIGNOFF PASS with the release bars at every level of both revisions, records compared; every own check passed and failed on its planted fault; hand-off views checked
     - 0 (+40.4 lane, +116.2 top)
     - 0
     - +5.1 lane, +8.9 top; +5.0 and +5.1 at 10 ps in the ECO revision
     - 0
     - 0
     - 5,268 lane, 785.5 top
     - Whole sign-off by make (Release run)
   * - GDS and SPEF written twice
     - working tree of fc4b3f4
     - both levels, both revisions
     - GDS and SPEF written twice from the routed and ECO databases, equal byte for byte to each other, the build's and the hand-off's
     - -
     - -
     - -
     - -
     - 0 (lane)
     - -
     - Reproducible layout and parasitics views
   * - Lane views on sign-off's extraction
     - 946d218
     - both levels, base revision
     - views from OpenROAD's extraction; sign-off's timing checks of the 1.0 top over them
     - 0 (+121.1 top)
     - 0
     - +8.9 top
     - -
     - -
     - -
     - Lane views on sign-off's extraction; Lane pin timing through the views
   * - 1.1 ECO stage
     - a2be1a2
     - ``ymir_lane``, both revisions
     - 8 cells added in free sites, 23 nets routed again, extracted, equivalence with the patched RTL
     - 0 (+39.6)
     - 0
     - +5.1 (+5.1 at 10 ps)
     - 0
     - -
     - 5,269 base, 5,270 extended temperature
     - Release 1.1 ECO
   * - 1.1 sign-off
     - 3b782ea
     - both levels, both revisions
     - SIGNOFF PASS in all four 1.1 configurations with records written; own checks of the 1.1 databases
     - 0 (+40.4 lane, +121.1 top)
     - 0
     - +5.1 lane, +8.9 top; +5.0 and +5.1 at 10 ps
     - 0
     - 0
     - 5,269 lane, 785.5 top
     - Release 1.1 sign-off
   * - Release run of release 1.1
     - 5453113
     - both levels, both revisions, both releases
     - ``make release`` on a fresh clone: SIGNOFF PASS in all eight configurations with the release bars and records compared; every own check passed, every planted fault failed; hand-off checksums equal the earlier build's
     - 0 (+40.4 lane, +121.1 top)
     - 0
     - +5.1 lane, +8.9 top; +5.0 and +5.1 at 10 ps
     - 0
     - 0
     - 5,268 lane, 785.5 top (1.0); 5,269 lane (1.1)
     - Whole sign-off by make
   * - 1.2 lane, M1 to M3 and M6 (fourth run)
     - e0450c4
     - ``ymir_lane``, both revisions
     - routed, sign-off: OPEN on the power goal alone (33.186 mW)
     - 0 (+30.9)
     - 0
     - +7.6 (+3.5 at 10 ps)
     - 0
     - 0
     - 5,327
     - Release 1.2 lane power recovery
   * - 1.2 lane, M7 and M8 (sixth and seventh runs)
     - 835d812
     - ``ymir_lane``, both revisions
     - routed with threshold recovery, sign-off: PASS, 32.948 mW
     - 0 (+30.1; +30.3 extended temperature)
     - 0
     - +8.6 (+5.1 at 10 ps)
     - 0
     - 0
     - 5,303 base, 5,304 extended temperature
     - Release 1.2 lane power recovery
   * - 1.2 tops over the seventh run's lanes
     - 835d812
     - ``ymir_ec``, both revisions
     - 1.0 layouts over the 1.2 views and GDS, the extended-temperature top repaired by 2 cells; sign-off: PASS, 265.68 and 265.69 mW, drop 1.763%
     - 0 (+23.0; +22.8 extended temperature)
     - 0
     - +8.9 (+5.1 at 10 ps)
     - 0
     - 0
     - 785.5 base, 785.6 extended temperature
     - Release 1.2 lane power recovery
