#!/usr/bin/env python3
"""Compare the cluster's port trace on its gate-level netlist with the RTL on the old context store."""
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


def read_netlists(paths, work):
    """Copy each netlist without its physical-only cells, with every cell on the RVT twin's model, and list the
    modules that the netlists define and use. The threshold does not change a cell's function, and the kit
    models RVT cells alone."""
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, nargs="+",
                        help="the cluster's netlist, then the engine's, or any set that defines both")
    parser.add_argument("--out", default="build/rebank/gates", help="folder of the builds and runs")
    parser.add_argument("--legacy", default=str(rtl.LEGACY), help="folder of the old store's model")
    parser.add_argument("--test", default="workload", help="bench run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3, help="compile jobs")
    parser.add_argument("--threads", type=int, default=1, help="simulation threads of the gate-level bench")
    parser.add_argument("--build-timeout", type=int, default=5400, help="seconds for each build")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each simulation")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    out = (ROOT / arguments.out).resolve()
    try:
        for tool in ("verilator", "make", "g++"):
            if shutil.which(tool) is None:
                raise rtl.CheckError(f"{tool} is not installed")
        gates = out / "gates"
        gates.mkdir(parents=True, exist_ok=True)

        # netlists and the models of what they instantiate
        netlists = [path.resolve() for path in arguments.netlist]
        copies, defined, masters, removed = read_netlists(netlists, gates)
        for module in ("gse_cluster", "gse_engine"):
            if module not in defined:
                raise rtl.CheckError(f"no netlist defines {module}")
        cells = {master for master in masters if CELL.match(master)}
        macros = sorted(masters - cells)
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
        cell_files = [path for path in cell_files if path != sequential_file]

        # the two benches
        design = rtl.json.loads((ROOT / "designs" / "gse_cluster.json").read_text())
        bench = [ROOT / name for name in design["bench"]["files"]]
        hierarchy = gates / "hierarchy.vlt"
        write_changed(hierarchy, "`verilator_config\nhier_block -module \"gse_engine\"\n")
        gate_sources = macro_models + cell_files + [sequential_models, hierarchy] + copies + bench + CLUSTER_TRACE
        legacy_sources = [path for path in rtl.source_lists(Path(arguments.legacy).resolve())["legacy"]
                          if path.name not in ENGINE_TRACE]
        for path in gate_sources + legacy_sources:
            if not path.is_file():
                raise rtl.CheckError(f"missing source {path}")
        common = ["verilator", *rtl.VERILATOR_OPTIONS, "-Wno-SPECIFYIGN", "-j", str(arguments.jobs)]
        legacy_folder = out / f"legacy-{Path(arguments.legacy).resolve().name}"
        legacy_folder.mkdir(parents=True, exist_ok=True)
        legacy_command = [*common, "--Mdir", legacy_folder / "obj", *legacy_sources]
        gate_command = [*common, "--hierarchical", "--threads", str(arguments.threads), "--Mdir", gates / "obj",
                        *gate_sources]
        legacy_binary, _, _ = build("legacy", legacy_command, legacy_sources, legacy_folder, arguments.build_timeout)
        gate_binary, _, _ = build("gate-level", gate_command, netlists + gate_sources, gates,
                                  arguments.build_timeout)

        # the same run on both, then the port traces edge by edge
        failures = []
        legacy_result, legacy_code, legacy_trace = simulate("legacy", legacy_binary, legacy_folder / arguments.test,
                                                            arguments.test, arguments.seed, arguments.timeout)
        gate_result, gate_code, gate_trace = simulate("gate-level", gate_binary, gates / arguments.test,
                                                      arguments.test, arguments.seed, arguments.timeout)
        for name, result, code in (("legacy", legacy_result, legacy_code), ("gate-level", gate_result, gate_code)):
            if result["bench"] != "PASS" or code != 0:
                failures.append(f"the {name} run of {arguments.test} did not pass the bench (exit {code})")
        if legacy_result["legacy"]:
            failures.append(f"the legacy store saw {len(legacy_result['legacy'])} accesses that it cannot make")
        for trace in (legacy_trace, gate_trace):
            if not trace.is_file():
                raise rtl.CheckError(f"no trace {trace}")
        difference = rtl.first_difference(gate_trace, legacy_trace)
        if difference:
            cycle, port, gate_value, legacy_value = difference
            print(f"{arguments.test}: first difference at edge {cycle}, {port}: "
                  f"gate-level {gate_value}, legacy {legacy_value}")
            failures.append(f"the port traces of {arguments.test} differ from edge {cycle}")
        else:
            edges = gate_trace.read_text().rsplit("\n", 2)[-2].split()[0]
            print(f"{arguments.test}: port traces identical at all {edges} core_clk edges")

        if failures:
            for failure in failures:
                print(f"FAIL {failure}")
            return 1
        print(f"PASS {arguments.test}: gate-level port trace identical to the old store's")
        return 0
    except (rtl.CheckError, OSError, subprocess.SubprocessError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
