import argparse
import os
from pathlib import Path

import openroad

ROOT = Path(__file__).resolve().parent.parent


def scan_input(net):
    loads = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
    return loads[0] if len(loads) == 1 else None


def port_load(net):
    """Return the pin on a chain's last net that leads to its scan_out port."""
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out["):
            return bterm
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None and port_load(output.getNet()):
                    return iterm
    return None


def chain_flops(block, chain):
    flops = []
    load = scan_input(block.findBTerm(f"scan_in[{chain}]").getNet())
    while load is not None:
        flops.append(load.getInst())
        load = scan_input(load.getInst().findITerm("QN").getNet())
    return flops


def distance(first, second):
    a = first.getLocation()
    b = second.getLocation()
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def cut(block):
    flops = chain_flops(block, 3)
    flops[len(flops) // 2].findITerm("SI").disconnect()


def unbalance(block):
    # A tail of 5% of one chain moves to the end of the chain whose last flop
    # is nearest to it, so every hop stays short and only the lengths differ.
    chains = [chain_flops(block, chain) for chain in range(8)]
    moved = max(2, len(chains[0]) // 20)
    pairs = [(distance(chains[b][-1], chains[a][-moved]), a, b) for a in range(8) for b in range(8) if a != b]
    _, shortened, lengthened = min(pairs)
    tail = chains[shortened][-moved:]
    cut_net = chains[shortened][-moved - 1].findITerm("QN").getNet()
    tail_net = tail[-1].findITerm("QN").getNet()
    end_net = chains[lengthened][-1].findITerm("QN").getNet()
    shortened_port = port_load(tail_net)
    lengthened_port = port_load(end_net)

    tail[0].findITerm("SI").disconnect()
    tail[0].findITerm("SI").connect(end_net)
    lengthened_port.disconnect()
    lengthened_port.connect(tail_net)
    shortened_port.disconnect()
    shortened_port.connect(cut_net)


def synchronizer_end(block):
    last = chain_flops(block, 5)[-1]
    last.rename(last.getName() + "_metastable")


def main():
    parser = argparse.ArgumentParser(description="Write a scan test case: a trial stitch, or a stitched database with one fault.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stitch", action="store_true", help="stitch the chains first, as the flow does after placement")
    parser.add_argument("--fault", choices=["none", "cut", "unbalance", "synchronizer_end"], default="none")
    arguments = parser.parse_args()

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(arguments.odb)
    if arguments.stitch:
        os.environ.setdefault("REPORTS_DIR", str(Path(arguments.out).parent))
        design.evalTclString(f"source {ROOT / 'flow' / 'scripts' / 'scan_stitch.tcl'}")
    block = design.getBlock()
    if arguments.fault == "cut":
        cut(block)
    elif arguments.fault == "unbalance":
        unbalance(block)
    elif arguments.fault == "synchronizer_end":
        synchronizer_end(block)
    design.evalTclString(f"write_db {arguments.out}")


main()
