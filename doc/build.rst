Building and testing
====================

Both levels of Ymir-EC, ``ymir_lane`` and ``ymir_ec``, are built by make from
the RTL to GDS in both revisions (base and extended temperature), and release
1.1 is built from them by its ECO. Make runs from the repository root, with
``build/`` a link to an empty folder outside the checkout. The flow settings
and layout hooks stand in ``flow/``, and everything that names the synthesis,
layout, simulation and equivalence tools stands in ``tools/`` (Tools). The
sign-off command ``signoff`` judges every configuration, and the project's
own checks run beside it on the same build. Each own check has a fault
target that plants a bad input, on which the check must fail, and the 1.1
checks share those of release 1.0.

Repository
----------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog of both levels, one module per file; ``rtl/sim/`` holds
       simulation models of the macro and the kit clock gate
   * - ``tb/``, ``model/``, ``tests/cases/``
     - testbench and its latency checker, Python reference model and vector
       generator, generated vectors
   * - ``tests/formal/``
     - formal harness of the register port
   * - ``tests/faults/``
     - patches that plant the faults of the own checks' fault runs
   * - ``constraints/``
     - SDC by level and mode (``func``, ``shift``)
   * - ``flow/``
     - flow settings and layout hooks for the lane and the top
   * - ``tools/``
     - everything that names the synthesis, layout, simulation and
       equivalence tools, with their versions and steps (Tools)
   * - ``eco/``
     - ``search.patch``, the RTL, model, generator and vectors of release 1.1
   * - ``design.json``, ``designs/``
     - design descriptions of the top, of the lane and of the patched copy of
       release 1.1
   * - ``signoff/``
     - sign-off configurations, locked limits and the pending list
   * - ``doc/``
     - specification, interface, budgets, integration notes, design review,
       release notes and this document
   * - ``runs/``
     - run table and run records
   * - ``scripts/``
     - the project's own checks

Settings
--------

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``SIGNOFF_JOBS``
     - 14
     - jobs of each ``signoff run``
   * - ``SIGNOFF_FLAGS``
     - empty
     - ``--release`` gives the sign-off's release bars in each level's run
       (``make release`` sets it)
   * - ``SEARCH_MODEL_JOBS``
     - 1
     - lanes run side by side in ``make search-allocation-runs``, 4 in
       ``make signoff``
   * - ``REPRODUCIBLE_ALSO``
     - empty
     - further folders that ``make reproducible-views`` compares, as
       ``NAME=FOLDER``; ``make signoff`` adds the hand-off

The router's results depend on its thread count, so the lane, its ECO and
every 1.1 layout always run on 8 threads. Timing and hand-off sessions run on
4 threads each, so that ``make -j2`` stays within 8.

Bench and function checks
-------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - What it proves
   * - ``sim``
     - builds the bench with its latency checker in Verilator and runs every
       run of ``design.json``
     - each run prints ``BENCH PASS`` against the model's vectors, and its
       latency line
   * - ``cases``
     - regenerates the vectors in ``tests/cases/`` from the reference model
     - the generator's own assertions hold on every run
   * - ``formal``
     - proves and covers the register port's read-data rule
       (``tests/formal/reg_port_reload.sby``)
     - a reload of ``reg_rdata`` while done is seen copies the value already
       held, for every master that keeps the four-phase handshake with
       ``clk_reg`` at 8 to 10 ``clk`` cycles
   * - ``xcheck``
     - runs ``tb/ymir_ec_xcheck_tb.sv`` in four states from power-up in the
       simulator
     - no control output is unknown after reset
   * - ``allocation-runs``
     - closed-loop model runs of automatic allocation at K = 7, the lowest
       INTEG_LOG2 specified for it (seeds 1 to 4, 8 sweeps)
     - every lane of the four seeds settles within four sweep ends and does
       not move again

Every run of ``make sim`` checks the error to coefficient latency of each
lane. A checker bound into the lane's update unit pairs each error at the
top's pins (``err_valid``) with the same error at the lane's pins and with
the lane's own decision to apply or drop it. For an applied error that
changes the coefficients of the segment in turn, the change must be visible
exactly three cycles after the error at the top's pins and two after the
lane's, and must equal the lane's update. A coefficient change with no update
in the cycle before also fails. Before ``BENCH PASS`` each run prints a line
such as

.. code-block:: text

   error to coefficient latency: 3 cycles at the top's pins, 2 at the lane's (10064 updates in 8 lanes)

and ``make sim`` fails a run that does not print it. The checker reaches the
pins by module name and takes its lane number from the instance names
``u_lane0`` to ``u_lane7``. Only the project's own RTL runs (``make sim`` and
``make latency-fault``) compile it, because the sign-off command's bench may
not reach inside the design.

Layout
------

``make`` builds the lane and the top through placement (``lane-place
top-place``). A stamp holds the hashes of each stage's inputs, so a stage
runs again on new content only, never on a new date. Every stage writes a DEF
beside its database.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Result
   * - ``lane-synth``
     - synthesis of the lane, then the SLVT share of the netlist
       (``scripts/vt_share.py``, at most 35%)
     - ``build/ymir_lane/synth/``
   * - ``lane-floorplan``
     - floorplan: macros, taps, grid and scan flops, the core holding the
       netlist at 52% with every flop counted as its scan twin
     - ``2_floorplan.def``
   * - ``lane-place``, ``lane-timing``
     - pins, scan chains, global and detailed placement, and the placed
       timing in both modes at SS with ideal clocks
     - ``3_place.def``, ``reports/place_timing.txt``
   * - ``lane-cts``
     - clock tree with the macros hung on the register tree, then setup and
       hold repair, timed at SS and FF
     - ``4_cts.def``, ``reports/cts_timing.txt``
   * - ``lane-grt``
     - global route with repair on its parasitics
     - ``5_1_grt.def``, ``reports/grt_timing.txt``
   * - ``lane-route``
     - detailed route, antennas, fill cells and the final database with
       extracted parasitics, timed at SS, FF and TT
     - ``6_final.def``, ``reports/final_timing.txt``
   * - ``lane-gds``
     - stream-out with the dates cleared, so that the same database always
       gives the same bytes
     - ``6_final.gds``
   * - ``lane-abstract``
     - LEF and one Liberty view a corner for the top (``abstract/``), and the
       views that sign-off and the chip read, timed on OpenROAD's extraction
       as sign-off extracts it (``views/``)
     - ``ymir_lane.lef``, ``ymir_lane_{slow,fast,typical}.lib``
   * - ``lane-image``
     - picture of the routed lane
     - ``lane.png``
   * - ``top-synth``
     - synthesis of the top with the lane as a black box
     - ``build/ymir_ec/synth/ymir_ec.v``
   * - ``top-early-lane``
     - early lane views from the placed lane, one session a corner, for the
       top before the lane is routed
     - ``build/top_lane_early/``
   * - ``top-floorplan``
     - die, pins, scan flops, lanes, strips, port buffers, taps and grid
     - ``2_floorplan.def``
   * - ``top-place``, ``top-timing``
     - global placement and scan stitching, timed at SS
     - ``3_3_place_gp.def``
   * - ``top-detail-place``
     - repair and detailed placement, with the chains checked
     - ``3_place.def``
   * - ``top-cts``, ``top-grt``
     - clock tree with setup and hold repair, and global route with repair
     - ``4_cts.def``, ``5_1_grt.def``
   * - ``top-route``
     - detailed route, fill cells and the final database with parasitics,
       timed at SS, FF and TT
     - ``6_final.def``, ``reports/final_timing.txt``
   * - ``top-gds``
     - stream-out with the lane's layout merged in and the dates cleared
     - ``6_final.gds``
   * - ``top-abstract``
     - LEF and one Liberty view a corner for the chip, from the functional
       constraints without the ports' driving cell, on OpenROAD's extraction
       and the lanes' sign-off views
     - ``abstract/ymir_ec.lef``
   * - ``top-image``
     - picture of the routed top
     - ``top.png``
   * - ``lane-eco``, ``top-eco``, ``eco``
     - extended-temperature revision: hold repair to 5 ps at both corners on
       the ends under it, transition repair to 5% under the limit in up to
       three rounds, on a copy of the routed base, with OpenROAD's
       extraction, stream-out, views, timing of both modes at every corner
       and the change budget (run record Hold and transition ECO)
     - ``build/ymir_lane_eco``, ``build/ymir_ec_eco``, failing on any miss at
       the repair corners
   * - ``lane-clean``, ``top-clean``, ``clean``
     - remove the lane's, the top's or every build folder
     -

Sign-off and own checks
-----------------------

``make signoff`` builds both levels to GDS and runs the whole sign-off of
each configuration and the project's own checks, first for release 1.0 and
then for release 1.1. In order:

#. the whole sign-off of the lane and the top, base and extended temperature
   (``signoff-lane``, ``signoff-top``, ``signoff-lane-eco``,
   ``signoff-top-eco``)
#. the 1.0 own checks: floorplan and scan targets, the four-state power-up
   run, the equivalence of the placed lane, the scan shift through every
   chain, flat timing across both levels, clock-net transition and the SLVT
   share, each with its fault run, the ECO's budget and timing faults, the
   proof of the register port's read data with its fault run, the latency
   fault run, the allocation model runs with their faults, flat timing and
   clock-net transition of the ECO revision, and the worst-path tables of
   both levels and revisions checked against sign-off's slacks
#. the hand-off of release 1.0, its timing check and its fault run
#. the four 1.1 sign-off runs (``signoff-search``), the own checks of the 1.1
   databases, every run of the patched bench with its fault runs, the 1.0
   manual-mode runs, the mutants of the changed logic, the model runs at
   K = 4 to 6, and the lane pins over the views against flat timing with its
   fault run
#. the hand-off of release 1.1 and its timing check
#. the reproducibility of the 1.0 GDS and SPEF, compared with the hand-off
   too, and its fault run.

``make release`` is ``make signoff`` with the sign-off command's release bars
in each level's run, and is how releases 1.0 and 1.1 were signed off.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - What it proves
   * - ``signoff``
     - the sequence above
     - every configuration and own check of both releases on one build
   * - ``release``
     - ``make signoff SIGNOFF_FLAGS=--release``
     - the same with the release bars, under which nothing may be open
   * - ``signoff-lane``, ``signoff-top``
     - route, GDS and views of a level, then ``signoff run`` of
       ``signoff/ymir_lane.toml`` or ``signoff/ymir_ec.toml`` into
       ``build/signoff/LEVEL``, the lane ahead of the top
     - the verdict of the base revision
   * - ``signoff-lane-eco``, ``signoff-top-eco``
     - the same for the extended-temperature revision
       (``signoff/ymir_lane_eco.toml``, ``signoff/ymir_ec_eco.toml``)
     - the verdict of the extended-temperature revision
   * - ``early``
     - early sign-off of the placed lane and the synthesized top
     - constraints and taps before routing, at both levels
   * - ``check-floorplan``
     - ``scripts/check_floorplan.py`` on the placed lane against
       ``flow/lane/config.mk`` and the floorplan
     - the floorplan and scan targets of the lane
   * - ``equiv``
     - proves the placed, scan-stitched lane against its RTL with the
       equivalence checker, clock ``clk``, ``scan_en`` held at 0, and
       passes on a proof only
     - the placed lane equals the RTL (one way, registers free)
   * - ``scan-shift``
     - traces every chain of both routed netlists and shifts through them in
       the simulator without cell delays, the top's 17 chains through the
       eight lanes in one run
     - the chains' connections and polarities (lane 2 chains, top 17), not
       their shift timing, which the sign-off runs time
   * - ``flat-timing``
     - times both routed levels flat in every mode and corner, each lane
       instance with its own parasitics, and the top over the lane
       abstracts as sign-off times it; ``scripts/check_flat_timing.py``
       judges the reports
     - setup and hold across both levels
   * - ``flat-timing-eco``
     - the same on the extended-temperature revision with its constraints
     - as ``flat-timing``
   * - ``clock-slew``
     - worst transition on every clock net of each routed level at SS on
       the extracted parasitics, with skew and insertion
     - every clock net within 80 ps
   * - ``clock-slew-eco``
     - the same on the extended-temperature revision
     - as ``clock-slew``
   * - ``vt-share``
     - SLVT share of the routed netlists of each level and of the chip
     - at most 35% of the cells
   * - ``worst-paths``
     - the five worst setup paths at SS and hold paths at FF of each level
       and revision from sign-off's reports, with the top's error
       distribution timed on sign-off's parasitics; writes
       ``runs/worst_paths.rst``
     - every report adds up line by line, and each session's slack is
       within 0.5 ps of sign-off's at the same end
   * - ``lane-pin-views``
     - every lane pin's worst slack over the views against the flat run, by
       pin group, in both modes at every corner of both revisions; writes
       ``runs/lane_pin_views.rst``
     - every pin group within 2 ps of flat timing, but for the differences
       that the record explains, which must go the explained way
   * - ``hold-cells``
     - sorts every hold cell of the routed top by the path it serves, under
       both sign-off modes and the layout's constraints at SS and FF, with
       the slack of its ends with and without the hold cells
     - none, since it is a report, but it stops on a report it cannot read

Hand-off and views
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - What it proves
   * - ``handoff``
     - writes ``build/handoff/base`` and ``build/handoff/eco``, one folder a
       level with the GDS, LEF, Liberty at three corners, netlist, SPEF and
       stand-alone constraints a mode and corner, each with its
       ``SHA256SUMS``; each revision's folder carries the interface,
       budgets, pin order and integration notes, the eco folder also the
       ECO's record
     - the views for chip integration (Integration notes, Views)
   * - ``handoff-base``, ``handoff-eco``
     - one revision's folders alone, from the layouts as they stand
     -
   * - ``handoff-check``
     - checks each folder's checksums and times it on its own with the
       kit's Liberty, one session a revision, level, mode and corner
     - every port's worst setup and hold slack within 1 ps of sign-off's,
       for the ports that start or end an endpoint's worst path as sign-off
       lists them
   * - ``reproducible-views``
     - writes the GDS and SPEF of both levels and revisions twice from the
       same databases
     - every byte matches between the two writes and with the build's own
       files (run record Reproducible layout and parasitics views)
   * - ``pin-order``
     - writes ``doc/pin_order.rst`` from the routed layouts
     -

The hand-off constraints come one set a corner, because one reference pin
for all three corners left the lane's port slacks up to 1.9 ps from
sign-off's. The base layouts are extracted again by OpenROAD for the
hand-off, as the ECO extracts, because the router's own extraction put the
lane's port slacks up to 13 ps from sign-off's at SS.

Release 1.1
-----------

Release 1.1 holds automatic allocation to correlator windows of at least 2^7
errors (specification, Window length and Short windows). Its RTL change,
model, generator and vectors are one patch, ``eco/search.patch``, on the
released sources, so the 1.0 sources stay as released and make still
rebuilds both 1.0 revisions. ``make search-sources`` applies the patch to a
copy in ``build/search``, which ``designs/ymir_ec_search.json`` and
``designs/ymir_lane_search.json`` describe. The copy is made again only when
the content of the patch or of a copied file changes. The run record Release
1.1 function gives the function checks and their results.

The 1.1 own checks are named after the 1.0 targets with ``-search`` added
(the equivalence is ``search-equiv``), and ``make signoff`` runs them after
the 1.0 ones. They run the same scripts as the 1.0 checks, so the 1.0 fault
runs show that they fail on a bad input. The worst paths and the hand-off
check stop before any timing session while a 1.1 sign-off run is missing.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - What it proves
   * - ``search-sources``
     - the patched copy in ``build/search``
     - the patch applies
   * - ``search-sim``
     - every run of the patched bench on the copy, ``allocation`` included,
       which the 1.1 sign-off configuration leaves out because its bench
       takes twelve runs at most
     - the 1.1 RTL against the 1.1 model in every run
   * - ``search-manual``
     - the 1.0 runs that end every fill in manual mode (``strobes``,
       ``lags``, ``manual``, ``reset_read``, ``registers``, ``ranking``)
       with the released bench and vectors, on the 1.1 RTL
     - manual allocation behaves as in release 1.0
   * - ``search-allocation-runs``
     - the allocation record's model runs repeated at K = 4, 5 and 6 with
       the patched model
     - every lane of the four seeds settles within four sweep ends, as at
       K = 7
   * - ``search-mutants``
     - plants seven mutants of the changed logic and of the allocator's
       placement, one at a time in a copy of the patched sources
     - each fails a run of the patched bench
   * - ``search-synth``
     - synthesis of the patched lane, with the inner stages that guide the
       equivalence proof
     -
   * - ``search-lane``, ``search-lane-eco``
     - the scripted ECO of a copy of each routed 1.0 lane to the patched RTL
       (run record Release 1.1 ECO), with OpenROAD's extraction,
       stream-out, views, timing of both modes at every corner and the
       change budget
     - fails on any miss at the repair corners, and on a change over 0.5%
       of the lane's instances
   * - ``search-top``, ``search-top-eco``
     - each 1.1 top: a copy of the 1.0 top's database with OpenROAD's
       extraction, the revised lane's views and a GDS with the revised lane
       merged in
     - the revised lane's LEF equals the one in the top
   * - ``search-layouts``
     - the four targets above
     -
   * - ``search-image``
     - picture of the revised base lane, with the change's cells and the
       registers they feed highlighted
     -
   * - ``signoff-search``
     - builds the 1.1 layouts and runs the four 1.1 sign-offs one at a time,
       each lane ahead of its top
       (``signoff-lane-search``, ``signoff-top-search``,
       ``signoff-lane-eco-search``, ``signoff-top-eco-search``)
     - the verdict of every 1.1 configuration, each with its ``[frozen]``
       tables against the 1.0 databases
   * - ``check-floorplan-search``
     - the floorplan check on each revised lane's final layout against the
       floorplan of the 1.0 lane
     - the floorplan and scan targets of both 1.1 lanes
   * - ``xcheck-search``
     - the four-state run on the patched RTL
     - as ``xcheck``
   * - ``search-equiv``
     - proves both ECO'd lanes against a reference from the patched RTL,
       guided by its synthesis
     - both ECO'd lanes equal the patched RTL
   * - ``search-top-same``
     - compares each 1.1 top's DEF with its 1.0 top's byte for byte
     - placement, wires, pins and outline are those of release 1.0
   * - ``scan-shift-search``
     - the scan shift of both 1.1 revisions, each top over its own revised
       lane
     - as ``scan-shift``
   * - ``flat-timing-search``, ``flat-timing-eco-search``
     - the flat run on each 1.1 revision
     - as ``flat-timing``
   * - ``clock-slew-search``, ``clock-slew-eco-search``
     - the clock check on each 1.1 revision, with the constraints of the 1.0
       revision it revises
     - as ``clock-slew``
   * - ``vt-share-search``
     - the SLVT count on both 1.1 revisions
     - as ``vt-share``
   * - ``eco-budget-search``
     - counts each revised lane against the 1.0 lane it starts from, the
       extended-temperature lane also against the 1.0 base, and each top
       over its revised lane
     - at most 0.5% of the lane's instances; from the 1.0 base 3% of the
       instances and 8% hold-buffer area, as for the 1.0 ECO; no own cell of
       a top changed
   * - ``worst-paths-search``
     - the worst-path tables from the 1.1 sign-off runs; writes
       ``runs/worst_paths_search.rst``
     - as ``worst-paths``
   * - ``handoff-search``
     - the 1.1 layouts, then ``build/handoff/search`` and
       ``build/handoff/eco_search`` (``handoff-search-base``,
       ``handoff-search-eco``), with the same files as the 1.0 folders and
       the record of the 1.1 ECO
     - the views of release 1.1
   * - ``handoff-check-search``
     - times the 1.1 folders against the 1.1 sign-off runs
     - as ``handoff-check``

Release 1.2
-----------

Release 1.2 cuts the lane's power by clock gating and by threshold recovery
on the routed lane. Its RTL change is
``eco/power.patch``, which ``make power-sources`` applies after
``eco/search.patch`` to a copy of the 1.1 RTL in ``build/power``; the bench,
its cases and the model stay those of release 1.1 in ``build/search``. The
lane is laid out anew from that copy in the 1.1 outline with the 1.1 pins,
and the tops of release 1.0 are signed off again over its views. The run
record Release 1.2 lane power recovery gives the measures and their figures.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - What it proves
   * - ``power-sources``
     - the copy in ``build/power``
     - the patch applies on the 1.1 copy
   * - ``power-sim``
     - every run of the 1.1 bench, ``allocation`` included, on the 1.2 RTL
     - the 1.2 RTL against the 1.1 model in every run, held values never read
   * - ``power-lane``
     - synthesis, layout, GDS, extraction and views of the 1.2 lane in
       ``build/ymir_lane_power``, pins taken from the released lane's pin
       placement; between detailed routing and fill, the threshold recovery
       of ``flow/scripts/power_vt_recover.tcl`` (log ``logs/5_4_vt.log``)
     - the lane's own checks at each stage; the recovery stops if setup or
       any slew or capacitance limit got worse
   * - ``power-lane-eco``
     - the 1.0 ECO scripts on a copy of the routed 1.2 lane, in
       ``build/ymir_lane_eco_power``, with their budget and timing
     - the extended-temperature revision within 3% and 8%
   * - ``power-top``, ``power-top-same``
     - the 1.0 base top's database with the 1.2 lane's views and GDS, and its
       DEF against the 1.0 top's
     - the base top's own cells unchanged
   * - ``power-top-eco``
     - the 1.0 ECO scripts on a copy of the routed 1.0 extended-temperature
       top over the 1.2 lane's views, with the whole change counted from the
       routed 1.0 base top
     - the revised top within 3% and 8%, data nets at 100 ps
   * - ``power-estimates``
     - the workload run with lane 0 as a database's netlist, and the timer's
       power at TT from that run's activity, after the clock tree and after
       global route
     - a measure's gain before routing
   * - ``power-breakdown``
     - ``runs/power_breakdown.rst`` from the lane's sign-off runs
     - where the power goes, by kind, cell class, unit and register group
   * - ``clock-slew-power``, ``clock-slew-eco-power``
     - the clock check of ``clock-slew`` on both 1.2 revisions, lane and top
     - every clock net at 80 ps or under
   * - ``power-clock-insertion``
     - the register clock arrival of each 1.2 lane revision against its 1.1
       revision at SS and FF
     - the lane's insertion delay within 10 ps of release 1.1's
   * - ``power-mode-views``, ``mode-pin-views-power``
     - the lane's views of each mode for the hand-off, and the lane pins over
       the functional views against flat timing
     - the functional views carry no test-mode arc and agree with flat timing
   * - ``check-floorplan-power``, ``vt-share-power``, ``scan-shift-power``,
       ``xcheck-power``
     - the floorplan, threshold share, scan shift and four-state checks of the
       other releases on both 1.2 revisions
     - as their 1.0 targets, whose fault runs show them failing
   * - ``power-equiv``
     - the equivalence checker on the 1.2 RTL's reference against the
       synthesized 1.1 lane, the held-value registers cut to inputs and the
       rest paired by name
     - the 1.2 registers that hold their 1.1 value do so; it ends
       INCONCLUSIVE and stays open
   * - ``power-formal``, ``power-formal-fault``
     - a miter of the 1.1 and 1.2 lanes from reset under the strobe and reset
       rules, and the same on a copy with the sums loaded a cycle late
     - the held-value groups at the lane's outputs; it ends with a
       counterexample at step 9 and stays open, and the fault copy is
       refuted
   * - ``flat-timing-power``, ``flat-timing-eco-power``
     - the flat run of ``flat-timing`` on both 1.2 revisions
     - the tops over the 1.2 lanes' views against both levels flat
   * - ``eco-budget-power``
     - the budget reports of both 1.2 extended-temperature levels
     - the lane within 3% of the 1.2 base, the top within 3% of the routed
       1.0 base top, hold buffers under 8%
   * - ``worst-paths-power``
     - ``runs/worst_paths_power.rst`` from the four 1.2 sign-off runs
     - as ``worst-paths``
   * - ``handoff-power``, ``handoff-check-power``
     - ``build/handoff/power`` and ``build/handoff/eco_power``, each lane
       folder with its views of each mode in ``views_func`` and
       ``views_shift``; each folder timed on its own against the 1.2 runs
     - as ``handoff`` and ``handoff-check``
   * - ``reproducible-views-power``
     - every 1.2 level streamed out and extracted twice, compared with each
       other, with the build and with any folder in
       ``REPRODUCIBLE_POWER_ALSO``
     - the 1.2 GDS and SPEF repeat byte for byte
   * - ``signoff-power``, ``release-power``
     - both 1.2 revisions from the RTL to GDS with the 1.0 layouts they need,
       the four 1.2 sign-off runs (with the release bars for
       ``release-power``), the checks above, the hand-off and its check, the
       reproduced views, then ``power-open-checks``
     - release 1.2 as a whole; the target fails while an open check fails
   * - ``power-open-checks``
     - ``power-clock-insertion``, ``power-equiv`` and ``power-formal``, each
       to its end
     - names each that fails; each stands in ``signoff/pending``
   * - ``ci-power``
     - sign-off's lock, design and bench checks of ``ymir_lane_power``
     - the 1.2 bench in CI

Fault targets
-------------

Each fault target plants one bad input in a copy and passes only when the
check fails on it, and on the expected line.

.. list-table::
   :header-rows: 1

   * - Target
     - Planted fault
     - The check must
   * - ``power-assert-fault``
     - the 1.2 segment sums loaded one cycle late
     - fail the run ``strobes`` first on a held-value assertion, while the
       clean copy passes it
   * - ``power-mutant-faults``
     - each mutant of ``tests/power/mutants.tsv``, the survivors of sign-off's
       draws on the 1.2 lane, in a copy of the 1.2 RTL
     - fail the run ``workload`` first on the RTL assertion that the list
       names for it; an entry that names another assertion fails the target
   * - ``power-breakdown-fault``
     - a per-instance table with a line it cannot read, and one with an
       instance 0.1 mW off sign-off's figures
     - exit 2 on the first and 1 on the second
   * - ``power-clock-insertion-fault``
     - the released lane's SS report with its latest register arrival 11 ps
       later, and one with an unreadable line
     - pass the report against itself and fail on both
   * - ``latency-fault``
     - ``tests/faults/latency_extra_stage.patch``, a register between the
       lane's error input register and the update
     - fail the run ``lags`` first on the latency assertion, while the clean
       bench passes it
   * - ``formal-fault``
     - a master that raises the next request while ``reg_ack`` is still high
     - break the proof on the read-data assertion
   * - ``xcheck-fault``
     - the estimate queue's read pointer without its reset
     - report unknown outputs (``XCHECK FAIL``)
   * - ``allocation-runs-fault``
     - model runs at HYSTERESIS 0
     - report a move after settling
   * - ``allocation-fault``
     - the generator of the bench run ``allocation`` at HYSTERESIS 0, and an
       allocator that adds a sixteenth of HYSTERESIS
     - fail the generator on a move after settling, and the run in the
       simulator
   * - ``check-floorplan-fault``
     - one macro unmirrored in a copy of the placed lane
     - fail on the mirrored macros
   * - ``equiv-fault``
     - the gate ahead of the lowest output bit's register whose gate has a
       complementary cell swapped for that complement
     - refute the copy (exit 1)
   * - ``scan-shift-fault``
     - two lane copies, one whose chain 0 skips its 101st flop and one whose
       next flop has an open scan input
     - fail the trace and the lane's shift of both, and the top's shift in
       every lane for the first
   * - ``flat-timing-fault``
     - 100 times the capacitance on the net into the worst setup endpoint
       inside a lane, in a copy of its SPEF
     - fail on setup in the functional mode at SS
   * - ``clock-slew-fault``
     - 100 times the wire capacitance on the net behind each level's slowest
       clock gate
     - fail on that net
   * - ``vt-share-fault``
     - one cell too many renamed to SLVT in a copy of the lane's netlist
     - fail on the lane with exit 1, not the exit 2 of a netlist it could
       not read
   * - ``eco-budget-fault``
     - every 20th placed component of the lane's revision moved one site
       (about 5% of the instances), then (``eco-budget-hold-fault``) every
       10th repeater of the top named as a hold buffer
     - fail on the changed instances, then on the top's own hold-buffer
       area while the whole design stays under its limit
   * - ``eco-check-fault``
     - the lane's revision under constraints that hold data nets to 50 ps
     - fail the ECO's timing check
   * - ``worst-paths-fault``
     - 10 ps more on the first hold cell of the worst hold path, in a copy
       of the top's hold report
     - refuse the tables
   * - ``lane-pin-views-fault``
     - the base lane's slow view with its arcs to the ``out_`` pins 3 ps
       late, and a report with a pin line that cannot be read
     - fail on ``out_`` setup, and on the unparsed line
   * - ``handoff-check-fault``
     - the base lane's folder without its parasitics, then without its port
       constraints; a report with one port 2 ps worse, and one with a line
       that cannot be read
     - fail the session on each missing file, and the comparison on the
       port and on the unparsed line
   * - ``reproducible-views-fault``
     - a copy whose base lane is written again by the flow's own stream-out
       and extraction with their dates; a missing view; a cut GDS and a
       SPEF without a date
     - fail on the two dated files alone, stop on the missing view
       (exit 2), and leave the cut and undated files as they were (exit 2)
   * - ``search-fault``
     - ``short_windows`` on the 1.0 RTL, and on a 1.1 copy whose allocator
       keeps no record of short windows; its generator on a model without
       the record and on one that applies the walk with MANUAL at 1; the
       generator of ``sweeps`` on a model that ignores PLACEMENT writes
     - fail first on a register read, then on a placement of lane 3; fail
       each generator on its assertion; the patched sources pass
   * - ``search-equiv-fault``
     - the released 1.0 lane against the reference from the patched RTL
     - refute it (exit 1)
   * - ``search-top-same-fault``
     - one component of the 1.1 base top moved by a site
     - fail the comparison

CI
--

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - What it proves
   * - ``ci``
     - runs its steps one at a time and ends with a count of passed and
       failed steps
     - the shorter checks of every change, failing if any step fails
   * - ``ci-lane``
     - the sign-off command's lock, design and bench checks of the lane
     - the lock, the design description and the bench pass at the lane's
       configuration
   * - ``ci-top``
     - the same at the top, with coverage and mutants
     - the same at the top, and the coverage and mutation bars
   * - ``ci-search``
     - the lock, design and bench checks of release 1.1 on the patched copy
     - the 1.1 bench

The steps of ``make ci`` are ``ci-lane``, ``ci-top``, ``ci-search``,
``lane-place``, ``lane-timing``, ``check-floorplan``,
``check-floorplan-fault``, ``equiv``, ``equiv-fault``, ``xcheck``,
``xcheck-fault``, ``latency-fault`` and ``early``. These runs of the sign-off
command leave checks out, so they end in SIGNOFF PARTIAL and sign nothing
off.
