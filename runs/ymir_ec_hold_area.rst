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
