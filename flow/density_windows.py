#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys
import time
from pathlib import Path

THREADS = 4

# name, min rule, max rule, GDS layer, datatypes joined, datatype removed
LAYERS = [
    ("Activ", "AFil.g2", "AFil.g3", 1, (0, 22, 20), None),
    ("Metal1", "M1Fil.h", "M1Fil.k", 8, (0, 22), 24),
    ("Metal2", "M2Fil.h", "M2Fil.k", 10, (0, 22), 24),
    ("Metal3", "M3Fil.h", "M3Fil.k", 30, (0, 22), 24),
    ("Metal4", "M4Fil.h", "M4Fil.k", 50, (0, 22), 24),
    ("Metal5", "M5Fil.h", "M5Fil.k", 67, (0, 22), 24),
]

# json keys of the window size and the limits, as the kit's density deck reads them
RULE_KEYS = {
    "Activ": ("AFil_g_w", "AFil_g2", "AFil_g3"),
    "Metal": ("MFil_h_w", "MFil_h", "MFil_k"),
}

PR_BOUNDARY = (189, 0)
EDGE_SEAL_BOUNDARY = (39, 4)


class DensityError(Exception):
    pass


def read_rules(pdk):
    deck_dir = pdk / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks"
    default_json = deck_dir / "sg13g2_tech_default.json"
    tech_json = pdk / "libs.tech" / "klayout" / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json"
    if not default_json.is_file():
        raise DensityError(f"{default_json} not found")
    rules = json.loads(default_json.read_text())["drc_rules"]
    sources = [default_json]

    # the deck lets the pycell json override its defaults, so the same is done here
    if tech_json.is_file():
        rules = rules | json.loads(tech_json.read_text()).get("drc_rules", {})
        sources.append(tech_json)

    limits = {}
    for family, keys in RULE_KEYS.items():
        missing = [key for key in keys if key not in rules]
        if missing:
            raise DensityError(f"{' '.join(missing)} missing from {default_json}")
        limits[family] = tuple(float(rules[key]) for key in keys)
    return limits, sources


def chip_boundary(layout, top, db):
    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    for name, spec in (("prBoundary", PR_BOUNDARY), ("EdgeSeal boundary", EDGE_SEAL_BOUNDARY)):
        boundary = region(*spec)
        if not boundary.is_empty():
            return boundary, f"{name} {spec[0]}/{spec[1]}"
    return db.Region(top.bbox()), "layout extent"


# Window placement follows the deck's with_density_backup: a regular grid from
# the lower left corner, plus strips whose windows end on the top and right
# edges when the grid stops short of them. Windows are returned in dbu as
# (family, x0, y0, columns, rows) tile fields of step-sized tiles.
def window_fields(bbox, size, step):
    width, height = bbox.width(), bbox.height()
    shift_x = (size - step) // 2 if width >= size else 0
    shift_y = (size - step) // 2 if height >= size else 0
    origin_x = bbox.left + shift_x
    origin_y = bbox.bottom + shift_y
    columns = max(1 + (width - size) // step, 1)
    rows = max(1 + (height - size) // step, 1)
    fields = [("grid", origin_x, origin_y, columns, rows)]

    need_top = height > size + (rows - 1) * step
    need_right = width > size + (columns - 1) * step
    top_y = origin_y + max(height - size, 0)
    right_x = origin_x + max(width - size, 0)
    if need_top:
        fields.append(("top", origin_x, top_y, max(2, columns), 1))
    if need_right:
        fields.append(("right", right_x, origin_y, 1, max(2, rows)))
    if (need_top and width > size) or (need_right and height > size):
        fields.append(("corner", right_x, top_y, 1, 2))
    return fields


# A window is exactly four step-sized cells, since the step is half the window,
# and the merged area of disjoint cells adds up. Each cell is measured once
# per tile field, which is about four times faster than clipping every window.
def measure(layout, top, chip, inputs, fields, size, step, threads, db):
    border = (size - step) // 2
    dbu = layout.dbu
    names = list(inputs)
    windows = {}
    for family, origin_x, origin_y, columns, rows in fields:
        start_x, start_y = origin_x - border, origin_y - border
        processor = db.TilingProcessor()
        processor.threads = threads
        processor.dbu = dbu

        # the processor holds no reference to its inputs and crashes if one is collected
        keep = []
        for name, (layers, removed) in inputs.items():
            iterator = db.RecursiveShapeIterator(layout, top, layers)
            keep.append(iterator)
            processor.input(name, iterator)
            if removed is not None:
                iterator = db.RecursiveShapeIterator(layout, top, removed)
                keep.append(iterator)
                processor.input(f"{name}_removed", iterator)
        processor.input("chip", chip)
        processor.tile_size(step * dbu, step * dbu)
        processor.tile_origin(start_x * dbu, start_y * dbu)
        processor.tiles(columns + 1, rows + 1)

        # A Python output receiver crashes once the processor runs threads, so
        # every cell comes back as a text holding its areas in dbu squared.
        texts = db.Texts()
        processor.output("areas", texts)
        terms = []
        for name in names:
            shapes = f"({name} - {name}_removed)" if inputs[name][1] is not None else name
            terms.append(f"to_s({shapes}.area(box))")
        terms.append("to_s(chip.area(box))")
        joined = " + ' ' + ".join(terms)
        processor.queue(f"var box = _tile.bbox; _output(areas, Text.new({joined}, box.left, box.bottom), false)")
        processor.execute(f"density windows {family}")

        cells = {}
        for text in texts.each():
            cells[(text.x, text.y)] = [int(value) for value in text.string.split()]
        for column in range(columns):
            for row in range(rows):
                x0, y0 = start_x + column * step, start_y + row * step
                corners = [(x0 + dx, y0 + dy) for dx in (0, step) for dy in (0, step)]
                if any(corner not in cells for corner in corners):
                    raise DensityError(f"the {family} tiles left the window at ({x0 * dbu:g}, {y0 * dbu:g}) unmeasured")
                sums = [sum(values) for values in zip(*(cells[corner] for corner in corners))]
                windows[(x0, y0, x0 + size, y0 + size)] = dict(zip(names + ["chip"], sums))
    return windows


def run(args):
    started = time.time()
    try:
        import klayout.db as db
    except ImportError:
        raise DensityError("the klayout Python module is not available (run with $PYTHON_EXE)")

    gds = Path(args.gds)
    if not gds.is_file():
        raise DensityError(f"{gds} not found")
    pdk = Path(args.pdk)
    limits, sources = read_rules(pdk)

    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise DensityError(f"{gds} cannot be read: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            raise DensityError(f"{gds.name} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise DensityError(f"{gds.name} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    if top.bbox().empty():
        raise DensityError(f"{gds.name} cell {top.name} is empty")

    # layers as the deck builds them
    inputs = {}
    for name, _, _, layer, datatypes, removed in LAYERS:
        found = [layout.find_layer(layer, datatype) for datatype in datatypes]
        drawing = found[0]
        if drawing is None or top.bbox_per_layer(drawing).empty():
            raise DensityError(f"{gds.name} has no {name} drawing ({layer}/{datatypes[0]})")
        layers = [index for index in found if index is not None]
        slit = layout.find_layer(layer, removed) if removed is not None else None
        if slit is not None and top.bbox_per_layer(slit).empty():
            slit = None
        inputs[name.lower()] = (layers, slit)

    chip, chip_source = chip_boundary(layout, top, db)
    bbox = chip.bbox()
    print(f"{gds} cell {top.name}, chip area from {chip_source}: "
          f"({bbox.left * layout.dbu:g}, {bbox.bottom * layout.dbu:g}) to ({bbox.right * layout.dbu:g}, {bbox.top * layout.dbu:g}) um")
    print("rules from " + ", then ".join(str(source) for source in sources))

    # both rule families use the same window today, but each keeps its own
    sizes = {family: round(values[0] / layout.dbu) for family, values in limits.items()}
    if len(set(sizes.values())) != 1:
        raise DensityError(f"window sizes differ between Activ and the metals: {sizes}")
    size = sizes["Activ"]
    step = size // 2
    if 2 * step != size:
        raise DensityError(f"a {size * layout.dbu:g} um window does not split into two steps on the {layout.dbu:g} um grid")

    fields = window_fields(bbox, size, step)
    threads = min(args.threads, THREADS)
    windows = measure(layout, top, chip, inputs, fields, size, step, threads, db)

    # the deck drops any window that is not inside the chip's box
    windows = {box: areas for box, areas in windows.items()
               if box[0] >= bbox.left and box[1] >= bbox.bottom and box[2] <= bbox.right and box[3] <= bbox.top
               and areas["chip"] > 0}
    if not windows:
        raise DensityError(f"no {size * layout.dbu:g} um window fits inside the chip area")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    misses = []
    ordered = sorted(windows, key=lambda box: (box[1], box[0]))
    for name, min_rule, max_rule, *_ in LAYERS:
        key = name.lower()
        _, low_limit, high_limit = limits["Activ" if name == "Activ" else "Metal"]
        density = {box: windows[box][key] / windows[box]["chip"] for box in ordered}
        lowest = min(ordered, key=lambda box: density[box])
        highest = max(ordered, key=lambda box: density[box])

        # the deck's ranges are closed, so a window exactly at a limit is a violation
        under = [box for box in ordered if density[box] <= low_limit]
        over = [box for box in ordered if density[box] >= high_limit]
        if under:
            misses.append(f"{name} window {format_box(lowest, layout.dbu)} at {density[lowest] * 100:.2f}% "
                          f"is not above {min_rule} {low_limit * 100:.2f}% ({len(under)} windows)")
        if over:
            misses.append(f"{name} window {format_box(highest, layout.dbu)} at {density[highest] * 100:.2f}% "
                          f"is not below {max_rule} {high_limit * 100:.2f}% ({len(over)} windows)")
        rows.append({"layer": name, "low": density[lowest], "low_box": lowest,
                     "high": density[highest], "high_box": highest,
                     "min_rule": min_rule, "min": low_limit, "max_rule": max_rule, "max": high_limit,
                     "verdict": "fail" if under or over else "pass"})

    write_tables(out, rows, ordered, windows, layout.dbu)
    print(f"{len(windows)} windows of {size * layout.dbu:g} um at a {step * layout.dbu:g} um step "
          f"({', '.join(f'{family} {columns}x{count}' for family, _, _, columns, count in fields)})")
    for line in text_table(rows, layout.dbu):
        print(line)
    seconds = time.time() - started
    if misses:
        print(f"FAIL density_windows: {'; '.join(misses)} ({seconds:.0f} s)")
        return 1
    print(f"PASS density_windows: every window of {len(rows)} layers within its rule ({seconds:.0f} s)")
    return 0


def format_box(box, dbu):
    return "({:g}, {:g}) to ({:g}, {:g})".format(*(value * dbu for value in box))


def write_tables(out, rows, ordered, windows, dbu):
    with open(out / "density_windows.csv", "w", newline="") as sink:
        writer = csv.writer(sink)
        writer.writerow(["layer", "lowest_pct", "low_x0", "low_y0", "low_x1", "low_y1",
                         "highest_pct", "high_x0", "high_y0", "high_x1", "high_y1",
                         "min_rule", "min_pct", "max_rule", "max_pct", "verdict"])
        for row in rows:
            writer.writerow([row["layer"], f"{row['low'] * 100:.2f}", *(f"{value * dbu:g}" for value in row["low_box"]),
                             f"{row['high'] * 100:.2f}", *(f"{value * dbu:g}" for value in row["high_box"]),
                             row["min_rule"], f"{row['min'] * 100:.2f}", row["max_rule"], f"{row['max'] * 100:.2f}",
                             row["verdict"]])

    # every window, for plots and for tracing a figure back
    names = [row["layer"] for row in rows]
    with open(out / "density_windows_all.csv", "w", newline="") as sink:
        writer = csv.writer(sink)
        writer.writerow(["x0", "y0", "x1", "y1"] + [f"{name}_pct" for name in names])
        for box in ordered:
            areas = windows[box]
            writer.writerow([f"{value * dbu:g}" for value in box]
                            + [f"{areas[name.lower()] / areas['chip'] * 100:.3f}" for name in names])


def text_table(rows, dbu):
    def window(box):
        return "{:g},{:g} - {:g},{:g}".format(*(value * dbu for value in box))

    lines = [f"{'layer':8} {'lowest %':>8}  {'window (um)':24} {'highest %':>9}  {'window (um)':24} {'rule range %':>14}  verdict"]
    for row in rows:
        limits = f"{row['min'] * 100:g} to {row['max'] * 100:g}"
        lines.append(f"{row['layer']:8} {row['low'] * 100:8.2f}  {window(row['low_box']):24} "
                     f"{row['high'] * 100:9.2f}  {window(row['high_box']):24} {limits:>14}  {row['verdict']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="local density windows of Activ and Metal1 to Metal5, as the kit's density deck places them")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", help="top cell, when the file has several")
    parser.add_argument("--pdk", default=str(Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")))
    parser.add_argument("--threads", type=int, default=THREADS)
    args = parser.parse_args()
    try:
        return run(args)
    except DensityError as error:
        print(f"FAIL density_windows: {error}")
    except Exception as error:
        print(f"FAIL density_windows: could not run: {type(error).__name__}: {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
