Hold buffers after the tree, and the timing exceptions
======================================================

The hold repair after the clock tree (``flow/hooks/post_cts.tcl``, both
corners, 10 ps margin, scan pins left free) is the largest single source of
added cells in the block. This record sorts those buffers by the path that
each one was inserted for, tries the suspected cause in the scan chains, and
lists what the timing exceptions of both modes cover. The databases are the
release run of 4db8326 (``release3_build``) and the signed-off database after
the routed ECO (``eco4_build``).

How many there are
------------------

The tree log of the release run ends with ``[INFO RSZ-0032] Inserted 2372
hold buffers``, and the third-pass record repeats that figure. Its
``4_cts.odb`` holds 3,004 cells named ``hold*``, all ``BUFx2_ASAP7_75t_L``,
with contiguous numbers. The figure in the log is low because the repair
clears its counter when it backs out a buffer that cost setup slack (a journal
restore, in ``RepairHold::repairEndHold`` of the OpenROAD source). Our own repair below
logged 2,480 buffers for 3,113 cells on the same netlist. Counts in this
record are taken from the database.

.. list-table::
   :header-rows: 1

   * - Database
     - Cells named ``hold*``
   * - release run, ``4_cts.odb``
     - 3,004
   * - release run, ``5_1_grt.odb`` and ``6_final.odb``
     - 3,127 (123 from the repair after global route, as logged)
   * - ECO, ``6_final.odb``
     - 3,163

That is 6% of the 50,476 placed cells.

Sorting them
------------

``scripts/hold_report.py`` loads a database the way the tree stage times it.
It takes every hold path within 100 ps of failing, and gives each hold buffer
to the worst path through it, which is the path it was inserted for. The path
is classed by its two ends, and the buffer is placed in a zone by where it
sits: within 10 um of an SRAM signal pin, of a port, of the sensor, or else
spread. The scan hops are also compared by the tree stage at which the clock
paths of the two flops meet, counted up from the capturing flop's leaf net.

.. code-block:: text

   python3 scripts/hold_report.py .../release3_build/flow/results/asap7/iosm/base/4_cts.odb
   python3 scripts/hold_report.py .../6_final.odb --spef .../6_final.spef

.. list-table:: Hold buffers by path class
   :header-rows: 1

   * - Class
     - ``4_cts``, release
     - endpoints
     - near SRAM pins / ports / spread
     - ``6_final``, release
     - ``6_final``, ECO
   * - input port to register
     - 890 (29.6%)
     - 334
     - 78 / 483 / 329
     - 927
     - 950
   * - register to register, one clock
     - 853 (28.4%)
     - 355
     - 632 / 1 / 220
     - 993
     - 997
   * - SRAM input pins
     - 830 (27.6%)
     - 297
     - 812 / 0 / 18
     - 744
     - 750
   * - scan shift
     - 373 (12.4%)
     - 317
     - 138 / 6 / 229
     - 405
     - 408
   * - sensor pins
     - 58 (1.9%)
     - 7
     - 27 / 3 / 28
     - 58
     - 58
   * - total
     - 3,004
     - 1,310
     - 1,687 / 493 / 824
     - 3,127
     - 3,163

No buffer sits on a crossing, a path to an output port or a path from an SRAM
output. No buffer is within 10 um of the sensor, since the sensor buffers lie
along the 16 to 165 um of route from the interface registers. The routed
databases move some buffers between the first two classes, because the worst
path through a buffer changes with the extracted wires.

Below, skew is the capture clock arrival less the launch clock arrival at FF,
with the 5% derates and after the reconvergence credit (CRPR), and data is
the path delay from the launch clock pin without the hold buffers. Each check
needs data to exceed skew plus the library hold time, 8 ps of uncertainty and
the 10 ps margin. A ``BUFx2`` adds 12 ps on these paths.

.. list-table:: The largest unit pairs on ``4_cts`` (means over buffers, ps)
   :header-rows: 1

   * - Path
     - Buffers
     - Endpoints
     - Skew
     - CRPR
     - Data
     - Hold time
   * - ``host_sqe_data`` to ``ingress``
     - 500
     - 238
     - 24.9
     - 0
     - 17.9
     - 5.2
   * - ``tcp_cqe_data`` to ``merge``
     - 201
     - 47
     - 27.8
     - 0
     - 12.2
     - 6.2
   * - ``rdma_cqe_data`` to ``merge``
     - 187
     - 47
     - 24.0
     - 0
     - 11.7
     - 5.7
   * - ``ingress`` to ``cutter``
     - 668
     - 206
     - 44.5
     - 6.4
     - 47.2
     - 5.0
   * - ``ingress`` to descriptor SRAMs
     - 496
     - 140
     - 21.0
     - 13.1
     - 53.2
     - 50.0
   * - ``cutter`` to sub-command table SRAMs
     - 129
     - 36
     - 26.0
     - 6.4
     - 76.3
     - 50.0

Causes
------

No single class holds half of the buffers. The three large ones have
different causes, and the scan chains, which were the suspected cause, hold
12%.

Input ports. The port registers are clocked at the mean register arrival that
the port budgets count from (their nominal arrival is 1.6 ps before it on
average), and the minimum input delay is 0, as the limits require. The hold
check still sees 25 ps of skew, because it takes the mean arrival with the
early derate and the capturing clock with the late one, and no clock path is
shared with the reference. That is the 5% derate on about 270 ps of insertion
at FF on each side. Against 12 to 18 ps of input wire, each bit of the host
SQE and the two CQE buses needs 2.7 to 4.3 buffers.

Register to register. Most of these (668) are the copy of the 512-bit SQE from
the ingress skid entries into ``cutter.held_desc`` through a short select.
The two clock paths part at the first buffer after the root
(``clkbuf_0_core_clk``), because each unit has its own gate near the root and
each register group its own gate from synthesis, each with a four-level tree
below. The cutter registers meet the clock about 24 ps after the ingress
registers, and the derates on the 200 ps or so that the two paths do not
share add another 20 ps.

SRAM input pins. Every SRAM view gives a flat 50 ps hold time on its inputs,
and these views are typical only. With 18 ps of uncertainty and margin, a
write-data pin needs about 70 ps of data delay, which the descriptor write
data, taken straight from the ingress entries, does not have.

Note that the ingress skid buffer is on 1,664 of the buffers (55%), over its
three hops: the host port into the entries, the entries into the cutter, and
the entries into the descriptor SRAMs. These are plain copies of 512 bits, and
every hop pays the derate on two clock paths that share only the root.

Scan shift. 347 buffers are on flop-to-flop hops and 26 behind the
``scan_in`` ports. The stitch runs after global placement, when the only clock
net known is the gate's output, so it keeps each gate's flops together but
cannot know which leaf of the later tree each flop lands on.

.. list-table:: Scan hops on ``4_cts`` by where the clock paths meet
   :header-rows: 1

   * - Clock paths meet
     - Hops
     - Hops buffered
     - Buffers
     - Skew (ps)
     - Data (ps)
   * - on the same leaf net
     - 2,926
     - 2
     - 2
     - 0.3
     - 24.0
   * - 1 stage up
     - 2,880
     - 63
     - 64
     - 7.5
     - 28.6
   * - 2 stages up
     - 1,197
     - 66
     - 68
     - 10.4
     - 29.6
   * - 3 stages up
     - 687
     - 141
     - 146
     - 11.8
     - 31.0
   * - 4 or more stages up
     - 113
     - 37
     - 67
     - 34.8
     - 35.1

Sensor pins. The sensor's Liberty asks for 150 ps hold on ``enable`` and
``trim``, so each of the seven pins takes about eight buffers.

Chain order after the tree
--------------------------

We took the hold buffers out of a copy of ``4_cts.odb`` (``remove_buffers``
with a list of cells removed every buffer in the design, clock trees
included, so they were taken out in odb), reordered the chains in two ways,
and ran the same two ``repair_timing`` calls as the hook. Each chain was cut
at its lockup latches, and the first and last flop of every piece stayed in
place, so the chain ends, the lockups and the rule on synchronizer first
stages are untouched. The trial was a scratch script in the build folder, and
its depth-first order is only this sort of the inside of each piece:

.. code-block:: python

   inside = sorted(flops[1:-1], key=lambda flop: (tree_path(flop), y(flop), x(flop)))

where ``tree_path`` lists the clock nets from the ``core_clk`` port down to
the flop's leaf net, through the tree buffers and both gates.

.. list-table:: Hold repair on the same netlist, placement estimates
   :header-rows: 1

   * - Chain order
     - Hops on one leaf / across leaves
     - Hop length (um)
     - Hold buffers
     - Of them on scan
   * - as stitched
     - 2,926 / 4,877
     - 30,963
     - 3,113
     - 375
   * - grouped by leaf net, nearest group next
     - 6,689 / 1,114
     - 15,656
     - 3,408
     - 698
   * - depth first through the tree
     - 6,681 / 1,122
     - 29,059
     - 2,767
     - 92

Grouping by leaf alone makes things worse, since the walk from one leaf group
to the nearest next one mostly crosses between gates (456 hops meet 4 or more
stages up, 608 buffers). Ordering the flops depth first through the tree, so
that neighbours in a chain share as much of it as possible, saves 346 hold
buffers (11%). Setup after repair was +6.5 ps against +5.9 ps as stitched.
This is the fix for the scan share: after the tree and before the hold repair,
reorder the inside of each chain piece by the clock path from the root down to
the leaf, then by position, and write ``scan_chains.json`` again. It leaves
the other 2,675 buffers, which come from the port budgets, the SRAM views and
the split of the ingress and cutter clocks at the root.

The flow does not take this reorder yet. No class holds half of the buffers,
the gain is 0.7% of the cells, and a new stitching step after the tree would
need its own shift simulation and routed run before it could replace the
stitching by location, which passes the scan checks today.

Timing exceptions
-----------------

Sign-off reports ``timed_endpoints`` 33,807 and ``excepted_endpoints`` 9,520
in ``report.json`` (check ``exceptions``). Its per-mode scripts write one
``covers`` row per exception with the number of endpoints that the exception
matches (``timing/MODE/SS/audit.tsv``). The 9,520 is the sum of those rows
over both modes, and 33,807 is the timed endpoints of ``func`` (17,732) plus
those of ``shift`` (16,075). Each exception is a ``set_max_delay`` with a
``set_false_path -hold`` on the same pins, so every endpoint is counted twice.

.. list-table:: Exceptions by mode (endpoints from sign-off, each counted once)
   :header-rows: 1

   * - Mode
     - Exception
     - Endpoints
     - Written reason, in short
   * - func
     - lockup latch outputs: 1,176 ps, no hold
     - 3
     - the hop carries data only in shift, where it is timed in phase
   * - func
     - ``core_rst_n``, ``fabric_rst_n``, ``ref_rst_n``: one period, no hold
     - 2, 3, 2
     - an asynchronous reset feeds only its own synchronizer
   * - func
     - crossings fabric to core, core to fabric, ref to fabric, fabric to
       ref: shorter period, no hold
     - 90, 44, 13, 19
     - handshakes through two-stage synchronizers between asynchronous
       clocks
   * - func
     - ``set_case_analysis 0`` on ``scan_mode`` and ``scan_en``
     - not counted
     - both pins are 0 in this mode
   * - shift
     - the three resets: 10 ns, no hold
     - 4,418
     - a reset feeds only its own synchronizer, bounded by one shift period
   * - shift
     - the same four crossings
     - 90, 44, 13, 19
     - the synchronizer inputs carry nothing in shift and keep the
       functional bound
   * - shift
     - ``set_case_analysis 1`` on ``scan_mode`` and ``scan_en``
     - not counted
     - scan mode opens the gates and bypasses the reset synchronizers

Neither SDC has a multicycle path, a clock group or a disabled arc. In
``func`` 176 endpoints of 17,732 carry an exception (1%). In ``shift`` the
resets account for 4,418 of 16,075, and at most 4,584 carry any. In our own
session on the ECO database at SS the ``func``
figures match those above exactly, and the crossing and reset endpoints do not
overlap.

The shift reset count is large because ``scan_mode`` bypasses the
synchronizers (``reset_ctrl`` selects ``~rst_n`` for both resets), so each
reset port reaches every synchronously reset flop of its domain: 4,102 from
``core_rst_n``, 244 from ``fabric_rst_n`` and 72 from ``ref_rst_n`` in our
session. The comment above that exception in the shift SDC said that the
port feeds only its synchronizer, which holds in ``func`` but not in
``shift``. The exception itself still fits, since the tester holds the resets
while shifting, and the comment now gives that reason with these counts.

What was not checked
--------------------

- The class of a buffer is that of the worst path through it. A buffer shared
  by paths of two classes is counted once.
- The scan trial ran on placement estimates, without detailed placement of
  the new buffers and without routing. The depth-first order may need slew
  repair on some longer hops, and the shift simulation was not run on it.
- The fixes for the port, SRAM and ingress shares were not tried. The port
  share follows from the limits and the sign-off derates, and the SRAM share
  from the SRAM views.
- In ``shift``, our session with the platform's Liberty times 4,908 endpoints
  and 2 to 4 per crossing, where sign-off counts 16,075 and the figures in the
  table. Sign-off reads a sequential Liberty of its own, and we did not look
  further. The effect of the two case analyses is therefore not counted.
