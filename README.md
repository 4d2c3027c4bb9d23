# IOSM

IOSM is the multipath I/O splitter and completion merger of the storage DPU's
NVMe-oF initiator. It takes parent commands from the host queue engine, cuts
them at stripe and maximum-transfer boundaries, spreads the pieces over
10 transport paths, merges the sub-completions, reissues pieces after a path
failure, and returns one completion per parent in submission order. It is one
flat ASAP7 block, `iosm`, at 850 MHz at SS, with about 50,000 cells, 17 SRAM
macros and a thermal sensor. The DPU carries two instances.

<img src="runs/routed.png" alt="routed design" width="240">

Release 1.0 is declared on the database signed off here: `signoff` gives
SIGNOFF PASS on it, with nothing open in `signoff/pending`, and every own
check of `doc/checks.rst` passes. It was first made in two pieces, the
release run of 2d380d5 and then the last hold stage of 447a869 on that
run's routed database (`runs/21_release_run.rst`). One `make signoff
SIGNOFF_ARGS=--record` from a clean clone of 9fda2db, in one piece at 8
threads (3 h 55 min), has since rebuilt it: its `5_route.odb` and
`6_final.odb` are byte for byte those of release 1.0, and its GDS is the
same layout (`runs/23_release_run.rst`). The flow of 9fda2db differs from
447a869 in the last hold stage only: it opens the incremental global route
before its edits, both ECO stages check that every net has a route guide
before their detailed route, and an endpoint with under 40 ps of setup
slack is not buffered there. Later commits leave release 1.0's RTL,
testbench, flow settings and database as they are: they add release 1.1
(below), move the sign-off settings that both releases share into
`signoff/iosm_common.toml`, and let the four-state run and the gating check
take their source folders as arguments.

Release 1.1, hysteresis on the over-temperature alarm as an ECO on release
1.0's routed database, is declared on the clean-clone run of 38cc3a4
(`runs/25_release_run.rst`), which rebuilt release 1.0 byte for byte once
more and signed off both databases (below).

The RTL was frozen at commit 0902ff2, and two RTL changes were made since
under the freeze rule (`doc/spec.rst`, RTL freeze).

## Targets

Figures are from `signoff` and the own checks on the release database, as
rebuilt by the clean-clone run of 9fda2db (`runs/23_release_run.rst`; the
same figures as in `runs/21_release_run.rst`), unless a row says otherwise.

| Target | Specification | Measured | Run (commit) | Status |
| --- | --- | --- | --- | --- |
| Size | about 50,000 cells, `PATHS` 4 to 16 | 46,088 cells at synthesis and 52,484 placed cells after scan, trees, repair and ECO, with `PATHS` = 10 | `signoff` size, `scripts/vt_share.py`, `runs/paths_choice.rst` | met |
| Issue rate | 1.0 a cycle | 1.0 | bench `test=workload` in `signoff` | met |
| Merge rate | 1.0 a cycle | 1.0 | same | met |
| 1 MiB burst | at most 8 cycles | 8 | bench `test=latency` | met |
| First sub-command | at most 7 cycles | 4 | bench `test=latency` | met |
| Release | at most 8 cycles | 6 | bench `test=latency` | met |
| Bench, coverage, mutants | `signoff` function checks, 90% of lines and branches | PASS; lines 99.0%, branches 97.0%; 28 of 30 and 20 of 20 mutants caught | `signoff`; also in `make ci` | met |
| Clock gating | SRAM clocked only with an access, `SE` low with `scan_mode` 0 | 12 of 12 runs pass on the RTL | `make clock-gating` (RTL only, in `make ci`) | met on RTL |
| Gate-level runs | every run on both netlists | pass | `signoff` gatesim | met |
| Setup, `func` | no negative slack at 1.176 ns | SS +33.0 ps, TT +214.5 ps, FF +286.9 ps; TNS 0 | `signoff` slack | met |
| Setup, `shift` | 10 ns | SS +642.0 ps, TT +790.8 ps, FF +874.3 ps | same | met |
| Hold, `func` | no negative slack | SS +10.2 ps, TT +6.1 ps, FF +1.4 ps; TNS 0 | same | met |
| Hold, `shift` | no negative slack | SS +10.2 ps, TT +6.1 ps, FF +2.8 ps | same | met |
| Slew, capacitance | Liberty and SDC limits | 0 pins over; worst slew 0.2833 ns at SS against 0.32 ns | `signoff` electrical | met |
| Clocks | port register skew within 5% of the period, clock pin slew | `core_clk` port skew 38.5 ps at SS, 27.9 ps at TT, 22.7 ps at FF, 0 of 1,099 registers over (limit 58.8 ps); clock pin slew 53.7 ps against 60 ps at TT | `signoff` clocks | met |
| Routing | no router marker, open or short, no global-route overflow | 0 markers, no open or short; global-route overflow 0 | `signoff` routing, `5_1_grt.log` | met |
| DRC | the flow's KLayout deck | 0 violations (74,076 markers in rules that stock blocks break too are not judged) | `signoff` drc | met |
| LVS, grid, placement, macros, corners, parasitics, equivalence, RTL match | `signoff` | pass; 19 of 26,278 RTL-match points rest on 20,000 random cycles (`cutter.distance_bytes`) | `signoff` | met |
| Static IR drop | 2% per rail | VDD 0.91%, VSS 1.58%, VDDA 0.02% | `signoff` ir | met |
| Power | `signoff` workload at TT | 65.4 mW (estimate: SRAMs at 1.5 mW each) | `signoff` power | figure only |
| Outline | die at most 35,805 um2, 1.6 times taller than wide at 53% | die 150.012 x 238.68 um (35,805 um2), core 147.852 x 236.52 um | `signoff` goals, `doc/floorplan.rst` | met |
| Utilization | 53% routed | 52.7% of the core | `scripts/utilization.py` on `6_final` | met (53 within 3 points) |
| SLVT share | at most 32% | 6.1% of 52,484 cells | `scripts/vt_share.py` | met |
| Scan | 8 balanced chains | 8 chains of 976 or 977 flops shift 256 bits each | `scripts/scan_shift_sim.py` | met |
| Idle power | under 15% of full load | 7.9% (1.547 over 19.680 mW of standard cells at TT) | `scripts/power_ratio.py` | met |
| Clock trees | skew and insertion per tree | `core_clk` skew 135 ps at SS and 77 ps at FF, `fabric_clk` 28 ps, `ref_clk` 42 ps at SS | `scripts/clock_report.py` | figures |
| Sensor pins | setup and hold at SS and FF | worst input hold +15 ps, capture hold +1,735 ps, input setup +8,889 ps, capture setup +7,689 ps (SS and FF) | `scripts/sensor_pins.py` | met |
| Structure, crossings | `signoff` | pass, with 317 constant outputs, 413 unread inputs and 12 crossing entries listed | `signoff` structure, crossings | met |
| Pin edges, keep-outs, layers | plan | pass | `scripts/check_floorplan.py` in `make ci` | met on the placed design |
| Hand-off views | GDS, abstract, timing models, netlist, SPEF, SDC, sensor views | built from the release database and read back at a two-instance top: `readback: PASS, 0 problems` | `make views`, `make readback` (`runs/21_release_run.rst`, `runs/23_release_run.rst`) | met, release 1.0 |
| Murphi models | ordering and replay rules | no error; each fault switch gives its counterexample | `make model` | met |

Exit criteria of the requirements:

| Exit criterion | Result | Where |
| --- | --- | --- |
| Sign-off passes, with SRAM-based figures marked as estimates | SIGNOFF PASS, and `signoff run --release` gives `SIGNOFF PASS iosm: 28 passed` on the release database; timing, power and drop that rest on the SRAMs are estimates (typical-only views with a 10% derate, 1.5 mW an SRAM) | `runs/21_release_run.rst`, `runs/23_release_run.rst`, `runs/signoff.csv` |
| Idle over full load below 15%, from the bench's idle and sustained runs | 7.9% (1.547 over 19.680 mW of standard cells at TT) | `scripts/power_ratio.py` |
| The sensor pins meet setup and hold at both corners | worst input hold +15 ps, capture hold +1,735 ps, input setup +8,889 ps, capture setup +7,689 ps (SS and FF) | `scripts/sensor_pins.py` |
| Hand-over: GDS, abstract, timing model, sensor views and a record of what was run | built by `make` into `build/views/`, read back at a top of two instances, record in `runs/21_release_run.rst`, `runs/23_release_run.rst` and `doc/integration.rst` | `make views`, `make readback` |

Every timing figure rests on the SRAMs' typical-only views with a 10%
derate, and power and IR drop on the SRAMs at 1.5 mW each, so those figures
are estimates.

Known weaknesses and open items:

- Hold at FF is +1.4 ps, at a descriptor SRAM's data input. Flat timing of a
  top can read hold inside a block a few picoseconds worse than the block
  alone, so the DPU top must check these paths flat (`doc/integration.rst`).
  Without a driving cell, flat hold at the inputs reads down to -6.0 ps
  (`scan_in[5]` at SS) and -1.9 ps on the host inputs; sign-off, with a
  `BUFx4` at each input, reads no miss. The timing model reads hold at the
  AHB outputs better than flat timing, by up to 94.9 ps.
- Hold at FF above the +4.7 ps of the third pass is not reached. Both
  routed ECO stages route every signal wire again from the kept guides, and
  each full route can draw a net anew: one net on an SRAM data path read
  13.20 fF after one route and 7.85 fF after the next, and the path's hold
  moved by 13 ps with it (`runs/22_release_run.rst`), so a larger margin in
  the last hold stage does not buy hold back and it stays at 3 ps. A last
  hold stage that routes only the nets of its new buffers ran once on a
  copy of a routed database and stopped in the router on a pin of a net
  that had kept its wires (DRT-1231, `runs/23_release_run.rst`); it is not
  in the flow.
- Two mutants survive in `signoff`: two clock gates stuck open, which no
  port shows. `make clock-gating` catches both on the RTL, outside the
  sign-off testbench.
- 19 of the RTL match's compare points rest on random simulation, not on a
  proof.
- The tree stage adds about 4,700 hold buffers, and the port balance about
  1,000 of them, on paths into port registers that it makes later
  (`runs/20_port_registers.rst`). Reordering the scan chains by tree branch
  would save about 11% of the hold buffers of an earlier tree
  (`runs/15_holds_and_exceptions.rst`) and is not in the flow.

## Release 1.1

Release 1.1 adds hysteresis to the over-temperature alarm: a field
`TSENSE_THRESHOLD[25:16]`, reset 0, by which the last code must fall below
the threshold before `temp_alarm` drops (`doc/spec.rst`, Thermal sensor).
With hysteresis 0 every port behaves as in release 1.0. The change is a
functional ECO on release 1.0's routed database, built by `make` from the
patches and scripts in `eco/` (`eco/README.rst`), so `make` still rebuilds
release 1.0 as it was signed off. Its sign-off configuration is
`signoff/iosm_eco1.toml`: the locked limits, the settings shared with
release 1.0, a `[frozen]` table on release 1.0's final database (ports,
pins, pin order, outline, placement and clock tree, with the 14 swept gates
and the 40 new flops listed) and the ECO's own goals.

Release 1.1 is declared on commit 38cc3a4. One `make signoff
SIGNOFF_ARGS=--record` from a fresh clone of it, in one piece (5 h 18 min),
rebuilt release 1.0 and gave `SIGNOFF PASS iosm: 27 passed`, then built the
ECO on that database in 39 min and gave `SIGNOFF PASS iosm_eco1: 28 passed;
not applicable: lock, antenna, rebuilt, levels, faults, record` (the clone
has no lock beside it to compare; in this checkout `signoff lock` gives
`LOCK PASS`, 0 of 27 locked files changed). The six own checks passed on
both databases (0 of 6 failed each), and so did the four-state run, the
zero-hysteresis proof and the abstract pins. After it, `signoff run
signoff/iosm_eco1.toml --release` on the same database gave
`SIGNOFF PASS iosm_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults` (13 min 43 s). Both ECO goals are met (hold +5.07 ps at FF against at
least +4.7 ps, 748 nets rerouted against at most 1,000). The ECO database
is byte for byte that of attempt 11 (`runs/24_eco1.rst`), and every figure
of both sign-offs equals that of the runs in this checkout's build but for
the bench's run time (`runs/25_release_run.rst`). Two changes to the ECO's hold stage got there. Its round now
routes its nets at three times the layer's spacing on M4 and above, where
the trunks of the clock tree run with their rule off for the route: in
attempt 7 one buffered net ran along a `core_clk` trunk and moved hold by
about 2 ps at endpoints the ECO did not touch. And `eco/restore_wires.py`
gives release 1.0's wire record back to the 273 clock nets with the tree's
rule that the router wrote out again unchanged, which `signoff` had counted
as rerouted. Attempts 1 to 10, with their figures and causes, are in
`runs/24_eco1.rst`. That hysteresis 0 leaves `csr` and `tsense_ctrl` as in
release 1.0 is proved by k-induction (`make eco1-formal`).

| Target | Goal | Release 1.0 | Release 1.1 (clean-clone run of 38cc3a4) | Status |
| --- | --- | --- | --- | --- |
| Hold, worst of all modes and corners | at least +4.7 ps (ECO goal) | +1.4 ps | +5.07 ps at FF (`issue.sub_command[179]`) | met |
| Hold, `func` | no negative slack | SS +10.2, TT +6.1, FF +1.4 ps | SS +13.8 ps, TT +11.2 ps, FF +5.1 ps | met |
| Hold, `shift` | no negative slack | SS +10.2, TT +6.1, FF +2.8 ps | SS +13.8 ps, TT +11.2 ps, FF +5.1 ps | met |
| Setup, `func` | no negative slack | SS +33.0, TT +214.5, FF +286.9 ps | SS +27.9 ps, TT +213.2 ps, FF +285.6 ps | met |
| Setup, `shift` | no negative slack | SS +642.0, TT +790.8, FF +874.3 ps | SS +640.6 ps, TT +790.0 ps, FF +874.0 ps | met |
| Cells moved | 0 (ECO goal) | | 0 | met |
| Cells added, removed | | | 429 added (219 gates, 40 flops, 10 port buffers, 160 hold buffers), 14 removed | figures |
| Nets rerouted | at most 1,000 (ECO goal) | | 748 (305 release 1.0 nets with other wires, 87 of them moved by the router; 429 new; 14 removed) | met |
| Equivalence with the patched synthesis, RTL match | `signoff` | pass | pass | met |
| Bench, coverage, mutants on the patched RTL | `signoff` | | PASS; lines 99.0%, branches 97.0%; 93.3% and 100.0% of the mutants caught (survivors 19 and 22 as in release 1.0) | met |
| Clocks | port skew within 58.8 ps, clock pin slew 60 ps at TT | 38.5 ps, 53.7 ps | 39.5 ps, 55.5 ps | met |
| DRC (stock markers not judged), LVS | `signoff` | 0 (74,076 stock markers), pass | 0 (74,274 stock markers), pass | met |
| Static IR drop | 2% per rail | VDD 0.91%, VSS 1.58%, VDDA 0.02% | VDD 0.91%, VSS 1.58%, VDDA 0.02% | met |
| Power at TT | figure | 65.4 mW | 65.5 mW (estimate) | figure only |
| Cells | about 50,000 | 46,088 at synthesis, 52,484 placed | 46,070 at synthesis, 52,899 placed | met |
| Own checks | `doc/checks.rst` | 0 of 6 failed | 0 of 6 failed: scan 8 chains of 976 to 1,016 flops, idle 7.9%, SLVT 6.2%, utilization 52.8%, `core_clk` skew 138 ps at SS, sensor input hold +20 ps | met |
| Four-state run, gating check | no unknown control output, gating rules | pass | `XPROP PASS` on the patched RTL (this run); gating check pass (CI run of 57d2dd7) | met |
| Zero hysteresis against release 1.0 | `csr` and `tsense_ctrl` equal release 1.0's with hysteresis 0 | | `HYST0 PASS` by k-induction (`make eco1-formal` in this run, 25 s); `--bad` fails on a mutant | met |
| Abstract pins | equal to release 1.0's | | 1,557 of 1,557 equal (`eco/lef_pins.py`) | met |
| Hand-off views | built and read back | `readback: PASS` | `readback: PASS, 0 problems` (`make eco1-readback` in the clone of this run) | met |

Closed for release 1.1: both sign-offs from one clean-clone run, the own
checks on both databases, `--release` on the ECO database, the read-back
of its views and the ECO's two goals. Open, and weaknesses: chain 7
carries the 40 new flops, so the chains are 976 to 1,016 flops long instead
of 976 to 977; the zero-hysteresis proof covers `csr` and `tsense_ctrl`
one at a time, not the top level nor the crossing between them as one
design; the two clock-gate mutants of release 1.0 still survive in
`signoff` (caught by `make clock-gating`); and the hold figures rest on the
SRAMs' typical-only views, so they are estimates, as in release 1.0.

## Release 1.2

Release 1.2 is release 1.1 with three repairs of the RTL (`r12/README.rst`,
`runs/27_r12_repairs.rst`):

- a read or write of up to 2^24 - 1 bytes completes with up to 4,097
  pieces, since the piece index and counts are 13 bits wide;
- the host pathing error is SCT 3h, SC 70h (status field 15'h0370);
- two writes of 1 to `PATH_UP` in quick succession bring the path up.

Each repair has a test in the bench (`r12/tb.patch`) that fails on release
1.1's RTL and passes on release 1.2's, and release 1.2's cases are
`tests/cases_r12/`. The locked sources of releases 1.0 and 1.1 are
unchanged. Release 1.2 is implemented again from synthesis with the flow of
the power and area respin of release 1.1 (`flow/r12/config.mk`,
`flow/r12.mk`, results in the flow variant `r12`, attempts in
`runs/26_r12_respin.rst`). It keeps the outline, macro placement, pin
placement and power grid, and adds spare cells:

- the `core_clk` tree is built without dummy loads and with `BUFx4` and
  `BUFx6f` only, after the clock gates whose registers spread widest are
  split into copies near their registers, nested gates first
  (`flow/r12/gate_split.tcl`); after the tree, the builder's padding is
  taken out and late branches are lifted where no sink falls under the
  earliest one, a lift reaching 40 um or as far as the wire it replaces
  (`flow/r12/tree_trim.tcl`), and the same trim runs again on global
  routes, in a session of its own before the global route stage
  (`flow/r12/grt_trim.tcl`);
- no port balance hook; delay cells for the hold repair after the tree;
  scan chains stitched from release 1.2's own netlist and reordered along
  the tree; after the detailed route, a slew round that splits a net with a
  load pin within 10% of its slew limit (`flow/r12/slew_round.tcl`), then
  hold rounds that buffer endpoints and output ports under their margin;
  both route only their own nets;
- 49 groups of ten spare cells (`flow/r12/spares.tcl`).

Its sign-off configuration is `signoff/iosm_r12.toml` (the locked limits,
`signoff/iosm_common.toml`, and goals on standard-cell power, setup and
hold), and its own checks are the list `own-checks-r12`
(`doc/checks.rst`). `make signoff` now builds and signs off release 1.2
alone; `make signoff-1.1` builds and signs off releases 1.0 and 1.1 as
before. The inputs of release 1.0's and 1.1's stages are unchanged since
38cc3a4: between that commit and this one, of the files those stages read,
only `eco/eco1.mk` changed, by a new target of its own
(`eco1-restore-bad`), the Makefile includes `flow/r12.mk`, which sets
no exported variable, and its default target builds release 1.2's views.

Release 1.2 is signed off. `make signoff SIGNOFF_ARGS=--record` gave
`SIGNOFF PASS iosm_r12: 27 passed` on a database of 69e2e3e
(`runs/28_r12_tree.rst`). The stages up to the filled database came from
a clean-clone run of 648262c, whose flow is the same up to that stage. The
slew round, the hold rounds and everything after them ran from 69e2e3e in
another clone. The figures:

- slack 33 of 33: setup +48.6 ps at SS and hold +8.1 ps at FF;
- standard-cell power 12.979 mW at TT, against the respin's goal of at most
  13.21 mW (release 1.1: 14.68);
- the size check: 41,791 cells against 75,000;
- every other check of the specification passed, and nothing is pending.

`signoff run signoff/iosm_r12.toml --release` on the same database gave
`SIGNOFF PASS iosm_r12: 28 passed`, and `make r12-readback` read its views
back at the two-instance top (`readback: PASS, 0 problems`).

Eight of the nine own checks of release 1.2 pass. They include 48,997
placed cells without the 490 spares and 1,461 hold buffers. One of the
respin's targets fails: `core_clk` skew at SS is 64.9 ps, against 60. It is
open. The four-state run and the pin compare pass. The tree fix that got
there splits clock gates from the bottom up, and lets a trim lift reach as
far as the wire it replaces. It took the global route stage's hold buffers
from 1,247 to 62. A slew round ahead of the hold rounds splits the one net
that had missed the slew limit at FF by 1.7 ps.

Release 1.2 does not use the ECO stages of release 1.1 (`eco/cones.py`,
`eco/restore_wires.py`, `eco/rerouted.py`, `flow/eco1.tcl`,
`flow/eco1_hold.tcl`). They stay in the tree, outside the default target
and `make ci`, and `make signoff-1.1` runs them, as it did in the
clean-clone run of 38cc3a4 (`runs/25_release_run.rst`). Release 1.2's slew
and hold rounds use the ECO's route, report and procedure scripts
(`flow/eco1_route.tcl`, `flow/eco1_report.tcl`, `flow/eco1_procs.tcl`,
which places new cells with `eco/sites.py`).

## Documents

- `doc/spec.rst`: the specification, with clocking, resets, formats and units
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: review findings and the test or run covering each
- `doc/floorplan.rst`: outline sizing, macro rows and channels, power grid
- `doc/integration.rst`: notes for the DPU top, releases 1.1 and 1.2 included
- `eco/README.rst`: the release 1.1 ECO, its patches and stages
- `r12/README.rst`: release 1.2's RTL repairs and their tests, as patches
- `model/murphi/README.rst`: the Murphi models and what they leave out
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, Yosys with `read_slang`, SymbiYosys with Z3 (Debian package
`z3`), OpenSTA, Verilator, Icarus Verilog and Python 3. `make model` also needs Rumur, from the Debian package `rumur`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks (the test command): bench, coverage and mutants through `signoff`, the flow through global placement with its checks, `signoff --early` on the placed database, the RTL clock-gating check and the four-state run, the same function checks, gating check and four-state run on release 1.1's patched RTL, with its zero-hysteresis proof, `signoff validate` on release 1.2's configuration, and the function checks, gating check and four-state run on release 1.2's RTL |
| `make clock-gating` | the gating rules on the RTL, with watchers bound into the SRAM models and gate cells |
| `make function` | `signoff` on lock, design, bench, coverage and mutants |
| `make` | the flow to GDS and the hand-off views in `build/views/` (GDS, LEF abstract, netlist, SPEF, SDC, and a Liberty timing model per corner, each written in its own session from the SDC without `set_driving_cell`) |
| `make signoff` | release 1.2 alone: its flow to GDS (`make r12-final`), its views in `build/views_r12/`, the whole `signoff run signoff/iosm_r12.toml`, the own checks of release 1.2 (`own-checks-r12`), the four-state run of its RTL and its abstract pins against release 1.0's list (`eco/pins_r10.txt`); `SIGNOFF_ARGS=--record` writes its figures to `runs/signoff.csv` |
| `make signoff-1.1` | releases 1.0 and 1.1 as they were signed off: `make`, then the whole `signoff run signoff/iosm.toml` and the own checks of `doc/checks.rst` on release 1.0, then `signoff run signoff/iosm_eco1.toml`, the same own checks, the four-state run, the zero-hysteresis proof and the abstract pin compare on release 1.1; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` for both |
| `make readback` | the views read at a top of two instances: abstract pins against the GDS, each timing model with its SDC, the model against flat timing |
| `make -f flow/flow.mk synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final` | the flow, each stage restarting from the saved one before it |
| `make -f flow/flow.mk eco` | the routed ECO (`flow/eco.tcl`), which `route` runs before the name-only stage `flow/eco_names.tcl`; it refuses a database that already holds it |
| `make -f flow/flow.mk stage-timing IOSM_STAGE=5_1_grt` | timing of a saved stage in both modes at both corners |
| `make xprop` | four-state Icarus run of the top after reset |
| `make eco1-formal` | the k-induction proof that release 1.1 with hysteresis 0 matches release 1.0 in `csr` and `tsense_ctrl` (`tests/formal/hyst0/`) |
| `make model` | the two Murphi models (outside CI, a few minutes) |
| `make cases` | regenerates release 1.2's cases, `tests/cases_r12/`, from the reference model (`tests/cases/` holds those of releases 1.0 and 1.1, which differ in the pathing status) |
| `make eco1-function` | `signoff` on lock, design, bench, coverage and mutants of the patched RTL of release 1.1 (in `make ci`) |
| `make r12-src` | release 1.2's sources in `build/r12/src/`: release 1.1's patched copy with `r12/rtl.patch` and `r12/tb.patch` |
| `make r12-function`, `make r12-clock-gating`, `make r12-xprop` | the function checks through `signoff`, the gating check and the four-state run on release 1.2's RTL (in `make ci`) |
| `make eco1-clock-gating`, `make eco1-xprop` | the gating check and the four-state run on the patched RTL (in `make ci`) |
| `make eco1-final` | the release 1.1 ECO on release 1.0's routed database, through its stages in `eco/README.rst`, to its `6_final` |
| `make eco1-views`, `make eco1-readback` | release 1.1's views in `build/views_eco1/`, and their read-back at the two-instance top |
| `make eco1-picture` | `runs/routed_eco1.png`, the ECO's routed database with its new cells in red |
| `make r12-final` | release 1.2's flow (`flow/r12.mk`, variant `r12`), from the patched RTL to its `6_final`; `r12-place`, `r12-cts`, `r12-groute`, `r12-route`, `r12-hold` and `r12-slew` stop after their stage |
| `make r12-views`, `make r12-readback` | release 1.2's views in `build/views_r12/`, and their read-back at the two-instance top |
| `make r12-tree-picture` | `runs/tree_r12.png`, the `core_clk` tree of release 1.2 with its clock gates |
| `make -f scripts/checks.mk own-checks-r12 CHECKS_FINAL=build/flow/results/asap7/iosm/r12 CHECKS_DIR=build/checks_r12` | the own checks of release 1.2 with their limits (`doc/checks.rst`) |

Build results go to `build/`, which is not committed.
