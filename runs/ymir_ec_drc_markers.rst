Stock-class DRC markers at the top
==================================

The top's grid joins M6 straps at a 1.35 um pitch to M7 straps at 2.7 um, and
both to the lanes' M5 straps and the M8 and M9 mesh above. On the signed-off
layout of commit 427ce7e the sign-off deck gave no judged marker, and 782,261
markers in 17 rules that stock blocks break too, which it does not judge. This
record names the vias behind those markers and changes the M7 straps so that
the grid's V6 cuts meet the rule they broke. Markers were sorted onto the via
cuts of the checked DEF with ``scripts/drc_markers.py``.

.. code-block:: text

   python3 scripts/drc_markers.py build/signoff/ymir_ec_drc/drc/violations.txt build/ymir_ec/6_final.def \
       --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
       --macro-lef build/ymir_lane/abstract/ymir_lane.lef --windows build/signoff/ymir_ec_drc/drc

Cause
-----

Nearly all markers lie in the AUX.2 rules of V2, V4, V5, V6 and V7, one for
each cut layer over the metal above it ("V6 must exactly be the same width as
M7 along the direction perpendicular to the M7 length"), which ASAP7 has
because its vias are self-aligned. The deck flags
a cut unless one of its edges lies on a vertical edge of the metal above, with
zero enclosure. In the layout a cut passes when at least one edge meets such
an edge, as the kit's VIA23, VIA45 and VIA67 do on minimum-width wires, and
fails otherwise. M7 runs vertically, so for V6 the test is the intended one.
M6 and M8 run horizontally, so for V5 and V7 the deck tests the line ends of
the metal above, and no cut inside a wire or strap can pass.

.. list-table:: Markers of the signed-off layout by rule and via
   :header-rows: 1

   * - Rule
     - Markers
     - Vias
     - Cuts marked
   * - V6.M7.AUX.2
     - 416,794
     - grid M6 to M7, default rule M7_M6, 4 by 7 cuts of 32 nm on 0.544 um M7
     - 99.5% (kit's VIA67 on signals: 0 of 1,471)
   * - V7.M8.AUX.2
     - 253,503
     - grid M7 to M8, default rule M8_M7, 21 by 7 cuts
     - 99.1%
   * - V4.M5.AUX.2
     - 45,321
     - 31,873 inside the lanes, 13,448 on the top's M2 to M5 stack (VIA45_1_2_58_58)
     - 95% of the stack's, 0 of the kit's VIA45
   * - V5.M6.AUX.2
     - 22,465
     - 19,707 on the kit's bar via M6_M5widePWR1p152, 2,728 on the kit's VIA56 on signals
     - 100% and 99.6%
   * - V2.M3.AUX.2
     - 21,948
     - 15,224 inside the lanes, 6,724 on the stack's VIA23_1_3_36_36 (its middle cut)
     - 32% of the stack's, 0 of the kit's VIA23
   * - 12 other rules
     - 22,230
     - none (M1, M4, M5, LIG and gate spacing inside cells and lanes)
     - 

Every via marker of the grid lies on VDD or VSS in about equal numbers. The
only signal vias marked are the kit's VIA56.

Three of the five rules are broken by geometry that every grid and the stock
flow share, and are rightly stock-class:

- V5.M6.AUX.2 by the kit's own VIA56 and by its bar via rule for M5 to M6,
  which is drawn so that the cut spans the M6 strap.
- V7.M8.AUX.2 by any via from M7 to an M8 wire or strap. The kit's VIA78 sets
  its 32 nm cut in an M8 pad of 54 by 40 nm and meets no M8 edge. The top
  routes no signal on M8, so no VIA78 stands in the layout to be counted.
- V2.M3.AUX.2 and V4.M5.AUX.2 by pdngen's M2 to M5 stack on 0.12 um M5 straps,
  which the platform's own grid uses. The gcd design through the stock flow
  and grid, with the platform's KLayout deck (whose rules are those of the
  sign-off deck, line for line) on its flattened GDS, gives 274 markers on
  67 um2. They include every V4 cut of the stack (108), 54 of its 162
  V2 cuts, and every cut of the M5 to M6 bar vias (16) and of the kit's VIA56
  (15), while its three VIA67 are clean. The lane's own grid gives the same
  pattern (7,619 and 3,668 markers, all on the stack).

V6.M7.AUX.2 is the grid's own. The kit's VIA67 passes, and its bar via rule
M7_M6widePWR1p152 draws a V6 cut of 288 by 32 nm across an M7 strap of exactly
0.288 um. On 0.544 um straps pdngen falls back to the default rule, whose cut
array stands clear of both strap edges in every column. That rule gave 28
cuts at each crossing, and the fourfold M6 and M7 density gave 16 times the
crossings, which is most of the growth from 174,174 markers.

Fix
---

The M7 straps are now 0.288 um wide, on the same centres and the same 2.7 um
pitch (``flow/scripts/top_pdn.tcl``). pdngen then takes the kit's bar via,
four cuts of 288 by 32 nm at each crossing, 46 nm apart under the kept
``-cut_pitch 0.078``, which also holds V6.S.1-2-3. The M7 to M8 arrays become
21 by 4 cuts, which lowers the V7.M8.AUX.2 count without meeting that rule.

Two other ways did not work at the floorplan. With the 0.544 um straps kept,
``-cut_pitch {0.512 0.078}`` was meant to set two columns on the strap edges,
but pdngen kept 11 nm of M7 enclosure and made one centred column. A
``-cut_pitch {0.096 0.096}`` on the M2 to M5 connection, meant to set the V4
cuts on the M5 edges, left out the stack altogether.

Results
-------

Each layout was built from the same synthesis netlist and lane. The flow is
repeatable here, since a rebuild of commit 427ce7e gave the signed-off DEF
byte for byte. Each run's deck checked 339 of the die's 1,692 windows of 9.877 by
9.787 um (0.03277 mm2 in all), drawn by sign-off. The draw differs from
layout to layout, so the counts are samples of the same size rather than of
the same places.

.. code-block:: text

   signoff run signoff/ymir_ec.toml --only drc,ir,grid -j 8 --out build/signoff/ymir_ec_drc
   PASS  grid         7 of 7 items passed, 56 s
   PASS  drc          3 of 3 items passed, 2681 s
           note: the deck ran on 339 of the die's 1692 windows; --seed draws others
           note: 254511 markers lie in 16 rules that stock blocks break too, and are not judged
   signoff run signoff/ymir_ec.toml --only ir,grid -j 8 --out build/signoff/ymir_ec_drc_ir
   PASS  ir           drop/VDD 1.8959 % (at most 2), 13.3 mV at u_lane5 (177.444, 181.174)
                      drop/VSS 1.7977 % (at most 2), 12.6 mV at u_lane3 (409.38, 65.05)

   earlier pitches, built in build/ymir_ec_pitch54 and checked in place of build/ymir_ec
   signoff run signoff/ymir_ec.toml --only drc,ir -j 8 --out build/signoff/ymir_ec_drc_pitch54
   FAIL  ir           drop/VDD 3.2541 % (at most 2), 22.8 mV at u_lane5 (177.444, 181.174)
                      drop/VSS 2.9311 % (at most 2), 20.5 mV at u_lane3 (409.38, 65.05)
   PASS  drc          3 of 3 items passed, 2253 s
           note: 189750 markers lie in 17 rules that stock blocks break too, and are not judged

.. list-table:: Before and after, with the earlier strap pitches for comparison
   :header-rows: 1

   * - Figure
     - M6 5.4 um, M7 10.8 um, 0.544 um wide
     - Signed off, M6 1.35 um, M7 2.7 um, 0.544 um wide
     - This change, M7 0.288 um wide
   * - Layout (DEF sha256)
     - cf87406
     - e69d53c
     - 777dcdb
   * - Stock-class markers
     - 189,750
     - 782,261
     - 254,511
   * - per mm2 of checked windows
     - 5.79 million
     - 23.9 million
     - 7.77 million
   * - V6.M7.AUX.2
     - 27,921
     - 416,794
     - 0
   * - V7.M8.AUX.2
     - 64,275
     - 253,503
     - 143,878
   * - V4.M5.AUX.2
     - 45,373
     - 45,321
     - 44,989
   * - V5.M6.AUX.2
     - 7,943
     - 22,465
     - 22,320
   * - V2.M3.AUX.2
     - 21,949
     - 21,948
     - 21,782
   * - Other rules
     - 22,289
     - 22,230
     - 21,542
   * - Judged markers
     - 0
     - 0
     - 0
   * - Static drop, VDD and VSS
     - 3.25 %, 2.93 %
     - 1.55 %, 1.52 %
     - 1.90 %, 1.80 %
   * - Setup at SS, hold at FF (flow's final report)
     - +111.5 ps, +10.4 ps
     - +47.6 ps, +8.8 ps
     - +105.3 ps, +9.9 ps

For comparison, the lane's own sign-off run gave 15,882 markers on 36 windows
(0.00335 mm2), 4.74 million per mm2, and the stock gcd 4.1 million. The earlier
top of 174,174 markers on 322 of 1,610 windows, on a die of 158,680 um2,
had 5.5 million per mm2, and its dense grid 23.1 million.

The change still leaves 64,761 markers more than the grid at the earlier
pitches. V7.M8.AUX.2 (79,603 more) follows the four times as many M7 to M8
crossings and V5.M6.AUX.2 (14,377 more) the four times as many M5 to M6
crossings, and the kit's own vias break both rules. V6.M7.AUX.2, with 27,921
markers at the earlier pitches, has none.

The drop rises by 0.35 points with the narrower M7 straps and the new via
arrays, and stays within the top's 2 %, with 0.1 point left. Should that
margin be needed, the same 0.288 um straps at a 1.35 um pitch gave 1.49 % on
both rails (``--only ir``, ``build/signoff/ymir_ec_drc_m7dense``) and also
routed clean. That grid doubles the M7 to M8 crossings, with about 290,000 V7
cuts in the windows of the run above, and the deck was not run on it. Global routing ends without overflow and with 38 %
more M7 resource (1,381,170 against 1,003,868), and detailed routing without
violations. In the flow's final report setup came out 58 ps better at the slow
corner and hold 1.1 ps better at the fast one.

Unchecked
---------

- Only drc, ir and grid ran on the new layout. Slack, routing, lvs and the rest
  of the top's sign-off, and the ECO revision built on this layout, must run
  again before the figures of the top run change.
- The deck checks a fifth of the windows. The shares of marked cuts are close
  estimates, since each window's place is taken from the shapes it holds.
- The drop needs the lane's sign-off report in ``build/signoff``, from which
  each lane draws its 35.44 mW. Without it the first run of this change loaded
  the lanes with nothing and read 0.43 %, and still passed.
- The via markers inside the lanes (46,248 on V2 and V4) are the lane's own
  and were not touched. No M8 signal via was counted, so the claim on VIA78 rests
  on its drawn geometry and on the same test failing for VIA56.
