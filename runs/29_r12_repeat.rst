Release 1.2: the flow's routed-stage report, and a clean-clone run
===================================================================

The flow's report of a routed stage against signoff
---------------------------------------------------

On the routed database of the run of 6635f1c (``5_7_r12_slew``, in that
run's clone), the flow's report (``flow/eco1_report.tcl``) read hold at
-2.07 ps at SS on ``host_sqe_data[385]`` to
``ingress.entries[1][257]$_DFFE_PP_/D``, where ``signoff`` read +9.47 ps
(``timing/func/SS/sta.tsv`` of that run).

The SDC's port budgets take as reference the register nearest the mean
clock arrival at the moment that the SDC is read (``at_mean_arrival``). The
report read the SDC first and the extraction after it, so the reference was
chosen from arrivals without wire parasitics. The hold rounds
(``flow/r12/hold_round.tcl``) already read the extraction before the SDC and
again after it.

Probe: the same database and its SPEF, read in two sessions that differ
only in that order (script outside the tree, log stems ``probe_sdc_first``
and ``probe_spef_first``):

.. list-table::
   :header-rows: 1

   * - Order
     - ``core_clk`` reference register
     - Hold at that endpoint, SS / FF
     - Worst hold, either corner
   * - SDC, then SPEF (the report as it was)
     - ``completion.done_q[0]``
     - -2.07 / +0.31 ps
     - -2.07 ps
   * - SPEF, SDC, SPEF again
     - ``issue.reissue_command[188]``
     - +8.91 / +9.33 ps
     - +8.08 ps

``flow/eco1_report.tcl`` now reads the extraction before the SDC as well.
Run again in full (extraction included) on the same database, it read
worst hold +8.91 ps at SS and +8.08 ps at FF, and setup +48.60 ps at SS.
At the endpoint above it now reads 0.56 ps under ``signoff``, whose
extraction sets its own via resistances. The change moves only what the
report prints: the SPEF that it writes, and which the slew round reads, is
extracted before any SDC is read.
