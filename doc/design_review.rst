IOSM design review
==================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a
failing case that was shown on paper, the fix that is now in the
specification, and the test or run that covers it. Rows R1 to R10 come from
the first review, rows C1 to C6 from a second one, and row M1 from the Murphi
message model. Rows L1 to L6 come from reading the signed-off third-pass
layout and its records; their fixes are in the flow, the sensor view or the
testbench rather than the specification's architecture. Row E1 covers the
alarm hysteresis of release 1.1, made as an ECO (``eco/README.rst``). Rows
S1 to S5 come from reading release 1.1's signed-off database for the
respin of release 1.2 (``runs/26_r12_respin.rst``); their fixes are in the
release 1.2 flow (``flow/r12/``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - SRAM contents survive a core reset. After a reset the ring restarts at
       slot 0 lap 0, and a stale context entry of lap 0 makes a new parent
       complete before its sub-command is issued. At power-up the free lists
       hold no tags.
     - critical
     - After ``core_rst_n`` ends, the merger sweeps the parent context and the
       issue unit loads all 1,024 tags; the core ports stay disabled until
       both are done.
     - ``test=reset_core`` (core reset in mid-traffic, then new parents); ``make xprop`` (four-state run after power-up)
   * - R2
     - A late completion from a failed path is accepted while the reissue
       waits for credit, frees the tag and lets it be issued twice.
     - critical
     - A 1,024-bit reissue-pending vector and the path ID in the completion's
       SQ identifier; the merger drops a completion whose generation or path
       differs or whose tag is pending.
     - ``test=failover`` (late completion from a failed path before and after its reissue, stale and wrong-path duplicates); Murphi message model with ``LATE_DUPLICATES``
   * - R3
     - A failed sub-command with no eligible path either fails while healthy
       paths exist (credits spent) or blocks the issue unit for ever (no path
       up).
     - high
     - Missing credit only delays a reissue. A reissue is given up only when
       no path is usable and large enough, and then completes with the host
       pathing error; a parent with no usable path completes the same way.
     - ``test=failover`` (all paths down, one path left whose maximum transfer is too small, credits exhausted during a failure, three reissues then hand-back)
   * - R4
     - With a full retry SRAM the merger would have to stall both streams,
       while the reissues wait for credit from the blocked paths.
     - high
     - The merger never stalls for retries: a flop FIFO in front of the retry
       SRAM, and the pending vector alone once both are full.
     - ``test=overflow`` (three of four paths fail with the table full; every parent completes and both streams keep draining)
   * - R5
     - A core reset alone returns the core's configuration copy to reset
       values while the register file still reads the programmed ones.
     - high
     - The register file sends the configuration word continuously, so the
       core has a full copy one round trip after reset; the core ports stay
       disabled until it arrives. The transport engines are reset with the
       core (:doc:`integration`).
     - ``test=reset_core``, ``test=reset_fabric_ref`` and ``test=reset_sweep`` (each reset alone in mid-traffic, an access in the first cycle after each reset)
   * - R6
     - Credit checked two stages before it is spent lets a burst overrun a
       path with one or two credits.
     - high
     - Credits are registers in ``path_select``, spent in the cycle that picks
       the path; ``sub_credit`` is registered at the east edge.
     - ``test=credits`` (one and two credits per path, saturation at 255); the transport model fails on any credit overrun in every run
   * - R7
     - Merger and release sharing the parent-context read port cut issue and
       merge to about 0.75 a cycle with one-piece parents.
     - high
     - Per-slot done and error bits in flops; release reads the context only
       for a failed parent.
     - ``test=workload`` (one-piece parents, out-of-order completions): ``issue_rate`` and ``merge_rate`` 1.0
   * - R8
     - The sensor keep-out over the parent-context pin edge blocks up to 100
       macro pins, and macros abut a neighbour with their pin edge.
     - high
     - Macros in pairs, left MY and right R0, with pin edges facing a shared
       channel; the sensor against the pin-free side of the context group.
     - ``scripts/check_floorplan.py`` in ``make ci`` (keep-outs, orientation, pin-edge clearance); ``runs/placed.png``
   * - R9
     - A core sized from the first synthesis ends at 56 to 59% utilization
       after scan, hold buffers and repair.
     - medium
     - The core is sized from the scan netlist plus 15%; logic may use the
       edge strips and channels, with soft blockages at channel mouths.
     - the outline sums in ``doc/floorplan.rst``; ``scripts/utilization.py`` on the routed design, 52.1% (``runs/12_second_pass.rst``)
   * - R10
     - ``core_rst_n`` falling between edges while ``host_sqe_valid`` is high
       lets the host complete a transfer on the edge that clears the skid
       buffer.
     - medium
     - Changed by C4: reset assertion is synchronized, each port's readys and
       valids are gated by a flop of its own domain, and the logic behind it
       is cleared one cycle later, so a transfer on the gating edge is still
       taken.
     - ``test=reset_core`` (core reset asserted between edges in each cycle of a transfer)
   * - C1
     - After a retry overflow, a tag queued while its pending bit is also set
       is reissued by the scan and again when the queue entry pops, possibly
       under a reused tag.
     - high
     - From the first overflow until a full scan pass finds the pending
       vector empty, new retries are recorded only in the vector.
     - ``test=overflow`` (two paths with 512 sub-commands each, path 0 failing while path 1 has no credit, retries beyond the queue); Murphi message model with ``ORIGINAL_RETRY_RULE`` shows the double reissue
   * - C2
     - A piece cut for a path with a large maximum transfer cannot be reissued
       when that path fails and the others are smaller.
     - high
     - Pieces are cut at the smallest maximum transfer of all enabled paths,
       up or down, so any piece fits any enabled path.
     - ``test=config`` and ``test=errors`` (cut size at the smallest enabled maximum transfer, several geometries); ``test=failover`` (reissue after a path fails)
   * - C3
     - The 6-bit generation wraps after 65,536 sub-commands (77 us), so a
       very late completion can match a live command.
     - high
     - Interface rule: an engine returns exactly one completion per
       sub-command and discards any response after it reported a path
       failure (:doc:`integration`).
     - the transport model in every run sends one completion per sub-SQE except in the directed stale cases of ``test=failover``; Murphi message model
   * - C4
     - Gating port handshakes with an asynchronously asserted reset changes
       them inside the host's setup window.
     - high
     - Reset assertion is synchronized too; port readys and valids are gated
       by a flop in the port's own domain.
     - ``test=reset_core`` (reset asserted at every phase of a transfer, port handshakes checked at each edge)
   * - C5
     - A reset of ``ref_clk`` alone leaves the sensor disabled while the
       registers read enabled.
     - high
     - The register file sends the sensor settings continuously, so they
       return one transfer after ``ref_rst_n`` ends.
     - ``test=reset_fabric_ref`` (ref reset alone, the alarm returns with no AHB write)
   * - C6
     - An AHB write whose address phase was taken during a fabric reset is
       answered OKAY after the reset, but no register was written.
     - medium
     - The slave answers ERROR for the first two cycles after a fabric reset.
     - ``test=reset_fabric_ref`` (an AHB transfer caught by a fabric reset ends in ERROR)
   * - M1
     - A late response from a failed path, arriving after a hand-back has
       cleared the tag's pending bit and before the tag is reused, matches
       generation and path and is merged.
     - high
     - The issue unit writes the table entry with the next generation before
       it hands a retried tag back.
     - Murphi message model (``HANDBACK_KEEPS_GENERATION`` shows the case)
   * - L1
     - The sensor's 18 signal pins are M6 bars on neighbouring tracks across
       its whole width. The gcells at their west end have no M6 track for a
       second net, and global route ends with 4 overflows that the flow
       accepts with ``-allow_congestion``, fewer congestion iterations and no
       antenna repair.
     - medium
     - Short M7 pin stubs eight tracks apart on the sensor's north edge, the
       sensor placed on the M7 tracks, and all three settings removed.
     - ``runs/17_sensor_pins.rst`` (global route, 0 overflow at 30
       iterations) and the release run in ``runs/19_release_run.rst``
   * - L2
     - Mutant 19: a parent-context SRAM gate's enable stuck at 1. The SRAM
       is clocked without an access, which no port shows, only the power.
     - low
     - No RTL change. The specification (Clock gating) states that an SRAM
       clock rises only with an access.
     - ``make clock-gating`` (RTL only, outside the sign-off testbench,
       in CI), ``runs/18_mutants.rst``
   * - L3
     - Mutant 22: ``SE`` of a parent-context SRAM gate stuck at 1, so the
       gate is held open in the functional mode.
     - low
     - No RTL change. The specification (Clock gating) states that ``SE`` is
       0 at every gate with ``scan_mode`` at 0.
     - ``make clock-gating``, ``runs/18_mutants.rst``
   * - L4
     - Mutant 28: the tag pool's refill priority swapped. Which tags leave
       changes at the ports, but the specification left the order free, so
       the testbench accepted both.
     - low
     - The specification (tag pool) states the serve order of the RTL. The
       testbench keeps a cycle model of the free lists and checks every tag.
     - ``test=workload`` (caught in sign-off's mutant run),
       ``runs/18_mutants.rst``
   * - L5
     - The tree stage adds about 3,000 hold buffers (6% of the cells), and
       sign-off counts 9,520 excepted endpoints against 33,807 timed, with
       no breakdown by cause.
     - low
     - Breakdown by path class and by exception. No class holds half of the
       buffers, and reordering the scan chains by tree branch would save 11%
       of them, which the flow does not take yet. The shift SDC now gives
       the true reason for its reset exception.
     - ``scripts/hold_report.py``, ``runs/15_holds_and_exceptions.rst``
   * - L6
     - The signed-off database has +13.1 ps of setup at SS and +4.7 ps of
       hold at FF, and flat timing at the DPU top reads hold a few ps
       worse than the block alone.
     - medium
     - The routed ECO repairs hold with a 5 ps margin and setup with 5 ps;
       a last hold stage after it buffers endpoints that routing left under
       3 ps. Release database: setup +33.0 ps at SS, hold +1.4 ps at FF,
       below the +4.7 ps asked. A 10 ps margin in the last stage ended at
       -0.87 ps, since each full re-route can draw a net on a hold path
       anew (13.20 against 7.85 fF, 13 ps of hold), so the margin stays at
       3 ps and the finding stays open. A last stage that routes only the
       nets of its new buffers stopped in the router (DRT-1231) and is not
       in the flow. The clean-clone run of 9fda2db rebuilt the release
       database with the same figures. The integration notes give the
       block's hold figure to check flat.
     - release runs (``runs/19_release_run.rst``,
       ``runs/21_release_run.rst``, ``runs/22_release_run.rst``,
       ``runs/23_release_run.rst``),
       :doc:`integration`
   * - E1
     - With a code that hovers at the threshold, ``temp_alarm`` rises and
       falls with each conversion. Cases to settle: a hysteresis at or above
       the threshold, where threshold minus hysteresis taken in 10 bits would
       wrap to a high level and drop the alarm; a threshold or hysteresis
       change while the alarm is up; a sensor disable while up; a
       ``ref_rst_n`` or ``fabric_rst_n`` alone while up; and hysteresis 0,
       which must leave every port as in release 1.0.
     - medium
     - ``TSENSE_THRESHOLD[25:16]`` holds the hysteresis, sent with the other
       settings. Once up, the alarm falls only below threshold minus
       hysteresis, compared in 11 bits so that it never falls while the
       hysteresis is at least the threshold. Disable and ``ref_rst_n`` clear
       it, and ``fabric_rst_n`` does through the disabled sensor. With
       hysteresis 0 the rule reduces to release 1.0's.
     - ``test=config`` of the patched testbench (``eco/tb.patch``), which
       fails on release 1.0's RTL (``runs/24_eco1.rst``, The new test on
       release 1.0's RTL); ``tests/formal/hyst0/`` (with hysteresis
       0, ``csr`` and ``tsense_ctrl`` equal release 1.0's by k-induction);
       ``signoff/iosm_eco1.toml`` (bench,
       mutants, equivalence of the ECO netlist with the patched synthesis)
   * - S1
     - ``core_clk`` skew is 138 ps at SS in release 1.1, 11.7% of the period.
       The latest sinks lie behind the tree builder's delay buffers, which
       pad the shallow gated branches and overshoot, and inside the branches
       of the queue and table gates, whose registers spread over up to
       200 um.
     - medium
     - No dummy loads; clock gates split into copies that each drive the
       registers of at most 80 um of span, nested gates before the gates
       that drive them (``flow/r12/gate_split.tcl``); after the tree,
       padding taken out and late branches lifted where no sink falls under
       the earliest one, a lift reaching 40 um or as far as the wire it
       replaces, back to the round with the least skew
       (``flow/r12/tree_trim.tcl``); the same trim again on global routes,
       in a session of its own before the global route stage
       (``flow/r12/grt_trim.tcl``).
     - tree trials t0 to p5, trials ta to tj and the routed attempts in
       ``runs/26_r12_respin.rst``; ``clock_report.py --max-skew
       core_clk:SS:60`` in ``own-checks-r12``, which failed in attempt 3
       (the release run of c52fd50) at 62.1 ps, and in the sign-off run of
       69e2e3e at 64.9 ps (``runs/28_r12_tree.rst``): open
   * - S2
     - The port registers are pulled into their window by the post-tree
       balancing hook, and hold repair places about 5,100 buffers, a tenth
       of the placed cells: at the input ports and SRAM inputs, where the
       derate on the unshared clock path grows with the insertion delay.
     - medium
     - Insertion lowered by the split gates; no port balance hook; delay
       cells for hold repair after the tree, so that one cell replaces a
       chain of ``BUFx2``; scan chains reordered along the tree.
     - tree trials t3, t4 and t6, and the routed attempts in
       ``runs/26_r12_respin.rst``; ``cell_classes.py --max-hold-buffers
       2500`` in ``own-checks-r12`` (attempt 3: 1,517; the sign-off run of
       69e2e3e: 1,461); ``signoff`` clocks (attempt 3: port skew 26.6 ps
       against 58.8; 69e2e3e: 25.8 ps)
   * - S3
     - Both routed stages after the detailed route route every signal wire
       again, about an hour each, and a re-route moved hold at an endpoint
       that no stage touched by 13 ps.
     - medium
     - Release 1.2's hold rounds after the detailed route buffer only the
       endpoints and output ports under their margin and route only those
       buffers' nets (``flow/r12/hold_round.tcl`` and
       ``flow/r12/hold_ports.tcl``, with the route of release 1.1's ECO).
     - trial hp and the routed attempts in ``runs/26_r12_respin.rst``
       (attempt 3: rounds of 77, 2 and 2 nets; hold missed at SS, open)
   * - S4
     - Scan chain 7 carries the 40 flops that release 1.1 added, 1,016 flops
       against 976 to 977 in the other chains.
     - low
     - Release 1.2 stitches all 8 chains from its own netlist after
       placement, and reorders each along the built tree with lockup
       latches where a chain changes clock (``flow/r12/scan_order.tcl``).
     - ``scan_shift_sim.py --max-spread 1`` in ``own-checks-r12``; the
       routed attempts in ``runs/26_r12_respin.rst`` (attempt 3: 981 and
       982 flops)
   * - S5
     - The layout has no spare cells, so no later fix can be metal-only.
     - low
     - Groups of ten spare cells (NAND2, NOR2, inverter, buffer, AOI21,
       OAI21, AO22, XOR2, a flop and a tie cell) spread over the core
       outside the macros' halos and the sensor's, inputs tied, outputs
       open, not on a chain (``flow/r12/spares.tcl``).
     - ``cell_classes.py --spare-percent 0.8:1.5`` in ``own-checks-r12``;
       the routed attempts in ``runs/26_r12_respin.rst`` (attempt 3: 490
       spare cells, 1.01%)
