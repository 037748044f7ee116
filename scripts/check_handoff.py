import argparse
import hashlib
import os
import re
import shlex
import subprocess
import tomllib
from pathlib import Path

CORNERS = {"slow": "ss", "typical": "tt", "fast": "ff"}
SLACK_TOLERANCE_PS = 0.5
SESSION_TIMEOUT_S = 1800

# Commands of SDC 2.1 and the Tcl that it allows; none of them reads a file.
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "create_voltage_area", "current_design", "current_instance", "expr", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "list",
    "set", "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_hierarchy_separator", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_level_shifter_strategy", "set_level_shifter_threshold",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance",
    "set_max_delay", "set_max_dynamic_power", "set_max_fanout", "set_max_leakage_power",
    "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate",
    "set_units", "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group",
}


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


TCL_WORD = re.compile(r'[^\s;\[\]{}"]+')


def tcl_commands(text):
    """The command names of a Tcl script, nested ones included, outside braces and comments."""
    names = []
    braces = 0
    start = True
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if braces:
            braces += {"{": 1, "}": -1}.get(char, 0)
        elif start and char == "#":
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
            continue
        elif char in "\n;[":
            start = True
        elif char == "{":
            braces = 1
            start = False
        elif char not in " \t":
            if start:
                word = TCL_WORD.match(text, index)
                if word:
                    names.append(word.group(0))
                    index = word.end()
                    start = False
                    continue
            start = False
        index += 1
    return names


def stated_sources(views):
    """{sdc: committed sdc} from the lines of VIEWS that say where each SDC was written from."""
    return dict(re.findall(r"^(\S+\.sdc)\s.*, written from (\S+)$", views, re.M))


def stated_timing(views):
    """{(mode, corner): (setup, hold)} in ps from the timing lines of VIEWS."""
    found = {}
    for mode, corner, setup, hold in re.findall(
            r"^(\w+)\s+(slow|typical|fast)\s+setup_wns_ps (-?[\d.]+) ps, hold_wns_ps (-?[\d.]+) ps$", views, re.M):
        found[(mode, corner)] = (float(setup), float(hold))
    return found


def inside(path, folder):
    """Whether a file lies in the folder, the folder's own links aside and links above it followed."""
    path = Path(os.path.realpath(Path(path).parent)) / Path(path).name
    return path.parent == Path(os.path.realpath(folder))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Checks a hand-off folder against its sign-off configuration.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("level")
    parser.add_argument("config", type=Path, help="the sign-off configuration of the level and stepping")
    parser.add_argument("--session", required=True, help="command that runs the timing script")
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"))
    parser.add_argument("--logs", type=Path, help="folder of the session logs (FOLDER/work)")
    args = parser.parse_args()
    folder, level = args.folder, args.level
    logs = args.logs or folder / "work"
    results = []

    def check(name, test):
        try:
            outcome = test()
        except Exception as error:
            outcome = f"could not be checked: {error}"
        problem, note = outcome if isinstance(outcome, tuple) else (outcome, "")
        results.append((name, problem))
        if problem:
            print(f"FAIL {name}: {problem}")
        else:
            print(f"PASS {name}{': ' + note if note else ''}")

    # Sign-off's files: the DEF that it names, the database beside it and each mode's SDC
    root = args.config.resolve().parent.parent
    config = tomllib.loads(args.config.read_text())
    def_file = root / config["files"]["def"]
    odb_file = def_file.with_suffix(".odb")
    modes = {mode["name"]: mode["sdc"] for mode in config["mode"]}
    sdc_files = [f"{level}_{mode}_{corner}.sdc" for mode in modes for corner in CORNERS.values()]

    views = [f"{level}.odb", f"{level}.def", f"{level}.gds", f"{level}.lef", f"{level}.v", "VIEWS"] + sdc_files
    views += [f"{level}_{corner}.{kind}" for kind in ("lib", "spef") for corner in CORNERS.values()]
    check("views present", lambda: ", ".join(name for name in views if not (folder / name).is_file()))

    def signed_off():
        problems = []
        for name, signed in ((f"{level}.odb", odb_file), (f"{level}.def", def_file)):
            if not (folder / name).is_file():
                problems.append(f"{name} is missing")
            elif sha256(folder / name) != sha256(signed):
                problems.append(f"{name} differs from {signed.relative_to(root)}")
        return "; ".join(problems)

    check("signed-off layout", signed_off)

    pins = def_pins(def_file)
    signals = {name: direction for name, (direction, use, _) in pins.items() if use not in ("power", "ground")}
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_file.read_text(), re.M).group(1))

    def abstract():
        found = lef_pins(folder / f"{level}.lef", level, dbu)
        expected = {name: (direction, shapes) for name, (direction, _, shapes) in pins.items()}
        return difference(expected, found, "LEF")

    check("lef pins", abstract)
    for corner in CORNERS.values():
        library = f"{level}_{corner}.lib"
        check(f"liberty pins {library}",
              lambda library=library: difference(signals, liberty_pins(folder / library, level), "Liberty"))
    check("netlist ports", lambda: difference(signals, netlist_ports(folder / f"{level}.v", level), "netlist"))

    def parasitics():
        wrong = []
        for corner in CORNERS.values():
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

    # CONSTRAINTS
    # Each SDC may hold SDC commands alone, so that it reads no file, and must come from the
    # constraints that sign-off reads in its mode.
    def commands():
        problems = []
        for name in sdc_files:
            others = [word for word in tcl_commands((folder / name).read_text()) if word not in SDC_COMMANDS]
            if others:
                problems.append(f"{name}: {len(others)} not of SDC ({', '.join(sorted(set(others)))})")
        return "; ".join(problems)

    check("sdc commands", commands)

    def sources():
        stated = stated_sources((folder / "VIEWS").read_text())
        problems = []
        for mode, committed in modes.items():
            if len(committed) != 1:
                problems.append(f"sign-off reads {len(committed)} files in mode {mode}, the hand-off one")
                continue
            for corner in CORNERS.values():
                name = f"{level}_{mode}_{corner}.sdc"
                if stated.get(name) != committed[0]:
                    problems.append(f"{name} is written from {stated.get(name, 'nothing that VIEWS states')}, "
                                    f"sign-off reads {committed[0]}")
        return "; ".join(problems)

    check("sdc sources", sources)

    # TIMING
    # Each mode and corner is timed in a fresh session from the folder's netlist, parasitics
    # and SDC alone, and must give the figures that VIEWS states.
    libraries = dict(args.liberty)
    logs.mkdir(parents=True, exist_ok=True)

    def timing(mode, corner):
        stated = stated_timing((folder / "VIEWS").read_text())
        if (mode, corner) not in stated:
            return f"VIEWS states no figures of mode {mode} at the {corner} corner"
        if corner not in libraries:
            return f"no Liberty is given for the {corner} corner"
        suffix = CORNERS[corner]
        environment = dict(os.environ, HANDOFF_LIBS=libraries[corner], HANDOFF_LEVEL=level,
                           HANDOFF_NETLIST=str(folder / f"{level}.v"),
                           HANDOFF_SPEF=str(folder / f"{level}_{suffix}.spef"),
                           HANDOFF_SDC=str(folder / f"{level}_{mode}_{suffix}.sdc"))
        log = logs / f"timing_{mode}_{corner}.log"
        with open(log, "w") as output:
            session = subprocess.run(shlex.split(args.session), env=environment, stdout=output,
                                     stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
        text = log.read_text()
        if session.returncode:
            last = text.strip().splitlines()[-1:] or ["no output"]
            return f"the session ended with {session.returncode} ({last[0]}), see {log}"
        outside = [path for path in re.findall(r"^handoff_timing read (.+)$", text, re.M)
                   if not inside(path, folder)]
        if outside:
            return f"the SDC read {', '.join(outside)}, outside the folder"
        figures = dict(re.findall(r"^handoff_timing (setup|hold)_wns_ps (-?[\d.]+)$", text, re.M))
        if set(figures) != {"setup", "hold"}:
            return f"the session gave no setup and hold figures, see {log}"
        setup, hold = float(figures["setup"]), float(figures["hold"])
        want_setup, want_hold = stated[(mode, corner)]
        note = f"setup {setup:.2f} ps, hold {hold:.2f} ps (VIEWS {want_setup}, {want_hold})"
        if abs(setup - want_setup) > SLACK_TOLERANCE_PS or abs(hold - want_hold) > SLACK_TOLERANCE_PS:
            return f"{note}, more than {SLACK_TOLERANCE_PS} ps apart"
        return "", note

    for mode in modes:
        for corner in CORNERS:
            check(f"timing {mode} {corner}", lambda mode=mode, corner=corner: timing(mode, corner))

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
        differ = sorted(name for name in set(listed) & present if sha256(folder / name) != listed[name])
        if differ:
            problems.append(f"{len(differ)} sums differ ({', '.join(differ)})")
        return "; ".join(problems)

    check("manifest", manifest)

    failed = sum(1 for _, problem in results if problem)
    print(f"check_handoff: {len(results)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
