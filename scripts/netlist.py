"""Reader of flat structural Verilog netlists, one bit a net."""

import re

STATEMENT_END = re.compile(r";\s*$")
RANGE = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+?)\s*$", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


# Split a connection into its bits, most significant first
def expand(text, widths):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    if re.match(r"^\d+'[bh]", text):
        size, value = text.split("'")
        base = 2 if value[0] == "b" else 16
        number = int(value[1:], base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
    match = re.match(r"^(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]$", text)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    match = re.match(r"^(\\\S+|[\w$]+)\s*\[(\d+)\]$", text)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    if text in widths and widths[text] is not None:
        high, low = widths[text]
        step = -1 if high >= low else 1
        return [f"{text}[{bit}]" for bit in range(high, low + step, step)]
    return [text]


# Split at commas outside braces, with escaped names taken whole
def split_top(text):
    parts, depth, current, index = [], 0, [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append("".join(current))
            current = []
            index += 1
            continue
        current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


# Read the pin connections of an instance
def connections(text):
    pins = {}
    index = 0
    while True:
        index = text.find(".", index)
        if index < 0:
            return pins
        open_at = text.find("(", index)
        pin = text[index + 1:open_at].strip()
        depth, cursor = 1, open_at + 1
        while depth:
            char = text[cursor]
            if char == "\\":
                while not text[cursor].isspace():
                    cursor += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            cursor += 1
        pins[pin] = text[open_at + 1:cursor - 1]
        index = cursor


def read(path, skip=re.compile(r"^(FILLER|TAPCELL|DECAP)")):
    modules = {}
    module = None
    buffer = []
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            if stripped == "endmodule":
                module = None
                continue
            buffer.append(line)
            if not STATEMENT_END.search(line):
                continue
            statement = "".join(buffer).strip()[:-1]
            buffer = []
            if statement.startswith("module "):
                name = statement.split()[1].split("(")[0]
                module = modules[name] = Module(name)
                continue
            match = RANGE.match(statement)
            if match:
                kind = match.group(1)
                width = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
                for name in match.group(5).split(","):
                    name = name.strip()
                    module.widths[name] = width
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            if statement.startswith("assign "):
                left, right = statement[len("assign "):].split("=", 1)
                module.instances.append(("assign", f"assign_{len(module.instances)}",
                                         {"Y": left.strip(), "A": right.strip()}))
                continue
            head, _, rest = statement.partition("(")
            words = head.split()
            if len(words) != 2:
                raise ValueError(f"{path}: cannot read statement: {statement[:120]}")
            master, name = words
            if skip.match(master):
                continue
            module.instances.append((master, name, connections("(" + rest)))
    for module in modules.values():
        module.instances = [(master, name, {pin: expand(text, module.widths) for pin, text in pins.items()})
                            for master, name, pins in module.instances]
    return modules
