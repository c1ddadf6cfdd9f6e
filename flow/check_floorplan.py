#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan plan."""

import argparse
import bisect
import re
import sys
from collections import defaultdict

MACRO = "fakeram_256x64"
CHANNEL = 18.0
HALO = 2.0
TOLERANCE = 0.06
TRACK_LIMITS = {"M6": 10.0, "M7": 20.0}
LAYERS = [f"M{n}" for n in range(1, 8)]


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        self.rows = []
        for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, nx, ny, sx, sy = (int(v) for v in m.groups())
            self.rows.append((x / self.units, y / self.units, (x + nx * sx) / self.units))
        self.tracks = defaultdict(list)
        for m in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            self.tracks[(m.group(5), m.group(1))].append(tuple(int(v) for v in m.groups()[1:4]))
        self.components = {}
        block = section(text, "COMPONENTS")
        for m in re.finditer(r"- (\S+) (\S+)(.*?);", block, re.S):
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", m.group(3))
            self.components[m.group(1)] = {
                "master": m.group(2),
                "status": place.group(1) if place else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = {}
        for m in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.S):
            body = m.group(3)
            ports = [read_port(chunk) for chunk in re.split(r"\+ PORT\b", body)]
            ports = [port for port in ports if port["rects"] or port["other"] or port["place"]]
            first = ports[0]["place"] if ports else None
            direction = re.search(r"\+ DIRECTION (\S+)", body)
            use = re.search(r"\+ USE (\S+)", body)
            self.pins[m.group(1)] = {
                "net": m.group(2),
                "special": "+ SPECIAL" in body,
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else None,
                "ports": ports,
                "shapes": [rect for port in ports for rect in port["rects"]],
                "at": (first[0] / self.units, first[1] / self.units) if first else None,
                "orient": first[2] if first else None,
            }
        self.special_wires = []
        for m in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                             section(text, "SPECIALNETS")):
            layer, width, shape, x0, y0, x1, y1 = m.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            self.special_wires.append((layer, int(width), shape, x0, y0, x1, y1))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", section(text, "SPECIALNETS")))
        self.nets = {}
        for m in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
            self.nets[m.group(1)] = re.findall(r"\( (\S+) (\S+) \)", m.group(2))


def read_port(text):
    rects = [(layer, int(x0), int(y0), int(x1), int(y1)) for layer, x0, y0, x1, y1 in
             re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    # polygons and vias are not measured, but they still take part in the frame comparison
    other = [" ".join(m.group(0).split()) for m in
             re.finditer(r"\+ (?:POLYGON|VIA) \S+(?: \+ \S+ \d+)*(?: \( -?\d+ -?\d+ \))+", text)]
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    return {
        "rects": rects,
        "other": other,
        "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
    }


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def port_box(port, rect):
    x, y, orient = port["place"]
    turn = ORIENTATIONS.get(orient, ORIENTATIONS["N"])
    corners = [turn(rect[1], rect[2]), turn(rect[3], rect[4])]
    xs = [x + c[0] for c in corners]
    ys = [y + c[1] for c in corners]
    return min(xs), min(ys), max(xs), max(ys)


def section(text, name):
    m = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return m.group(1) if m else ""


def lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        name = None
        for line in open(path):
            m = re.match(r"\s*MACRO\s+(\S+)", line)
            if m:
                name = m.group(1)
            m = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if m and name:
                sizes[name] = (float(m.group(1)), float(m.group(2)))
            m = re.match(r"\s*RECT\s+([\d.]+)\s+", line)
            if m and name == MACRO:
                pins.setdefault(name, []).append(float(m.group(1)))
    return sizes, pins


def routing_layers(path):
    text = open(path).read()
    return re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M)


def config_value(text, name):
    m = re.search(rf"^export\s+{name}\s*=\s*(.+)$", text, re.M)
    return m.group(1).split("#")[0].strip() if m else None


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, what):
        print(("ok    " if ok else "FAIL  ") + what)
        if not ok:
            self.failures.append(what)


def macro_box(comp, size):
    return (comp["x"], comp["y"], comp["x"] + size[0], comp["y"] + size[1])


def pin_edge_x(comp, size):
    # the SRAM's pins are on its west edge; mirrored (FN) they face east
    return comp["x"] + size[0] if comp["orient"] in ("FN", "S") else comp["x"]


def check_macros(report, placed, sizes, core):
    size = sizes[MACRO]
    macros = {n: c for n, c in placed.components.items() if c["master"] == MACRO}
    banks = sorted((n for n in macros if n.startswith("g_bank")), key=lambda n: macros[n]["x"])
    logs = sorted((n for n in macros if n.startswith("u_log")), key=lambda n: macros[n]["x"])
    report.check(len(banks) == 8 and len(logs) == 2, f"8 shadow banks and 2 log SRAMs ({len(banks)}, {len(logs)})")
    x0, y0, x1, y1 = core
    middle = (x0 + x1) / 2
    north = [n for n in banks if abs(macros[n]["y"] + size[1] - y1) < TOLERANCE]
    south = [n for n in banks if abs(macros[n]["y"] - y0) < TOLERANCE]
    report.check(len(north) == 4 and len(south) == 4, f"banks flush with the north and south core edges ({len(north)}, {len(south)})")
    for name, row in (("north", north), ("south", south)):
        if not row:
            continue
        orients = [macros[n]["orient"] for n in row]
        report.check(orients == ["FN", "N", "FN", "N"], f"{name} bank row in mirrored pairs MY R0 MY R0 ({' '.join(orients)})")
        east = macros[row[-1]]["x"] + size[0]
        report.check(abs(east - x1) < TOLERANCE, f"{name} bank row ends at the east core edge ({east:.3f} against {x1:.3f})")
        centers = [macros[n]["x"] + size[0] / 2 for n in row]
        report.check(all(c > middle for c in centers), f"{name} banks lie in the eastern half")
        for left, right in ((row[0], row[1]), (row[2], row[3])):
            gap = macros[right]["x"] - (macros[left]["x"] + size[0])
            report.check(abs(gap - CHANNEL) < TOLERANCE, f"{name} pin channel {left} | {right} is {gap:.3f} um")
    if len(logs) == 2:
        orients = [macros[n]["orient"] for n in logs]
        report.check(orients == ["FN", "N"], f"log SRAMs a mirrored pair MY R0 ({' '.join(orients)})")
        flush = all(abs(macros[n]["y"] + size[1] - y1) < TOLERANCE for n in logs)
        report.check(flush, "log SRAMs flush with the north core edge")
        west_of_banks = north and max(macros[n]["x"] + size[0] for n in logs) <= min(macros[n]["x"] for n in north) + TOLERANCE
        report.check(bool(west_of_banks), "log SRAMs west of the north bank row")
        gap = macros[logs[1]]["x"] - (macros[logs[0]]["x"] + size[0])
        report.check(abs(gap - CHANNEL) < TOLERANCE, f"log pin channel is {gap:.3f} um")
    for name, comp in macros.items():
        report.check(comp["status"] in ("FIXED", "FIRM"), f"{name} is fixed ({comp['status']})")
    return macros


def check_keepouts(report, placed, sizes, macros):
    size = sizes[MACRO]
    for name, comp in sorted(macros.items()):
        bx0, by0, bx1, by1 = macro_box(comp, size)
        pin_x = pin_edge_x(comp, size)
        facing_east = pin_x > bx0 + size[0] / 2
        distances = []
        for x, y, x_end in placed.rows:
            if not (by0 - 0.27 < y < by1):
                continue
            if x < bx1 and x_end > bx0:
                report.check(False, f"row at y {y:.3f} runs under {name}")
                return
            if facing_east and x >= bx1:
                distances.append(x - bx1)
            if not facing_east and x_end <= bx0:
                distances.append(bx0 - x_end)
        if not distances:
            report.check(False, f"{name}: no row on its pin side")
            continue
        nearest = min(distances)
        report.check(HALO - 0.054 - TOLERANCE <= nearest <= HALO + TOLERANCE,
                     f"{name}: keep-out on the pin side {nearest:.3f} um (at most {HALO})")


PIN_SIDES = [
    (r"obs_(valid|ready|data\[\d+\])$", "W", "observation"),
    (r"clk_trace$", "W", "trace clock"),
    (r"stim_(valid|ready|data\[\d+\])$", "W", "stimulus"),
    (r"log_(valid|ready|data\[\d+\])$", "N", "log"),
    (r"clk_core$", "S", "core clock"),
    (r"(core_rst_n|trace_rst_n)$", "S", "resets"),
    (r"scan_(en|in\[\d\]|out\[\d\])$", "S", "scan"),
]


def centroid(placed, pattern):
    points = [(c["x"], c["y"]) for n, c in placed.components.items()
              if c["x"] is not None and c["master"] != MACRO and re.match(pattern, n.replace("\\", ""))]
    if not points:
        return None
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points), len(points)


def check_units(report, placed, sizes, macros, core):
    x0, y0, x1, y1 = core
    width, height = x1 - x0, y1 - y0
    middle_y = (y0 + y1) / 2
    size = sizes[MACRO]
    for k in range(8):
        name = next((n for n in macros if n.replace("\\", "").startswith(f"g_bank[{k}].")), None)
        found = centroid(placed, rf"g_bank\[{k}\]\.u_bank\.")
        if name is None or found is None:
            report.check(False, f"bank {k} pipeline found")
            continue
        comp = macros[name]
        pin_x = pin_edge_x(comp, size)
        channel_mid = pin_x + CHANNEL / 2 if comp["orient"] in ("FN", "S") else pin_x - CHANNEL / 2
        north = comp["y"] > middle_y
        ok = abs(found[0] - channel_mid) < CHANNEL and (found[1] > middle_y) == north
        report.check(ok, f"bank {k} pipeline in its channel ({found[0]:.1f}, {found[1]:.1f}; channel at x {channel_mid:.1f})")
    fifo = centroid(placed, r"u_obs_fifo\.")
    generator = centroid(placed, r"u_generator\.")
    lanes = centroid(placed, r"g_lane\[")
    config = centroid(placed, r"u_config\.")
    timebase = centroid(placed, r"u_timebase\.")
    if fifo:
        report.check(fifo[0] < x0 + 0.3 * width and fifo[1] > middle_y, f"FIFO in the north-west ({fifo[0]:.1f}, {fifo[1]:.1f})")
    if generator:
        report.check(generator[0] < x0 + 0.3 * width and generator[1] < middle_y,
                     f"generator in the south-west ({generator[0]:.1f}, {generator[1]:.1f})")
    if lanes:
        band = (y0 + size[1], y1 - size[1])
        report.check(band[0] < lanes[1] < band[1], f"lanes in the band between the bank rows (y {lanes[1]:.1f}, band {band[0]:.1f} to {band[1]:.1f})")
    bank_west = min((c["x"] for n, c in macros.items() if n.startswith("g_bank")), default=x1)
    for label, found in (("configuration decoder", config), ("time base", timebase)):
        if found and fifo:
            report.check(fifo[0] < found[0] < bank_west, f"{label} between the FIFO and the bank rows (x {found[0]:.1f})")


def pin_edge(placed, pin):
    x0, y0, x1, y1 = placed.die
    x, y = pin["at"]
    near = {"W": abs(x - x0), "E": abs(x1 - x), "S": abs(y - y0), "N": abs(y1 - y)}
    return min(near, key=near.get)


def check_pins(report, placed, macros, sizes):
    signal = {n: p for n, p in placed.pins.items() if not p["special"]}
    seen = set()
    for pattern, edge, label in PIN_SIDES:
        names = [n for n in signal if re.match(pattern, n)]
        wrong = [n for n in names if signal[n]["at"] is None or pin_edge(placed, signal[n]) != edge]
        report.check(names and not wrong, f"{label} pins on the {edge} edge ({len(names)} pins, {len(wrong)} elsewhere)")
        seen.update(names)
    report.check(seen == set(signal), f"every signal pin has a planned edge ({len(set(signal) - seen)} without)")
    ys = lambda pattern: [signal[n]["at"][1] for n in signal if re.match(pattern, n) and signal[n]["at"]]
    obs, stim, trace = ys(r"obs_"), ys(r"stim_"), ys(r"clk_trace$")
    if obs and stim and trace:
        report.check(min(obs) > max(stim), "observation pins above the stimulus pins on the west edge")
        report.check(min(stim) < trace[0] < min(obs) + 1.0, f"clk_trace beside the observation pins (y {trace[0]:.2f})")
    x0, _, x1, _ = placed.die
    if "clk_core" in signal:
        x = signal["clk_core"]["at"][0]
        report.check(abs(x - (x0 + x1) / 2) < 0.1 * (x1 - x0), f"clk_core near the middle of the south edge (x {x:.2f})")
    logs = [c for n, c in macros.items() if n.startswith("u_log")]
    log_x = [signal[n]["at"][0] for n in signal if n.startswith("log_")]
    if logs and log_x:
        lo = min(c["x"] for c in logs)
        hi = max(c["x"] for c in logs) + sizes[MACRO][0]
        report.check(lo <= min(log_x) and max(log_x) <= hi, "log pins above the log SRAMs")
    for name in ("VDD", "VSS"):
        pin = placed.pins.get(name)
        if not pin:
            report.check(False, f"{name} has a pin")
            continue
        _, dy0, _, dy1 = [v * placed.units for v in placed.die]
        layers = {s[0] for s in pin["shapes"]}
        edges = []
        for port in pin["ports"]:
            if port["place"] is None or port["other"]:
                edges.append("unplaced" if port["place"] is None else "not a rectangle")
                continue
            for rect in port["rects"]:
                _, lo, _, hi = port_box(port, rect)
                edges.append("S" if abs(lo - dy0) < 1 else "N" if abs(hi - dy1) < 1 else "inside")
                if hi - lo > 0.1 * (dy1 - dy0):
                    edges[-1] = "along the strap"
        report.check(layers == {"M7"} and set(edges) <= {"N", "S"},
                     f"{name} pins only on M7 at the north and south edges ({len(edges)} shapes: {sorted(set(edges))})")


def port_key(port):
    # the flow fixes every pin it takes from the frame, so PLACED and FIXED are the same place here
    return tuple(sorted(port["rects"])), tuple(sorted(port["other"])), port["place"]


def describe_port(key, units):
    rects, other, place = key
    layers = "/".join(sorted({r[0] for r in rects})) or " ".join(other) or "no shape"
    if place is None:
        return f"{layers} unplaced"
    return f"{layers} at ({place[0] / units:.3f} {place[1] / units:.3f}) {place[2]}"


def first_few(names, count=4):
    listed = ", ".join(names[:count])
    return listed + (", ..." if len(names) > count else "")


def pin_difference(want, have, units):
    changes = []
    for field in ("net", "direction", "use"):
        if want[field] != have[field]:
            changes.append(f"{field} {have[field]} against {want[field]} in the frame")
    wanted = [port_key(p) for p in want["ports"]]
    found = [port_key(p) for p in have["ports"]]
    lost = [k for k in wanted if k not in found]
    added = [k for k in found if k not in wanted]
    if len(wanted) == 1 and len(found) == 1 and lost:
        changes.append(f"{describe_port(found[0], units)} against {describe_port(wanted[0], units)} in the frame")
    elif lost or added or len(wanted) != len(found):
        if lost:
            changes.append(f"{len(lost)} of {len(wanted)} frame ports missing (first {describe_port(lost[0], units)})")
        if added:
            changes.append(f"{len(added)} not in the frame (first {describe_port(added[0], units)})")
        if not lost and not added:
            changes.append(f"{len(found)} ports against {len(wanted)} in the frame")
    return " and ".join(changes)


def check_frame(report, frame, floorplan):
    supply = [n for n, p in frame.pins.items() if p["special"]]
    ports = sum(len(frame.pins[n]["ports"]) for n in supply)
    report.check(bool(frame.pins), f"pin frame holds {len(frame.pins)} pins, {len(supply)} supply pins with {ports} ports")
    if not frame.pins:
        return
    if frame.units != floorplan.units:
        report.check(False, f"pin frame and floorplan in the same DEF units ({frame.units}, {floorplan.units})")
        return
    missing = sorted(set(frame.pins) - set(floorplan.pins))
    extra = sorted(set(floorplan.pins) - set(frame.pins))
    report.check(not missing, f"every pin of the frame is in the floorplan ({len(missing)} missing{': ' if missing else ''}{first_few(missing)})")
    report.check(not extra, f"no floorplan pin beyond the frame ({len(extra)} extra{': ' if extra else ''}{first_few(extra)})")
    changed = []
    for name in sorted(set(frame.pins) & set(floorplan.pins), key=lambda n: (not frame.pins[n]["special"], n)):
        difference = pin_difference(frame.pins[name], floorplan.pins[name], frame.units)
        if difference:
            changed.append(f"{name} {difference}")
    report.check(not changed, f"floorplan pins match the frame in net, layer, shape and place ({len(changed)} differ{': ' if changed else ''}{first_few(changed)})")


def track_share(placed, layer, direction):
    """Share of a layer's routing tracks that its supply straps block."""
    axis = "X" if direction == "vertical" else "Y"
    tracks = []
    for start, count, step in placed.tracks.get((layer, axis), []):
        tracks.extend(start + i * step for i in range(count))
    tracks = sorted(set(tracks))
    if not tracks:
        return None
    spacing = {"M5": 0.024, "M6": 0.072, "M7": 0.072}[layer] * placed.units
    wire = {"M5": 0.024, "M6": 0.032, "M7": 0.032}[layer] * placed.units
    blocked = set()
    for wlayer, width, shape, x0, y0, x1, y1 in placed.special_wires:
        if wlayer != layer or shape != "STRIPE":
            continue
        if direction == "vertical" and x0 == x1:
            center = x0
        elif direction == "horizontal" and y0 == y1:
            center = y0
        else:
            continue
        reach = width / 2 + spacing + wire / 2
        lo = bisect.bisect_left(tracks, center - reach + 1)
        hi = bisect.bisect_right(tracks, center + reach - 1)
        blocked.update(range(lo, hi))
    return 100.0 * len(blocked) / len(tracks)


def check_grid(report, placed):
    for layer, direction in (("M6", "horizontal"), ("M7", "vertical")):
        share = track_share(placed, layer, direction)
        if share is None:
            report.check(False, f"{layer} has tracks")
            continue
        limit = TRACK_LIMITS[layer]
        report.check(share <= limit, f"{layer} straps take {share:.1f}% of its tracks (at most {limit}%)")
    share = track_share(placed, "M5", "vertical")
    if share is not None:
        print(f"info  M5 straps take {share:.1f}% of its tracks")


def clock_domain(placed, drivers, inst, limit=40):
    net = placed_pin_net(placed, inst, "CLK")
    for _ in range(limit):
        if net is None:
            return None
        for name, pin in placed.pins.items():
            if pin["net"] == net and name in ("clk_core", "clk_trace"):
                return name
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, _ = driver
        master = placed.components[inst]["master"]
        pin = "CLK" if master.startswith("ICG") else "A"
        net = placed_pin_net(placed, inst, pin)
    return None


def placed_pin_net(placed, inst, pin):
    return placed.pin_index.get((inst, pin))


def check_scan(report, placed, output_pins):
    placed.pin_index = {}
    drivers = {}
    loads = defaultdict(list)
    for net, conns in placed.nets.items():
        for inst, pin in conns:
            if inst == "PIN":
                continue
            placed.pin_index[(inst, pin)] = net
            if pin in output_pins.get(placed.components.get(inst, {}).get("master", ""), ()):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    port_net = {name: pin["net"] for name, pin in placed.pins.items()}
    flops = {n for n, c in placed.components.items() if c["master"].startswith("SDFH")}
    spares = {n for n in flops if n.startswith("spare_g")}
    flops -= spares
    plain = [n for n, c in placed.components.items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    report.check(not plain, f"every flip-flop is a scan flip-flop ({len(plain)} are not)")
    def reach(net):
        """SI pins and nets reached from a net through buffers and inverters."""
        found, nets, queue = [], {net}, [net]
        while queue:
            current = queue.pop()
            for inst, pin in loads.get(current, []):
                master = placed.components[inst]["master"]
                if pin == "SI":
                    found.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master):
                    nxt = placed.pin_index.get((inst, "Y"))
                    if nxt and nxt not in nets:
                        nets.add(nxt)
                        queue.append(nxt)
        return found, nets

    visited = set()
    chain_of = {}
    for index in range(8):
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        ends = False
        while net is not None:
            found, nets = reach(net)
            if port_net.get(f"scan_out[{index}]") in nets and not found:
                ends = True
                break
            if len(found) != 1:
                break
            inst = found[0]
            if inst in visited or inst in chain:
                report.check(False, f"chain {index} runs into {inst} twice")
                break
            chain.append(inst)
            net = placed.pin_index.get((inst, "QN"))
        report.check(ends and bool(chain), f"chain {index}: scan_in[{index}] through {len(chain)} flip-flops to scan_out[{index}]")
        domains = {clock_domain(placed, drivers, inst) for inst in chain}
        wanted = "clk_trace" if index == 7 else "clk_core"
        report.check(domains == {wanted}, f"chain {index} on {wanted} alone ({sorted(d or 'none' for d in domains)})")
        if chain:
            report.check(".stage1" not in chain[-1], f"chain {index} does not end on a synchronizer's first stage")
            # a tail that reset sets keeps scan_out known in functional mode
            tail = "u_obs_fifo.u_trace_rst_sync.stage2" if index == 7 else f"u_timebase.cycle_count\\[{index}\\]"
            report.check(chain[-1].startswith(tail), f"chain {index} ends on {tail.replace(chr(92), '')} ({chain[-1]})")
        for a, b in zip(chain, chain[1:]):
            if ".stage1" in a and b != a.replace(".stage1", ".stage2"):
                report.check(False, f"chain {index}: {a} is followed by {b}, not by its second stage")
        visited.update(chain)
        chain_of.update((inst, index) for inst in chain)
    report.check(not flops - visited, f"every scan flip-flop is on a chain ({len(flops - visited)} left out, spares aside)")
    check_spares(report, placed, drivers, port_net, spares, chain_of, reach)


def check_spares(report, placed, drivers, port_net, spares, chain_of, reach):
    tie_group = {}
    for net, conns in placed.nets.items():
        for inst, _ in conns:
            m = re.match(r"spare_g(\d+)_tie\d+$", inst)
            if m and placed.components.get(inst, {}).get("master", "").startswith("TIELO"):
                tie_group[net] = m.group(1)
    enable = reach(port_net["scan_en"])[1] if "scan_en" in port_net else set()
    untied, misused = [], []
    for inst in sorted(spares):
        m = re.match(r"spare_g(\d+)_", inst)
        group = m.group(1) if m else None
        nets = {pin: placed.pin_index.get((inst, pin)) for pin in ("D", "SI", "SE", "CLK")}
        loose = [pin for pin, net in nets.items() if group is None or tie_group.get(net) != group]
        if loose:
            untied.append(f"{inst} {'/'.join(loose)}")
        uses = []
        if inst in chain_of:
            uses.append(f"chain {chain_of[inst]}")
        if enable & set(nets.values()):
            uses.append("scan_en")
        domain = clock_domain(placed, drivers, inst)
        if domain:
            uses.append(domain)
        if uses:
            misused.append(f"{inst} on {' and '.join(uses)}")
    report.check(bool(spares), f"spare flip-flops placed ({len(spares)})")
    report.check(not untied, f"spare flip-flops tie D, SI, SE and CLK to their own group ({len(untied)} do not{': ' if untied else ''}{first_few(untied)})")
    report.check(not misused, f"spare flip-flops off the chains, scan_en and the clocks ({len(misused)} on them{': ' if misused else ''}{first_few(misused)})")


def check_utilization(report, floorplan, sizes, config, core):
    target = float(config_value(config, "OUTLINE_UTILIZATION"))
    x0, y0, x1, y1 = core
    area = 0.0
    for comp in floorplan.components.values():
        master = comp["master"]
        if master.startswith("TAPCELL"):
            continue
        w, h = sizes.get(master, (0.0, 0.0))
        area += w * h
    share = 100.0 * area / ((x1 - x0) * (y1 - y0))
    report.check(abs(share - target) <= 5.0, f"utilization at the floorplan {share:.1f}% (planned {target:.0f}%, scan flip-flops included)")


def core_box(outline):
    m = re.search(r"CORE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", open(outline).read())
    return tuple(float(v) for v in m.groups())


def check_layers(report, placed, config, tech):
    report.check(config_value(config, "MAX_ROUTING_LAYER") == "M7", "MAX_ROUTING_LAYER is M7")
    layers = routing_layers(tech)
    report.check(layers == LAYERS, f"technology has routing layers M1 to M7 only ({' '.join(layers)})")
    used = {l for l, _ in placed.tracks} | placed.special_layers | {s[0] for p in placed.pins.values() for s in p["shapes"]}
    extra = sorted(used - set(LAYERS) - {"V1", "V2", "V3", "V4", "V5", "V6"})
    report.check(not extra, f"tracks, straps and pins on M1 to M7 only ({' '.join(extra) or 'none above'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--outline", default="build/flow/floorplan/outline.mk", help="the flow's CORE_AREA")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs")
    parser.add_argument("--frame", help="pin frame DEF whose pins the floorplan must keep")
    args = parser.parse_args()

    config = open(args.config).read()
    sizes, _ = lef_sizes(args.lef)
    output_pins = {}
    for path in args.lef:
        name = None
        pin = None
        for line in open(path):
            m = re.match(r"\s*MACRO\s+(\S+)", line)
            if m:
                name = m.group(1)
            m = re.match(r"\s*PIN\s+(\S+)", line)
            if m:
                pin = m.group(1)
            if re.match(r"\s*DIRECTION\s+OUTPUT", line) and name and pin:
                output_pins.setdefault(name, set()).add(pin)

    placed = Def(args.placed)
    floorplan = Def(args.floorplan_def)
    report = Report()
    core = core_box(args.outline)
    print(f"die {placed.die[2]:.3f} x {placed.die[3]:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")

    check_utilization(report, floorplan, sizes, config, core)
    macros = check_macros(report, placed, sizes, core)
    check_keepouts(report, placed, sizes, macros)
    check_units(report, placed, sizes, macros, core)
    check_pins(report, placed, macros, sizes)
    if args.frame:
        check_frame(report, Def(args.frame), floorplan)
    check_grid(report, placed)
    check_scan(report, placed, output_pins)
    check_layers(report, placed, config, args.tech_lef)

    if report.failures:
        print(f"{len(report.failures)} failed")
        sys.exit(1)
    print("floorplan checks passed")


if __name__ == "__main__":
    main()
