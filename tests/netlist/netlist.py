import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}

TOKEN = re.compile(r"\\(\S+)\s*(\[\d+\])?|([A-Za-z_][\w$]*)\s*(\[\d+\])?|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:[^()]|\{[^}]*\})*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.+)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"}


def net_name(text):
    """Returns one normalized net name for a scalar net or a bit select, or None for anything else."""
    match = TOKEN.fullmatch(text.strip())
    if not match:
        return None
    if match.group(5):
        return match.group(5)
    name = match.group(1) or match.group(3)
    index = match.group(2) or match.group(4) or ""
    return name + index


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(text):
    """Splits a module body at semicolons outside escaped identifiers."""
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            yield "".join(current)
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        yield "".join(current)


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins

    def __repr__(self):
        return f"{self.cell} {self.name}"


class Netlist:
    def __init__(self, path, top=None):
        text = strip_comments(open(path).read())
        modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S)
        if not modules:
            raise ValueError(f"{path}: no module")
        if top is None:
            name, body = modules[-1]
        else:
            found = [body for name, body in modules if name.lstrip("\\") == top]
            if not found:
                raise ValueError(f"{path}: no module {top}")
            name, body = top, found[0]
        self.top = name.lstrip("\\")
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self.drivers = {}
        self.loads = {}
        body = body.partition(";")[2]
        for statement in statements(body):
            self._statement(statement)
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for target, source in self.aliases.items():
            self.drivers.setdefault(target, []).append(("assign", source))
            self.loads.setdefault(source, []).append(("assign", target))

    def _statement(self, statement):
        statement = statement.strip()
        if not statement:
            return
        first = statement.split(None, 1)[0]
        port = PORT.match(statement)
        if port:
            direction, high, low, names = port.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                if high is None:
                    self.ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for index in range(int(low), int(high) + step, step):
                        self.ports[f"{name}[{index}]"] = direction
            return
        assign = ASSIGN.match(statement)
        if assign:
            target, source = assign.groups()
            if target.startswith("{"):
                targets = split_concatenation(target)
                sources = split_concatenation(source)
                if len(targets) != len(sources):
                    return
                pairs = zip(targets, sources)
            else:
                pairs = [(target, source)]
            for target, source in pairs:
                target = net_name(target)
                source = net_name(source)
                if target and source:
                    self.aliases[target] = source
            return
        if first in KEYWORDS:
            return
        instance = INSTANCE.match(statement)
        if not instance:
            return
        cell, name, connections = instance.groups()
        pins = {pin: net_name(expression) for pin, expression in PIN.findall(connections)}
        name = name.lstrip("\\").strip()
        self.instances[name] = Instance(cell, name, pins)

    def driver(self, net):
        """Returns the one driver of a net as (instance, pin), ("assign", source) or ("port", name)."""
        found = list(self.drivers.get(net, []))
        if self.ports.get(net) == "input":
            found.append(("port", net))
        if len(found) != 1:
            return None if not found else ("multiple", found)
        return found[0]


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    parts.append(current)
    return [part.strip() for part in parts]
