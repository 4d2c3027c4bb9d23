"""OpenROAD timing sessions on an iosm database, one per corner."""

import json
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import PLATFORM, CheckError, liberty_files, macro_liberty  # noqa: E402

FUNC_SDC = "constraints/iosm_func.sdc"
_session = []


def macro_names():
    with open("design.json") as design:
        return json.load(design)["macros"]


def load(odb, corner, spef, sdc=FUNC_SDC):
    """Reads libraries, database, parasitics and the mode's SDC; returns the Tcl evaluator."""
    import openroad

    # The Tech object must outlive the session, or OpenROAD crashes.
    tech = openroad.Tech()
    design = openroad.Design(tech)
    _session.extend([tech, design])

    def tcl(command):
        status = design.evalTclString(f"catch {{{command}}} ::check_result")
        value = design.evalTclString("set ::check_result")
        if status != "0":
            raise CheckError(f"Tcl error in '{command.strip()[:80]}': {value}")
        return value

    tcl("suppress_message STA 1212")
    for lib in liberty_files(corner) + macro_liberty(macro_names(), corner):
        tcl(f"read_liberty {lib}")
    tcl(f"read_db {odb}")

    # placement estimates, before routing
    if spef == "placement":
        os.environ.setdefault("PLATFORM_DIR", str(PLATFORM))
        tcl("source flow/hooks/rc.tcl")
        tcl("estimate_parasitics -placement")
    else:
        tcl(f"read_spef {spef}")

    # The func mode holds the test pins at 0, whatever the flow's environment says.
    tcl("unset -nocomplain ::env(IOSM_SCAN_FREE)")
    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {sdc}")
    if abs(float(tcl("sta::time_ui_sta 1")) / 1e-12 - 1) > 1e-6:
        raise CheckError("timing units are not ps")
    return tcl, design


def each_corner(script, arguments, corners, timeout=1800):
    """Runs the script once per corner inside openroad; returns {corner: result dict}."""
    results = {}
    for corner in corners:
        command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "4", script,
                   *arguments, "--corner", corner]
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad timed out at {corner} after {timeout} s")
        except FileNotFoundError:
            raise CheckError("openroad is not installed")
        found = [line[len("RESULT "):] for line in done.stdout.splitlines() if line.startswith("RESULT ")]
        if done.returncode != 0 or len(found) != 1:
            tail = "\n".join((done.stdout + done.stderr).splitlines()[-15:])
            raise CheckError(f"openroad session at {corner} failed (exit {done.returncode}):\n{tail}")
        results[corner] = json.loads(found[0])
        if "error" in results[corner]:
            raise CheckError(f"{corner}: {results[corner]['error']}")
    return results


def report(result):
    """Hands a session's result back to the caller."""
    print("RESULT " + json.dumps(result), flush=True)
