Release run of 503298b
======================

This is the first run that went from a clean clone to sign-off with the
routed ECO inside ``route``. It took the sensor's new M7 pins
(``runs/17_sensor_pins.rst``), the tag-order check of the testbench and no
database from an earlier run. It came within one check of SIGNOFF PASS. The
port register skew of ``core_clk`` at SS was 69.5 ps against 58.8 ps, and a
naming fault of the ECO stage stopped the netlist checks until a name-only
stage renamed one net.

.. code-block:: text

   git clone <checkout> release4; cd release4; ln -s <cache>/release4_build build
   make signoff SIGNOFF_ARGS=--record        # 8 threads, pinned in flow/config.mk
   make exit 2 after 8976 s

.. list-table:: Stages (wall clock, 8 threads)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 7 min
     - 46,088 cells at synthesis
   * - clock tree and repair
     - 1 min 34 s
     - 3,760 hold buffers
   * - global route and repair
     - 5 min 2 s
     - overflow 0, 270 hold buffers, setup +11.0 ps at SS
   * - detailed route
     - 54 min 36 s
     - 0 violations after 19,171 in the first pass
   * - routed ECO (``flow/eco.tcl``)
     - 60 min
     - 10 far-load buffers on 7 nets, 190 hold buffers, 0 violations
   * - fill, report, GDS, views, ``signoff``, own checks
     - 23 min
     - SIGNOFF FAIL, own checks 0 of 6 failed

The ECO read the routed database before repair as follows (its own session,
both corners, extracted parasitics), and ended with hold of +1.2 ps at SS
and +3.1 ps at FF in that session:

.. code-block:: text

   eco: before repair
   core_clk  -6.08   (hold, slow)      core_clk  -11.53   (hold, fast)
   max slew: 44 pins over 320 ps, worst _58048_/A1 at 366.3 ps
   [INFO RSZ-0038] Inserted 10 buffers in 7 nets.
   [INFO RSZ-0032] Inserted 190 hold buffers.

Name clash in the ECO
---------------------

``signoff`` stopped its netlist checks (RTL match, structure, crossings,
equivalence, gate-level runs, power, drop) on one line, and found no
parasitics for that net:

.. code-block:: text

   ERROR: Cannot add cell `\split12700' because a signal with the same name
   was already created at .../layout/final.v:51449.7-51449.17!
   fail SS: 1 of 52571 loaded nets have no or partial parasitics: split12700

The far-load step gave ``insert_buffer`` one name for the buffers and their
nets, and its counter is shared, so the net of one split became the name of
the next split's buffer. OpenROAD writes such a netlist without a warning.
The ECO now names them ``far_load`` and ``far_load_net``, and
``flow/eco_names.tcl`` renames every net that shares a name with a cell. It
runs at the end of ``route``, ahead of the final report, so that the
netlist, SPEF and GDS carry the new name. On this database it renamed
``split12700`` in ``5_route.odb``, then ``do-finish do-gds`` and ``signoff``
ran again (``build/signoff/iosm_names``, 11 min). Every netlist check then
passed, and only the port skew stayed:

.. code-block:: text

   FAIL  clocks  21 of 22 items passed
     fail port_skew/func/SS/core_clk: 0.069521 ns (at most 0.0588),
       issue.sub_command[218]$_DFFE_PP_/CLK at 0.395, mean 0.4645;
       222 of 1099 port registers over
   SIGNOFF FAIL iosm (not signed off): 26 passed; failed: clocks, record

The ``record`` miss is only that the first run, whose power check had
stopped, wrote no ``power_mw`` to ``runs/signoff.csv``. The file in the
repository is from a ``--record`` run on the renamed database.

Port register skew
------------------

The port budgets count from the mean register arrival, and sign-off holds
each port register within 5% of the period (58.8 ps) of the port registers'
mean. In this run, by the flow's SS timing of the final database, the 256
``issue.sub_command`` registers, which drive ``sub_sqe`` and sit behind one
unit gate, arrive at 422 to 436 ps, while the ``paths`` and ``selector``
registers arrive at 520 to 552 ps. The whole ``core_clk`` tree spreads
129 ps at SS (78 ps in the third pass). The tree builder balances gated
branches only coarsely and has no goal for the port registers, so this
check passed or failed by chance: 75.2 ps in the second pass, 41.1 ps in the
third and 69.5 ps here.

``flow/hooks/port_balance.tcl`` now runs first in the tree stage's hook.
It finds the port registers by tracing each functional port through buffers
and inverters to a register's D pin or from its Q pin, and puts one
``BUFx4`` in front of the loads of every leaf net whose port registers come
more than 2.5% of the period (29.4 ps) before their mean. Timing repair then
runs against the new tree. Judged at the tree stage on this run's placed
database (placement parasitics, the flow's own arrivals, not sign-off's):

.. code-block:: text

   port_balance: core_clk, 1005 port registers, 38 early leaf nets buffered,
     spread -47.2 to 62.3 ps about the mean before, -26.0 to 53.5 after

Global route of that trial, against the release run's own:

.. list-table::
   :header-rows: 1

   * - Global route
     - Release run
     - With the port balance
   * - Overflow
     - 0
     - 0
   * - Setup WNS after the stage repair (SS, global-route parasitics)
     - +11.0 ps
     - +7.5 ps
   * - Hold buffers at the tree / at global route
     - 3,760 / 270
     - 3,845 / 297

The fix has not been routed or signed off. The late side (the ``paths``
and ``selector`` registers) is not treated, and sign-off's arrivals read the
early pins about 27 ps earlier than the flow's late arrivals do, so the
next run must show the sign-off figure.

Figures
-------

From ``signoff`` on the renamed database unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass (ECO of 4db8326)
     - This run
   * - Setup WNS, func SS / TT / FF
     - +13.1 / +216.2 / +287.5 ps
     - +34.6 / +222.3 / +292.2 ps
   * - Setup WNS, shift SS / TT / FF
     - +685.1 / +832.7 / +911.9 ps
     - +636.2 / +786.5 / +871.6 ps
   * - Hold WNS, func SS / TT / FF
     - +14.1 / +12.1 / +4.7 ps
     - +12.6 / +9.0 / +3.6 ps
   * - Hold WNS, shift SS / TT / FF
     - +14.1 / +12.1 / +4.7 ps
     - +12.6 / +9.0 / +5.1 ps
   * - TNS
     - 0
     - 0
   * - Port register skew, core_clk SS / TT / FF
     - 41.1 ps at SS
     - 69.5 / 49.3 / 38.0 ps (limit 58.8)
   * - Clock pin slew at TT
     - 40.6 ps
     - 56.1 ps (limit 60)
   * - Slew and capacitance
     - 0 over, worst 0.3082 ns
     - 0 over, worst 0.2865 ns
   * - Global-route overflow
     - 4 (accepted)
     - 0
   * - DRC, router markers, LVS
     - 0, 0, pass
     - 0 (74,280 stock-rule markers not judged), 0, pass
   * - Static IR drop VDD / VSS / VDDA
     - 0.91 / 1.58 / 0.02%
     - 0.91 / 1.58 / 0.02%
   * - Power at TT (workload)
     - 65.0 mW
     - 65.3 mW
   * - Cells (sign-off count, buffers and ties aside) / placed cells
     - 50,476 placed
     - 41,307 / 51,659
   * - Hold buffers (tree / global route / ECO)
     - 3,004 / 123 / 36
     - 3,760 / 270 / 190
   * - Utilization, SLVT share, idle ratio (own checks)
     - 52.2%, 6.4%, 7.9%
     - 52.5%, 6.2%, 8.0%
   * - ``core_clk`` skew SS / FF (own check)
     - 78 / 52 ps
     - 129 / 74 ps
   * - Sensor input hold (own check)
     - +11 ps
     - +10 ps
   * - Mutants
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20

Setup at SS is 21 ps better than in the third pass. Hold at FF is 1.1 ps
below the third pass, because the ECO repairs to a 5 ps margin in a session
that reads the worst hold path (``issue.reissue_entry[46]`` to a
sub-command SRAM's ``wd_in[46]``) about 1.4 ps higher than sign-off does.
The own checks ran on the first database, before the rename, which changes
no cell or wire.

Not done in this run: the port balance on a routed database, and the
``--release`` sign-off, which needs a passing run.
