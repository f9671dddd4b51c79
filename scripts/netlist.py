# Gate-level netlist reader
import re
import sys


class CheckError(Exception):
    pass


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.data_pins = set()
        self.async_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.area = None

    @property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.sequential:
            return "flop"
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if outputs and all(pin in self.functions for pin in outputs):
            return "logic"
        return "macro"

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error}")
        stack = []
        cell = None
        for line in text.splitlines():
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                name = name.split(",")[0].strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("ff", "latch") and cell:
                    cell.sequential = True
            else:
                match = ATTRIBUTE.match(line)
                if match and cell and stack:
                    key, value = match.groups()
                    pins = [name for kind, name in stack if kind in ("pin", "bus")]
                    kind = stack[-1][0]
                    if pins:
                        pin = re.sub(r"\[.*", "", pins[0])
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function" and kind in ("pin", "bus"):
                            cell.functions[pin] = value
                        elif key == "clock" and value == "true":
                            cell.clock_pins.add(pin)
                    elif key == "area" and kind == "cell":
                        cell.area = float(value)
                    elif key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif kind in ("ff", "latch") and key in ("next_state", "data_in"):
                        cell.data_pins.update(re.findall(r"[A-Za-z_]\w*", value))
                    elif kind in ("ff", "latch") and key in ("clear", "preset"):
                        cell.async_pins.update(re.findall(r"[A-Za-z_]\w*", value))
            opens = line.count("{") - (1 if group else 0)
            stack.extend([("group", "")] * max(opens, 0))
            for _ in range(line.count("}")):
                if stack and stack.pop()[0] == "cell":
                    cell = None
    if not cells:
        raise CheckError(f"no cells read from {' '.join(paths)}")
    return cells


# Structural Verilog

TOKEN = re.compile(r"\\(\S+)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")


class Instance:
    def __init__(self, name, cell, connections):
        self.name = name
        self.cell = cell
        self.connections = connections


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self._parse()
        self._connect()

    def _parse(self):
        try:
            text = open(self.path).read()
        except OSError as error:
            raise CheckError(f"cannot read netlist {self.path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, constant, word, number, symbol = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif constant is not None:
                tokens.append(("const", constant))
            elif word is not None:
                tokens.append(("id", word))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("sym", symbol))
        statements = []
        current = []
        for token in tokens:
            if token == ("sym", ";"):
                statements.append(current)
                current = []
            else:
                current.append(token)
        modules = sum(1 for statement in statements if statement and statement[0] == ("id", "module"))
        if modules != 1:
            raise CheckError(f"{self.path} holds {modules} modules, expected one flat module")
        for statement in statements:
            if not statement or statement[0][1] in ("module", "endmodule"):
                continue
            keyword = statement[0][1]
            if keyword in ("input", "output", "inout", "wire"):
                self._declare(keyword, statement[1:])
            elif keyword == "assign":
                self._assign(statement[1:])
            elif len(statement) > 2 and statement[1][0] == "id" and statement[2] == ("sym", "("):
                self._instance(statement)
            elif keyword == "endmodule":
                continue
            else:
                text = " ".join(value for _kind, value in statement[:8])
                raise CheckError(f"unparsed statement in {self.path}: {text}")

    def _declare(self, keyword, tokens):
        span = None
        if tokens and tokens[0] == ("sym", "["):
            span = (int(tokens[1][1]), int(tokens[3][1]))
            tokens = tokens[5:]
        for kind, value in tokens:
            if kind != "id":
                continue
            if span:
                self.ranges[value] = span
            if keyword != "wire":
                self.ports[value] = keyword

    def _bits(self, tokens):
        bits = []
        position = 0
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "const":
                width, digits = value.split("'")
                base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
                digits = digits.lstrip("sS")[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                width = int(width) if width else 32
                bits.extend(f"const{(number >> index) & 1}" for index in reversed(range(width)))
                position += 1
            elif kind == "id":
                if position + 1 < len(tokens) and tokens[position + 1] == ("sym", "["):
                    high = int(tokens[position + 2][1])
                    if tokens[position + 3] == ("sym", ":"):
                        low = int(tokens[position + 4][1])
                        position += 6
                    else:
                        low = high
                        position += 4
                    step = -1 if high >= low else 1
                    bits.extend(f"{value}[{index}]" for index in range(high, low + step, step))
                elif value in self.ranges:
                    high, low = self.ranges[value]
                    step = -1 if high >= low else 1
                    bits.extend(f"{value}[{index}]" for index in range(high, low + step, step))
                    position += 1
                else:
                    bits.append(value)
                    position += 1
            elif value in "{},":
                position += 1
            else:
                raise CheckError(f"unparsed connection in {self.path}: {' '.join(v for _k, v in tokens)}")
        return bits

    def _assign(self, tokens):
        split = tokens.index(("sym", "="))
        left = self._bits(tokens[:split])
        right = self._bits(tokens[split + 1:])
        if len(left) != len(right):
            raise CheckError(f"assign of unequal widths in {self.path}")
        for target, source in zip(left, right):
            name = f"assign {target}"
            self.instances[name] = Instance(name, "assign", {"A": [source], "X": [target]})

    def _instance(self, statement):
        cell, name = statement[0][1], statement[1][1]
        connections = {}
        tokens = statement[3:-1]
        position = 0
        while position < len(tokens):
            if tokens[position] == ("sym", "."):
                pin = tokens[position + 1][1]
                depth = 0
                start = position + 3
                end = start
                while end < len(tokens):
                    if tokens[end] == ("sym", "("):
                        depth += 1
                    elif tokens[end] == ("sym", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                connections[pin] = self._bits(tokens[start:end])
                position = end + 1
            else:
                position += 1
        if cell not in self.cells:
            raise CheckError(f"instance {name} of {cell}, which no Liberty file given defines")
        self.instances[name] = Instance(name, cell, connections)

    def pin_direction(self, instance, pin):
        if instance.cell == "assign":
            return "output" if pin == "X" else "input"
        direction = self.cells[instance.cell].directions.get(pin)
        if direction is None:
            raise CheckError(f"{instance.name}: pin {pin} unknown to cell {instance.cell}")
        return direction

    def kind(self, instance):
        if instance.cell == "assign":
            return "logic"
        return self.cells[instance.cell].kind

    def _connect(self):
        for port, direction in self.ports.items():
            for bit in self._bits([("id", port)]):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for instance in self.instances.values():
            for pin, bits in instance.connections.items():
                direction = self.pin_direction(instance, pin)
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "output":
                        self.driver[bit] = (instance.name, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append((instance.name, pin_bit))

    def find(self, pattern, cell_kind=None):
        found = [instance for name, instance in self.instances.items() if re.search(pattern, name)]
        if cell_kind:
            found = [instance for instance in found if self.kind(instance) == cell_kind]
        return found


def register_name(name):
    return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", name)).strip()


def report(failures, label):
    if failures:
        for failure in failures:
            print(f"  fail: {failure}")
        print(f"{label}: FAIL ({len(failures)})")
        sys.exit(1)
    print(f"{label}: PASS")
