Clock trees and the lost crossing exceptions
============================================

The three trees were built from the placed design of the previous record with
the stock tree builder, LVT buffers only (``CTS_BUF_LIST``), clock wires
estimated on M5, and ``SKIP_CTS_REPAIR_TIMING`` with the SDC read again in
``flow/hooks/post_cts.tcl`` after ``set ::clock_tree_built 1``. The tree step
takes 2 min 36 s on 8 threads.

The first tree came back with the flow reporting ``No hold violations found``
after its repair, while the sign-off constraints read on the same database
showed 1,664 hold misses down to -143 ps at FF. The stage SDC that the flow
carries forward had lost the ends of the crossing exceptions:

.. code-block:: text

   set_false_path -hold\
       -from [get_clocks {fabric_clk}]
   set_false_path -hold\
       -from [list [get_clocks {core_clk}]\
              [get_clocks {fabric_clk}]\
              [get_clocks {ref_clk}]]

The scan swap at the floorplan replaces every flop, and an exception whose
``-to`` pins all belonged to replaced flops was kept without them, which makes
it a false path (and a maximum delay) from a whole clock. From the floorplan
on, the flow therefore repaired no hold at all, and ``repair_timing -hold``
found nothing to do. The swap now drops the exceptions that start at a clock
and reads the SDC again, and the hook does the same before its own read, so
the stage SDCs name the scan flops. Setup and hold are repaired in two calls.

The same first tree, repaired for hold in a scratch session, needed 9,128 hold
buffers, nearly all on scan inputs. The chains then took flops in plain
serpentine order, so most hops joined two branches of the tree behind
different clock gates, whose arrivals differ by up to 100 ps at FF. The
stitching now keeps the flops of one clock net together in each lane.

.. list-table::
   :header-rows: 1

   * - After the tree and its repair
     - first tree, stock stage SDC
     - grouped chains, exceptions restored
   * - func setup WNS at SS (ps)
     - -97.6 (enable of the issue clock gate)
     - +6.9
   * - func hold WNS at FF (ps)
     - -143.1
     - +8.2
   * - hold buffers
     - 0 (9,128 in the scratch repair)
     - 3,293
   * - shift setup / hold WNS (ps)
     -
     - +759 / +10.1
   * - standard cells, area (um2)
     - 
     - 54,751, 7,519
   * - utilization
     -
     - 52.2%

The trees hold 1,443 clock buffers and 140 delay buffers. Most registers
meet the clock after two levels of gating (the unit gate near the root and a
gate from synthesis), and registers sit 400 to 660 ps from the ``core_clk``
port at SS. The unit gates take their clock about 400 ps before the
registers, so a unit gate's enable has about 750 ps, and on the first tree the
issue gate's enable from ``merge.merge_valid_q`` missed by 97.6 ps. On the
tree kept it has 6.9 ps to spare, and it stays the worst path.

The SRAM clock pins hang on the register tree through the clock gate of their
own wrapper. The tree builder puts those gates on its tree for clock-gate and
macro sinks (``Clock net "core_clk" for macros has 12 sinks``) and balances it
against the register tree, so no SRAM clock pin was moved.

In shift mode, the functional crossings into synchronizers were timed between
the three trees, as the clocks run in phase there, and missed hold by up to
294 ps. The shift constraints now give those inputs the same bound and hold
exception as the functional ones, and the raw resets no hold check.

Not checked here: clock slew at every clock pin, and the skew of the ports
against the mean arrival, which sign-off measures on the routed design.
