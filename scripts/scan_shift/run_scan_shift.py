#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w+$")
PLAIN_STORAGE = re.compile(r"^(DFF|DHL|DLL|SDFL)\w+$")
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")

# Pins that the shift does not read while SE is high. They are tied low in
# the simulated netlist, so a flop or clock gate whose SE is not high loses
# its pattern or its clock.
IGNORED_PINS = {"SDFH": "D", "ICG": "ENA"}

# Yosys leaves out the clock gates, whose Liberty model is a state table.
# The latch is open while CLK is low.
CLOCK_GATE = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable;
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, cwd):
    start = time.monotonic()
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout,
                                    env=environment)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} (log {log})")
    return time.monotonic() - start


def bit_names(name, ranges):
    if name not in ranges:
        return [name]
    first, last = ranges[name]
    step = -1 if first >= last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def constant_bits(width, base, digits):
    digits = digits.replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xz" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "x" if bits[0] in "xz" else "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def expression_bits(expression, ranges):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            return None
        bits = []
        for item in expression[1:-1].split(","):
            item_bits = expression_bits(item, ranges)
            if not item_bits:
                return None
            bits.extend(item_bits)
        return bits
    if expression.startswith("\\"):
        name = expression[1:]
        vector = re.fullmatch(r"(.+)\[\d+\]", name)
        if vector and vector.group(1) in ranges:
            return None
        return [name]
    constant = re.fullmatch(r"(\d+)'([bhdo])([0-9a-fA-F_xzXZ]+)", expression)
    if constant:
        return constant_bits(int(constant.group(1)), constant.group(2).lower(), constant.group(3))
    if re.fullmatch(r"[A-Za-z_][\w$]*\[\d+\]", expression):
        return [expression]
    if IDENTIFIER.fullmatch(expression):
        return bit_names(expression, ranges)
    return None


def is_constant(net):
    return net.startswith("1'b")


def read_text(path):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)


def read_modules(paths):
    modules = {}
    for path in paths:
        if not path.is_file():
            fail(f"netlist {path} is missing")
        text = read_text(path)
        odd = re.search(r"\\\S*[;,(){}]", text)
        if odd:
            fail(f"cannot parse the escaped name {odd.group(0)} in {path}")
        found = False
        for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            found = True
            modules[match.group(1)] = read_body(match.group(1), match.group(3), path)
        if not found:
            fail(f"no module in {path}")
    return modules


def read_body(name, body, path):
    ports = {}
    ranges = {}
    nets = set()
    statements = []
    assigns = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in DECLARATIONS:
            declaration = re.fullmatch(r"(\w+) (?:\[(\d+):(\d+)\] ?)?(.+)", statement)
            for net in declaration.group(4).split(","):
                net = net.strip().lstrip("\\")
                nets.add(net)
                if declaration.group(2):
                    ranges[net] = (int(declaration.group(2)), int(declaration.group(3)))
                if keyword in ("input", "output", "inout"):
                    ports[net] = keyword
            continue
        if keyword == "assign":
            assignment = re.fullmatch(r"assign (\S+) ?= ?(\S+)", statement)
            if not assignment:
                fail(f"cannot parse '{statement[:80]}' in module {name} of {path}")
            assigns.append((assignment.group(1), assignment.group(2)))
            continue
        instance = re.fullmatch(r"([A-Za-z_][\w$]*) (\\\S+|[A-Za-z_][\w$]*) ?\((.*)\)", statement)
        if not instance:
            fail(f"cannot parse '{statement[:80]}' in module {name} of {path}")
        statements.append(instance)

    # connections as lists of bit nets, most significant first
    instances = []
    for statement in statements:
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", statement.group(3)):
            bits = expression_bits(pin.group(2), ranges)
            if bits is None:
                fail(f"cannot parse .{pin.group(1)}({pin.group(2)}) of {statement.group(2)} in {name} of {path}")
            pins[pin.group(1)] = bits
        instances.append({"master": statement.group(1), "name": statement.group(2).lstrip("\\"), "pins": pins})
    assignments = []
    for target, source in assigns:
        target_bits = expression_bits(target, ranges)
        source_bits = expression_bits(source, ranges)
        if not target_bits or not source_bits or len(target_bits) != len(source_bits):
            fail(f"cannot parse 'assign {target} = {source}' in {name} of {path}")
        assignments.extend(zip(target_bits, source_bits))
    port_bits = {}
    for port, direction in ports.items():
        for bit in bit_names(port, ranges):
            port_bits[bit] = direction
    return {"ports": ports, "ranges": ranges, "nets": nets, "port_bits": port_bits, "instances": instances,
            "assignments": assignments, "file": path}


def count_flops(modules, name, cells, macros, seen=()):
    if name in seen:
        fail(f"module {name} instantiates itself")
    total = 0
    for instance in modules[name]["instances"]:
        master = instance["master"]
        if master in modules:
            total += count_flops(modules, master, cells, macros, seen + (name,))
        elif CELL.match(master):
            cells.add(master)
            if master.startswith("SDFH"):
                total += 1
        else:
            macros.add(master)
    return total


def flat_count(modules, name, count):
    total = count(name)
    for instance in modules[name]["instances"]:
        if instance["master"] in modules:
            total += flat_count(modules, instance["master"], count)
    return total


def read_cell_directions(path):
    directions = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", path.read_text(), re.S | re.M):
        pins = {}
        for port in re.finditer(r"^\s*(input|output)\s+(\w+)\s*[;,]", match.group(3), re.M):
            pins[port.group(2)] = port.group(1)
        for port in re.finditer(r"(input|output)\s+(\w+)\s*[,\n]", match.group(2)):
            pins[port.group(2)] = port.group(1)
        directions[match.group(1)] = pins
    return directions


def read_macro_directions(paths):
    directions = {}
    for path in paths:
        match = re.search(r"module\s+(\w+)\s*\((.*?)\);", path.read_text(), re.S)
        if not match:
            fail(f"no module header in {path}")
        pins = {}
        for port in re.finditer(r"(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)):
            pins[port.group(2)] = port.group(1)
        directions[match.group(1)] = pins
    return directions


class Netlist:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.traced = {}

    def pin_bits(self, instance, pin):
        master = instance["master"]
        count = len(instance["pins"][pin])
        if master in self.modules:
            names = bit_names(pin, self.modules[master]["ranges"])
            if len(names) != count:
                fail(f"pin {pin} of {instance['name']} has {len(names)} bits and {count} nets")
            return names
        if count > 1:
            return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]
        return [pin]

    def direction(self, master, pin):
        if master in self.modules:
            direction = self.modules[master]["ports"].get(pin)
        else:
            direction = self.directions.get(master, {}).get(pin)
        if direction is None:
            fail(f"no direction for pin {pin} of {master}")
        return direction

    def module_drivers(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for index, instance in enumerate(module["instances"]):
            for pin, nets in instance["pins"].items():
                if not nets or self.direction(instance["master"], pin) != "output":
                    continue
                for pin_bit, net in zip(self.pin_bits(instance, pin), nets):
                    if is_constant(net):
                        continue
                    if net in drivers:
                        fail(f"net {net} in {name} has two drivers")
                    drivers[net] = (index, pin_bit)
        for target, source in module["assignments"]:
            if target in drivers:
                fail(f"net {target} in {name} has two drivers")
            drivers[target] = (None, source)
        self.drivers[name] = drivers
        return drivers

    # each scan_out bit followed back through flops, buffers, inverters and
    # blocks to a scan_in bit
    def trace(self, name, output):
        key = (name, output)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[name]
        drivers = self.module_drivers(name)
        flops = 0
        inverters = 0
        net = output
        for _ in range(len(module["instances"]) + len(module["assignments"]) + 1):
            if module["port_bits"].get(net) == "input":
                self.traced[key] = (flops, inverters, net)
                return self.traced[key]
            if net not in drivers:
                raise ValueError(f"{output} of {name} reaches the undriven net {net}")
            index, pin_bit = drivers[net]
            if index is None:
                net = pin_bit
                continue
            instance = module["instances"][index]
            master = instance["master"]
            if master in self.modules:
                inner_flops, inner_inverters, head = self.trace(master, pin_bit)
                flops += inner_flops
                inverters += inner_inverters
                pin = re.sub(r"\[\d+\]$", "", head)
                net = ""
                if pin in instance["pins"]:
                    net = instance["pins"][pin][self.pin_bits(instance, pin).index(head)]
                if not net or is_constant(net):
                    raise ValueError(f"{head} of {instance['name']} in {name} is not driven")
                continue
            base = CELL.match(master).group(1) if CELL.match(master) else master
            if base.startswith("SDFH") and pin_bit == "QN":
                flops += 1
                source = "SI"
            elif BUFFER.match(base) and pin_bit == "Y":
                source = "A"
            elif INVERTER.match(base) and pin_bit == "Y":
                inverters += 1
                source = "A"
            else:
                raise ValueError(f"{output} of {name} passes through {master} {instance['name']} (pin {pin_bit})")
            nets = instance["pins"].get(source, [])
            if len(nets) != 1 or is_constant(nets[0]):
                raise ValueError(f"pin {source} of {instance['name']} in {name} is not driven")
            net = nets[0]
        raise ValueError(f"{output} of {name} runs in a loop")

    # Instances in the fan-in of the scan flops' SI, SE and CLK pins, the
    # clock gates' CLK and SE pins, the blocks and the needed outputs.
    def cone(self, name, outputs, needed_outputs):
        module = self.modules[name]
        drivers = self.module_drivers(name)
        kept = set()
        inputs = set()
        pending = list(outputs)
        for index, instance in enumerate(module["instances"]):
            master = instance["master"]
            if master in self.modules or master.startswith(("SDFH", "ICG")):
                kept.add(index)
                pending.extend(self.cone_inputs(instance))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or is_constant(net):
                continue
            seen.add(net)
            if module["port_bits"].get(net) == "input":
                inputs.add(net)
                continue
            if net not in drivers:
                continue
            index, pin_bit = drivers[net]
            if index is None:
                pending.append(pin_bit)
                continue
            instance = module["instances"][index]
            if instance["master"] in self.modules:
                needed_outputs[instance["master"]].add(pin_bit)
            if index not in kept:
                kept.add(index)
                pending.extend(self.cone_inputs(instance))
        return kept, inputs

    def cone_inputs(self, instance):
        master = instance["master"]
        nets = []
        for pin, pin_nets in instance["pins"].items():
            if self.direction(master, pin) == "output":
                continue
            if master in self.modules:
                needed = self.needed_inputs.get(master, set())
                nets.extend(net for bit, net in zip(self.pin_bits(instance, pin), pin_nets) if bit in needed)
            elif not any(master.startswith(kind) and pin == ignored for kind, ignored in IGNORED_PINS.items()):
                nets.extend(pin_nets)
        return nets

    def prune(self, top, chains):
        self.needed_inputs = {}
        needed_outputs = {name: set() for name in self.modules}
        needed_outputs[top] = {f"scan_out[{chain}]" for chain in range(chains)}
        order = []

        def visit(name):
            for instance in self.modules[name]["instances"]:
                if instance["master"] in self.modules and instance["master"] not in order:
                    visit(instance["master"])
            if name not in order:
                order.append(name)

        visit(top)
        kept = {}
        for _ in range(len(order) + 2):
            before = {name: len(bits) for name, bits in needed_outputs.items()}
            inputs_before = {name: len(bits) for name, bits in self.needed_inputs.items()}
            for name in order:
                kept[name], self.needed_inputs[name] = self.cone(name, needed_outputs[name], needed_outputs)
            after = {name: len(bits) for name, bits in needed_outputs.items()}
            if after == before and inputs_before == {name: len(bits) for name, bits in self.needed_inputs.items()}:
                return kept
        fail("the fan-in of the shift does not settle")

    def write(self, name, kept, handle):
        module = self.modules[name]
        ranges = module["ranges"]

        def net_text(net):
            if is_constant(net):
                return net
            vector = re.fullmatch(r"([A-Za-z_][\w$]*)\[\d+\]", net)
            if vector and vector.group(1) in ranges or IDENTIFIER.fullmatch(net):
                return net
            return f"\\{net} "

        ports = list(module["ports"])
        handle.write(f"module {name} ({', '.join(net_text(port) for port in ports)});\n")
        for port in ports:
            width = f" [{ranges[port][0]}:{ranges[port][1]}]" if port in ranges else ""
            handle.write(f"  {module['ports'][port]}{width} {net_text(port)};\n")
        used = set()
        lines = []
        for index in sorted(kept):
            instance = module["instances"][index]
            master = instance["master"]
            connections = []
            for pin, nets in instance["pins"].items():
                if any(master.startswith(kind) and pin == ignored for kind, ignored in IGNORED_PINS.items()):
                    nets = ["1'b0"]
                used.update(nets)
                texts = [net_text(net) for net in nets]
                if len(texts) > 1:
                    texts = ["{" + ", ".join(texts) + "}"]
                connections.append(f".{pin}({''.join(texts)})")
            instance_name = instance["name"]
            if instance_name in module["nets"]:
                instance_name += "_instance"
            lines.append(f"  {master} {net_text(instance_name)} ({', '.join(connections)});\n")
        vectors = set()
        for net in sorted(used - set(module["port_bits"])):
            if is_constant(net):
                continue
            vector = re.fullmatch(r"([A-Za-z_][\w$]*)\[\d+\]", net)
            if vector and vector.group(1) in ranges:
                vectors.add(vector.group(1))
            else:
                handle.write(f"  wire {net_text(net)};\n")
        for vector in sorted(vectors - set(ports)):
            handle.write(f"  wire [{ranges[vector][0]}:{ranges[vector][1]}] {vector};\n")
        for target, source in module["assignments"]:
            handle.write(f"  assign {net_text(target)} = {net_text(source)};\n")
        handle.writelines(lines)
        handle.write("endmodule\n\n")


def write_cell_models(cells, work, timeout):
    libraries = []
    for threshold in sorted({CELL.match(cell).group(2) for cell in cells}):
        for group in LIBERTY_GROUPS:
            found = sorted(path for path in LIBERTY.glob(f"asap7sc7p5t_{group}_{THRESHOLDS[threshold]}_TT_nldm_*.lib*")
                           if "FAKE" not in path.name)
            if len(found) != 1:
                fail(f"expected one {group} {THRESHOLDS[threshold]} TT library in {LIBERTY}, found {len(found)}")
            libraries.append(found[0])
    gates = sorted(cell for cell in cells if cell.startswith("ICG"))
    logic = sorted(cell for cell in cells if not cell.startswith(("ICG", "TAPCELL")))

    models = work / "cell_models.v"
    if models.exists():
        models.unlink()
    script = work / "cell_models.ys"
    script.write_text("\n".join([
        "read_liberty -ignore_miss_func " + " ".join(str(path) for path in libraries),
        "select -set used " + " ".join(logic),
        "delete @used %n",
        "check -assert",
        "opt_clean -purge",
        f"write_verilog -noattr {models}",
    ]) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "yosys.log", timeout, work)
    if not models.is_file():
        fail(f"yosys wrote no {models}")
    text = models.read_text()
    missing = [cell for cell in logic if not re.search(rf"^module {cell}\(", text, re.M)]
    if missing:
        fail(f"no Liberty model for {', '.join(missing[:5])}")
    text = "// generated by scripts/scan_shift/run_scan_shift.py from the ASAP7 TT Liberty files\n" + text
    for gate in gates:
        text += "\n" + CLOCK_GATE.format(name=gate)
    models.write_text(text)
    return models


def write_wrapper(modules, top, chains, path):
    ports = modules[top]["ports"]
    ranges = modules[top]["ranges"]
    for needed in ("scan_in", "scan_out", "scan_enable", "core_clk"):
        if needed not in ports:
            fail(f"{top} has no port {needed}")
    for port in ("scan_in", "scan_out"):
        if len(bit_names(port, ranges)) != chains:
            fail(f"{top} has {len(bit_names(port, ranges))} bits of {port}, not {chains}")
    held = {"core_clk": "clock", "scan_enable": "1'b1", "scan_mode": "1'b1", "scan_in": "scan_in",
            "scan_out": "scan_out", "core_rst_n": "1'b1", "csr_rst_n": "1'b1"}
    connections = []
    for port, direction in ports.items():
        width = len(bit_names(port, ranges))
        if port in held:
            connections.append(f"    .{port}({held[port]})")
        elif direction == "input":
            connections.append(f"    .{port}({width}'d0)")
        else:
            connections.append(f"    .{port}()")
    path.write_text("\n".join([
        "// generated by scripts/scan_shift/run_scan_shift.py",
        "module scan_shift_dut (",
        "  input  clock,",
        f"  input  [{chains - 1}:0] scan_in,",
        f"  output [{chains - 1}:0] scan_out",
        ");",
        f"  {top} u_top (",
        ",\n".join(connections),
        "  );",
        "endmodule",
    ]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, nargs="+", help="the level's netlist, then the netlists of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--macros", type=Path, default=ROOT / "rtl/macros")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan_shift")
    parser.add_argument("--pattern", type=int, default=0, help="pattern length in bits")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()

    for tool in ("yosys", "verilator", "make", "g++"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    netlists = [path.resolve() for path in args.netlist]
    modules = read_modules(netlists)
    if args.top not in modules:
        fail(f"no module {args.top} in {', '.join(str(path) for path in netlists)}")

    # scan flops, blocks counted once per instance
    cells = set()
    macros = set()
    flops = count_flops(modules, args.top, cells, macros)
    if flops < args.chains:
        fail(f"{flops} scan flops in {args.top} for {args.chains} chains")
    macro_models = []
    for macro in sorted(macros):
        model = args.macros.resolve() / f"{macro}.sv"
        if not model.is_file():
            fail(f"no model for {macro} in {args.macros}")
        macro_models.append(model)
    cell_models = write_cell_models(cells, work, args.timeout)
    wrapper = work / "scan_shift_dut.v"
    write_wrapper(modules, args.top, args.chains, wrapper)
    directions = read_cell_directions(cell_models)
    directions.update(read_macro_directions(macro_models))
    netlist = Netlist(modules, directions)

    # chains in the netlist
    failures = []
    traced = {}
    for chain in range(args.chains):
        try:
            chain_flops, inverters, head = netlist.trace(args.top, f"scan_out[{chain}]")
        except ValueError as error:
            failures.append(f"netlist: {error}")
            continue
        traced[chain] = chain_flops
        if head != f"scan_in[{chain}]":
            failures.append(f"netlist: scan_out[{chain}] of {args.top} starts at {head}")
        if inverters % 2:
            failures.append(f"netlist: chain {chain} of {args.top} passes through an odd number of inverters "
                            f"({inverters})")
    if len(traced) == args.chains and sum(traced.values()) != flops:
        failures.append(f"netlist: the traced chains hold {sum(traced.values())} flops, "
                        f"the netlist has {flops} SDFH flops")

    # the simulated netlist: the fan-in of the shift only
    kept = netlist.prune(args.top, args.chains)
    simulated = work / "scan_shift_netlist.v"
    with open(simulated, "w") as handle:
        handle.write("// generated by scripts/scan_shift/run_scan_shift.py from "
                     + ", ".join(str(path) for path in netlists) + "\n")
        for name in kept:
            netlist.write(name, kept[name], handle)
    plain = flat_count(modules, args.top,
                       lambda name: sum(1 for instance in modules[name]["instances"]
                                        if PLAIN_STORAGE.match(instance["master"])))
    kept_cells = flat_count(modules, args.top, lambda name: sum(
        1 for index in kept[name] if modules[name]["instances"][index]["master"] not in modules))
    all_cells = flat_count(modules, args.top, lambda name: sum(
        1 for instance in modules[name]["instances"] if instance["master"] not in modules))
    prepare_time = time.monotonic() - start

    # The bench tries every length up to the longest chain traced plus a
    # tenth and 64, and checks the whole pattern at the length found.
    longest = math.ceil(max(list(traced.values()) + [flops / args.chains]) * 1.1) + 64
    pattern = args.pattern or longest
    objects = work / "objects"
    if objects.exists():
        shutil.rmtree(objects)
    compile_time = run(["verilator", "--binary", "--timing", "-j", str(args.jobs),
                        "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0",
                        "-Wno-lint", "-Wno-style", "--Mdir", str(objects),
                        "--top-module", "scan_shift_tb", "-o", "scan_shift",
                        f"-GCHAINS={args.chains}", f"-GPATTERN={pattern}", f"-GLONGEST={longest}",
                        str(BENCH), str(wrapper), str(cell_models), str(simulated)]
                       + [str(path) for path in macro_models], work / "verilator.log", args.timeout, work)
    log = work / "simulation.log"
    simulate_time = run([str(objects / "scan_shift")], log, args.timeout, work)

    lines = log.read_text().splitlines()
    if "SCAN_SHIFT DONE" not in lines:
        fail(f"the bench ended without its report (log {log})")
    lengths = {}
    reported = set()
    run_cycles = 0
    for line in lines:
        if line.startswith("CYCLES "):
            run_cycles = int(line.split()[1])
        match = re.match(r"CHAIN (\d+) (.*)$", line)
        if not match:
            continue
        chain = int(match.group(1))
        print(f"{line} traced {traced.get(chain, 'none')}")
        found = re.fullmatch(r"length (\d+) inverted (\d) mismatches (\d+) matches (\d+)", match.group(2))
        if not found:
            failures.append(f"cannot read the report of chain {chain}")
            continue
        length, mismatches, matches = int(found.group(1)), int(found.group(3)), int(found.group(4))
        reported.add(chain)
        if mismatches:
            failures.append(f"chain {chain} gives {mismatches} of {pattern} bits wrong at its best length {length}")
            continue
        if matches != 1:
            failures.append(f"chain {chain} shows the pattern at {matches} lengths")
            continue
        lengths[chain] = length
        if chain in traced and length != traced[chain]:
            failures.append(f"chain {chain} shifts through {length} flops, the netlist has {traced[chain]}")
    missing = [chain for chain in range(args.chains) if chain not in reported]
    if missing:
        failures.append(f"no report for chains {missing}")
    total = sum(lengths.values())
    if len(lengths) == args.chains and total != flops:
        failures.append(f"the chains shift through {total} flops, the netlist has {flops} SDFH flops")
    seconds = (f"prepare {prepare_time:.0f} s, compile {compile_time:.0f} s, simulate {simulate_time:.0f} s, "
               f"{kept_cells} of {all_cells} cells simulated")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        fail(f"{len(failures)} failures; {seconds}")
    shortest, longest_found = min(lengths.values()), max(lengths.values())
    spread = f"{shortest}" if shortest == longest_found else f"{shortest} to {longest_found}"
    print(f"scan_shift: pass, {args.top}: {args.chains} chains of {spread} flops, {total} in all as in the netlist, "
          f"{plain} other flops and latches, {pattern}-bit pattern, {run_cycles} cycles at 100 MHz; {seconds}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
