#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
BENCH = Path(__file__).resolve().parent / "reset_sim_tb.sv"

# yosys needs the clock gate cell as a black box; Icarus gets the kit's model
CLOCK_GATE_BOX = """(* blackbox *)
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
endmodule
"""


def fail(message):
    print(f"reset_sim: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, cwd):
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} (log {log})")
    return time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--work", type=Path, default=ROOT / "build/reset_sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if not CELL_MODELS.is_file():
        fail(f"clock gate model {CELL_MODELS} is missing")
    rtl = args.rtl.resolve()
    sources = sorted(rtl.glob("*.sv")) + sorted((rtl / "macros").glob("*.sv"))
    if not any(source.name == "gse_cluster.sv" for source in sources):
        fail(f"no gse_cluster.sv in {args.rtl}")

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    box = work / "clock_gate_box.v"
    box.write_text(CLOCK_GATE_BOX)
    plain = work / "gse_cluster_plain.v"
    if plain.exists():
        plain.unlink()

    # plain Verilog that Icarus reads: processes only, so reset muxes stay
    # ternaries and no register or memory gets an initial value
    script = work / "plain.ys"
    script.write_text("\n".join([
        f"read_verilog -sv {box}",
        "read_slang --keep-hierarchy --top gse_cluster " + " ".join(str(source) for source in sources),
        "hierarchy -top gse_cluster",
        "proc",
        "pmuxtree",
        "bmuxmap",
        "demuxmap",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {plain}",
    ]) + "\n")
    os.environ["TMPDIR"] = "/tmp"
    convert_time = run(["yosys", "-q", "-l", str(work / "yosys.log"), "-s", str(script)], work / "yosys.out", args.timeout, work)
    text = plain.read_text()
    if re.search(r"^\s*initial\b", text, re.MULTILINE):
        fail(f"{plain} gives a register an initial value")

    compiled = work / "reset_sim.vvp"
    compile_time = run(["iverilog", "-g2012", "-o", str(compiled), "-s", "reset_sim_tb",
                        str(BENCH), str(plain), str(CELL_MODELS)], work / "iverilog.log", args.timeout, work)

    log = work / "vvp.log"
    simulate_time = run(["vvp", "-n", str(compiled), f"+seed={args.seed}"], log, args.timeout, work)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("FAIL", "SEGMENT", "RESET ", "UNKNOWN", "PORTS", "TOTALS")):
            print(line)
    totals = [line for line in lines if line.startswith("TOTALS")]
    verdict = [line for line in lines if line.startswith("RESET_SIM ")]
    if not totals or not verdict:
        fail(f"the bench ended without its verdict (log {log})")
    assertions = [line for line in lines if line.startswith("ERROR")]
    seconds = f"convert {convert_time:.0f} s, compile {compile_time:.0f} s, simulate {simulate_time:.0f} s"
    if verdict[-1] != "RESET_SIM PASS":
        fail(f"{verdict[-1].split()[-1]} failed checks (unknown control outputs, ports without a transfer, engine port rules), "
             f"{len(assertions)} RTL assertions failed; {seconds}")
    if assertions:
        fail(f"{len(assertions)} RTL assertions failed, the first {assertions[0]}; {seconds}")
    print(f"reset_sim: pass, no control output unknown after power-up and after each reset, engine port rules held, "
          f"csr reset stages low at every double csr_clk pulse; "
          f"{totals[-1][len('TOTALS '):]}; {seconds}")


if __name__ == "__main__":
    main()
