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
