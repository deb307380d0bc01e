#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
                   r"|(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=])|(\S))", re.S)
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
STANDARD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"fakeram_256x128": {"rd_out"}, "fakeram_256x64": {"rd_out"}}
SEQUENTIAL = ("scan", "flop", "latch")
SYNCHRONIZER = re.compile(r"first_stage|second_stage")

# levels as instantiated in the rtl
LEVELS = {
    "mxu_tile": {"collars": 4, "engine": "u_bist.", "controller": None, "chains": 4},
    "mxu_cluster": {"collars": 6, "engine": "u_bist.u_engine.", "controller": "u_bist.", "chains": 21},
}


class DftError(Exception):
    pass


def cell_kind(master):
    match = STANDARD_CELL.match(master)
    if not match:
        return None
    base = match.group(1)
    if base.startswith("SDF"):
        return "scan"
    if base.startswith(("DFF", "ASYNC_DFF")):
        return "flop"
    if base.startswith(("DHL", "DLL")):
        return "latch"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    return "logic"


class Netlist:
    def __init__(self, path, top, blocks):
        self.path = path
        self.top = top
        self.blocks = blocks
        self.direction = {}
        self.ranges = {}
        self.declared = set()
        self.escaped = set()
        self.ports = []
        self.aliases = []
        self.cells = {}
        self.pins = {}
        try:
            with open(path) as file:
                self.text = file.read()
        except (OSError, UnicodeDecodeError) as error:
            raise DftError(f"cannot read {path}: {error}")
        self.tokens = []
        self.offsets = []
        for match in TOKEN.finditer(self.text):
            if match.group(3):
                self.at = len(self.tokens)
                self.offsets.append(match.start(3))
                self.error(f"unexpected character {match.group(3)!r}")
            if match.group(2):
                self.tokens.append(match.group(2))
                self.offsets.append(match.start(2))
        self.at = 0
        self.parse()
        del self.text, self.tokens, self.offsets
        self.output_ports = {port for port in self.ports if self.direction.get(port) == "output"}
        self.bist_ready = 0
        self.chains = {}
        self.connect()

    # parsing
    def error(self, message):
        offset = self.offsets[min(self.at, len(self.offsets) - 1)] if self.offsets else 0
        line = self.text.count("\n", 0, offset) + 1
        raise DftError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.error(f"expected {expected or 'a token'}, found {token}")
        self.at += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:], True
        if not re.match(r"[A-Za-z_]", token) or token in ("module", "endmodule", "assign", "wire"):
            self.error(f"expected a name, found {token}")
        return token, False

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error(f"expected a number, found {token}")
        return int(token)

    def bits(self, name, msb=None, lsb=None):
        if name not in self.ranges:
            if msb is not None:
                self.error(f"{name} is not a bus")
            if name not in self.declared:
                self.error(f"undeclared net {name}")
            return [name]
        high, low = self.ranges[name]
        if msb is None:
            msb, lsb = high, low
        for index in (msb, lsb):
            if not min(high, low) <= index <= max(high, low):
                self.error(f"{name}[{index}] is outside [{high}:{low}]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            result = self.expression()
            while self.take() == ",":
                result += self.expression()
            if self.tokens[self.at - 1] != "}":
                self.error("expected } after a concatenation")
            return result
        if token == ")":
            return []
        if token is not None and token[0].isdigit():
            width = re.match(r"(\d+)'", self.take())
            if not width:
                self.error(f"unsized constant {token}")
            return [None] * int(width.group(1))
        base, _ = self.name()
        if self.peek() != "[":
            return self.bits(base)
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = self.number()
        self.take("]")
        return self.bits(base, msb, lsb)

    def parse(self):
        while self.peek() == "module":
            self.take()
            name, _ = self.name()
            if name != self.top:
                while self.peek() not in ("endmodule", None):
                    self.take()
                self.take("endmodule")
                continue
            self.module()
            return
        if self.peek() is not None:
            self.error(f"expected module, found {self.peek()}")
        raise DftError(f"{self.path} holds no module {self.top}")

    def module(self):
        self.take("(")
        while self.peek() != ")":
            self.ports.append(self.name()[0])
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                self.assignment()
            elif keyword is None:
                self.error("file ends inside the module")
            else:
                self.instance()
        self.take("endmodule")
        for name in self.escaped:
            bus = re.match(r"(.*)\[\d+\]$", name)
            if bus and bus.group(1) in self.ranges:
                raise DftError(f"{self.path}: net {name} clashes with the bus {bus.group(1)}")

    def declaration(self):
        keyword = self.take()
        span = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            span = (msb, self.number())
            self.take("]")
        while True:
            name, escaped = self.name()
            if escaped:
                self.escaped.add(name)
            if span:
                self.ranges[name] = span
            else:
                self.declared.add(name)
            if keyword != "wire":
                self.direction[name] = keyword
            if self.take() == ";":
                return
            if self.tokens[self.at - 1] != ",":
                self.error("expected , or ; in a declaration")

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right) or None in left:
            self.error("assign of unequal widths or to a constant")
        self.aliases += [(a, b) for a, b in zip(left, right) if b is not None]

    def instance(self):
        master, _ = self.name()
        name, _ = self.name()
        if name in self.cells:
            self.error(f"instance {name} appears twice")
        if cell_kind(master) is None and master not in MACRO_OUTPUTS and master not in self.blocks:
            self.error(f"cell {master} is neither an ASAP7 cell, a known macro nor a parsed block")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin, _ = self.name()
            self.take("(")
            bits = self.expression()
            self.take(")")
            for position, bit in enumerate(bits):
                if bit is not None:
                    pins[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"] = bit
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.cells[name] = master
        self.pins[name] = pins

    # connectivity
    def connect(self):
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in self.aliases:
            left, right = root(left), root(right)
            if left != right:
                parent[left] = right

        self.kind = {}
        self.drives = {}
        self.driver = {}
        self.loads = {}
        self.port_loads = {}
        self.port_net = {}
        for port in self.ports:
            for bit in (self.bits(port) if port in self.ranges else [port]):
                net = root(bit)
                self.port_net[bit] = net
                if self.direction.get(port) == "input":
                    self.drive(net, None, bit)
                elif self.direction.get(port) == "output":
                    self.port_loads.setdefault(net, []).append(bit)
                else:
                    raise DftError(f"{self.path}: port {port} has no direction")
        for name, master in self.cells.items():
            kind = cell_kind(master)
            if kind is not None:
                outputs = STANDARD_OUTPUTS
            elif master in MACRO_OUTPUTS:
                kind, outputs = "macro", MACRO_OUTPUTS[master]
            else:
                kind, outputs = "block", self.blocks[master].output_ports
            self.kind[name] = kind
            self.drives[name] = []
            pins = self.pins[name]
            for pin, net in pins.items():
                net = pins[pin] = root(net)
                if pin.split("[")[0] in outputs:
                    self.drive(net, name, pin)
                    self.drives[name].append(net)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def drive(self, net, cell, pin):
        if net in self.driver:
            raise DftError(f"{self.path}: net {net} has two drivers, {self.driver[net]} and {(cell, pin)}")
        self.driver[net] = (cell, pin)

    def sources(self, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                raise DftError(f"{self.path}: net {net} has no driver")
            cell, pin = self.driver[net]
            if cell is None:
                found.add(("port", pin))
            elif self.kind[cell] in ("buffer", "inverter", "logic"):
                stack += [n for n in self.pins[cell].values() if n not in self.drives[cell]]
            else:
                found.add((cell, pin))
        return found

    def sinks(self, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found.update(("port", bit) for bit in self.port_loads.get(net, []))
            for cell, pin in self.loads.get(net, []):
                if self.kind[cell] in ("buffer", "inverter", "logic"):
                    stack += self.drives[cell]
                else:
                    found.add((cell, pin))
        return found


def register_name(cell):
    return cell.split("$")[0]


def reaches(netlist, nets, accept, stages=0):
    # data pins only, so that the scan path into the next flop does not count
    for net in nets:
        for cell, pin in netlist.sinks(net):
            if cell != "port" and pin != "D":
                continue
            if accept(cell, pin):
                return True
            if stages and cell != "port" and reaches(netlist, netlist.drives[cell], accept, stages - 1):
                return True
    return False


def memory_bist(netlist, level, lines, problems):
    settings = LEVELS[level]
    engine = settings["engine"]
    controller = settings["controller"]
    registers = {register_name(cell): cell for cell, kind in netlist.kind.items() if kind in SEQUENTIAL}
    macros = sorted(cell for cell, kind in netlist.kind.items() if kind == "macro")
    if not macros:
        raise DftError(f"no SRAM macro in {netlist.path}")
    needed = [f"addr_reg[{i}]" for i in range(8)] + ["busy_reg", "done_reg", "we_reg", "ce_reg", "data_reg"]
    missing = [name for name in needed if engine + name not in registers]
    if missing:
        raise DftError(f"BIST engine {engine[:-1]} has no register {missing[0]}")
    busy = registers[engine + "busy_reg"]

    def is_controller(cell):
        name = register_name(cell)
        return controller is not None and name.startswith(controller) and not name.startswith(engine)

    def is_result(cell, pin):
        return pin.startswith("bist_fail[") if cell == "port" else is_controller(cell)

    # a collar counts as connected when the cone of every address, enable and data pin of its macro holds the
    # engine register for that pin, the engine's busy_reg (the select) and a functional source. The macro's read
    # data must also reach the collar's own slice_bad and fail registers, and fail must reach bist_fail at the
    # tile or the controller at the top within one more register
    collars = {name.split(".u_collar.")[0] for name in registers if ".u_collar." in name}
    connected = 0
    for macro in macros:
        master = netlist.cells[macro]
        width = int(master.rsplit("x", 1)[1])
        prefix = macro.rsplit(".u_macro", 1)[0]
        pins = netlist.pins[macro]
        faults = []

        # pin mux
        selected = {f"addr_in[{i}]": f"addr_reg[{i}]" for i in range(8)}
        selected.update({"we_in": "we_reg", "ce_in": "ce_reg"})
        selected.update({f"wd_in[{i}]": "data_reg" for i in range(width)})
        for pin, register in selected.items():
            wanted = engine + register
            if pin not in pins:
                faults.append(f"{pin} open")
                continue
            cone = {cell for cell, _ in netlist.sources(pins[pin])}
            functional = any(not register_name(cell).startswith(engine) for cell in cone)
            if registers[wanted] not in cone or busy not in cone or not functional:
                faults.append(f"{pin} not selected between {wanted} and the function")

        # compare and fail flag
        fail = registers.get(prefix + ".u_collar.fail")
        slices = {cell for name, cell in registers.items() if name.startswith(prefix + ".u_collar.slice_bad[")}
        if prefix not in collars or fail is None or not slices:
            faults.append("no collar fail and slice_bad registers")
        else:
            lost = [f"rd_out[{i}]" for i in range(width) if f"rd_out[{i}]" not in pins
                    or not reaches(netlist, [pins[f"rd_out[{i}]"]], lambda cell, pin: cell in slices)]
            if lost:
                faults.append(f"{lost[0]} reaches no slice_bad register")
            elif not all(reaches(netlist, netlist.drives[cell], lambda other, pin: other == fail) for cell in slices):
                faults.append("a slice_bad register does not reach fail")
            elif not reaches(netlist, netlist.drives[fail], is_result, 1):
                faults.append("fail reaches no BIST result")

        connected += not faults
        state = "collar connected" if not faults else f"collar NOT connected ({'; '.join(faults[:2])})"
        lines.append(f"{level} bist {macro} {master}: {state}")

    expected = settings["collars"]
    owner = engine[:-1] + (f" and {controller[:-1]}" if controller else "")
    summary = f"{level} bist: {len(macros)} macros, {len(collars)} collars, {connected} connected to {owner}"
    if len(macros) != expected or len(collars) != expected or connected != expected:
        problems.append(f"{level} has {connected} connected collars, expected {expected}")

    # tile engine from its ports
    if controller is None:
        started = reaches(netlist, [netlist.port_net["bist_start"]],
                          lambda cell, pin: register_name(cell).startswith(engine), 1)
        done = reaches(netlist, netlist.drives[registers[engine + "done_reg"]],
                       lambda cell, pin: pin == "bist_done", 1)
        if started and done:
            summary += ", engine started from bist_start and done on bist_done"
            netlist.bist_ready = connected
        else:
            summary += ", engine NOT reached from bist_start and bist_done"
            problems.append(f"{level} BIST engine is not reached from its ports")
        lines.append(summary)
        return
    lines.append(summary)

    # tiles from the controller
    total = connected
    for tile in sorted(cell for cell, kind in netlist.kind.items() if kind == "block"):
        block = netlist.blocks[netlist.cells[tile]]
        pins = netlist.pins[tile]
        starters = []
        if "bist_start" in pins:
            starters = sorted(register_name(cell) for cell, _ in netlist.sources(pins["bist_start"])
                              if is_controller(cell))
        results = [bit for bit in block.port_net
                   if bit.startswith("bist_") and bit.split("[")[0] in block.output_ports]
        lost = [bit for bit in results if bit not in pins or not reaches(netlist, [pins[bit]], is_result)]
        start = f"started from {starters[0]}" if starters else "NOT started from the controller"
        lines.append(f"{level} bist {tile} {netlist.cells[tile]}: {start}, {len(results) - len(lost)} of "
                     f"{len(results)} result pins into {controller[:-1]}, {block.bist_ready} collars connected inside")
        expected += LEVELS["mxu_tile"]["collars"]
        if starters and results and not lost:
            total += block.bist_ready
        else:
            problems.append(f"{level} {tile} is not connected to the BIST controller")
    lines.append(f"{level} bist: {total} collars connected in all, {connected} own and {total - connected} in tiles")
    if total != expected:
        problems.append(f"{level} reaches {total} connected collars, expected {expected}")


def scan_chains(netlist, level, lines, problems):
    flops = {cell: netlist.cells[cell] for cell, kind in netlist.kind.items() if kind in SEQUENTIAL}
    inputs = netlist.bits("scan_in") if "scan_in" in netlist.ranges else []
    outputs = netlist.bits("scan_out") if "scan_out" in netlist.ranges else []
    if not inputs or len(inputs) != len(outputs):
        raise DftError("no scan_in and scan_out buses of equal width")

    def links(net):
        found = []
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found += [("port", bit) for bit in netlist.port_loads.get(net, []) if bit.startswith("scan_out[")]
            for cell, pin in netlist.loads.get(net, []):
                kind = netlist.kind[cell]
                if kind in ("buffer", "inverter") and pin == "A":
                    stack += netlist.drives[cell]
                elif (kind == "scan" and pin == "SI") or (kind == "block" and pin.startswith("scan_in[")):
                    found.append((cell, pin))
        return found

    visited = set()
    on_chain = set()
    passed = set()

    def walk(start):
        net = netlist.port_net[start]
        members = []
        tiles = []
        while True:
            found = links(net)
            if len(found) != 1:
                where = f"forks {len(found)} ways" if found else "reaches no scan input and no scan_out port"
                return None, members, tiles, f"{where} after {len(members)} own flops (net {net})"
            cell, pin = found[0]
            if cell == "port":
                return pin, members, tiles, None
            if (cell, pin) in visited:
                return None, members, tiles, f"meets {cell} a second time"
            visited.add((cell, pin))
            if pin == "SI":
                members.append(cell)
                if not netlist.drives[cell]:
                    return None, members, tiles, f"stops at the open output of {cell}"
                net = netlist.drives[cell][0]
                continue
            block = netlist.blocks[netlist.cells[cell]]
            if pin not in block.chains:
                return None, members, tiles, f"enters {cell} at {pin}, which starts no whole chain"
            tiles.append((cell, pin))
            net = netlist.pins[cell].get(block.chains[pin][0])
            if net is None:
                return None, members, tiles, f"leaves {cell} at {block.chains[pin][0]}, which is open"

    chains = {}
    ends = set()
    lengths = []
    for start in sorted(inputs, key=lambda bit: int(bit[len("scan_in["):-1])):
        end, members, tiles, fault = walk(start)
        if end in ends:
            fault = f"ends at {end} like another chain"
        if fault:
            problems.append(f"{level} chain from {start} {fault}")
            lengths.append(f"{start} broken")
            continue
        ends.add(end)
        on_chain.update(members)
        passed.update(tiles)
        inside = sum(netlist.blocks[netlist.cells[cell]].chains[pin][1] for cell, pin in tiles)
        chains[start] = (end, len(members) + inside)
        names = ", ".join(cell for cell, _ in tiles)
        lengths.append(f"{start}>{end} {len(members)}" + (f"+{inside} in {names}" if tiles else ""))

    tile_chains = sum(len(netlist.blocks[netlist.cells[cell]].chains)
                      for cell, kind in netlist.kind.items() if kind == "block")
    if len(passed) != tile_chains:
        problems.append(f"{level} chains pass {len(passed)} of {tile_chains} tile chains")
    if len(chains) != LEVELS[level]["chains"]:
        problems.append(f"{level} has {len(chains)} whole chains, expected {LEVELS[level]['chains']}")

    # a plain flop off chain is listed rather than failed, because the tile flow keeps tile_rst_n out of scan
    off = [cell for cell in flops if cell not in on_chain]
    synchronizers = [cell for cell in off if SYNCHRONIZER.search(cell)]
    others = sorted(register_name(cell) for cell in off if cell not in synchronizers)
    stray = [cell for cell in off if netlist.kind[cell] == "scan"]
    if stray:
        problems.append(f"{level} has {len(stray)} scan flops off every chain, such as {register_name(stray[0])}")
    families = Counter(re.sub(r"x\d+$", "*", STANDARD_CELL.match(master).group(1)) for master in flops.values())
    types = ", ".join(f"{family} {count}" for family, count in sorted(families.items()))
    share = 100.0 * len(on_chain) / len(flops)
    named = f" ({', '.join(others[:4])})" if others else ""
    lines.append(f"{level} scan: {len(flops)} flip-flops ({types}; cells SDF*, DFF*, ASYNC_DFF*, DHL*, DLL*), "
                 f"{len(on_chain)} on chains ({share:.2f}%), {len(synchronizers)} synchronizer flops left out, "
                 f"{len(others)} other off chain{named}")
    through = f", {len(passed)} through tiles" if passed else ""
    lines.append(f"{level} scan chains: {len(chains) - len(passed)} own{through}: {', '.join(lengths)}")
    netlist.chains = chains


def clock_gating(netlist, level, lines, problems):
    registers = [cell for cell, kind in netlist.kind.items() if kind in SEQUENTIAL]
    total = Counter()
    gated = Counter()
    gates = set()
    for cell in registers:
        net = netlist.pins[cell].get("CLK")
        gate = None
        while True:
            if net is None or net not in netlist.driver:
                raise DftError(f"the clock of {cell} is open or undriven (net {net})")
            driver, pin = netlist.driver[net]
            if driver is None:
                root = pin
                break
            kind = netlist.kind[driver]
            if kind == "gate" and pin == "GCLK":
                gate = gate or driver
                net = netlist.pins[driver].get("CLK")
            elif kind in ("buffer", "inverter"):
                net = netlist.pins[driver].get("A")
            else:
                root = f"{netlist.cells[driver]} {driver}"
                problems.append(f"{level} {cell} is clocked from {root}")
                break
        total[root] += 1
        if gate:
            gated[root] += 1
            gates.add(gate)
    count = sum(gated.values())
    icgs = sum(kind == "gate" for kind in netlist.kind.values())
    share = 100.0 * count / len(registers)
    roots = ", ".join(f"{root} {gated[root]} of {total[root]}" for root in sorted(total))
    lines.append(f"{level} clock gating: {count} of {len(registers)} flip-flops ({share:.1f}%) behind "
                 f"{len(gates)} of {icgs} ICG* cells, by clock port {roots}")


def main():
    parser = argparse.ArgumentParser(description="memory BIST, scan and clock gating on the final netlists")
    parser.add_argument("tile", nargs="?", default=os.path.join(ROOT, "build", "mxu_tile", "final.v"))
    parser.add_argument("cluster", nargs="?", default=os.path.join(ROOT, "build", "mxu_cluster", "final.v"))
    arguments = parser.parse_args()

    problems = []
    blocks = {}
    for level, path in (("mxu_tile", arguments.tile), ("mxu_cluster", arguments.cluster)):
        lines = []
        try:
            netlist = Netlist(path, level, blocks)
            lines.append(f"{level}: {len(netlist.cells)} instances in {os.path.relpath(path, ROOT)}")
            if not any(kind in SEQUENTIAL for kind in netlist.kind.values()):
                raise DftError(f"no flip-flop in {path}")
            memory_bist(netlist, level, lines, problems)
            scan_chains(netlist, level, lines, problems)
            clock_gating(netlist, level, lines, problems)
            blocks[level] = netlist
        except DftError as error:
            lines.append(f"{level}: stopped, {error}")
            problems.append(f"{level} {error}")
        print("\n".join(lines), flush=True)
        if "mxu_tile" not in blocks:
            print("mxu_cluster: not checked, because its tiles need the tile netlist")
            problems.append("mxu_cluster not checked")
            break

    print("DFT PASS" if not problems else "DFT FAIL: " + "; ".join(problems))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
