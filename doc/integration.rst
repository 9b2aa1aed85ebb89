Integration notes
=================

``ymir_ec`` is delivered as a hardened block in two revisions. The base
revision is timed with 5 ps of hold uncertainty and 150 ps on data nets. The
revision of the extended-temperature part is an ECO on copies of the routed
base, timed with 10 ps of hold uncertainty and 100 ps on data nets. Both have
the same outline, pins, clock trees and macros.

Views
-----

``make handoff`` writes one folder a revision (``build/handoff/base`` and
``build/handoff/eco``), with one folder a level in each. ``make
handoff-search`` writes the folders of release 1.1 in the same form
(``build/handoff/search`` and ``build/handoff/eco_search``). Release 1.1 keeps
the outline, pins, LEF, clock trees and scan chains of release 1.0 at both
levels, and the tops' own layout and netlist; the lanes' netlist, layout,
parasitics and timing views change.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``6_final.gds``
     - layout, with the lanes' layout merged into the top's
   * - ``6_final.v``
     - routed netlist
   * - ``6_final.spef``
     - extracted parasitics, from OpenROAD's extraction as sign-off reads them
   * - ``LEVEL.lef``
     - abstract: outline, pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing views at SS, FF and TT
   * - ``LEVEL.MODE.CORNER.sdc``
     - constraints of mode ``func`` or ``shift`` at corner SS, FF or TT
   * - ``LEVEL.ports.CORNER.sdc``
     - port budgets at that corner, read by the mode's file
   * - ``eco/LEVEL.MODE.CORNER.sdc``
     - the ECO revision's constraints, which read the base's and tighten them
   * - ``SHA256SUMS``
     - checksums of the folder

The interface specification, the budgets and the pin order go with each
revision. The GDS structures carry zero dates and the SPEF an empty ``*DATE``,
so that the layout and parasitics written again from the same database have
the same checksums. Each timing view is written in a session with that corner alone,
from the functional constraints without the ports' driving cell, so that a
view's clock-to-output is its own corner's. A view carries the level's own
clock tree from its ``clk`` pin, and its clock source latency is zero. The
top's views leave out path exceptions given with ``-through`` or ``-to``, so
they can be tighter than the layout.

Release 1.2 keeps the lane's outline, pins, pin order, LEF and macro places and
lays the lane out anew, and the tops keep their 1.0 layout; the
extended-temperature top adds two repair cells. Its lane also has a set of
timing views for each sign-off mode, ``views_func`` and ``views_shift``, each
with the LEF and the Liberty views at SS, FF and TT (``make
power-mode-views``). Each set is written from the lane's own constraints of
its mode, so ``scan_en`` and ``test_mode`` are held at 0 in the functional set
and at 1 in the shift set, and the arcs at ``rst_n`` take only that mode's
reset path. The shift set also leaves the clock gates' scan enable
undetermined, as the shift constraints do. A chip that times the lane in one
mode should read that mode's set. The views of all modes leave the test pins
free and are the ones the top's sign-off reads, since it times both modes over
one set; in the functional mode they are pessimistic at ``rst_n``. The LEF is
the same in every set. Over the functional set every lane pin of the top is
timed within 2 ps of flat timing, except the setup of ``rst_n`` on the path
from the top's ``rst_n`` pin. That path is bounded with
``-ignore_clock_latency``, so over any view it gains the lane's clock
insertion delay (Lane pin timing through the views of each mode, Differences
over the limit). The 1.2 lane's clock reaches its registers later than release
1.1's (Release 1.2 lane power recovery, What stays open), which the 1.2 views
carry.

Constraints
-----------

The constraints in a hand-off folder read no file outside it. A timing session
takes one file a mode and corner, such as ``ymir_lane.func.SS.sdc``, or
``eco/ymir_ec.shift.FF.sdc`` for the ECO revision's top in shift mode at FF,
with the kit's Liberty of that corner and, at the top, the lane's view of the
same corner from the lane's folder. ``make handoff`` writes every file, and
its first line says so.

The port budgets count from the clock arrival at one register clock pin of the
level (``-reference_pin``). Sign-off takes the pin nearest the mean arrival of
the clock at the level's own registers, one corner at a time, and ``make
handoff`` records the pin so chosen on the folder's netlist and parasitics. One
pin for all three corners moved the lane's port slacks up to 1.9 ps from
sign-off's (the top's up to 0.4 ps), so each corner has its own files. Each
file names its pin, the ``CLK`` pin of a register of the level, and a
layout's pins change with its clock tree.

In shift mode the files also leave the scan enable of the clock gates
undetermined (``set_logic_dc``). The kit's Liberty makes a gate's falling clock
arc conditional on its enables, and with the scan enable at 1 the timer drops
the gate's rising arc and so the clock of the registers behind it. Sign-off
reads its own copy of that Liberty, without the condition.

``make handoff-check`` times each folder on its own in OpenSTA, one session a
mode and corner, and compares the worst setup and hold slack at every port with
sign-off's, which it must match within 1 ps. In the release run of commit
fae66ce every port with a timed path, at both levels of both revisions,
matched within 0.001 ps at SS, FF and TT. The clocks, ``scan_en`` and ``test_mode`` (held by case
analysis) and the lane's unread ``cfg_wdata[31:28]`` have none.

Pins and budgets
----------------

The pin order of both levels, edge by edge, is in the pin order document,
generated from the routed layouts. ``rx_`` pins are on the west edge, ``ref_``
and the register port, clocks, resets and scan on the south edge, and
``err_`` and ``out_`` on the notch's two inner edges, lanes 0 to 3 on its
south edge and lanes 4 to 7 on its west edge. The top's pin budgets are 500 ps
for ``rx_``, 400 ps for ``ref_``, 600 ps for ``err_``, 450 ps for ``out_`` and
4 ns for the register port against ``clk_reg``. The lane's own port budgets
are derived in the budgets document.

Clocks
------

``clk`` (900 MHz) enters on the south edge and is balanced to the top's
registers and the lanes' ``clk`` pins. ``clk_reg`` is asynchronous to it and
runs at 100 MHz at most. It may run slower or stop, except while ``rst_reg_n``
is low. In shift mode both clocks run at 10 ns. The figures below are from the
own clock check at SS (``make clock-slew`` and ``make clock-slew-eco``) in the
release run of commit fae66ce, on the layouts that ``make handoff`` delivers:
the top laid out at commit 1f9cc18 on the lane of commit 0d9924c, and the ECO
revision of both. Insertion delay is the range of late arrivals, and skew its
spread.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Base, insertion delay (ps)
     - Base, skew (ps)
     - ECO, insertion delay (ps)
     - ECO, skew (ps)
   * - ``clk``, top registers
     - 428 to 467
     - 39
     - 434 to 476
     - 42
   * - ``clk``, lanes' ``clk`` pins
     - 175 to 206
     - 31
     - 179 to 214
     - 35
   * - ``clk``, registers inside a lane, from its pin
     - 266 to 295
     - 29
     - 264 to 292
     - 28
   * - ``clk_reg``, top registers
     - 99 to 101
     - 3
     - 101 to 104
     - 3

The ECO keeps the clock trees of both levels, so the two revisions differ only
in their parasitics. The base's SPEF is the flow's own extraction and the ECO
revision's is OpenROAD's, which sign-off uses.

Power
-----

On the sign-off workload at the typical corner the top draws 285.4 mW, of
which each lane draws 35.4 mW, its four SRAMs included at 2 mW each. The
static drop is 0.53% inside a lane and 1.90% from the bumps to the lanes' pins.
The bump grid assumed is the one given to sign-off: VDD and VSS bumps at a
48 um pitch over the L, each feeding the M9 straps under it at four points
(``signoff/ymir_ec.toml``). The top's supply pins are those M9 straps.

Equalizer
---------

The equalizer in the notch must keep the rules of the interface
specification (section Rules for the equalizer): the polarity of
``err_data``, errors in output order within eight symbols, the spacing rule,
and the discarding of owed errors while ``rst_n`` is low. ``rst_n`` must stay
low for at least two ``clk`` cycles, so that an equalizer that samples it on
``clk`` sees every core reset (Interface specification, Core reset alone).
The lane cannot detect a breach of these rules.

Test
----

``test_mode`` bypasses the reset synchronizers and ``scan_en`` selects the
scan inputs. Both are low in functional operation. There are 17 chains: chain
c passes through lane c / 2 and holds 2,937 to 2,961 flops, and chain 16 holds
the 82 flops of the ``clk_reg`` domain. SDFH scan flops have only an inverting
output, so a chain of odd length inverts.
