import argparse
import os
from pathlib import Path

import odb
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


# TOP FAULTS
def next_cell(net):
    loads = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() in ("SI", "D")
             and iterm.getInst().getMaster().getName().startswith(("SDF", "DLL"))]
    return loads[0] if len(loads) == 1 else None


def top_chain_cells(block, chain):
    cells = []
    load = next_cell(block.findBTerm(f"scan_in[{chain}]").getNet())
    while load is not None:
        inst = load.getInst()
        cells.append(inst)
        load = next_cell(inst.findITerm("Q" if inst.getMaster().getName().startswith("DLL") else "QN").getNet())
    return cells


def crossing_latch(block):
    for chain in range(4):
        for inst in top_chain_cells(block, chain):
            if inst.getMaster().getName().startswith("DLL"):
                return inst
    raise SystemExit("no lockup latch in the top's chains")


def bypass_crossing(block):
    """Join the flops on both sides of a clock crossing directly and remove the latch."""
    latch = crossing_latch(block)
    before = latch.findITerm("D").getNet()
    after = latch.findITerm("Q").getNet()
    for iterm in list(after.getITerms()):
        if iterm.isInputSignal():
            iterm.disconnect()
            iterm.connect(before)
    odb.dbInst_destroy(latch)
    odb.dbNet_destroy(after)


def partition_latch(block, partition, index):
    pin = block.findInst(partition).findITerm(f"scan_out[{index}]")
    loads = [iterm for iterm in pin.getNet().getITerms() if iterm.isInputSignal()]
    return pin, loads[0].getInst()


def bypass_partition_lockup(block):
    """Drive the scan_out net of partition 2's chain 3 straight from its pin."""
    pin, latch = partition_latch(block, "u_tributary2", 3)
    pin_net = pin.getNet()
    out_net = latch.findITerm("Q").getNet()
    odb.dbInst_destroy(latch)
    pin.disconnect()
    pin.connect(out_net)
    odb.dbNet_destroy(pin_net)


def lockup_off_channel(block):
    """Move the latch of partition 1's chain 5 into the channel above the partition."""
    _, latch = partition_latch(block, "u_tributary1", 5)
    x, _ = latch.getLocation()
    above = block.findInst("u_tributary2").getBBox().yMin()
    latch.setLocation(x, above - latch.getMaster().getHeight() * 4)


def unbalance_top(block):
    # The last 5% of one chain moves to the end of the chain whose last flop is
    # nearest to it, so that only the lengths differ.
    chains = [top_chain_cells(block, chain) for chain in range(4)]
    moved = max(2, len(chains[0]) // 20)
    pairs = [(distance(chains[b][-1], chains[a][-moved]), a, b) for a in range(4) for b in range(4)
             if a != b and not any(inst.getMaster().getName().startswith("DLL") for inst in chains[a][-moved - 1:])]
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


FAULTS = {
    "cut": cut,
    "unbalance": unbalance,
    "synchronizer_end": synchronizer_end,
    "bypass_crossing": bypass_crossing,
    "bypass_partition_lockup": bypass_partition_lockup,
    "lockup_off_channel": lockup_off_channel,
    "unbalance_top": unbalance_top,
}


def main():
    parser = argparse.ArgumentParser(description="Write a scan test case: a trial stitch, or a stitched database with one fault.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stitch", action="store_true", help="stitch the chains first, as the flow does after placement")
    parser.add_argument("--level", choices=["partition", "top"], default="partition")
    parser.add_argument("--fault", choices=["none"] + sorted(FAULTS), default="none")
    arguments = parser.parse_args()

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(arguments.odb)
    if arguments.stitch:
        os.environ.setdefault("REPORTS_DIR", str(Path(arguments.out).parent))
        script = "cpr_scan_stitch.tcl" if arguments.level == "top" else "scan_stitch.tcl"
        design.evalTclString(f"source {ROOT / 'flow' / 'scripts' / script}")
    block = design.getBlock()
    if arguments.fault != "none":
        FAULTS[arguments.fault](block)
    design.evalTclString(f"write_db {arguments.out}")


main()
