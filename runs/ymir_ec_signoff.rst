Top sign-off
============

The top's whole sign-off on the layout of commit 0d9924c, run again after
the record of its figures (``signoff run signoff/ymir_ec.toml -j 12``), gave
SIGNOFF PASS: every check passed, and the record check found all 17 figures
within 2% of the recorded ones. With the lane's SIGNOFF PASS on the same
layout, the base revision is signed off at both levels.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 13 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 19 s
   PASS  parasitics   3 of 3 items passed, 19 s
   PASS  electrical   13 of 13 items passed, 19 s
   PASS  slack        42 of 42 items passed, 19 s
   PASS  corners      11 of 11 items passed, 19 s
   PASS  equiv        6 of 6 items passed, 20 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  rtl          6 of 6 items passed, 22 s
   PASS  crossings    10 of 10 items passed, 26 s
   PASS  clocks       16 of 16 items passed, 38 s
   PASS  constrained  19 of 19 items passed, 39 s
   PASS  exceptions   3 of 3 items passed, 39 s
   PASS  sdc          23 of 23 items passed, 40 s
   PASS  bench        13 of 13 items passed, 70 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  gatesim      18 of 18 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  macros       7 of 7 items passed, 77 s
   PASS  power        4 of 4 items passed, 80 s
   PASS  routing      5 of 5 items passed, 254 s
   PASS  ir           2 of 2 items passed, 271 s
   PASS  lvs          7 of 7 items passed, 474 s
   PASS  mutants      2 of 2 items passed, 479 s
   PASS  drc          3 of 3 items passed, 1674 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_lane_msps=400.04 bench_rx_latency_cycles=4 synth_cells=1443 die_area_um2=1.6356e+05 core_area_um2=1.633e+05 cell_area_um2=802.53 wire_length_um=1.8158e+05 power_mw=285.57 period_ns=1.111 setup_slack_ns=0.058442 hold_slack_ns=0.019003 timed_endpoints=3872 exceptions=14 excepted_endpoints=714 max_delays_ns=1.111
   SIGNOFF PASS ymir_ec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Worst paths
-----------

The worst paths of both revisions, and the error distribution from the notch
strips to each lane, are tabulated in the record Worst paths (``make
worst-paths``), written in the release run of commit fae66ce from the layout
of commit 1f9cc18. The worst setup paths at SS run from a lane's
``cfg_rdata`` pins into the register port's ``hold`` registers, +116.2 ps in
the base and +120.9 ps in the ECO revision. The lane's view gives the
clock-to-output with the lane's own tree, and the read data then crosses the
west arm to the south strip, so cell delay (1,141 to 1,155 ps with the lane's
arc) limits them, while skew adds 182 ps in their favour. The next ones, a
scan input into lane 5 and the ``err_`` ports of lanes 0 and 2, keep +140 to
+150 ps. Margin here would come from a register stage on the read data at the
west arm's corner, at the cost of a cycle of read latency, or from placing
the register port nearer the west arm.

The worst hold ends at FF are the register port's inputs (``reg_addr``,
``reg_req`` and ``reg_wdata`` into ``u_reg_port``), +8.9 to +12.3 ps in the
base and +5.1 to +6.2 ps in the ECO revision, which repairs to 5 ps. They
are port paths timed from a minimum input delay of 0 against the derated
reference, the same cause that sets most of the top's hold cells (record Top
hold-buffer area), so margin would come first from a minimum input delay
agreed with chip integration.

On the error distribution, the register-to-lane segment is never the limit,
with at least +520.6 ps of setup and +47.3 ps of hold in either revision. At a
lane pin the lane's view holds the lane's own tree in its check, so the skew
to the lane's ``clk`` pin reads about -290 to -310 ps at SS. The
port-to-register segment sets the worst of both, +148.5 ps of setup (lane 0)
and +31.0 ps of hold in the base and +25.9 ps in the ECO revision (lane 6),
with 177 to 202 ps of hold cells on those ports.

Record run
----------

After the correlator began to measure covered clusters with their
coefficients (commit 0d9924c), both levels were laid out again and the top's
whole sign-off ran with ``signoff run signoff/ymir_ec.toml -j 12 --record``
beside the lane's passing run of the same layout. Every check passed but the
record, which wrote the top's figures and failed only on the pending row that
still said they were missing, now removed. Each lane counted with its own
run's 35.44 mW, so the top's 285.57 mW is eight lanes and 2 mW of its own.
The DRC deck took 2,243 s of the run's 40 minutes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  parasitics   3 of 3 items passed, 32 s
   PASS  slack        42 of 42 items passed, 32 s
   PASS  electrical   13 of 13 items passed, 33 s
   PASS  corners      11 of 11 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 35 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  crossings    10 of 10 items passed, 41 s
   PASS  rtl          6 of 6 items passed, 60 s
   PASS  constrained  19 of 19 items passed, 61 s
   PASS  clocks       16 of 16 items passed, 61 s
   PASS  exceptions   3 of 3 items passed, 62 s
   PASS  sdc          23 of 23 items passed, 63 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  macros       7 of 7 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  bench        13 of 13 items passed, 112 s
   PASS  gatesim      18 of 18 items passed, 123 s
   PASS  power        4 of 4 items passed, 127 s
   PASS  routing      5 of 5 items passed, 418 s
   PASS  ir           2 of 2 items passed, 466 s
   PASS  mutants      2 of 2 items passed, 676 s
   PASS  lvs          7 of 7 items passed, 682 s
   PASS  drc          3 of 3 items passed, 2243 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row ymir_ec:record: remove the row
   figures: bench_lane_msps=400.04 bench_rx_latency_cycles=4 synth_cells=1443 die_area_um2=1.6356e+05 core_area_um2=1.633e+05 cell_area_um2=802.53 wire_length_um=1.8158e+05 power_mw=285.57 period_ns=1.111 setup_slack_ns=0.058442 hold_slack_ns=0.019003 timed_endpoints=3872 exceptions=14 excepted_endpoints=714 max_delays_ns=1.111
   SIGNOFF FAIL ymir_ec (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Earlier runs
------------

The whole sign-off of ``ymir_ec`` ran three times on the routed top, each
with the lane's passing run beside it (``signoff run signoff/ymir_ec.toml
-j 8``).

The first two runs failed the static drop: 2.96% on VDD and 3.16% on VSS
against the top's 2% share, worst in lanes 2 and 3. A lane draws its current
through its own M5 straps, 0.12 um wide, up to the top's M6 straps that
crossed them every 5.4 um, and almost all of the drop lay in those short M5
pieces. The top's M6 and M7 straps now stand four times as dense (1.35 and
2.7 um pitch, same widths), with the bumps unchanged.

The third run, on the final layout, passed every check but the record of its
figures, which is written by a run of its own that has not been made. Its
``ir`` check also failed only on the two pending rows that still listed the
old drop, which are now removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 1 and 2
     - Run 3
   * - Static drop, worst rail
     - 3.16%
     - 1.54%
   * - Setup, SS
     - +143 ps
     - +119 ps
   * - Hold, FF
     - +9.9 ps
     - +8.0 ps
   * - Router and DRC markers judged
     - 0
     - 0

Hold at the fast corner is 8.0 ps, 2 ps short of the 10 ps that the later
change adds; the flow repairs hold to 20 ps and routing takes the rest. DRC
markers in rules that the sign-off deck does not judge grew from about 174,000
to 735,000, almost all via enclosures on the denser M6 and M7 straps, and the
deck checked 322 of 1,610 windows. The drop at the top takes each lane's
current at the middle of its M5 straps, so it is a bound rather than an
estimate.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   N/A   frozen       0 of 0 items passed
   PASS  placement    4 of 4 items passed
   PASS  macros       7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      5 of 5 items passed
   N/A   antenna      0 of 0 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           2 of 4 items passed
           fail pending/drop/VDD: nothing fails under the pending row ymir_ec:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row ymir_ec:ir:drop/VSS: remove the row
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  sdc          23 of 23 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   N/A   rebuilt      0 of 0 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   faults       0 of 0 items passed
   OPEN  record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ymir_ec: run once with --record, and commit it
   figures: setup_slack_ns=0.11919 hold_slack_ns=0.008036 ir_drop_pct=1.5367 power_mw=284.87 all_levels_cells=2.2366e+05 die_area_um2=1.5868e+05
   SIGNOFF FAIL ymir_ec

Run after the hold repair change
--------------------------------

With hold repaired once at global route (commit ec84ab1, record Top
hold-buffer area), the top was laid out again on the same lane and its whole
sign-off ran with ``signoff run signoff/ymir_ec.toml -j 14 --record``. Every
check passed, and the record was written. Setup fell from +58.4 to +46.8 ps
and hold from +19.0 to +8.1 ps (``reg_addr[5]`` into the register port), for
20.6 um2 less cell area.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 25 s
   PASS  ir           2 of 2 items passed, 281 s
   PASS  lvs          7 of 7 items passed, 470 s
   PASS  drc          3 of 3 items passed, 1373 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_lane_msps=400.04 bench_rx_latency_cycles=4 synth_cells=1443 die_area_um2=1.6356e+05 core_area_um2=1.633e+05 cell_area_um2=781.91 wire_length_um=1.8133e+05 power_mw=285.51 period_ns=1.111 setup_slack_ns=0.046805 hold_slack_ns=0.008092 timed_endpoints=3872 exceptions=14 excepted_endpoints=714 max_delays_ns=1.111
   SIGNOFF PASS ymir_ec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run after the grid change
-------------------------

The M7 straps went from 0.544 to 0.288 um wide, so that the grid's V6 cuts
meet V6.M7.AUX.2 (commit 1f9cc18, record Stock-class DRC markers at the top).
The top was laid out again from its floorplan on the same lane, and its whole
sign-off ran with ``signoff run signoff/ymir_ec.toml -j 8 --record``. The
narrower straps leave more M7 tracks to the router, and the repair at global
route then needed fewer hold cells, 587 instead of 805. Setup rose from
+46.8 to +116.2 ps, with the worst path now a lane's ``cfg_rdata`` into the
register port, and hold from +8.1 to +8.9 ps (``reg_addr[4]``). The static
drop rose from 1.55% to 1.90% on VDD, under the 2% allowed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 33 s
   PASS  ir           2 of 2 items passed, 475 s
           drop/VDD 1.8959 % (at most 2), 13.3 mV at u_lane5 (177.444, 181.174)
           drop/VSS 1.7977 % (at most 2), 12.6 mV at u_lane3 (409.38, 65.05)
   PASS  lvs          7 of 7 items passed, 689 s
   PASS  drc          3 of 3 items passed, 2761 s
           note: 254511 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail ymir_lane: build/signoff/ymir_lane/report.json says PASS, but changed since: rtl/ymir_history.sv, rtl/ymir_correlator.sv, rtl/ymir_allocator.sv, rtl/ymir_lane_regs.sv
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=785.53 wire_length_um=1.827e+05 power_mw=285.43 period_ns=1.111 setup_slack_ns=0.11617 hold_slack_ns=0.008945 ...
   SIGNOFF FAIL ymir_ec (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The ``levels`` check failed because the lane's sign-off report in this build
folder was older than the assertions and covers added to the lane's RTL since.
The lane's netlist is unchanged by them, and a whole sign-off of the lane
with the release bars passed on the same build. The release run signs off
both levels again from an empty build folder (record Release run).
