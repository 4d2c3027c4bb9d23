Sensor pins without global-route overflow
=========================================

Every routed pass so far kept 4 global-route overflows at the west end of the
sensor's pin bars (``runs/09_global_route.rst``). The first sensor view had
its 18 signal pins as M6 bars on neighbouring M6 tracks across the whole
10 um width, so the gcells at the west end had no M6 track left for a second
net. Three settings in ``flow/config.mk`` carried the overflow: a hook that
passed ``-allow_congestion`` to every global route, congestion iterations cut
from 30 to 10, and no antenna repair at global route, because its global
routes were lost after the accepted overflow.

The sensor view now has short pins. Each signal pin is an M7 stub of
0.032 x 0.4 um at the north edge, and neighbouring stubs stand 0.512 um
(eight M7 tracks) apart, so that each lands in its own column of 0.57 um
gcells and is reached straight down M7 across the keep-out. The sensor's
Liberty, model and supply pins are unchanged, and the keep-out still holds
obstructions on M1 to M5 over the sensor and its 4 um halo.
``flow/floorplan.py`` now places a macro whose pins are on a vertical layer
on that layer's tracks. The first version rounded the sensor's place west,
by 0.059 um, and the floorplan check of CI failed on it, because the sensor's
west halo ends exactly at the edge of the 4 um retry channel:

.. code-block:: text

   FAIL  sensor halo of 4 um free of cells (ring.g_ring_ram\[1\].u_ram.ram)

The sensor is now rounded east, and its column is 0.1 um wider, so that the
east halo stays clear of the parent context too (4.07 um). It sits at
43.968 um, 0.005 um east of its old place and 0.008 um lower. The VDDA bump
points in ``signoff/iosm.toml`` were written again by
``flow/power_sources.py`` from the new floorplan. The global route below ran
on the first version, whose sensor stood 0.064 um further west.

All three settings are gone from ``flow/config.mk``, together with
``flow/hooks/pre_grt.tcl``. Global route of the new clock-tree database, at
the stock 30 congestion iterations, with stock error handling:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 10/30
   M6              581295         67281           11.57%             0 /  0 /  0
   M7              582049         10507            1.81%             0 /  0 /  0
   Total          4039793        733909           18.17%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The run started from the synthesized netlist of 4db8326 with the sensor view
and flow settings of this change (``/var/cache`` scratch build, 8 threads):
floorplan 1 min, placement 5 min, clock tree 1.5 min, global route 5 min
21 s.

.. list-table::
   :header-rows: 1

   * - Global route
     - Before (4db8326 release run)
     - After
   * - Overflow
     - 4 (sensor pins), accepted
     - 0
   * - Extra iterations
     - 10 of 10
     - 10 of 30, converged
   * - Antenna repair
     - skipped
     - run, 0 violations (ASAP7 has no antenna rules)
   * - Setup WNS after the stage repair (SS, global-route parasitics)
     - +13.4 ps
     - +13.1 ps
   * - Hold buffers at the stage repair
     - 123
     - 216

The tree stage of this run placed 3,741 hold buffers, against 3,004 cells
named ``hold*`` in the tree database of the 4db8326 release run. By
``scripts/hold_report.py``, the extra ones are spread over the SRAM inputs
(1,169 against 830), the input ports (1,111 against 890) and register to
register paths (1,004 against 853), with the scan and sensor classes about
the same (``runs/15_holds_and_exceptions.rst``). Nothing in that rise points
at the sensor, whose pins hold 53 of them. We read it as the spread between
two placements of the same netlist, and judge it on the routed result.

The detailed route of this database was not run on its own. The release
run of 503298b (``runs/19_release_run.rst``), which holds the change, had 0
global-route overflow as well and routed with 0 violations.
