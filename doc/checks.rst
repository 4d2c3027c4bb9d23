Own sign-off checks
===================

The ``signoff`` command judges the block's function, timing, layout, power
grid and rule decks. A few targets of the specification lie outside what it
measures, so ``make signoff`` also runs six short scripts of our own on the
final database. They live in ``scripts/`` and run from the repository root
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

For release 1.1, ``make signoff`` runs the six scripts again on the ECO's
database (``CHECKS_FINAL`` set to ``build/flow/results/asap7/iosm/eco1``,
results in ``build/checks_eco1/``), then the four-state run on the patched
RTL, the zero-hysteresis proof and ``eco/lef_pins.py`` on the two
abstracts.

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

Results
-------

Figures of the release database (``runs/21_release_run.rst``), all through
``own-checks`` in ``make signoff`` on its ``6_final``. The clean-clone run
of 9fda2db, which rebuilt that database byte for byte, gave the same
figures (``runs/23_release_run.rst``).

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
