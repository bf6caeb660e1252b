#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from grid_report import POWER_HEADER, GridError, figure, read_power, same_database

FLOW = Path(__file__).resolve().parent
MODES = ["func", "scan_shift", "mbist"]
SLEW_LIMIT_PS = 150.0
SPARE_NS = 0.5
SCAN_PINS = {"SCD", "SCE", "SI", "SE", "TE"}
HOLD_CLASSES = ["SRAM inputs", "sensor inputs", "port registers", "scan paths", "other"]
CLOCK_KINDS = [
    ("tree builder buffers", lambda name, master: name.startswith("clkbuf_")),
    ("tree builder dummy loads", lambda name, master: name.startswith("clkload")),
    ("tree builder delay buffers", lambda name, master: name.startswith("delaybuf")),
    ("splits (clock_split_*)", lambda name, master: name.startswith("clock_split_")),
    ("far-load buffers (clock_far_*)", lambda name, master: name.startswith("clock_far_")),
    ("port register delays (*_clock_delay*)", lambda name, master: "_clock_delay" in name),
    ("clock multiplexer tap delays (*_tap_delay*)", lambda name, master: "_tap_delay" in name),
    ("out_clk branch (inverter, bus_clock_delay*, bus_phase_*)",
     lambda name, master: name.startswith(("bus_clock_delay", "bus_phase_")) or name == "u_core.u_out_clock.u_cell"),
    ("bus subtree (bus_clock_*)", lambda name, master: name.startswith("bus_clock_")),
    ("clock gates", lambda name, master: "lgcp" in master),
    ("clock multiplexers", lambda name, master: master.startswith("sg13g2_mux")),
    ("inverters", lambda name, master: master.startswith("sg13g2_inv")),
]


def fail_unless_file(path):
    if not Path(path).is_file():
        raise GridError(f"missing {path}")
    return Path(path)


def stage_databases(args):
    results = Path(args.results)
    stages = [(f"{name}", results / "base" / f"{name}.odb") for name in ("4_1_cts", "5_1_grt", "5_2_route")]
    if args.eco:
        stages += [(f"eco {name}", Path(args.eco) / "base" / f"{name}.odb") for name in args.eco_rounds.split()]
    stages.append(("5_route", results / "base" / "5_route.odb"))
    if args.variant != "base":
        stages.append((f"{args.variant} ECO", results / args.variant / "6_final.odb"))
    return [(name, fail_unless_file(path)) for name, path in stages]


def openroad(script, environment, log, threads=1, timeout=3600):
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(FLOW / script)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=os.environ | environment)
    except subprocess.TimeoutExpired:
        raise GridError(f"{script} timed out after {timeout} s")
    Path(log).write_text(result.stdout + result.stderr)
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    if failed:
        raise GridError(failed[0].partition(": ")[2])
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-2:]
        raise GridError(f"{script} exited with {result.returncode} (see {log}): {' '.join(tail)}")
    return result.stdout


def read_tsv(path, header):
    with open(fail_unless_file(path), newline="") as stream:
        rows = csv.reader(stream, delimiter="\t")
        if next(rows, None) != header:
            raise GridError(f"{Path(path).name}: the header is not {' '.join(header)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header):
                raise GridError(f"{Path(path).name}:{number} has {len(row)} fields, not {len(header)}")
            yield number, row


def read_names(path):
    names = {}
    for number, line in enumerate(fail_unless_file(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise GridError(f"{path.name}:{number} cannot be read")
        # the database escapes the brackets of generate-loop names, which
        # the power check's groups and the timing sessions write plain
        names[re.sub(r"\\(.)", r"\1", fields[0])] = fields[1]
    if not names:
        raise GridError(f"{path.name} names no instance")
    return names


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise GridError(f"{where}: {text!r} is not a number")
    if math.isnan(value):
        raise GridError(f"{where}: not a number")
    return value


def instance_power(signoff, wanted):
    power = {}
    for line, row in read_tsv(Path(signoff) / "power" / "instances.tsv", POWER_HEADER):
        if row[0] in wanted:
            power[row[0]] = [number(value, f"instances.tsv:{line}") * 1e3 for value in row[2:]]
    missing = sorted(set(wanted) - set(power))
    if missing:
        raise GridError(f"instances.tsv has no power for {len(missing)} clock tree cells, such as {missing[0]}")
    return power


# sessions

def sessions(args, out, stages, clock_cells, hold_cells):
    names = out / "names"
    environment = {"POWER_SIGNOFF": str(Path(args.signoff).resolve()), "POWER_SDC_DIR": str(Path(args.sdc_dir).resolve()),
                   "POWER_OUT": str(out)}
    jobs = []
    for index, (stage, path) in enumerate(stages):
        jobs.append(("power_names.tcl", {"POWER_DB": str(path), "POWER_NAMES": str(names / f"{index}.tsv")},
                     out / f"names_{index}.log"))
    (out / "clock_cells.txt").write_text("".join(f"{name}\n" for name in clock_cells))
    (out / "hold_cells.txt").write_text("".join(f"{name}\n" for name in hold_cells))
    for corner in ("typ", "slow"):
        jobs.append(("power_clock.tcl", environment | {"POWER_CORNER": corner, "POWER_MODE": "func",
                                                       "POWER_CELLS": str(out / "clock_cells.txt")}, out / f"clock_{corner}.log"))
    for mode in MODES:
        jobs.append(("power_hold.tcl", environment | {"POWER_CORNER": "fast", "POWER_MODE": mode,
                                                      "POWER_CELLS": str(out / "hold_cells.txt")}, out / f"hold_{mode}.log"))

    # one thread a session, at most four sessions at once
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(openroad, script, environment_, log) for script, environment_, log in jobs]
        for future in futures:
            future.result()


# power by class

def power_classes(args, out):
    signoff = Path(args.signoff)
    report = json.loads(fail_unless_file(signoff / "report.json").read_text())
    libraries = sorted((signoff / "power").glob("macro*.lib"))
    if not libraries:
        raise GridError(f"missing {signoff}/power/macro*.lib")
    fail_unless_file(signoff / "power" / "clocks.log")
    fail_unless_file(signoff / "power" / "instances.tsv")
    masters = {}
    for line in (out / "masters.tsv").read_text().splitlines():
        name, _, kind = line.partition("\t")
        masters[name] = kind
    total, classes, _, _, _ = read_power(signoff, masters, libraries, report)
    if abs(total - figure(report, "power_mw")) > 1e-3 * total:
        raise GridError(f"the classes sum to {total:.4f} mW, and report.json has power_mw {figure(report, 'power_mw'):.4f}")
    return total, classes


def clock_groups(signoff):
    groups = collections.defaultdict(set)
    for line in (Path(signoff) / "power" / "clocks.log").read_text().splitlines():
        if match := re.match(r"GROUP (clock|sequential) (.+)$", line):
            groups[match.group(2)].add(match.group(1))
    return groups


# clock tree

def clock_kind(name, master):
    return next((kind for kind, test in CLOCK_KINDS if test(name, master)), f"other {master}")


def read_clock_cells(path):
    header = ["instance", "master", "parents", "loads", "sinks", "wire_f", "pin_f", "slew_s"]
    cells = {}
    for line, row in read_tsv(path, header):
        where = f"{path.name}:{line}"
        cells[row[0]] = {"master": row[1], "parents": [name for name in row[2].split(",") if name],
                         "loads": int(row[3]), "sinks": int(row[4]), "wire": number(row[5], where),
                         "pins": number(row[6], where), "slew": number(row[7], where)}
    return cells


# stages of the clock tree between the clock's pad and the cell
def depths(cells):
    found = {}

    def depth(name, trail):
        if name in found:
            return found[name]
        if name in trail:
            raise GridError(f"the clock tree loops through {name}")
        parents = [parent for parent in cells[name]["parents"] if parent in cells]
        found[name] = 1 + min((depth(parent, trail | {name}) for parent in parents), default=0)
        return found[name]

    sys.setrecursionlimit(10000)
    for name in cells:
        depth(name, frozenset())
    return found


def clock_tree(args, out, tree, power):
    typical = read_clock_cells(out / "clock_cells.typ_1p20V_25C.tsv")
    slow = read_clock_cells(out / "clock_cells.slow_1p08V_125C.tsv")
    rows = collections.OrderedDict((kind, None) for kind, _ in CLOCK_KINDS)
    totals = {"internal": 0.0, "wire": 0.0, "pins": 0.0, "leakage": 0.0, "leaf wire": 0.0, "leaf pins": 0.0, "leaf cells": 0}
    stages = depths(typical)
    for name in tree:
        cell = typical[name]
        kind = clock_kind(name, cell["master"])
        if kind == "tree builder buffers":
            kind = f"tree builder buffers, stage {stages[name]:2d}"
        internal, switching, leakage, total = power[name]

        # switching power is shared by wire and pins as the slow corner's capacitance
        capacitance = slow[name]["wire"] + slow[name]["pins"]
        wire = switching * slow[name]["wire"] / capacitance if capacitance > 0 else 0.0
        row = rows.get(kind) or {"count": 0, "masters": collections.Counter(), "internal": 0.0, "wire": 0.0, "pins": 0.0,
                                 "leakage": 0.0, "total": 0.0, "loads": 0, "sinks": 0, "stages": set()}
        rows[kind] = row
        row["count"] += 1
        row["masters"][cell["master"]] += 1
        for key, value in (("internal", internal), ("wire", wire), ("pins", switching - wire), ("leakage", leakage), ("total", total)):
            row[key] += value
            if key in totals:
                totals[key] += value
        row["loads"] += cell["loads"]
        row["sinks"] += cell["sinks"]
        row["stages"].add(stages[name])
        if cell["sinks"]:
            totals["leaf wire"] += wire
            totals["leaf pins"] += switching - wire
            totals["leaf cells"] += 1
    ordered = [(kind, row) for kind, row in rows.items() if not kind.startswith("tree builder buffers")]
    levels = sorted((kind, row) for kind, row in rows.items() if kind.startswith("tree builder buffers") and row)
    ordered = levels + ordered
    return [(kind, row) for kind, row in ordered if row or not kind.startswith("other")], totals


def clock_pins(args, out):
    pins = []
    for line, row in read_tsv(out / "clock_pins.typ_1p20V_25C.tsv", ["pin", "macro", "slew_s"]):
        pins.append((number(row[2], f"clock_pins:{line}") * 1e12, row[0], row[1] == "1"))
    if not pins:
        raise GridError("no register or macro clock pin was read")

    # sign-off's own slews of the same pins, at the same corner
    recorded = 0.0
    facts = fail_unless_file(Path(args.signoff) / "timing" / "func" / "typ_1p20V_25C" / "sta.tsv")
    count = 0
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "register":
            recorded = max(recorded, number(fields[6], "sta.tsv"), number(fields[7], "sta.tsv"))
            count += 1
    worst = max(pins)
    if count != len(pins) or abs(worst[0] - recorded * 1e3) > 1.0:
        raise GridError(f"worst clock pin slew {worst[0]:.1f} ps on {len(pins)} pins, and sign-off has "
                        f"{recorded * 1e3:.1f} ps on {count}")
    return {"pins": len(pins), "macro_pins": sum(pin[2] for pin in pins), "worst_ps": worst[0], "worst_pin": worst[1],
            "over": sum(pin[0] > SLEW_LIMIT_PS for pin in pins)}


# hold cells

def hold_cells(final):
    return sorted(name for name, master in final.items() if re.fullmatch(r"hold\d+", name) or master.startswith("sg13g2_dlygate"))


def read_hold(out, mode):
    cells = collections.defaultdict(lambda: {"starts": set(), "ends": []})
    header = ["instance", "master", "endpoint", "kind", "slack_ns"]
    path = out / f"hold_cells.{mode}.tsv"
    for line, row in read_tsv(path, header):
        cell = cells[row[0]]
        if row[3] == "start":
            cell["starts"].add(row[2])
            continue
        slack = None if row[4] in ("INF", "-INF", "") else number(row[4], f"{path.name}:{line}")
        cell["ends"].append((row[2], row[3], slack))
    return cells


def hold_class(cell):
    kinds = [kind for _, kind, _ in cell["ends"]]
    if "macro" in kinds:
        return "SRAM inputs"
    if any(re.match(r"sen_(?!clk$)", start) for start in cell["starts"]):
        return "sensor inputs"
    if any(kind == "port" or kind.startswith("port_register:") for kind in kinds):
        return "port registers"
    if kinds and all(kind.partition(":")[2] in SCAN_PINS for kind in kinds):
        return "scan paths"
    return "other"


def hold_tables(out, cells, stages, final):
    timing = {mode: read_hold(out, mode) for mode in MODES}
    classes = {name: hold_class(timing["func"][name]) for name in cells}
    table = {name: {"count": 0, "masters": collections.Counter(), "unchecked": 0, "spare": 0} | {mode: None for mode in MODES}
             for name in HOLD_CLASSES}
    for name in cells:
        row = table[classes[name]]
        row["count"] += 1
        row["masters"][final[name]] += 1
        worst = None
        for mode in MODES:
            slacks = [slack for _, _, slack in timing[mode][name]["ends"] if slack is not None]
            if slacks:
                row[mode] = min(slacks) if row[mode] is None else min(row[mode], min(slacks))
                worst = min(slacks) if worst is None else min(worst, min(slacks))
        row["unchecked"] += worst is None
        row["spare"] += worst is not None and worst > SPARE_NS

    # stage that first holds each name
    present = [(stage, set(read_names(out / "names" / f"{index}.tsv"))) for index, (stage, _) in enumerate(stages)]
    first = {}
    for name in cells:
        first[name] = next((stage for stage, names in present if name in names), "final only")
    by_stage = collections.OrderedDict((stage, collections.Counter()) for stage, _ in present)
    by_stage["final only"] = collections.Counter()
    for name in cells:
        by_stage[first[name]][classes[name]] += 1
    named = sum(1 for name in cells if re.fullmatch(r"hold\d+", name))
    added = {stage: sum(1 for name in names if re.fullmatch(r"hold\d+", name)) for stage, names in present}
    return table, by_stage, {"named": named, "cells": len(cells), "hold_names_by_stage": added}


# tables

def text_table(header, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    line = lambda row: "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
    return [line(header)] + [line(row) for row in rows]


def rst_table(header, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def masters_text(counter):
    return ", ".join(f"{count} {master}" for master, count in counter.most_common())


def stage_range(stages):
    return f"{min(stages)}" if min(stages) == max(stages) else f"{min(stages)}-{max(stages)}"


def slack_text(value):
    return "-" if value is None else f"{value:.3f}"


def write_tables(out, run, facts):
    tables = []
    total, classes = facts["classes"]
    tables.append(("power_classes", f"Power by class, {run}, {total:.3f} mW", ["class", "cells", "mW", "%"],
                   [[name, count, f"{power:.3f}", f"{power / total * 100:.1f}"] for name, (count, power) in classes.items()]))

    clock_rows, totals = facts["clock"]
    rows = [[kind, row["count"] if row else 0, stage_range(row["stages"]) if row else "-", masters_text(row["masters"]) if row else "-",
             f"{row['internal']:.3f}" if row else "0", f"{row['wire']:.3f}" if row else "0", f"{row['pins']:.3f}" if row else "0",
             f"{row['total']:.3f}" if row else "0", row["loads"] if row else 0, row["sinks"] if row else 0]
            for kind, row in clock_rows]
    count = sum(row["count"] for _, row in clock_rows if row)
    power = sum(row["total"] for _, row in clock_rows if row)
    rows.append(["all", count, "", "", f"{totals['internal']:.3f}", f"{totals['wire']:.3f}", f"{totals['pins']:.3f}", f"{power:.3f}", "", ""])
    tables.append(("clock_tree", f"Clock tree class by kind, {run} (mW at the slow corner on the workload)",
                   ["kind", "cells", "stages", "masters", "internal", "wire", "pins", "total", "loads", "sinks"], rows))

    hold, by_stage, counts = facts["hold"]
    tables.append(("hold_classes", f"Hold and delay cells by endpoint class, {run} (worst hold slack in ns, fast corner)",
                   ["class", "cells", "masters", "func", "scan_shift", "mbist", "no hold check", f"over {SPARE_NS:g} ns"],
                   [[name, row["count"], masters_text(row["masters"]) or "-", *(slack_text(row[mode]) for mode in MODES),
                     row["unchecked"], row["spare"]]
                    for name, row in hold.items()]))
    tables.append(("hold_stages", f"Hold and delay cells by the stage that added them, {run}",
                   ["stage", "cells", *HOLD_CLASSES],
                   [[stage, sum(counter.values()), *(counter[name] for name in HOLD_CLASSES)] for stage, counter in by_stage.items()]))

    text, rst = [], []
    for key, title, header, rows in tables:
        with open(out / f"{key}.tsv", "w", newline="") as stream:
            writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
            writer.writerow(header)
            writer.writerows(rows)
        text += [title] + text_table(header, rows) + [""]
        rst += [f".. table:: {title}", ""] + [f"   {line}" if line else "" for line in rst_table(header, rows)] + [""]

    slew = facts["slew"]
    summary = [f"clock pins at typ_1p20V_25C, func: worst slew {slew['worst_ps']:.1f} ps at {slew['worst_pin']}, "
               f"{slew['over']} of {slew['pins']} pins ({slew['macro_pins']} on macros) over {SLEW_LIMIT_PS:g} ps",
               f"clock tree power: {totals['internal']:.3f} mW internal, {totals['wire']:.3f} mW switching wire, "
               f"{totals['pins']:.3f} mW switching pins, {totals['leakage']:.4f} mW leakage; the {totals['leaf cells']} cells that drive "
               f"register, macro or pad clock pins switch {totals['leaf wire']:.3f} mW of wire and {totals['leaf pins']:.3f} mW of pins",
               f"hold cells: {counts['cells']} in the final database, {counts['named']} named hold*; hold* names by stage "
               + ", ".join(f"{stage} {number}" for stage, number in counts["hold_names_by_stage"].items())]
    text += summary
    rst += summary
    (out / "power_tables.txt").write_text("\n".join(text) + "\n")
    (out / "power_tables.rst").write_text("\n".join(rst) + "\n")
    return text


def run(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in out.glob("*.tsv"):
        path.unlink()
    signoff = Path(args.signoff)
    for name in ("report.json", "power/instances.tsv", "power/clocks.log", "layout/final.odb"):
        fail_unless_file(signoff / name)
    stages = stage_databases(args)
    final_db = Path(args.results) / args.variant / "6_final.odb"
    report = json.loads((signoff / "report.json").read_text())
    same_database(report, fail_unless_file(final_db))

    # the modes' SDC must be the ones that the run judged
    for mode in MODES:
        sdc = fail_unless_file(Path(args.sdc_dir) / f"{mode}.sdc")
        recorded = [value for name, value in report.get("inputs", {}).items() if name.endswith(f"constraints/{mode}.sdc")]
        if hashlib.sha256(sdc.read_bytes()).hexdigest() not in recorded:
            raise GridError(f"{sdc} is not the {mode} SDC that the run judged")

    # cells of the clock tree class and delay cells, from the final database's names
    final_names = out / "names" / "final.tsv"
    final_names.parent.mkdir(exist_ok=True)
    openroad("power_names.tcl", {"POWER_DB": str(final_db), "POWER_NAMES": str(final_names),
                                 "POWER_MASTERS": str(out / "masters.tsv")}, out / "names_final.log")
    final = read_names(final_names)
    groups = clock_groups(signoff)
    tree = sorted(name for name, group in groups.items() if "clock" in group and name in final
                  and not final[name].startswith("sg13g2_IOPad"))
    cells = hold_cells(final)
    print(f"power-tables: {len(tree)} clock tree cells and {len(cells)} delay cells in {final_db}", flush=True)

    classes = power_classes(args, out)
    power = instance_power(signoff, set(tree))
    sessions(args, out, stages, tree, cells)
    print("power-tables: sessions done", flush=True)

    facts = {"classes": classes, "clock": clock_tree(args, out, tree, power), "slew": clock_pins(args, out),
             "hold": hold_tables(out, cells, stages, final)}
    kinds_mw = sum(row["total"] for _, row in facts["clock"][0] if row)
    unmatched = sorted(name for name, group in groups.items() if "clock" in group and name not in final)
    for line in write_tables(out, signoff.resolve().name, facts):
        print(line)

    # the tables are written first, so that a gap can be read, and the run fails on it
    if abs(kinds_mw - classes[1]["clock tree"][1]) > 1e-6:
        raise GridError(f"the clock tree kinds sum to {kinds_mw:.3f} mW and the clock tree class to "
                        f"{classes[1]['clock tree'][1]:.3f} mW; {len(unmatched)} cells of the power check's clock "
                        f"group were not matched in the database, such as {unmatched[0] if unmatched else 'none'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="power by class, clock tree cells and hold cells of a sign-off run")
    parser.add_argument("--signoff", required=True, help="the folder of a whole sign-off run")
    parser.add_argument("--results", required=True, help="the flow's results folder of the design")
    parser.add_argument("--eco", help="the flow's eco folder, where the ECO rounds ran")
    parser.add_argument("--eco-rounds", default="5_route_prepared 5_route_branch",
                        help="the ECO rounds' databases in order (release 1.2.1: 5_route_prepared 5_route_chains)")
    parser.add_argument("--variant", default="base", help="the variant whose 6_final.odb the run judged")
    parser.add_argument("--sdc-dir", required=True, help="the folder of the modes' SDC")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="openroad sessions at once, one thread each")
    args = parser.parse_args()
    try:
        return run(args)
    except GridError as error:
        print(f"FAIL power-tables: {error}")
    except Exception as error:
        print(f"FAIL power-tables: could not run: {type(error).__name__}: {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
