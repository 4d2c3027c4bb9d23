Placement at the final outline
==============================

The core was sized from the scan netlist of the snapshot before this one (see
the floorplan document) at 145.908 x 233.55 um. This run took the RTL with
the table clock request connected through ``make -f flow/flow.mk ci-flow``
(synthesis, floorplan, global placement and the landing checks, 8 min 8 s on
8 threads) and then the flow's resize and detailed placement (58 s). Timing
was read by ``flow/placed_timing.tcl`` (since replaced by ``flow/stage_timing.tcl``) with the functional constraints as
sign-off reads them, placement parasitics and ideal clocks.

.. code-block:: text

   worst slack max 46.64
   tns max 0.00
   worst slack min -32.95
   merge.table_pending_q$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1114.30 1067.67   46.64 (MET)
   descriptors.g_bank[0].g_half[1].u_ram.ram/wd_in[120] (fakeram_256x128)   58.00   51.19   -6.81 (VIOLATED)
   sensor_interface.sensor/trim[2] (thermal_sensor)  158.00  125.05  -32.95 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - setup WNS, core_clk (ps)
     - +46.6
     - +368.9
   * - setup TNS (ps)
     - 0
     - 0
   * - hold WNS, core_clk (ps)
     - +11.0
     - -6.8 (SRAM data inputs)
   * - hold WNS, ref_clk (ps)
     - +41.4
     - -33.0 (sensor trim, 150 ps hold)
   * - setup WNS in shift (ps)
     - +4,300
     -

The worst path runs from the merger's input register
(``merge.input_q[0][78]``) to ``merge.table_pending_q``: the tag decodes into
the 1,024-bit reissue-pending vector (one net of fanout 53 and one of 34 after
buffering) and a mux tree, 14 logic levels and 3 buffers in 1,068 ps. The
next endpoints are the splitter's 48-bit SLBA increment
(``cutter.slba_high_next[47]``, +111 ps, 16 cells) and the table write data
(+154 ps). Of the 300 worst core endpoints, 88 are the path counters
(``paths.*``), 75 the selector's credits and counts, 72 the splitter and 48
the table. All hold misses are on SRAM inputs and sensor pins, as expected
before the clock tree, and are left to the repair after it.

Congestion is low. The placer's estimate overflowed 0.29% of tiles (top 0.5%
of tiles at 1.026), and a trial global route of the placed design (clock nets
routed as signals, platform layer adjustments) had no overflow, with 14.4% of
the routing resource used (M2 21%, M3 30%, M7 0.6%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (no taps), area
     - 42,924, 5,942 um2
   * - SLVT share
     - 4.4%
   * - utilization (cells, taps and macros over the core)
     - 50.6%
   * - run time, placement stages
     - 5 min 16 s (global placement 240 s)

Not run here: the clock tree and the post-tree reading of the SDC, hold
repair, routing, extraction, DRC and IR drop. Shift-mode figures leave out
every register behind a clock gate, which OpenSTA does not clock with SE held
at 1.
