#!/usr/bin/env python3
# Functional patch of a routed netlist: compares the start database's netlist
# with the patched RTL's synthesis, register by register, and writes the cells
# and connections that turn the first into the second as Tcl for the ECO stage.
#
# Both netlists are simulated on the same random words, with every register,
# input port and macro output as a free input shared by name. An endpoint
# (register D, macro input, clock-gate enable, output port) whose word differs
# has changed. Its new fan-in cone is copied gate by gate from the synthesis,
# except where a net of the start netlist already carries the same word, or its
# complement, which is then used as it is, or through an inverter. Words that
# are almost constant are never matched, because random words can't tell such
# functions apart. The matching only chooses what to reuse: the sign-off
# equivalence check proves the patched netlist against the synthesis.

import argparse
import fnmatch
import json
import os
import random
import re
import sys
import time
from collections import defaultdict


# liberty functions
def parse_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_expr():
        left = xor_expr()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {xor_expr()})"
        return left

    def xor_expr():
        left = and_expr()
        while peek() == "^":
            take()
            left = f"({left} ^ {and_expr()})"
        return left

    def and_expr():
        left = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {unary()})"
        return left

    def unary():
        if peek() == "!":
            take()
            return f"(M ^ {unary()})"
        value = atom()
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def atom():
        token = take()
        if token == "(":
            value = or_expr()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token not in pins:
            raise ValueError(f"function {text} names {token}")
        return f"v['{token}']"

    expression = or_expr()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return eval(f"lambda v, M: {expression}")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        group = None
        depth = 0
        pin_depth = None
        group_depth = None
        with open(path) as channel:
            for line in channel:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", line)
                if match:
                    cell = {"inputs": [], "outputs": {}, "ff": None, "icg": False, "clocks": set()}
                    cells[match.group(1)] = cell
                    depth += 1
                    continue
                if cell is not None:
                    match = re.match(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", line)
                    if match:
                        pin = {"name": match.group(1), "direction": None, "function": None, "clock": False}
                        pin_depth = depth
                    match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", line)
                    if match:
                        group = {"vars": (match.group(1), match.group(2)), "next_state": None}
                        group_depth = depth
                    if "clock_gating_integrated_cell" in line:
                        cell["icg"] = True
                    if pin is not None:
                        match = re.match(r"direction\s*:\s*(\w+)", line)
                        if match:
                            pin["direction"] = match.group(1)
                        match = re.match(r"function\s*:\s*\"(.*)\"", line)
                        if match:
                            pin["function"] = match.group(1)
                        if re.match(r"clock\s*:\s*true", line) or "clock_gate_clock_pin" in line:
                            pin["clock"] = True
                    if group is not None:
                        match = re.match(r"next_state\s*:\s*\"(.*)\"", line)
                        if match:
                            group["next_state"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                        if pin["clock"]:
                            cell["clocks"].add(pin["name"])
                    elif pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    pin = None
                if group is not None and depth <= group_depth:
                    cell["ff"] = group
                    group = None
                if depth == 0:
                    cell = None
    for name, cell in cells.items():
        pins = set(cell["inputs"])
        if cell["ff"]:
            pins |= set(cell["ff"]["vars"])
            cell["ff"]["next"] = parse_function(cell["ff"]["next_state"], pins)
        cell["eval"] = {}
        cell["latch"] = False
        for pin, function in cell["outputs"].items():
            if function is not None and not cell["icg"]:
                try:
                    cell["eval"][pin] = parse_function(function, pins)
                except ValueError:
                    cell["latch"] = True
    return cells


def read_macro_models(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        module = re.search(r"module\s+(\w+)", text).group(1)
        pins = {}
        for direction, width, name in re.findall(r"\b(input|output)\s+(?:wire\s+|reg\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)", text):
            bits = 1
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                bits = high - low + 1
            pins[name] = (direction, bits)
        macros[module] = pins
    return macros


# structural verilog
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    widths = {}
    instances = {}
    assigns = []
    identifier = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement == "endmodule":
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            else:
                continue
        match = re.match(r"(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if match:
            kind = match.group(1)
            for name in re.findall(identifier, match.group(5) + " "):
                name = clean(name)
                if match.group(2):
                    widths[name] = (int(match.group(3)), int(match.group(4)))
                if kind != "wire":
                    ports[name] = kind
            continue
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if match:
            assigns.append((match.group(1), match.group(2)))
            continue
        match = re.match(r"(" + identifier + r")\s*(" + identifier + r")\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: unparsed statement {statement[:120]}")
        master = clean(match.group(1))
        name = clean(match.group(2))
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            connections[pin] = expression
        instances[name] = (master, connections)
    return ports, widths, instances, assigns


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def expand(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits += expand(part, widths)
        return bits
    match = re.match(r"(\d+)'b([01]+)$", expression)
    if match:
        return [f"1'b{bit}" for bit in match.group(2)]
    if expression.startswith("\\"):
        return [clean(expression)]
    match = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{i}]" for i in range(high, low + step, step)]
    match = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*\]$", expression)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{i}]" for i in range(high, low + step, step)]
    return [expression]


def split_concatenation(text):
    parts = []
    level = 0
    current = ""
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end + 1]
            index = end + 1
            continue
        if character == "{":
            level += 1
        elif character == "}":
            level -= 1
        if character == "," and level == 0:
            parts.append(current)
            current = ""
        else:
            current += character
        index += 1
    if current.strip():
        parts.append(current)
    return parts


class Netlist:
    def __init__(self, path, cells, macros):
        ports, widths, instances, assigns = read_netlist(path)
        self.cells = cells
        self.macros = macros
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = []
        self.outputs = []
        for name, kind in ports.items():
            bits = expand(name, widths)
            if kind == "input":
                self.inputs += bits
                for bit in bits:
                    self.driver[bit] = ("port", bit)
            else:
                self.outputs += bits
                for bit in bits:
                    self.loads[bit].append(("port", bit))
        for name, (master, connections) in instances.items():
            pins = {}
            for pin, expression in connections.items():
                bits = expand(expression, widths)
                if master in macros:
                    direction, width = macros[master][pin]
                    if len(bits) != width:
                        raise ValueError(f"{name}.{pin}: {len(bits)} bits for {width}")
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]" if width > 1 else pin] = (bit, direction)
                elif master in cells:
                    if len(bits) != 1:
                        raise ValueError(f"{name}.{pin}: {len(bits)} bits on a cell pin")
                    direction = "output" if pin in cells[master]["outputs"] else "input"
                    pins[pin] = (bits[0], direction)
                else:
                    raise ValueError(f"{name}: pin {pin} of {master}, which no Liberty file describes")
            self.instances[name] = (master, {pin: net for pin, (net, _) in pins.items()})
            for pin, (net, direction) in pins.items():
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in assigns:
            targets = expand(left, widths)
            sources = expand(right, widths)
            for target, source in zip(targets, sources):
                self.instances[f"assign:{target}"] = ("assign", {"A": source, "Y": target})
                self.driver[target] = (f"assign:{target}", "Y")
                self.loads[source].append((f"assign:{target}", "A"))

    def kind(self, name):
        master = self.instances[name][0]
        if master == "assign":
            return "assign"
        if master in self.macros:
            return "macro"
        if master not in self.cells:
            return "physical"
        cell = self.cells[master]
        if cell["icg"]:
            return "icg"
        if cell["latch"]:
            raise ValueError(f"{name}: latch {master} is not handled")
        if cell["ff"]:
            return "register"
        if not cell["outputs"]:
            return "physical"
        return "gate"


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Simulation:
    def __init__(self, netlist, width, words):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        self.words = words
        self.value = {}
        self.order = {}

    def word(self, key):
        if key not in self.words:
            self.words[key] = random.getrandbits(self.mask.bit_length())
        return self.words[key]

    def run(self, state_key):
        netlist = self.netlist
        mask = self.mask
        value = self.value
        for bit in netlist.inputs:
            value[bit] = self.word(("port", bit))
        value["1'b0"] = 0
        value["1'b1"] = mask
        pending = []
        for name, (master, pins) in netlist.instances.items():
            kind = netlist.kind(name)
            if kind == "register":
                cell = netlist.cells[master]
                stored = self.word(("register", state_key(name)))
                first, second = cell["ff"]["vars"]
                inputs = {pin: 0 for pin in cell["inputs"]}
                inputs["D"] = stored
                state = cell["ff"]["next"](inputs, mask)
                variables = {first: state, second: mask ^ state}
                for pin, function in cell["eval"].items():
                    if pin in pins:
                        value[pins[pin]] = function(variables, mask)
            elif kind == "macro":
                for pin, net in pins.items():
                    if netlist.macros[master][pin.split("[")[0]][0] == "output":
                        value[net] = self.word(("macro", name, pin))
            elif kind == "icg":
                for pin, net in pins.items():
                    if pin in netlist.cells[master]["outputs"]:
                        value[net] = self.word(("clock", name))
            elif kind in ("gate", "assign"):
                pending.append(name)
        # gates in topological order
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name in pending:
            master, pins = netlist.instances[name]
            inputs = [pins[pin] for pin in self.gate_inputs(name)]
            missing = {net for net in inputs if net not in value}
            waiting[name] = len(missing)
            for net in missing:
                users[net].append(name)
            if not missing:
                ready.append(name)
        while ready:
            name = ready.pop()
            self.order[name] = len(self.order)
            for net in self.evaluate(name):
                for user in users.pop(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        left = [name for name, count in waiting.items() if count > 0]
        undriven = {net for name in left for net in self.gate_input_nets(name) if net not in value and net not in netlist.driver}
        if undriven:
            for net in undriven:
                value[net] = 0
            return self.finish(left)
        if left:
            raise ValueError(f"{len(left)} gates in a loop, such as {left[:3]}")

    def finish(self, left):
        # undriven nets read 0; evaluate the rest in dependency order
        progress = True
        while left and progress:
            progress = False
            rest = []
            for name in left:
                if all(net in self.value for net in self.gate_input_nets(name)):
                    self.order[name] = len(self.order)
                    self.evaluate(name)
                    progress = True
                else:
                    rest.append(name)
            left = rest
        if left:
            raise ValueError(f"{len(left)} gates in a loop, such as {left[:3]}")

    def gate_inputs(self, name):
        master, pins = self.netlist.instances[name]
        if master == "assign":
            return ["A"]
        cell = self.netlist.cells[master]
        return [pin for pin in cell["inputs"] if pin in pins]

    def gate_input_nets(self, name):
        pins = self.netlist.instances[name][1]
        return [pins[pin] for pin in self.gate_inputs(name)]

    def evaluate(self, name):
        master, pins = self.netlist.instances[name]
        if master == "assign":
            self.value[pins["Y"]] = self.value[pins["A"]]
            return [pins["Y"]]
        cell = self.netlist.cells[master]
        inputs = {pin: self.value[pins[pin]] for pin in cell["inputs"] if pin in pins}
        for pin in cell["inputs"]:
            inputs.setdefault(pin, 0)
        driven = []
        for pin, function in cell["eval"].items():
            if pin in pins:
                self.value[pins[pin]] = function(inputs, self.mask)
                driven.append(pins[pin])
        return driven


# scan ports, which the layout adds or rewires, are not compared
inserted_ports = []


def endpoints(netlist):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind == "register":
            points[("register", register_key(name), "D")] = (name, "D", pins.get("D"))
        elif kind == "macro":
            for pin, net in pins.items():
                if netlist.macros[master][pin.split("[")[0]][0] == "input" and pin.split("[")[0] not in ("clk", "clk_in"):
                    points[("macro", name, pin)] = (name, pin, net)
        elif kind == "icg":
            for pin in ("ENA", "SE"):
                if pin in pins:
                    points[("icg", name, pin)] = (name, pin, pins[pin])
    for bit in netlist.outputs:
        if not any(fnmatch.fnmatchcase(bit, pattern) for pattern in inserted_ports):
            points[("port", bit, "")] = ("port", bit, bit)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--synth", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=32768)
    parser.add_argument("--floor", type=int, default=64, help="fewest ones or zeros in a word that may be matched")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rectify", type=int, default=1, help="try the old cone with a correction first")
    parser.add_argument("--substitute", type=int, default=5000, help="start nets tried for a new driver")
    parser.add_argument("--substitute-price", type=int, default=40, help="most cells a new driver may cost")
    parser.add_argument("--rare-floor", type=int, default=8, help="fewest ones or zeros in a correction's term")
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out*"])
    parser.add_argument("--drop-first", help="leave out the first command that matches, for a selftest")
    arguments = parser.parse_args()
    inserted_ports.extend(arguments.inserted_ports)
    random.seed(arguments.seed)
    sys.setrecursionlimit(100000)

    began = time.time()

    def progress(what):
        print(f"eco_patch: {what} ({time.time() - began:.0f} s)", flush=True)

    cells = read_liberty(arguments.liberty)
    macros = read_macro_models(arguments.macro_models)
    start = Netlist(arguments.start, cells, macros)
    synth = Netlist(arguments.synth, cells, macros)

    # registers by name; those that only synthesis names, by their D words
    start_registers = {register_key(n): n for n in start.instances if start.kind(n) == "register"}
    synth_registers = {register_key(n): n for n in synth.instances if synth.kind(n) == "register"}
    pairs = {key: key for key in synth_registers if key in start_registers}
    words = {}
    mask = (1 << arguments.width) - 1

    def simulate():
        start_run = Simulation(start, arguments.width, words)
        start_run.run(lambda name: register_key(name))
        synth_run = Simulation(synth, arguments.width, words)
        synth_run.run(lambda name: pairs.get(register_key(name), "synth:" + register_key(name)))
        simulate.start_order = start_run.order
        return start_run.value, synth_run.value

    start_value, synth_value = simulate()
    progress("simulated both netlists")
    lone_start = [key for key in start_registers if key not in pairs.values()]
    lone_synth = [key for key in synth_registers if key not in pairs]
    matched_late = []
    for key in list(lone_synth):
        word = synth_value.get(synth.instances[synth_registers[key]][1].get("D"))
        for other in lone_start:
            if start_value.get(start.instances[start_registers[other]][1].get("D")) == word:
                pairs[key] = other
                lone_start.remove(other)
                lone_synth.remove(key)
                matched_late.append((key, other))
                break
    if matched_late:
        start_value, synth_value = simulate()

    # endpoints that changed
    start_points = endpoints(start)
    synth_points = endpoints(synth)
    changed = []
    added = []
    for key, (name, pin, net) in synth_points.items():
        if key[0] == "register" and key[1] in pairs and pairs[key[1]] != key[1]:
            key = ("register", pairs[key[1]], "D")
        if key not in start_points:
            added.append((key, name, pin, net))
            continue
        old_name, old_pin, old_net = start_points[key]
        if start_value.get(old_net, 0) != synth_value.get(net, 0):
            changed.append((key, name, pin, net, old_name, old_pin, old_net))
    removed_points = [key for key in start_points if key[0] == "register" and key[1] not in set(pairs.values())]

    # start nets by word, the least loaded first
    def usable(word):
        ones = bin(word).count("1")
        return arguments.floor <= ones <= arguments.width - arguments.floor

    # terms of a correction may be rare: the endpoint's new word bounds them
    def rare(word):
        ones = bin(word).count("1")
        return arguments.rare_floor <= ones <= arguments.width - arguments.rare_floor

    by_word = {}
    for net, word in start_value.items():
        if net.startswith("1'b") or not usable(word):
            continue
        if net not in start.driver:
            continue
        driver = start.driver[net]
        if driver[0] != "port" and start.kind(driver[0]) == "icg":
            continue
        if word not in by_word or len(start.loads[net]) < len(start.loads[by_word[word]]):
            by_word[word] = net

    commands = []
    new_cells = []
    new_nets = []
    realized = {}
    counter = {"cell": 0, "net": 0}

    def new_net():
        counter["net"] += 1
        name = f"eco_net_{counter['net']}"
        new_nets.append(name)
        commands.append(f"eco_add_net {{{name}}}")
        return name

    def new_cell(master, name=None):
        if name is None:
            counter["cell"] += 1
            name = f"eco_cell_{counter['cell']}"
        new_cells.append((name, master))
        commands.append(f"eco_add_cell {{{name}}} {master}")
        return name

    register_outputs = {}

    def realize(net):
        if net in realized:
            return realized[net]
        if net in ("1'b0", "1'b1"):
            realized[net] = net
            return net
        word = synth_value[net]
        if word in by_word:
            realized[net] = by_word[word]
            return realized[net]
        if (mask ^ word) in by_word:
            inverter = new_cell("INVx1_ASAP7_75t_R")
            output = new_net()
            commands.append(f"eco_connect {{{inverter}}} A {{{by_word[mask ^ word]}}}")
            commands.append(f"eco_connect {{{inverter}}} Y {{{output}}}")
            realized[net] = output
            return output
        driver = synth.driver.get(net)
        if driver is None or driver[0] == "port":
            raise ValueError(f"no start net carries {net}, which synthesis drives from {driver}")
        name, pin = driver
        master, pins = synth.instances[name]
        kind = synth.kind(name)
        if kind == "register":
            key = register_key(name)
            if key in pairs:
                raise ValueError(f"register {key} is in both netlists, but no start net carries its output {net}")
            output = register_outputs.get(name)
            if output is None:
                raise ValueError(f"new register {name} has no output net")
            realized[net] = output
            return output
        if kind not in ("gate", "assign"):
            raise ValueError(f"{net} comes from a {kind} ({name}) that the start netlist lacks")
        if master == "assign" or re.match(r"(BUF|HB)", master):
            realized[net] = realize(pins["A"])
            return realized[net]
        cell_name = new_cell(master)
        output = new_net()
        realized[net] = output
        for other_pin, other_net in pins.items():
            if other_pin in cells[master]["outputs"]:
                if other_pin == pin:
                    commands.append(f"eco_connect {{{cell_name}}} {other_pin} {{{output}}}")
                continue
            connect(cell_name, other_pin, other_net)
        return output

    def connect(cell_name, pin, net):
        source = realize(net)
        if source in ("1'b0", "1'b1"):
            commands.append(f"eco_tie {{{cell_name}}} {pin} {source[-1]}")
        else:
            commands.append(f"eco_connect {{{cell_name}}} {pin} {{{source}}}")

    # new registers first, so that cones can reach their outputs
    new_registers = []
    for key, name, pin, net in added:
        if key[0] != "register":
            raise ValueError(f"endpoint {key} is new and not a register")
        master = synth.instances[name][0]
        new_cell(master, name)
        commands.append(f"eco_register {{{name}}} {arguments.clock}")
        for output_pin, output_net in synth.instances[name][1].items():
            if output_pin in cells[master]["outputs"]:
                output = new_net()
                commands.append(f"eco_connect {{{name}}} {output_pin} {{{output}}}")
                register_outputs[name] = output
        new_registers.append((name, net))
    for name, net in new_registers:
        connect(name, "D", net)

    # cells that realize() would add for a net, as things stand
    def estimate(net, memo):
        if net in realized or net in ("1'b0", "1'b1"):
            return 0
        word = synth_value[net]
        if word in by_word:
            return 0
        if (mask ^ word) in by_word:
            return 1
        if net in memo:
            return memo[net]
        driver = synth.driver.get(net)
        if driver is None or driver[0] == "port" or synth.kind(driver[0]) != "gate" and synth.kind(driver[0]) != "assign":
            return 0
        master, pins = synth.instances[driver[0]]
        memo[net] = 0
        if master == "assign" or re.match(r"(BUF|HB)", master):
            memo[net] = estimate(pins["A"], memo)
            return memo[net]
        total = 1
        for other_pin, other_net in pins.items():
            if other_pin not in cells[master]["outputs"]:
                total += estimate(other_net, memo)
        memo[net] = total
        return total

    def cone(netlist, net, limit, depth_limit):
        depth = {net: 0}
        queue = [net]
        index = 0
        while index < len(queue) and len(queue) < limit:
            current = queue[index]
            index += 1
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "port" or depth[current] >= depth_limit:
                continue
            if netlist.kind(driver[0]) not in ("gate", "assign"):
                continue
            master, pins = netlist.instances[driver[0]]
            for other_pin, other_net in pins.items():
                if master == "assign" and other_pin != "A":
                    continue
                if master != "assign" and other_pin in cells[master]["outputs"]:
                    continue
                if other_net not in depth and not other_net.startswith("1'b"):
                    depth[other_net] = depth[current] + 1
                    queue.append(other_net)
        return queue

    # An endpoint whose new word only adds ones to its old one takes
    # old | (gate & (n1 | n2 ...)), and one that only loses ones takes
    # old & ~(gate & (n1 | ...)), when that is cheaper than its whole new cone.
    # A read multiplexer that gains a few registers so keeps its old tree.
    def rectify(net, old_net):
        memo = {}
        plain = estimate(net, memo)
        new_word = synth_value[net]
        old_word = start_value[old_net]
        forms = []
        if old_word & ~new_word & mask == 0:
            forms.append(("or", new_word & ~old_word & mask, new_word | old_word))
        if new_word & ~old_word & mask == 0:
            forms.append(("and", old_word & ~new_word & mask, mask & ~(old_word & new_word)))
        if not forms:
            return None
        old_cone = cone(start, old_net, 4000, 12)
        new_cone = cone(synth, net, 4000, 40)
        candidates = [("start", n, start_value[n], 0) for n in old_cone if n in start_value and rare(start_value[n])]
        candidates += [("synth", n, synth_value[n], estimate(n, memo)) for n in new_cone if rare(synth_value[n])]
        candidates += [(kind + "_inverted", n, mask ^ word, price + 1) for kind, n, word, price in list(candidates)]
        gates = [("none", None, mask, 0)]
        top_start = set(old_cone[:60])
        top_synth = set(new_cone[:60])
        gates += [item for item in candidates
                  if item[0].startswith("start") and item[1] in top_start or item[0].startswith("synth") and item[1] in top_synth]
        best = None
        for form, target, allowed in forms:
            for gate in gates:
                if target & ~gate[2]:
                    continue
                usable_terms = [item for item in candidates
                                if (gate[2] & item[2]) & ~allowed & mask == 0 and item[2] & target]
                uncovered = target
                chosen = []
                while uncovered and len(chosen) < 6:
                    pick = max(usable_terms, key=lambda item: (bin(item[2] & uncovered).count("1") / (item[3] + 1), -item[3]),
                               default=None)
                    if pick is None or not pick[2] & uncovered:
                        break
                    chosen.append(pick)
                    uncovered &= ~pick[2]
                if uncovered:
                    continue
                total = sum(item[3] for item in chosen) + len(chosen) - 1 + (gate[0] != "none") + gate[3] + \
                    (1 if form == "or" else 2)
                if best is None or total < best[0]:
                    best = (total, form, gate, chosen)
        if os.environ.get("ECO_PATCH_DEBUG"):
            print(f"eco_patch: rectify {net}: forms {[f[0] for f in forms]}, plain {plain}, best "
                  f"{None if best is None else (best[0], best[1], best[2][1], [(c[0], c[1], c[3], bin(c[2]).count('1')) for c in best[3]])}",
                  file=sys.stderr)
        if best is None or best[0] >= plain:
            return None
        return best

    def two_input(master, first, second):
        cell_name = new_cell(master)
        output = new_net()
        commands.append(f"eco_connect {{{cell_name}}} A {{{first}}}")
        commands.append(f"eco_connect {{{cell_name}}} B {{{second}}}")
        commands.append(f"eco_connect {{{cell_name}}} Y {{{output}}}")
        return output

    def term_net(item):
        kind = item[0].replace("_inverted", "")
        net = item[1] if kind == "start" else realize(item[1])
        if item[0].endswith("_inverted"):
            inverter = new_cell("INVx1_ASAP7_75t_R")
            inverted = new_net()
            commands.append(f"eco_connect {{{inverter}}} A {{{net}}}")
            commands.append(f"eco_connect {{{inverter}}} Y {{{inverted}}}")
            net = inverted
        return net

    def emit_rectified(plan, old_net):
        total, form, gate, chosen = plan
        term = term_net(chosen[0])
        for item in chosen[1:]:
            term = two_input("OR2x2_ASAP7_75t_R", term, term_net(item))
        if gate[0] != "none":
            term = two_input("AND2x2_ASAP7_75t_R", term, term_net(gate))
        if form == "or":
            return two_input("OR2x2_ASAP7_75t_R", old_net, term)
        inverter = new_cell("INVx1_ASAP7_75t_R")
        inverted = new_net()
        commands.append(f"eco_connect {{{inverter}}} A {{{term}}}")
        commands.append(f"eco_connect {{{inverter}}} Y {{{inverted}}}")
        return two_input("AND2x2_ASAP7_75t_R", old_net, inverted)

    # A start net whose function synthesis no longer has, fed by a new net
    # instead, can put right every endpoint behind it at once: the lanes' pops
    # so need only their new discard term. Candidates are tried nearest the
    # inputs first, and one is taken only if every endpoint in its fan-out
    # then carries its new word.
    def fanout(net):
        gates = []
        seen = {net}
        queue = [net]
        reached = []
        while queue:
            current = queue.pop()
            for load, pin in start.loads[current]:
                if load == "port":
                    reached.append(("port", pin, current))
                    continue
                kind = start.kind(load)
                if kind in ("gate", "assign"):
                    if load in seen:
                        continue
                    seen.add(load)
                    gates.append(load)
                    master, pins = start.instances[load]
                    for output_pin, output_net in pins.items():
                        if master == "assign" and output_pin == "Y" or master != "assign" and output_pin in cells[master]["outputs"]:
                            queue.append(output_net)
                elif kind in ("register", "macro", "icg") and pin not in ("SI", "SE", "CLK") or kind == "icg":
                    reached.append((load, pin, current))
        gates.sort(key=lambda name: simulate.start_order.get(name, 0))
        return gates, reached

    def resimulate(gates, overrides):
        for name in gates:
            master, pins = start.instances[name]
            if master == "assign":
                overrides[pins["Y"]] = overrides.get(pins["A"], start_value[pins["A"]])
                continue
            cell = cells[master]
            inputs = {pin: overrides.get(pins[pin], start_value.get(pins[pin], 0)) for pin in cell["inputs"] if pin in pins}
            for pin in cell["inputs"]:
                inputs.setdefault(pin, 0)
            for pin, function in cell["eval"].items():
                if pin in pins:
                    overrides[pins[pin]] = function(inputs, mask)
        return overrides

    added_registers = [(name, net) for key, name, pin, net in added if key[0] == "register"]
    substitutions = []
    affected = set()
    original_by_word = dict(by_word)
    if arguments.substitute and changed:
        target = {(item[4], item[5]): synth_value[item[3]] for item in changed}
        synth_words = set(synth_value.values())
        start_words = set(start_value.values())
        old_cone = set()
        new_cone = set()
        for key, name, pin, net, old_name, old_pin, old_net in changed:
            old_cone.update(cone(start, old_net, 50000, 80))
            new_cone.update(cone(synth, net, 50000, 80))
        lost_nets = [n for n in old_cone if n in start.driver and start.driver[n][0] != "port"
                     and start.kind(start.driver[n][0]) == "gate" and start_value[n] not in synth_words
                     and (mask ^ start_value[n]) not in synth_words]
        # only nets that the new registers reach can carry the change
        reached_by_new = set()
        queue = [net for name, _ in added_registers for pin, net in synth.instances[name][1].items()
                 if pin in cells[synth.instances[name][0]]["outputs"]]
        while queue:
            current = queue.pop()
            if current in reached_by_new:
                continue
            reached_by_new.add(current)
            for load, pin in synth.loads[current]:
                if load != "port" and synth.kind(load) in ("gate", "assign"):
                    master, pins = synth.instances[load]
                    for output_pin, output_net in pins.items():
                        if master == "assign" and output_pin == "Y" or master != "assign" and output_pin in cells[master]["outputs"]:
                            queue.append(output_net)
        fresh = [n for n in new_cone if n in reached_by_new and usable(synth_value[n]) and synth_value[n] not in start_words
                 and (mask ^ synth_value[n]) not in start_words]
        groups = defaultdict(list)
        for lost_net in lost_nets:
            groups[start_value[lost_net]].append(lost_net)
        order = sorted(groups.values(), key=lambda nets: min(simulate.start_order.get(start.driver[n][0], 0) for n in nets))
        prices = {}
        fresh = [n for n in fresh if estimate(n, prices) <= arguments.substitute_price]
        fresh.sort(key=lambda n: estimate(n, prices))
        for group in order[:arguments.substitute]:
            if not target:
                break
            if any(net in affected for net in group):
                continue
            gates = []
            reached = []
            for lost_net in group:
                more_gates, more_reached = fanout(lost_net)
                gates += more_gates
                reached += more_reached
            gates = sorted(set(gates), key=lambda name: simulate.start_order.get(name, 0))
            if not any((load, pin) in target for load, pin, _ in reached):
                continue
            good = False
            for candidate in fresh:
                for inverted in (False, True):
                    word = synth_value[candidate] ^ (mask if inverted else 0)
                    values = resimulate(gates, {lost_net: word for lost_net in group})
                    good = True
                    gained = []
                    for load, pin, net in reached:
                        now = values.get(net, start_value.get(net, 0))
                        if (load, pin) in target:
                            if now == target[(load, pin)]:
                                gained.append((load, pin))
                        elif now != start_value.get(net, 0):
                            good = False
                            break
                    if good and gained:
                        break
                if good and gained:
                    break
            if os.environ.get("ECO_PATCH_DEBUG"):
                reach = sum((load, pin) in target for load, pin, _ in reached)
                print(f"eco_patch: group {group[:3]} ({len(group)} nets, {len(gates)} gates) reaches {reach} changed "
                      f"endpoints: {'fed from ' + candidate if good and gained else 'no driver found'}", file=sys.stderr)
            if not (good and gained):
                continue
            for lost_net in group:
                substitutions.append((lost_net, candidate, inverted))
            affected.update(values)
            start_value.update(values)
            for item in gained:
                target.pop(item, None)
        if substitutions:
            rebuilt = {}
            for net, word in start_value.items():
                if net.startswith("1'b") or not usable(word) or net not in start.driver:
                    continue
                driver = start.driver[net]
                if driver[0] != "port" and start.kind(driver[0]) == "icg":
                    continue
                if any(net == item[0] for item in substitutions):
                    continue
                if word not in rebuilt or len(start.loads[net]) < len(start.loads[rebuilt[word]]):
                    rebuilt[word] = net
        progress("searched start nets to feed anew")
        fixed = {(item[4], item[5]) for item in changed} - set(target)
        print(f"eco_patch: {len(substitutions)} start nets fed anew put right {len(fixed)} endpoints")

    # The new drivers must not reach back into the fan-out that they feed.
    lost = []
    if substitutions:
        by_word.clear()
        by_word.update({word: net for word, net in original_by_word.items() if net not in affected})
    for lost_net, candidate, inverted in substitutions:
        source = realize(candidate)
        if inverted:
            inverter = new_cell("INVx1_ASAP7_75t_R")
            output = new_net()
            commands.append(f"eco_connect {{{inverter}}} A {{{source}}}")
            commands.append(f"eco_connect {{{inverter}}} Y {{{output}}}")
            source = output
        for load, pin in list(start.loads[lost_net]):
            if load == "port":
                raise ValueError(f"{lost_net} drives a port")
            commands.append(f"eco_disconnect {{{load}}} {pin}")
            commands.append(f"eco_connect {{{load}}} {pin} {{{source}}}")
        start.loads[lost_net] = []
        lost.append(lost_net)
    if substitutions:
        changed = [item for item in changed if (item[4], item[5]) not in fixed]
        by_word.clear()
        by_word.update(rebuilt)

    # changed endpoints take their new cones; the old drivers may die
    cost = defaultdict(int)
    rectified = []
    for key, name, pin, net, old_name, old_pin, old_net in changed:
        before = len(new_cells)
        plan = rectify(net, old_net) if arguments.rectify else None
        if plan is not None:
            source = emit_rectified(plan, old_net)
            rectified.append(f"{key[1]} {key[2]}: {plan[1]}, {len(plan[3])} terms")
        else:
            source = realize(net)
        cost[re.sub(r"\[\d+\]", "[]", key[1])] += len(new_cells) - before
        if os.environ.get("ECO_PATCH_DEBUG"):
            print(f"eco_patch: {key[1]} {key[2]}: {len(new_cells) - before} cells", file=sys.stderr)
        if old_name == "port":
            raise ValueError(f"output port {old_net} changed")
        commands.append(f"eco_disconnect {{{old_name}}} {old_pin}")
        if source in ("1'b0", "1'b1"):
            commands.append(f"eco_tie {{{old_name}}} {old_pin} {source[-1]}")
        else:
            commands.append(f"eco_connect {{{old_name}}} {old_pin} {{{source}}}")
        start.loads[old_net] = [load for load in start.loads[old_net] if load != (old_name, old_pin)]
        lost.append(old_net)
    # reused start nets gain loads, so they are never swept
    reused = set()
    for command in commands:
        if command.startswith("eco_connect "):
            source = command.rsplit("{", 1)[1].rstrip("}")
            if source in start.driver:
                reused.add(source)

    removed_cells = []
    removed_nets = []
    while lost:
        net = lost.pop()
        if start.loads[net] or net in reused or net in start.outputs:
            continue
        driver = start.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        name = driver[0]
        if start.kind(name) != "gate" or name in removed_cells:
            continue
        master, pins = start.instances[name]
        outputs = [pins[pin] for pin in cells[master]["outputs"] if pin in pins]
        if any(start.loads[output] or output in reused for output in outputs):
            continue
        removed_cells.append(name)
        for output in outputs:
            removed_nets.append(output)
        for pin in cells[master]["inputs"]:
            if pin in pins:
                source = pins[pin]
                start.loads[source] = [load for load in start.loads[source] if load != (name, pin)]
                lost.append(source)
    for name in removed_cells:
        commands.append(f"eco_remove_cell {{{name}}}")
    for net in removed_nets:
        commands.append(f"eco_remove_net {{{net}}}")

    # a selftest case leaves one command out, and the check must then fail
    if arguments.drop_first:
        dropped = next((index for index, command in enumerate(commands) if re.search(arguments.drop_first, command)), None)
        if dropped is None:
            raise ValueError(f"no command matches {arguments.drop_first}")
        print(f"eco_patch: left out {commands[dropped]}")
        del commands[dropped]

    # the patched netlist against the synthesis, on words of another seed
    patched = Netlist.__new__(Netlist)
    patched.cells = cells
    patched.macros = macros
    patched.inputs = start.inputs
    patched.outputs = start.outputs
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in start.instances.items()}
    for command in commands:
        parts = re.findall(r"\{([^}]*)\}|(\S+)", command)
        parts = [a or b for a, b in parts]
        verb = parts[0]
        if verb == "eco_add_cell":
            patched.instances[parts[1]] = (parts[2], {})
        elif verb == "eco_connect":
            patched.instances[parts[1]][1][parts[2]] = parts[3]
        elif verb == "eco_disconnect":
            patched.instances[parts[1]][1].pop(parts[2], None)
        elif verb == "eco_tie":
            patched.instances[parts[1]][1][parts[2]] = f"1'b{parts[3]}"
        elif verb == "eco_remove_cell":
            del patched.instances[parts[1]]
    patched.driver = {bit: ("port", bit) for bit in patched.inputs}
    patched.loads = defaultdict(list)
    for name, (master, pins) in patched.instances.items():
        for pin, net in pins.items():
            if master == "assign":
                output = pin == "Y"
            elif master in macros:
                output = macros[master][pin.split("[")[0]][0] == "output"
            else:
                output = pin in cells[master]["outputs"]
            if output:
                if net in patched.driver:
                    raise ValueError(f"patched net {net} has two drivers")
                patched.driver[net] = (name, pin)
            else:
                patched.loads[net].append((name, pin))
    check_words = {}
    random.seed(arguments.seed + 1)
    new_keys = {register_key(name) for name, _ in new_registers}

    def patched_key(name):
        key = register_key(name)
        return "synth:" + key if key in new_keys else key

    patched_run = Simulation(patched, arguments.width, check_words)
    patched_run.run(patched_key)
    synth_check = Simulation(synth, arguments.width, check_words)
    synth_check.run(lambda name: pairs.get(register_key(name), "synth:" + register_key(name)))
    patched_points = endpoints(patched)
    mismatches = []
    for key, (name, pin, net) in synth_points.items():
        if key[0] == "register" and key[1] in pairs:
            key = ("register", pairs[key[1]], "D")
        if key not in patched_points:
            mismatches.append(f"{key} missing")
            continue
        patched_net = patched_points[key][2]
        if patched_run.value.get(patched_net, 0) != synth_check.value.get(net, 0):
            mismatches.append(" ".join(key).strip())
    for key in patched_points:
        if key[0] == "register" and key[1] not in set(pairs.values()) and key[1] not in new_keys:
            mismatches.append(f"{key} extra")
    print(f"eco_patch: check on seed {arguments.seed + 1}: {len(mismatches)} of {len(synth_points)} endpoints differ "
          f"from the synthesis")

    with open(arguments.tcl, "w") as channel:
        channel.write("# written by flow/eco_patch.py\n")
        for command in commands:
            channel.write(command + "\n")

    masters = defaultdict(int)
    for name, master in new_cells:
        masters[master] += 1
    touched = set(new_nets) | {changed_item[6] for changed_item in changed} | reused
    report = {
        "start": arguments.start,
        "synth": arguments.synth,
        "width": arguments.width,
        "registers_matched": len(pairs),
        "registers_matched_by_word": matched_late,
        "registers_new": [name for name, _ in new_registers],
        "registers_removed": removed_points,
        "endpoints_changed": sorted(f"{key[0]} {key[1]} {key[2]}".strip() for key, *_ in changed),
        "cells_added": len(new_cells),
        "cells_added_by_endpoint": dict(sorted(cost.items())),
        "endpoints_rectified": rectified,
        "start_nets_fed_anew": [f"{a} from {b}{' inverted' if c else ''}" for a, b, c in substitutions],
        "cells_added_by_master": dict(sorted(masters.items())),
        "cells_removed": sorted(removed_cells),
        "nets_added": len(new_nets),
        "nets_removed": sorted(removed_nets),
        "start_nets_reused": len(reused),
        "nets_touched": len(touched),
        "check_mismatches": mismatches,
    }
    with open(arguments.report, "w") as channel:
        json.dump(report, channel, indent=1)
        channel.write("\n")
    print(f"eco_patch: {len(pairs)} registers matched ({len(matched_late)} by their D word), "
          f"{len(new_registers)} new, {len(removed_points)} gone; {len(changed)} endpoints changed")
    print(f"eco_patch: {len(new_cells)} cells added, {len(removed_cells)} removed, "
          f"{len(reused)} start nets reused, {len(touched)} nets touched")
    if removed_points:
        print(f"eco_patch: registers of the start netlist that synthesis lacks: {removed_points[:10]}")
        return 1
    if mismatches:
        print(f"eco_patch: FAIL, the patched netlist differs at {mismatches[:10]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
