#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Checks of the abstract and the timing models
# ==============================================================================
"""Usage: check_views.py lef LEF NETLIST
       check_views.py lib LIB NETLIST CORNER        (CORNER: ss or ff)
       check_views.py --self-test                   bad and good cases in tests/cases

The last line is VIEWS CHECK PASS or VIEWS CHECK FAIL.
"""

import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# ------------------------------------------------------------------------------
# Outline, edges and layers
# ------------------------------------------------------------------------------
BOX = 268.38
HALF = BOX / 2
OUTLINE = [(0, 0), (BOX, 0), (BOX, HALF), (HALF, HALF), (HALF, BOX), (0, BOX)]
NOTCH = [(HALF, HALF), (BOX, HALF), (BOX, BOX), (HALF, BOX)]
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
SUPPLY_LAYER = "M9"
EPSILON = 1e-3

# Edge and pin layers of each interface
EDGES = [
    ("vtx_", "west upper", {"M4", "M6"}),
    ("idx_", "west lower", {"M4", "M6"}),
    ("rast_", "notch", {"M5", "M7"}),
    ("", "south", {"M5", "M7"}),
]

# ------------------------------------------------------------------------------
# Clocks and arcs of each port in the functional model
# ------------------------------------------------------------------------------
CLOCKS = {"core_clk", "ring_clk"}
CORNERS = {"ss": (0.63, 100.0), "ff": (0.77, 0.0)}
CORE_PREFIXES = ("vtx_", "idx_", "rast_")
RING_PREFIXES = ("ring_in_", "ring_out_")
# Held by case analysis in mode func
HELD = re.compile(r"^(scan_en|scan_in\[\d+\])$")
# Asynchronous resets carry no hold check (func.sdc: set_false_path -hold).
# Each has a setup arc on the clock of every synchronizer that it reaches:
# ring_rst_n enters the ring's own and the core's view of the ring reset.
RESETS = {"core_rst_n": ("core_clk",), "ring_rst_n": ("ring_clk", "core_clk")}


class CheckError(Exception):
    pass


def leading_comment(text, opener):
    """The comment ahead of the first statement."""
    if opener == "/*":
        match = re.match(r"\s*/\*(.*?)\*/", text, re.S)
        return match.group(1) if match else ""
    lines = []
    for line in text.splitlines():
        if not line.startswith("#"):
            break
        lines.append(line)
    return "\n".join(lines)


def netlist_ports(path):
    """Port bits and directions from the module header of a Verilog netlist."""
    ports = {}
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"^\s*\w+\s+[\w\\]", line) and not line.strip().startswith(("wire", "//")):
                break
    if not ports:
        raise CheckError(f"{path}: no ports in the module header")
    return ports


def allowed_without_arcs():
    """Unread inputs and constant outputs that the sign-off configuration allows."""
    with open(ROOT / "signoff" / "gyula_scu.toml", "rb") as config:
        data = tomllib.load(config)
    names = set()
    for entry in data.get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            names.update(entry.get("names", []))
    return names


# ==============================================================================
# LEF
# ==============================================================================
def inside(point, polygon):
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y):
            if x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
                crossings += 1
    return crossings % 2 == 1


def coverage(shapes):
    """Whether the shapes cover the notched outline, and whether any enters the notch."""
    xs = sorted({x for shape in shapes + [OUTLINE, NOTCH] for x, _ in shape})
    ys = sorted({y for shape in shapes + [OUTLINE, NOTCH] for _, y in shape})
    covered = True
    in_notch = False
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            hit = any(inside(centre, shape) for shape in shapes)
            if inside(centre, OUTLINE) and not hit:
                covered = False
            if inside(centre, NOTCH) and hit:
                in_notch = True
    return covered, in_notch


def parse_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO gyula_scu\n(.*?)^END gyula_scu", text, re.S | re.M)
    if not macro:
        raise CheckError("no MACRO gyula_scu")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, pin_body = match.groups()
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = {"use": use.group(1) if use else None, "shapes": layer_shapes(pin_body)}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    return {
        "text": text,
        "size": tuple(float(v) for v in size.groups()) if size else None,
        "pins": pins,
        "obs": layer_shapes(obstruction.group(1)) if obstruction else {},
    }


def layer_shapes(block):
    """{layer: [polygon]} from LAYER, RECT and POLYGON statements."""
    shapes = {}
    layer = None
    for statement in block.split(";"):
        words = statement.split()
        for keyword in ("LAYER", "RECT", "POLYGON"):
            if keyword in words:
                words = words[words.index(keyword):]
                break
        else:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, [])
        elif layer is None:
            raise CheckError(f"a shape before any LAYER: {' '.join(words)}")
        elif words[0] == "RECT":
            x0, y0, x1, y1 = (float(v) for v in words[-4:])
            shapes[layer].append([(x0, y0), (x1, y0), (x1, y1), (x0, y1)])
        else:
            values = [float(v) for v in words[1:]]
            shapes[layer].append(list(zip(values[0::2], values[1::2])))
    return shapes


def pin_edge(polygons):
    """The edge of the outline that every shape of a pin touches, or None."""
    found = set()
    for polygon in polygons:
        xs = [x for x, _ in polygon]
        ys = [y for _, y in polygon]
        if abs(min(xs)) < EPSILON:
            found.add("west upper" if min(ys) >= HALF - EPSILON else "west lower")
        elif abs(min(ys)) < EPSILON:
            found.add("south")
        elif abs(max(ys) - HALF) < EPSILON and min(xs) >= HALF - EPSILON:
            found.add("notch")
        else:
            found.add(None)
    return found.pop() if len(found) == 1 else None


def check_lef(lef_path, netlist_path):
    failures = []
    lef = parse_lef(lef_path)
    ports = netlist_ports(netlist_path)

    if "make views" not in leading_comment(lef["text"], "#"):
        failures.append("the leading comment does not say that make views generates the file")
    if not lef["size"] or any(abs(v - BOX) > EPSILON for v in lef["size"]):
        failures.append(f"SIZE {lef['size']}, expected {BOX} BY {BOX}")

    # Notch and obstructions
    for layer in OBSTRUCTED:
        shapes = lef["obs"].get(layer)
        if not shapes:
            failures.append(f"no obstruction on {layer}")
            continue
        covered, in_notch = coverage(shapes)
        if not covered:
            failures.append(f"{layer} obstruction leaves part of the notched outline open")
        if in_notch:
            failures.append(f"{layer} obstruction enters the notch, which must stay open to the rasterizer pins")
    for layer in lef["obs"]:
        if layer not in OBSTRUCTED:
            failures.append(f"obstruction on {layer}, which holds only the supply pins or is no routing layer")

    # Signal pins
    missing = sorted(set(ports) - set(lef["pins"]))
    if missing:
        failures.append(f"{len(missing)} ports without a pin, first {missing[:5]}")
    for name, pin in lef["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if name not in ports:
            failures.append(f"pin {name} is no port of the netlist")
            continue
        edge, layers = next((edge, layers) for prefix, edge, layers in EDGES if name.startswith(prefix))
        found = pin_edge([polygon for polygons in pin["shapes"].values() for polygon in polygons])
        if found != edge:
            failures.append(f"pin {name} on edge {found}, expected {edge}")
        if not pin["shapes"] or not set(pin["shapes"]) <= layers:
            failures.append(f"pin {name} on {sorted(pin['shapes'])}, expected one of {sorted(layers)}")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if not pin:
            failures.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            failures.append(f"{name} is USE {pin['use']}, expected {use}")
        if set(pin["shapes"]) != {SUPPLY_LAYER} or not pin["shapes"][SUPPLY_LAYER]:
            failures.append(f"{name} shapes on {sorted(pin['shapes'])}, expected {SUPPLY_LAYER} only")

    signal_pins = len([name for name in lef["pins"] if name not in ("VDD", "VSS")])
    summary = (f"{signal_pins} signal pins for {len(ports)} ports, "
               f"{sum(len(p['shapes'].get(SUPPLY_LAYER, [])) for n, p in lef['pins'].items() if n in ('VDD', 'VSS'))} "
               f"supply shapes on {SUPPLY_LAYER}, obstructions on {', '.join(sorted(lef['obs']))}")
    return failures, summary


# ==============================================================================
# Liberty
# ==============================================================================
def liberty_groups(text):
    """Nested groups of a Liberty file: (kind, args, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        kind = tokens[position]
        position += 2
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
            return kind, args, {}, []
        if tokens[position] != "{":
            raise CheckError(f"unparsed Liberty near token {position}: {' '.join(tokens[position:position + 6])}")
        position += 1
        attributes = {}
        children = []
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                name = tokens[position]
                position += 2
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                attributes[name] = " ".join(value)
            elif tokens[position + 1] == "(":
                children.append(group())
            else:
                raise CheckError(f"unparsed Liberty near token {position}: {' '.join(tokens[position:position + 6])}")
        position += 1
        return kind, args, attributes, children

    library = group()
    if position != len(tokens):
        raise CheckError("text after the library group")
    return library


def children(node, kind):
    return [child for child in node[3] if child[0] == kind]


def bus_bits(name, bus_types, bus):
    width = bus_types.get(bus[2].get("bus_type"))
    if width is None:
        raise CheckError(f"bus {name} has no known bus_type")
    low, high = width
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def check_lib(lib_path, netlist_path, corner):
    failures = []
    text = Path(lib_path).read_text()
    if "make views" not in leading_comment(text, "/*"):
        failures.append("the leading comment does not say that make views generates the file")
    library = liberty_groups(text)
    voltage, temperature = CORNERS[corner]

    # Operating conditions
    attributes = library[2]
    for key, wanted in (("nom_voltage", voltage), ("nom_temperature", temperature), ("nom_process", 1.0)):
        if key not in attributes or abs(float(attributes[key]) - wanted) > EPSILON:
            failures.append(f"{key} is {attributes.get(key)}, expected {wanted}")
    conditions = {group[1][0]: group[2] for group in children(library, "operating_conditions")}
    default = attributes.get("default_operating_conditions")
    if default not in conditions:
        failures.append(f"default_operating_conditions {default} names no operating_conditions group")
    else:
        for key, wanted in (("voltage", voltage), ("temperature", temperature), ("process", 1.0)):
            if abs(float(conditions[default].get(key, "nan")) - wanted) > EPSILON:
                failures.append(f"operating_conditions {default}: {key} {conditions[default].get(key)}, expected {wanted}")

    # Ports and arcs
    bus_types = {}
    for node in children(library, "type"):
        bus_types[node[1][0]] = (int(node[2]["bit_from"]), int(node[2]["bit_to"]))
    cells = [node for node in children(library, "cell") if node[1] == ["gyula_scu"]]
    if len(cells) != 1:
        raise CheckError("no cell gyula_scu")
    cell = cells[0]

    arcs = {}
    clocks = set()
    for node in children(cell, "pin"):
        arcs[node[1][0]] = {(t[2].get("related_pin"), t[2].get("timing_type")) for t in children(node, "timing")}
        if node[2].get("clock") == "true":
            clocks.add(node[1][0])
    for bus in children(cell, "bus"):
        shared = {(t[2].get("related_pin"), t[2].get("timing_type")) for t in children(bus, "timing")}
        for bit in bus_bits(bus[1][0], bus_types, bus):
            arcs[bit] = set(shared)
        for node in children(bus, "pin"):
            for bit in expand_pin(node[1][0], bus[1][0], bus_types, bus):
                arcs[bit] = arcs.get(bit, set()) | {(t[2].get("related_pin"), t[2].get("timing_type"))
                                                    for t in children(node, "timing")}

    supplies = {node[1][0]: node[2].get("pg_type") for node in children(cell, "pg_pin")}
    if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
        failures.append(f"supply pins {supplies}, expected VDD primary_power and VSS primary_ground")
    voltages = {node[1][0]: node[1][1] for node in children(library, "voltage_map") if len(node[1]) == 2}
    if set(voltages) != {"VDD", "VSS"} or abs(float(voltages["VDD"]) - voltage) > EPSILON \
            or abs(float(voltages["VSS"])) > EPSILON:
        failures.append(f"voltage map {voltages}, expected VDD at {voltage} and VSS at 0")

    outline_area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(OUTLINE, OUTLINE[1:] + OUTLINE[:1]))) / 2
    try:
        area = float(cell[2].get("area", "nan"))
    except ValueError:
        area = float("nan")
    if not abs(area - outline_area) < 0.1:
        failures.append(f"cell area {cell[2].get('area')}, expected the notched die's {outline_area:.1f}")

    ports = netlist_ports(netlist_path)
    no_arcs = allowed_without_arcs()
    missing = sorted(set(ports) - set(arcs))
    if missing:
        failures.append(f"{len(missing)} ports missing from the model, first {missing[:5]}")
    extra = sorted(set(arcs) - set(ports))
    if extra:
        failures.append(f"{len(extra)} model pins that are no port, first {extra[:5]}")

    counts = {"clock": 0, "input": 0, "output": 0, "none": 0}
    for name, direction in ports.items():
        if name not in arcs:
            continue
        found = arcs[name]
        if name in CLOCKS:
            wanted = {(None, "min_clock_tree_path"), (None, "max_clock_tree_path")}
            kind = "clock"
            if name not in clocks:
                failures.append(f"{name} is not marked as a clock")
        elif HELD.match(name) or name in no_arcs:
            wanted = set()
            kind = "none"
        else:
            clock = port_clock(name)
            if clock is None:
                failures.append(f"{name} has no clock in the port map")
                continue
            if name in RESETS:
                wanted = {(reset_clock, "setup_rising") for reset_clock in RESETS[name]}
                kind = "input"
            elif direction == "input":
                wanted = {(clock, "setup_rising"), (clock, "hold_rising")}
                kind = "input"
            else:
                wanted = {(clock, "rising_edge")}
                kind = "output"
        if found != wanted:
            failures.append(f"{name}: arcs {sorted(found, key=str)}, expected {sorted(wanted, key=str)}")
        counts[kind] += 1

    summary = (f"{len(ports)} ports: {counts['clock']} clocks, {counts['input']} inputs with setup and hold, "
               f"{counts['output']} outputs with clock-to-output, {counts['none']} held or unused without arcs; "
               f"operating conditions {default}")
    return failures, summary


def expand_pin(name, bus_name, bus_types, bus):
    """Bits named by a pin group inside a bus: one bit, a range, or the whole bus."""
    match = re.match(r"^[\w$]+\[(\d+)(?::(\d+))?\]$", name)
    if not match:
        return bus_bits(bus_name, bus_types, bus)
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) else high
    step = 1 if high >= low else -1
    return [f"{bus_name}[{bit}]" for bit in range(low, high + step, step)]


def port_clock(name):
    if name in RESETS:
        return RESETS[name][0]
    if name.startswith(CORE_PREFIXES):
        return "core_clk"
    if name.startswith(RING_PREFIXES):
        return "ring_clk"
    scan = re.match(r"^scan_out\[(\d+)\]$", name)
    if scan:
        return "ring_clk" if scan.group(1) == "15" else "core_clk"
    return None


# ==============================================================================
# Self-test
# ==============================================================================
def self_test():
    """Each case runs the whole script and must end as expected."""
    built = ROOT / "build" / "views"
    cases = [
        ("lef good", ["lef", CASES / "views_good.lef", CASES / "views_ports.v"], "PASS", None),
        ("lef notch closed", ["lef", CASES / "views_notch_closed.lef", CASES / "views_ports.v"], "FAIL",
         "obstruction enters the notch"),
        ("lef pin missing", ["lef", CASES / "views_pin_missing.lef", CASES / "views_ports.v"], "FAIL",
         "ports without a pin"),
        ("lef supply on M8", ["lef", CASES / "views_supply_m8.lef", CASES / "views_ports.v"], "FAIL",
         "expected M9 only"),
        ("lib good", ["lib", CASES / "views_good.lib", CASES / "views_ports.v", "ss"], "PASS", None),
        ("lib wrong corner", ["lib", CASES / "views_good.lib", CASES / "views_ports.v", "ff"], "FAIL",
         "nom_voltage is 0.63, expected 0.77"),
        ("lib arc missing", ["lib", CASES / "views_arc_missing.lib", CASES / "views_ports.v", "ss"], "FAIL",
         "vtx_data[1]: arcs"),
        ("lib wrong clock", ["lib", CASES / "views_wrong_clock.lib", CASES / "views_ports.v", "ss"], "FAIL",
         "ring_in_valid: arcs"),
        ("lib cell area", ["lib", CASES / "views_cell_area.lib", CASES / "views_ports.v", "ss"], "FAIL",
         "expected the notched die's"),
        ("lib supply inputs", ["lib", CASES / "views_supply_inputs.lib", CASES / "views_ports.v", "ss"], "FAIL",
         "expected VDD primary_power"),
        ("missing file", ["lib", built / "no_such.lib", CASES / "views_ports.v", "ss"], "FAIL", "No such file"),
    ]
    misses = 0
    for name, arguments, verdict, says in cases:
        result = subprocess.run([sys.executable, __file__] + [str(a) for a in arguments],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        last = output.strip().splitlines()[-1] if output.strip() else ""
        expected_code = 0 if verdict == "PASS" else 1
        if last == f"VIEWS CHECK {verdict}" and result.returncode == expected_code and (says is None or says in output):
            print(f"self-test {name}: VIEWS CHECK {verdict} as expected" + (f" ({says})" if says else ""))
        else:
            misses += 1
            print(f"self-test {name}: MISS, expected VIEWS CHECK {verdict}" + (f" saying '{says}'" if says else "")
                  + f", got '{last}'")
            print("  " + output.replace("\n", "\n  "))
    print(f"self-test: {len(cases) - misses} of {len(cases)} cases as expected")
    return misses == 0


def main(arguments):
    if arguments == ["--self-test"]:
        return self_test()
    try:
        if len(arguments) == 3 and arguments[0] == "lef":
            failures, summary = check_lef(arguments[1], arguments[2])
        elif len(arguments) == 4 and arguments[0] == "lib" and arguments[3] in CORNERS:
            failures, summary = check_lib(arguments[1], arguments[2], arguments[3])
        else:
            print(__doc__)
            return False
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"{arguments[1]}: {type(error).__name__}: {error}")
        return False
    for failure in failures:
        print(f"{arguments[1]}: {failure}")
    print(f"{arguments[1]}: {summary}")
    return not failures


if __name__ == "__main__":
    passed = main(sys.argv[1:])
    print(f"VIEWS CHECK {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)
