#!/usr/bin/env python3
# usage: scan_chains.py TOP SHIFT_SDC WORK NETLIST...
# netlists of hardened blocks come before the top's, so that their chains are known when the top passes through them

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        self.parent = {}
        self.loads = {}
        self.port_of = {}

    def canon(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.canon(first)
        second = self.canon(second)
        if first != second:
            self.parent[second] = first

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]

    def index(self):
        for lhs, rhs in self.aliases:
            self.join(lhs, rhs)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                pins[pin] = self.canon(net)
                self.loads.setdefault(pins[pin], []).append((name, pin))
        for port in self.ports:
            for bit in self.bits(port):
                self.port_of.setdefault(self.canon(bit), []).append(bit)


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(text)
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError("expected %s, found %s near token %d" % (expected, token, self.at))
        self.at += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        # a list of bit names, most significant first; constants become None
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        if re.match(r"\d", token):
            self.take()
            sized = re.match(r"(\d+)'", token)
            return [None] * (int(sized.group(1)) if sized else 1)
        base = self.name()
        if self.peek() == "[":
            self.take()
            bit = int(self.take())
            if self.peek() == ":":
                raise SyntaxError("part select of %s is not supported" % base)
            self.take("]")
            return ["%s[%d]" % (base, bit)]
        return module.bits(base)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.name())
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token[1:] if token.startswith("\\") else token)
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            span = self.range() if self.peek() == "[" else None
            while True:
                name = self.name()
                if span is not None:
                    module.ranges[name] = span
                if keyword != "wire":
                    module.direction[name] = keyword
                if self.take() == ";":
                    return
        if keyword == "assign":
            self.take()
            lhs = self.expression(module)
            self.take("=")
            rhs = self.expression(module)
            self.take(";")
            if len(lhs) != len(rhs):
                raise SyntaxError("assign of unequal widths in %s" % module.name)
            for left, right in zip(lhs, rhs):
                if left is not None and right is not None:
                    module.aliases.append((left, right))
            return
        master = self.name()
        instance = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = self.expression(module)
            self.take(")")
            if len(bits) == 1:
                if bits[0] is not None:
                    pins[pin] = bits[0]
            else:
                for position, bit in enumerate(bits):
                    if bit is not None:
                        pins["%s[%d]" % (pin, len(bits) - 1 - position)] = bit
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[instance] = (master, pins)


def scan_ports(module, prefix):
    indices = []
    for port in module.ports:
        if port == prefix and port in module.ranges:
            indices = [int(bit[len(prefix) + 1:-1]) for bit in module.bits(port)]
    return sorted(indices)


def endpoints(module, net, blocks):
    # scan inputs, block scan inputs and scan_out ports behind a net, through
    # buffers and inverters, with the inversion on the way
    found = []
    seen = set()
    stack = [(net, 0)]
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in module.port_of.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inverted))
        for instance, pin in module.loads.get(net, []):
            master, pins = module.instances[instance]
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                stack.append((pins["Y"], inverted ^ (1 if INVERTER.match(master) else 0)))
            elif pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", instance, inverted))
            elif master in blocks and pin.startswith("scan_in["):
                found.append(("block", instance, pin, inverted))
    return found


def trace(module, index, blocks, visited):
    # returns (length, inverted, problem); the flops passed are added to visited
    net = module.canon("scan_in[%d]" % index)
    length = 0
    inverted = 0
    own = set()
    while True:
        ends = endpoints(module, net, blocks)
        if not ends:
            return length, inverted, "broken after %d flops: net %s reaches no scan input" % (length, net)
        if len(ends) > 1:
            names = ", ".join(str(end[1]) + ("." + end[2] if end[0] == "block" else "") for end in ends[:4])
            return length, inverted, "net %s after %d flops reaches %d scan inputs (%s)" % (net, length, len(ends), names)
        kind = ends[0][0]
        if kind == "port":
            port = ends[0][1]
            if port != "scan_out[%d]" % index:
                return length, inverted, "ends on %s after %d flops" % (port, length)
            if length == 0:
                return length, inverted, "scan_in[%d] reaches scan_out[%d] without a flop" % (index, index)
            return length, inverted ^ ends[0][2], None
        instance = ends[0][1]
        key = instance if kind == "flop" else (instance, ends[0][2])
        if key in own:
            return length, inverted, "loops back to %s after %d flops" % (instance, length)
        if key in visited:
            return length, inverted, "reaches %s of an earlier chain after %d flops" % (instance, length)
        own.add(key)
        visited.add(key)
        master, pins = module.instances[instance]
        if kind == "flop":
            length += 1
            inverted ^= ends[0][2] ^ 1
            output = "QN"
        else:
            pin = ends[0][2]
            chain = int(pin[len("scan_in["):-1])
            block_length, block_inverted, problem = blocks[master].get(chain, (0, 0, "no chain %d" % chain))
            if problem is not None:
                return length, inverted, "%s chain %d, which fails" % (instance, chain)
            length += block_length
            inverted ^= ends[0][3] ^ block_inverted
            output = "scan_out[%d]" % chain
        if output not in pins:
            return length, inverted, "%s has no %s connection" % (instance, output)
        net = pins[output]


def shift_holds(path):
    clocks = []
    held = {}
    with open(path) as sdc:
        for line in sdc:
            line = line.split("#")[0]
            match = re.search(r"create_clock\b.*\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
            if match:
                clocks += match.group(1).split()
            match = re.search(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
            if match:
                for port in match.group(2).split():
                    held[port] = match.group(1)
    return clocks, held


def wrapper(module, chains, clocks, held):
    lines = ["module scan_shift_dut (", "  input clk,",
             "  input [%d:0] scan_in," % (chains - 1),
             "  output [%d:0] scan_out" % (chains - 1), ");", "",
             "  %s top (" % module.name]
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        if port in ("scan_in", "scan_out") or port in clocks:
            connections.append(".%s(%s)" % (port, "clk" if port in clocks else port))
        elif module.direction.get(port) == "output":
            connections.append(".%s()" % port)
        elif port in held:
            value = "1'b" + held[port]
            connections.append(".%s(%s)" % (port, value if width == 1 else "{%d{%s}}" % (width, value)))
        else:
            connections.append(".%s(%d'd0)" % (port, width))
    lines += ["    " + connection + ("," if n + 1 < len(connections) else "")
              for n, connection in enumerate(connections)]
    lines += ["  );", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: scan_chains.py TOP SHIFT_SDC WORK NETLIST [NETLIST ...]")
    top, sdc, work = sys.argv[1:4]
    modules = {}
    for path in sys.argv[4:]:
        with open(path) as netlist:
            try:
                modules.update(Parser(netlist.read()).modules())
            except SyntaxError as error:
                sys.exit("cannot parse %s: %s" % (path, error))
    if top not in modules:
        sys.exit("no module %s in %s" % (top, " ".join(sys.argv[4:])))

    # blocks first, so that the top can pass through their chains
    blocks = {}
    order = [name for name in modules if name != top] + [top]
    results = []
    for name in order:
        module = modules[name]
        indices = scan_ports(module, "scan_in")
        if not indices:
            continue
        if indices != scan_ports(module, "scan_out") or indices != list(range(len(indices))):
            sys.exit("%s: scan_in and scan_out are not both numbered from 0" % name)
        module.index()
        blocks[name] = {}
        visited = set()
        for index in indices:
            blocks[name][index] = trace(module, index, blocks, visited)
        if name == top:
            results = [(index,) + blocks[name][index] for index in indices]
            flops = [instance for instance, (master, pins) in module.instances.items() if SCAN_FLOP.match(master)]
            outside = [instance for instance in flops if instance not in visited]

    if not results:
        sys.exit("%s has no scan_in port" % top)
    clocks, held = shift_holds(sdc)
    if not clocks:
        sys.exit("no create_clock on a port in %s" % sdc)
    with open(work + "/chains.txt", "w") as report:
        for index, length, inverted, problem in results:
            report.write("%d %d %d %s\n" % (index, length, inverted, problem or "ok"))
    with open(work + "/outside.txt", "w") as report:
        report.write("%d %d %s\n" % (len(outside), len(flops), " ".join(sorted(outside)[:5])))
    with open(work + "/dut.v", "w") as dut:
        dut.write(wrapper(modules[top], len(results), clocks, held))
    if max(result[1] for result in results) > 0xffff:
        sys.exit("a chain of %s is longer than the testbench counts" % top)
    lengths = "".join("%04x" % results[i][1] for i in reversed(range(len(results))))
    inversions = "".join(str(results[i][2]) for i in reversed(range(len(results))))
    with open(work + "/parameters.txt", "w") as parameters:
        parameters.write("CHAINS=%d\n" % len(results))
        parameters.write("LENGTHS=\"%d'h%s\"\n" % (16 * len(results), lengths))
        parameters.write("INVERTS=\"%d'b%s\"\n" % (len(results), inversions))
        parameters.write("LONGEST=%d\n" % max(result[1] for result in results))


main()
