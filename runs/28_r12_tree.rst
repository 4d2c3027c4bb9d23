Release 1.2: the core_clk tree of the repaired RTL
==================================================

The sign-off run of 4160f7d (``runs/27_r12_repairs.rst``) left one branch
of the ``core_clk`` tree late at FF, and the global route stage placed
1,247 hold buffers for it. This record gives the cause read on that run's
final database, the two changes to the flow, and their trials.

The late branch
---------------

Per-sink arrivals on the final database of 4160f7d (``6_final.odb`` and
``6_final.spef``, the SDC of mode ``func``, one session a corner) split in
two groups at FF: 6,838 sinks at 213 to 262 ps and 566 at 266 to 288 ps.
At SS the 566 lie at 451 to 483 ps and the rest at 380 to 458 ps. Their
leaf buffers belong to the split copies of the ``ingress`` and ``cutter``
gates. Four of these sinks were traced to the port
(``ingress.entries[1][170]``, ``ingress.entries[0][233]``,
``cutter.held_desc[197]``, ``cutter.queue_command[0][233]``). All four lie
below ``clkbuf_leaf_2_core_clk``, by way of ``gates[0].gate.gate_part4``
or ``gates[3].gate.gate_part9``:

- the wire from ``clkbuf_1_1_0_core_clk`` at (85.6, 165.0) um to
  ``clkbuf_leaf_2_core_clk`` at (40.9, 220.3) um is 100 um long;
- ``gates[3].gate.gate_part9`` stands at (81.2, 215.5) um, 40 um east of
  that buffer, and its nested gates' copies stand at (39.9, 218.4) and
  (84.5, 212.2) um, so one of its branches runs 44 um back west;
- ``gates[0].gate.gate_part4`` stands at (38.7, 189.8) um, 72 um from
  ``clkbuf_1_1_0_core_clk``.

The clock gate split (``flow/r12/gate_split.tcl``) took the gates in the
database's order, so a gate on the trunk could be cut and placed by where its
nested gates stood before they were split. The nested gates were then
split in their turn and moved to the middles of their registers, up to
44 um from the part that drives them. The trim after the tree could not
lift ``gates[0].gate.gate_part4`` past the far leaf buffer, since a lift
reached 40 um at most and the part lies 72 um from ``clkbuf_1_1_0_core_clk``.

Changes
-------

- ``flow/r12/gate_split.tcl`` splits the gates from the bottom up: a gate
  is split after every gate that it drives, so its parts are cut and
  placed by where those copies end up.
- ``flow/r12/tree_trim.tcl`` lets a lift reach as far as the wire that it
  replaces: as far as 40 um, or the distance from the new driver to the
  bypassed buffer.

Trials
------

Both trials ran the tree stage, the trim on global routes and the global
route stage. They started from the placement of the repaired RTL in this
checkout's build, which the sign-off run of 4160f7d repeated exactly.
Figures are from the flow's logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of 4160f7d
     - tA: bottom-up split
     - tB: bottom-up split and the longer lift
   * - ``core_clk`` after the trim on placement estimates
     - 427.5 to 483.6 ps (56.1)
     - 427.5 to 478.1 ps (50.6)
     - 427.5 to 478.1 ps (50.6)
   * - hold buffers at the tree stage
     - 1,313
     - 1,384
     - 1,295
   * - ``core_clk`` on global routes, at the trim session
     - 437.0 to 504.7 ps (67.8)
     - 442.5 to 499.6 ps (57.1)
     - 437.7 to 497.5 ps (59.7)
   * - hold endpoints and buffers at global route
     - 636, 1,247
     - 153, 225
     - 68, 62
   * - setup WNS at SS at global route, after repair (margin 20 ps)
     - +29.6 ps
     - +23.7 ps
     - +26.2 ps

The flow takes tB's two changes.

The sign-off run of 648262c
---------------------------

One ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 648262c,
alone on the machine but for a CI run of the same commit in its first
23 minutes, from 00:09:52 to 02:11:32 UTC (2 h 1 min 40 s). The tree,
trim and global route stages gave exactly trial tB's figures. ``signoff``
gave::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 6 pins over; worst _75928_/A2 0.3217 ns (at most 0.32), _76395_/A2 0.3217 ns (at most 0.32)
            fail slew/shift/FF: 6 pins over; worst _75928_/A2 0.3217 ns (at most 0.32), _76395_/A2 0.3217 ns (at most 0.32)
    PASS  slack        33 of 33 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF FAIL iosm_r12 (not signed off): 26 passed; failed: electrical

and the own checks of release 1.2::

    clock_report: FAIL, core_clk SS skew 64.9 ps over 60 ps
    placed_cells: PASS, 48995 standard cells without spares, taps, fill and decap (limit 50000); 490 spare cells apart
    hold_buffers: PASS, 1460 hold buffers (limit 2500), 144.1 um2; hold* 1357, r12_hold* 103
    own checks of release 1.2: 1 of 9 failed

Standard-cell power came to 12.979 mW against the goal of 13.21 mW, setup
to +48.6 ps at SS and hold to +7.6 ps. The branch under
``clkbuf_leaf_2_core_clk`` is no longer late: ``core_clk`` spans 216 to
255 ps at FF (39 ps), against 213 to 288 ps in the run of 4160f7d, and 387
to 452 ps at SS (64.9 ps), against 380 to 483 ps.

The six pins over the slew limit are loads of one net, ``net6837``, which
a ``BUFx10`` from placement's repair (``place6838``) drives to 69 loads.
The flow's own extraction of the routed database reads the same figures
(88 ps at the driver's output, 303.4 ps at SS and 321.7 ps at FF at
``_75928_/A2``). The routed wire has 3.2 kOhm between the driver and its
farthest loads. The SLVT flavour of the driver, tried in a session on that
database, reads 319.5 ps at FF, and the SLVT flavour of the buffer in
front of it changed nothing more. That is too close to the limit, so the
flow got a slew round (``flow/r12/slew_round.tcl``, ``make r12-slew``). A
net with a load pin within 10% of the limit at either corner, in the
stage's own extraction, has the farther half of its loads moved behind a
new buffer of the driver's cell. Only the changed nets are routed again.

The slew round after the hold rounds (6635f1c)
-----------------------------------------------

6635f1c ran the slew round after the hold rounds. It was run in the clone
of 648262c, with 6635f1c checked out, from the hold rounds' routed database
(``5_5_r12_1.odb``, copied as ``5_5_r12_held.odb``, which is what the
changed ``r12-hold`` writes), by ``make signoff SIGNOFF_ARGS=--record``
from 02:22:56 to 03:15:58 UTC. The round found the one net and put 35 of
its 69 loads behind ``r12_slew_110303``. Its route took 15 min 28 s, and
the router's first pass met 52 violations around the two nets. The flow's
report of the routed stage (``flow/eco1_report.tcl``) then read hold at
-2.07 ps at SS and -0.87 ps at FF, at input ports into ``ingress.entries``.
``signoff`` on the final database read otherwise::

    PASS  electrical   13 of 13 items passed
    PASS  slack        33 of 33 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS iosm_r12: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with hold at +9.5 ps at SS (``host_sqe_data[385]`` to
``ingress.entries[1][257]``, the endpoint that the flow's report read at
-2.07 ps) and +7.6 ps at FF, and the worst slew 287.0 ps at SS and 279.3 ps
at FF. The flow's report read the SDC before the extraction, so its port
budgets took another reference register (``runs/29_r12_repeat.rst``).
The own checks gave 8 of 9, with ``core_clk`` skew
at 64.9 ps at SS against 60 ps. Standard-cell power was 12.979 mW, setup
+48.6 ps at SS.

Since a slew round after the hold rounds has no hold round behind it,
69e2e3e runs it ahead of them, on the filled database (``5_3_fillcell``),
and the hold rounds then start from its result.

The sign-off run of 69e2e3e
---------------------------

The stages up to the filled database (``5_3_fillcell.odb``) are the same
in 648262c and 69e2e3e. They were copied from the clean-clone run of
648262c into a clone of 69e2e3e, which then ran ``make signoff
SIGNOFF_ARGS=--record`` from 02:49:40 to 04:36:13 UTC. A clean-clone run
of 6635f1c had been started at 02:23:30 and was stopped at its trim stage
when 69e2e3e replaced its flow. The stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - report of the filled database, slew round
     - ``net6837``, 35 of 69 loads behind ``r12_slew_110200``; 2 nets to route
     - 2 min 33 s
   * - route of the slew round
     - detailed route 13 min 10 s at 12 threads
     - 16 min 17 s
   * - hold round 1 with its report, its route
     - 102 buffers (95, then 7)
     - 2 min 47 s, 20 min 51 s
   * - hold round 2, its route
     - 2 buffers
     - 3 min 10 s, 20 min 43 s
   * - hold round 3
     - nothing found
     - 2 min 55 s
   * - final
     -
     - 4 min 20 s
   * - views, ``signoff``, own checks, four-state run, pin compare
     -
     - 33 min

``signoff`` gave ``SIGNOFF PASS iosm_r12: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record``. The own checks of
release 1.2::

    clock_report: FAIL, core_clk SS skew 64.9 ps over 60 ps
    hold_buffers: PASS, 1461 hold buffers (limit 2500), 144.2 um2; hold* 1357, r12_2_hold* 2, r12_hold* 102
    placed_cells: PASS, 48997 standard cells without spares, taps, fill and decap (limit 50000); 490 spare cells apart
    power_ratio: PASS, standard-cell idle power 8.2% of full load (1.433 over 17.405 mW at TT; limit 15%)
    scan_shift_sim: PASS, 8 chains of 983 to 984 flops (7867 in all) shift 256 bits each, spread 1 (limit 1)
    sensor_pins: PASS, worst slack at SS and FF: capture hold 1753 ps, capture setup 7678 ps, input hold 9 ps, input setup 8851 ps
    spare_cells: PASS, 490 spare cells in 49 groups, 1.00% of the 48997 other standard cells (limit 0.8 to 1.5%), 57.2 um2
    utilization: PASS, 52.2% of the 34970 um2 core (target 53 +- 3 points); cells 6925, taps 210, macros 11105 um2
    vt_share: PASS, SLVT 6.9% of 49487 cells (limit 32%), 5.8% of their area; LVT 46078, SLVT 3409

The four-state run gave ``XPROP PASS``, and the pin compare
``lef_pins: PASS, all 1557 pins equal``. The routed picture
(``runs/routed_r12.png``) and the tree picture (``runs/tree_r12.png``)
are of this run's final database. ``signoff run signoff/iosm_r12.toml
--release -j 8`` on the same database, with an output folder of its own,
gave ``SIGNOFF PASS iosm_r12: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`` (04:26 to 04:45), and ``make
r12-readback`` in the same clone gave ``readback: PASS, 0 problems``.

.. list-table:: The runs of 4160f7d and 69e2e3e (repaired RTL), from ``signoff`` and the own checks
   :header-rows: 1

   * - Figure
     - 4160f7d
     - 69e2e3e
   * - setup WNS ``func`` SS, TT, FF
     - +57.9, +231.6, +303.3 ps
     - +48.6, +244.2, +315.2 ps
   * - setup WNS ``shift`` SS, TT, FF
     - +744.1, +871.0, +942.9 ps
     - +742.4, +869.1, +941.2 ps
   * - hold ``func`` SS, TT, FF
     - +9.3, +10.3, +8.0 ps
     - +9.4, +9.0, +8.1 ps
   * - worst slew at SS, FF
     - not read
     - 287.0, 279.3 ps (limit 320)
   * - standard-cell power at TT; clock network
     - 13.247 mW; 3.975 mW
     - 12.979 mW; 3.942 mW
   * - total power at TT (SRAMs estimated)
     - 64.06 mW
     - 63.79 mW
   * - placed cells, spares apart; hold buffers
     - 50,195; 2,656
     - 48,997; 1,461
   * - ``core_clk`` SS insertion, skew
     - 380 to 483 ps, 103.1 ps
     - 387 to 452 ps, 64.9 ps
   * - ``core_clk`` FF insertion, skew
     - 213 to 288 ps, 75 ps
     - 216 to 255 ps, 39 ps
   * - ``fabric_clk`` and ``ref_clk`` skew at SS
     - 24, 26 ps
     - 22, 19 ps
   * - clock pin slew at TT, port skew ``core_clk`` SS
     - 49.3 ps, 57.4 ps
     - 49.3 ps, 25.8 ps (limit 58.8)
   * - DRC (stock markers not judged)
     - 0 (73,713)
     - 0 (74,171)
   * - IR drop VDD, VSS, VDDA
     - 0.91, 1.58, 0.02%
     - 0.91, 1.58, 0.02%
   * - cell area, wire length
     - 7,013 um2, 421,626 um
     - 6,925 um2, 414,970 um

Not done, and weaknesses
------------------------

- ``core_clk`` skew at SS is 64.9 ps, over the respin's target of 60 ps:
  the own check ``clock_report`` fails, and the item stays open.
- The database that was signed off was not built in one clean-clone run of
  69e2e3e. Its stages up to the filled database come from the clean-clone
  run of 648262c, whose flow is the same up to there; the earlier runs of
  this flow repeated their trials' figures exactly.
- The flow's report of a routed stage (``flow/eco1_report.tcl``) read
  input-port hold 11.5 ps worse than ``signoff`` at one endpoint of the
  run of 6635f1c. The cause and its repair are in
  ``runs/29_r12_repeat.rst``.
