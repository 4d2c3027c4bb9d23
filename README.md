# IOSM

IOSM is the multipath I/O splitter and completion merger of the storage DPU's
NVMe-oF initiator. It takes parent commands from the host queue engine, cuts
them at stripe and maximum-transfer boundaries, spreads the pieces over
10 transport paths, merges the sub-completions, reissues pieces after a path
failure, and returns one completion per parent in submission order. It is one
flat ASAP7 block, `iosm`, at 850 MHz at SS, with about 50,000 cells, 17 SRAM
macros and a thermal sensor. The DPU carries two instances.

<img src="runs/routed.png" alt="routed design" width="240">

The third full pass is signed off: `signoff run signoff/iosm.toml` ended in
SIGNOFF PASS (27 checks passed, the rest not applicable), and the project's
own checks passed (`runs/14_third_pass.rst`). The RTL was frozen at commit
0902ff2. Two RTL changes were made since, under the freeze rule
(`doc/spec.rst`, RTL freeze). The register arrays indexed by path and queue
numbers are packed, which the RTL match called for and which removed 798
flops for path numbers that `PATHS` = 10 does not have, and the clock gates
are ICGx2. The outline was derived again from the new netlist. The signed-off
database was built in two runs. The release run (`make signoff` in a fresh
clone of 4db8326) took the RTL to a routed GDS, and its own sign-off missed
hold by 8.9 ps at FF and slew on the far loads of one net. The routed ECO
stage (`flow/eco.tcl`, files of ab9c42b) then repaired both on that routed
database, and `make signoff` ran on its result. The route target has called
the ECO since then, and a whole run from a clean clone with it (about 3
hours at 8 threads) has not been made. `signoff/pending` is empty.

## Targets

Figures are from the sign-off of the ECO's database (`runs/14_third_pass.rst`),
unless a row says otherwise.

| Target | Specification | Measured | Run (commit) | Status |
| --- | --- | --- | --- | --- |
| Size | about 50,000 cells, `PATHS` 4 to 16 | 46,088 cells at synthesis and 50,476 placed cells after scan, trees, repair and ECO, with `PATHS` = 10 | `signoff` size and placement (4db8326, ECO of ab9c42b), `runs/paths_choice.rst` | met |
| Issue rate | 1.0 a cycle | 1.0 | bench `test=workload` in `signoff` | met |
| Merge rate | 1.0 a cycle | 1.0 | same | met |
| 1 MiB burst | at most 8 cycles | 8 | bench `test=latency` | met |
| First sub-command | at most 7 cycles | 4 | bench `test=latency` | met |
| Release | at most 8 cycles | 6 | bench `test=latency` | met |
| Bench, coverage, mutants | `signoff` function checks, 90% of lines and branches | PASS; lines 99.0%, branches 97.0%; 27 of 30 and 20 of 20 mutants caught | `signoff`; coverage also in `make ci` | met |
| Gate-level runs | every run on both netlists | 24 of 24 items pass | `signoff` gatesim | met |
| Setup, `func` | no negative slack at 1.176 ns | SS +13.1 ps, TT +216.2 ps, FF +287.5 ps; TNS 0 | `signoff` slack | met |
| Setup, `shift` | 10 ns | SS +685.1 ps, TT +832.7 ps, FF +911.9 ps | same | met |
| Hold, `func` | no negative slack | SS +14.1 ps, TT +12.1 ps, FF +4.7 ps; TNS 0 | same | met |
| Hold, `shift` | no negative slack | SS +14.1 ps, TT +12.1 ps, FF +4.7 ps | same | met |
| Slew, capacitance | Liberty and SDC limits | 0 pins over; worst slew 0.3082 ns at SS against 0.32 ns | `signoff` electrical | met |
| Clocks | skew and slew rules | port register skew 41.1 ps against 58.8 ps at SS; clock pin slew 40.6 ps against 60 ps at TT | `signoff` clocks | met |
| Routing | no router marker, open or short | 0 markers, no open or short; global-route overflow 4 at the sensor pin bars | `signoff` routing, `5_1_grt.log` (4db8326) | met |
| DRC | the flow's KLayout deck | 0 violations (74,371 markers in rules that stock blocks break too are not judged) | `signoff` drc | met |
| LVS, grid, placement, macros, corners, parasitics | `signoff` | pass | `signoff` | met |
| Static IR drop | 2% per rail | VDD 0.91%, VSS 1.58%, VDDA 0.02% | `signoff` ir | met |
| Power | `signoff` workload at TT | 65.0 mW, of it 50.8 mW in macros (estimate: SRAMs at 1.5 mW) | `signoff` power | figure only |
| Outline | 1.6 times taller than wide at 53% | die 150.012 x 238.68 um (35,805 um2), core 147.852 x 236.52 um | `doc/floorplan.rst` | met |
| Utilization | 53% routed | 52.2% of the core (cells 6,947 um2, taps 210 um2, macros 11,105 um2) | `scripts/utilization.py` on `6_final` | met (target 53 within 3 points) |
| SLVT share | at most 32% | 6.4% of 50,476 cells | `scripts/vt_share.py` on `6_final` | met |
| Scan | 8 balanced chains | 8 chains of 976 or 977 flops shift 256 bits each | `scripts/scan_shift_sim.py` on `6_final` | met |
| Idle power | under 15% of full load | 7.9% (1.496 over 19.035 mW of standard cells at TT) | `scripts/power_ratio.py` on `6_final` | met |
| Clock trees | skew and insertion per tree | `core_clk` insertion 427 to 505 ps at SS, skew 78 ps (52 ps at FF), SRAM clock pins 440 to 477 ps; `fabric_clk` skew 19 ps, `ref_clk` 28 ps | `scripts/clock_report.py` on `6_final` | figures |
| Sensor pins | setup and hold at both corners | worst input hold +11 ps, capture hold +1,751 ps, input setup +8,878 ps and capture setup +7,667 ps over SS and FF | `scripts/sensor_pins.py` on `6_final` | met |
| Equivalence | final netlist against `files.synth` | pass | `signoff` equiv | met |
| Structure, crossings | `signoff` | pass, with 317 constant outputs, 413 unread inputs and 12 crossing entries listed | `signoff` structure, crossings | met |
| RTL match | `signoff` | pass; 19 of 26,278 compare points rest on 20,000 random cycles (`cutter.distance_bytes`) | `signoff` rtl | met |
| Record | `runs/signoff.csv` | written by this run with `--record` | `signoff` record | met |
| Pin edges, keep-outs, layers | plan | pass | `scripts/check_floorplan.py` in `make ci` | met on the placed design |
| Murphi models | ordering and replay rules | no error; each fault switch gives its counterexample | `make model` | met |

Every timing figure rests on the SRAMs' typical-only views with a 10%
derate, and power and IR drop on the SRAMs at 1.5 mW each.

Known weaknesses, none of them a failing check:

- Hold at FF is +4.7 ps. Flat timing of a top can read hold inside a block
  a few picoseconds worse than the block alone, so the DPU top should check
  these paths flat.
- Three mutants survive: two clock gates stuck open (an SRAM group's enable,
  and `scan_mode` at a gate's `SE`), which the shared RTL and gate-level
  bench cannot see, and one in the tag pool's serve order, which the
  specification leaves free.
- Global routing keeps 4 overflows at the west end of the sensor's M6 pin
  bars, which detailed routing clears.
- 19 of the RTL match's compare points (`cutter.distance_bytes`) rest on
  random simulation, not on a proof.
- The sign-off run was made on the ECO of the release run's routed
  database; the whole flow with the ECO in `route` has not run from a clean
  clone.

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
| `make -f flow/flow.mk eco` | the routed ECO (`flow/eco.tcl`), which `route` runs last; it refuses a database that already holds it |
| `make -f flow/flow.mk stage-timing IOSM_STAGE=5_1_grt` | timing of a saved stage in both modes at both corners |
| `make xprop` | four-state Icarus run of the top after reset |
| `make model` | the two Murphi models (outside CI, a few minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Build results go to `build/`, which is not committed.
