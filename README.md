# IOSM

IOSM is the multipath I/O splitter and completion merger of the storage DPU's
NVMe-oF initiator. It takes parent commands from the host queue engine, cuts
them at stripe and maximum-transfer boundaries, spreads the pieces over
10 transport paths, merges the sub-completions, reissues pieces after a path
failure, and returns one completion per parent in submission order. It is one
flat ASAP7 block, `iosm`, at 850 MHz at SS, with about 50,000 cells, 17 SRAM
macros and a thermal sensor. The DPU carries two instances.

<img src="runs/routed.png" alt="routed design" width="240">

The design is **not signed off**. The RTL is frozen at commit 0902ff2, with
the outline in `doc/spec.rst` (RTL freeze). The second full pass took the
frozen RTL to a routed GDS, and `make signoff` ran in a fresh clone
(`runs/12_second_pass.rst`). The whole `signoff run` in both modes ended in
SIGNOFF FAIL: 21 checks pass, and setup (-9.4 ps at SS on one counter path),
hold (-6.6 ps at FF on the `sub_credit` inputs), slew, clock skew at the
ports and the RTL match stay open. The RTL match and the setup miss share
one cause, counter words for path indices that `PATHS` = 10 does not have,
which synthesis keeps. Their removal is the first RTL change after freeze;
a first try (2d9ea4f) removed the 798 flops but left names that the RTL match
cannot pair, and was reverted. Without those words `PATHS` = 10 gives about
44,800 cells, so the path count and the outline are to be chosen again
(`runs/paths_choice.rst`). Each miss is a row in `signoff/pending`
with its figure and cause. The routed ECO stage that was to repair the last
misses stopped in its detailed routing and is not part of the flow yet.

## Targets

Figures are from the release run of the second pass (`make signoff` in a
fresh clone of c92b46f, continued from d2a167c after the ECO stage was taken
out of the route target; `runs/12_second_pass.rst`), unless a row says
otherwise.

| Target | Specification | Measured | Run (commit) | Status |
| --- | --- | --- | --- | --- |
| Size | about 50,000 cells, `PATHS` 4 to 16 | 49,623 cells at synthesis with `PATHS` = 10, of them 798 flops for missing paths; 44,817 without them, 50,652 at `PATHS` = 14 | `signoff` size (d2a167c), `runs/paths_choice.rst` | open: path count to choose again |
| Issue rate | 1.0 a cycle | 1.0 | bench `test=workload` in `signoff` (d2a167c) | met |
| Merge rate | 1.0 a cycle | 1.0 | same | met |
| 1 MiB burst | at most 8 cycles | 8 | bench `test=latency` | met |
| First sub-command | at most 7 cycles | 4 | bench `test=latency` | met |
| Release | at most 8 cycles | 6 | bench `test=latency` | met |
| Bench, coverage, mutants | `signoff` function checks, 90% of lines and branches | PASS; lines 98.98%, branches 96.92%; 27 of 30 and 20 of 20 mutants caught | `signoff` (d2a167c); coverage also in `make ci` | met |
| Gate-level runs | every run on both netlists | 24 of 24 items pass | `signoff` gatesim | met |
| Setup, `func` | no negative slack at 1.176 ns | SS -9.4 ps (TNS -21.8 ps, 3 endpoints), TT +216.2 ps, FF +290.5 ps | `signoff` slack | open |
| Setup, `shift` | 10 ns | SS +791.0 ps, TT +896.8 ps, FF +954.5 ps | same | met |
| Hold, `func` | no negative slack | SS +9.5 ps, TT +3.8 ps, FF -6.6 ps (TNS -45.0 ps, 24 endpoints) | same | open |
| Hold, `shift` | no negative slack | SS +9.5 ps, TT +3.8 ps, FF -6.6 ps (TNS -40.4 ps, 15 endpoints) | same | open |
| Slew | Liberty and SDC limits | 1 pin over at SS (0.3223 ns), 37 at FF (0.3365 ns), both modes | `signoff` electrical | open |
| Clocks | skew and slew rules | port register skew 75.2 ps against 58.8 ps; one clock pin at 61.5 ps against 60 ps at TT | `signoff` clocks | open |
| Routing | no router marker, open or short | 0 markers, no open or short; global-route overflow 3 at the sensor pin bars | `signoff` routing, `5_1_grt.log` | met |
| DRC | the flow's KLayout deck | 0 violations (76,439 markers in 15 rules that stock blocks break too are not judged) | `signoff` drc | met |
| LVS, grid, placement, macros, corners, parasitics | `signoff` | pass | `signoff` | met |
| Static IR drop | 2% per rail | VDD 1.20%, VSS 1.60%, VDDA 0.02% | `signoff` ir | met |
| Power | `signoff` workload at TT | 63.7 mW, of it 50.8 mW in macros (estimate: SRAMs at 1.5 mW) | `signoff` power | figure only |
| Outline | 1.6 times taller than wide at 53% | die 152.334 x 242.46 um (36,935 um2), core 150.174 x 240.3 um | `doc/floorplan.rst` | met |
| Utilization | 53% routed | 52.1% of the core (cells 7,466 um2, taps, macros 11,105 um2) | `scripts/utilization.py` on `6_final` | met (target 53 within 3 points) |
| SLVT share | at most 32% | 4.4% of 54,201 cells | `scripts/vt_share.py` on `6_final` | met |
| Scan | 8 balanced chains | 8 chains of 1,077 flops shift 256 bits each | `scripts/scan_shift_sim.py` on `6_final` | met |
| Idle power | under 15% of full load | 6.9% (1.213 over 17.619 mW of standard cells at TT) | `scripts/power_ratio.py` on `6_final` | met |
| Clock trees | skew and insertion per tree | `core_clk` insertion 449 to 583 ps at SS, skew 134 ps (103 ps at FF), SRAM clock pins 467 to 559 ps; `fabric_clk` skew 30 ps, `ref_clk` 27 ps | `scripts/clock_report.py` on `6_final` | figures |
| Sensor pins | setup and hold at both corners | worst input hold +11 ps, capture hold +1,753 ps, setup over 7.6 ns at SS and FF | `scripts/sensor_pins.py` on `6_final` | met |
| Equivalence | final netlist against `files.synth` | pass | `signoff` equiv | met |
| Structure, crossings | `signoff` | pass, with 317 constant outputs, 413 unread inputs and 12 crossing entries listed | `signoff` structure, crossings | met |
| RTL match | `signoff` | 220 of 7,852 registers and 264 of 2,075 macro inputs differ; synthesis keeps 798 flops for path indices 10 to 15 that the RTL does not have (`runs/12_second_pass.rst`) | `signoff` rtl | open, RTL change to make |
| Record | `runs/signoff.csv` | written by this run with `--record` | `signoff` record | met from the next run |
| Pin edges, keep-outs, layers | plan | pass | `scripts/check_floorplan.py` in `make ci` | met on the placed design |
| Murphi models | ordering and replay rules | no error; each fault switch gives its counterexample | `make model` | met |

Every timing figure rests on the SRAMs' typical-only views with a 10%
derate, and power and IR drop on the SRAMs at 1.5 mW each.

## Documents

- `doc/spec.rst`: the specification, with clocking, resets, formats and units
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: review findings and the test or run covering each
- `doc/floorplan.rst`: outline sizing, macro rows and channels, power grid
- `doc/integration.rst`: notes for the DPU top
- `model/murphi/README.rst`: the Murphi models and what they leave out
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog and
Python 3. `make model` also needs Rumur, from the Debian package `rumur`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks (the test command): bench, coverage and mutants through `signoff`, the flow through global placement with its checks, `signoff --early` on the placed database, and the four-state run |
| `make function` | `signoff` on lock, design, bench, coverage and mutants |
| `make` | the flow to GDS and the hand-off views in `build/views/` (GDS, LEF abstract, netlist, SPEF, SDC, and a Liberty timing model per corner, each written in its own session from the SDC without `set_driving_cell`) |
| `make signoff` | `make`, then the whole `signoff run signoff/iosm.toml` and the own checks of `doc/checks.rst`; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make -f flow/flow.mk synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final` | the flow, each stage restarting from the saved one before it |
| `make -f flow/flow.mk eco` | the routed ECO (`flow/eco.tcl`); it stops in its detailed routing so far and is not part of `route` |
| `make -f flow/flow.mk stage-timing IOSM_STAGE=5_1_grt` | timing of a saved stage in both modes at both corners |
| `make xprop` | four-state Icarus run of the top after reset |
| `make model` | the two Murphi models (outside CI, a few minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Build results go to `build/`, which is not committed.
