"""Pin sections of two LEF abstracts, compared: names, directions, layers and shapes.

python3 eco/lef_pins.py RELEASE.lef ECO.lef
"""

import re
import sys


def pins(path):
    text = open(path).read()
    found = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        found[name] = " ".join(body.split())
    return found


def main():
    release, eco = pins(sys.argv[1]), pins(sys.argv[2])
    if not release:
        print(f"lef_pins: FAIL, no PIN section in {sys.argv[1]}")
        return 1
    differ = sorted(name for name in set(release) | set(eco) if release.get(name) != eco.get(name))
    for name in differ[:10]:
        print(f"lef_pins: {name} differs")
    if differ:
        print(f"lef_pins: FAIL, {len(differ)} of {len(release)} pins differ")
        return 1
    print(f"lef_pins: PASS, all {len(release)} pins equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
