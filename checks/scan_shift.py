#!/usr/bin/env python3
# Scan shift through every chain of a netlist

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from layout_text import ParseError, read_design, read_library
from scan_chains import CHAINS, SYNC_FIRST_STAGE, check as trace_chains
from verdict import Verdict, run

# Bits compared after each chain's length, and the least that may be compared
MARGIN = 128
MIN_WINDOW = 64

# Tie-offs of the other inputs in shift
CLOCK = re.compile(r"clk$")
RESET = re.compile(r"rst_n$")
HELD_HIGH = ("scan_en", "test_mode")

PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
ROW = re.compile(r"^shift (\d+) in ([01xzXZ]+) out ([01xzXZ]+)$")


def cell_models(netlists, models, folder):
    """Write the kit's cell models under each cell name that the netlists use

    The kit ships models of its RVT cells only. The L and SL cells have the
    same functions, so each model is written again under their names. A
    module that another model file defines, such as a stand-in for the
    clock gate, is left out.
    """
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v"))) + [os.path.join(kit, "empty.v")]
    for path in sources:
        if not os.path.isfile(path):
            raise OSError(f"no cell models at {path}")
    flavors = set()
    for path in netlists:
        with open(path) as handle:
            flavors.update(re.findall(r"\b\w+_ASAP7_75t_([A-Z]+)\b", handle.read()))
    given = set()
    for path in models:
        with open(path) as handle:
            given.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    kit_text = ""
    for path in sources:
        with open(path) as handle:
            kit_text += handle.read() + "\n"
    written = []
    for flavor in sorted(flavors):
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", kit_text)
        for name in given:
            text = re.sub(rf"^module {re.escape(name)}\b.*?^endmodule\b", "", text, flags=re.M | re.S)
        path = os.path.join(folder, f"cells_{flavor}.v")
        with open(path, "w") as handle:
            handle.write(text)
        written.append(path)
    print(f"cell models from {kit} for the flavors {', '.join(sorted(flavors))}, "
          f"without {', '.join(sorted(given)) or 'none'}")
    return written


def netlist_ports(path, module):
    """Ports of a module in a netlist, as (direction, name, width)"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\(.*?^endmodule", text, re.M | re.S)
    if match is None:
        raise ParseError(f"{path} holds no module {module}")
    ports = []
    for found in PORT.finditer(match.group(0)):
        width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(2) else 1
        for name in found.group(4).split(","):
            ports.append((found.group(1), name.strip(), width))
    if not ports:
        raise ParseError(f"{path}: module {module} declares no ports")
    return ports


def simulate(template, top, files, folder, log_name):
    """Run the simulator on a file list; return its exit status and output"""
    listing = os.path.abspath(os.path.join(folder, f"{log_name}.f"))
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    if "{top}" not in template or "{files}" not in template:
        raise ValueError("the simulator command must hold {top} and {files}")
    command = [word.replace("{top}", top).replace("{files}", listing) for word in shlex.split(template)]
    log = os.path.join(folder, f"{log_name}.log")
    print(f"simulate: {' '.join(command)}")
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    with open(log) as handle:
        text = handle.read()
    print(f"simulation exit {status}, log {log}")
    return status, text


def write_bench(path, level, ports, chains, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", "",
             "  logic clock;", f"  logic [{chains - 1}:0] scan_in;", f"  logic [{chains - 1}:0] scan_out;", "",
             f"  scan_shift #(.CHAINS({chains}), .CYCLES({cycles})) u_shift (",
             "    .clock    (clock),", "    .scan_in  (scan_in),", "    .scan_out (scan_out)", "  );", ""]
    connections = []
    for direction, name, width in ports:
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction != "input":
            value = ""
        elif CLOCK.search(name):
            value = "clock"
        elif RESET.search(name) or name in HELD_HIGH:
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name} ({value})")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def follows(outs, ins, lag, start):
    """Polarity with which outs follows ins lag cycles late from row start on, or None"""
    polarity = None
    for row in range(start, len(outs)):
        bit = outs[row]
        if bit not in "01":
            return None
        differs = bit != ins[row - lag]
        if polarity is None:
            polarity = differs
        elif differs != polarity:
            return None
    return polarity


def diagnose(chain, outs, inputs, cycles):
    """Say what scan_out[chain] follows, if anything"""
    order = [chain] + [other for other in range(len(inputs)) if other != chain]
    for source in order:
        for lag in range(0, cycles - MIN_WINDOW + 1):
            if follows(outs, inputs[source], lag, lag) is not None:
                return f"scan_out[{chain}] gives scan_in[{source}] after {lag} cycles"
    known = sum(1 for bit in outs if bit in "01")
    return f"scan_out[{chain}] follows no scan_in ({known} of {cycles} samples known)"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--def", dest="def_file", required=True, help="the level's placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="a hardened block's own DEF, so that its chains count at this level")
    parser.add_argument("--netlist", action="append", default=[], required=True,
                        help="the level's netlist, then each hardened block's")
    parser.add_argument("--model", action="append", default=[], help="a model of a macro or a cell stand-in")
    parser.add_argument("--simulator", default=os.environ.get("SIM_CHECK", ""),
                        help="simulator command with {top} and {files} (default $SIM_CHECK)")
    parser.add_argument("--work", required=True, help="folder for the bench, models and log")
    args = parser.parse_args()
    name = f"scan_shift/{args.level}"

    def body():
        verdict = Verdict(name)
        if not args.simulator:
            raise ValueError("no simulator command given (--simulator or SIM_CHECK)")
        os.makedirs(args.work, exist_ok=True)

        # Read the chain lengths from the DEF
        for path in args.lef:
            print(f"read LEF {path}")
        library = read_library(args.lef)
        blocks = {}
        for entry in args.block:
            master, _, path = entry.partition("=")
            print(f"read block DEF {path} for {master}")
            inner = trace_chains(read_design(path, library), library, master, {}, SYNC_FIRST_STAGE,
                                 Verdict(f"scan_chains/{master}"), quiet=True)
            blocks[master] = {index: (length, domains) for index, (length, domains, _, _, _) in inner.items()}
        print(f"read DEF {args.def_file}")
        traced = Verdict(f"scan_chains/{args.level}")
        chains = trace_chains(read_design(args.def_file, library), library, args.level, blocks,
                              SYNC_FIRST_STAGE, traced, quiet=True)
        lengths = {}
        for index, (length, _, _, end, unknown) in chains.items():
            if end is None or unknown:
                verdict.fault(f"the DEF gives no length for chain {index}")
            else:
                lengths[index] = length
        if not chains:
            verdict.fault("the DEF has no scan chains")
            return verdict
        count = max(chains) + 1
        cycles = max(lengths.values(), default=0) + MARGIN

        # Simulate the shift
        for path in args.netlist + args.model:
            print(f"read {path}")
            if not os.path.isfile(path):
                raise OSError(f"no file {path}")
        ports = netlist_ports(args.netlist[0], args.level)
        widths = {port: width for _, port, width in ports}
        verdict.require(widths.get("scan_in") == count and widths.get("scan_out") == count,
                        f"the netlist's scan ports are {widths.get('scan_in')} and {widths.get('scan_out')} "
                        f"bits wide, the DEF has {count} chains")
        bench = os.path.join(args.work, "scan_shift_bench.sv")
        write_bench(bench, args.level, ports, count, cycles)
        files = cell_models(args.netlist, args.model, args.work) + args.model + args.netlist + \
            [os.path.join(HERE, "scan_shift.sv"), bench]
        print(f"shift {count} chains for {cycles} cycles with scan_en high")
        status, text = simulate(args.simulator, "scan_shift_bench", files, args.work, "scan_shift")

        rows = []
        for line in text.splitlines():
            match = ROW.match(line.strip())
            if match:
                rows.append((match.group(2).lower(), match.group(3).lower()))
        if status != 0 or "shift done" not in text or len(rows) != cycles:
            tail = [line for line in text.splitlines() if line.strip()][-5:]
            for line in tail:
                print(f"  | {line}")
            raise ValueError(f"the simulation stopped early (exit {status}, {len(rows)} of {cycles} cycles)")
        if any(len(bits_in) != count or len(bits_out) != count for bits_in, bits_out in rows):
            raise ParseError(f"a row of the simulation log is not {count} bits wide")

        # Compare each scan_out with its own scan_in, the chain's length late
        inputs = [[row[0][count - 1 - chain] for row in rows] for chain in range(count)]
        good = 0
        for chain in range(count):
            outs = [row[1][count - 1 - chain] for row in rows]
            if chain not in lengths:
                continue
            length = lengths[chain]
            polarity = follows(outs, inputs[chain], length, length)
            if polarity is None:
                verdict.fault(f"chain {chain} of {length} flops: {diagnose(chain, outs, inputs, cycles)}")
                continue
            good += 1
            print(f"  chain {chain:3d}: {length:4d} flops, scan_in[{chain}] out after {length} cycles"
                  f"{', inverted' if polarity else ''}, {cycles - length} bits compared")
        print(f"chains: {good} of {count} shift their own pattern through exactly their DEF length")
        return verdict

    return run(name, body)


if __name__ == "__main__":
    sys.exit(main())
