#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import re
import sys

from netlist import output_pins, read_netlist
from simulation import Tally, add_run_arguments, simulate, write_file_list

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
PATTERN_CYCLES = 64


class Level:
    """Drivers and loads of one flat module, with the partition below it as known chains."""

    def __init__(self, module, outputs, partitions):
        self.module = module
        self.partitions = partitions
        self.driver = {}
        self.flops = {}
        self.plain_flops = []
        self.unmodelled = set()
        for name, (cell, pins) in module.instances.items():
            if SCAN_FLOP.match(cell):
                self.flops[name] = pins
            elif PLAIN_FLOP.match(cell):
                self.plain_flops.append(name)
            if cell in partitions:
                directions = partitions[cell].module.ports
                for pin, connection in pins.items():
                    for index, net in enumerate(reversed(connection)):
                        port = pin if len(connection) == 1 and pin in directions else f"{pin}[{index}]"
                        if directions.get(port) == "output":
                            self.driver[net] = (name, port)
                continue
            if cell not in outputs:
                self.unmodelled.add(cell)
                continue
            for pin in outputs[cell]:
                for net in pins.get(pin, []):
                    self.driver[net] = (name, pin)

    def input_of(self, instance, pin):
        connection = self.module.instances[instance][1].get(pin, [])
        return connection[0] if len(connection) == 1 else None

    def trace(self, start, stop):
        """Walk back from a net to the port stop; return (flops, inversions, partition chains, error)."""
        flops = []
        inversions = 0
        through = []
        net = start
        seen = set()
        while net != stop:
            if net in seen:
                return flops, inversions, through, f"loop at net {net}"
            seen.add(net)
            if net in self.module.aliases:
                net = self.module.aliases[net]
                continue
            if self.module.ports.get(net) == "input":
                return flops, inversions, through, f"reaches input port {net}"
            if net not in self.driver:
                return flops, inversions, through, f"net {net} has no driver"
            instance, pin = self.driver[net]
            cell = self.module.instances[instance][0]
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(instance)
                inversions += 1
                net = self.input_of(instance, "SI")
            elif cell in self.partitions and pin.startswith("scan_out["):
                chain = int(pin[9:-1])
                length, parity = self.partitions[cell].chains[chain]
                through.append((instance, chain, length))
                inversions += parity
                net = self.module.instances[instance][1]["scan_in"][-1 - chain]
            elif PASS_CELL.match(cell):
                if cell.startswith(("INV", "CKINV")):
                    inversions += 1
                net = self.input_of(instance, "A")
            else:
                return flops, inversions, through, f"passes {cell} {instance} pin {pin}"
            if net is None:
                return flops, inversions, through, f"{instance} has an open scan input"
        return flops, inversions, through, None

    def enable_reaches(self, instance):
        net = self.input_of(instance, "SE")
        while net is not None and net != "scan_en":
            if net in self.module.aliases:
                net = self.module.aliases[net]
                continue
            source = self.driver.get(net)
            if source is None or not PASS_CELL.match(self.module.instances[source[0]][0]):
                return False
            net = self.input_of(source[0], "A")
        return net == "scan_en"


def check_structure(tally, level, label, chains, partition_name=None):
    """Trace every chain of a level; return {chain: (length, parity)}."""
    found = {}
    used = {}
    used_chains = set()
    instances = []
    if partition_name:
        instances = sorted(name for name, (cell, _) in level.module.instances.items() if cell == partition_name)
    inner = len(level.partitions[partition_name].chains) if partition_name else 0
    unmodelled = sorted(level.unmodelled)
    tally.item(not unmodelled, f"{label} every cell has a simulation model"
               + (f": {len(unmodelled)} without, first {unmodelled[0]}" if unmodelled else ""))
    for chain in range(chains):
        flops, inversions, through, error = level.trace(f"scan_out[{chain}]", f"scan_in[{chain}]")
        length = len(flops) + sum(part[2] for part in through)
        via = "".join(f", through {instance} chain {index}" for instance, index, _ in through)
        if not tally.item(error is None, f"{label} chain {chain} traced, {length} flops{via}"
                          + (f": {error}" if error else "")):
            continue
        found[chain] = (length, inversions % 2)
        for flop in flops:
            used[flop] = used.get(flop, 0) + 1
        for instance, index, _ in through:
            used_chains.add((instance, index))
        if partition_name:
            expected = [(instances[chain // inner], chain % inner)] if chain < inner * len(instances) else []
            tally.item([part[:2] for part in through] == expected,
                       f"{label} chain {chain} runs through "
                       + (f"chain {expected[0][1]} of {expected[0][0]} alone" if expected else "no partition"))
    twice = [flop for flop, count in used.items() if count > 1]
    missing = [flop for flop in level.flops if flop not in used]
    tally.item(not twice and not missing,
               f"{label} every one of {len(level.flops)} scan flops on exactly one chain"
               + (f": {len(missing)} on none, first {missing[0]}" if missing else "")
               + (f": {len(twice)} on two, first {twice[0]}" if twice else ""))
    tally.item(not level.plain_flops,
               f"{label} no flop without scan"
               + (f": {len(level.plain_flops)}, first {level.plain_flops[0]}" if level.plain_flops else ""))
    open_enable = [flop for flop in level.flops if not level.enable_reaches(flop)]
    tally.item(not open_enable, f"{label} scan_en reaches every scan flop"
               + (f": {len(open_enable)} not, first {open_enable[0]}" if open_enable else ""))
    if partition_name:
        missing_chains = [(instance, index) for instance in instances
                          for index in range(len(level.partitions[partition_name].chains))
                          if (instance, index) not in used_chains]
        tally.item(not missing_chains, f"{label} every chain of the {len(instances)} partitions is on a top chain"
                   + (f": {missing_chains[0][0]} chain {missing_chains[0][1]} is not" if missing_chains else ""))
    return found


def shift(tally, label, arguments, netlists, top_level, chains, found):
    """Shift a random pattern through every chain and compare scan_out after each chain's length."""
    longest = max(length for length, _ in found.values())
    cycles = longest + PATTERN_CYCLES
    work = os.path.join(arguments.work, label)
    os.makedirs(work, exist_ok=True)
    file_list = os.path.abspath(os.path.join(work, "scan_shift.f"))
    defines = [f"SCAN_CHAINS={chains}"] + (["SCAN_TOP"] if top_level else [])
    write_file_list(file_list, defines,
                    [os.path.abspath(path) for path in arguments.models + netlists + [arguments.bench]])
    log_path = os.path.join(work, "scan_shift.log")
    print(f"scan_shift: {label} shifting {cycles} cycles, longest chain {longest} flops", flush=True)
    samples = {}

    def sample(line):
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$", line.strip())
        if match:
            cycle = int(match.group(1))
            samples[cycle] = (match.group(2)[::-1], match.group(3)[::-1])
            if cycle % 500 == 0:
                print(f"scan_shift: {label} cycle {cycle}", flush=True)
        # Echo the simulator's errors and fatals, capitalized or not
        elif "rror" in line or "atal" in line:
            print(f"scan_shift: {label} simulator: {line}", flush=True)

    status = simulate(arguments.simulate, file_list, "scan_shift_tb", [f"+cycles={cycles}"], log_path,
                      work, arguments.timeout, sample)
    if not tally.item(status == 0 and len(samples) == cycles + 1,
                      f"{label} simulation ran {len(samples)} of {cycles + 1} cycles (exit {status}, log {log_path})"):
        return
    for chain in range(chains):
        if chain not in found:
            tally.item(False, f"{label} chain {chain} not simulated, its trace failed")
            continue
        length, parity = found[chain]
        early = [cycle for cycle in range(length) if samples[cycle][1][chain] in "01"]
        wrong = []
        for cycle in range(length, cycles + 1):
            sent = samples[cycle - length][0][chain]
            seen = samples[cycle][1][chain]
            expected = str(int(sent) ^ parity) if sent in "01" else "x"
            if seen != expected:
                wrong.append((cycle, expected, seen))
        text = f"{label} chain {chain} shifts {length} flops, {'inverting' if parity else 'true'}"
        if early:
            text += f": scan_out known at cycle {early[0]}, before the chain's length"
        if wrong:
            text += f": {len(wrong)} wrong bits, first at cycle {wrong[0][0]} ({wrong[0][2]} for {wrong[0][1]})"
        tally.item(not early and not wrong, text)


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of stitched netlists.")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition", default="bcp_group", help="the partition's module")
    parser.add_argument("--partition-chains", type=int, default=4)
    parser.add_argument("--top-netlist", help="the top's netlist, whose partitions are shifted through their own")
    parser.add_argument("--top", default="bcp_top", help="the top's module")
    parser.add_argument("--top-chains", type=int, default=37)
    parser.add_argument("--models", nargs="+", required=True, help="simulation models of the cells and memories")
    add_run_arguments(parser, 3600)
    arguments = parser.parse_args()

    tally = Tally("scan_shift")
    try:
        check(tally, arguments)
    except Exception as error:
        tally.item(False, f"check stopped: {type(error).__name__}: {error}")
    return tally.close()


def check(tally, arguments):
    netlists = [arguments.partition_netlist] + ([arguments.top_netlist] if arguments.top_netlist else [])
    missing = [path for path in netlists + arguments.models + [arguments.bench] if not os.path.isfile(path)]
    if not tally.item(not missing and bool(arguments.simulate), "inputs and simulator present"
                      + (f": missing {', '.join(missing)}" if missing else "")
                      + ("" if arguments.simulate else ": no simulator command")):
        return

    outputs = output_pins(arguments.models)
    modules = {}
    for path in netlists:
        print(f"scan_shift: reading {path}", flush=True)
        modules.update(read_netlist(path))

    # Partition alone
    name = arguments.partition
    if not tally.item(name in modules, f"module {name} found"):
        return
    partition = Level(modules[name], outputs, {})
    partition.chains = check_structure(tally, partition, name, arguments.partition_chains)
    if partition.chains:
        shift(tally, name, arguments, [arguments.partition_netlist], False, arguments.partition_chains,
              partition.chains)
    if not arguments.top_netlist:
        return

    # Top, with the partition's chains inside each instance
    if not tally.item(len(partition.chains) == arguments.partition_chains and arguments.top in modules,
                      f"module {arguments.top} found, and every chain of {name} traced"):
        return
    level = Level(modules[arguments.top], outputs, {name: partition})
    found = check_structure(tally, level, arguments.top, arguments.top_chains, name)
    if found:
        shift(tally, arguments.top, arguments, [arguments.top_netlist, arguments.partition_netlist], True,
              arguments.top_chains, found)


if __name__ == "__main__":
    sys.exit(main())
