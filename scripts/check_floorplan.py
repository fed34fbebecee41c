#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

SCAN_PORTS = ("scan_en", "test_mode", "scan_in", "scan_out")


class CheckError(Exception):
    pass


def read_settings(path, overlay=""):
    script = (
        "source {%s}\n"
        "set out {}\n"
        "foreach name [info vars] {\n"
        "  if {[array exists $name] || $name in {out argv argv0 argc env tcl_interactive errorInfo errorCode auto_path"
        " tcl_library tcl_patchLevel tcl_version tcl_pkgPath tcl_platform}} continue\n"
        "  lappend out $name [set $name]\n"
        "}\n"
        "puts $out\n" % os.path.abspath(path)
    )
    try:
        # the overlay comes in through the environment, as in the flow, so that the SRAM views follow it
        environment = dict(os.environ, LAYOUT_SETTINGS=os.path.abspath(overlay) if overlay else "")
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False,
                                env=environment)
    except OSError as error:
        raise CheckError(f"cannot run tclsh to read {path}: {error}")
    if result.returncode != 0:
        raise CheckError(f"cannot read settings {path}: {result.stderr.strip()}")
    words = tcl_list(result.stdout.strip())
    return dict(zip(words[0::2], words[1::2]))


def tcl_list(text):
    words = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == "{":
            depth = 0
            start = index + 1
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index].replace("\\", ""))
    return words


def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as lef:
                text = lef.read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            macros[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die or "END DESIGN" not in text:
        raise CheckError(f"{path} is not a complete DEF (UNITS, DIEAREA or END DESIGN missing)")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    design["rows"] = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x = (int(match.group(i)) for i in (3, 4, 6, 7, 8))
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, match.group(2)))

    design["components"] = {}
    for statement in section("COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for statement in section("PINS").split(";\n"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", statement, re.S)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", match.group(3))
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        direction = re.search(r"\+ DIRECTION (\w+)", match.group(3))
        use = re.search(r"\+ USE (\w+)", match.group(3))
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    design["blockages"] = []
    for match in re.finditer(r"- PLACEMENT( \+ SOFT)?\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section("BLOCKAGES")):
        design["blockages"].append((bool(match.group(1)), [int(match.group(i)) / scale for i in range(2, 6)]))

    design["regions"] = {}
    for match in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("REGIONS")):
        design["regions"][match.group(1)] = [int(match.group(i)) / scale for i in range(2, 6)]
    design["groups"] = {}
    for statement in section("GROUPS").split(";"):
        match = re.match(r"\s*- (\S+)(.*?)\+ REGION (\S+)", statement, re.S)
        if match:
            design["groups"][match.group(1)] = (match.group(3), [unescape(name) for name in match.group(2).split()])

    design["nets"] = {}
    for statement in section("NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        design["nets"][unescape(match.group(1))] = [(unescape(inst), unescape(pin)) for inst, pin in connections]

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", section("SPECIALNETS")))
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", section("NETS")))
    design["track_layers"] = set(re.findall(r"^TRACKS [XY] -?\d+ DO \d+ STEP \d+ LAYER (\S+)", text, re.M))
    return design


class Checker:
    added_flops = 0

    def __init__(self, design, settings, lef, legal=True):
        self.legal = legal
        self.design = design
        self.settings = settings
        self.lef = lef
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def number(self, name):
        try:
            return float(self.settings[name])
        except (KeyError, ValueError):
            raise CheckError(f"setting {name} is missing or not a number")

    def master(self, name):
        if name not in self.lef:
            raise CheckError(f"master {name} is in the DEF but in no LEF")
        return self.lef[name]

    def is_flop(self, master):
        pins = self.master(master)["pins"]
        return "CLK" in pins and "Q" in pins

    def check_outline(self):
        x1, y1, x2, y2 = self.design["die"]
        width, height = x2 - x1, y2 - y1
        ratio = width / height
        aim = self.number("aspect_ratio")
        self.notes.append(f"die {width:.2f} x {height:.2f} um, ratio {ratio:.3f}")
        if abs(ratio - aim) > 0.05:
            self.fail(f"aspect ratio {ratio:.3f} is outside {aim} +/- 0.05 (long side east-west)")

    def core_centre_x(self):
        cx1, _, cx2, _ = self.core()
        return (cx1 + cx2) / 2

    def core(self):
        rows = self.design["rows"]
        if not rows:
            raise CheckError("the DEF has no rows, so its core is unknown")
        x1, y1, x2, y2 = self.design["die"]
        return (x1 + self.number("core_inset_x"), y1 + self.number("core_inset_y"),
                x2 - self.number("core_inset_x"), y2 - self.number("core_inset_y"))

    def check_utilization(self):
        cx1, cy1, cx2, cy2 = self.core()
        core_area = (cx2 - cx1) * (cy2 - cy1)
        scan = self.master(self.settings.get("scan_cell", "sg13g2_sdfrbpq_1"))
        scan_area = scan["width"] * scan["height"]
        cells = 0.0
        macros = 0.0
        scan_growth = 0.0
        placed = 0
        for component in self.design["components"].values():
            master = self.master(component["master"])
            area = master["width"] * master["height"]
            if master["class"] == "BLOCK":
                macros += area
            elif not re.match(r"sg13g2_(fill|decap)_", component["master"]):
                cells += area
                placed += component["placed"]
                if self.is_flop(component["master"]) and "SCD" not in master["pins"]:
                    scan_growth += scan_area - area
        target = 100 * self.number("target_utilization")
        tree_built = any(name == "clock_root" for name in self.design["components"])
        if placed and tree_built:
            utilization = 100 * (cells + macros) / core_area
            self.notes.append(f"utilization ({cells:.0f} + {macros:.0f}) / {core_area:.0f} um2 = {utilization:.1f}%")
        elif placed:
            # placed before the clock tree: the tree and hold buffers take the second half of the growth
            grown = cells * (1 + self.number("tree_repair_growth") / 2)
            utilization = 100 * (grown + macros) / core_area
            self.notes.append(f"utilization before the clock tree ({cells:.0f} x "
                              f"{1 + self.number('tree_repair_growth') / 2:.2f} + {macros:.0f}) / {core_area:.0f} um2"
                              f" = {utilization:.1f}%")
        else:
            # before placement the cells still grow by the scan swap, the tree and the repairs
            grown = (cells + scan_growth) * (1 + self.number("tree_repair_growth"))
            utilization = 100 * (grown + macros) / core_area
            self.notes.append(f"utilization as planned (({cells:.0f} + {scan_growth:.0f}) x "
                              f"{1 + self.number('tree_repair_growth'):.2f} + {macros:.0f}) / {core_area:.0f} um2"
                              f" = {utilization:.1f}%")
        if abs(utilization - target) > 2.0:
            self.fail(f"utilization {utilization:.1f}% is outside {target:.0f}% +/- 2")

    def check_macros(self):
        masters = tcl_list(self.settings.get("sram_masters", ""))
        if not masters:
            raise CheckError("the settings name no sram_masters")
        count = int(self.number("macro_count"))
        macros = {name: component for name, component in self.design["components"].items()
                  if component["master"] in masters}
        if len(macros) != count:
            self.fail(f"{len(macros)} macros of {' '.join(masters)}, {count} expected")
            return
        sizes = {name: (self.master(macro["master"])["width"], self.master(macro["master"])["height"])
                 for name, macro in macros.items()}
        width = max(size[0] for size in sizes.values())
        height = max(size[1] for size in sizes.values())
        for name, macro in macros.items():
            if not macro["placed"]:
                self.fail(f"macro {name} is not placed")
                return
            if macro["orient"] not in ("N", "FS"):
                self.fail(f"macro {name} is in {macro['orient']}, only N (R0) and FS (MX) are allowed")
        # the plan: rows from the south, each an orientation and its macros by column and name
        plan = {}
        for row, entry in enumerate(tcl_list(self.settings.get("macro_rows", "")), start=1):
            words = tcl_list(entry)
            if len(words) != 2:
                raise CheckError(f"macro row {row} of the settings is not an orientation and a list: {entry}")
            slots = tcl_list(words[1])
            plan[row] = ({"MX": "FS", "R0": "N"}[words[0]], list(zip(slots[0::2], slots[1::2])))
        if not plan:
            raise CheckError("the settings name no macro_rows")
        row_bottoms = sorted({round(macro["y"], 3) for macro in macros.values()})
        if len(row_bottoms) != len(plan):
            self.fail(f"macros stand in {len(row_bottoms)} rows, {len(plan)} planned")
            return
        # the west column is flush with the column gap, so its macros share their east edge
        side = {}
        for name, macro in macros.items():
            side[name] = "west" if macro["x"] + sizes[name][0] / 2 < self.core_centre_x() else "east"
        west_edges = {round(macro["x"] + sizes[name][0], 3) for name, macro in macros.items() if side[name] == "west"}
        east_edges = {round(macro["x"], 3) for name, macro in macros.items() if side[name] == "east"}
        if len(west_edges) != 1 or len(east_edges) != 1:
            self.fail(f"the west column ends at {sorted(west_edges)} and the east column starts at {sorted(east_edges)} um,"
                      " one edge each planned")
            return
        west_urx, east_x = west_edges.pop(), east_edges.pop()
        gap = east_x - west_urx
        if abs(gap - self.number("column_gap")) > 0.01:
            self.fail(f"column gap {gap:.2f} um differs from the planned {self.number('column_gap')}")
        for row, bottom in enumerate(row_bottoms, start=1):
            orient, slots = plan[row]
            members = {side[name]: name for name, macro in macros.items() if round(macro["y"], 3) == bottom}
            if sorted(members) != sorted(column for column, _ in slots):
                self.fail(f"row {row} holds macros in columns {sorted(members)}, planned {[c for c, _ in slots]}")
                continue
            for column, pattern in slots:
                name = members[column]
                if pattern not in name:
                    self.fail(f"row {row} {column} holds {name}, planned *{pattern}*")
                if macros[name]["orient"] != orient:
                    self.fail(f"macro {name} in row {row} is {macros[name]['orient']}, planned {orient}")
        row_heights = {bottom: max(sizes[name][1] for name, macro in macros.items()
                                   if round(macro["y"], 3) == bottom) for bottom in row_bottoms}
        for row in range(1, len(row_bottoms)):
            space = row_bottoms[row] - row_bottoms[row - 1] - row_heights[row_bottoms[row - 1]]
            if row % 2:
                if space < self.number("channel_width") - 0.01:
                    self.fail(f"channel between rows {row} and {row + 1} is {space:.2f} um, at least "
                              f"{self.number('channel_width')} planned")
            elif abs(space - self.number("back_to_back_gap")) > 0.01:
                self.fail(f"rows {row} and {row + 1} stand {space:.2f} um back to back, "
                          f"{self.number('back_to_back_gap')} planned")
        self.row_heights = row_heights
        self.macro_boxes = [(macro["x"], macro["y"], macro["x"] + sizes[name][0], macro["y"] + sizes[name][1])
                            for name, macro in macros.items()]
        self.columns = (west_urx - width, east_x)
        self.row_bottoms = row_bottoms
        self.macro_size = (width, height)
        cx1, cy1, cx2, cy2 = self.core()
        for box in self.macro_boxes:
            if box[0] < cx1 - 0.01 or box[1] < cy1 - 0.01 or box[2] > cx2 + 0.01 or box[3] > cy2 + 0.01:
                self.fail(f"a macro at ({box[0]:.2f}, {box[1]:.2f}) leaves the core")

    def check_keep_outs(self):
        if not hasattr(self, "macro_boxes"):
            return
        halo = self.number("macro_halo")
        row_height = 3.78
        for x1, y1, x2, _ in self.design["rows"]:
            for mx1, my1, mx2, my2 in self.macro_boxes:
                if x1 < mx2 + halo - 0.01 and x2 > mx1 - halo + 0.01 and y1 < my2 + halo - 0.01 \
                        and y1 + row_height > my1 - halo + 0.01:
                    self.fail(f"a row at ({x1:.2f}, {y1:.2f}) enters the {halo} um keep-out of a macro")
                    return
        for name, component in self.design["components"].items():
            master = self.master(component["master"])
            if master["class"] == "BLOCK" or not component["placed"] or not self.legal:
                continue
            x, y = component["x"], component["y"]
            for mx1, my1, mx2, my2 in self.macro_boxes:
                if x < mx2 + halo - 0.01 and x + master["width"] > mx1 - halo + 0.01 \
                        and y < my2 + halo - 0.01 and y + master["height"] > my1 - halo + 0.01:
                    self.fail(f"cell {name} stands in the keep-out of a macro")
                    return
        width, height = self.macro_size
        west, east = self.columns
        bottoms = self.row_bottoms
        # the gap of each back-to-back pair, and the column gap beside a last row that stands alone
        wanted = [(west, bottoms[row] - self.number("back_to_back_gap") + 0.5, east + width, bottoms[row] - 0.5)
                  for row in range(2, len(bottoms), 2)]
        if len(bottoms) % 2 == 0:
            last = bottoms[-1]
            wanted.append((west + width + 0.5, last, east - 0.5, last + self.row_heights[last]))
        soft = [box for is_soft, box in self.design["blockages"] if is_soft]
        for wx1, wy1, wx2, wy2 in wanted:
            if not any(bx1 <= wx1 + 0.01 and by1 <= wy1 + 0.01 and bx2 >= wx2 - 0.01 and by2 >= wy2 - 0.01
                       for bx1, by1, bx2, by2 in soft):
                self.fail(f"no soft placement blockage covers ({wx1:.2f}, {wy1:.2f}) to ({wx2:.2f}, {wy2:.2f})")

    def check_pins(self):
        x1, y1, x2, y2 = self.design["die"]
        pins = self.design["pins"]
        plans = {"west": "pins_west", "north": "pins_north", "south": "pins_clock pins_ahb pins_scan"}
        planned = {}
        for edge, keys in plans.items():
            for key in keys.split():
                for port in tcl_list(self.settings.get(key, "")):
                    planned[port] = edge
        # the ECO revision moves the ports of its east list from the north edge
        east = tcl_list(self.settings.get("pins_east", ""))
        for port in east:
            planned[port] = "east"
        axi_edge = "east" if east else "north"
        for name, pin in pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            port = re.sub(r"\[\d+\]$", "", name)
            if pin["x"] is None:
                self.fail(f"pin {name} is not placed")
                continue
            edges = [edge for edge, hit in (("west", abs(pin["x"] - x1) < 1.0), ("east", abs(pin["x"] - x2) < 1.0),
                                             ("south", abs(pin["y"] - y1) < 1.0), ("north", abs(pin["y"] - y2) < 1.0))
                     if hit]
            if port not in planned:
                self.fail(f"pin {name} is not in the pin plan")
            elif planned[port] not in edges:
                self.fail(f"pin {name} is on the {'/'.join(edges) or 'inside'} edge, planned {planned[port]}")
            prefix_edge = {"tlp_": "west", "axi_": axi_edge, "ahb_": "south", "scan_": "south"}
            for prefix, edge in prefix_edge.items():
                if name.startswith(prefix) and edge not in edges:
                    self.fail(f"pin {name} must be on the {edge} edge")
            if pin["layer"] not in ("Metal2", "Metal3", "Metal4", "Metal5"):
                self.fail(f"pin {name} is on {pin['layer']}, outside Metal2 to Metal5")
        clock = pins.get("clk_core")
        if clock is None or clock["x"] is None:
            self.fail("pin clk_core is missing or not placed")
        elif not (abs(clock["y"] - y1) < 1.0 and clock["x"] - x1 < 50.0):
            self.fail(f"clk_core at ({clock['x']:.2f}, {clock['y']:.2f}) is not at the southwest corner")
        if axi_edge == "north":
            axi = [pin["x"] for name, pin in pins.items() if name.startswith("axi_") and pin["x"] is not None]
            if axi and x2 - max(axi) > 50.0:
                self.fail(f"the AXI pins start {x2 - max(axi):.2f} um west of the northeast corner")
        else:
            axi = [pin["y"] for name, pin in pins.items() if name.startswith("axi_") and pin["y"] is not None]
            if axi and y2 - max(axi) > 50.0:
                self.fail(f"the AXI pins start {y2 - max(axi):.2f} um south of the northeast corner")
        south = {name: pin["x"] for name, pin in pins.items() if pin["x"] is not None and abs(pin["y"] - y1) < 1.0}
        ahb = [x for name, x in south.items() if name.startswith("ahb_")]
        scan = [x for name, x in south.items() if name.startswith(SCAN_PORTS)]
        if ahb and scan and max(ahb) >= min(scan):
            self.fail("AHB pins must lie west of the scan pins on the south edge")
        if ahb and max(ahb) > (x1 + x2) / 2:
            self.fail("AHB pins must lie in the west part of the south edge")
        if scan and min(scan) < (x1 + x2) / 2:
            self.fail("scan pins must lie in the east part of the south edge")

    def check_fence(self):
        x1, y1, x2, y2 = self.core()
        limit = self.number("fence_max_size")
        fences = [(name, box) for name, box in self.design["regions"].items()]
        if len(fences) != 1:
            self.fail(f"{len(fences)} fences found, one expected for the AXI port registers")
            return
        name, (fx1, fy1, fx2, fy2) = fences[0]
        if x2 - fx1 > limit + 0.01 or y2 - fy1 > limit + 0.01 or fx2 < x2 - 0.01 or fy2 < y2 - 0.01:
            self.fail(f"fence {name} ({fx1:.2f}, {fy1:.2f}) to ({fx2:.2f}, {fy2:.2f}) is not within {limit} um "
                      "of the northeast corner")
        members = [cell for region, cells in self.design["groups"].values() if region == name for cell in cells]
        if not members:
            self.fail(f"fence {name} holds no registers")
        for cell in members:
            component = self.design["components"].get(cell)
            if component and component["placed"] and not (fx1 - 0.01 <= component["x"] <= fx2
                                                           and fy1 - 0.01 <= component["y"] <= fy2):
                self.fail(f"fenced register {cell} stands outside its fence")
                break

    def check_layers(self):
        if self.settings.get("min_signal_layer") != "Metal2" or self.settings.get("max_signal_layer") != "Metal5":
            self.fail(f"signal layers {self.settings.get('min_signal_layer')} to "
                      f"{self.settings.get('max_signal_layer')} in the settings, Metal2 to Metal5 planned")
        if self.settings.get("min_clock_layer") != "Metal3":
            self.fail(f"clock layers {self.settings.get('min_clock_layer')} to "
                      f"{self.settings.get('max_signal_layer')} in the settings, Metal3 to Metal5 planned")
        for key in ("pin_layer_horizontal", "pin_layer_vertical"):
            if self.settings.get(key) not in ("Metal2", "Metal3", "Metal4", "Metal5"):
                self.fail(f"{key} is {self.settings.get(key)}, outside Metal2 to Metal5")
        for layer in ("TopMetal1", "TopMetal2"):
            if layer in self.design["signal_layers"]:
                self.fail(f"signal wires on {layer}")
        if "TopMetal2" in self.design["special_layers"] or "TopMetal2" in self.design["track_layers"]:
            self.fail("TopMetal2 is used, and it belongs to the top level")

    def drivers_and_loads(self):
        pin_of = defaultdict(list)
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                pin_of[(inst, pin)].append(net)
        return pin_of

    def net_of(self, inst, pin):
        return self.pin_nets.get((inst, pin), [None])[0]

    def clock_port(self, net):
        for _ in range(32):
            if net is None:
                return None
            driver = None
            for inst, pin in self.design["nets"].get(net, []):
                if inst == "PIN":
                    if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                        return pin
                    continue
                master = self.master(self.design["components"][inst]["master"])
                if master["pins"].get(pin) == "OUTPUT":
                    driver = (inst, master)
            if driver is None:
                return None
            inst, master = driver
            if "GCLK" in master["pins"]:
                net = self.net_of(inst, "CLK")
            elif re.match(r"sg13g2_(buf|inv)_", self.design["components"][inst]["master"]):
                net = self.net_of(inst, "A")
            else:
                return None
        return None

    def scan_loads(self, net, seen=None, inverted=False):
        seen = set() if seen is None else seen
        found = []
        if net is None or net in seen:
            return found
        seen.add(net)
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    found.append(("PIN", pin, inverted))
                continue
            master = self.design["components"][inst]["master"]
            if pin == "SCD":
                found.append((inst, pin, inverted))
            elif pin == "A" and re.match(r"sg13g2_(buf|dlygate4sd[0-9])_", master):
                found.extend(self.scan_loads(self.net_of(inst, "X"), seen, inverted))
            elif pin == "A" and re.match(r"sg13g2_inv_", master):
                found.extend(self.scan_loads(self.net_of(inst, "Y"), seen, not inverted))
        return found

    def check_scan(self):
        pins = self.design["pins"]
        missing_ports = [port for port in ("scan_en", "test_mode") + tuple(f"scan_in[{i}]" for i in range(8)) \
                + tuple(f"scan_out[{i}]" for i in range(8)) if port not in pins]
        if missing_ports:
            self.fail(f"scan ports {', '.join(missing_ports)} are missing")
            return
        self.pin_nets = self.drivers_and_loads()
        stitched = any(self.scan_loads(pins[f"scan_in[{i}]"]["net"]) for i in range(8))
        if not stitched:
            self.notes.append("scan chains are not stitched yet: scan ports present")
            return
        # spare flops are held in reset with their clock tied, and stay out of the chains
        flops = {name for name, component in self.design["components"].items()
                 if self.is_flop(component["master"]) and not re.match(r"spare_c\d+_", name)}
        first_stage = self.settings.get("sync_first_stage", "sync_stage1")
        in_chain = {}
        lengths = {}
        for chain in range(8):
            wanted = "clk_fabric" if chain == int(self.number("scan_fabric_chain")) else "clk_core"
            loads = self.scan_loads(pins[f"scan_in[{chain}]"]["net"])
            order = []
            inverting = 0
            while True:
                scd = [load for load in loads if load[1] == "SCD"]
                ports = [load[:2] for load in loads if load[0] == "PIN"]
                inverting += sum(1 for load in loads if load[2])
                if len(scd) > 1:
                    self.fail(f"chain {chain} forks after {len(order)} flops")
                    break
                if not scd:
                    if ("PIN", f"scan_out[{chain}]") not in ports:
                        self.fail(f"chain {chain} ends after {len(order)} flops without reaching scan_out[{chain}]")
                    break
                flop = scd[0][0]
                if flop in in_chain:
                    self.fail(f"flop {flop} is in chains {in_chain[flop]} and {chain}")
                    break
                in_chain[flop] = chain
                order.append(flop)
                loads = self.scan_loads(self.net_of(flop, "Q"))
            lengths[chain] = len(order)
            if inverting:
                self.notes.append(f"chain {chain} inverts the shifted data at {inverting} links")
            if not order:
                continue
            domains = {self.clock_port(self.net_of(flop, "CLK")) for flop in order}
            if domains != {wanted}:
                self.fail(f"chain {chain} holds flops clocked by {sorted(map(str, domains))}, only {wanted} planned")
            last = order[-1]
            if first_stage in last or first_stage in (self.net_of(last, "Q") or ""):
                self.fail(f"chain {chain} ends on the synchronizer first stage {last}")
            out_net = pins[f"scan_out[{chain}]"]["net"]
            drivers = [inst for inst, pin in self.design["nets"].get(out_net, [])
                       if inst != "PIN" and pin == "X" and re.match(r"sg13g2_buf_",
                                                                     self.design["components"][inst]["master"])]
            if not drivers:
                self.fail(f"scan_out[{chain}] is not driven by a buffer")
        missing = flops - set(in_chain)
        if missing:
            self.fail(f"{len(missing)} flops are in no scan chain, such as {', '.join(sorted(missing)[:3])}")
        core = [lengths[chain] for chain in range(8) if chain != int(self.number("scan_fabric_chain"))]
        allowed = max(2, 0.02 * max(core)) + self.added_flops if core else 0
        if core and max(core) - min(core) > allowed:
            self.fail(f"clk_core chains are not balanced: {core}")
        self.notes.append("scan chains " + ", ".join(f"{chain}: {length}" for chain, length in sorted(lengths.items())))

    def run(self):
        for check in (self.check_outline, self.check_utilization, self.check_macros, self.check_keep_outs,
                      self.check_pins, self.check_fence, self.check_layers, self.check_scan):
            check()


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the layout settings to the floorplan and scan plan.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, action="append",
                        help="the layout settings (Tcl), then a derivative's overlay, which overrides them")
    parser.add_argument("--eco-settings", help="the ECO revision's settings (Tcl), whose pins_east replaces the north edge")
    parser.add_argument("--added-flops", type=int, default=0,
                        help="flops that a functional ECO stitched into the nearest chain, allowed on top of the balance")
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells are not legalized yet, so only rows are held to the keep-outs")
    args = parser.parse_args()
    try:
        if len(args.settings) > 2:
            raise CheckError(f"{len(args.settings)} settings files given, the settings and one overlay at most")
        settings = read_settings(*args.settings)
        if args.eco_settings:
            eco = read_settings(args.eco_settings)
            if not tcl_list(eco.get("pins_east", "")):
                raise CheckError(f"{args.eco_settings} has no pins_east list")
            settings["pins_east"] = eco["pins_east"]
        lefs = [settings.get(key) for key in ("tech_lef", "cell_lef")] + tcl_list(settings.get("sram_lefs", ""))
        if None in lefs or len(lefs) < 3:
            raise CheckError("the settings name no tech_lef, cell_lef or sram_lefs")
        checker = Checker(read_def(args.def_path), settings, read_lef(lefs), legal=not args.global_placement)
        checker.added_flops = args.added_flops
        checker.run()
    except CheckError as error:
        print(f"check_floorplan: FAIL: {error}")
        return 2
    for note in checker.notes:
        print(f"check_floorplan: {note}")
    for failure in checker.failures:
        print(f"check_floorplan: FAIL: {failure}")
    if checker.failures:
        print(f"check_floorplan: {len(checker.failures)} failures")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
