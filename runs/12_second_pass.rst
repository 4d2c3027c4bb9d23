Second full pass from the frozen RTL
====================================

The flow ran again from synthesis with the frozen RTL (0902ff2) and the
changes of ``runs/11_power_grid.rst``: the nearly solid M8 and M9 grid, the
0.54 um gap between stacked macros, a buffer on every scan output, a slew
margin of 10% and the routed ECO stage ``flow/eco.tcl``. The release run
was ``make signoff`` in a fresh clone of commit c92b46f, at 8 threads.

Hold margin at the tree
-----------------------

A first try raised ``HOLD_SLACK_MARGIN`` from 10 to 20 ps, since the first
pass lost about 25 ps of hold between global and detailed routing. The tree
step then found 7,884 hold endpoints under the margin and spent 11 minutes
inserting 9,733 buffers. Most of them were scan hops between flops of one
branch, whose hold slack lies between 10 and 20 ps. The same placed database
with a 10 ps margin took 2,964 buffers in 2.5 minutes.

.. list-table::
   :header-rows: 1

   * - Tree step
     - 20 ps margin
     - 10 ps margin
   * - hold endpoints under the margin
     - 7,884
     - 1,617
   * - hold buffers
     - 9,733
     - 2,964
   * - time of the step
     - 10 min 54 s
     - 2 min 28 s

We kept 10 ps and left the few misses that routing adds to the ECO stage,
which repairs them with extracted parasitics.

Global route
------------

.. code-block:: text

   M6              600168         66783           11.13%             1 /  0 /  3
   M7              602655         12734            2.11%             0 /  0 /  0
   Total          4205051        776517           18.47%             1 /  0 /  3

The only overflow is again at the west end of the sensor's M6 pin bars
(``flow/hooks/pre_grt.tcl``). M7 carries twice the straps of the first pass
and is still at 2.1% of its capacity. After the stage's repair, ``make
-f flow/flow.mk stage-timing IOSM_STAGE=5_1_grt`` read a setup WNS of
+1.9 ps and a hold WNS of +0.2 ps in ``func`` (at the enable of a
sub-command table clock gate), and +792.1 and +10.9 ps in ``shift``.
Utilization is 52.1%.

Views
-----

``make views``, tried on the first pass's final database before the release
run, stopped in the slow timing model: ``Error: iosm_model_slow.sdc, 135 no
crossing registers clocked by core_clk``. The target had passed only the
last file of the corner's Liberty list to the session, so no flop was known.
With the whole list (commit c92b46f) the four sessions wrote the abstract,
netlist, SPEF and the three models in 2 min 34 s.

ECO trial
---------

``flow/eco.tcl`` was tried on the first pass's routed database at 4 threads
before the release run. It read a setup WNS of +15.1 ps and a hold WNS of
-25.3 ps with both corners from one extraction, resized 2 cells and added
7 buffers for slew, inserted 684 hold buffers, and marked 1,328 nets for
routing again. We stopped it in the first pass of detailed routing, at
19.8 GB of memory, to keep the memory free for the release run, so the trial
did not reach its end.

Detailed route
--------------

Detailed routing took 1 h 25 min at 8 threads (26.2 GB at its peak) and
ended with no marker after eight passes. The gap between stacked macros
removed the M4 spacing case of the first pass.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19169.
   [INFO DRT-0199]   Number of violations = 2449.
   [INFO DRT-0199]   Number of violations = 1804.
   [INFO DRT-0199]   Number of violations = 68.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.

ECO stage, failed
-----------------

``flow/eco.tcl`` read the routed database with both corners from one
extraction: setup WNS -9.4 ps (TNS -21.8 ps) at ``paths.errors[12][31]``,
hold WNS -17.7 ps, and about 40 pins over the 0.32 ns slew limit, all on one
net. That net (``net8086``) is the output of a ``BUFx24`` that repeats
``paths.merge_path[0]`` to 122 loads, and the same net starts the failing
setup path, through a ``BUFx3`` on 28 of the loads (184 ps) and the carry
chain of a 32-bit error counter.

Every repair call warned ``EST-0027 no estimated parasitics. Using wire
load models``, so the resizer judged with wire-load models and not with the
extraction that the reports used. repair_design found 3 slew misses
instead of 40, repair_timing found no setup miss, and the hold pass
inserted 701 buffers. The stage then marked 1,363 nets for routing again,
and its detailed_route stopped after 26 minutes:

.. code-block:: text

   Error: net8638 47 pin not visited #guides = 234
   Error: net7971 38 pin not visited #guides = 385
   Error: checkConnectivity break, net scan_in[2]

The release run therefore stopped at the route target. We took the ECO out
of that target (commit d2a167c), kept the routed database from before the
ECO, which the failed stage had not overwritten, and went on from there
with ``make signoff SIGNOFF_ARGS=--record`` in the same clone. A working
ECO needs the resizer to see the extracted parasitics, and a rule for the
nets whose pins it moves.

Whole sign-off run
------------------

After ``final`` (fill, reports, GDS and the net rename of
``flow/eco_names.tcl``) and the views, ``make signoff
SIGNOFF_ARGS=--record`` ran ``signoff run signoff/iosm.toml -j 12`` on the
routed database without the ECO, in both modes at the three corners, in
about 18 minutes. The pending file was that of commit d2a167c.

.. code-block:: text

   FAIL  electrical   9 of 14 items passed, 124 s
           fail slew/func/SS: 1 pins over; worst descriptors.g_bank[0].g_half[0].u_ram.gate.gate/GCLK 0.3223 ns (at most 0.32)
           fail slew/func/FF: 37 pins over; worst _70574_/A2 0.3365 ns (at most 0.32), _70571_/A2 0.3364 ns (at most 0.32)
   FAIL  slack        30 of 33 items passed, 128 s
           fail setup/func/SS: -0.00938 ns (at least 0), paths.merge_path[0]$_DFF_P_/QN to paths.errors[12][31]$_DFFE_PP_/D; 3 of 19045 endpoints miss, by 0.0218 ns in all
           fail hold/func/FF: -0.00662 ns (at least 0), sub_credit[2] to credit[2]$_SDFF_PP0_/D; 24 of 19035 endpoints miss, by 0.04503 ns in all
           fail hold/shift/FF: -0.00662 ns (at least 0), sub_credit[2] to credit[2]$_SDFF_PP0_/D; 15 of 17372 endpoints miss, by 0.04035 ns in all
   PASS  gatesim      24 of 24 items passed, 400 s
   FAIL  ir           3 of 4 items passed, 415 s
           fail pending/drop/*: nothing fails under the pending row iosm:ir:drop/*: remove the row
   FAIL  routing      6 of 7 items passed, 440 s
           fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row iosm:routing:rules/Metal_Spacing/M4: remove the row
   PASS  drc          3 of 3 items passed, 565 s
   OPEN  rtl          4 of 6 items passed, 844 s
           fail registers: 220 of 7852 registers' next states differ from the RTL: cutter.queue_entry[0][20], ...
           fail macros: 264 of 2075 macro inputs differ from the RTL: commands.g_bank[3].u_ram.ram/wd_in[17], ...
   FAIL  clocks       19 of 22 items passed, 1038 s
           fail port_skew/func/SS/core_clk: 0.075174 ns (at most 0.0588), issue.sub_command[211]$_DFFE_PP_/CLK at 0.4196, mean 0.4948; 272 of 1100 port registers over
           fail slew/func/TT: 61.458 ps (at most 60), cutter.queue_entry[0][49]$_DFFE_PP_/CLK; 1 of 8619 pins over
   FAIL  record       0 of 1 items passed, 0 s
           note: 22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL iosm (not signed off): 21 passed; failed: routing, ir, slack, clocks, electrical, record; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The other checks passed: placement, size, structure, design, bench,
crossings, grid, coverage, parasitics, corners, equiv, lvs, power, macros,
gatesim, mutants, drc, constrained, exceptions, sdc and goals. The IR drop
was 1.20% on VDD, 1.60% on VSS and 0.02% on VDDA, at 63.7 mW of the
workload, close to the scratch runs of ``runs/11_power_grid.rst`` (1.21% and
1.61%). Four of the failures were only stale pending rows (port buffers,
IR drop, the M4 spacing markers and the record), whose items passed. The
pending file now has one row for each remaining miss, and ``signoff run
--only slack,electrical,clocks,record`` with it reports those items as
open.

The RTL match fails on registers that equivalence and the gate-level runs
do not question: ``equiv`` proves the final netlist against the synthesized
one, and every bench run passes on both netlists from all four starts. The
differing registers are the splitter's queue entries (bits 20 to 51), the
path selector's credit and outstanding counters and the merger's bypass
register. The check's list of registers found only in the netlist points
at the cause:

.. code-block:: text

   only in the final netlist: paths.errors[12][0]  (and 1,002 more)

``path_state`` sizes its counter arrays by ``PATHS`` (10) and indexes them
with 4-bit path numbers (``errors[merge_path] <= fault_next``). In
SystemVerilog a write to index 10 to 15 is dropped, but synthesis keeps a
word for every index the 4-bit number can take. The synthesized netlist has
``paths.errors``, ``issued``, ``completed`` and ``failures`` words 10 to 15
and ``registers.mdts_shift`` words 10 to 15 of ``csr``, 798 flops that the
RTL does not have. The check cannot match them, which would explain why
registers whose next states read such arrays through a 4-bit index differ;
we did not trace each of the 220 registers to them. The three setup failures at
SS end on ``paths.errors[12]``, ``[14]`` and ``[15]``, bit 31, which belong to
these words. The RTL change is to guard those writes and reads with
``index < PATHS``. We tried it after this pass (commit 2d9ea4f), picking
each word by comparing the path number with each index. Flops at synthesis
fell from 8,609 to 7,811, exactly the 798 above, and the bench, coverage,
mutants, the gate-level runs (24 of 24) and the four-state run passed on
it. ``signoff --only rtl`` with the synthesized database standing in for
the final one then got worse, not better:

.. code-block:: text

   fail outputs: 4 of 684 outputs differ from the RTL: sub_path[0], sub_path[1], sub_path[2], sub_path[3]
   fail registers: 1768 of 7147 registers' next states differ from the RTL: selector.credit[0][0], ...
   note: 784 registers of the RTL have no partner: cutter.queue_entry[1][62], ...
   note: 770 registers of the final netlist have no partner: _78108_, _78109_, cutter.queue_entry[0][10], ...

The same check on the synthesized database of the frozen RTL gave the
figures of the routed one (220 registers, 264 macro inputs), so the stand-in
is fair. With the words picked by compare, synthesis named the counter
flops as one flat word (``paths.errors[0][0]`` to ``paths.errors[0][319]``),
which the check cannot pair with the RTL's ``errors[p][bit]``, and the
unpaired registers spread the differences downstream. We reverted the
change (bdbd36a) rather than land a change that the RTL match cannot judge.
The next try must keep a name for each word, for example one generate block
a path.
