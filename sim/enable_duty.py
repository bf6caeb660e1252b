import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "kolyma_efc"
THREADS = 4
RUN_SECONDS = 1200
WORKLOAD = ["+test=workload", "+period_ns=10"]
MIN_BITS = 8
MACRO = re.compile(r"^RM_IHPSG13_2P_(\d+)x(\d+)_c2_bm_bist$")
FLOP_CELL = re.compile(r"^sg13g2_dfrbpq_\d+$")

IDENT = r"(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)"
SELECT = r"(?:\s*\[(\d+)(?::(\d+))?\])?"


class MeasureError(Exception):
    pass


def run(command, log, cwd=ROOT, timeout=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise MeasureError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise MeasureError(f"{command[0]} failed with code {result.returncode}, see {log}")


def need_file(path):
    if not Path(path).is_file():
        raise MeasureError(f"missing file {path}")
    return str(path)


def kit_paths():
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        raise MeasureError("FLOW_HOME and PDK_ROOT must be set")
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    libs = [
        kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
        kit / "sg13g2_io" / "lib" / "sg13g2_io_slow_1p08V_3p0V_125C.lib",
        kit / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib",
        kit / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
    ]
    # the same models as the bus bench, plain flop and gate models first
    models = [
        ROOT / "tb" / "verilator_cells.v",
        Path(flow_home) / "platforms" / "ihp-sg13g2" / "verilog" / "sg13g2_stdcell.v",
        kit / "sg13g2_io" / "verilog" / "sg13g2_io.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    return [need_file(path) for path in libs], [need_file(path) for path in models]


def flatten(design, libs, out):
    sources = [need_file(ROOT / name) for name in design["files"]]
    netlist = out / "flat.v"
    script = out / "flatten.ys"
    lines = [f"read_liberty -lib {lib}" for lib in libs]
    lines += [
        f"read_slang --threads {THREADS} " + " ".join(sources),
        f"hierarchy -top {design['top']}",
        "proc",
        "flatten",
        "chformal -remove",
        "opt_clean",
        "memory -nomap",
        "memory_map",
        "opt -nosdff",
        "opt_dff -nosdff",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {netlist}",
    ]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", str(out / "flatten.log"), str(script)], out / "flatten_stdout.log")
    return netlist.read_text()


def strip(name):
    return name.strip().lstrip("\\").strip()


def split_target(text):
    match = re.fullmatch(rf"\s*({IDENT}){SELECT}\s*", text)
    if not match:
        raise MeasureError(f"unparsed flop target: {text!r}")
    return match.group(1), match.group(2), match.group(3)


def condition(text):
    # text starts after "if (", returns the condition and the rest
    depth = 1
    for index, char in enumerate(text):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                # an escaped name needs the space before the closing parenthesis
                return text[:index].strip() + " ", text[index + 1:]
    raise MeasureError(f"unbalanced condition: {text!r}")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.widths = {}
        self.aliases = {}
        self.flops = []
        self.instances = []
        self.parse()

    def parse(self):
        for match in re.finditer(rf"^\s*(?:reg|wire|input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*({IDENT})\s*;",
                                 self.text, re.M):
            width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
            self.widths[strip(match.group(3))] = width

        for match in re.finditer(rf"^\s*assign\s+({IDENT})\s*=\s*({IDENT})\s*;", self.text, re.M):
            self.aliases.setdefault(strip(match.group(1)), strip(match.group(2)))

        # flops that yosys left on an internal wire are named after the wire they drive
        self.names = {}
        for match in re.finditer(rf"^\s*assign\s+({IDENT}){SELECT}\s*=\s*(_\d+_)\s*;", self.text, re.M):
            self.names.setdefault(match.group(4), strip(match.group(1)))

        lines = self.text.split("\n")
        index = 0
        while index < len(lines):
            line = lines[index]
            if re.match(r"^\s*always\s*@\s*\(\s*(posedge|negedge)", line):
                index = self.parse_flop(lines, index)
                continue
            if re.match(r"^\s*always", line):
                raise MeasureError(f"unparsed always block: {line.strip()}")
            if re.match(r"^\s*\S+\s+#\(", line):
                raise MeasureError(f"unparsed parameterised instance: {line.strip()}")
            match = re.match(rf"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+({IDENT})\s*\($", line)
            if match and match.group(1) not in ("module", "assign"):
                index = self.parse_instance(lines, index, match.group(1), strip(match.group(2)))
                continue
            index += 1

    def parse_flop(self, lines, index):
        head = lines[index].strip()
        match = re.fullmatch(rf"always\s*@\(posedge ({IDENT})(?:,\s*(posedge|negedge) ({IDENT}))?\)", head)
        if not match:
            raise MeasureError(f"unparsed flop clocking: {head}")
        flop = {"clock": strip(match.group(1)), "reset": None, "enable": None}
        if match.group(3):
            flop["reset"] = (strip(match.group(3)), match.group(2) == "negedge")

        body = lines[index + 1].strip()
        if flop["reset"]:
            reset_test = f"if ({'!' if match.group(2) == 'negedge' else ''}{match.group(3).strip()} )"
            if not body.replace(" ", "").startswith(reset_test.replace(" ", "")):
                raise MeasureError(f"unparsed reset branch: {body}")
            body = lines[index + 2].strip()
            if not body.startswith("else "):
                raise MeasureError(f"unparsed flop body: {body}")
            body = body[len("else "):].strip()
            consumed = 3
        else:
            consumed = 2

        if body.startswith("if ("):
            flop["enable"], body = condition(body[len("if ("):])
        target, _, _ = body.partition("<=")
        if not _:
            raise MeasureError(f"unparsed flop body: {body}")
        name, high, low = split_target(target)
        flop["name"] = self.names.get(strip(name), strip(name))
        if re.fullmatch(r"_\d+_", flop["name"]):
            raise MeasureError(f"flop {flop['name']} drives no named wire")
        if high is None:
            if strip(name) not in self.widths:
                raise MeasureError(f"no declaration for {strip(name)}")
            flop["bits"] = self.widths[strip(name)]
        else:
            flop["bits"] = abs(int(high) - int(low if low is not None else high)) + 1
        self.flops.append(flop)
        return index + consumed

    def parse_instance(self, lines, index, cell, name):
        pins = {}
        index += 1
        while not lines[index].strip().startswith(");"):
            match = re.fullmatch(r"\.(\w+)\((.*)\),?", lines[index].strip())
            if not match:
                raise MeasureError(f"unparsed pin of {name}: {lines[index].strip()}")
            pins[match.group(1)] = match.group(2).strip() + " "
            index += 1
        self.instances.append({"cell": cell, "name": name, "pins": pins})
        return index + 1

    def root(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def clock_domains(netlist):
    drivers = {}
    for instance in netlist.instances:
        pins = instance["pins"]
        if instance["cell"].startswith("sg13g2_IOPadIn"):
            drivers[netlist.root(strip(pins["p2c"]))] = ("port", strip(pins["pad"]))
        elif instance["cell"].startswith("sg13g2_mux2"):
            # functional mode, test_mode low
            drivers[netlist.root(strip(pins["X"]))] = ("net", netlist.root(strip(pins["A0"])))
        elif instance["cell"] == "sg13g2_slgcp_1":
            drivers[netlist.root(strip(pins["GCLK"]))] = ("gate", instance["name"])
    gates = {instance["name"]: instance for instance in netlist.instances if instance["cell"] == "sg13g2_slgcp_1"}

    def resolve(net):
        net = netlist.root(net)
        kind, value = drivers.get(net, (None, None))
        if kind == "port":
            return value, None
        if kind == "net":
            return resolve(value)
        if kind == "gate":
            domain, _ = resolve(strip(gates[value]["pins"]["CLK"]))
            return domain, value
        raise MeasureError(f"clock net {net} has no pad, multiplexer or gate behind it")

    return resolve, gates


def net_text(net):
    return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net) else f"\\{net} "


def group_name(name):
    name = re.sub(r"_reg(\[\d+\])+$", "", name)
    parts = name.split(".")
    parts[:-1] = [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]]
    return ".".join(parts)


def instrument(netlist, design):
    resolve, gates = clock_domains(netlist)
    counters = []
    blocks = []
    domains = {}
    reset_port = design["reset"]["port"]
    reset_on = reset_port if design["reset"]["active"] == "low" else f"!{reset_port}"

    def counter(kind, clock, test, **facts):
        number = len(counters)
        counters.append(dict(kind=kind, **facts))
        variable = f"activity_count_{number}"
        blocks.append(f"  longint unsigned {variable} = 0;")
        blocks.append(f"  always @(posedge {clock}) if ({reset_on} && ({test})) {variable} <= {variable} + 1;")


    for flop in netlist.flops:
        domain, gate = resolve(flop["clock"])
        domains.setdefault(domain, None)
        test = flop["enable"] or "1'b1"
        if flop["reset"]:
            net, active_low = flop["reset"]
            test = f"{'' if active_low else '!'}{net_text(net)} && ({test})"
        counter("load", net_text(flop["clock"]), test, group=group_name(flop["name"]), bits=flop["bits"],
                domain=domain, gate=gate, reset=flop["reset"] is not None, free=flop["enable"] is None)

    for instance in netlist.instances:
        if FLOP_CELL.match(instance["cell"]):
            pins = instance["pins"]
            domain, gate = resolve(strip(pins["CLK"]))
            domains.setdefault(domain, None)
            parent = instance["name"].rsplit(".", 1)[0]
            counter("load", net_text(strip(pins["CLK"])), "1'b1", group=group_name(parent + ".cell"), bits=1,
                    domain=domain, gate=gate, reset="RESET_B" in pins, free=True)

    for name, instance in gates.items():
        pins = instance["pins"]
        domain, _ = resolve(strip(pins["CLK"]))
        counter("gate", pins["GCLK"], "1'b1", gate=name, domain=domain)

    for instance in netlist.instances:
        match = MACRO.match(instance["cell"])
        if not match:
            continue
        pins = instance["pins"]
        depth = int(match.group(1))
        for pin in ("A_WEN", "B_REN", "A_BIST_EN", "B_BIST_EN"):
            if pins.get(pin, "").strip() != "1'h0":
                raise MeasureError(f"{instance['name']}: {pin} is {pins.get(pin)}, not the tied-off 1'h0 this count assumes")
        for pin in ("A_BM", "B_BM"):
            if pins.get(pin, "").strip() not in ("32'd4294967295", "32'hffffffff"):
                raise MeasureError(f"{instance['name']}: {pin} is {pins.get(pin)}, not all ones")
        if pins["A_CLK"] != pins["B_CLK"]:
            raise MeasureError(f"{instance['name']}: ports on different clocks")
        macro = instance["name"].rsplit(".", 1)[0]
        clock = pins["A_CLK"]
        read = f"({pins['A_MEN']}) && ({pins['A_REN']})"
        write = f"({pins['B_MEN']}) && ({pins['B_WEN']})"
        number = len(counters)
        shadow = f"activity_shadow_{number}"
        known = f"activity_known_{number}"
        blocks.append(f"  logic [31:0] {shadow} [{depth}];")
        blocks.append(f"  bit {known} [{depth}];")
        blocks.append(f"  always @(posedge {clock}) if ({write}) begin {shadow}[{pins['B_ADDR']}] <= {pins['B_DIN']};"
                      f" {known}[{pins['B_ADDR']}] <= 1'b1; end")
        zero = f"{write} && ({pins['B_DIN']}) == 32'd0"
        counter("read", clock, read, macro=macro, depth=depth)
        counter("write", clock, write, macro=macro, depth=depth)
        counter("zero_write", clock, zero, macro=macro, depth=depth)
        counter("zero_on_zero", clock, f"{zero} && {known}[{pins['B_ADDR']}] && {shadow}[{pins['B_ADDR']}] == 32'd0",
                macro=macro, depth=depth)

    for domain in sorted(domains):
        counter("cycles", net_text(domain), "1'b1", domain=domain)

    blocks.append("  final begin")
    for number in range(len(counters)):
        blocks.append(f'    $display("ACTIVITY %0d %0d", {number}, activity_count_{number});')
    blocks.append("  end")

    text = netlist.text.rstrip()
    if not text.endswith("endmodule") or text.count("\nmodule ") + text.startswith("module ") != 1:
        raise MeasureError("the flattened netlist must hold exactly one module")
    return text[: -len("endmodule")] + "\n".join(blocks) + "\nendmodule\n", counters


def simulate(source, design, models, out):
    bench = [need_file(ROOT / name) for name in design["bench"]["files"]]
    build = out / "bench"
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-ASSIGNIN", "-Wno-MODDUP", "-Wno-ZERODLY", "-j", str(THREADS), "--build-jobs",
         str(THREADS), "--top-module", design["bench"]["top"], "-o", "bench", "--Mdir", str(build), *models,
         str(source), *bench], out / "bench_build.log")
    log = out / "workload.log"
    run([str(build / "bench"), *WORKLOAD], log, timeout=RUN_SECONDS)
    lines = log.read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        raise MeasureError(f"the workload did not pass on the flattened netlist: {verdicts}, see {log}")
    counts = {}
    for line in lines:
        if line.startswith("ACTIVITY"):
            match = re.fullmatch(r"ACTIVITY (\d+) (\d+)", line)
            if not match:
                raise MeasureError(f"unparsed count line: {line}")
            counts[int(match.group(1))] = int(match.group(2))
    return counts


def summarise(counters, counts):
    missing = [number for number in range(len(counters)) if number not in counts]
    if missing:
        raise MeasureError(f"{len(missing)} counters printed nothing, the first is {counters[missing[0]]}")
    cycles = {item["domain"]: counts[number] for number, item in enumerate(counters) if item["kind"] == "cycles"}
    if not cycles.get("clk"):
        raise MeasureError("no clk cycles with rst_n high")

    groups = {}
    for number, item in enumerate(counters):
        if item["kind"] != "load":
            continue
        group = groups.setdefault(item["group"], {"bits": 0, "loads": 0, "domain": item["domain"], "gates": set(),
                                                  "ungated": 0, "reset": set()})
        if group["domain"] != item["domain"]:
            raise MeasureError(f"{item['group']} spans clocks {group['domain']} and {item['domain']}")
        group["bits"] += item["bits"]
        group["loads"] += item["bits"] * counts[number]
        group["reset"].add(item["reset"])
        if item["gate"]:
            group["gates"].add(item["gate"])
        else:
            group["ungated"] += item["bits"]

    registers = []
    for name, group in sorted(groups.items()):
        registers.append({
            "name": name,
            "bits": group["bits"],
            "domain": group["domain"],
            "duty": group["loads"] / (group["bits"] * cycles[group["domain"]]),
            "gated": "yes" if not group["ungated"] else "no" if not group["gates"] else "partly",
            "gates": sorted(group["gates"]),
            "reset": "yes" if group["reset"] == {True} else "no" if group["reset"] == {False} else "partly",
        })

    gates = [{"gate": item["gate"], "domain": item["domain"], "duty": counts[number] / cycles[item["domain"]]}
             for number, item in enumerate(counters) if item["kind"] == "gate"]

    macros = {}
    for number, item in enumerate(counters):
        if item["kind"] in ("read", "write", "zero_write", "zero_on_zero"):
            macros.setdefault(item["macro"], {"depth": item["depth"]})[item["kind"]] = counts[number]

    flops = sum(group["bits"] for group in groups.values())
    gated = sum(group["bits"] - group["ungated"] for group in groups.values())
    free = sum(item["bits"] for number, item in enumerate(counters)
               if item["kind"] == "load" and not item["gate"] and item["free"])
    clocked = sum(group["ungated"] for group in groups.values())
    idle = sum(item["bits"] * (1 - counts[number] / cycles[item["domain"]]) for number, item in enumerate(counters)
               if item["kind"] == "load" and not item["gate"])
    open_share = {item["gate"]: counts[number] / cycles[item["domain"]]
                  for number, item in enumerate(counters) if item["kind"] == "gate"}
    clocked_share = sum(item["bits"] * (open_share[item["gate"]] if item["gate"] else 1)
                        for item in counters if item["kind"] == "load")
    return {"cycles": cycles, "flops": flops, "gated_flops": gated, "free_flops": free,
            "enabled_ungated_flops": clocked - free, "idle_ungated_flops": idle, "clocked_flops": clocked_share,
            "registers": registers,
            "gates": sorted(gates, key=lambda gate: gate["gate"]), "macros": dict(sorted(macros.items()))}


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def tables(summary):
    short = lambda name: name.replace("u_core.", "", 1)
    registers = [[f"``{short(item['name'])}``", item["bits"], item["domain"], f"{100 * item['duty']:.2f}",
                  item["gated"], item["reset"]]
                 for item in summary["registers"] if item["bits"] >= MIN_BITS]
    gates = [[f"``{short(item['gate'])}``", f"{100 * item['duty']:.2f}"] for item in summary["gates"]]
    macros = [[f"``{short(name)}``", item["read"], item["write"], item["zero_write"], item["zero_on_zero"]]
              for name, item in summary["macros"].items()]
    totals = [[summary["cycles"]["clk"], summary["flops"], summary["gated_flops"], summary["free_flops"],
               summary["enabled_ungated_flops"], f"{summary['idle_ungated_flops']:.0f}",
               f"{summary['clocked_flops']:.0f}"]]
    return "\n\n".join([
        table(["clk cycles", "Flops", "Behind a gate", "Free-running", "Enabled, ungated", "Idle ungated flops",
               "Clocked flops"], totals),
        table(["Register group", "Bits", "Clock", "Duty (%)", "Gated", "Async reset"], registers),
        table(["Clock gate", "Open (%)"], gates),
        table(["Macro", "Port A reads", "Port B writes", "Writes of zero", "Zero over zero"], macros),
    ]) + "\n"


def main():
    parser = argparse.ArgumentParser(description="enable duty and macro accesses of the workload run")
    parser.add_argument("--out", required=True, help="work folder, under build/")
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads(Path(need_file(ROOT / "design.json")).read_text())
    libs, models = kit_paths()
    netlist = Netlist(flatten(design, libs, out))
    if not netlist.flops:
        raise MeasureError("the flattened netlist holds no flops")
    source, counters = instrument(netlist, design)
    (out / "counted.v").write_text(source)
    summary = summarise(counters, simulate(out / "counted.v", design, models, out))
    summary["command"] = " ".join(["python3", "sim/enable_duty.py"] + sys.argv[1:])
    (out / "activity.json").write_text(json.dumps(summary, indent=1) + "\n")
    (out / "tables.rst").write_text(tables(summary))
    print(f"clk cycles {summary['cycles']['clk']}, flops {summary['flops']}, gated {summary['gated_flops']}")
    print(f"tables in {out / 'tables.rst'}")


if __name__ == "__main__":
    try:
        main()
    except MeasureError as error:
        sys.exit(f"enable_duty: {error}")
