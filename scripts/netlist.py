import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUFx|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)\b")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(.*)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){},\s]+)\s*\)")
BIT = re.compile(r"\\\S+\s|[^\s,{}]+")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|[\w$]+)\s*;")
MODULE = re.compile(r"^\s*module\s+(\w+)")


def clean(name):
    return name.strip().lstrip("\\")


class Netlist:
    def __init__(self, path, top=None):
        self.instances = {}
        self.ports = {}
        self.assigns = []
        self.modules = []
        self.top = None
        self._loads = None
        self._read(path, top)

    def _read(self, path, top):
        module = None
        statement = None
        with open(path) as handle:
            for line in handle:
                found = MODULE.match(line)
                if found:
                    module = found.group(1)
                    self.modules.append(module)
                    continue
                if top is not None and module != top:
                    continue
                if statement is not None:
                    statement += line
                    if ");" in line:
                        self._instance(statement)
                        statement = None
                    continue
                found = PORT.match(line)
                if found:
                    direction, high, low, name = found.groups()
                    name = clean(name)
                    if high is None:
                        self.ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                    continue
                found = ASSIGN.match(line)
                if found:
                    self.assigns.append((clean(found.group(1)), clean(found.group(2))))
                    continue
                if line.strip().startswith(("wire", "endmodule", "//", "input", "output")):
                    continue
                found = INSTANCE.match(line)
                if found and found.group(1) not in ("module", "assign", "wire"):
                    statement = line
                    if ");" in line:
                        self._instance(statement)
                        statement = None
        self.top = top if top is not None else (self.modules[-1] if self.modules else None)

    def _instance(self, text):
        found = INSTANCE.match(text.split("\n", 1)[0])
        master, name = found.group(1), clean(found.group(2))
        pins = {}
        for pin, net in CONNECTION.findall(text):
            if net.startswith("{"):
                # concatenations list the most significant bit first
                bits = [clean(bit) for bit in BIT.findall(net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = clean(net)
        self.instances[name] = (master, pins)

    def masters(self):
        return {master for master, _ in self.instances.values()}

    def loads(self):
        if self._loads is not None:
            return self._loads
        table = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    table.setdefault(net, []).append((name, pin))
        for left, right in self.assigns:
            if self.ports.get(left) == "output":
                table.setdefault(right, []).append((None, left))
        self._loads = table
        return table
