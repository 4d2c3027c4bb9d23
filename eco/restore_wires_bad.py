"""Bad inputs for the checks of eco/restore_wires.py, each of which must fail.

openroad -python eco/restore_wires_bad.py START.odb ROUTED.odb OUT_FOLDER

START.odb and ROUTED.odb are the stage's own inputs (release 1.0's routed
database and the ECO's last routed stage). Three cases run, one after the
other, each on freshly read databases:

- control: restore_wires.py unchanged; it must return 0 and print its count.
- copy: dbWire.append puts the record in twice, a copy that differs from
  release 1.0's; the check after the copy must stop the run with
  "differs from release 1.0's record".
- def: the DEF of ROUTED.odb comes back with no nets; the run must stop with
  "is missing from the DEF".

The script exits 0 only when every case ends as listed, and prints one line
a case. The output databases go to OUT_FOLDER, which is not a stage of the
flow.
"""

import contextlib
import io
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import restore_wires  # noqa: E402


def run_case(name, start, routed, out):
    sys.argv = ["restore_wires.py", start, routed, out]
    text = io.StringIO()
    with contextlib.redirect_stdout(text):
        code = restore_wires.main()
    lines = text.getvalue().strip().splitlines()
    print(f"case {name}: returned {code}; {lines[-1] if lines else 'no output'}")
    return code, text.getvalue()


def main():
    start, routed, folder = sys.argv[1:4]
    os.makedirs(folder, exist_ok=True)
    failed = []

    code, text = run_case("control", start, routed, os.path.join(folder, "control.odb"))
    if code != 0 or "take its wire record back" not in text:
        failed.append("control")

    original_append = odb.dbWire.append

    def append_twice(self, other, *rest):
        original_append(self, other, *rest)
        original_append(self, other, *rest)

    odb.dbWire.append = append_twice
    try:
        code, text = run_case("copy", start, routed, os.path.join(folder, "copy.odb"))
    finally:
        odb.dbWire.append = original_append
    if code != 1 or "differs from release 1.0's record" not in text:
        failed.append("copy")

    original_routes = restore_wires.def_routes
    calls = []

    def routes_without_nets(block):
        calls.append(block)
        found = original_routes(block)
        return found if len(calls) == 1 else {}

    restore_wires.def_routes = routes_without_nets
    try:
        code, text = run_case("def", start, routed, os.path.join(folder, "def.odb"))
    finally:
        restore_wires.def_routes = original_routes
    if code != 1 or "is missing from the DEF" not in text:
        failed.append("def")

    if failed:
        print(f"restore_wires_bad: FAIL, cases not ended as listed: {', '.join(failed)}")
        return 1
    print("restore_wires_bad: PASS, the control restored and both bad inputs stopped the run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
