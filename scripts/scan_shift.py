#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCKS = {"core_clk": 0, "mgmt_clk": 1}
LANE = "pcg_lane"
TOP = "nufenen_pcg"
LANE_CHAINS = 4
TOP_CHAINS = 4

HEADER = re.compile(r"^scan chain (\d+) on (\S+): (\d+) flops, [\d.]+ mm of added wire$")
MEMBER = re.compile(r"^  (\S+)$")
MODULE = re.compile(r"^module\s+(\S+)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", re.M)
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
PASSING = re.compile(r"^sg13g2_(buf|dlygate)")
GATE = re.compile(r"^sg13g2_and2_")
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
RESULT = re.compile(r"^scan_shift: chain (\d+) clock (\d) expected (\d+) measured (-?\d+) errors (\d+) first_error (-?\d+)$")
PROBE = re.compile(r"^scan_shift: output changes (\d+), earliest ([\d.]+) ns after a clock edge$")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"chain file {path} is missing")
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        header = HEADER.match(line)
        member = MEMBER.match(line)
        if header:
            chain = int(header.group(1))
            if chain in chains:
                raise Failure(f"{path}:{number}: chain {chain} is listed twice")
            current = {"clock": header.group(2), "count": int(header.group(3)), "flops": []}
            chains[chain] = current
        elif member and current is not None:
            current["flops"].append(plain(member.group(1)))
        elif line.strip():
            raise Failure(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if not chains:
        raise Failure(f"{path} lists no chain")
    for chain, entry in sorted(chains.items()):
        if len(entry["flops"]) != entry["count"]:
            raise Failure(f"{path}: chain {chain} claims {entry['count']} flops and lists {len(entry['flops'])}")
        if entry["clock"] not in CLOCKS:
            raise Failure(f"{path}: chain {chain} is on {entry['clock']}, which the testbench does not drive")
    return chains


def read_netlist(path):
    if not os.path.isfile(path):
        raise Failure(f"netlist {path} is missing")
    text = open(path).read()
    modules = {}
    for body in re.findall(r"^module\s.*?^endmodule", text, re.M | re.S):
        name = MODULE.match(body).group(1)
        ports = {}
        for port in PORT.finditer(body):
            ports[port.group(4)] = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
        instances = []
        for instance in INSTANCE.finditer(body):
            pins = {pin: plain(net) for pin, net in PIN.findall(instance.group(3))}
            instances.append((instance.group(1), instance.group(2), pins))
        assigns = {plain(left): plain(right) for left, right in ASSIGN.findall(body)}
        passing = {pins["X"]: pins["A"] for master, _, pins in instances
                   if PASSING.match(master) and "X" in pins and "A" in pins}
        module = {"ports": ports, "instances": instances, "assigns": assigns, "passing": passing}

        # The top gates each scan output with scan_mode, which the shift holds high.
        gates = {pins["X"]: pins["A"] for master, _, pins in instances
                 if GATE.match(master) and {"A", "B", "X"} <= pins.keys() and trace(pins["B"], module) == "scan_mode"}
        passing.update(gates)
        modules[name] = module
    return modules


# Follows a shift net back through the buffers and delay cells that repair
# and hold fixing put on it, to the flop output or port that starts it.
def trace(net, module):
    passing = module["passing"]
    net = module["assigns"].get(net, net)
    for _ in range(len(passing) + 1):
        if net not in passing:
            return net
        net = module["assigns"].get(passing[net], passing[net])
    raise Failure(f"shift net {net} loops through buffers")


def check_level(name, modules, chains, expected_chains):
    if name not in modules:
        raise Failure(f"netlist holds no module {name}")
    module = modules[name]
    if sorted(chains) != list(range(expected_chains)):
        raise Failure(f"{name} has chains {sorted(chains)}, expected 0 to {expected_chains - 1}")
    cells = {plain(instance): (master, pins) for master, instance, pins in module["instances"]}
    listed = 0
    for chain, entry in sorted(chains.items()):
        for flop in entry["flops"]:
            if flop not in cells:
                raise Failure(f"{name}: flop {flop} of chain {chain} is not in the netlist")
            if not SCAN_FLOP.match(cells[flop][0]):
                raise Failure(f"{name}: {flop} of chain {chain} is a {cells[flop][0]}, not a scan flop")
        listed += len(entry["flops"])
    scan_flops = sum(1 for master, _ in cells.values() if SCAN_FLOP.match(master))
    if scan_flops != listed:
        raise Failure(f"{name}: {scan_flops} scan flops in the netlist, {listed} in the chain file")

    # ORDER
    order = {}
    for chain, entry in sorted(chains.items()):
        source = f"scan_in[{chain}]"
        order[chain] = None
        for position, flop in enumerate(entry["flops"]):
            if trace(cells[flop][1].get("SCD") or f"open input of {flop}", module) != source:
                order[chain] = f"netlist order differs from the chain file at flop {position} ({flop})"
                break
            source = cells[flop][1].get("Q") or f"open output of {flop}"
        if order[chain] is None and trace(f"scan_out[{chain}]", module) != source:
            order[chain] = "scan_out is not driven by the last flop of the chain file"
    flops = [(master, instance) for master, instance, _ in module["instances"] if FLOP.match(master)]
    return flops, order


def kit_models(netlists):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    memories = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    files = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    used = set()
    for modules in netlists:
        for module in modules.values():
            used.update(master for master, _, _ in module["instances"] if master.startswith("RM_IHPSG13_"))
    for master in sorted(used):
        files.append(os.path.join(memories, master + ".v"))
    if any("_1P_" in master for master in used):
        files.append(os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    if any("_2P_" in master for master in used):
        files.append(os.path.join(memories, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    for path in files:
        if not os.path.isfile(path):
            raise Failure(f"kit model {path} is missing")
    return files


# The tool runs in its own process group, so that a time-out also ends the
# compiler stages that iverilog starts.
def run(command, log, timeout):
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{command[0]} ran over {timeout} s, see {log}")
    return status, open(log).read()


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("--level", required=True, choices=[LANE, TOP])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-chains")
    parser.add_argument("--work")
    parser.add_argument("--q-delay", type=float, default=0.1, help="ns added to every flop's clock to Q path")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and run")
    options = parser.parse_args()
    if options.q_delay <= 0:
        parser.error("--q-delay must be above 0")

    try:
        passed = shift(options)
    except Failure as failure:
        print(f"FAIL scan shift {options.level}: {failure}")
        return 1
    except Exception as error:
        print(f"FAIL scan shift {options.level}: the driver stopped on {type(error).__name__}: {error}")
        return 1
    return 0 if passed else 1


def shift(options):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")
    start = time.time()
    work = options.work or tempfile.mkdtemp(prefix=f"scan_shift_{options.level}_")
    os.makedirs(work, exist_ok=True)

    # CHAINS AND NETLISTS
    # A chain of the top that passes through lane k keeps the lane's chain
    # number j as top chain TOP_CHAINS + LANE_CHAINS * k + j.
    netlists = [options.netlist]
    own = read_chains(options.chains)
    modules = read_netlist(options.netlist)
    if options.level == LANE:
        lane_flops, order = check_level(LANE, modules, own, LANE_CHAINS)
        flops = [("", flop) for flop in lane_flops]
        table = {chain: (entry["count"], entry["clock"]) for chain, entry in own.items()}
        all_modules = [modules]
        scope = "scan_shift_tb.g_lane.dut."
    else:
        if not options.lane_netlist or not options.lane_chains:
            raise Failure("the top needs --lane-netlist and --lane-chains")
        netlists.append(options.lane_netlist)
        lane = read_chains(options.lane_chains)
        lane_modules = read_netlist(options.lane_netlist)
        if LANE in modules:
            raise Failure(f"{options.netlist} defines {LANE} itself, so the lane netlist would not be used")
        lane_flops, lane_order = check_level(LANE, lane_modules, lane, LANE_CHAINS)
        top_flops, order = check_level(TOP, modules, own, TOP_CHAINS)
        lanes = {}
        for master, instance, _ in modules[TOP]["instances"]:
            if master == LANE:
                match = re.fullmatch(r"u_lane(\d+)", plain(instance))
                if not match:
                    raise Failure(f"lane instance {plain(instance)} does not follow u_laneK")
                lanes[int(match.group(1))] = instance
        if sorted(lanes) != list(range(len(lanes))) or not lanes:
            raise Failure(f"lane instances {sorted(lanes)} are not numbered from 0")
        flops = [("", flop) for flop in top_flops]
        table = {chain: (entry["count"], entry["clock"]) for chain, entry in own.items()}
        for index, instance in sorted(lanes.items()):
            prefix = instance + (" ." if instance.startswith("\\") else ".")
            flops += [(prefix, flop) for flop in lane_flops]
            for chain, entry in lane.items():
                table[TOP_CHAINS + LANE_CHAINS * index + chain] = (entry["count"], entry["clock"])
                order[TOP_CHAINS + LANE_CHAINS * index + chain] = lane_order[chain]
        all_modules = [modules, lane_modules]
        scope = "scan_shift_tb.g_top.dut."
    width = modules[options.level]["ports"].get("scan_in", 0)
    if width != len(table):
        raise Failure(f"scan_in has {width} bits and the chain files give {len(table)} chains")

    chains_path = os.path.join(work, "chains.txt")
    with open(chains_path, "w") as output:
        for chain, (count, clock) in sorted(table.items()):
            output.write(f"{chain} {count} {CLOCKS[clock]}\n")

    # Q DELAYS
    # The kit's flop models switch Q with no delay, so a flop behind clock
    # buffers or a clock gate can take the bit that its predecessor launched
    # on the same edge. Every flop gets a small clock to Q delay by SDF. The
    # clock cells have none in this run, so any delay above zero keeps each
    # capture ahead of the next launch. The annotation needs -gspecify, which
    # makes the run about five times slower.
    masters = sorted({master for _, (master, _) in flops})
    sdf_paths = {}
    for master in masters:
        sdf_paths[master] = os.path.join(work, f"{master}.sdf")
        with open(sdf_paths[master], "w") as output:
            output.write(
                f'(DELAYFILE\n (SDFVERSION "3.0")\n (TIMESCALE 1ns)\n'
                f' (CELL (CELLTYPE "{master}") (INSTANCE)\n'
                f"  (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q ({options.q_delay}) ({options.q_delay}))))))\n")
    delays_path = os.path.join(work, "scan_shift_delays.v")
    with open(delays_path, "w") as output:
        output.write("module scan_shift_delays;\n  initial begin\n")
        for prefix, (master, instance) in flops:
            path = scope + prefix + instance + (" " if instance.startswith("\\") else "")
            output.write(f'    $sdf_annotate("{sdf_paths[master]}", {path});\n')
        output.write("  end\nendmodule\n")

    # COMPILE
    # The netlists carry no time unit, so they follow the cell models and
    # take theirs.
    simulation = os.path.join(work, "scan_shift.vvp")
    if os.path.exists(simulation):
        os.remove(simulation)
    sources = kit_models(all_modules) + netlists + [
        os.path.join(REPOSITORY, "rtl/pcg_pkg.sv"),
        os.path.join(REPOSITORY, "tb/scan_shift_tb.sv"),
        delays_path,
    ]
    command = ["iverilog", "-g2012", "-gspecify", "-DFUNCTIONAL",
               f"-Pscan_shift_tb.TOP_LEVEL={int(options.level == TOP)}",
               "-s", "scan_shift_tb", "-s", "scan_shift_delays", "-o", simulation] + sources
    status, log = run(command, os.path.join(work, "compile.log"), options.timeout)
    if status != 0 or not os.path.isfile(simulation):
        errors = [line for line in log.splitlines() if "error" in line.lower()][:5]
        raise Failure(f"iverilog stopped with status {status}: " + " | ".join(errors))

    # Icarus Verilog before version 13 leaves the delayed signals of the
    # models' timing checks undriven, and every flop then holds X.
    if "will not be driven" in log:
        raise Failure("iverilog leaves the cell models' delayed clock and data undriven, version 13 or later is needed")

    # SIMULATE
    status, log = run(["vvp", "-n", simulation, f"+chains={chains_path}"], os.path.join(work, "run.log"), options.timeout)
    if status != 0:
        raise Failure(f"vvp stopped with status {status}, see {work}/run.log")
    sdf_messages = [line for line in log.splitlines() if line.startswith("SDF ")]
    if sdf_messages:
        raise Failure(f"{len(sdf_messages)} delay annotations failed, first: {sdf_messages[0]}")
    errors = [line for line in log.splitlines() if line.startswith("scan_shift: error")]
    if errors:
        raise Failure(errors[0])

    # RESULTS
    results = {}
    probe = None
    for line in log.splitlines():
        result = RESULT.match(line)
        if result:
            results[int(result.group(1))] = [int(field) for field in result.groups()[1:]]
        elif PROBE.match(line):
            probe = PROBE.match(line)
    if "scan_shift: end with" not in log or sorted(results) != sorted(table):
        raise Failure(f"the testbench reported {len(results)} of {len(table)} chains, see {work}/run.log")
    passed = 0
    for chain, (clock, expected, measured, errors, first_error) in sorted(results.items()):
        clock_name = [name for name, index in CLOCKS.items() if index == clock][0]
        if measured < 0:
            verdict, note = "FAIL", f"no walking one seen, expected after {expected} cycles"
        elif measured != expected:
            verdict, note = "FAIL", f"length {measured}, chain file gives {expected}"
        elif errors:
            verdict, note = "FAIL", f"{errors} of the returned bits differ, the first at pattern bit {first_error}"
        else:
            verdict, note = "PASS", f"{measured} flops, pattern returned exactly"
        if order[chain]:
            verdict, note = "FAIL", f"{note}, but {order[chain]}" if verdict == "PASS" else f"{note}, and {order[chain]}"
        passed += verdict == "PASS"
        print(f"{verdict} chain {chain} on {clock_name}: {note}")

    # Q DELAY CHECK
    changes = int(probe.group(1)) if probe else 0
    earliest = float(probe.group(2)) if probe else 0.0
    delayed = changes > 0 and earliest >= options.q_delay / 2
    if changes == 0:
        print("FAIL Q delay: the chain outputs never changed")
    elif not delayed:
        print(f"FAIL Q delay: a chain output changed {earliest:.3f} ns after a clock edge, "
              f"so the {options.q_delay} ns annotation is not in effect")
    verdict = "PASS" if passed == len(results) and delayed else "FAIL"
    print(f"{verdict} scan shift {options.level}: {passed} of {len(results)} chains pass, "
          f"outputs change {earliest:.2f} ns after the clock edge, {time.time() - start:.0f} s, work in {work}")
    return verdict == "PASS"


if __name__ == "__main__":
    sys.exit(main())
