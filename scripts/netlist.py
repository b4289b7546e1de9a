"""Readers for the layout tool's DEF and the flat gate netlists that it writes."""

import re


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    start = text.find(f"\n{section} ")
    end = text.find(f"\nEND {section}")
    if start < 0 or end < 0:
        raise ValueError(f"no {section} section")
    return text[start:end].split(";")[1:]


class Def:
    """Components, pins and signal nets of one DEF."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        if not match:
            raise ValueError(f"{path}: no DESIGN line")
        self.path = path
        self.design = match.group(1)
        self.masters = {}
        for statement in statements(text, "COMPONENTS"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if match:
                self.masters[unescape(match.group(1))] = match.group(2)
        self.nets = {}
        self.net_of = {}
        for statement in statements(text, "NETS"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                if statement.strip():
                    raise ValueError(f"{path}: cannot read the net '{statement.strip()[:60]}'")
                continue
            net = unescape(match.group(1))
            pins = [(unescape(inst), unescape(pin))
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
            self.nets[net] = pins
            for pin in pins:
                self.net_of[pin] = net


class Netlist:
    """Ports and cell instances of one module of a flat gate netlist."""

    def __init__(self, path, module=None):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = {}
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
        if not modules:
            raise ValueError(f"{path}: no module")
        if module is None:
            module = list(modules)[-1]
        if module not in modules:
            raise ValueError(f"{path}: no module {module}")
        self.path = path
        self.name = module
        self.modules = list(modules)
        body = modules[module]

        self.ports = {}
        for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
            width = 1
            if match.group(2):
                width = abs(int(match.group(3)) - int(match.group(4))) + 1
            for name in match.group(5).split(","):
                self.ports[name.strip()] = (match.group(1), width)

        self.instances = {}
        self.assigns = []
        statement_pattern = re.compile(
            r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\)\s*;", re.S)
        # the first statement is the port list
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|reg|tri|supply[01])\b", statement):
                continue
            statement += ";"
            if statement.startswith("assign "):
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+?)\s*;", statement, re.S)
                if not match:
                    raise ValueError(f"{path}: cannot read '{statement[:60]}'")
                self.assigns.append((match.group(1).strip(), match.group(2).strip()))
                continue
            match = statement_pattern.match(statement)
            if not match:
                raise ValueError(f"{path}: cannot read '{statement[:60]}'")
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", match.group(3), re.S):
                nets = nets.strip()
                if nets.startswith("{"):
                    pins[pin] = [part.strip() for part in split_concat(nets[1:-1])]
                elif nets:
                    pins[pin] = [nets]
            self.instances[match.group(2)] = (match.group(1), pins)


def split_concat(text):
    """Split the inside of {a, b, c}, leaving escaped names whole."""
    parts = []
    current = ""
    escaped = False
    for char in text:
        if escaped:
            current += char
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current += char
        elif char == ",":
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def net_key(name):
    """One spelling for a net however the netlist writes it."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")
