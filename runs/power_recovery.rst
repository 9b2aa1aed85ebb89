Release 1.2 lane power recovery
===============================

Release 1.2 cuts the lane's logic power by clock gating, with no change of
function, throughput, latency, outline or pins. This record holds the
breakdown of release 1.1 that the measures came from, each measure's estimate
at placement, the layout and the sign-off figures. The breakdown itself is
generated into ``runs/power_breakdown.rst`` by ``make power-breakdown``.

Where the power of release 1.1 goes
-----------------------------------

Sign-off's run of the 1.1 lane (``ymir_lane_search`` in the release run of
commit 5453113) gives 36.83 mW on the workload at TT. The macros take 27.89 mW
of it: 19.89 mW of their own Liberty power and the 2 mW that the limits state
for each. The logic takes 8.94 mW.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - scan flops
     - 4.30
   * - clock buffers and gates
     - 1.91
   * - data cells
     - 1.79
   * - repair buffers
     - 0.91
   * - hold cells
     - 0.03
   * - logic
     - 8.94
   * - macros
     - 27.89

A flop clocked on every edge draws about 1.05 uW at TT, nearly all of it in
its clock pin. 2,661 of the 5,847 flops were clocked on every edge and drew
3.25 mW between them, although most of them load a new value on under 3% of
the edges (the allocator's state, the segments' spare words, the crossbar
words, the LMS energies). Only 13 clock gates existed.

The Release 1.2 section of the plan takes the 28.83 mW that the per-instance
table adds up to as the lane's logic power. That sum holds the macros' own
19.89 mW, so the 3.73 mW to be cut is 41.7% of the lane's logic power, not
12.9%. The target of 33.1 mW stands as the plan states it.

Measures
--------

In the order tried, with the gain expected from the breakdown:

.. list-table::
   :header-rows: 1

   * - Measure
     - Expected
     - Why
   * - M1. A clock gate on every register group with a 1.1 load enable, with
       that enable or a wider one taken from registers
     - 1.6 mW in the flops, 0.8 to 1.2 mW in the buffers under closed gates
     - 1,900 flops on every edge that load on 0 to 23% of them
   * - M2. The estimate pipeline (``product_odd``, ``product_even``,
       ``segment_sum``, ``estimate``) loaded only when its value is read
     - 0.6 mW
     - 845 flops on every edge that need two loads a symbol or one
   * - M3. The crossbar words and the register-port fields loaded only when
       their value is read
     - 0.23 mW
     - 229 flops on every edge with no 1.1 enable, read on under 5% of the edges
   * - M4. Power recovery on the global routes: cells with slack sized down
       or moved to a higher threshold
     - up to 0.3 mW
     - 9,500 LVT and SLVT data cells draw 1.35 mW
   * - M5. Clock tree settings: larger sink clusters, clock gates free to be
       sized
     - 0.1 to 0.2 mW
     - 1,000 clock buffers, most of them small leaves
   * - M6. Each product register loaded once a symbol, the even products
       straight from the multiplier, and the lane's sample, symbol and error
       registers loaded with their valids
     - 0.15 mW
     - after M1 to M3 the odd products, loaded twice a symbol, were the
       second largest register group (0.34 mW), and 42 port data registers
       still took every edge

The gates sit where the placement puts them, and each is one gate for its
group, never one a bit. The enables are listed in the specification (Clocks,
gating and scan).

Estimates at placement
----------------------

Each measure is estimated on the database after the clock tree, with
placement parasitics, on the workload run with lane 0 as that database's
netlist (``make power-estimates``). The estimator reads the run's activity in
the timer at TT. On the routed 1.1 lane with sign-off's extraction it gave
28.826 mW for the cells, against sign-off's 28.830 mW.

The 1.1 RTL laid out by the 1.2 flow is the reference (before), and the 1.2
RTL (M1 to M3) the measure (after). Figures in mW, the macros' stated 8 mW
left out:

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.1 RTL
     - 1.2 RTL
     - Change
   * - registers
     - 4.305
     - 1.836
     - -2.469
   * - clock network
     - 1.875
     - 1.073
     - -0.802
   * - combinational
     - 2.684
     - 2.656
     - -0.028
   * - logic
     - 8.864
     - 5.565
     - -3.299

M1 to M3 together take 3.30 mW off at placement, 0.43 mW short of the 3.73 mW
needed. Under the 51 gates, 899 clock cells now draw 0.48 mW; the trunk above
the gates, 163 cells with the gates, draws 0.59 mW, and 19 of its cells are
``BUFx12f``.

M4 was tried on the global routes (``repair_timing -recover_power 100`` ahead
of the lane's last slew repair). It sized no cell down and moved none to
another threshold, rebuilt 154 logic cones for a 0.1% change of area, and
brought the worst setup slack from 15.3 to 13.6 ps. It was dropped, since it
gave nothing to keep.

M5 was tried on the placed 1.2 database, at the clock tree stage alone. Sink
clusters of 40 in place of the flow's size built 1,003 buffers in place of
1,007 and put the latest register clock 12 ps later at SS; clock gates free to
be sized left the tree exactly as it was. Both were dropped. Larger clusters
are bounded by the lane's 10 um cluster span, which keeps clusters from
spanning a macro, so the leaves cannot grow.

M6 was estimated on the layout of the third sign-off run below, with its own
clock tree stage as the reference, both parts together:

.. list-table::
   :header-rows: 1

   * - Kind
     - before M6
     - with M6
     - Change
   * - registers
     - 1.830
     - 1.637
     - -0.193
   * - clock network
     - 1.017
     - 0.949
     - -0.068
   * - combinational
     - 2.584
     - 2.589
     - +0.005
   * - logic
     - 5.432
     - 5.176
     - -0.256

The top over the views of a lane laid out with both parts missed setup at
``u_lane3/ref_valid`` by 24.0 ps at SS, and had 2.1 ps at ``u_lane2/rx_valid``:
the valids, gated straight from the pins, reach a gate's enable whose clock
is early, where the released lane takes them in a register on a leaf. The
port part was dropped, and the products' part kept. The breakdown puts the
port part at about 0.045 mW.

Layout
------

.. figure:: ../doc/images/ymir_lane_power.png
   :width: 480

   The routed 1.2 lane of the fourth sign-off run, written by ``make power-image``.

The lane is laid out anew from the 1.2 RTL by the lane's own flow settings
(``make power-lane``), in the 1.1 outline, with the macros where the flow
puts them for that outline, which is where the 1.1 lane has them, and every
pin where the 1.1 lane's pin placement put it. A first layout let the pin
placer place the pins, which moved 49 of them; the pins are now taken from
the released lane's placement.

Sign-off
--------

Four whole runs of ``ymir_lane_power`` were made, each on a new layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Power
     - Verdict
   * - 1
     - M1 to M3, the power recovery step, crossbar words in one array
     - 33.41 mW
     - FAIL: rtl (the crossbar array read as a memory that it could not map), goals
   * - 2
     - the crossbar words one register in each branch, no recovery step (commit 424dd11)
     - 33.23 mW
     - FAIL: electrical (``rst_n`` tied to a NAND beside its input buffer), goals
   * - 3
     - every input behind its buffer alone (commit 0952edc)
     - 33.227 mW
     - OPEN: goals
   * - 4
     - M6, the products' single loads (commit e0450c4)
     - 33.186 mW
     - OPEN: goals

The fourth run is the one that stands:

.. code-block:: text

   OPEN  goals        power_mw: 33.186 (at most 33.1)
   SIGNOFF OPEN ymir_lane_power (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (TT, workload)
     - 1.1
     - 1.2
   * - total
     - 36.830
     - 33.186
   * - clock network
     - 1.906
     - 1.015
   * - registers
     - 4.297
     - 1.674
   * - combinational
     - 2.732
     - 2.603
   * - macros
     - 27.894
     - 27.894
   * - internal
     - 24.982
     - 22.204
   * - switching
     - 3.286
     - 2.429
   * - leakage
     - 0.562
     - 0.553
   * - logic
     - 8.935
     - 5.292

By cell class (``runs/power_breakdown.rst``), in mW: scan flops 4.297 to
1.674, clock buffers and gates 1.906 to 1.015, data cells 1.791 to 1.703,
repair buffers 0.914 to 0.822, hold cells 0.027 to 0.078. Register groups
clocked on every edge fall from 78 groups with 2,661 flops (3.245 mW) to 36
groups with 160 flops (0.228 mW). The other figures: setup +30.9 ps at SS,
hold +7.6 ps at FF, static drop 0.53%, lines 99.6%, branches 96.2%, mutants
29 of 30 and 20 of 20, 37,573 placed cells.

M6 took 0.14 mW off the registers against the third run, but this layout's
clock tree has 1,129 cells against 1,056 and its hold repair 1,082 cells
against 789, which gave back 0.10 mW. From one layout to the next the same
RTL and settings moved the figure by up to 0.18 mW (runs 1 to 3), so the
gaps to the target that remain are of the size of the layout's own spread.

The 1.0 ECO scripts were tried on the routed base of the fourth run
(``make power-lane-eco``): 27 cells added and 1 resized, 28 changes or 0.07%
of the base's 39,411 instances against 3%, with hold buffers at 1.50% of the
cell area against 8%. Release 1.0's ECO made 17 changes at 1.03%.

The whole run of ``ymir_lane_eco_power`` on that revision gave SIGNOFF FAIL,
28 passed, with only the power goal failing: 33.187 mW, setup +30.9 ps, hold
+3.5 ps at 10 ps of uncertainty, 28 instances changed (0.074% against 3%),
mutants 29 of 30 and 20 of 20. Its power goal stands in the pending list with
the base's; a second whole run with that row listed gave SIGNOFF OPEN, 29
passed (its record compared), open: goals.

The base top of release 1.0 over the 1.2 lane's views (``make power-top``)
needs no repair: in the flow's own timing it has +73.9 ps of setup at SS and
+8.8 ps of hold at FF, and its DEF equals the 1.0 top's (``make
power-top-same``). Over the extended-temperature views four lane pins of the
1.0 revision came out over its 100 ps transition limit, so the 1.0 ECO
scripts repair a copy of it (``make power-top-eco``): 2 cells added, and the
whole change from the routed 1.0 base top is 3 added and 1 resized (0.02%),
with hold buffers at 5.44% of the top's own cell area and 1.57% with the
lanes; setup +73.7 ps, hold +5.1 ps at 10 ps of uncertainty, data nets at
most 94.8 ps. The whole run of ``ymir_ec_eco_power`` gave SIGNOFF FAIL, 28
passed, failed levels and goals: 267.59 mW against 267 mW, and the level
check read the extended-temperature lane's FAIL, which its power goal alone
caused before that goal was listed as pending. The top has not been run again
over the lane's later OPEN run. Static drop 1.776%, setup
+73.8 ps, hold +5.1 ps, 0.056% of the top's cells changed, mutants 29 of 30
and 20 of 20.

What stays open
---------------

- Lane power is 33.186 mW against 33.1 mW. The kept measures remove 3.64 mW
  of the 3.73 mW. What remains of the logic is the datapath's own switching: the
  segment windows, which shift every symbol (0.34 mW), the products (0.36 mW),
  the accumulators, the repair buffers that hold data nets to their 90 ps aim
  (0.82 mW) and the clock trunk that reaches the 51 gates (about 0.6 mW). Four
  attempts (M1 to M3, M4, M5 and M6) are recorded above; the target stays in
  the pending list with this figure.
- The proofs of the 1.2 RTL against 1.1 do not pass. The register-paired
  equivalence (``make power-equiv``) ends INCONCLUSIVE: the equivalence checker
  counts the new gates as registers without a partner, and the allocator's
  sweep gate covers 1.1's load condition of its snapshot only on reachable
  states. The sequential miter (``make power-formal``) holds for 24 steps from
  reset, but its induction did not close in 30 minutes. Its fault run, sums a
  cycle late, is refuted (``make power-formal-fault``). The 1.2 netlists are
  proved against the 1.2 RTL by sign-off's equiv check, and the locked bench
  passes on the 1.2 RTL and netlists.
- The clock reaches the registers later than in release 1.1
  (``make power-clock-insertion``, fourth run's layout): at SS the earliest
  register 264.2 ps against 215.4 ps and the latest 359.5 ps against
  292.2 ps, at FF 138.5 and 184.7 ps against 115.9 and 162.0 ps, all over the
  10 ps allowed. The third run's layout was 29 to 32 ps late at SS and 9 to
  11 ps at FF. The extended-temperature revision has the same tree. Each gate
  adds its own delay and a stage behind it, and the tree balances the
  ungated registers to the gated branches. Three tree settings were tried at
  the clock tree stage, with placement parasitics: sink clusters of 10 and 40
  put the latest register 32 and 12 ps later, and a 30 ps aim for clock
  transitions brought it to 14 ps over release 1.1's at SS (326 against
  313 ps at that stage), for 66 more clock buffers, while a 25 ps aim was
  later again (385 ps); none was kept. A later lane clock takes setup slack from
  the top's paths at the lane pins and adds hold slack; the tops keep +73.7
  ps of setup over the 1.2 views, against +121 ps in release 1.1, and their
  hold.
- In the first run four of 30 and three of 20 mutants survived, since the
  sign-off's prover could not try them while the RTL held the crossbar
  memory. One of them removes the reset term from the enable of the
  correlator's sequence gate, which the bench cannot see, because those
  registers start at 0 in the simulator; the four-state run passes on it too.
  The later runs caught 29 of 30 and 20 of 20.
- The top's power follows the lane's. The whole run of ``ymir_ec_power`` over
  the fourth run's lane gave SIGNOFF OPEN, 28 passed, with the power goal and
  the lane's level open: 267.59 mW against 267 mW (eight lanes at 33.186 mW and
  2.10 mW of the top's own logic), static drop 1.776% against 1.8%, setup
  +73.9 ps, hold +8.9 ps, mutants 29 of 30 and 20 of 20.
