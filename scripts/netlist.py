# Gate-level netlist reader

import os
import re

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
ESCAPED = re.compile(r"\\(\S+)\s")
RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
CONSTANT = re.compile(r"^(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)$")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        # Expand a declared name into its bit names, most significant first
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        found = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found


def _protect(text):
    # Replace escaped identifiers by plain tokens, so that their dots, brackets and braces cannot be misread
    names = []

    def keep(match):
        names.append(match.group(1))
        return " \x00%d " % (len(names) - 1)

    return ESCAPED.sub(keep, text), names


def _name(token, names):
    token = token.strip()
    if token.startswith("\x00"):
        return names[int(token[1:])]
    return token


def _expression(text, names, module):
    # Turn a connection into a list of bit names, most significant first; constants become '0', '1' or 'x'
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError("unreadable concatenation: %s" % text[:80])
        bits = []
        for part in _split(text[1:-1]):
            bits.extend(_expression(part, names, module))
        return bits
    constant = CONSTANT.match(text.replace(" ", ""))
    if constant:
        width, base, digits = constant.groups()
        digits = digits.replace("_", "")
        if base in "bB":
            value = digits
        elif base in "hH":
            value = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else "xxxx" for d in digits)
        else:
            value = format(int(digits), "b")
        width = int(width) if width else len(value)
        value = value.rjust(width, "0")[-width:]
        return [bit if bit in "01" else "x" for bit in value.lower()]
    parts = text.split()
    if len(parts) == 2 and parts[1].startswith("["):
        text = parts[0] + parts[1]
    elif len(parts) != 1:
        raise NetlistError("unreadable connection: %s" % text[:80])
    select = re.match(r"^(\S+?)\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\]$", text)
    if select and not text.startswith("\x00"):
        base, high, low = select.group(1), int(select.group(2)), select.group(3)
        if low is None:
            return ["%s[%d]" % (base, high)]
        low = int(low)
        step = -1 if high >= low else 1
        return ["%s[%d]" % (base, index) for index in range(high, low + step, step)]
    name = _name(text, names)
    if name == text and module is not None and name in module.ranges:
        return module.bits(name)
    return [name]


def _split(text):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def read(path, modules=None, headers_only=False):
    """Read the modules of a Verilog netlist into a dict by name."""
    if modules is None:
        modules = {}
    if not os.path.isfile(path):
        raise NetlistError("no netlist at %s" % path)
    with open(path, errors="replace") as handle:
        text = COMMENTS.sub(" ", handle.read())
    text = re.sub(r"`[^\n]*", " ", text)
    text, names = _protect(text)
    for body in re.finditer(r"\bmodule\s+(\S+?)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(_name(body.group(1), names))
        header = body.group(2) or ""
        for port in _split(header.strip()[1:-1]) if header else []:
            words = port.replace("\n", " ").split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                direction = words[0]
                declared = RANGE.search(port)
                name = _name(words[-1], names)
                module.directions[name] = direction
                if declared:
                    module.ranges[name] = (int(declared.group(1)), int(declared.group(2)))
            else:
                name = _name(words[-1], names)
            module.ports.append(name)
        statements = body.group(3).split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"):
                declared = RANGE.search(statement)
                rest = RANGE.sub(" ", statement.split(None, 1)[1] if " " in statement else "")
                for word in rest.replace(",", " ").split():
                    if word in ("wire", "reg", "logic", "signed"):
                        continue
                    name = _name(word, names)
                    if declared:
                        module.ranges[name] = (int(declared.group(1)), int(declared.group(2)))
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                continue
            if headers_only:
                continue
            if keyword == "assign":
                left, _, right = statement[6:].partition("=")
                module.assigns.append((left, right))
                continue
            call = re.match(r"^(\S+)\s+(?:#\s*\(.*?\)\s*)?(\S+)\s*\((.*)\)$", statement, re.S)
            if not call:
                continue
            cell, name, connections = call.groups()
            pins = {}
            for connection in _split(connections):
                pin = re.match(r"^\s*\.\s*(\S+?)\s*\((.*)\)\s*$", connection, re.S)
                if pin:
                    pins[_name(pin.group(1), names)] = pin.group(2)
            module.instances.append(Instance(_name(name, names), _name(cell, names), pins))
        # Expand connections once every declaration is known
        for instance in module.instances:
            instance.pins = {pin: _expression(expression, names, module)
                             for pin, expression in instance.pins.items()}
        module.assigns = [(_expression(left, names, module), _expression(right, names, module))
                          for left, right in module.assigns]
        modules[module.name] = module
    return modules


def cell_directions(paths):
    """Pin directions of every cell in the given model files, as {cell: {pin: direction}}."""
    modules = {}
    for path in paths:
        read(path, modules, headers_only=True)
    return {name: module.directions for name, module in modules.items()}


class Flat:
    """One level flattened through the given hierarchical blocks, as single-bit nets with their driver and loads.

    Pins are (instance, pin) pairs; instance names carry their block's instance as a prefix with '/'. A
    boundary bit of a block and an assign each become a buffer of the cell name 'wire', so that a trace walks
    through them like through any buffer.
    """

    def __init__(self, modules, top, directions):
        if top not in modules:
            raise NetlistError("no module %s in the netlist" % top)
        self.top = modules[top]
        self.cells = {}
        self.inputs = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        for bit in self.top.port_bits("input"):
            self.driver[bit] = ("", bit)
            self.ports[bit] = "input"
        for bit in self.top.port_bits("output"):
            self.loads.setdefault(bit, []).append(("", bit))
            self.ports[bit] = "output"
        self._add(modules, self.top, "", directions)

    def _connect(self, net, instance, pin, direction):
        if direction == "output":
            if net in self.driver and self.driver[net][0] != "":
                raise NetlistError("net %s has two drivers, %s and %s/%s" % (net, self.driver[net], instance, pin))
            self.driver[net] = (instance, pin)
        else:
            self.loads.setdefault(net, []).append((instance, pin))

    def _add(self, modules, module, prefix, directions):
        def local(net):
            if net in ("0", "1", "x"):
                return net
            return prefix + net

        for number, (left, right) in enumerate(module.assigns):
            for index, (target, source) in enumerate(zip(left, right)):
                name = "%sassign_%d_%d" % (prefix, number, index)
                self.cells[name] = "wire"
                self.inputs[name] = {"A": local(source)}
                self._connect(local(target), name, "X", "output")
                self._connect(local(source), name, "A", "input")
        for instance in module.instances:
            name = prefix + instance.name
            if instance.cell in modules:
                block = modules[instance.cell]
                inner = name + "/"
                for port, bits in instance.pins.items():
                    direction = block.directions.get(port)
                    ports = block.bits(port)
                    for index, (outer_bit, inner_bit) in enumerate(zip(bits, ports)):
                        wire = "%s/port_%s" % (name, inner_bit)
                        self.cells[wire] = "wire"
                        if direction == "input":
                            self.inputs[wire] = {"A": local(outer_bit)}
                            self._connect(local(outer_bit), wire, "A", "input")
                            self._connect(inner + inner_bit, wire, "X", "output")
                        else:
                            self.inputs[wire] = {"A": inner + inner_bit}
                            self._connect(inner + inner_bit, wire, "A", "input")
                            self._connect(local(outer_bit), wire, "X", "output")
                self._add(modules, block, inner, directions)
                continue
            pins = directions.get(instance.cell)
            if pins is None:
                raise NetlistError("no model of cell %s (instance %s)" % (instance.cell, name))
            self.cells[name] = instance.cell
            connected = {}
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise NetlistError("cell %s has no pin %s (instance %s)" % (instance.cell, pin, name))
                ports = len(bits)
                for index, bit in enumerate(bits):
                    pin_bit = pin if ports == 1 else "%s[%d]" % (pin, ports - 1 - index)
                    net = local(bit)
                    if direction != "output":
                        connected[pin_bit] = net
                    self._connect(net, name, pin_bit, direction)
            self.inputs[name] = connected

    def source(self, instance, pin):
        """The net on an input pin of an instance, or None."""
        return self.inputs.get(instance, {}).get(pin)


def default_cell_models():
    """The kit's Verilog models of the standard cells and SRAMs, which give every pin its direction."""
    root = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    paths = [os.path.join(root, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
    sram = os.path.join(root, "sg13g2_sram", "verilog")
    for size in ("512x32", "512x64", "256x48"):
        paths.append(os.path.join(sram, "RM_IHPSG13_1P_%s_c2_bm_bist.v" % size))
    return paths
