#!/usr/bin/env python3
"""Scan chains traced through a netlist."""

import argparse
import re
import sys

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S))")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"(?m)^\s*//.*$", "", text)
        self.path = path
        self.tokens = TOKEN.finditer(text)
        self.look = None
        self.advance()

    def advance(self):
        token = next(self.tokens, None)
        if token is None or token.lastindex is None:
            self.look = None
        else:
            kind = ("name", "name", "number", "mark")[token.lastindex - 1]
            text = token.group(token.lastindex)
            self.look = (kind, text[1:] if text.startswith("\\") else text)

    def take(self, expected=None):
        if self.look is None:
            raise SyntaxError(f"{self.path}: unexpected end of file")
        if expected is not None and self.look[1] != expected:
            raise SyntaxError(f"{self.path}: expected '{expected}', found '{self.look[1]}'")
        value = self.look[1]
        self.advance()
        return value

    def at(self, text):
        return self.look is not None and self.look[1] == text

    def modules(self):
        found = {}
        while self.look is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.at("("):
            self.take("(")
            while not self.at(")"):
                if self.look[1] in DECLARATIONS:
                    raise SyntaxError(f"{self.path}: declarations in the port list of {module.name}")
                module.ports.append(self.take())
                if self.at(","):
                    self.take(",")
            self.take(")")
        self.take(";")
        while not self.at("endmodule"):
            word = self.take()
            if word in DECLARATIONS:
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            else:
                self.instance(module, word)
        self.take("endmodule")
        return module

    def declaration(self, module, kind):
        span = None
        if self.at("["):
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if not self.at(","):
                break
            self.take(",")
        self.take(";")

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise SyntaxError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            for target, source in zip(left, right):
                module.aliases.setdefault(target, []).append(source)
            if not self.at(","):
                break
            self.take(",")
        self.take(";")

    def instance(self, module, cell):
        if self.at("#"):
            raise SyntaxError(f"{self.path}: parameters on a {cell} instance in {module.name}")
        name = self.take()
        pins = {}
        self.take("(")
        while not self.at(")"):
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.at(")") else self.expression(module)
            self.take(")")
            if self.at(","):
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def expression(self, module):
        if self.at("{"):
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if not self.at(","):
                    break
                self.take(",")
            self.take("}")
            return bits
        kind, text = self.look
        self.advance()
        if kind == "number":
            match = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", text)
            if not match:
                raise SyntaxError(f"{self.path}: constant {text} in {module.name}")
            return ["'" + digit for digit in match.group(2).replace("_", "").rjust(int(match.group(1)), "0")]
        if self.at("["):
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.at(":"):
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{text}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(text)


class Netlist:
    """Loads of each net of one module, with nets joined by assign."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for target, sources in module.aliases.items():
            for source in sources:
                self.join(target, source)
        self.loads = {}
        self.pins = {}
        for name, (cell, pins) in module.instances.items():
            bit_pins = {}
            for pin, bits in pins.items():
                if cell in blocks:
                    names = blocks[cell].bits(pin)
                elif len(bits) > 1:
                    names = [f"{pin}.{position}" for position in range(len(bits))]
                else:
                    names = [pin]
                if len(names) != len(bits) and bits:
                    raise SyntaxError(f"{module.name}: {name}.{pin} joins {len(bits)} bits to {len(names)}")
                for pin_bit, net in zip(names, bits):
                    bit_pins[pin_bit] = self.find(net)
                    self.loads.setdefault(self.find(net), []).append((name, pin_bit))
            self.pins[name] = bit_pins
        self.ports = {}
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                self.ports.setdefault(self.find(bit), []).append((direction, bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def cell(self, name):
        return self.module.instances[name][0]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.summaries = {}

    # Follow a net through buffers and inverters to every scan input or scan output
    def next_elements(self, netlist, start):
        found = []
        pending = [(start, 0)]
        seen = {start}
        while pending:
            net, inverters = pending.pop()
            for direction, bit in netlist.ports.get(net, []):
                if direction == "output" and re.match(r"scan_out(\[|$)", bit):
                    found.append((("port", bit), inverters))
            for name, pin in netlist.loads.get(net, []):
                cell = netlist.cell(name)
                if pin == "SI" and SCAN_FLOP.match(cell):
                    found.append((("flop", name), inverters))
                elif cell in self.summaries and pin.startswith("scan_in["):
                    found.append((("block", name, pin), inverters))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    out = netlist.pins[name].get("Y")
                    if out is not None and out not in seen:
                        seen.add(out)
                        pending.append((out, inverters + bool(INVERTER.match(cell))))
        return found

    # Trace every chain of a module from its scan inputs
    def trace(self, name):
        module = self.modules[name]
        blocks = {cell: self.modules[cell] for cell in self.summaries}
        netlist = Netlist(module, blocks)
        if "scan_in" not in module.directions or "scan_out" not in module.directions:
            raise SyntaxError(f"{name} has no scan_in or scan_out port")
        owner = {}
        chains = []
        for port_bit in reversed(module.bits("scan_in")):
            index = re.search(r"\[(\d+)\]$", port_bit)
            chain = int(index.group(1)) if index else 0
            scan_out = f"scan_out[{chain}]" if index else "scan_out"
            members = []
            flops = 0
            inverters = 0
            inversions = 0
            error = None
            net = netlist.find(port_bit)
            where = port_bit
            while error is None:
                found = self.next_elements(netlist, net)
                if len(found) == 0:
                    error = f"open after {where}, reaches no scan input or scan output"
                    break
                if len(found) > 1:
                    targets = ", ".join(self.describe(element) for element, _ in found[:4])
                    error = f"forks after {where} into {len(found)} scan inputs or outputs ({targets})"
                    break
                element, link_inverters = found[0]
                inverters += link_inverters
                inversions += link_inverters
                if element[0] == "port":
                    if element[1] != scan_out:
                        error = f"ends at {element[1]}"
                    break
                key = element[1:]
                if key in owner:
                    if owner[key] == chain:
                        error = f"loops back to {self.describe(element)} after {flops} flops"
                    else:
                        error = f"reaches {self.describe(element)}, which is on chain {owner[key]}"
                    break
                owner[key] = chain
                members.append(element)
                if element[0] == "flop":
                    pins = netlist.pins[element[1]]
                    output = "QN" if "QN" in pins else "Q"
                    flops += 1
                    inversions += output == "QN"
                    net = pins.get(output)
                else:
                    instance, pin = element[1], element[2]
                    index = int(re.search(r"\[(\d+)\]", pin).group(1))
                    inner = self.summaries[netlist.cell(instance)]
                    if index not in inner or inner[index]["error"]:
                        reason = inner[index]["error"] if index in inner else "no such chain"
                        error = f"passes through {instance} chain {index}, which fails: {reason}"
                        break
                    flops += inner[index]["flops"]
                    inverters += inner[index]["inverters"]
                    inversions += inner[index]["inversions"]
                    net = netlist.pins[instance].get(f"scan_out[{index}]")
                where = self.describe(element)
                if net is None:
                    error = f"open after {where}, its output is not connected"
            chains.append({"chain": chain, "flops": flops, "inverters": inverters, "inversions": inversions,
                           "members": members, "error": error})

        chains.sort(key=lambda entry: entry["chain"])

        # Find scan flops and block chains that no chain reaches
        missing = []
        for instance, (cell, _) in module.instances.items():
            if SCAN_FLOP.match(cell) and (instance,) not in owner:
                missing.append(instance)
            elif cell in self.summaries:
                for index in self.summaries[cell]:
                    if (instance, f"scan_in[{index}]") not in owner:
                        missing.append(f"{instance} chain {index}")
        return chains, missing

    def describe(self, element):
        if element[0] == "port":
            return element[1]
        if element[0] == "flop":
            return f"flop {element[1]}"
        index = re.search(r"\[(\d+)\]", element[2]).group(1)
        return f"{element[1]} chain {index}"

    # Judge a module and keep its chains for the level above
    def judge(self, name):
        print(f"scan: tracing {name}", flush=True)
        chains, missing = self.trace(name)
        failed = 0
        summary = {}
        for entry in chains:
            members = entry["members"]
            first = self.describe(members[0]) if members else "none"
            last = self.describe(members[-1]) if members else "none"
            if entry["error"] is None and entry["flops"] == 0:
                entry["error"] = "holds no flops"
            verdict = "PASS" if entry["error"] is None else "FAIL"
            detail = entry["error"] or f"first {first}, last {last}"
            print(f"{verdict} {name} chain {entry['chain']}: {entry['flops']} flops, "
                     f"{entry['inverters']} inverters in its links, {detail}")
            failed += entry["error"] is not None
            summary[entry["chain"]] = entry
        scan_flops = sum(1 for cell, _ in self.modules[name].instances.values() if SCAN_FLOP.match(cell))
        block_chains = sum(len(self.summaries[cell]) for cell, _ in self.modules[name].instances.values()
                           if cell in self.summaries)
        if missing:
            print(f"FAIL {name} coverage: {len(missing)} scan flops or block chains on no chain, "
                  f"such as {', '.join(missing[:3])}")
            failed += 1
        elif scan_flops + block_chains == 0:
            print(f"FAIL {name} coverage: no scan flops")
            failed += 1
        else:
            blocks = f" and {block_chains} block chains" if block_chains else ""
            print(f"PASS {name} coverage: every one of {scan_flops} scan flops{blocks} is on a chain")
        if failed:
            for entry in summary.values():
                entry["error"] = entry["error"] or f"{name} has {failed} failed chain or coverage checks"
        self.summaries[name] = summary
        return failed, chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="netlist files, blocks before the level that holds them")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="a module whose chains the top passes through")
    parser.add_argument("--lengths", help="plusargs of each chain's length and inversions, written on a pass")
    parser.add_argument("--members", help="each chain's flops and block chains in shift order")
    args = parser.parse_intermixed_args()

    modules = {}
    try:
        for path in args.netlists:
            print(f"scan: reading {path}", flush=True)
            modules.update(Parser(path).modules())
    except (OSError, SyntaxError, ValueError) as error:
        print(f"FAIL scan: cannot read the netlist: {error}")
        return 1
    for name in args.block + [args.top]:
        if name not in modules:
            print(f"FAIL scan: no module {name} in {' '.join(args.netlists)}")
            return 1

    tracer = Tracer(modules)
    try:
        for name in args.block:
            tracer.judge(name)
        failed, chains = tracer.judge(args.top)
    except (SyntaxError, KeyError, ValueError) as error:
        print(f"FAIL scan: cannot trace the chains: {error}")
        return 1

    if args.members:
        with open(args.members, "w") as handle:
            for entry in chains:
                for position, element in enumerate(entry["members"]):
                    handle.write(f"{entry['chain']} {position} {tracer.describe(element)}\n")
    if failed:
        print(f"scan: {failed} chain or coverage checks of {args.top} failed")
        return 1
    if args.lengths:
        with open(args.lengths, "w") as handle:
            handle.write(" ".join(f"+length{entry['chain']}={entry['flops']} +invert{entry['chain']}="
                                  f"{entry['inversions'] % 2}" for entry in chains) + "\n")
    print(f"scan: {len(chains)} chains of {args.top} traced from scan_in to scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
