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
from the scan netlist (after the flop swap at floorplan) plus 15%. The sums
below are for ``PATHS`` = 10 and the RTL of commit 4db8326.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - Standard cells at synthesis (46,088 cells, 7,911 flops and clock gates)
     - 5,863
     - ``1_synth.odb``
   * - Standard cells in the scan netlist (46,835 cells)
     - 6,466
     - ``2_1_floorplan.odb``
   * - Growth to the routed design, 15%
     - 970
     -
   * - 17 SRAMs and the sensor
     - 11,105
     - LEF sizes
   * - Total at routing
     - 18,541
     -
   * - Core at 53%
     - 34,983
     -

At a height 1.6 times the width, 34,983 um2 gives 147.9 x 236.6 um. On the
site grid that is 2,738 sites by 876 rows, a core of 147.852 x 236.52 um
(34,970 um2, 53.0% at an aspect ratio of 1.60). The scan netlist has 747
more cells than synthesis, because the floorplan step gives each constant
input a tie cell of its own. The die adds a margin of 1.08 um (four rows)
on every side for the pins, so it measures 150.012 x 238.68 um
(35,805 um2). The routed figure is in the README.

The second pass used a core of 150.174 x 240.3 um, sized for the RTL before
the register arrays were packed (6,942 um2 in the scan netlist). The macro
channels of the new core are 0.4 to 1.1 um narrower than there, and none is
below the 4 um minimum.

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
     - 11.7
   * - free lists
     - 420
     - 9.2
   * - release ring
     - 420
     - 7.7
   * - retry queue
     - 75
     - 4.0
   * - parent context
     - 840
     - 15.4
   * - sub-command table
     - 556
     - 10.2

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

The sensor's 18 signal pins are short M7 stubs (0.4 um) along its north edge,
eight M7 tracks apart, so each one has its own column of global-routing cells
and is reached straight down M7 across the keep-out. The sensor is placed on
an M7 track for them. Full-width M6 bars on neighbouring tracks, as in the
first sensor view, left no M6 capacity at their west end, and global routing
kept 4 overflows there (``runs/17_sensor_pins.rst``).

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
core and the SRAMs (which join it from their M4 supply pins), VDD and VSS
strap pairs on M7 every 10 um, and M8 and M9 nearly solid. Signals route on
M1 to M7. On M8 and M9 the straps are 2 um wide, the layer's width limit,
and 1 um apart, the spacing for wide metal, so each net has a third of the
layer. The top two layers are thin (0.4 ohm a square) and a bump feeds M9
only under its pad, so a sparse strap pattern there loses most of the 2%
budget before the current reaches M7 (``runs/11_power_grid.rst``).

Over the sensor, its own grid carries VDDA and VSS from its M6 pins up to
M9, and the M9 VDDA straps are the block pin where the VDDA bump lands. The
sensor's grid keeps a 1 um halo, so that the core's straps come close enough
to carry the sensor's VSS, which has no bump of its own. Vias between M6 and
M7 use a 0.078 um cut pitch and those between M8 and M9 a 0.114 um pitch,
which the rule deck needs. M8 and M9 get the resistance of the extraction
rules in ``flow/hooks/rc.tcl``, since the platform gives them none.

We assume flip-chip bumps on a 40 um grid with 16 um landing pads. The grid
is placed so that one site stands over the middle of the sensor, which is
the VDDA bump, and VDD and VSS alternate on the other sites in both
directions. That gives 4 columns and 6 rows inside the core, with 12 VDD and
11 VSS bumps. ``flow/power_sources.py`` reads the routed database and lists,
for each bump, the points that tile the overlap of its pad with the M9
straps of its net, one strap width apart. These points are the sources of
the drop analysis. The DPU top must place its bump array to match, or
repeat the drop analysis with its own.

Scan chains
-----------

The floorplan step swaps every flop for its mux-scan twin, and
``flow/scan_stitch.tcl`` stitches the eight chains after global placement,
when the flops have their places. The ``core_clk`` flops are cut into eight
columns from west to east, one a chain, and each column is walked in lanes,
south in one lane and north in the next, so that a chain starts and ends
near the scan ports on the north edge. Within a lane the flops of one clock
net stay together, because a hop between two branches of the tree sees their
skew and needs hold buffers. The last chain takes the ``fabric_clk`` and
``ref_clk`` flops in the middle of its column, so that every chain starts and
ends on ``core_clk``, which times the scan ports.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Inverts
   * - 0 to 2
     - 1,077
     - yes
   * - 3 to 7
     - 1,076
     - no

A lockup latch (``DLLx1_ASAP7_75t_L``, named ``scan_lockup_N``) follows the
last flop of a domain and is clocked by that domain, so the bit is held
through the high phase while the next domain's later clock takes it. The last
chain has three (``core_clk`` to ``fabric_clk``, ``fabric_clk`` to
``ref_clk`` and back to ``core_clk``). No chain ends on a synchronizer's first
stage. Every scan flop inverts from SI to QN, so a chain of n flops returns
its input inverted when n is odd. The stitch writes the chains, in shift
order with their latches and inversion, to ``scan_chains.json`` beside the
placed database for the shift simulation.
