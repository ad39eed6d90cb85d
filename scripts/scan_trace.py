#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

FLOP = re.compile(r"^(SDF|DFF)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        if kind == "other":
            if value == "`":
                raise ValueError("compiler directives are not expected in a netlist")
            continue
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        number = int(digits)
        bits = bin(number)[2:]
    else:
        bits = "".join(bin(int(d, 16))[2:].zfill(bits_per_digit) if d not in "xXzZ?" else d * bits_per_digit
                       for d in digits)
    size = int(width) if width else len(bits)
    bits = bits.zfill(size)[-size:]
    return ["<const%s>" % bit.lower() for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise ValueError("unexpected end of netlist")
        if expected is not None and value != expected:
            raise ValueError("expected '%s' but found '%s' near token %d" % (expected, value, self.position))
        self.position += 1
        return value

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            keyword = self.take()
            if keyword != "module":
                raise ValueError("expected 'module' but found '%s'" % keyword)
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ValueError("assign widths differ in module %s" % module.name)
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, msb)]
        return module.bits(name)

    def instance(self, module):
        master = self.take()
        if self.peek()[1] == "#":
            raise ValueError("parameterised instance of %s is not expected in a netlist" % master)
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise ValueError("instance %s appears twice in module %s" % (name, module.name))
        module.instances[name] = (master, pins)


def read_netlist(path):
    return Parser(tokenize(Path(path).read_text())).modules()


# Cell models: port order, directions and the function of one-input cells
def read_cell_models(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, port_text, body = match.group(1), match.group(2) or "", match.group(3)
            ports = [port.strip() for port in port_text.split(",") if port.strip()]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            function = None
            if ports == ["Y", "A"]:
                if re.search(r"^\s*buf\s*\(\s*Y\s*,\s*A\s*\)", body, re.M):
                    function = "buffer"
                elif re.search(r"^\s*not\s*\(\s*Y\s*,\s*A\s*\)", body, re.M):
                    function = "inverter"
            cells[name] = {"ports": ports, "directions": directions, "function": function}
    return cells


def model_name(master, cells):
    if master in cells:
        return master
    twin = VT_SUFFIX.sub("_ASAP7_75t_R", master)
    return twin if twin in cells else None


def is_scan_flop(master):
    return master.startswith("SDFH")


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.chain_cache = {}

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(re.sub(r"\[\d+\]$", "", pin))
        model = model_name(master, self.cells)
        if model is None:
            return None
        return self.cells[model]["directions"].get(pin)

    # Index every net's loads, bit by bit
    def index(self, module):
        if module.name in self.loads:
            return
        loads = defaultdict(list)
        for name, (master, pins) in module.instances.items():
            known = master in self.modules or model_name(master, self.cells) is not None
            for pin, bits in pins.items():
                if master in self.modules:
                    pin_bits = [pin] if re.search(r"\[\d+\]$", pin) else self.modules[master].bits(pin)
                    if len(pin_bits) != len(bits):
                        raise ValueError("%s.%s connects %d bits to a %d-bit port" % (name, pin, len(bits), len(pin_bits)))
                elif len(bits) == 1 and known:
                    pin_bits = [pin]
                else:
                    continue
                for pin_bit, net in zip(pin_bits, bits):
                    if self.direction(master, pin_bit) == "input":
                        loads[net].append((name, pin_bit))
        for left, right in module.assigns:
            loads[right].append(("<assign>", left))
        self.loads[module.name] = loads

    # Follow a net through buffers and inverters to the next scan element
    def next_elements(self, module, net, out_ports):
        loads = self.loads[module.name]
        found = []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            current, parity = queue.popleft()
            if current in out_ports:
                found.append(("port", current, parity))
            for name, pin in loads.get(current, []):
                if name == "<assign>":
                    if pin not in seen:
                        seen.add(pin)
                        queue.append((pin, parity))
                    continue
                master, pins = module.instances[name]
                if master in self.modules:
                    if re.match(r"scan_in\[\d+\]$", pin):
                        found.append(("block", (name, pin), parity))
                    continue
                if is_scan_flop(master):
                    if pin == "SI":
                        found.append(("flop", name, parity))
                    continue
                model = model_name(master, self.cells)
                function = self.cells[model]["function"] if model else None
                if function is None or pin != "A":
                    continue
                output = pins.get("Y", [])
                if len(output) != 1 or output[0] in seen:
                    continue
                seen.add(output[0])
                queue.append((output[0], parity ^ (function == "inverter")))
        return found

    # Walk one chain from a net to an output port of the same module
    def walk(self, module, start, prefix):
        self.index(module)
        out_ports = set(bit for bit in module.port_bits("output") if bit.startswith("scan_out["))
        flops = []
        blocks = []
        parity = 0
        net = start
        visited = set()
        partial = {"flops": flops, "parity": parity, "end": None, "blocks": blocks}
        while True:
            found = self.next_elements(module, net, out_ports)
            if not found:
                return partial, "net %s reaches no scan flop or scan output (after %d flops)" % (net, len(flops))
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                return partial, "net %s fans out to %d scan elements: %s" % (net, len(found), names)
            kind, item, step_parity = found[0]
            parity ^= step_parity
            if kind == "port":
                return {"flops": flops, "parity": parity, "end": item, "blocks": blocks}, None
            if kind == "flop":
                if item in visited:
                    return partial, "chain loops back to %s" % item
                visited.add(item)
                flops.append(prefix + item)
                parity ^= 1
                outputs = module.instances[item][1].get("QN", [])
                if len(outputs) != 1:
                    return partial, "%s has no QN net" % item
                net = outputs[0]
                continue
            name, pin = item
            master, pins = module.instances[name]
            inner, error = self.block_chain(master, pin)
            if error:
                return partial, "inside %s: %s" % (name, error)
            flops.extend(prefix + name + "/" + flop for flop in inner["flops"])
            parity ^= inner["parity"]
            blocks.append((name, pin, inner["end"]))
            end_pin = inner["end"]
            if end_pin in pins and len(pins[end_pin]) == 1:
                net = pins[end_pin][0]
            else:
                end_bits = self.modules[master].bits(re.sub(r"\[\d+\]$", "", end_pin))
                connection = pins.get(re.sub(r"\[\d+\]$", "", end_pin), [])
                if len(connection) != len(end_bits):
                    return partial, "%s.%s is not connected" % (name, end_pin)
                net = connection[end_bits.index(end_pin)]
            if net.startswith("<const"):
                return partial, "%s.%s is tied" % (name, end_pin)

    def block_chain(self, master, pin):
        key = (master, pin)
        if key not in self.chain_cache:
            module = self.modules[master]
            self.chain_cache[key] = self.walk(module, pin, "")
        return self.chain_cache[key]

    def count_flops(self, module):
        names = []
        for name, (master, _) in module.instances.items():
            if is_scan_flop(master):
                names.append(name)
            elif master in self.modules:
                names.extend(name + "/" + flop for flop in self.count_flops(self.modules[master]))
        return names


# Planted faults for the self-test
def edit_pin(text, master, name, pin, value):
    simple = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) is not None
    token = re.escape(master) + r"\s+" + (re.escape(name) + r"\s*\(" if simple else re.escape("\\" + name) + r"\s")
    found = re.search(token, text)
    if found is None:
        raise ValueError("instance %s not found in the netlist text" % name)
    start = found.start()
    end = text.index(";", start)
    statement = text[start:end]
    edited, count = re.subn(r"\.%s\(\s*(?:\\\S+\s|[^()]*)\)" % pin, ".%s(%s)" % (pin, value), statement)
    if count != 1:
        raise ValueError("pin %s of %s not found" % (pin, name))
    return text[:start] + edited + text[end:]


def plant(kind, tracer, top, source, output):
    text = Path(source).read_text()
    if kind == "cut":
        for chain in range(len(top.bits("scan_in"))):
            result, error = tracer.walk(top, "scan_in[%d]" % chain, "")
            own = [flop for flop in (result or {}).get("flops", []) if "/" not in flop]
            if error is None and own:
                victim = own[len(own) // 2]
                text = edit_pin(text, top.instances[victim][0], victim, "SI", "1'b0")
                print("scan_trace: planted a cut, %s.SI of chain %d tied low" % (victim, chain))
                break
        else:
            raise ValueError("no chain with flops of %s to cut" % top.name)
    else:
        loads = tracer.loads[top.name]
        gates = []
        for name, (master, pins) in sorted(top.instances.items()):
            if not master.startswith("ICG") or len(pins.get("GCLK", [])) != 1:
                continue
            flops = 0
            queue = [pins["GCLK"][0]]
            seen = set(queue)
            while queue:
                net = queue.pop()
                for load, pin in loads.get(net, []):
                    load_master, load_pins = top.instances.get(load, (None, {}))
                    if load_master and is_scan_flop(load_master) and pin == "CLK":
                        flops += 1
                    elif load_master and pin == "A" and len(load_pins.get("Y", [])) == 1:
                        if load_pins["Y"][0] not in seen:
                            seen.add(load_pins["Y"][0])
                            queue.append(load_pins["Y"][0])
            if flops:
                gates.append((flops, name, master))
        if not gates:
            raise ValueError("no clock gate in front of scan flops in %s" % top.name)
        flops, name, master = min(gates)
        text = edit_pin(text, master, name, "SE", "1'b0")
        print("scan_trace: planted a closed gate, %s.SE tied low in front of %d scan flops" % (name, flops))
    Path(output).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--top", required=True, help="module name of the level")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--tile-chains", type=int, default=4)
    parser.add_argument("--stitch-log")
    parser.add_argument("--chain-file")
    parser.add_argument("--wrappers")
    parser.add_argument("--plant", choices=["cut", "gate"])
    parser.add_argument("--plant-output")
    args = parser.parse_args()

    # Read the netlists and the cell models
    modules = {}
    for path in args.netlist:
        for name, module in read_netlist(path).items():
            if name in modules:
                print("scan_trace: FAIL module %s is defined twice" % name)
                return 1
            modules[name] = module
        print("scan_trace: read %s" % path)
    cells = read_cell_models(args.cells)
    if args.top not in modules:
        print("scan_trace: FAIL module %s not found in the netlists" % args.top)
        return 1
    top = modules[args.top]
    failures = 0

    # Write a copy of the level's netlist with a planted fault and stop
    if args.plant:
        tracer = Tracer(modules, cells)
        tracer.index(top)
        plant(args.plant, tracer, top, args.netlist[0], args.plant_output)
        return 0

    # Every cell needs a model, and the L and SL cells get wrappers around the R model
    masters = set()
    for module in modules.values():
        masters.update(master for master, _ in module.instances.values())
    wrappers = []
    missing = []
    for master in sorted(masters - set(modules)):
        if master in cells:
            continue
        twin = model_name(master, cells)
        if twin is None:
            missing.append(master)
            continue
        ports = cells[twin]["ports"]
        lines = ["module %s%s;" % (master, " (%s)" % ", ".join(ports) if ports else "")]
        for port in ports:
            lines.append("  %s %s;" % (cells[twin]["directions"][port], port))
        # Flop outputs change 10 ps after the clock, since with zero delay a
        # flop behind a deeper clock tree samples its neighbour's new value.
        delayed = [port for port in ports
                   if FLOP.match(master) and cells[twin]["directions"][port] == "output"]
        for port in delayed:
            lines.append("  wire %s_model;" % port)
            lines.append("  assign #0.01 %s = %s_model;" % (port, port))
        if ports:
            lines.append("  %s twin (%s);" % (twin, ", ".join(
                ".%s(%s)" % (port, port + "_model" if port in delayed else port) for port in ports)))
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
    Path(args.wrappers).write_text("// Threshold voltage twins of the R cell models\n\n`timescale 1ns/10ps\n\n"
                                   + "\n\n".join(wrappers) + "\n")
    print("scan_trace: %d cell types, %d mapped to their R model" % (len(masters - set(modules)), len(wrappers)))
    if missing:
        print("scan_trace: cells without a Verilog model, left to the simulator's other sources: %s" % " ".join(missing))

    # Trace each chain from its scan input
    tracer = Tracer(modules, cells)
    tracer.index(top)
    all_flops = tracer.count_flops(top)
    print("scan_trace: %s has %d scan flops" % (args.top, len(all_flops)))
    on_chain = defaultdict(list)
    results = []
    for chain in range(args.chains):
        start = "scan_in[%d]" % chain
        if start not in top.bits("scan_in"):
            print("scan_trace: chain %d FAIL %s is not a port of %s" % (chain, start, args.top))
            failures += 1
            results.append(None)
            continue
        result, error = tracer.walk(top, start, "")
        if error is None and result["end"] != "scan_out[%d]" % chain:
            error = "ends at %s" % result["end"]
        if error is None and args.level == "top":
            expected = []
            if chain < 32:
                expected = [(chain // args.tile_chains, "scan_in[%d]" % (chain % args.tile_chains),
                             "scan_out[%d]" % (chain % args.tile_chains))]
            seen = []
            for name, pin, end in result["blocks"]:
                index = re.search(r"(\d+)$", name)
                seen.append((int(index.group(1)) if index else -1, pin, end))
            own = [flop for flop in result["flops"] if "/" not in flop]
            if seen != expected:
                error = "passes through %s, expected %s" % (seen or "no tile", expected or "no tile")
            elif chain < 32 and own:
                error = "carries %d top flops besides its tile chain" % len(own)
        if error:
            print("scan_trace: chain %d FAIL %s" % (chain, error))
            failures += 1
            results.append(None)
            for flop in result["flops"]:
                on_chain[flop].append(chain)
            continue
        for flop in result["flops"]:
            on_chain[flop].append(chain)
        through = ", through %s" % ", ".join("%s %s to %s" % block for block in result["blocks"]) if result["blocks"] else ""
        print("scan_trace: chain %d: %d flops, parity %d, scan_in[%d] to %s%s" % (
            chain, len(result["flops"]), result["parity"], chain, result["end"], through))
        results.append(result)

    # Every scan flop on exactly one chain
    doubles = [flop for flop, chains in on_chain.items() if len(chains) > 1]
    orphans = [flop for flop in all_flops if flop not in on_chain]
    strangers = [flop for flop in on_chain if flop not in set(all_flops)]
    if doubles:
        print("scan_trace: FAIL %d scan flops on more than one chain, first %s" % (len(doubles), doubles[0]))
        failures += 1
    if orphans:
        print("scan_trace: FAIL %d scan flops on no traced chain, first %s" % (len(orphans), orphans[0]))
        failures += 1
    if strangers:
        print("scan_trace: FAIL %d chain members not counted as scan flops" % len(strangers))
        failures += 1
    if not doubles and not orphans and not strangers and None not in results:
        print("scan_trace: all %d scan flops are on exactly one chain" % len(all_flops))

    # Compare with the stitch report of the layout flow
    if args.stitch_log:
        reported = {}
        for line in Path(args.stitch_log).read_text().splitlines():
            match = re.search(r"FLW-0936\] scan chain (\d+) on \S+: (\d+) flops", line)
            if match:
                reported[int(match.group(1))] = int(match.group(2))
        if not reported:
            print("scan_trace: FAIL no chain lines in %s" % args.stitch_log)
            failures += 1
        for chain, count in sorted(reported.items()):
            traced = results[chain]["flops"] if chain < len(results) and results[chain] else None
            if args.level == "top" and chain < 32:
                continue
            if traced is None or len(traced) != count:
                print("scan_trace: chain %d FAIL stitch report says %d flops, traced %s" % (
                    chain, count, len(traced) if traced is not None else "none"))
                failures += 1
            else:
                print("scan_trace: chain %d matches the stitch report (%d flops)" % (chain, count))

    # Write the chain table for the simulation
    with open(args.chain_file, "w") as handle:
        for chain, result in enumerate(results):
            if result is None:
                handle.write("%d 0 0\n" % chain)
            else:
                handle.write("%d %d %d\n" % (chain, len(result["flops"]), result["parity"]))
    if failures:
        print("scan_trace: FAIL %d problems" % failures)
        return 1
    print("scan_trace: PASS %d chains traced" % args.chains)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print("scan_trace: FAIL %s" % error)
        sys.exit(1)
