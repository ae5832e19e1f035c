"""Gate-level netlists as logic: a reader for flat Verilog netlists of the
kit's cells and macros, and a bit-parallel evaluator that gives every net a
signature, its values over random states of the registers, inputs and
macro outputs.

Two netlists whose registers share names get the same random values for the
same register, so that a net of one and a net of the other that compute the
same function of the registers and inputs have the same signature. Used by
scripts/eco_cone.py to find the cone of a functional change and the nets of
the older netlist that it can tap.
"""

import random
import re

# bits of each signature; equal signatures over this many random states are
# taken as equal functions only as a lead, which equivalence checking proves
WIDTH = 16384
MASK = (1 << WIDTH) - 1


def read_liberty_functions(path):
    """Cells of a Liberty file: {cell: {"outputs": {pin: function}, "inputs": [pins], "sequential": bool}}."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    direction = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and cell is None:
                cell = {"outputs": {}, "inputs": [], "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                    direction = None
                    function = None
                if re.match(r"(ff|latch|statetable)\s*\(", text):
                    cell["sequential"] = True
                if pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                    if match:
                        direction = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        function = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                if direction == "output":
                    cell["outputs"][pin] = function
                elif direction == "input":
                    cell["inputs"].append(pin)
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(function):
    """A Liberty function as Python code over pin names, on MASK-wide integers."""
    if function is None:
        return None
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!|+&*^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("&", "*"):
            take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(MASK ^ {parse_not()})"
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(function)
            return inner
        if token == "1":
            return "MASK"
        if token == "0":
            return "0"
        return f"v[{token!r}]"

    code = parse_or()
    if position != len(tokens):
        raise ValueError(f"unread function {function}")
    return compile(code, function, "eval")


def _name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def read_netlist(path, top=None):
    """Instances of a flat netlist: (ports {name: direction}, [(cell, instance, {pin: net})])."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.split(r"\bendmodule\b", text)
    body = None
    for module in modules:
        match = re.search(r"\bmodule\s+(\\?[\w$]+)\s*\(.*?\)\s*;", module, re.S)
        if match and (top is None or _name(match.group(1)) == top):
            body = module[match.end():]
            break
    if body is None:
        raise SystemExit(f"netlist_logic: no module {top} in {path}")
    ports = {}
    instances = []
    assigns = []
    statements = _statements(body)
    for statement in statements:
        words = statement.strip()
        if not words:
            continue
        match = re.match(r"(input|output|inout)\s+(\[\d+:\d+\]\s+)?(.*)$", words, re.S)
        if match:
            width = match.group(2)
            for name in match.group(3).split(","):
                name = _name(name)
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if re.match(r"(wire|reg|supply0|supply1)\b", words):
            continue
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", words, re.S)
        if match:
            assigns.append((_name(match.group(1)), _name(match.group(2))))
            continue
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)\s*$", words, re.S)
        if not match:
            raise SystemExit(f"netlist_logic: unread statement in {path}: {words[:120]}")
        cell, instance, body_text = match.group(1), _name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body_text):
            net = _name(net)
            if net:
                pins[pin] = net
        instances.append((cell, instance, pins))
    return ports, instances, assigns


def _statements(body):
    """Splits a module body on ';' outside escaped names."""
    statements = []
    current = []
    index = 0
    length = len(body)
    while index < length:
        char = body[index]
        if char == "\\":
            end = index
            while end < length and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        statements.append("".join(current))
    return statements


def register_name(instance):
    """A register's name without the synthesis cell suffix ($_DFF_PP0_ and the like)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Logic:
    """Signatures of the nets of one netlist."""

    def __init__(self, path, cells, top, seed=1):
        self.ports, self.instances, assigns = read_netlist(path, top)
        self.cells = cells
        self.seed = seed
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.sources = {}
        for index, (cell, instance, pins) in enumerate(self.instances):
            info = cells.get(cell)
            for pin, net in pins.items():
                if info is not None and pin in info["outputs"]:
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
            if info is not None and info["sequential"] and "D" in info["inputs"]:
                self.registers[register_name(instance)] = index
        for target, source in assigns:
            self.driver[target] = ("assign", source)
        self.values = {}
        self.functions = {}

    def source_value(self, key):
        if key not in self.sources:
            generator = random.Random(f"{self.seed}:{key}")
            self.sources[key] = generator.getrandbits(WIDTH)
        return self.sources[key]

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[cell]["outputs"][pin])
        return self.functions[key]

    def value(self, net):
        """The signature of a net, evaluated through its fan-in cone."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                # inputs, and nets that nothing drives
                self.values[current] = self.source_value("net:" + current)
                stack.pop()
                continue
            if driver[0] == "assign":
                source = driver[1]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            index, pin = driver
            cell, instance, pins = self.instances[index]
            info = self.cells.get(cell)
            if info is None:
                # a macro's output
                self.values[current] = self.source_value(f"macro:{instance}/{pin}")
                stack.pop()
                continue
            if info["sequential"]:
                base = self.source_value("reg:" + register_name(instance))
                self.values[current] = (MASK ^ base) if info["outputs"][pin] == "IQN" else base
                stack.pop()
                continue
            missing = [pins[name] for name in info["inputs"] if name in pins and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            variables = {name: self.values[pins[name]] if name in pins else 0 for name in info["inputs"]}
            self.values[current] = eval(self.function(cell, pin), {"MASK": MASK, "v": variables})
            stack.pop()
        return self.values[net]

    def pin_net(self, instance_index, pin):
        return self.instances[instance_index][2].get(pin)
