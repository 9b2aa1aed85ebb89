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
