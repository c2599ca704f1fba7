#!/usr/bin/env python3
"""Scan shift simulation through every chain of a final netlist."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
from gate_sim import CheckError  # noqa: E402

CLOCK_DOMAINS = {"clk_core": "core", "clk_ring": "ring"}
CORE_HALF = 5
RING_HALF = 7
MARGIN = 64


class Chain:
    def __init__(self, index, clock, flops, origin):
        self.index = index
        self.clock = clock
        self.flops = flops
        self.origin = origin

    @property
    def length(self):
        return len(self.flops)


def read_chains(path):
    """Chain list of scan_stitch.tcl: one line a flop, "chain clock position flop"."""
    if not os.path.isfile(path):
        raise CheckError(f"missing chain list {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(maxsplit=3)
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                raise CheckError(f"{path}:{number}: cannot parse '{line}'")
            index, clock, position, flop = int(fields[0]), fields[1], int(fields[2]), fields[3]
            if clock not in CLOCK_DOMAINS:
                raise CheckError(f"{path}:{number}: unknown clock {clock}")
            chain = chains.setdefault(index, Chain(index, clock, [], ""))
            if chain.clock != clock:
                raise CheckError(f"{path}:{number}: chain {index} changes clock to {clock}")
            if position != chain.length:
                raise CheckError(f"{path}:{number}: chain {index} position {position}, expected {chain.length}")
            chain.flops.append(gate_sim.plain_name(flop))
    if not chains:
        raise CheckError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return [chains[index] for index in range(len(chains))]


def check_flops(module, chains, path):
    """Every chain flop is a scan flop of the netlist, and every scan flop is on a chain."""
    scan_flops = {name for cell, name, _ in module.instances() if cell.startswith("SDF")}
    listed = [flop for chain in chains for flop in chain.flops]
    for chain in chains:
        for flop in chain.flops:
            if flop not in scan_flops:
                raise CheckError(f"chain {chain.index} flop {flop} is not a scan flop of {path}")
    if len(set(listed)) != len(listed):
        raise CheckError(f"{path}: a flop is listed twice")
    if len(scan_flops) != len(listed):
        raise CheckError(f"{module.name} holds {len(scan_flops)} scan flops, the chain list {len(listed)}")


def scan_ports(module, count):
    for port in ("scan_in", "scan_out"):
        if port not in module.ports:
            raise CheckError(f"{module.name} has no {port} port")
        width = module.ports[port][1]
        if width != count:
            raise CheckError(f"{module.name}.{port} is {width} bits wide for {count} chains")
    for port in ("scan_en", "clk_core", "clk_ring"):
        if port not in module.ports:
            raise CheckError(f"{module.name} has no {port} port")


def build_chains(args):
    part_modules = gate_sim.read_netlist(args.part_netlist)
    if "mpa_part" not in part_modules:
        raise CheckError(f"no module mpa_part in {args.part_netlist}")
    part = part_modules["mpa_part"]
    part_chains = read_chains(args.part_chains)
    for chain in part_chains:
        chain.origin = f"mpa_part chain {chain.index}"
    scan_ports(part, len(part_chains))
    check_flops(part, part_chains, args.part_netlist)
    if args.level == "part":
        return part_modules, part, part_chains

    top_modules = gate_sim.read_netlist(args.netlist)
    if "mpa_top" not in top_modules:
        raise CheckError(f"no module mpa_top in {args.netlist}")
    top = top_modules["mpa_top"]
    top_chains = read_chains(args.chains)
    for chain in top_chains:
        chain.origin = f"mpa_top chain {chain.index}"
    check_flops(top, top_chains, args.netlist)

    # Chain top + part * p + k of the top is chain k of u_part<p>.
    chains = list(top_chains)
    partitions = gate_sim.partition_instances(top)
    for number in sorted(partitions):
        for chain in part_chains:
            index = len(top_chains) + len(part_chains) * number + chain.index
            chains.append(Chain(index, chain.clock, chain.flops, f"{partitions[number]} chain {chain.index}"))
    scan_ports(top, len(chains))
    modules = dict(part_modules)
    modules.update(top_modules)
    return modules, top, chains


def write_bench(work, module, chains):
    count = len(chains)
    if count > 64:
        raise CheckError(f"{count} chains, the bench takes 64 at most")
    core_mask = sum(1 << chain.index for chain in chains if CLOCK_DOMAINS[chain.clock] == "core")
    cycles = {}
    for domain in ("core", "ring"):
        lengths = [chain.length for chain in chains if CLOCK_DOMAINS[chain.clock] == domain]
        cycles[domain] = 2 * max(lengths, default=0) + MARGIN
    with open(os.path.join(work, "scan_shift_config.vh"), "w") as handle:
        handle.write("// Generated by checks/scan_shift.py\n")
        handle.write(f"localparam CHAINS = {count};\n")
        handle.write(f"localparam [63:0] CORE_MASK = 64'h{core_mask:016x};\n")
        handle.write(f"localparam CORE_HALF = {CORE_HALF};\n")
        handle.write(f"localparam RING_HALF = {RING_HALF};\n")
        handle.write(f"localparam CORE_CYCLES = {cycles['core']};\n")
        handle.write(f"localparam RING_CYCLES = {cycles['ring']};\n")
    values = {
        "clk_core": "clk_core",
        "clk_ring": "clk_ring",
        "scan_en": "scan_en",
        "scan_in": "scan_in",
        "scan_out": "scan_out",
    }
    gate_sim.dut_instance(module, values, os.path.join(work, "scan_shift_dut.vh"))
    return cycles


def simulate(args, work, sources):
    bench = os.path.join(gate_sim.ROOT, "checks", "scan_shift_tb.v")
    timings = {}
    if args.simulator == "verilator":
        gate_sim.require_tools("verilator")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "scan_shift_tb", "-I" + work, "-Mdir", os.path.join(work, "obj"),
                   "-j", str(args.threads), "-o", "scan_shift_sim"] + sources + [bench]
        timings["compile"] = gate_sim.run(command, os.path.join(work, "compile.log"), args.timeout)
        simulator = [os.path.join(work, "obj", "scan_shift_sim")]
    else:
        gate_sim.require_tools("iverilog", "vvp")
        image = os.path.join(work, "scan_shift.vvp")
        command = ["iverilog", "-g2005", "-s", "scan_shift_tb", "-I", work, "-o", image] + sources + [bench]
        timings["compile"] = gate_sim.run(command, os.path.join(work, "compile.log"), args.timeout)
        simulator = ["vvp", "-n", image]
    log_path = os.path.join(work, "scan_shift.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    timings["run"] = gate_sim.run(simulator, os.path.join(work, "simulate.log"), args.timeout, cwd=work)
    return log_path, timings


def read_log(path, count, cycles):
    if not os.path.isfile(path):
        raise CheckError(f"the simulation wrote no {path}")
    samples = {"core": [], "ring": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0] not in samples or len(fields[2]) != count or len(fields[3]) != count:
                raise CheckError(f"{path}: bad line '{line.strip()}'")
            # Bit k of a vector is character count-1-k.
            samples[fields[0]].append((fields[2][::-1], fields[3][::-1]))
    for domain, expected in cycles.items():
        if len(samples[domain]) != expected:
            raise CheckError(f"{path}: {len(samples[domain])} {domain} cycles, expected {expected}")
    return samples


def delay_fits(samples, bit, length):
    """scan_out after edge i equals scan_in at edge i-length+1, inverted for an odd length."""
    for cycle in range(length - 1, len(samples)):
        shifted = samples[cycle - length + 1][0][bit]
        expected = shifted if length % 2 == 0 else {"0": "1", "1": "0"}.get(shifted, "x")
        if samples[cycle][1][bit] != expected:
            return False
    return True


def judge(chain, samples):
    bit = chain.index
    length = chain.length
    unknown = [cycle for cycle in range(length - 1, len(samples)) if samples[cycle][1][bit] in "xXzZ"]
    if unknown:
        return f"FAIL  X/Z on scan_out[{bit}] after edge {unknown[0]} ({len(unknown)} samples)"
    if delay_fits(samples, bit, length):
        return "pass"
    for measured in range(1, len(samples) - MARGIN):
        if delay_fits(samples, bit, measured):
            return f"FAIL  scan_out[{bit}] shows a chain of {measured} flops"
    return f"FAIL  scan_out[{bit}] does not follow scan_in[{bit}] at any length"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--netlist", help="top netlist (top level)")
    parser.add_argument("--chains", help="top chain list (top level)")
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--part-chains", required=True)
    parser.add_argument("--work", required=True, help="folder for generated files and logs")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()
    if args.level == "top" and not (args.netlist and args.chains):
        parser.error("the top level takes --netlist and --chains")

    start = time.time()
    args.work = os.path.abspath(args.work)
    try:
        os.makedirs(args.work, exist_ok=True)
        modules, dut, chains = build_chains(args)
        models = gate_sim.library_models(os.path.join(os.path.dirname(args.work), "models"), args.timeout)
        types = gate_sim.cell_types(modules)
        known = gate_sim.model_names(models) | {"fakeregfile_64x64", "fakeregfile_128x64"}
        extras = gate_sim.extra_models(types, known, os.path.join(args.work, "cell_extras.v"))
        sources = [models, extras] + gate_sim.MACRO_MODELS + [args.part_netlist]
        if args.level == "top":
            sources.append(args.netlist)
        cycles = write_bench(args.work, dut, chains)
        log_path, timings = simulate(args, args.work, sources)
        samples = read_log(log_path, len(chains), cycles)
    except CheckError as error:
        print(f"scan_shift: FAIL {error}")
        return 1

    failures = 0
    print(f"scan_shift: {dut.name}, {len(chains)} chains, {cycles['core']} clk_core and "
          f"{cycles['ring']} clk_ring cycles, {args.simulator}")
    print(f"{'chain':>5}  {'origin':<20} {'clock':<9} {'length':>6}  result")
    for chain in chains:
        result = judge(chain, samples[CLOCK_DOMAINS[chain.clock]])
        failures += result != "pass"
        print(f"{chain.index:>5}  {chain.origin:<20} {chain.clock:<9} {chain.length:>6}  {result}")
    print(f"scan_shift: compile {timings['compile']:.0f} s, run {timings['run']:.0f} s, "
          f"total {time.time() - start:.0f} s")
    if failures:
        print(f"scan_shift: FAIL {failures} of {len(chains)} chains")
        return 1
    print(f"scan_shift: PASS {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
