import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_flat_timing import CORNERS, ROOT, add_arguments, flat_design_tcl, missing_inputs, read_libraries_tcl, \
    run_tool

# LIMITS
# Timing constraints, section Partition port budgets: the partition's budgets
# leave 20 ps for the difference in clock arrival between the top's registers
# and the partition's on the symbol ports, and 190 ps on the top link.
SYMBOL_ARRIVAL_PS = 20.0
LINK_ARRIVAL_PS = 190.0

# Port groups of the partition: name, ports, whether the ports are inputs,
# and the arrival allowance.
GROUPS = [
    ("symbol_in", ["in_data*", "in_valid"], True, SYMBOL_ARRIVAL_PS),
    ("symbol_out", ["out_data*", "out_valid"], False, SYMBOL_ARRIVAL_PS),
    ("link_in", ["rst_n", "ramp_*", "cfg_*", "bist_run"], True, LINK_ARRIVAL_PS),
    ("link_out", ["freq_*", "bist_done", "bist_fail*"], False, LINK_ARRIVAL_PS),
]
PARTITION = "cpr_tributary"
FALLING_EDGE = re.compile(r"^S?DFFL")
PATH_COUNT = 100000

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def measurement_tcl(flat):
    """Tcl that prints every flip-flop's clock arrival and the flip-flops behind each port group."""
    lines = [
        "set_propagated_clock [all_clocks]",
        "",
        "# REGISTERS",
        "foreach pin [all_registers -edge_triggered -clock_pins] {",
        "  set times {}",
        "  foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {",
        "    lappend times [get_property $pin $property]",
        "  }",
        "  puts \"REGISTER [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] $times\"",
        "}",
        "foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {",
        "  puts \"CORE [get_full_name $pin]\"",
        "}",
        "foreach clock [get_clocks -quiet reg_clk] {",
        "  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {",
        "    puts \"DIVIDED [get_full_name $pin]\"",
        "  }",
        "}",
        "",
        "# An input path ends at a register's clock pin. An output path starts at",
        "# a register's output, so its clock pin is looked up.",
        "proc capture_pin {path} {",
        "  if {[catch {get_full_name [get_property $path endpoint_clock_pin]} pin]} {",
        "    return none",
        "  }",
        "  return $pin",
        "}",
        "proc launch_pin {path} {",
        "  foreach other [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]]] {",
        "    if {[get_property $other is_register_clock]} {",
        "      return [get_full_name $other]",
        "    }",
        "  }",
        "  return none",
        "}",
        "",
        "# PORT GROUPS",
    ]
    if flat:
        lines.append(f"foreach partition [get_cells -filter \"ref_name == {PARTITION}\" *] {{")
    for name, ports, inputs, _ in GROUPS:
        if flat:
            objects = "[get_pins [list " + " ".join(f"[get_full_name $partition]/{port}" for port in ports) + "]]"
            where = f"-through {objects}"
        else:
            objects = "[get_ports {" + " ".join(ports) + "}]"
            where = f"-from {objects}" if inputs else f"-to {objects}"
        label = f"[get_full_name $partition]/{name}" if flat else name
        lines += [
            f"  set paths [find_timing_paths {where} -path_delay max -group_path_count {PATH_COUNT}"
            " -endpoint_path_count 16 -unique_paths_to_endpoint]",
            "  foreach path $paths {",
            f"    puts \"GROUP {label} [{'capture_pin' if inputs else 'launch_pin'} $path]\"",
            "  }",
        ]
    if flat:
        lines.append("}")
    return lines


def measure_partition(arguments, corner):
    lines = read_libraries_tcl(arguments.platform, corner)
    lines += [
        f"read_db {arguments.odb.resolve()}",
        "set ::clock_tree_built 1",
        f"source {(ROOT / 'constraints' / PARTITION / 'func.sdc').resolve()}",
    ]
    if arguments.spef:
        lines.append(f"read_spef {arguments.spef.resolve()}")
    else:
        lines += [f"source {arguments.platform / 'setRC.tcl'}", "estimate_parasitics -placement"]
    lines += measurement_tcl(flat=False)
    script = arguments.work / f"partition_{corner}.tcl"
    script.write_text("\n".join(lines) + "\n")
    return run_tool(script, arguments.work / f"partition_{corner}.log", arguments.timeout, tool="openroad")


def measure_flat(arguments, corner):
    lines = flat_design_tcl(arguments, corner)
    lines += ["set ::clock_tree_built 1", f"source {(arguments.constraints / 'func.sdc').resolve()}"]
    lines += measurement_tcl(flat=True)
    script = arguments.work / f"flat_{corner}.tcl"
    script.write_text("\n".join(lines) + "\n")
    return run_tool(script, arguments.work / f"flat_{corner}.log", arguments.timeout)


def parse(output):
    """Return {clock pin: arrival in ps}, {group: set of clock pins} and the clock pins on clk itself."""
    arrivals = {}
    groups = {}
    core = set()
    divided = set()
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["REGISTER"] and len(fields) == 7:
            times = [float(value) for value in fields[3:]]
            rise = (times[0] + times[1]) / 2
            fall = (times[2] + times[3]) / 2
            arrivals[fields[1]] = fall if FALLING_EDGE.match(fields[2]) else rise
        elif fields[:1] == ["GROUP"] and len(fields) == 3:
            groups.setdefault(fields[1], set()).update(pin for pin in fields[2:] if pin in arrivals)
        elif fields[:1] == ["CORE"] and len(fields) == 2:
            core.add(fields[1])
        elif fields[:1] == ["DIVIDED"] and len(fields) == 2:
            divided.add(fields[1])
    return arrivals, groups, core - divided


def judge_group(name, pins, arrivals, reference, allowance, corner):
    if not pins:
        report(False, f"skew.{name}.{corner}", "no flip-flop found behind these ports")
        return
    offsets = [arrivals[pin] - reference for pin in pins]
    worst = max(offsets, key=abs)
    report(abs(worst) <= allowance, f"skew.{name}.{corner}",
           f"{len(pins)} flip-flops arrive {min(offsets):+.1f} to {max(offsets):+.1f} ps from the reference,"
           f" worst {worst:+.1f} against {allowance:.0f} ps")


def judge_partition(output, corner, log):
    if output is None:
        report(False, f"run.{corner}", f"openroad stopped or timed out, see {log}")
        return
    arrivals, groups, _ = parse(output)
    if not arrivals:
        report(False, f"run.{corner}", f"no flip-flop arrival read, see {log}")
        return
    reference = sum(arrivals.values()) / len(arrivals)
    print(f"NOTE insertion.{corner}: mean clock arrival {reference:.1f} ps over {len(arrivals)} flip-flops,"
          " the reference of the port budgets")
    for name, _, _, allowance in GROUPS:
        judge_group(name, groups.get(name, set()), arrivals, reference, allowance, corner)


def judge_flat(output, corner, log):
    if output is None:
        report(False, f"run.{corner}", f"sta stopped or timed out, see {log}")
        return
    arrivals, groups, core = parse(output)
    instances = sorted({name.split("/")[0] for name in groups})

    # The reference is the mean over the registers on clk itself, as in the
    # port budgets. With the TAP's registers on tck (89 ps at SS) and the
    # register file's on reg_clk counted too, it read 25 ps early at SS in
    # run 22.
    own = [time for pin, time in arrivals.items() if pin.split("/")[0] not in instances and pin in core]
    if not instances or not own:
        report(False, f"run.{corner}", f"{len(instances)} partitions and {len(own)} top flip-flops found, see {log}")
        return
    reference = sum(own) / len(own)
    print(f"NOTE insertion.top.{corner}: mean clock arrival {reference:.1f} ps over the top's {len(own)} flip-flops on clk")

    # A partition's budgets count from its own mean arrival and the top's
    # from the top's, so the two means may differ by the symbol allowance.
    for instance in instances:
        inside = [time for pin, time in arrivals.items() if pin.startswith(f"{instance}/")]
        if not inside:
            report(False, f"insertion.{instance}.{corner}", "no flip-flop arrival read")
            continue
        offset = sum(inside) / len(inside) - reference
        report(abs(offset) <= SYMBOL_ARRIVAL_PS, f"insertion.{instance}.{corner}",
               f"mean arrival of {len(inside)} flip-flops {offset:+.1f} ps from the top's,"
               f" against {SYMBOL_ARRIVAL_PS:.0f} ps")
        for name, _, _, allowance in GROUPS:
            pins = {pin for pin in groups.get(f"{instance}/{name}", set()) if pin.startswith(f"{instance}/")}
            judge_group(f"{instance}.{name}", pins, arrivals, reference, allowance, corner)


def main():
    parser = argparse.ArgumentParser(description="Hold the clock arrival at the partition's port registers to the"
                                                 " allowances of the port budgets, at SS and FF.")
    commands = parser.add_subparsers(dest="command", required=True)
    partition = commands.add_parser("partition", help="one partition database, against its own mean arrival")
    partition.add_argument("--odb", type=Path, required=True)
    partition.add_argument("--spef", type=Path, help="default: parasitics estimated from placement")
    partition.add_argument("--platform", type=Path, default=Path("/opt/orfs/flow/platforms/asap7"))
    partition.add_argument("--work", type=Path, required=True)
    partition.add_argument("--timeout", type=int, default=3600)
    flat = commands.add_parser("flat", help="both levels' final netlists, against the top's mean arrival")
    add_arguments(flat)
    flat.add_argument("--constraints", type=Path, default=ROOT / "constraints" / "cpr")
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    if arguments.command == "partition":
        missing = [str(path) for path in [arguments.odb, arguments.spef] if path and not path.is_file()]
        measure, judge = measure_partition, judge_partition
    else:
        missing = missing_inputs(arguments)
        if not (arguments.constraints / "func.sdc").is_file():
            missing.append(str(arguments.constraints / "func.sdc"))
        measure, judge = measure_flat, judge_flat
    for path in missing:
        report(False, "inputs", f"{path} does not exist")

    if not missing:
        with ThreadPoolExecutor(max_workers=2) as pool:
            outputs = list(pool.map(lambda corner: measure(arguments, corner), CORNERS))
        for corner, output in zip(CORNERS, outputs):
            judge(output, corner, arguments.work / f"{arguments.command}_{corner}.log")

    if failures:
        print(f"CLOCK ARRIVAL CHECK FAILED: {len(failures)} findings")
        sys.exit(1)
    print("CLOCK ARRIVAL CHECK PASSED")


main()
