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
flow got a slew round after the hold rounds (``flow/r12/slew_round.tcl``,
``make r12-slew``). A net with a load pin within 10% of the limit at
either corner, in the stage's own extraction, has the farther half of its
loads moved behind a new buffer of the driver's cell. Only the changed
nets are routed again. On the routed database of 648262c it found that one
net and put 35 of its 69 loads behind ``r12_slew_110303``. Its estimate
after the edit lists no pin over 288 ps.
