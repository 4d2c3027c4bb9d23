First placement of the full RTL
===============================

The first complete RTL (the ingress, splitter, issue and merger units as they
stood when ``rtl/iosm.sv`` first elaborated) went through synthesis, the
floorplan and placement at 1,176 ps. The core was sized from that netlist
(144.83 x 231.66 um). Timing was read at SS with the functional constraints as
sign-off reads them (scan controls held at 0) and placement parasitics.

.. code-block:: text

   worst slack max -99.19
   tns max -27042.74
   worst slack min -22.79
   Startpoint: merge.merge_init_done$_SDFF_PP0_
   Endpoint: ingress.parent_desc[218]$_DFFE_PP_
   ...
      28   87.5 1153.9 ^ place5936/Y (BUFx3_ASAP7_75t_L)
       1   36.2 1190.1 ^ _52516_/Y (AND2x2_ASAP7_75t_L)
       1   20.8 1210.9 ^ _52517_/Y (AO21x1_ASAP7_75t_L)
             -99.2   slack (VIOLATED)

Every one of the 40 worst endpoints was a bit of ``ingress.parent_desc``. The
path starts at the merger's ``merge_init_done``, passes 16 logic levels and three buffers of ready and
ring-full logic (an XNOR compare among them) and ends in the load enable of
the 256-bit descriptor register, which fans out to 28 loads after two
buffers. The cause lies in the RTL, not in the floorplan, so the flow was left
as it was and the path went to the ingress owner.

The next RTL snapshot removed the path (see the second placement record).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps, ideal clocks)
   * - first RTL
     - -99.2
     - -27,043
     - -22.8
   * - next RTL snapshot, same flow
     - +86.4
     - 0
     - -41.0

Hold was not repaired, since that waits for the clock tree.
