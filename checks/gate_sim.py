"""Netlist reading, cell models and tool runs for the gate-level checks."""

import glob
import os
import re
import shutil
import subprocess
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
MACRO_MODELS = [
    os.path.join(ROOT, "rtl", "models", "fakeregfile_64x64.v"),
    os.path.join(ROOT, "rtl", "models", "fakeregfile_128x64.v"),
]
LIBRARY_FAMILIES = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Statements of the netlists that OpenROAD writes
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)


class CheckError(Exception):
    pass


class Module:
    def __init__(self, name, ports, body):
        self.name = name
        self.ports = ports
        self.body = body

    def instances(self):
        """Yield (cell, name, {pin: net text}) for every instance statement."""
        for statement in self.body.split(";"):
            match = INSTANCE.match(statement)
            if not match:
                continue
            cell, name, pins = match.groups()
            if cell in ("wire", "input", "output", "inout", "assign", "reg", "tri"):
                continue
            connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
            yield cell, plain_name(name), connections


def plain_name(name):
    """An instance name without the escapes of Verilog and of the chain lists."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
        name, _, body = match.groups()
        ports = {}
        for direction, msb, lsb, port in PORT.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[port] = (direction, width)
        modules[name] = Module(name, ports, body)
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


def cell_types(modules):
    """Cell name -> whether some instance connects a pin, over all modules."""
    types = {}
    for module in modules.values():
        for cell, _, connections in module.instances():
            if cell in modules:
                continue
            types[cell] = types.get(cell, False) or any(connections.values())
    return types


def require_tools(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            raise CheckError(f"missing tool {tool}")


def run(command, log_path, timeout, cwd=None):
    """Run a tool with its output in log_path, and fail on a non-zero exit or a time-out."""
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_path}:\n  " + "\n  ".join(tail))
    return time.time() - start


def library_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for family in LIBRARY_FAMILIES:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{family}_{threshold}_TT_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no {family} {threshold} TT Liberty file in {directory}")
            files.append(found[-1])
    return files


def library_models(model_dir, timeout):
    """Verilog models of the kit's cells from its TT Liberty files, made once by yosys."""
    os.makedirs(model_dir, exist_ok=True)
    target = os.path.join(model_dir, "asap7_cells.v")
    sources = library_files()
    newest = max(os.path.getmtime(path) for path in sources + [os.path.abspath(__file__)])
    if os.path.isfile(target) and os.path.getmtime(target) > newest:
        return target
    require_tools("yosys")

    # The clock gates have a statetable and no function, so yosys leaves them
    # out. Checks that run side by side each write their own copy and rename
    # it into place.
    stem = os.path.join(model_dir, f"asap7_cells_{os.getpid()}")
    commands = [f"read_liberty -ignore_miss_func {path}" for path in sources]
    commands.append(f"write_verilog -noattr {stem}.yosys.v")
    with open(f"{stem}.ys", "w") as handle:
        handle.write("\n".join(commands) + "\n")
    run(["yosys", "-q", "-s", f"{stem}.ys"], f"{stem}.log", timeout)
    with open(f"{stem}.yosys.v") as handle:
        text = handle.read()
    with open(f"{stem}.v", "w") as handle:
        handle.write("// Generated by checks/gate_sim.py with yosys read_liberty from the ASAP7 TT Liberty files\n")
        handle.write(text)
    os.replace(f"{stem}.v", target)
    for suffix in (".yosys.v", ".ys", ".log"):
        os.remove(stem + suffix)
    return target


def model_names(path):
    with open(path) as handle:
        return set(re.findall(r"^module\s+([\w$]+)", handle.read(), re.M))


def extra_models(types, known, path):
    """Models for the netlists' cells that the Liberty route leaves out."""
    lines = ["// Generated by checks/gate_sim.py: clock gates and physical-only cells"]
    missing = []
    for cell in sorted(types):
        if cell in known:
            continue
        if re.match(r"^ICGx\w+_ASAP7_75t_\w+$", cell):
            lines += icg_model(cell)
        elif PHYSICAL_CELLS.match(cell) and not types[cell]:
            lines += [f"module {cell};", "endmodule", ""]
        else:
            missing.append(cell)
    if missing:
        raise CheckError("no model for cells " + " ".join(missing))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def icg_model(cell):
    # Statetable of the kit's ICG: the latch is open while CLK is low, SE
    # opens the gate as ENA does.
    return [
        f"module {cell} (CLK, ENA, SE, GCLK);",
        "  input CLK;",
        "  input ENA;",
        "  input SE;",
        "  output GCLK;",
        "  reg enable_latched;",
        "  always @(CLK or ENA or SE)",
        "    if (!CLK)",
        "      enable_latched = ENA | SE;",
        "  assign GCLK = CLK & enable_latched;",
        "endmodule",
        "",
    ]


def port_bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


def partition_instances(top):
    """Names of the top's mpa_part instances, by partition number."""
    instances = {}
    for cell, name, _ in top.instances():
        if cell == "mpa_part":
            match = re.fullmatch(r"u_part(\d+)", name)
            if not match:
                raise CheckError(f"mpa_part instance {name} is not named u_part<p>")
            instances[int(match.group(1))] = name
    if not instances or sorted(instances) != list(range(len(instances))):
        raise CheckError("the top's partition instances are not u_part0 to u_part<P-1>")
    return instances


def dut_instance(module, values, path):
    """Instance of module with every port by name: values[port] is a net or a constant, outputs
    not in values stay open, inputs not in values are tied low."""
    lines = [f"{module.name} dut ("]
    connections = []
    for port, (direction, width) in module.ports.items():
        if port in values:
            connections.append(f"    .{port}({values[port]})")
        elif direction == "input":
            connections.append(f"    .{port}({width}'b0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("// Generated by the gate-level checks in checks/\n")
        handle.write("\n".join(lines) + "\n")
