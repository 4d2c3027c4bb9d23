# IOSM

IOSM is the multipath I/O splitter and completion merger of the storage DPU's
NVMe-oF initiator. It takes parent commands from the host queue engine, cuts
them at stripe and maximum-transfer boundaries, spreads the pieces over
10 transport paths, merges the sub-completions, reissues pieces after a path
failure, and returns one completion per parent in submission order. It is one
flat ASAP7 block, `iosm`, at 850 MHz at SS, with about 50,000 cells, 17 SRAM
macros and a thermal sensor. The DPU carries two instances.

<img src="runs/routed.png" alt="routed design" width="240">

The block is not signed off at the current commit. The release run, one
`make signoff SIGNOFF_ARGS=--record` from a clean clone of 503298b with the
routed ECO inside `route` (2 h 30 min at 8 threads, `runs/19_release_run.rst`),
ended one check short of SIGNOFF PASS: the port register skew of `core_clk`
at SS was 69.5 ps against 58.8 ps. Its netlist checks first stopped on a net
that shared its name with a cell of the ECO; the name-only stage
`flow/eco_names.tcl` now runs at the end of `route`, and on the renamed
database every other check passed. The port-skew miss is the one row of
`signoff/pending`. A balancing step after the tree (`flow/hooks/port_balance.tcl`)
is in the flow and has been judged only at the tree stage. The last
signed-off database is the third pass (`runs/14_third_pass.rst`, ECO of
4db8326), which still has the sensor's first pin shapes.

The RTL was frozen at commit 0902ff2, and two RTL changes were made since
under the freeze rule (`doc/spec.rst`, RTL freeze).

## Targets

Figures are from the release run of 503298b, `signoff` on the renamed
database (`runs/19_release_run.rst`), unless a row says otherwise.

| Target | Specification | Measured | Run (commit) | Status |
| --- | --- | --- | --- | --- |
| Size | about 50,000 cells, `PATHS` 4 to 16 | 46,088 cells at synthesis and 51,659 placed cells after scan, trees, repair and ECO, with `PATHS` = 10 | `signoff` size, `scripts/vt_share.py` (503298b), `runs/paths_choice.rst` | met |
| Issue rate | 1.0 a cycle | 1.0 | bench `test=workload` in `signoff` | met |
| Merge rate | 1.0 a cycle | 1.0 | same | met |
| 1 MiB burst | at most 8 cycles | 8 | bench `test=latency` | met |
| First sub-command | at most 7 cycles | 4 | bench `test=latency` | met |
| Release | at most 8 cycles | 6 | bench `test=latency` | met |
| Bench, coverage, mutants | `signoff` function checks, 90% of lines and branches | PASS; lines 99.0%, branches 97.0%; 28 of 30 and 20 of 20 mutants caught | `signoff`; also in `make ci` | met |
| Clock gating | SRAM clocked only with an access, `SE` low with `scan_mode` 0 | 12 of 12 runs pass on the RTL | `make clock-gating` (RTL only, in `make ci`) | met on RTL |
| Gate-level runs | every run on both netlists | pass | `signoff` gatesim | met |
| Setup, `func` | no negative slack at 1.176 ns | SS +34.6 ps, TT +222.3 ps, FF +292.2 ps; TNS 0 | `signoff` slack | met |
| Setup, `shift` | 10 ns | SS +636.2 ps, TT +786.5 ps, FF +871.6 ps | same | met |
| Hold, `func` | no negative slack | SS +12.6 ps, TT +9.0 ps, FF +3.6 ps; TNS 0 | same | met |
| Hold, `shift` | no negative slack | SS +12.6 ps, TT +9.0 ps, FF +5.1 ps | same | met |
| Slew, capacitance | Liberty and SDC limits | 0 pins over; worst slew 0.2865 ns at SS against 0.32 ns | `signoff` electrical | met |
| Clocks | port register skew within 5% of the period, clock pin slew | `core_clk` port skew 69.5 ps at SS against 58.8 ps (222 of 1,099 registers over), 49.3 ps at TT, 38.0 ps at FF; clock pin slew 56.1 ps against 60 ps at TT | `signoff` clocks | missed at SS, pending |
| Routing | no router marker, open or short, no global-route overflow | 0 markers, no open or short; global-route overflow 0 | `signoff` routing, `5_1_grt.log` | met |
| DRC | the flow's KLayout deck | 0 violations (74,280 markers in rules that stock blocks break too are not judged) | `signoff` drc | met |
| LVS, grid, placement, macros, corners, parasitics, equivalence, RTL match | `signoff` | pass; 19 of 26,278 RTL-match points rest on 20,000 random cycles (`cutter.distance_bytes`) | `signoff` | met |
| Static IR drop | 2% per rail | VDD 0.91%, VSS 1.58%, VDDA 0.02% | `signoff` ir | met |
| Power | `signoff` workload at TT | 65.3 mW (estimate: SRAMs at 1.5 mW each) | `signoff` power | figure only |
| Outline | die at most 35,805 um2, 1.6 times taller than wide at 53% | die 150.012 x 238.68 um (35,805 um2), core 147.852 x 236.52 um | `signoff` goals, `doc/floorplan.rst` | met |
| Utilization | 53% routed | 52.5% of the core | `scripts/utilization.py` on `6_final` | met (53 within 3 points) |
| SLVT share | at most 32% | 6.2% of 51,659 cells | `scripts/vt_share.py` | met |
| Scan | 8 balanced chains | 8 chains of 976 or 977 flops shift 256 bits each | `scripts/scan_shift_sim.py` | met |
| Idle power | under 15% of full load | 8.0% (1.544 over 19.415 mW of standard cells at TT) | `scripts/power_ratio.py` | met |
| Clock trees | skew and insertion per tree | `core_clk` skew 129 ps at SS and 74 ps at FF, `fabric_clk` 28 ps, `ref_clk` 37 ps at SS | `scripts/clock_report.py` | figures |
| Sensor pins | setup and hold at SS and FF | worst input hold +10 ps, capture hold +1,736 ps, input setup +8,898 ps, capture setup +7,691 ps | `scripts/sensor_pins.py` | met |
| Structure, crossings | `signoff` | pass, with 317 constant outputs, 413 unread inputs and 12 crossing entries listed | `signoff` structure, crossings | met |
| Pin edges, keep-outs, layers | plan | pass | `scripts/check_floorplan.py` in `make ci` | met on the placed design |
| Hand-off views | GDS, abstract, timing models, netlist, SPEF, SDC, sensor views | built from the release database and read back at a two-instance top | `make views`, `make readback` (`runs/16_views_readback.rst`) | built; not released |
| Murphi models | ordering and replay rules | no error; each fault switch gives its counterexample | `make model` | met |

Every timing figure rests on the SRAMs' typical-only views with a 10%
derate, and power and IR drop on the SRAMs at 1.5 mW each, so those figures
are estimates. Release 1.0 is not declared: `signoff run --release` needs a
passing run.

Known weaknesses and open items:

- Port register skew of `core_clk` at SS misses by 10.7 ps. The new
  balancing step reduced the spread of the port registers at the tree stage
  from 109 ps to 80 ps by the flow's own arrivals, but no routed run has
  taken it yet.
- Hold at FF is +3.6 ps. Flat timing of a top can read hold inside a block
  a few picoseconds worse than the block alone, so the DPU top must check
  these paths flat (`doc/integration.rst`). The timing model reads hold at
  the ports better than flat timing, by up to 75 ps at the AHB outputs.
- Two mutants survive in `signoff`: two clock gates stuck open, which no
  port shows. `make clock-gating` catches both on the RTL, outside the
  sign-off testbench.
- 19 of the RTL match's compare points rest on random simulation, not on a
  proof.
- The tree stage adds about 3,800 hold buffers, spread over port inputs,
  SRAM inputs and register paths with no dominant cause
  (`runs/15_holds_and_exceptions.rst`). Reordering the scan chains by tree
  branch would save about 11% of them and is not in the flow.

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
| `make ci` | the landing checks (the test command): bench, coverage and mutants through `signoff`, the flow through global placement with its checks, `signoff --early` on the placed database, the RTL clock-gating check and the four-state run |
| `make clock-gating` | the gating rules on the RTL, with watchers bound into the SRAM models and gate cells |
| `make function` | `signoff` on lock, design, bench, coverage and mutants |
| `make` | the flow to GDS and the hand-off views in `build/views/` (GDS, LEF abstract, netlist, SPEF, SDC, and a Liberty timing model per corner, each written in its own session from the SDC without `set_driving_cell`) |
| `make signoff` | `make`, then the whole `signoff run signoff/iosm.toml` and the own checks of `doc/checks.rst`; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make readback` | the views read at a top of two instances: abstract pins against the GDS, each timing model with its SDC, the model against flat timing |
| `make -f flow/flow.mk synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final` | the flow, each stage restarting from the saved one before it |
| `make -f flow/flow.mk eco` | the routed ECO (`flow/eco.tcl`), which `route` runs before the name-only stage `flow/eco_names.tcl`; it refuses a database that already holds it |
| `make -f flow/flow.mk stage-timing IOSM_STAGE=5_1_grt` | timing of a saved stage in both modes at both corners |
| `make xprop` | four-state Icarus run of the top after reset |
| `make model` | the two Murphi models (outside CI, a few minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Build results go to `build/`, which is not committed.
