#!/usr/bin/env python3
"""Replay the old store's RTL run at the cluster's ports on the rebanked RTL and on the gate-level netlists."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import compare_traces as rtl

ROOT = rtl.ROOT
HERE = rtl.HERE
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = ROOT / "rtl" / "macros"
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^\s*(?:FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;[ \t]*\n?", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
THRESHOLD = re.compile(r"^(\s*\w+)_ASAP7_75t_(?:L|SL)(\s)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
SCOPE = "gse_cluster_tb.dut"
REPLAY = HERE / "gse_cluster_replay.sv"
REPLAY_SCOPE = "gse_cluster_replay.dut"
CLUSTER_TRACE = [HERE / "gse_cluster_trace.sv", HERE / "cluster_trace_bind.sv"]
ENGINE_TRACE = {"gse_engine_trace.sv", "engine_trace_bind.sv"}

# The kit models its flip-flops, latches and clock gates with user-defined
# primitives, which Verilator expands at every instance (1.3 GB for 10,000
# flip-flops), so these cells get behavioural models instead. Each model is
# checked against the kit's own model before the build.
SEQUENTIAL = {
    r"DFFHQNx\d": ["always @(posedge CLK) QN <= ~D;"],
    r"DFFHQx\d": ["always @(posedge CLK) Q <= D;"],
    r"DFFLQNx\d": ["always @(negedge CLK) QN <= ~D;"],
    r"DFFLQx\d": ["always @(negedge CLK) Q <= D;"],
    r"DFFASRHQNx\d": ["reg last_clock;",
                      "always @(CLK or RESETN or SETN) begin",
                      "  if (!SETN) QN <= 1'b0;",
                      "  else if (!RESETN) QN <= 1'b1;",
                      "  else if (CLK && !last_clock) QN <= ~D;",
                      "  last_clock = CLK;",
                      "end"],
    r"SDFHx\d": ["always @(posedge CLK) QN <= ~(SE ? SI : D);"],
    r"SDFLx\d": ["always @(negedge CLK) QN <= ~(SE ? SI : D);"],
    r"DHLx\d": ["always_latch if (CLK) Q = D;"],
    r"DLLx\d": ["always_latch if (!CLK) Q = D;"],
    r"ICGx\w+": ["reg enable;", "always_latch if (!CLK) enable = ENA | SE;", "assign GCLK = CLK & enable;"],
}


def tree_memory(pid):
    """Resident memory in bytes of a process and all its descendants, from /proc."""
    total = 0
    pending = [pid]
    while pending:
        current = pending.pop()
        try:
            status = Path(f"/proc/{current}/status").read_text()
            for task in Path(f"/proc/{current}/task").iterdir():
                pending.extend(int(child) for child in (task / "children").read_text().split())
        except OSError:
            continue
        found = re.search(r"^VmRSS:\s+(\d+) kB", status, re.M)
        total += int(found.group(1)) * 1024 if found else 0
    return total


def timed(command, log, timeout, cwd):
    """Run a command, return its exit code, wall seconds, and the peak resident memory in MB of its processes
    together, sampled every half second."""
    start = time.monotonic()
    peak = 0
    with log.open("w") as handle:
        process = subprocess.Popen(list(map(str, command)), cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        while process.poll() is None:
            if time.monotonic() - start > timeout:
                os.killpg(process.pid, 9)
                process.wait()
                raise rtl.CheckError(f"{Path(str(command[0])).name} timed out after {timeout} s, see {log}")
            peak = max(peak, tree_memory(process.pid))
            time.sleep(0.5)
    return process.returncode, time.monotonic() - start, peak / 2**20


def write_changed(path, text):
    """Write a generated file only when its text changes, so that the build is not repeated for nothing."""
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def read_netlists(paths, work, fault=None):
    """Copy each netlist without its physical-only cells, with every cell on the RVT twin's model, and list the
    modules that the netlists define and use. The threshold does not change a cell's function, and the kit
    models RVT cells alone. A fault is put into the netlist that defines gse_cluster."""
    defined = {}
    used = set()
    copies = []
    removed = 0
    folder = work / "netlists"
    folder.mkdir(parents=True, exist_ok=True)
    for index, path in enumerate(paths):
        if not path.is_file():
            raise rtl.CheckError(f"netlist {path} is missing")
        text = path.read_text()
        text, count = PHYSICAL_ONLY.subn("", text)
        removed += count
        used.update(master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS)
        text = THRESHOLD.sub(r"\1_ASAP7_75t_R\2", text)
        if fault and re.search(r"^\s*module\s+gse_cluster\s*\(", text, re.M):
            text = faulty_netlist(text, fault)
        modules = re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M)
        if not modules:
            raise rtl.CheckError(f"no module in {path}")
        for module in modules:
            if module in defined:
                raise rtl.CheckError(f"module {module} is defined in {defined[module]} and in {path}")
            defined[module] = path
        copy = folder / f"{index}_{path.name}"
        write_changed(copy, text)
        copies.append(copy)
    return copies, defined, used - set(defined), removed


def read_cell_ports():
    """Port lists of the kit's RVT cell models, and its model files."""
    files = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(files) != 5:
        raise rtl.CheckError(f"expected the five RVT model files in {CELL_MODELS}, found {len(files)}")
    ports = {}
    for path in files:
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", path.read_text(), re.M | re.S):
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            order = [port.strip() for port in match.group(2).split(",") if port.strip()]
            ports[match.group(1)] = [(port, directions[port]) for port in order]
    return files, ports


def sequential_body(cell):
    """Behavioural function of a sequential RVT cell, or None for a combinational one."""
    name = CELL.match(cell).group(1)
    for pattern, body in SEQUENTIAL.items():
        if re.fullmatch(pattern, name):
            return body
    return None


def write_sequential_models(cells, ports, path, suffix=""):
    lines = [f"// generated by scripts/rebank/gate_traces.py for the sequential cells of {CELL_MODELS}", ""]
    for cell in sorted(cells):
        pins = ports[cell]
        output = next(pin for pin, direction in pins if direction == "output")
        lines.append(f"module {cell}{suffix} ({', '.join(pin for pin, _ in pins)});")
        lines.extend(f"  {direction} {pin};" for pin, direction in pins)
        lines.append(f"  reg {output};")
        lines.extend(f"  {line}" for line in sequential_body(cell))
        lines.append("endmodule")
        lines.append("")
    write_changed(path, "\n".join(lines))


def check_sequential_models(cells, ports, kit_file, folder, jobs, timeout):
    """Simulate each behavioural model beside the kit's own model of the cell, from random inputs."""
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "sequential_behavioural.v"
    write_sequential_models(cells, ports, models, "_behavioural")
    lines = ["`timescale 1ns/1ps", "module sequential_check;", "  logic [63:0] data;", "  logic clock;",
             "  int errors;"]
    compares = []
    for index, cell in enumerate(sorted(cells)):
        pins = ports[cell]
        connections = []
        bit = 0
        for pin, direction in pins:
            if direction == "output":
                lines.append(f"  wire kit_{index};")
                lines.append(f"  wire own_{index};")
                continue
            if pin == "CLK":
                connections.append(".CLK(clock)")
            elif pin == "RESETN":
                connections.append(f".RESETN(data[{bit}] | data[{bit + 1}])")
                bit += 2
            elif pin == "SETN":
                connections.append(f".SETN(data[{bit}] | data[{bit + 1}] | data[{bit + 2}])")
                bit += 3
            else:
                connections.append(f".{pin}(data[{bit}])")
                bit += 1
        output = next(pin for pin, direction in pins if direction == "output")
        lines.append(f"  {cell} u_kit_{index} (.{output}(kit_{index}), {', '.join(connections)});")
        lines.append(f"  {cell}_behavioural u_own_{index} (.{output}(own_{index}), {', '.join(connections)});")
        compares.append(f"      if (step > 8 && kit_{index} !== own_{index}) begin\n"
                        f"        $display(\"SEQUENTIAL FAIL {cell} at step %0d: kit %b, behavioural %b\", step, "
                        f"kit_{index}, own_{index});\n        errors++;\n      end")
    lines += ["  initial begin", "    clock = 1'b0;", "    errors = 0;", "    for (int step = 0; step < 20000; step++) begin",
              "      data = {$urandom, $urandom};", "      #1;", *compares, "      clock = step[0];", "      #1;",
              *compares, "    end",
              "    $display(\"SEQUENTIAL %s %0d errors\", errors == 0 ? \"PASS\" : \"FAIL\", errors);",
              "    $finish;", "  end", "endmodule", ""]
    bench = folder / "sequential_check.sv"
    bench.write_text("\n".join(lines))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP",
               "-Wno-SPECIFYIGN", "-j", str(jobs), "--top-module", "sequential_check", "-o", "check",
               "--Mdir", folder / "obj", bench, models, kit_file]
    code, _, _ = timed(command, folder / "build.log", timeout, folder)
    if code != 0:
        raise rtl.CheckError(f"the check of the sequential models does not build, see {folder / 'build.log'}")
    code, _, _ = timed([folder / "obj" / "check", "+verilator+seed+1"], folder / "run.log", timeout, folder)
    text = (folder / "run.log").read_text()
    if code != 0 or "SEQUENTIAL PASS 0 errors" not in text:
        failures = [line for line in text.splitlines() if line.startswith("SEQUENTIAL FAIL")]
        raise rtl.CheckError(f"the behavioural models differ from the kit's: {'; '.join(failures[:3]) or text[-200:]}")


def build(name, command, sources, folder, timeout):
    """Build a bench unless the same command has built it from older sources."""
    binary = folder / "obj" / "bench"
    record = folder / "build.cmd"
    text = " ".join(map(str, command)) + "\n"
    if (binary.is_file() and record.is_file() and record.read_text() == text
            and all(path.stat().st_mtime < binary.stat().st_mtime for path in sources)):
        print(f"{name} bench is up to date in {folder}")
        return binary, None, None
    if binary.exists():
        binary.unlink()
    record.write_text(text)
    code, seconds, memory = timed(command, folder / "build.log", timeout, ROOT)
    if code != 0 or not binary.is_file():
        raise rtl.CheckError(f"the {name} bench does not build, see {folder / 'build.log'}")
    print(f"{name} bench built in {seconds:.0f} s, peak memory {memory:.0f} MB")
    return binary, seconds, memory


def simulate(name, binary, folder, test, seed, timeout):
    trace = folder / "trace"
    if trace.exists():
        shutil.rmtree(trace)
    trace.mkdir(parents=True)
    command = [binary, f"+verilator+seed+{seed}", f"+test={test}", "+period_ns=0.909", f"+trace_dir={trace}"]
    (folder / "run.cmd").write_text(" ".join(map(str, command)) + "\n")
    code, seconds, memory = timed(command, folder / "run.log", timeout, ROOT)
    result = rtl.verdict(name, folder)
    cycles = result["figures"].get("cycles", "-")
    print(f"{test} {name}: bench {result['bench'] or 'did not finish'}, exit {code}, cycles {cycles}, "
          f"{seconds:.0f} s, peak memory {memory:.0f} MB")
    for line in result["errors"][:5] + result["legacy"][:5]:
        print(f"  {line}")
    return result, code, trace / f"{SCOPE}.trace"


def port_directions():
    """Direction of each port of gse_cluster, from its RTL."""
    text = (ROOT / "rtl" / "gse_cluster.sv").read_text()
    header = text[text.index("module gse_cluster"):text.index(");")]
    directions = dict((name, direction) for direction, name in
                      re.findall(r"^\s*(input|output)\s+logic\s*(?:\[[^\]]+\])?\s*(\w+)", header, re.M))
    if len(directions) != 41:
        raise rtl.CheckError(f"expected 41 ports of gse_cluster, found {len(directions)}")
    return directions


def trace_ports(path):
    """Port name of each trace index, from the first edge of a trace, and the trace's end edge."""
    names = {}
    end = None
    for cycle, group in rtl.cycle_groups(path):
        if group is None:
            end = cycle
            break
        if cycle == 0:
            names.update((index, port) for index, (port, _) in group.items())
    return names, end


def reset_end(path):
    """First edge at which no register of the cluster is held in reset, from the reset pins and csr_phase of the
    legacy trace. The core reset pin is registered twice to the synchronizer output, once more to the domain
    reset, four times along the strip to the last engine's position, once in that engine's boundary register and
    once in the engine, so the last engine's logic leaves reset nine edges after the first edge that sees the pin
    high. The csr reset pin is registered twice on core_clk and twice on csr_clk, so the csr registers leave reset
    at the third csr_clk edge at or after the second core_clk edge that follows the pin's release."""
    values = {}
    core_rise = csr_rise = None
    csr_edges = []
    last = 0
    for cycle, group in rtl.cycle_groups(path):
        if values.get("csr_phase") == "1":
            csr_edges.extend(range(last + 1, cycle))
        if group is None:
            break
        values.update(group.values())
        last = cycle
        if core_rise is None and values.get("core_rst_n") == "1":
            core_rise = cycle
        if csr_rise is None and values.get("csr_rst_n") == "1":
            csr_rise = cycle
        if values.get("csr_phase") == "1":
            csr_edges.append(cycle)
        if core_rise is not None and csr_rise is not None and len(csr_edges) > 64:
            break
    if core_rise is None or csr_rise is None:
        raise rtl.CheckError(f"{path}: a reset pin never rises")
    if core_rise == 0 or csr_rise == 0:
        raise rtl.CheckError(f"{path}: a reset pin is high at edge 0, so the power-up state is never cleared")
    core_end = core_rise + 9
    later = [edge for edge in csr_edges if edge >= csr_rise + 2]
    if len(later) < 3:
        raise rtl.CheckError(f"{path}: csr_clk stops after the csr reset")
    csr_end = later[2]
    return max(core_end, csr_end), core_rise, csr_rise, core_end, csr_end


def write_stimulus(legacy_trace, inputs, path):
    """The legacy trace's lines of input ports, edge by edge."""
    lines = []
    for cycle, group in rtl.cycle_groups(legacy_trace):
        if group is None:
            break
        for index, (port, value) in sorted(group.items()):
            if port in inputs:
                lines.append(f"{cycle} {index} {value}\n")
    write_changed(path, "".join(lines))


def faulty_netlist(text, fault):
    """The top netlist with one bit of an output port inverted at the port, through a wrapper."""
    found = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", fault)
    if not found:
        raise rtl.CheckError(f"fault {fault!r} is not PORT or PORT[BIT]")
    port, bit = found.group(1), int(found.group(2) or 0)
    header = re.search(r"^(\s*module\s+)gse_cluster(\s*\()", text, re.M)
    if not header:
        raise rtl.CheckError("no module gse_cluster in the top netlist")
    body = text[header.start():text.index("endmodule", header.start())]
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;", body, re.M)
    widths = {name: (direction, bus or "") for direction, bus, name in declarations}
    if widths.get(port, ("",))[0] != "output":
        raise rtl.CheckError(f"fault {fault}: {port} is not an output of gse_cluster")
    bus = widths[port][1]
    width = int(bus[1:-1].split(":")[0]) + 1 if bus else 1
    if bit >= width:
        raise rtl.CheckError(f"fault {fault}: {port} has {width} bits")
    lines = [f"module gse_cluster ({', '.join(widths)});"]
    lines += [f"  {' '.join(filter(None, (direction, bus, name)))};" for name, (direction, bus) in widths.items()]
    lines.append(f"  wire {' '.join(filter(None, (bus, 'inner_' + port)))};")
    connections = [f".{name}({'inner_' if name == port else ''}{name})" for name in widths]
    lines.append(f"  gse_cluster_faulty u_faulty ({', '.join(connections)});")
    lines.append(f"  assign {port} = inner_{port} ^ {width}'d1 << {bit};")
    lines.append("endmodule")
    text = text[:header.start()] + header.group(1) + "gse_cluster_faulty" + header.group(2) + text[header.end():]
    return text + "\n" + "\n".join(lines) + "\n"


def replay(name, binary, folder, stimulus, edges, start, power_up, timeout):
    """Run a replay build from the recorded inputs. Power-up 0 starts every variable at 0, and random starts each
    at a random value of the given seed."""
    trace = folder / "trace"
    if trace.exists():
        shutil.rmtree(trace)
    trace.mkdir(parents=True)
    mode, seed = power_up
    command = [binary, f"+verilator+rand+reset+{2 if mode == 'random' else 0}", f"+verilator+seed+{seed}",
               f"+stimulus={stimulus}", f"+edges={edges}", f"+assert_from={start}", "+period_ns=0.909",
               f"+trace_dir={trace}"]
    (folder / "run.cmd").write_text(" ".join(map(str, command)) + "\n")
    code, seconds, memory = timed(command, folder / "run.log", timeout, ROOT)
    text = (folder / "run.log").read_text()
    done = f"REPLAY DONE {edges} edges" in text
    print(f"replay {name}: "
          f"{'finished' if done else 'did not finish'}, exit {code}, {seconds:.0f} s, peak memory {memory:.0f} MB")
    if code != 0 or not done:
        for line in [line for line in text.splitlines() if "%Error" in line][:3]:
            print(f"  {line}")
        return None
    return trace / f"{REPLAY_SCOPE}.trace"


# Payloads are compared only while their valid is high, since the registers
# behind them have no reset and hold power-up values until their first load.
PAYLOADS = {
    "result_id": ("result_valid", 16),
    "result_index": ("result_valid", 320),
    "result_distance": ("result_valid", 112),
    "axil_bresp": ("axil_bvalid", 2),
    "axil_rdata": ("axil_rvalid", 32),
    "axil_rresp": ("axil_rvalid", 2),
    "row_req_data": ("row_req_valid", 26),
}


def shown(state, port, payloads):
    """The value of a port that the comparison sees: a payload with each lane's valid low reads as 0."""
    value = state.get(port)
    if value is None or port not in payloads:
        return value
    valid_port, lane_bits = payloads[port]
    valid = int(state.get(valid_port, "0"), 16)
    data = int(value, 16)
    kept = 0
    for lane in range(valid.bit_length()):
        if valid >> lane & 1:
            kept |= data & ((1 << lane_bits) - 1) << lane * lane_bits
    return f"{kept:x}"


def compare_replay(replay_trace, legacy_trace, start, inputs, payloads, ignored=frozenset()):
    """Compare input ports at every edge and output ports from the start edge on. Returns the first difference
    (edge, port, replay value, legacy value) or None, and the first edge from which the outputs agree at every
    edge up to the start edge."""
    states = ({}, {})
    streams = (rtl.cycle_groups(replay_trace), rtl.cycle_groups(legacy_trace))
    heads = [next(stream) for stream in streams]
    agree_from = None
    start_seen = False
    while True:
        ended = [group is None for _, group in heads]
        if all(ended):
            ends = [cycle for cycle, _ in heads]
            if ends[0] != ends[1]:
                return (min(ends), "end of trace", f"ends at {ends[0]}", f"ends at {ends[1]}"), agree_from
            return None, agree_from
        cycle = min(heads[side][0] for side in (0, 1) if not ended[side])
        if not start_seen and start <= cycle:
            cycle = start
        start_seen = start_seen or cycle >= start
        for side in (0, 1):
            if not ended[side] and heads[side][0] == cycle:
                states[side].update(heads[side][1].values())
                heads[side] = next(streams[side])

        # the states hold from this edge to the next change
        ports = sorted(set(states[0]) | set(states[1]))
        for port in ports:
            if port in inputs and states[0].get(port) != states[1].get(port):
                return (cycle, port, states[0].get(port), states[1].get(port)), agree_from
        differing = [port for port in ports if port not in inputs and port not in ignored
                     and shown(states[0], port, payloads) != shown(states[1], port, payloads)]
        if cycle < start:
            agree_from = None if differing else (cycle if agree_from is None else agree_from)
        elif differing:
            port = differing[0]
            return (cycle, port, shown(states[0], port, payloads), shown(states[1], port, payloads)), agree_from
        elif agree_from is None:
            agree_from = cycle


def report(name, difference, agree_from, start, end):
    if difference:
        edge, port, replay_value, legacy_value = difference
        print(f"  {name}: first difference at edge {edge}, {port}: replay {replay_value}, legacy {legacy_value}")
        return f"the {name} port trace differs from the legacy one at edge {edge} ({port})"
    print(f"  {name}: identical at edges {start} to {end - 1} ({end - start} edges), {start} edges skipped, "
          f"outputs agree from edge {agree_from}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, nargs="+",
                        help="the cluster's netlist, then the engine's, or any set that defines both")
    parser.add_argument("--out", default="build/rebank/gates", help="folder of the builds and runs")
    parser.add_argument("--legacy", default=str(rtl.LEGACY), help="folder of the old store's model")
    parser.add_argument("--test", action="append", help="bench run, workload if none is given; may be repeated")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-seeds", type=int, nargs="*", default=[1, 2],
                        help="seeds of the replays from a random power-up state")
    parser.add_argument("--fault", help="invert this output bit of the top netlist at its port, as PORT[BIT]")
    parser.add_argument("--jobs", type=int, default=3, help="compile jobs")
    parser.add_argument("--threads", type=int, default=1, help="simulation threads of the gate-level bench")
    parser.add_argument("--build-timeout", type=int, default=5400, help="seconds for each build")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each simulation")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    out = (ROOT / arguments.out).resolve()
    start_time = time.monotonic()
    try:
        for tool in ("verilator", "make", "g++"):
            if shutil.which(tool) is None:
                raise rtl.CheckError(f"{tool} is not installed")
        gates = out / "gates"
        if arguments.fault:
            gates = out / ("gates-fault-" + re.sub(r"\W+", "-", arguments.fault).strip("-"))
        gates.mkdir(parents=True, exist_ok=True)

        # netlists and the models of what they instantiate
        netlists = [path.resolve() for path in arguments.netlist]
        copies, defined, masters, removed = read_netlists(netlists, gates, arguments.fault)
        for module in ("gse_cluster", "gse_engine"):
            if module not in defined:
                raise rtl.CheckError(f"no netlist defines {module}")
        cells = {master for master in masters if CELL.match(master)}
        macros = sorted(masters - cells - {"gse_cluster_faulty"})
        macro_models = [MACRO_MODELS / f"{macro}.sv" for macro in macros]
        missing = [macro for macro, model in zip(macros, macro_models) if not model.is_file()]
        if missing:
            raise rtl.CheckError(f"no model in {MACRO_MODELS} for {', '.join(missing)}")
        cell_files, cell_ports = read_cell_ports()
        unmodelled = sorted(cell for cell in cells if f"{CELL.match(cell).group(1)}_ASAP7_75t_R" not in cell_ports)
        if unmodelled:
            raise rtl.CheckError(f"no model in {CELL_MODELS} for {', '.join(unmodelled)}")
        sequential_file = next(path for path in cell_files if "_SEQ_" in path.name)
        sequential = {f"{CELL.match(cell).group(1)}_ASAP7_75t_R" for cell in cells}
        sequential &= set(re.findall(r"^module\s+(\w+)", sequential_file.read_text(), re.M))
        unmodelled = sorted(cell for cell in sequential if not sequential_body(cell))
        if unmodelled:
            raise rtl.CheckError(f"no behavioural model for {', '.join(unmodelled)}")
        sequential_models = gates / "sequential_cells.v"
        write_sequential_models(sequential, cell_ports, sequential_models)
        check_sequential_models(sequential, cell_ports, sequential_file, gates / "sequential_check", arguments.jobs,
                                arguments.build_timeout)
        print(f"netlists: {', '.join(str(path) for path in netlists)}")
        print(f"  {len(cells)} cell types, {len(sequential)} of them sequential and checked against the kit's models, "
              f"macros {', '.join(macros)}, {removed} physical-only cells left out")
        if arguments.fault:
            print(f"  fault: {arguments.fault} inverted at the port of gse_cluster")

        # With scan inserted, scan_out carries the last flip-flop of each chain in
        # operation, while the RTL holds it low. The chains are checked by the
        # scan shift simulation instead.
        ignored = set()
        if any(CELL.match(cell).group(1).startswith("SDF") for cell in cells):
            ignored.add("scan_out")
            print("  scan_out not compared at gate level, since the netlists have scan flip-flops")
        cell_files = [path for path in cell_files if path != sequential_file]

        # legacy bench, whose trace holds every port of the cluster at every edge
        legacy_path = Path(arguments.legacy).resolve()
        lists = rtl.source_lists(legacy_path)
        legacy_sources = [path for path in lists["legacy"] if path.name not in ENGINE_TRACE]
        common = ["verilator", *rtl.VERILATOR_OPTIONS, "-Wno-SPECIFYIGN", "-j", str(arguments.jobs)]
        legacy_folder = out / f"legacy-{legacy_path.name}"
        legacy_folder.mkdir(parents=True, exist_ok=True)
        legacy_binary, _, _ = build("legacy", [*common, "--Mdir", legacy_folder / "obj", *legacy_sources],
                                    legacy_sources, legacy_folder, arguments.build_timeout)

        # replay harness on the rebanked RTL and on the netlists
        options = list(common)
        at = options.index("--top-module")
        options[at:at + 2] = ["--top-module", "gse_cluster_replay"]
        bench = {ROOT / name for name in rtl.json.loads((ROOT / "designs" / "gse_cluster.json").read_text())
                 ["bench"]["files"]}
        rtl_sources = [path for path in lists["reference"] if path not in bench and path.name not in ENGINE_TRACE]
        rtl_sources.append(REPLAY)
        rtl_folder = out / "rtl-replay"
        rtl_folder.mkdir(parents=True, exist_ok=True)
        rtl_binary, _, _ = build("rtl replay", [*options, "--Mdir", rtl_folder / "obj", *rtl_sources],
                                 rtl_sources, rtl_folder, arguments.build_timeout)
        hierarchy = gates / "hierarchy.vlt"
        write_changed(hierarchy, "`verilator_config\nhier_block -module \"gse_engine\"\n")
        gate_sources = (macro_models + cell_files + [sequential_models, hierarchy] + copies + CLUSTER_TRACE
                        + [REPLAY])
        for path in gate_sources:
            if not path.is_file():
                raise rtl.CheckError(f"missing source {path}")
        gate_binary, _, _ = build("gate-level replay", [*options, "--hierarchical", "--threads",
                                                        str(arguments.threads), "--Mdir", gates / "obj",
                                                        *gate_sources],
                                  netlists + gate_sources, gates, arguments.build_timeout)

        directions = port_directions()
        inputs = {port for port, direction in directions.items() if direction == "input"}
        power_ups = [("zero", arguments.seed)] + [("random", seed) for seed in arguments.random_seeds]
        failures = []
        for test in arguments.test or ["workload"]:

            # legacy run, its stimulus and the first compared edge
            legacy_result, legacy_code, legacy_trace = simulate("legacy", legacy_binary, legacy_folder / test, test,
                                                                arguments.seed, arguments.timeout)
            if legacy_result["bench"] != "PASS" or legacy_code != 0:
                failures.append(f"the legacy run of {test} did not pass the bench (exit {legacy_code})")
                continue
            if legacy_result["legacy"]:
                failures.append(f"the legacy store saw {len(legacy_result['legacy'])} accesses in {test} that it "
                                f"cannot make")
            names, end = trace_ports(legacy_trace)
            if set(names.values()) != set(directions) - {"core_clk"}:
                raise rtl.CheckError("the legacy trace does not hold every port of gse_cluster")
            start, core_rise, csr_rise, core_end, csr_end = reset_end(legacy_trace)
            stimulus = out / f"{test}.stimulus"
            write_stimulus(legacy_trace, inputs, stimulus)
            print(f"{test} reset: core_rst_n high from edge {core_rise}, out of reset in every engine from edge "
                  f"{core_end}, csr_rst_n high from edge {csr_rise}, csr registers out of reset from edge {csr_end}")
            print(f"{test}: outputs compared from edge {start} to {end - 1}, {start} edges skipped")

            # replays from each power-up state, then the traces edge by edge
            for name, binary, folder in (("rtl", rtl_binary, rtl_folder), ("gate-level", gate_binary, gates)):
                for mode, seed in power_ups:
                    label = f"{test} {name} {mode}" + (f" {seed}" if mode == "random" else "")
                    run_folder = folder / f"{test}-{mode}-{seed}"
                    trace = replay(label, binary, run_folder, stimulus, end, start, (mode, seed), arguments.timeout)
                    if trace is None:
                        failures.append(f"the {label} replay did not finish, see {run_folder / 'run.log'}")
                        continue
                    difference, agree_from = compare_replay(trace, legacy_trace, start, inputs, PAYLOADS,
                                                            ignored if name == "gate-level" else set())
                    failure = report(label, difference, agree_from, start, end)
                    if failure:
                        failures.append(failure)

        print(f"time: {time.monotonic() - start_time:.0f} s")
        if failures:
            for failure in failures:
                print(f"FAIL {failure}")
            return 1
        print(f"PASS {', '.join(arguments.test or ['workload'])}: port traces of the rebanked RTL and the netlists "
              f"identical to the old store's from the end of the first reset")
        return 0
    except (rtl.CheckError, OSError, subprocess.SubprocessError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
