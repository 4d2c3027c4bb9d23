Release run of 38cc3a4: release 1.0 and release 1.1 from a clean clone
=======================================================================

One ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of 38cc3a4,
in one piece, rebuilt release 1.0 and signed it off, then built the ECO of
release 1.1 on that database and signed it off, with the own checks of
``doc/checks.rst`` on both databases. ``signoff run
signoff/iosm_eco1.toml --release`` then ran on the ECO database of the
same clone. Release 1.1 is declared on this run.

.. code-block:: text

   git clone <checkout> release8; cd release8; git checkout 38cc3a4
   ln -s <cache>/release8_build build            # empty
   make signoff SIGNOFF_ARGS=--record             # release 1.0 at 8 threads, the ECO at 12
   make signoff exit 0 after 19060 s             (5 h 18 min, 12:16 to 17:34)

In the same clone, once the sign-off had started, ``make eco1-readback``
and ``make eco1-picture`` ran beside it, and ``signoff run
signoff/iosm_eco1.toml --release -j 8 --out build/signoff/eco1_release``
ran as soon as ``iosm_eco1`` had its verdict, beside the own checks of the
ECO database.

The machine was slower than in the run of 9fda2db
(``runs/23_release_run.rst``) in the first two hours and about as fast
after them: synthesis took 2 min 7 s against 1 min 21 s, and the detailed
route's first pass 22 min 30 s against 15 min 35 s, its CPU time rising
by the same factor (2 h 53 min against 2 h 0 min). The routed ECO took
1.07 times as long as there, and the last hold stage 0.92 times. Beside
the synthesis and placement, two short runs of this project's scripts
shared the machine (about 5 minutes, one or two threads); nothing else ran
beside the routes.

Stages
------

.. list-table:: Stages of the run (wall clock)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 9 min 53 s
     - ``1_2_yosys.v`` and ``3_place.odb`` byte for byte release 1.0's
   * - clock tree, port balance and repair
     - 3 min 44 s
     - ``4_cts.odb`` byte for byte release 1.0's
   * - global route and repair
     - 5 min 50 s
     - ``5_1_grt.odb`` byte for byte release 1.0's
   * - detailed route (8 threads)
     - 83 min 57 s (79 min 56 s in the router)
     - ``5_2_route.odb`` byte for byte release 1.0's
   * - routed ECO (``flow/eco.tcl``)
     - 69 min 15 s
     -
   * - last hold stage (``flow/eco_hold.tcl``)
     - 59 min 13 s
     - ``5_route.odb`` byte for byte release 1.0's
   * - final stage
     - 2 min 48 s
     - ``6_final.odb``, ``.v`` and ``.def`` byte for byte release 1.0's, the
       SPEF but for its date line
   * - views of release 1.0
     - 3 min 35 s
     -
   * - patched synthesis (``make eco1-synth``)
     - 1 min 37 s
     - the same netlist as in this checkout's build but for the paths in
       its ``src`` attributes
   * - cones, patch, placement (``make eco1-place``, 12 threads)
     - 2 min 0 s
     - ``5_1_eco1.odb`` byte for byte attempt 11's
   * - first route (``make eco1-route``)
     - 13 min 6 s (11 min 1 s in the router; 2,161, 187, 148, 30, 0
       violations)
     - ``5_2_eco1.odb`` byte for byte attempt 11's
   * - hold round: extraction, 56 buffers, route of their 112 nets
     - 19 min 20 s (14 min 52 s in the router; 608, 22, 4, 0 violations)
     - ``5_3_eco1_hold_1.odb`` and ``5_4_eco1_1.odb`` byte for byte attempt
       11's
   * - restore of 273 wire records, count of rerouted nets
     - 24 s
     - ``5_route.odb``, ``eco1_rerouted.txt`` byte for byte attempt 11's
   * - final stage of the ECO
     - 2 min 43 s
     - ``6_final.odb``, ``.v`` and ``.def`` byte for byte attempt 11's
   * - views of release 1.1
     - 3 min 33 s
     -
   * - ``signoff`` of ``iosm`` (``-j 12``), own checks
     - 10 min 13 s, 7 min 47 s
     - SIGNOFF PASS, 0 of 6 failed
   * - ``signoff`` of ``iosm_eco1`` (``-j 12``), own checks, four-state
       run, proof, abstract pins
     - 10 min 53 s, then 7 min 33 s for the rest
     - SIGNOFF PASS, 0 of 6 failed, ``XPROP PASS``, ``HYST0 PASS``,
       ``lef_pins: PASS``

Release 1.0 took 3 h 55 min to its final stage, and the ECO 39 min 10 s
from the patched synthesis to its final database. The ECO's stages ran
alone here and took 18 minutes less than in attempt 11, whose first route
shared the machine with timing probes and whose hold round shared it with
two other routes (``runs/24_eco1.rst``). The router stopped on no pin
(DRT-1231), so no net was routed afresh for one.

.. code-block:: text

   cones: 40 new registers, 11 changed endpoints, 219 cells copied, 66 leaf nets
   eco1: 219 gates, 40 registers and 10 port buffers added
   eco1: 14 gates removed
   eco1: 20 fabric_clk flops stitched after registers.sensor_trim[4]$_SDFFE_PP0P_
   eco1: 20 ref_clk flops stitched after sensor_interface.settings_receive.restart[1]$_SDFFE_PP0P_
   eco1: 104 hold buffers
   eco1: 535 nets to route
   eco1_route: 53230 nets keep their wires
   eco1_route: 274 clock nets routed without their non-default rule
   eco1_last: hold round 1, 56 endpoints under 6 ps, 56 buffered
   eco1_last: 112 nets to route with IOSM_HOLD_NDR
   restore_wires: 273 nets as routed in release 1.0 take its wire record back, 295 nets keep the router's wires
   rerouted: 305 nets of release 1.0 with other wires, 429 new nets, 14 nets removed
   rerouted: 218 of the changed nets were routed by the ECO, 87 were moved by the router

Sign-off and own checks
-----------------------

The lines of the run's output (``make signoff``, in order):

.. code-block:: text

   SIGNOFF PASS iosm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS, 8 chains of 976 to 977 flops (7814 in all) shift 256 bits each
   power_ratio: PASS, standard-cell idle power 7.9% of full load (1.547 over 19.680 mW at TT; limit 15%)
   vt_share: PASS, SLVT 6.1% of 52484 cells (limit 32%), 5.2% of their area; LVT 49272, SLVT 3212
   utilization: PASS, 52.7% of the 34970 um2 core (target 53 +- 3 points); cells 7101, taps 210, macros 11105 um2
   clock_report: PASS, skew in ps core_clk SS 135, fabric_clk SS 28, ref_clk SS 42, core_clk FF 77, fabric_clk FF 16, ref_clk FF 20
   sensor_pins: PASS, worst slack at SS and FF: capture hold 1735 ps, capture setup 7689 ps, input hold 15 ps, input setup 8889 ps
   own checks: 0 of 6 failed
   SIGNOFF PASS iosm_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   scan_shift_sim: PASS, 8 chains of 976 to 1016 flops (7854 in all) shift 256 bits each
   power_ratio: PASS, standard-cell idle power 7.9% of full load (1.568 over 19.738 mW at TT; limit 15%)
   vt_share: PASS, SLVT 6.2% of 52899 cells (limit 32%), 5.3% of their area; LVT 49625, SLVT 3274
   utilization: PASS, 52.8% of the 34970 um2 core (target 53 +- 3 points); cells 7147, taps 210, macros 11105 um2
   clock_report: PASS, skew in ps core_clk SS 138, fabric_clk SS 27, ref_clk SS 44, core_clk FF 79, fabric_clk FF 16, ref_clk FF 20
   sensor_pins: PASS, worst slack at SS and FF: capture hold 1731 ps, capture setup 7693 ps, input hold 20 ps, input setup 8884 ps
   own checks: 0 of 6 failed
   XPROP PASS
   tsense_ctrl      PASS        3.4 s
   csr              PASS       21.5 s
   HYST0 PASS
   lef_pins: PASS, all 1557 pins equal
   make signoff exit 0 after 19060 s

``lock`` is not applicable in the clone, since no lock lies beside it
(``there is no ../shared/lock, so nothing was compared``); in this
checkout, ``signoff lock`` gives ``LOCK PASS`` (0 of 27 locked files
missing or changed), and ``signoff run signoff/iosm_eco1.toml`` passed its
``lock`` check there (``runs/24_eco1.rst``). Every figure in both
``report.json`` files equals that of the sign-off runs in this checkout's
build but for ``rtl_simulation_s``, the bench's run time (1.0 s against
2.0 s for ``iosm_eco1``). The ``runs/signoff.csv`` that ``--record`` wrote
in the clone and the routed picture of the ECO database (``make
eco1-picture``, beside the sign-off) are byte for byte the files already in
``runs/``; the clone's work tree was clean after the run.

In the same clone, beside the sign-off, ``make eco1-readback`` gave
``readback: PASS, 0 problems`` on the views of release 1.1. Then:

.. code-block:: text

   signoff run signoff/iosm_eco1.toml --release -j 8 --out build/signoff/eco1_release
   PASS  frozen       7 of 7 items passed, 110 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS iosm_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   release exit 0 after 823 s                     (13 min 43 s)

The ``record`` check held the figures measured on the database against
those that ``--record`` had written to ``runs/signoff.csv``: none missing,
none unmeasured, and each within its tolerance (24 of 24 items).

Figures
-------

.. list-table:: Release 1.0 against release 1.1, from ``signoff`` and the own checks of this run
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup WNS func SS / TT / FF
     - +33.0 / +214.5 / +286.9 ps
     - +27.9 / +213.2 / +285.6 ps
   * - Setup WNS shift SS / TT / FF
     - +642.0 / +790.8 / +874.3 ps
     - +640.6 / +790.0 / +874.0 ps
   * - Hold WNS func SS / TT / FF
     - +10.2 / +6.1 / +1.4 ps
     - +13.8 / +11.2 / +5.1 ps
   * - Hold WNS shift SS / TT / FF
     - +10.2 / +6.1 / +2.8 ps
     - +13.8 / +11.2 / +5.1 ps
   * - TNS, setup and hold
     - 0
     - 0
   * - Port skew ``core_clk`` at SS, clock pin slew at TT
     - 38.5 ps, 53.7 ps
     - 39.5 ps, 55.5 ps
   * - Cells added, removed, moved
     - 
     - 429, 14, 0
   * - Nets rerouted
     - 
     - 748
   * - DRC (stock markers not judged), LVS
     - 0 (74,076), pass
     - 0 (74,274), pass
   * - Static IR drop VDD / VSS / VDDA
     - 0.91 / 1.58 / 0.02%
     - 0.91 / 1.58 / 0.02%
   * - Power at TT (estimate)
     - 65.4 mW
     - 65.5 mW
   * - Cells at synthesis, placed
     - 46,088, 52,484
     - 46,070, 52,899
   * - Lines, branches, mutants (all, control)
     - 99.0%, 97.0%, 93.3%, 100%
     - 99.0%, 97.0%, 93.3%, 100%
   * - Scan chains (own check)
     - 976 to 977 flops
     - 976 to 1,016 flops
   * - Idle ratio, SLVT share, utilization (own checks)
     - 7.9%, 6.1%, 52.7%
     - 7.9%, 6.2%, 52.8%
   * - ``core_clk`` skew SS / FF, ``ref_clk`` SS (own check)
     - 135 / 77 ps, 42 ps
     - 138 / 79 ps, 44 ps
   * - Sensor pins, worst input hold (own check)
     - +15 ps
     - +20 ps
   * - Die
     - 35,805 um2
     - 35,805 um2
   * - ECO run time (patched synthesis to final database)
     -
     - 39 min 10 s

The worst hold of release 1.1 is at FF, ``cutter.queue_command[0][179]`` to
``issue.sub_command[179]``, +5.07 ps in both modes; that of release 1.0 at
FF is +1.4 ps in ``func`` and +2.8 ps in ``shift``. Setup and hold TNS are 0
in both modes at every corner, on both databases.

What was not run, and what stays open
-------------------------------------

- The ECO's stages were not run at another thread count, and ``signoff``
  was not run on this run's databases beyond the runs listed here.
- The weaknesses of release 1.1 stand as listed in ``runs/24_eco1.rst``
  (Open, and what was not run): chain 7 is 1,016 flops long against 976
  or 977; the zero-hysteresis proof covers ``csr`` and ``tsense_ctrl`` one
  at a time; the two clock-gate mutants of release 1.0 survive in
  ``signoff``; and the timing figures rest on the SRAMs' typical-only views.
- The gating check (``make eco1-clock-gating``) is not part of ``make
  signoff``; it passed on the patched RTL in the CI run of 57d2dd7.
