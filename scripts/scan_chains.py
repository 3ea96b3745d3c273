#!/usr/bin/env python3
"""Traces the scan chains of a stitched gate-level netlist and writes the shift testbench for it."""
import argparse
import json
import pathlib
import random
import re
import sys

CELL = r"_ASAP7_75t_(R|L|SL)$"
SCAN_FLOP = re.compile(r"^SDF[HL]x\d" + CELL)
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)" + CELL)
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)" + CELL)

TOKEN = re.compile(
    r"\\\S+"
    r"|\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|[A-Za-z_][\w$]*"
    r"|\d+"
    r"|[()\[\]{},;:.=#]"
)


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unparsed text {gap.strip()[:40]!r}")
        result.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"unparsed text {text[position:].strip()[:40]!r}")
    return result


def constant_bits(literal):
    size, value = literal.replace(" ", "").split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b") if digits.isdigit() else "x" * width
    bits = bits.replace("?", "z")
    bits = bits[-width:].rjust(width, "x" if bits[0] in "xz" else "0")
    return ["const:" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, items, source):
        self.items = items
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and item != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, found {item!r}")
        self.position += 1
        return item

    def name(self):
        item = self.take()
        if item.startswith("\\"):
            return item
        if not re.match(r"[A-Za-z_]", item):
            raise NetlistError(f"{self.source}: expected a name, found {item!r}")
        return item

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        item = self.peek()
        if item == "{":
            self.take("{")
            if re.fullmatch(r"\d+", self.peek() or "") and self.items[self.position + 1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in item:
            return constant_bits(self.take())
        if re.fullmatch(r"\d+", item):
            return constant_bits("32'd" + self.take())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.range()
        while True:
            name = self.name()
            if width is not None:
                module.width[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek() != ",":
                break
            self.take(",")
            if self.peek() in ("input", "output", "inout"):
                return
        self.take(";")

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            raise NetlistError(f"{self.source}: parameters on module {module.name}")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    kind = self.take()
                    while self.peek() in ("wire", "reg", "logic", "signed"):
                        self.take()
                    width = self.range()
                    while True:
                        name = self.name()
                        module.direction[name] = kind
                        module.ports.append(name)
                        if width is not None:
                            module.width[name] = width
                        if self.peek() != "," or self.items[self.position + 1] in ("input", "output", "inout"):
                            break
                        self.take(",")
                else:
                    module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            item = self.peek()
            if item == "endmodule":
                self.take()
                return module
            if item in ("input", "output", "inout", "wire", "supply0", "supply1"):
                kind = self.take()
                if kind.startswith("supply"):
                    self.declaration(module, "wire")
                    continue
                self.declaration(module, kind)
            elif item == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        right = (["const:0"] * len(left) + right)[-len(left):]
                    module.assigns.append((left, right))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            else:
                cell = self.name()
                if self.peek() == "#":
                    raise NetlistError(f"{self.source}: parameters on instance of {cell}")
                instance = self.name()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() != ".":
                        raise NetlistError(f"{self.source}: connection by position in {instance} ({cell})")
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, instance, pins))

    def file(self):
        modules = {}
        while self.peek() is not None:
            item = self.take()
            if item == "module":
                module = self.module()
                modules[module.name] = module
            elif item == "`":
                raise NetlistError(f"{self.source}: compiler directive")
            else:
                raise NetlistError(f"{self.source}: unexpected {item!r} outside a module")
        return modules


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"^\s*`\w+[^\n]*", " ", pathlib.Path(path).read_text(), flags=re.M)
        modules.update(Parser(tokens(text), path).file())
    return modules


class Design:
    """Flat view: every leaf cell with its pins on merged nets."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"top module {top} not found")
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.cells = []
        self.elaborate(self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants stay the root of their set
        if second.startswith("const:"):
            first, second = second, first
        self.parent[second] = first

    def elaborate(self, module, prefix, ports):
        def net(bit):
            if bit.startswith("const:"):
                return bit
            return ports.get(bit, prefix + bit)

        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.join(net(first), net(second))
        for cell, instance, pins in module.instances:
            path = prefix + instance
            if cell in self.modules:
                child = self.modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    formal = child.bits(pin)
                    if len(bits) != len(formal):
                        raise NetlistError(f"{path}: pin {pin} has {len(bits)} bits, {cell} has {len(formal)}")
                    for formal_bit, actual_bit in zip(formal, bits):
                        mapping[formal_bit] = net(actual_bit)
                self.elaborate(child, path + "/", mapping)
            else:
                flat = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        flat[pin] = net(bits[0])
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            flat[f"{pin}[{index}]"] = net(bit)
                self.cells.append((cell, path, flat))

    def port_bits(self, name):
        return self.top.bits(name) if name in self.top.direction else []


def trace(design, scan_in, scan_out):
    """Follows every chain from its scan_in bit to a scan_out bit through SI and QN pins."""
    loads = {}
    for cell, path, pins in design.cells:
        if SCAN_FLOP.match(cell):
            through = "SI"
        elif BUFFER.match(cell) or INVERTER.match(cell):
            through = "A"
        else:
            continue
        if through in pins:
            loads.setdefault(design.find(pins[through]), []).append((cell, path, pins))
    outputs = {design.find(bit): index for index, bit in enumerate(reversed(scan_out))}

    def endpoints(net, inverted, seen):
        found = []
        if net in outputs:
            found.append(("out", outputs[net], inverted, None))
        for cell, path, pins in loads.get(net, []):
            if SCAN_FLOP.match(cell):
                found.append(("flop", path, inverted, pins))
            elif path not in seen and "Y" in pins:
                seen.add(path)
                found += endpoints(design.find(pins["Y"]), inverted ^ bool(INVERTER.match(cell)), seen)
        return found

    chains = []
    errors = []
    on_chain = {}
    for index, bit in enumerate(reversed(scan_in)):
        flops = []
        inverted = False
        net = design.find(bit)
        where = f"scan_in[{index}]"
        while True:
            found = endpoints(net, inverted, set())
            if len(found) != 1:
                problem = "reaches no SI pin and no scan_out" if not found else "forks to " + ", ".join(
                    f"scan_out[{item[1]}]" if item[0] == "out" else item[1] for item in found[:4])
                errors.append(f"chain {index}: {where} {problem}")
                break
            kind, target, inverted, pins = found[0]
            if kind == "out":
                if target != index:
                    errors.append(f"chain {index}: ends at scan_out[{target}]")
                elif not flops:
                    errors.append(f"chain {index}: scan_in joins scan_out with no flop")
                break
            if target in on_chain:
                errors.append(f"chain {index}: flop {target} already on chain {on_chain[target]}")
                break
            on_chain[target] = index
            flops.append(target)
            if "QN" not in pins:
                errors.append(f"chain {index}: flop {target} has no QN connection")
                break
            inverted = not inverted
            net = design.find(pins["QN"])
            where = f"flop {target}"
        chains.append({"chain": index, "length": len(flops), "inverted": inverted,
                       "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
                       "flops": flops})

    # every scan flop must sit on a chain
    off_chain = [path for cell, path, pins in design.cells if SCAN_FLOP.match(cell) and path not in on_chain]
    for path in off_chain[:20]:
        errors.append(f"scan flop {path} is on no chain")
    if len(off_chain) > 20:
        errors.append(f"{len(off_chain) - 20} more scan flops are on no chain")
    return chains, errors


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name.lstrip("\\") + " "


def write_bench(design, chains, clock, path, pattern, seed):
    top = design.top
    lines = [
        "// Generated by scripts/scan_chains.py for " + top.name + "; do not edit",
        "`timescale 1ps/1ps",
        "module merc_scan_tb;",
        "",
        "  localparam int CHAINS = %d;" % len(chains),
        "  localparam int PATTERN = %d;" % pattern,
        "  localparam int HALF = 5000;",
        "  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(chain["length"]) for chain in chains),
        "  localparam bit INVERTED [CHAINS] = '{%s};" % ", ".join(
            "1'b1" if chain["inverted"] else "1'b0" for chain in chains),
        "",
    ]
    connections = []
    for name in top.ports:
        direction = top.direction.get(name)
        width = top.width.get(name)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        signal = verilog_name(name)
        if direction == "output":
            lines.append(f"  wire {declared}{signal};")
        elif name in (clock, "test_mode", "scan_en", "scan_in"):
            lines.append(f"  logic {declared}{signal};")
        else:
            lines.append(f"  logic {declared}{signal} = '0;")
        connections.append(f"    .{verilog_name(name)}({signal})")
    lines += ["", f"  {top.name} dut (", ",\n".join(connections), "  );", ""]
    lines += [
        f"  logic [{len(chains) - 1}:0] bits [$];",
        "  int errors = 0;",
        "  int chain_errors [CHAINS] = '{default: 0};",
        "  int last;",
        "  logic expected;",
        "",
        "  initial begin",
        f"    {verilog_name(clock)} = 1'b0;",
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        "    last = 0;",
        "    for (int n = 0; n < CHAINS; n++) begin",
        "      if (LENGTH[n] > last) last = LENGTH[n];",
        "    end",
        "    void'($urandom(%d));" % seed,
        "    for (int t = 0; t < last + PATTERN + 1; t++) begin",
        "      bits.push_back('0);",
        "      for (int n = 0; n < CHAINS; n++) begin",
        "        bits[t][n] = (t < PATTERN) ? 1'($urandom) : 1'b0;",
        "      end",
        "    end",
        "    scan_in = bits[0];",
        "",
        "    // after rising edge t+1, chain n shows the bit shifted in LENGTH[n] cycles earlier",
        "    for (int t = 0; t < last + PATTERN; t++) begin",
        f"      #HALF {verilog_name(clock)} = 1'b1;",
        f"      #HALF {verilog_name(clock)} = 1'b0;",
        "      for (int n = 0; n < CHAINS; n++) begin",
        "        if (t + 1 < LENGTH[n]) begin",
        "          if (!$isunknown(scan_out[n])) begin",
        "            errors++;",
        "            chain_errors[n]++;",
        "            if (chain_errors[n] <= 4) $display(\"MISMATCH chain %0d: known value %b at shift %0d, before its first bit\", n, scan_out[n], t + 1);",
        "          end",
        "        end else if (t + 1 < LENGTH[n] + PATTERN) begin",
        "          expected = bits[t + 1 - LENGTH[n]][n] ^ INVERTED[n];",
        "          if (scan_out[n] !== expected) begin",
        "            errors++;",
        "            chain_errors[n]++;",
        "            if (chain_errors[n] <= 4) $display(\"MISMATCH chain %0d: shift %0d gives %b, expected %b\", n, t + 1, scan_out[n], expected);",
        "          end",
        "        end",
        "      end",
        "      scan_in = bits[t + 1];",
        "    end",
        "",
        "    for (int n = 0; n < CHAINS; n++) begin",
        "      if (chain_errors[n] != 0) $display(\"FAILED chain %0d: %0d mismatches\", n, chain_errors[n]);",
        "    end",
        "    if (errors != 0) begin",
        "      $error(\"FAIL merc_scan_tb: %0d mismatches\", errors);",
        "    end else begin",
        "      $display(\"PASS merc_scan_tb: %0d chains, %0d bits each\", CHAINS, PATTERN);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the chain report and the bench")
    parser.add_argument("--pattern", type=int, default=64, help="random bits shifted through each chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        design = Design(read_netlists(args.netlists), args.top)
    except (NetlistError, OSError, ValueError) as error:
        sys.exit(f"FAIL scan chains: {error}")
    scan_in = design.port_bits("scan_in")
    scan_out = design.port_bits("scan_out")
    if not scan_in or len(scan_in) != len(scan_out):
        sys.exit(f"FAIL scan chains: {args.top} has {len(scan_in)} scan_in and {len(scan_out)} scan_out bits")
    for name in (args.clock, "test_mode", "scan_en"):
        if design.top.direction.get(name) != "input":
            sys.exit(f"FAIL scan chains: {args.top} has no input {name}")

    chains, errors = trace(design, scan_in, scan_out)
    args.out.mkdir(parents=True, exist_ok=True)
    report = {"top": args.top, "netlists": args.netlists, "chains": chains, "errors": errors}
    (args.out / "chains.json").write_text(json.dumps(report, indent=1))
    for chain in chains:
        print(f"chain {chain['chain']:2d}: {chain['length']:5d} flops, "
              f"{'inverted' if chain['inverted'] else 'same polarity'}, first {chain['first']}, last {chain['last']}")
    for error in errors:
        print("ERROR " + error)
    if errors:
        sys.exit(f"FAIL scan chains: {len(errors)} tracing errors")
    write_bench(design, chains, args.clock, args.out / "merc_scan_tb.sv", args.pattern, args.seed)


if __name__ == "__main__":
    main()
