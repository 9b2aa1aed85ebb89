Hold and transition ECO
=======================

The extended-temperature SKU of Ymir-EC is timed with 10 ps of hold
uncertainty, and its data nets are held to 100 ps of transition. Clock nets
stay at 80 ps. Both revisions are made as an ECO on copies of the routed lane
of the RTL at commit 0d9924c and the top laid out at commit 1f9cc18, whose
clock trees, macros, pins and outlines stay as they are. ``make lane-eco top-eco`` writes them to
``build/ymir_lane_eco`` and ``build/ymir_ec_eco``, and each is judged by its
own sign-off configuration, ``signoff/ymir_lane_eco.toml`` and
``signoff/ymir_ec_eco.toml``, whose ``[frozen]`` table compares it with the
copy of the base in ``base/``.

The stage
---------

Each level runs the same steps on its copy of the base:

#. The base DEF is extracted by OpenROAD, as sign-off extracts it.
#. Fill is removed, and data nets are repaired to 95 ps. Data nets still
   within 5% of the limit get twice the wire spacing.
#. Hold is repaired at the slow and fast corners to 5 ps, at the ends under
   5 ps only.
#. Only new and resized cells are legalized, and only nets whose pins changed
   or whose spacing changed lose their wires and are routed again.
#. Fill goes back, the result is extracted again and checked in both modes.
   If a data net is still within 5% of its limit, the stage runs again on its
   own result, for up to three rounds.

The lane then gets its LEF and one Liberty view per corner, each corner in a
session of its own, from the revision's constraints without the port drivers.
The top is repaired against these views, its GDS takes the revised lane's, and
it gets views of its own for the chip in the same way. Both LEFs equal the
base's.
Sizing is held to cells no larger than the one in place, so no start cell
moves. ``make eco-budget-fault`` and ``make eco-check-fault`` show that the
budget count and the timing check fail on a bad input.

Results
-------

The lane needed 17 hold cells (``HB1xp67``) and no change for transition. The
top needed one hold cell at an end that routing had taken under the 10 ps
margin of its base repair (record Top hold-buffer area). Its transition repair
resized one buffer and gave 16 long nets twice the spacing, in one round. The
top's figures are those of its layout with 0.288 um M7 straps (commit
1f9cc18); on the layout of commit ec84ab1 it needed 5 hold cells, and changed
0.08% of its instances by sign-off's count.
Figures before the change are the router's timer on sign-off's extraction of
the base, and those after it are sign-off's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, base
     - Lane, ECO
     - Top, base
     - Top, ECO
   * - Hold WNS at FF, 10 ps uncertainty
     - +0.1 ps
     - +5.0 ps
     - +3.8 ps
     - +5.1 ps
   * - Setup WNS at SS
     - +39.6 ps
     - +40.4 ps
     - +121.0 ps
     - +120.9 ps
   * - Worst data-net transition at SS
     - 90.2 ps
     - 89.7 ps
     - 130.2 ps (11 pins over)
     - 94.8 ps
   * - Cells added, resized, moved
     -
     - 17, 0, 0
     -
     - 1, 1, 0
   * - Changed instances
     -
     - 0.04% of 39,291
     -
     - 0.01% of 16,136 (sign-off's count 0.03%)
   * - Hold buffers, share of the level's own cell area
     - 733 (1.01%)
     - 750 (1.03%)
     - 587 (5.44%)
     - 588 (5.44%)

With the eight lanes counted in, the hold buffers are 476.4 um2 of
42,826.3 um2 (1.11%). The budget check judges both the level's own share and
the whole design's.

.. code-block:: text

   [INFO FLW-0990] base, fast corner: worst setup slack 322.4, worst hold slack 0.1
   [INFO FLW-0992] 17 cells added, 0 resized, 0 moved, 0 removed
   [INFO FLW-0990] base, slow corner: worst setup slack 121.0, worst hold slack 24.9
   [INFO FLW-0990] base, fast corner: worst setup slack 316.8, worst hold slack 3.8
   [INFO FLW-0991] base: worst data-net transition 130.2 at load_slew2101/A, 11 pins over their limit
   [INFO FLW-0998] 16 nets within the margin of their transition limit take double spacing
   [INFO FLW-0992] 1 cells added, 1 resized, 0 moved, 0 removed
   [INFO FLW-0991] ymir_ec.func: worst data-net transition 94.8 at load_slew2630/A, 0 pins over their limit
   figures: setup_slack_ns=0.040361 hold_slack_ns=0.005032 eco_changed_pct=0.04537
   figures: setup_slack_ns=0.12094 hold_slack_ns=0.005148 eco_changed_pct=0.027976

On 8 threads, ``make lane-eco`` took 117 s and ``make top-eco`` 81 s, the GDS,
views and timing reports included.

Causes and fixes
----------------

The first version took the router's own extraction, as the base flow does.
At the top it read every data net under 90 ps, while sign-off read 12 pins
over 100 ps, the worst at 124 ps (``load_slew1951/A``, 85 ps in the router's
extraction). These nets run 111 um over a lane between two neighbours, and
sign-off's extractor puts their 25 fF of coupling at the far end of one
1,350 ohm segment. Both sides of the ECO are now extracted by OpenROAD,
whose SPEF equals sign-off's.

The repair left 11 of the 12 pins over the limit, because no buffer can stand
over a lane. A double-width rule is not kept on ASAP7, where the router tapers
every wide wire (DRT-9973). Double spacing takes the coupling off, and the
worst net fell from 124 to 56 ps. Routing those nets moved a neighbour into a
jogged route, which rose from 46 to 112 ps, so the repair runs in rounds, and
the second round settled it.

On the layouts of the RTL before 0d9924c, a hold margin of 2 ps left 1.8 ps
at sign-off. The margin is now the base layout's own 5 ps, which costs the
lane 17 buffers.

Sign-off of the revisions
-------------------------

Both revisions passed their whole sign-off runs with ``--record``
(``signoff run signoff/ymir_lane_eco.toml -j 6 --record``, then, on the top
laid out at commit ec84ab1, ``signoff/ymir_ec_eco.toml -j 14 --record``, and
again on the top of commit 1f9cc18 with ``-j 6 --record``),
which wrote their figures to the record of sign-off figures, so their record
checks compared nothing. The
frozen check found clock trees, placement, pins, pin order and outlines
unchanged at both levels, and the goal of at most 3% changed instances held.
The top's level check took the lane revision's pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane revision
     - Top revision
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS on the top of ec84ab1; on the top of 1f9cc18 every check but ``levels`` passed (see below)
   * - Hold, FF, 10 ps uncertainty
     - +5.0 ps
     - +5.1 ps
   * - Setup, SS
     - +40.4 ps
     - +120.9 ps
   * - Cells added, removed, resized, moved
     - 17, 0, 0, 0
     - 1, 0, 1, 0
   * - Changed instances
     - 0.045%
     - 0.028%
   * - Static drop
     - 0.53%
     - 1.90%

On the top of commit 1f9cc18 the run failed only its ``levels`` check, since
the lane revision's sign-off report in that build folder was older than the
assertions and covers added to the lane's RTL, which leave its netlist
unchanged. The release run signs off all four configurations from an empty
build folder (record Release run).

Flat timing of both revisions together, with their own constraints, found no
negative slack in either mode at SS or FF (hold +5.1 ps inside a lane, setup
+39.6 ps).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  frozen       5 of 5 items passed, 114 s
   PASS  macros       7 of 7 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  lvs          7 of 7 items passed, 194 s
   PASS  electrical   13 of 13 items passed, 209 s
   PASS  parasitics   3 of 3 items passed, 210 s
   PASS  slack        36 of 36 items passed, 212 s
   PASS  corners      11 of 11 items passed, 212 s
   PASS  crossings    2 of 2 items passed, 218 s
   PASS  routing      5 of 5 items passed, 480 s
   PASS  bench        12 of 12 items passed, 544 s
   PASS  coverage     3 of 3 items passed, 630 s
   PASS  constrained  19 of 19 items passed, 785 s
   PASS  exceptions   3 of 3 items passed, 785 s
   PASS  clocks       10 of 10 items passed, 785 s
   PASS  sdc          22 of 22 items passed, 785 s
   PASS  rtl          7 of 7 items passed, 1011 s
   PASS  drc          3 of 3 items passed, 1345 s
   PASS  gatesim      18 of 18 items passed, 1361 s
   PASS  power        3 of 3 items passed, 1459 s
   PASS  ir           2 of 2 items passed, 1523 s
   PASS  mutants      2 of 2 items passed, 1537 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_lane_msps=400.04 bench_rx_latency_cycles=4 synth_cells=28933 die_area_um2=11254 core_area_um2=10800 cell_area_um2=5269.1 wire_length_um=2.0545e+05 power_mw=35.441 period_ns=1.111 setup_slack_ns=0.040361 hold_slack_ns=0.005032 timed_endpoints=24000 exceptions=4 excepted_endpoints=0 eco_changed_pct=0.04537
   SIGNOFF PASS ymir_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  parasitics   3 of 3 items passed, 48 s
   PASS  electrical   13 of 13 items passed, 49 s
   PASS  corners      11 of 11 items passed, 51 s
   PASS  slack        42 of 42 items passed, 51 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  exceptions   3 of 3 items passed, 88 s
   PASS  clocks       16 of 16 items passed, 88 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  constrained  19 of 19 items passed, 89 s
   PASS  crossings    10 of 10 items passed, 98 s
   PASS  sdc          23 of 23 items passed, 98 s
   PASS  frozen       5 of 5 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  rtl          6 of 6 items passed, 106 s
   PASS  bench        13 of 13 items passed, 143 s
   PASS  macros       7 of 7 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  gatesim      18 of 18 items passed, 159 s
   PASS  power        4 of 4 items passed, 180 s
   PASS  routing      5 of 5 items passed, 356 s
   PASS  ir           2 of 2 items passed, 443 s
   PASS  mutants      2 of 2 items passed, 615 s
   PASS  lvs          7 of 7 items passed, 684 s
   PASS  drc          3 of 3 items passed, 1725 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_lane_msps=400.04 bench_rx_latency_cycles=4 synth_cells=1443 die_area_um2=1.6356e+05 core_area_um2=1.633e+05 cell_area_um2=782.2 wire_length_um=1.8144e+05 power_mw=285.5 period_ns=1.111 setup_slack_ns=0.047815 hold_slack_ns=0.005333 timed_endpoints=3872 exceptions=14 excepted_endpoints=714 max_delays_ns=1.111 eco_changed_pct=0.083206
   SIGNOFF PASS ymir_ec_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Open points
-----------

- The locked limits give every clock its hold uncertainty ahead of any entry
  in the configurations, so the 10 ps bar lives in the revision's constraints
  alone, which the sign-off command times as given. The 100 ps transition
  limit is likewise set there.
- The fallback for a route that stops on DRT-1231 was never reached.
- The top's own hold buffers are 7.43% of its own cell area after the change,
  0.6 points under the limit. A later change that needs many more hold cells
  at the top's port registers would cross it.
- Where a level needs no change at all, its DEF differs from the base only in
  its header, which is all that keeps sign-off's frozen check from refusing an
  unchanged layout.
