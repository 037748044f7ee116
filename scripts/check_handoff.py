import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")


def def_pins(path):
    """Pins of a DEF as {name: (direction, use, {(layer, box)})}, boxes in database units."""
    text = Path(path).read_text()
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry)
        if not name:
            raise ValueError(f"unparsed DEF pin entry: {entry[:80]}")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = set()
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError(f"DEF pin {name.group(1)} has a port without a place")
            if re.search(r"\+ (POLYGON|VIA)\b", port):
                raise ValueError(f"DEF pin {name.group(1)} has a shape that this check does not read")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.add((layer, placed(tuple(int(value) for value in corners), x, y, orient)))
        pins[name.group(1)] = (direction.group(1).lower() if direction else "",
                               use.group(1).lower() if use else "signal", shapes)
    return pins


def placed(box, x, y, orient):
    x1, y1, x2, y2 = box
    turn = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
        "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
        "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }[orient]
    (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


def lef_pins(path, macro, dbu):
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\b", text, re.M | re.S)
    if not body:
        raise ValueError(f"{path} has no macro {macro}")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin)
        shapes = set()
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                box = tuple(round(float(value) * dbu) for value in words[1:5])
                shapes.add((layer, box))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise ValueError(f"LEF pin {name} has a shape that this check does not read")
        pins[name] = (direction.group(1).lower() if direction else "", shapes)
    return pins


def liberty_groups(text):
    """The group tree of a Liberty file as (kind, name, attributes, children)."""
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|(\w+)\s*:\s*"?([^;"]*)"?\s*;|(\})')
    root = ("root", "", {}, [])
    stack = [root]
    for match in token.finditer(re.sub(r"/\*.*?\*/", "", text, flags=re.S)):
        if match.group(1):
            group = (match.group(1), match.group(2), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip()
        elif len(stack) > 1:
            stack.pop()
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def liberty_pins(path, cell_name):
    root = liberty_groups(Path(path).read_text())
    library = next((group for group in root[3] if group[0] == "library"), None)
    if library is None:
        raise ValueError(f"{path} has no library group")
    types = {group[1]: group[2] for group in library[3] if group[0] == "type"}
    cell = next((group for group in library[3] if group[0] == "cell" and group[1] == cell_name), None)
    if cell is None:
        raise ValueError(f"{path} has no cell {cell_name}")
    pins = {}
    for kind, name, attributes, children in cell[3]:
        if kind == "pin":
            pins[name] = attributes.get("direction", "")
        elif kind == "bus":
            bits = [child for child in children if child[0] == "pin"]
            for _, bit, bit_attributes, _ in bits:
                pins[bit] = bit_attributes.get("direction", attributes.get("direction", ""))
            if not bits:
                width = types[attributes["bus_type"]]
                low, high = sorted((int(width["bit_from"]), int(width["bit_to"])))
                for index in range(low, high + 1):
                    pins[f"{name}[{index}]"] = attributes.get("direction", "")
    return pins


def netlist_ports(path, module):
    text = Path(path).read_text()
    body = re.search(rf"^module {re.escape(module)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise ValueError(f"{path} has no module {module}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if high:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    return ports


def difference(expected, found, what):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    problems = []
    for label, names in ((f"missing from the {what}", missing), (f"only in the {what}", extra),
                         ("with another direction or shape", wrong)):
        if names:
            problems.append(f"{len(names)} {label} ({', '.join(names[:3])}{', ...' if len(names) > 3 else ''})")
    return "; ".join(problems)


def main(folder, level, def_file):
    folder = Path(folder)
    results = []

    def check(name, test):
        try:
            problem = test()
        except Exception as error:
            problem = f"could not be checked: {error}"
        results.append((name, problem))
        print(f"FAIL {name}: {problem}" if problem else f"PASS {name}")

    views = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_func.sdc", f"{level}_shift.sdc",
             "lb_common.sdc", "VIEWS"]
    views += [f"{level}_{corner}.{kind}" for kind in ("lib", "spef") for corner in CORNERS]
    check("views present", lambda: ", ".join(name for name in views if not (folder / name).is_file()))

    pins = def_pins(def_file)
    signals = {name: direction for name, (direction, use, _) in pins.items() if use not in ("power", "ground")}
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", Path(def_file).read_text(), re.M).group(1))

    def abstract():
        found = lef_pins(folder / f"{level}.lef", level, dbu)
        expected = {name: (direction, shapes) for name, (direction, _, shapes) in pins.items()}
        return difference(expected, found, "LEF")

    check("lef pins", abstract)
    for corner in CORNERS:
        library = f"{level}_{corner}.lib"
        check(f"liberty pins {library}",
              lambda library=library: difference(signals, liberty_pins(folder / library, level), "Liberty"))
    check("netlist ports", lambda: difference(signals, netlist_ports(folder / f"{level}.v", level), "netlist"))

    def parasitics():
        wrong = []
        for corner in CORNERS:
            with open(folder / f"{level}_{corner}.spef") as spef:
                head = "".join(spef.readline() for _ in range(40))
            if not re.search(rf'^\*DESIGN "?{re.escape(level)}"?\s*$', head, re.M):
                wrong.append(f"{level}_{corner}.spef")
        return ", ".join(f"{name} is not of {level}" for name in wrong)

    check("parasitics design", parasitics)

    def layout():
        import klayout.db as db
        gds = db.Layout()
        gds.read(str(folder / f"{level}.gds"))
        tops = [cell.name for cell in gds.top_cells()]
        return "" if tops == [level] else f"top cells {tops}"

    check("gds top cell", layout)

    def manifest():
        listed = {}
        for line in (folder / "MANIFEST").read_text().splitlines():
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
            if not match:
                return f"unparsed line: {line}"
            listed[match.group(2)] = match.group(1)
        present = {path.name for path in folder.iterdir() if path.is_file() and path.name != "MANIFEST"}
        problems = []
        if present - set(listed):
            problems.append(f"not listed: {', '.join(sorted(present - set(listed)))}")
        if set(listed) - present:
            problems.append(f"listed but absent: {', '.join(sorted(set(listed) - present))}")
        differ = sorted(name for name in set(listed) & present
                        if hashlib.sha256((folder / name).read_bytes()).hexdigest() != listed[name])
        if differ:
            problems.append(f"{len(differ)} sums differ ({', '.join(differ)})")
        return "; ".join(problems)

    check("manifest", manifest)

    failed = sum(1 for _, problem in results if problem)
    print(f"check_handoff: {len(results)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: check_handoff.py FOLDER LEVEL DEF")
    sys.exit(main(*sys.argv[1:]))
