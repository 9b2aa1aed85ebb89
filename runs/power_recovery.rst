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
   * - M7. A clock gate for each of the correlator's two accumulator
       clusters and one for the LMS backlog, each on the exact condition that
       loads its registers
     - 0.09 mW
     - after M6 the accumulators (416 flops, 0.150 mW) ran on the one gate of
       both clusters, open on 30% of the edges where each cluster loads on
       15%, and the backlog (20 flops, 0.022 mW) took every edge for a value
       that changes on 0.1% of them
   * - M8. Threshold recovery on the routed lane: each combinational data
       cell in LVT or SLVT whose paths keep 30 ps of setup slack at SS takes
       the RVT cell of its footprint (an SLVT cell may stop at LVT)
     - 0.07 mW
     - after M6, 21,000 LVT and SLVT cells drew 1.66 mW, 5,400 of the SLVT
       cells with 40 ps or more to spare; an SLVT cell draws 10 to 20% more
       internal power than its RVT twin and, on this lane, about 80 times its leakage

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

M8 was estimated on the routed lane of the fourth sign-off run below, with
that run's activity, before any RTL change: the recovery at margins of 40, 35
and 30 ps swapped 6,010 to 6,339 cells and gave 33.122, 33.120 and
33.117 mW, 0.064 to 0.069 mW off, with the worst setup slack unchanged or
better (29.4 to 30.0 ps) and no slew or capacitance limit broken. Its first
version judged each swap by the paths through the cell alone, and left the
worst path 0.65 ps worse: the timer keeps the worst slew at a pin from any of
its arcs, so a slower cell beside the worst path slowed the next cell on it.
Each swap now also keeps the slack at the outputs of the cells that the cell
drives and of its drivers. The recovery is the stage between detailed routing
and fill (``flow/scripts/power_vt_recover.tcl``): it times the routed lane on
OpenROAD's extraction under the flow's constraints, keeps the clock tree, the
clock gates, the registers and the hold cells as they are, and holds every
data net at the 90 ps of its repair or at its slew before the swap. M8 alone
left the lane 0.017 mW over its target, so M7 was added.

M7 gates by the exact load conditions, so the gated registers hold their 1.1
value in every cycle. With the flow taking minutes, the lane with M7 and M8
was routed and signed off first (runs 5 and 6 below); the clock-tree stage
estimate of M7 against M6 follows in the estimates' table of the record's
last section.

Layout
------

.. figure:: ../doc/images/ymir_lane_power.png
   :width: 480

   The routed 1.2 lane of the sixth and seventh sign-off runs, written by ``make power-image``.

The lane is laid out anew from the 1.2 RTL by the lane's own flow settings
(``make power-lane``), in the 1.1 outline, with the macros where the flow
puts them for that outline, which is where the 1.1 lane has them, and every
pin where the 1.1 lane's pin placement put it. A first layout let the pin
placer place the pins, which moved 49 of them; the pins are now taken from
the released lane's placement.

Sign-off
--------

Seven whole runs of ``ymir_lane_power`` were made, each of the first six on a new layout:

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
   * - 5
     - M7 with each cluster's accumulators written into the one array, and M8
     - 33.081 mW
     - FAIL: rtl (the accumulator array, written on two clocks, read as a
       memory that it could not map), goals (the power row still listed)
   * - 6
     - each accumulator one register in its own branch (commit 835d812)
     - 32.948 mW
     - FAIL: goals (nothing failed under the power row, which was then
       removed), record (wire length 2.0028e+05 um against 2.07e+05 recorded)
   * - 7
     - the sixth run's layout, the power row removed, the record renewed
     - 32.948 mW
     - PASS

The seventh run is the one that stands:

.. code-block:: text

   PASS  goals        3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ymir_lane_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (TT, workload)
     - 1.1
     - 1.2, fourth run
     - 1.2, seventh run
   * - total
     - 36.830
     - 33.186
     - 32.948
   * - clock network
     - 1.906
     - 1.015
     - 0.969
   * - registers
     - 4.297
     - 1.674
     - 1.577
   * - combinational
     - 2.732
     - 2.603
     - 2.509
   * - macros
     - 27.894
     - 27.894
     - 27.894
   * - internal
     - 24.982
     - 22.204
     - 22.052
   * - switching
     - 3.286
     - 2.429
     - 2.361
   * - leakage
     - 0.562
     - 0.553
     - 0.535
   * - logic
     - 8.935
     - 5.292
     - 5.054

By cell class (``runs/power_breakdown.rst``, seventh run), in mW: scan flops
4.297 to 1.577, clock buffers and gates 1.906 to 0.969, data cells 1.791 to
1.635, repair buffers 0.914 to 0.800, hold cells 0.027 to 0.073. The
accumulators draw 0.088 mW against 0.150 mW in the fourth run, and the
backlog 0.000 against 0.022. The other figures of the seventh run: setup
+30.1 ps at SS, hold +8.6 ps at FF, static drop 0.53%, lines 99.6%, branches
95.8%, mutants 29 of 30 and 19 of 20, 37,217 placed cells, 53 clock gates and
1,064 clock cells.

In the fourth run, M6 took 0.14 mW off the registers against the third run,
but that layout's clock tree had 1,129 cells against 1,056 and its hold repair
1,082 cells against 789, which gave back 0.10 mW. From one layout to the next
the same RTL and settings moved the figure by up to 0.18 mW (runs 1 to 3).

M7 at the clock-tree stage of the seventh run's layout, against the M6
layout's own clock-tree stage above (``make power-estimates``), in mW:
registers 1.637 to 1.598, clock network 0.949 to 1.027, combinational 2.589 to
2.587, logic 5.176 to 5.211. The registers fell as expected, but this
layout's tree drew 0.077 mW more at that stage, within the layout's spread;
after routing, sign-off's clock network is 0.969 mW against the fourth run's
1.015 mW. Sign-off to sign-off, M7 and M8 took 0.238 mW off (33.186 to
32.948 mW).

The 1.0 ECO scripts were tried on the routed base of each run. On the fourth
run's (``make power-lane-eco``) they made 27 cells added and 1 resized, 28
changes or 0.07% of the base's 39,411 instances against 3%, with hold buffers
at 1.50% of the cell area against 8%; on the seventh run's base, 22 cells
added (0.06% of the base's 39,055 instances) and 1.35%. Release 1.0's ECO made 17 changes at 1.03%.

The whole runs of ``ymir_lane_eco_power`` on the fourth run's revision gave
SIGNOFF FAIL and then OPEN, on the power goal alone (33.187 mW). On the
seventh run's revision, with the power row removed and the record renewed, it
gave SIGNOFF PASS, 29 passed: 32.948 mW, setup +30.3 ps, hold +5.1 ps at 10 ps
of uncertainty, 22 instances changed (0.059% against 3%), mutants 29 of 30 and
19 of 20.

The base top of release 1.0 over the 1.2 lane's views (``make power-top``)
needs no repair, and its DEF equals the 1.0 top's (``make power-top-same``).
Over the extended-temperature views four lane pins of the 1.0 revision come
out over its 100 ps transition limit, so the 1.0 ECO scripts repair a copy of
it (``make power-top-eco``): 2 cells added, and the whole change from the
routed 1.0 base top is 3 (2 added, 1 resized; 0.02%), with hold buffers at
5.44% of the top's own cell area and 1.62% with the lanes.

Over the fourth run's lanes the tops' runs gave SIGNOFF OPEN and FAIL, on the
power goal (267.59 mW against 267 mW) and on the level check of the lanes'
earlier runs. Over the seventh run's lanes, with the power rows removed and
the records renewed, both gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS ymir_ec_power: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ymir_ec_eco_power: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ymir_ec_power``
     - ``ymir_ec_eco_power``
   * - workload power at TT (goal 267 mW)
     - 265.68 mW
     - 265.69 mW
   * - static drop (goal 1.8%)
     - 1.763%
     - 1.763%
   * - setup at SS
     - +23.0 ps
     - +22.8 ps
   * - hold at FF
     - +8.9 ps
     - +5.1 ps at 10 ps of uncertainty
   * - top cells changed
     - 0
     - 0.028%
   * - lines, branches
     - 99.7%, 95.6%
     - 99.7%, 95.6%
   * - mutants (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The tops' setup fell from +73.9 ps over the fourth run's lanes to +23.0 ps.
The worst path now starts at a lane's ``cfg_rdata[25]`` pin (clock to output
617.6 ps at SS in the view) and ends at the register port's ``hold[25]``: the
threshold recovery kept every lane path within the lane's own port budget,
and at the top that path keeps 23 ps. Flat timing of the base gives +22.3 ps
(``make flat-timing-power``).

What stays open
---------------

- The power targets are met from the seventh run on: 32.948 mW a lane
  against 33.1 mW in both revisions, 265.68 and 265.69 mW at the tops against
  267 mW, with a static drop of 1.763% against 1.8%. What remains of the
  logic is the datapath's own switching: the segment windows, which shift
  every symbol (0.34 mW), the products (0.36 mW), the repair buffers that hold
  data nets to their 90 ps aim (0.80 mW) and the clock trunk that reaches the
  53 gates.
- The proofs of the 1.2 RTL against 1.1 do not pass. The register-paired
  equivalence (``make power-equiv``) ends INCONCLUSIVE: the equivalence checker
  counts the new gates as registers without a partner, and the allocator's
  sweep gate covers 1.1's load condition of its snapshot only on reachable
  states. The sequential miter (``make power-formal``) was recorded as holding
  for 24 steps from reset with its induction open; run again on the final
  RTL and on that of commit 2eaecdb (M6), it ends with a counterexample at
  step 9. There the reset pin falls again between a strobe and the read of
  its products, and the hold view compares 1.2 products that their gates had
  not yet loaded with 1.1's; no lane output differs in the trace. Whether the
  miter must keep the reset rules there, or the hold view must leave out
  cycles in reset, is not settled, so the proof stands failed. Its fault run,
  sums a cycle late, is refuted (``make power-formal-fault``). The 1.2 netlists are
  proved against the 1.2 RTL by sign-off's equiv check, and the locked bench
  passes on the 1.2 RTL and netlists.
- The clock reaches the registers later than in release 1.1
  (``make power-clock-insertion``, seventh run's layout, both revisions): at
  SS the earliest register 253.7 ps against 215.4 ps and the latest 350.8 ps
  against 292.2 ps, at FF 134.6 and 184.5 ps against 115.9 and 162.0 ps, all
  over the 10 ps allowed. The fourth run's layout was 49 to 67 ps late at SS
  and 23 ps at FF, the third run's 29 to 32 ps at SS and 9 to 11 ps at FF.
  Each gate adds its own delay and a stage behind it, and the tree balances
  the ungated registers to the gated branches. Three tree settings were tried
  at the clock tree stage, with placement parasitics: sink clusters of 10 and
  40 put the latest register 32 and 12 ps later, and a 30 ps aim for clock
  transitions brought it to 14 ps over release 1.1's at SS (326 against
  313 ps at that stage), for 66 more clock buffers, while a 25 ps aim was
  later again (385 ps); none was kept. A later lane clock takes setup slack
  from the top's paths at the lane pins and adds hold slack; the tops keep
  their hold.
- In the first run four of 30 and three of 20 mutants survived, since the
  sign-off's prover could not try them while the RTL held the crossbar
  memory. One of them removes the reset term from the enable of the
  correlator's sequence gate, which the bench cannot see, because those
  registers start at 0 in the simulator; the four-state run passes on it too.
  The second to fourth runs caught 29 of 30 and 20 of 20.
- In the seventh run's draws, the lanes keep two survivors: the allocator's
  sweep gate with its enable held at 1, which leaves every register's value
  as it was and shows only in power, and the history write enable with its
  strobe term held at 1, which also writes the macro between strobes while
  the symbol pointer stands at 7, at the same address. The tops' draws keep
  the ``!strobe`` term of the lane's backlog decrement held at 1 (the
  backlog's gate is closed in the cycles where that term matters, but the lag
  and reach registers, which take every edge, follow the wrong next value for
  that cycle) and the register port's ``done_taken`` term held at 1. The
  sign-off's mutant runs compare the bench's outputs only. ``make
  power-mutant-faults`` plants each of the three lane survivors in a copy of
  the 1.2 RTL, and the project's bench fails the workload run first on an RTL
  assertion: the history's ``write_enable |-> strobe``, and two assertions
  added after the seventh run, ``sweep_gate_closed`` (the sweep gate is closed
  outside a sweep end and its tick) and ``lag_follows_backlog`` (lag and reach
  follow the held backlog). The two assertions left the synthesized netlist
  byte for byte as it was, so the layouts and runs above stand; the release
  run judges the RTL with them. The register port's survivor lies in release
  1.0's top RTL, which release 1.2 does not change, and has no check of its
  own.
