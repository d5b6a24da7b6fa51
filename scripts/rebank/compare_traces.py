#!/usr/bin/env python3
"""Compare the cluster's port traces on the rebanked and on the old context store."""
import argparse
import collections
import filecmp
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
LEGACY = ROOT / "tb" / "legacy"
HOP_BOUND = 12
ENGINES = 6
ROW_BITS = 678

VERILATOR_OPTIONS = [
    "--cc", "--exe", "--main", "--build",
    "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--x-initial", "unique", "--x-assign", "unique",
    "--top-module", "gse_cluster_tb", "-o", "bench",
    "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
]


class CheckError(Exception):
    pass


def source_lists(legacy):
    design = json.loads((ROOT / "designs" / "gse_cluster.json").read_text())
    rtl = [ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    bank = ROOT / "rtl" / "gse_context_bank.sv"
    if bank not in rtl:
        raise CheckError("rtl/gse_context_bank.sv is not in the file list of designs/gse_cluster.json")
    models = [HERE / "clock_gate_cell.sv", ROOT / "rtl" / "macros" / "fakeregfile_128x64.sv"]
    trace = [HERE / "gse_cluster_trace.sv", HERE / "gse_engine_trace.sv", HERE / "cluster_trace_bind.sv",
             HERE / "engine_trace_bind.sv"]
    reference = models + [ROOT / "rtl" / "macros" / "fakeram7_128x64.sv"] + rtl + bench + trace
    legacy_store = [legacy / name for name in ("gse_legacy_ram_64x256.sv", "gse_legacy_context_store.sv",
                                               "gse_context_bank.sv", "gse_legacy_bind.sv")]
    legacy = models + [name for name in rtl if name != bank] + legacy_store + bench + trace
    for name in reference + legacy:
        if not name.is_file():
            raise CheckError(f"missing source {name}")

    # the bench build lets a second definition of a module pass with a warning
    for files in (reference, legacy):
        defined = collections.Counter(module for name in files
                                      for module in re.findall(r"^module\s+(\w+)", name.read_text(), re.M))
        twice = [module for module, count in defined.items() if count > 1]
        if twice:
            raise CheckError(f"modules defined twice in one build: {', '.join(twice)}")
    return {"reference": reference, "legacy": legacy}


def build(name, sources, folder, jobs):
    obj = folder / "obj"
    command = ["verilator", *VERILATOR_OPTIONS, "-j", str(jobs), "--Mdir", str(obj), *map(str, sources)]
    log = folder / "build.log"
    record = folder / "build.cmd"
    binary = obj / "bench"
    if (binary.is_file() and record.is_file() and record.read_text() == " ".join(command) + "\n"
            and all(path.stat().st_mtime < binary.stat().st_mtime for path in sources)):
        print(f"{name} bench is up to date in {folder}")
        return binary
    record.write_text(" ".join(command) + "\n")
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not (obj / "bench").is_file():
        raise CheckError(f"the {name} bench does not build, see {log}")
    return obj / "bench"


def start_run(binary, folder, test, seed):
    trace = folder / "trace"
    trace.mkdir(parents=True, exist_ok=True)
    for old in trace.iterdir():
        old.unlink()
    command = [str(binary), f"+verilator+seed+{seed}", f"+test={test}", "+period_ns=0.909", f"+trace_dir={trace}"]
    (folder / "run.cmd").write_text(" ".join(command) + "\n")
    handle = (folder / "run.log").open("w")
    return subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT), handle


def verdict(name, folder):
    text = (folder / "run.log").read_text()
    bench = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    legacy = [line for line in text.splitlines() if line.startswith("LEGACY FAIL")]
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
    return {"name": name, "bench": bench[-1] if bench else None, "legacy": legacy, "figures": figures,
            "errors": [line for line in text.splitlines() if line.startswith("BENCH FAIL")]}


def cycle_groups(path):
    """Yield (cycle, {index: (port, value)}) for each traced cycle, then (cycle, None) at the end line."""
    group = {}
    current = None
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 2 and fields[1] == "end":
                if current is not None:
                    yield current, group
                yield int(fields[0]), None
                return
            if len(fields) != 4:
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
            cycle = int(fields[0])
            if current is not None and cycle != current:
                yield current, group
                group = {}
            current = cycle
            group[int(fields[1])] = (fields[2], fields[3])
    raise CheckError(f"{path}: no end line, the run did not finish")


def first_difference(reference_path, legacy_path):
    """Return None for identical traces, else (cycle, port, reference value, legacy value)."""
    if filecmp.cmp(reference_path, legacy_path, shallow=False):
        for _ in cycle_groups(reference_path):
            pass
        return None
    state = {"reference": {}, "legacy": {}}
    streams = {"reference": cycle_groups(reference_path), "legacy": cycle_groups(legacy_path)}
    heads = {side: next(stream) for side, stream in streams.items()}
    while True:
        (cycle_a, group_a), (cycle_b, group_b) = heads["reference"], heads["legacy"]
        if group_a is None or group_b is None:
            if group_a is None and group_b is None and cycle_a == cycle_b:
                return None
            cycle = min(cycle_a, cycle_b)
            ends = {"reference": f"ends at {cycle_a}" if group_a is None else f"changes at {cycle_a}",
                    "legacy": f"ends at {cycle_b}" if group_b is None else f"changes at {cycle_b}"}
            return cycle, "end of trace", ends["reference"], ends["legacy"]
        cycle = min(cycle_a, cycle_b)
        changes = {"reference": group_a if cycle_a == cycle else {}, "legacy": group_b if cycle_b == cycle else {}}
        if changes["reference"] != changes["legacy"]:
            for side in changes:
                state[side].update(changes[side])
            index = min(index for index in set(changes["reference"]) | set(changes["legacy"])
                        if changes["reference"].get(index) != changes["legacy"].get(index))
            port = (state["reference"].get(index) or state["legacy"].get(index))[0]
            return (cycle, port, state["reference"].get(index, ("", "?"))[1],
                    state["legacy"].get(index, ("", "?"))[1])
        for side in changes:
            state[side].update(changes[side])
            if changes[side]:
                heads[side] = next(streams[side])


def compare(reference_folder, legacy_folder):
    names = sorted(path.name for path in reference_folder.glob("*.trace"))
    legacy_names = sorted(path.name for path in legacy_folder.glob("*.trace"))
    if not names:
        raise CheckError(f"no trace files in {reference_folder}")
    if names != legacy_names:
        raise CheckError(f"the runs traced different scopes: {names} and {legacy_names}")
    differences = []
    for name in names:
        difference = first_difference(reference_folder / name, legacy_folder / name)
        if difference:
            differences.append((difference[0], name.removesuffix(".trace"), *difference[1:]))
    differences.sort(key=lambda item: (item[0], item[1] != "gse_cluster_tb.dut", item[1]))
    return names, differences


def hop_figures(trace_folder):
    """Hops at the cluster's row ports, each split at the engine's issue of the request."""
    wanted = {"row_valid", "row_ready", "row_data", "row_req_valid", "row_req_ready", "row_req_data"}
    issues = collections.defaultdict(list)
    for engine in range(ENGINES):
        path = trace_folder / f"gse_cluster_tb.dut.u_engine_{engine}.issues"
        if not path.is_file():
            raise CheckError(f"missing {path}")
        lines = path.read_text().split("\n")
        if not any(line.endswith(" end") for line in lines):
            raise CheckError(f"{path}: no end line, the run did not finish")
        for line in lines:
            fields = line.split()
            if len(fields) == 2 and fields[1] != "end":
                issues[(engine, int(fields[1]))].append(int(fields[0]))

    values = {}
    outstanding = set()
    row_cycle = {}
    pointer = collections.Counter()
    hops = collections.Counter()
    to_issue = collections.Counter()
    to_transfer = collections.Counter()
    stale = 0
    first_requests = 0

    def transfers(cycle):
        nonlocal stale, first_requests
        for engine in range(ENGINES):
            if values["row_req_valid"] >> engine & values["row_req_ready"] >> engine & 1:
                slot = values["row_req_data"] >> (26 * engine + 20) & 63
                key = (engine, slot)
                row = row_cycle.pop(key, None)
                cycles = issues[key]
                while pointer[key] < len(cycles) and cycles[pointer[key]] < cycle:
                    pointer[key] += 1
                issue = cycles[pointer[key] - 1] if pointer[key] else None
                if row is not None and issue is not None and row < issue:
                    hops[cycle - row] += 1
                    to_issue[issue - row] += 1
                    to_transfer[cycle - issue] += 1
                else:
                    first_requests += 1
                outstanding.add(key)
            if values["row_valid"] >> engine & values["row_ready"] >> engine & 1:
                slot = values["row_data"] >> (ROW_BITS * engine + 672) & 63
                key = (engine, slot)
                if key in outstanding:
                    outstanding.discard(key)
                    row_cycle[key] = cycle
                else:
                    stale += 1

    last = None
    for cycle, group in cycle_groups(trace_folder / "gse_cluster_tb.dut.trace"):
        if last is not None and set(values) == wanted:
            for between in range(last + 1, cycle):
                transfers(between)
        if group is None:
            break
        for port, value in group.values():
            if port in wanted:
                if "x" in value.lower():
                    raise CheckError(f"{port} is unknown at cycle {cycle}")
                values[port] = int(value, 16)
        if set(values) == wanted:
            transfers(cycle)
        last = cycle
    if not hops:
        raise CheckError("no hop found in the trace")
    return {"hops": hops, "to_issue": to_issue, "to_transfer": to_transfer, "stale": stale,
            "first_requests": first_requests}


def spread(counter):
    return ", ".join(f"{value}: {count}" for value, count in sorted(counter.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/rebank/run", help="folder of the runs, relative to the checkout")
    parser.add_argument("--build", default="build/rebank/bench", help="folder of the two builds")
    parser.add_argument("--legacy", default=str(LEGACY), help="folder of the old store's model")
    parser.add_argument("--test", action="append", help="bench run, workload if none is given; may be repeated")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    start = time.monotonic()
    try:
        tests = arguments.test or ["workload"]
        sources = source_lists(Path(arguments.legacy).resolve())
        binaries = {}
        for name, files in sources.items():
            folder = ROOT / arguments.build / name
            if name == "legacy":
                folder = folder.with_name(f"legacy-{Path(arguments.legacy).resolve().name}")
            folder.mkdir(parents=True, exist_ok=True)
            binaries[name] = build(name, files, folder, arguments.jobs)
        built = time.monotonic()

        failures = []
        for test in tests:
            folders = {name: out / test / name for name in binaries}
            runs = {name: start_run(binary, folders[name], test, arguments.seed) for name, binary in binaries.items()}
            for name, (process, handle) in runs.items():
                try:
                    process.wait(timeout=arguments.timeout)
                except subprocess.TimeoutExpired:
                    for other, _ in runs.values():
                        other.kill()
                    raise CheckError(f"the {name} run of {test} timed out after {arguments.timeout} s")
                finally:
                    handle.close()

            results = {name: verdict(name, folder) for name, folder in folders.items()}
            for name, result in results.items():
                figures = result["figures"]
                print(f"{test} {name}: bench {result['bench'] or 'did not finish'}, "
                      f"hop_max_cycles {figures.get('hop_max_cycles', '-')}, "
                      f"expansions_per_kcycle {figures.get('expansions_per_kcycle', '-')}, "
                      f"cycles {figures.get('cycles', '-')}")
                for line in result["errors"][:5] + result["legacy"][:5]:
                    print(f"  {line}")
                if result["bench"] is None:
                    failures.append(f"the {name} run of {test} did not finish")
                if result["legacy"]:
                    failures.append(f"the legacy store saw {len(result['legacy'])} accesses in {test} that it cannot make")

            names, differences = compare(folders["reference"] / "trace", folders["legacy"] / "trace")
            if differences:
                cycle, scope, port, reference, legacy = differences[0]
                print(f"{test}: first difference at cycle {cycle}, {scope} {port}: reference {reference}, legacy {legacy}")
                failures.append(f"{test} traces differ in {len(differences)} of {len(names)} scopes from cycle {cycle}")
            else:
                print(f"{test}: traces identical in all {len(names)} scopes, every port at every core_clk edge")

            if test == "workload":
                hops = hop_figures(folders["reference"] / "trace")
                longest = max(hops["hops"])
                print(f"hop figures of the reference workload run: {sum(hops['hops'].values())} hops, "
                      f"longest {longest} cycles (bound {HOP_BOUND})")
                print(f"  hop cycles: {spread(hops['hops'])}")
                print(f"  row transfer to issue: {spread(hops['to_issue'])}")
                print(f"  issue to request transfer: {spread(hops['to_transfer'])}")
                print(f"  first requests of a query: {hops['first_requests']}, stale rows: {hops['stale']}")
                if longest > HOP_BOUND:
                    failures.append(f"longest hop {longest} cycles is above the bound of {HOP_BOUND}")

        print(f"time: build {built - start:.0f} s, runs and comparison {time.monotonic() - built:.0f} s")
        if failures:
            for failure in failures:
                print(f"FAIL {failure}")
            return 1
        print(f"PASS traces identical in {', '.join(tests)}")
        return 0
    except (CheckError, OSError, subprocess.SubprocessError, json.JSONDecodeError, KeyError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
