#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import os
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
RAILS = ("VDD", "VSS")
DROP_LIMIT = 0.02
TRACK_SHARE_LIMIT = 0.25
UM_PER_PIXEL = 4.0
CLASSES = ["sequential", "combinational", "clock tree", "SRAM macros", "pads", "fill, tap and antenna"]
FILL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class GridError(Exception):
    pass


def inputs(args):
    signoff = Path(args.signoff)
    needed = [signoff / "report.json"]
    needed += [signoff / "power" / name for name in ("instances.tsv", "clocks.log")]
    needed += [signoff / "ir" / f"{rail}.{kind}" for rail in RAILS for kind in ("voltage.csv", "current.csv", "log")]
    needed += [Path(args.db), Path(args.grt_log)]
    missing = [str(path) for path in needed if not path.is_file()]
    libraries = sorted((signoff / "power").glob("macro*.lib"))
    if not libraries:
        missing.append(f"{signoff}/power/macro*.lib")
    timing = sorted(signoff.glob("timing/*/slow_*/setup.rpt"))
    if not timing:
        missing.append(f"{signoff}/timing/*/slow_*/setup.rpt")
    if missing:
        raise GridError(f"missing {', '.join(missing)}")
    return libraries, timing


def same_database(report, database):
    digest = hashlib.sha256()
    with open(database, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 24), b""):
            digest.update(chunk)
    recorded = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".odb")}
    if not recorded:
        raise GridError("report.json lists no database among the run's inputs")
    if digest.hexdigest() not in recorded.values():
        raise GridError(f"{database} is not the database that the run judged ({', '.join(recorded)})")
    return digest.hexdigest()


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise GridError(f"report.json has no {name}")
    return value


# static drop

def log_value(path, label, unit):
    match = re.search(rf"^{label}\s*:\s*(\S+)\s*{unit}\s*$", path.read_text(), re.M)
    if not match:
        raise GridError(f"{path.name} has no '{label}'")
    return float(match.group(1))


def read_voltages(path):
    names, terminals, points, volts = [], [], [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if [field.strip() for field in header or []] != VOLTAGE_HEADER:
            raise GridError(f"{path.name}: the header is not {','.join(VOLTAGE_HEADER)}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 6:
                    raise ValueError(f"{len(row)} fields")
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
                if not all(math.isfinite(value) for value in (x, y, volt)):
                    raise ValueError("not a finite number")
            except ValueError as error:
                raise GridError(f"{path.name}:{number} cannot be read ({error}): {','.join(row)[:80]}")
            names.append(row[0].replace("\\", ""))
            terminals.append(row[1])
            points.append((x, y))
            volts.append(volt)
    if not volts:
        raise GridError(f"{path.name} holds no nodes")
    return names, terminals, numpy.array(points), numpy.array(volts)


def static_drop(signoff, scale):
    ir = Path(signoff) / "ir"
    supply = max(log_value(ir / f"{rail}.log", "Supply voltage", "V") for rail in RAILS)
    rails = {}
    for rail in RAILS:
        log = ir / f"{rail}.log"
        names, terminals, points, volts = read_voltages(ir / f"{rail}.voltage.csv")
        drop = numpy.abs(volts - log_value(log, "Supply voltage", "V"))
        worst = int(numpy.argmax(drop))
        solver = log_value(log, "Worstcase IR drop", "V")
        if abs(drop[worst] - solver) > 0.01 * solver + 1e-6:
            raise GridError(f"{rail}: the worst node drops {drop[worst] * 1e3:.4g} mV, and {log.name} says {solver * 1e3:.4g} mV")
        rails[rail] = {
            "supply_v": supply,
            "solved_power_w": log_value(log, "Total power", "W"),
            "nodes": len(volts),
            "peak_mv": drop[worst] * 1e3,
            "peak_pct": drop[worst] / supply * 100,
            "scaled_mv": drop[worst] * scale * 1e3,
            "scaled_pct": drop[worst] * scale / supply * 100,
            "average_mv": float(drop.mean()) * 1e3,
            "terminals": terminals,
            "names": numpy.array(names),
            "points": points,
            "drop": drop,
        }
    return rails


# power by class

def read_power(signoff, masters, libraries, report):
    power = Path(signoff) / "power"
    groups = {}
    for line in (power / "clocks.log").read_text().splitlines():
        if match := re.match(r"GROUP (clock|sequential) (.+)$", line):
            groups.setdefault(match.group(2), set()).add(match.group(1))
    if not groups:
        raise GridError("clocks.log names no clock or sequential instance")

    cells = {}
    for library in libraries:
        text = library.read_text(errors="replace")
        name = re.search(r"^\s*library\s*\(\s*([^)\s]+)\s*\)", text, re.M)
        for cell in re.findall(r"^\s*cell\s*\(\s*\"?([^)\s\"]+)\"?\s*\)", text, re.M):
            cells[cell] = (name.group(1) if name else library.name, library.name)

    classes = {name: [0, 0.0] for name in CLASSES}
    names = set()
    fill = set()
    macros = []
    total = 0.0
    with open(power / "instances.tsv", newline="") as stream:
        rows = csv.reader(stream, delimiter="\t")
        if next(rows, None) != POWER_HEADER:
            raise GridError(f"instances.tsv: the header is not {' '.join(POWER_HEADER)}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 6:
                    raise ValueError(f"{len(row)} fields")
                watts = [float(value) for value in row[2:]]
            except ValueError as error:
                raise GridError(f"instances.tsv:{number} cannot be read ({error})")
            instance, cell = row[0], row[1]
            names.add(instance)
            kind = masters.get(cell)
            if kind is None:
                raise GridError(f"instances.tsv:{number}: {cell} is not a master of the database")
            if kind == "BLOCK":
                name = "SRAM macros"
                if cell not in cells:
                    raise GridError(f"no macro Liberty of the power check holds {cell}")
                macros.append({"instance": instance, "cell": cell, "library": cells[cell][0], "file": cells[cell][1],
                               "internal_mw": watts[0] * 1e3, "switching_mw": watts[1] * 1e3,
                               "leakage_mw": watts[2] * 1e3, "total_mw": watts[3] * 1e3})
            elif kind.startswith("PAD") or kind == "COVER":
                name = "pads"
            elif "clock" in groups.get(instance, ()):
                name = "clock tree"
            elif "sequential" in groups.get(instance, ()):
                name = "sequential"
            elif kind in FILL_TYPES:
                name = "fill, tap and antenna"
                fill.add(instance)
            else:
                name = "combinational"
            classes[name][0] += 1
            classes[name][1] += watts[3] * 1e3
            total += watts[3] * 1e3

    # the split must match the power check's figures
    expected = {"power_mw": total, "sequential_power_mw": classes["sequential"][1],
                "clock_power_mw": classes["clock tree"][1], "macro_power_mw": classes["SRAM macros"][1],
                "pad_power_mw": classes["pads"][1],
                "combinational_power_mw": classes["combinational"][1] + classes["fill, tap and antenna"][1]}
    for name, value in expected.items():
        recorded = figure(report, name)
        if abs(recorded - value) > 1e-3 * abs(recorded) + 1e-6:
            raise GridError(f"instances.tsv sums to {value:.4f} mW where report.json has {name} {recorded:.4f}")
    for macro in macros:
        macro["share_pct"] = macro["total_mw"] / total * 100
        macro["share_of_macros_pct"] = macro["total_mw"] / classes["SRAM macros"][1] * 100
    return total, classes, sorted(macros, key=lambda macro: macro["instance"]), names, fill


# Fill cells share the rail nodes of their neighbours, so the worst node is named by a cell that is not fill.
def name_worst(rails, fill):
    for data in rails.values():
        drop = data["drop"]
        candidates = numpy.flatnonzero(drop >= drop.max() - 1e-9)
        named = [index for index in candidates if data["names"][index] not in fill]
        worst = int(named[0] if named else candidates[0])
        data["worst"] = str(data["names"][worst])
        data["terminal"] = data["terminals"][worst]
        data["at"] = [float(data["points"][worst][0]), float(data["points"][worst][1])]
        data["sharing"] = len(candidates)


# worst paths over the strips

PIN_LINE = re.compile(r"^\s*(?:-?[\d.]+\s+)*-?[\d.]+\s+[\^v]\s+(\S+)\s+\(([^)]*)\)\s*$")


def pins_of(text):
    return [match.group(1) for match in map(PIN_LINE.match, text.splitlines()) if match]


# A pin that the database does not know would hide a net through the strips.
def known(pin, instances, ports):
    return pin.rpartition("/")[0] in instances if "/" in pin else pin in ports


def read_paths(path, pin_nets, instances, ports):
    text = path.read_text()
    blocks = re.split(r"^Startpoint: ", text, flags=re.M)[1:]
    if not blocks:
        raise GridError(f"{path} holds no paths")
    paths = []
    for number, block in enumerate(blocks, start=1):
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        arrival, _, rest = block.partition("data arrival time")
        required = rest.partition("data required time")[0]
        if not end or not slack or not required:
            raise GridError(f"{path}: path {number} from {start} cannot be read")
        if not pins_of(arrival):
            raise GridError(f"{path}: path {number} from {start} lists no pins")

        # the capture clock too, where the path has one
        crossed = set()
        for section in (arrival, required):
            pins = pins_of(section)
            unknown = [pin for pin in pins if not known(pin, instances, ports)]
            if unknown:
                raise GridError(f"{path}: path {number} passes {unknown[0]}, which is in no table of the database")
            for driver, load in zip(pins, pins[1:]):
                if driver in pin_nets and pin_nets[driver] == pin_nets.get(load):
                    crossed.add(pin_nets[driver])
        paths.append({"start": start, "end": end.group(1), "slack_ns": float(slack.group(1)), "nets": sorted(crossed)})
    return paths


def timing(reports, layout, instances):
    nets = layout["strip_nets"]
    pin_nets = {pin: net for net, entry in nets.items() for pin in entry["pins"]}
    ports = set(layout["ports"])
    unknown = [pin for pin in pin_nets if not known(pin, instances, ports)]
    if unknown:
        raise GridError(f"the database's pin {unknown[0]} is not named as in the power check")
    results = []
    for report in reports:
        paths = read_paths(report, pin_nets, instances, ports)
        through = [path for path in paths if path["nets"]]
        over = [path for path in through if any(nets[net]["over_macros_um"] > 0 for net in path["nets"])]
        worst = min(paths, key=lambda path: path["slack_ns"])
        worst_through = min(through, key=lambda path: path["slack_ns"]) if through else None
        if worst_through:
            worst_through["strips"] = sorted({layout["strips"][index]["label"] for net in worst_through["nets"]
                                              for index in nets[net]["strips"]})
        results.append({"mode": report.parent.parent.name, "corner": report.parent.name, "report": str(report),
                        "paths": len(paths), "worst_ns": worst["slack_ns"], "worst_end": worst["end"],
                        "through": len(through), "over_macros": len(over),
                        "failing_through": sum(path["slack_ns"] < 0 for path in through), "worst_through": worst_through})
    return results


# global route

def boxes_meet(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def global_route(path, layout):
    text = Path(path).read_text(errors="replace")
    position = text.rfind("Final congestion report:")
    if position < 0:
        raise GridError(f"{Path(path).name} has no final congestion report")
    layers = {}
    for line in text[position:].splitlines()[1:]:
        match = re.match(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
        if match:
            layers[match.group(1)] = {"resource": int(match.group(2)), "demand": int(match.group(3)),
                                      "usage_pct": float(match.group(4)), "overflow": int(match.group(7))}
        if match and match.group(1) == "Total":
            break
    if "Metal5" not in layers or "Total" not in layers:
        raise GridError(f"{Path(path).name}: the final congestion report has no Metal5 or Total row")
    result = {"log": str(path), "layers": layers, "over_macros": 0}
    if layers["Total"]["overflow"] == 0:
        return result

    # any overflow left is placed by the congestion report of that last global route
    named = re.findall(r"-congestion_report_file\s+(\S+)", text[:position])
    report = Path(named[-1]) if named else None
    if report is None or not report.is_file():
        raise GridError(f"overflow of {layers['Total']['overflow']} is left, and no congestion report places it")
    macros = [macro["box"] for macro in layout["macros"]]
    found = re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", report.read_text())
    if not found:
        raise GridError(f"{report.name} places no overflow")
    cells = [tuple(float(value) for value in box) for box in found]
    result["congestion_report"] = str(report)
    result["over_macros"] = sum(any(boxes_meet(cell, macro) for macro in macros) for cell in cells)
    result["cells"] = len(cells)
    return result


# current density from checks/current_density

def current_density(args, out):
    summary = out / "current_density.tsv"
    summary.unlink(missing_ok=True)
    command = [sys.executable, str(ROOT / "checks" / "current_density"), "--ir", str(Path(args.signoff) / "ir"),
               "--report", str(Path(args.signoff) / "report.json"), "--odb", str(args.db),
               "--out", str(out / "current_density"), "--scale", str(args.scale), "--summary", str(summary)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    (out / "current_density.out").write_text(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL) current_density:", line)]
    if not verdicts:
        raise GridError(f"checks/current_density gave no verdict (exit {result.returncode}, see {out / 'current_density.out'})")
    if not summary.is_file():
        raise GridError(f"checks/current_density wrote no summary: {verdicts[-1]}")
    with open(summary, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise GridError("the current density summary is empty")
    layers = {}
    for row in rows:
        layers.setdefault(row["layer"], {})[row["net"]] = {"share": float(row["share"]), "current_ma": float(row["current_ma"]),
                                                          "limit_ma": float(row["limit_ma"]), "where": row["where"],
                                                          "detail": row["detail"]}
    return {"verdict": verdicts[-1], "passed": result.returncode == 0, "layers": layers}


def layout_figures(args, out):
    target = out / "layout.json"
    target.unlink(missing_ok=True)
    environment = os.environ | {"GRID_DB": str(Path(args.db).resolve()), "GRID_LAYOUT": str(target)}
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "2", str(ROOT / "flow" / "grid_layout.py")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800, env=environment, cwd=out)
    (out / "layout.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not target.is_file():
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise GridError(f"grid_layout.py exited with {result.returncode}: {' '.join(tail)}")
    layout = json.loads(target.read_text())
    number = 0
    for strip in layout["strips"]:
        if len(strip["macros"]) > 1:
            number += 1
            strip["label"] = f"strip {number}"
        else:
            strip["label"] = strip["macros"][0].rsplit(".u_ram", 1)[0]
        strip["taken_pct"] = strip["taken_um"] / strip["track_um"] * 100
    for macro in layout["macros"]:
        macro["taken_pct"] = macro["taken_um"] / macro["track_um"] * 100
        macro["row"] = next(strip["label"] for strip in layout["strips"] if macro["name"] in strip["macros"])
    return layout


# drop maps, written without a plotting package

FONT = {
    "0": "01110100011001110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111", "3": "11111000100010000010000011000101110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
    ".": "00000000000000000000000000110001100", "m": "00000000001101010101101011000110001",
    "V": "10001100011000110001100010101000100", "D": "11100100101000110001100011001011100",
    "S": "01111100001000001110000010000111110", " ": "0" * 35,
}
COLOURS = numpy.array([(48, 18, 59), (70, 117, 237), (27, 207, 212), (97, 252, 108), (210, 233, 53),
                       (254, 155, 45), (217, 56, 6), (122, 4, 3)], dtype=float)


def colour(values):
    position = numpy.clip(values, 0, 1) * (len(COLOURS) - 1)
    return numpy.stack([numpy.interp(position, numpy.arange(len(COLOURS)), COLOURS[:, channel])
                        for channel in range(3)], axis=-1).astype(numpy.uint8)


def write_text(image, text, left, top, size, ink=(0, 0, 0)):
    for index, character in enumerate(text):
        bits = numpy.array([int(bit) for bit in FONT[character]], dtype=bool).reshape(7, 5)
        block = numpy.kron(bits, numpy.ones((size, size), dtype=bool))
        x = left + index * 6 * size
        image[top:top + 7 * size, x:x + 5 * size][block] = ink


def write_png(path, image, notes):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width, _ = image.shape
    raw = b"".join(b"\x00" + row.tobytes() for row in image)
    text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")) for key, value in notes.items())
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + text + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def tick_step(top):
    for step in (0.1, 0.2, 0.5, 1, 2, 5, 10, 20, 50, 100):
        if top / step <= 6:
            return step
    return 10 ** math.ceil(math.log10(top))


def drop_map(path, rail, data, layout, run):
    die = layout["die"]
    width = int(math.ceil((die[2] - die[0]) / UM_PER_PIXEL))
    height = int(math.ceil((die[3] - die[1]) / UM_PER_PIXEL))
    drop_mv = data["drop"] * 1e3
    step = tick_step(drop_mv.max())
    top = math.ceil(drop_mv.max() / step) * step

    # the worst node of each bin
    cells = ~numpy.isin(data["names"], [macro["name"] for macro in layout["macros"]])
    columns = numpy.clip(((data["points"][:, 0] - die[0]) / UM_PER_PIXEL).astype(int), 0, width - 1)
    rows = numpy.clip(((die[3] - data["points"][:, 1]) / UM_PER_PIXEL).astype(int), 0, height - 1)
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (rows[cells], columns[cells]), drop_mv[cells])

    # The rails are 3.78 um apart, so a bin between two rails takes the worse of its neighbours.
    for axis in (0, 1):
        neighbours = numpy.maximum(numpy.roll(worst, 1, axis), numpy.roll(worst, -1, axis))
        worst = numpy.where(worst < 0, neighbours, worst)
    panel = 150
    image = numpy.full((height, width + panel, 3), 255, dtype=numpy.uint8)
    image[:, :width] = 235
    filled = worst >= 0
    image[:, :width][filled] = colour(worst[filled] / top)

    def pixels(box):
        return (int((box[0] - die[0]) / UM_PER_PIXEL), int((die[3] - box[3]) / UM_PER_PIXEL),
                int((box[2] - die[0]) / UM_PER_PIXEL), int((die[3] - box[1]) / UM_PER_PIXEL))

    def outline(box, ink):
        x0, y0, x1, y1 = pixels(box)
        image[y0:y1 + 1, [x0, x1]] = ink
        image[[y0, y1], x0:x1 + 1] = ink

    # each macro in the colour of its worst supply pin
    for macro in layout["macros"]:
        own = data["names"] == macro["name"]
        x0, y0, x1, y1 = pixels(macro["box"])
        if own.any():
            image[y0:y1, x0:x1] = colour(numpy.array([drop_mv[own].max() / top]))[0]
        outline(macro["box"], (0, 0, 0))
    outline(layout["core"], (90, 90, 90))
    outline(die, (0, 0, 0))

    # worst node
    x, y = data["at"]
    column, row = int((x - die[0]) / UM_PER_PIXEL), int((die[3] - y) / UM_PER_PIXEL)
    grid_y, grid_x = numpy.ogrid[:height, :width]
    ring = numpy.abs(numpy.hypot(grid_x - column, grid_y - row) - 9) < 2
    image[:, :width][ring] = (255, 255, 255)
    ring = numpy.abs(numpy.hypot(grid_x - column, grid_y - row) - 12) < 1.5
    image[:, :width][ring] = (0, 0, 0)

    # scale in mV
    write_text(image, rail, width + 20, 20, 5)
    bar_top, bar_bottom = 140, height - 140
    left = width + 20
    fraction = numpy.linspace(1, 0, bar_bottom - bar_top)
    image[bar_top:bar_bottom, left:left + 28] = colour(fraction)[:, None, :]
    write_text(image, "mV", left, bar_top - 40, 3)
    decimals = 0 if step >= 1 else 1
    for index in range(int(round(top / step)) + 1):
        value = index * step
        row = int(bar_bottom - 1 - (bar_bottom - bar_top - 1) * value / top)
        image[row, left + 28:left + 36] = 0
        write_text(image, f"{value:.{decimals}f}", left + 42, max(row - 10, 0), 3)
    write_png(path, image, {"Title": f"{rail} static drop at peak power, {run}",
                            "Software": "flow/grid_report.py (make grid)",
                            "Description": f"worst {data['peak_mv']:.3f} mV at {data['worst']} ({x:g}, {y:g}) um; "
                                           f"{UM_PER_PIXEL:g} um bins, each macro in the colour of its worst supply pin"})


# report

def table(lines, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")


def write_report(out, args, facts):
    lines = []
    rails, layout, density = facts["rails"], facts["layout"], facts["current_density"]
    lines.append(f"grid reports of {args.signoff} ({facts['run']})")
    lines.append(f"database {args.db}, sha256 {facts['sha256'][:16]}, the one the run judged")
    lines.append(f"peak: {facts['workload']}")
    lines.append("")

    lines.append(f"static drop at peak and at {args.scale:g} times peak, which is {args.scale:g} times the drop because "
                 "static drop is linear in the currents")
    lines.append(f"supply {rails['VDD']['supply_v']:g} V; the solve carries {rails['VDD']['solved_power_w'] * 1e3:.2f} mW, "
                 "the pads' own power left out")
    table(lines, ["rail", "peak mV", "peak %", f"{args.scale:g}x mV", f"{args.scale:g}x %", "limit %", "pin average mV", "worst node", "at um"],
          [[rail, f"{data['peak_mv']:.3f}", f"{data['peak_pct']:.3f}", f"{data['scaled_mv']:.3f}",
            f"{data['scaled_pct']:.3f}", f"{DROP_LIMIT * 100:g}", f"{data['average_mv']:.3f}",
            f"{data['worst']} {data['terminal']}", f"({data['at'][0]:g}, {data['at'][1]:g})"] for rail, data in rails.items()])

    lines.append(f"power by class, {facts['total_mw']:.3f} mW")
    table(lines, ["class", "cells", "mW", "%"],
          [[name, count, f"{power:.3f}", f"{power / facts['total_mw'] * 100:.1f}"]
           for name, (count, power) in facts["classes"].items()])

    lines.append("SRAM macros, from the macro Liberty of the power check")
    table(lines, ["instance", "row", "library", "mW", "% of total", "% of macros", "VDD drop mV", "VSS drop mV"],
          [[macro["instance"], macro["row"], macro["library"], f"{macro['total_mw']:.3f}", f"{macro['share_pct']:.1f}",
            f"{macro['share_of_macros_pct']:.1f}", f"{macro['vdd_drop_mv']:.3f}", f"{macro['vss_drop_mv']:.3f}"]
           for macro in facts["macros"]])

    lines.append(f"current density at {args.scale:g} times peak, worst share of 70% of the limit per layer and via type")
    lines.append(density["verdict"])
    rows = []
    for layer, nets in density["layers"].items():
        net = max(nets, key=lambda name: nets[name]["share"])
        worst = nets[net]
        rows.append([layer] + [f"{nets[name]['share'] * 100:.1f}" if name in nets else "" for name in RAILS]
                    + [f"{net} {worst['current_ma']:.4g} of {worst['limit_ma']:.4g} mA, {worst['detail']}", worst["where"]])
    table(lines, ["layer", "VDD %", "VSS %", "worst", "at um"], rows)

    lines.append(f"Metal5 over the macros ({layout['metal5']['direction'].lower()}, {layout['metal5']['pitch_um']:g} um pitch), "
                 f"limit {TRACK_SHARE_LIMIT:.0%} of the tracks to the grid")
    table(lines, ["row", "macros", "tracks", "taken by the grid %", "signal wire um"],
          [[strip["label"], len(strip["macros"]), strip["tracks"], f"{strip['taken_pct']:.1f}", f"{strip['signal_um']:.1f}"]
           for strip in layout["strips"]])
    over = {net: entry for net, entry in layout["strip_nets"].items() if entry["over_macros_um"] > 0}
    lines.append(f"signal wire on Metal5: {facts['signal_over_macros_um']:.1f} um over the macros on {len(over)} nets, of "
                 f"{layout['metal5']['signal_um']:.0f} um in all; {len(layout['strip_nets'])} nets run through the rows")
    table(lines, ["net", "over macros um", "routed um", "half-perimeter um"],
          [[net, f"{entry['over_macros_um']:.1f}", f"{entry['length_um']:.1f}", f"{entry['hpwl_um']:.1f}"]
           for net, entry in sorted(over.items())])

    route = facts["global_route"]
    metal5 = route["layers"]["Metal5"]
    lines.append(f"global route ({Path(route['log']).name}, final congestion report): overflow {metal5['overflow']} on Metal5, "
                 f"{route['layers']['Total']['overflow']} in all, {route['over_macros']} over the macros; "
                 f"Metal5 usage {metal5['usage_pct']:g}%")
    lines.append("")

    lines.append("setup paths of the sign-off reports with a net through the rows of macros")
    rows = []
    for entry in facts["timing"]:
        through = entry["worst_through"]
        rows.append([entry["mode"], entry["corner"], entry["paths"], f"{entry['worst_ns']:.4f}", entry["through"],
                     entry["over_macros"], entry["failing_through"], f"{through['slack_ns']:.4f}" if through else "",
                     ", ".join(through["strips"]) if through else ""])
    table(lines, ["mode", "corner", "paths", "worst ns", "through rows", "on Metal5 over macros", "failing",
                  "worst through ns", "rows"], rows)
    for entry in facts["timing"]:
        through = entry["worst_through"]
        if through:
            lines.append(f"{entry['mode']}: {through['start']} to {through['end']}, {through['slack_ns']:.4f} ns, "
                         f"through {' '.join(through['nets'])}")
    lines.append("")

    lines.append(facts["verdict"])
    (out / "grid.txt").write_text("\n".join(lines) + "\n")
    return lines


def run(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for name in ("grid.txt", "grid.json", "drop_vdd.png", "drop_vss.png"):
        (out / name).unlink(missing_ok=True)

    libraries, timing_reports = inputs(args)
    report = json.loads((Path(args.signoff) / "report.json").read_text())
    digest = same_database(report, args.db)
    power_item = next((item for item in report.get("checks", {}).get("power", {}).get("items", []) if item.get("name") == "total"), None)
    if power_item is None:
        raise GridError("report.json has no power total, so the workload is not known")
    rails = static_drop(args.signoff, args.scale)
    print(f"grid: drop read on {sum(data['nodes'] for data in rails.values())} nodes", flush=True)

    layout = layout_figures(args, out)
    print(f"grid: layout read from {args.db}", flush=True)
    recorded = figure(report, "wire_length_Metal5_um")
    if abs(layout["metal5"]["signal_um"] - recorded) > 0.005 * recorded:
        raise GridError(f"{layout['metal5']['signal_um']:.0f} um of Metal5 signal wire read, and report.json has {recorded:.0f}")

    total, classes, macros, instances, fill = read_power(args.signoff, layout["masters"], libraries, report)
    name_worst(rails, fill)
    rows = {macro["name"]: macro["row"] for macro in layout["macros"]}
    for macro in macros:
        macro["row"] = rows[macro["instance"]]
        for rail in RAILS:
            own = rails[rail]["drop"][rails[rail]["names"] == macro["instance"]]
            if not own.size:
                raise GridError(f"{rail}.voltage.csv has no pin of {macro['instance']}")
            macro[f"{rail.lower()}_drop_mv"] = float(own.max()) * 1e3

    timing_results = timing(timing_reports, layout, instances)
    route = global_route(args.grt_log, layout)
    print("grid: timing reports and global route read", flush=True)
    density = current_density(args, out)

    run_name = Path(args.signoff).resolve().name
    for rail in RAILS:
        drop_map(out / f"drop_{rail.lower()}.png", rail, rails[rail], layout, run_name)

    misses = [f"{rail} drops {data['scaled_pct']:.2f}% at {args.scale:g} times peak" for rail, data in rails.items()
              if data["scaled_pct"] > DROP_LIMIT * 100]
    if not density["passed"]:
        misses.append(density["verdict"].partition(": ")[2])
    misses += [f"the grid takes {strip['taken_pct']:.1f}% of Metal5 over {strip['label']}" for strip in layout["strips"]
               if strip["taken_pct"] > TRACK_SHARE_LIMIT * 100]
    if route["over_macros"]:
        misses.append(f"{route['over_macros']} global route overflow cells over the macros")
    misses += [f"{entry['failing_through']} failing {entry['mode']} paths run through the rows of macros" for entry in timing_results
               if entry["failing_through"]]
    worst_drop = max(data["scaled_pct"] for data in rails.values())
    worst_share = max(strip["taken_pct"] for strip in layout["strips"])
    if misses:
        verdict = f"FAIL grid: {'; '.join(misses)}"
    else:
        verdict = (f"PASS grid: drop {worst_drop:.2f}% at {args.scale:g} times peak, current density within 70% of the limits, "
                   f"Metal5 {worst_share:.1f}% taken over the macros, no overflow or failing path traced to the grid")

    facts = {"run": run_name, "sha256": digest, "workload": power_item["text"], "rails": rails, "layout": layout,
             "total_mw": total, "classes": classes, "macros": macros, "current_density": density,
             "signal_over_macros_um": sum(strip["signal_um"] for strip in layout["strips"]),
             "global_route": route, "timing": timing_results, "verdict": verdict}
    for line in write_report(out, args, facts):
        print(line)
    for data in rails.values():
        for key in ("names", "terminals", "points", "drop"):
            del data[key]
    (out / "grid.json").write_text(json.dumps({key: value for key, value in facts.items() if key != "layout"}
                                              | {"strips": layout["strips"], "macro_rows": layout["macros"],
                                                 "metal5": layout["metal5"]},
                                              indent=1))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="static drop, power, current density and routing cost of the supply grid")
    parser.add_argument("--signoff", required=True, help="the folder of a whole sign-off run")
    parser.add_argument("--db", required=True, help="the routed database that the run judged")
    parser.add_argument("--grt-log", required=True, help="the flow's global route log")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.25, help="times the peak power for the limits")
    args = parser.parse_args()
    try:
        return run(args)
    except GridError as error:
        print(f"FAIL grid: {error}")
    except Exception as error:
        print(f"FAIL grid: could not run: {type(error).__name__}: {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
