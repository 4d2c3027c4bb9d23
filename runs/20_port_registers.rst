Port registers, traced through logic
====================================

The release run of 503298b missed one sign-off item (``runs/19_release_run.rst``):

.. code-block:: text

   port_skew/func/SS/core_clk  fail  0.069521 ns (at most 0.0588),
     issue.sub_command[218]$_DFFE_PP_/CLK at 0.395, mean 0.4645; 222 of 1099 port registers over

What was read
-------------

An OpenROAD session of our own (``scripts/timing_session.py``) on that run's
final database, with sign-off's SS parasitics and ``constraints/iosm_func.sdc``,
one corner loaded. The port registers were found by tracing every functional
port through combinational cells, inputs forward to a D pin and outputs
backward to a Q pin, stopping at registers, clock gates, latches and macros.

* That trace finds 1,085 ``core_clk`` registers; sign-off counts 1,099. The
  trace of ``flow/hooks/port_balance.tcl`` at 503298b, through buffers and
  inverters only, found 1,005. The 288 registers ``issue.sub_command``,
  ``issue.sub_cid`` and ``issue.sub_nlb`` feed the transport outputs through
  logic and were not among them, so the hook never buffered them.
* By late arrival, those 288 registers lay 42.9 ps below the mean of 465.4 ps.
  No other port register lay more than 17.6 ps below it; the latest lay
  63.3 ps above.
* ``issue.sub_command[218]``: late arrival 422.5 ps, early 367.5 ps. Sign-off
  prints 395 ps for it, which is the midpoint of the two, and a mean of
  464.5 ps, near the mean of late arrivals. Read that way (each register's
  midpoint against the mean of late arrivals), our session gives -70.4 to
  +32.9 ps and 251 registers over 58.8 ps; sign-off printed -69.5 ps and 222.
  This is our reading of the printed figures, not of sign-off's method. By it
  the window binds on the early side only, and a register sits about 28 ps
  (half its early-to-late spread) below its late arrival.

Fix
---

``flow/hooks/port_balance.tcl`` now traces the ports through combinational
cells, as above, and buffers the leaf nets of early port registers in up to
six rounds, recomputing the mean after each round, until no port register's
late arrival lies more than ``IOSM_PORT_BALANCE_PERCENT`` (1.1% of the period,
12.9 ps) below the mean. With about 28 ps between a register's late arrival
and the figure sign-off prints, that leaves about 18 ps of the 58.8 ps window
for routing.

Trial at the tree stage
-----------------------

On the placed database of the release run of 503298b, ``make -f flow/flow.mk
cts`` then ``groute`` at 8 threads (placement parasitics at the tree stage,
the flow's own arrivals):

.. code-block:: text

   port_balance: core_clk round 1, 38 early leaf nets buffered, spread -28.4 to 51.1 ps about the mean of 515.1
   port_balance: core_clk round 2, 57 early leaf nets buffered, spread -24.8 to 38.9 ps about the mean of 527.3
   port_balance: core_clk round 3, 21 early leaf nets buffered, spread -17.7 to 34.1 ps about the mean of 532.1
   port_balance: core_clk round 4, 25 early leaf nets buffered, spread -17.8 to 28.7 ps about the mean of 537.5
   port_balance: core_clk round 5, 22 early leaf nets buffered, spread -17.1 to 24.5 ps about the mean of 541.7
   port_balance: core_clk round 6, 9 early leaf nets buffered, spread -14.4 to 22.5 ps about the mean of 543.7
   port_balance: core_clk, 1085 port registers, 172 leaf net buffers, spread -50.3 to 59.2 ps about the mean before, -14.4 to 22.5 after

Our SS session on that tree database (placement parasitics), read as above:
worst -47.1 ps (``ingress.entries[1][181]``), latest at -12.4 ps, 0 of 1,085
over 58.8 ps.

.. list-table::
   :header-rows: 1

   * - Tree stage and global route
     - Release run of 503298b
     - Buffers and inverters, 2.5%, one round
     - Through logic, 1.5%, three rounds
     - Through logic, 1.1%, six rounds
   * - Leaf net buffers
     - 0
     - 38
     - 90
     - 172
   * - Hold buffers at the tree
     - 3,760
     - 3,845
     - 4,077
     - 4,745
   * - Global route overflow
     - 0
     - 0
     - not run
     - 0
   * - Setup WNS after global route repair (SS)
     - +11.0 ps
     - +7.5 ps
     - not run
     - +8.0 ps
   * - Hold buffers at global route
     - 270
     - 297
     - not run
     - 103

The three-round trial at 1.5% stopped at -24.7 ps with its mean still rising;
our session read it at -56.7 ps, 2.1 ps inside the window, which is why the
limit went down and the rounds up. The cost is about 1,000 more hold buffers
at the tree (2% of the cells), on paths into port registers that now come
later. The port registers' mean moved 28.6 ps later from the first round
to the sixth, against the other registers of ``core_clk``, which were not
buffered.

Release run
-----------

The release run of 2d380d5 (``runs/21_release_run.rst``) built the same tree:
its ``4_cts.odb`` and ``5_1_grt.odb`` are byte for byte those of the trial
above. Sign-off on its final database:

.. code-block:: text

   port_skew/func/SS/core_clk  pass  0.038582 ns (at most 0.0588),
     cutter.address_high_next[27]$_DFFE_PP_/CLK at 0.4322, mean 0.4708; 0 of 1099 port registers over
   port_skew/func/TT/core_clk  pass  0.028693 ns, paths.issued[243]$_SDFFE_PP0P_/CLK at 0.3762, mean 0.3475
   port_skew/func/FF/core_clk  pass  0.023492 ns, paths.issued[243]$_SDFFE_PP0P_/CLK at 0.3007, mean 0.2772

At SS that is 38.6 ps against 69.5 ps in the release run of 503298b. The
reading of the figures given above does not hold on this run: our SS session
on the same database and parasitics gives a late-arrival mean of 500.6 ps and,
read that way, a worst of -54.6 ps (``ingress.entries[0][35]``), while
sign-off printed a mean of 470.8 ps and 38.6 ps. The margin to trust is
sign-off's own figure, 20.2 ps at SS; the reading served only to choose the
limit of the hook.
