# ============================================================================
# gatesim.py : netlist reader and cell models for gate simulation
# ============================================================================

import glob
import os
import re
import shutil
import subprocess

GATE_DIR   = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(GATE_DIR))

FLAVOURS = ("L", "R", "SL")
GROUPS   = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")

OWN_MODELS = [
    os.path.join(GATE_DIR, "icg_model.v"),
    os.path.join(REPOSITORY, "tb", "macros", "fakeram7_128x64.sv"),
    os.path.join(REPOSITORY, "tb", "macros", "fakeram7_256x32.sv"),
]

BUFFER    = re.compile(r"^(BUF|HB\d)")
INVERTER  = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*$",
                      re.M | re.S)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s(){}]+)?\s*\)")
ASSIGN   = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
PORT     = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
MODULE   = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)


class GateSimError(Exception):
    pass


def plain(name):
    """Instance or net name without Verilog or Tcl escapes."""
    if name.startswith("\\"):
        return name[1:].strip()
    return name.replace("\\", "").strip()


# ---------------------------------------------------------------- tools
def require_tools(*tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        raise GateSimError(f"missing tool: {', '.join(missing)}")


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            raise GateSimError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        raise GateSimError(f"{command[0]} exited with {result.returncode}, see {log_path}")
    with open(log_path) as log:
        return log.read()


# ---------------------------------------------------------------- cell models
def liberty_files(platform):
    files = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            pattern = os.path.join(platform, "lib", "NLDM",
                                   f"asap7sc7p5t_{group}_{flavour}VT_SS_nldm_*.lib*")
            found = sorted(glob.glob(pattern))
            if not found:
                raise GateSimError(f"no Liberty file {pattern}")
            files.append(found[0])
    return files


def build_cell_models(platform, workdir):
    require_tools("yosys")
    models = os.path.join(workdir, "asap7_cells.v")
    commands = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files(platform)]
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(workdir, "cell_models.log"), 600)
    return models


def model_ports(paths):
    ports = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, _, body in MODULE.findall(text):
            inputs, outputs = set(), set()
            for direction, _, _, pin in PORT.findall(body):
                (outputs if direction == "output" else inputs).add(pin)
            ports[name] = (inputs, outputs)
    return ports


def sv_ports(path):
    with open(path) as source:
        text = source.read()
    found = {}
    for name, header in re.findall(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        inputs, outputs = set(), set()
        for direction, pin in re.findall(r"(input|output)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)",
                                         header):
            (outputs if direction == "output" else inputs).add(pin)
        found[name] = (inputs, outputs)
    return found


def all_models(platform, workdir, netlist):
    generated = build_cell_models(platform, workdir)
    ports = model_ports([generated])
    for path in OWN_MODELS:
        if not os.path.isfile(path):
            raise GateSimError(f"missing model file {path}")
        ports.update(sv_ports(path) if path.endswith(".sv") else model_ports([path]))

    # Taps, fill and decaps have no Liberty function and no pins.
    stubs = []
    missing = []
    for cell in sorted(netlist.cells - set(ports)):
        if all(not netlist.instances[name][1] for name in netlist.by_cell[cell]):
            stubs.append(cell)
            ports[cell] = (set(), set())
        else:
            missing.append(cell)
    if missing:
        raise GateSimError(f"no simulation model for {', '.join(missing)}")
    stub_path = os.path.join(workdir, "physical_cells.v")
    with open(stub_path, "w") as stub_file:
        for cell in stubs:
            stub_file.write(f"module {cell} ();\nendmodule\n")
    netlist.cell_ports = ports
    return [generated, stub_path] + OWN_MODELS


# ---------------------------------------------------------------- netlist
class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise GateSimError(f"missing netlist {path}")
        with open(path) as source:
            self.text = source.read()
        if re.search(r"^\s*module\s+\w+\s*\(", self.text, re.M) is None:
            raise GateSimError(f"no module in {path}")

        self.instances = {}
        self.by_cell = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {pin: plain(net) if net else "" for pin, net in PIN.findall(body)}
            if PIN.sub("", body).strip(" \t\n,"):
                raise GateSimError(f"unparsed pin list of {plain(name)} in {path}")
            self.instances[plain(name)] = (cell, pins)
            self.by_cell.setdefault(cell, []).append(plain(name))
        self.cells = set(self.by_cell)
        self.assigns = {plain(left): plain(right) for left, right in ASSIGN.findall(self.text)}

        self.inputs = set()
        for direction, high, low, name in PORT.findall(self.text):
            if direction != "input":
                continue
            if high:
                bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                self.inputs.update(f"{plain(name)}[{bit}]" for bit in bits)
            else:
                self.inputs.add(plain(name))
        self.cell_ports = {}
        self.drivers = None

    def build_drivers(self):
        drivers = {}
        for name, (cell, pins) in self.instances.items():
            outputs = self.cell_ports.get(cell, (set(), set()))[1]
            for pin, net in pins.items():
                if pin in outputs and net and not net.startswith("{"):
                    drivers[net] = (name, pin)
        for left, right in self.assigns.items():
            drivers[left] = ("assign", right)
        self.drivers = drivers

    def trace_back(self, net):
        """Source of a net through buffers, inverters and assigns.

        Returns (kind, name, pin, inversions) where kind is port, instance,
        constant or undriven.
        """
        inversions = 0
        for _ in range(256):
            if net in self.inputs:
                return ("port", net, None, inversions)
            if re.fullmatch(r"\d*'[bh][01]", net):
                return ("constant", net, None, inversions)
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net, None, inversions)
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin = driver
            cell, pins = self.instances[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                if INVERTER.match(cell):
                    inversions += 1
                net = pins.get("A", "")
                continue
            return ("instance", name, pin, inversions)
        return ("loop", net, None, inversions)


# ---------------------------------------------------------------- netlist edits
def instance_block(text, name):
    pattern = re.compile(r"^[ \t]*\w+[ \t]+(?:\\" + re.escape(name) + r" |" + re.escape(name) +
                         r")[ \t]*\(.*?\);", re.M | re.S)
    match = pattern.search(text)
    if match is None:
        raise GateSimError(f"instance {name} not found")
    return match


def pin_net(text, name, pin):
    match = re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", instance_block(text, name).group(0))
    if match is None:
        raise GateSimError(f"pin {pin} of {name} not found")
    return match.group(1)


def set_pin(text, name, pin, net):
    match = instance_block(text, name)
    block, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", lambda _: f".{pin}({net})",
                           match.group(0), count=1)
    if count == 0:
        raise GateSimError(f"pin {pin} of {name} not found")
    return text[:match.start()] + block + text[match.end():]
