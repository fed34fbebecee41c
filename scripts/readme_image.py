#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import subprocess
import sys


class InputError(Exception):
    pass


def need(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path}: missing or empty")
    return path


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no {name} section")
    return match.group(1)


def read_def(path, masters):
    text = need(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    macros = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)\b.*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match and match.group(2) in masters:
            name, master, x, y, orient = match.groups()
            width, height = masters[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / scale, int(y) / scale
            macros[name.replace("\\", "")] = (x, y, x + width, y + height)

    ports = {}
    for entry in section(text, "PINS", path).split(";"):
        match = re.match(r"\s*- (\S+) \+ NET .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            ports[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    if not ports:
        raise InputError(f"{path}: no placed pins")
    return die, macros, ports


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = need(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2), re.M)
            if not size:
                raise InputError(f"{path}: {match.group(1)} has no SIZE")
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise InputError(f"no MACRO in {', '.join(map(str, paths))}")
    return sizes


def image_size(path):
    result = subprocess.run(["identify", "-format", "%w %h", str(need(path))], capture_output=True, text=True)
    if result.returncode or not re.fullmatch(r"\d+ \d+", result.stdout.strip()):
        raise InputError(f"{path}: identify failed: {result.stderr.strip()[:200]}")
    return [int(value) for value in result.stdout.split()]


def mark(text):
    # PATTERN[,PATTERN...]=LABEL:COLOR
    patterns, separator, rest = text.partition("=")
    label, colon, color = rest.rpartition(":")
    if not separator or not colon or not label or not color:
        raise InputError(f"cannot read the mark {text!r}, expected PATTERNS=LABEL:COLOR")
    return patterns.split(","), label, color


def matching(names, patterns, what):
    found = sorted({name for name in names for pattern in patterns if fnmatch.fnmatchcase(name, pattern)})
    if not found:
        raise InputError(f"no {what} matches {','.join(patterns)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="label the macros, pin edges and clock entry on a layout picture")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--image", required=True, help="picture of the die and --margin microns round it")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--macro", action="append", default=[], help="INSTANCES=LABEL:COLOR")
    parser.add_argument("--ports", action="append", default=[], help="PORTS=LABEL:COLOR, drawn along their edge")
    parser.add_argument("--clock", required=True, help="CLOCK PORTS=LABEL:COLOR, drawn as points")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--font", default="DejaVu-Sans-Bold")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        die, macros, ports = read_def(arguments.def_path, read_sizes(arguments.lef))
        width, height = image_size(arguments.image)
        x_low, y_low = die[0] - arguments.margin, die[1] - arguments.margin
        x_span, y_span = die[2] - die[0] + 2 * arguments.margin, die[3] - die[1] + 2 * arguments.margin
        if abs(width / height - x_span / y_span) > 0.01 * x_span / y_span:
            raise InputError(f"{arguments.image}: {width} x {height} pixels is not the shape of the die and margin")
        pixels = width / x_span
        font = max(12, round(width / 55))

        def x_of(x):
            return (x - x_low) * pixels

        def y_of(y):
            return height - (y - y_low) * pixels

        draw = []

        def text(x, y, label, color, gravity="center"):
            # text in the picture's coordinates, centred on the point unless told otherwise
            draw.extend(["-gravity", "NorthWest", "-fill", color, "-stroke", "black", "-strokewidth", "1",
                         "-pointsize", str(font)])
            anchor = {"center": (-0.5, -0.5), "left": (0.0, -0.5), "right": (-1.0, -0.5), "above": (-0.5, -1.0),
                      "below": (-0.5, 0.0)}[gravity]
            estimate_width = 0.6 * font * len(label)
            draw.extend(["-annotate", f"+{x + anchor[0] * estimate_width:.0f}+{y + anchor[1] * font:.0f}", label])

        labelled = set()
        for entry in arguments.macro:
            patterns, label, color = mark(entry)
            for name in matching(macros, patterns, "macro"):
                if name in labelled:
                    raise InputError(f"macro {name} is marked twice")
                labelled.add(name)
                x0, y0, x1, y1 = macros[name]
                draw.extend(["-fill", f"{color}55", "-stroke", color, "-strokewidth", "3",
                             "-draw", f"rectangle {x_of(x0):.0f},{y_of(y1):.0f} {x_of(x1):.0f},{y_of(y0):.0f}"])
                text(x_of((x0 + x1) / 2), y_of((y0 + y1) / 2), label, "white")
        unlabelled = sorted(set(macros) - labelled)
        if unlabelled:
            raise InputError(f"macros without a mark: {', '.join(unlabelled)}")

        bar = max(6, round(font / 2))
        notes = []
        for entry in arguments.ports:
            patterns, label, color = mark(entry)
            found = matching(ports, patterns, "port")
            xs = [ports[name][0] for name in found]
            ys = [ports[name][1] for name in found]
            distances = {"west": min(xs) - die[0], "east": die[2] - max(xs), "south": min(ys) - die[1],
                         "north": die[3] - max(ys)}
            edge = min(distances, key=distances.get)
            if edge in ("west", "east"):
                x = x_of(die[0]) - bar if edge == "west" else x_of(die[2])
                draw.extend(["-fill", color, "-stroke", color, "-strokewidth", "1", "-draw",
                             f"rectangle {x:.0f},{y_of(max(ys)):.0f} {x + bar:.0f},{y_of(min(ys)):.0f}"])
                side = x - bar if edge == "west" else x + 2 * bar
                text(side, y_of((min(ys) + max(ys)) / 2), label, color, "right" if edge == "west" else "left")
            else:
                y = y_of(die[1]) if edge == "south" else y_of(die[3]) - bar
                draw.extend(["-fill", color, "-stroke", color, "-strokewidth", "1", "-draw",
                             f"rectangle {x_of(min(xs)):.0f},{y:.0f} {x_of(max(xs)):.0f},{y + bar:.0f}"])
                side = y + 2 * bar if edge == "south" else y - bar
                text(x_of((min(xs) + max(xs)) / 2), side, label, color, "below" if edge == "south" else "above")
            notes.append(f"{label}: {len(found)} ports on the {edge} edge, {min(xs if edge in ('north', 'south') else ys):.1f}"
                         f" to {max(xs if edge in ('north', 'south') else ys):.1f} um")

        patterns, label, color = mark(arguments.clock)
        for name in matching(ports, patterns, "clock port"):
            x, y = ports[name]
            draw.extend(["-fill", color, "-stroke", "black", "-strokewidth", "1",
                         "-draw", f"circle {x_of(x):.0f},{y_of(y):.0f} {x_of(x) + bar:.0f},{y_of(y):.0f}"])
            notes.append(f"{label}: {name} at ({x:.2f}, {y:.2f}) um")
        clock_points = [ports[name] for name in matching(ports, patterns, "clock port")]
        text(x_of(sum(x for x, _ in clock_points) / len(clock_points)), y_of(min(y for _, y in clock_points)) + 2 * bar,
             label, color, "below")

        command = ["convert", str(arguments.image), "-font", arguments.font] + draw + ["-resize", f"{arguments.width}x", "-strip", "-quality", "90",
                                                              arguments.out]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode or not pathlib.Path(arguments.out).is_file():
            raise InputError(f"convert failed: {result.stderr.strip()[:300]}")
        for note in notes:
            print(note)
        print(f"readme_image: {len(labelled)} macros and {len(arguments.ports)} port groups marked, {arguments.out} written")
    except (InputError, OSError) as error:
        print(f"readme_image: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
