import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift", "capture", "bist"]
CORNERS = {"slow": "SS", "fast": "FF"}
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
MACROS = ["fakeregfile_64x64", "fakeregfile_128x64"]
PARTITION = "cpr_tributary"

# LIMIT
# Setup and hold met in every mode at SS and FF, as each level's sign-off
# judges its own paths.
SLACK_MIN_PS = 0.0

# SPEF reader warnings
SPEF_WARNING = re.compile(r"^Warning \d+: (\S+) line (\d+), (.*)$", re.M)
OPEN_PORT_NODE = re.compile(r"^(\S+) not connected to net (\S+)\.$")


def add_arguments(parser):
    build = ROOT / "build"
    parser.add_argument("--top-netlist", type=Path, default=build / "cpr" / "6_final.v")
    parser.add_argument("--top-spef", type=Path, default=build / "cpr" / "6_final.spef")
    parser.add_argument("--partition-netlist", type=Path, default=build / PARTITION / "6_final.v")
    parser.add_argument("--partition-spef", type=Path, default=build / PARTITION / "6_final.spef")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--work", type=Path, required=True, help="folder for the scripts and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")


def missing_inputs(arguments):
    paths = [arguments.top_netlist, arguments.top_spef, arguments.partition_netlist, arguments.partition_spef]
    return [str(path) for path in paths if not path.is_file()]


def read_libraries_tcl(platform, corner):
    # The first library read sets the units. The cells' is in ps, as the
    # SDC is, and the macros' in ns, so the macros come last.
    libraries = []
    for group in CELL_GROUPS:
        for flavour in FLAVOURS:
            libraries += sorted((platform / "lib" / "NLDM").glob(
                f"asap7sc7p5t_{group}_{flavour}_{CORNERS[corner]}_nldm_2*.lib*"))
    libraries += [platform / "lib" / "NLDM" / f"{macro}.lib" for macro in MACROS]
    return [f"read_liberty {library}" for library in libraries]


def flat_design_tcl(arguments, corner):
    """Tcl that loads both levels' netlists and parasitics as one flat design at one corner."""
    lines = read_libraries_tcl(arguments.platform, corner)
    lines += [
        f"read_verilog {arguments.partition_netlist.resolve()}",
        f"read_verilog {arguments.top_netlist.resolve()}",
        "link_design cpr",
        f"read_spef {arguments.top_spef.resolve()}",
        f"set partitions [get_cells -filter \"ref_name == {PARTITION}\" *]",
        "puts \"PARTITIONS [llength $partitions]\"",
        "foreach partition $partitions {",
        f"  read_spef -path [get_full_name $partition] {arguments.partition_spef.resolve()}",
        "}",
    ]
    return lines


def run_tool(script, log, timeout, tool="sta"):
    """Run one Tcl script from the project root and return its output, or None on a crash or time-out."""
    try:
        result = subprocess.run([tool, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], cwd=ROOT,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {timeout} s\n")
        return None
    log.write_text(result.stdout + result.stderr)
    return result.stdout if result.returncode == 0 else None


# Each driver that the annotation report lists, with its count of loads, and
# each partition pin that no top net reaches.
DRIVER_LOADS_TCL = r"""
set listed 0
foreach line [split [read $report] "\n"] {
  if {[string match "Found *" $line]} {
    puts $line
    set listed [regexp {^Found \d+ unannotated drivers} $line]
  } elseif {$listed && [regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] == 1} {
      puts "DRIVER $name [llength [get_timing_edges -from $driver]]"
    } else {
      puts "DRIVER $name unknown"
    }
  }
}
close $report

foreach partition $partitions {
  foreach pin [get_pins -of_objects $partition] {
    if {[get_nets -quiet -of_objects $pin] in {{} NULL}} {
      puts "OPEN [get_full_name $pin]"
    }
  }
}
"""


def annotation_tcl(report):
    return [f"report_parasitic_annotation -report_unannotated > {report}", f"set report [open {report}]",
            *DRIVER_LOADS_TCL.strip().splitlines()]


def time_mode(arguments, mode, corner):
    lines = flat_design_tcl(arguments, corner)
    sdc = arguments.constraints / f"{mode}.sdc"
    reports = arguments.work / f"{mode}_{corner}"
    lines += [
        "set ::clock_tree_built 1",
        f"source {sdc.resolve()}",
        "",
        "# The partitions' macros have a typical view only, as the window memories",
        "# do, so their arcs carry the same 10% as in the partition's own SDC.",
        "set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]",
        "set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]",
        "set_propagated_clock [all_clocks]",
        "set sta_recovery_removal_checks_enabled 1",
        "",
        *annotation_tcl(f"{reports}_annotation.rpt"),
        "foreach delay {max min} {",
        "  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]",
        "  if {[llength $paths] == 0} {",
        "    puts \"SLACK $delay none\"",
        "    continue",
        "  }",
        "  set path [lindex $paths 0]",
        "  puts \"SLACK $delay [get_property $path slack] [get_full_name [get_property $path endpoint]]\"",
        f"  report_checks -path_delay $delay -group_path_count 10 -format end > {reports}_$delay.rpt",
        f"  report_checks -path_delay $delay -fields {{slew cap input_pin}} >> {reports}_$delay.rpt",
        "}",
    ]
    script = arguments.work / f"{mode}_{corner}.tcl"
    script.write_text("\n".join(lines) + "\n")
    return run_tool(script, arguments.work / f"{mode}_{corner}.log", arguments.timeout)


def judge_drivers(name, drivers, log):
    """Fail on every driver without parasitics that has a load."""
    # A driver with no load has either no net (a clock tree's dummy load) or
    # a net with no other pin (an unused input port, a buffer left without
    # loads), so no wire was routed and extraction wrote none. Nothing is
    # timed through it.
    wireless = [driver for driver, loads in drivers if loads == "0"]
    loaded = [driver if loads != "unknown" else f"{driver} (not found)" for driver, loads in drivers if loads != "0"]
    if wireless:
        print(f"NOTE parasitics.{name}: {len(wireless)} drivers without parasitics have no load")
    if loaded:
        print(f"FAIL parasitics.{name}: {len(loaded)} drivers with a load have no parasitics"
              f" ({', '.join(loaded[:5])}{' and more' if len(loaded) > 5 else ''}), see {log}")
    return 1 if loaded else 0


def judge_spef_warnings(name, output, spefs, log):
    """Fail on every SPEF line that the reader could not place, except the nodes of open partition pins."""
    # The node of a partition port that the top leaves open has no pin to
    # join in the flat design, so the reader drops it with its capacitance.
    # The rest of the net is read, and the port reaches no load.
    open_pins = set(re.findall(r"^OPEN (\S+)$", output, re.M))
    open_nodes = []
    unread = []
    for path, line, message in SPEF_WARNING.findall(output):
        if path not in spefs:
            continue
        node = OPEN_PORT_NODE.match(message)
        if node and node.group(2) in open_pins and node.group(2).endswith(f"/{node.group(1)}"):
            open_nodes.append(node.group(2))
        else:
            unread.append(f"{Path(path).name} line {line} {message.rstrip('.')}")
    if open_nodes:
        print(f"NOTE parasitics.{name}: {len(open_nodes)} SPEF lines on {len(set(open_nodes))} partition pins"
              f" that the top leaves open were not read")
    if unread:
        print(f"FAIL parasitics.{name}: {len(unread)} SPEF lines could not be read"
              f" ({', '.join(unread[:3])}{' and more' if len(unread) > 3 else ''}), see {log}")
    return 1 if unread else 0


def judge(mode, corner, output, log, spefs):
    """Print the items of one mode and corner and return how many failed."""
    name = f"{mode}/{corner}"
    if output is None:
        print(f"FAIL run.{name}: sta stopped or timed out, see {log}")
        return 1
    failed = 0
    partitions = re.search(r"^PARTITIONS (\d+)$", output, re.M)
    annotation = re.search(r"Found (\d+) unannotated drivers", output)
    if not partitions or int(partitions.group(1)) == 0:
        print(f"FAIL run.{name}: no instance of {PARTITION} in the top, see {log}")
        failed += 1
    partial = re.search(r"Found (\d+) partially unannotated drivers", output)
    drivers = re.findall(r"^DRIVER (\S+) (\d+|unknown)$", output, re.M)
    if annotation is None or len(drivers) != int(annotation.group(1)):
        print(f"FAIL parasitics.{name}: the drivers without parasitics could not be listed, see {log}")
        failed += 1
    else:
        failed += judge_drivers(name, drivers, log)
    failed += judge_spef_warnings(name, output, spefs, log)
    if partial and int(partial.group(1)) > 0:
        print(f"NOTE parasitics.{name}: {partial.group(1)} drivers reach some of their loads without parasitics")
    for delay, check in [("max", "setup"), ("min", "hold")]:
        match = re.search(rf"^SLACK {delay} (\S+)(?: (\S+))?$", output, re.M)
        if not match or match.group(1) == "none":
            print(f"FAIL {check}/{name}: no constrained path, see {log}")
            failed += 1
            continue
        slack = float(match.group(1))
        ok = slack >= SLACK_MIN_PS
        print(f"{'PASS' if ok else 'FAIL'} {check}/{name}: worst slack {slack:.1f} ps at {match.group(2)},"
              f" against at least {SLACK_MIN_PS:.0f} ps")
        failed += not ok
    return failed


def main():
    parser = argparse.ArgumentParser(description="Time the top and its partitions flat, in every mode at SS and FF.")
    add_arguments(parser)
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints" / "cpr")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--jobs", type=int, default=2, help="tool runs at once, one thread each")
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    missing = missing_inputs(arguments)
    missing += [str(arguments.constraints / f"{mode}.sdc") for mode in arguments.modes
                if not (arguments.constraints / f"{mode}.sdc").is_file()]
    if missing:
        for path in missing:
            print(f"FAIL inputs: {path} does not exist")
        print("FLAT TIMING CHECK FAILED")
        sys.exit(1)

    runs = [(mode, corner) for mode in arguments.modes for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outputs = list(pool.map(lambda run: time_mode(arguments, *run), runs))

    spefs = {str(arguments.top_spef.resolve()), str(arguments.partition_spef.resolve())}
    failed = sum(judge(mode, corner, output, arguments.work / f"{mode}_{corner}.log", spefs)
                 for (mode, corner), output in zip(runs, outputs))
    if failed:
        print(f"FLAT TIMING CHECK FAILED: {failed} findings")
        sys.exit(1)
    print("FLAT TIMING CHECK PASSED")


if __name__ == "__main__":
    main()
