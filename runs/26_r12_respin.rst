Release 1.2: power and area respin
==================================

Release 1.2 implements release 1.1's function again, from synthesis to a
database of its own: the same RTL and testbench (``rtl/`` with
``eco/rtl.patch``, ``tb/`` with ``eco/tb.patch``), the same locked limits,
the same outline, macros, pins and power grid. Its flow is the flow variant
``r12`` (``flow/r12/config.mk``, ``flow/r12.mk``), whose settings include
release 1.0's ``flow/config.mk`` and change only what this record gives a
cause for. Its sign-off configuration is ``signoff/iosm_r12.toml``, and its
own checks are the list ``own-checks-r12`` (``doc/checks.rst``).

This record gives the reading of release 1.1's final database that set the
plan, the plan, the trials at the tree stage, the routed attempts, and
release 1.1 against release 1.2. Release 1.2 is not signed off. Attempt 3,
the clean-clone run of c52fd50, met the power goal (12.79 mW against at
most 13.21) and the setup goal (+47.6 ps), and failed hold at SS by 6.5 ps
at 4 endpoints and the ``core_clk`` skew goal by 2.1 ps (Attempt 3).

Reading of release 1.1
----------------------

Release 1.1's final database was rebuilt for this reading from a clone of
bd53ebd, whose flow, sources and settings for both releases are those of
38cc3a4 (``make eco1-final``, 8 threads for release 1.0's stages and 12
for the ECO's). ``signoff run signoff/iosm_eco1.toml --only power`` on it
gave ``power_mw=65.488``, the figure of the run of 38cc3a4. The scripts
are this checkout's: ``scripts/cell_classes.py`` with the power table of
that ``signoff`` run, ``scripts/clock_report.py --breakdown`` and
``scripts/clock_gates.py`` on the final SPEF, and ``scripts/hold_report.py
--causes``.

Power at TT with the sign-off workload. The standard cells draw 14.675 mW
(``power_mw - macro_power_mw``, so the goal is at most 13.21 mW):

.. list-table::
   :header-rows: 1

   * - Group (``signoff``)
     - Internal
     - Switching
     - Leakage
     - Total, mW
   * - clock network
     - 3.048
     - 2.185
     - 0.008
     - 5.240
   * - registers
     - 4.416
     - 0.289
     - 0.023
     - 4.727
   * - combinational
     - 1.824
     - 2.805
     - 0.080
     - 4.708
   * - standard cells
     - 9.287
     - 5.278
     - 0.110
     - 14.675
   * - SRAMs (1.5 mW each, an estimate) and sensor
     - 
     - 
     - 
     - 50.812

Placed cells by class, with their power:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW at TT
   * - logic
     - 34,342
     - 2.408
   * - flops and latches
     - 7,857
     - 4.727
   * - clock buffers and gates: ``clkbuf_*`` (1,198), dummy loads
       ``clkload*`` (710), ``delaybuf_*`` (118), gates (97), 2 others
     - 2,125
     - 4.899 (3.755, 0.582, 0.442, 0.108, 0.013)
   * - hold buffers (``hold*`` 4,982, ``eco1_hold*`` 104,
       ``eco1_last_hold*`` 56, ``hold_eco*`` 5)
     - 5,147
     - 0.560
   * - port-balance buffers
     - 172
     - 0.341
   * - repair and port buffers (``place*`` 2,393)
     - 3,256
     - 1.740 (``place*`` 1.569)
   * - standard cells, taps and fill apart
     - 52,899
     - 14.675

The tree's buffers are all ``BUFx8`` (1,224, 3.70 mW) and ``BUFx12`` (92,
0.49 mW). Leakage is 0.110 mW of the 14.675, so a threshold-voltage swap
cannot reach the goal at TT.

The ``core_clk`` tree at SS spans 423 to 560 ps (mean 504), 138 ps over
every sink; SRAM clock pins 454 to 532 ps, the 124 ungated flops 519 to
529 ps. At FF it spans 252 to 331 ps (79 ps); ``fabric_clk`` 27 ps and
``ref_clk`` 44 ps at SS. Two kinds of branch set the 138 ps:

- The latest sinks sit behind the builder's padding: ``_80663_`` (40
  registers) has its clock pin at 473 ps, behind a chain of delay buffers,
  and its sinks at 557 to 560 ps, and so do ``gates[4].gate.gate`` (549 to
  555 ps) and the small gates under ``gates[8].gate.gate`` (543 to
  545 ps). The tree has 118 such delay buffers.
- The earliest sinks sit inside the widest branches, the queue and table
  gates of the cutter and issue units: ``_80681_`` (324 registers over a
  box of 54 by 200 um) spans 423 to 480 ps inside its own branch (57 ps),
  ``_80650_`` and ``_80678_`` (302 and 305 registers) 39 and 38 ps.

The 9 SRAMs with one clock pin each hang on a wrapper gate of their own,
an ``ICGx2`` 3 to 8 um from the pin, which drives the pin's 25 fF alone;
the 8 register files' two clock pins each hang on a ``BUFx8`` of the tree
3 to 4 um away (a probe outside the repository, gate or buffer to pin). An
earlier text here gave 35 to 104 um: ``scripts/clock_gates.py`` measured
from a macro's origin, not from its pin, and now measures from the pin.
No sink has an intended latency.

Hold buffers by the cause of their path (``hold_report.py --causes``, each
buffer's worst hold path with both clock paths read again; 5,147 in all):

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
     - Share
     - Where
   * - derate on the unshared clock path
     - 1,916
     - 37.2%
     - input ports to registers (1,768: ``host_sqe_data`` into ingress 1,108,
       the transport data into merge 627), the rest between registers whose
       clocks split near the root
   * - skew
     - 1,268
     - 24.6%
     - register pairs, mostly cutter to issue (907, 43 ps of skew on
       average)
   * - SRAM input hold (50 ps at the pin)
     - 1,231
     - 23.9%
     - ingress to descriptors (605), cutter and issue to commands (445)
   * - scan order, across leaf nets
     - 686
     - 13.3%
     - scan hops that change leaf net, 4 or more tree stages up for 229 of
       them
   * - sensor input hold
     - 41
     - 0.8%
     - the sensor's inputs (150 ps of hold time)

The derate term is 5% of each unshared clock path, early and late, so it
grows with the insertion delay: at the input ports the whole insertion
(about 275 ps at FF) is unshared. The port balance buffers add 12 ps on
average to the capture clock of these paths. An earlier tree's sort
(``runs/15_holds_and_exceptions.rst``) put about 30% at the input ports
and 28% at SRAM inputs; here it is 34.4% and 23.9%.

Plan
----

The plan follows the causes in the reading, class by class.

- Clock tree. The tree builder's dummy loads and its delay-buffer padding
  are what make the padded branches the latest sinks, so the tree is built
  without dummy loads and the padding is taken out after the tree wherever
  no sink below it falls under the earliest sink. The gates whose registers
  spread over up to 200 um are split into copies near their registers
  before the tree. Late branches are sped up (padding out, a branch lifted
  one level, a cell sized up); nothing is added to an early branch. The
  tree's buffer sizes follow the power reading: ``BUFx8`` and ``BUFx12``
  drew most of the tree's power, so the tree takes ``BUFx4`` and
  ``BUFx6f``. No sink is given an intended latency, and the SRAM wrapper
  gates, each with one SRAM sink, are moved beside their SRAM's clock pin.
- Hold. The port balance hook goes, since the port registers lie within
  the window once the skew is under 60 ps. The derate on unshared clock
  paths falls with the insertion delay. The delay cells ``HB1xp67`` to
  ``HB4xp67``, which the platform's ``*xp*`` pattern bars, are freed for
  the hold repair after the tree only, so that one cell takes the place of
  a chain of ``BUFx2`` at the ports and SRAM inputs. The 8 scan chains are
  stitched from release 1.2's own netlist (981 or 982 flops each) and
  reordered along the built tree, so that a hop changes leaf net rarely,
  with lockup latches where a chain changes clock. After the detailed
  route, hold rounds buffer only the endpoints under 6 ps, each from its
  own extraction, and route only those buffers' nets, as release 1.1's ECO
  does.
- Power. Beside the clock network, the dummy loads, the port balance
  buffers and the hold buffers go or shrink as above. Leakage is under 1%
  of the standard cells' power at TT, so a threshold-voltage swap gains
  nothing in the figure the goal reads, and the flow's power recovery
  (``RECOVER_POWER``) stops on its own power report with two corners loaded
  (STA-0103), so it was not used.
- Spare cells. 49 groups of ten cells, about 1% of the standard cells,
  placed after scan stitching on a grid over the core outside the macros'
  halos and a 4 um ring round the sensor, inputs tied low by the group's
  own tie cell, outputs open, ``dont_touch``, never on a chain.
- The macro placement, outline, pins and power grid stay: the reading gave
  no cause to move a macro.

Trials at the tree stage
------------------------

Each trial ran the tree stage (``make r12-cts``) on a copy of a placed
database, in a results folder of its own, and was judged at placement
estimates at SS with ``scripts/clock_report.py --spef placement``, with the
hold buffers counted in the database. The placed database of trials t0 to
t8 and p2, p3 is that of the first release 1.2 placement (420 spare cells);
t9 to t11, p4 and p5 use the placement of attempt 1 (490 spare cells, after
the spare share went from 1.0% to 1.1% of the logic cells). Insertion and
skew are for ``core_clk`` over all 7,409 sinks, SRAM clock pins included.

.. list-table:: Tree trials (placement estimates at SS)
   :header-rows: 1

   * - Trial
     - Tree settings
     - ``core_clk`` insertion, ps (skew)
     - Hold buffers after the tree
   * - t0
     - release 1.1's: dummy loads, delay-buffer padding, port balance hook
     - 451 to 566, mean 515 (115); FF skew 62
     - 3,796
   * - t3
     - no dummy loads, no port balance, trim of padding and sizes
     - 458 to 521, mean 480 (63); FF 47
     - 3,309
   * - t1
     - t3, and clock gates split at 80 um of span (``flow/r12/gate_split.tcl``)
     - 384 to 439, mean 409 (55); FF 48
     - 2,276
   * - t2
     - t1 with a span of 50 um
     - 392 to 459 (68), from the trim's report
     - not counted
   * - t5
     - t1 with a span of 110 um
     - 441 to 510 (69), from the trim's report
     - not counted
   * - t4
     - t1, and the delay cells ``HB1xp67`` to ``HB4xp67`` free for hold
       repair after the tree
     - as t1
     - 1,078 (all ``HB4xp67``)
   * - t6
     - t4, and late branches lifted by one level in the trim
     - 384 to 425 (41); FF 36
     - 1,146
   * - t7
     - t6 with a trim window of 30 ps
     - (38); FF 35; 272 cells sized up
     - 1,162
   * - p3
     - t6 with sink clusters of 30 within 60 um
     - the same tree as t6
     - 
   * - p2
     - t6 with ``BUFx4`` and ``BUFx6f`` only
     - 434 to 483 (49)
     - 1,271
   * - t9
     - t6 on attempt 1's placement, with the trim of 673e861 (each round
       logged, back to the round with the least skew)
     - 389 to 440, mean 415 (50); FF 36
     - 1,304
   * - t10
     - t9 with a trim window of 30 ps
     - 388 to 438 (50)
     - 
   * - t11
     - t9 with a span of 70 um
     - 378 to 461 (83)
     - 
   * - p4
     - t9 with ``BUFx4``, ``BUFx6f`` and ``BUFx8``
     - 399 to 459 (60)
     - 1,349
   * - p5
     - t9 with ``BUFx4`` and ``BUFx6f`` only (the settings of attempt 2)
     - 446 to 496, mean 470 (50); FF 35
     - 1,413

The causes, trial by trial:

- Release 1.1's settings on the new placement (t0) give the same picture as
  the reading: the latest sinks sit behind the builder's delay buffers. With
  no dummy loads and the padding taken out again where no sink falls under
  the earliest one (t3), skew halves, but the branches under the queue and
  table gates, which spread over up to 200 um, keep 40 to 58 ps inside one
  gated branch.
- Splitting those gates into copies that each drive the registers of at
  most 80 um of span (t1) takes 70 to 100 ps off the insertion, since each
  copy sits in the middle of its registers and the subtrees are shallower.
  50 um made more, smaller gates and a deeper upper tree (t2), 110 um left
  the wide branches (t5), and 70 um on the second placement gave 83 ps
  (t11), so 80 um stays.
- The hold buffers after the tree fall from 3,796 to 2,276 with the lower
  insertion, since the derate on unshared clock paths shrinks with it, and
  to 1,078 once a delay cell may take the place of a chain of ``BUFx2``
  (t4): the platform's ``*xp*`` pattern bars the ``HB`` cells, and the flow
  frees them for the tree stage's hold repair only.
- With no padding left on a late path, lifting a late branch onto the input
  net of the buffer that drives it (t6) brought the skew to 41 ps. On
  attempt 1's placement the same trim ended at 72 ps: a lift had put seven
  loads on the output of a clock gate, whose next gate then saw a 125 ps
  slew and a 70 ps delay. The trim of 673e861 logs every round with its undo
  and goes back to the round with the least skew, which gives 50 ps there
  (t9) and the same 41 ps on the first placement. Two other forms, undoing
  each round that raised the summed lateness of the late sinks, and then
  also each round that raised the latest sink, ended at 69 ps and stalled,
  because a bypass that takes padding out first makes the sinks on the same
  net later before the next rounds can use it.
- Power: by a probe that sums the per-instance power at TT with the
  workload activity of ``scripts/power_ratio.py``'s bench run on t6's
  netlist (a script outside the repository, on placement estimates), the
  tree's buffers drew 4.93 mW in t0 and 5.20 mW in t6, since the split
  gates add subtrees, against 0.72 mW of dummy loads, 0.62 mW of hold
  buffers and 0.26 mW of port balance buffers in t0 that t6 no longer has.
  ``scripts/power_ratio.py`` on the two netlists read 19.13 and 18.17 mW of
  standard cells at full load (5% less). The builder takes ``BUFx8`` for
  most of the tree when it may: with ``BUFx4`` and ``BUFx6f`` only (p2, p5)
  the tree's buffers drew 4.15 and 4.21 mW, and its delay buffers 0.27 and
  0.26 mW against 0.47 mW, for 50 ps more insertion and the same skew.
  With ``BUFx8`` added back (p4) the tree drew 5.12 mW.
- Repair buffers: timing-driven global placement keeps 2,325 repair buffers
  from its first pass, at 63% overflow. Without that (``GPL_KEEP_OVERFLOW =
  0``, trial p1) the repair after placement inserted 3,320, for 628 slew and
  172 capacitance violations on the final placement, so these buffers are
  needed where they are and the setting stays.

Routed attempts
---------------

Attempt 1 ran ``make r12-final`` with the flow of 6761197 from synthesis.
The spare share had gone from 1.0% to 1.1% of the logic cells before it
(49 groups, 490 cells), which moved the placement. Its tree ended at 389 to
461 ps (72 ps): the trim of 6761197 had lifted seven branches onto the
output of the copy ``gates[5].gate.gate_part5``, and the gate
``_80589__part4`` behind it saw a 125 ps slew on its clock pin and took
70 ps to its output. The tree stage placed 1,310 hold buffers and global
route 164 more, with no overflow. The detailed route was stopped by hand
after 25 minutes: it held 23.5 GB beside the 22 GB of a rebuild of release
1.1's database on the same machine (47 GB), with no memory left. Two full
routes of this block do not fit on the machine at once.

Attempt 2 ran from attempt 1's placed database with the flow of 673e861
(the logged trim, ``BUFx4`` and ``BUFx6f``), that is trial p5's tree, then
``make signoff`` on it. Its stages took 13 min 40 s
for the tree (the trim 66 rounds), 9 min for global route (no overflow; 672
more hold buffers, ``BUFx2``, since the delay cells are free at the tree
stage only), and 89 min 49 s for the detailed route (8 threads, 24.5 GB at
its peak, 0 violations after its last pass). The run was stopped there, at
the start of the first hold round, so that the rebuild of release 1.1 could
route alone, and its routed database (``5_3_fillcell.odb``) was extracted
and read with the flow's own report (``flow/eco1_report.tcl``) and the own
scripts:

.. code-block:: text

   core_clk SS: 7384 register and 25 macro clock pins, 1512 buffers, 169 gates;
     insertion 399 to 524 ps (mean 436), skew 125 ps; macro pins 410 to 514 ps
   fabric_clk SS: ... insertion 184 to 210 ps (mean 194), skew 26 ps
   ref_clk SS: ... insertion 220 to 250 ps (mean 243), skew 31 ps
   core_clk FF: ... insertion 226 to 314 ps (mean 247), skew 87 ps
   worst slack: setup -4.41 ps (core_clk, SS), hold +6.31 ps at SS and
     -21.92 ps at FF (sub_sqe[192], an output); 16 pins over the 320 ps slew
     limit at SS, the worst at 333 ps

At placement estimates the same tree read 446 to 496 ps (50 ps). The
extracted tree is 75 ps wider, and the late branches are all copies of
the split gates far from their unit gate: ``_80564_``, ``_80565_``,
``_80591_``, ``_80593_`` to ``_80595_``, parts 5 to 9, whose clock pins
arrive at 405 to 435 ps against 315 ps for the earliest gates, over long
wires that ``BUFx4`` and ``BUFx6f`` drive slowly. The trim judged the tree
on placement estimates, which read these wires far shorter in delay, so the
tree settings of attempt 2 fail the 60 ps goal by the widest margin of all
runs. Hold at FF at the outputs (-21.9 ps) is what the hold rounds would
have buffered; setup (-4.4 ps) and the slew misses are not theirs to mend.

Read at global-route parasitics (``estimate_parasitics -global_routing``
after a fresh global route of attempt 2's tree database), the same tree
spans 457 to 567 ps (110 ps) against 446 to 496 ps (50 ps) at placement
estimates, so the global route shows most of what the extraction shows.
A trial (g1) ran the trim once more in a hook after global route, on those
parasitics, with each round's edits routed incrementally: it took the tree
from 110 to 54 ps, but the hook's hold repair after it stopped with
``EST-0104`` (inconsistent parasitics state), and the worst clock slew at
SS read 176 ps on the global routes, since ``BUFx4`` and ``BUFx6f`` drive
the long wires slowly. The same hook without the hold repair (g2) ran to
the end of global route in 20 min with the same 54 ps, so the stop comes
from the hold repair after the trim's incremental routes. That hook is not
in the flow.

After the reading, the run was taken up again from its routed database
(``make signoff``). Its first hold round buffered 21 endpoints, found none
left in its second, and routed 41 nets, but it left the ``sub_sqe``
outputs at up to -21.9 ps of hold at FF, since the rounds buffer register
and macro pins only and skip output ports (``flow/eco1_procs.tcl``). The
hold at those outputs follows the early ``issue`` registers of this tree,
and the run's final stage, views and ``signoff`` had not run when this
record was written.

By class (``scripts/cell_classes.py`` on that database): 49,035 standard
cells without the 490 spare cells (1.0% of them), of which 2,085 hold
buffers (1,413 from the tree stage, 672 from global route), 1,771 cells of
the clock tree and its gates, 3,213 repair and port buffers, 7,857 flops
and latches and 34,109 logic cells. ``scripts/power_ratio.py`` on it, with
its extraction, read 17.305 mW of standard cells at full load at TT
(clock network 4.684 mW) against 19.738 mW for release 1.1's final database
in the run of 38cc3a4, 12.3% less; that is the own check's workload, not the
``signoff`` figure the power goal reads, and attempt 2 lacks its hold
rounds.

Trials for attempt 3
--------------------

Each trial below ran from attempt 2's placed database (``3_place.odb`` of
the flow variant ``r12``) in a results folder of its own, with the settings
of attempt 2 unless named. Figures are at SS, from the trim's own log
(``tree_trim:`` lines) and the resizer's messages.

- ta: the trim run once more as a hook before the global route stage's own
  routing, on a first global route. Its tree stage equalled attempt 2's
  (446 to 496 ps after the trim at placement estimates, 1,413 hold
  buffers), at 4 threads against 8. On the global routes the tree spanned
  456.8 to 566.9 ps (110.1 ps). Each round of the trim there took about
  half a minute, and its best round in the 57 it ran, the 44th, read 455.3
  to 513.4 ps (58.1 ps). The run was stopped by hand, since a trim of 150
  rounds on global routes takes over an hour.
- tb and tc: the tree built with ``-root_buf BUFx12`` and
  ``-sink_clustering_buffer BUFx4``, with the buffer list ``BUFx4``,
  ``BUFx6f``, ``BUFx8``, ``BUFx12`` (tb) or ``BUFx8``, ``BUFx12`` (tc). Both
  gave the same tree: 389.4 to 502.3 ps (112.9 ps) at placement estimates,
  391.5 to 468.9 ps (77.4 ps) after the trim there, and 401.1 to 484.2 ps
  (83.2 ps) on the global routes, which the trim took only to 82.1 ps.
  Earlier, but wider than ta's, so not taken.
- th: the trim hook of ta with a stop after 12 rounds without gain. The
  trim ended at 62.4 ps, and the stage's own repair then stopped with
  ``EST-0104`` (inconsistent parasitics state), as the repair after the
  trim of trial g1 had.
- tj: the trim in a session of its own between the tree stage and the
  global route stage (``flow/r12/grt_trim.tcl``, ``4_1_cts.odb`` into
  ``4_cts.odb``), with the 12-round stop. It took the tree from 456.8 to
  566.9 ps (110.1 ps) to 456.8 to 519.2 ps (62.4 ps): 4 bypasses, 16 lifts
  and 73 cells sized up kept, 13 rounds undone, 7 emptied buffers removed.
  The global route stage then ran to its end with setup repaired 20 ps
  beyond zero and slew 20% inside its limit: 30 slew and 1 capacitance
  misses mended by 14 resized cells and 59 buffers in 27 nets, 2 setup
  endpoints resized, and 62 hold endpoints with 59 hold buffers, against
  672 in attempt 2, whose tree had not been trimmed on routes. Both
  sessions took 892 s at 8 threads. Rounds with lifts made the tree wider
  on global routes as often as not (519.3 to 542.0 ps at round 9).
- Slews on tj's trimmed tree at global route, SS (a probe outside the
  repository, ``slew_max`` of every input pin on a clock): 58 pins over
  100 ps. The worst is the input of ``clkbuf_leaf_2_core_clk``, a
  ``BUFx8`` on the trunk, at 157 ps (arrival 249 ps); then the inputs of
  the buffers under ``gates[10]`` (126 ps) and of the 16 ``BUFx6f`` that
  one copy of ``gates[4]`` drives (122 to 124 ps), and the 9 SRAM clock
  pins behind their own gates (121 to 123 ps).
- Clock-pin slew at TT on attempt 2's extracted database (the same kind of
  probe, with the TT Liberty): register clock pins at most 55.3 ps
  (``cutter.address_high_next[34]``), and 77.4 to 79.3 ps at the 9 SRAM
  clock pins, each on its own ``ICGx2`` gate 2 to 3 um away, which drives
  the pin's 25 fF. Release 1.1's final database has the same gates 3 to
  8 um from the same pins. ``signoff``'s limit is 60 ps at TT; its verdict
  on release 1.2 comes from the release run.
- hp: the routed hold round with output ports (``flow/r12/hold_ports.tcl``)
  on attempt 2's routed database: 191, 109 and 23 output ports buffered in
  three passes and 21 register pins, 555 nets to route; the worst hold
  after it read +6.00 ps at the margin, on estimates for the new nets. The
  round's route was not run.

- Where the tree of tj stands on global routes (a probe outside the
  repository, global route and ``estimate_parasitics -global_routing`` on
  tj's trimmed tree): the latest 200 of its 7,401 register clock pins are
  ``issue`` registers under the buffers of the unit gates ``_43081_``,
  ``_43082_`` and ``_43085_`` and the copies of ``_43079_`` (516.7 to
  520.9 ps for the latest 40, all ``issue.reissue_command``), and the
  earliest an SRAM clock pin (454.1 ps) and the ``cutter.held_desc``
  registers under the copy ``_43087__part5`` (456.8 to 459.8 ps).

Two more trials ran beside attempt 3's first stages, at 2 threads each,
with the flow of c52fd50 (``make r12-cts r12-groute``):

- tk, ``-root_buf BUFx12``: the builder took ``BUFx12`` for 903 of the
  tree's buffers (337 um2 of tree cells against 227 in tj); 400.5 to
  506.7 ps (106.2 ps) at placement estimates, 73.3 ps after the trim there,
  and 86.6 ps on global routes, which the trim there did not narrow.
- tl, ``-tree_buf BUFx8``: 143 ``BUFx8``, 52 ``BUFx12`` and 21 ``BUFx16f``
  above 1,363 ``BUFx4`` (230 um2 of tree cells); 54.2 ps after the trim at
  placement estimates, and 454.3 to 515.7 ps (61.4 ps) on global routes
  before the trim there, whose 12 rounds kept nothing; worst slew inside
  the tree 134 ps against 176 ps in tj. 1,259 hold buffers at the tree
  stage and 81 at global route (tj: 1,413 and 59).

Attempt 3 is the release run of c52fd50, which has the trim of tj, the
hold rounds of hp (three at most), the global route stage's margins of tj
and the detailed route on 12 threads.

Attempt 3: the release run of c52fd50
-------------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of c52fd50,
in one piece, with nothing beside it but the trials tk and tl (2 threads
each) in its first hour and short probes of this record:

.. code-block:: text

   git clone <checkout> clone_c52fd50; cd clone_c52fd50; git checkout c52fd50
   make signoff SIGNOFF_ARGS=--record      # an empty build folder of its own
   start 03:13:08, end 06:25:43 UTC, exit 2 after 11555 s (3 h 12 min 35 s)

.. list-table:: Stages of attempt 3 (wall clock, from the flow's logs)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 9 min 22 s
     - the tree stage then gave attempt 2's figures to the 0.1 ps
   * - tree stage with the trim on placement estimates
     - 11 min 40 s
     - 438.3 to 577.6 ps before the trim, 445.9 to 496.0 ps (50.1 ps)
       after it; 1,413 hold buffers (delay cells)
   * - trim on global routes (``flow/r12/grt_trim.tcl``)
     - 9 min 38 s
     - 456.8 to 566.9 ps (110.1 ps) to 456.8 to 519.2 ps (62.4 ps), as in
       trial tj
   * - global route stage
     - 6 min 0 s
     - 0 overflow; 59 hold buffers
   * - detailed route (12 threads)
     - 64 min 10 s
     - 0 violations; extracted: setup +47.55 ps, hold -1.06 ps at SS and
       -3.75 ps at FF (``ingress.entries[0][5]``), no slew miss
   * - hold round 1: extraction, 43 buffers (42 register pins, then 1),
       route of 77 nets
     - 21 min 1 s
     - setup +47.63 ps, hold +5.42 ps
   * - hold round 2: 1 buffer, 2 nets
     - 18 min 9 s
     - hold -1.65 ps at FF (``response_send.data[6]``), an endpoint the
       round had not touched
   * - hold round 3: 1 buffer, 2 nets
     - 18 min 19 s
     - no round after it reads the result
   * - final stage
     - 3 min 26 s
     -
   * - views, ``signoff`` (``-j 12``), own checks, four-state run, pins
     - 30 min 32 s
     - see below

No output port fell under the rounds' margin, so ``hold_ports.tcl``
buffered nothing. The detailed route took 64 min at 12 threads against
90 min at 8 in attempt 2.

``signoff run signoff/iosm_r12.toml`` on it:

.. code-block:: text

   FAIL  slack        29 of 33 items passed
         hold/func/SS   -0.006471 ns, host_sqe_data[1] to ingress.entries[0][1]$_DFFE_PP_/D; 4 of 17503 endpoints miss, by 0.01193 ns in all
         hold/func/TT   -0.000136 ns, the same path; 1 endpoint
         (shift: the same two items)
   FAIL  goals        8 of 9 items passed
         pass std_cell_power_mw 12.792 (at most 13.21)
         pass setup_slack_ns 0.04763 (at least 0.0279)
         fail hold_slack_ns -0.006471 (at least 0.0047)
   PASS  clocks       22 of 22: clock pin slew 56.688 ps at TT (at most 60); port skew core_clk 26.6 ps at SS (at most 58.8)
   PASS  electrical, routing, drc, ir, lvs, power, equiv, rtl, gatesim, bench, coverage, mutants and the rest
   SIGNOFF FAIL iosm_r12 (not signed off): 25 passed; failed: slack, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks of release 1.2, in the same run:

.. code-block:: text

   scan_shift_sim: PASS, 8 chains of 981 to 982 flops (7854 in all) shift 256 bits each, spread 1 (limit 1)
   power_ratio: PASS, standard-cell idle power 8.1% of full load (1.381 over 17.136 mW at TT; limit 15%)
   vt_share: PASS, SLVT 7.4% of 48963 cells (limit 32%), 6.1% of their area; LVT 45324, SLVT 3639
   utilization: PASS, 51.9% of the 34970 um2 core (target 53 +- 3 points); cells 6826, taps 210, macros 11105 um2
   clock_report: FAIL, core_clk SS skew 62.1 ps over 60 ps
   sensor_pins: PASS, worst slack at SS and FF: capture hold 1747 ps, capture setup 7671 ps, input hold 17 ps, input setup 8895 ps
   placed_cells: PASS, 48473 standard cells without spares, taps, fill and decap (limit 50000); 490 spare cells apart
   hold_buffers: PASS, 1517 hold buffers (limit 2500), 151.7 um2; hold* 1472, r12_2_hold* 1, r12_3_hold* 1, r12_hold* 43
   spare_cells: PASS, 490 spare cells in 49 groups, 1.01% of the 48473 other standard cells (limit 0.8 to 1.5%), 57.2 um2
   own checks of release 1.2: 1 of 9 failed
   XPROP PASS
   lef_pins: PASS, all 1557 pins equal

``--record`` wrote the 25 figures of ``iosm_r12`` to ``runs/signoff.csv``
(copied from the clone; the clone's work tree had no other change).
``--release`` was not run, since the verdict is FAIL, and the views of
attempt 3 were written but not read back at a top.

Causes of the two misses:

- Hold at SS. The rounds read the SDC before the extraction, and the
  SDC's port budgets take as their reference the register nearest the
  mean clock arrival at the time the SDC is read (``at_mean_arrival``).
  The flow's report after round 2 read ``ingress.entries[0][1]`` at
  +12.20 ps at SS; ``signoff``, one corner a session with its own
  extraction, read -6.47 ps on the final database. A round on the final
  database of attempt 3 with the extraction read before and after the SDC
  (trial hq, this checkout's build, the clone's ``5_5_r12_3.odb`` with its
  final SPEF) read the worst hold at -5.61 ps and found 16 endpoints
  under the 6 ps margin, where round 3 had found one. The rounds also
  stop after their third: round 2 buffered ``response_send.data[7]``
  (+5.42 ps at FF), and its route moved the neighbouring endpoint
  ``response_send.data[6]``, which it did not touch, from over +6.5 ps to
  -1.65 ps; round 3 buffered that one, and nothing read the database
  after round 3's route.
- ``core_clk`` skew. 62.1 ps at SS on the final database (401 to 463 ps,
  mean 426), 59 ps over the flops alone; the latest sinks are the SRAM
  clock pins of ``commands.g_bank[0]`` and ``[1]`` (463.5 and 462.5 ps,
  120 ps of slew at SS), each on its own ``ICGx2`` 2 to 3 um away, which
  drives the pin's 25 fF.
  On the global routes the trim read that SRAM pin at 496 ps, under its
  line of 497 ps (the earliest sink plus the 40 ps window), so it did not
  size that gate. A probe on the final database (STA at SS with the final
  SPEF, no layout change) with ``ICGx4`` in all 9 SRAM wrapper gates put
  those two pins at 435.9 and 435.1 ps (slew 62 to 64 ps), but
  ``descriptors.g_bank[1].g_half[1]`` at 375.7 ps, under the earliest flop
  (401 ps), so only the late SRAM gates may be sized.

Other figures of the final database (``scripts/clock_report.py
--breakdown``, ``scripts/cell_classes.py`` with the power table of this
``signoff`` run):

.. code-block:: text

   core_clk SS 401 to 463 ps (mean 426), skew 62; FF 222 to 263 (mean 242), 41
   fabric_clk SS 184 to 211 (mean 194), skew 28; FF 17      ref_clk SS 219 to 251 (mean 244), 32; FF 18
   standard cells 12.792 mW at TT: internal 7.731, switching 4.954, leakage 0.107
     clock network 3.699, registers 4.733, combinational 4.359 (signoff groups)
     by class: clock buffers and gates 3.699 (1,764 cells), flops 4.733 (7,857),
     logic 2.383 (34,109), repair and port buffers 1.791 (3,226), hold buffers 0.184 (1,517),
     spare cells 0.000 (490), port balance 0 (0)
   IR drop VDD 0.90%, VSS 1.58%, VDDA 0.02%; DRC 0 (74,620 stock markers not judged)

Trials after attempt 3
----------------------

Each ran in this checkout's build, not a clean clone, on attempt 3's
databases copied from its clone.

- hq: one more routed round on attempt 3's routed database
  (``5_5_r12_3.odb``, with its final SPEF) with the round of 18f2ae3, which
  reads the extraction before and after the constraints. It read the worst
  hold at -5.61 ps (``signoff``: -6.47 ps at SS) and buffered 16, 1 and 1
  endpoints (32 nets). Its route was stopped for trial hr.
- hr: the same round with the gate sizing of ``flow/r12/sram_gates.tcl``
  first: ``commands.g_bank[0]`` and ``[1]`` went from ``ICGx2`` to
  ``ICGx3``, their SRAM clock pins from 463.5 and 462.5 ps to 444.4 and
  443.5 ps at SS on the extraction (latest register 460.6 ps, earliest sink
  401.4 ps), and 18 hold buffers went in; 38 nets routed (0 violations),
  then the final stage. ``signoff run`` with the configuration of
  ``iosm_r12`` pointed at that database, ``--only
  slack,clocks,electrical,power,goals,routing``:

  .. code-block:: text

     PASS  electrical   13 of 13      PASS  slack   33 of 33
     PASS  power         5 of 5       PASS  routing  6 of 6
     PASS  clocks       22 of 22
     FAIL  goals: hold_slack_ns 0.004554 (at least 0.0047); the bench's goals not run
     hold func and shift SS / TT / FF: +6.86 / +8.35 / +4.55 ps (FF: paths.response_data[5] to response_send.data[5])
     setup SS +47.63 ps; std_cell_power_mw 12.795

  ``scripts/clock_report.py`` on it: ``core_clk`` 401 to 461 ps at SS
  (mean 427), skew 59 ps, the latest sink now ``cutter.index[2]``; FF
  41 ps; ``fabric_clk`` 27.4 ps and ``ref_clk`` 32 ps at SS.
  ``scripts/cell_classes.py``: 48,491 cells without the spares, 1,535 hold
  buffers. So with both changes the database met every limit that was
  run, and missed the hold goal by 0.15 ps at FF.
- tn: the trim on global routes with a second pass on ``fabric_clk``
  (window 20 ps) on attempt 3's tree database: ``fabric_clk`` 206.5 to
  235.4 ps (28.9 ps) to 206.5 to 225.8 ps (19.3 ps) on global routes, 13
  cells sized up; ``core_clk`` as in attempt 3 (62.4 ps); the global route
  stage then placed 58 hold buffers (attempt 3: 59).

2f8cfa5 takes these into the flow: the gate sizing in the routed rounds, the
``fabric_clk`` pass of the trim, and a routed-round margin of 8 ps. No
clean-clone run of it has been made.

Release 1.1 against release 1.2
-------------------------------

Release 1.2 has no signed-off database. The table sets release 1.1's
signed-off figures (``runs/25_release_run.rst``, and the reading above;
clock trees from ``scripts/clock_report.py`` on release 1.1's rebuilt final
database) against attempt 3's final database, from its ``signoff`` run and
own checks, which judged it not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run of 38cc3a4)
     - Release 1.2, attempt 3 (run of c52fd50)
     - Goal
   * - Setup WNS func SS / TT / FF
     - +27.9 / +213.2 / +285.6 ps
     - +47.6 / +210.7 / +282.7 ps
     - at least +27.9 ps
   * - Setup WNS shift SS / TT / FF
     - +640.6 / +790.0 / +874.0 ps
     - +784.6 / +908.9 / +977.5 ps
     -
   * - Hold WNS func and shift SS / TT / FF
     - +13.8 / +11.2 / +5.1 ps
     - -6.5 / -0.1 / +2.0 ps
     - at least +4.7 ps
   * - TNS
     - 0
     - setup 0; hold -11.9 ps at SS (4 endpoints), -0.1 ps at TT (1)
     -
   * - Standard-cell power at TT, sign-off workload
     - 14.675 mW (clock network 5.240, registers 4.727, combinational
       4.708; internal 9.287, switching 5.278, leakage 0.110)
     - 12.792 mW (3.699, 4.733, 4.359; internal 7.731, switching 4.954,
       leakage 0.107), 12.8% less
     - at most 13.21 mW
   * - ``power_mw``, ``macro_power_mw`` (estimates)
     - 65.49, 50.81 mW
     - 63.61, 50.81 mW
     -
   * - Placed cells, spares apart
     - 52,899
     - 48,473
     - at most 50,000
   * - Logic, flops, clock tree and gates, hold, port balance, repair and
       port buffers
     - 34,342; 7,857; 2,125; 5,147; 172; 3,256
     - 34,109; 7,857; 1,764; 1,517; 0; 3,226
     -
   * - Hold buffers
     - 5,147
     - 1,517 (1,413 tree stage, 59 global route, 45 routed rounds)
     - at most 2,500
   * - Spare cells
     - none
     - 490 in 49 groups, 1.01%
     - about 1%
   * - ``core_clk`` at SS: insertion, mean, skew
     - 423 to 560 ps, 504, 137.9 ps
     - 401 to 463 ps, 427, 62.1 ps
     - skew at most 60 ps; mean and latest no later than 1.1
   * - ``core_clk`` at FF
     - 252 to 331 ps, 78.5 ps
     - 222 to 263 ps, 40.9 ps
     -
   * - ``fabric_clk`` SS / FF skew
     - 27.4 / 16.1 ps (180 to 207 ps at SS)
     - 27.8 / 16.9 ps (184 to 211 ps at SS)
     - no worse than 1.1 at SS
   * - ``ref_clk`` SS / FF skew
     - 43.7 / 19.8 ps
     - 31.5 / 18.4 ps
     - no worse than 1.1 at SS
   * - Clock pin slew at TT, port skew ``core_clk`` at SS
     - 55.5 ps, 39.5 ps
     - 56.7 ps, 26.6 ps
     -
   * - Scan chain lengths
     - 976 to 1,016
     - 981 and 982
     - within one flop
   * - DRC (stock markers not judged), IR drop VDD / VSS / VDDA
     - 0 (74,274), 0.91 / 1.58 / 0.02%
     - 0 (74,620), 0.90 / 1.58 / 0.02%
     -
   * - Idle ratio, SLVT share, utilization
     - 7.9%, 6.2%, 52.8%
     - 8.1%, 7.4%, 51.9%
     -
   * - Die area
     - 35,805 um2
     - 35,805 um2
     -
   * - Run
     - 5 h 18 min for both releases; the ECO 39 min
     - 3 h 13 min, from synthesis to the own checks
     -

Not done, and weaknesses
------------------------

- Release 1.2 is not signed off, and nothing of it is released. Its one
  clean-clone run, attempt 3, gave SIGNOFF FAIL: hold at SS and TT
  (``slack``) and the hold goal. Its views were not read back and
  ``--release`` was not run. ``signoff/pending`` has no row for release
  1.2, since the run failed a limit, not only goals.
- The hold rounds of c52fd50 read the constraints before the extraction
  (cause above). 18f2ae3 reads them after it and lets the rounds run until
  one finds nothing, and 2f8cfa5 adds the gate sizing, the ``fabric_clk``
  trim and an 8 ps margin (trials hq, hr and tn); no clean-clone run of
  either has been made, and hr ran on attempt 3's database, not from
  synthesis.
- ``core_clk`` skew misses its goal in all three attempts: 72 ps (attempt
  1, placement estimates), 125 ps (attempt 2, extracted) and 62.1 ps
  (attempt 3, final database). The latest sinks of attempt 3 are two SRAM
  clock pins on ``ICGx2`` gates; sizing such gates on the extraction gave
  59 ps in trial hr, not yet in a clean-clone run.
- ``fabric_clk`` skew at SS is 27.8 ps against release 1.1's 27.4 ps, 0.4 ps
  worse, so that goal is missed too. The fabric tree is built with the same
  ``BUFx4`` and ``BUFx6f`` list (64 buffers against 87 in release 1.1), and
  the trim of c52fd50 treats ``core_clk`` only; 2f8cfa5 trims
  ``fabric_clk`` too (trial tn, global route only).
- A route of a round's few nets moves endpoints that the round did not
  touch, by up to 8 ps of hold (``response_send.data[6]``, attempt 3).
- The flow's own timing reports in the routed rounds hold both corners in
  one session, and choose one reference register for the port budgets at
  both; ``signoff`` chooses one at each corner. On attempt 3's final
  database the two read the worst hold 0.9 ps apart (trial hq).
- The trim stops on global routes after 12 rounds without gain; trial ta
  found its best round (58.1 ps) at the 44th, attempt 3 ended at 62.4 ps.
- Global route's hold repair uses ``BUFx2``, since the delay cells are freed
  for the tree stage only.
- The flow's power recovery stops with two corners loaded, so no downsizing
  or threshold-voltage swap was tried; the power goal was met without it.
- The power figures of the trials come from a probe outside the repository
  and from ``scripts/power_ratio.py`` at placement estimates; only
  attempt 3's are ``signoff`` figures.
- Memory: a full detailed route of this block holds up to 26 GB, and so
  does the route of release 1.1's ECO, so two of them cannot run side by
  side on this 47 GB machine; one attempt at that ended with the ECO's
  route killed (exit 137).
