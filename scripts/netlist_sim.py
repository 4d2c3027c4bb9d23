"""Verilog models and Verilator builds for simulating an iosm netlist."""

import glob
import gzip
import os
import re
import subprocess
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["LVT", "SLVT"]
RESULTS = "build/flow/results/asap7/iosm/base"


class CheckError(Exception):
    """A step that could not run; the caller reports it as a failure."""


def liberty_files(corner):
    """Standard-cell Liberty of both flavours at SS, TT or FF."""
    files = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(str(PLATFORM / "lib" / "NLDM" /
                                         f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no {group} {flavour} {corner} Liberty in {PLATFORM}")
            files.append(found[-1])
    return files


def macro_liberty(masters, corner):
    """Liberty of each macro: the platform's SRAM views, else the project's own view at the corner."""
    files = []
    for master in sorted(masters):
        for candidate in (PLATFORM / "lib" / "NLDM" / f"{master}.lib", Path(f"macros/{master}_{corner.lower()}.lib")):
            if candidate.is_file():
                files.append(str(candidate))
                break
        else:
            raise CheckError(f"no Liberty for macro {master}")
    return files


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if done.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited with {done.returncode} (log {log})")


def masters_of(netlist):
    """Cell names instantiated in a flat netlist, with whether any instance has connections."""
    connected = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.)")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                has_pins = match.group(3) == "."
                connected[match.group(1)] = connected.get(match.group(1), False) or has_pins
    return connected


def defined_modules(files):
    names = set()
    for name in files:
        with open(name) as text:
            names.update(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))
    return names


def cell_models(netlist, work, timeout=600):
    """Models for every cell of the netlist: macros/, then Liberty, then clock gates and fillers."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    macro_models = sorted(glob.glob("macros/*.v"))
    if not macro_models:
        raise CheckError("no macro models in macros/ (run from the repository root)")
    own = defined_modules(macro_models)

    # Yosys writes combinational, flop and latch cells from their Liberty
    # functions. It leaves out statetable cells, which are the clock gates.
    libraries = []
    for index, name in enumerate(liberty_files("SS")):
        plain = work / f"cells_{index}.lib"
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as source, open(plain, "w") as copy:
            copy.write(source.read())
        libraries.append(str(plain))
    liberty_models = work / "liberty_cells.v"
    script = work / "liberty_cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libraries)
                      + f"write_verilog -noattr {liberty_models}\n")
    run(["yosys", "-q", "-s", str(script)], work / "liberty_cells.log", timeout)
    kept = []
    for block in re.split(r"(?m)^(?=module )", liberty_models.read_text()):
        name = re.match(r"module (\w+)", block)
        if not name or name.group(1) not in own:
            kept.append(block)
    liberty_models.write_text("".join(kept))
    known = own | defined_modules([liberty_models])

    # Every ICG has the same function as ICGx1, with a latch open while CLK is low.
    gates, physical = [], []
    for master, has_pins in sorted(masters_of(netlist).items()):
        if master in known:
            continue
        if master.startswith("ICG"):
            gates.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enabled;\n"
                         "  always @(CLK or ENA or SE) if (CLK == 1'b0) enabled = ENA | SE;\n"
                         "  assign GCLK = CLK & enabled;\n"
                         "endmodule\n")
        elif not has_pins:
            physical.append(f"module {master} ();\nendmodule\n")
        else:
            raise CheckError(f"no simulation model for cell {master}")
    (work / "clock_gates.v").write_text("".join(gates))
    (work / "physical_cells.v").write_text("".join(physical))
    return {"models": macro_models + [str(liberty_models), str(work / "clock_gates.v"), str(work / "physical_cells.v")],
            "liberty": libraries, "physical": str(work / "physical_cells.v")}


def readable_copy(netlist, work):
    """A copy in which no net has the name of a cell.

    OpenROAD writes a lockup latch and its output net under one name when the
    stitching gave them one, which Yosys and Verilator refuse.
    """
    text = Path(netlist).read_text()
    cells = set(re.findall(r"^\s*[A-Za-z_]\w*\s+([A-Za-z_][\w$]*)\s*\(", text, re.M))
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][\w$]*)\s*;", text, re.M))
    copy = Path(work) / "netlist.v"
    for name in sorted(cells & nets):
        text = re.sub(rf"(?<![\w$\\]){re.escape(name)}(?=\s*[);,])", f"{name}_net", text)
    copy.write_text(text)
    if cells & nets:
        print(f"note: {len(cells & nets)} nets share a cell's name ({min(cells & nets)} ...), renamed in {copy}")
    return copy


def verilate(top, sources, work, log, timeout, trace=False, extra=()):
    """Build a Verilator binary named after the top; returns its path.

    The C++ is compiled without optimization. A netlist of this size then
    builds several times faster, and the runs are short anyway.
    """
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique",
               "--MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", str(Path(work) / "obj"), "--top-module", top, "-o", top]
    # Netlist nets are mostly named _123_, which Verilator leaves out of a
    # trace unless told.
    if trace:
        command += ["--trace", "--trace-underscore"]
    command += list(extra) + [str(s) for s in sources]
    run(command, log, timeout)
    return Path(work) / "obj" / top
