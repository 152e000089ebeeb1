#!/usr/bin/env python3
# keighley-trc scan chain trace

import argparse
import fnmatch
import re
import sys
import time

TOKEN = re.compile(
    r"\\\S+"
    r"|//[^\n]*|/\*.*?\*/"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S",
    re.S,
)

BUFFER = re.compile(r"^(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|probe_p|probec_p)$")
INVERTER = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)$")
CLOCK_GATE = re.compile(r"^(sdlclkp|dlclkp)$")
FLOP = re.compile(r"^s?e?df")
TIE = re.compile(r"^conb$")


def base_name(cell):
    """The cell's function without its library prefix and drive strength"""
    name = cell.split("__")[-1]
    return re.sub(r"_\d+$", "", name)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def read_cell_ports(paths):
    """Pin directions of every module in the cell files"""
    cells = {}
    declaration = re.compile(r"^\s*(input|output|inout)\b(?:\s*\[[^\]]*\])?\s*([^;]*);", re.M)
    for path in paths:
        text = open(path).read()
        for body in re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule", text, re.S):
            name, inside = body
            pins = cells.setdefault(name, {})
            for direction, names in declaration.findall(inside):
                for pin in names.split(","):
                    pin = pin.split("//")[0].strip()
                    if pin:
                        pins[pin] = direction
    return cells


class Netlist:
    """One flat module: instances, ports and nets, each net a single bit"""

    def __init__(self, path, top):
        self.ports = {}
        self.port_bits = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}
        self.parse(list(tokens(open(path).read())), top)

    def root(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.alias[second] = first

    def parse(self, words, top):
        position = 0
        found = False
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            name = words[position + 1]
            end = words.index("endmodule", position)
            if name.lstrip("\\") == top:
                self.parse_module(words[position + 2:end])
                found = True
            position = end + 1
        if not found:
            sys.exit(f"scan_chains: module {top} not found")

    def parse_module(self, words):
        statements = []
        current = []
        for word in words:
            if word == ";":
                statements.append(current)
                current = []
            else:
                current.append(word)
        for statement in statements[1:]:
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif keyword == "assign":
                equals = statement.index("=")
                left = self.expression(statement[1:equals])
                right = self.expression(statement[equals + 1:])
                for first, second in zip(left, right):
                    self.join(first, second)
            else:
                self.instance(statement)

    def declare(self, statement):
        keyword = statement[0]
        rest = statement[1:]
        if rest and rest[0] in ("wire", "reg", "logic"):
            rest = rest[1:]
        bits = None
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            bits = (high, low)
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            if bits:
                self.ranges[name] = bits
            if keyword != "wire":
                self.ports[name] = keyword
                self.port_bits[name] = bits

    def select(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, words):
        """Bits of an expression, most significant first"""
        bits = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
            elif "'" in word:
                width, value = word.split("'")
                digits = value.lstrip("sS")[1:].replace("_", "")
                radix = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
                count = int(width) if width else 32
                if re.search(r"[xXzZ?]", digits):
                    bits += ["1'bx"] * count
                else:
                    number = int(digits, radix)
                    bits += [f"1'b{(number >> index) & 1}" for index in range(count - 1, -1, -1)]
                position += 1
            elif position + 1 < len(words) and words[position + 1] == "[":
                if words[position + 3] == ":":
                    bits += self.select(word, int(words[position + 2]), int(words[position + 4]))
                    position += 6
                else:
                    bits.append(f"{word}[{words[position + 2]}]")
                    position += 4
            else:
                bits += self.select(word, *self.ranges[word]) if word in self.ranges else [word]
                position += 1
        return bits

    def instance(self, statement):
        cell, name = statement[0], statement[1]
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] != ".":
                sys.exit(f"scan_chains: instance {name} has a connection that is not by name")
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            end = start
            while not (statement[end] == ")" and depth == 0):
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                end += 1
            pins[pin] = self.expression(statement[start:end])
            position = end + 1
            if statement[position] == ",":
                position += 1
        self.instances[name] = (cell, pins)

    def build(self, cell_ports):
        """Index the driver and the loads of every net"""
        self.cell_ports = cell_ports
        self.driver = {}
        self.loads = {}
        self.port_loads = {}
        unknown = set()
        for name, (cell, pins) in self.instances.items():
            directions = cell_ports.get(cell)
            if directions is None:
                unknown.add(cell)
                continue
            for pin, bits in pins.items():
                for bit in bits:
                    if bit.startswith("1'b"):
                        continue
                    net = self.root(bit)
                    if directions.get(pin) == "output":
                        self.driver[net] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        if unknown:
            sys.exit(f"scan_chains: no port list for the cells {sorted(unknown)}")
        for port, direction in self.ports.items():
            bits = self.select(port, *self.port_bits[port]) if self.port_bits[port] else [port]
            for bit in bits:
                net = self.root(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit, None)
                else:
                    self.port_loads.setdefault(net, []).append(bit)

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        if not bits or bits[0].startswith("1'b"):
            return None
        return self.root(bits[0])

    def forward(self, net):
        """Loads and output ports that a net reaches through buffers and inverters, with the inversion"""
        loads, ports = [], []
        stack, seen = [(net, 0)], set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            ports += [(port, parity) for port in self.port_loads.get(net, [])]
            for instance, pin in self.loads.get(net, []):
                kind = base_name(self.instances[instance][0])
                if BUFFER.match(kind) or INVERTER.match(kind):
                    output = "Y" if "Y" in self.instances[instance][1] else "X"
                    next_net = self.pin_net(instance, output)
                    if next_net:
                        stack.append((next_net, parity ^ bool(INVERTER.match(kind))))
                else:
                    loads.append((instance, pin, parity))
        return loads, ports

    def backward(self, net, through_gates):
        """Source of a net back through buffers, inverters and optionally clock gates"""
        parity, gates = 0, []
        for _ in range(1000):
            if net is None:
                return ("none", None, parity, gates)
            source = self.driver.get(net)
            if source is None:
                return ("none", net, parity, gates)
            kind, name, pin = source
            if kind == "port":
                return ("port", name, parity, gates)
            function = base_name(self.instances[name][0])
            if BUFFER.match(function) or INVERTER.match(function):
                parity ^= bool(INVERTER.match(function))
                net = self.pin_net(name, "A")
            elif through_gates and CLOCK_GATE.match(function):
                gates.append(name)
                net = self.pin_net(name, "CLK")
            else:
                return ("cell", name, parity, gates)
        return ("loop", net, parity, gates)

    def idle_spare(self, name, pattern):
        """Whether an instance is a spare cell: the name matches, every input but the clock sits on a tie
        cell output and no output has a load"""
        if not fnmatch.fnmatchcase(name, pattern):
            return False
        for pin, direction in self.cell_ports[self.instances[name][0]].items():
            net = self.pin_net(name, pin)
            if direction == "output":
                if net and (self.loads.get(net) or self.port_loads.get(net)):
                    return False
            elif not pin.startswith("CLK"):
                source = self.driver.get(net) if net else None
                if not source or source[0] != "cell" or not TIE.match(base_name(self.instances[source[1]][0])):
                    return False
        return True


def read_used_spares(path, pattern):
    """Spare cells named in a connection table of instance, pin and net, with the DEF's escapes taken out"""
    used = set()
    rows = 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"scan_chains: FAIL, the connection table cannot be read: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        rows += 1
        words = line.split()
        if len(words) != 3:
            sys.exit(f"scan_chains: FAIL, line {number} of {path} does not hold an instance, a pin and a net")
        instance = re.sub(r"\\(.)", r"\1", words[0])
        if fnmatch.fnmatchcase(instance, pattern):
            used.add(instance)
    if not rows:
        sys.exit(f"scan_chains: FAIL, the connection table {path} holds no row")
    return used


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift bench")
    parser.add_argument("netlist")
    parser.add_argument("--cells", action="append", required=True, help="Verilog file with the cells' port lists")
    parser.add_argument("--top", default="keighley_trc")
    parser.add_argument("--bench", help="shift bench to write")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--off-chain", action="append", default=[], help="pattern of flops that may hold in place")
    parser.add_argument("--spare", default="spare_c*", help="pattern of spare cells, exempt when tied and unloaded")
    parser.add_argument("--used-spares", help="connection table of a metal change, whose spare cells are in use")
    parser.add_argument("--extra", type=int, default=64, help="cycles shifted beyond twice the longest chain")
    options = parser.parse_args()
    clocks = options.clock or ["clk_core", "clk_cfg"]

    # Read the cells and the netlist
    started = time.time()
    netlist = Netlist(options.netlist, options.top)
    netlist.build(read_cell_ports(options.cells))
    print(f"scan_chains: read {len(netlist.instances)} instances of {options.netlist} "
          f"in {time.time() - started:.1f} s", flush=True)
    faults = []

    # Take the spare cells of the connection table as working cells
    used = set()
    if options.used_spares:
        used = read_used_spares(options.used_spares, options.spare)
        faults += [f"{name} is a used spare in {options.used_spares}, but the netlist does not hold it"
                   for name in sorted(used - netlist.instances.keys())]
        used_flops = sorted(name for name in used & netlist.instances.keys()
                            if FLOP.match(base_name(netlist.instances[name][0])))
        print(f"scan_chains: {len(used)} used spare cells in {options.used_spares}, "
              f"{len(used_flops)} of them flops held to the rules of a register", flush=True)

    # Sort the scan flops by their scan enable and clock, and set the idle spare flops aside
    scan_flops = {}
    spares = []
    closed_gates = set()
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if not FLOP.match(base_name(cell)):
            continue
        if name not in used and netlist.idle_spare(name, options.spare):
            spares.append(name)
            continue
        if options.used_spares and name not in used and fnmatch.fnmatchcase(name, options.spare):
            faults.append(f"{name} matches {options.spare} and drives or takes a signal, "
                          f"but {options.used_spares} does not name it")
        kind, source, parity, _ = netlist.backward(netlist.pin_net(name, "SCE"), False)
        if kind != "port" or source != options.scan_enable:
            if name in used:
                faults.append(f"{name} is a used spare, so a register, but is off the chains, with SCE from {kind} {source}")
            else:
                faults.append(f"{name} is off the chains, with SCE from {kind} {source}, and is not a tied and unloaded spare")
            continue
        if parity:
            faults.append(f"{name} takes {options.scan_enable} inverted on SCE")
        kind, source, parity, gates = netlist.backward(netlist.pin_net(name, "CLK"), True)
        if kind != "port" or source not in clocks:
            faults.append(f"{name} is clocked from {kind} {source}, not from {' or '.join(clocks)}")
            continue
        for gate in gates:
            _, gate_source, gate_parity, _ = netlist.backward(netlist.pin_net(gate, "SCE"), False)
            if gate_source != options.scan_enable or gate_parity:
                closed_gates.add(gate)
        scan_flops[name] = (source, parity)
    faults += [f"clock gate {gate} is not held open by {options.scan_enable}" for gate in sorted(closed_gates)]
    print(f"scan_chains: {len(scan_flops)} flops take {options.scan_enable} on SCE, {len(spares)} spare flops "
          f"matching {options.spare} are tied and unloaded", flush=True)

    # Follow each chain from its input port through SCD and Q to an output port
    chains = []
    placed = {}
    if netlist.ports.get(options.scan_in) != "input" or not netlist.port_bits.get(options.scan_in):
        sys.exit(f"scan_chains: FAIL, the netlist has no input bus {options.scan_in}")
    high, low = netlist.port_bits[options.scan_in]
    for index in range(min(high, low), max(high, low) + 1):
        start = f"{options.scan_in}[{index}]"
        net, parity, members, domains, end = netlist.root(start), 0, [], set(), None
        while True:
            loads, ports = netlist.forward(net)
            scan_loads = [(name, load_parity) for name, pin, load_parity in loads
                          if pin == "SCD" and name in scan_flops]
            ends = [(name, port_parity) for name, port_parity in ports if name.startswith(options.scan_out + "[")]
            if len(scan_loads) + len(ends) != 1:
                last = members[-1] if members else start
                faults.append(f"chain from {start} {'forks' if scan_loads or ends else 'breaks'} after {last}: "
                              f"it reaches {len(scan_loads)} scan flops and {len(ends)} scan outputs")
                break
            if ends:
                end, end_parity = ends[0]
                parity ^= end_parity
                break
            name, load_parity = scan_loads[0]
            if name in placed:
                faults.append(f"chain from {start} reaches {name} a second time, after {placed[name]}")
                break
            placed[name] = start
            members.append(name)
            domains.add(scan_flops[name])
            parity ^= load_parity
            net = netlist.pin_net(name, "Q")
        if end is None:
            continue
        if not members:
            faults.append(f"chain from {start} holds no flop")
        domain = ", ".join(f"{clock}{' inverted' if inverted else ''}" for clock, inverted in sorted(domains))
        if end != f"{options.scan_out}[{index}]":
            faults.append(f"chain from {start} ends at {end}")
        if len(domains) > 1:
            faults.append(f"chain from {start} mixes the clocks {domain}")
        print(f"scan_chains: {start} -> {end}: {len(members)} flops on {domain or 'no clock'}"
              f"{', inverting' if parity else ''}", flush=True)
        chains.append((index, len(members), parity))

    # Every flop on scan_en sits on a chain, or holds its own Q where it may stay off
    stray = []
    for name in scan_flops:
        if name in placed:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in options.off_chain):
            kind, source, parity, _ = netlist.backward(netlist.pin_net(name, "SCD"), False)
            if kind == "cell" and source == name and not parity:
                print(f"scan_chains: {name} stays off the chains and holds its state", flush=True)
                continue
        stray.append(name)
    if stray:
        faults.append(f"{len(stray)} flops take {options.scan_enable} but are on no chain, such as "
                      f"{', '.join(stray[:5])}")

    if faults:
        for fault in faults[:40]:
            print(f"scan_chains: FAULT {fault}")
        if len(faults) > 40:
            print(f"scan_chains: {len(faults) - 40} more faults")
        sys.exit(f"scan_chains: FAIL, {len(faults)} faults")
    if not chains:
        sys.exit(f"scan_chains: FAIL, no chain starts at {options.scan_in}")
    print(f"scan_chains: {len(chains)} chains hold {len(placed)} flops, the longest {max(c[1] for c in chains)}")

    if options.bench:
        write_bench(options, netlist, chains, clocks)
        print(f"scan_chains: bench written to {options.bench}")


def write_bench(options, netlist, chains, clocks):
    longest = max(length for _, length, _ in chains)
    cycles = 2 * longest + options.extra
    holds = dict(item.split("=") for item in options.hold)
    holds.setdefault(options.scan_enable, "1")
    lines = [
        "// keighley-trc scan shift bench, written by scripts/scan_chains.py",
        "",
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int PORT [CHAINS] = '{{{', '.join(str(index) for index, _, _ in chains)}}};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for _, length, _ in chains)}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(parity) for _, _, parity in chains)}}};",
        "",
    ]

    # Declare every port of the netlist
    for port, direction in netlist.ports.items():
        width = f"[{netlist.port_bits[port][0]}:{netlist.port_bits[port][1]}] " if netlist.port_bits[port] else ""
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {width}{port};")
    connections = ",\n".join(f"      .{port}({port})" for port in netlist.ports)
    lines += ["", f"  {options.top} dut (", connections, "  );", ""]

    # Hold the test inputs and clear the rest
    lines.append("  initial begin")
    for port, direction in netlist.ports.items():
        if direction == "input" and port not in clocks and port != options.scan_in:
            lines.append(f"    {port} = {holds.get(port, '0')};")
    lines += [f"    {clock} = 0;" for clock in clocks]
    lines += ["  end", ""]

    # Run both clocks at 50 ns in phase and shift at the middle of each low half
    lines += [
        "  bit pattern [CHAINS][CYCLES];",
        "  int mismatches [CHAINS];",
        "  int compared [CHAINS];",
        "",
        "  initial begin",
        "    logic [30:0] state;",
        "    int failed;",
        "",
        "    // Draw one pseudo-random sequence a chain",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state = 31'h2545_F491 ^ (31'(chain + 1) * 31'h0019_660D);",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "        state = {state[29:0], state[30] ^ state[27]};",
        "        pattern[chain][cycle] = state[0];",
        "      end",
        "    end",
        "",
        f"    $display(\"scan_shift: %0d chains, %0d cycles\", CHAINS, CYCLES);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      #5;",
        "      for (int chain = 0; chain < CHAINS; chain++) " + f"{options.scan_in}[PORT[chain]] = pattern[chain][cycle];",
        "      #15;",
        "",
        "      // Compare each output with the input of LENGTH cycles before",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          logic expected;",
        "          logic actual;",
        "          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];",
        f"          actual = {options.scan_out}[PORT[chain]];",
        "          compared[chain]++;",
        "          if (actual !== expected) begin",
        "            if (mismatches[chain] < 5)",
        f"              $display(\"scan_shift: chain %0d cycle %0d: {options.scan_out}[%0d] is %b, expected %b\",",
        "                       chain, cycle, PORT[chain], actual, expected);",
        "            mismatches[chain]++;",
        "          end",
        "        end",
        "      end",
        "",
    ]
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines += ["      #25;"]
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines += [
        "      #5;",
        "    end",
        "",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        f"      $display(\"scan_shift: {options.scan_in}[%0d] to {options.scan_out}[%0d], %0d flops: %0d bits compared, %0d mismatches\",",
        "               PORT[chain], PORT[chain], LENGTH[chain], compared[chain], mismatches[chain]);",
        "      if (mismatches[chain] > 0 || compared[chain] <= LENGTH[chain]) failed++;",
        "    end",
        "    if (failed > 0) $fatal(1, \"scan_shift: FAIL, %0d chains\", failed);",
        "    $display(\"scan_shift: PASS\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(options.bench, "w") as bench:
        bench.write("\n".join(lines))


if __name__ == "__main__":
    main()
