Floorplan
=========

The block is a rectangle 1.6 times taller than wide. The 512-bit SQE comes in
on the west edge and leaves as a sub-SQE on the east edge, while completions
travel the other way, so a band of logic runs across the middle of the die.
The 17 SRAMs sit in a north row and a south row against the core edges, and
every macro stops 15 um short of the west and east edges, which stay free for
the port registers and the pin escape. Logic also fills those strips and the
channels between the macros.

``flow/floorplan.py`` places everything below. It finds each macro by its
master and tells the groups apart by their place in the hierarchy
(``contexts.``, ``tag_pool.``, ``ring.``), so instance names can change
freely. All positions follow from the core size and the macro sizes.

Core size
---------

We size the core for 53% utilization of the routed design, counting cells and
macros over the core area. Scan, hold buffers on the SRAM inputs and timing
repair add 15 to 25% to the cell area after synthesis, so the size is taken
from the scan netlist (after the flop swap at floorplan) plus 15%.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - Standard cells at synthesis (43,319 cells, 7,419 flops)
     - 5,423
     - Yosys report, SS libraries
   * - Standard cells in the scan netlist (44,070 cells)
     - 5,990
     - ``2_1_floorplan.odb``
   * - Growth to the routed design, 15%
     - 899
     -
   * - 17 SRAMs and the sensor
     - 11,105
     - LEF sizes
   * - Total at routing
     - 17,994
     -
   * - Core at 53%
     - 33,950
     -

A core of 145.908 x 233.55 um (2,702 sites by 865 rows, 34,077 um2) gives
52.8% and an aspect ratio of 1.60. It was sized from a scan netlist 0.8%
larger than this one. The die adds a margin of 1.08 um (four rows) on every
side for the pins, so it measures 148.068 x 235.71 um. After placement the
cells, taps and macros fill 50.6% of the core, which leaves 2.4 points for the
clock tree, hold buffers and repair. The outline is fixed at RTL freeze. If
the scan netlist grows by more than a few percent before then, the same sums
give the new size.

Macro rows
----------

Every SRAM has all its signal pins on M4 along its west edge. Macros therefore
go in pairs, the west one mirrored (MY) and the east one in R0, with their pin
edges facing a shared channel that opens onto the band. Back to back, the
pin-free sides of two pairs stand 2 um apart. No pin edge faces a neighbour,
the core edge or the sensor.

.. code-block:: text

   north edge   D0 : D1   D2 : D3   FL : FL
   south edge   RR : RR   : RQ over TS   PC : PC (two high)   S : S (two high)

A colon marks a channel. D is a parent descriptor (``fakeram_256x128``, one
bank per pair), FL the tag free lists, RR the release ring, RQ the retry
queue, TS the sensor, PC the parent context and S the sub-command table. Both
rows start 15 um from the west edge. The retry queue faces west across its own
channel onto the pin-free side of the release ring. The parent context and the
table are stacked two high, so each group has one channel.

The width left between the two 15 um strips, after the macros and the 2 um
gaps, is shared among the channels in proportion to the signal pins that face
each channel, with 4 um at least. For the core above this gives:

.. list-table::
   :header-rows: 1

   * - Channel
     - Pins facing it
     - Width (um)
   * - each descriptor pair
     - 534
     - 10.2
   * - free lists
     - 420
     - 8.0
   * - release ring
     - 420
     - 6.7
   * - retry queue
     - 75
     - 4.0
   * - parent context
     - 840
     - 13.4
   * - sub-command table
     - 556
     - 8.9

Soft placement blockages cover the last 10 um of each channel at its mouth,
so that the placer keeps logic out of the place where all the buses of a
group turn into the band. Buffers may still go there during repair. Macro
rows start 2 um from every macro edge (the platform's row halo).

Each macro is moved down (north row) or up (south row) to the nearest
position that puts its M4 pins on the M4 tracks, and is placed with
``place_macro``, which keeps mirrored copies on track.

Thermal sensor
--------------

The sensor sits on the south edge under the retry queue, against the pin-free
west side of the parent-context group, 4 um from it (the limit is 30 um). The
channel where the merger's buses gather is on the other side of that group, so
the keep-out touches neither a pin edge nor that channel. The keep-out is the
sensor plus 4 um on every side, clipped to the die. It holds a hard placement
blockage, routing obstructions on M1 to M5, and no rows, because the rows that
cross it are cut at its edges before the tap cells go in. The retry queue
starts 1 um above the keep-out.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
   * - west
     - M4
     - host SQE (valid, ready, queue ID, data from bit 511 down) from the
       top, then host CQE
   * - east
     - M4
     - sub-SQE (valid, path, credits, data) from the top, then RDMA and TCP
       completions
   * - north
     - M5
     - scan ports on the west half, AHB-Lite, ``fabric_clk``, ``ref_clk``,
       resets and ``temp_alarm`` on the east half
   * - south
     - M5
     - ``core_clk`` and ``core_rst_n`` at the middle

Pins are spread evenly over each span, 3 um clear of the corners, on the
tracks of their layer.

Power grid
----------

``flow/pdn.tcl`` builds M1 and M2 rails, an M5 and M6 mesh at 5.4 um over the
core and the SRAMs (which join it from their M4 supply pins), and VDD and VSS
strap pairs on M7, M8 and M9 at a 20 um pitch, under the 40 um bump array.
Signals route on M1 to M7. The M7 and M9 pairs are offset so that the sensor
lies in the gap between two pairs. Over the sensor, its own grid carries VDDA
and VSS from its M6 pins up to M9, and the M9 VDDA straps are the block pin
where the VDDA bump lands. VSS of the sensor also meets a core M6 strap that
crosses it. The first M8 pair starts 14 um above the core edge, clear of the
sensor. Vias between M6 and M7 use a 0.078 um cut pitch and those between M8
and M9 a 0.114 um pitch, which the rule deck needs. M8 and M9 get the
resistance of the extraction rules in ``flow/hooks/rc.tcl``, since the
platform gives them none.
