IOSM integration notes
======================

These notes are for the DPU top. The DPU carries two instances of ``iosm``,
one per 200G port. Each instance is a hard block with its own GDS, LEF
abstract, Liberty timing model per corner, netlist, SPEF and SDC, built by
``make views``.

Neighbours
----------

The host queue engine sits on the west side and shares ``core_clk``. It must
send parents without a metadata pointer and without protection information
(CDW2 to CDW5 and CDW13 to CDW15 are not carried to the sub-commands), and a
read or write must move at most 2\ :sup:`24` - 1 bytes; a larger one completes
with the invalid field status. The host queue engine is not reset by
``core_rst_n``. A core reset loses every parent that was accepted and not yet
completed, so the host queue engine must treat the reset as an abort of those
commands.

The RDMA and TCP transport engines sit on the east side and share
``core_clk``. They must be reset together with ``core_rst_n``, because the
credit counts in IOSM restart at 0 and the engines give their initial credits
again after reset. An engine must return exactly one completion for each
sub-SQE it accepted, with the sub-SQE's CID and the path ID in the SQ
identifier field. After it has returned a path failure (status code type 3h)
for a sub-command, it must discard any later response to that sub-command. The
generation check in IOSM catches a stray late completion only within 64 uses
of a tag, about 77 us at full rate, so this rule is what makes late
completions safe.

The AHB-Lite master and the fabric interconnect run on ``fabric_clk``. A
transfer to a core register waits until the core answers. While the core is in
reset, such a transfer ends with an ERROR response. After a fabric reset the
slave answers ERROR for two cycles, so a transfer caught by the reset ends in
error rather than with a false OKAY.

Clocks and resets
-----------------

``core_clk``, ``fabric_clk`` and ``ref_clk`` are asynchronous to each other.
``core_clk`` enters on the south edge, the other two on the north edge. Each
reset is active low, may be asserted and released at any time, and must stay
low for at least four cycles of its own clock (see :doc:`spec`). All three
clocks must run while a reset is asserted, because reset assertion is
synchronized.

Power
-----

VDD and VSS come from flip-chip bumps on a 40 um pitch, alternating, onto the
M8 and M9 mesh. The thermal sensor has its own analog supply ``VDDA`` at core
voltage from its own bump above the sensor; VSS is shared. The static drop
limit is 2% per rail inside the block, which is the block's share of the DPU's
budget. The block's drop was analysed with 16 um pads on a grid that has one
site over the middle of the sensor, at 48.96 and 5.09 um from the die
origin, which is the VDDA bump, as ``doc/floorplan.rst`` describes. A different bump placement at the top needs
its own drop analysis.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``host_*``
   * - east
     - ``sub_*``, ``rdma_*``, ``tcp_*``
   * - north
     - ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``, ``ref_clk``,
       ``ref_rst_n``, ``temp_alarm``, ``scan_*``
   * - south
     - ``core_clk``, ``core_rst_n``

Signals use M1 to M7. M8 and M9 carry power only, so the DPU top can route
over the block above M7 only where its own power grid allows.

Test
----

In the ``shift`` mode all three clocks run at 100 MHz on their own ports,
with ``scan_mode`` and ``scan_en`` at 1. There are eight chains, from
``scan_in[i]`` to ``scan_out[i]``.
