Release 1.1: the alarm hysteresis as an ECO
============================================

Release 1.1 adds hysteresis to ``temp_alarm`` (``doc/spec.rst``, Thermal
sensor) as a functional ECO on release 1.0's routed database, built by
``eco/eco1.mk`` (``eco/README.rst``). This record gives the patch, the
eleven attempts at placing and routing it, the database of attempt 11, which
``make`` builds, the database of attempt 7 before it, and the breakdown of
release 1.0's ``core_clk`` skew. Attempt 11 gives ``SIGNOFF PASS iosm_eco1``
with both of the ECO's goals met, in this checkout's build; the clean-clone
run of 38cc3a4 later rebuilt it byte for byte and signed it off
(``runs/25_release_run.rst``), and release 1.1 is declared on that run.

Each attempt ran from a copy of release 1.0's ``5_route.odb`` (the database
of the clean-clone run of 9fda2db, byte for byte release 1.0's) in a build
folder of its own, with 12 threads for the ECO's stages. Attempts 8 and 9
kept attempt 7's placed patch (``5_1_eco1.odb``) and changed only the
routes.

The patch
---------

``eco/cones.py`` compares release 1.0's synthesized netlist with that of
the patched RTL. Synthesis maps the whole netlist anew, so a structural
compare marks 5,960 endpoints as changed; the patch therefore takes the new
registers, and the endpoints listed in ``eco/eco1.mk`` (the ``temp_alarm``
flop and ``ahb_hrdata[25:16]``), and the equivalence check of
``signoff/iosm_eco1.toml`` proves the result against the patched synthesis.
Each cone stops at a net whose logic reads the same as a net of release 1.0
that the final netlist still has.

.. list-table:: Patch size (every attempt)
   :header-rows: 1

   * - Item
     - Count
   * - new registers (scan flops, 20 on ``fabric_clk``, 20 on ``ref_clk``)
     - 40
   * - copied gates
     - 219
   * - port buffers on ``ahb_hwdata[25:16]``, which release 1.0 left unread
     - 10 (from attempt 2)
   * - gates swept because their outputs were no longer read
     - 14
   * - leaf nets taken from the database
     - 66

The new flops are ``SDFHx1`` from the start, on ``scan_en``, and go into
chain 7, which holds every ``fabric_clk`` and ``ref_clk`` flop, after a
flop of their own clock whose successor has the same clock, so no lockup
latch is added. Chain 7 grows from 976 to 1,016 flops; the other seven keep
976 or 977.

The new test on release 1.0's RTL
---------------------------------

The hysteresis cases sit in the ``test=config`` run of the patched
testbench (``eco/tb.patch``). To see that they fail without the change,
the twelve runs of the patched testbench were built on release 1.0's
``rtl/`` with the gating check's script,
``THREADS=2 tb/clock_gating.sh OUT rtl build/eco1/src/tb`` (3 min 28 s).
Eleven runs gave ``BENCH PASS``; ``test=config`` stopped in its sixth
sub-test, the hysteresis one:

.. code-block:: text

   BENCH ERROR  11218000 cycle 9539: register 0x024 reads 000002aa, expected 015502aa (mask ffffffff)
   BENCH ERROR  11637000 cycle 9895: temp_alarm dropped with the code at or above threshold minus hysteresis
   BENCH ERROR  12180000 cycle 10357: temp_alarm 0 before code below threshold minus hysteresis, expected 1
   BENCH ERROR  14680000 cycle 12482: temp_alarm 0 before threshold raised 21 above the code, expected 1
   BENCH ERROR  15650000 cycle 13307: temp_alarm 0 before hysteresis lowered to 9 with the code 10 below the threshold, expected 1
   ...
   BENCH FAIL: 25 errors, stopping
   clock_gating: FAIL, 1 of 12 runs

Release 1.0's register drops the written field ``[25:16]``, and its alarm
falls as soon as the code is below the threshold. On the patched RTL, the
same twelve runs pass (``make eco1-clock-gating``, and the bench of
``signoff/iosm_eco1.toml``).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Cells added
     - Router, violations by pass, time
     - Nets rerouted (``signoff``)
     - Hold at FF (``signoff``)
   * - 1 (c62d455)
     - resizer hold repair with an 8 ps margin
     - 431
     - 2,821, 1,068, 964, 38, 2, 0; 34 min 38 s
     - 1,312
     - +2.4 ps
   * - 2 (c95f387 and the next two rows of fixes)
     - port buffers; one ``BUFx2`` in front of each endpoint under 6 ps;
       one clear site beside each new cell
     - 373
     - 2,661, 1,052, 976, ..., 0; 33 min 28 s
     - 1,137
     - +3.5 ps
   * - 3
     - synthesis buffers dropped from the copied cones (167 gates)
     - 321
     - stopped by hand in the first pass (1,601 at 60%)
     - 
     - 
   * - 4
     - as 3, and each new cell on the free sites near its target with the
       fewest kept M2 and M3 wires and V1 and V2 vias over it
       (``eco/sites.py``)
     - 327
     - 1,800, 197, 163, 17, 0; 12 min 58 s
     - 862
     - +1.0 ps
   * - 5 (d7dee3b)
     - as 4 with the synthesis buffers back; each new flop on the clock
       leaf of the nearest register of its clock net; a last hold stage on
       the routed patch (36 more buffers)
     - 409
     - 2,650, 826, 786, 20, 4, 4, 0; 33 min, then 491, 396, 393, 4, 1, 1,
       0; 29 min
     - 1,253
     - +6.0 ps
   * - 6
     - as 5, with the clock nets' rules off for the route
     - 
     - 1,992, ..., 0; 17 min for the first route, then stopped by hand
     - 
     - 
   * - 7 (0335da2)
     - as 6; each new flop on the leaf whose driver is nearest, each new
       flop already on a leaf counting as 5 um more
     - 429
     - 2,161, 187, 148, 30, 0; 12 min 29 s, then 267, 0; 11 min 6 s
     - 1,017
     - +1.7 ps
   * - 8 (41dd72f)
     - as 7, each route in a session of its own in which every other net is
       a special net (``eco/held_route.py``); held nets in violations the
       router can't clear released for a second attempt
     - 458
     - 845, 98, 108, 26, 20, 16, 16, 15, then 14 nets released and 905,
       ..., 0; 16 min 9 s, then 0 after the first pass; 5 min 54 s
     - 733
     - +0.9 ps, with 24 shorts
   * - 9 (565214b)
     - as 8; held nets over the pins or obstructions of the cells to
       connect released ahead, and ``drt::check_drc`` on each routed
       database, whose new violations at the ECO's nets and cells release
       more held nets
     - 
     - five attempts of the first route, the last four 0 in the router's
       own passes; violations at the ECO in the check 136, 60, 48, 38;
       stopped by hand
     - 
     - 
   * - 10
     - as 7 to the first route; then hold rounds, each on its own
       extraction, whose nets keep three times each layer's spacing on
       every layer (``IOSM_HOLD_NDR``); last, release 1.0's wire record back
       on the nets the routes left unchanged (``eco/restore_wires.py``)
     - 
     - first route as 7; round 1 1,102, 294, 210, 15, 2, 2, 0, 31 min;
       round 2 801, 453, 419, 17, 3, 3, 0, 40 min; round 3 stopped
     - 850 after round 1, 1,062 after round 2 (``eco/rerouted.py``)
     - +3.7 ps after round 1, +5.3 ps after round 2 (flow)
   * - 11 (b9b13c5)
     - as 10, with the rounds' spacing rule on M4 and above only, and one
       round
     - 429
     - first route as 7; round 1 608, 22, 4, 0; 19 min 43 s
     - 748
     - +5.1 ps

What each attempt showed:

- Attempt 1 failed ``electrical`` on ``port_buffers``: ``ahb_hwdata[25:16]``,
  unread in release 1.0 and so never buffered, fed the copied cones
  directly. Its worst hold was on one of them (``ahb_hwdata[16]`` into
  ``registers.sensor_hysteresis[0]``, +2.4 ps at FF). The resizer's repair
  had read the new nets from the global route and promised 8 ps. Every
  other group passed, equivalence, RTL match, DRC (0) and LVS among them,
  and the six own checks passed on its database.
- Attempt 2 passed ``frozen`` and ``electrical``. Of the 754 release 1.0
  nets whose wires changed, 148 were the patch's and 606 were moved by the
  router, and 273 of those were the tree's clock nets with a non-default
  rule: 273 of all 274 such nets. Its worst hold, +3.5 ps at FF at
  ``issue.sub_nlb[12]``, sits on a path that the patch did not touch, under
  a clock branch that took new wires.
- Attempt 3 was meant to measure the cone without the synthesis buffers.
  Its route was started by mistake in attempt 2's folder, on attempt 2's
  database, and stopped there; attempt 4 took its cone.
- Attempt 4 cut the kept wire crossings over the new cells from 9,559 (the
  legalizer's sites) to 4,040 and the router's first pass from 2,661 to
  1,800 violations, and its route took 13 minutes. Of the 521 release 1.0
  nets with other wires, 154 were the patch's and 367 moved by the router,
  273 of them again the clock nets with a rule; taking the rules off the
  nets for the route did not keep the router off them. Two faults followed
  from the cone without buffers and from the site search: 23 pins over the
  slew limit at SS (``sensor_interface.last_code[3]`` scan input at 0.395 ns)
  and hold at +1.0 ps at FF, on the scan input of
  ``sensor_interface.status_send.ack_sync.first``, whose clock leaf had taken
  several of the new ``ref_clk`` flops (+12.9 ps before the ECO). On the
  same database ``issue.sub_nlb[12]`` read +7.0 ps before the ECO and
  +2.0 ps after it, its capture clock 3.8 ps later through the re-drawn
  branch.
- Attempt 5 put the synthesis buffers back, took each new flop's clock
  from the nearest register's leaf, and added the last hold stage
  (``flow/eco1_hold.tcl``): an extraction of the routed patch in a child
  session, one ``BUFx2`` in front of each of the 36 endpoints then under
  6 ps, and a second route of those 72 nets. Hold at FF came to +6.0 ps and
  every sign-off group passed but two: ``clocks``, with 17 clock pins over
  the 60 ps slew limit at TT (77.5 ps at
  ``sensor_interface.settings_receive.receive_data[24]``, a new flop whose
  leaf driver was far away), and ``goals`` on ``nets_rerouted`` (1,253): the
  two routes moved 652 release 1.0 nets, 250 of them clock nets with the
  tree's rule. Its DRC read 0, LVS, equivalence, RTL match, gate-level runs
  and mutants passed, and the six own checks passed on it.
- Attempt 6 took the rules off the clock nets for both routes; its first
  route ended clean in 17 minutes, and it was stopped by hand in the hold
  stage once attempt 5's clock slew fault was read, which it shared.
- Attempt 7 spread the 40 new flops over 19 clock leaves. Its routed patch
  read +1.2 ps of hold at FF in the flow's own timing, and the last hold
  stage buffered the 56 endpoints under 6 ps. Of the 575 release 1.0 nets
  with other wires, 218 were the patch's and 357 were moved by the router,
  273 of them again the clock nets with the tree's rule and 84 others.
  No route of any attempt stopped on DRT-1231, so no net was routed afresh
  for a pin.
- Attempt 8 held every net outside the patch as a special net, in a
  session read from DEF, and copied the routed wires back into the
  database (``wire.append``, each copy checked shape for shape). The
  router then drew no net it was not given. Of 261 release 1.0 nets with
  other wires, 247 were the patch's and 14 were released after the first
  try of the first route, and 458 nets were new (``eco/rerouted.py``;
  ``signoff`` counted 733). The routes took 16 and 6 minutes. Sign-off
  failed ``lvs`` (24 shorts), ``routing`` (54 shorts on M2 and 97 corner
  spacings on M2 to M4), ``drc`` (34 markers, corner and end-of-line
  spacing) and ``goals``: hold +0.9 ps at FF at ``issue.sub_nlb[10]``,
  whose D net ``_12727_`` is one of the shorted nets. The shorts come from
  held wires across the M2 pins and obstructions of new scan flops
  (``SDFHx1`` has M2 inside): the router checks nothing between two fixed
  shapes. The spacing misses come from the router keeping no corner or
  end-of-line spacing to a special net's shapes. The flow's own extraction
  read the same +0.90 ps at that endpoint as ``signoff`` did on this
  database, and +7.7 ps on the database before the last hold stage.
- Attempt 9 released, ahead of each route, the held nets whose wires come
  closer than the layer's spacing to a pin or obstruction of a cell on the
  nets to route (45 nets), and ran ``drt::check_drc`` on each routed
  database. Held nets in violations at the ECO's nets or cells were
  released for the next attempt. The check takes 36 GB at 6 or 12 threads
  and 4 minutes; beside the route's own session it ran out of memory in
  the third attempt, so it was run again alone and now runs in a process
  of its own. From the fifth attempt on, violations that release 1.0's
  database has as well (808 in the same check) were left out. The first
  route's attempts released 45, 57, 156, 189, 203 and 217 nets, and the
  violations at the ECO went from 136 to 60, 48 and 38. Those left were
  mostly between nets that the router had just routed and reported clean
  (corner spacing, end-of-line keep-out), which releasing cannot fix, so
  the loop was stopped by hand after the fifth attempt. A probe from that
  state, not committed, counted only the violations with a held net in
  them. Its sixth to ninth attempts found 11, 9, 2 and 4 such violations
  and released 8, 9, 2 and 4 more nets (240 in all), each route taking
  9 minutes and each check 4, so it was stopped too, with the first route
  still not clean and the last hold stage not run. ``make`` builds attempt
  7 again (d5f2d99), and ``eco/held_route.py`` is in the history at
  565214b.
- Probes on attempt 7's database, after attempt 9, read where the two
  misses came from. The 273 clock nets with the tree's rule that each route
  "moved" keep their shapes: compared by layer, rectangle and via (the
  shapes of ``odb.dbWirePathItr``), 273 of the 274 have release 1.0's
  shapes on ``5_2_eco1.odb`` and on ``6_final.odb``; only the wire record
  differs, since the route writes them without their rule. Their
  extraction is the same either way (+1.74 ps with the router's record
  and +1.76 ps with release 1.0's at ``issue.sub_nlb[10]``, FF). The hold
  miss is the last hold stage's own route: between ``5_2_eco1.odb`` and
  ``5_route.odb`` the hold of the 185 ``issue`` endpoints under 12 ps fell
  by a median of 2.04 ps and that of all 134 ``descriptors`` endpoints by
  1.27 to 2.83 ps, and 76 endpoints went from 6 ps or more to under 6. One
  buffered net, ``_12837_`` (the D net of ``issue.sub_command[186]``,
  34.6 um in release 1.0 and 38.4 um after), was routed along
  ``clknet_1_1__leaf_core_clk``, a trunk of the ``core_clk`` tree, whose
  rule is off for the route, and added 1.8 fF to it (10.5 to 11.6 fF in
  total): the capture clock of ``issue.sub_nlb[10]`` came 2.4 ps later. The
  first route leaves 153 wire pairs between patch nets and clock nets with
  the rule closer than the rule's spacing (110 signal nets, 69 clock nets),
  and the last hold stage's route 25 more (16 signal nets, 17 clock nets).
- Attempt 10 kept attempt 7's placement and first route (``5_1_eco1.odb``
  and ``5_2_eco1.odb`` came out byte for byte attempt 7's) and changed the
  hold stage: rounds, each on its own extraction, whose nets keep three
  times each layer's spacing to every other wire, and at the end release
  1.0's wire record back on every net that the routes left as it was. Its
  first round left +3.71 ps (against +1.74 ps for attempt 7's stage) and 27
  endpoints under 6 ps (against 77); the median hold change of the
  ``issue`` endpoints was -0.23 ps and of the ``descriptors`` endpoints
  -1.07 ps. But the wide spacing had the router move many neighbours:
  850 nets counted after the first round and 1,062 after the second
  (+5.25 ps), and the routes took 31 and 40 minutes. Its third round's
  route was ended by the kernel's out-of-memory killer, when three routes
  of about 28 GB each ran at once by a mistake in the queueing of runs; it
  was not run again, since the count was already over the goal.
- Attempt 11 keeps the rounds' rule on M4 and above only, where the tree's
  trunks run (M4 and M5 hold 88% of their length in release 1.0), and the
  layers' own spacing on M1 to M3. Its first round's route took 19 min
  43 s, moved hold by no more than the flow's margin allowed (+5.04 ps
  worst at FF after it, 24 endpoints under 6 ps), and the count was 746
  after it. A second round (24 buffers, 48 nets, 22 min 50 s) gave +5.97 ps
  and 794 nets, and its ``signoff`` run failed ``routing`` and ``drc`` on two
  corner spacings (M2, 20 nm) between ``_05960_`` and ``_21273_`` and the new
  flops ``sensor_interface.settings_receive.receive_data[24]`` and
  ``[25]``: ``eco/restore_wires.py`` had given those two nets their old
  record, whose shapes equal release 1.0's but which lacks the patch
  rectangle that the router had added at the corner of each flop's pin.
  ``dbWirePathItr`` does not return those rectangles, so the script now
  compares each net's routing statements in the DEF as well, and leaves
  both nets with the router's wires. ``make`` builds one round, since it
  meets the goal and saves a route of 23 minutes and 48 nets.

The database of attempt 11
--------------------------

``make eco1-place`` and ``make eco1-route`` in this checkout's build, from
the same copy of release 1.0's ``5_route.odb`` as every attempt, with 12
threads: ``5_1_eco1.odb`` and ``5_2_eco1.odb`` came out byte for byte those
of attempt 7, and the first route took 15 min 43 s in the router (with
timing probes beside it). The hold round ran in the results folder of a
variant (``ECO1_VARIANT``) from a copy of that ``5_2_eco1.odb``: the
extraction 1 min 30 s, the round's edits 1 min 51 s, its route 25 min 34 s
(19 min 43 s in the router, the first 8 minutes of it beside two other
routes). The round's result (``5_4_eco1_1.odb``) was then extracted again
and given a second round, attempt 11's second round above; the record
below is from the one-round database, which ``make`` builds with
``ECO1_HOLD_ROUNDS`` = 1: the end of ``eco1-hold`` (``eco/restore_wires.py``
and ``eco/rerouted.py``, run by hand with the recipe's commands on
``5_4_eco1_1.odb``, 1 min), ``make eco1-final`` (4 min 12 s), then
``signoff run signoff/iosm_eco1.toml -j 12 --record`` (17 min 54 s, beside
``make eco1-views`` and the six own checks), ``make eco1-readback`` and
``make eco1-picture``.

.. code-block:: text

   cones: 40 new registers, 11 changed endpoints, 219 cells copied, 66 leaf nets
   eco1: 219 gates, 40 registers and 10 port buffers added
   eco1: 14 gates removed
   sites: 269 cells placed, 4 without a clear site beside them, 3960.0 kept wire crossings over them
   eco1: new flops on 19 clock leaves
   eco1: hold round 1, 92 endpoints under 6 ps, 92 buffered
   eco1: 104 hold buffers
   eco1: 535 nets to route
   eco1_last: hold round 1, 56 endpoints under 6 ps, 56 buffered
   eco1_last: 112 nets to route with IOSM_HOLD_NDR
   eco1_route: 274 clock nets routed without their non-default rule
   [INFO DRT-0199]   Number of violations = 608.   (then 22, 4, 0)
   restore_wires: 273 nets as routed in release 1.0 take its wire record back, 295 nets keep the router's wires
   rerouted: 305 nets of release 1.0 with other wires, 429 new nets, 14 nets removed
   rerouted: 218 of the changed nets were routed by the ECO, 87 were moved by the router
   SIGNOFF PASS iosm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: 0 of 6 failed

``signoff`` counts 748 rerouted nets: the 305 release 1.0 nets with other
wires, the 429 new nets and the 14 removed ones. Of the 87 nets that the
router moved, whose names are in ``eco1_rerouted.txt`` of the results
folder, none is a clock net with the tree's rule. No route stopped on
DRT-1231, so no net was routed afresh for a pin. The worst hold is at FF,
``cutter.queue_command[0][179]`` to ``issue.sub_command[179]``, +5.07 ps in
both modes; the flow's own extraction read +5.04 ps for the same database.

.. list-table:: Release 1.0 against release 1.1 (attempt 11), from ``signoff`` and the own checks
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (attempt 11)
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

The abstract's 1,557 pins equal release 1.0's (``eco/lef_pins.py``:
``lef_pins: PASS, all 1557 pins equal``), and ``make eco1-readback`` gave
``readback: PASS, 0 problems``. The routed picture with the 429 new cells in
red is ``runs/routed_eco1.png`` (``make eco1-picture`` on this database).
The four-state run and the zero-hysteresis proof read the patched RTL, which
this attempt did not change; they ran in the CI run of 57d2dd7.

The database of attempt 7
-------------------------

Commit 0335da2, ``make eco1-hold`` and ``make eco1-final`` in a clone with
12 threads: placement and repair 1 min 55 s, the two routes with the
extraction and the last hold stage between them 31 min 4 s, final stage and
GDS 3 min 24 s. Then, in this checkout on the same database,
``signoff run signoff/iosm_eco1.toml -j 10 --record`` (16 min 23 s), the six
own checks, ``make eco1-views`` and ``make eco1-readback``.

.. code-block:: text

   cones: 40 new registers, 11 changed endpoints, 219 cells copied, 66 leaf nets
   eco1: 219 gates, 40 registers and 10 port buffers added
   eco1: 14 gates removed
   sites: 269 cells placed, 4 without a clear site beside them, 3960.0 kept wire crossings over them
   eco1: new flops on 19 clock leaves
   eco1: hold round 1, 92 endpoints under 6 ps, 92 buffered
   eco1: 104 hold buffers
   eco1: 535 nets to route
   eco1_last: hold round 1, 56 endpoints under 6 ps, 56 buffered
   eco1_last: 112 nets to route
   rerouted: 575 nets of release 1.0 with other wires, 429 new nets, 14 nets removed
   rerouted: 218 of the changed nets were routed by the ECO, 357 were moved by the router
   SIGNOFF FAIL iosm_eco1 (not signed off): 28 passed; failed: goals
           fail hold_slack_ns: 0.001736 (at least 0.0047)
           fail nets_rerouted: 1017 (at most 1000)
   (run again with the two rows in signoff/pending, -j 12, 858 s:)
   SIGNOFF OPEN iosm_eco1 (not signed off): 28 passed; open: goals

The names of the 357 moved nets are in ``eco1_rerouted.txt`` of the ECO's
results folder (``eco/rerouted.py``): 273 are the clock nets with the tree's
rule (``clknet_0_*`` and the gate output nets), 4 are other clock nets and
80 are signal nets.

.. list-table:: Release 1.0 against release 1.1 (attempt 7), from ``signoff``
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup WNS func SS / TT / FF
     - +33.0 / +214.5 / +286.9 ps
     - +25.5 / +212.1 / +285.3 ps
   * - Setup WNS shift SS / TT / FF
     - +642.0 / +790.8 / +874.3 ps
     - +640.5 / +789.9 / +873.9 ps
   * - Hold WNS func SS / TT / FF
     - +10.2 / +6.1 / +1.4 ps
     - +14.9 / +10.7 / +1.7 ps
   * - Hold WNS shift SS / TT / FF
     - +10.2 / +6.1 / +2.8 ps
     - +14.9 / +10.7 / +1.7 ps
   * - TNS, setup and hold
     - 0
     - 0
   * - Port skew ``core_clk`` at SS, clock pin slew at TT
     - 38.5 ps, 53.7 ps
     - 39.8 ps, 55.5 ps
   * - Cells added, removed, moved
     - 
     - 429, 14, 0
   * - Nets rerouted
     - 
     - 1,017
   * - DRC (stock markers not judged), LVS
     - 0 (74,076), pass
     - 0 (74,244), pass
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
     - 139 / 79 ps, 45 ps
   * - Sensor pins, worst input hold (own check)
     - +15 ps
     - +20 ps
   * - Die
     - 35,805 um2
     - 35,805 um2

The abstract's 1,557 pins equal release 1.0's (``eco/lef_pins.py``) and
``make eco1-readback`` gave ``readback: PASS, 0 problems``. The routed
picture with the new cells in red is ``runs/routed_eco1.png``. The patched
synthesis has 18 cells fewer than release 1.0's, since it maps the whole
netlist anew.

Open, and what was not run
--------------------------

- The clean-clone ``make signoff SIGNOFF_ARGS=--record`` of 38cc3a4 has
  since rebuilt release 1.0 and this ECO database byte for byte, with both
  sign-offs, every own check and ``--release`` passing
  (``runs/25_release_run.rst``). The figures above are from this
  checkout's build, whose release 1.0 database
  is byte for byte that of the clean-clone run of 9fda2db, and whose first
  ECO stages came out byte for byte as in attempt 7. With one hold round
  the ECO's stages took about 57 minutes here. The CI run of 57d2dd7
  (``.ci/run`` in a fresh clone, empty HOME) gave ``ci: 9 passed, 0 failed``
  in 28 min 30 s.
- The database above had the end of ``eco1-hold`` run by hand. After the
  commit, ``make eco1-hold ECO1_VARIANT=eco1v`` from a copy of the same
  ``5_2_eco1.odb`` ran the whole stage in one go (29 min 41 s) and gave a
  ``5_4_eco1_1.odb``, a ``5_route.odb`` and lists of nets and cells byte for
  byte those signed off here; ``signoff`` was not run on that copy.
- ``eco/restore_wires.py`` was seen to keep the router's wires on the two
  nets whose DEF routing differs only by a patch rectangle. Its two own
  checks were seen to fail on bad inputs by ``make eco1-restore-bad``
  (``eco/restore_wires_bad.py``, 51 s), run on this checkout's
  ``base/5_route.odb`` and attempt 11's ``5_4_eco1_1.odb``. The control
  run, with nothing changed, restored 273 nets and wrote a database byte
  for byte the signed-off ``5_route.odb``. With ``dbWire.append`` writing
  the record twice, it stopped with ``the copy of delaynet_111_core_clk
  differs from release 1.0's record``. With the routed DEF read back
  without nets, it stopped with ``_00020_ is missing from the DEF``. Both
  returned 1.
- Attempt 10's third round was killed, not finished (the count was over
  the goal before it).
- That hysteresis 0 leaves every port as in release 1.0 is proved for
  ``csr`` and ``tsense_ctrl`` by k-induction (``make eco1-formal``, 35 s,
  ``HYST0 PASS``; ``run.sh --bad`` fails on a mutant and on free
  hysteresis writes, ``tests/formal/hyst0/README.rst``). The top level and
  the crossing between the two modules are outside the proof.
- Chain 7 is 1,016 flops long against 976 or 977 for the others; moving
  flops between chains would rewire nets that the ECO leaves alone.

Skew of ``core_clk`` on release 1.0
-----------------------------------

``scripts/clock_report.py --breakdown`` splits the sinks of release 1.0's
``core_clk`` tree (``6_final.odb`` with ``6_final.spef`` of the run of
9fda2db, late rising arrivals at the clock pins, 62 s):

.. list-table:: ``core_clk`` skew by sink set
   :header-rows: 1

   * - Set
     - Pins
     - Skew SS / FF (ps)
     - Latest pin at SS (ps)
     - Earliest pin at SS (ps)
   * - SRAM clock pins
     - 25
     - 86 / 42
     - ``commands.g_bank[1].u_ram.ram/clk`` (532)
     - ``issue.u_tag_pool.g_list_ram[0].u_ram.ram/wclk`` (446)
   * - flops on branches under clock gates
     - 7,260
     - 135 / 77
     - ``response_send.data[9]`` (557)
     - ``cutter.queue_command[0][251]`` (422)
   * - flops on branches with no clock gate
     - 124
     - 10 / 9
     - ``credit[9]`` (529)
     - ``config_receive.receive_data[6]`` (519)
   * - all sinks
     - 7,409
     - 135 / 77
     - as for the gated flops
     - as for the gated flops

The 135 ps come from the gated branches alone: the same two flops set both
ends of the gated set and of the whole tree, at SS and at FF. The SRAM pins
span 86 ps inside that range, 24 ps short of either end, and the 124
ungated flops sit in its middle. Whether the two extreme flops hang under
the same clock gate was not read.
