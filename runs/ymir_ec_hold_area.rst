Top hold-buffer area
====================

After the ECO, hold buffers must stay under 8% of cell area. Read over the
whole design, the hold buffers were 1.19% of the cell area, but the top's own
hold buffers were 77.6 um2 of its own 802.5 um2 of cells (9.67%), all from the
base layout's repair. This record covers the change of the top's hold repair
that brought the top's own share under the limit at both revisions.

Cause
-----

Most of the top's hold cells sit on the paths from its input ports to the port
registers. The port budgets count from the clock tree, so each such path must
cover 5 ps of uncertainty and the 5% early/late spread on a 460 to 495 ps
clock path, about 30 ps at the fast corner, which takes two to four cells.
Two things in the flow padded these paths further:

- The tree stage repaired hold to the full 20 ps margin on the placement
  estimates, and the global-route stage repaired again to 20 ps on its own
  parasitics, where 167 ends had moved under it. The margin was thus applied
  twice on many ends (sign-off hold +19.0 ps, +14.4 ps after the ECO, which
  added no hold cell).
- The flow's own repair at global route bars the kit's hold cells ``HB*xp67``,
  so its 475 cells were ``BUFx2`` and ``BUFx4``, which give a few ps each.

.. code-block:: text

   before, tree stage:   repair_timing ... -hold_margin 20 ... -hold
                         [INFO RSZ-0032] Inserted 447 hold buffers.
   before, global route: [INFO RSZ-0046] Found 167 endpoints with hold violations.
                         [INFO RSZ-0032] Inserted 475 hold buffers.

Fix
---

The top now repairs hold as the lane does. The tree stage repairs only the
ends that fail, with no margin. The global-route stage runs the flow's repair
from a hook of its own (the flow's incremental repair is skipped), in the same
order, with the hold cells freed for the hold step, and adds the margin there,
once. The margin is 10 ps: 5 ps for the ECO's step in uncertainty and 5 ps for
the step from global routes to extracted wires. Ends that routing takes below
that are left to the ECO, which repairs only those.

.. code-block:: text

   after, tree stage:    repair_timing -hold -hold_margin 0 -verbose
                         [INFO RSZ-0032] Inserted 367 hold buffers.
   after, global route:  [INFO RSZ-0046] Found 122 endpoints with hold violations.
                         [INFO RSZ-0032] Inserted 423 hold buffers.

Results
-------

Figures of the base are the top's whole sign-off run on the new layout
(``signoff run signoff/ymir_ec.toml -j 14 --record``, SIGNOFF PASS, 29 checks
passed); those of the ECO revision are its budget count and timing check
(``make top-eco``). The lane is unchanged. The worst hold end of the base is
now ``reg_addr[5]`` into ``u_reg_port.request_address[5]`` (+8.1 ps), and
the worst of the core clock ``err_data[48]`` into lane 6's error register
(+10.1 ps).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 25 s
   PASS  drc          3 of 3 items passed, 1373 s
   figures: ... cell_area_um2=781.91 ... power_mw=285.51 period_ns=1.111 setup_slack_ns=0.046805 hold_slack_ns=0.008092 ...
   SIGNOFF PASS ymir_ec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 4d72e08)
     - After
   * - Top's hold cells, base
     - 925 (309 BUFx2, 177 BUFx4, 439 HB)
     - 805 (6 BUFx2, 6 BUFx4, 793 HB)
   * - Top's cell area, base
     - 802.5 um2
     - 781.9 um2
   * - Hold cells added by the ECO
     - 0
     - 5
   * - Top's own hold-buffer area, ECO
     - 9.67%
     - 7.43%
   * - Whole design's hold-buffer area, ECO
     - 1.19%
     - 1.15%
   * - Hold WNS at FF, base, 5 ps (sign-off)
     - +19.0 ps
     - +8.1 ps
   * - Hold WNS at FF, ECO, 10 ps
     - +14.4 ps
     - +5.3 ps
   * - Setup WNS at SS, base (sign-off)
     - +58.4 ps
     - +46.8 ps
   * - Setup WNS at SS, ECO
     - +58.5 ps
     - +47.7 ps

The budget count of the ECO (``scripts/eco_budget.py``) now checks each
level's own cells as well as the design as a whole. ``make eco-budget-fault``
shows it failing on copies of the top's base and revision in which every 10th
repeater bears a hold buffer's name (12.89% of the top's own area, 1.25% of
the whole design's).

The margin leaves the top's own share 0.6 points under the limit. A later ECO
that needs many more hold cells at the top would cross it.

Paths behind the hold cells
---------------------------

Each of the 805 hold cells of the routed base top was sorted by the worst hold
path through it, and the slack of that path's end was read again with the
hold cells taken out (``make hold-cells``). The timing sessions load
``build/ymir_ec/6_final.odb`` with sign-off's parasitics, one mode and corner
a session, under both sign-off modes and, for cells that neither mode times,
the layout's own constraints. A cell is taken out by giving it and the wires
between two cells of one chain zero delay, so the extracted wires to and from
the chain stay as routed. The sessions read the same worst hold as sign-off,
+8.1 ps at FF and +27.3 ps at SS.

.. list-table::
   :header-rows: 1

   * - Path served
     - Cells
     - Area (um2)
     - Own area
     - Ends
     - Worst hold, routed (ps)
     - Worst hold without the cells (ps)
     - Ends failing without the cells
     - Cells at ends that keep 10 ps without them
   * - Input ports to their registers, ``clk`` (``rx_``, ``ref_``, ``err_``)
     - 633
     - 47.43
     - 6.07%
     - 208
     - +10.1
     - -52.7 (SS)
     - 201
     - 0
   * - Register port, ``clk_reg``
     - 41
     - 2.42
     - 0.31%
     - 39
     - +11.9
     - -8.9 (FF)
     - 6
     - 0
   * - Out of the lanes' pins
     - 62
     - 3.75
     - 0.48%
     - 24
     - +84.7
     - +35.8
     - 0
     - 62
   * - Into the lanes' pins
     - 0
     -
     -
     -
     -
     -
     -
     -
   * - Scan links
     - 59
     - 3.61
     - 0.46%
     - 33
     - +22.3
     - -16.8 (SS)
     - 2
     - 35
   * - Output ports
     - 6
     - 0.35
     - 0.04%
     - 6
     - +39.0
     - +26.9
     - 0
     - 6
   * - Register to register, ``clk``
     - 2
     - 0.12
     - 0.01%
     - 2
     - +81.1
     - +68.9
     - 0
     - 2
   * - ``scan_en`` tree, constant at sign-off
     - 2
     - 0.12
     - 0.01%
     - 2
     - +50.7
     - +35.0
     - 0
     - 2
   * - All
     - 805
     - 57.79
     - 7.39%
     - 314
     -
     - -52.7
     - 209
     - 107

The own area is the 781.7 um2 of the top's standard cells with signal pins.
The repair also sized 210 port buffers from ``BUFx2`` to ``HB1xp67`` and
``HB2xp67``. The budget count leaves them out, and they are 0.55 um2 smaller
than the buffers they replaced. With them back at ``BUFx2`` as well, the worst
hold at FF falls from -41.4 to -48.5 ps.

The input ports hold 82% of the hold-cell area, and without their cells 201
of their 208 ends fail at one corner or the other. The medians below show what
each such end must cover. A port launches at the early arrival at its
reference register, taken with the 0.95 derate, and its register captures at
the late arrival with the 1.05 derate. Both clock paths are 260 to 300 ps long
at FF and 420 to 485 ps at SS, and since the launch is a port, no common-path
credit comes back. The derates thus take 28 ps at FF and 45 ps at SS, three
quarters of the skew. Scan links carry the same derates but get 22 to 34 ps of
them back.

.. list-table:: Medians without the hold cells, ps
   :header-rows: 1

   * - Figure
     - Input ports, FF
     - Input ports, SS
     - Scan links, FF
     - Scan links, SS
   * - Launch clock (reference register for a port)
     - 259.2
     - 421.4
     - 257.6
     - 421.6
   * - Capture clock
     - 296.7
     - 483.4
     - 297.2
     - 484.6
   * - Of the difference, the derates
     - 27.8
     - 45.2
     - 27.7
     - 45.4
   * - Common-path credit
     - 0.0
     - 0.0
     - 22.5
     - 33.8
   * - Library hold time
     - 6.8
     - 9.9
     - 8.5
     - 13.8
   * - Data path without hold cells
     - 23.6
     - 51.4
     - 41.7
     - 91.7
   * - Hold slack without hold cells, 5 ps uncertainty
     - -23.1
     - -23.4
     - +13.7
     - +49.0

No cause lies in the timing of a lane pin or in a clock-tree setting. No hold
cell serves a path
into a lane pin. The paths out of the lanes start at the lane's ``clk`` pin,
120 ps into the tree at FF, and the lane's view adds about 230 ps of
clock-to-output that holds the lane's own tree, against a capture at 296 ps,
so these ends keep +53.5 ps (median) without their cells. Without the derates,
a port's reference register and its capture register are 10 ps apart at FF
and 17 ps at SS.

The cause of most of the area is the constraint on the input ports. A minimum
input delay of 0 from the derated reference means that the register driving a
port outside the block may change its output 5% of the clock latency ahead of
the mean arrival, with no clock-to-output at all. The top's own port registers
(``SDFHx1``) take 32 ps from clock to output at FF. An input delay adds to the
arrival one for one, so the slacks above give the effect of a larger minimum
exactly:

.. list-table:: Input-port ends without their hold cells
   :header-rows: 1

   * - Minimum input delay (ps)
     - 0
     - 10
     - 20
     - 30
     - 40
   * - Worst hold (ps)
     - -52.7
     - -42.7
     - -32.7
     - -22.7
     - -12.7
   * - Ends failing
     - 201
     - 187
     - 168
     - 81
     - 13
   * - Hold cells at those ends now
     - 621
     - 593
     - 537
     - 289
     - 51

The minimum delay is the project's rule for every port, so it is not wrong in
form, but as a floor it is unrealistic. A minimum of 30 ps, about one register's
clock-to-output, would leave 81 failing ends holding 289 of today's cells,
against 201 ends and 621 cells now. The value must be agreed with chip
integration, and the constraints are unchanged here.

The second cause is the global-route repair, which pads ends that already meet
its 10 ps margin. 107 cells (6.3 um2, 0.8% of the own area) sit at ends that
keep 10 ps without them, among them all 62 on the lanes' outputs. Timed again
on the global-route database with that stage's own constraints, both corners
and the hold cells at zero delay, these 24 ends had +10.0 ps or more at FF and
+62.3 ps or more at SS, so nothing in the constraints called for them. The
ECO's repair pads only the ends under its margin (Tools, ECO). On some ports
the repairs overshoot as well. Lane 2's error ports carry 240 to 282 ps of
hold cells at SS, and the worst of them keeps +74 ps at FF where 32 ps were
missing. These are the top's five worst setup paths (+46.8 ps).

The two ``scan_en`` cells sit on a net that both sign-off modes hold constant.
The layout's constraints leave ``scan_en`` free, and its ends keep +35 ps
without them.

The slack without the cells is an estimate. The extracted wires of each chain's
first and last hop stay as routed and the driver keeps the first cell's pin
load, and the tree stage's placement estimates, where the first 370 cells were
chosen, were not timed again.

On the layout with the narrower M7 straps
-----------------------------------------

The grid change of commit 1f9cc18 (record Stock-class DRC markers at the top)
laid the top out again, and its repair at global route placed 587 hold cells,
42.7 um2 or 5.44% of the top's own cell area, against 805 and 7.39% before.
``make hold-cells`` on that layout, with the parasitics of its sign-off run,
sorts them as follows.

.. list-table::
   :header-rows: 1

   * - Path served
     - Cells
     - Area (um2)
     - Own area
     - Ends
     - Worst hold without the cells (ps)
     - Ends failing without the cells
   * - Input ports to their registers
     - 480
     - 36.06
     - 4.59%
     - 210
     - -46.5 (SS)
     - 195
   * - Register port, ``clk_reg``
     - 43
     - 2.51
     - 0.32%
     - 43
     - -9.0 (FF)
     - 7
   * - Scan links
     - 41
     - 2.74
     - 0.35%
     - 18
     - -22.1 (FF)
     - 7
   * - Output ports
     - 16
     - 0.93
     - 0.12%
     - 16
     - +54.3
     - 0
   * - Out of the lanes' pins
     - 3
     - 0.20
     - 0.03%
     - 3
     - +60.5
     - 0
   * - Register to register, ``clk``
     - 2
     - 0.12
     - 0.01%
     - 2
     - +26.7
     - 0
   * - ``scan_en`` tree, constant at sign-off
     - 2
     - 0.15
     - 0.02%
     - 1
     - +10.8
     - 0

The causes are those found above. The input ports' minimum delay of 0 against
the derated reference still takes 82% of the hold-cell area, and a minimum of
30 ps would leave 39 of their ends failing, holding 105 of today's cells.
The repair at global route placed far fewer cells on the lanes' outputs (3
against 62) and still pads some ends that keep the 10 ps margin without their
cells (the output ports' 16 and 13 on scan links).
