Landing checks on the second RTL snapshot
=========================================

With the second RTL snapshot the placed design met 1,176 ps at SS with 86 ps
to spare. The landing checks (``make -f flow/flow.mk ci-flow``) then read both
modes' constraints on the globally placed design and failed in ``func``:

.. code-block:: text

   Warning: There are 95 unconstrained endpoints.
     commands.issue_bank[0]$_SDFFE_PP0P_/SI
     issue.reissue_entry[0]$_DFFE_PP_/D
   CI FAIL constraints of func: warnings from read_sdc or check_setup

All 95 registers sat behind the table unit's clock gate
(``gates[6].gate.gate``), whose ENA synthesis had tied high. ``iosm.sv`` left
the ``table_request`` input of ``sub_table`` unconnected, so its clock request
folded to a constant. OpenSTA passes no rising edge through a clock gate with
ENA held at 1, which left these registers unclocked in the flow too, so the
86 ps did not cover them. The missing connection went to the RTL owners, and
the next snapshot had it.

The same run showed that the shift mode cannot pass this check in OpenSTA:
``scan_mode`` holds SE of every clock gate at 1, and 11,407 endpoints behind
the gates lose their clock. Sign-off times them, so the shift check now
skips only that one finding and still fails on anything else.

A second failure came from the synthesis guard that keeps the register names
``first`` and ``receive_data`` for the crossings:

.. code-block:: text

   ERROR: TCL interpreter returned an error: register name kept for crossings is used in merger$iosm.merge/first

The merger's ``first`` is a combinational select, not a register, so the guard
now looks only at wires driven by a flop's Q. On a small module with a
register named ``first`` it still stops synthesis with the same message.

.. list-table::
   :header-rows: 1

   * - Run
     - func check
     - shift check
     - Unconstrained endpoints (func)
   * - second RTL snapshot
     - fail
     - fail
     - 95
   * - final outline, RTL with ``table_request``
     - pass
     - pass
     - 0

``check_placement``, and ``check_power_grid`` on VDD, VSS and VDDA, passed in
both runs after legalization.
