"""Netlist reading, kit cell models and simulator runs shared by the gate-level checks."""

import glob
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess

PLATFORM = os.environ.get("PLATFORM", "/opt/orfs/flow/platforms/asap7")
MODELS = "models"
ICG_MODELS = os.path.join(MODELS, "asap7_cells.sv")


class CheckError(Exception):
    pass


# ---- netlist text

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)


def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped:
            found.append(("name", escaped + " "))
        elif word:
            found.append(("name", word))
        elif number:
            found.append(("number", number))
        elif other:
            found.append(("symbol", other))
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}       # name: direction
        self.ranges = {}      # name: (msb, lsb) for buses
        self.instances = []   # (cell, name, {pin: [bits, MSB first]})
        self.assigns = []     # (target bit, source bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for name in self.port_order:
            if direction is None or self.ports.get(name) == direction:
                result.extend(self.bits(name))
        return result


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.at = 0
        self.path = path

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self):
        item = self.peek()
        self.at += 1
        return item

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise CheckError(f"{self.path}: expected '{value}', found '{text}' (token {self.at})")

    def skip_statement(self):
        while self.peek()[1] != ";":
            if self.peek()[0] == "end":
                raise CheckError(f"{self.path}: text ends inside a statement")
            self.take()
        self.take()

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            kind, text = self.take()
            if kind == "end":
                raise CheckError(f"{self.path}: unbalanced '{opening}'")
            if text == opening:
                depth += 1
            elif text == closing:
                depth -= 1
                if depth == 0:
                    return


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"1'b{digit}" for digit in format(value, "032b")]
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    if base.lower() == "b":
        bits = list(digits)
    elif base.lower() == "h":
        bits = []
        for digit in digits:
            bits.extend(list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b")))
    elif base.lower() == "o":
        bits = []
        for digit in digits:
            bits.extend(list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b")))
    else:
        bits = list(format(int(digits), "b"))
    if width:
        size = int(width)
        bits = (["0"] * size + bits)[-size:]
    return [f"1'b{bit}" for bit in bits]


def parse_range(reader):
    reader.expect("[")
    msb = int(reader.take()[1])
    reader.expect(":")
    lsb = int(reader.take()[1])
    reader.expect("]")
    return msb, lsb


def parse_expression(reader, module):
    kind, text = reader.peek()
    if text == "{":
        reader.take()
        bits = []
        while True:
            bits.extend(parse_expression(reader, module))
            kind, text = reader.take()
            if text == "}":
                return bits
            if text != ",":
                raise CheckError(f"{reader.path}: bad concatenation near '{text}' in {module.name}")
    if kind == "number":
        reader.take()
        return constant_bits(text)
    if kind == "name":
        reader.take()
        if reader.peek()[1] == "[":
            reader.take()
            first = int(reader.take()[1])
            if reader.peek()[1] == ":":
                reader.take()
                second = int(reader.take()[1])
                reader.expect("]")
                step = -1 if first >= second else 1
                return [f"{text}[{index}]" for index in range(first, second + step, step)]
            reader.expect("]")
            return [f"{text}[{first}]"]
        return module.bits(text)
    raise CheckError(f"{reader.path}: cannot read the expression at '{text}' in {module.name}")


def parse_declaration(reader, module, keyword):
    size = None
    while reader.peek()[1] in ("logic", "wire", "reg", "signed"):
        reader.take()
    if reader.peek()[1] == "[":
        size = parse_range(reader)
    while True:
        kind, name = reader.take()
        if kind != "name":
            raise CheckError(f"{reader.path}: bad declaration in {module.name} near '{name}'")
        if size is not None:
            module.ranges[name] = size
        if keyword in ("input", "output", "inout"):
            module.ports[name] = keyword
            if name not in module.port_order:
                module.port_order.append(name)
        kind, text = reader.take()
        if text == ";":
            return
        if text != ",":
            raise CheckError(f"{reader.path}: bad declaration in {module.name} near '{text}'")


def parse_instance(reader, module, cell):
    if reader.peek()[1] == "#":
        reader.take()
        reader.skip_group("(", ")")
    kind, name = reader.take()
    if kind != "name":
        raise CheckError(f"{reader.path}: bad instance of {cell} in {module.name}")
    reader.expect("(")
    connections = {}
    if reader.peek()[1] == ")":
        reader.take()
    else:
        while True:
            reader.expect(".")
            pin = reader.take()[1]
            reader.expect("(")
            bits = [] if reader.peek()[1] == ")" else parse_expression(reader, module)
            reader.expect(")")
            if bits:
                connections[pin] = bits
            kind, text = reader.take()
            if text == ")":
                break
            if text != ",":
                raise CheckError(f"{reader.path}: bad connection list of {name} in {module.name}")
    reader.expect(";")
    module.instances.append((cell, name, connections))


def parse_module(reader):
    module = Module(reader.take()[1])
    if reader.peek()[1] == "#":
        reader.take()
        reader.skip_group("(", ")")
    if reader.peek()[1] == "(":
        reader.take()
        while reader.peek()[1] != ")":
            kind, text = reader.peek()
            if text in ("input", "output", "inout"):
                reader.take()
                size = None
                while reader.peek()[1] in ("logic", "wire", "reg", "signed"):
                    reader.take()
                if reader.peek()[1] == "[":
                    size = parse_range(reader)
                name = reader.take()[1]
                module.ports[name] = text
                module.port_order.append(name)
                if size is not None:
                    module.ranges[name] = size
            elif kind == "name":
                reader.take()
                module.port_order.append(text)
            else:
                reader.take()
        reader.take()
    reader.expect(";")
    while True:
        kind, text = reader.peek()
        if kind == "end":
            raise CheckError(f"{reader.path}: module {module.name} has no endmodule")
        if text == "endmodule":
            reader.take()
            return module
        if text in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
            reader.take()
            parse_declaration(reader, module, text)
        elif text == "assign":
            reader.take()
            targets = parse_expression(reader, module)
            reader.expect("=")
            sources = parse_expression(reader, module)
            reader.expect(";")
            if len(targets) != len(sources):
                raise CheckError(f"{reader.path}: assign of {len(sources)} bits to {len(targets)} in {module.name}")
            module.assigns.extend(zip(targets, sources))
        elif kind == "name" and (reader.peek(1)[0] == "name" or reader.peek(1)[1] == "#"):
            reader.take()
            parse_instance(reader, module, text)
        else:
            raise CheckError(f"{reader.path}: cannot read '{text}' in module {module.name}")


def read_netlist(path):
    """Modules of a structural netlist by name."""
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} not found")
    reader = Reader(tokens(open(path, errors="replace").read()), path)
    modules = {}
    while reader.peek()[0] != "end":
        kind, text = reader.take()
        if text == "module":
            module = parse_module(reader)
            modules[module.name] = module
        elif text == "`":
            while reader.peek()[0] != "end" and reader.peek()[1] not in ("module",):
                reader.take()
        else:
            raise CheckError(f"{path}: unexpected '{text}' outside a module")
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?([\w$]+(?:\s*,\s*(?!input|output|inout)[\w$]+)*)")


def port_directions(path):
    """{module: {port: direction}} from a model file, old or ANSI style."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    found = {}
    for match in re.finditer(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, re.S):
        pins = {}
        for direction, names in PORT_DECLARATION.findall(match.group(2)):
            for name in re.split(r"\s*,\s*", names.strip()):
                if name and name not in ("logic", "wire", "reg"):
                    pins[name] = direction
        found[match.group(1)] = pins
    return found


# ---- kit cell models

def liberty_files(corner="SS"):
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    files = []
    for vt in ("LVT", "SLVT", "RVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*")))
            if not found:
                raise CheckError(f"no {group} {vt} Liberty at {corner} in {folder}")
            files.append(found[0])
    return files


def cell_models(folder, libraries=None, timeout=600):
    """Functional models of the kit cells, written from Liberty into folder once for each set of files."""
    libraries = libraries or liberty_files()
    for path in libraries:
        if not os.path.isfile(path):
            raise CheckError(f"Liberty file {path} not found")
    key = hashlib.sha256("\n".join(f"{path} {os.path.getmtime(path)}" for path in libraries).encode()).hexdigest()[:16]
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, f"kit_cells_{key}.v")
    if os.path.isfile(target) and os.path.getsize(target) > 0:
        return target
    # Cells whose output has no function (the ICG) are skipped here and come from models/.
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    partial = target + ".partial"
    log = os.path.join(folder, "kit_cells.log")
    status = run([os.environ.get("YOSYS", "yosys"), "-q", "-l", log, "-p", f"{script} write_verilog -noattr {partial}"],
                 log + ".out", timeout, "cell models from Liberty")
    if status != 0 or not os.path.isfile(partial) or "module" not in open(partial).read(4096):
        raise CheckError(f"no cell models were written, see {log}")
    os.replace(partial, target)
    return target


def model_files(netlist_modules, cells_file, folder, own_modules=(), skip=()):
    """Model files for every cell that the netlist modules instantiate, plus stubs for cells without logic."""
    known = {}
    for path in [cells_file, ICG_MODELS] + sorted(glob.glob(os.path.join(MODELS, "fake*.sv"))):
        if not os.path.isfile(path):
            raise CheckError(f"model file {path} not found")
        for name, pins in port_directions(path).items():
            if name in known:
                raise CheckError(f"{name} has models in {known[name][0]} and {path}")
            known[name] = (path, pins)
    used = {}
    for module in netlist_modules:
        for cell, name, connections in module.instances:
            entry = used.setdefault(cell, [0, 0])
            entry[0] += 1
            entry[1] += len(connections)
    missing = []
    stubs = []
    files = set()
    for cell, (count, connected) in sorted(used.items()):
        if cell in own_modules or cell in skip:
            continue
        if cell in known:
            files.add(known[cell][0])
        elif connected == 0:
            stubs.append(cell)
        else:
            missing.append(f"{cell} ({count} instances)")
    if missing:
        raise CheckError("no simulation model for " + ", ".join(missing))
    ordered = [path for path in (cells_file, ICG_MODELS) if path in files]
    ordered += sorted(files - set(ordered))
    if stubs:
        stub_file = os.path.join(folder, "physical_cells.v")
        with open(stub_file, "w") as handle:
            for cell in stubs:
                handle.write(f"module {cell};\nendmodule\n\n")
        ordered.append(stub_file)
    directions = {name: pins for name, (path, pins) in known.items()}
    return ordered, directions


# ---- running a tool

def run(command, log, timeout, what, cwd=None, shell=False, env=None):
    """Exit status of the command; its whole process group is ended when the time runs out."""
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, shell=shell,
                                       env=env, start_new_session=True)
        except FileNotFoundError as error:
            raise CheckError(f"{what}: cannot start {error.filename}")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{what}: no result within {timeout} s, see {log}")


def simulator_command(template, files, top, plusargs):
    """The caller's command template with {files}, {top} and {plusargs} filled in."""
    if not template or "{files}" not in template or "{top}" not in template:
        raise CheckError("the simulator command must hold {files} and {top}, as tools/tools.mk gives it")
    return template.format(files=shlex.quote(files), top=shlex.quote(top), plusargs=" ".join(shlex.quote(arg) for arg in plusargs))


def tail(path, lines=20):
    if not os.path.isfile(path):
        return ""
    return "".join(open(path, errors="replace").readlines()[-lines:])


def read_json(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} not found")
    try:
        return json.load(open(path))
    except ValueError as error:
        raise CheckError(f"{what} {path} cannot be read: {error}")
