import argparse
import os
import re
import sys

import odb

# LIMITS
# Utilization, outline and channels: specification, section Floorplan, with
# the tolerances of the floorplan notes, section Checks. SLVT share and hold
# buffers: architecture, section Sign-off.
UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 3.0
ASPECT_LOW = 1.4
ASPECT_HIGH = 1.6
CHANNEL_MAX = 10.0
SLVT_SHARE_MAX = 32.0
HOLD_AREA_MAX = 8.0

PARTITION_MASTER = "cpr_tributary"
PARTITIONS = 4
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Hold repair names every buffer it inserts hold<N>.
HOLD_BUFFER = re.compile(r"^hold\d+$")

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def area(block, master):
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / scale / scale


def logic_cells(block):
    """Standard cells that carry logic: no macro, tap, fill or decap."""
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        cells.append(inst)
    return cells


def check_cells(block):
    cells = logic_cells(block)
    if not cells:
        report(False, "cells", "no standard cells in the database")
        return

    # VT MIX
    unknown = [inst.getMaster().getName() for inst in cells if not FLAVOUR.search(inst.getMaster().getName())]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(cells)
    report(share <= SLVT_SHARE_MAX and not unknown, "slvt_share",
           f"{slvt} of {len(cells)} cells are SLVT, {share:.1f}% against at most {SLVT_SHARE_MAX:.0f}%"
           + (f"; {len(unknown)} cells of no known Vt, first {unknown[0]}" if unknown else ""))

    # HOLD BUFFERS
    total = sum(area(block, inst.getMaster()) for inst in cells)
    hold = [inst for inst in cells if HOLD_BUFFER.match(inst.getName())]
    hold_area = sum(area(block, inst.getMaster()) for inst in hold)
    share = 100.0 * hold_area / total
    report(share < HOLD_AREA_MAX, "hold_buffers",
           f"{len(hold)} hold buffers, {hold_area:.1f} of {total:.1f} um2 of cell area, {share:.2f}%"
           f" against under {HOLD_AREA_MAX:.0f}%")


def check_partition(block):
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    width = core.dx() / scale
    height = core.dy() / scale

    # UTILIZATION
    # Counted as in the floorplan check: cells, taps and macros over the core.
    used = sum(area(block, inst.getMaster()) for inst in block.getInsts()
               if not inst.getMaster().isFiller() and inst.getMaster().getType() != "CORE_SPACER")
    utilization = 100.0 * used / (width * height)
    report(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE, "utilization",
           f"{used:.1f} um2 on a {width * height:.1f} um2 core, {utilization:.1f}% against"
           f" {UTILIZATION_TARGET:.0f}% within {UTILIZATION_TOLERANCE:.0f} points")

    # OUTLINE
    aspect = width / height
    report(ASPECT_LOW <= aspect <= ASPECT_HIGH, "outline",
           f"core {width:.2f} by {height:.2f} um, aspect {aspect:.3f} against {ASPECT_LOW} to {ASPECT_HIGH}")


def check_top(block):
    scale = block.getDbUnitsPerMicron()
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER]
    if len(partitions) != PARTITIONS:
        report(False, "channels", f"{len(partitions)} instances of {PARTITION_MASTER}, wanted {PARTITIONS}")
        return

    # CHANNELS
    # The partitions stand in one column, so each channel is the gap between
    # one partition's top edge and the bottom edge of the next one up.
    partitions.sort(key=lambda inst: inst.getBBox().yMin())
    for lower, upper in zip(partitions, partitions[1:]):
        below = lower.getBBox()
        above = upper.getBBox()
        gap = (above.yMin() - below.yMax()) / scale
        column = below.xMin() == above.xMin() and below.xMax() == above.xMax()
        report(0 <= gap <= CHANNEL_MAX and column, f"channel.{lower.getName()}.{upper.getName()}",
               f"{gap:.2f} um between {lower.getName()} and {upper.getName()} against at most {CHANNEL_MAX:.0f} um"
               + ("" if column else f", not one column (x {below.xMin() / scale:.2f} and {above.xMin() / scale:.2f})"))


def main():
    parser = argparse.ArgumentParser(description="Check a level's database against the physical targets.")
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("--odb", required=True)
    arguments = parser.parse_args()

    # A missing file aborts read_db, so it is caught first.
    block = None
    if not os.path.isfile(arguments.odb):
        report(False, "database", f"{arguments.odb} does not exist")
    else:
        try:
            block = odb.read_db(odb.dbDatabase.create(), arguments.odb).getChip().getBlock()
        except Exception as error:  # odb raises plain exceptions from C++
            report(False, "database", f"cannot read {arguments.odb} ({error})")

    if block is not None:
        print(f"NOTE database: {block.getName()} with {len(block.getInsts())} instances from {arguments.odb}")
        if arguments.level == "partition":
            check_partition(block)
        else:
            check_top(block)
        check_cells(block)

    if failures:
        print(f"PHYSICAL CHECK FAILED: {len(failures)} findings")
        sys.exit(1)
    print("PHYSICAL CHECK PASSED")


main()
