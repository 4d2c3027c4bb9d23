Placement at ten paths, with the chains stitched
================================================

With ``PATHS`` = 10 the first synthesis has 49,944 cells (8,611 flops) and
the scan netlist 50,691 cells in 6,974 um2, against 5,990 um2 at eight paths.
The outline was sized again from the scan netlist (see the floorplan
document) to a core of 150.174 x 240.3 um, and the RTL (``a2ca176`` with
``PATHS`` = 10 in the working tree) went through synthesis (2 min 10 s), the
floorplan (1 min 5 s) and placement (6 min 13 s) on 8 threads. The chains are
now stitched by ``flow/scan_stitch.tcl`` after global placement.

The first stitched run cut the core flops into eight columns and put the
fabric and reference flops at the end of the last chain. The functional
timing then showed two faults that the stitching had made:

.. code-block:: text

   scan_out[7] (output)                 1169497.00 1170161.88 -664.93 (VIOLATED)
   fabric_reset_ctrl.first$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 9904.59 10105.49 -200.91 (VIOLATED)

``scan_out[7]`` was driven by a reference-clock flop but is timed against
``core_clk``, and the hop from the lockup latch into the register file was
timed between ``core_clk`` and ``fabric_clk``. OpenSTA keeps the scan input's
setup and hold checks with ``scan_en`` held at 0, so these paths exist in
sign-off's functional mode too, and the two clocks have no common period.
Two fixes followed. The fabric and reference flops now sit in the middle of
the last chain, so every chain starts and ends on ``core_clk``. The hop out
of each lockup latch is bounded by 1,176 ps and has no hold check in the
functional constraints, since it carries data only in shift, where the shift
constraints time it in phase.

.. list-table::
   :header-rows: 1

   * - Check (ideal clocks, placement parasitics)
     - first stitching
     - final stitching
   * - func setup WNS at SS, core_clk (ps)
     - -664.9 (``scan_out[7]``)
     - +56.7
   * - func setup WNS at SS, fabric_clk (ps)
     - -200.9 (lockup hop)
     - +381.9
   * - func setup TNS at SS (ps)
     - -865.8
     - 0
   * - func hold WNS at SS / FF, core_clk (ps)
     - -6.3 / -8.3
     - -7.2 / -8.7
   * - func hold WNS at FF, ref_clk (ps)
     - -73.7 (sensor trim)
     - -73.3 (sensor trim)
   * - shift setup WNS (ps)
     - +4,212
     - +4,211
   * - utilization (cells, taps, macros over the core)
     - 50.5%
     - 50.5%

The worst core path is the path selector's credit loop, from
``merge.grant_q[2]`` through a fanout-30 net and 17 logic levels to
``selector.credit[0][3]`` (+56.7 ps). At eight paths the worst path ended in
``merge.table_pending_q``, which now has more than 100 ps to spare. The hold
misses are on scan inputs, SRAM inputs and the sensor pins, and wait for the
clock tree. ``scripts/check_floorplan.py`` now also traces the chains, and it
passes all its checks on the placed database, with chains of 1,076 and 1,077
flops and three lockup latches.

Placement left 0.37% of the placer's routing tiles overflowed. Not run here:
a global route of the placed design.
