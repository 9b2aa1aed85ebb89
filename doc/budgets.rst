Lane port budgets
=================

Every signal port of ``ymir_lane`` has a register right behind it, and every
such register talks to one register of ``ymir_ec`` through the top's channels
and strips. Each of these paths is timed in one ``clk`` cycle of 1111 ps and
is shared between the two levels. The lane's port budget is the top's part of
the path: an input delay is the time from the clock at the lane's registers
until the signal reaches the lane pin, and an output delay is the time that
the top needs from the lane pin to its own register. The lane is closed
against these budgets on its own, and the top is held to the same numbers at
the lane pins.

The budgets count from the mean clock arrival at the lane's registers, as the
sign-off command's helper ``at_mean_arrival`` gives it. Minimum delays are 0,
so the lane meets hold at its ports without credit from the top's wires.

Figures
-------

The figures are for the slow corner (SS, 0.63 V, 100 C), from the kit's
Liberty and the platform's wire values.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - Top register clock to output, t_cq
     - 85 ps
     - ``DFFHQNx2_ASAP7_75t_R`` driving a repeater
   * - Repeated wire, w
     - 0.5 ps/um
     - ``BUFx12f_ASAP7_75t_R`` every 150 um on M6 or M7, 48 ps a stage and 24 ps of wire RC
   * - Detour, m
     - 1.25
     - routes follow channels and strips instead of straight lines
   * - Fan-out to several lanes, t_tree
     - 20 ps
     - branches of the reference and register buses
   * - Read-data select at ``ymir_regs``, t_mux
     - 60 ps
     - three levels of AO cells
   * - Top register setup, t_su
     - 30 ps
     - measured 28.5 ps
   * - Late derate, k
     - 1.05
     - the sign-off derate on cells and nets
   * - Skew between top and lane registers, s
     - 30 ps
     - the sign-off bound on registers of port paths (ASAP7)

An input budget is s + k (t_cq + m w L + t_tree), and an output budget is
s + k (m w L + t_mux) + t_su, each rounded up to 10 ps, where L is the longest
straight distance from the top register to the lane pin over all eight lanes.

Distances
---------

The distances follow the top floorplan of the specification (section
Floorplan), with 100 um lanes, 10 um channels and the pins of the lane on the
edges that the specification names.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top register
     - Farthest lane pin
     - L
   * - ``rx_valid``, ``rx_sample``
     - west strip
     - west edge of lane 3, three lanes east
     - 340 um
   * - ``ref_valid``, ``ref_symbol``
     - south strip, one register for the four lanes of a port
     - south edge of lanes 6 and 7
     - 290 um
   * - ``err_valid``, ``err_data``
     - notch strips
     - east edge of lane 0 in the south arm and of lanes 4 and 6 in the west arm
     - 140 um
   * - ``out_valid``, ``out_sample``
     - notch strips
     - as for the errors
     - 140 um
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``
     - ``ymir_regs``, south strip
     - south edge of lanes 6 and 7
     - 400 um
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south strip (test mode takes the pins straight)
     - as for the register bus
     - 400 um

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
     - Worked out
   * - ``rx_valid``, ``rx_sample``
     - input
     - 350 ps
     - 30 + 1.05 (85 + 213) = 343
   * - ``ref_valid``, ``ref_symbol``
     - input
     - 340 ps
     - 30 + 1.05 (85 + 181 + 20) = 330
   * - ``err_valid``, ``err_data``
     - input
     - 220 ps
     - 30 + 1.05 (85 + 88) = 212
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - input
     - 410 ps
     - 30 + 1.05 (85 + 250 + 20) = 403
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - input
     - 410 ps
     - as the register bus
   * - ``out_valid``, ``out_sample``
     - output
     - 160 ps
     - 30 + 1.05 (88) + 30 = 152
   * - ``cfg_rdata``
     - output
     - 390 ps
     - 30 + 1.05 (250 + 60) + 30 = 386
   * - ``scan_out``
     - output
     - 390 ps
     - as the read data

All budgets hold in both modes. In shift mode the period is 10 ns, so they
only keep the scan and reset paths short. ``scan_en`` and ``test_mode`` are
held by case analysis in both sign-off modes, and their budgets count only in
the layout flow, which leaves them free so that the scan enable is buffered
and the shift paths are repaired for hold.

Every port takes a ``BUFx2_ASAP7_75t_R`` as its driver and drives 4 fF, as at
the top.

The lane's own part of a port path is the rest of the period, less 30 ps of
setup uncertainty: at least 670 ps from an input pin to the lane's register,
and 690 ps from the lane's register to an output pin. The lane registers its
inputs and outputs at the pins, so this part needs a port buffer and a short
wire, and the placed lane keeps over 350 ps of slack on every port path at
the slow corner.

Top-level pins
--------------

The pin budgets of ``ymir_ec`` (``rx_`` 500 ps, ``ref_`` 400 ps, ``err_``
600 ps, ``out_`` 450 ps, ``reg_`` 4 ns against ``clk_reg``) end at the top's
own port registers in the strips, so they do not enter the lane budgets.

Lane core
---------

The core is sized from the synthesized netlist, in which the flops are still
plain flops. The layout swaps every flop for its scan twin after the
floorplan, and the specification (section Floorplan) sizes the lane with its
scan flops, so each flop is counted at the area of its twin. A ``SDFHx1`` is
1.35 by 0.27 um against 1.08 by 0.27 um for a ``DFFHQNx1``, and the other
sizes differ alike, so each flop adds 0.0729 um2. The core is then the smallest square of whole
rows and sites that the cells and macros fill to 52%, and the die adds
1.08 um (four rows) on every side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells of the synthesized netlist
     - 27,786, of which 5,645 flops
   * - Cells and macros as synthesized
     - 5,013.9 um2
   * - Cells and macros with scan flops
     - 5,425.4 um2
   * - Core
     - 102.006 by 102.330 um (1,889 sites by 379 rows), 10,438 um2
   * - Die
     - 104.166 by 104.490 um
   * - Starting utilization after the scan swap
     - 52.1%

The floorplan check reads 52.1% rather than 51.98% because the floorplan's
timing repair sizes some cells up before the scan flops are swapped in. The
same count is made again from every new netlist, so the core follows the
synthesis.

Margins for a later change
--------------------------

A change of the routed lane may raise the hold uncertainty from 5 to 10 ps
and hold every data net to 100 ps of transition. Its hold buffers, together
with those that the layout already holds, must stay within 3% of the lane's
instances and 8% of its cell area. The layout keeps room for both limits.

Hold is repaired at the slow and fast corners with 5 ps of uncertainty and a
margin of 5 ps, which is the uncertainty that the change adds. The margin is
padded once, at global route. Behind the clock tree only failing ends are
repaired, because hold slacks move by several picoseconds between the
placement estimates and the global routes, and a margin padded on the
estimates was padded a second time at global route. The repair also pads
ends that meet the margin narrowly, which covers the step from the global
routes to the extracted wires. Sign-off reads a hold slack of 7.2 ps at the
fast corner, so a 10 ps uncertainty leaves every end met.

.. list-table::
   :header-rows: 1

   * - Hold margin
     - 0 ps
     - 5 ps
     - 10 ps
   * - Hold buffers
     - 780
     - 794
     - 973
   * - Share of the instances
     - 2.1%
     - 2.1%
     - 2.6%
   * - Ends under 10 ps at the fast corner, global routes
     - 3
     - 4
     - 0

A margin of 10 ps costs 180 more buffers for slack that the change does not
need, and leaves it 0.4% of the instances. In the routed lane the hold
buffers are 794 of 37,482 instances (2.1%) and 56.5 um2 of 5,067 um2 of cell
area (1.1%), which leaves the change about 330 buffers.

The top is repaired in the same way, with the hold cells ``HB*xp67`` freed at
both repairs and a margin of 10 ps at global route. The extra 5 ps cover the
step from the global routes to the extracted wires, which took up to 8 ps on
the top's long port wires. Most of the top's hold cells delay the paths from
its input ports, which must cover the 5% derate on a clock path of up to
495 ps, so hold cells are a much larger part of the top's own small cell area
than of a lane's. With this margin they are 7.4% of the top's own cell area
after the change (record Top hold-buffer area), where a margin padded twice
gave 9.7%.

Slew repair keeps 40% of the 150 ps limit in hand and so aims at 90 ps. After
extraction no data net is over 100 ps at the slow corner. A limit of 100 ps in
the layout's constraints did the same at 9% more cell area, because
timing-driven global placement then buffered every net near the limit.
