# ==============================================================================
# check_views.py  Ports, taps and timing arcs of the hand-off views
# ==============================================================================

import argparse
import os
import re
import sys

TIE_PINS = {"L_HI", "L_LO"}
SETUP_TYPES = {"setup_rising", "setup_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling"}
EDGE_TYPES = {"rising_edge", "falling_edge"}
FORBIDDEN_LAYERS = {"TopVia2", "TopMetal2"}
MICRONS = 1000

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def nanometres(text):
    return round(float(text.replace(",", "")) * MICRONS)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit(f"FAIL cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(high, low - step, -step)]


def read_netlist(path):
    """Port bits by direction, the nets that any cell pin touches, and the
    output bits that a tie cell or a constant drives."""
    text = read_text(path)
    ports = {}
    connected = set()
    constant = set()
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            width = None if high is None else (int(high), int(low))
            for bit in bits(name, width):
                ports[bit] = direction
            continue
        assignment = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assignment:
            target, source = assignment.groups()
            connected.update([target, source])
            if re.fullmatch(r"1'b[01]", source):
                constant.add(target)
            continue
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", statement):
            connected.add(net)
            if pin in TIE_PINS:
                constant.add(net)
    if not ports:
        raise SystemExit(f"FAIL {path} declares no ports")
    return ports, connected, constant


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(path):
    text = read_text(path)
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}, "layers": set()}
    pin = None
    shapes = None
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE" and len(words) >= 4:
            macro["size"] = (nanometres(words[1]), nanometres(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            shapes = pin["shapes"]
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            pin = None
            shapes = None
            layer = None
        elif keyword == "LAYER" and len(words) >= 2:
            layer = words[1]
            macro["layers"].add(layer)
            if pin is None:
                macro["obstructions"].setdefault(layer, [])
        elif keyword in ("RECT", "POLYGON") and layer is not None:
            coordinates = words[3:] if words[1] == "MASK" else words[1:]
            xs = [nanometres(value) for value in coordinates[0::2]]
            ys = [nanometres(value) for value in coordinates[1::2]]
            box = (min(xs), min(ys), max(xs), max(ys))
            if pin is not None:
                shapes.append((layer, box))
            else:
                macro["obstructions"][layer].append(box)
        elif keyword == "END" and len(words) >= 2 and pin is not None and words[1] in macro["pins"]:
            pin = None
            layer = None
    return macro


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def body(group):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                return
            if name == ";":
                continue
            following = tokens[position] if position < len(tokens) else ";"
            if following == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    # A statement may end at the line without a semicolon
                    if value and position + 1 < len(tokens) and tokens[position + 1] in (":", "("):
                        break
                    value.append(unquote(tokens[position]))
                    position += 1
                group.attributes[name] = " ".join(value)
            elif following == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    group.groups.append(child)
                    body(child)
                else:
                    group.attributes[name] = arguments

    root = Group("root", [])
    body(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise SystemExit(f"FAIL {path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.arguments[0]] = group
        elif group.kind == "bus":
            for member in group.children("pin"):
                pins[member.arguments[0]] = member
    return pins


def table_values(group):
    values = group.attributes.get("values", [])
    return [float(number) for entry in values for number in entry.replace(",", " ").split()]


def clock_to_output(pin, clocks):
    """Largest delay at the lightest load over the pin's clock-to-output arcs."""
    delays = []
    for timing in pin.children("timing"):
        if timing.attributes.get("timing_type") not in EDGE_TYPES:
            continue
        if timing.attributes.get("related_pin") not in clocks:
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                values = table_values(table)
                if values:
                    delays.append(values[0])
    return max(delays) if delays else None


# ------------------------------------------------------------------------------
# Constraints and specification
# ------------------------------------------------------------------------------

def sdc_text(path):
    text = read_text(path)
    included = ""
    for name in re.findall(r"^\s*source\s+(constraints/\S+)\s*$", text, flags=re.M):
        included += sdc_text(os.path.join(os.path.dirname(os.path.dirname(path)) or ".", name))
    return text + "\n" + included


def port_patterns(fragment):
    names = re.search(r"get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", fragment)
    if not names:
        return []
    return (names.group(1) or names.group(2)).split()


def matching(patterns, ports):
    found = set()
    for pattern in patterns:
        expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
        found.update(port for port in ports if re.fullmatch(expression, port))
    return found


def read_constraints(path, ports):
    text = sdc_text(path)
    clocks = set()
    held = set()
    no_hold = set()
    for line in text.splitlines():
        line = line.split("#")[0]
        if re.match(r"\s*create_clock\s", line):
            clocks |= matching(port_patterns(line), ports)
        elif re.match(r"\s*set_case_analysis\s", line):
            held |= matching(port_patterns(line), ports)
        elif re.match(r"\s*set_false_path\s.*-hold\s.*-from\s", line):
            no_hold |= matching(port_patterns(line), ports)
    if not clocks:
        raise SystemExit(f"FAIL {path} defines no clock on a port")
    return clocks, held, no_hold


def read_specification(path):
    """Die outline and supply taps of the RTL freeze section."""
    text = read_text(path)
    section = re.search(r"^9\.5 RTL freeze\n-+\n(.*?)(?=^\d+(?:\.\d+)? [^\n]+\n[-=]+\n)", text, flags=re.M | re.S)
    if not section:
        raise SystemExit(f"FAIL {path} has no section 9.5 RTL freeze")
    die = re.search(r"^die\s+(\S+),\s+(\S+)\s+(\S+),\s+(\S+)\s*$", section.group(1), flags=re.M)
    taps = {}
    pattern = r"^(VDD|VSS)\s+(north|south)\s+(\S+)\s+(\S+) to (\S+)\s+(\S+) to (\S+)\s*$"
    for net, edge, layer, x0, x1, y0, y1 in re.findall(pattern, section.group(1), flags=re.M):
        taps.setdefault(net, set()).add((layer, (nanometres(x0), nanometres(y0), nanometres(x1), nanometres(y1))))
    if not die or sum(len(shapes) for shapes in taps.values()) != 10:
        raise SystemExit(f"FAIL {path} section 9.5 does not give the die and ten taps")
    outline = tuple(nanometres(value) for value in die.groups())
    return outline, taps


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_lef(lef, ports, outline, taps):
    if lef["name"] != "voice_array":
        fail(f"the LEF macro is {lef['name']}, not voice_array")
    size = (outline[2] - outline[0], outline[3] - outline[1])
    if lef["size"] != size:
        fail(f"the LEF size is {lef['size']} nm, the die is {size} nm")

    for port, direction in sorted(ports.items()):
        pin = lef["pins"].get(port)
        if pin is None:
            fail(f"port {port} is not a LEF pin")
        elif (pin["direction"] or "").lower() != direction:
            fail(f"LEF pin {port} is {pin['direction']}, the netlist has {direction}")
        elif not pin["shapes"]:
            fail(f"LEF pin {port} has no shape")

    uses = {"VDD": "POWER", "VSS": "GROUND"}
    for name, pin in sorted(lef["pins"].items()):
        if name in ports:
            continue
        if name not in uses:
            fail(f"LEF pin {name} is no port of the netlist")
            continue
        if pin["use"] != uses[name] or pin["direction"] != "INOUT":
            fail(f"LEF pin {name} is USE {pin['use']} DIRECTION {pin['direction']}")
        found = set(pin["shapes"])
        expected = taps.get(name, set())
        if found != expected:
            missing = sorted(expected - found)
            extra = sorted(found - expected)
            fail(f"{name} taps differ from the specification: missing {missing}, not specified {extra}")
    for name in uses:
        if name not in lef["pins"]:
            fail(f"LEF has no supply pin {name}")

    forbidden = sorted(lef["layers"] & FORBIDDEN_LAYERS)
    if forbidden:
        fail(f"the LEF draws on {', '.join(forbidden)}")

    tap_layers = {layer for shapes in taps.values() for layer, _ in shapes}
    for layer in sorted(tap_layers):
        if not lef["obstructions"].get(layer):
            fail(f"the LEF has no obstruction on {layer}")
    for net, shapes in sorted(taps.items()):
        for layer, box in sorted(shapes):
            blocked = [rect for rect in lef["obstructions"].get(layer, []) if overlaps(rect, box)]
            if blocked:
                fail(f"{net} tap {box} lies under the {layer} obstruction {blocked[0]}")
    signal_layers = {layer for name, pin in lef["pins"].items() if name in ports for layer, _ in pin["shapes"]}
    for layer in sorted(signal_layers):
        if not any(covers(rect, outline) for rect in lef["obstructions"].get(layer, [])):
            fail(f"the LEF leaves {layer} open over the block")
    print(f"LEF: {len(lef['pins'])} pins, supply pins on {len(set().union(*taps.values()))} taps, "
          f"obstructions on {', '.join(sorted(lef['obstructions']))}")


def check_liberty(corner, path, ports, connected, constant, clocks, held, no_hold):
    library = read_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.arguments == ["voice_array"]]
    if len(cells) != 1:
        fail(f"{corner}: {path} holds no single cell voice_array")
        return {}
    cell = cells[0]
    pins = liberty_pins(cell)
    supplies = {group.arguments[0]: group.attributes.get("pg_type") for group in cell.children("pg_pin")}
    if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
        fail(f"{corner}: supply pins are {supplies}")
    for name in sorted(set(pins) - set(ports)):
        fail(f"{corner}: Liberty pin {name} is no port of the netlist")

    unread = {port for port, direction in ports.items() if direction == "input" and port not in connected}
    tied = {port for port, direction in ports.items() if direction == "output" and port in constant}
    delays = {}
    for port, direction in sorted(ports.items()):
        pin = pins.get(port)
        if pin is None:
            fail(f"{corner}: port {port} is not a Liberty pin")
            continue
        if pin.attributes.get("direction") != direction:
            fail(f"{corner}: Liberty pin {port} is {pin.attributes.get('direction')}, the netlist has {direction}")
            continue
        arcs = {}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            arcs.setdefault(kind, set()).add(timing.attributes.get("related_pin"))
        clocked = {kind for kind, related in arcs.items() if related & clocks}
        if port in clocks:
            if pin.attributes.get("clock") != "true" or not {"min_clock_tree_path", "max_clock_tree_path"} <= set(arcs):
                fail(f"{corner}: clock pin {port} lacks its clock flag or clock tree arcs")
        elif direction == "input" and (port in held or port in unread):
            if clocked:
                fail(f"{corner}: {port} is held constant or unread but has {sorted(clocked)} arcs")
        elif direction == "input":
            if not clocked & SETUP_TYPES:
                fail(f"{corner}: input {port} has no setup arc to {' or '.join(sorted(clocks))}")
            if port not in no_hold and not clocked & HOLD_TYPES:
                fail(f"{corner}: input {port} has no hold arc to {' or '.join(sorted(clocks))}")
        elif direction == "output" and port not in tied:
            delay = clock_to_output(pin, clocks)
            if delay is None:
                fail(f"{corner}: output {port} has no clock-to-output arc from {' or '.join(sorted(clocks))}")
            else:
                delays[port] = delay
        for kind, related in arcs.items():
            if kind in SETUP_TYPES | HOLD_TYPES | EDGE_TYPES and not related <= clocks:
                fail(f"{corner}: {port} has a {kind} arc to {sorted(related - clocks)}")
    exempt = sorted(held | unread | tied | clocks, key=lambda name: (re.sub(r"\[\d+\]$", "", name), name))
    print(f"{corner}: {len(pins)} pins, {len(delays)} outputs with clock-to-output arcs; "
          f"no data arcs expected on {len(exempt)} ports (clocks, case analysis, unread, tied)")
    return delays


def compare_corners(models):
    order = [corner for corner in ("fast", "typ", "slow") if corner in models]
    for corner in order:
        delays = models[corner]
        if not delays:
            continue
        worst = max(delays, key=delays.get)
        best = min(delays, key=delays.get)
        print(f"{corner}: clock-to-output {delays[best]:.3f} ns ({best}) to {delays[worst]:.3f} ns ({worst}) at the lightest load")
    for lower, higher in zip(order, order[1:]):
        shared = set(models[lower]) & set(models[higher])
        if not shared:
            fail(f"the {lower} and {higher} models share no clock-to-output arc")
            continue
        wrong = sorted(port for port in shared if models[lower][port] >= models[higher][port])
        if wrong:
            port = wrong[0]
            fail(f"the {lower} model is not faster than the {higher} model at {len(wrong)} outputs, "
                 f"first {port} with {models[lower][port]:.3f} ns against {models[higher][port]:.3f} ns")
        if set(models[lower]) != set(models[higher]):
            fail(f"the {lower} and {higher} models differ in their clocked outputs")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--specification", required=True)
    options = parser.parse_args()

    libraries = dict(entry.split("=", 1) for entry in options.liberty)
    if not {"slow", "fast"} <= set(libraries) or not set(libraries) <= {"slow", "typ", "fast"}:
        raise SystemExit(f"FAIL the corners are {sorted(libraries)}; slow and fast are needed")

    ports, connected, constant = read_netlist(options.netlist)
    outline, taps = read_specification(options.specification)
    clocks, held, no_hold = read_constraints(options.sdc, ports)
    print(f"netlist: {len(ports)} port bits, clocks on {', '.join(sorted(clocks))}")

    check_lef(read_lef(options.lef), ports, outline, taps)
    models = {}
    for corner, path in libraries.items():
        models[corner] = check_liberty(corner, path, ports, connected, constant, clocks, held, no_hold)
    compare_corners(models)

    if failures:
        print(f"VIEWS FAIL: {len(failures)} findings")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
