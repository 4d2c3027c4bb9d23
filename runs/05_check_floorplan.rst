Floorplan check on a flipped macro
==================================

``scripts/check_floorplan.py`` was run on the placed database and on a copy
in which one descriptor macro (``descriptors.g_bank[0].g_half[1]``, the R0
macro of the first pair) was turned to MY in place. On the copy its pin edge
faces the pin-free side of the next pair, 2 um away.

.. code-block:: text

   FAIL  SRAM pin edges face 4 um of open channel (descriptors.g_bank\[0\].g_half\[1\].u_ram.ram)
   check_floorplan: 1 failed

The script exited with status 1 on the copy and 0 on the placed database, on
which all 24 checks passed. The copy was made by a throwaway script and is not
kept.
