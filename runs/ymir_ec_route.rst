Top level through routing
=========================

``ymir_ec`` is taken from its synthesized netlist to a merged GDS on the
L-shaped die: placement, scan stitching, the clock tree, global and detailed
routing to M7, fill cells and the GDS with the lanes' own layout inside. The
lanes are read as the abstract and timing views of the routed lane. The
floorplan and global placement are described in the record Top-level floorplan
on the L-shaped die.

Before the routed lane existed, the top was brought up on an early view written
from the placed lane in a session of its own. Most faults below were found on
that view. The final layout was made again on the routed lane's views, from
synthesis on.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - What runs
     - Result
   * - Synthesis
     - the top with the lanes as black boxes, timed with the lane's slow view
     - 1,446 cells, 545 registers
   * - Floorplan
     - die from the lane's LEF, pins, scan flops, lanes, port buffers, strips, taps, grid and bumps
     - 539 scan flops, 6 plain flops, 93 bumps
   * - Global placement
     - routability driven, then the scan chains stitched by place
     - overflow 0.097, 17 chains
   * - Repair and detailed placement
     - buffering of long wires, chains checked
     - 4,596 cells, 613 um2
   * - Clock tree
     - strips opened and port registers locked, tree built, setup and hold repaired at both corners
     - 97 clock buffers, 437 hold cells
   * - Global route
     - repair on its parasitics, port registers checked against their strips
     - overflow 0, 192 mm, 1,593 buffers, 247 hold cells
   * - Detailed route
     - antennas, fill cells, extraction
     - 180 mm, 63,069 vias, 0 violations
   * - GDS
     - cells and the lane's GDS merged, with the memories allowed empty since they have no layout
     - one top cell, 8 lane instances

The flow repairs with its own copy of the constraints, in which ``scan_en`` and
``test_mode`` stay free so that ``scan_en`` is buffered and the scan links are
repaired for hold. That copy times paths from the two test pins, and the links
into the flops' scan inputs, at the shift period, since both pins are held by
case analysis in every sign-off mode. Hold is repaired at the slow and the fast
corner with 5 ps of uncertainty, to a margin of 20 ps, so that 8 to 10 ps are
left after routing for a later change. (Since the record Top hold-buffer area, the
tree stage repairs only failing ends and the margin is 10 ps, added once at
global route.) The platform has no rules for metal fill,
so only fill and decap cells are inserted.

Early lane view
---------------

The placed lane has no clock tree, and a timing model written from it gives the
clock pin the load of every flop (1,429 fF) and a minimum pulse width of 5.6 ns.
The tree builder then drove the lanes with 6.3 ns edges. The early view is
written instead after a trial tree that is built in the same session and never
saved, which gives a clock pin of 9.4 fF and an insertion delay of 245 to
258 ps at the slow corner. The routed lane's views have a clock pin of 2.4 fF
and an insertion delay of 286 to 323 ps (slow), 157 to 187 ps (fast) and 203 to
239 ps (typical), with the same outline of 104.166 by 104.490 um.

Scan chains
-----------

Chain 2l + c runs from ``scan_in[2l+c]`` through chain c of lane l and then
through the top's flops nearest the lane, to ``scan_out[2l+c]``. The top's flops
follow the lane's chain rather than lead it. Ahead of the lane they would drive
its ``scan_in`` pin, which the RTL joins to the port, and the lane's inputs
would then differ from the RTL in functional mode. Each lane takes the flops
nearest its outline, held to a fifth over an equal share, and each of its chains
the half nearer its ``scan_out`` pin. Chain 16 holds the 82 ``clk_reg`` flops.
No chain ends on a synchronizer's first stage, and the check after detailed
placement traces all 17 from port to port.

.. list-table::
   :header-rows: 1

   * - Chains
     - Top flops each
     - Wire along the top's part (um)
   * - 0 to 7 (lanes 0 to 3)
     - 34 or 35
     - 141 to 552
   * - 8 to 11 (lanes 4 and 5)
     - 23 to 35
     - 397 to 823
   * - 12 to 15 (lanes 6 and 7)
     - 11 or 22
     - 463 to 622
   * - 16 (``clk_reg``)
     - 82
     - 299

The six reset synchronizer flops (``DFFASRHQNx1``) are on no chain, since no
scan flop of the kit has an asynchronous clear. ``scan_en`` reaches its 548
loads through a tree of 110 buffers.

Clock tree
----------

``clk`` is balanced with the lanes' insertion delays counted. ``clk_reg`` gets
its own tree of five buffers for 84 flops. The figures below are at the final
parasitics. The lanes' registers are placed at the lane pin's arrival plus the
view's insertion delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Typical
   * - Mean arrival at the top's registers (ps)
     - 426
     - 258
     - 319
   * - Top registers against that mean (ps)
     - -13 to +23
     - -14 to +15
     - -13 to +17
   * - Lane registers against that mean (ps)
     - about +60
     - about +30
     - about +40
   * - Slowest clock edge at a register (ps)
     - 59
     - 31
     - 40

Faults and fixes
----------------

Test pins in the flow's constraints
   With both test pins free, paths from ``test_mode`` into the ``clk_reg``
   side were timed between the two clocks (-1,036 ps), and ``test_mode`` into a
   lane's ``rst_n`` had no time at all between the two pin budgets (-537 ps).
   The scan links were timed at the core period. Repair spent 3,649 buffers and
   2,151 hold cells on these paths and moved the clock arrivals by up to 200 ps.
   The flow's copy of the constraints now times the test pins into ``clk`` over
   nine cycles and into ``clk_reg`` within 10 ns, and the scan links over nine
   cycles.

Strips closed to the tree
   The strips were placement regions, and the tree builder kept its buffers out
   of them. The receive registers of lanes 0 to 3 and the port registers of
   lane 3 hung on leaf wires of up to 100 um, with edges of 140 ps and registers
   54 ps from the mean. The strips are now opened after detailed placement.
   Repair then moved one output register 20 um into a channel, which the check
   after global routing caught, so the port registers are locked where they
   stand once the strips open.

Holding the tree
   While the two faults above stood, the tree was built to a skew limit and
   held through repair by options of the router alone. Once both were mended
   the plain tree builder met the bound on the port registers (30 ps against
   the mean) by itself, so the flow no longer uses those options. The hold
   margin went from 10 to 20 ps, since routing took up to 8 ps of it without
   them.

Grid analysis at the end
   The final report stopped with PSM-0021, since the platform gives M8 and M9
   no resistance. The flow's wire values now give both 0.01 ohm per square.

Names with brackets
   The buffer added for ``scan_in[16]`` was named after the port, brackets
   included. The sign-off extraction could not match that instance in the DEF,
   so two nets had no parasitics and the power and drop analyses stopped.
   Added cells and nets now take names without brackets.

Lane inputs in functional mode
   With the top's flops ahead of the lanes, the 16 ``scan_in`` pins of the
   lanes were driven by top flops, and both netlist comparisons failed on them.
   The flops now follow the lanes (see Scan chains).

Static drop
   The drop from the bumps to the lanes was 2.96 % on VDD and 3.16 % on VSS,
   against 2 %. Sign-off draws each lane's current at the middle of its M5
   straps, which are 0.12 um wide, and two thirds of the drop lay in those
   straps between two M6 crossings. M6 and M7 now stand at a quarter of their
   former pitches (1.35 and 2.7 um, same widths). The drop script of sign-off,
   run on the floorplan, gave these figures for the alternatives.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - M6 at 5.4 um, M7 at 10.8 um, bumps at 48 um (sign-off)
     - 2.96 %
     - 3.16 %
   * - M6 at 2.7 um, M7 at 5.4 um
     - 2.17 %
     - 2.19 %
   * - and bumps at 36 um
     - 1.89 %
     - 1.74 %
   * - and M7 twice as wide
     - 1.92 %
     - 1.84 %
   * - M6 at 1.35 um, M7 at 5.4 um
     - 1.95 %
     - 1.68 %
   * - M6 at 1.35 um, M7 at 2.7 um (chosen)
     - 1.53 %
     - 1.31 %

The denser grid takes about half of the M6 and M7 tracks. Global routing uses
4 to 5 % of what is left on those layers and ends without overflow, though it
now estimates its tightest gcells at 114 % of what detailed routing can fill.
Detailed routing ends clean.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS slow (ps)
     - TNS slow (ps)
     - Worst hold, fast (ps)
     - Overflow
     - Router violations
     - Cells, area (um2)
   * - Early view without a tree, after the tree
     - -1,464
     - n/a
     - -1,533
     - not routed
     - not routed
     - n/a
   * - Trial tree, test pins free, after the tree
     - -259
     - -3,359
     - -1.2
     - not routed
     - not routed
     - n/a
   * - Skew limit of 30 ps, after the tree
     - -565
     - -10,550
     - -24.4
     - not routed
     - not routed
     - n/a
   * - Test pins bounded, strips closed, final
     - -51.5
     - n/a
     - 8.5
     - 0
     - 0
     - 10,389, 1,149 at global route
   * - Strips opened, scan links at the shift period, final
     - 0
     - 0
     - 9.8
     - 0
     - 0
     - n/a
   * - Routed lane's views, final
     - 0
     - 0
     - 10.6
     - 0
     - 0
     - 7,078, 814
   * - Chains after the lanes, registers locked, final
     - 0
     - 0
     - 9.5
     - 0
     - 0
     - 6,712, 787
   * - Dense grid, plain tree, hold margin 20 ps, final
     - 0
     - 0
     - 9.6
     - 0
     - 0
     - 7,267, 849

WNS and TNS are those of the sign-off modes at the slow corner, and the hold
slack the worst at the fast corner. Cells count neither taps nor fill. The
last layout holds 5,828 buffers (581 um2), of which 684 are hold cells
(56 um2).

Final timing
------------

At the final parasitics, with the routed lane's views:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - func
     - slow
     - 123.4
     - 42.2
   * - func
     - fast
     - 322.8
     - 9.6
   * - func
     - typical
     - 268.4
     - 21.5
   * - shift
     - slow
     - 246.4
     - 42.2
   * - shift
     - fast
     - 609.6
     - 9.6
   * - shift
     - typical
     - 503.9
     - 21.5

The worst setup path at the slow corner runs from lane 6's read data into the
read-data hold register of the register port, the next ones into the receive
registers and into lane 4's ``rst_n``. The worst hold paths at the fast corner
run from the ``err_data`` pins into their registers. M6 and M7 carry 30 % of the routed
wire.

Sign-off
--------

The whole sign-off run was made three times on the routed lane's views, each
after the lane's own whole run had finished. The first two found the faults
named above. The third, on the layout described here, passes 28 checks and
fails none on the layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Failed
     - Figures
   * - 1
     - parasitics, power, ir (names with brackets), equiv and rtl (lane inputs), levels (the lane's own run then failed), record
     - setup 104 ps, hold 10.1 ps
   * - 2
     - ir (VDD 2.96 %, VSS 3.16 %), record
     - setup 143 ps, hold 9.9 ps
   * - 3
     - ir on two pending rows that no longer fail, record open
     - setup 119 ps, hold 8.0 ps, drop 1.54 % (VDD) and 1.31 % (VSS)

From the third run:

.. code-block:: text

   PASS  slack        setup/func/SS 0.11919 ns, u_lane6/cfg_rdata[22] to u_reg_port.hold[22]$_DFFE_PP_/D
   PASS  clocks       port_skew/func/FF/clk 0.016036 ns (at most 0.05555); slew/func/TT 37.952 ps (at most 60)
   PASS  routing      0 violations, 0 opens, 0 shorts, 0 nets above M7
   PASS  drc          ran 258 rules; 734545 markers lie in 16 rules that stock blocks break too
   FAIL  ir           drop/VDD 1.5367 % (at most 2), 10.8 mV at u_lane5
                      drop/VSS 1.3139 % (at most 2), 9.2 mV at u_lane6
                      pending/drop/VDD: nothing fails under the pending row ymir_ec:ir:drop/VDD: remove the row
                      pending/drop/VSS: nothing fails under the pending row ymir_ec:ir:drop/VSS: remove the row
   OPEN  record       runs/signoff.csv has no row for ymir_ec
   SIGNOFF FAIL ymir_ec (not signed off): 28 passed; failed: ir; open: record

The drop itself is within its share. The check fails only on the two rows of
the pending list that were written for the earlier drop, and the record stays
open until the top's figures are recorded. The worst hold slack of sign-off is
8.0 ps at the fast corner (from ``err_data[8]`` into its register), so a little
less than the intended 10 ps is left for a later change. The design rules that
stock blocks break too are not judged, and their markers grew from 174,174 to
734,545 with the denser grid, nearly all in the via enclosure rules of V6 over
M7 and V7 over M8.

Unchecked and open
------------------

- The deck ran on 322 of the die's 1,610 windows, as sign-off draws them.
- The lanes are timed by their Liberty views, not flat. Their registers sit
  about 30 to 60 ps after the top's mean clock arrival, depending on the corner,
  which the top's repair covers with hold cells on the paths into the lanes.
- No simulation shifts a pattern through the 17 chains. The chains are traced
  port to port by the check after detailed placement only.
- The static drop inside the lanes is the lane's own share and is judged by the
  lane's run. At the top each lane draws its current at the middle of its M5
  straps, which makes the figure above a bound rather than an estimate.
- The bump feed points in the sign-off configuration are copied from the
  floorplan's list and must be copied again when the die changes.
