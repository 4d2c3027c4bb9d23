#!/usr/bin/env python3
"""Scan shift through every chain of an iosm netlist, chains traced from scan_out back to scan_in."""

import argparse
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import (RESULTS, CheckError, cell_models, macro_liberty, masters_of,  # noqa: E402
                         readable_copy, run, verilate)

CHAINS = 8
COMPARED_BITS = 256
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
LOCKUP_LATCHES = ("DLL", "DHL")
SCAN_FLOPS = ("SDF",)
CONSTANTS = {"0", "1", "x", "z"}


def netlist_json(netlist, cells, work):
    """The netlist as Yosys reads it, every cell a black box with pin directions from its Liberty."""
    macros = [m for m, pins in masters_of(netlist).items() if pins and not m.endswith(("_L", "_SL"))]
    script = Path(work) / "read_netlist.ys"
    design = Path(work) / "netlist.json"
    script.write_text("".join(f"read_liberty -lib -ignore_miss_func {lib}\n"
                              for lib in cells["liberty"] + macro_liberty(macros, "SS"))
                      + f"read_verilog -lib {cells['physical']}\n"
                      + f"read_verilog {netlist}\nhierarchy -top iosm\nwrite_json {design}\n")
    run(["yosys", "-q", "-s", str(script)], Path(work) / "read_netlist.log", 900)
    return json.loads(design.read_text())["modules"]["iosm"]


def trace_chains(module):
    """Walk from each scan_out bit back to scan_in, through buffers, inverters and lockup latches."""
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", f"{name}[{index}]" if len(port["bits"]) > 1 else name)
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = ("cell", name)

    chains = []
    for index in range(CHAINS):
        bit = module["ports"]["scan_out"]["bits"][index]
        flops, latches, inversions, seen, broken = [], [], 0, set(), None
        while broken is None:
            if bit in CONSTANTS:
                broken = "left open" if bit == "z" else f"tied to {bit}"
                break
            kind, name = drivers.get(bit, (None, None))
            if kind is None:
                broken = "reaches an undriven net"
            elif kind == "port":
                if name != f"scan_in[{index}]":
                    broken = f"reaches port {name}"
                break
            elif name in seen:
                broken = f"loops at {name}"
            else:
                seen.add(name)
                cell = module["cells"][name]
                master = cell["type"]
                pins = cell["connections"]
                if master.startswith(SCAN_FLOPS):
                    flops.append(name)
                    inversions += 1
                    bit = (pins.get("SI") or ["z"])[0]
                elif master.startswith(BUFFERS):
                    bit = (pins.get("A") or ["z"])[0]
                elif master.startswith(INVERTERS):
                    inversions += 1
                    bit = (pins.get("A") or ["z"])[0]
                elif master.startswith(LOCKUP_LATCHES):
                    latches.append(name)
                    bit = (pins.get("D") or ["z"])[0]
                else:
                    broken = f"reaches {master} {name}"
        if broken and flops:
            broken += f" behind {flops[-1]}"
        chains.append({"flops": flops[::-1], "latches": latches[::-1], "parity": inversions % 2, "broken": broken})
    scan_flops = {n for n, c in module["cells"].items() if c["type"].startswith(SCAN_FLOPS)}
    return chains, scan_flops


def listed_differences(chains, path):
    """Where the traced chains differ from the chain list that the stitching step wrote."""
    with open(path) as listing:
        listed = {c["chain"]: c for c in json.load(listing)["chains"]}
    differences = []
    for index, chain in enumerate(chains):
        entry = listed.get(index)
        if entry is None:
            differences.append(f"chain {index} is not in {path}")
            continue
        flops = [c["name"] for c in entry["cells"] if c["kind"] == "flop"]
        latches = [c["name"] for c in entry["cells"] if c["kind"] != "flop"]
        if flops != chain["flops"] or latches != chain["latches"] or bool(entry["inverted"]) != bool(chain["parity"]):
            differences.append(f"chain {index} differs from {path} ({len(flops)} flops, "
                               f"{len(latches)} lockups listed)")
    return differences


def harness(module, patterns, cycles, path):
    """Shift mode: scan_mode and scan_en high, all three clocks from one 10 ns source."""
    clocks = {"core_clk", "fabric_clk", "ref_clk"}
    held = {"scan_mode": "1'b1", "scan_en": "1'b1", "core_rst_n": "1'b1", "fabric_rst_n": "1'b1",
            "ref_rst_n": "1'b1", "scan_in": "scan_in"}
    connections = []
    for name, port in module["ports"].items():
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif port["direction"] == "input":
            connections.append(f".{name}({held.get(name, '0')})")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        else:
            connections.append(f".{name}()")
    rows = ",\n".join(f"    {CHAINS}'b" + "".join(str(p[k]) for p in reversed(patterns))
                      for k in range(cycles))
    ports = ",\n    ".join(connections)
    path.write_text(f"""`timescale 1ns / 1ps
module scan_shift_harness;
  logic clock = 1'b0;
  logic [{CHAINS - 1}:0] scan_in = '0;
  wire [{CHAINS - 1}:0] scan_out;
  logic [{CHAINS - 1}:0] pattern [0:{cycles - 1}] = '{{
{rows}
  }};

  iosm dut (
    {ports}
  );

  always #5 clock = ~clock;

  initial begin
    for (int k = 0; k < {cycles}; k++) begin
      scan_in = pattern[k];
      @(negedge clock);
      $display("SHIFT %b", scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")


def arrival(observed, pattern, length, parity):
    """Mismatches at the expected offset, and the offset and parity where the pattern really shows."""
    def misses(offset, flip):
        return sum(observed[offset + k - 1] != pattern[k] ^ flip for k in range(COMPARED_BITS))

    def matches(offset, flip):
        return all(observed[offset + k - 1] == pattern[k] ^ flip for k in range(COMPARED_BITS))

    expected = misses(length, parity) if length else None
    for offset in range(1, len(observed) - COMPARED_BITS + 2):
        for flip in (0, 1):
            if matches(offset, flip):
                return expected, (offset, flip)
    return expected, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=f"{RESULTS}/6_final.v")
    parser.add_argument("--chains", default=f"{RESULTS}/scan_chains.json",
                        help="chain list of the stitching step, or none")
    parser.add_argument("--work", default="build/checks/scan_shift_sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-spread", type=int, metavar="N",
                        help="also fail when the longest and shortest chains differ by more than N flops")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        if not Path(args.netlist).is_file():
            raise CheckError(f"no netlist {args.netlist}")
        cells = cell_models(args.netlist, work)
        netlist = readable_copy(args.netlist, work)
        module = netlist_json(netlist, cells, work)
        chains, scan_flops = trace_chains(module)
        if args.chains != "none" and not Path(args.chains).is_file():
            raise CheckError(f"no chain list {args.chains}")

        lengths = [len(c["flops"]) for c in chains if not c["broken"]]
        cycles = max(lengths + [len(scan_flops) // CHAINS]) * 2 + COMPARED_BITS
        generator = random.Random(args.seed)
        patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
        source = work / "scan_shift_harness.sv"
        harness(module, patterns, cycles, source)
        binary = verilate("scan_shift_harness", [source, netlist] + cells["models"], work,
                          work / "build.log", 1800)
        run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], work / "run.log", 600)
        lines = [line.split()[1] for line in (work / "run.log").read_text().splitlines()
                 if line.startswith("SHIFT ")]
        if not lines or lines[-1] != "DONE" or len(lines) != cycles + 1:
            raise CheckError(f"shift run ended early (log {work / 'run.log'})")
        observed = [[int(line[CHAINS - 1 - i]) for line in lines[:-1]] for i in range(CHAINS)]
    except CheckError as error:
        print(f"scan_shift_sim: FAIL, could not run: {error}")
        return 1

    # one line per chain, then the verdict
    problems = []
    with open(work / "chains.txt", "w") as listing:
        for index, chain in enumerate(chains):
            length = len(chain["flops"])
            missed, found = arrival(observed[index], patterns[index], 0 if chain["broken"] else length,
                                    chain["parity"])
            seen = f"pattern arrives after {found[0]} cycles, {'inverted' if found[1] else 'true'}" \
                if found else "pattern never arrives"
            if chain["broken"]:
                problems.append(f"chain {index} {chain['broken']}, {seen}")
            elif missed:
                problems.append(f"chain {index} has {length} flops, {seen} ({missed} of {COMPARED_BITS} "
                                "bits wrong at that length)")
            first = chain["flops"][0] if chain["flops"] else "-"
            last = chain["flops"][-1] if chain["flops"] else "-"
            line = (f"chain {index}: {length} flops, {len(chain['latches'])} lockup latches, "
                    f"{'inverting' if chain['parity'] else 'non-inverting'}, {seen}; {first} ... {last}")
            print(line)
            listing.write(line + "\n")
    with open(work / "chain_flops.txt", "w") as listing:
        for index, chain in enumerate(chains):
            listing.write("".join(f"{index} {position} {name}\n" for position, name in enumerate(chain["flops"])))
    stitched = set().union(*(set(c["flops"]) for c in chains))
    if stitched != scan_flops:
        problems.append(f"{len(scan_flops - stitched)} of {len(scan_flops)} scan flops are on no chain")

    lengths = [len(c["flops"]) for c in chains]
    spread = ""
    if args.max_spread is not None:
        traced = [len(c["flops"]) for c in chains if not c["broken"]]
        if traced and max(traced) - min(traced) > args.max_spread:
            problems.append(f"chains of {min(traced)} to {max(traced)} flops differ by {max(traced) - min(traced)} "
                            f"(limit {args.max_spread})")
        spread = f", spread {max(lengths) - min(lengths)} (limit {args.max_spread})"

    if args.chains != "none":
        problems += listed_differences(chains, args.chains)

    if problems:
        print(f"scan_shift_sim: FAIL, {'; '.join(problems[:4])}")
        return 1
    print(f"scan_shift_sim: PASS, {CHAINS} chains of {min(lengths)} to {max(lengths)} flops "
          f"({sum(lengths)} in all) shift {COMPARED_BITS} bits each{spread}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
