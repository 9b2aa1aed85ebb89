Release 1.1 ECO
===============

Release 1.1 holds automatic allocation to integration lengths of at least 2^7
symbols (Interface specification, Automatic allocation). The change is made on
the routed lanes of release 1.0, the base revision in ``build/ymir_lane`` and
the extended-temperature revision in ``build/ymir_lane_eco``, by one scripted
stage. ``make search-lane search-lane-eco`` writes the revised lanes to
``build/ymir_lane_search`` and ``build/ymir_lane_eco_search``. The tops keep
their 1.0 layout, and ``make search-top search-top-eco`` gives each of them the
revised lane's views and a GDS with the revised lane merged in. Each of the four
is judged by its own sign-off configuration, whose ``[frozen]`` table compares
it with the 1.0 database it starts from.

The edit
--------

Two syntheses of the lane share only their register names, so the ECO is not
taken from a difference of netlists. The script edits the routed netlist at
the three places that the change touches and keeps every other cell:

.. list-table::
   :header-rows: 1

   * - Where
     - 1.0
     - 1.1
     - New cells
   * - ``average_shift[2:0]`` input gates
     - K taken at the fill's end
     - K | (!MANUAL & !K[3]), which is max(K, 7) in automatic allocation
     - one AND2 beside the registers, one OR2 beside each input gate
   * - ``walking`` input gate (OA331)
     - set at the total
     - set at the apply, cleared while a window integrates with a length under 7
     - AO31 and OR2 beside ``average_shift`` for the long-window term, two AO21
       beside the gate
   * - everything else
     - unchanged
     - unchanged
     - none

The walk's own path into ``walking`` keeps its place in the OA331, so the
lane's slowest paths are those of 1.0. The gate's first group and last input
take ``reset | long & (apply | walking)``, and the total's pin of its second
group takes ``reset | apply & long``, where ``long`` is
``average_shift >= 7 | !integrating``.

``scripts/search_points.py`` finds the nets to connect by their function, not
by name. It simulates the routed netlist from random register and port values
with the cells' Liberty functions and takes each net that equals the wanted
signal on all 4,096 samples: the apply and total decodes of ``tick``, the
lane's reset, the true values of ``average_shift`` and the K bits, and the
complements of ``integrating``, MANUAL and K[3]. It fails when a net or an
input gate is not found in the expected form. Where a signal has buffered
copies, ``flow/scripts/search_eco.tcl`` takes the copy whose driver lies
nearest the new cell. The new cells are placed on their anchor cell and
legalized into free sites with every 1.0 cell locked. The 23 nets whose pins
changed lose their wires and are routed again, and fill goes back.

The stage needed no timing repair. A first version that placed each new cell
at the centre of its nets, and wired the long-window term from the registers'
QN pins across the lane, ran the input nets of the new cells to 236 ps of
transition and took the walk's path to 13.3 ps of setup slack. The cells were
then placed beside the gate they serve, the long-window term formed beside
``average_shift``, and the walk's path kept out of the new cells.

Results
-------

Figures are those of the stage's own timing check on OpenROAD's extraction,
at the repair corners (``make search-lane search-lane-eco``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.0
     - Base, 1.1
     - Extended temperature, 1.0
     - Extended temperature, 1.1
   * - Instances added / removed / resized / moved
     - 
     - 8 / 0 / 0 / 0
     - 
     - 8 / 0 / 0 / 0
   * - Share of the start's instances
     - 
     - 0.02% (limit 0.5%)
     - 
     - 0.02%; 0.06% from the 1.0 base (limit 3%)
   * - Hold-buffer area
     - 1.01%
     - 1.01%
     - 1.03%
     - 1.03% (limit 8%)
   * - Setup WNS at SS
     - +39.6 ps
     - +39.6 ps
     - +39.6 ps
     - +39.6 ps
   * - Hold WNS at FF
     - +5.1 ps
     - +5.1 ps
     - +5.1 ps (10 ps uncertainty)
     - +5.1 ps (10 ps uncertainty)
   * - Worst data-net transition
     - 90.2 ps
     - 90.5 ps
     - 90.2 ps
     - 90.3 ps

Equivalence
-----------

``make search-equiv`` proves each revised lane's routed netlist equal to a
reference from the patched RTL, with ``scan_en`` at 0 and guided by the
patched RTL's synthesis: both EQUIVALENT. ``make search-equiv-fault`` runs the
same proof on the routed netlist of release 1.0, which the checker refutes
(NOT-EQUIVALENT, exit 1), as it must. Sign-off's own equivalence check of each
1.1 lane configuration compares the final netlist with the synthesis of the
patched RTL as well.
