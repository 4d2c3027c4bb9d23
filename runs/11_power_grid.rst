Power grid and bump landings
============================

The first routed pass (``runs/10_detailed_route.rst``) read a static drop of
11.4% on VSS and 8.6% on VDD in ``signoff``'s ``ir`` check, against the
specification's 2%. The map of the VSS drop showed a smooth slope from 23 mV
at the north edge to 80 mV at the south-west corner, and even the cells
right under a bump sat 50 mV up. Most of the drop was therefore in the top
two layers rather than in the local stack. Each bump fed one 1.6 um square
on a 1.6 um M9 strap, and M8 and M9 had one strap a net every 20 um. With
about 7.6 mA a bump and 0.4 ohm a square, the first 10 um of strap from the
feed point alone gives some 10 mV.

We rebuilt the grid on the first pass's final database (``pdngen -ripup``,
then ``flow/pdn.tcl`` with the change under test) and ran OpenROAD's
``analyze_power_grid`` with the instance powers of the sign-off power run
and the kit's layer resistances. With the committed grid and feed points
the scratch run gave 11.42% on VSS, the same figure as ``signoff``, so the
comparisons below use it. Each row is one run on VSS, and VDD where listed.

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - VSS
     - VDD
   * - M8, M9 1.6 um straps, one pair each 20 um (first pass)
     - one point a bump
     - 11.42%
     - 8.6% (``signoff``)
   * - same
     - 16 um pad over its strap
     - 3.93%
     -
   * - M8, M9 2.0 um straps, 1.0 um apart (pair pitch 6 um)
     - 16 um pad over its straps
     - 1.57%
     - 1.43%
   * - same
     - points 2 um apart along the straps under the pad
     - 1.59%
     -
   * - same, bump array with a site over the sensor
     - points under the pad
     - 2.00%
     - 1.29%
   * - same, M7 pairs every 10 um instead of 20
     - points under the pad
     - 1.76%
     - 1.21%
   * - same, sensor grid halo 1 um instead of 4
     - points under the pad
     - 1.61%
     - 1.21%

The grid that went into ``flow/pdn.tcl`` is the last row. M8 and M9 are
nearly solid with straps at the layer's 2 um width limit and the 1 um wide
metal spacing, M7 pairs come every 10 um, and the sensor's own grid keeps a
1 um halo so that the core's straps reach its VSS. VDDA read 0.02%.

``flow/power_sources.py`` now places the bump array so that one site stands
over the sensor (the VDDA bump), alternates VDD and VSS on the other sites,
and lists the points that tile the overlap of a 16 um pad with each strap of
its net, one strap width apart. Points 2 um apart gave the same drop as the
whole overlap (1.59% against 1.57%).

With the grid of the last row, the worst VSS points are the sensor (10.5 mV)
and the SRAMs nearest the north and south edges (11.3 mV at the tag pool's
list memory), which draw 1.5 mW each through M4 pins and thin M5 and M6
straps. The figures above are on the first pass's placement and power. The
next routed pass is measured by ``signoff`` itself.
