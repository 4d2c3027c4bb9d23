Hand-off views and their read-back
==================================

We built the hand-off views from the signed-off database and read them back
at a small top of two instances. The database is the routed ECO of the
release run of 4db8326, in
``/var/cache/iosm/eco4_build/flow/results/asap7/iosm/base/`` (``6_final.odb``,
``.gds``, ``.v``, ``.spef``). The same targets will run again on the release
database in ``build/flow/results/asap7/iosm/base/``, which is their default.
Every session ran at 2 threads.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make views FINAL_DIR=<database> VIEWS=build/views_dev/views``
     - 7 s
     - stopped: the checkout's sensor LEF is not the one the database was
       built with
   * - the same with ``SENSOR_LEF=`` the sensor LEF of 1dfd47a
     - 4 min 48 s
     - 7 sessions, 23 views
   * - ``make readback VIEWS=build/views_dev/views READBACK=build/readback``
     - 1 min 27 s
     - PASS
   * - ``scripts/readback.py`` with one pin of the abstract moved
     - 1 min 30 s
     - FAIL, 2 mismatches
   * - ``scripts/readback.py`` with the abstract of the previous
       ``flow/views.tcl``
     - 1 min 27 s
     - FAIL, 4 mismatches

On the release database
-----------------------

The same targets then ran on the database of the release run of 503298b
(``runs/19_release_run.rst``, after its name-only stage), from the checkout
of this record's commit, whose view scripts postdate that run and whose
flow up to the final database does not differ from it in any step that ran:

.. code-block:: text

   make views FINAL_DIR=<release>/flow/results/asap7/iosm/base VIEWS=build/views_release
   make readback VIEWS=build/views_release READBACK=build/readback_release
   sensor: keep-out (39.968, 0.0, 57.968, 13.08) um, obstructed on M1 to M5: yes
   top: 2 instances of iosm, 0 mismatches
   readback: PASS, 0 problems

The views and the read-back took 5 min 20 s together, at 2 threads. The
sensor LEF of the checkout matched the database. Sizes: ``iosm.gds``
78,625,458 bytes, ``iosm.lef`` 258,084, ``iosm.v`` 6,212,779, ``iosm.spef``
92,871,119, the six models 738,114 to 742,302 each.

.. list-table:: Model minus flat on the release database (ps, setup / hold)
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - host in
     - +14.1 / +25.0
     - +10.7 / +18.6
     - +11.2 / +15.1
   * - host out
     - -26.7 / -3.3
     - -19.2 / -3.6
     - -14.7 / -3.1
   * - transport in
     - +16.3 / +31.2
     - +12.4 / +23.3
     - +10.0 / +18.7
   * - transport out
     - -32.4 / -7.8
     - -22.5 / -6.3
     - -17.2 / -5.4
   * - AHB in
     - +25.5 / +10.2
     - +18.3 / +7.8
     - +14.2 / +6.5
   * - AHB out
     - +2.2 / +84.8
     - +2.0 / +59.0
     - +1.7 / +45.0

Flat hold at the inputs, with no driving cell, is -0.6 ps at SS
(``host_sqe_data[34]`` into ``ingress.entries[0][18]``), +4.3 ps at TT and
+5.6 ps at FF. Sign-off, which counts the SDC's ``BUFx4`` driver, reads
+12.6 ps on the same path at SS. A top whose driver and wire are slower than
nothing must therefore still check this path flat at SS. The allowance of
the check was 101.7, 75.6 and 60.6 ps, and the largest difference, hold at
the AHB outputs at SS, is 84.8 ps.

The sections below are from the earlier run on the third pass's database.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
   * - ``iosm.gds``
     - 77,991,322
   * - ``iosm.lef``
     - 258,108
   * - ``iosm.v``
     - 6,120,229
   * - ``iosm.spef`` (one RC set, all corners)
     - 91,493,662
   * - ``iosm_func_ss.lib``, ``_tt``, ``_ff``
     - 739,385, 738,769, 738,139
   * - ``iosm_shift_ss.lib``, ``_tt``, ``_ff``
     - 742,314, 741,696, 741,062
   * - ``iosm_func_*.sdc``, ``iosm_shift_*.sdc`` (boundary)
     - 4,831 to 4,845 each
   * - ``iosm_func_block.sdc``, ``iosm_shift_block.sdc``
     - 6,987, 5,954
   * - ``thermal_sensor.lef``, ``.v``, ``_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 3,508, 1,562, 5,639, 5,631, 5,631

The previous ``flow/views.tcl`` had run only on a clock-tree database. On
this one its abstract obstructed the whole outline on M8, M9 and the four
implant layers, and had the power pins on M9 only, so a top could not reach
the M8 straps and saw its own M8 and M9 as blocked. The layout session now
adds the M8 straps as pins (42 VDD, 43 VSS and 2 VDDA shapes) and keeps the
obstructions on M1 to M7.

The shift SDC holds ``scan_mode`` and ``scan_en`` at 1. OpenSTA passes no
clock through a clock gate whose ``SE`` is held at 1, and a shift model
written that way had 135 arcs against 1,260 in ``func``, none of them on
``sub_sqe``, ``host_sqe_data``, ``scan_in`` or ``scan_out``. The shift model
is now written with both free and has 1,272 arcs. It differs from the
``func`` model only in the arcs of ``scan_en`` and ``scan_mode`` and in the
setup of the three resets (``core_rst_n`` by 926 ps at SS, from the 10 ns
bound in shift).

The block's SDC picks the reference register of each clock from the arrivals
it sees. With the SPEF read after the SDC, the pick was made on arrivals
without parasitics, and the ``core_clk`` reference at FF arrived at 227.8 and
257.7 ps (early, late) against 234.7 and 268.0 ps in the flat run. Read
after the SPEF it is 235.1 and 267.6 ps.

Each model's header now names the database, the SDC and what the model
leaves out. No port arc of a ``func`` model reaches an SRAM. In ``shift`` the
arcs of ``scan_en`` do, and the header marks them as estimates.

The checkout's sensor LEF has the redrawn pins (short M7 stubs), and the
database was built with the M6 bars. The layout session compares the two and
stopped:

.. code-block:: text

   Error: views.tcl, 110 macros/thermal_sensor.lef is not the sensor LEF that 6_final.odb was built with: pins clk, code[0], ..., trim[5], valid differ

With the sensor LEF of 1dfd47a it reported ``sensor LEF: 23 pin shapes, as
in the database``. The views of this run therefore carry the old sensor LEF,
which is right for this GDS and wrong for the release run.

Read-back
---------

The architecture names no mirrored copy, and each instance has its own host
queue engine to the west and transport engines to the east, so both
instances stand in R0, the second at x = 200 um, the first multiple of the
40 um bump pitch that leaves 40 um between them.

.. code-block:: text

   GDS top cell iosm; empty cells fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 thermal_sensor
   pins: u_port0 at (0.0, 0.0) R0, {north M5} 117 {south M5} 2 {west M4} 648 {east M4} 787
   pins: u_port1 at (200.0, 0.0) R0, {north M5} 117 {south M5} 2 {west M4} 648 {east M4} 787
   pins: VDD on M8 and M9 (42 and 25 shapes), 1 GDS pins on them
   pins: VDDA on M8 and M9 (2 and 3 shapes), 3 GDS pins on them
   pins: outline obstructed on M1 M2 M3 M4 M5 M6 M7
   sensor: keep-out (39.963, 0.0, 57.963, 13.088) um, obstructed on M1 to M5: yes
   model func SS: read with its SDC, 317 unconstrained endpoints, 317 outputs tied in the netlist
   model shift FF: read with its SDC, 317 unconstrained endpoints, 317 outputs tied in the netlist
   readback: PASS, 0 problems

Every signal pin of the abstract matches its GDS pin shape to the nanometre,
on the edge and layer that the interface gives it. OpenSTA read each
corner's model in each mode with its boundary SDC, in a session of its own,
and left unconstrained only the 317 outputs that tie cells drive. The
timing was read from a top of one instance with the block's own port names,
because the boundary SDC names them.

The model was compared with the block's flat timing (``iosm.v``,
``iosm.spef`` and ``iosm_func_block.sdc``) at each corner. The worst paths
over all ports were:

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Flat (ps)
     - Model (ps)
     - Model - flat (ps)
   * - SS
     - setup in, out
     - 92.4, 186.5
     - 105.1, 159.0
     - +12.8, -27.5
   * - SS
     - hold in, out
     - 2.9, 50.0
     - 23.8, 46.6
     - +20.9, -3.4
   * - TT
     - setup in, out
     - 218.9, 258.5
     - 231.6, 240.5
     - +12.7, -17.9
   * - TT
     - hold in, out
     - 3.9, 33.2
     - 22.9, 30.5
     - +19.0, -2.7
   * - FF
     - setup in, out
     - 290.3, 301.5
     - 299.4, 287.8
     - +9.1, -13.7
   * - FF
     - hold in, out
     - 4.2, 22.2
     - 17.9, 18.7
     - +13.7, -3.5

The worst hold path in flat timing is ``host_sqe_data[3]`` into
``ingress.entries[0][3]`` at SS and TT, and ``host_sqe_data[387]`` at FF. The
figures for each group of ports (host, transport and AHB, inputs and
outputs) are in the integration notes (IOSM integration notes, Timing
model). The largest difference is hold at the AHB outputs, +75.5 ps at SS.

Two causes were found in OpenSTA's model writer. It sets the SDC's derates
aside while it writes, and it gives each output one clock-to-output table
from the late arrival. For ``host_sqe_data[387]`` at FF the flat hold
constraint is 247.3 + 5.0 - 29.7 = 222.5 ps (capture clock late, hold time,
data early). The model has 209.2 ps, which is the same sum with the 5% taken
out of both delays. Setup at the host and transport outputs reads worse in
the model, for a reason we have not traced. The check allows a fifth of the
model's ``core_clk`` insertion delay at each corner (92.8, 69.0 and 55.7 ps),
which covers every difference measured. A model read with ideal clocks lands
far outside it. OpenSTA then takes the model's clock tree path out of every
arc, and in a trial before the SPEF order was fixed the hold at
``host_cqe_data[99]`` read -198.4 ps at FF, against +20.4 ps read with
propagated clocks now.

Bad input
---------

A copy of the abstract with ``host_sqe_valid`` moved 0.576 um down the west
edge failed:

.. code-block:: text

   top: 2 instances of iosm, 2 mismatches
   MISMATCH u_port0/host_sqe_valid abstract {{M4 0 235104 200 235128}} GDS {{M4 0 235680 200 235704}}
   MISMATCH u_port1/host_sqe_valid abstract {{M4 200000 235104 200200 235128}} GDS {{M4 200000 235680 200200 235704}}
   readback: FAIL, 2 problems

The abstract of the previous ``flow/views.tcl`` failed as well:

.. code-block:: text

   MISMATCH VDD has pins on M9, expected M8 and M9
   MISMATCH outline obstructed on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP, expected M1 to M7
   readback: FAIL, 4 problems

Not checked
-----------

The shift model was not compared with flat timing, since flat timing in
shift leaves the registers behind the clock gates untimed. Timing was read
for one instance, not for both flat together. No mirrored instance, no
merge with the SRAMs' or the sensor's real layouts, and no DRC, LVS or drop
analysis at the top were run. The views must be built again with the
release database and the checkout's sensor LEF.
