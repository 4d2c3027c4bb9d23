First detailed route and the first sign-off checks
==================================================

The globally routed database of ``runs/09_global_route.rst`` (RTL a2ca176
with ``PATHS`` = 10) went through detailed routing, fill and the GDS with
``make -f flow/flow.mk route final NUM_CORES=14
DETAILED_ROUTE_END_ITERATION=12``. We ran at 14 threads and capped the
router at 12 passes to reach a routed database within the session. An
earlier routing run at 8 threads was stopped in its second pass.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18888.
   [INFO DRT-0199]   Number of violations = 2712.
   [INFO DRT-0199]   Number of violations = 1843.
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 2.
   violation type: Metal Spacing
     srcs: inst:commands.g_bank\[0\].u_ram.ram net:commands.g_bank\[2\].u_ram.rdata\[0\]
     bbox = (109.3160, 43.1040) - (109.3400, 43.1520) on Layer M4

Routing took 56 minutes. The two markers that stay are the same case twice:
the sub-command table macros are stacked two high, and the lowest read data
pin of each upper macro (``rdata[0]`` on M4) lies too close to the lower
macro's obstruction. A gap of a few M4 pitches between stacked macros in
``flow/floorplan.py`` is the fix for the next run.

The GDS step first stopped because ``GDS_ALLOW_EMPTY`` is a regular
expression and ``fake.* thermal_sensor`` matched no macro. It is now
``(fake.*|thermal_sensor)``.

The ``signoff`` groups were then run one at a time on the routed database,
each in its own output folder. Setup is met in both modes at both corners,
with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup WNS, func (SS / FF)
     - +15.1 / +281.7 ps
   * - setup WNS, shift (SS / FF)
     - +792.0 / +971.1 ps
   * - hold WNS, func and shift (SS / FF)
     - -14.9 / -12.4 ps (``sub_credit[9]`` to ``credit[9]``); 3 endpoints at
       SS, 33 at FF in func
   * - slew
     - 27 pins over 0.32 ns at SS, worst 0.335 ns
   * - ports without a buffer
     - 6 ``scan_out`` bits
   * - parasitics
     - 3 nets without parasitics, ``scan_lockup_0`` to ``2``
   * - routing
     - 2 markers (M4 spacing above), no open or short
   * - placement, grid, macros, DRC, LVS, corners, size
     - pass
   * - utilization
     - 52.3% of the core
   * - equivalence (after the rename below)
     - pass
   * - structure, crossings (after the rename)
     - 317 constant outputs and 413 unread inputs not yet listed, 169
       crossings with no entry
   * - power, IR drop, RTL match
     - not judged on the first database (see below), not finished after the
       rename

The scan stitch gives each lockup latch and its output net the same name
(``scan_lockup_N``). OpenROAD writes such a netlist, but Yosys refuses it
(``Cannot add cell \scan_lockup_0 because a signal with the same name was
already created``), so every check that reads the final netlist stopped, and
the three nets lost their parasitics. The stitch now names the output nets
``scan_lockup_N_q``, and ``flow/eco_names.tcl`` (now the last step of
``make -f flow/flow.mk final``) renamed them on this database, with no wire
or cell moved. After it the parasitics pass and equivalence passes.

The layout also predates the hand-back fix of commit 0902ff2, so it cannot
pass the RTL and gate-level checks until the flow is run again from
synthesis. Hold at the credit inputs, slew and the port buffers on
``scan_out`` are left for an ECO on the next routed database.
