Release run of 4763bff, in one piece
====================================

The release database of ``runs/21_release_run.rst`` was made in two pieces
and ended at +1.4 ps of hold at FF, against the +4.7 ps of the third pass.
Commit 4763bff raised the margin of the last hold stage from 3 to 10 ps, on
the reading below, and the whole flow then ran once from a clean clone. That
run stopped in the last hold stage on a flow defect, mended in aa37c24; the
stage of aa37c24 then ran on the run's routed ECO database and ended at
-0.87 ps of hold at FF, so the larger margin did not do what the reading
expected, and the margin is back at 3 ps.

Margin of the last hold stage
-----------------------------

The last hold stage (``flow/eco_hold.tcl``) buffers the endpoints under its
margin and then routes every signal wire again, which moves hold at the
endpoints that it leaves alone. Its two extractions on the release database
give that move: ``5_route_eco.spef`` (written by the routed ECO, the stage's
input) and ``5_route_hold.spef`` (written after the stage), each read onto
the routed database after the stage, in a session of its own at FF with
``constraints/iosm_func.sdc``, listing every endpoint under 20 ps of hold
(``find_timing_paths -path_delay min -slack_max 20``, one path an endpoint):

.. code-block:: text

   endpoints in both lists              7,115
   change of hold, after minus before   1st percentile -1.57 ps, 5th -0.79, median +0.01,
                                        95th +0.95, 99th +1.6 ps
   changes below -3 ps                  17 endpoints; all but two next to the five
                                        buffered endpoints of descriptors.g_bank[0].g_half[0]
   worst endpoint after the stage       descriptors.g_bank[0].g_half[0].u_ram.ram/wd_in[58]
                                        +3.41 ps before, +1.36 ps after (not buffered at 3 ps)
   endpoints under 3 / 5 / 8 / 10 ps    4 / 32 / 197 / 416 (after the stage)

The extraction from before the stage has no parasitics for the five nets
that the stage split, so the endpoints on and next to those nets read wrong
in the first list; away from them the largest losses were 4.2 ps
(``receive.restart[3]``, 12.1 to 7.9 ps) and 3.3 ps (``parked_data[0][12]``,
8.9 to 5.6 ps). The reading was that a margin of 10 ps would leave room
for that move and for the few picoseconds that flat timing of a top reads
worse inside a block; the run below shows a larger move at one endpoint. The 415 endpoints under 10 ps at FF on that database had 73 ps or
more of setup slack at SS (``get_property slack_max`` in a session at SS);
the stage now also keeps any endpoint with less than
``IOSM_LAST_HOLD_SETUP_FLOOR`` (40 ps) of setup slack on its path, and lists
it. The selection ran alone on that database, up to the buffer insertion,
with the floor raised to 150 ps for the test:

.. code-block:: text

   eco_hold: 410 endpoints with hold slack under 10 ps
   eco_hold: commands.g_bank[2].u_ram.ram/wd_in[18] left at 6.28 ps of hold, setup slack 142.00 ps
   ...                                         (10 endpoints left in all)

Release run of 4763bff
----------------------

.. code-block:: text

   git clone <checkout> release6; cd release6; ln -s <cache>/release6_build build
   make signoff SIGNOFF_ARGS=--record        # 8 threads, pinned in flow/config.mk
   make exit 2 after 11506 s

.. list-table:: Stages (wall clock, 8 threads)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 6 min 11 s
     - as in the run of 2d380d5
   * - clock tree, port balance and repair
     - 2 min 45 s
     - 172 leaf net buffers, 4,745 hold buffers
   * - global route and repair
     - 3 min 48 s
     - overflow 0, 103 hold buffers
   * - detailed route
     - 58 min 42 s
     - 0 violations
   * - routed ECO (``flow/eco.tcl``)
     - 61 min
     - 5 slew buffers, 107 hold buffers, 0 violations
   * - last hold stage (``flow/eco_hold.tcl``, 10 ps)
     - 61 min
     - 404 endpoints buffered; stopped after its detailed route

Its ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb`` and
``5_route_pre_eco.odb`` are byte for byte those of the release run of
2d380d5, and the extraction after its routed ECO differs from that run's
only in the date line, so the flow repeats exactly at 8 threads through the
routed ECO.

The last hold stage found 404 endpoints under 10 ps at either corner,
none of them under the setup floor, buffered them (404 cells moved by at
most 7.0 um, 787.4 um in all) and routed every signal wire again. It then
stopped:

.. code-block:: text

   eco_hold: 404 endpoints with hold slack under 10 ps
   eco_hold: 740 nets on new or moved cells
   [INFO DRT-0267] cpu time = 06:58:05, elapsed time = 00:55:20, memory = 22276.82 (MB), peak = 25922.62 (MB)
   Error: eco_hold.tcl, 141 net hold_eco_net13747 has no wires after detailed routing

Cause: the stage inserted its buffers before ``global_route
-start_incremental``, so the incremental global route did not see the new
nets made before it. The same selection, insertion and placement, run
again on the same routed database up to the detailed route, left 44 of the
404 new nets without a route guide, among them ``hold_eco_net13747``
(``issue.sub_nlb[11]`` D pin and its buffer in the row above). With the
incremental route opened ahead of the first edit, the same steps left no
net without a guide. The five buffers of the stage's run on the release
database of 447a869 were all routed; the router gives no message for a net
without a guide.

Commit aa37c24 opens the incremental route first and adds
``flow/check_guides.tcl``, which both ECO stages run before their detailed
route: it stops the stage when any signal net with two pins or more has no
guide. On the database of the failed order it fails as it should, and on the
new one it passes:

.. code-block:: text

   test: 44 nets have no route guide, first hold_eco_net13747 hold_eco_net13838 hold_eco_net13849 hold_eco_net13871 hold_eco_net13886
   test: every signal net has a route guide

``flow/eco.tcl`` also makes its repairs before ``global_route
-start_incremental``. All its nets were routed in both release runs, and it
is left in that order here, since the release database's ECO stage came from
it; the guide check now stops it before its detailed route if that ever
leaves a net without a guide.

Last hold stage of aa37c24 on that database
-------------------------------------------

The clone moved to aa37c24, and the stage ran again on the routed ECO
database that the run had left (the stage had stopped before writing), then
``flow/eco_names.tcl``, ``final`` and ``make signoff SIGNOFF_ARGS=--record``:

.. code-block:: text

   eco_hold: 404 endpoints with hold slack under 10 ps
   eco_hold: 740 nets on new or moved cells
   eco_hold: every signal net has a route guide
   [INFO DRT-0157] Number of guides:     541924
   eco_hold: before    slow: core_clk 12.56 / 28.27    fast: core_clk -1.74 / 285.87
   eco_hold: after     slow: core_clk 12.73 / 27.48    fast: core_clk -0.87 / 284.90
   eco-hold done after 3659 s

(first figure hold, second setup, in ps, from the stage's own session with
both corners and its own extraction.) Every new net was routed, and the
stage ended 0.87 ps short of hold at FF.

The worst endpoint after the stage was not among the 404. Read in a session
at FF with the extraction after the routed ECO and with the one after the
stage, on the database after the stage:

.. list-table:: ``ingress.entries[1][106]`` to ``wd_in[106]`` of ``descriptors.g_bank[0].g_half[0]``, FF
   :header-rows: 1

   * -
     - extraction after the routed ECO
     - after the last hold stage
   * - load of ``_80499_/Y`` (OA21x2, 2 loads)
     - 13.20 fF
     - 7.85 fF
   * - delay of ``place6675`` (BUFx2) after it
     - 45.55 ps
     - 31.30 ps
   * - data arrival
     - 345.88 ps
     - 333.57 ps
   * - hold slack
     - +12.23 ps
     - -0.87 ps

This is the net of ``runs/21_release_run.rst`` (Cause), where the ECO's
session read 13.33 fF from the global router's estimate and the routed wire
of that ECO (c2cc7f9) had 7.82 fF. Here the route after the routed ECO
itself has 13.20 fF, close to that estimate, and the next full route of the
same guides has 7.85 fF. The wire of this net takes one of two shapes from
one full detailed route to the next, and its path's hold moves by about
13 ps with it. The earlier reading, that the estimate overstated the net,
holds only against one of the two routes. Over the endpoints that the stage
did not buffer (6,710 under 20 ps), the change was -2.1 ps at the first
percentile and -1.1 ps at the fifth, with the median at 0.0.

A larger margin therefore does not buy hold back: it buffers endpoints
that already have it, and every full re-route draws such nets anew.
``flow/config.mk`` puts the margin back to 3 ps after this run; the
selection order and the guide check stay.

Sign-off of that database
-------------------------

.. code-block:: text

   make -f flow/flow.mk eco-hold; flow/eco_names.tcl; make -f flow/flow.mk final
   make signoff SIGNOFF_ARGS=--record        # in the same clone, 8 threads
   FAIL  slack        32 of 33 items passed, 153 s
     fail hold/func/FF: -0.000869 ns (at least 0), ingress.entries[1][106]$_DFFE_PP_/QN to
       descriptors.g_bank[0].g_half[0].u_ram.ram/wd_in[106]; 1 of 17347 endpoints miss
   SIGNOFF FAIL iosm (not signed off): 26 passed; failed: slack; not applicable: lock,
     frozen, antenna, rebuilt, levels, faults, record

Sign-off's hold figure at FF equals the stage's own reading. This database
is not a release: its ``runs/signoff.csv``, routed picture and views stay
in the clone, and the release database of ``runs/21_release_run.rst``
stands.

.. list-table:: Figures from ``signoff``
   :header-rows: 1

   * - Check
     - Release database (``runs/21_release_run.rst``)
     - This run (4763bff to the ECO, stage of aa37c24 at 10 ps)
   * - Setup WNS, func SS / TT / FF
     - +33.0 / +214.5 / +286.9 ps
     - +27.5 / +214.9 / +286.9 ps
   * - Setup WNS, shift SS / TT / FF
     - +642.0 / +790.8 / +874.3 ps
     - +640.9 / +790.9 / +875.5 ps
   * - Hold WNS, func SS / TT / FF
     - +10.2 / +6.1 / +1.4 ps
     - +11.7 / +10.8 / -0.9 ps
   * - Hold WNS, shift SS / TT / FF
     - +10.2 / +6.1 / +2.8 ps
     - +11.7 / +10.8 / +7.5 ps
   * - Port register skew, core_clk SS / TT / FF (limit 58.8 ps)
     - 38.5 / 27.9 / 22.7 ps
     - 39.2 / 28.4 / 23.2 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 53.7 ps
     - 55.1 ps
   * - Slew, worst at SS (limit 0.32 ns)
     - 0.2833 ns
     - 0.2771 ns
   * - DRC (markers in stock-broken rules not judged), router markers, LVS
     - 0 (74,076), 0, pass
     - 0 (74,000), 0, pass
   * - Static IR drop VDD / VSS / VDDA
     - 0.91 / 1.58 / 0.02%
     - 0.91 / 1.58 / 0.02%
   * - Power at TT (workload, estimate)
     - 65.4 mW
     - 65.5 mW
   * - Cells (sign-off count) / placed cells
     - 41,307 / 52,484
     - 41,307 / 52,883
   * - Hold buffers (tree / global route / ECO / last stage)
     - 4,745 / 103 / 107 / 5
     - 4,745 / 103 / 107 / 404
   * - Utilization (sign-off)
     - 52.7%
     - 52.7%

Own checks, in the same ``make signoff``:

.. code-block:: text

   scan_shift_sim: PASS, 8 chains of 976 to 977 flops (7814 in all) shift 256 bits each
   power_ratio: PASS, standard-cell idle power 7.8% of full load (1.548 over 19.743 mW at TT; limit 15%)
   vt_share: PASS, SLVT 6.1% of 52883 cells (limit 32%), 5.2% of their area; LVT 49671, SLVT 3212
   utilization: PASS, 52.7% of the 34970 um2 core (target 53 +- 3 points); cells 7130, taps 210, macros 11105 um2
   clock_report: PASS, skew in ps core_clk SS 136, fabric_clk SS 28, ref_clk SS 42, core_clk FF 78, fabric_clk FF 16, ref_clk FF 20
   sensor_pins: PASS, worst slack at SS and FF: capture hold 1734 ps, capture setup 7688 ps, input hold 15 ps, input setup 8891 ps
   own checks: 0 of 6 failed
   make exit 2 after 5498 s          (the stage, final, views, signoff and own checks)

In the same
clone, ``make readback`` on this database's views gave ``readback: PASS,
0 problems`` (83 s), and the routed picture was drawn; neither is carried
into ``runs/``, since the database is not a release. ``signoff run
--release`` was not run on it.

Open
----

- One clean-clone ``make signoff`` of the current commit (aa37c24 and the
  records after it, margin 3 ps), in one piece. Its stages through the
  routed ECO are expected to repeat those of 2d380d5 and 4763bff byte for
  byte; its last hold stage, with the incremental route now opened first,
  has not run at 3 ps.
- Hold at FF above +4.7 ps. A full detailed route redraws nets such as
  ``_80499_`` with another shape, so a margin at the last stage, which
  itself routes every signal wire again, does not hold it. Routing only the
  changed nets stopped on the router taking every net over the standing
  wires (``runs/21_release_run.rst``).
