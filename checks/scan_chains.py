#!/usr/bin/env python3
# Scan chains of a placed and stitched DEF

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_text import ParseError, masters_of, plain_name, read_design, read_library
from verdict import Verdict, run

# Chain limits
# The chain counts are the RTL package's, which sets the scan ports.
MAX_CHAIN = 400


def package_constants():
    package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "top", "rce_pkg.sv")
    with open(package) as text:
        found = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text.read()))
    names = ("TILES", "TILE_SCAN_CHAINS", "TOP_CORE_CHAINS", "TOP_FABRIC_CHAINS")
    if any(name not in found for name in names):
        sys.exit(f"scan_chains: {package} lacks one of {', '.join(names)}")
    return {name: int(found[name]) for name in names}


PACKAGE = package_constants()
TILE_CHAINS = PACKAGE["TILE_SCAN_CHAINS"]
CHAINS = {"rce_tile": TILE_CHAINS,
          "rce_top": PACKAGE["TILES"] * TILE_CHAINS + PACKAGE["TOP_CORE_CHAINS"] + PACKAGE["TOP_FABRIC_CHAINS"]}

# The first stage of rce_sync is chain[0] and that of rce_reset_sync is
# stage[0]; both sit under instances named for what they synchronize.
SYNC_FIRST_STAGE = r"(?:^|\.)\w*sync\w*\.(?:chain|stage)\[0\]|(?:^|\.)\w*reset\w*\.stage\[0\]"

SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
BUFFER_DEPTH = 16


class Netlist:
    """Connections of a DEF with the LEF's pin directions"""

    def __init__(self, design, library):
        self.design = design
        self.masters = masters_of(design, library)
        self.pin_net = {}
        self.port_net = {}
        for net in design.nets.values():
            for owner, pin in net.terminals:
                table, key = (self.port_net, pin) if owner == "PIN" else (self.pin_net, (owner, pin))
                if key in table:
                    raise ParseError(f"{design.path}: {plain_name(owner)} {pin} is on the nets "
                                     f"{plain_name(table[key])} and {plain_name(net.name)}")
                table[key] = net.name
        self.roots = {}

    def pin(self, instance, name):
        macro = self.masters[instance]
        if name not in macro.pins:
            raise ParseError(f"{self.design.path}: {macro.name} has no pin {name} (instance {plain_name(instance)})")
        return macro.pins[name]

    def is_scan_flop(self, instance):
        macro = self.masters[instance]
        return "SI" in macro.pins and "SE" in macro.pins and \
            any(pin.use == "CLOCK" and pin.direction == "INPUT" for pin in macro.pins.values())

    def clock_pin(self, instance):
        for pin in self.masters[instance].pins.values():
            if pin.use == "CLOCK" and pin.direction == "INPUT":
                return pin.name
        return None

    def is_buffer(self, instance):
        macro = self.masters[instance]
        if macro.cls != "CORE" or self.clock_pin(instance):
            return False
        return len(macro.signal_pins("INPUT")) == 1 and len(macro.signal_pins("OUTPUT")) == 1

    def outputs(self, instance):
        nets = []
        for pin in self.masters[instance].signal_pins("OUTPUT"):
            net = self.pin_net.get((instance, pin.name))
            if net:
                nets.append(net)
        return nets

    def driver(self, net_name):
        for owner, pin in self.design.nets[net_name].terminals:
            if owner == "PIN":
                port = self.design.pins.get(pin)
                if port is not None and port.direction == "INPUT":
                    return owner, pin
            elif self.pin(owner, pin).direction == "OUTPUT":
                return owner, pin
        return None

    def clock_root(self, net_name, depth=0):
        """The port or cell pin at which a clock net's tree begins"""
        if net_name in self.roots:
            return self.roots[net_name]
        driver = self.driver(net_name)
        if driver is None:
            root = f"undriven net {plain_name(net_name)}"
        elif driver[0] == "PIN":
            root = driver[1]
        else:
            instance = driver[0]
            through = None
            if self.is_buffer(instance):
                through = self.masters[instance].signal_pins("INPUT")[0].name
            elif self.clock_pin(instance) and "SI" not in self.masters[instance].pins:
                through = self.clock_pin(instance)
            net = self.pin_net.get((instance, through)) if through else None
            if net and depth < 64:
                root = self.clock_root(net, depth + 1)
            else:
                root = f"{plain_name(instance)}/{driver[1]}"
        self.roots[net_name] = root
        return root

    def next_links(self, nets):
        """What a chain reaches from these nets, through buffers and inverters"""
        found = []
        stack = [(net, 0) for net in nets]
        seen = set()
        while stack:
            net_name, depth = stack.pop()
            if net_name in seen:
                continue
            seen.add(net_name)
            for owner, pin in self.design.nets[net_name].terminals:
                if owner == "PIN":
                    port = self.design.pins.get(pin)
                    if port is not None and port.direction == "OUTPUT" and SCAN_OUT.match(pin):
                        found.append(("out", pin))
                    continue
                if self.pin(owner, pin).direction != "INPUT":
                    continue
                macro = self.masters[owner]
                if pin == "SI" and self.is_scan_flop(owner):
                    found.append(("flop", owner))
                elif macro.cls == "BLOCK" and SCAN_IN.match(pin):
                    found.append(("block", owner, int(SCAN_IN.match(pin).group(1))))
                elif self.is_buffer(owner) and depth < BUFFER_DEPTH:
                    stack.extend((net, depth + 1) for net in self.outputs(owner))
        return found


def trace(netlist, index, verdict):
    """Follow chain index from scan_in[index]; return its links and end"""
    links = []
    start = netlist.port_net.get(f"scan_in[{index}]")
    if start is None:
        verdict.fault(f"scan_in[{index}] is on no net")
        return links, None
    nets = [start]
    visited = set()
    while True:
        found = netlist.next_links(nets)
        last = describe(links[-1]) if links else f"scan_in[{index}]"
        if not found:
            verdict.fault(f"chain {index} breaks after {last}")
            return links, None
        if len(found) > 1:
            verdict.fault(f"chain {index} forks after {last} into {', '.join(describe(item) for item in found[:3])}")
            return links, None
        link = found[0]
        if link[0] == "out":
            return links, link[1]
        if link[1:] in visited:
            verdict.fault(f"chain {index} loops back to {describe(link)}")
            return links, None
        visited.add(link[1:])
        links.append(link)
        if link[0] == "flop":
            nets = netlist.outputs(link[1])
        else:
            net = netlist.pin_net.get((link[1], f"scan_out[{link[2]}]"))
            nets = [net] if net else []


def describe(link):
    if link[0] == "flop":
        return plain_name(link[1])
    if link[0] == "block":
        return f"{plain_name(link[1])}/scan_in[{link[2]}]"
    return link[1]


def check(design, library, level, blocks, sync_pattern, verdict, quiet=False):
    netlist = Netlist(design, library)
    sync = re.compile(sync_pattern)
    inputs = sorted(int(SCAN_IN.match(name).group(1)) for name in design.pins if SCAN_IN.match(name))
    outputs = sorted(int(SCAN_OUT.match(name).group(1)) for name in design.pins if SCAN_OUT.match(name))
    scan_flops = [name for name in design.components if netlist.is_scan_flop(name)]
    print(f"{design.name}: {len(inputs)} scan_in and {len(outputs)} scan_out ports, {len(scan_flops)} scan flops")
    if level in CHAINS:
        verdict.require(len(inputs) == CHAINS[level], f"{len(inputs)} chains, the plan has {CHAINS[level]}")
    verdict.require(inputs == outputs, "the scan_in and scan_out ports do not pair up")
    verdict.require(inputs == list(range(len(inputs))), "the scan_in ports are not numbered from 0 without gaps")

    chains = {}
    on_chain = set()
    ends = {}
    for index in inputs:
        links, end = trace(netlist, index, verdict)
        length = 0
        domains = set()
        unknown = False
        for link in links:
            if link[0] == "flop":
                length += 1
                on_chain.add(link[1])
                domains.add(netlist.clock_root(netlist.pin_net[(link[1], netlist.clock_pin(link[1]))]))
            else:
                instance, inner = link[1], link[2]
                block = blocks.get(netlist.masters[instance].name)
                if block is None or inner not in block:
                    unknown = True
                    continue
                inner_length, inner_domains = block[inner]
                length += inner_length
                for port in inner_domains:
                    net = netlist.pin_net.get((instance, port))
                    domains.add(netlist.clock_root(net) if net else f"{plain_name(instance)}/{port} unconnected")
                tile = re.match(r"^u_tile(\d+)$", plain_name(instance))
                if level == "rce_top" and tile:
                    expected = TILE_CHAINS * int(tile.group(1)) + inner
                    verdict.require(index == expected,
                                    f"chain {index} runs through {plain_name(instance)} chain {inner}, "
                                    f"which should be top chain {expected}")
        chains[index] = (length, domains, links, end, unknown)
        if end is not None:
            ends.setdefault(end, []).append(index)
            verdict.require(end == f"scan_out[{index}]", f"chain {index} ends at {end}, not scan_out[{index}]")
        verdict.require(length <= MAX_CHAIN, f"chain {index} holds {length} flops, more than {MAX_CHAIN}")
        verdict.require(len(domains) <= 1, f"chain {index} spans the clock domains {', '.join(sorted(domains))}")
        if links and links[-1][0] == "flop" and sync.search(plain_name(links[-1][1])):
            verdict.fault(f"chain {index} ends on the synchronizer's first stage {plain_name(links[-1][1])}")
        if not quiet:
            first = describe(links[0]) if links else "-"
            last = describe(links[-1]) if links else "-"
            print(f"  chain {index:3d}: {length:4d} flops{' and blocks without a DEF' if unknown else ''}, "
                  f"clock {', '.join(sorted(domains)) or '-'}, {first} ... {last} -> {end or 'no end'}")
    for end, indices in ends.items():
        verdict.require(len(indices) == 1, f"{end} ends chains {indices}")

    if chains:
        longest = max(chains, key=lambda index: chains[index][0])
        print(f"chains: {len(chains)}, longest chain {longest} with {chains[longest][0]} flops, "
              f"{len(on_chain)} scan flops on chains, {len(scan_flops) - len(on_chain)} on none")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Check the scan chains of a placed and stitched DEF.")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="a hardened block's own DEF, so that its chains count at this level")
    parser.add_argument("--sync-pattern", default=SYNC_FIRST_STAGE,
                        help="regular expression for the first stage of a synchronizer")
    args = parser.parse_args()
    name = f"scan_chains/{args.level}"

    def body():
        verdict = Verdict(name)
        for path in args.lef:
            print(f"read LEF {path}")
        library = read_library(args.lef)
        blocks = {}
        for entry in args.block:
            master, _, path = entry.partition("=")
            print(f"read block DEF {path} for {master}")
            inner_verdict = Verdict(f"scan_chains/{master}")
            inner = check(read_design(path, library), library, master, {}, args.sync_pattern, inner_verdict, quiet=True)
            if inner_verdict.faults:
                verdict.fault(f"the chains of {master} fail their own check")
            blocks[master] = {index: (length, domains) for index, (length, domains, _, _, _) in inner.items()}
        print(f"read DEF {args.def_file}")
        design = read_design(args.def_file, library)
        verdict.require(design.name == args.level, f"the DEF holds {design.name}, not {args.level}")
        check(design, library, args.level, blocks, args.sync_pattern, verdict)
        return verdict

    return run(name, body)


if __name__ == "__main__":
    sys.exit(main())
