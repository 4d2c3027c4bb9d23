Own sign-off checks
===================

The ``signoff`` command judges the block's function, timing, layout, power
grid and rule decks. A few targets of the specification lie outside what it
measures, so the sign-off targets also run six short scripts of our own on
the final database. They live in ``scripts/`` and run from the repository root
through ``scripts/checks.mk``:

.. code-block:: text

   make -f scripts/checks.mk own-checks

Each script prints one PASS or FAIL line with its figure and exits non-zero on
a failure. The make target keeps that line in ``build/checks/NAME.txt`` and
the whole output in ``build/checks/NAME.log``, runs every check even after one
has failed, and fails at the end if any did. A script that cannot run (a
missing database, netlist, SPEF or chain list, a tool that stops or times out,
a report it cannot read) prints FAIL, and the make target records a FAIL for
a script that ends without a result line.

By default the scripts read ``6_final.odb``, ``6_final.v``, ``6_final.spef``
and ``scan_chains.json`` in ``build/flow/results/asap7/iosm/base/``. Each
takes other files as arguments (``--help`` lists them). Before routing, the
timing and power scripts accept ``--spef placement``, which uses the flow's
placement estimates and marks every result as an estimate.

.. list-table::
   :header-rows: 1

   * - Script
     - What it measures
     - Target
     - Bad input that it was seen to fail on
   * - ``scan_shift_sim.py``
     - shift through all 8 chains of the netlist
     - every chain passes its pattern with the traced length and parity,
       matches the chain list, and every scan flop is on a chain
     - the placed netlist with the SI pin of one flop in chain 5 left open,
       and a clock-tree netlist checked against an older chain list
   * - ``power_ratio.py``
     - standard-cell power of the idle window over that of the steady-state
       workload window, at TT
     - below 15%
     - the placed netlist with the unit and SRAM clock gates held open
       (39.8%)
   * - ``vt_share.py``
     - SLVT cells over all standard cells
     - at most 32%
     - a copy of the placed database with every LVT cell swapped to its SLVT
       twin (100%)
   * - ``utilization.py``
     - cells, taps and macros over the core area
     - 53% within 3 points (50% to 56%)
     - a copy of the placed database with a core 15% wider (43.9%)
   * - ``clock_report.py``
     - insertion delay and skew of each tree at SS and FF, SRAM clock pins
       included
     - every tree built and propagated (figures only)
     - the placed database, which has no tree yet
   * - ``sensor_pins.py``
     - setup and hold at the sensor's enable and trim pins, and the capture
       of code and valid, in ``func`` at SS and FF
     - no negative slack, with checks of 0.4 ns and 0.15 ns at the inputs
     - the placed database and an earlier clock-tree database, where enable
       and trim missed hold by up to 103 ps at FF
   * - ``cell_classes.py`` (release 1.2)
     - standard cells by class (spare cells, hold buffers, clock tree,
       flops, repair buffers, logic) with their area, and their power from
       the per-instance power table of ``signoff`` (``--power``)
     - the cell, hold buffer and spare cell limits of release 1.2, given as
       options (figures only without them)
     - see `Release 1.2`_
   * - ``eco/lef_pins.py`` (release 1.1)
     - the pin sections of release 1.1's LEF abstract against release 1.0's
     - every pin equal in direction, use, layer and shapes
     - a copy of release 1.0's abstract with ``ahb_haddr[0]`` moved by 1 um
   * - ``tests/formal/hyst0/run.sh`` (release 1.1)
     - with the hysteresis at 0, the patched ``csr`` and ``tsense_ctrl``
       against release 1.0's, by k-induction (``make eco1-formal``)
     - both proofs pass; a counterexample or an undecided proof fails
     - ``run.sh --bad``: a ``tsense_ctrl`` whose alarm falls at ``<=``, and
       ``csr`` with hysteresis writes left free, both fail with a
       counterexample

``make signoff-1.1`` runs the six scripts on release 1.0's database, then
again on the ECO's database of release 1.1 (``CHECKS_FINAL`` set to
``build/flow/results/asap7/iosm/eco1``, results in ``build/checks_eco1/``),
then the four-state run on the patched RTL, the zero-hysteresis proof and
``eco/lef_pins.py`` on the two abstracts. Release 1.2 has a list of its own,
with three more checks and tighter limits (`Release 1.2`_).

Scan shift
----------

The chains are traced in the netlist itself, from each ``scan_out`` bit back
through buffers, inverters and lockup latches (``DLLx1``) to its
``scan_in`` bit. Every ``SDFH`` flop drives only QN, so each one inverts, and
a chain of odd length inverts the pattern. The traced chains must match the
chain list that the stitching step writes (``scan_chains.json``), flop for
flop.

Verilator then simulates the netlist in shift mode: ``scan_mode`` and
``scan_en`` at 1, and ``core_clk``, ``fabric_clk`` and ``ref_clk`` from one
10 ns clock in phase. Flops start from random values. A random pattern of
twice the longest chain plus 256 bits goes into each ``scan_in``, and the
256 bits after the chain's length must come out of ``scan_out`` with the
chain's parity. Where a chain is broken, the script also searches the output
for the pattern at any offset and says where it appears, if at all.

Cells come from the kit's Liberty files, which Yosys turns into Verilog
models. Yosys leaves out the clock gates, because their Liberty describes them
by a state table, so every ``ICG`` cell gets a small model with a latch that
is open while ``CLK`` is low. The SRAMs and the sensor use the models in
``macros/``. A netlist in which a lockup latch and its output net share one
name (OpenROAD writes it so when the stitching named both alike) is read
through a copy in which the net is renamed, and the script notes it.

Power ratio
-----------

The specification limits standard-cell idle power to 15% of full load. Both
figures come from the bench's own runs on the final netlist: ``test=idle``
for the idle window (``idle_start_ns`` to ``idle_end_ns``) and
``test=workload`` for full load (``steady_start_ns`` to ``steady_end_ns``).
The bench writes no files, so a harness top (``power_harness``) instantiates
it and dumps a VCD of ``dut``. Each test is run twice from the same seed. The
first run must end in BENCH PASS and gives the window, and the second dumps
exactly that window and must print the same start time.

Power is computed by OpenROAD at the TT corner, which is also the corner that
``signoff`` uses for its power figure by default, with the final SPEF and the
``func`` SDC. Clocks are propagated. The SRAMs and the thermal sensor are left
out of both figures, so the ratio covers the standard cells only, clock gates
and clock buffers included. At least 95% of the cell outputs must take their
activity from the VCD, or the check fails. A build of the gate-level bench
takes about five minutes, and the runs take seconds.

Vt share and utilization
------------------------

Both read the database alone. Filler and decap cells (LEF class CORE SPACER)
are left out of both, and well taps are left out of the Vt count. Utilization
counts cells, taps and macros over the core area, as in the Core size section
of :doc:`floorplan`. The tolerance of 3 points around 53% allows for the
repair and hold buffers that the routed design adds over the placed one.

Clock trees
-----------

For each of ``core_clk``, ``fabric_clk`` and ``ref_clk`` at SS and FF, the
script reports the register and macro clock pins, the buffers and clock gates
between the port and them, the late rising arrival at every pin (insertion
delay) with its spread (skew), and the range at the macro pins. The macro pins
include the write clocks of the register files, which ``all_registers`` does
not return. The specification sets no limit here, so the script fails only
when a clock is not defined or not propagated, has no sinks or no buffer, or
leaves a sink without an arrival.

Clock-path slew
---------------

Neither SDC sets a limit on clock-path slew (``set_max_transition
-clock_path``), so the project has no clock slew script. The slew at the clock
pins is held by ``signoff`` itself (60 ps at TT for ASAP7).

Clock gating on the RTL
-----------------------

Two gating rules of the specification (Clock gating) cannot be seen at the
ports: an SRAM clock pin rises only in a cycle in which that SRAM is read or
written, and no gate's ``SE`` is high while ``scan_mode`` is 0. The sign-off
testbench may not look inside ``dut``, so ``tb/clock_gating.sh`` (``make
clock-gating``, part of ``make ci``) builds a second top around it with
watchers bound into the four SRAM models and the ``ICGx2`` gate cell, and
runs every bench run on the RTL. A run fails on the first stray SRAM edge or
high ``SE``, and it also counts the SRAM edges of the ``test=idle`` window.
The check runs on the RTL only. On a netlist the gates from synthesis are
``ICGx1`` cells without a watcher. It was seen to fail on RTL copies with a
parent-context SRAM gate's enable or ``SE`` stuck at 1 (12 of 12 runs each,
``runs/18_mutants.rst``).

Release 1.2
-----------

Release 1.2 implements release 1.1's RTL again from synthesis, in the flow
variant ``r12`` (``flow/r12/config.mk``, results in
``build/flow/results/asap7/iosm/r12/``). Its list is ``own-checks-r12`` in
``scripts/checks.mk``. The commands of that list (``R12_NAME_COMMAND``) give
the release's limits as options, so the list of releases 1.0 and 1.1 and the
scripts' defaults stay as they were signed off. ``make signoff`` runs the
list on the final database of release 1.2, with results in
``build/checks_r12/``. By hand it runs like this:

.. code-block:: text

   make -f scripts/checks.mk own-checks-r12 \
       CHECKS_FINAL=build/flow/results/asap7/iosm/r12 CHECKS_DIR=build/checks_r12

``CHECKS_FINAL`` names the results folder. ``CHECKS_ODB``, ``CHECKS_NETLIST``,
``CHECKS_SPEF`` and ``CHECKS_CHAINS`` default to ``6_final.odb``,
``6_final.v``, ``6_final.spef`` and ``scan_chains.json`` in it, and each can be
set alone. Before routing, for example, the list runs on ``4_cts.odb`` with
``CHECKS_SPEF=placement`` and a netlist written from that database by
``write_verilog``. Every check leaves ``NAME.txt`` and ``NAME.log`` in
``CHECKS_DIR`` as in the other list, and the last line gives the number of
the nine checks that failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - ``scan_shift_sim``
     - every chain shifts and matches the chain list, and every scan flop is
       on a chain
     - as release 1.0, on the ECO's netlist
     - as release 1.0, and the chains differ in length by at most one flop
       (``--max-spread 1``)
   * - ``power_ratio``
     - below 15%
     - below 15%
     - below 15%
   * - ``vt_share``
     - at most 32% SLVT
     - at most 32% SLVT
     - at most 32% SLVT
   * - ``utilization``
     - 50% to 56%
     - 50% to 56%
     - 50% to 56%
   * - ``clock_report``
     - every tree built and propagated (figures only)
     - as release 1.0
     - as release 1.0, and ``core_clk`` skew at SS at most 60 ps over every
       sink, SRAM clock pins included (``--max-skew core_clk:SS:60``)
   * - ``sensor_pins``
     - no negative slack
     - no negative slack
     - no negative slack
   * - ``placed_cells``
     - not checked
     - not checked
     - at most 50,000 standard cells, without spare cells, taps, fill and
       decap (``cell_classes.py --max-cells 50000``)
   * - ``hold_buffers``
     - not checked
     - not checked
     - at most 2,500 hold buffers (``cell_classes.py --max-hold-buffers
       2500``)
   * - ``spare_cells``
     - not checked
     - not checked
     - spare cells 0.8% to 1.5% of the other standard cells, every one placed,
       with every input tied, no load on an output and no pin on a scan chain
       (``cell_classes.py --spare-percent 0.8:1.5``)
   * - ``eco/lef_pins.py``, zero-hysteresis proof
     - not checked
     - every pin equal to release 1.0's, both proofs pass
     - no proof, and ``make signoff`` compares the pins of release 1.2's
       abstract with release 1.0's outside the list

``cell_classes.py`` reads the database alone and puts every instance in one
class. The names are matched in full, so a cell that merely contains
``hold`` or ``spare`` in its name stays with the design's cells.

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
     - Counted by
   * - spare cells
     - ``spare_<group>_<kind>``, placed by ``flow/r12/spares.tcl`` in groups
       of ten (``spare_13_nand2``, ``spare_25_flop``, ``spare_8_tie``)
     - ``spare_cells`` only
   * - hold buffers
     - ``hold<N>`` from the flow's ``repair_timing``, ``r12_hold<N>`` and
       ``r12_<round>_hold<N>`` from the routed hold rounds of release 1.2
       (``flow/r12/hold_round.tcl``), and ``hold_eco<N>``, ``eco1_hold<N>``
       and ``eco1_last_hold<N>`` of releases 1.0 and 1.1
     - ``hold_buffers`` and ``placed_cells``
   * - clock tree, flops and latches, repair and port buffers, logic
     - every other standard cell (``clkbuf_*``, ``ICGx1``, scan flops,
       ``place<N>``, ``input<N>``, cells from synthesis)
     - ``placed_cells``
   * - taps, fill and decap
     - LEF class ``CORE WELLTAP`` and ``CORE SPACER``, as in ``vt_share.py``
     - none
   * - SRAMs and the sensor
     - block cells
     - none

The spare share is taken over the design's standard cells without the spares,
which is the count that ``placed_cells`` limits. The placed database of the
first release 1.2 run held 420 spare cells in 42 groups, 0.93% of 45,244
cells.

Each new check and limit was seen to fail on a bad input and to pass on the
same input without the fault. The placed database below is that of the first
``r12`` run. The clock-tree databases are trials of the release 1.2 flow, and
their skews rest on placement estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input that it was seen to fail on
     - Result
   * - ``placed_cells``
     - a copy of the placed database with 4,757 buffers added (50,001 cells),
       and a clock-tree trial with 3,796 hold buffers (51,116 cells)
     - FAIL at 50,001 and 51,116. With 4,756 buffers added (50,000 cells) it
       passes.
   * - ``hold_buffers``
     - a copy of the placed database with 2,501 buffers named
       ``r12_hold<N>``, and the clock-tree trial with 3,796 ``hold<N>``
     - FAIL at 2,501 and 3,796. It passes at 2,500 and on a trial with
       1,078.
   * - ``spare_cells``
     - the placed database with its 420 spares removed, the synthesized
       database, and a copy of the placed database with ``spare_0_nand2/A``
       disconnected
     - FAIL at 0% twice, and on ``1 input not tied (spare_0_nand2/A)``
   * - ``scan_shift_sim --max-spread 1``
     - the netlist written from the placed database with one flop moved from
       chain 0 to chain 1 in both the netlist and the chain list (981 to 983
       flops)
     - FAIL on a spread of 2. Without the option the same netlist passes,
       so the chains shift and match their list.
   * - ``clock_report --max-skew core_clk:SS:60``
     - the clock-tree trial above (115 ps) and one at 63 ps, and the placed
       database, which has no tree
     - FAIL. A trial at 55 ps passes.

The whole list also ran on clock-tree databases before routing, with
placement estimates and a netlist written from each database. The trial with
1,078 hold buffers passed all nine checks. The clock-tree database of the
``r12`` run failed one of nine, because its ``core_clk`` skew at SS is 72 ps
(latest sink ``issue.sub_command[186]``). Its other figures were 48,010 cells,
1,310 hold buffers and 490 spare cells (1.02%). No routed database of release
1.2 exists yet, so no check has run on its ``6_final.v`` or ``6_final.spef``.

Results
-------

Figures of the release database (``runs/21_release_run.rst``), all through
``own-checks`` in ``make signoff`` (now ``make signoff-1.1``) on its
``6_final``. The clean-clone run of 9fda2db, which rebuilt that database byte
for byte, gave the same figures (``runs/23_release_run.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - ``scan_shift_sim.py``
     - ``6_final`` (netlist written from it)
     - PASS, 8 chains of 976 or 977 flops, 7,814 in all, each shifting
       256 bits
   * - ``power_ratio.py``
     - ``6_final``
     - PASS, 7.9% (1.547 over 19.680 mW of standard cells at TT)
   * - ``vt_share.py``
     - ``6_final``
     - PASS, 6.1% SLVT (3,212 of 52,484 cells)
   * - ``utilization.py``
     - ``6_final``
     - PASS, 52.7% of 34,970 um2
   * - ``clock_report.py``
     - ``6_final``
     - PASS, skew 135, 28 and 42 ps at SS and 77, 16 and 20 ps at FF
       (``core_clk``, ``fabric_clk``, ``ref_clk``)
   * - ``sensor_pins.py``
     - ``6_final``
     - PASS, worst slack at SS and FF: input hold +15 ps, input setup
       +8,889 ps, capture hold +1,735 ps, capture setup +7,689 ps
