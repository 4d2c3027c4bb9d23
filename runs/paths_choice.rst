Path count from the first synthesis
===================================

The requirements ask for about 50,000 cells and let the path count move
between 4 and 16 after a trial synthesis. We synthesized the same RTL
(commit ``88f2658``) with the project's flow
(``make -f flow/flow.mk synth``, ``VERILOG_TOP_PARAMS="PATHS n"``, ASAP7
LVT and SLVT at SS, each in its own work folder) for five path counts.

.. list-table::
   :header-rows: 1

   * - PATHS
     - Cells
     - Area (um2, macros included, as Yosys rounds it)
   * - 8
     - 41,979
     - 16,300
   * - 9
     - 48,876
     - 17,100
   * - 10
     - 49,962
     - 17,200
   * - 11
     - 51,187
     - 17,300
   * - 12
     - 51,816
     - 17,394

Going from 8 to 9 paths widens the path ID from 3 to 4 bits, which widens
every path field and selector, so the count jumps by about 6,900 cells. Each
further path adds 600 to 1,200 cells (credits, outstanding count, four
counters). PATHS = 10 comes nearest 50,000 and is the block's default from
here on. The figures count every cell of the mapped netlist, buffers and ties
included, and the 18 macros.

Without the words for missing paths
-----------------------------------

The jump from 8 to 9 paths came mostly from the arrays that ``path_state``
and ``csr`` size by ``PATHS`` and index with the path number. Synthesis
kept a word for every value of the 4-bit path number, 798 flops at
``PATHS`` = 10 (``runs/12_second_pass.rst``). With those words picked by
compare (commit 2d9ea4f, since reverted for its register names), the same
synthesis gave:

.. list-table::
   :header-rows: 1

   * - PATHS
     - Cells
     - Area (um2, macros included, as Yosys rounds it)
   * - 10
     - 44,817
     - 16,608
   * - 11
     - 46,169
     - 16,770
   * - 12
     - 47,395
     - 16,933
   * - 13
     - 49,021
     - 17,132
   * - 14
     - 50,652
     - 17,340

Each path then adds 1,200 to 1,600 cells, and ``PATHS`` = 14 comes nearest
50,000 cells at synthesis.

Choice after the change
-----------------------

The change that landed (commit 4db8326, ``runs/13_rtl_match.rst``) packs
the arrays and gives 46,088 cells at synthesis with ``PATHS`` = 10. We keep
10 paths. The size in the requirements is an estimate and throughput does
not depend on the path count, while the ports, the bench, the reference
model and the sign-off entries are all sized for 10. Scan, the clock trees
and hold repair add about 5,000 cells on the way to GDS (54,201 cells in the
second pass's routed design against 49,623 at its synthesis), so the routed
block stays near 50,000 cells. The outline was derived again for the
smaller netlist (``doc/floorplan.rst``, Core size).
