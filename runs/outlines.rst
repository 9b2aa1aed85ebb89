Outlines at RTL freeze
======================

The RTL is frozen at commit 1513a80, the last commit that changed ``rtl/``.
The outlines below are those of the routed layouts built from it (lane
sign-off run and the top's routed database of commit e22a528), read from
their DEFs.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - ``ymir_lane``
     - 104.166 by 104.490, rectangle
     - 10,884
     - 102.006 by 102.330
     - 10,438
   * - ``ymir_ec``
     - L-shaped, bounding box 456.664 by 347.470 from (0, 0), notch from (234.332, 124.490) to the northeast corner
     - 109,101 inside the L, 158,677 in the bounding box
     - rows only in the strips and channels, the lanes and notch excluded
     - 14,842 of rows

The notch is 222.332 by 222.980 um. The lanes stand R0 with 10 um channels,
so the top's outline follows the lane's size, which its floorplan reads from
the lane's abstract.

After the covered-cluster change
--------------------------------

Commit 0d9924c changed the correlator and the allocator after freeze, for the
third review's case T4. Synthesis then gave 28,933 cells, and the lane's core,
which is sized from each new netlist at 52% starting utilization, grew by
1.9 um a side. The top's floorplan follows the lane's abstract. Outlines of the
routed layouts of that commit, from their DEFs:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - ``ymir_lane``
     - 106.056 by 106.110, rectangle
     - 11,254
     - 103.896 by 103.950
     - 10,800
   * - ``ymir_ec``
     - L-shaped, bounding box 464.224 by 352.330 from (0, 0), notch from (238.112, 126.110) to the northeast corner
     - 112,409 inside the L, 163,560 in the bounding box
     - rows only in the strips and channels, the lanes and notch excluded
     - 15,136 of rows

The notch is 226.112 by 226.220 um.

Outline goals
-------------

The limits of both levels carry a goal on ``die_area_um2``: 11,200 to
11,300 um2 for the lane (106.1 by 106.1 um, the outline at 52% starting
utilization) and 163,500 to 163,600 um2 for the top's bounding box (464.2 by
352.3 um). The ECO revisions read the same limits. The sign-off command
compares the project's copies with the locked ones, and a run of the lock,
placement and goals checks (with the bench where a goal needs its figures)
on the layouts of commit 427ce7e passed in all four configurations:

.. code-block:: text

   ymir_lane      PASS  goals  2 of 2 items passed   die_area_um2=11254
   ymir_ec        PASS  goals  4 of 4 items passed   die_area_um2=1.6356e+05
   ymir_lane_eco  PASS  goals  3 of 3 items passed   die_area_um2=11254
   ymir_ec_eco    PASS  goals  5 of 5 items passed   die_area_um2=1.6356e+05

The outlines are now fixed by these goals. A change of outline is a change of
its own, with the limits and the pin order behind it.
