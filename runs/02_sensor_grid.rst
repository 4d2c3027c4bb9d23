Sensor supply grid
==================

The sensor has its supply pins on M6 (two VDDA and two VSS bars across its
width), its signal pins on M6 near its top edge, and obstructions on M1 to M5.
VDDA has to rise from those bars to its own bump, while VSS joins the shared
grid. These runs were made on the stub top with the real macros and floorplan,
in a scratch session on the tapcell database, with ``pdngen`` and
``check_power_grid`` on VDD, VSS and VDDA.

The first grids gave the sensor its own macro grid with VDDA and VSS straps on
M7, and VDDA alone on M8 and M9. ``pdngen`` stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (44.4630, 1.0880) - (54.4630, 9.0880) on M7 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

It treats a net of a macro grid that ends below the grid's top layer as an
unrepaired channel. Taking VSS to M8 only moved the error to M8, and a VSS
ring around the sensor moved it to VDDA. Leaving VSS out of the sensor grid
let ``pdngen`` finish, but left the sensor's VSS bars unconnected.

The grid that passed carries both VDDA and VSS on M7, M8 and M9 over the
sensor. The core mesh above M6 is offset so that the sensor falls between two
strap pairs, and one core M6 VSS strap crosses the sensor between its VDDA bar
and its signal pins, where the sensor grid's M7 VSS straps land on it. VDDA
has no pin from ``pdngen``, so ``flow/hooks/post_pdn.tcl`` makes its M9 straps
the VDDA block pin, which is where its bump lands.

.. list-table::
   :header-rows: 1

   * - Sensor grid
     - pdngen
     - VDD
     - VSS
     - VDDA
   * - VDDA and VSS on M7, VDDA on M8 and M9
     - PDN-0179
     - not run
     - not run
     - not run
   * - VDDA only
     - passes
     - connected
     - sensor VSS open
     - no terminal
   * - VDDA and VSS up to M9, VDDA pin
     - passes
     - connected
     - connected
     - connected

On the real design, after global placement and legalization, the CI check
reads ``All shapes on net VDD are connected`` for VDD, VSS and VDDA. The via
spacing of this grid (V6 and V8 cut pitches) and its drop were not checked,
since DRC and IR analysis come with the routed design.
