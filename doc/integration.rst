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
``build/handoff/eco``), with one folder a level in each:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``6_final.gds``
     - layout, with the lanes' layout merged into the top's
   * - ``6_final.v``
     - routed netlist
   * - ``6_final.spef``
     - extracted parasitics
   * - ``LEVEL.lef``
     - abstract: outline, pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing views at SS, FF and TT
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.ports.sdc``
     - constraints of the two modes and the port budgets
   * - ``eco/LEVEL.func.sdc``, ``eco/LEVEL.shift.sdc``
     - the ECO revision's constraints, which read the base's and tighten them
   * - ``SHA256SUMS``
     - checksums of the folder

The interface specification, the budgets and the pin order go with each
revision. Each timing view is written in a session with that corner alone,
from the functional constraints without the ports' driving cell, so that a
view's clock-to-output is its own corner's. A view carries the level's own
clock tree from its ``clk`` pin, and its clock source latency is zero. The
top's views leave out path exceptions given with ``-through`` or ``-to``, so
they can be tighter than the layout. The port budgets count from the mean
clock arrival at the level's registers through the sign-off command's SDC
helper (``/opt/signoff/sdc.tcl``), which a chip flow must replace with its own
reference.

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
registers and the lanes' ``clk`` pins. ``clk_reg`` (100 MHz) is asynchronous to
it. In shift mode both run at 10 ns. The figures below are from the own clock
check at SS (``make clock-slew`` and ``make clock-slew-eco``) on the layouts
that ``make handoff`` delivers: the top laid out at commit ec84ab1 on the lane
of commit 0d9924c, and the ECO revision of both. Insertion delay is the range
of late arrivals, and skew its spread.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Base, insertion delay (ps)
     - Base, skew (ps)
     - ECO, insertion delay (ps)
     - ECO, skew (ps)
   * - ``clk``, top registers
     - 461 to 496
     - 34
     - 464 to 506
     - 42
   * - ``clk``, lanes' ``clk`` pins
     - 208 to 219
     - 12
     - 210 to 225
     - 15
   * - ``clk``, registers inside a lane, from its pin
     - 266 to 295
     - 29
     - 264 to 292
     - 28
   * - ``clk_reg``, top registers
     - 98 to 102
     - 4
     - 99 to 102
     - 4

The ECO keeps the clock trees of both levels, so the two revisions differ only
in their parasitics. The base's SPEF is the router's own extraction and the ECO
revision's is OpenROAD's, which sign-off uses. The base layout read with
sign-off's extraction gives the ECO revision's figures.

Power
-----

On the sign-off workload at the typical corner the top draws 285.6 mW, of
which each lane draws 35.4 mW, its four SRAMs included at 2 mW each. The
static drop is 0.53% inside a lane and 1.55% from the bumps to the lanes' pins.
The bump grid assumed is the one given to sign-off: VDD and VSS bumps at a
48 um pitch over the L, each feeding the M9 straps under it at four points
(``signoff/ymir_ec.toml``). The top's supply pins are those M9 straps.

Equalizer
---------

The equalizer in the notch must keep the rules of the interface
specification (section Rules for the equalizer): the polarity of
``err_data``, errors in output order within eight symbols, the spacing rule,
and the discarding of owed errors while ``rst_n`` is low. The lane cannot
detect a breach of them.

Test
----

``test_mode`` bypasses the reset synchronizers and ``scan_en`` selects the
scan inputs. There are 17 chains: chain c passes through lane c / 2 and
holds 2,937 to 2,961 flops, and chain 16 holds the 82 flops of the
``clk_reg`` domain. SDFH scan flops have only an inverting output, so a chain
of odd length inverts.
