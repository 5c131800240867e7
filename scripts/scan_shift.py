#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CHAINS = 8
CHAIN_CLOCKS = ["clk_dac"] * 6 + ["clk_adc", "clk_bb"]
STDCELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIB_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAM_MASTERS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
KEYWORDS = {"wire", "logic", "reg", "signed", "unsigned", "supply0", "supply1", "tri"}
THREADS = 2


class Failure(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-20:]
        raise Failure("%s failed (exit %d), see %s:\n%s" % (command[0], result.returncode, log, "\n".join(tail)))


def tokens(text):
    text = re.sub(r"^\s*//.*$", "", text, flags=re.M)
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def bits(msb, lsb, name):
    step = 1 if lsb <= msb else -1
    return ["%s[%d]" % (name, index) for index in range(lsb, msb + step, step)]


# port directions of every cell model
def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as stream:
            stream_tokens = list(tokens(stream.read()))
        module = None
        direction = None
        depth = 0
        for kind, value in stream_tokens:
            if kind == "name" and value == "module":
                module = None
                direction = None
                continue
            if kind == "name" and module is None:
                module = value
                directions[module] = {}
                continue
            if module is None:
                continue
            if kind == "mark" and value == "[":
                depth += 1
            elif kind == "mark" and value == "]":
                depth -= 1
            elif kind == "name" and value in ("input", "output", "inout"):
                direction = value
            elif kind == "mark" and value in (";", ")"):
                direction = None
            elif kind == "name" and value == "endmodule":
                module = None
            elif kind == "name" and direction and depth == 0 and value not in KEYWORDS:
                directions[module][value] = direction
    return directions


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.alias = {}
        with open(path) as stream:
            self.parse(list(tokens(stream.read())))

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while net != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def parse(self, items):
        position = 0
        count = len(items)

        def expression(start, stop):
            words = [value for kind, value in items[start:stop]]
            return "".join(words) if words else None

        while position < count:
            kind, value = items[position]
            if value == "module":
                while items[position][1] != ";":
                    position += 1
                position += 1
            elif value in ("input", "output", "inout", "wire"):
                end = position
                while items[end][1] != ";":
                    end += 1
                declaration = items[position + 1:end]
                if value != "wire":
                    if declaration and declaration[0][1] == "[":
                        msb, lsb = int(declaration[1][1]), int(declaration[3][1])
                        names = [item[1] for item in declaration[5:] if item[0] == "name"]
                        for name in names:
                            for bit in bits(msb, lsb, name):
                                self.ports[bit] = value
                    else:
                        for item in declaration:
                            if item[0] == "name":
                                self.ports[item[1]] = value
                position = end + 1
            elif value == "assign":
                equal = position
                while items[equal][1] != "=":
                    equal += 1
                end = equal
                while items[end][1] != ";":
                    end += 1
                left = self.find(expression(position + 1, equal))
                right = self.find(expression(equal + 1, end))
                if left != right:
                    self.alias[left] = right
                position = end + 1
            elif value == "endmodule":
                position += 1
            elif kind == "name":
                cell = value
                instance = items[position + 1][1]
                position += 2
                if items[position][1] != "(":
                    raise Failure("unparsed netlist text near instance %s" % instance)
                position += 1
                pins = {}
                while items[position][1] != ")":
                    if items[position][1] == ",":
                        position += 1
                        continue
                    if items[position][1] != ".":
                        raise Failure("unparsed connection in instance %s" % instance)
                    pin = items[position + 1][1]
                    start = position + 3
                    depth = 1
                    end = start
                    while depth:
                        if items[end][1] == "(":
                            depth += 1
                        elif items[end][1] == ")":
                            depth -= 1
                        end += 1
                    net = expression(start, end - 1)
                    if net is not None:
                        pins[pin] = net
                    position = end
                position += 1
                if items[position][1] != ";":
                    raise Failure("unparsed netlist text after instance %s" % instance)
                position += 1
                self.cells[instance] = cell
                self.pins[instance] = pins
            else:
                raise Failure("unparsed netlist text: %r" % value)

    def index(self, directions):
        self.loads = {}
        self.drivers = {}
        missing = sorted({cell for cell in self.cells.values() if cell not in directions})
        if missing:
            raise Failure("no model for cells: %s" % " ".join(missing))
        for instance, pins in self.pins.items():
            ports = directions[self.cells[instance]]
            for pin, net in pins.items():
                if pin not in ports:
                    raise Failure("%s has no pin %s on %s" % (self.cells[instance], pin, instance))
                net = self.find(net)
                if ports[pin] == "output":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.port_nets = {}
        for port, direction in self.ports.items():
            self.port_nets.setdefault(self.find(port), []).append(port)


def is_scan_flop(directions, cell):
    return {"SCD", "SCE", "CLK"} <= set(directions.get(cell, {}))


def passes(cell):
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return ("A", "X", 0)
    if cell.startswith("sg13g2_inv_"):
        return ("A", "Y", 1)
    return None


# scan inputs and scan-out ports fed from a net, through buffers and inverters
def scan_loads(netlist, directions, net, parity):
    found = []
    pending = [(netlist.find(net), parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        # A netlist that joins a buffer's output to its input would send the
        # walk round for ever.
        if net in seen:
            raise Failure("the walk through buffers and inverters meets net %s twice" % net)
        seen.add(net)
        for port in netlist.port_nets.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, parity))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if pin == "SCD" and is_scan_flop(directions, cell):
                found.append(("flop", instance, parity))
                continue
            route = passes(cell)
            if route and pin == route[0] and route[1] in netlist.pins[instance]:
                pending.append((netlist.find(netlist.pins[instance][route[1]]), parity ^ route[2]))
    return found


def trace_chains(netlist, directions):
    chains = {}
    owner = {}
    problems = []
    for chain in range(CHAINS):
        net = "scan_in[%d]" % chain
        parity = 0
        flops = []
        where = "scan_in[%d]" % chain
        while True:
            found = scan_loads(netlist, directions, net, parity)
            if len(found) != 1:
                names = ", ".join(item[1] for item in found[:4]) or "nothing"
                problems.append("chain %d: %s feeds %s" % (chain, where, names))
                break
            kind, name, parity = found[0]
            if kind == "port":
                if name != "scan_out[%d]" % chain:
                    problems.append("chain %d ends on %s" % (chain, name))
                break
            if name in owner:
                problems.append("chain %d reaches %s again (already on chain %d)" % (chain, name, owner[name]))
                break
            owner[name] = chain
            flops.append(name)
            pins = netlist.pins[name]
            if "Q" in pins:
                net = pins["Q"]
            elif "Q_N" in pins:
                net = pins["Q_N"]
                parity ^= 1
            else:
                problems.append("chain %d: %s has no output connected" % (chain, name))
                break
            where = name
        chains[chain] = (flops, parity)
    loose = [name for name, cell in netlist.cells.items() if is_scan_flop(directions, cell) and name not in owner]
    return chains, problems, loose


# whether a flop's scan enable is held low by a tie cell
def tied_low(netlist, flop):
    net = netlist.find(netlist.pins[flop].get("SCE", "unconnected"))
    for name, cell in netlist.cells.items():
        if cell == "sg13g2_tielo" and netlist.find(netlist.pins[name].get("L_LO", "")) == net:
            return True
    return False


# the clock port behind a clock pin, through buffers, inverters and clock
# gates, and the number of gates on the way
def clock_root(netlist, net, cache):
    path = []
    root = None
    net = netlist.find(net)
    while root is None:
        if net in cache:
            root, gates = cache[net]
            break
        gates = 0
        inputs = [port for port in netlist.port_nets.get(net, []) if netlist.ports[port] == "input"]
        if inputs:
            root = inputs[0]
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            root = "undriven net %s" % net
            break
        instance, pin = driver
        cell = netlist.cells[instance]
        route = passes(cell)
        if route and pin == route[1]:
            path.append((net, 0))
            net = netlist.find(netlist.pins[instance][route[0]])
        elif pin == "GCLK" and "CLK" in netlist.pins[instance]:
            path.append((net, 1))
            net = netlist.find(netlist.pins[instance]["CLK"])
        else:
            root = "%s (%s)" % (instance, cell)
    cache[net] = (root, gates)
    for item, gate in reversed(path):
        gates += gate
        cache[item] = (root, gates)
    return cache[path[0][0]] if path else (root, gates)


def read_report(path):
    report = {}
    left_out = set()
    pattern = re.compile(r"^chain (\d+) (\S+) (\d+) flops, last (\S+)\s*$")
    outside = re.compile(r"^left out of the chains \(falling edge\): (\S+)\s*$")
    with open(path) as stream:
        for line in stream:
            if not line.strip():
                continue
            match = pattern.match(line)
            if match:
                report[int(match.group(1))] = (match.group(2), int(match.group(3)), re.sub(r"\\(.)", r"\1", match.group(4)))
                continue
            match = outside.match(line)
            if not match:
                raise Failure("unparsed line in %s: %s" % (path, line.rstrip()))
            left_out.add(re.sub(r"\\(.)", r"\1", match.group(1)))
    return report, left_out


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("--odb", default="build/flow/5_place.odb", help="database to write the netlist from")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from --odb")
    parser.add_argument("--edit", help="Tcl run on the database before the netlist is written")
    parser.add_argument("--report", default="build/flow/reports/scan_chains.txt", help="chain report of the stitch")
    parser.add_argument("--out", default="build/scansim", help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.chdir(ROOT)
    start = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT is not set")

    # netlist
    netlist_path = arguments.netlist
    if netlist_path is None:
        netlist_path = os.path.join(out, "inbound_tx.v")
        script = os.path.join(out, "write_netlist.tcl")
        with open(script, "w") as stream:
            stream.write("read_db %s\n" % os.path.abspath(arguments.odb))
            if arguments.edit:
                stream.write("source %s\n" % os.path.abspath(arguments.edit))
            stream.write("write_verilog %s\n" % netlist_path)
        if os.path.exists(netlist_path):
            os.remove(netlist_path)
        run(["openroad", "-exit", "-no_init", "-threads", str(THREADS), script], os.path.join(out, "write_netlist.log"))
    elif arguments.edit:
        raise Failure("--edit needs a database, not --netlist")
    print("netlist %s" % netlist_path)

    # cell models from the Liberty
    cells = os.path.join(out, "cells.v")
    srams = os.path.join(out, "srams.v")
    sram_libs = " ".join("%s/%s/%s_typ_1p20V_25C.lib" % (pdk, SRAM_LIB_DIR, master) for master in SRAM_MASTERS)
    run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s/%s; write_verilog -noattr %s" % (pdk, STDCELL_LIB, cells)],
        os.path.join(out, "cells.log"))
    run(["yosys", "-q", "-p", "read_liberty -lib %s; write_verilog -noattr -blackboxes %s" % (sram_libs, srams)],
        os.path.join(out, "srams.log"))
    bench = os.path.join(ROOT, "tb/scan_shift_tb.sv")
    directions = read_directions([cells, srams, bench])

    # chains in the netlist
    netlist = Netlist(netlist_path)
    netlist.index(directions)
    chains, problems, loose = trace_chains(netlist, directions)
    cache = {}
    for chain, (flops, parity) in chains.items():
        clocks = [clock_root(netlist, netlist.pins[flop].get("CLK", "unconnected"), cache) for flop in flops]
        roots = sorted({root for root, gates in clocks})
        gated = sum(1 for root, gates in clocks if gates)
        chains[chain] = (flops, parity, gated)
        if roots != [CHAIN_CLOCKS[chain]]:
            problems.append("chain %d is clocked by %s, not %s" % (chain, " and ".join(roots), CHAIN_CLOCKS[chain]))

    # against the stitch report
    if not os.path.exists(arguments.report):
        raise Failure("no chain report %s" % arguments.report)
    if arguments.netlist is None and os.path.getmtime(arguments.report) > os.path.getmtime(arguments.odb):
        problems.append("%s is newer than %s, so a placement may be running" % (arguments.report, arguments.odb))
    report, left_out = read_report(arguments.report)

    # a flop on no chain passes only if the stitch left it out and its scan
    # enable is tied low
    for name in sorted(loose):
        if name in left_out and tied_low(netlist, name):
            print("left out of the chains, scan enable tied low: %s" % name)
        else:
            problems.append("scan flop %s is on no chain" % name)
    for name in sorted(left_out - set(loose)):
        problems.append("%s is reported left out of the chains but is not a loose scan flop" % name)
    print("%-6s %-8s %8s %8s %6s  %s" % ("chain", "clock", "netlist", "report", "gated", "last flop"))
    lengths = {}
    for chain in range(CHAINS):
        flops, parity, gated = chains[chain]
        last = flops[-1] if flops else "none"
        if chain not in report:
            problems.append("chain %d is missing from %s" % (chain, arguments.report))
            print("%-6d %-8s %8d %8s %6d  %s" % (chain, CHAIN_CLOCKS[chain], len(flops), "-", gated, last))
            lengths[chain] = len(flops)
            continue
        clock, length, report_last = report[chain]
        print("%-6d %-8s %8d %8d %6d  %s" % (chain, clock, len(flops), length, gated, last))
        if clock != CHAIN_CLOCKS[chain]:
            problems.append("chain %d is on %s in the report, not %s" % (chain, clock, CHAIN_CLOCKS[chain]))
        if length != len(flops):
            problems.append("chain %d has %d flops in the netlist and %d in the report" % (chain, len(flops), length))
        elif report_last != last:
            problems.append("chain %d ends on %s in the netlist and on %s in the report" % (chain, last, report_last))
        if parity:
            print("chain %d inverts between scan_in and scan_out" % chain)
        lengths[chain] = length
    for problem in problems:
        print("TRACE FAIL %s" % problem)
    trace_time = time.time() - start

    # Verilator build
    objects = os.path.join(out, "obj")
    command = [
        "verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "scan_shift_sim",
        "-CFLAGS", "-O1", "--output-split", "20000",
        bench, cells, srams, os.path.abspath(netlist_path),
    ]
    run(command, os.path.join(out, "verilator.log"))
    build_time = time.time() - start - trace_time

    # shift
    plusargs = ["+seed=%d" % arguments.seed, "+verilator+rand+reset+2", "+verilator+seed+%d" % arguments.seed]
    for chain in range(CHAINS):
        plusargs.append("+length%d=%d" % (chain, lengths[chain]))
        plusargs.append("+invert%d=%d" % (chain, chains[chain][1]))
    log = os.path.join(out, "sim.log")
    with open(log, "w") as stream:
        result = subprocess.run([os.path.join(objects, "scan_shift_sim")] + plusargs,
                                stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if line.startswith(("chain", "%Error", "%Warning")):
            print(line)
    verdicts = [line for line in lines if re.match(r"chain \d+ .*: (PASS|FAIL)", line)]
    endings = [line for line in lines if line.startswith("SCAN SHIFT")]
    simulated = result.returncode == 0 and len(verdicts) == CHAINS and endings == ["SCAN SHIFT PASS"]
    if result.returncode != 0 or len(endings) != 1:
        print("simulation ended without a verdict (exit %d), see %s" % (result.returncode, log))

    elapsed = time.time() - start
    print("time: trace %.0f s, build %.0f s, total %.0f s" % (trace_time, build_time, elapsed))
    if problems or not simulated:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(failure)
        print("SCAN SHIFT FAIL")
        sys.exit(1)
