#!/usr/bin/env python3
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
PLATFORM = "ihp-sg13g2"
LEVELS = ("sched_channel", "bafoussam_sched")
# each level's final database is its eco
FINAL_VARIANT = {"sched_channel": "eco", "bafoussam_sched": "eco"}
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / PLATFORM / "libs.ref"
CELL_VERILOG = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_VERILOG = KIT / "sg13g2_sram" / "verilog"
BENCHES = ROOT / "tests" / "netlist"


class Failure(Exception):
    pass


class Report:
    def __init__(self, key):
        self.key = key
        self.folder = pathlib.Path(os.environ.get("SIGNOFF_SCRIPTS_DIR", ROOT / "build" / "signoff_scripts"))
        self.folder.mkdir(parents=True, exist_ok=True)
        self.lines = []
        self.started = time.time()

    def add(self, line=""):
        self.lines.append(line)
        print(line, flush=True)

    def finish(self, reason=None):
        self.add(f"run time {time.time() - self.started:.0f} s")
        verdict = f"{self.key}: PASS" if reason is None else f"{self.key}: FAIL {reason}"
        self.add(verdict)
        (self.folder / f"{self.key}.rpt").write_text("\n".join(self.lines) + "\n")
        return 0 if reason is None else 1


def work_folder(key):
    folder = pathlib.Path(os.environ.get("SIGNOFF_SCRIPTS_WORK", ROOT / "build" / "signoff_scripts")) / key
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def run(command, log, timeout, env=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, env=env)
    except FileNotFoundError:
        raise Failure(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"{pathlib.Path(command[0]).name} timed out after {timeout} s (see {log})")
    if result.returncode != 0:
        raise Failure(f"{pathlib.Path(command[0]).name} stopped with status {result.returncode} (see {log})")


def need_file(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{what} {path} missing")
    return path


# the level's final netlist, or one written out from a database
def final_netlist(level, variable, work, report):
    default = ROOT / "build" / level / "results" / PLATFORM / level / FINAL_VARIANT[level] / "6_final.v"
    source = need_file(os.environ.get(variable, default), f"{level} netlist")
    if source.suffix != ".odb":
        return source
    netlist = work / f"{level}_{source.stem}.v"
    env = dict(os.environ, NETLIST_ODB=str(source), NETLIST_OUT=str(netlist))
    command = ["openroad", "-no_init", "-exit", str(pathlib.Path(__file__).with_suffix(".tcl"))]
    run(command, work / f"{level}_write_verilog.log", 600, env)
    report.add(f"{level} written out from {source}")
    return need_file(netlist, f"{level} netlist written from {source}")


# netlists

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)",
                   re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        elif symbol:
            yield ("symbol", symbol)


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(32))]
    width, literal = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[literal[0].lower()]
    digits = literal[1:].replace("_", "")
    width = int(width) if width else 32
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        msb, lsb = self.ranges.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise Failure(f"{self.path}: unexpected end of file")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise Failure(f"{self.path}: expected '{expected}', found '{value}' (token {self.position})")
        self.position += 1
        return value

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        if kind != "name":
            raise Failure(f"{self.path}: cannot read expression at '{value}'")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        if name in module.ranges:
            return module.port_bits(name)
        return [name]

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bus = self.range()
                while True:
                    name = self.take()
                    if bus:
                        module.ranges[name] = bus
                    if word != "wire":
                        module.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
                module.assigns += list(zip(left, right))
            else:
                cell = word
                if self.peek()[1] == "#":
                    raise Failure(f"{self.path}: parameterized instance of {cell}")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))

    def modules(self):
        found = {}
        while self.position < len(self.items):
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found


def read_netlist(path):
    return Parser(pathlib.Path(path).read_text(), path).modules()


# port directions and widths of cells and macros, from their models
def cell_interfaces(paths):
    found = {}
    for path in paths:
        text = need_file(path, "cell model").read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                                   match.group(2), re.M):
                for name in re.split(r"\s*,\s*", names.strip()):
                    module.ports[name] = direction
                    if bus:
                        msb, lsb = re.findall(r"\d+", bus)
                        module.ranges[name] = (int(msb), int(lsb))
            found[module.name] = module
    return found


# nets of one module by bit, with their loads and drivers
class Design:
    def __init__(self, module, interfaces):
        self.module = module
        self.interfaces = interfaces
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            interface = interfaces.get(cell)
            if interface is None:
                raise Failure(f"no model gives the pins of {cell} ({name})")
            self.cells[name] = (cell, pins)
            for pin, bits in pins.items():
                if pin not in interface.ports:
                    raise Failure(f"{cell} has no pin {pin} ({name})")
                port_bits = interface.port_bits(pin)
                for port_bit, net in zip(port_bits[-len(bits):] if bits else [], bits):
                    net = self.find(net)
                    if interface.ports[pin] == "output":
                        self.drivers.setdefault(net, []).append((name, port_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, port_bit))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.alias[right] = left

    def pin_net(self, instance, pin):
        cell, pins = self.cells[instance]
        base = pin.split("[")[0]
        bits = pins.get(base)
        if not bits:
            return None
        port_bits = self.interfaces[cell].port_bits(base)
        if pin not in port_bits or len(bits) != len(port_bits):
            return None
        return self.find(bits[port_bits.index(pin)])


# scan chains

def is_passing(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate|dly)", cell) is not None


def is_latch(cell):
    return re.match(r"sg13g2_dl[lh]", cell) is not None


class ChainTracer:
    def __init__(self, designs):
        self.designs = designs
        self.reached = {name: set() for name in designs}

    def scan_flops(self, name):
        return {instance for instance, (cell, pins) in self.designs[name].cells.items() if "SCD" in pins}

    # from a net to a scan output port, through flops, lockup latches, buffers and blocks
    def trace(self, name, start, context):
        design = self.designs[name]
        net = design.find(start)
        outputs = {}
        for port, direction in design.module.ports.items():
            if direction == "output":
                for bit in design.module.port_bits(port):
                    outputs.setdefault(design.find(bit), []).append(bit)
        length = 0
        inverted = False
        elements = []
        seen = set()
        while True:
            sinks = []
            frontier = [(net, inverted)]
            visited = set()
            while frontier:
                current, parity = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for bit in outputs.get(current, []):
                    if bit.startswith("scan_out"):
                        sinks.append(("port", bit, parity))
                for instance, pin in design.loads.get(current, []):
                    cell = design.cells[instance][0]
                    if pin == "SCD":
                        sinks.append(("flop", instance, parity))
                    elif is_latch(cell) and pin == "D":
                        sinks.append(("latch", instance, parity))
                    elif pin.startswith("scan_in") and cell in self.designs:
                        sinks.append(("block", (instance, pin), parity))
                    elif is_passing(cell):
                        output = design.pin_net(instance, "Y" if "inv" in cell else "X")
                        if output is not None:
                            frontier.append((output, parity ^ ("inv" in cell)))
            where = elements[-1] if elements else "its input"
            if not sinks:
                raise Failure(f"chain {context} breaks after {length} flops, at {where}, which reaches no scan "
                              "input or port")
            if len(sinks) > 1:
                names = ", ".join(str(sink[1]) for sink in sinks[:4])
                raise Failure(f"chain {context} forks after {where} into {names}")
            kind, target, inverted = sinks[0]
            if kind == "port":
                return length, target, inverted, elements
            key = target if kind != "block" else target[0] + "/" + target[1]
            if key in seen:
                raise Failure(f"chain {context} loops at {key}")
            seen.add(key)
            if kind == "block":
                instance, pin = target
                block = design.cells[instance][0]
                inner, port, parity, _ = self.trace(block, pin, f"{context} in {instance}")
                length += inner
                inverted ^= parity
                elements.append(f"{instance}({pin} to {port}, {inner} flops)")
                net = design.pin_net(instance, port)
                if net is None:
                    raise Failure(f"chain {context}: {instance}/{port} is not connected")
                continue
            self.reached[name].add(target)
            if kind == "flop":
                length += 1
            elements.append(target)
            net = design.pin_net(target, "Q")
            if net is None:
                raise Failure(f"chain {context}: {target} has no Q connection")


def trace_chains(top, designs):
    tracer = ChainTracer(designs)
    module = designs[top].module
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise Failure(f"{top} has no scan_in or scan_out port")
    chains = []
    for bit in module.port_bits("scan_in"):
        index = int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0
        length, end, inverted, elements = tracer.trace(top, bit, bit)
        end_index = int(end[end.index("[") + 1:-1]) if "[" in end else 0
        if end_index != index:
            raise Failure(f"chain from {bit} ends at {end}")
        if length == 0:
            raise Failure(f"chain {bit} holds no flop")
        latches = [element for element in elements if element in designs[top].cells and
                   is_latch(designs[top].cells[element][0])]
        chains.append((index, length, inverted, latches, elements))
    chains.sort()
    if [chain[0] for chain in chains] != list(range(len(chains))):
        raise Failure(f"scan ports of {top} are not numbered 0 to {len(chains) - 1}")
    if len(module.port_bits("scan_out")) != len(chains):
        raise Failure(f"{top} has {len(chains)} scan inputs and {len(module.port_bits('scan_out'))} scan outputs")
    for name in designs:
        missed = tracer.scan_flops(name) - tracer.reached[name]
        if missed:
            raise Failure(f"{len(missed)} scan flops of {name} are on no chain from a scan input, "
                          f"first {sorted(missed)[0]}")
    return chains


# simulation

def cell_models(work):
    models = work / "cells.v"
    run(["yosys", "-q", "-l", str(work / "cells.log"), "-p",
         f"read_liberty -ignore_miss_func {need_file(CELL_LIBERTY, 'cell liberty')}; write_verilog -noattr {models}"],
         work / "cells_yosys.log", 300)
    return need_file(models, "cell models")


def srams(designs):
    used = sorted({cell for design in designs.values() for cell, _ in design.cells.values() if cell.startswith("RM_")})
    files = [SRAM_VERILOG / f"{sram}.v" for sram in used]
    if any("_1P_" in sram for sram in used):
        files.append(SRAM_VERILOG / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in sram for sram in used):
        files.append(SRAM_VERILOG / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return [need_file(path, "SRAM model") for path in files]


def simulate(level, netlists, designs, chains, work, report):
    cells = cell_models(work)
    lengths = work / "chains.hex"
    lengths.write_text("".join(f"{length:x}\n{int(inverted)}\n" for _, length, inverted, _, _ in chains))
    longest = max(chain[1] for chain in chains)
    binary = work / "obj" / "scan_shift_tb"
    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
               "+define+FUNCTIONAL", f"-GCHAINS={len(chains)}", "--top-module", "scan_shift_tb",
               "--Mdir", str(work / "obj"), "-o", "scan_shift_tb", "-CFLAGS", "-O1"]
    if level == "bafoussam_sched":
        command.append("+define+TOP_LEVEL")
    command += [str(path) for path in netlists]
    command += [str(cells), str(need_file(BENCHES / "sg13g2_slgcp_1.v", "clock gate model"))]
    command += [str(path) for path in srams(designs)]
    command.append(str(need_file(BENCHES / "scan_shift_tb.sv", "scan shift bench")))
    started = time.time()
    run(command, work / "verilator.log", int(os.environ.get("SCAN_SHIFT_BUILD_TIMEOUT", 3600)))
    report.add(f"verilator build {time.time() - started:.0f} s")

    # two random starts, so that a bit which depends on the start state shows up as unknown
    results = []
    for seed in (1, 2):
        log = work / f"shift_seed{seed}.log"
        started = time.time()
        run([str(binary), f"+chains={lengths}", f"+longest={longest}", f"+verilator+seed+{seed}",
             "+verilator+rand+reset+2"], log, int(os.environ.get("SCAN_SHIFT_RUN_TIMEOUT", 1800)))
        report.add(f"shift from random start {seed}: {time.time() - started:.0f} s")
        results.append(read_shift_log(log, len(chains)))
    return results


def read_shift_log(log, count):
    lines = pathlib.Path(log).read_text().splitlines()
    if not any(line == "SCAN SHIFT DONE" for line in lines):
        raise Failure(f"bench did not finish (see {log})")
    found = {}
    for line in lines:
        match = re.fullmatch(r"chain (\d+) length (\d+) cycles (\d+) compared (\d+) mismatches (\d+) first (-?\d+) "
                             r"signature ([0-9a-f]+)", line)
        if match:
            values = [int(value) for value in match.groups()[:6]]
            found[values[0]] = values[1:] + [match.group(7)]
        elif line.startswith("chain "):
            raise Failure(f"cannot read bench line '{line}' (see {log})")
    if sorted(found) != list(range(count)):
        raise Failure(f"bench reported chains {sorted(found)} of {count} (see {log})")
    return found


# a copy of a netlist with one pin of one scan flop tied
def rewire(netlist, work, pin, value, label):
    text = pathlib.Path(netlist).read_text()
    flops = sorted(set(re.findall(r"\n\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\(", text)))
    if not flops:
        raise Failure(f"self-test finds no scan flop in {netlist}")
    flop = flops[len(flops) // 2]
    start = text.index(flop + (" " if flop.startswith("\\") else ""))
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        raise Failure(f"self-test cannot find pin {pin} of {flop}")
    broken = work / f"{pathlib.Path(netlist).stem}_{label}.v"
    broken.write_text(text[:start] + statement + text[end:])
    return broken, flop.lstrip("\\")


def check(level, work, report, selftest=None):
    if level not in LEVELS:
        raise Failure(f"unknown level {level}")
    for tool in ("verilator", "yosys"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            raise Failure(f"{tool} not found")
    if selftest == "missing":
        os.environ["SCAN_SHIFT_CHANNEL"] = str(work / "none.v")
        report.add("bad input: no partition netlist")
    netlists = [final_netlist("sched_channel", "SCAN_SHIFT_CHANNEL", work, report)]
    if selftest in ("scan_data", "scan_enable"):
        netlists[0], flop = rewire(netlists[0], work, SELFTESTS[selftest][0], "1'b0", selftest)
        report.add(f"bad input: {SELFTESTS[selftest][1]} ({flop})")
    if level == "bafoussam_sched":
        netlists.append(final_netlist("bafoussam_sched", "SCAN_SHIFT_TOP", work, report))
    for netlist in netlists:
        report.add(f"netlist {netlist}")

    modules = {}
    for netlist in netlists:
        modules.update(read_netlist(netlist))
    for name in LEVELS[:LEVELS.index(level) + 1]:
        if name not in modules:
            raise Failure(f"no module {name} in {', '.join(str(path) for path in netlists)}")
    interfaces = cell_interfaces([CELL_VERILOG] + sorted(SRAM_VERILOG.glob("RM_IHPSG13_*_bm_bist.v")))
    interfaces.update({name: modules[name] for name in LEVELS if name in modules})
    designs = {name: Design(modules[name], interfaces) for name in LEVELS[:LEVELS.index(level) + 1]}

    chains = trace_chains(level, designs)
    report.add(f"{level}: {len(chains)} chains")
    report.add("chain  flops  lockup latches  inverted")
    for index, length, inverted, latches, _ in chains:
        report.add(f"{index:5d}  {length:5d}  {len(latches):14d}  {'yes' if inverted else 'no'}")

    results = simulate(level, netlists, designs, chains, work, report)
    report.add("chain  compared  mismatches (start 1, start 2)  first mismatch cycle")
    misses = []
    for index, length, _, _, _ in chains:
        first, second = results[0][index], results[1][index]
        report.add(f"{index:5d}  {first[2]:8d}  {first[3]:10d} {second[3]:10d}  {first[4]}")
        if first[0] != length or second[0] != length:
            raise Failure(f"bench shifted chain {index} as {first[0]} flops, netlist has {length}")
        if first[2] == 0:
            misses.append(f"chain {index} compared no cycle")
        elif first[3] or second[3]:
            kind = "unknown (depends on start state)" if first[5] != second[5] else "mismatch"
            misses.append(f"chain {index} {kind} from cycle {first[4] if first[3] else second[4]}")
    if misses:
        raise Failure(", ".join(misses))


# bad inputs for the self-test: the flop pin tied low, what it is, and the cause that the check must give
SELFTESTS = {
    "missing": (None, None, r"sched_channel netlist .* missing"),
    "scan_data": ("SCD", "one flop's scan data input tied low", r"breaks after"),
    "scan_enable": ("SCE", "one flop's scan enable tied low", r"mismatch|unknown"),
}


def main():
    selftest = os.environ.get("SCAN_SHIFT_SELFTEST")
    level = os.environ.get("SCAN_SHIFT_LEVEL", "sched_channel" if selftest else "bafoussam_sched")
    key = "scan_shift" if not selftest else f"scan_shift_selftest_{selftest}"
    report = Report(key)
    try:
        if selftest and selftest not in SELFTESTS:
            raise Failure(f"no self-test {selftest}, known: {', '.join(SELFTESTS)}")
        work = work_folder(key)
        check(level, work, report, selftest)
        if selftest:
            return report.finish("scan_shift passed on a bad input")
        return report.finish()
    except Failure as failure:
        if not selftest or selftest not in SELFTESTS:
            return report.finish(str(failure))
        report.add(f"scan_shift: FAIL {failure}")
        if not re.search(SELFTESTS[selftest][2], str(failure)):
            return report.finish("scan_shift failed on the bad input for another cause")
        return report.finish()
    except Exception as error:
        return report.finish(f"script error {type(error).__name__}: {error}")


if __name__ == "__main__":
    sys.exit(main())
