#!/usr/bin/env python3
# ----------------------------------------------------------------------
# feco_netlist_diff.py  Register cones of two netlists, and the patch
# ----------------------------------------------------------------------
"""Compare the release's synthesized netlist with the patched one, register
by register, and write the patch that eco/feco_patch.tcl applies.

Usage: feco_netlist_diff.py OLD.v NEW.v START.v LEF... --liberty LIB... --patch PATCH --report REPORT
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# ======================================================================
# Cell library
# ======================================================================
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DLL|DHL|ICG|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_HIGH = re.compile(r"^TIEHI")
TIE_LOW = re.compile(r"^TIELO")
EXPECTED_UNITS = ("u_cfg_ring.", "u_cfg_regs.")


def read_lef(paths):
    """Pin directions of every master, and the set of block masters."""
    directions = defaultdict(dict)
    blocks = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                elif words[0] == "CLASS" and master and pin is None and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return directions, blocks


def function_of(master):
    """Master name without drive strength and threshold flavour."""
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$", "", master)


# ======================================================================
# Netlist
# ======================================================================
def plain(name):
    """Escaped Verilog identifier to its plain name."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def split_concat(expr):
    expr = expr.strip()
    if expr.startswith("{"):
        return [plain(part) for part in expr[1:-1].split(",")]
    return [plain(expr)]


class Netlist:
    def __init__(self, path, directions, blocks):
        self.path = path
        self.ports = {}                  # port bit -> input or output
        self.cells = {}                  # instance -> (master, {pin: net})
        self.aliases = {}                # assign target -> source
        self.directions = directions
        self.blocks = blocks
        self.read(path)
        self.index()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                for name in match.group(4).split(","):
                    name = plain(name)
                    if match.group(1):
                        high, low = int(match.group(2)), int(match.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
                    else:
                        self.ports[name] = keyword
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                target, source = statement[len("assign"):].split("=", 1)
                self.aliases[plain(target)] = plain(source)
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise SystemExit(f"{path}: statement not understood: {statement[:120]}")
                master, instance, pins = match.groups()
                connections = {}
                for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins, re.S):
                    if not expr.strip():
                        continue
                    bits = split_concat(expr)
                    if len(bits) == 1 and pin in self.directions.get(master, {}):
                        connections[pin] = bits[0]
                    else:
                        for position, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
                self.cells[plain(instance)] = (master, connections)

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise SystemExit(f"{self.path}: no LEF view of {master}")
        if pin not in pins:
            raise SystemExit(f"{self.path}: {master} has no pin {pin}")
        return pins[pin]

    def index(self):
        self.driver = {}                 # net -> (instance, pin)
        self.loads = defaultdict(list)   # net -> [(instance, pin)]
        for instance, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def kind(self, instance):
        master = self.cells[instance][0]
        if master in self.blocks:
            return "macro"
        if CLOCK_GATE.match(master):
            return "gate"
        if SEQUENTIAL.match(master):
            return "register"
        if TIE_HIGH.match(master) or TIE_LOW.match(master):
            return "tie"
        return "logic"


def register_name(instance):
    """A register's name, without the suffix that gives its kind."""
    return instance.split("$", 1)[0]


# ======================================================================
# Cone functions
# ======================================================================
# Each net gets its value under the same random values of the leaves
# (registers by name, clock gates, macros, ports and constants) in both
# netlists. Synthesis maps an unchanged module differently once anything
# in the block changes, so the gates themselves cannot be compared. The
# words are drawn at three densities of ones, so that wide AND and OR
# terms are exercised too. Random words miss a difference that needs many
# leaves at once, so a cone that the words find equal is compared over
# every value of its leaves where they are few. Equal random values of a
# larger cone are no proof: the equivalence check of the database is.
WIDTH = 2048
MASK = (1 << (3 * WIDTH)) - 1

# Cones with up to this many leaves are compared over all their values.
EXACT_LEAVES = 20


def read_functions(paths):
    """Output pin functions of every cell, as Python expressions."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    if "!(" in expression:
                        raise SystemExit(f"{path}: function of {cell} not understood: {expression}")
                    expression = re.sub(r"!(\w+)", r"(MASK^\1)", expression)
                    expression = expression.replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, cell, "eval")
    return functions


def leaf_value(leaf):
    if leaf == "C0":
        return 0
    if leaf == "C1":
        return MASK
    seed = int.from_bytes(hashlib.sha1(leaf.encode()).digest()[:8], "little")
    draw = random.Random(seed)
    half = draw.getrandbits(WIDTH)
    sparse = draw.getrandbits(WIDTH) & draw.getrandbits(WIDTH) & draw.getrandbits(WIDTH)
    dense = draw.getrandbits(WIDTH) | draw.getrandbits(WIDTH) | draw.getrandbits(WIDTH)
    return half | (sparse << WIDTH) | (dense << (2 * WIDTH))


class Cones:
    """Value and leaves of the cone of every net."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.leaves = {}

    def leaf(self, net):
        netlist = self.netlist
        net = netlist.aliases.get(net, net)
        if net in ("1'b0", "1'h0"):
            return "C0"
        if net in ("1'b1", "1'h1"):
            return "C1"
        if net not in netlist.driver:
            if netlist.ports.get(net) == "input":
                return "P:" + net
            return "U:" + net
        instance, pin = netlist.driver[net]
        kind = netlist.kind(instance)
        master = netlist.cells[instance][0]
        if kind == "tie":
            return "C1" if TIE_HIGH.match(master) else "C0"
        if kind == "register":
            return f"R:{register_name(instance)}:{pin}"
        if kind == "gate":
            return "G:" + instance
        if kind == "macro":
            return f"M:{instance}:{pin}"
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf_value(leaf)
                self.leaves[current] = frozenset() if leaf in ("C0", "C1") else frozenset([leaf])
                stack.pop()
                continue
            instance, out_pin = self.netlist.driver[self.netlist.aliases.get(current, current)]
            master, connections = self.netlist.cells[instance]
            inputs = {pin: net for pin, net in connections.items()
                      if self.netlist.direction(master, pin) != "OUTPUT"}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if out_pin not in self.functions.get(master, {}):
                raise SystemExit(f"{self.netlist.path}: no function for {master} pin {out_pin}")
            scope = {pin: self.values[net] for pin, net in inputs.items()}
            scope["MASK"] = MASK
            self.values[current] = eval(self.functions[master][out_pin], {}, scope) & MASK
            self.leaves[current] = frozenset().union(*(self.leaves[net] for net in inputs.values()))
            stack.pop()
        return self.values[net]

    def evaluate(self, net, values, mask):
        """Value of a net for given leaf values, all of width mask."""
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = mask if leaf == "C1" else values.get(leaf, 0)
                stack.pop()
                continue
            instance, out_pin = self.netlist.driver[self.netlist.aliases.get(current, current)]
            master, connections = self.netlist.cells[instance]
            inputs = {pin: net for pin, net in connections.items()
                      if self.netlist.direction(master, pin) != "OUTPUT"}
            missing = [net for net in inputs.values() if net not in memo]
            if missing:
                stack.extend(missing)
                continue
            scope = {pin: memo[net] for pin, net in inputs.items()}
            scope["MASK"] = mask
            memo[current] = eval(self.functions[master][out_pin], {}, scope) & mask
            stack.pop()
        return memo[net]

    def same(self, net, other, other_net):
        """Equal cone functions in two netlists: exactly, over every value
        of the leaves, where they are few, else on the random words."""
        if self.value(net) != other.value(other_net):
            return False
        leaves = sorted((self.leaves[net] | other.leaves[other_net]) - {"C0", "C1"})
        if len(leaves) > EXACT_LEAVES:
            return True
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        values = {}
        for index, leaf in enumerate(leaves):
            run = 1 << index
            block = ((1 << run) - 1) << run
            values[leaf] = block * (mask // ((1 << (2 * run)) - 1))
        return self.evaluate(net, values, mask) == other.evaluate(other_net, values, mask)

    def gates(self, net):
        """Logic cells in the cone of a net."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None:
                continue
            instance, _ = self.netlist.driver[self.netlist.aliases.get(current, current)]
            if instance in seen:
                continue
            seen.add(instance)
            master, connections = self.netlist.cells[instance]
            stack.extend(net for pin, net in connections.items()
                         if self.netlist.direction(master, pin) != "OUTPUT")
        return seen


def endpoints(netlist):
    """Every register, clock gate and macro input pin, and every output
    port, with the net that reaches it."""
    points = {}
    for instance, (master, connections) in netlist.cells.items():
        kind = netlist.kind(instance)
        if kind not in ("register", "gate", "macro"):
            continue
        for pin, net in connections.items():
            if netlist.direction(master, pin) == "OUTPUT":
                continue
            name = register_name(instance) if kind == "register" else instance
            points[(kind, name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port, "")] = port
    return points


# ======================================================================
# Patch
# ======================================================================
def cell_name(instance):
    return "feco_" + re.sub(r"[^\w.]", "_", instance).strip("_")


def net_name(net):
    return "feco_n" + re.sub(r"[^\w.]", "_", net).strip("_")


class Patch:
    """The new cone of each changed endpoint, as cells to create, reusing
    nets of the database whose cone is the same in both netlists."""

    def __init__(self, old, new, old_cones, new_cones, start, registers):
        self.old, self.new = old, new
        self.old_cones, self.new_cones = old_cones, new_cones
        self.start = start
        self.registers = registers       # register name -> database instance
        self.cells = {}                  # new instance -> line
        self.reasons = {}
        self.order = []
        self.reused = {}
        by_value = {}
        for net in old.driver:
            instance, pin = old.driver[net]
            if old.kind(instance) == "logic":
                by_value.setdefault(old_cones.value(net), []).append((net, instance, pin))
        self.by_value = by_value
        self.leaf_nets = {}
        for net in new.driver:
            leaf = new_cones.leaf(net)
            if leaf is not None:
                self.leaf_nets[new_cones.value(net)] = leaf

    def reusable(self, net):
        """Database output pin of an unchanged gate with the same cone."""
        for old_net, instance, pin in self.by_value.get(self.new_cones.value(net), []):
            if (self.old_cones.leaves[old_net] != self.new_cones.leaves[net]
                    or not self.old_cones.same(old_net, self.new_cones, net)):
                continue
            if instance not in self.start.cells:
                continue
            old_master = self.old.cells[instance][0]
            start_master = self.start.cells[instance][0]
            if function_of(old_master) == function_of(start_master):
                return instance, pin
        return None

    def leaf_ref(self, leaf):
        kind, _, rest = leaf.partition(":")
        if kind in ("C0", "C1"):
            return "const:" + kind[1]
        if kind == "P":
            return "port:" + rest
        if kind == "R":
            name, pin = rest.rsplit(":", 1)
            return f"reg:{self.registers[name]}:{pin}"
        if kind == "G":
            return f"pin:{rest}:GCLK"
        if kind == "M":
            return "pin:" + rest
        raise SystemExit(f"patch: net {rest} has no driver")

    def netref(self, net, reason):
        new = self.new
        net = new.aliases.get(net, net)
        leaf = self.new_cones.leaf(net)
        if leaf is not None:
            return self.leaf_ref(leaf)
        # A cone that reduces to a leaf through buffers or inverter pairs
        same_leaf = self.leaf_nets.get(self.new_cones.value(net))
        if same_leaf and self.new_cones.leaves[net] == {same_leaf}:
            return self.leaf_ref(same_leaf)
        reuse = self.reusable(net)
        if reuse:
            self.reused[net] = reuse
            return f"pin:{reuse[0]}:{reuse[1]}"
        instance, pin = new.driver[net]
        self.copy(instance, reason)
        return "new:" + net_name(net)

    def copy(self, instance, reason):
        if instance in self.cells or instance in self.reasons:
            return
        self.reasons[instance] = reason
        master, connections = self.new.cells[instance]
        words = []
        for pin, net in sorted(connections.items()):
            if self.new.direction(master, pin) == "OUTPUT":
                words.append(f"{pin}=new:{net_name(net)}")
            else:
                words.append(f"{pin}={self.netref(net, reason)}")
        self.cells[instance] = f"cell {cell_name(instance)} {master} {reason} " + " ".join(words)
        self.order.append(instance)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("start")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, blocks = read_lef(args.lef)
    old = Netlist(args.old, directions, blocks)
    new = Netlist(args.new, directions, blocks)
    start = Netlist(args.start, directions, blocks)
    functions = read_functions(args.liberty)
    old_cones, new_cones = Cones(old, functions), Cones(new, functions)

    # Registers by name
    old_registers = {register_name(i): i for i in old.cells if old.kind(i) == "register"}
    new_registers = {register_name(i): i for i in new.cells if new.kind(i) == "register"}
    removed = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))
    renamed = sorted(name for name in set(old_registers) & set(new_registers)
                     if old_registers[name] != new_registers[name])
    for name in set(old_registers) | set(new_registers):
        if name in old_registers and old_registers[name] not in start.cells:
            raise SystemExit(f"diff: register {old_registers[name]} is not in the database")
    registers = dict(new_registers)

    # Endpoints whose cone differs
    old_points, new_points = endpoints(old), endpoints(new)
    for kind in ("gate", "macro"):
        for point in set(old_points) ^ set(new_points):
            if point[0] == kind:
                raise SystemExit(f"diff: {kind} {point[1]} pin {point[2]} is only in one netlist")
    changed = []
    test_enable = []
    redundant = []
    for point in sorted(new_points):
        if point[0] == "register" and point[1] in added:
            if point[2] != "CLK":
                changed.append(point)
            continue
        if point not in old_points:
            raise SystemExit(f"diff: {point} is new, but its register is not")
        if old_cones.same(old_points[point], new_cones, new_points[point]):
            if old_cones.leaves[old_points[point]] != new_cones.leaves[new_points[point]]:
                redundant.append(point)
            continue
        if point[0] == "gate" and point[2] == "SE":
            before = old_cones.leaf(old_points[point])
            after = new_cones.leaf(new_points[point])
            if (before, after) != ("P:test_mode", "P:scan_en"):
                raise SystemExit(f"diff: test enable of {point[1]} goes from {before} to {after}")
            test_enable.append(point[1])
            continue
        if point[2] == "CLK" or (point[0] == "macro" and "clk" in point[2]):
            raise SystemExit(f"diff: the clock of {point[1]} changed, which the patch does not handle")
        changed.append(point)

    # Cones to copy
    patch = Patch(old, new, old_cones, new_cones, start, registers)
    roots = []
    for point in changed:
        kind, name, pin = point
        owner = registers.get(name, name) if kind == "register" else name
        reason = (owner if kind != "port" else "port:" + name).replace(" ", "_")
        ref = patch.netref(new_points[point], reason)
        if kind == "register":
            roots.append(f"root reg {registers[name]} {pin} {ref}")
        elif kind == "port":
            roots.append(f"root port {name} - {ref}")
        else:
            roots.append(f"root pin {name} {pin} {ref}")

    with open(args.patch, "w") as out:
        for name in removed:
            out.write(f"remove {old_registers[name]}\n")
        for name in renamed:
            out.write(f"rename {old_registers[name]} {new_registers[name]}\n")
        for name in added:
            instance = new_registers[name]
            master, connections = new.cells[instance]
            clock = new_cones.leaf(connections["CLK"])
            if clock is None or not (clock.startswith("P:") or clock.startswith("G:")):
                raise SystemExit(f"diff: clock of new register {instance} is not a port or a clock gate")
            out.write(f"add {instance} {master} {clock}\n")
        for name in test_enable:
            out.write(f"test_enable {name}\n")
        for instance in patch.order:
            out.write(patch.cells[instance] + "\n")
        for line in roots:
            out.write(line + "\n")

    # Report
    with open(args.report, "w") as out:
        out.write(f"registers  {len(old_registers)} before, {len(new_registers)} after\n")
        out.write(f"removed    {len(removed)}\n")
        out.write(f"added      {len(added)}\n")
        out.write(f"renamed    {len(renamed)}\n")
        changed_registers = sorted({p[1] for p in changed if p[0] == "register" and p[1] not in added})
        out.write(f"changed    {len(changed_registers)} registers, "
                  f"{len(changed) - sum(1 for p in changed if p[0] == 'register')} other endpoints\n")
        out.write(f"test enable from scan_en  {len(test_enable)} clock gates\n")
        out.write(f"cells to copy  {len(patch.cells)}, nets of the database reused  {len(patch.reused)}\n\n")
        for name in removed:
            out.write(f"removed  {old_registers[name]}\n")
        for name in added:
            out.write(f"added    {new_registers[name]}\n")
        for name in renamed:
            out.write(f"renamed  {old_registers[name]} -> {new_registers[name]}\n")
        for point in redundant:
            kind, name, pin = point
            before = old_cones.leaves[old_points[point]]
            after = new_cones.leaves[new_points[point]]
            out.write(f"same function, other leaves  {kind} {name} {pin}: before only "
                      f"{' '.join(sorted(before - after)) or '-'}, after only "
                      f"{' '.join(sorted(after - before)) or '-'}\n")
        out.write("\n")
        for point in changed:
            kind, name, pin = point
            if kind == "register" and name in added:
                continue
            where = "" if name.startswith(EXPECTED_UNITS) else "  OUTSIDE"
            before, after = old_points[point], new_points[point]
            old_leaves = old_cones.leaves[before]
            new_leaves = new_cones.leaves[after]
            out.write(f"changed  {kind} {name} {pin}{where}  gates {len(old_cones.gates(before))} -> "
                      f"{len(new_cones.gates(after))}\n")
            if where:
                gone = sorted(old_leaves - new_leaves)
                come = sorted(new_leaves - old_leaves)
                if not gone and not come:
                    out.write("    same leaves, other function\n")
                for leaf in gone:
                    out.write(f"    leaf only before  {leaf}\n")
                for leaf in come:
                    out.write(f"    leaf only after   {leaf}\n")
    print(open(args.report).read().split("\n\n")[0])


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
