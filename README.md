# IOSM

IOSM is the multipath I/O splitter and completion merger of the storage DPU's
NVMe-oF initiator. It takes parent commands from the host queue engine, cuts
them at stripe and maximum-transfer boundaries, spreads the pieces over
10 transport paths, merges the sub-completions, reissues pieces after a path
failure, and returns one completion per parent in submission order. It is one
flat ASAP7 block, `iosm`, at 850 MHz at SS, with about 50,000 cells, 17 SRAM
macros and a thermal sensor. The DPU carries two instances.

<img src="runs/routed.png" alt="routed design" width="240">

The design is **not signed off**. The RTL, testbench and models are complete
and pass their checks. A first full pass took the design at full size to a
routed GDS (`runs/10_detailed_route.rst`): setup is met in both modes at both
corners, and the sign-off groups were run one at a time on it. The misses
are listed in `signoff/pending`, one row each. RTL freeze is not declared:
the routed database was built from the RTL before the hand-back fix of
commit 0902ff2, and the flow must run again from synthesis.

## Targets

| Target | Specification | Measured | Run (commit) | Status |
| --- | --- | --- | --- | --- |
| Size | about 50,000 cells, `PATHS` 4 to 16 | 49,962 cells at synthesis with `PATHS` = 10 (41,979 at 8) | `runs/paths_choice.rst` (88f2658) | met |
| Issue rate | 1.0 a cycle | 1.0000 | bench `test=workload` (4eac926) | met on RTL |
| Merge rate | 1.0 a cycle | 1.0000 | bench `test=workload` (4eac926) | met on RTL |
| 1 MiB burst | at most 8 cycles | 8 | bench `test=latency` (4eac926) | met on RTL |
| First sub-command | at most 7 cycles | 4 | bench `test=latency` (4eac926) | met on RTL |
| Release | at most 8 cycles | 7 | bench `test=latency` (4eac926) | met on RTL |
| Bench, coverage, mutants | `signoff` function checks | PASS; lines 98.98%, branches 96.92%; mutants 27 of 30 and 20 of 20 | `make function` (4eac926) | met |
| Core clock at SS | 850 MHz (1.176 ns) | routed, extracted: setup WNS +15.1 ps func at SS, +281.7 ps at FF; shift +792 ps | `signoff --only timing` on `6_final`, `runs/10_detailed_route.rst` (a2ca176, 10 paths) | met on the first routed pass |
| Hold | no negative slack | -14.9 ps at SS, -12.4 ps at FF (`sub_credit[9]`), 33 endpoints at FF | same | open |
| Slew | Liberty and SDC limits | 27 pins over at SS, worst 0.335 ns against 0.32 | same | open |
| Routing | no router marker, open or short | 2 M4 spacing markers at the stacked table macros, no open or short | `signoff --only layout` | open |
| Outline | 1.6 times taller than wide at 53% | core 150.174 x 240.3 um, 52.3% routed | `doc/floorplan.rst`, `scripts/utilization.py` on `6_final` | met |
| SLVT share | at most 32% | 4.2% routed | `scripts/vt_share.py` on `6_final` | met |
| Scan | 8 balanced chains | 8 chains of 1,076 and 1,077 flops shift | `scripts/scan_shift_sim.py` on `6_final` | met |
| LVS, grid, placement, macros | `signoff` | pass | `signoff --only layout`, `--only decks` | met |
| Idle power | under 15% of full load | 7.4% on the clock-tree database with placement parasitics | `scripts/power_ratio.py` on `4_cts` | estimate, final open |
| Sensor pins | setup and hold at both corners | worst hold slack +15 ps at FF, placement parasitics | `scripts/sensor_pins.py` on `4_cts` | estimate, final open |
| Static IR drop | 2% per rail | VSS 11.4%, VDD 8.6% (estimate: SRAMs at 1.5 mW each) | `signoff --only power,ir` on `6_final` | open |
| DRC | `signoff` (the flow's KLayout deck) | pass | `signoff --only decks` on `6_final` | met |
| Equivalence | final netlist against `files.synth` | pass, after the net rename ECO (`flow/eco_names.tcl`) | `signoff --only logic` | met |
| Structure, crossings | `signoff` | 317 constant outputs and 413 unread inputs not yet listed; 169 crossings with no entry | `signoff --only logic` | open |
| Power | `signoff` workload at TT | 63.6 mW, of it 50.8 mW in macros (estimate) | `signoff --only power` on `6_final` | figure only |
| RTL match | `signoff` | 2,158 registers differ: the layout predates 0902ff2 | `signoff --only logic` | open |
| Pin edges, keep-outs, layers | plan | pass | `scripts/check_floorplan.py` in `make ci` | met on the placed design |
| Murphi models | ordering and replay rules | no error; each fault switch gives its counterexample | `make model` | met |

Figures marked as estimates rest on placement parasitics, and every timing
figure rests on the SRAMs' typical-only views with a 10% derate.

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
| `make -f flow/flow.mk synth`, `floorplan`, `place` | the flow, each stage restarting from the saved one before it |
| `make xprop` | four-state Icarus run of the top after reset |
| `make model` | the two Murphi models (outside CI, a few minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Build results go to `build/`, which is not committed.
