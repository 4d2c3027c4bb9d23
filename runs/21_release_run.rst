Release run of 2d380d5, and the last hold stage
===============================================

The release run of 2d380d5 took the port balance traced through logic
(``runs/20_port_registers.rst``). It passed the port register skew (38.6 ps
at SS against 58.8 ps) and missed one hold endpoint at FF by 1.74 ps, which
the routed ECO had repaired to +5.06 ps before its re-route. A second ECO
with a 10 ps margin (c2cc7f9) still ended at -1.66 ps and added slew misses.
The cause is the ECO's estimate of the nets that its own repairs change.
Commit 47a7032 puts back the 5 ps margin and adds a last stage after the
ECO, ``flow/eco_hold.tcl``, which buffers the endpoints that routing left
under 3 ps and routes only their nets. That stage then ran on the routed
database of the release run, followed by the final stage, the views and
``signoff``.

Release run of 2d380d5
----------------------

.. code-block:: text

   git clone <checkout> release5; cd release5; ln -s <cache>/release5_build build
   make signoff SIGNOFF_ARGS=--record        # 8 threads, pinned in flow/config.mk
   make exit 2 after 9628 s

.. list-table:: Stages (wall clock, 8 threads)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 7 min
     - 46,088 cells at synthesis
   * - clock tree, port balance and repair
     - 2 min 42 s
     - 172 leaf net buffers, 4,745 hold buffers
   * - global route and repair
     - 3 min 54 s
     - overflow 0, 103 hold buffers, setup +8.0 ps at SS
   * - detailed route
     - 58 min 13 s
     - 0 violations after 18,809 in the first pass
   * - routed ECO (``flow/eco.tcl``, hold margin 5 ps)
     - 58 min
     - 5 slew buffers, 107 hold buffers, 0 violations
   * - final report, GDS, views, ``signoff``, own checks
     - 31 min
     - SIGNOFF FAIL, own checks 0 of 6 failed

Its ``4_cts.odb`` and ``5_1_grt.odb`` are byte for byte those of the
tree-stage trial on the placed database of 503298b, so the flow repeats
exactly at 8 threads up to global route.

.. code-block:: text

   SIGNOFF FAIL iosm (not signed off): 25 passed; failed: slack, clocks
   FAIL  slack   32 of 33 items passed
     fail hold/func/FF: -0.001741 ns (at least 0), ingress.entries[1][89]$_DFFE_PP_/QN to
       descriptors.g_bank[0].g_half[0].u_ram.ram/wd_in[89]; 1 of 17347 endpoints miss
   FAIL  clocks  22 of 23 items passed
     fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row
       iosm:clocks:port_skew/func/SS/core_clk: remove the row

The clocks item fails only because ``signoff/pending`` still listed the port
skew, which now passes at every corner (38.6, 28.7 and 23.5 ps at SS, TT and
FF); the row is removed in 1e068d7.

Hold miss at FF
---------------

The ECO's own session (both corners, its own extraction) read the worst hold
at FF as +5.06 ps after repair, with the 5 ps margin, and -1.74 ps after it
had routed every signal wire again, which is sign-off's figure to the
hundredth:

.. code-block:: text

   eco: after repair, changed nets estimated
   core_clk                                5.06      (hold, fast)
   eco: after repair
   core_clk                               -1.74      (hold, fast)

The endpoint is a data input of a descriptor SRAM, whose clock pin has
75 ps of slew at FF and a library hold time of 50 ps. In the release run of
503298b the same step lost 1.4 ps. Commit c2cc7f9 first took this for the
movement of a full re-route and set the margin to 10 ps
(``IOSM_ECO_HOLD_MARGIN`` in ``flow/config.mk``). The ECO stage ran again,
alone, from the pre-ECO database that the release run had saved (``make -f
flow/flow.mk eco`` after copying ``5_route_pre_eco.odb`` over
``5_route.odb``), then ``final`` and ``make signoff``:

.. code-block:: text

   [INFO RSZ-0032] Inserted 473 hold buffers.
   eco: after repair, changed nets estimated
   core_clk                               10.00      (hold, fast)
   eco: after repair
   core_clk                               -1.66      (hold, fast)
   fail hold/func/FF: -0.001657 ns, ingress.entries[1][106]$_DFFE_PP_/QN to
     descriptors.g_bank[0].g_half[0].u_ram.ram/wd_in[106]; 1 of 17347 endpoints miss
   fail slew/func/SS: 8 pins over; worst place6469/A 0.3228 ns (at most 0.32)

That ``signoff`` run was stopped after these results, before its last
checks, to free the machine for the stage below.

Cause
-----

The same repair session, run again up to the hold repair on the same pre-ECO
database (a copy of ``flow/eco.tcl`` that stops there and reports the path),
read that endpoint at +11.99 ps at FF. Against the routed database, the
launch clock, the capture clock and the first two cells agree to within
0.4 ps; the difference lies in one net:

.. list-table::
   :header-rows: 1

   * - ``_80499_/Y`` (OA21x2, 2 loads)
     - ECO session before routing
     - after routing
   * - load
     - 13.33 fF
     - 7.82 fF
   * - slew
     - 42.2 ps
     - 25.6 ps
   * - delay of the next cell, ``place6675`` (BUFx2)
     - 45.9 ps
     - 31.2 ps
   * - data arrival at ``wd_in[106]``
     - 345.57 ps
     - 331.76 ps

The hold repair buffered the other load of ``_80499_``, so that net counted
as changed and was timed with the global router's estimate, which read
5.5 fF more than the wire that the router then drew. The SRAM's path through
the same net read 13.8 ps slow, that is with 13.8 ps of hold it does not
have. A larger margin buffers more endpoints and changes more nets in the
same way, which is why 10 ps ended where 5 ps did.

Later reading (``runs/22_release_run.rst``): the route that the routed ECO
of 2d380d5 drew gives this net 13.20 fF, and the next full route of the same
guides 7.85 fF. The net's wire takes one of two shapes from one full route
to the next, so the estimate above overstates it only against one of them.

Last hold stage
---------------

``flow/eco_hold.tcl`` (``make -f flow/flow.mk eco-hold``, in ``route`` after
``eco``) reads the extraction of the routed database again and puts one
``BUFx2`` in front of each endpoint whose hold slack at either corner is
under ``IOSM_LAST_HOLD_MARGIN`` (3 ps). Only the new cells may move, and only
the nets of new or moved cells are routed again; where the router stops on a
pin without an access point (DRT-1231), that net is routed again too, up to
four attempts. On the routed database of the release run of 2d380d5, at
47a7032:

.. code-block:: text

   eco_hold: 5 endpoints with hold slack under 3 ps
   eco_hold: descriptors.g_bank[0].g_half[0].u_ram.ram/wd_in[89] at -1.74 ps
   eco_hold: descriptors.g_bank[0].g_half[0].u_ram.ram/wd_in[77] at 0.06 ps
   eco_hold: descriptors.g_bank[0].g_half[0].u_ram.ram/wd_in[97] at 0.69 ps
   eco_hold: descriptors.g_bank[0].g_half[0].u_ram.ram/wd_in[87] at 0.93 ps
   eco_hold: descriptors.g_bank[0].g_half[0].u_ram.ram/wd_in[90] at 2.81 ps
   eco_hold: 10 nets to route

The stage, its own session before and after (both corners, its own
extraction; first figure hold, second setup, in ps):

.. code-block:: text

   eco_hold: before    slow: core_clk 12.56 / 28.27    fast: core_clk -1.74 / 285.87
   eco_hold: after     slow: core_clk 11.26 / 33.04    fast: core_clk  1.36 / 284.68
   [INFO DRT-0199]   Number of violations = 19022.    (first pass; 0 at the end)
   eco-hold done after 3426 s

It took 57 min at 8 threads, nearly all of it in the detailed route of
every signal wire. Routing only the ten changed nets was tried first and
stopped: the router took every net from its guides over the wires that
stood, and counted 758,760 violations at 30% of its first pass.

Final stage, views and sign-off
-------------------------------

.. code-block:: text

   cd release5c                              # clone of 447a869, build with the routed database of 2d380d5
   make -f flow/flow.mk eco-hold             # then flow/eco_names.tcl, as route runs it
   make -f flow/flow.mk final
   make signoff SIGNOFF_ARGS=--record
   signoff run signoff/iosm.toml --release -j 8 --out build/signoff/release

``final`` and ``make signoff`` took 29 min after the stage (final 3 min, views 4 min,
``signoff`` 15 min, own checks 9 min).

.. code-block:: text

   SIGNOFF PASS iosm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS, 8 chains of 976 to 977 flops (7814 in all) shift 256 bits each
   power_ratio: PASS, standard-cell idle power 7.9% of full load (1.547 over 19.680 mW at TT; limit 15%)
   vt_share: PASS, SLVT 6.1% of 52484 cells (limit 32%), 5.2% of their area; LVT 49272, SLVT 3212
   utilization: PASS, 52.7% of the 34970 um2 core (target 53 +- 3 points); cells 7101, taps 210, macros 11105 um2
   clock_report: PASS, skew in ps core_clk SS 135, fabric_clk SS 28, ref_clk SS 42, core_clk FF 77, fabric_clk FF 16, ref_clk FF 20
   sensor_pins: PASS, worst slack at SS and FF: capture hold 1735 ps, capture setup 7689 ps, input hold 15 ps, input setup 8889 ps
   own checks: 0 of 6 failed
   make exit 0 after 5195 s          (the stage, final, views, signoff and own checks)

The release run, in the same clone after ``runs/signoff.csv`` was written:

.. code-block:: text

   signoff run signoff/iosm.toml --release -j 8 --out build/signoff/release
   SIGNOFF PASS iosm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release exit 0 after 859 s

The ``lock`` check found nothing to compare in this clone and was not
applicable; it was not run elsewhere for this record.

Figures
-------

From ``signoff`` on the release database.

.. list-table::
   :header-rows: 1

   * - Check
     - Release run of 503298b
     - Release run of 2d380d5
     - Release database (447a869 stage on 2d380d5)
   * - Setup WNS, func SS / TT / FF
     - +34.6 / +222.3 / +292.2 ps
     - +28.3 / +217.4 / +288.2 ps
     - +33.0 / +214.5 / +286.9 ps
   * - Setup WNS, shift SS / TT / FF
     - +636.2 / +786.5 / +871.6 ps
     - +647.4 / +795.6 / +879.5 ps
     - +642.0 / +790.8 / +874.3 ps
   * - Hold WNS, func SS / TT / FF
     - +12.6 / +9.0 / +3.6 ps
     - +11.1 / +7.2 / -1.7 ps
     - +10.2 / +6.1 / +1.4 ps
   * - Hold WNS, shift SS / TT / FF
     - +12.6 / +9.0 / +5.1 ps
     - +11.1 / +7.2 / +3.6 ps
     - +10.2 / +6.1 / +2.8 ps
   * - TNS
     - 0
     - -1.7 ps (hold, FF)
     - 0
   * - Port register skew, core_clk SS / TT / FF (limit 58.8 ps)
     - 69.5 / 49.3 / 38.0 ps
     - 38.6 / 28.7 / 23.5 ps
     - 38.5 / 27.9 / 22.7 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 56.1 ps
     - 55.2 ps
     - 53.7 ps
   * - Slew and capacitance
     - 0 over, worst 0.2865 ns
     - 0 over, worst 0.2973 ns
     - 0 over, worst 0.2833 ns
   * - Global-route overflow
     - 0
     - 0
     - 0
   * - DRC (markers in stock-broken rules not judged), router markers, LVS
     - 0 (74,280), 0, pass
     - 0 (74,077), 0, pass
     - 0 (74,076), 0, pass
   * - Static IR drop VDD / VSS / VDDA
     - 0.91 / 1.58 / 0.02%
     - 0.91 / 1.58 / 0.02%
     - 0.91 / 1.58 / 0.02%
   * - Power at TT (workload, estimate)
     - 65.3 mW
     - 65.4 mW
     - 65.4 mW
   * - Cells (sign-off count, buffers and ties aside) / placed cells
     - 41,307 / 51,659
     - 41,307 / 52,479
     - 41,307 / 52,484
   * - Hold buffers (tree / global route / ECO / last stage)
     - 3,760 / 270 / 190 / -
     - 4,745 / 103 / 107 / -
     - 4,745 / 103 / 107 / 5
   * - Die
     - 150.012 x 238.68 um
     - same
     - same

Issue margins: setup at SS is +33.0 ps, above the +13.1 ps of the third
pass; hold at FF is +1.4 ps, below its +4.7 ps. The last hold stage buffers
only endpoints under 3 ps. The worst endpoint now (``ingress.entries[0][58]``
into ``wd_in[58]`` of the same SRAM) was not among the five it buffered, so
it stood at 3 ps or more before the stage and lost hold in its full
re-route. A higher margin for that stage is the next step; the integration
notes give the DPU top this figure to check flat.

Views and read-back
-------------------

``make signoff`` wrote the views into ``build/views/`` from the release
database; sizes in bytes:

.. code-block:: text

   78750776 iosm.gds             258084 iosm.lef            6286869 iosm.v
   92796744 iosm.spef              6987 iosm_func_block.sdc    5954 iosm_shift_block.sdc
     739376 iosm_func_ss.lib     738769 iosm_func_tt.lib     738102 iosm_func_ff.lib
     742306 iosm_shift_ss.lib    741700 iosm_shift_tt.lib    741029 iosm_shift_ff.lib
       4832 iosm_func_ss.sdc       4832 iosm_func_tt.sdc       4831 iosm_func_ff.sdc
       4845 iosm_shift_ss.sdc      4845 iosm_shift_tt.sdc      4844 iosm_shift_ff.sdc
       3489 thermal_sensor.lef     1562 thermal_sensor.v
       5639 thermal_sensor_ss.lib  5631 thermal_sensor_tt.lib  5631 thermal_sensor_ff.lib

``make readback`` on them: ``readback: PASS, 0 problems`` in 85 s. Model
minus flat timing, in ps, on the worst path of each group (a positive figure
means the model is optimistic):

.. code-block:: text

   corner ports          check      flat     model model-flat  worst hold path (flat)
   SS     host_in        hold       -1.9      22.8       24.7  host_sqe_data[10] -> ingress.entries[1][10]$_DFFE_PP_/D
   SS     transport_in   hold       13.1      43.0       29.9  sub_credit[5] -> credit[5]$_SDFF_PP0_/D
   SS     ahb_out        hold      109.2     204.1       94.9  registers.core_value[17]$_SDFFE_PP0P_/QN -> ahb_hrdata[17]
   SS     ports_in       hold       -6.0      18.0       24.0  scan_in[5] -> issue.u_tag_pool.queue[1][38]$_DFFE_PP_/SI
   SS     transport_out  setup     209.4     176.8      -32.7
   FF     host_in        hold        0.6      15.6       15.0  host_sqe_data[6] -> ingress.entries[1][6]$_DFFE_PP_/D
   FF     ports_in       hold       -3.9      10.5       14.4  scan_in[5] -> issue.u_tag_pool.queue[1][38]$_DFFE_PP_/SI
   FF     ahb_out        hold       51.7     107.2       55.5  registers.core_value[15]$_SDFFE_PP0P_/QN -> ahb_hrdata[15]

The whole table per corner is in ``doc/integration.rst``. Flat timing here
has no driving cell at the inputs, so its input hold misses (down to
-6.0 ps) are the top's to check with its own drivers; sign-off, with a
``BUFx4`` at each input, reads no miss.

Not done: one clean-clone ``make signoff`` of 447a869 from the start, in a
single run; the trees and global routes of 2d380d5 repeat byte for byte at
8 threads, but the detailed routes were not compared.


