import argparse
import re
import sys

import odb

CHAIN_COUNT = 8
BALANCE_LIMIT = 0.02
HOP_LIMIT = 40.0
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(L|R|SL)$")
LOCKUP_LATCH = re.compile(r"^D[HL]Lx\d_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"metastable")

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def centre(block, pin):
    box = pin.getBBox()
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale


def hop_length(block, source, sink):
    x1, y1 = centre(block, source)
    x2, y2 = centre(block, sink)
    return abs(x1 - x2) + abs(y1 - y2)


def scan_loads(net, inverted=False, depth=0):
    """List the scan inputs and output ports that a net reaches through buffers and inverters."""
    loads = []
    if net is None or depth > 32:
        return loads
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out["):
            loads.append(("port", bterm, inverted))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if SCAN_FLOP.match(master) and pin == "SI":
            loads.append(("flop", iterm, inverted))
        elif LOCKUP_LATCH.match(master) and pin == "D":
            loads.append(("latch", iterm, inverted))
        elif BUFFER.match(master) or INVERTER.match(master):
            flips = bool(INVERTER.match(master))
            for output in inst.getITerms():
                if output.isOutputSignal():
                    loads += scan_loads(output.getNet(), inverted != flips, depth + 1)
    return loads


def output_pin(kind, iterm):
    return iterm.getInst().findITerm("QN" if kind == "flop" else "Q")


def trace_chain(block, index, limit):
    """Follow chain index from its scan_in port. Returns the chain as a dict, or a reason it breaks."""
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None:
        return None, f"no port scan_in[{index}]"
    chain = {"flops": [], "hops": [], "inversions": 0, "end": None}
    source, source_kind = scan_in, "port"
    net = scan_in.getNet()
    seen = set()
    while len(seen) <= limit:
        loads = scan_loads(net)
        if len(loads) != 1:
            where = source.getName() if source_kind == "port" else source.getInst().getName()
            names = ", ".join(load.getName() if kind == "port" else load.getInst().getName()
                              for kind, load, _ in loads[:3])
            return chain, f"{len(loads)} scan loads after {where}" + (f" ({names})" if names else "")
        kind, sink, inverted = loads[0]
        chain["inversions"] += int(inverted)
        length = hop_length(block, source, sink)
        lockup = "latch" in (kind, source_kind)
        if kind == "port":
            chain["end"] = sink.getName()
            chain["exit_hop"] = length
            return chain, None
        inst = sink.getInst()
        if inst.getId() in seen:
            return chain, f"loops back to {inst.getName()}"
        seen.add(inst.getId())
        if source_kind == "port":
            chain["entry_hop"] = length
        else:
            chain["hops"].append((length, lockup, source.getInst().getName(), inst.getName()))
        if kind == "flop":
            chain["flops"].append(inst)
            chain["inversions"] += 1
        source, source_kind = output_pin(kind, sink), kind
        net = source.getNet()
    return chain, "longer than the number of scan cells"


def check_chains(block):
    scan_flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    limit = len(scan_flops) + sum(1 for inst in block.getInsts() if LOCKUP_LATCH.match(inst.getMaster().getName()))
    print(f"NOTE database: {block.getName()}, {len(scan_flops)} scan flops")

    # PORTS
    ports_in = sorted(b.getName() for b in block.getBTerms() if b.getName().startswith("scan_in["))
    ports_out = sorted(b.getName() for b in block.getBTerms() if b.getName().startswith("scan_out["))
    report(len(ports_in) == CHAIN_COUNT and len(ports_out) == CHAIN_COUNT, "scan.ports",
           f"{len(ports_in)} scan_in and {len(ports_out)} scan_out ports, wanted {CHAIN_COUNT} of each")

    # CHAINS
    chains = []
    complete = 0
    for index in range(CHAIN_COUNT):
        chain, broken = trace_chain(block, index, limit)
        if broken is None and chain["end"] != f"scan_out[{index}]":
            broken = f"ends on {chain['end']}"
        report(broken is None, f"scan.chain{index}",
               f"scan_in[{index}] to scan_out[{index}]" if broken is None
               else f"breaks: {broken}, after {len(chain['flops']) if chain else 0} flops")
        complete += broken is None
        if chain is not None:
            chains.append(chain)
    report(complete == CHAIN_COUNT, "scan.count", f"{complete} complete chains, wanted {CHAIN_COUNT}")

    for index, chain in enumerate(chains):
        hops = chain["hops"]
        longest = max(hops, default=(0.0, False, "", ""))
        print(f"NOTE chain {index}: {len(chain['flops'])} flops, longest hop {longest[0]:.2f} um"
              f" ({longest[2]} to {longest[3]}), port hops {chain.get('entry_hop', 0):.2f} and"
              f" {chain.get('exit_hop', 0):.2f} um, {chain['inversions']} inversions"
              f" ({'odd' if chain['inversions'] % 2 else 'even'})")

    # MEMBERSHIP
    count = {}
    for chain in chains:
        for inst in chain["flops"]:
            count[inst.getId()] = count.get(inst.getId(), 0) + 1
    missing = [inst.getName() for inst in scan_flops if count.get(inst.getId(), 0) == 0]
    repeated = [inst.getName() for inst in scan_flops if count.get(inst.getId(), 0) > 1]
    report(not missing and not repeated, "scan.members",
           f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on a chain, {len(repeated)} on two"
           + (f", first missing {missing[0]}" if missing else ""))

    # BALANCE
    lengths = [len(chain["flops"]) for chain in chains]
    if lengths and min(lengths) > 0:
        imbalance = (max(lengths) - min(lengths)) / min(lengths)
        report(imbalance <= BALANCE_LIMIT, "scan.balance",
               f"chains of {min(lengths)} to {max(lengths)} flops, {100 * imbalance:.2f}%,"
               f" limit {100 * BALANCE_LIMIT:.0f}%")
    else:
        report(False, "scan.balance", f"chain lengths {lengths}")

    # HOPS
    long_hops = [hop for chain in chains for hop in chain["hops"] if hop[0] > HOP_LIMIT and not hop[1]]
    lockups = sum(1 for chain in chains for hop in chain["hops"] if hop[1])
    longest = max((hop for chain in chains for hop in chain["hops"] if not hop[1]), default=(0.0, False, "", ""))
    measured = sum(len(chain["hops"]) for chain in chains)
    report(not long_hops and measured > 0, "scan.hops",
           f"{measured} hops measured, {len(long_hops)} over {HOP_LIMIT:.0f} um, longest {longest[0]:.2f} um,"
           f" {lockups} lockup hops"
           + (f", first {long_hops[0][0]:.2f} um from {long_hops[0][2]} to {long_hops[0][3]}" if long_hops else ""))

    # SYNCHRONIZER ENDS
    first_stages = sum(1 for inst in scan_flops if SYNCHRONIZER_FIRST_STAGE.search(inst.getName()))
    bad_ends = [inst.getName() for chain in chains for inst in chain["flops"][:1] + chain["flops"][-1:]
                if SYNCHRONIZER_FIRST_STAGE.search(inst.getName())]
    ends_known = len(chains) == CHAIN_COUNT and all(chain["flops"] for chain in chains)
    report(not bad_ends and ends_known, "scan.ends",
           f"{len(bad_ends)} chain ends on a synchronizer first stage ({first_stages} such flops)"
           + (f", first {bad_ends[0]}" if bad_ends else ""))


def main():
    parser = argparse.ArgumentParser(description="Check the stitched scan chains of the partition.")
    parser.add_argument("--odb", required=True)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    try:
        open(arguments.odb, "rb").close()
        database = odb.read_db(database, arguments.odb)
        block = database.getChip().getBlock()
    except Exception as error:  # odb raises plain exceptions from C++
        report(False, "database", f"cannot read {arguments.odb} ({error})")
        block = None

    if block is not None:
        check_chains(block)

    if failures:
        print(f"SCAN CHECK FAILED: {len(failures)} findings")
        sys.exit(1)
    print("SCAN CHECK PASSED")


main()
