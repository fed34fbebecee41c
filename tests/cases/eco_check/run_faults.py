#!/usr/bin/env python3
import argparse
import itertools
import math
import re
import shutil
import subprocess
import sys
from pathlib import Path

PIN_ORDER = """\
axi_awvalid axi_awready axi_awaddr axi_awlen axi_awsize axi_awburst
axi_wvalid axi_wready axi_wdata axi_wstrb axi_wlast
axi_bvalid axi_bready axi_bresp
axi_arvalid axi_arready axi_araddr axi_arlen axi_arsize axi_arburst
axi_rvalid axi_rready axi_rdata axi_rresp axi_rlast"""
PIN_PITCH = 840
PIN_OFFSET = 23520
SITE_WIDTH = 480
CHANGE_LIMIT = 0.03
RAISED = {"tlp_": ("2.700000", "3.400000"), "axi_": ("3.000000", "3.750000")}


def settings_text(names, bit_order=None):
    text = "set pins_east {\n" + "".join(f"  {line}\n" for line in names.splitlines()) + "}\n"
    if bit_order:
        text += f"set pins_east_bit_order {bit_order}\n"
    return text


def east_order(base_pins):
    buses = {}
    for name in base_pins:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    order = []
    for name in PIN_ORDER.split():
        if name in buses:
            order += [f"{name}[{bit}]" for bit in sorted(buses[name])]
        else:
            order.append(name)
    return order


def split_def(path):
    parts = [[], [], [], [], []]
    part = 0
    with open(path) as design:
        for line in design:
            if part == 1 and line.startswith("END COMPONENTS") or part == 3 and line.startswith("END PINS"):
                part += 1
            parts[part].append(line)
            if part == 0 and line.startswith("COMPONENTS ") or part == 2 and line.startswith("PINS "):
                part += 1
    if part != 4:
        raise SystemExit(f"{path} lacks a COMPONENTS or PINS section")
    return parts


def pin_statements(lines):
    statements = []
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append(current)
            current = []
    return statements


class Layout:
    def __init__(self, path):
        self.head, self.components, self.between, pin_lines, self.tail = split_def(path)
        self.pins = pin_statements(pin_lines)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "".join(self.head))
        self.die = tuple(int(value) for value in die.groups())

    def pin_name(self, statement):
        return statement[0].split()[1]

    def find_pin(self, name):
        for index, statement in enumerate(self.pins):
            if self.pin_name(statement) == name:
                return index
        raise KeyError(name)

    def move_axi_east(self):
        names = [self.pin_name(statement) for statement in self.pins if self.pin_name(statement).startswith("axi_")]
        order = east_order(names)
        right, top = self.die[2], self.die[3]
        for index, statement in enumerate(self.pins):
            name = self.pin_name(statement)
            if name in order:
                height = top - PIN_OFFSET - order.index(name) * PIN_PITCH
                self.pins[index] = [
                    statement[0],
                    "      + PORT\n",
                    "        + LAYER Metal3 ( -500 -100 ) ( 500 100 )\n",
                    f"        + FIXED ( {right - 500} {height} ) N ;\n",
                ]

    def write(self, path):
        with open(path, "w") as design:
            design.writelines(self.head)
            design.writelines(self.components)
            design.writelines(self.between)
            for statement in self.pins:
                design.writelines(statement)
            design.writelines(self.tail)


def edit_component(layout, pattern, change, count=1):
    done = 0
    for index, line in enumerate(layout.components):
        words = line.split()
        if len(words) > 2 and words[0] == "-" and re.match(pattern, words[2]):
            layout.components[index] = change(line)
            done += 1
            if done == count:
                return done
    raise SystemExit(f"only {done} components match {pattern}, {count} are needed")


def shift_x(line):
    return re.sub(r"\( (-?\d+) (-?\d+) \)", lambda match: f"( {int(match.group(1)) + SITE_WIDTH} {match.group(2)} )", line, 1)


def remove_component(layout, pattern):
    for index, line in enumerate(layout.components):
        words = line.split()
        if len(words) > 2 and words[0] == "-" and re.match(pattern, words[2]):
            del layout.components[index]
            count = int(layout.head[-1].split()[1])
            layout.head[-1] = f"COMPONENTS {count - 1} ;\n"
            return words[1]
    raise SystemExit(f"no component matches {pattern}")


def build_constraints(base_signoff, target):
    corners = sorted(path for path in (base_signoff / "timing" / "func").iterdir() if path.is_dir())
    for corner in corners:
        folder = target / "timing" / "func" / corner.name
        folder.mkdir(parents=True, exist_ok=True)
        lines = []
        for line in (corner / "effective.sdc").read_text().splitlines(keepends=True):
            if line.startswith(("set_input_delay", "set_output_delay")) and " -max " in line:
                for prefix, (old, new) in RAISED.items():
                    if f"[get_ports {{{prefix}" in line:
                        line = line.replace(f" {old} ", f" {new} ", 1)
            lines.append(line)
        (folder / "effective.sdc").write_text("".join(lines))
        link(corner / "sta.tsv", folder / "sta.tsv")
    link(base_signoff / "report.json", target / "report.json")
    return [corner.name for corner in corners]


def link(source, target):
    if target.is_symlink() or target.exists():
        target.unlink()
    target.symlink_to(source.resolve())


def set_delay(port, kind, value):
    pattern = re.compile(rf"^(set_{kind}_delay )\S+( .* -max .*\[get_ports \{{{re.escape(port)}\}}\])$", re.M)

    def change(text):
        text, count = pattern.subn(rf"\g<1>{value}\2", text)
        if count != 1:
            raise SystemExit(f"{count} lines set the {kind} -max delay of {port}")
        return text
    return change


def on_all_inputs(text):
    return re.sub(r"^set_input_delay 3\.400000 .*$", "set_input_delay 3.400000 -clock clk_core -max [all_inputs]",
                  text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="run the ECO check on a good input and on one fault at a time")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-signoff-dir", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    base_def = Path(arguments.base_def).resolve()
    report_text = Path(arguments.clock_report).read_text()

    # good input: the base with its axi pins east, raised budgets, the base clock report
    good = out / "inputs"
    good.mkdir()
    layout = Layout(base_def)
    layout.move_axi_east()
    layout.write(good / "wcb.def")
    (good / "eco_settings.tcl").write_text(settings_text(PIN_ORDER))
    corners = build_constraints(Path(arguments.base_signoff_dir), good / "signoff")
    (good / "clock_report.txt").write_text(report_text)
    slow = next(corner for corner in corners if "slow" in corner)
    fast = next(corner for corner in corners if "fast" in corner)
    instances = sum(1 for line in layout.components
                    if line.split()[:1] == ["-"] and not re.match(r"sg13g2_(fill|decap)_", line.split()[2]))
    limit = math.floor(CHANGE_LIMIT * instances)

    cases = []

    def case(name, fails, note):
        folder = out / name
        folder.mkdir()
        for file in ("wcb.def", "eco_settings.tcl", "clock_report.txt"):
            link(good / file, folder / file)
        link(good / "signoff", folder / "signoff")
        cases.append((name, fails, note))
        return folder

    def def_case(name, fails, note, change):
        folder = case(name, fails, note)
        faulty = Layout(good / "wcb.def")
        change(faulty)
        (folder / "wcb.def").unlink()
        faulty.write(folder / "wcb.def")

    def sdc_case(name, fails, note, corner, change):
        folder = case(name, fails, note)
        (folder / "signoff").unlink()
        shutil.copytree(good / "signoff", folder / "signoff", symlinks=True)
        path = folder / "signoff" / "timing" / "func" / corner / "effective.sdc"
        path.write_text(change(path.read_text()))

    def text_case(name, fails, note, file, text):
        folder = case(name, fails, note)
        (folder / file).unlink()
        if text is not None:
            (folder / file).write_text(text)

    case("good", set(), "axi pins east in the written order, raised budgets, base clock tree")
    case("base_pins", {2}, "base DEF against itself: axi pins still north")
    link(base_def, out / "base_pins" / "wcb.def")

    sdc_case("axi_budget_3p7", {1}, f"axi_wdata[5] output -max 3.7 ns at {fast}", fast,
             set_delay("axi_wdata[5]", "output", "3.700000"))
    sdc_case("tlp_budget_2p7", {1}, f"tlp_hdr_data[0] input -max left at 2.7 ns at {slow}", slow,
             set_delay("tlp_hdr_data[0]", "input", "2.700000"))
    sdc_case("sdc_unparsed", {1}, f"one delay line at {slow} on all_inputs instead of named ports", slow, on_all_inputs)

    def swap(faulty):
        first, second = faulty.find_pin("axi_awaddr[3]"), faulty.find_pin("axi_awaddr[4]")
        faulty.pins[first][1:], faulty.pins[second][1:] = faulty.pins[second][1:], faulty.pins[first][1:]
    def_case("axi_swapped", {2}, "axi_awaddr[3] and axi_awaddr[4] swap places", swap)

    base_layout = Layout(base_def)

    def north(faulty):
        faulty.pins[faulty.find_pin("axi_wdata[7]")] = base_layout.pins[base_layout.find_pin("axi_wdata[7]")]
    def_case("axi_north", {2}, "axi_wdata[7] stays on the north edge", north)

    def other(faulty):
        index = faulty.find_pin("tlp_pld_data[0]")
        faulty.pins[index][-1] = re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {m.group(1)} {int(m.group(2)) + PIN_PITCH} )",
                                        faulty.pins[index][-1])
    def_case("tlp_pin_moved", {2}, "tlp_pld_data[0] one pitch north", other)

    text_case("msb_first_set", {2}, "settings say msb_first, pins are lsb first", "eco_settings.tcl",
              settings_text(PIN_ORDER, "msb_first"))
    text_case("empty_pin_order", {2}, "pins_east is empty", "eco_settings.tcl", "set pins_east {\n}\n")

    def_case("flop_moved", {3}, "one flop one site east",
             lambda faulty: edit_component(faulty, r"sg13g2_s?df", shift_x))
    def_case("clock_buffer_resized", {3}, "one clock leaf buffer from buf_8 to buf_16", clock_resize)
    def_case("clock_gate_removed", {3}, "one clock gate missing", lambda faulty: remove_component(faulty, r"sg13g2_slgcp"))

    def_case("changes_at_limit", set(), f"{limit} logic cells one site east, exactly 3% of {instances}",
             lambda faulty: edit_component(faulty, r"sg13g2_a22oi_", shift_x, limit))
    def_case("changes_over_limit", {4}, f"{limit + 1} logic cells one site east, 3% + 1",
             lambda faulty: edit_component(faulty, r"sg13g2_a22oi_", shift_x, limit + 1))

    folder = case("eco_def_truncated", {1, 2, 3, 4}, "ECO DEF cut off in its COMPONENTS section")
    (folder / "wcb.def").unlink()
    with open(good / "wcb.def") as design, open(folder / "wcb.def", "w") as cut:
        cut.writelines(itertools.islice(design, len(layout.head) + 1000))

    slow_row = re.compile(r"^(func\s+slow\s+\d+\s+)\S+", re.M)
    text_case("insertion_3p1", {5}, "func/slow insertion 3.100 ns", "clock_report.txt",
              slow_row.sub(r"\g<1>    3.100", report_text, count=1))
    fast_row = re.compile(r"^(shift\s+fast\s+\d+\s+\S+\s+\S+\s+)\S+", re.M)
    text_case("skew_0p61", {5}, "shift/fast skew 0.610 ns", "clock_report.txt", fast_row.sub(r"\g<1>0.610", report_text, count=1))
    text_case("clock_report_missing", {5}, "no clock report", "clock_report.txt", None)

    missed = 0
    for name, fails, note in cases:
        folder = out / name
        result = subprocess.run(
            [sys.executable, arguments.check, "--base-def", str(base_def), "--eco-def", str(folder / "wcb.def"),
             "--settings", str(folder / "eco_settings.tcl"), "--signoff-dir", str(folder / "signoff"),
             "--clock-report", str(folder / "clock_report.txt")],
            capture_output=True, text=True)
        (folder / "eco_check.log").write_text(result.stdout + result.stderr)
        lines = {int(match.group(2)): (match.group(1), line) for line in result.stdout.splitlines()
                 for match in [re.match(r"^(PASS|FAIL) (\d) ", line)] if match}
        failed = {item for item, (status, _) in lines.items() if status == "FAIL"}
        good_run = set(lines) == {1, 2, 3, 4, 5} and failed == fails and (result.returncode != 0) == bool(fails)
        missed += not good_run
        print(f"{'as expected' if good_run else 'UNEXPECTED'}: {name} ({note}), exit {result.returncode},"
              f" failing items {sorted(failed) or 'none'}, expected {sorted(fails) or 'none'}")
        for item in sorted(fails | failed):
            if item in lines:
                print(f"    {lines[item][1]}")
        if not good_run and result.stderr:
            print("    " + result.stderr.strip().replace("\n", "\n    "))
    print(f"eco-check faults: {len(cases) - missed} of {len(cases)} runs as expected")
    return 1 if missed else 0


def clock_resize(faulty):
    for index, line in enumerate(faulty.components):
        words = line.split()
        if len(words) > 2 and words[1].startswith("clkbuf_leaf") and words[2] == "sg13g2_buf_8":
            faulty.components[index] = line.replace(" sg13g2_buf_8 ", " sg13g2_buf_16 ", 1)
            return
    raise SystemExit("no clock leaf buffer of sg13g2_buf_8")


if __name__ == "__main__":
    sys.exit(main())
