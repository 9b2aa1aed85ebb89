Whole sign-off by make
======================

Release run
-----------

Release 1.0 was signed off by one ``make release`` on a fresh clone of commit
fae66ce with an empty build folder, so every level was built from its RTL to
GDS, the ECO revision included. ``make release`` is ``make signoff`` with the
sign-off command's release bars (``--release``) in the run of each level and
revision, each with its own output folder under ``build/signoff``. The bars
allow nothing on the pending list and leave no check out, and the project has
no release-only faults and no extra benches. The run took 104 minutes on
14 jobs and ended without an error. Every configuration gave SIGNOFF PASS
with its record compared within 2% and the outline goals met, each of the
project's own checks passed, and each planted fault failed as it must.

.. code-block:: text

   SIGNOFF PASS ymir_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ymir_ec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ymir_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ymir_ec_eco: 31 passed; not applicable: antenna, rebuilt, faults
   floorplan and scan targets: 0 failed; planted unmirrored macro: FAIL  macros mirrored in pairs (N N FN N)
   four-state power-up: XCHECK PASS; planted unreset pointer: XCHECK FAIL
   equivalence of the placed lane: EQUIVALENT (exit 0); planted gate: NOT-EQUIVALENT (exit 1)
   lane: SCAN PASS 2 chains, 3180 cycles, 0.542 s
   top: SCAN PASS 17 chains, 3215 cycles, 1.067 s
   planted skip and open: SCAN FAIL 8 of 17 chains, SCAN FAIL 1 of 2 chains, SCAN FAIL 1 of 2 chains, SCAN FAIL 8 of 17 chains
   flat timing, base: FLAT PASS, setup +32.0 ps, hold +5.8 ps; planted overloaded net: FLAT FAIL
   clock-net transition: CLOCK PASS, worst 76.5 ps; planted load behind a gate: CLOCK FAIL
   SLVT share: SLVT PASS, lane 8.39%, top 18.20%, chip 8.62%; planted lane copy: SLVT FAIL
   ECO budget, planted moves: FAIL  changed instances 4.81% (at most 3%)
   ECO budget, planted hold-buffer names: FAIL  hold-buffer area 11.23% (under 8%)
   ECO timing check, planted 50 ps limit: [ERROR FLW-0997] the revision fails: 63244 pins over their transition limit
   register-port proof: prove DONE (PASS), cover DONE (PASS); early request: DONE (FAIL)
   latency: 3 cycles at the top's pins, 2 at the lane's; planted extra stage: lane 6: error of cycle 4954 reached segment 3 after 4 and 3 cycles, not 3 and 2
   allocation model runs at K = 7: 80 of 80 lanes settled within 4 sweeps and stayed; HYSTERESIS 0: FAIL  K 7, workload seed 1 lane 4: settled at sweep 1, 1 moves after
   bench run allocation, HYSTERESIS 0: AssertionError: lane 2: a segment moved after settling; a sixteenth of HYSTERESIS: MISMATCH cycle 52501, BENCH FAIL
   flat timing, ECO revisions: FLAT PASS
   clock-net transition, ECO revisions: CLOCK PASS
   worst-path tables: 4 sign-off runs, 2 error distributions; planted hold delay: FAIL ... does not add up
   hand-off: 24 passed, 0 failed, every port within 0.001 ps of sign-off's
   hand-off, planted: missing SPEF and ports file fail the session; err_data[6] 2 ps worse and an unparsed line fail the comparison

After the sign-off runs the same build gave the views of both revisions
(``make handoff``), and every hand-off folder, timed on its own at SS, FF and
TT in both modes, matched sign-off's port slacks within 0.001 ps at both
levels and revisions. The release notes list the views' checksums.

CI on a fresh clone of the same commit, with an empty home folder and 4
sign-off jobs beside this run, gave 12 passed, 0 failed in 24 minutes.

Before the release run, the top's new layout (commit 1f9cc18) was signed off
in the working build with ``--record``. Both top runs failed only their
``levels`` check, because the lanes' sign-off reports in that build were
older than the assertions and covers added to the lane's RTL since (record
Top sign-off, section Run after the grid change). The release run
built and judged every level afresh, and its ``levels`` checks passed.

Run of commit 0028676
---------------------

``make signoff`` ran on a fresh clone of commit 0028676 with an empty build
folder, so every level was built from its RTL to GDS, the ECO included. It
took 100 minutes on 14 jobs and ended without an error. Every level of both
revisions gave SIGNOFF PASS, and each record check compared the run's figures
with the record of sign-off figures and found them within 2%. The layouts
equal those signed off before: the lane's figures match its run on commit
0d9924c, and the top's its runs on commit ec84ab1. Each of the project's own
checks passed, and each of their planted faults failed as it must.

.. code-block:: text

   SIGNOFF PASS ymir_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ymir_ec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ymir_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ymir_ec_eco: 31 passed; not applicable: antenna, rebuilt, faults
   floorplan and scan targets: 0 failed; planted unmirrored macro: FAIL  macros mirrored in pairs (N N FN N)
   four-state power-up: XCHECK PASS; planted unreset pointer: XCHECK FAIL
   equivalence of the placed lane: EQUIVALENT (exit 0); planted gate: NOT-EQUIVALENT (exit 1)
   lane: SCAN PASS 2 chains, 3180 cycles, 0.821 s
   top: SCAN PASS 17 chains, 3215 cycles, 1.525 s
   planted skip and open: SCAN FAIL 8 of 17 chains, SCAN FAIL 1 of 2 chains, SCAN FAIL 1 of 2 chains, SCAN FAIL 8 of 17 chains
   flat timing, base: FLAT PASS; planted overloaded net: FLAT FAIL
   clock-net transition: CLOCK PASS; planted load behind a gate: CLOCK FAIL
   SLVT share: SLVT PASS; planted lane copy: SLVT FAIL
   ECO budget, planted moves: FAIL  changed instances 4.81% (at most 3%)
   ECO budget, planted hold-buffer names: FAIL  hold-buffer area 12.89% (under 8%)
   ECO timing check, planted 50 ps limit: [ERROR FLW-0997] the revision fails: 63244 pins over their transition limit
   register-port proof: prove DONE (PASS), cover DONE (PASS); early request: DONE (FAIL)
   flat timing, ECO revisions: FLAT PASS

CI on a fresh clone of the same commit, with an empty home folder and 6
sign-off jobs beside this run, gave 11 passed, 0 failed in 17 minutes.

Failed runs before it
---------------------

Two runs of ``make signoff`` from an empty build folder failed at the
gate-level simulation of the sign-off command, after assertions of the
specification's rules had been added to the RTL.

On commit d187d66 the lane's run failed all 18 gate-level runs. There the top
is simulated as RTL around the lane's netlist, and every flop starts at a
random value. In the first ``clk_reg`` cycle, before the synchronized
register-port reset reached the port, the register port's read-data
assertion compared random values.

.. code-block:: text

   FAIL  gatesim      0 of 18 items passed, 609 s
           fail synth/test=workload: fails from seed1: %Error: ymir_reg_port.sv:118: Assertion failed in ymir_ec_tb.dut.u_reg_port: 'assert' failed.
   SIGNOFF FAIL ymir_lane (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults

That assertion holds only after the first reset, which the register port's
proof assumes, so it moved out of the RTL into a checker that the proof binds
into the module (commit 4f1a063). The lane's gate-level runs then passed
(18 of 18).

On commit 4f1a063 the lane passed, and the top's run failed 11 of its 22
gate-level runs, all with seed 2. There the lanes are simulated as RTL, and in
the first clock cycles, before the core reset reached them, the correlator's
report-timing assertion read random histories.

.. code-block:: text

   FAIL  gatesim      11 of 22 items passed, 82 s
           fail final/test=workload: fails from seed2: %Error: ymir_correlator.sv:160: Assertion failed in ymir_ec_tb.dut.u_u_lane1.u_correlator: 'assert' failed.

An RTL run with random initial values showed the same failure for seeds 3
and 5. The bench now turns the design's assertions off at time 0 and on while
the first core reset is still asserted (commit 0028676). Seeds 1 to 8 then
passed, a planted history mutant still failed on its assertion, and the top's
gate-level runs passed (22 of 22).
