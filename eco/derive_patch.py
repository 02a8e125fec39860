#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

import numpy

sys.setrecursionlimit(100000)

# Each block of patterns gives every boundary signal the same probability of a
# one, so that wide decodes and carries also see both values.
PATTERN_BIASES = [0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97]
BLOCK_BITS = 512
PATTERN_BITS = BLOCK_BITS * len(PATTERN_BIASES)
MASK = (1 << PATTERN_BITS) - 1
# A net whose signature is nearly constant is never reused, because a rare
# difference could hide behind it.
REUSE_MIN_ONES = 0.01



# LIBERTY FUNCTIONS
class FunctionParser:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unparsed function text at {self.peek()}")
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return f"(MASK ^ {self.parse_unary()})"
        token = self.take()
        if token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = f"p_{token}"
        else:
            raise ValueError(f"unexpected token {token}")
        while self.peek() == "'":
            self.take()
            result = f"(MASK ^ {result})"
        return result


class Library:
    """Cells by name: pin directions, output functions and whether they store state."""

    def __init__(self, paths):
        self.directions = defaultdict(dict)
        self.functions = defaultdict(dict)
        self.sequential = set()
        self.clock_gates = set()
        self.compiled = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if match and cell is None and depth == 1:
                cell = match.group(1)
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    self.sequential.add(cell)
                elif stripped.startswith("clock_gating_integrated_cell"):
                    self.sequential.add(cell)
                    self.clock_gates.add(cell)
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        self.directions[cell][pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        self.functions[cell][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def known(self, cell):
        return cell in self.directions

    def outputs(self, cell):
        return [pin for pin, direction in self.directions[cell].items() if direction == "output"]

    def inputs(self, cell):
        return [pin for pin, direction in self.directions[cell].items() if direction == "input"]

    def evaluator(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.functions[cell].get(pin)
            if text is None:
                raise ValueError(f"{cell}/{pin} has no function")
            expression = FunctionParser(text).parse()
            names = sorted(set(re.findall(r"p_([A-Za-z0-9_]+)", expression)))
            source = f"lambda {', '.join('p_' + name for name in names)}: {expression}" if names else f"lambda: {expression}"
            self.compiled[key] = (names, eval(source, {"MASK": MASK}))
        return self.compiled[key]


# NETLISTS
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.instances = {}          # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.drivers = {}            # net -> (instance, pin) or ("PORT", name)
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, statement)
            elif keyword == "assign":
                raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
            else:
                self.instance(statement)
        for name, (master, pins) in self.instances.items():
            if not self.library.known(master):
                raise ValueError(f"{path}: cell {master} of {name} is in no library")
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = self.library.directions[master].get(pin.split("[")[0])
                if direction == "output":
                    if net in self.drivers:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise ValueError(f"{path}: pin {master}/{pin} has no direction")
        for port in self.inputs:
            self.drivers[port] = ("PORT", port)
        for port in self.outputs:
            self.loads[port].append(("PORT", port))

    @staticmethod
    def statements(body):
        statement = []
        index = 0
        length = len(body)
        start = 0
        while index < length:
            character = body[index]
            if character == "\\":
                while index < length and not body[index].isspace():
                    index += 1
                continue
            if character == ";":
                yield body[start:index].strip()
                start = index + 1
            index += 1

    def declare(self, keyword, statement):
        match = re.match(r"\w+\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
        high, low = match.group(2), match.group(3)
        names = [unescape(name) for name in match.group(4).split(",")]
        if keyword not in ("input", "output"):
            return
        for name in names:
            if high is None:
                bits = [name]
            else:
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            (self.inputs if keyword == "input" else self.outputs).extend(bits)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|(?:\\\S+\s)|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for offset, bit in enumerate(bits):
                    if bit in ("1'b0", "1'b1"):
                        raise ValueError(f"constant on {name}/{pin} is not handled")
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = unescape(bit)
            elif net == "":
                pins[pin] = None
            elif net in ("1'b0", "1'b1"):
                raise ValueError(f"constant on {name}/{pin} is not handled")
            else:
                pins[pin] = unescape(net)
        self.instances[name] = (master, pins)

    def rename(self, old, new):
        master, pins = self.instances.pop(old)
        self.instances[new] = (master, pins)
        for net, driver in self.drivers.items():
            if driver[0] == old:
                self.drivers[net] = (new, driver[1])
        for loads in self.loads.values():
            loads[:] = [(new if instance == old else instance, pin) for instance, pin in loads]

    def kind(self, name):
        master = self.instances[name][0]
        if master in self.library.clock_gates:
            return "clock_gate"
        if master in self.library.sequential:
            return "register"
        if master.startswith("fakeram"):
            return "macro"
        if not self.library.outputs(master):
            return "physical"
        return "logic"


# SIGNATURES
def boundary_value(key, constants):
    if key in constants:
        return MASK if constants[key] else 0
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = numpy.random.default_rng(seed)
    bits = numpy.concatenate([generator.random(BLOCK_BITS) < bias for bias in PATTERN_BIASES])
    return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


def register_key(name):
    return "register:" + name


def boundary_key(netlist, net):
    driver = netlist.drivers.get(net)
    if driver is None:
        return "undriven:" + net
    instance, pin = driver
    if instance == "PORT":
        return "port:" + pin
    kind = netlist.kind(instance)
    if kind == "register":
        return register_key(instance)
    if kind in ("clock_gate", "macro"):
        return f"{kind}:{instance}/{pin}"
    return None


class Signatures:
    def __init__(self, netlist, constants):
        self.netlist = netlist
        self.constants = constants
        self.values = {}
        self.undriven = set()

    def of(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = boundary_key(self.netlist, current)
            if key is not None:
                if key.startswith("undriven:"):
                    self.undriven.add(current)
                self.values[current] = boundary_value(key, self.constants)
                stack.pop()
                continue
            instance, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[instance]
            names, function = self.netlist.library.evaluator(master, pin)
            missing = [pins[name] for name in names if pins.get(name) is not None and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.values[pins[name]] if pins.get(name) is not None else 0 for name in names]
            self.values[current] = function(*arguments)
            stack.pop()
        return self.values[net]


def endpoints(netlist):
    """Endpoint name -> net, for every value that the next state or a port sees."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind == "register":
            if pins.get("D") is not None:
                result[f"register:{name}"] = pins["D"]
        elif kind == "clock_gate":
            if pins.get("ENA") is not None:
                result[f"clock_gate:{name}"] = pins["ENA"]
        elif kind == "macro":
            for pin, net in pins.items():
                if net is not None and netlist.library.directions[master].get(pin.split("[")[0]) == "input" and pin != "clk":
                    result[f"macro:{name}/{pin}"] = net
    for port in netlist.outputs:
        result[f"port:{port}"] = port
    return result


# PROOFS
# A signature that agrees is only a strong hint, so every endpoint in the
# changed scope and every reused net is settled by a SAT call on the miter of
# its two cones, encoded gate by gate from the truth tables of the cells.
class Miter:
    def __init__(self, solver):
        self.solver = solver
        self.tables = {}
        self.calls = 0

    def table(self, library, master, pin):
        key = (master, pin)
        if key not in self.tables:
            names, function = library.evaluator(master, pin)
            rows = 1 << len(names)
            patterns = []
            for index in range(len(names)):
                pattern = 0
                for row in range(rows):
                    if row >> index & 1:
                        pattern |= 1 << row
                patterns.append(pattern)
            value = function(*patterns) & ((1 << rows) - 1)
            self.tables[key] = (names, [value >> row & 1 for row in range(rows)])
        return self.tables[key]

    def encode(self, netlist, net, variables, boundary, clauses, tag):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in variables:
                stack.pop()
                continue
            key = boundary_key(netlist, current)
            if key is not None:
                if key not in boundary:
                    boundary[key] = len(boundary) + len(variables) + 1 + 1000000
                variables[(tag, current)] = boundary[key]
                stack.pop()
                continue
            instance, pin = netlist.drivers[current]
            master, pins = netlist.instances[instance]
            names, rows = self.table(netlist.library, master, pin)
            inputs = [pins.get(name) for name in names]
            missing = [input_net for input_net in inputs if input_net is not None and (tag, input_net) not in variables]
            if missing:
                stack.extend(missing)
                continue
            output = self.new_variable(variables)
            literals = [None if input_net is None else variables[(tag, input_net)] for input_net in inputs]
            for row, value in enumerate(rows):
                clause = []
                possible = True
                for index, literal in enumerate(literals):
                    bit = row >> index & 1
                    if literal is None:
                        if bit:
                            possible = False
                        continue
                    clause.append(-literal if bit else literal)
                if possible:
                    clause.append(output if value else -output)
                    clauses.append(clause)
            variables[(tag, current)] = output
            stack.pop()
        return variables[(tag, net)]

    def new_variable(self, variables):
        variables["count"] = variables.get("count", 0) + 1
        return variables["count"]

    def differ(self, first_netlist, first_net, second_netlist, second_net, constants, directory):
        variables = {}
        boundary = {}
        clauses = []
        first = self.encode(first_netlist, first_net, variables, boundary, clauses, "first")
        second = self.encode(second_netlist, second_net, variables, boundary, clauses, "second")
        # Boundary variables were numbered apart; renumber them after the gates.
        offset = variables.get("count", 0)
        renumber = {}
        for key, variable in boundary.items():
            renumber[variable] = offset + len(renumber) + 1
        def remap(literal):
            magnitude = abs(literal)
            if magnitude in renumber:
                magnitude = renumber[magnitude]
            return magnitude if literal > 0 else -magnitude
        clauses = [[remap(literal) for literal in clause] for clause in clauses]
        first, second = remap(first), remap(second)
        for key, value in constants.items():
            if key in boundary:
                variable = renumber[boundary[key]]
                clauses.append([variable if value else -variable])
        clauses.append([first, second])
        clauses.append([-first, -second])
        total = offset + len(renumber)
        path = f"{directory}/miter.cnf"
        with open(path, "w") as handle:
            handle.write(f"p cnf {total} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(str(literal) for literal in clause) + " 0\n")
        self.calls += 1
        result = subprocess.run(self.solver + [path], capture_output=True, text=True)
        if "UNSATISFIABLE" in result.stdout:
            return False
        if "SATISFIABLE" in result.stdout:
            return True
        raise SystemExit(f"derive: the SAT solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")


# PLACEMENT OF THE DATABASE
def read_positions(path):
    positions = {}
    units = 1000.0
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return positions


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = list(points)
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# CLOCKS
def clock_source(netlist, net, library):
    """The clock port and the clock gate (without its copy number) behind a clock net."""
    gate = None
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, gate
        instance, pin = driver
        if instance == "PORT":
            return pin, gate
        master, pins = netlist.instances[instance]
        if master in library.clock_gates:
            if gate is None:
                gate = re.sub(r"_clone\d+$", "", instance)
            net = pins.get("CLK")
        else:
            inputs = [pins[name] for name in library.inputs(master) if pins.get(name) is not None]
            if len(inputs) != 1:
                return None, gate
            net = inputs[0]
    return None, gate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database-netlist", required=True)
    parser.add_argument("--database-def", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-prefix", default="SDFH")
    parser.add_argument("--leaf-extra-loads", type=int, default=8)
    parser.add_argument("--scope", nargs="+", required=True,
                        help="endpoints that the RTL change can reach, as prefixes of their names")
    parser.add_argument("--solver", default="z3 -dimacs")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--prefix", default="eco1_", help="prefix of the names of new cells and nets")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    database = Netlist(arguments.database_netlist, library)
    new = Netlist(arguments.new_netlist, library)

    # Synthesis names a register after its signal and the kind of flip-flop
    # that it inferred, so a register whose reset or enable changed comes back
    # under another suffix. It keeps the name of the database.
    def base_name(name):
        return name.split("$", 1)[0]

    database_by_base = defaultdict(list)
    for name in database.instances:
        if database.kind(name) == "register":
            database_by_base[base_name(name)].append(name)
    renamed = []
    for name in sorted(new.instances):
        if new.kind(name) != "register" or name in database.instances:
            continue
        matches = [other for other in database_by_base.get(base_name(name), []) if other not in new.instances]
        if len(matches) == 1:
            new.rename(name, matches[0])
            renamed.append((name, matches[0]))
    constants = {f"port:{arguments.scan_enable}": 0}
    report = []

    # CHANGED ENDPOINTS
    database_signatures = Signatures(database, constants)
    new_signatures = Signatures(new, constants)
    database_endpoints = endpoints(database)
    new_endpoints = endpoints(new)
    scan_ports = {key for key in database_endpoints if key.startswith(f"port:{arguments.scan_out}")}
    miter = Miter(shlex.split(arguments.solver))
    work = os.path.dirname(os.path.abspath(arguments.patch))
    changed = []
    added_registers = []
    proved_equal = 0
    for key, net in sorted(new_endpoints.items()):
        if key in scan_ports:
            continue
        if key not in database_endpoints:
            if key.startswith("register:"):
                added_registers.append(key[len("register:"):])
                continue
            raise SystemExit(f"derive: endpoint {key} of the new netlist is not in the database")
        in_scope = any(key.split(":", 1)[1].startswith(prefix) for prefix in arguments.scope)
        if new_signatures.of(net) != database_signatures.of(database_endpoints[key]):
            if not in_scope:
                raise SystemExit(f"derive: endpoint {key} outside the changed scope differs")
            changed.append(key)
        elif in_scope:
            if miter.differ(new, net, database, database_endpoints[key], constants, work):
                changed.append(key)
            else:
                proved_equal += 1
    removed_endpoints = sorted(key for key in database_endpoints if key not in new_endpoints and key not in scan_ports
                               and not key.startswith("clock_gate:"))
    removed_endpoints = [key for key in removed_endpoints if not re.search(r"_clone\d+$", key)]
    if removed_endpoints:
        raise SystemExit(f"derive: endpoints of the database that the new netlist lacks: {removed_endpoints[:10]}")
    if new_signatures.undriven or database_signatures.undriven:
        raise SystemExit(f"derive: undriven nets {sorted(new_signatures.undriven | database_signatures.undriven)[:10]}")

    # NETS OF THE DATABASE BY FUNCTION
    for net in database.drivers:
        database_signatures.of(net)
    by_signature = defaultdict(list)
    for net, value in database_signatures.values.items():
        driver = database.drivers.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        master = database.instances[driver[0]][0]
        if master.startswith("HB") or master in library.sequential and database.kind(driver[0]) != "register":
            continue
        by_signature[value].append(net)

    positions = read_positions(arguments.database_def)
    changed_database_registers = [key[len("register:"):] for key in changed if key.startswith("register:")]
    anchor = centroid(positions[name] for name in changed_database_registers)

    def reuse_candidate(value):
        ones = bin(value).count("1")
        if ones < REUSE_MIN_ONES * PATTERN_BITS or ones > (1 - REUSE_MIN_ONES) * PATTERN_BITS:
            return None
        candidates = by_signature.get(value)
        if not candidates:
            return None

        def cost(net):
            instance = database.drivers[net][0]
            penalty = 0.0 if not database.instances[instance][0].startswith("BUF") else 0.5
            return (distance(positions.get(instance, anchor), anchor) + penalty, net)
        return sorted(candidates, key=cost)

    # THE PATCH
    new_cells = {}              # name -> master
    new_nets = set()
    connections = []            # (instance, pin, ("database"|"new", net))
    resolved = {}
    reused = {}
    rejected = []

    def new_net_name(net):
        return arguments.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")

    def new_cell_name(name):
        return arguments.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")

    added_set = set(added_registers)

    def resolve(net):
        if net in resolved:
            return resolved[net]
        driver = new.drivers[net]
        instance, pin = driver
        if instance != "PORT" and new.kind(instance) == "register" and instance in added_set:
            result = ("new", new_net_name(net))
            new_nets.add(result[1])
            resolved[net] = result
            return result
        if instance != "PORT" and new.kind(instance) in ("register", "clock_gate", "macro"):
            database_net = database.instances[instance][1].get(pin)
            if database_net is None:
                raise SystemExit(f"derive: {instance}/{pin} is not connected in the database")
            resolved[net] = ("database", database_net)
            return resolved[net]
        value = new_signatures.of(net)
        for candidate in (reuse_candidate(value) or [])[:3]:
            if miter.differ(new, net, database, candidate, constants, work):
                rejected.append((net, candidate))
                continue
            resolved[net] = ("database", candidate)
            reused[candidate] = net
            return resolved[net]
        if instance == "PORT":
            raise SystemExit(f"derive: no buffered copy of port {pin} in the database")
        master, pins = new.instances[instance]
        cell = new_cell_name(instance)
        new_cells[cell] = master
        for output in library.outputs(master):
            if pins.get(output) is not None:
                output_net = pins[output]
                resolved[output_net] = ("new", new_net_name(output_net))
                new_nets.add(new_net_name(output_net))
                connections.append((cell, output, resolved[output_net]))
        for input_pin in library.inputs(master):
            if pins.get(input_pin) is not None:
                connections.append((cell, input_pin, resolve(pins[input_pin])))
        return resolved[net]

    reconnected = []            # (instance, pin, old net, target)
    for key in changed:
        kind, name = key.split(":", 1)
        if kind == "register":
            target = resolve(new_endpoints[key])
            reconnected.append((name, "D", database.instances[name][1]["D"], target))
        elif kind == "macro":
            instance, pin = name.split("/")
            target = resolve(new_endpoints[key])
            reconnected.append((instance, pin, database.instances[instance][1][pin], target))
        else:
            raise SystemExit(f"derive: changed endpoint {key} is not handled")

    # NEW REGISTERS
    # Scan flops of the same drive, data and clock as synthesis gave them.
    flop_masters = {}
    for name in added_registers:
        master, pins = new.instances[name]
        scan_master = re.sub(r"^DFFHQN", arguments.scan_prefix, master)
        if scan_master not in library.directions:
            raise SystemExit(f"derive: no scan twin {scan_master} of {master}")
        flop_masters[name] = scan_master
        new_cells[name] = scan_master
        connections.append((name, "QN", resolve(pins["QN"])))
        connections.append((name, "D", resolve(pins["D"])))

    # PLACES
    # Each new cell starts at the mean place of the pins that its nets reach,
    # so the cones settle between the registers that they join.
    net_members = defaultdict(list)
    for cell, pin, (space, net) in connections:
        net_members[(space, net)].append(cell)
    for instance, pin, old, target in reconnected:
        net_members[target].append(instance)
    places = {cell: anchor for cell in new_cells}
    database_points = {}
    for (space, net), members in net_members.items():
        if space == "database":
            points = [positions[instance] for instance, _ in database.loads.get(net, [])[:40] if instance in positions]
            driver = database.drivers.get(net)
            if driver and driver[0] in positions:
                points.append(positions[driver[0]])
            database_points[(space, net)] = points
    for _ in range(30):
        updated = {}
        for cell in new_cells:
            points = []
            for key, members in net_members.items():
                if cell not in members:
                    continue
                points.extend(database_points.get(key, []))
                points.extend(places[member] if member in places else positions[member] for member in members if member != cell)
            updated[cell] = centroid(points) if points else anchor
        places = updated

    # CLOCKS OF THE NEW REGISTERS
    # A new register hangs on the clock net of the nearest register of the same
    # clock and gate, with a few extra loads on each such net at most.
    flop_clock = {}
    extra_loads = defaultdict(int)
    for name in sorted(added_registers):
        port, gate = clock_source(new, new.instances[name][1]["CLK"], library)
        if port is None:
            raise SystemExit(f"derive: no clock found for {name}")
        choices = []
        for other, (master, pins) in database.instances.items():
            if database.kind(other) != "register" or other not in positions or pins.get("CLK") is None:
                continue
            choices.append((distance(positions[other], places[name]), other))
        choices.sort()
        for _, other in choices:
            clock_net = database.instances[other][1]["CLK"]
            other_port, other_gate = clock_source(database, clock_net, library)
            if (other_port, other_gate) != (port, gate) or extra_loads[clock_net] >= arguments.leaf_extra_loads:
                continue
            extra_loads[clock_net] += 1
            flop_clock[name] = (clock_net, other, database.instances[other][1].get("SE"))
            break
        else:
            raise SystemExit(f"derive: no clock net of {port} behind {gate} for {name}")
        connections.append((name, "CLK", ("database", flop_clock[name][0])))
        connections.append((name, "SE", ("database", flop_clock[name][2])))

    # SCAN CHAINS
    # The new registers of each clock go into the chain of that clock at the
    # member nearest to them, in nearest-neighbour order.
    chains = []
    with open(arguments.chains) as handle:
        for line in handle:
            if line.startswith("chain "):
                fields = line.split()
                chains.append({"index": int(fields[1]), "clock": fields[2], "scan_in": fields[4],
                               "scan_out": fields[5], "members": []})
            elif line.strip():
                chains[-1]["members"].append(line.strip())
    chain_of = {member: chain for chain in chains for member in chain["members"]}
    by_clock = defaultdict(list)
    for name in added_registers:
        port, _ = clock_source(new, new.instances[name][1]["CLK"], library)
        by_clock[port].append(name)
    for clock, names in sorted(by_clock.items()):
        middle = centroid(places[name] for name in names)
        members = [member for chain in chains if chain["clock"] == clock for member in chain["members"][:-1]]
        if not members:
            raise SystemExit(f"derive: no scan chain on {clock}")
        first = min(members, key=lambda member: (distance(positions[member], middle), member))
        chain = chain_of[first]
        position = chain["members"].index(first)
        following = chain["members"][position + 1]
        order = []
        current = positions[first]
        remaining = sorted(names)
        while remaining:
            nearest = min(remaining, key=lambda name: (distance(places[name], current), name))
            order.append(nearest)
            remaining.remove(nearest)
            current = places[nearest]
        previous_net = ("database", database.instances[first][1]["QN"])
        for name in order:
            connections.append((name, "SI", previous_net))
            previous_net = [target for cell, pin, target in connections if cell == name and pin == "QN"][0]
        old_net = database.instances[following][1]["SI"]
        reconnected.append((following, "SI", old_net, previous_net))
        chain["members"][position + 1:position + 1] = order
        report.append(f"scan: {len(order)} new registers on {clock} into chain {chain['index']} "
                      f"after {first}, before {following}")

    # SWEEP
    # Gates of the database that drive nothing once the patch is in are removed.
    load_count = {net: len(loads) for net, loads in database.loads.items()}
    for instance, pin, old, target in reconnected:
        load_count[old] -= 1
    for cell, pin, (space, net) in connections:
        if space == "database" and library.directions[new_cells[cell]].get(pin) == "input":
            load_count[net] = load_count.get(net, 0) + 1
    for instance, pin, old, (space, net) in reconnected:
        if space == "database":
            load_count[net] = load_count.get(net, 0) + 1
    removed = {}
    queue = [old for _, _, old, _ in reconnected]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0:
            continue
        driver = database.drivers.get(net)
        if driver is None or driver[0] == "PORT" or driver[0] in removed:
            continue
        instance = driver[0]
        if database.kind(instance) != "logic":
            continue
        master, pins = database.instances[instance]
        if any(load_count.get(pins[pin], 0) > 0 for pin in library.outputs(master) if pins.get(pin) is not None):
            continue
        kind = "hold buffer" if master.startswith("HB") else "logic"
        removed[instance] = (master, kind)
        for pin in library.inputs(master):
            if pins.get(pin) is not None:
                load_count[pins[pin]] -= 1
                queue.append(pins[pin])

    # WRITE
    def tcl_word(text):
        return "{" + text + "}"

    with open(arguments.patch, "w") as handle:
        handle.write("# Generated by eco/derive_patch.py from the routed netlist and the new synthesis.\n")
        handle.write(f"set eco_anchor {{{anchor[0]:.3f} {anchor[1]:.3f}}}\n")
        handle.write("set eco_cells {\n")
        for cell in sorted(new_cells):
            x, y = places[cell]
            handle.write(f"    {{{tcl_word(cell)} {new_cells[cell]} {x:.3f} {y:.3f}}}\n")
        handle.write("}\n")
        handle.write("set eco_nets {\n")
        for net in sorted(new_nets):
            handle.write(f"    {tcl_word(net)}\n")
        handle.write("}\n")
        handle.write("set eco_connections {\n")
        for cell, pin, (space, net) in connections:
            handle.write(f"    {{{tcl_word(cell)} {pin} {space} {tcl_word(net)}}}\n")
        handle.write("}\n")
        handle.write("set eco_reconnections {\n")
        for instance, pin, old, (space, net) in reconnected:
            handle.write(f"    {{{tcl_word(instance)} {pin} {tcl_word(old)} {space} {tcl_word(net)}}}\n")
        handle.write("}\n")
        handle.write("set eco_removed {\n")
        for instance in sorted(removed):
            handle.write(f"    {{{tcl_word(instance)} {removed[instance][0]}}}\n")
        handle.write("}\n")
        handle.write("set eco_new_registers {\n")
        for name in sorted(added_registers):
            clock_net, neighbour, _ = flop_clock[name]
            handle.write(f"    {{{tcl_word(name)} {tcl_word(clock_net)} {tcl_word(neighbour)}}}\n")
        handle.write("}\n")

    with open(arguments.chains_out, "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['index']} {chain['clock']} {len(chain['members'])} "
                         f"{chain['scan_in']} {chain['scan_out']}\n")
            for member in chain["members"]:
                handle.write(member + "\n")

    logic_cells = [cell for cell in new_cells if cell not in added_set]
    lines = [
        f"derive: {len(database.instances)} cells in the database, {len(new.instances)} in the new netlist",
        f"derive: {PATTERN_BITS} random patterns at one-probabilities {PATTERN_BIASES}",
        f"derive: {len(changed)} changed endpoints, {len(added_registers)} new registers, "
        f"{proved_equal} endpoints in scope proved unchanged, {miter.calls} SAT calls, "
        f"{len(rejected)} reuse candidates refuted",
        f"derive: {len(logic_cells)} gates copied, {len(reused)} nets of the database reused, "
        f"{len(new_nets)} new nets",
        f"derive: {len(removed)} cells of the database removed "
        f"({sum(1 for value in removed.values() if value[1] == 'hold buffer')} hold buffers)",
        f"derive: anchor at ({anchor[0]:.1f}, {anchor[1]:.1f}) um, the mean place of the changed registers",
    ]
    lines += [f"derive: register {first} of the new netlist stands for {second}" for first, second in renamed]
    lines += report
    lines.append("")
    lines.append("changed endpoints:")
    lines += [f"  {key}" for key in changed]
    lines.append("new registers (clock net, neighbour):")
    lines += [f"  {name} {flop_masters[name]} {flop_clock[name][0]} {flop_clock[name][1]}" for name in sorted(added_registers)]
    lines.append("copied gates by cell:")
    counts = defaultdict(int)
    for cell in logic_cells:
        counts[new_cells[cell]] += 1
    lines += [f"  {master} {count}" for master, count in sorted(counts.items())]
    lines.append("reused nets of the database (new netlist net):")
    lines += [f"  {net} ({reused[net]})" for net in sorted(reused)]
    lines.append("removed cells (reason: no load once the patch is in):")
    lines += [f"  {instance} {master} {kind}" for instance, (master, kind) in sorted(removed.items())]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6 + len(renamed) + len(report)]))


if __name__ == "__main__":
    main()
