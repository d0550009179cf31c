import argparse
import re
import sys

import odb

CHAIN_COUNT = 8
TOP_CHAIN_COUNT = 4
PARTITION_CHAINS = 8
BALANCE_LIMIT = 0.02
HOP_LIMIT = 40.0
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(L|R|SL)$")
LOCKUP_LATCH = re.compile(r"^D[HL]Lx\d_ASAP7_75t_(L|R|SL)$")
LOW_LATCH = re.compile(r"^DLLx\d_")
PLAIN_FLOP = re.compile(r"^DFF")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"metastable")
# The TAP holds the test mode during shift and is not scanned.
UNSCANNED_CLOCKS = {"tck"}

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
        if inst.getMaster().isBlock() and pin.startswith("scan_in["):
            loads.append(("partition", iterm, inverted))
        elif SCAN_FLOP.match(master) and pin == "SI":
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
    chain = {"flops": [], "cells": [], "hops": [], "inversions": 0, "end": None}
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
        if kind == "partition":
            return chain, f"reaches {sink.getInst().getName()}/{sink.getMTerm().getName()}"
        inst = sink.getInst()
        if inst.getId() in seen:
            return chain, f"loops back to {inst.getName()}"
        seen.add(inst.getId())
        if source_kind == "port":
            chain["entry_hop"] = length
        else:
            chain["hops"].append((length, lockup, source.getInst().getName(), inst.getName()))
        chain["cells"].append((kind, inst))
        if kind == "flop":
            chain["flops"].append(inst)
            chain["inversions"] += 1
        source, source_kind = output_pin(kind, sink), kind
        net = source.getNet()
    return chain, "longer than the number of scan cells"


def trace_chains(block, count, limit):
    chains = []
    complete = 0
    for index in range(count):
        chain, broken = trace_chain(block, index, limit)
        if broken is None and chain["end"] != f"scan_out[{index}]":
            broken = f"ends on {chain['end']}"
        report(broken is None, f"scan.chain{index}",
               f"scan_in[{index}] to scan_out[{index}]" if broken is None
               else f"breaks: {broken}, after {len(chain['flops']) if chain else 0} flops")
        complete += broken is None
        if chain is not None:
            chains.append(chain)
    return chains, complete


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
    chains, complete = trace_chains(block, CHAIN_COUNT, limit)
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


def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def signal_input(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.isInputSignal()), None)


def clock_domain(clock_pin):
    """Name a clock by its input port and the clock gates on the way, as the stitch does (clk/<gate>)."""
    gates = []
    net = clock_pin.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return "/".join([bterm.getName()] + gates)
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            gates.insert(0, inst.getName())
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master) or INVERTER.match(master):
            if INVERTER.match(master):
                gates.insert(0, "inverted")
            net = signal_input(inst).getNet()
        else:
            return "/".join([inst.getName()] + gates)
    return None


def flop_behind(pin):
    """The flop that drives an input pin through buffers and inverters, or None."""
    net = pin.getNet()
    for _ in range(32):
        driver = driver_of(net) if net is not None else None
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
            return inst
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return None
        net = signal_input(inst).getNet()
    return None


def test_mode_stages(block):
    """Both stages of the synchronizer behind the test pin of every clock gate that scan_en does not drive."""
    stages = set()
    for inst in block.getInsts():
        if not CLOCK_GATE.match(inst.getMaster().getName()):
            continue
        test_pin = inst.findITerm("SE")
        if test_pin.getNet() is None or test_pin.getNet().getName() == "scan_en":
            continue
        last = flop_behind(test_pin)
        if last is None:
            continue
        stages.add(last.getId())
        first = flop_behind(last.findITerm("D"))
        if first is not None and clock_domain(first.findITerm("CLK")) == clock_domain(last.findITerm("CLK")):
            stages.add(first.getId())
    return stages


def check_top(block):
    insts = list(block.getInsts())
    scan_flops = [inst for inst in insts if SCAN_FLOP.match(inst.getMaster().getName())]
    latches = [inst for inst in insts if LOCKUP_LATCH.match(inst.getMaster().getName())]
    partitions = sorted((inst for inst in insts if inst.getMaster().isBlock()
                         and inst.getMaster().findMTerm("scan_out[0]") is not None), key=lambda inst: inst.getName())
    limit = len(scan_flops) + len(latches)
    print(f"NOTE database: {block.getName()}, {len(scan_flops)} scan flops, {len(latches)} latches,"
          f" {len(partitions)} partitions")

    # PORTS
    ports_in = [b for b in block.getBTerms() if b.getName().startswith("scan_in[")]
    ports_out = [b for b in block.getBTerms() if b.getName().startswith("scan_out[")]
    wanted = TOP_CHAIN_COUNT + PARTITION_CHAINS * 4
    report(len(ports_in) == wanted and len(ports_out) == wanted and len(partitions) == 4, "scan.ports",
           f"{len(ports_in)} scan_in and {len(ports_out)} scan_out ports for {len(partitions)} partitions,"
           f" wanted {wanted} of each and 4 partitions")

    # PLAIN FLOPS
    # Only the TAP and the test-mode synchronizer may keep plain flops.
    allowed = test_mode_stages(block)
    plain = [inst for inst in insts if PLAIN_FLOP.match(inst.getMaster().getName())]
    # The TAP's update registers and tdo run on the falling edge of tck,
    # through an inverter, and belong to the TAP as well.
    unscanned = [inst for inst in plain if inst.getId() not in allowed
                 and (clock_domain(inst.findITerm("CLK")) or "").removesuffix("/inverted") not in UNSCANNED_CLOCKS]
    report(not unscanned, "scan.plain",
           f"{len(plain)} plain flops, {len(allowed)} of them test-mode synchronizer stages,"
           f" {len(unscanned)} outside the TAP and that synchronizer"
           + (f", first {unscanned[0].getName()}" if unscanned else ""))

    # TOP CHAINS
    chains, complete = trace_chains(block, TOP_CHAIN_COUNT, limit)

    # CROSSINGS AND HOPS
    # Between two flops of one domain the hop is direct. Between domains it
    # passes exactly one transparent-low latch on the clock of the flop before
    # it, and only such a hop may be longer than the limit.
    domains = {}

    def domain_of(inst):
        if inst.getId() not in domains:
            domains[inst.getId()] = clock_domain(inst.findITerm("CLK"))
        return domains[inst.getId()]

    long_hops = []
    bad_crossings = []
    crossings = 0
    longest = (0.0, "", "")
    measured = 0
    for index, chain in enumerate(chains):
        flop_hops = []
        previous = None
        between = []
        for kind, inst in chain["cells"]:
            if kind == "latch":
                between.append(inst)
                continue
            if previous is not None:
                flop_hops.append((previous, between, inst))
            previous = inst
            between = []
        for source, held, sink in flop_hops:
            crossing = domain_of(source) != domain_of(sink)
            if crossing:
                crossings += 1
                if len(held) != 1:
                    bad_crossings.append(f"chain {index}: {source.getName()} to {sink.getName()} through"
                                         f" {len(held)} latches")
                elif not LOW_LATCH.match(held[0].getMaster().getName()) or \
                        domain_of(held[0]) != domain_of(source):
                    bad_crossings.append(f"chain {index}: latch {held[0].getName()} ({held[0].getMaster().getName()})"
                                         f" on {domain_of(held[0])}, flop before on {domain_of(source)}")
                continue
            pins = [source.findITerm("QN")]
            for latch in held:
                pins += [latch.findITerm("D"), latch.findITerm("Q")]
            pins.append(sink.findITerm("SI"))
            for start, end in zip(pins[0::2], pins[1::2]):
                length = hop_length(block, start, end)
                measured += 1
                if length > longest[0]:
                    longest = (length, source.getName(), sink.getName())
                if length > HOP_LIMIT:
                    long_hops.append((length, source.getName(), sink.getName()))
        first_domain = domain_of(chain["flops"][0]) if chain["flops"] else None
        longest_chain_hop = max((hop[0] for hop in chain["hops"] if not hop[1]), default=0.0)
        print(f"NOTE chain {index}: {len(chain['flops'])} flops, longest hop {longest_chain_hop:.2f} um,"
              f" {sum(1 for kind, _ in chain['cells'] if kind == 'latch')} lockup latches,"
              f" port hops {chain.get('entry_hop', 0):.2f} and {chain.get('exit_hop', 0):.2f} um,"
              f" {chain['inversions']} inversions ({'odd' if chain['inversions'] % 2 else 'even'}),"
              f" first flop on {first_domain}")
    report(not long_hops and measured > 0, "scan.hops",
           f"{measured} hops measured, {len(long_hops)} over {HOP_LIMIT:.0f} um outside crossings,"
           f" longest {longest[0]:.2f} um"
           + (f", first {long_hops[0][0]:.2f} um from {long_hops[0][1]} to {long_hops[0][2]}" if long_hops else ""))
    report(not bad_crossings and complete == TOP_CHAIN_COUNT, "scan.lockups",
           f"{crossings} clock crossings in the top's chains, {len(bad_crossings)} without exactly one"
           f" transparent-low latch on the clock before it" + (f", first {bad_crossings[0]}" if bad_crossings else ""))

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
    if len(lengths) == TOP_CHAIN_COUNT and min(lengths) > 0:
        imbalance = (max(lengths) - min(lengths)) / min(lengths)
        report(imbalance <= BALANCE_LIMIT, "scan.balance",
               f"top chains of {min(lengths)} to {max(lengths)} flops, {100 * imbalance:.2f}%,"
               f" limit {100 * BALANCE_LIMIT:.0f}%")
    else:
        report(False, "scan.balance", f"top chain lengths {lengths}")

    # SYNCHRONIZER ENDS
    bad_ends = [inst.getName() for chain in chains for inst in chain["flops"][:1] + chain["flops"][-1:]
                if SYNCHRONIZER_FIRST_STAGE.search(inst.getName())]
    ends_known = len(chains) == TOP_CHAIN_COUNT and all(chain["flops"] for chain in chains)
    report(not bad_ends and ends_known, "scan.ends",
           f"{len(bad_ends)} top chain ends on a synchronizer first stage"
           + (f", first {bad_ends[0]}" if bad_ends else ""))

    # PARTITION HOPS
    # Chain 4 + 8p + i runs from its scan_in port into chain i of partition p
    # and out through one transparent-low latch on the partition's clock,
    # placed in the channel below the partition (the strip for the lowest).
    core = block.getCoreArea()
    by_height = sorted(partitions, key=lambda inst: inst.getBBox().yMin())
    used_latches = set()
    for p, partition in enumerate(partitions):
        rank = by_height.index(partition)
        floor = by_height[rank - 1].getBBox().yMax() if rank > 0 else core.yMin()
        ceiling = partition.getBBox().yMin()
        partition_domain = clock_domain(partition.findITerm("clk"))
        for i in range(PARTITION_CHAINS):
            k = TOP_CHAIN_COUNT + PARTITION_CHAINS * p + i
            problems = []
            scan_in = block.findBTerm(f"scan_in[{k}]")
            scan_out = block.findBTerm(f"scan_out[{k}]")
            pin_in = partition.findITerm(f"scan_in[{i}]")
            pin_out = partition.findITerm(f"scan_out[{i}]")
            if None in (scan_in, scan_out, pin_in, pin_out):
                report(False, f"scan.chain{k}", f"port or pin of {partition.getName()} chain {i} missing")
                continue
            loads = scan_loads(scan_in.getNet())
            if [(kind, load.getId()) for kind, load, _ in loads] != [("partition", pin_in.getId())]:
                problems.append(f"scan_in[{k}] reaches {len(loads)} scan loads, not {partition.getName()}/scan_in[{i}]")
            loads = scan_loads(pin_out.getNet())
            latch = loads[0][1].getInst() if len(loads) == 1 and loads[0][0] == "latch" else None
            pin_hop = 0.0
            if latch is None:
                problems.append(f"{partition.getName()}/scan_out[{i}] reaches no single lockup latch")
            else:
                used_latches.add(latch.getId())
                box = latch.getBBox()
                pin_hop = hop_length(block, pin_out, latch.findITerm("D"))
                if not LOW_LATCH.match(latch.getMaster().getName()):
                    problems.append(f"{latch.getName()} is a {latch.getMaster().getName()}")
                if clock_domain(latch.findITerm("CLK")) != partition_domain:
                    problems.append(f"{latch.getName()} on {clock_domain(latch.findITerm('CLK'))},"
                                    f" partition on {partition_domain}")
                if box.yMin() < floor or box.yMax() > ceiling:
                    problems.append(f"{latch.getName()} outside the channel below {partition.getName()}")
                if pin_hop > HOP_LIMIT:
                    problems.append(f"{latch.getName()} {pin_hop:.2f} um from its pin")
                after = scan_loads(latch.findITerm("Q").getNet())
                if [(kind, load.getName()) for kind, load, _ in after
                        if kind == "port"] != [("port", scan_out.getName())] or len(after) != 1:
                    problems.append(f"{latch.getName()} does not reach scan_out[{k}] alone")
            report(not problems, f"scan.chain{k}",
                   f"scan_in[{k}] to {partition.getName()} chain {i}, lockup"
                   f" {latch.getName() if latch else 'none'} {pin_hop:.2f} um from the pin, to scan_out[{k}]"
                   if not problems else "; ".join(problems))

    stray = [inst.getName() for inst in latches if inst.getId() not in used_latches
             and not any(inst.getId() == cell.getId() for chain in chains for kind, cell in chain["cells"])]
    report(not stray, "scan.stray_latches", f"{len(stray)} latches on no chain"
           + (f", first {stray[0]}" if stray else ""))


def main():
    parser = argparse.ArgumentParser(description="Check the stitched scan chains of the partition or the top.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", choices=["partition", "top"], default="partition")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    try:
        open(arguments.odb, "rb").close()
        database = odb.read_db(database, arguments.odb)
        block = database.getChip().getBlock()
    except Exception as error:  # odb raises plain exceptions from C++
        report(False, "database", f"cannot read {arguments.odb} ({error})")
        block = None

    if block is not None and arguments.level == "top":
        check_top(block)
    elif block is not None:
        check_chains(block)

    if failures:
        print(f"SCAN CHECK FAILED: {len(failures)} findings")
        sys.exit(1)
    print("SCAN CHECK PASSED")


main()
