import argparse

import odb

PLATFORM = "/opt/orfs/flow/platforms/asap7/lef"
TECH_LEF = f"{PLATFORM}/asap7_tech_1x_201209.lef"
CELL_LEFS = [f"{PLATFORM}/asap7sc7p5t_28_R_1x_220121a.lef", f"{PLATFORM}/asap7sc7p5t_28_SL_1x_220121a.lef"]


def microns(value):
    return int(round(value * 1000))


def spoil_partition(arguments):
    """Turn the placed partition into one that misses the cell and outline targets."""
    database = odb.read_db(odb.dbDatabase.create(), arguments.odb)
    block = database.getChip().getBlock()
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getName().endswith("_ASAP7_75t_R") and inst.getMaster().getType() == "CORE"]

    # Every second RVT cell becomes SLVT, which lifts the share past a third.
    for inst in cells[::2]:
        twin = database.findMaster(inst.getMaster().getName()[:-1] + "SL")
        inst.swapMaster(twin)

    # A quarter of the RVT cells take the hold repair's names.
    for number, inst in enumerate(cells[1::4]):
        inst.rename(f"hold{number}")

    # A core half as tall as the placed one doubles the utilization and the aspect.
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + core.dy() // 2))
    odb.write_db(database, arguments.out)


def grow_partition(arguments):
    """Add to the placed partition the area that the flow adds after global
    placement, so that it stands for a routed partition: run 27 grew by 7.76%
    from global placement to routing (scan enable tree, repair, clock tree
    and hold buffers). The added cells are unplaced RVT buffers."""
    database = odb.read_db(odb.dbDatabase.create(), arguments.odb)
    block = database.getChip().getBlock()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isFiller() and master.getType() != "CORE_SPACER":
            used += master.getWidth() * master.getHeight()
    buffer = database.findMaster("BUFx2_ASAP7_75t_R")
    count = int(round(used * arguments.growth / (buffer.getWidth() * buffer.getHeight())))
    for number in range(count):
        odb.dbInst.create(block, buffer, f"growth{number}")
    odb.write_db(database, arguments.out)


def make_top(arguments):
    """Place four partition outlines in one column with the given channels, and a few top cells."""
    database = odb.dbDatabase.create()
    odb.read_lef(database, TECH_LEF)
    for path in CELL_LEFS:
        odb.read_lef(database, path)
    library = odb.dbLib.create(database, "partition", database.getTech(), ",")
    partition = odb.dbMaster.create(library, "cpr_tributary")
    partition.setWidth(microns(179.28))
    partition.setHeight(microns(118.80))
    partition.setType("BLOCK")
    odb.dbMTerm.create(partition, "clk", "INPUT")
    partition.setFrozen()

    chip = odb.dbChip.create(database, database.getTech())
    block = odb.dbBlock.create(chip, "cpr")
    block.setDieArea(odb.Rect(0, 0, microns(183.60), microns(600.0)))
    block.setCoreArea(odb.Rect(microns(2.16), microns(2.16), microns(181.44), microns(597.84)))

    # PARTITIONS
    bottom = 38.88
    for number in range(4):
        inst = odb.dbInst.create(block, partition, f"u_tributary{number}")
        inst.setLocation(microns(2.16), microns(bottom))
        inst.setPlacementStatus("FIRM")
        if number < 3:
            bottom += 118.80 + arguments.channels[number]

    # TOP CELLS
    # Twenty RVT buffers, one SLVT buffer and one hold buffer in the strip.
    cells = [("BUFx2_ASAP7_75t_R", f"_{number}_") for number in range(20)]
    cells += [("BUFx2_ASAP7_75t_SL", "_20_"), ("BUFx2_ASAP7_75t_R", "hold1")]
    for number, (master, name) in enumerate(cells):
        inst = odb.dbInst.create(block, database.findMaster(master), name)
        inst.setLocation(microns(10.0 + 2.0 * number), microns(10.0))
        inst.setPlacementStatus("PLACED")
    odb.write_db(database, arguments.out)


def main():
    parser = argparse.ArgumentParser(description="Write the bad and good databases of the physical check's tests.")
    commands = parser.add_subparsers(dest="command", required=True)
    partition = commands.add_parser("partition")
    partition.add_argument("--odb", required=True)
    partition.add_argument("--out", required=True)
    grown = commands.add_parser("grown")
    grown.add_argument("--odb", required=True)
    grown.add_argument("--growth", type=float, required=True)
    grown.add_argument("--out", required=True)
    top = commands.add_parser("top")
    top.add_argument("--channels", type=float, nargs=3, required=True)
    top.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "partition":
        spoil_partition(arguments)
    elif arguments.command == "grown":
        grow_partition(arguments)
    else:
        make_top(arguments)


main()
