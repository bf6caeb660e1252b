import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks"
RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "kolyma_efc" / "base"
TOP = "kolyma_efc"
THREADS = 4
SRAM_MASTERS = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
SRAM_CORE = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
CELL_LIBERTY = "sg13g2_stdcell_typ_1p20V_25C.lib"

# cells without a model that may stand in a netlist, simulated as empty shells
PHYSICAL_CELLS = re.compile(r"^(bondpad_\w+|sealring\w*|sg13g2_Filler\w+|sg13g2_Corner|sg13g2_fill_\w+|sg13g2_decap_\w+)$")

# The Liberty clock gates have no function that yosys can read, so they are written here.
CLOCK_GATES = """module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input CLK, GATE;
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


class CheckError(Exception):
    pass


class Log:
    def __init__(self, name, out_dir):
        self.name = name
        self.out = Path(os.path.abspath(out_dir))
        self.out.mkdir(parents=True, exist_ok=True)
        self.path = self.out / f"{name}.log"
        self.file = open(self.path, "w")
        self.start = time.time()
        shown = self.path.relative_to(ROOT) if self.path.is_relative_to(ROOT) else self.path
        print(f"{name}: log {shown}", flush=True)

    def say(self, text=""):
        print(text, flush=True)
        self.file.write(text + "\n")
        self.file.flush()

    def verdict(self, passed, detail):
        seconds = time.time() - self.start
        self.say(f"{'PASS' if passed else 'FAIL'} {self.name}: {detail} ({seconds:.0f} s)")
        self.file.close()
        return 0 if passed else 1


def run_check(name, out_dir, body):
    log = Log(name, out_dir)
    try:
        passed, detail = body(log)
    except CheckError as error:
        passed, detail = False, str(error)
    except subprocess.TimeoutExpired as error:
        passed, detail = False, f"{Path(error.cmd[0]).name} timed out after {error.timeout} s"
    except Exception as error:
        passed, detail = False, f"could not run: {type(error).__name__}: {error}"
    return log.verdict(passed, detail)


def main_guard(function):
    try:
        sys.exit(function())
    except KeyboardInterrupt:
        sys.exit(130)


def kit_path(*parts):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    path = Path(pdk, "ihp-sg13g2", *parts)
    if not path.exists():
        raise CheckError(f"{path} not found")
    return path


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} not found on PATH")
    return path


def final_netlist(given=None):
    if given:
        path = Path(given)
        if not path.is_file():
            raise CheckError(f"netlist {given} not found")
        return path.resolve()
    found = [RESULTS / name for name in ("6_1_final.v", "6_final.v") if (RESULTS / name).is_file()]
    if not found:
        raise CheckError(f"no final netlist (6_final.v or 6_1_final.v) in {RESULTS.relative_to(ROOT)}")
    return max(found, key=lambda path: path.stat().st_mtime)


def run_tool(log, command, out_dir, name, timeout, environment=None):
    started = time.time()
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True,
                            timeout=timeout, cwd=out_dir, env=environment)
    output = result.stdout + result.stderr
    (Path(out_dir) / f"{name}.log").write_text(" ".join(str(part) for part in command) + "\n\n" + output)
    log.say(f"{name}: {time.time() - started:.0f} s")
    if result.returncode != 0:
        for line in output.splitlines()[-8:]:
            log.say(f"  {line}")
        raise CheckError(f"{name} exited with {result.returncode} (see {Path(out_dir) / (name + '.log')})")
    return output


# models

def icarus_cells(out_dir, q_delay_ns=0.1):
    source = kit_path("libs.ref", "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v").read_text()

    # icarus rejects the ifnone edge paths, and every path and check in them is zero
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", source, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", text, flags=re.M)
    text = text.replace("delayed_", "")

    # A flop behind a deeper branch of a zero-delay clock tree would take its neighbour's new Q.
    # Every flop and latch output is therefore delayed a little, so that each bit stays in its stage.
    def delay_outputs(match):
        module = match.group(0)
        if re.search(r"\bihp_(dff|latch)", module) and re.search(r"\boutput\s+Q\b", module):
            module = re.sub(r"\bbuf \((Q|Q_N), ", rf"buf #({q_delay_ns}) (\1, ", module)
        return module

    text = re.sub(r"^module\b.*?^endmodule\b", delay_outputs, text, flags=re.S | re.M)
    cells = Path(out_dir) / "sg13g2_stdcell_icarus.v"
    cells.write_text(text)
    timescale = Path(out_dir) / "timescale.v"
    timescale.write_text("`timescale 1ns/10ps\n")
    return [timescale, cells,
            kit_path("libs.ref", "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
            kit_path("libs.ref", "sg13g2_io", "verilog", "sg13g2_io.v")]


def verilator_cells(log, out_dir):
    liberty = kit_path("libs.ref", "sg13g2_stdcell", "lib", CELL_LIBERTY)
    cells = Path(out_dir) / "sg13g2_stdcell_liberty.v"
    run_tool(log, [tool("yosys"), "-q", "-p",
                   f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells.name}"],
             out_dir, "liberty_cells", 300)
    text = cells.read_text()
    text = re.sub(r"^module sg13g2_s?lgcp_\d+\b.*?^endmodule\s*", "", text, flags=re.S | re.M)
    cells.write_text(text + "\n" + CLOCK_GATES)

    # verilator wants the pad pin in the direction of the signal
    def direct(match):
        module = match.group(0)
        if re.match(r"module sg13g2_IOPadIn\b", module):
            module = module.replace("inout pad;", "input pad;")
        elif re.match(r"module sg13g2_IOPadOut\d+mA\b", module):
            module = module.replace("inout pad;", "output pad;")
        return module

    pads = Path(out_dir) / "sg13g2_io_verilator.v"
    io = kit_path("libs.ref", "sg13g2_io", "verilog", "sg13g2_io.v").read_text()
    pads.write_text(re.sub(r"^module\b.*?^endmodule\b", direct, io, flags=re.S | re.M))
    return [cells, pads]


def sram_models():
    files = [kit_path("libs.ref", "sg13g2_sram", "verilog", f"{master}.v") for master in SRAM_MASTERS]
    return files + [kit_path("libs.ref", "sg13g2_sram", "verilog", SRAM_CORE)]


def model_ports(files):
    """{module: {port: direction}} for every module in the files."""
    ports = {}
    for path in files:
        text = re.sub(r"//.*", "", Path(path).read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.S | re.M):
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*([^;]*);", match.group(2)):
                for name in declaration.group(3).split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        directions[name] = declaration.group(1)
            ports[match.group(1)] = directions
    return ports


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]|\S")


class Netlist:
    """The top module of a flat structural netlist, as OpenROAD or Yosys write it."""

    def __init__(self, path, top=TOP):
        self.path = Path(path)
        text = self.path.read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//.*", "", text)
        self.tokens = TOKEN.findall(text)
        self.modules = {}
        self._parse()
        if top not in self.modules:
            raise CheckError(f"{self.path} has no module {top}")
        self.top = self.modules[top]
        self.top_name = top

    def _parse(self):
        tokens = self.tokens
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = {"ports": [], "instances": [], "assigns": []}
            self.modules[tokens[position + 1]] = module
            position = tokens.index(";", position) + 1
            while tokens[position] != "endmodule":
                end = tokens.index(";", position)
                statement = tokens[position:end]
                position = end + 1
                head = statement[0]
                if head in ("input", "output", "inout"):
                    width = None
                    names = statement[1:]
                    if names and names[0] == "[":
                        width = (int(names[1]), int(names[3]))
                        names = names[names.index("]") + 1:]
                    module["ports"] += [(head, name, width) for name in names if name != ","]
                elif head == "assign":
                    equals = statement.index("=")
                    module["assigns"].append((self._bits(statement[1:equals]), self._bits(statement[equals + 1:])))
                elif head not in ("wire", "reg", "tri", "supply0", "supply1"):
                    module["instances"].append(self._instance(statement))
            position += 1

    def _instance(self, statement):
        cell = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                position += 1
                if depth == 0:
                    break
        name = statement[position]
        pins = {}
        position += 2
        while position < len(statement) - 1:
            if statement[position] == ".":
                pin = statement[position + 1]
                start = position + 3
                position = start
                depth = 0
                while not (depth == 0 and statement[position] == ")"):
                    depth += {"(": 1, "{": 1, ")": -1, "}": -1}.get(statement[position], 0)
                    position += 1
                pins[pin] = self._bits(statement[start:position])
            position += 1
        return cell, name, pins

    @staticmethod
    def _bits(tokens):
        """Bit names, most significant first; [] for an open pin."""
        if not tokens:
            return []
        if tokens[0] != "{":
            return ["".join(tokens)]
        bits = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += Netlist._bits(part)
                part = []
            else:
                depth += {"{": 1, "[": 1, "}": -1, "]": -1}.get(token, 0)
                part.append(token)
        return bits + Netlist._bits(part)

    def cells(self):
        return {cell for cell, _, _ in self.top["instances"]}

    def instances_of(self, cell):
        return [name for kind, name, _ in self.top["instances"] if kind == cell]


def shown(name):
    """A netlist name without the escape."""
    return name[1:] if name.startswith("\\") else name


def physical_shells(netlist, model_files, out_dir):
    known = set(model_ports(model_files)) | set(netlist.modules)
    missing = sorted(netlist.cells() - known)
    unknown = [cell for cell in missing if not PHYSICAL_CELLS.match(cell)]
    if unknown:
        raise CheckError(f"no model for {len(unknown)} cells of the netlist: {' '.join(unknown[:8])}")
    pins = {cell: set() for cell in missing}
    for cell, _, connections in netlist.top["instances"]:
        if cell in pins:
            pins[cell].update(connections)
    shells = Path(out_dir) / "physical_cells.v"
    with open(shells, "w") as handle:
        for cell in missing:
            names = sorted(pins[cell])
            handle.write(f"module {cell} ({', '.join(names)});\n")
            handle.writelines(f"  input {name};\n" for name in names)
            handle.write("endmodule\n\n")
    return shells


def module_ports(path, top=TOP):
    """(direction, name, (msb, lsb) or None) for each port of a module in a Verilog file."""
    text = re.sub(r"//.*", "", Path(path).read_text())
    match = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, flags=re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no module {top}")
    body = re.sub(r"\b(function|task)\b.*?\bend\1\b", "", match.group(1), flags=re.S)
    ports = []
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                   body, flags=re.M):
        width = (int(declaration.group(2)), int(declaration.group(3))) if declaration.group(2) else None
        for name in declaration.group(4).split(","):
            ports.append((declaration.group(1), name.strip(), width))
    if not ports:
        raise CheckError(f"no ports found on {top} in {path}")
    return ports


def port_declarations(ports, initial):
    """Testbench regs for the top's inputs and wires for its outputs, and the instance's connections.
    With initial None the inputs start unknown."""
    lines = []
    for direction, name, width in ports:
        span = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            lines.append(f"  reg {span}{name}" + (";" if initial is None else f" = {initial.get(name, 0)};"))
        else:
            lines.append(f"  wire {span}{name};")
    connections = ", ".join(f".{name}({name})" for _, name, _ in ports)
    return "\n".join(lines), connections


# simulators

def icarus(log, out_dir, top, files, defines=(), timeout=600):
    out_dir = Path(out_dir).resolve()
    image = out_dir / f"{top}.vvp"
    run_tool(log, [tool("iverilog"), "-g2012", "-o", image, "-s", top, *[f"-D{name}" for name in defines], *files],
             out_dir, f"{top}.iverilog", timeout)
    return run_tool(log, [tool("vvp"), "-n", image], out_dir, f"{top}.vvp", timeout)


def verilate(log, out_dir, top, files, defines=(), timeout=900):
    out_dir = Path(out_dir).resolve()
    objects = out_dir / f"{top}.obj"
    shutil.rmtree(objects, ignore_errors=True)

    # The C++ is built at -O1, which builds a flat netlist a fifth faster than the default -Os. A run takes seconds either way.
    run_tool(log, [tool("verilator"), "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "-j", THREADS, "--build-jobs", THREADS, "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
                   "--top-module", top, "-Mdir", objects, "-o", top,
                   *[f"-D{name}" for name in defines], *files],
             out_dir, f"{top}.verilator", timeout)
    return objects / top


def run_binary(log, out_dir, binary, name, plusargs=(), seed=1, timeout=600):
    return run_tool(log, [binary, f"+verilator+seed+{seed}", "+verilator+rand+reset+2", *plusargs],
                    Path(out_dir).resolve(), name, timeout)
