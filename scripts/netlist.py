# ----------------------------------------------------------------------------
# netlist.py : flat gate-level netlist reader and tracing
# ----------------------------------------------------------------------------
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
STDCELL_LIB = os.path.join(KIT, "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_NAME = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SRAM_LIB = os.path.join(KIT, "libs.ref/sg13g2_sram/lib", SRAM_NAME + "_slow_1p08V_125C.lib")
SRAM_MODELS = [os.path.join(KIT, "libs.ref/sg13g2_sram/verilog", name)
               for name in (SRAM_NAME + ".v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]

# Cells that pass a clock or a scan bit through unchanged, or inverted.
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate4sd[123])_")
INVERTERS = re.compile(r"^sg13g2_inv_")
CLOCK_GATES = re.compile(r"^sg13g2_(s?lgcp)_")


def build_folder():
    return os.environ.get("BUILD", "build")


def fail(name, message):
    print(f"FAIL  {name}: {message}")
    sys.exit(1)


def need(name, *paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail(name, "missing input " + ", ".join(missing))


# ============================================================================
# Liberty pin directions
# ============================================================================
def pin_directions(*liberty_files):
    directions = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                    pin = None
    return directions


# ============================================================================
# Netlist
# ============================================================================
def _name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin: net}
        self.ports = {}          # port -> direction
        self.driver = {}         # net -> (instance, pin) or ("<port>", name)
        self.loads = {}          # net -> [(instance, pin)]
        self.alias = {}
        self._read(path, directions)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def _read(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)

        text = re.sub(r"\bendmodule\b", ";", text)

        assigns = []
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("module", "wire", "reg", "supply0", "supply1"):
                continue
            if head in ("input", "output", "inout"):
                found = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                for port in found.group(5).split(","):
                    port = _name(port)
                    if not port:
                        continue
                    if found.group(2):
                        high, low = int(found.group(3)), int(found.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{port}[{bit}]"] = found.group(1)
                    else:
                        self.ports[port] = found.group(1)
                continue
            if head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                assigns.append((_name(left), _name(right)))
                continue
            found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                continue
            master, instance, body = found.group(1), _name(found.group(2)), found.group(3)
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()])*?)\s*\)", body):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    items = [_name(item) for item in value.strip("{} \n").split(",")]
                    for index, item in enumerate(reversed(items)):
                        connections[f"{pin}[{index}]"] = item
                else:
                    connections[pin] = _name(value)
            self.cells[instance] = master
            self.pins[instance] = connections

        # assign left = right: the right-hand net drives the left
        for left, right in assigns:
            if left in self.ports and self.ports[left] == "output" and right not in self.ports:
                self.alias[right] = left
            else:
                self.alias[left] = right

        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[self.net(port)] = ("<port>", port)
            else:
                self.loads.setdefault(self.net(port), []).append(("<port>", port))
        for instance, connections in self.pins.items():
            cell_pins = directions.get(self.cells[instance], {})
            for pin, net in connections.items():
                net = self.net(net)
                connections[pin] = net
                base = pin.split("[")[0]
                direction = cell_pins.get(pin, cell_pins.get(base, "input"))
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def is_master(self, instance, pattern):
        return bool(pattern.match(self.cells.get(instance, "")))

    def clock_root(self, instance, pin="CLK", clocks=("clk", "pclk"), depth=0):
        """Clock port that reaches a pin, and the clock gates on the way.

        Through any other logic the clock is followed by whichever input
        leads to a clock port, so a clock gated by plain logic still finds
        its root but no gate.
        """
        net = self.pins[instance].get(pin)
        gates = []
        for _ in range(200):
            source = self.driver.get(net) if net is not None else None
            if source is None:
                return None, gates
            cell, out_pin = source
            if cell == "<port>":
                return out_pin, gates
            if self.is_master(cell, CLOCK_GATES):
                gates.append(cell)
                net = self.pins[cell].get("CLK")
            elif self.is_master(cell, BUFFERS) or self.is_master(cell, INVERTERS):
                net = self.pins[cell].get("A")
            else:
                if depth < 4:
                    for input_pin in self.pins[cell]:
                        if input_pin == out_pin:
                            continue
                        root, more = self.clock_root(cell, input_pin, clocks, depth + 1)
                        if root in clocks:
                            return root, gates + more
                return "logic:" + cell, gates
        return None, gates


def simulation_copy(path, copy, dots=False):
    """The netlist with every instance that shares a net's name renamed.

    OpenROAD names some buffers after their nets, and Verilator refuses an
    instance and a variable of one name. With dots, a dot inside an escaped
    name becomes a bar, since Verilator's trace takes it for a scope.
    """
    with open(path) as handle:
        text = handle.read()
    if dots:
        text = re.sub(r"\\\S+", lambda found: found.group(0).replace(".", "|"), text)
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
    declaration = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+|[A-Za-z_]\w*)(\s*\()", re.M)
    renamed = declaration.sub(
        lambda found: found.group(1) + (found.group(2) + "_cell" if found.group(2) in wires else found.group(2)) + found.group(3),
        text)
    with open(copy, "w") as handle:
        handle.write(renamed)
    return copy
