import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCHES = {
    "partition": ("cpr_tributary_reset_tb", ["fakeregfile_64x64"]),
    "top": ("cpr_reset_tb", ["fakeregfile_64x64", "fakeregfile_128x64"]),
}


def fail(message):
    print(f"FAIL reset_sim: {message}")
    print("RESET SIM FAIL")
    sys.exit(1)


def write_netlist(database, netlist, work):
    script = work / f"{netlist.stem}.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not netlist.is_file():
        fail(f"write_verilog from {database} stopped: {(result.stdout + result.stderr).strip()[-300:]}")


def simulation_copy(netlist, copy):
    # The kit has cell models in RVT only. The function does not depend on
    # the Vt, so the simulation netlist names every cell by its RVT twin.
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        fail(f"cannot read the netlist ({error})")
    copy.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
    return copy


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a level's final netlist.")
    parser.add_argument("level", choices=list(BENCHES))
    parser.add_argument("--netlist", help="default: 6_final.v in build/cpr_tributary or build/cpr")
    parser.add_argument("--odb", help="write the netlist from this database instead")
    parser.add_argument("--partition-netlist", default=ROOT / "build" / "cpr_tributary" / "6_final.v",
                        help="the partition's netlist, which the top instantiates")
    parser.add_argument("--work", required=True, help="folder for the netlists, the simulation and its log")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    bench, macros = BENCHES[arguments.level]
    design = "cpr_tributary" if arguments.level == "partition" else "cpr"

    # NETLISTS
    if arguments.odb:
        netlist = work / f"{design}.v"
        write_netlist(Path(arguments.odb).resolve(), netlist, work)
    else:
        netlist = Path(arguments.netlist or ROOT / "build" / design / "6_final.v")
    netlists = [simulation_copy(netlist, work / f"{design}_sim.v")]
    if arguments.level == "top":
        netlists.append(simulation_copy(arguments.partition_netlist, work / "cpr_tributary_sim.v"))

    # MODELS
    # The kit's four-state models, not its dff.v, which drops the unknown
    # state of its flops.
    cells = Path(arguments.platform) / "verilog" / "stdcell"
    models = sorted(cells.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [cells / "empty.v"]
    models += [ROOT / "rtl" / "sim" / f"{macro}.v" for macro in macros]
    if len(models) < 6 + len(macros) or not all(model.is_file() for model in models):
        fail(f"cell or macro models missing under {cells} or rtl/sim")

    # SIMULATION
    program = work / f"{bench}.vvp"
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-I", str(ROOT / "tb"), "-s", bench, "-o", str(program),
               str(ROOT / "tb" / f"{bench}.sv")]
    command += [str(path) for path in netlists + models]
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog stopped with code {result.returncode}, see {compile_log}")

    simulation_log = work / "simulation.log"
    try:
        result = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {arguments.timeout} s")
    simulation_log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if re.match(r"(PASS|FAIL|NOTE) ", line):
            print(line)
    verdicts = [line for line in lines if re.fullmatch(r"RESET SIM (PASS|FAIL)", line)]
    if not verdicts:
        fail(f"no verdict from the simulation, see {simulation_log}")
    print(verdicts[-1])
    sys.exit(0 if verdicts[-1] == "RESET SIM PASS" else 1)


main()
