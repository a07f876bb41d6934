"""Reads gate-level Verilog netlists (Yosys or OpenROAD) far enough to find probe points and to trace scan chains."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};:,.=#]")
FLOP_MASTER = re.compile(r"sg13g2_s?df\w+")
LOCKUP_MASTER = re.compile(r"sg13g2_dl[hl]\w+")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER_MASTER = re.compile(r"sg13g2_inv\w*")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    """A Verilog reference to one instance or net name, escaped where needed."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Netlist:
    """Modules with their ports, instances (master, and pin to nets) and assigns, each bit as one net name."""

    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", Path(path).read_text(), flags=re.S)
            for body in re.split(r"\bendmodule\b", text):
                tokens = TOKEN.findall(body)
                if "module" in tokens:
                    self.parse_module(tokens[tokens.index("module"):])

    def parse_module(self, tokens):
        module = Module(plain(tokens[1]))
        self.modules[module.name] = module
        statements, current = [], []
        for token in tokens[tokens.index(";") + 1:]:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                names, span = statement[1:], None
                if names[0] == "[":
                    high, low = int(names[1]), int(names[3])
                    names, span = names[5:], (min(high, low), max(high, low))
                for name in (plain(one) for one in names if one != ","):
                    module.ranges[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                equal = statement.index("=")
                module.aliases.extend(zip(self.bits(module, statement[1:equal]),
                                          self.bits(module, statement[equal + 1:])))
            elif len(statement) > 2 and statement[2] == "(":
                pins, index = {}, 3
                while index < len(statement):
                    if statement[index] == ".":
                        depth, end = 0, index + 2
                        while True:
                            depth += {"(": 1, ")": -1}.get(statement[end], 0)
                            end += 1
                            if depth == 0:
                                break
                        pins[plain(statement[index + 1])] = self.bits(module, statement[index + 3:end - 1])
                        index = end
                    else:
                        index += 1
                module.instances[plain(statement[1])] = (plain(keyword), pins)

    @staticmethod
    def bits(module, tokens):
        """Net names of an expression, most significant bit first; constants become '0' and '1'."""
        if not tokens:
            return []
        if tokens[0] == "{":
            parts, depth, current = [], 0, []
            for token in tokens[1:-1]:
                depth += {"{": 1, "}": -1}.get(token, 0)
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                else:
                    current.append(token)
            parts.append(current)
            return [bit for part in parts for bit in Netlist.bits(module, part)]
        if "'" in tokens[0]:
            width, digits = tokens[0].split("'")
            value = int(digits[1:].replace("_", "").replace("x", "0").replace("z", "0"),
                        {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()])
            return [str((value >> i) & 1) for i in reversed(range(int(width)))]
        name = plain(tokens[0])
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                high, low = int(tokens[2]), int(tokens[4])
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [f"{name}[{tokens[2]}]"]
        span = module.ranges.get(name)
        if span:
            return [f"{name}[{i}]" for i in reversed(range(span[0], span[1] + 1))]
        return [name]


# Probes

def descend(netlist, module_name, path):
    """The module reached through the kept part of path, the names walked, and the rest of path."""
    module = netlist.modules[module_name]
    walked = []
    for part in path:
        master = module.instances.get(part, (None,))[0]
        if master not in netlist.modules:
            break
        module = netlist.modules[master]
        walked.append(part)
    return module, walked, path[len(walked):]


def register_probe(netlist, module_name, prefix, path, port, width):
    """A register bus: the port of a kept module, or the Q pins of its flops where the hierarchy was flattened."""
    module, walked, rest = descend(netlist, module_name, path)
    here = prefix + "".join("." + reference(part) for part in walked)
    if not rest and port in module.ports:
        return f"{here}.{port}"
    flops = {}
    for separator in ("/", "."):
        stem = separator.join(rest + [port])
        for name, (master, _) in module.instances.items():
            bit = re.fullmatch(re.escape(stem) + r"\[(\d+)\][$\w]*", name)
            if bit and FLOP_MASTER.fullmatch(master):
                flops[int(bit.group(1))] = name
    if sorted(flops) != list(range(width)):
        raise LookupError(f"no register {'.'.join(path + [port])} in {module_name}")
    return "{" + ", ".join(f"{here}.{reference(flops[i])}.Q" for i in reversed(range(width))) + "}"


def port_probe(netlist, module_name, prefix, path, port, index, width):
    """A partition's output: its port where the partition is kept, else the top's own net of that name."""
    module, walked, rest = descend(netlist, module_name, path)
    if not rest and port in module.ports:
        return prefix + "".join("." + reference(part) for part in walked) + f".{port}"
    bits = [f"{port}[{index * width + i}]" for i in reversed(range(width))]
    if module.ranges.get(port):
        return f"{prefix}.{port}[{index * width + width - 1}:{index * width}]"
    if all(bit in module.ranges for bit in bits):
        return "{" + ", ".join(f"{prefix}.{reference(bit)}" for bit in bits) + "}"
    raise LookupError(f"no {port} of {'.'.join(path)} in {module_name}")


def cell_probe(netlist, module_name, prefix, path, port, cell, pin):
    """An output of a kept module, or the pin of its driving cell where the hierarchy was flattened."""
    module, walked, rest = descend(netlist, module_name, path)
    here = prefix + "".join("." + reference(part) for part in walked)
    if not rest and port in module.ports:
        return f"{here}.{port}"
    for separator in ("/", "."):
        name = separator.join(rest + [cell])
        if name in module.instances:
            return f"{here}.{reference(name)}.{pin}"
    raise LookupError(f"no {'.'.join(path + [cell])} in {module_name}")


# Scan chains

class ChainError(Exception):
    pass


def trace_chains(netlist, top, scan_in="scan_in", scan_out="scan_out"):
    """Every chain from its scan_in bit to its scan_out bit: a list per chain of (element name, kind), where kind is
    'flop' or 'lockup', and the number of inversions on the way. Partitions are followed through their own module."""
    module = netlist.modules[top]
    low, high = module.ranges[scan_in]
    chains = []
    for bit in range(low, high + 1):
        elements, inversions, end = trace(netlist, top, f"{scan_in}[{bit}]", "", scan_in, scan_out)
        if end != f"{scan_out}[{bit}]":
            raise ChainError(f"chain {bit} from {scan_in}[{bit}] ends at {end}")
        chains.append((elements, inversions))
    return chains


def connectivity(module):
    if not hasattr(module, "loads"):
        module.loads = {}
        module.drivers = {}
        for name, (_, pins) in module.instances.items():
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    module.loads.setdefault(net, []).append((name, pin, len(nets) - 1 - index))
        for left, right in module.aliases:
            module.loads.setdefault(right, []).append(("=", left, 0))
    return module.loads


def trace(netlist, module_name, net, prefix, scan_in, scan_out):
    """Follows one chain from net to a scan output of module_name, returning its elements, inversions and port."""
    module = netlist.modules[module_name]
    loads = connectivity(module)
    elements, inversions = [], 0
    while True:
        sinks, frontier, seen = [], [(net, 0)], set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.split("[")[0] == scan_out:
                sinks.append(("port", current, current, inverted))
            for name, pin, bit in loads.get(current, []):
                if name == "=":
                    frontier.append((pin, inverted))
                    continue
                master, pins = module.instances[name]
                if master in netlist.modules and pin == scan_in:
                    span = netlist.modules[master].ranges.get(pin)
                    sinks.append(("block", name, f"{pin}[{span[0] + bit}]" if span else pin, inverted))
                elif FLOP_MASTER.fullmatch(master) and pin == "SCD":
                    sinks.append(("flop", name, "Q", inverted))
                elif LOCKUP_MASTER.fullmatch(master) and pin == "D":
                    sinks.append(("lockup", name, "Q", inverted))
                elif BUFFER_MASTER.fullmatch(master) and pin == "A":
                    frontier.append((pins["X"][0], inverted))
                elif INVERTER_MASTER.fullmatch(master) and pin == "A":
                    frontier.append((pins["Y"][0], inverted + 1))
        if len(sinks) != 1:
            found = ", ".join(f"{kind} {prefix}{name}" for kind, name, _, _ in sinks) or "nothing"
            raise ChainError(f"net {prefix}{net} reaches {found} on its scan path, not exactly one element")
        kind, name, pin, inverted = sinks[0]
        inversions += inverted
        if kind == "port":
            return elements, inversions, pin
        if kind == "block":
            master, pins = module.instances[name]
            inner, inner_inversions, port = trace(netlist, master, pin, f"{prefix}{name}/", scan_in, scan_out)
            elements.extend(inner)
            inversions += inner_inversions
            port_name, port_bit = port.rstrip("]").split("[") if "[" in port else (port, None)
            nets = pins[port_name]
            span = netlist.modules[master].ranges.get(port_name)
            net = nets[len(nets) - 1 - (int(port_bit) - span[0])] if span else nets[0]
            continue
        elements.append((prefix + name, kind))
        if len(elements) > 200000:
            raise ChainError("chain does not end")
        net = module.instances[name][1]["Q"][0]


def scan_flops(netlist, module_name, prefix=""):
    """Names of every flop with a scan input, partitions included."""
    found = []
    for name, (master, pins) in netlist.modules[module_name].instances.items():
        if master in netlist.modules:
            found.extend(scan_flops(netlist, master, f"{prefix}{name}/"))
        elif FLOP_MASTER.fullmatch(master) and "SCD" in pins:
            found.append(prefix + name)
    return found
