"""Structural Verilog netlist reader"""

import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?({IDENTIFIER})\s*$", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+(?:#\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")
ASSIGN = re.compile(rf"^assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
BIT = re.compile(r"^(.*)\[(\d+)\]$")
SLICE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")
CONSTANT = re.compile(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, port):
        width = self.widths.get(port)
        if width is None:
            return [port]
        return [f"{port}[{bit}]" for bit in range(width)]


def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [statement.strip() for statement in text.split(";") if statement.strip()]


def expand(expression, widths):
    """Bits of a connection expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    found = CONSTANT.match(expression)
    if found:
        width, base, digits = int(found.group(1)), found.group(2), found.group(3).replace("_", "")
        if base == "h":
            digits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit.lower()}" for digit in digits]
    name = clean(expression)
    found = SLICE.match(name)
    if found and not expression.startswith("\\"):
        base, high, low = found.group(1), int(found.group(2)), int(found.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if name in widths:
        return [f"{name}[{bit}]" for bit in range(widths[name] - 1, -1, -1)]
    return [name]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    escaped = False
    for character in text:
        if escaped:
            current += character
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        elif character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        current += character
    if current.strip():
        parts.append(current)
    return parts


def parse_connections(body):
    connections = {}
    position = 0
    while True:
        found = CONNECTION.search(body, position)
        if not found:
            break
        depth = 1
        index = found.end()
        escaped = False
        while depth and index < len(body):
            character = body[index]
            if escaped:
                escaped = not character.isspace()
            elif character == "\\":
                escaped = True
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        connections[found.group(1)] = body[found.end():index - 1]
        position = index
    return connections


def read(paths):
    """Modules of one or more netlist files, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            module = Module(found.group(1))
            for statement in split_statements(found.group(3)):
                declared = DECLARATION.match(statement)
                if declared:
                    kind, high, low, name = declared.groups()
                    name = clean(name)
                    if kind != "wire":
                        module.ports[name] = kind
                    if high is not None:
                        module.widths[name] = abs(int(high) - int(low)) + 1
                    continue
                assigned = ASSIGN.match(statement)
                if assigned:
                    left = expand(assigned.group(1), module.widths)
                    right = expand(assigned.group(2), module.widths)
                    module.assigns.extend(zip(left, right))
                    continue
                instance = INSTANCE.match(statement)
                if instance:
                    master, name, body = instance.groups()
                    module.instances[clean(name)] = (clean(master), parse_connections(body))
            modules[module.name] = module
    return modules


def cell_outputs(paths):
    """Output pins of each cell model in Verilog model files."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = found.groups()
            pins = set(re.findall(r"\boutput\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)", header + ";" + body))
            outputs[name] = {pin.strip() for group in pins for pin in group.split(",")}
    return outputs


def bit_connections(module, connections, widths):
    """Pin bit to net bit of one instance, with each bus pin given its width."""
    pins = {}
    for pin, expression in connections.items():
        bits = expand(expression, module.widths)
        width = widths.get(pin)
        if width is None and len(bits) > 1:
            width = len(bits)
        if width is None:
            pins[pin] = bits[0] if bits else None
            continue
        for offset, net in enumerate(bits):
            pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
    return pins
