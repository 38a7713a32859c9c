import json
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

GENERATOR = "Written by make handoff"

# PIN EDGES AND LAYERS
# Walker w in the w-th quarter of the south edge with its replay bits, the
# fill port in the middle fourth of the south edge, the maintenance port in
# the middle fourth of the north edge, and AHB-Lite, TAP, scan, clocks and
# resets on the west edge. The flow places west pins on M4 and south and
# north pins on M5.
WEST_PORTS = r"^(ahb_h|scan_|test_mode$|tck$|tms$|tdi$|tdo$|trst_n$|core_clk$|ahb_clk$|core_rst_n$|ahb_rst_n$)"
EDGE_LAYERS = {"west": "M4", "south": "M5", "north": "M5"}
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
BUMP_PITCH = 50.0

# BUDGETS
# The specification's inside budgets at 850 MHz: the outside budget and the
# setup uncertainty taken from the period. An input uses its setup plus the
# clock's mean register arrival, an output its clock-to-output at the
# SDC's 5 fF less that arrival. Hold is met when the input may change at the
# mean arrival, with the 8 ps hold uncertainty.
OUTPUT_LOAD = 5.0
HOLD_UNCERTAINTY = 8.0
BUDGETS = [
    ("walker and fill inputs", r"^(wlk\d_req_(valid|va|level|asid|vmid|walk)|fill_(valid|data|walker|walk))$",
     "input", "core_clk", 611),
    ("walker, fill and replay outputs", r"^(wlk\d_(req_ready|rsp_\w+|replay)|fill_ready)$", "output", "core_clk", 611),
    ("maintenance inputs", r"^mnt_(valid|op|vmid|asid|va)$", "input", "core_clk", 491),
    ("maintenance outputs", r"^mnt_(ready|done)$", "output", "core_clk", 611),
    ("AHB-Lite inputs", r"^ahb_h(sel|addr|trans|write|size|wdata|ready)$", "input", "ahb_clk", 940),
    ("AHB-Lite outputs", r"^ahb_h(readyout|rdata|resp)$", "output", "ahb_clk", 940),
    ("scan inputs in func", r"^scan_in$", "input", "core_clk", 611),
    ("scan outputs in func", r"^scan_out$", "output", "core_clk", 611),
    ("TAP inputs", r"^(tms|tdi)$", "input", "tck", 15400),
    ("TAP output", r"^tdo$", "output", "tck", 5400),
]

failures = 0


def verdict(ok, text):
    global failures
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures += 1


def listed(names, limit=8):
    names = sorted(names)
    return ", ".join(names[:limit]) + (" ..." if len(names) > limit else "")


# RTL PORTS
def rtl_ports(design_file):
    design = json.loads(Path(design_file).read_text())
    top = design["top"]
    with tempfile.TemporaryDirectory() as folder:
        output = Path(folder) / "ports.json"
        reads = "; ".join(f"read_verilog -defer {file}" for file in design["files"])
        script = f"{reads}; hierarchy -top {top}; proc; select -module {top}; write_json -selected {output}"
        subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=subprocess.DEVNULL)
        module = json.loads(output.read_text())["modules"][top]
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and "offset" not in port:
            ports[name] = (port["direction"], None)
        elif port.get("upto"):
            ports[name] = (port["direction"], (offset, offset + width - 1))
        else:
            ports[name] = (port["direction"], (offset + width - 1, offset))
    return top, ports


def port_bits(name, span):
    if span is None:
        return [name]
    low, high = sorted(span)
    return [f"{name}[{index}]" for index in range(low, high + 1)]


# LEF
def read_lef(path):
    text = Path(path).read_text()
    lef = {"first": text.splitlines()[0] if text else "", "pins": {}, "obs": {}, "macro": None, "size": None}
    pin = None
    layer = None
    in_obs = False
    for raw in text.splitlines():
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            lef["macro"] = words[1]
        elif key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            lef["pins"][words[1]] = pin
        elif key == "END" and pin is not None and len(words) > 1 and words[1] in lef["pins"]:
            pin = None
        elif key == "OBS":
            in_obs = True
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                lef["obs"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
    return lef


def pin_edge(rect, width, height):
    x0, y0, x1, y1 = rect
    if y0 == 0.0:
        return "south"
    if y1 == height:
        return "north"
    if x0 == 0.0:
        return "west"
    if x1 == width:
        return "east"
    return "inside"


def expected_edge(name, width, x):
    walker = re.match(r"wlk(\d)_", name)
    if walker:
        w = int(walker.group(1))
        return "south", w * width / 4 <= x <= (w + 1) * width / 4
    if name.startswith("fill_"):
        return "south", abs(x - width / 2) <= width / 8
    if name.startswith("mnt_"):
        return "north", abs(x - width / 2) <= width / 8
    if re.match(WEST_PORTS, name):
        return "west", True
    return None, False


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_lef(path, top, ports):
    print(f"# abstract {path}")
    lef = read_lef(path)
    verdict(lef["first"].startswith("# " + GENERATOR), "abstract marked as written by make handoff")
    verdict(lef["macro"] == top and lef["size"] is not None, f"macro {lef['macro']} with a size")
    if lef["size"] is None:
        return
    width, height = lef["size"]

    # Names and directions
    expected = {}
    for name, (direction, span) in ports.items():
        for bit in port_bits(name, span):
            expected[bit] = (name, direction)
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    missing = set(expected) - set(signal_pins)
    extra = set(signal_pins) - set(expected)
    verdict(not missing, f"every RTL port bit has a pin ({len(expected)} bits; missing: {listed(missing)})")
    verdict(not extra, f"no pin beyond the RTL's ports (extra: {listed(extra)})")
    wrong = [bit for bit in set(expected) & set(signal_pins) if signal_pins[bit]["direction"] != expected[bit][1]]
    verdict(not wrong, f"pin directions as in the RTL (wrong: {listed(wrong)})")

    # Edges and layers
    misplaced = []
    layered = []
    for bit, pin in signal_pins.items():
        if bit not in expected or not pin["shapes"]:
            misplaced.append(f"{bit} (no shape)")
            continue
        edges = {pin_edge(rect, width, height) for _, rect in pin["shapes"]}
        layers = {layer for layer, _ in pin["shapes"]}
        x = sum((rect[0] + rect[2]) / 2 for _, rect in pin["shapes"]) / len(pin["shapes"])
        edge, inside_span = expected_edge(expected[bit][0], width, x)
        if edges != {edge} or not inside_span:
            misplaced.append(f"{bit} ({'/'.join(sorted(edges))} at x {x:.1f} um)")
        elif layers != {EDGE_LAYERS[edge]}:
            layered.append(f"{bit} ({'/'.join(sorted(layers))})")
    verdict(not misplaced, f"pins on the specification's edges ({len(misplaced)} misplaced: {listed(misplaced)})")
    verdict(not layered, f"west pins on M4, south and north pins on M5 ({len(layered)} wrong: {listed(layered)})")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None:
            verdict(False, f"{name} pin")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        verdict(pin["use"] == use and layers == SUPPLY_LAYERS,
                f"{name} a {use.lower()} pin on M8 and M9 only (use {pin['use']}, layers {sorted(layers)})")
        straps = sorted((rect[0] + rect[2]) / 2 for layer, rect in pin["shapes"] if layer == "M9")
        gaps = [b - a for a, b in zip([0.0] + straps, straps + [width])]
        verdict(bool(straps) and max(gaps) < BUMP_PITCH,
                f"{name} M9 straps reach every {BUMP_PITCH:.0f} um bump site "
                f"({len(straps)} straps, widest gap {max(gaps):.1f} um)")

    # Obstructions
    obs_layers = set(lef["obs"])
    verdict(obs_layers == SIGNAL_LAYERS, f"obstructions on M1 to M7 only ({sorted(obs_layers)})")
    for layer in sorted(SIGNAL_LAYERS & obs_layers):
        area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in lef["obs"][layer])
        share = area / (width * height)
        verdict(0.99 <= share <= 1.0, f"{layer} obstructed over {100 * share:.3f}% of the block")
    blocked = []
    for bit, pin in signal_pins.items():
        for layer, rect in pin["shapes"]:
            if any(overlaps(rect, obs) for obs in lef["obs"].get(layer, [])):
                blocked.append(bit)
    verdict(not blocked, f"no obstruction over a pin ({len(blocked)} covered: {listed(blocked)})")


# LIBERTY
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token is not None:
            found.append(token)
    if text[position:].strip():
        raise ValueError(f"unreadable Liberty near: {text[position:position + 60]!r}")
    return found


def parse_group(found, index):
    group = {"attributes": {}, "complex": [], "groups": []}
    while index < len(found) and found[index] != "}":
        name = found[index]
        index += 1
        if found[index] == ":":
            group["attributes"][name] = found[index + 1].strip('"')
            index += 2
            if index < len(found) and found[index] == ";":
                index += 1
        elif found[index] == "(":
            arguments = []
            index += 1
            while found[index] != ")":
                if found[index] != ",":
                    arguments.append(found[index].strip('"'))
                index += 1
            index += 1
            if index < len(found) and found[index] == "{":
                child, index = parse_group(found, index + 1)
                child["type"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
                index += 1
            else:
                group["complex"].append((name, arguments))
                if index < len(found) and found[index] == ";":
                    index += 1
        else:
            raise ValueError(f"unexpected Liberty token {found[index]!r} after {name!r}")
    return group, index


def read_liberty(path):
    found = tokens(Path(path).read_text())
    root, index = parse_group(found, 0)
    if index != len(found) or len(root["groups"]) != 1:
        raise ValueError("the Liberty file is not one library group")
    return root["groups"][0]


def table_values(group, kind):
    for child in group["groups"]:
        if child["type"] == kind:
            axis = [float(v) for v in dict(child["complex"]).get("index_1", [""])[0].split(",") if v.strip()]
            values = [float(v) for v in dict(child["complex"])["values"][0].split(",")]
            return axis, values
    return None


def at_load(axis, values, load):
    if not axis:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(axis, values), zip(axis[1:], values[1:])):
        if x0 <= load <= x1:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    return values[0] if load < axis[0] else values[-1]


def liberty_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins[group["arguments"][0]] = group
        elif group["type"] == "bus":
            pins[group["arguments"][0]] = group
            for member in group["groups"]:
                if member["type"] == "pin":
                    pins[member["arguments"][0]] = member
    return pins


def arcs(pin):
    found = {}
    for timing in pin["groups"]:
        if timing["type"] != "timing":
            continue
        kind = timing["attributes"].get("timing_type", "combinational")
        clock = timing["attributes"].get("related_pin")
        if kind.startswith(("setup", "hold")):
            values = [table_values(timing, name) for name in ("rise_constraint", "fall_constraint")]
            value = max(v[1][0] for v in values if v)
        elif kind in ("rising_edge", "falling_edge"):
            values = [table_values(timing, name) for name in ("cell_rise", "cell_fall")]
            value = max(at_load(*v, OUTPUT_LOAD) for v in values if v)
        else:
            continue
        role = kind.split("_")[0] if kind.startswith(("setup", "hold")) else "output"
        if (role, clock) not in found or value > found[(role, clock)]:
            found[(role, clock)] = value
    return found


def check_liberty(path, top, ports, exempt):
    print(f"# timing model {path}")
    library = read_liberty(path)
    corner = library["arguments"][0].rpartition("_")[2]
    comment = library["attributes"].get("comment", "")
    arrivals = {clock: float(value) for clock, value in re.findall(r"(\w+) (-?[\d.]+) ps", comment)}
    verdict(comment.startswith(GENERATOR) and f" at {corner}," in comment,
            f"library {library['arguments'][0]} marked as written by make handoff at its corner")
    verdict({"core_clk", "ahb_clk", "tck"} <= set(arrivals), f"mean register arrivals in the header ({arrivals})")
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    verdict(len(cells) == 1 and cells[0]["arguments"][0] == top, f"one cell {top}")
    if len(cells) != 1:
        return corner, {}

    # Names, directions and widths
    types = {}
    for group in library["groups"]:
        if group["type"] == "type":
            attributes = group["attributes"]
            types[group["arguments"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    pins = liberty_pins(cells[0])
    problems = []
    for name, (direction, span) in ports.items():
        pin = pins.get(name)
        if pin is None:
            problems.append(f"{name} missing")
            continue
        if pin["attributes"].get("direction") != direction:
            problems.append(f"{name} {pin['attributes'].get('direction')}")
        if span is None:
            if pin["type"] != "pin":
                problems.append(f"{name} a bus")
            continue
        bus_type = types.get(pin["attributes"].get("bus_type"))
        if pin["type"] != "bus" or bus_type != span:
            problems.append(f"{name} {bus_type} for {span}")
        absent = [bit for bit in port_bits(name, span) if bit not in pins]
        if absent:
            problems.append(f"{name} without {listed(absent, 3)}")
    extra = [name for name, pin in pins.items() if "[" not in name and name not in ports]
    verdict(not problems, f"ports as in the RTL: names, directions, widths ({listed(problems)})")
    verdict(not extra, f"no port beyond the RTL's (extra: {listed(extra)})")
    supplies = {group["arguments"][0]: group["attributes"].get("pg_type")
                for group in cells[0]["groups"] if group["type"] == "pg_pin"}
    voltages = {arguments[0] for name, arguments in library["complex"] if name == "voltage_map"}
    verdict(supplies == {"VDD": "primary_power", "VSS": "primary_ground"} and {"VDD", "VSS"} <= voltages,
            f"supply pins VDD and VSS under the voltage map ({supplies})")

    # Arcs of every port that the block times
    clocks = {name for name, pin in pins.items() if pin["attributes"].get("clock") == "true"}
    bare = []
    timing = {}
    for name, (direction, span) in ports.items():
        for bit in port_bits(name, span):
            if bit not in pins or name in clocks or bit in exempt or name in exempt:
                continue
            found = arcs(pins[bit])
            timing[bit] = (name, found)
            role = "setup" if direction == "input" else "output"
            if not any(key[0] == role for key in found):
                bare.append(bit)
    verdict(not bare, f"a setup or clock-to-output arc at every timed port bit ({len(bare)} without: {listed(bare)})")
    return corner, {"arrivals": arrivals, "timing": timing}


def budget_rows(corner, model):
    rows = []
    for label, pattern, direction, clock, budget in BUDGETS:
        arrival = model["arrivals"].get(clock, 0.0)
        worst = None
        hold = None
        for bit, (name, found) in model["timing"].items():
            if not re.match(pattern, name):
                continue
            if direction == "input":
                used = found.get(("setup", clock))
                need = found.get(("hold", clock))
                if need is not None:
                    room = arrival - HOLD_UNCERTAINTY - need
                    if hold is None or room < hold[0]:
                        hold = (room, bit)
                used = None if used is None else used + arrival
            else:
                used = found.get(("output", clock))
                used = None if used is None else used - arrival
            if used is not None and (worst is None or used > worst[0]):
                worst = (used, bit)
        rows.append((corner, label, clock, arrival, budget, worst, hold))
    return rows


def check_budgets(rows):
    print("# budgets: inside time used by the model against the specification's inside budget")
    print(f"{'corner':6} {'ports':32} {'clock':8} {'arrival':>8} {'used':>8} {'budget':>7} {'margin':>7} "
          f"{'hold room':>9}  worst bit")
    for corner, label, clock, arrival, budget, worst, hold in rows:
        if worst is None:
            verdict(False, f"{corner} {label}: no arc in the model")
            continue
        used, bit = worst
        hold_text = "" if hold is None else f"{hold[0]:9.1f}"
        print(f"{corner:6} {label:32} {clock:8} {arrival:8.1f} {used:8.1f} {budget:7d} {budget - used:7.1f} "
              f"{hold_text:>9}  {bit}")
    for corner, label, clock, arrival, budget, worst, hold in rows:
        if worst is not None:
            verdict(worst[0] <= budget, f"{corner} {label} within {budget} ps ({worst[0]:.1f} ps at {worst[1]})")
        if hold is not None:
            verdict(hold[0] >= 0.0, f"{corner} {label} hold with inputs changing at the mean arrival "
                                    f"({hold[0]:.1f} ps of room at {hold[1]})")


# SDC
EXCEPTIONS = r"^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_case_analysis|set_disable_timing|set_clock_groups)\b"


def check_sdc(path):
    print(f"# constraints {path}")
    lines = Path(path).read_text().splitlines()
    verdict(bool(lines) and lines[0].startswith("# " + GENERATOR), "constraints marked as written by make handoff")
    helpers = [line for line in lines if not line.lstrip().startswith("#")
               and re.search(r"\$|\bsource\b|at_mean_arrival|mean_clock_arrival", line)]
    verdict(not helpers, f"plain SDC without variables or project helpers ({len(helpers)} lines: {helpers[:2]})")
    bare = []
    for index, line in enumerate(lines):
        if re.match(EXCEPTIONS, line):
            before = lines[index - 1].strip() if index else ""
            after = lines[index + 1].strip() if index + 1 < len(lines) else ""
            if not before.startswith("#") and not after.startswith("#"):
                bare.append(line.strip())
    verdict(not bare, f"every exception with its reason beside it ({len(bare)} bare: {bare[:2]})")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_views.py design.json signoff.toml VIEW...")
    top, ports = rtl_ports(sys.argv[1])
    config = tomllib.loads(Path(sys.argv[2]).read_text())

    # Ports that carry no arc in the functional model: held test controls and
    # inputs that the design leaves unread
    exempt = set()
    for inserted in config.get("inserted", []):
        exempt |= set(inserted.get("hold", {}))
    for allowed in config.get("allow", []):
        if allowed.get("what") == "unread_input":
            exempt |= set(allowed["names"])

    rows = []
    for view in sys.argv[3:]:
        try:
            if view.endswith(".lef"):
                check_lef(view, top, ports)
            elif view.endswith(".lib"):
                corner, model = check_liberty(view, top, ports, exempt)
                if model:
                    rows += budget_rows(corner, model)
            elif view.endswith(".sdc"):
                check_sdc(view)
            else:
                verdict(False, f"{view}: not a view that this check reads")
        except (OSError, ValueError, KeyError, IndexError) as error:
            verdict(False, f"{view} could not be read: {error}")
    if rows:
        check_budgets(rows)
    print(f"VIEWS CHECK FAILED: {failures}" if failures else "VIEWS CHECK PASSED")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
