Rows under the sensor keep-out
==============================

The sensor keep-out is the sensor plus 4 um on every side, with a hard
placement blockage and M1 to M5 obstructions. After the tapcell step of the
stub floorplan, a query of the keep-out found rows and tap cells inside it:

.. code-block:: text

   inst in halo PHY_EDGE_ROW_38_3_Left_3583 TAPCELL_ASAP7_75t_L 42498 11340
   inst in halo PHY_EDGE_ROW_38_3_Right_3630 TAPCELL_ASAP7_75t_L 56322 11340
   row ROW_38_3 42498 11340 56430 11610
   row ROW_40_4 54864 11880 56430 12150

The platform cuts rows 2 um around every macro, and the tap step ignores
placement blockages, so it put end caps and taps between 2 and 4 um from the
sensor and in the gap below the retry queue. A wider row halo for all macros
would have emptied the SRAM channels of rows.

``flow/floorplan.py`` now cuts the rows that cross the keep-out at its edges
before the tap step, so end caps land outside it and no M1 or M2 rail is drawn
there. The same query then found no row and no instance in the keep-out, and
``scripts/check_floorplan.py`` reports the halo free of cells on every placed
database since.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Rows in keep-out
     - Cells in keep-out
   * - platform row halo only
     - 7
     - 13 tap cells
   * - rows cut at the keep-out
     - 0
     - 0
