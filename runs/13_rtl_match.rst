RTL match on the synthesized netlist
====================================

The second pass failed the RTL match on 220 registers and 264 macro inputs.
To judge RTL changes without a full layout, we ran ``signoff run --only rtl``
with a copy of ``signoff/iosm.toml`` whose ``files.odb`` points at
``1_synth.odb`` of ``make -f flow/flow.mk synth``. On the RTL of the second
pass this gave the same 220 and 264, so the check on the synthesized netlist
stands in for the one on the routed design while RTL changes are tried.

Cause
-----

The first suspect was the 798 flops that synthesis keeps for path indices 10
to 15 of the ``path_state`` counters and ``csr`` MDTS shifts. Picking those
words by compare removed the flops, but the match still failed on the same
220 registers. Its list of points showed the real cause. Synthesis made
memories of unpacked register arrays, widened the path selector's 8-bit
credit words into 16-bit pairs and renumbered the bits of the splitter's
queue entries, so that registers of the RTL had no partner in the netlist:

.. code-block:: text

   only in the RTL: selector.credit[5][1]
   only in the final netlist: selector.credit[0][10]
   only in the final netlist: cutter.queue_entry[0][10]
   differs registers cutter.queue_entry[0][20]

Every register fed by an unpaired one then differed as well, and so did the
macro write data behind them.

Fix
---

``path_state`` counters, ``csr`` MDTS shifts, ``path_select`` credits and
outstanding counts and the ``splitter`` queue entries are packed arrays, and
the per-path words are written and read by comparing the path number with
each index. Icarus rejected a variable index on both levels of a packed
array (``make xprop``), so the selector's count updates read each word into
a local first.

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - Before (0902ff2)
     - After (4db8326)
   * - cells
     - 49,623
     - 46,088
   * - flops and clock gates
     - 8,616
     - 7,911
   * - RTL match, registers that differ
     - 220 of 7,852
     - 0 (PASS, 7 of 7 items)
   * - RTL match, macro inputs that differ
     - 264 of 2,075
     - 0
   * - points resting on random simulation
     - 28 undecided
     - 19 of 26,278 (``cutter.distance_bytes``)

On the same netlist the bench (17 of 17), gatesim (24 of 24), equiv (6 of 6),
crossings (16 of 16), coverage and mutants passed, and ``make xprop`` passed.
The match on the routed design comes from the release run of 4db8326.
