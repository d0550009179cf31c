import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import openroad

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
TOP_CHAINS = 4
PARTITIONS = 4
CHAIN_LINE = re.compile(r"^(\d+)\s+(\d+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+(odd|even)\s")


def fail(message):
    print(f"SCAN FLUSH FAIL {message}")
    sys.exit(1)


def read_chain_report(path, count=CHAINS):
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the chain report ({error})")
    for line in lines:
        match = CHAIN_LINE.match(line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), 1 if match.group(3) == "odd" else 0)
    if sorted(chains) != list(range(count)):
        fail(f"{path} lists chains {sorted(chains)}, wanted 0 to {count - 1}")
    return chains


def scan_input_load(net, depth=0):
    """Return the one SI pin that a net reaches, directly or through buffers."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            loads.append(iterm)
        elif iterm.getInst().getMaster().getName().startswith("BUF") and depth < 32:
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found = scan_input_load(output.getNet(), depth + 1)
                    if found is not None:
                        loads.append(found)
    return loads[0] if len(loads) == 1 else None


def break_chain(block, chain):
    """Take the second flop of a chain off the first one, so the chain is one flop short."""
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    first = scan_input_load(scan_in.getNet()) if scan_in is not None else None
    second = scan_input_load(first.getInst().findITerm("QN").getNet()) if first is not None else None
    if second is None:
        fail(f"chain {chain} cannot be followed to its second flop, so it cannot be broken")
    second.disconnect()
    second.connect(scan_in.getNet())
    print(f"NOTE broken chain {chain}: {second.getInst().getName()}/SI moved from"
          f" {first.getInst().getName()}/QN to scan_in[{chain}]")


def top_chains(top_report, partition_report):
    """Chains 0 to 3 from the top's report, and chain 4 + 8p + i from chain i of the partition's.

    The top adds a buffer path and a lockup latch to a partition's chain,
    neither of which inverts or takes a cycle."""
    chains = read_chain_report(top_report, TOP_CHAINS)
    partition = read_chain_report(partition_report, CHAINS)
    for p in range(PARTITIONS):
        for i in range(CHAINS):
            chains[TOP_CHAINS + CHAINS * p + i] = partition[i]
    return chains


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of the stitched partition or top netlist.")
    parser.add_argument("--level", choices=["partition", "top"], default="partition")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True, help="chain report written by the level's stitch script")
    parser.add_argument("--partition-report", help="the partition's chain report, for the top")
    parser.add_argument("--partition-netlist", help="the partition's final netlist, for the top")
    parser.add_argument("--bench", help="scan testbench, tb/<level>_scan_tb.sv by default")
    parser.add_argument("--work", required=True, help="folder for the netlist, the simulation and its log")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--break-chain", type=int, help="rewire one SI net of this chain, to see the flush fail")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    top = arguments.level == "top"
    design_name = "cpr" if top else "cpr_tributary"
    bench = Path(arguments.bench) if arguments.bench else ROOT / "tb" / f"{design_name}_scan_tb.sv"
    sources = [bench, ROOT / "tb" / "cpr_scan_flush.sv"]
    if top:
        if not arguments.partition_report or not arguments.partition_netlist:
            fail("the top needs --partition-report and --partition-netlist")
        chains = top_chains(arguments.report, arguments.partition_report)
        sources.append(ROOT / "rtl" / "sim" / "fakeregfile_128x64.v")
    else:
        chains = read_chain_report(arguments.report)
    sources.append(ROOT / "rtl" / "sim" / "fakeregfile_64x64.v")
    netlists = [Path(arguments.partition_netlist)] if top else []
    missing = [str(source) for source in sources + netlists if not source.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")
    models = sorted((Path(arguments.platform) / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    models.append(Path(arguments.platform) / "verilog" / "stdcell" / "empty.v")
    if len(models) < 6 or not all(model.is_file() for model in models):
        fail(f"cell models missing under {arguments.platform}")

    # NETLIST
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    if arguments.break_chain is not None:
        break_chain(block, arguments.break_chain)
    netlist = work / f"{design_name}_scan.v"
    design.evalTclString(f"write_verilog {netlist}")

    # The kit has cell models in RVT only. The function does not depend on
    # the Vt, so the simulation netlists name every cell by its RVT twin.
    simulated = []
    for source, target in [(netlist, f"{design_name}_scan_sim.v")] + \
            [(partition, "cpr_tributary_sim.v") for partition in netlists]:
        (work / target).write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", source.read_text()))
        simulated.append(work / target)

    # SIMULATION
    program = work / f"{design_name}_scan_tb.vvp"
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-I", str(ROOT / "tb"), "-s", f"{design_name}_scan_tb", "-o", str(program)] + \
        [str(source) for source in sources + simulated + models]
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog stopped with code {result.returncode}, see {compile_log}")

    plusargs = []
    for chain, (length, parity) in sorted(chains.items()):
        plusargs += [f"+chain{chain}_length={length}", f"+chain{chain}_parity={parity}"]
    simulation_log = work / "simulation.log"
    try:
        result = subprocess.run(["vvp", "-n", str(program)] + plusargs, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {arguments.timeout} s")
    simulation_log.write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("SCAN FLUSH MISMATCH"):
            print(line)
    verdicts = [line for line in result.stdout.splitlines() if re.match(r"SCAN FLUSH (PASS|FAIL)", line)]
    if not verdicts:
        fail(f"no verdict from the simulation, see {simulation_log}")
    print(verdicts[-1])
    sys.exit(0 if verdicts[-1].startswith("SCAN FLUSH PASS") else 1)


main()
