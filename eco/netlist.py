# Gate netlists and cell functions for the ECO scripts

import glob
import gzip
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Library:
    """Pin directions of the kit's cells and which of them hold state (slow corner files)"""

    def __init__(self):
        self.cells = {}
        paths = sorted(glob.glob(os.path.join(LIBERTY_DIR, "asap7sc7p5t_*_SS_nldm_*.lib*")))
        paths = [path for path in paths if "FAKE" not in path and "SRAM" not in path]
        if not paths:
            raise SystemExit(f"no Liberty files in {LIBERTY_DIR}")
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = {"inputs": [], "outputs": {}, "sequential": False}
                    self.cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin is not None:
                    cell["outputs"][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell["sequential"] = True


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].rstrip()
    return name


class Module:
    """One module of a flat-per-module gate netlist from Yosys"""

    def __init__(self, name, text):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.aliases = {}
        widths = {}
        for match in re.finditer(r"^\s*(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
            kind, _, msb, lsb, net = match.groups()
            net = clean(net)
            bits = [net] if msb is None else [f"{net}[{index}]" for index in range(int(lsb), int(msb) + 1)]
            widths[net] = bits
            if kind == "input":
                self.inputs += bits
            elif kind == "output":
                self.outputs += bits
        self.widths = widths
        for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.M):
            left, right = self.bits(match.group(1)), self.bits(match.group(2))
            for target, source in zip(left, right):
                self.aliases[target] = source
        body = re.sub(r"^\s*(input|output|wire|inout|assign)\b.*?;", "", text, flags=re.M | re.S)
        for match in re.finditer(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            master, instance, connections = clean(match.group(1)), clean(match.group(2)), match.group(3)
            if master == "module":
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                pins[pin.group(1)] = self.bits(pin.group(2))
            self.cells[instance] = {"master": master, "pins": pins}

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            out = []
            for part in split_concat(expression[1:-1]):
                out += self.bits(part)
            return out
        match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ]+)", expression)
        if match:
            size, base, digits = int(match.group(1)), match.group(2), match.group(3)
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(size))]
        match = re.fullmatch(r"(\\\S+|\w+)\s*\[(\d+):(\d+)\]", expression)
        if match:
            net, msb, lsb = clean(match.group(1)), int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]
        match = re.fullmatch(r"(\\\S+\s|\w+)\s*\[(\d+)\]", expression)
        if match:
            return [f"{clean(match.group(1))}[{match.group(2)}]"]
        net = clean(expression)
        if net in self.widths and len(self.widths[net]) > 1:
            return list(reversed(self.widths[net]))
        return [net]


def split_concat(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char in "{"
        depth -= char in "}"
        current += char
    parts.append(current)
    return [part for part in parts if part.strip()]


def read_modules(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)\s*", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"^module\s+(\\\S+|\w+)\s*\(.*?^endmodule", text, re.S | re.M):
        modules[clean(match.group(1))] = match.group(0)
    return modules


def drivers(module, library):
    """The instance and pin that drive each net of a module"""
    found = {}
    for instance, cell in module.cells.items():
        master = library.cells.get(cell["master"])
        for pin, bits in cell["pins"].items():
            if master is not None and pin in master["outputs"]:
                for bit in bits:
                    found[bit] = (instance, pin)
    return found
