#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan, pin, layer and scan targets of the layout
# ============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict

# ============================================================================
# Targets of the specification
# ============================================================================

UTILIZATION_MIN_PCT = 47.5
UTILIZATION_MAX_PCT = 50.0
ASPECT = 1.25
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 60.0
SCAN_CHAINS = 8
SIGNAL_LAYERS = ("met1", "met4")
POWER_LAYERS = {"met1", "met4", "met5"}
SUPPLY_PIN_LAYER = "met5"
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
MANUFACTURING_GRID = 5
OUTLINE_SETTINGS = ("die_width", "die_height", "core_width", "core_height")

# Macro and its place in the data flow (column, half)
MACROS = {
    "u_p1_a/u_delay_line/u_macro":    ("west", "north"),
    "u_gi_a/u_window/u_macro":        ("west", "north"),
    "u_p1_b/u_delay_line/u_macro":    ("west", "south"),
    "u_gi_b/u_window/u_macro":        ("west", "south"),
    "u_align_a/u_delay_line/u_macro": ("top", "north"),
    "u_align_b/u_delay_line/u_macro": ("top", "north"),
    "u_pilot_a/u_store0/u_macro":     ("east", "north"),
    "u_pilot_a/u_store1/u_macro":     ("east", "north"),
    "u_pilot_a/u_store2/u_macro":     ("inner", "north"),
    "u_pilot_b/u_store2/u_macro":     ("inner", "south"),
    "u_pilot_b/u_store1/u_macro":     ("east", "south"),
    "u_pilot_b/u_store0/u_macro":     ("east", "south"),
}
EAST_ORDER = ["u_pilot_a/u_store0/u_macro", "u_pilot_a/u_store1/u_macro",
              "u_pilot_b/u_store1/u_macro", "u_pilot_b/u_store0/u_macro"]
MACRO_MASTERS = ("sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_2kbyte_1rw1r_32x512_8",
                 "sky130_sram_1kbyte_1rw1r_32x256_8")
ROW_ORIENTATIONS = ("R0", "MX", "MY", "R180")

# A macro edge faces into the core when a channel and a band of register rows
# lie before the core edge, the band as narrow as the floorplan leaves one.
REGISTER_BAND_UM = 40.0

# Read-data reach
# The read data leave the macro after the falling edge and must reach their
# capture registers unbuffered, within the 27.56 fF output limit of the
# macros' timing views. Less the 1.62 fF of a scan register's D pin at ss,
# 25.94 fF remain, which is 120 um of wire at 0.215 fF/um (met3, the highest
# of met1 to met4 in the layout's layer RC). The distance is taken as the
# Manhattan distance from the pin to the centre of the nearest register that
# fits between the macros, their channels and the blockages.
READ_PIN = re.compile(r"^dout1\[\d+\]$")
CLOCK_PINS = (re.compile(r"^clk0$"), re.compile(r"^clk1$"))
READ_LOAD_LIMIT_FF = 27.56
CAPTURE_PIN_FF = 1.62
WIRE_FF_PER_UM = 0.215
READ_REACH_UM = math.floor((READ_LOAD_LIMIT_FF - CAPTURE_PIN_FF) / WIRE_FF_PER_UM)
CAPTURE_MASTER = "sky130_fd_sc_hd__sdfxtp_1"

# Spare groups
# The specification asks for a group within about 150 um of every register,
# from about 100 groups on a grid of about 200 um taking about 2 % of the
# cell area. The grid cell of the flow is 203 um square, whose corners lie
# 143.6 um from its centre, so the bound of 150 um leaves 6.4 um for
# legalization. The count and share bands are wide, since the reach already
# fails on a lost group, and catch a grid of another pitch or group mix.
# Registers are the flip-flops and latches that are no spares, and the
# distance is straight from a register centre to a group's mean cell centre.
SPARE_REACH_UM = 150.0
SPARE_GROUPS = (80, 130)
SPARE_SHARE_PCT = (1.5, 3.0)
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
REGISTER = re.compile(r"__(s?e?df|dl[xr])[a-z]*_\d+$")

# Port edge by interface
PIN_SIDES = [
    (r"^smp_", "W"),
    (r"^fft_", "N"),
    (r"^dmp_", "E"),
    (r"^cfg_", "S"),
    (r"^(clk_core|clk_sample|rst_core_n|rst_sample_n|scan_en|test_mode|scan_in|scan_out)\b", "S"),
]

SITES = {}

DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<26} {detail}")
        if not passed:
            self.failures += 1


def fatal(message):
    print(f"FAIL  {'input':<26} {message}")
    sys.exit(1)


# ============================================================================
# LEF
# ============================================================================

def read_sites(path):
    if not os.path.exists(path):
        fatal(f"missing LEF {path}")
    sites = {}
    for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\s*$", open(path).read(), re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            fatal(f"missing LEF {path}")
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
            pins = {}
            shapes = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1(?=\s)", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
                shapes[pin.group(1)] = [tuple(float(value) for value in rect) for rect in
                                        re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                                   pin.group(2))]
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(part for part in kind.groups() if part) if kind else "",
                "pins": pins,
                "shapes": shapes,
            }
    return masters


# ============================================================================
# DEF
# ============================================================================

def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        fatal(f"no {name} section")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.exists(path):
        fatal(f"missing DEF {path}")
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fatal(f"{path} has no UNITS or DIEAREA")
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        fatal(f"{path} has no rows")
    design["rows"] = [(row[0],) + tuple(int(value) for value in row[1:]) for row in rows]

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        name, net, rest = match.groups()
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        direction = re.search(r"DIRECTION\s+(\w+)", rest)
        pins[unescape(name)] = {
            "net": unescape(net),
            "special": "+ SPECIAL" in rest,
            "layers": set(re.findall(r"LAYER\s+(\S+)", rest)),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "direction": direction.group(1) if direction else "",
        }
    design["pins"] = pins

    blockages = []
    blockage_text = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.S | re.M)
    if blockage_text:
        for match in re.finditer(r"PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 blockage_text.group(1)):
            blockages.append((int(match.group(2)), int(match.group(3)), int(match.group(4)),
                              int(match.group(5)), "SOFT" in match.group(1)))
    design["blockages"] = blockages

    special_layers = defaultdict(set)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if special:
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", special.group(1), re.S | re.M):
            for segment in re.split(r"\b(?:ROUTED|NEW)\s+", match.group(2))[1:]:
                # a wire has two points, a via one point and its name, and
                # DRCFILL patches belong to via stacks
                if len(re.findall(r"\(", segment)) >= 2 and "DRCFILL" not in segment:
                    special_layers[unescape(match.group(1))].add(segment.split()[0])
    design["special_layers"] = special_layers

    nets = {}
    signal_layers = set()
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section(text, "NETS"), re.S | re.M):
        body = match.group(2)
        wiring = body.split("+ ROUTED", 1)
        connections = [(unescape(inst), pin) for inst, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", wiring[0])]
        nets[unescape(match.group(1))] = connections
        if len(wiring) > 1:
            signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", "+ ROUTED" + wiring[1]))
    design["nets"] = nets
    design["signal_layers"] = signal_layers
    return design


# The settings are Tcl, and some are derived there (the outline), so they are
# evaluated by tclsh in a scratch layout folder and every global is read back.
SETTINGS_DUMP = r"""
foreach path $argv {
  source $path
}
foreach name [lsort [info globals]] {
  if {[array exists ::$name] || [lsearch -exact {argv argv0 argc env tcl_interactive} $name] >= 0} {
    continue
  }
  set value [set ::$name]
  if {[catch {llength $value} count]} {
    set count 1
  }
  puts [join [concat [list $name $count] [expr {$count > 1 ? $value : [list $value]}]] "\t"]
}
"""


def read_settings(paths):
    # a later file overrides an earlier one
    for path in paths:
        if not os.path.exists(path):
            fatal(f"missing settings {path}")
    with tempfile.TemporaryDirectory() as scratch:
        environment = dict(os.environ, LAYOUT_DIR=scratch)
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        environment.setdefault("PDK_ROOT", "/opt/pdk")
        script = os.path.join(scratch, "dump.tcl")
        with open(script, "w") as handle:
            handle.write(SETTINGS_DUMP)
        try:
            result = subprocess.run(["tclsh", script] + [os.path.abspath(path) for path in paths],
                                    capture_output=True, text=True, env=environment, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            fatal(f"tclsh could not read the settings: {error}")
    if result.returncode != 0:
        fatal(f"tclsh could not read the settings: {result.stderr.strip().splitlines()[-1:]}")
    settings = {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if len(fields) < 2:
            continue
        name, count, values = fields[0], fields[1], fields[2:]
        settings[name] = values if count != "1" else (values[0] if values else "")
    return settings


def setting(settings, name):
    if name not in settings:
        fatal(f"settings have no {name}")
    return settings[name]


def read_outline(settings, limits_path):
    outline = {}
    for name in OUTLINE_SETTINGS:
        try:
            outline[name] = float(setting(settings, name))
        except ValueError:
            fatal(f"setting {name} is not a number")
    if not os.path.exists(limits_path):
        fatal(f"missing limits {limits_path}")
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    ceilings = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(ceilings) != 1:
        fatal(f"{limits_path} has {len(ceilings)} die_area_um2 goals")
    outline["ceiling"] = float(ceilings[0])
    return outline


# ============================================================================
# Geometry
# ============================================================================

def core_box(design):
    boxes = []
    dbu = design["dbu"]
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in SITES:
            fatal(f"no LEF for site {site}")
        width = round(SITES[site][0] * dbu)
        height = round(SITES[site][1] * dbu)
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    return left, bottom, max(box[2] for box in boxes), max(box[3] for box in boxes), boxes


def placed_box(component, master):
    width = round(master["width"] * 1000)
    height = round(master["height"] * 1000)
    if DEF_ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2])
    dy = max(second[1] - first[3], first[1] - second[3])
    return max(dx, dy)


def is_tap(master_name):
    return "tapvpwrvgnd" in master_name


def is_physical(master_name):
    return re.search(r"__(tapvpwrvgnd|fill|decap|diode)", master_name) is not None


def is_buffer(master_name):
    return re.search(r"__(clk)?(buf|bufbuf|bufinv|inv|invlp)_\d+$", master_name) is not None


# ============================================================================
# Floorplan checks
# ============================================================================

def check_floorplan(check, floorplan, masters):
    dbu = floorplan["dbu"]
    left, bottom, right, top, _ = core_box(floorplan)
    core_area = (right - left) * (top - bottom) / dbu / dbu
    cell_area = 0.0
    macro_area = 0.0
    for component in floorplan["components"].values():
        master = masters.get(component["master"])
        if master is None:
            fatal(f"no LEF for {component['master']}")
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif not is_physical(component["master"]):
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    # The outline is frozen, so utilization follows the netlist. It may rise a
    # little above the 48 % start, and the band catches a netlist that grew.
    check.result("utilization", UTILIZATION_MIN_PCT <= utilization <= UTILIZATION_MAX_PCT,
                 f"{utilization:.2f} % of the core at the floorplan (cells {cell_area:.0f} um2, "
                 f"macros {macro_area:.0f} um2), band {UTILIZATION_MIN_PCT} to {UTILIZATION_MAX_PCT} %")


def check_outline(check, design, stage, outline):
    dbu = design["dbu"]
    left, bottom, right, top, _ = core_box(design)
    die = design["die"]
    die_um = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    core_um = ((right - left) / dbu, (top - bottom) / dbu)
    fixed = tuple(outline[name] for name in OUTLINE_SETTINGS)
    exact = all(abs(measured - wanted) < 0.005 for measured, wanted in zip(die_um + core_um, fixed))
    aspect = die_um[0] / die_um[1]
    area = die_um[0] * die_um[1]
    check.result(f"outline at {stage}",
                 exact and abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE and area <= outline["ceiling"],
                 f"die {die_um[0]:.2f} x {die_um[1]:.2f} um ({area:.0f} um2, ceiling {outline['ceiling']:.0f}), "
                 f"core {core_um[0]:.2f} x {core_um[1]:.2f} um, width:height {aspect:.4f}, "
                 f"settings die {fixed[0]:.2f} x {fixed[1]:.2f} um, core {fixed[2]:.2f} x {fixed[3]:.2f} um")


def find_macros(check, design, masters):
    found = {}
    for path in MACROS:
        pattern = re.compile("^" + path.replace("/", "[./]") + "$")
        hits = [name for name, component in design["components"].items()
                if pattern.match(name) and masters[component["master"]]["class"].startswith("BLOCK")]
        if len(hits) != 1:
            check.result("macros", False, f"{path} matched {len(hits)} instances")
            continue
        found[path] = hits[0]
    blocks = [name for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")]
    check.result("macros", len(found) == len(MACROS) and len(blocks) == len(MACROS),
                 f"{len(found)} of {len(MACROS)} macros found by name, {len(blocks)} blocks in all")
    return found


def check_macros(check, design, masters, found):
    dbu = design["dbu"]
    channel = round(CHANNEL_UM * dbu)
    left, bottom, right, top, _ = core_box(design)
    site = round(SITES[design["rows"][0][0]][0] * dbu)
    boxes = {}
    for path, name in found.items():
        component = design["components"][name]
        boxes[path] = placed_box(component, masters[component["master"]])

    # orientation and status
    facing_depth = channel + round(REGISTER_BAND_UM * dbu)
    wrong = []
    for path, name in found.items():
        component = design["components"][name]
        orient = DEF_ORIENT.get(component["orient"])
        if orient not in ROW_ORIENTATIONS:
            wrong.append(f"{path} {orient} (not in the row orientations)")
            continue
        # Of the row orientations that keep the read data facing into the
        # core, the macro must take one with the most clock pins facing it too.
        box = boxes[path]
        depths = {"W": box[0] - left, "S": box[1] - bottom, "E": right - box[2], "N": top - box[3]}
        master = masters[component["master"]]

        def inward(turned):
            read = depths[pin_face(turned, master)] >= facing_depth
            clocks = [pattern.pattern.strip("^$") for pattern in CLOCK_PINS
                      if depths[pin_face(turned, master, pattern)] >= facing_depth]
            return read, clocks

        read, clocks = inward(component)
        choices = [inward(dict(component, orient=def_orient)) for def_orient, row_orient in DEF_ORIENT.items()
                   if row_orient in ROW_ORIENTATIONS]
        best = max((len(turned_clocks) for turned_read, turned_clocks in choices if turned_read), default=0)
        if not read:
            wrong.append(f"{path} {orient} has its read data toward the core edge")
        elif len(clocks) < best:
            wrong.append(f"{path} {orient} has {len(clocks)} clock pins facing into the core where "
                         f"{best} can")
    check.result("macro orientation", not wrong,
                 "; ".join(wrong) or "every macro in a row orientation, with its read data facing into the "
                 "core and as many clock pins as its read data allow")
    loose = [path for path, name in found.items()
             if design["components"][name]["status"] not in ("FIXED", "FIRM")]
    check.result("macro status", not loose, ", ".join(loose) or "every macro fixed")

    # grid
    off_grid = [path for path, box in boxes.items()
                if box[0] % MANUFACTURING_GRID or box[1] % MANUFACTURING_GRID or (box[0] - left) % site]
    check.result("macro grid", not off_grid, ", ".join(off_grid) or "on the manufacturing grid, x on the site grid")

    # channels to the core edge and between macros
    narrow = []
    for path, box in boxes.items():
        edges = {"W": box[0] - left, "S": box[1] - bottom, "E": right - box[2], "N": top - box[3]}
        for edge, distance in edges.items():
            if distance < channel:
                narrow.append(f"{path} {edge} edge {distance / dbu:.2f} um from the core edge")
    paths = list(boxes)
    for index, first in enumerate(paths):
        for second in paths[index + 1:]:
            distance = gap(boxes[first], boxes[second])
            if distance < channel:
                narrow.append(f"{first} and {second} {distance / dbu:.2f} um apart")
    check.result("macro channels", not narrow, "; ".join(narrow) or f"at least {CHANNEL_UM} um on every edge")

    # keep-outs over the channels
    soft = [blockage for blockage in design["blockages"] if blockage[4]]
    uncovered = []
    for path, box in boxes.items():
        wanted = (max(left, box[0] - channel), max(bottom, box[1] - channel),
                  min(right, box[2] + channel), min(top, box[3] + channel))
        if not any(b[0] <= wanted[0] and b[1] <= wanted[1] and b[2] >= wanted[2] and b[3] >= wanted[3]
                   for b in soft):
            uncovered.append(path)
    check.result("channel keep-outs", not uncovered,
                 ", ".join(uncovered) or f"{len(soft)} soft blockages cover every channel")

    # data-flow positions
    middle = (bottom + top) / 2
    misplaced = []
    east_left = min((boxes[path][0] for path in EAST_ORDER if path in boxes), default=right)
    for path, box in boxes.items():
        column, half = MACROS[path]
        centre = (box[1] + box[3]) / 2
        if half == "north" and centre < middle or half == "south" and centre > middle:
            misplaced.append(f"{path} not in the {half} half")
        if column == "west" and not channel <= box[0] - left < channel + dbu:
            misplaced.append(f"{path} not in the west column")
        if column == "east" and not channel <= right - box[2] < channel + dbu:
            misplaced.append(f"{path} not in the east column")
        if column == "inner" and not ((left + right) / 2 <= box[0] and box[2] + channel <= east_left):
            misplaced.append(f"{path} not between the middle and the east column")
    east = [boxes[path][1] for path in EAST_ORDER if path in boxes]
    if east != sorted(east, reverse=True):
        misplaced.append("pilot stores not ordered A0, A1, B1, B0 from the top")
    top_row = [path for path in ("u_align_a/u_delay_line/u_macro", "u_align_b/u_delay_line/u_macro")
               if path in boxes and top - boxes[path][3] < channel + 7 * dbu]
    row_need = (masters["sky130_sram_1kbyte_1rw1r_8x1024_8"]["width"]
                + 3 * masters["sky130_sram_2kbyte_1rw1r_32x512_8"]["width"] + 5 * CHANNEL_UM)
    fits = row_need <= (right - left) / dbu
    if "u_align_a/u_delay_line/u_macro" not in top_row:
        misplaced.append("aligner A not under the north edge")
    if fits and len(top_row) != 2:
        misplaced.append(f"top row fits ({row_need:.1f} um) but an aligner left it")
    if not fits and len(top_row) != 1:
        misplaced.append(f"top row needs {row_need:.1f} um but both aligners are in it")
    check.result("macro data flow", not misplaced,
                 "; ".join(misplaced) or f"front ends west, aligners north ({len(top_row)} in the top row, "
                 f"which needs {row_need:.1f} of {(right - left) / dbu:.1f} um), pilot stores east, "
                 f"third stores inward of the east column")


def read_pins(component, master, pattern=READ_PIN):
    # pin centres of a placed macro, in database units
    width = master["width"]
    height = master["height"]
    orient = DEF_ORIENT.get(component["orient"], "R0")
    pins = {}
    for pin, rects in master["shapes"].items():
        if not pattern.match(pin) or not rects:
            continue
        x = (rects[0][0] + rects[0][2]) / 2
        y = (rects[0][1] + rects[0][3]) / 2
        if orient in ("MY", "R180"):
            x = width - x
        if orient in ("MX", "R180"):
            y = height - y
        pins[pin] = (component["x"] + round(x * 1000), component["y"] + round(y * 1000))
    return pins


def pin_face(component, master, pattern=READ_PIN):
    # the macro edge that the matching pins lie on
    pins = read_pins(component, master, pattern)
    if not pins:
        fatal(f"{component['master']} has no pin matching {pattern.pattern}")
    box = placed_box(component, master)
    x = sum(point[0] for point in pins.values()) / len(pins)
    y = sum(point[1] for point in pins.values()) / len(pins)
    distances = {"W": x - box[0], "E": box[2] - x, "S": y - box[1], "N": box[3] - y}
    return min(distances, key=distances.get)


def nearest_register(point, obstacles, bounds, limit):
    # Manhattan distance from a point to the nearest free register centre. The
    # nearest point of a region bounded by rectangles lies on one of their edge
    # coordinates or on the point's own, so only those are tried.
    px, py = point
    xs = {px, bounds[0], bounds[2]}
    ys = {py, bounds[1], bounds[3]}
    for box in obstacles:
        xs.update((box[0], box[2]))
        ys.update((box[1], box[3]))
    candidates = sorted((abs(x - px) + abs(y - py), x, y) for x in xs for y in ys
                        if abs(x - px) + abs(y - py) <= limit
                        and bounds[0] <= x <= bounds[2] and bounds[1] <= y <= bounds[3])

    def blocked(x, y):
        return any(box[0] < x < box[2] and box[1] < y < box[3] for box in obstacles)

    for distance, x, y in candidates:
        # a corner or edge point is free when one of its quadrants is
        if any(not blocked(x + dx, y + dy)
               and bounds[0] <= x + dx <= bounds[2] and bounds[1] <= y + dy <= bounds[3]
               for dx in (-1, 1) for dy in (-1, 1)):
            return distance
    return None


def check_read_reach(check, design, masters, found):
    dbu = design["dbu"]
    channel = round(CHANNEL_UM * dbu)
    left, bottom, right, top, _ = core_box(design)
    capture = masters[CAPTURE_MASTER]
    half_width = round(capture["width"] * dbu / 2)
    half_height = round(capture["height"] * dbu / 2)
    reach = READ_REACH_UM * dbu

    # Registers stay out of every macro, its channel and every placement
    # blockage, so each is grown by half a register and the rest is free.
    obstacles = []
    for name in found.values():
        component = design["components"][name]
        box = placed_box(component, masters[component["master"]])
        obstacles.append((box[0] - channel - half_width, box[1] - channel - half_height,
                          box[2] + channel + half_width, box[3] + channel + half_height))
    for blockage in design["blockages"]:
        obstacles.append((blockage[0] - half_width, blockage[1] - half_height,
                          blockage[2] + half_width, blockage[3] + half_height))
    bounds = (left + half_width, bottom + half_height, right - half_width, top - half_height)

    pin_nets = defaultdict(int)
    for connections in design["nets"].values():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = len(connections)

    far = []
    count = 0
    worst = 0
    for path, name in sorted(found.items()):
        component = design["components"][name]
        beyond = []
        for pin, point in read_pins(component, masters[component["master"]]).items():
            if pin_nets[(name, pin)] < 2:
                continue
            count += 1
            distance = nearest_register(point, obstacles, bounds, 4 * reach)
            if distance is None or distance > reach:
                beyond.append((distance if distance is not None else math.inf, pin))
            else:
                worst = max(worst, distance)
        if beyond:
            farthest = max(beyond)
            shown = f"over {4 * READ_REACH_UM} um" if farthest[0] == math.inf else f"{farthest[0] / dbu:.1f} um"
            far.append(f"{path} {len(beyond)} pins beyond reach, {farthest[1]} {shown}")
    check.result("read-data reach", count > 0 and not far,
                 "; ".join(far) or
                 f"{count} connected read-data pins, nearest register site at most {worst / dbu:.1f} um "
                 f"away (reach {READ_REACH_UM} um)")


def check_cells_in_channels(check, design, masters, found):
    # Channel area is taken in bins of 10 um, so overlapping keep-outs and
    # the macros themselves count once and not at all.
    dbu = design["dbu"]
    step = 10 * dbu
    macro_boxes = []
    for name in found.values():
        component = design["components"][name]
        macro_boxes.append(placed_box(component, masters[component["master"]]))
    soft = [blockage for blockage in design["blockages"] if blockage[4]]
    channel_bins = set()
    for left, bottom, right, top, _ in soft:
        for x in range(left // step, (right - 1) // step + 1):
            for y in range(bottom // step, (top - 1) // step + 1):
                centre_x = x * step + step // 2
                centre_y = y * step + step // 2
                if not any(b[0] <= centre_x <= b[2] and b[1] <= centre_y <= b[3] for b in macro_boxes):
                    channel_bins.add((x, y))
    cell_area = 0.0
    count = 0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or is_physical(component["master"]) or component["x"] is None:
            continue
        x = int(component["x"] + master["width"] * dbu / 2)
        y = int(component["y"] + master["height"] * dbu / 2)
        if (x // step, y // step) in channel_bins:
            cell_area += master["width"] * master["height"]
            count += 1
    channel_area = len(channel_bins) * 100.0
    density = 100.0 * cell_area / channel_area if channel_area else 100.0
    # Cells drawn to macro pins and ports (ties, capture registers, buffers)
    # may stand in a channel. A channel counts as filled once its cells take
    # over 5 % of it, a tenth of the density the placer aims at elsewhere.
    check.result("channel fill", channel_area > 0 and density <= 5.0,
                 f"{count} cells, {cell_area:.0f} um2 in {channel_area:.0f} um2 of channels ({density:.2f} %)")


def check_pins(check, design):
    dbu = design["dbu"]
    die = design["die"]
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        distances = {"W": pin["x"] - die[0], "E": die[2] - pin["x"], "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        wanted = next((edge for pattern, edge in PIN_SIDES if re.search(pattern, name)), None)
        if wanted is None:
            wrong.append(f"{name} belongs to no interface")
        elif side != wanted or distances[side] > dbu:
            wrong.append(f"{name} on {side} (not {wanted})")
        if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(SIGNAL_LAYERS[1]):
            wrong.append(f"{name} on {pin['layer']}")
    count = sum(1 for pin in design["pins"].values() if not pin["special"])
    check.result("pin sides", not wrong and not unplaced and count > 0,
                 "; ".join(wrong[:8] + unplaced[:8]) or
                 f"{count} ports: samples west, FFT north, demapper east, configuration, clocks and test south")


def check_layers(check, design, settings):
    low = setting(settings, "signal_layer_min")
    high = setting(settings, "signal_layer_max")
    power = set(setting(settings, "power_layers"))
    problems = []
    if (low, high) != SIGNAL_LAYERS:
        problems.append(f"settings route signals on {low} to {high}")
    if power != POWER_LAYERS:
        problems.append(f"settings put power on {sorted(power)}")
    top = LAYER_ORDER.index(SIGNAL_LAYERS[1])
    high_signal = [layer for layer in design["signal_layers"] if LAYER_ORDER.index(layer) > top]
    if high_signal:
        problems.append(f"signal wires on {sorted(high_signal)}")
    supply_nets = [name for name, pin in design["pins"].items() if pin["special"]]
    for net in ("VPWR", "VGND"):
        layers = design["special_layers"].get(net, set())
        if not layers:
            problems.append(f"{net} has no grid")
        elif not layers <= POWER_LAYERS:
            problems.append(f"{net} wires on {sorted(layers - POWER_LAYERS)}")
        pins = [pin for pin in design["pins"].values() if pin["special"] and pin["net"] == net]
        if not pins or any(pin["layers"] != {SUPPLY_PIN_LAYER} for pin in pins):
            problems.append(f"{net} block pins not on {SUPPLY_PIN_LAYER} alone")
    check.result("routing layers", not problems,
                 "; ".join(problems) or f"signals {low} to {high}, grid on {sorted(power)}, "
                 f"supply pins {SUPPLY_PIN_LAYER} ({len(supply_nets)} nets)")


# ============================================================================
# Spare checks
# ============================================================================

def as_list(value):
    return value if isinstance(value, list) else [value]


def spare_groups(design, masters, settings):
    """Spare instances by group and kind, the faults of their masters and
    ties, and the flip-flops whose every input is tied as it must be."""
    cells = as_list(setting(settings, "spare_cells"))
    expected = {"tie": setting(settings, "spare_tie_master")}
    expected.update(zip(cells[0::2], cells[1::2]))
    high_pins = set(as_list(setting(settings, "spare_high_pins")))
    open_pins = set(as_list(setting(settings, "spare_open_pins")))

    groups = defaultdict(dict)
    for name, component in design["components"].items():
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = name
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    faults = []
    tied_flops = set()
    for group, kinds in sorted(groups.items()):
        tie = kinds.get("tie")
        tie_nets = {"LO": pin_net.get((tie, "LO")), "HI": pin_net.get((tie, "HI"))}
        for kind in sorted(set(kinds) - set(expected)):
            faults.append(f"{kinds[kind]} is no spare kind of the settings")
        for kind, master_name in expected.items():
            name = kinds.get(kind)
            if name is None:
                faults.append(f"spare_{group}_{kind} is missing")
                continue
            master = design["components"][name]["master"]
            if master != master_name:
                faults.append(f"{name} is {master}, not {master_name}")
                continue
            if kind == "tie":
                continue
            tied = True
            for pin, direction in masters[master]["pins"].items():
                net = pin_net.get((name, pin))
                if direction == "INPUT" and pin not in open_pins:
                    wanted = tie_nets["HI" if pin in high_pins else "LO"]
                    if wanted is None or net != wanted:
                        faults.append(f"{name}/{pin} on {net or 'no net'}, not on the "
                                      f"{'high' if pin in high_pins else 'low'} output of spare_{group}_tie")
                        tied = False
                elif net is not None:
                    faults.append(f"{name}/{pin} is not open ({net})")
                    tied = False
            if tied and masters[master]["class"] == "CORE" and REGISTER.search(master):
                tied_flops.add(name)
        for output, net in tie_nets.items():
            if net is None:
                continue
            strangers = [inst for inst, _ in design["nets"][net] if inst != "PIN"
                         and not inst.startswith(f"spare_{group}_")]
            strangers += [pin for inst, pin in design["nets"][net] if inst == "PIN"]
            if strangers:
                faults.append(f"spare_{group}_tie/{output} also drives {strangers[0]}")
    return groups, faults, tied_flops


def component_centre(component, master):
    box = placed_box(component, master)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_spares(check, design, masters, settings):
    dbu = design["dbu"]
    components = design["components"]
    groups, faults, _ = spare_groups(design, masters, settings)

    cell_area = 0.0
    spare_area = 0.0
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or re.search(r"__(tapvpwrvgnd|fill|decap)", component["master"]):
            continue
        cell_area += master["width"] * master["height"]
        if SPARE_NAME.match(name):
            spare_area += master["width"] * master["height"]
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    check.result("spare groups", SPARE_GROUPS[0] <= len(groups) <= SPARE_GROUPS[1],
                 f"{len(groups)} groups, band {SPARE_GROUPS[0]} to {SPARE_GROUPS[1]}")
    check.result("spare share", SPARE_SHARE_PCT[0] <= share <= SPARE_SHARE_PCT[1],
                 f"{spare_area:.0f} um2 of {cell_area:.0f} um2 standard-cell area ({share:.2f} %), "
                 f"band {SPARE_SHARE_PCT[0]} to {SPARE_SHARE_PCT[1]} %")

    centres = []
    for kinds in groups.values():
        points = [component_centre(components[name], masters[components[name]["master"]])
                  for name in kinds.values() if components[name]["x"] is not None]
        if points:
            centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    farthest = (0.0, None)
    registers = 0
    for name, component in components.items():
        if not REGISTER.search(component["master"]) or SPARE_NAME.match(name) or component["x"] is None:
            continue
        registers += 1
        x, y = component_centre(component, masters[component["master"]])
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        if distance > farthest[0]:
            farthest = (distance, name)
    reach = farthest[0] / dbu
    check.result("spare reach", registers > 0 and reach <= SPARE_REACH_UM,
                 f"farthest of {registers} registers {reach:.1f} um from a group ({farthest[1]}), "
                 f"bound {SPARE_REACH_UM} um")
    check.result("spare ties", groups and not faults,
                 "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else "")
                 or f"every input of {len(groups)} groups on its tie cell, outputs and diodes open")


# ============================================================================
# Scan checks
# ============================================================================

def check_scan(check, design, masters, settings):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def master_of(inst):
        return components[inst]["master"] if inst in components else ""

    def direction(inst, pin):
        return masters[master_of(inst)]["pins"].get(pin, "INOUT") if inst != "PIN" else ""

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def is_scan_flop(inst):
        return re.search(r"__s(e)?df[a-z]+_\d+$", master_of(inst)) is not None

    def is_latch(inst):
        return re.search(r"__dlx[a-z]+_\d+$", master_of(inst)) is not None

    def clock_of(inst, pin):
        edge = "rise" if pin != "CLK_N" and pin != "GATE_N" else "fall"
        net = pin_net.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            cell, out = source
            if cell == "PIN":
                return f"{out}:{edge}"
            master = master_of(cell)
            if re.search(r"__s?dlclkp_", master):
                net = pin_net.get((cell, "CLK"))
            elif re.search(r"__(clk)?(buf|bufbuf)_", master):
                net = pin_net.get((cell, "A"))
            elif re.search(r"__(clk)?(inv|invlp|bufinv)_", master):
                edge = "fall" if edge == "rise" else "rise"
                net = pin_net.get((cell, "A"))
            else:
                return None
        return None

    def register_clock(inst):
        pin = "CLK" if "CLK" in masters[master_of(inst)]["pins"] else "CLK_N"
        return clock_of(inst, pin)

    def successors(net):
        # chain pins reached from a net through buffers
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith(scan_out_prefix + "["):
                        found.append(("PIN", pin))
                elif pin == "SCD" and is_scan_flop(inst):
                    found.append((inst, pin))
                elif pin == "D" and is_latch(inst) and inst.startswith("scan_lockup"):
                    found.append((inst, pin))
                elif pin == "A" and is_buffer(master_of(inst)):
                    out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                    if out:
                        pending.append(out)
        return found

    def is_first_stage(inst, clock):
        if "first_stage" in inst:
            return True
        net = pin_net.get((inst, "D"))
        for _ in range(16):
            source = driver(net) if net else None
            if source is None or source[0] == "PIN":
                return False
            cell = source[0]
            if is_buffer(master_of(cell)):
                net = pin_net.get((cell, "A"))
                continue
            return is_scan_flop(cell) and register_clock(cell) != clock
        return False

    chain_count = int(setting(settings, "scan_chain_count"))
    scan_in_prefix = setting(settings, "scan_in_prefix")
    scan_out_prefix = setting(settings, "scan_out_prefix")
    # spare flip-flops with every input tied stay out of the chains
    _, _, tied_spares = spare_groups(design, masters, settings)
    scan_registers = [name for name in components if is_scan_flop(name) and name not in tied_spares]
    problems = []
    if chain_count != SCAN_CHAINS:
        problems.append(f"settings ask for {chain_count} chains")

    lengths = []
    lockups = 0
    stitched = set()
    for chain in range(SCAN_CHAINS):
        port = f"{scan_in_prefix}[{chain}]"
        if port not in port_net:
            problems.append(f"no port {port}")
            continue
        net = port_net[port]
        previous_clock = None
        members = []
        ended = None
        for _ in range(len(components) + 1):
            nexts = successors(net)
            if len(nexts) != 1:
                problems.append(f"chain {chain} forks or breaks after {len(members)} registers "
                                f"({len(nexts)} successors)")
                break
            inst, pin = nexts[0]
            if inst == "PIN":
                ended = pin
                break
            if pin == "D":
                latch_clock = clock_of(inst, "GATE_N")
                if previous_clock is None or latch_clock is None or \
                        latch_clock.split(":")[0] != previous_clock.split(":")[0]:
                    problems.append(f"chain {chain} lock-up {inst} not on the launching clock")
                lockups += 1
                net = pin_net.get((inst, "Q"))
                previous_clock = "latch:" + (previous_clock or "")
                continue
            clock = register_clock(inst)
            if clock is None:
                problems.append(f"chain {chain} register {inst} has no traceable clock")
            if previous_clock and not previous_clock.startswith("latch:") and clock != previous_clock:
                problems.append(f"chain {chain} changes clock at {inst} without a lock-up latch")
            if inst in stitched:
                problems.append(f"chain {chain} loops at {inst}")
                break
            stitched.add(inst)
            members.append(inst)
            previous_clock = clock
            net = pin_net.get((inst, "Q"))
        if ended != f"{scan_out_prefix}[{chain}]":
            problems.append(f"chain {chain} from {port} ends at {ended}")
        if members and is_first_stage(members[-1], register_clock(members[-1])):
            problems.append(f"chain {chain} ends on synchronizer first stage {members[-1]}")
        lengths.append(len(members))

    missing = len(scan_registers) - len(stitched)
    if missing:
        problems.append(f"{missing} scan registers in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)}")
    check.result("scan chains", not problems and len(lengths) == SCAN_CHAINS,
                 "; ".join(problems[:8]) or
                 f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} registers, "
                 f"{len(stitched)} registers, {lockups} lock-up latches, {len(tied_spares)} tied spares outside")

    # scan enable tree
    enable = setting(settings, "scan_enable_port")
    limit = int(setting(settings, "scan_enable_max_fanout"))
    reached = set()
    worst = 0
    root = port_net.get(enable)
    root_fanout = len([inst for inst, pin in nets.get(root, []) if inst != "PIN"])
    pending = [root]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = [(inst, pin) for inst, pin in nets.get(net, []) if inst != "PIN"]
        worst = max(worst, len(loads))
        for inst, pin in loads:
            if pin == "SCE":
                reached.add(inst)
            elif pin == "A" and is_buffer(master_of(inst)):
                pending.append(pin_net.get((inst, "X")) or pin_net.get((inst, "Y")))
    unreached = [name for name in scan_registers if name not in reached]
    check.result("scan enable tree", not unreached and root_fanout <= limit and len(seen) > 1,
                 f"{len(reached)} enable pins over {len(seen)} nets, port fanout {root_fanout} "
                 f"(limit {limit}), largest below it {worst}, {len(unreached)} scan registers not reached")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds the layout to its floorplan and scan targets.")
    parser.add_argument("--floorplan", default="build/layout/1_floorplan.def")
    parser.add_argument("--placed", default="build/layout/5_place.def")
    parser.add_argument("--settings", action="append",
                        help="layout settings, repeated for files that override earlier ones")
    parser.add_argument("--limits", default="signoff/dcf.limits.toml")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef")
    srams = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    masters = read_lef([os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] +
                       [os.path.join(srams, f"{macro}.lef") for macro in MACRO_MASTERS])
    SITES.update(read_sites(os.path.join(platform, "sky130_fd_sc_hd.tlef")))
    settings = read_settings(args.settings or ["flow/settings.tcl"])
    outline = read_outline(settings, args.limits)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    for design in (floorplan, placed):
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            fatal(f"no LEF for {sorted(unknown)[:5]}")

    check = Check()
    check_floorplan(check, floorplan, masters)
    check_outline(check, floorplan, "floorplan", outline)
    check_outline(check, placed, "placement", outline)
    found = find_macros(check, placed, masters)
    check_macros(check, placed, masters, found)
    check_read_reach(check, placed, masters, found)
    check_cells_in_channels(check, placed, masters, found)
    check_pins(check, placed)
    check_layers(check, placed, settings)
    check_scan(check, placed, masters, settings)
    check_spares(check, placed, masters, settings)

    print(f"{'FAIL' if check.failures else 'PASS'}  floorplan check, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
