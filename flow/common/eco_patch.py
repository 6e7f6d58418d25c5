#!/usr/bin/env python3
# Functional patch between a routed database and a new netlist

import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 3 * 4096
MASK = (1 << WIDTH) - 1


class PatchError(Exception):
    pass


def random_bits(key, width):
    digest = b""
    counter = 0
    while len(digest) * 8 < width:
        digest += hashlib.sha256(f"{key}#{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:width // 8], "little")


def leaf_value(key):
    """Random bits for a leaf, the same in both netlists for the same name.

    A third of the bits are 1 with a probability of one half, a third with one
    eighth and a third with seven eighths, so that wide AND and OR terms,
    such as a command decode under a handshake, come out 1 and 0 often
    enough to be told apart."""
    third = WIDTH // 3
    even = random_bits(f"{key}/even", third)
    low = random_bits(f"{key}/a", third) & random_bits(f"{key}/b", third) & random_bits(f"{key}/c", third)
    high = random_bits(f"{key}/d", third) | random_bits(f"{key}/e", third) | random_bits(f"{key}/f", third)
    rest = random_bits(f"{key}/rest", WIDTH - 3 * third)
    return even | low << third | high << 2 * third | rest << 3 * third


# Liberty functions

def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        pins = {}
        functions = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            pins[pin.group(1)] = direction.group(1) if direction else "input"
            head = chunk.split("timing")[0].split("internal_power")[0]
            function = re.search(r'function\s*:\s*"([^"]*)"', head)
            if function and pins[pin.group(1)] == "output":
                functions[pin.group(1)] = function.group(1)
        cells[name] = {"pins": pins, "functions": functions, "sequential": sequential}
    return cells


def compile_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "ZERO", text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"MASK", "ZERO"})
    code = compile(text, expression, "eval")
    return names, code


# Netlists

class Netlist:
    def __init__(self):
        self.insts = {}          # name -> (master, {pin: net})
        self.directions = {}     # name -> {pin: "input" or "output"}
        self.ports = {}          # name -> (direction, net)
        self.drivers = {}        # net -> (inst, pin) or ("port", name) or ("const", value)

    def add_driver(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            raise PatchError(f"net {net} has two drivers: {self.drivers[net]} and {driver}")
        self.drivers[net] = driver


def register_name(inst):
    """A register's name without the cell kind that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+$", "", inst)


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_db_dump(path, cells):
    netlist = Netlist()
    netlist.raw = {}
    netlist.locations = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                _, inst, master, pin, direction, net = fields
                netlist.raw[unescape(inst)] = inst
                netlist.raw[unescape(net)] = net
                inst, net = unescape(inst), unescape(net)
                entry = netlist.insts.setdefault(inst, (master, {}))
                netlist.directions.setdefault(inst, {})[pin] = direction.lower()
                if net != "-":
                    entry[1][pin] = net
            elif fields[0] == "L":
                _, inst, x, y = fields
                netlist.locations[unescape(inst)] = (int(x), int(y))
            elif fields[0] == "P":
                _, name, direction, net = fields
                netlist.raw[unescape(net)] = net
                netlist.ports[name] = (direction, unescape(net))
            elif not line.startswith("#"):
                raise PatchError(f"{path}: unparsed line {line.strip()}")
    for name, (direction, net) in netlist.ports.items():
        if direction == "INPUT":
            netlist.add_driver(net, ("port", name))
    for inst, (master, pins) in netlist.insts.items():
        for pin, net in pins.items():
            if netlist.directions[inst].get(pin) == "output":
                netlist.add_driver(net, (inst, pin))
    return netlist


def read_yosys_json(path, top, cells):
    with open(path) as stream:
        design = json.load(stream)
    modules = design["modules"]
    netlist = Netlist()
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            if isinstance(second, str) and second.startswith("const:"):
                first, second = second, first
            parent[second] = first

    def bit_net(prefix, bit):
        if isinstance(bit, str):
            return f"const:{bit}" if bit in ("0", "1") else f"const:x:{prefix}"
        return f"{prefix}#{bit}"

    connections = []

    def walk(module_name, prefix):
        module = modules[module_name]
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            path = f"{prefix}{cell_name}"
            if kind in modules and kind not in cells and "blackbox" not in modules[kind].get("attributes", {}):
                child = modules[kind]
                for port, bits in cell["connections"].items():
                    child_bits = child["ports"][port]["bits"]
                    for outer, inner in zip(bits, child_bits):
                        join(bit_net(prefix or "/", outer), bit_net(f"{path}/", inner))
                walk(kind, f"{path}/")
            else:
                pins = {}
                for port, bits in cell["connections"].items():
                    if len(bits) == 1:
                        pins[port] = bit_net(prefix or "/", bits[0])
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{port}[{index}]"] = bit_net(prefix or "/", bit)
                directions = {}
                for port, direction in cell.get("port_directions", {}).items():
                    width = len(cell["connections"].get(port, []))
                    if width == 1:
                        directions[port] = direction
                    else:
                        for index in range(width):
                            directions[f"{port}[{index}]"] = direction
                netlist.directions[path] = directions
                connections.append((path, kind, pins))

    walk(top, "")
    for name, port in modules[top]["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            port_name = name if len(bits) == 1 else f"{name}[{index}]"
            netlist.ports[port_name] = (port["direction"].upper(), find(bit_net("/", bit)))
    for path, kind, pins in connections:
        netlist.insts[path] = (kind, {pin: find(net) for pin, net in pins.items()})
    for name, (direction, net) in netlist.ports.items():
        if direction == "INPUT":
            netlist.add_driver(net, ("port", name))
    for inst, (master, pins) in netlist.insts.items():
        for pin, net in pins.items():
            if netlist.directions[inst].get(pin) == "output" and not net.startswith("const:"):
                netlist.add_driver(net, (inst, pin))
    for net in list(netlist.drivers) + [n for _, (_, pins) in netlist.insts.items() for n in pins.values()]:
        if net.startswith("const:"):
            netlist.drivers[net] = ("const", net.split(":")[1])
    return netlist


def sweep_dead(netlist):
    """Remove the cells whose outputs drive nothing, as the flow's floorplan
    step does (eliminate_dead_logic), until none is left; return their names."""
    loads = defaultdict(int)
    for inst, (master, pins) in netlist.insts.items():
        for pin, net in pins.items():
            if netlist.directions[inst].get(pin) == "input":
                loads[net] += 1
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT":
            loads[net] += 1
    removed = []
    changed = True
    while changed:
        changed = False
        for inst in sorted(netlist.insts):
            master, pins = netlist.insts[inst]
            outputs = [net for pin, net in pins.items() if netlist.directions[inst].get(pin) == "output"]
            if not outputs or any(loads[net] > 0 for net in outputs):
                continue
            for pin, net in pins.items():
                if netlist.directions[inst].get(pin) == "input":
                    loads[net] -= 1
                elif netlist.drivers.get(net) == (inst, pin):
                    del netlist.drivers[net]
            del netlist.insts[inst]
            removed.append(inst)
            changed = True
    return removed


# Simulation

class Simulator:
    def __init__(self, netlist, cells, alias=None, flips=()):
        self.netlist = netlist
        self.cells = cells
        self.alias = alias or {}
        self.flips = set(flips)
        self.values = {}
        self.visiting = set()
        self.compiled = {}

    def is_combinational(self, master):
        info = self.cells.get(master)
        return bool(info) and not info["sequential"] and bool(info["functions"])

    def leaf(self, inst, pin):
        master = self.netlist.insts[inst][0]
        info = self.cells.get(master)
        if info and info["sequential"]:
            function = info["functions"].get(pin, "")
            name = self.alias.get(register_name(inst), register_name(inst))
            if register_name(inst) in self.flips:
                function = {"IQ": "IQN", "IQN": "IQ"}.get(function, function)
            if function == "IQN":
                return ~leaf_value(f"{name}/IQ") & MASK
            if function == "IQ":
                return leaf_value(f"{name}/IQ")
        return leaf_value(f"{inst}/{pin}")

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.visiting:
            raise PatchError(f"combinational loop through net {net}")
        driver = self.netlist.drivers.get(net)
        if driver is None:
            result = leaf_value(f"undriven:{net}")
        elif driver[0] == "port":
            result = leaf_value(f"port:{driver[1]}")
        elif driver[0] == "const":
            result = MASK if driver[1] == "1" else 0
        else:
            inst, pin = driver
            master, pins = self.netlist.insts[inst]
            if not self.is_combinational(master):
                result = self.leaf(inst, pin)
            else:
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(self.cells[master]["functions"][pin])
                names, code = self.compiled[key]
                self.visiting.add(net)
                scope = {"MASK": MASK, "ZERO": 0}
                for name in names:
                    scope[name] = self.value(pins[name]) if name in pins else leaf_value(f"open:{inst}/{name}")
                self.visiting.discard(net)
                result = eval(code, {}, scope) & MASK
        self.values[net] = result
        return result


# Proof of the patch

class Cone:
    """BLIF gates of one side of the proof, with leaves shared by name."""

    tables = {}

    def __init__(self, tag, netlist, cells, alias, leaves, flips=()):
        self.flips = set(flips)
        self.tag = tag
        self.netlist = netlist
        self.cells = cells
        self.alias = alias
        self.leaves = leaves
        self.lines = []
        self.memo = {}
        self.count = 0

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"i{len(self.leaves)}"
        return self.leaves[key]

    def fresh(self):
        self.count += 1
        return f"{self.tag}{self.count}"

    def table(self, function, inputs):
        if function not in Cone.tables:
            names, code = compile_function(function)
            rows = []
            for combination in range(1 << len(names)):
                scope = {"MASK": 1, "ZERO": 0}
                for index, name in enumerate(names):
                    scope[name] = combination >> index & 1
                if eval(code, {}, scope) & 1:
                    rows.append("".join(str(combination >> index & 1) for index in range(len(names))))
            Cone.tables[function] = (names, rows)
        names, rows = Cone.tables[function]
        output = self.fresh()
        self.lines.append(".names " + " ".join([inputs(name) for name in names] + [output]))
        for row in rows:
            self.lines.append(f"{row} 1" if names else "1")
        return output

    def invert(self, signal):
        output = self.fresh()
        self.lines.append(f".names {signal} {output}")
        self.lines.append("0 1")
        return output

    def pin(self, netlist, alias, inst, pin):
        master = netlist.insts[inst][0]
        info = self.cells.get(master)
        if info and info["sequential"]:
            function = info["functions"].get(pin, "")
            name = alias.get(register_name(inst), register_name(inst))
            if netlist is self.netlist and register_name(inst) in self.flips:
                function = {"IQ": "IQN", "IQN": "IQ"}.get(function, function)
            if function == "IQN":
                return self.invert(self.leaf(f"{name}/IQ"))
            if function == "IQ":
                return self.leaf(f"{name}/IQ")
        return self.leaf(f"{inst}/{pin}")

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        driver = self.netlist.drivers.get(net)
        if driver is None:
            signal = self.leaf(f"undriven:{net}")
        elif driver[0] == "port":
            signal = self.leaf(f"port:{driver[1]}")
        elif driver[0] == "const":
            signal = self.table("1" if driver[1] == "1" else "0", None)
        else:
            inst, pin = driver
            master, pins = self.netlist.insts[inst]
            info = self.cells.get(master)
            if info and not info["sequential"] and info["functions"]:
                signal = self.table(info["functions"][pin],
                                    lambda name: self.net(pins[name]) if name in pins else self.leaf(f"open:{inst}/{name}"))
            else:
                signal = self.pin(self.netlist, self.alias, inst, pin)
        self.memo[net] = signal
        return signal


def prove(args, cells, old, new, result, new_sinks, old_sinks, round_number):
    """Sinks, reused nets and aliases that the proof does not show equal."""
    leaves = {}
    gold = Cone("g", new, cells, result["alias"], leaves)
    gate = Cone("h", old, cells, {}, leaves, result["flips"])
    producers = {}
    for name, (master, pins) in result["added"].items():
        for cell_pin, reference in pins.items():
            if reference[0] == "new" and cells[master]["pins"].get(cell_pin) == "output":
                producers[reference[1]] = (name, master, pins)
    made = {}

    def reference_signal(reference):
        kind, first, second = reference
        if kind == "net":
            return gate.net(unescape(first))
        if kind == "pin":
            inst = unescape(first)
            if inst in old.insts:
                # A reference names the pin after the patch's swaps
                if register_name(inst) in result["flips"]:
                    second = {"Q": "Q_N", "Q_N": "Q"}.get(second, second)
                return gate.pin(old, {}, inst, second)
            return gate.pin(new, {}, inst, second)
        if kind == "new":
            if first not in made:
                name, master, pins = producers[first]
                output = [p for p, r in pins.items() if r == reference][0]
                made[first] = gate.table(cells[master]["functions"][output],
                                         lambda pin: reference_signal(pins[pin]))
            return made[first]
        raise PatchError(f"unknown reference {reference}")

    pairs = []
    for key, net in sorted(new_sinks.items()):
        inst, pin = key
        if inst == "port" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.inserted):
            continue
        action = result["action_of"].get(key)
        if action is not None:
            if action[0] == "sink":
                pairs.append((("sinks", key), gold.net(net), reference_signal(action[3:])))
            elif action[0] == "clock":
                pairs.append((("sinks", key), gold.net(net), gate.leaf(f"port:{action[4]}")))
            continue
        if inst in result["alias"]:
            candidate = result["alias"][inst]
            if (candidate, pin) in old_sinks:
                pairs.append((("alias", (inst, candidate)), gold.net(net), gate.net(old_sinks[(candidate, pin)])))
            continue
        if key in old_sinks:
            pairs.append((("sinks", key), gold.net(net), gate.net(old_sinks[key])))
    for net, chosen in sorted(set(result["reused"])):
        pairs.append((("reused", (net, chosen)), gold.net(net), gate.net(chosen)))

    folder = os.path.dirname(os.path.abspath(args.report))
    inputs = " ".join(sorted(leaves.values(), key=lambda name: int(name[1:])))
    outputs = " ".join(f"o{index}" for index in range(len(pairs)))
    for cone, side, model in ((gold, 1, "gold"), (gate, 2, "gate")):
        with open(os.path.join(folder, f"eco_proof_{model}.blif"), "w") as stream:
            stream.write(f"# Generated by flow/common/eco_patch.py\n.model {model}\n.inputs {inputs}\n.outputs {outputs}\n")
            stream.write("\n".join(cone.lines) + "\n")
            for index, pair in enumerate(pairs):
                stream.write(f".names {pair[side]} o{index}\n1 1\n")
            stream.write(".end\n")
    log = os.path.join(folder, f"eco_proof_{round_number}.log")
    command = ["yosys", "-q", "-l", log, "-p",
               "read_blif eco_proof_gold.blif; read_blif eco_proof_gate.blif; equiv_make gold gate equiv; "
               "hierarchy -top equiv; equiv_simple; equiv_status"]
    print(f"eco_patch: proof round {round_number}: {len(pairs)} pairs, {len(leaves)} leaves, "
          f"{len(gold.lines) + len(gate.lines)} BLIF lines")
    try:
        run = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=args.proof_timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PatchError(f"proof did not run: {error}")
    with open(log) as stream:
        text = stream.read()
    found = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", text)
    if run.returncode != 0 or not found:
        raise PatchError(f"proof ended without a verdict (exit {run.returncode}), see {log}")
    total, proven, unproven = (int(group) for group in found.groups())
    unproven_outputs = set(int(index) for index in re.findall(r"Unproven \$equiv .*?\\o(\d+)_gold", text))
    if total < len(pairs) or len(unproven_outputs) != unproven:
        raise PatchError(f"proof counts {total} cells and {unproven} unproven for {len(pairs)} pairs, "
                         f"{len(unproven_outputs)} named, see {log}")
    failed = {"sinks": [], "reused": [], "alias": []}
    for index in sorted(unproven_outputs):
        kind, item = pairs[index][0]
        failed[kind].append(item)
    return failed


def sinks(netlist, cells):
    """Input pins of registers, clock gates and macros, and output ports."""
    result = {}
    for inst, (master, pins) in netlist.insts.items():
        info = cells.get(master)
        if info and not info["sequential"]:
            continue
        for pin, net in pins.items():
            if netlist.directions[inst].get(pin) == "input":
                result[(register_name(inst) if info else inst, pin)] = net
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT":
            result[("port", name)] = net
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="connectivity dump of the routed database")
    parser.add_argument("--new", required=True, help="Yosys JSON of the new synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--scan-map", action="append", default=[], help="SYNTH_MASTER=DB_MASTER for new registers")
    parser.add_argument("--inserted", action="append", default=[], help="output ports that only the database drives")
    parser.add_argument("--anchor", action="append", default=[],
                        help="NEW=OLD: place a new module's or register's cones by an existing module's cells or register")
    parser.add_argument("--fanout", type=int, default=8, help="most loads that a reused net may drive")
    parser.add_argument("--rounds", type=int, default=8, help="most rounds of patch and proof")
    parser.add_argument("--proof-timeout", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)

    print("eco_patch: reading the database dump")
    old = read_db_dump(args.db, cells)
    print(f"eco_patch: {len(old.insts)} instances, {len(old.ports)} ports in the database")
    print("eco_patch: reading the new netlist")
    new = read_yosys_json(args.new, args.top, cells)
    dead = sweep_dead(new)
    print(f"eco_patch: {len(new.insts)} instances, {len(new.ports)} ports in the new netlist, "
          f"{len(dead)} cells without load removed from it")

    unknown = sorted({inst for inst in new.insts if not new.directions.get(inst)})
    if unknown:
        raise PatchError(f"new netlist has cells without pin directions: {unknown[:5]}")
    for supply in [p for p in old.ports if p not in new.ports and p in ("VDD", "VSS")]:
        del old.ports[supply]
    if set(new.ports) != set(old.ports):
        raise PatchError(f"ports differ: {sorted(set(new.ports) ^ set(old.ports))[:10]}")

    def full_names(netlist):
        names = {}
        for inst, (master, _) in netlist.insts.items():
            info = cells.get(master)
            names[register_name(inst) if info and info["sequential"] else inst] = inst
        return names

    old_full = full_names(old)
    new_full = full_names(new)

    # A register with an asynchronous set is built from a cell with a clear
    # that holds the inverted value, its readers taking Q_N for Q. Where the
    # new netlist sets the register synchronously instead, the cell holds the
    # true value: the patch swaps the nets on Q and Q_N, so that every reader
    # keeps its value, and the register takes the new D.
    async_set = re.compile(r"\$_DFFE?_[PN]N1[PN]?_$")
    flips = sorted(key for key, inst in old_full.items()
                   if key in new_full and async_set.search(inst) and not async_set.search(new_full[key]))

    old_sim = Simulator(old, cells, flips=flips)

    # Compare every sink of the new netlist with the database's
    new_sinks = sinks(new, cells)
    old_sinks = sinks(old, cells)
    all_new_registers = sorted({inst for inst, _ in new_sinks if inst != "port" and inst not in old_full})

    # Loads of each database net, diodes aside
    base_loads = defaultdict(int)
    for inst, (master, pins) in old.insts.items():
        if master == "sg13g2_antennanp":
            continue
        for pin, net in pins.items():
            if old.directions[inst].get(pin) == "input":
                base_loads[net] += 1
    for name, (direction, net) in old.ports.items():
        if direction == "OUTPUT":
            base_loads[net] += 1

    # Index the database's nets by function
    by_value = defaultdict(list)
    for net in old.drivers:
        by_value[old_sim.value(net)].append(net)

    anchors = dict(item.split("=") for item in args.anchor)
    register_masters = dict(item.split("=") for item in args.scan_map)
    middles = {}

    def middle_of(inst):
        target = anchors.get(register_name(inst))
        if target is not None and target in old_full:
            return old.locations[old_full[target]]
        prefix = inst.rsplit("/", 1)[0] if "/" in inst else ""
        prefix = anchors.get(prefix, prefix)
        if prefix not in middles:
            places = [place for name, place in old.locations.items() if name.startswith(prefix + "/")]
            if not places:
                raise PatchError(f"no placed cell of {prefix or 'the top'} to place a cone by")
            middles[prefix] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        return middles[prefix]

    def root_of(candidates):
        """The candidate whose driver is not fed by another candidate."""
        chosen = []
        for net in candidates:
            driver = old.drivers.get(net)
            if driver and driver[0] not in ("port", "const"):
                master, pins = old.insts[driver[0]]
                inputs = [n for p, n in pins.items() if cells.get(master, {}).get("pins", {}).get(p) == "input"]
                if any(n in candidates for n in inputs):
                    continue
            chosen.append(net)
        return sorted(chosen)[0] if chosen else sorted(candidates)[0]

    def key_of(netlist, inst):
        info = cells.get(netlist.insts[inst][0])
        return register_name(inst) if info and info["sequential"] else inst

    def decide(forced, banned, banned_alias):
        """Changed sinks, aliases and the patch for one round of the proof."""
        new_registers = list(all_new_registers)

        # Take a new register as an existing one where both take the same
        # inputs, since synthesis merges equal registers and may keep either name
        alias = {}
        plain_sim = Simulator(new, cells)
        for register in new_registers:
            pins = {pin: net for (inst, pin), net in new_sinks.items() if inst == register}
            if set(pins) != {"CLK", "D", "RESET_B"}:
                continue
            clock = plain_sim.value(pins["CLK"])
            reset = plain_sim.value(pins["RESET_B"])
            for candidate in sorted(old_full):
                if (register, candidate) in banned_alias:
                    continue
                master = old.insts[old_full[candidate]][0]
                if not cells.get(master, {}).get("sequential") or "IQ" not in cells[master]["functions"].values():
                    continue
                if (candidate, "D") not in old_sinks or (candidate, "RESET_B") not in old_sinks:
                    continue
                if old_sim.value(old_sinks[(candidate, "CLK")]) != clock:
                    continue
                if old_sim.value(old_sinks[(candidate, "RESET_B")]) != reset:
                    continue
                trial = Simulator(new, cells, {register: candidate})
                if trial.value(pins["D"]) == old_sim.value(old_sinks[(candidate, "D")]):
                    alias[register] = candidate
                    print(f"eco_patch: new register {register} is the database's {candidate}")
                    break
        new_sim = Simulator(new, cells, alias) if alias else plain_sim
        new_registers = [register for register in new_registers if register not in alias]

        # Random simulation can miss a change that shows under rare inputs,
        # such as one address of a decoder, so a sink that a new register
        # reaches is taken as changed whatever its values. The proof below
        # settles the rest.
        reach = {}

        def reaches_new(net):
            if net in reach:
                return reach[net]
            reach[net] = False
            driver = new.drivers.get(net)
            result = False
            if driver and driver[0] not in ("port", "const"):
                inst, pin = driver
                master, pins = new.insts[inst]
                if new_sim.is_combinational(master):
                    result = any(reaches_new(n) for p, n in pins.items() if new.directions[inst].get(p) == "input")
                else:
                    key = register_name(inst) if cells.get(master, {}).get("sequential") else inst
                    result = key in new_registers
            reach[net] = result
            return result

        changed = []
        for key, net in sorted(new_sinks.items()):
            inst, pin = key
            if inst == "port" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.inserted):
                continue
            if inst in alias:
                continue
            if inst in new_registers or key in forced or reaches_new(net):
                changed.append(key)
                continue
            if key not in old_sinks:
                old_pins = old.insts[old_full[inst]][1] if inst in old_full else {}
                if inst != "port" and pin not in old_pins:
                    # An unconnected pin in the database reads as its own leaf
                    changed.append(key)
                    continue
                raise PatchError(f"sink {inst}/{pin} of the new netlist is missing in the database")
            if new_sim.value(net) != old_sim.value(old_sinks[key]):
                changed.append(key)

        # Build the patch from the new netlist's cones
        added = {}
        resolved = {}
        reused = []
        loads = defaultdict(int, base_loads)

        def db_inst(key):
            if key in old_full:
                return old.raw[old_full[key]]
            return escape(new_full[key])

        def nearest(candidates, near, net):
            """The candidate with room whose driver lies nearest, if any."""
            best = None
            for candidate in sorted(candidates):
                if loads[candidate] >= args.fanout or (net, candidate) in banned:
                    continue
                driver = old.drivers.get(candidate)
                place = old.locations.get(driver[0]) if driver and driver[0] not in ("port", "const") else None
                distance = abs(place[0] - near[0]) + abs(place[1] - near[1]) if place else float("inf")
                if best is None or distance < best[0]:
                    best = (distance, candidate)
            return best[1] if best else None

        def resolve(net, near):
            """A reference to the net that carries this function after the patch."""
            if net in resolved:
                reference = resolved[net]
                if reference[0] != "net":
                    return reference
                if loads[unescape(reference[1])] < args.fanout:
                    loads[unescape(reference[1])] += 1
                    return reference
                # The net chosen before is full: choose again for this load
            value = new_sim.value(net)
            driver = new.drivers.get(net)
            # A net that reads constant in the simulation is reused only for a
            # constant of the new netlist: a rare function can read 0 on every
            # random input
            constant = value in (0, MASK)
            tied = driver is None or driver[0] == "const" or (
                driver[0] != "port" and not any(d == "input" for d in new.directions[driver[0]].values()))
            reusable = value in by_value and (tied or not constant)
            chosen = nearest(by_value[value], near, net) if reusable else None
            combinational = driver and driver[0] not in ("port", "const") and new_sim.is_combinational(new.insts[driver[0]][0])
            root = root_of(by_value[value]) if reusable and not combinational else None
            if driver and driver[0] not in ("port", "const") and key_of(new, driver[0]) in new_registers:
                reference = ("pin", db_inst(key_of(new, driver[0])), driver[1])
            elif chosen is not None:
                reference = ("net", old.raw[chosen], "-")
                loads[chosen] += 1
                reused.append((net, chosen))
            elif root is not None and (net, root) not in banned:
                reference = ("net", old.raw[root], "-")
                reused.append((net, root))
            elif driver is None or driver[0] in ("port", "const"):
                raise PatchError(f"net {net} has no driver that the database knows")
            else:
                inst, pin = driver
                master, pins = new.insts[inst]
                if not new_sim.is_combinational(master):
                    key = alias.get(key_of(new, inst), key_of(new, inst))
                    if key not in old_full:
                        raise PatchError(f"{inst} drives {net} but is not in the database")
                    reference = ("pin", db_inst(key), pin)
                else:
                    reference = ("new", f"eco_net_{len(added)}", "-")
                    resolved[net] = reference
                    # A new gate's name may be a net's name in the database,
                    # which a Verilog netlist cannot hold, so every new gate
                    # is renamed
                    name = escape(inst) + "_eco"
                    added[name] = [master, {}]
                    for cell_pin, cell_net in sorted(pins.items()):
                        if new.directions[inst].get(cell_pin) == "output":
                            if cell_net == net:
                                added[name][1][cell_pin] = reference
                        else:
                            added[name][1][cell_pin] = resolve(cell_net, near)
                    return reference
            resolved[net] = reference
            return reference

        actions = [("swap", db_inst(key), "Q", "Q_N", "-", "-") for key in flips]
        action_of = {}
        for key in changed:
            inst, pin = key
            if inst == "port":
                raise PatchError(f"output port {pin} changed; the patch does not cover ports")
            net = new_sinks[key]
            if inst in new_registers and pin == "CLK":
                driver = new.drivers.get(net)
                if not driver or driver[0] != "port":
                    raise PatchError(f"new register {inst} is not clocked from a port")
                actions.append(("clock", db_inst(inst), pin, "port", driver[1], "-"))
                action_of[key] = actions[-1]
                continue
            if inst in new_registers and pin == "RESET_B":
                candidates = sorted(n for n in by_value.get(new_sim.value(net), []) if (net, n) not in banned)
                if not candidates:
                    raise PatchError(f"no net of the database carries the reset of {inst}")
                reused.extend((net, n) for n in candidates)
                actions.append(("reset", db_inst(inst), pin, "nets", " ".join(old.raw[n] for n in candidates), "-"))
                action_of[key] = actions[-1]
                continue
            near = old.locations.get(old_full[inst]) if inst in old_full else middle_of(new_full[inst])
            actions.append(("sink", db_inst(inst), pin) + resolve(net, near))
            action_of[key] = actions[-1]

        return {"changed": changed, "alias": alias, "new_registers": new_registers, "new_sim": new_sim, "flips": flips,
                "added": added, "actions": actions, "action_of": action_of, "reused": reused, "db_inst": db_inst}

    # Prove the patched database equal to the new netlist at every sink and
    # at every reused net, registers taken as cut points; a sink that fails is
    # patched and a reuse or alias that fails is barred, until all are proven
    forced = set()
    banned = set()
    banned_alias = set()
    for round_number in range(1, args.rounds + 1):
        result = decide(forced, banned, banned_alias)
        failed = prove(args, cells, old, new, result, new_sinks, old_sinks, round_number)
        print(f"eco_patch: proof round {round_number}: {len(result['changed'])} changed sinks, "
              f"{len(failed['sinks'])} sinks, {len(failed['reused'])} reused nets and "
              f"{len(failed['alias'])} aliases not proven")
        if not any(failed.values()):
            break
        stuck = [key for key in failed["sinks"] if key in result["changed"]]
        if stuck and not failed["reused"] and not failed["alias"]:
            raise PatchError(f"patched sinks not proven equal: {sorted(stuck)[:5]}")
        forced |= set(failed["sinks"])
        banned |= set(failed["reused"])
        banned_alias |= set(failed["alias"])
    else:
        raise PatchError(f"patch not proven equal after {args.rounds} rounds")
    proof_rounds = round_number

    changed = result["changed"]
    alias = result["alias"]
    new_registers = result["new_registers"]
    added = result["added"]
    actions = result["actions"]
    db_inst = result["db_inst"]

    with open(args.out, "w") as stream:
        stream.write("# Generated by flow/common/eco_patch.py\n")
        for inst in new_registers:
            master = new.insts[new_full[inst]][0]
            stream.write(f"register\t{db_inst(inst)}\t{register_masters.get(master, master)}\n")
        for name, (master, pins) in sorted(added.items()):
            stream.write(f"cell\t{name}\t{master}\n")
        for name, (master, pins) in sorted(added.items()):
            for pin, reference in sorted(pins.items()):
                stream.write("\t".join(("sink", name, pin) + reference) + "\n")
        for action in actions:
            stream.write("\t".join(action) + "\n")

    with open(args.report, "w") as stream:
        stream.write(f"proof rounds {proof_rounds}, every sink and reused net proven equal\n")
        stream.write(f"registers with Q and Q_N swapped {len(flips)}\n")
        for key in flips:
            stream.write(f"  {old_full[key]}\n")
        stream.write(f"cells without load in the new netlist, left out {len(dead)}\n")
        for inst in dead:
            stream.write(f"  {inst}\n")
        stream.write(f"changed sinks {len(changed)}\n")
        for inst, pin in changed:
            stream.write(f"  {inst}/{pin}\n")
        stream.write(f"registers taken as existing ones {len(alias)}\n")
        for register, candidate in sorted(alias.items()):
            stream.write(f"  {register} = {candidate}\n")
        stream.write(f"new registers {len(new_registers)}\n")
        for inst in new_registers:
            stream.write(f"  {new_full[inst]} {new.insts[new_full[inst]][0]}\n")
        stream.write(f"cells added {len(added)}\n")
        counts = defaultdict(int)
        for master, _ in added.values():
            counts[master] += 1
        for master, count in sorted(counts.items()):
            stream.write(f"  {master} {count}\n")
    print(f"eco_patch: {len(changed)} changed sinks, {len(new_registers)} new registers, {len(added)} new gates")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: FAIL {error}", file=sys.stderr)
        sys.exit(1)
