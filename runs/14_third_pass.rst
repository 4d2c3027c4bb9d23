Third full pass, packed RTL and new outline
==========================================

The flow ran from synthesis with the packed register arrays and the x2
clock gates of commit 4db8326, on the outline derived again for them
(core 147.852 x 236.52 um). The release run was ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of 4db8326 at 8 threads. It took
1 h 58 min from clone to the last own check.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global placement
     - 4 min 18 s
     -
   * - clock trees
     - 1 min 35 s
     - no setup miss after the tree, 2,372 hold buffers (2,964 in the
       second pass)
   * - global route
     - 5 min 46 s
     - overflow 4, all at the sensor's M6 pin bars; 123 hold buffers
   * - detailed route
     - 71 min, 25.3 GB
     - 17,888, 2,460, 1,774, 80, 4, 2, 2 and 0 violations
   * - ``signoff`` (``-j 12``)
     - about 15 min
     - SIGNOFF FAIL, 23 checks passed

Sign-off
--------

The RTL match, setup, port skew and clock slew, which failed in the second
pass, now pass. Their pending rows were left from that pass and were
reported as rows to remove.

.. code-block:: text

   setup/func/SS: 0.016945 ns (at least 0), issue.u_tag_pool.queue_write[2][1]$_SDFFCE_PN0P_/QN to commands.g_bank[0].u_ram.ram/we_in
   hold/func/FF: -0.008941 ns (at least 0), sub_credit[6] to credit[6]$_SDFF_PP0_/D; 5 of 17347 endpoints miss, by 0.02458 ns in all
   slew/func/SS: 43 pins over; worst _73716_/A 0.342 ns (at most 0.32), _55257_/A 0.342 ns (at most 0.32)
   port_skew/func/SS/core_clk: 0.040576 ns (at most 0.0588), ingress.entries[1][169]$_DFFE_PP_/CLK at 0.4008, mean 0.4414; 0 of 1099 port registers over
   slew/func/TT: 40.269 ps (at most 60), issue.u_tag_pool.queue_read[0][1]$_SDFFCE_PN0P_/CLK; 0 of 7817 pins over
   PASS  rtl          7 of 9 items passed, 863 s   (the two others: pending rows to remove)

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (c92b46f)
     - Third pass (4db8326)
   * - cells at synthesis
     - 49,623
     - 46,088
   * - placed cells (routed)
     - 54,201
     - 50,432
   * - core
     - 36,087 um2
     - 34,970 um2
   * - utilization
     - 52.1%
     - 52.2%
   * - setup, ``func`` at SS / TT / FF
     - -9.4 / +216.2 / +290.5 ps
     - +16.9 / +213.8 / +286.5 ps
   * - hold, ``func`` at SS / TT / FF
     - +9.5 / +3.8 / -6.6 ps
     - -0.1 / -4.8 / -8.9 ps
   * - slew, pins over at SS / TT / FF
     - 1 / 0 / 37
     - 43 / 34 / 59
   * - ``core_clk`` port register skew at SS
     - 75.2 ps (limit 58.8)
     - 40.6 ps
   * - ``core_clk`` skew at SS (own check)
     - 134 ps
     - 78 ps
   * - IR drop VDD / VSS / VDDA
     - 1.20 / 1.60 / 0.02%
     - 0.91 / 1.58 / 0.02%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - power (workload, TT)
     - 63.7 mW
     - 65.0 mW
   * - idle ratio, SLVT share
     - 6.9%, 4.4%
     - 7.9%, 6.4%

The hold misses are the input ``sub_credit[6]`` into its credit register,
as in the second pass, now at all three corners. The slew misses are the
loads of one net, ``net8026``, a BUFx6f from placement repair on 115 loads.
Its driver's slew is 150 ps, but the wire to the far loads brings them to
0.34 to 0.35 ns. The flow's repair judges slew at the driver, so it never
saw them. Both are for the routed ECO stage. ``shift`` has the same misses
at the same pins.

Routed ECO
----------

``flow/eco.tcl`` had stopped in its detailed routing in the second pass.
Three changes made it complete. The resizer now times with the extracted
parasitics (``est::set_parasitics_src detailed_routing``, with the stored
guides loaded), where ``repair_design`` had fallen back to wire-load models
(EST-0027). Routing only the changed nets ended either on untouched nets
("pin not visited") or, with the other nets held as special nets, in a
crash while the router wrote its access points back to the database, after
it had routed the 86 changed nets clean in 3 minutes. The stage therefore
routes every signal wire again from the kept guides. Holding the other nets
as special also took 15 to 16 GB within the first routing pass at 2 to 4
threads, which a side experiment had to stop.

On the routed database of 4db8326 the ECO read the misses as sign-off had:
hold -12.85 ps at FF (TNS -43.5 ps) on the ``sub_credit`` inputs, and
``repair_design`` found the far loads of ``net8026`` once it timed with the
extraction. It added 7 buffers on 6 nets (one of them splitting
``net8026``, whose far loads now hang on a BUFx24 with 80 loads) and 36 hold
buffers with a 5 ps margin, and its own timing after routing read +13.1 ps
of setup at SS and +3.9 ps of hold at FF. Detailed routing took 65 minutes
at 8 threads and ended with 0 violations.

Sign-off of that database passed setup, hold and slew in both modes at all
three corners, but not the layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 132 s
   PASS  slack        33 of 33 items passed, 134 s
   FAIL  drc          2 of 9 items passed, 571 s
           fail rule/V1.M2.EN.2: 18500 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
           fail rule/M3.S.6: 1512 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  routing      5 of 23 items passed, 639 s
           fail rules/Corner_Spacing/M3: 3671 in .../routing/violations.txt ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The script had written the database after its final extraction, which drops
the router's patch shapes. It now writes the database first (commit
ab9c42b).

Second ECO run and sign-off
---------------------------

The ECO ran again with that change on the same routed database, in a
checkout whose files equal those of ab9c42b: ``make -f flow/flow.mk eco``,
then ``make signoff SIGNOFF_ARGS=--record`` from the ECO's database. The
route target calls the ECO from the commit after. The stages up to detailed routing are those of the release run
of 4db8326, whose inputs the later commits do not touch. The repair was the
same as in the first run (7 slew buffers, 36 hold buffers, 86 changed nets),
and detailed routing again ended with 0 violations after 64 minutes.

.. code-block:: text

   PASS  slack        33 of 33 items passed, 114 s
   PASS  electrical   13 of 13 items passed, 113 s
   PASS  routing      6 of 6 items passed, 498 s
   PASS  drc          3 of 3 items passed, 571 s
   PASS  rtl          7 of 7 items passed, 740 s
   SIGNOFF PASS iosm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Without ECO (4db8326)
     - With ECO
   * - setup, ``func`` at SS / TT / FF
     - +16.9 / +213.8 / +286.5 ps
     - +13.1 / +216.2 / +287.5 ps
   * - hold, ``func`` at SS / TT / FF
     - -0.1 / -4.8 / -8.9 ps
     - +14.1 / +12.1 / +4.7 ps
   * - setup, ``shift`` at SS / TT / FF
     - +685.4 / +832.9 / +911.9 ps
     - +685.1 / +832.7 / +911.9 ps
   * - hold, ``shift``
     - as ``func``
     - as ``func``
   * - slew, pins over (both modes)
     - 43 / 34 / 59
     - 0 (worst 0.3082 ns at SS against 0.32)
   * - placed cells, cell area
     - 50,432, 6,943 um2
     - 50,476, 6,947 um2
   * - DRC, router violations
     - 0, 0
     - 0, 0

The own checks of the same run all passed: 8 chains of 976 or 977 flops
shift through the final netlist, idle power is 7.9% of full load (1.496 over
19.035 mW of standard cells at TT), SLVT is 6.4% of 50,476 cells and the
routed core is 52.2% full.

Not checked here: the whole flow from a clean clone with the ECO in the
route target, which takes about 3 hours at 8 threads (2 h for the release
run without it, 65 min for the ECO).
