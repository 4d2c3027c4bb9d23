Release run of 9fda2db, in one piece
====================================

The last hold stage of ``runs/22_release_run.rst`` routes every signal wire
again after it buffers its endpoints, and that full re-route moved hold at an
endpoint that it had left alone from +12.23 to -0.87 ps at FF. This record
first gives a trial of a stage that routes only the nets of its new buffers
(commit beabea4), which stopped in the router, and then the clean-clone
release run of 9fda2db, whose tree is that of bc2ee6c: the stage as in
``runs/22_release_run.rst``, with a margin of 3 ps.

Routing only the nets of the new buffers
----------------------------------------

Earlier attempts to route only the changed nets had failed: the routed
ECO with "pin not visited" (``runs/12_second_pass.rst``,
``runs/14_third_pass.rst``), and the last hold stage with 758,760
violations at 30% of the router's first pass (``runs/21_release_run.rst``).
In each, the stage had run ``extract_parasitics`` in the same session
ahead of the router (``flow/eco.tcl`` still does, and then takes the wires
off every signal net).

Each trial below ran on a copy of the routed database that the run of
4763bff left after its 10 ps hold stage (``5_route.odb`` of
``runs/22_release_run.rst``, hold at FF -0.87 ps), in a build folder of its
own, with 6 or 8 threads. Trials 1 and 2 shared the machine with a start
of the release run, and trial 3 with another start for its last 2 minutes;
both starts were stopped by hand (below).

.. list-table:: Trials on that database
   :header-rows: 1

   * - Trial
     - What ran
     - Router's first pass
   * - 1
     - stage of bc2ee6c at 3 ps, extraction in the session, then only the
       6 nets of its 3 new buffers left without wires
     - 0 violations at 10% and 20%, 761,070 at 30% and 40%, 26.9 GB; stopped
   * - 2
     - as 1, but the extraction read from the SPEF file written after the
       10 ps stage, with no ``extract_parasitics`` in the session
     - 0 violations at 10% and 20%, 271 at 30% and 40%, 23.2 GB; stopped to
       run trial 3
   * - 3
     - stage of beabea4 at 10 ps, extraction in a child session
       (``flow/extract_spef.tcl`` of that commit), every net but those of
       the new cells keeps its wires
     - 927 violations after the first pass; stopped in the third pass with
       DRT-1231, after 2,288 s

So the extraction in the same session is what made the router read the
standing wires as hundreds of thousands of violations: without it, the
router's first passes left the nets with wires alone, as they should. The
child session's SPEF of the same database was byte for byte the stage's
own but for its date line, in 20 s.

Trial 3 found 111 endpoints under 10 ps at either corner (the database had
already been through the 10 ps stage once) and buffered them:

.. code-block:: text

   eco_hold: 111 endpoints with hold slack under 10 ps
   eco_hold: 215 nets on new or moved cells
   eco_hold: every signal net has a route guide
   eco_hold: 53691 nets keep their wires
   [INFO DRT-0199]   Number of violations = 927.      (first pass)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   Metal Spacing      182    450      0     27      0      0      0      0      0
   Short                0     43      5     59      0     12      2     17      1
   eolKeepOut           0     30      0     48      0      3      0      0      0
   (with 19 more in CutSpcTbl, EOL and Recheck)
   ...                                                 (second pass: 644)
   [ERROR DRT-1231] Pin cutter.queue_command\[1\]\[207\]$_DFFE_PP_/D does not have access point
   Error: eco_hold.tcl, 163 DRT-1231

The first two passes took 15 min 34 s and 14 min 18 s at 8 threads (peak
26.3 GB), about as long as a pass of the full route, since every worker
still loads and checks its whole region; the third stopped after 3 min 45 s. The pin's net, ``cutter.command[207]``, was not one of the 215: it
had kept its wires, and the nearest buffers to the flop were three from the
earlier 10 ps stage (read from the database before the stage and after its
placement, with the stage stopped ahead of its route). The router had
ripped that net up to clear a violation near it and then found no access
point on its pin. The stage of the trial before 447a869 had met the same
message on an untouched net and routed that net again in a new pass, which
costs a full pass each time.

Commit 9fda2db reverts beabea4, and the release run below uses the stage as
in bc2ee6c. What stays open: a stage that keeps the other wires has to
leave no violation next to a wire that it keeps, for example by taking the
wires off every net that passes over a new buffer, and it was not tried here.

Release run of 9fda2db
----------------------

Two earlier starts of the release run, just before it, were stopped by
hand and are not counted: one of bc2ee6c after 27 min, in its detailed
route, to leave memory to trial 2, and one of beabea4 after 3 min, once
trial 3 had stopped.

.. code-block:: text

   git clone <checkout> release7; cd release7; ln -s <cache>/release7_build build
   make signoff SIGNOFF_ARGS=--record        # 8 threads, pinned in flow/config.mk
   make exit 0 after 14099 s          (3 h 55 min)

.. list-table:: Stages (wall clock, 8 threads)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 6 min 49 s
     - 46,088 cells at synthesis
   * - clock tree, port balance and repair
     - 2 min 55 s
     - 172 leaf net buffers, 4,745 hold buffers
   * - global route and repair
     - 3 min 54 s
     - overflow 0, 103 hold buffers
   * - detailed route
     - 61 min 34 s
     - 0 violations
   * - routed ECO (``flow/eco.tcl``)
     - 64 min 32 s
     - 5 slew buffers, 107 hold buffers, 0 violations
   * - last hold stage (``flow/eco_hold.tcl``, 3 ps)
     - 64 min 36 s
     - 5 endpoints buffered, 10 nets, 0 violations
   * - final stage, views, ``signoff``, own checks
     - 30 min 22 s
     - SIGNOFF PASS, own checks 0 of 6 failed

``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb`` and
``5_route_pre_eco.odb`` are byte for byte those of the runs of 2d380d5 and
4763bff, and the extraction after the routed ECO differs from theirs only in
its date line. The last hold stage found the same five endpoints under
3 ps as on the release database of ``runs/21_release_run.rst``, and its
router counted the same violations pass by pass (19,022, 2,561, 1,927 and
so on to 0):

.. code-block:: text

   eco_hold: 5 endpoints with hold slack under 3 ps
   eco_hold: descriptors.g_bank[0].g_half[0].u_ram.ram/wd_in[89] at -1.74 ps
   ...
   eco_hold: 10 nets on new or moved cells
   eco_hold: every signal net has a route guide
   eco_hold: after     slow: core_clk 11.26 / 33.04

Opening the incremental global route before the edits (aa37c24) did not
change the stage's result with five buffers: its extraction after the
stage, ``5_route.odb`` and ``6_final.odb`` are byte for byte those of the
release database of ``runs/21_release_run.rst``, and ``6_final.gds`` is
the same layout (KLayout ``LayoutDiff``); its bytes differ in 906 places,
the dates of its records. So this one clean-clone run rebuilt release 1.0
from committed files.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS iosm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS, 8 chains of 976 to 977 flops (7814 in all) shift 256 bits each
   power_ratio: PASS, standard-cell idle power 7.9% of full load (1.547 over 19.680 mW at TT; limit 15%)
   vt_share: PASS, SLVT 6.1% of 52484 cells (limit 32%), 5.2% of their area; LVT 49272, SLVT 3212
   utilization: PASS, 52.7% of the 34970 um2 core (target 53 +- 3 points); cells 7101, taps 210, macros 11105 um2
   clock_report: PASS, skew in ps core_clk SS 135, fabric_clk SS 28, ref_clk SS 42, core_clk FF 77, fabric_clk FF 16, ref_clk FF 20
   sensor_pins: PASS, worst slack at SS and FF: capture hold 1735 ps, capture setup 7689 ps, input hold 15 ps, input setup 8889 ps
   own checks: 0 of 6 failed

The ``runs/signoff.csv`` that ``--record`` wrote in the clone and the
routed picture drawn from its ``6_final`` (``make -f flow/flow.mk
routed-picture``) are byte for byte the files already in ``runs/``. In the
same clone, ``make readback`` gave ``readback: PASS, 0 problems`` (89 s) on
this database's views, and ``signoff run signoff/iosm.toml --release -j 8
--out build/signoff/release`` gave ``SIGNOFF PASS iosm: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults`` (1,005 s).

.. list-table:: Figures from ``signoff`` on this run's database (the same as release 1.0)
   :header-rows: 1

   * - Check
     - Figure
   * - Setup WNS, func SS / TT / FF
     - +33.0 / +214.5 / +286.9 ps; TNS 0
   * - Setup WNS, shift SS / TT / FF
     - +642.0 / +790.8 / +874.3 ps; TNS 0
   * - Hold WNS, func SS / TT / FF
     - +10.2 / +6.1 / +1.4 ps; TNS 0
   * - Hold WNS, shift SS / TT / FF
     - +10.2 / +6.1 / +2.8 ps; TNS 0
   * - Port register skew, core_clk SS / TT / FF (limit 58.8 ps)
     - 38.5 / 27.9 / 22.7 ps, 0 of 1,099 registers over
   * - Clock pin slew at TT (limit 60 ps)
     - 53.7 ps
   * - Slew, worst at SS (limit 0.32 ns)
     - 0.2833 ns, 0 pins over
   * - Global-route overflow, router markers, DRC (markers in stock-broken rules not judged), LVS
     - 0, 0, 0 (74,076), pass
   * - Static IR drop VDD / VSS / VDDA
     - 0.91 / 1.58 / 0.02%
   * - Power at TT (workload, estimate)
     - 65.4 mW
   * - Cells: synthesis / sign-off count / placed
     - 46,088 / 41,307 / 52,484
   * - Die
     - 150.012 x 238.68 um, 35,805 um2 (core 34,970 um2)

Open
----

- Hold at FF is +1.4 ps against the +4.7 ps of the third pass. The routed
  ECO and the last hold stage both route every signal wire again, and a
  full route can draw a net on a hold path anew
  (``runs/22_release_run.rst``); the stage that keeps the other wires
  stopped on DRT-1231 (above).
