"""Pin sections of LEF abstracts or of a pin list, compared: names, directions, layers and shapes.

python3 eco/lef_pins.py RELEASE.lef ECO.lef
python3 eco/lef_pins.py --list RELEASE.lef PINS.txt
python3 eco/lef_pins.py PINS.txt ECO.lef
"""

import re
import sys
from decimal import Decimal, InvalidOperation


def pins(path):
    text = open(path).read()
    found = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        found[name] = " ".join(body.split())
    return found


def number(text):
    value = Decimal(text)
    return format(value.normalize(), "f") if value else "0"


def record(name, body):
    """Direction, use and sorted shapes of one pin section, as one line."""
    statements = []
    current = []
    for token in body.replace(";", " ; ").split():
        if token == ";":
            statements.append(current)
            current = []
        elif current or token not in ("PORT", "END"):
            current.append(token)
    if current:
        statements.append(current)
    direction = use = layer = None
    shapes = []
    for statement in statements:
        keyword = statement[0]
        if keyword == "DIRECTION" and len(statement) == 2:
            direction = statement[1]
        elif keyword == "USE" and len(statement) == 2:
            use = statement[1]
        elif keyword == "LAYER" and len(statement) == 2:
            layer = statement[1]
        elif keyword == "RECT" and len(statement) == 5 and layer:
            shapes.append((layer, *(number(v) for v in statement[1:])))
        else:
            raise ValueError(f"pin {name} has a statement that the list does not hold: {' '.join(statement)}")
    if direction is None or use is None or not shapes:
        raise ValueError(f"pin {name} lacks a direction, a use or a shape")
    shapes.sort(key=lambda shape: (shape[0], *(Decimal(v) for v in shape[1:])))
    return " ".join([name, direction, use] + [" ".join(shape) for shape in shapes])


def records(path):
    """Pin lines by name, from a LEF abstract or from a pin list."""
    text = open(path).read()
    if re.search(r"^\s*MACRO\s", text, re.M):
        return {name: record(name, body) for name, body in pins(path).items()}
    found = {}
    for line_number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        shapes = fields[3:]
        if len(fields) < 8 or len(shapes) % 5:
            raise ValueError(f"{path} line {line_number} is not a pin line")
        try:
            body = f"DIRECTION {fields[1]} ; USE {fields[2]} ;" + "".join(
                f" LAYER {shapes[i]} ; RECT {' '.join(shapes[i + 1:i + 5])} ;" for i in range(0, len(shapes), 5))
            found[fields[0]] = record(fields[0], body)
        except (ValueError, InvalidOperation):
            raise ValueError(f"{path} line {line_number} is not a pin line")
    return found


def write_list(lef, out):
    lines = records(lef)
    if not lines:
        print(f"lef_pins: FAIL, no PIN section in {lef}")
        return 1
    with open(out, "w") as target:
        target.write(f"# Generated from the abstract {lef} by python3 eco/lef_pins.py --list {lef} {out}\n")
        target.write("".join(lines[name] + "\n" for name in sorted(lines)))
    print(f"lef_pins: {len(lines)} pins of {lef} written to {out}")
    return 0


def compare_lists(first, second):
    release, eco = records(first), records(second)
    if not release:
        print(f"lef_pins: FAIL, no pin in {first}")
        return 1
    differ = sorted(name for name in set(release) | set(eco) if release.get(name) != eco.get(name))
    for name in differ[:10]:
        print(f"lef_pins: {name} differs, {first}: {release.get(name, 'no pin')[:160]}")
        print(f"lef_pins: {name} differs, {second}: {eco.get(name, 'no pin')[:160]}")
    if differ:
        print(f"lef_pins: FAIL, {len(differ)} of {len(release)} pins differ")
        return 1
    print(f"lef_pins: PASS, all {len(release)} pins equal")
    return 0


def main():
    arguments = sys.argv[1:]
    try:
        if arguments[:1] == ["--list"] and len(arguments) == 3:
            return write_list(arguments[1], arguments[2])
        if len(arguments) != 2:
            print(__doc__.strip())
            print("lef_pins: FAIL, wrong arguments")
            return 2
        lefs = [re.search(r"^\s*MACRO\s", open(path).read(), re.M) for path in arguments]
        if not all(lefs):
            return compare_lists(*arguments)
    except (OSError, ValueError) as error:
        print(f"lef_pins: FAIL, {error}")
        return 1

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
