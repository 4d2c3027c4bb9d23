IOSM integration notes
======================

The DPU carries two instances of ``iosm``, one per 200G port. Each instance
is a hard block of 150.012 x 238.68 um with its own GDS, LEF abstract,
Liberty timing model per corner and mode, netlist, SPEF and boundary
constraints. ``make views`` writes them into ``build/views/`` from the final
database, and ``make readback`` reads them back at a small top of two
instances. The views are generated and not committed.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``iosm.gds``
     - The block. The 17 SRAMs and the sensor are empty cells named
       ``fakeregfile_128x64``, ``fakeram_256x128``, ``fakeram_256x64``,
       ``fakeram7_256x32`` and ``thermal_sensor``, exactly as their masters,
       so that the top's merge fills them with their layouts by name.
   * - ``iosm.lef``
     - Abstract: signal pins on their edges, power pins ``VDD``, ``VSS`` and
       ``VDDA`` on M8 and M9, and the whole outline obstructed on M1 to M7.
   * - ``iosm_func_ss.lib``, ``_tt``, ``_ff``, and ``iosm_shift_*.lib``
     - Timing model at each corner and mode, each written in an OpenROAD
       session of its own, from constraints without ``set_driving_cell``.
       Its header names the database and marks the arcs that reach an SRAM
       as estimates.
   * - ``iosm_func_ss.sdc``, ``_tt``, ``_ff``, and ``iosm_shift_*.sdc``
     - Boundary constraints to read with the model of the same name:
       clocks, port delays, loads, case analysis and the reset bounds.
   * - ``iosm_func_block.sdc``, ``iosm_shift_block.sdc``
     - The block's own constraints without ``set_driving_cell``, with the
       crossings and other exceptions inside the block, for flat timing. They
       source ``sdc.tcl`` of the ``signoff`` installation.
   * - ``iosm.v``
     - Netlist of the routed block, without fill, tap and decap cells.
   * - ``iosm.spef``
     - Parasitics of the routed block, from the flow's final extraction with
       the kit's rules (``rcx_patterns.rules``). ASAP7 has one RC set, so the
       same SPEF serves SS, TT and FF.
   * - ``thermal_sensor.lef``, ``thermal_sensor_ss.lib``, ``_tt``, ``_ff``,
       ``thermal_sensor.v``
     - The sensor's views as the block was built with them, copied from
       ``macros/``.

Neighbours
----------

The host queue engine sits on the west side and shares ``core_clk``. It must
send parents without a metadata pointer and without protection information
(CDW2 to CDW5 and CDW13 to CDW15 are not carried to the sub-commands), and a
read or write must move at most 2\ :sup:`24` - 1 bytes. A larger one completes
with the invalid field status. The host queue engine is not reset by
``core_rst_n``. A core reset loses every parent that was accepted and not yet
completed, so the host queue engine must treat the reset as an abort of those
commands.

The RDMA and TCP transport engines sit on the east side and share
``core_clk``. They must be reset together with ``core_rst_n``, because the
credit counts in IOSM restart at 0 and the engines give their initial credits
again after reset. An engine must return exactly one completion for each
sub-SQE it accepted, with the sub-SQE's CID and the path ID in the SQ
identifier field. After it has returned a path failure (status code type 3h)
for a sub-command, it must discard any later response to that sub-command.
The generation check in IOSM catches a stray late completion only within 64
uses of a tag, about 77 us at full rate, so this rule is what makes late
completions safe.

The AHB-Lite master and the fabric interconnect run on ``fabric_clk``. A
read of a core register waits until the core answers. While the core is in
reset, such a read ends with an ERROR response. After a fabric reset
the slave answers ERROR for two cycles, so a transfer caught by the reset ends
in error rather than with a false OKAY.

Pins
----

Every signal pin is a 0.024 um wide shape reaching 0.2 um into the block
from its edge. The abstract is the reference for the exact positions, and
the spans below were measured on the third pass's database, from the
block's origin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Span (um)
   * - west
     - M4
     - host SQE (``host_sqe_valid``, ``host_sqe_ready``, ``host_sqe_qid``,
       ``host_sqe_data`` from bit 511 down) from the top, then host CQE
     - y 49.7 to 235.7, and 3.0 to 49.4
   * - east
     - M4
     - ``sub_valid``, ``sub_path``, ``sub_credit``, ``sub_sqe`` from the top,
       then RDMA and TCP completions
     - y 80.0 to 235.7, 41.5 to 79.7, and 3.0 to 41.2
   * - north
     - M5
     - ``scan_*``, then ``fabric_clk``, ``fabric_rst_n``, ``ahb_*``,
       ``ref_clk``, ``ref_rst_n`` and ``temp_alarm``
     - x 18.0 to 75.0, and 90.0 to 147.0
   * - south
     - M5
     - ``core_rst_n``, ``core_clk``
     - x 74.0 and 76.0

Signals route on M1 to M7 only. The block's M8 and M9 carry its power mesh
(2 um straps, 1 um apart), and they are pins in the abstract. The top puts no
metal of its own on M8 or M9 over the block, apart from the bump pads that
land on the block's M9 pins.

Clocks
------

The three clocks are asynchronous to each other. ``core_clk`` enters on the
south edge, ``fabric_clk`` and ``ref_clk`` on the north edge. The models give
each clock's insertion delay from its port to the block's registers as
``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pin, without
on-chip variation:

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 1.176 ns
     - 376 to 464
     - 279 to 345
     - 223 to 278
   * - ``fabric_clk``
     - 2.0 ns
     - 142 to 165
     - 110 to 127
     - 91 to 105
   * - ``ref_clk``
     - 10.0 ns
     - 180 to 210
     - 140 to 167
     - 116 to 141

The DPU's tree must bring each clock to the block's port that much earlier
than to the neighbours' registers, so that both see the same edge. The port
budgets below assume it.

Port timing
-----------

The budgets are the outside delay on each side of the boundary, counted
from the mean clock arrival at the block's registers. The minimum delay is 0
everywhere, so the top must also hold every input until that arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``host_*``
     - ``core_clk``
     - 470 ps
   * - ``sub_*``, ``rdma_*``, ``tcp_*``
     - ``core_clk``
     - 590 ps
   * - ``ahb_*``
     - ``fabric_clk``
     - 1,000 ps
   * - ``temp_alarm``
     - ``ref_clk``
     - 5 ns
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 588 ps in ``func``, 5 ns in ``shift``
   * - ``core_rst_n``, ``fabric_rst_n``, ``ref_rst_n``
     - own clock
     - at most one period of that clock to the synchronizer, no hold check

The boundary constraints express the mean arrival as a virtual clock for
each clock (``core_clk_registers`` and so on) whose source latency is the
early and late arrival at the block's reference register at that corner. At
SS this is 395.5 and 453.6 ps for ``core_clk``. In the ``shift`` mode all
three clocks run at 10 ns in phase.

Resets
------

Each domain has its own active-low reset, and a reset of one domain alone is
allowed at any time. Assertion and release both pass a two-stage synchronizer
in the domain, so every clock must run while its reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect at the ports
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Every ready and valid of the core's ports is 0 from the cycle after
       the synchronized reset clears the port-enable flop. After release the
       core initializes (about 128 cycles) and takes a fresh configuration
       from the register file before its ports open. ``STATUS[0]`` reads 1
       from then on.
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles
     - ``ahb_hreadyout`` is 0. After release it stays 0 for one cycle, and
       then the slave gives a two-cycle ERROR response.
   * - ``ref_rst_n``
     - 4 ``ref_clk`` cycles
     - ``temp_alarm`` is 0 until the first code captured after release.

The transport engines must be reset together with ``core_rst_n``. The
specification gives each reset in full (IOSM specification, Resets).

Power
-----

VDD and VSS come from flip-chip bumps on a 40 um grid with 16 um landing
pads, onto the block's M9. One site stands over the middle of the thermal
sensor and carries ``VDDA``, which is the block's ``VDDA`` pin on M9. VDD
and VSS alternate over the other sites in both directions, and the four
sites next to the ``VDDA`` site are VDD. Inside the core that makes 12 VDD
and 11 VSS bumps. The abstract's ``VDDA`` pins on M9 mark the anchor of the
grid. The second instance keeps the same sites if it stands a multiple of
40 um from the first, as in the read-back top, where it starts at x = 200 um.

The static drop is at most 2% per rail inside the block, which is the
block's share of the DPU's limit, because the drops of the two levels add.
On the release database the block drops 0.91% on VDD, 1.58% on VSS and 0.02% on VDDA (estimate: each SRAM
counted at 1.5 mW). The DPU's own drop
from its bumps to the block's M9 must fit in the rest of its limit. A
different bump placement needs the block's drop analysed again.

Thermal sensor
--------------

The sensor sits inside the block on the south edge, beside the
parent-context SRAMs. It has its own analog supply ``VDDA`` at core voltage
from its own bump, and draws 0.3 mW. VSS is shared with the block. Its
keep-out is the sensor plus a 4 um halo, free of cells and of signal routing
on M1 to M5. At the top the keep-out lies under the abstract's obstruction of
the whole outline on M1 to M7, so nothing of the top can reach it. The
read-back checks this from the sensor's place in the GDS and its size in its
LEF.

The sensor's LEF, Liberty at SS, TT and FF and behavioral model come with the
views, for the top's merge, LVS and simulation. Its pin shapes are those of
``thermal_sensor.lef`` in the views, and the top must take them from there
rather than from an older copy. ``make views`` stops if that LEF's pins are
not the ones that the database was built with, which happens while the
sensor's pins are being redrawn and the block has not been rebuilt. Its
layout comes from the analog team and fills the empty ``thermal_sensor`` cell
of the GDS.

``temp_alarm`` leaves the block on the north edge from a flop on
``ref_clk``. In release 1.0 it is 1 while the sensor is enabled and the last
captured code is at least the threshold set in ``TSENSE_THRESHOLD``. Release
1.1 adds hysteresis (below). It is asynchronous to every other clock of the
DPU, so the top must synchronize it before use.

Release 1.1
-----------

Release 1.1 is an ECO on release 1.0's routed database (``eco/README.rst``).
``make`` writes its views into ``build/views_eco1/``, with the same files and
names as release 1.0's, and ``make eco1-readback`` reads them back at the
two-instance top. For the DPU top:

- The abstract's pins are release 1.0's: every one of the 1,557 pin
  sections of ``iosm.lef`` is equal (``eco/lef_pins.py``), and the outline,
  the power pins and the obstructions are unchanged, so the floorplan of
  the top needs no change.
- ``TSENSE_THRESHOLD[25:16]`` holds the alarm hysteresis, reset 0. Once up,
  ``temp_alarm`` falls only when the last code is below threshold minus
  hysteresis. Software that writes 0 there, as every release 1.0 driver
  does, sees release 1.0's behaviour at every port.
- ``ahb_hwdata[25:16]`` are now read, through a port buffer each.
- The timing models, netlist and SPEF are new, since the patch added cells
  and hold buffers. Hold inside the block must be checked flat again with
  the release 1.1 views (see Hold at the ports).

The release 1.1 views come from the clean-clone run of 38cc3a4
(``runs/25_release_run.rst``), whose ECO database is byte for byte that
of ``runs/24_eco1.rst``, attempt 11; ``make eco1-readback`` gave
``readback: PASS, 0 problems`` on them in that run's clone.

Release 1.2
-----------

Release 1.2 is release 1.1 with three repairs of the RTL, implemented again
from synthesis (``r12/README.rst``, ``runs/27_r12_repairs.rst``) and signed off on the
database of 69e2e3e (``runs/28_r12_tree.rst``). ``make r12-views`` writes its views into
``build/views_r12/``, with the same files and names as before, and ``make
r12-readback`` reads them back at the two-instance top. It keeps the
outline, the macro placement, the pin placement and the power grid, and
``make signoff`` compares every pin section of its abstract with a list
taken from release 1.0's abstract (``eco/pins_r10.txt``, written by
``eco/lef_pins.py --list``). For the DPU top:

- The host pathing error leaves as SC 70h (status field 15'h0370), where
  releases 1.0 and 1.1 gave 71h. Software that looks for the pathing error
  must take 70h.
- A parent of up to 2\ :sup:`24` - 1 bytes completes however its start is
  aligned, with up to 4,097 pieces. In releases 1.0 and 1.1 a parent of
  4,097 pieces never completed and stopped the release of later parents.
- Two writes of 1 to ``PATH_UP`` for one path in quick succession bring the
  path up. In releases 1.0 and 1.1 they could leave it down.
- The netlist, SPEF and timing models are all new. The ``core_clk``
  insertion delay is lower than in release 1.1, so the clock latency that
  the models give, and that a top balances its own registers against,
  changes with them. The boundary constraints still count the port budgets
  from the mean register arrival.
- Hold inside the block must be checked flat again with the release 1.2
  views, as for release 1.1 (see Hold at the ports).
- The block holds 49 groups of spare cells for metal-only fixes, each of a
  ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2``, ``AOI21x1``, ``OAI21x1``,
  ``AO22x1``, ``XOR2x1``, a ``DFFHQNx1`` and a ``TIELOx1``, named
  ``spare_<group>_<kind>`` (for example ``spare_12_nand2``). Every input of
  a group, the flop's clock included, is tied to the net
  ``spare_<group>_low`` from the group's own tie cell, and every output is
  open. The groups lie on a grid of about 23 um over the core, outside the
  macros' halos and a 4 um ring round the sensor, and no spare is on a
  scan chain. A metal-only fix disconnects the pins it needs from the tie
  net and wires them. The cells and their tie nets are ``dont_touch`` in
  the database (the flop is not, since the tree builder refuses a
  ``dont_touch`` flop). The abstract does not show them.

Timing model
------------

Read one model per session: ``iosm_func_ss.lib`` with the SS cell libraries
and ``iosm_func_ss.sdc`` for the block's boundary, and likewise at TT and FF.
With several corners loaded, OpenSTA gave the fast model the slow
clock-to-output, which hides hold misses. Clocks must be propagated, which
the boundary constraints do when ``::clock_tree_built`` is 1. With ideal
clocks OpenSTA takes the model's clock tree path out of every arc, and the
outputs then appear a whole insertion delay early (223 ps at FF).

The model counts no driving cell at the inputs, so the top's own driver is
counted once. Its ports without arcs are the 317 outputs that a tie cell
drives and the 413 inputs that the block does not read. The ``shift`` model
is written with ``scan_mode`` and ``scan_en`` free, because OpenSTA passes no
clock through a clock gate whose test enable is held at 1. It differs from
the ``func`` model only in the arcs of ``scan_en``, ``scan_mode`` and the
three resets. No port arc of the ``func`` model reaches an SRAM. In ``shift``
the arcs of ``scan_en`` do, so they are estimates.

``write_timing_model`` sets the block's 5% derates aside while it writes the
model, and gives each output one clock-to-output table, from its late
arrival. The model therefore reads setup and hold at the inputs, and hold at
the AHB outputs, better than the block's own flat timing. It reads setup at
the host and transport outputs worse, for a reason we have not traced. The
read-back measured model minus flat on the release database
(``runs/21_release_run.rst``), on the worst path of each group:

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - host inputs
     - setup, hold
     - +14.0, +24.7
     - +10.8, +18.7
     - +8.8, +15.0
   * - host outputs
     - setup, hold
     - -27.0, -3.7
     - -19.8, -4.2
     - -15.0, -3.4
   * - transport inputs
     - setup, hold
     - +16.4, +29.9
     - +12.6, +22.4
     - +10.1, +18.1
   * - transport outputs
     - setup, hold
     - -32.7, -2.2
     - -23.0, -2.3
     - -17.4, -2.4
   * - AHB inputs
     - setup, hold
     - +25.7, +10.7
     - +18.5, +8.3
     - +14.4, +6.8
   * - AHB outputs
     - setup, hold
     - +3.3, +94.9
     - +1.9, +70.6
     - +1.6, +55.5

A positive figure means the model is optimistic. At the top, the hold of
every path that crosses the block's boundary must therefore be checked flat,
and a top that times the block by its model alone must keep these figures as
margin.

Hold at the ports, checked flat
-------------------------------

The block's worst hold on the release database is +1.4 ps at FF
(``ingress.entries[0][58]`` into a descriptor SRAM's data input, an estimate,
since the SRAM view is typical only) and +10.2 ps at SS. Flat timing of a top reads hold inside a block 4 to 6 ps
worse than the block alone, so the DPU must time both instances flat at FF
and SS. Read ``iosm.v`` once, link the top, and read the SPEF once per
instance, for example ``read_spef -path u_port0 iosm.spef``. The exceptions
inside the block (crossings, reset bounds and the scan lockup latches) are in
``iosm_func_block.sdc`` and must be carried into the top's constraints for
each instance. The flat hold at the inputs counts no driving cell, so the
top's own driver and wire add to it. On the release database the read-back
reads it at -1.9 ps at SS (``host_sqe_data[10]``), +2.8 ps at TT and +0.6 ps
at FF on the host inputs, +3.4 ps at FF on the transport inputs and +18.0 ps
at FF on the AHB inputs; over all inputs the worst is ``scan_in[5]`` into a
scan input, at -6.0 ps at SS, -4.0 ps at TT and -3.9 ps at FF. Sign-off,
which counts a ``BUFx4`` driver at every input, reads no hold miss there, so
a driver no faster than that keeps these paths clean, and a faster one or a
direct connection needs the hold checked flat.

Test
----

In the ``shift`` mode all three clocks run at 100 MHz on their own ports,
in phase, with ``scan_mode`` and ``scan_en`` at 1. There are eight chains,
from ``scan_in[i]`` to ``scan_out[i]``. In the ``func`` mode both are held
at 0.

Known weaknesses
----------------

- The release database was first made in two pieces; one clean-clone run
  of 9fda2db, in one piece, has since rebuilt it byte for byte
  (``runs/23_release_run.rst``).
- Hold on some paths moves by up to 13 ps from one full detailed route to
  the next, since a net on them can take another shape; the release figure
  of +1.4 ps at FF holds for the release database only.
- Hold at FF is +1.4 ps, and flat timing at the top can read it a few
  picoseconds worse. The flat hold at the inputs, with no driving cell,
  misses by up to 6.0 ps (see Hold at the ports).
- The block's sign-off timing rests on the SRAMs' typical-only views with
  a 10% derate, and its drop and power on each SRAM at 1.5 mW, so those
  figures are estimates. No port arc of the ``func`` model passes an SRAM.
- The timing model holds no on-chip variation and reads output hold from the
  late arrival (see Timing model).
- Two mutants survive in sign-off: two clock gates held open, which the
  testbench cannot see at the ports. A check on the RTL outside the
  testbench flags both. 19 compare points of the RTL match rest on random
  simulation.

Not checked: the merge with the SRAMs' and the sensor's real layouts, DRC
and LVS of the merged top, a mirrored instance, the DPU's own drop, flat
timing of two instances together, and the ``shift`` model against flat
timing, since OpenSTA leaves the registers behind held clock gates untimed.
