Whole sign-off by make
======================

``make signoff`` ran on the checkout of commit feba426 with the layouts of
commit 0d9924c already built, so its layout stages found their inputs
unchanged and went straight to the sign-off runs. It took 78 minutes on 14
jobs and ended without an error. Every level of both revisions gave SIGNOFF
PASS, and the record checks of the base levels and of the lane revision
compared their figures with the record of sign-off figures (the top
revision's record had been written by its own run just before). Each of the
project's own checks passed, and each of their planted faults failed as it
must.

.. code-block:: text

   SIGNOFF PASS ymir_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ymir_ec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ymir_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ymir_ec_eco: 31 passed; not applicable: antenna, rebuilt, faults
   floorplan and scan targets: 0 failed; planted unmirrored macro: FAIL
   four-state power-up: XCHECK PASS; planted unreset pointer: XCHECK FAIL
   equivalence of the placed lane: EQUIVALENT (exit 0); planted gate: NOT-EQUIVALENT (exit 1)
   lane: SCAN PASS 2 chains, 3180 cycles, 2.005 s
   top: SCAN PASS 17 chains, 3215 cycles, 3.732 s
   planted skip and open: SCAN FAIL 1 of 2 chains, SCAN FAIL 1 of 2 chains, SCAN FAIL 8 of 17 chains
   flat timing, base: FLAT PASS; planted overloaded net: FLAT FAIL
   clock-net transition: CLOCK PASS; planted load behind a gate: CLOCK FAIL
   SLVT share: SLVT PASS; planted lane copy: SLVT FAIL
   ECO budget, planted moves: FAIL  changed instances 4.81% (at most 3%)
   ECO timing check, planted 50 ps limit: [ERROR FLW-0997] the revision fails: 63244 pins over their transition limit
   flat timing, ECO revisions: FLAT PASS

The planted-fault step of the equivalence check found its refutation of the
same placed lane from earlier that day up to date and did not run again.
