Surviving mutants 19, 22 and 28
===============================

The function sign-off (``signoff run --only lock,design,bench,coverage,mutants``)
caught 27 of the 30 mutants drawn over all modules and 20 of 20 in control
logic. Three survived:

.. code-block:: text

   19,all,survived,,rtl/regfile_128x64.sv:24: merge.contexts.banks[1].ram.gate.enable stuck at 1
   22,all,survived,,rtl/clock_gate.sv:11: descriptors.g_bank[0].g_half[0].u_ram.gate.scan_mode stuck at 1 at pin SE of merge.contexts.banks[0].ram.gate.gate
   28,all,survived,,"'~serve_odd[k]' stuck at 1 in 'memwr_v2', in the logic of issue.u_tag_pool.served_even_last"

Clock gates held open
---------------------

Mutants 19 and 22 both hold the gate of one parent-context bank open, the
first through its enable and the second through ``SE``. The register file
then sees clock edges without a read or a write. It keeps its contents, and
its read data is used only in the cycle after a read, so no port changes and
only the power differs. The sign-off proof that would set such a mutant aside
does not finish on a design of this size.

The sign-off testbench cannot see a gated clock. It may not reach inside the
design, and the mutant runs simulate a flattened netlist of the mutated RTL in
which the hierarchical names of the RTL do not exist. We therefore wrote the
two rules into the specification (Clock gating) and check them on the RTL
outside the sign-off testbench. ``tb/clock_gating_watch.sv`` binds a watcher
into each of the four SRAM models and into the ``ICGx2_ASAP7_75t_L`` cell.
The SRAM watcher fails on a clock edge without an access and counts the edges
in the idle window of ``test=idle``, and the gate watcher fails when ``SE`` is
high, since the testbench holds ``scan_mode`` at 0. ``tb/clock_gating.sh``
builds the testbench with the watchers and runs the twelve runs that
``design.json`` lists.

On the RTL all twelve runs pass. In ``test=idle`` the 17 SRAMs take 1,266
clock edges, none of them in the idle window. To see the check fail we
applied both mutations by hand to copies of the RTL, through a parameter of
``regfile_128x64`` that is set for bank 1 (mutant 19) or bank 0 (mutant 22)
of ``parent_context``. Every run then fails:

.. code-block:: text

   test=idle: GATING FAIL clock_gating_top.bench.dut.merge.contexts.banks[1].ram.ram.clock_watch: SRAM clock edge at time 354775 without an access
   test=idle: GATING FAIL clock_gating_top.bench.dut.merge.contexts.banks[0].ram.gate.gate.test_watch: SE high at time 799 with scan_mode 0
   clock_gating: FAIL, 12 of 12 runs

The idle count stays at 0 for mutant 19 as well, because the merger's own
unit gate stops the bank's clock while the block is idle. The edge rule is the
one that catches both mutants.

Tag order
---------

Mutant 28 makes the odd list of each free-list register file win every
refill read that both of its lists want, where the RTL alternates. It changes
which tags leave, and the ports show it. In a trace of the sub-SQE command
identifiers, ``diff`` marks 2,241 of the 3,073 identifiers of
``test=workload`` as changed, 8,069 of 13,508 in ``test=overflow`` and 80 of
282 in ``test=reset_core``. No proof could therefore set it aside, and the
testbench did not look at the order because the specification left it open.

The order of the RTL is deterministic and can be followed from the ports, so
the specification (Tags, generations and the sub-command table) now states it
as the rule: FIFO lists, the lowest list with a tag ready and its bank not
read by the merger, four ready tags per list with refill reads that take
turns, a tag ready two cycles after its read, and the merger's table reads
one a cycle with the stream not read last going first. The testbench keeps a
cycle model of the lists, fed by the sub-SQEs, the completion handshakes and
those latencies, and checks every new tag against it. The model is dropped
until the next core reset after anything that can take or free a tag out of
sight of the ports (a path failure, a parent with no usable path or no
pieces, a relaxed parent), and it starts only if no sub-command has left in
the first 152 cycles after a core reset. The reference model stays at
transaction level, where the order cannot be stated, so the cases did not
change.

On the RTL all twelve runs pass, with 3,072 new tags checked in
``test=workload``, 1,024 in ``test=overflow`` and 0 in
``test=reset_sweep``. With mutant 28 applied by hand to a copy of
``tag_pool``, the workload run fails:

.. code-block:: text

   BENCH ERROR 690000 cycle 587: tag 308 issued, the serve order gives tag 512 from list 2

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants over all modules
     - 27 of 30
     - 28 of 30 (19 and 22 survive)
   * - mutants in control logic
     - 20 of 20
     - 20 of 20
   * - line coverage
     - 98.998 %
     - 98.998 %
   * - branch coverage
     - 96.992 %
     - 96.992 %
   * - testbench runs on the RTL
     - 12 of 12 pass
     - 12 of 12 pass
   * - clock-gating check on the RTL
     - none
     - 12 of 12 runs pass
   * - clock-gating check, mutants 19 and 22 by hand
     - none
     - 12 of 12 runs fail for each

We also ran ``signoff run --only gatesim`` with the new testbench. All twelve
runs pass on the synthesized netlist from all four starts. On the final
netlist ``test=failover`` and ``test=overflow`` fail on the generation check
that was already in the testbench (``tag 108 issued with generation 4,
expected 5``), not on the tag order. That netlist was written before the last
RTL change, so this needs a run on a rebuilt layout.

Mutant 28 is now caught by ``test=workload`` in the sign-off count. Mutants
19 and 22 still survive there, since the clock-gating check runs only on the
RTL, outside the sign-off testbench, and is not yet part of ``make`` or CI. It
has not been run on a netlist, where the synthesized ``ICGx1_ASAP7_75t_L``
gates would need a watcher of their own.
