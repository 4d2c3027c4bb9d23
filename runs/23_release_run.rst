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
own, with 6 or 8 threads on cores that the release run did not use.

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
       leave memory to other runs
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
