Release 1.1 ECO
===============

Release 1.0 stays buildable as it was signed off: ``rtl/`` and ``tb/`` are
its sources and ``make`` rebuilds its database. Release 1.1 adds hysteresis
to the over-temperature alarm (``doc/spec.rst``, Thermal sensor) as a
functional ECO on release 1.0's routed database. The files here describe
the change and ``eco/eco1.mk`` builds it.

.. list-table::
   :header-rows: 1

   * - File
     - Purpose
   * - ``rtl.patch``
     - the RTL change: the ``TSENSE_THRESHOLD[25:16]`` hysteresis field in
       ``csr``, the settings transfer widened from 17 to 27 bits, and the
       alarm rule in ``tsense_ctrl``
   * - ``tb.patch``
     - the testbench change: the hysteresis cases, folded into the
       ``test=config`` run, which already drives the sensor
   * - ``design.json``
     - the patched design for ``signoff/iosm_eco1.toml``: the sources of
       ``build/eco1/src/``
   * - ``cones.py``
     - the logic to copy: compares release 1.0's synthesized netlist with the
       patched one and writes the new registers, the changed endpoints' fan-in
       cones and their leaf nets as a Tcl file for ``flow/eco1.tcl``
   * - ``sites.py``
     - the sites for the new cells: free sites near each target with the
       fewest kept M2 and M3 wires and V1 and V2 vias over them
   * - ``restore_wires.py``
     - release 1.0's wire record back on each net whose routing statements
       in the DEF, shapes and pins equal release 1.0's: the router writes the
       tree's clock nets out again unchanged but, with their rules off for
       the route, without the rule in the record
   * - ``restore_wires_bad.py``
     - bad inputs for the two checks of ``restore_wires.py`` (a copy whose
       record differs, a DEF without the nets), each of which must stop it,
       beside an unchanged control run (``make eco1-restore-bad``)
   * - ``rerouted.py``
     - the release 1.0 nets whose wires the ECO changed, the patch's and
       those that the router moved, by name (``eco1_rerouted.txt``)
   * - ``lef_pins.py``
     - the pins of release 1.1's abstract against release 1.0's
   * - ``eco1.mk``
     - the make targets, from the patched copy to the final database

The steps, each restartable from the file that the one before it leaves in
``build/flow/results/asap7/iosm/eco1/``:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``eco1-src``
     - copies ``rtl/`` and ``tb/`` to ``build/eco1/src/`` and applies both
       patches
   * - ``eco1-synth``
     - synthesizes the patched RTL with release 1.0's settings
   * - ``eco1-cones``
     - runs ``eco/cones.py`` on the two netlists (``cones.tcl``)
   * - ``eco1-place``
     - ``flow/eco1.tcl`` on a copy of release 1.0's ``5_route.odb``: the
       cones and new scan flops go in, the dead gates come out, the new cells
       are placed on sites clear of kept wires with every other cell locked,
       the new flops join the nearest clock leaves and are stitched into
       chain 7, and hold is mended by endpoint buffers (``5_1_eco1.odb``)
   * - ``eco1-route``
     - ``flow/eco1_route.tcl``: detailed routing of the nets that lost their
       wires, every other net keeping those of release 1.0
       (``5_2_eco1.odb``); a net whose pin stops the router (DRT-1231) loses
       its wires too and the route starts again
   * - ``eco1-hold``
     - hold rounds (``ECO1_HOLD_ROUNDS``, one), each the extraction of the
       routed patch in a session of its own, then ``flow/eco1_hold.tcl``: one buffer in front
       of each endpoint still under the hold margin, and a route of only
       their nets, which keep three times each layer's spacing to other
       wires (``5_3_eco1_hold_N.odb``, ``5_4_eco1_N.odb``), until a round
       finds no endpoint under the margin; then
       ``eco/restore_wires.py`` gives release 1.0's wire record back to each
       net whose routing, shapes and pins the routes left as they were
       (``5_route.odb``), and ``eco/rerouted.py`` lists the rerouted nets
   * - ``eco1-final``
     - the flow's final stage and GDS (``6_final.*``)
