Lane sign-off
=============

The whole sign-off of ``ymir_lane`` ran again on the routed lane of commit
0d9924c, after the correlator began to measure covered clusters with their
coefficients, with ``signoff run signoff/ymir_lane.toml -j 10 --record``. Its
verdict was SIGNOFF PASS. The lane grew by 1,151 synthesized cells and 4% of
cell area, so that run wrote the record of sign-off figures again, and its
record check compared nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 3eb74a2
     - Commit 0d9924c
   * - Setup slack, SS
     - +39.2 ps
     - +40.4 ps
   * - Hold slack, FF
     - +7.2 ps
     - +5.1 ps
   * - Synthesized cells
     - 27,782
     - 28,933
   * - Cell area
     - 5,067 um2
     - 5,268 um2
   * - Die
     - 104.2 by 104.5 um
     - 106.1 by 106.1 um
   * - Power
     - 35.36 mW
     - 35.44 mW

Two mutants of the draw survive, as before: the history write enable with its
strobe stuck at 1, and the correlator's gate clock inverted (Release notes,
Release 1.0, Known weaknesses).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  macros       7 of 7 items passed, 33 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  crossings    2 of 2 items passed, 86 s
   PASS  lvs          7 of 7 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  electrical   13 of 13 items passed, 167 s
   PASS  parasitics   3 of 3 items passed, 169 s
   PASS  slack        36 of 36 items passed, 170 s
   PASS  corners      11 of 11 items passed, 170 s
   PASS  bench        12 of 12 items passed, 255 s
   PASS  routing      5 of 5 items passed, 389 s
   PASS  rtl          7 of 7 items passed, 728 s
   PASS  exceptions   3 of 3 items passed, 752 s
   PASS  constrained  19 of 19 items passed, 752 s
   PASS  clocks       10 of 10 items passed, 752 s
   PASS  sdc          22 of 22 items passed, 752 s
   PASS  drc          3 of 3 items passed, 828 s
   PASS  coverage     3 of 3 items passed, 830 s
   PASS  gatesim      18 of 18 items passed, 964 s
   PASS  mutants      2 of 2 items passed, 1046 s
   PASS  power        3 of 3 items passed, 1205 s
   PASS  ir           2 of 2 items passed, 1267 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_lane_msps=400.04 bench_rx_latency_cycles=4 synth_cells=28933 die_area_um2=11254 core_area_um2=10800 cell_area_um2=5268.1 wire_length_um=2.0544e+05 power_mw=35.44 period_ns=1.111 setup_slack_ns=0.040365 hold_slack_ns=0.005083 timed_endpoints=24000 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS ymir_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Worst paths
-----------

The five worst paths of each revision are tabulated in the record Worst paths
(``make worst-paths``, from sign-off's own reports). Setup at SS is the same in
both revisions, since the ECO added only hold cells. The five worst run from a
coefficient or product register through a tap multiplier of segments 1, 2 and
4 into a product or segment-sum register, at +40.4 to +48.3 ps. Cell delay
limits them. Of the 1111 ps period, 940 to 988 ps is logic, wire delay beyond
the drivers rounds to 0.0 ps, and the capture clock arrives 39 to 69 ps before
the launch clock. The next step for margin would be useful skew at the product
registers, and after that a further pipeline stage in the multiplier, which
changes the RTL.

The worst hold ends at FF are scan links between registers on different
branches of the tree, +5.1 ps in the base and +5.0 to +5.4 ps in the ECO
revision, whose repair brought every end under 5 ps to 5 ps with its 10 ps
uncertainty. Clock skew limits them, since the capture clock arrives 18 to 31 ps
after the launch clock, against 25 to 42 ps of cells. Stitching the chains by clock-tree leaf
rather than by placement alone would shorten that skew and the hold cells that
cover it. It has not been tried.

Earlier run
-----------

The whole sign-off of ``ymir_lane`` ran on the routed lane of commit 3eb74a2
with ``signoff run signoff/ymir_lane.toml -j 6 --record``, which also wrote
the lane's figures to the record of sign-off figures. Its verdict was SIGNOFF
PASS. Because that run wrote the record, its record check compared nothing;
the next whole run compares its figures with it.

The first whole run, on the same flow one step earlier, failed the structure
check on four unread write-data bits (``cfg_wdata[31:28]``, which no lane
field reaches, now listed with their reason) and the electrical check on an
unbuffered ``rst_n`` port (now buffered after placement).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  lvs          7 of 7 items passed, 226 s
   PASS  crossings    2 of 2 items passed, 264 s
   PASS  electrical   13 of 13 items passed, 387 s
   PASS  parasitics   3 of 3 items passed, 389 s
   PASS  slack        36 of 36 items passed, 391 s
   PASS  corners      11 of 11 items passed, 392 s
   PASS  macros       7 of 7 items passed, 660 s
   PASS  bench        11 of 11 items passed, 747 s
   PASS  routing      5 of 5 items passed, 1072 s
   PASS  coverage     3 of 3 items passed, 1553 s
   PASS  exceptions   3 of 3 items passed, 1672 s
   PASS  constrained  19 of 19 items passed, 1672 s
   PASS  clocks       10 of 10 items passed, 1673 s
   PASS  sdc          22 of 22 items passed, 1673 s
   PASS  rtl          7 of 7 items passed, 1677 s
   PASS  drc          3 of 3 items passed, 1913 s
   PASS  gatesim      16 of 16 items passed, 1925 s
   PASS  mutants      2 of 2 items passed, 2161 s
   PASS  power        3 of 3 items passed, 2228 s
   PASS  ir           2 of 2 items passed, 2292 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_lane_msps=400.04 bench_rx_latency_cycles=4 synth_cells=27782 die_area_um2=10884 core_area_um2=10438 cell_area_um2=5066.6 wire_length_um=1.9565e+05 power_mw=35.362 period_ns=1.111 setup_slack_ns=0.039179 hold_slack_ns=0.007175 timed_endpoints=23192 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS ymir_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
