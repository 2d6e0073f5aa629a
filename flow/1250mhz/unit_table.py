#!/usr/bin/env python3
"""Setup endpoints of the placed 1.25 GHz trial by unit and stage, and the tables of their worst paths."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

# endpoints.csv rounds slack to 0.1 ps
TOLERANCE = 0.051
BINS = ((None, 0.0, "< 0"), (0.0, 25.0, "0-25"), (25.0, 50.0, "25-50"), (50.0, 100.0, "50-100"),
        (100.0, 200.0, "100-200"), (200.0, None, ">= 200"))
LEVELS = (("iqe_channel", "Partition"), ("iqe_top", "Top, revision A"), ("iqe_top_revb", "Top, revision B"))
RTL_TOP = {"iqe_channel": "iqe_channel", "iqe_top": "iqe_top", "iqe_top_revb": "iqe_top"}


class TableError(Exception):
    pass


# ---- RTL

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.labels = set()
        self.registers = set()


def balanced(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise TableError("unbalanced parentheses in the RTL")


def always_ff_blocks(body):
    for match in re.finditer(r"\balways_ff\s*@\s*\(", body):
        start = balanced(body, match.end() - 1)
        first = re.match(r"\s*begin\b", body[start:])
        if not first:
            yield body[start:body.index(";", start) + 1]
            continue
        depth = 0
        for word in re.finditer(r"\b(begin|end)\b", body[start:]):
            depth += 1 if word.group(1) == "begin" else -1
            if depth == 0:
                yield body[start:start + word.end()]
                break
        else:
            raise TableError("an always_ff block has no end")


def read_rtl(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\bfunction\b.*?\bendfunction\b", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            body = match.group(2)
            for direction, port in re.findall(
                    r"\b(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:signed\s+)?(?:\[[^\]]*\]\s*)*(\w+)", body):
                module.ports[port] = direction
            for instance in re.finditer(
                    r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", body, re.M):
                connections = body[instance.end() - 1:balanced(body, instance.end() - 1)]
                module.instances[instance.group(2)] = (instance.group(1), set(re.findall(r"\.(\w+)\s*\(", connections)))
            module.labels.update(re.findall(r"\bbegin\s*:\s*(\w+)", body))
            for block in always_ff_blocks(body):
                module.registers.update(re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*<=", block))
            modules[module.name] = module
    return modules


def scopes(modules, top):
    """Every instance path below top, with its module, in the netlist's dotted form."""
    found = {"": top}
    pending = [("", top)]
    while pending:
        path, name = pending.pop()
        for instance, (kind, _) in modules[name].instances.items():
            if kind in modules:
                child = f"{path}.{instance}" if path else instance
                found[child] = kind
                pending.append((child, kind))
    return found


# ---- classes

class Rule:
    """One class: endpoints of one kind whose register, pin or start port is named here."""

    def __init__(self, key, unit, label, stage, kind, names, module=None, scope=None, instance=None, child=None,
                 budget=None, reset=False, detail=None):
        self.key = key
        self.unit = unit
        self.label = label
        self.stage = stage
        self.kind = kind
        self.names = tuple(names)
        self.module = module
        self.scope = re.compile(scope) if scope else None
        self.instance = re.compile(instance) if instance else None
        self.child = child
        self.budget = budget
        self.reset = reset
        self.detail = detail

    def matches(self, end, start):
        if self.kind == "scan":
            return end["scan"]
        if end["scan"]:
            return False
        if self.kind == "inputs":
            return start["port"] in self.names
        if start["port"] is not None:
            return False
        if self.kind == "outputs":
            return end["kind"] == "port" and end["name"] in self.names
        if end["module"] != self.module or (self.scope and not self.scope.fullmatch(end["scope"])):
            return False
        if self.kind == "registers":
            return end["kind"] == "register" and end["pin"] == "D" and end["name"] in self.names
        return (end["kind"] == "pin" and self.instance.fullmatch(end["name"]) is not None
                and end["child"] == self.child and end["pin"] in self.names)

    def holds(self, end):
        """Whether the endpoint's register is one that this class names, whatever its pin."""
        return (self.kind == "registers" and end["kind"] == "register" and end["module"] == self.module
                and end["name"] in self.names and (not self.scope or self.scope.fullmatch(end["scope"])))

    def rtl_names(self):
        if self.detail:
            return self.detail
        if self.kind in ("inputs", "outputs"):
            return ", ".join(self.names)
        if self.kind == "pins":
            return f"{self.module}: {self.instance.pattern}/" + ", ".join(self.names)
        return f"{self.module}: " + ", ".join(self.names)


def channel_rules():
    rules = [
        Rule("ports.samples_in", "Ports", "Sample inputs", "P1", "inputs", ["in_tdata", "in_tvalid"], budget=400),
        Rule("ports.angles_in", "Ports", "Angle inputs", "beside P8", "inputs",
             ["pn_cos0", "pn_sin0", "pn_cos1", "pn_sin1"], budget=400),
        Rule("ports.profile_in", "Ports", "Profile select inputs", "L1", "inputs", ["prof_index", "prof_load"],
             budget=400),
        Rule("ports.resets_in", "Ports", "Reset inputs", "-", "inputs", ["rst_dsp_n", "rst_cross_dsp_n"], budget=400,
             reset=True),
        Rule("ports.samples_out", "Ports", "Sample outputs", "P12", "outputs", ["out_tdata", "out_tvalid"], budget=400),
    ]
    channel = [
        ("channel.p1", "Input register", "P1", ["p1_pair", "p1_valid"]),
        ("channel.settings", "Settings copies", "-", ["enable", "format", "delay"]),
        ("channel.flush", "Flush count", "-", ["flush_count"]),
        ("channel.angle", "Angle register", "beside P8", ["cos0", "sin0", "cos1", "sin1"]),
        ("channel.valid", "Valid bits", "P5-P11", ["valid_chain"]),
        ("channel.p12", "Output register", "P12", ["out_tdata", "out_tvalid"]),
    ]
    rules += [Rule(key, "Channel", label, stage, "registers", names, module="iqe_channel")
              for key, label, stage, names in channel]
    rules.append(Rule("channel.gates", "Channel", "Clock gate enables", "-", "pins", ["ENA"], module="iqe_clock_gate",
                      scope=r"u_(path|settings)_gate", instance="u_icg", child="ICGx1_ASAP7_75t_L",
                      detail="iqe_clock_gate (u_path_gate, u_settings_gate): u_icg/ENA"))
    delay_line = [
        ("delay.p2", "Staging and read address", "P2",
         ["stage2_word", "read_addr", "stage2_odd", "stage2_from_memory", "stage2_filled", "stage2_has_history"]),
        ("delay.pointer", "Write pointer and fill count", "-", ["head", "history_size"]),
        ("delay.p3", "Staging copy for lag 0", "P3", ["stage3_word", "stage3_odd", "stage3_from_memory", "stage3_filled"]),
        ("delay.p4", "Memory read and pair assembly", "P4", ["older", "older_valid", "out_pair", "out_valid"]),
    ]
    rules += [Rule(key, "Delay line", label, stage, "registers", names, module="iqe_delay_line")
              for key, label, stage, names in delay_line]
    rules.append(Rule("delay.memory", "Delay line", "Memory ports", "P3", "pins",
                      ["raddr_in", "ren_in", "waddr_in", "wen_in", "wdata_in"], module="iqe_dline_ram",
                      instance="u_regfile", child="fakeregfile_128x64"))
    filter_classes = [
        ("filter.history", "Tap window", "P5", ["history"]),
        ("filter.products", "Partial products", "P5", ["low_pp", "high_pp"]),
        ("filter.trees", "Adder trees (group sums)", "P6", ["low_group", "high_group"]),
        ("filter.rounding", "Rounding", "P7", ["rounded"]),
        ("filter.saturation", "Saturation", "P8", ["result"]),
    ]
    rules += [Rule(key, "Filter", label, stage, "registers", names, module="iqe_wl_filter")
              for key, label, stage, names in filter_classes]
    store = [
        ("store.load", "Load port register", "L1", ["load_held", "load_index"]),
        ("store.control", "Read and write control", "-",
         ["write_pending", "read_valid", "shadow_fresh", "hold_addr", "hold_data"]),
        ("store.shadow", "Memory read into the shadow set", "-", ["shadow"]),
        ("store.active", "Shadow to active swap", "-", ["active0", "active1"]),
    ]
    rules += [Rule(key, "Profile store", label, stage, "registers", names, module="iqe_profile_store")
              for key, label, stage, names in store]
    rules.append(Rule("store.memory", "Profile store", "Memory ports", "-", "pins", ["addr_in", "ce_in", "we_in", "wd_in"],
                      module="iqe_profile_ram", instance="u_macro", child="fakeram_256x128"))
    rules.append(Rule("store.gates", "Profile store", "Clock gate enables", "-", "pins", ["ENA"],
                      module="iqe_clock_gate", scope=r"u_profile_store\.u_\w+_gate", instance="u_icg",
                      child="ICGx1_ASAP7_75t_L", detail="iqe_clock_gate (u_hold_gate, u_shadow_gate, u_active0_gate, "
                      "u_active1_gate): u_icg/ENA"))
    rotator = [
        ("rotator.products", "Partial products", "P9", ["low_pp", "high_pp"]),
        ("rotator.rounding", "Rounding", "P10", ["rounded"]),
        ("rotator.saturation", "Saturation", "P11", ["result"]),
    ]
    rules += [Rule(key, "Rotator", label, stage, "registers", names, module="iqe_rotator")
              for key, label, stage, names in rotator]
    rules += [
        Rule("resets.boundary", "Resets and crossings", "Boundary reset registers", "-", "registers",
             ["dsp_rst_n", "dsp_cross_rst_n"], module="iqe_channel", reset=True),
        Rule("resets.take", "Resets and crossings", "Transfer take and acknowledge", "-", "registers",
             ["req_taken", "ack_toggle"], module="iqe_xfer"),
        Rule("resets.request", "Resets and crossings", "Request synchronizers", "-", "registers", ["stage1", "stage2"],
             module="iqe_sync", scope=r"u_\w+_xfer\.u_sync_\w+",
             detail="iqe_sync (u_sync_req, u_sync_started of both transfers): stage1, stage2"),
        Rule("scan", "Scan", "Scan inputs", "-", "scan", [], detail="SI of every scan flop"),
    ]
    return rules


def top_rules():
    samples = [f"s_axis{channel}_{field}" for channel in range(8) for field in ("tdata", "tvalid")]
    lanes = [f"dac{channel}_{field}" for channel in range(8) for field in ("data", "valid")]
    rules = [
        Rule("ports.samples", "Ports", "Sample inputs", "I1", "inputs", samples, budget=360,
             detail="s_axis0 to s_axis7: tdata, tvalid"),
        Rule("ports.profile", "Ports", "Profile select inputs", "-", "inputs", ["prof_index", "prof_mask", "prof_strobe"],
             budget=440),
        Rule("ports.lanes", "Ports", "DAC lanes", "O3", "outputs", lanes, budget=400,
             detail="dac0 to dac7: data, valid"),
    ]
    for module, unit, key, stages in (("iqe_in_pipe", "Input pipelines", "input", ("I1", "I2", "I3")),
                                      ("iqe_load_pipe", "Load pipelines", "load", ("-", "-", "-")),
                                      ("iqe_out_pipe", "Output pipelines", "output", ("O1", "O2", "O3"))):
        fields = ("index", "load") if module == "iqe_load_pipe" else ("data", "valid")
        for number, stage in enumerate(stages, 1):
            rules.append(Rule(f"{key}.stage{number}", unit, f"Stage {number}", stage, "registers",
                              [f"stage{number}_{field}" for field in fields], module=module))
    pins = [
        ("pins.samples", "Sample inputs", "P1", ["in_tdata", "in_tvalid"]),
        ("pins.angles", "Angle inputs", "beside P8", ["pn_cos0", "pn_sin0", "pn_cos1", "pn_sin1"]),
        ("pins.profile", "Profile select", "L1", ["prof_index", "prof_load"]),
        ("pins.resets", "Resets", "-", ["rst_dsp_n", "rst_cross_dsp_n"]),
    ]
    rules += [Rule(key, "Partition pins", label, stage, "pins", names, module="iqe_top", instance=r"u_channel_\d+",
                   child="iqe_channel", reset=key == "pins.resets",
                   detail="iqe_channel (u_channel_0 to u_channel_7): " + ", ".join(names))
              for key, label, stage, names in pins]
    for number, scope, instances in ((1, r"u_broadcast\.u_b1", "u_b1"),
                                     (2, r"u_broadcast\.u_b2_(north|south)", "u_b2_north, u_b2_south"),
                                     (3, r"u_broadcast\.u_b3_\d+", "u_b3_0 to u_b3_7")):
        rules.append(Rule(f"broadcast.b{number}", "Broadcast", f"Stage B{number}", f"B{number}", "registers",
                          ["angle_out"], module="iqe_angle_stage", scope=scope,
                          detail=f"iqe_angle_stage ({instances}): angle_out"))
    generator = [
        ("generator.settings", "Settings copies (OFF, K, G, NE)", ["offset", "shape", "gain", "noise_enable"]),
        ("generator.noise", "Noise sums (NA, NB)", ["na", "nb"]),
        ("generator.gain", "Gain shift (XA, XB, XA3)", ["xa", "xb", "xa3"]),
        ("generator.u", "Feed-forward term (U)", ["u"]),
        ("generator.y", "Shaping loop (Y)", ["y"]),
        ("generator.ya", "Sample-0 term (YA)", ["ya"]),
        ("generator.offset", "Offset adds (DA, DB, DS, DA6)", ["da", "db", "ds", "da6"]),
        ("generator.acc", "Phase accumulator (ACC)", ["acc"]),
        ("generator.theta", "Phase words (TH)", ["theta"]),
        ("generator.table", "Quarter-wave table", ["cos_magnitude", "sin_magnitude", "quadrant"]),
        ("generator.sign", "Sign of cos and sin", ["cos_signed", "sin_signed"]),
    ]
    rules += [Rule(key, "Generator", label, "-", "registers", names, module="iqe_pn_gen")
              for key, label, names in generator]
    rules.insert(rules.index(next(rule for rule in rules if rule.key == "generator.noise")),
                 Rule("generator.lfsr", "Generator", "Noise sources (LFSR state)", "-", "registers", ["state"],
                      module="iqe_lfsr"))
    rules += [
        Rule("resets.synchronizers", "Resets and crossings", "Reset synchronizers", "-", "registers",
             ["stage1", "stage2"], module="iqe_sync", scope=r"u_reset\.u_sync_\w+", reset=True,
             detail="iqe_sync (u_sync_dsp_on_dsp, u_sync_ring_on_dsp): stage1, stage2"),
        Rule("resets.release", "Resets and crossings", "Release delay", "-", "registers",
             ["dsp_on_dsp_late", "ring_on_dsp_late"], module="iqe_reset_dist", reset=True),
        Rule("resets.distribution", "Resets and crossings", "Reset distribution", "-", "registers",
             ["top_dsp_n", "channel_dsp_n", "channel_cross_dsp_n"], module="iqe_reset_dist", reset=True),
        Rule("resets.take", "Resets and crossings", "Transfer take and acknowledge", "-", "registers",
             ["req_taken", "ack_toggle"], module="iqe_xfer"),
        Rule("resets.request", "Resets and crossings", "Request synchronizers", "-", "registers", ["stage1", "stage2"],
             module="iqe_sync", scope=r"u_ring_master\.u_xfer\.u_sync_\w+",
             detail="iqe_sync (u_sync_req, u_sync_started of the master's transfer): stage1, stage2"),
        Rule("scan", "Scan", "Scan inputs", "-", "scan", [], detail="SI of every scan flop, scan_in of the partitions"),
    ]
    return rules


def rules_of(level):
    return channel_rules() if RTL_TOP[level] == "iqe_channel" else top_rules()


def check_rules(rules, modules, top):
    """Every name of a class must be a port, register or connected pin of the RTL, and no key repeats."""
    paths = scopes(modules, top)
    problems = []
    keys = [rule.key for rule in rules]
    problems += [f"class {key} is defined twice" for key in sorted({key for key in keys if keys.count(key) > 1})]
    for rule in rules:
        if rule.kind == "scan":
            continue
        if rule.kind in ("inputs", "outputs"):
            direction = "input" if rule.kind == "inputs" else "output"
            problems += [f"class {rule.key}: {name} is not an {direction} of {top}" for name in rule.names
                         if modules[top].ports.get(name) != direction]
            continue
        if rule.module not in modules:
            problems.append(f"class {rule.key}: no module {rule.module} in the RTL")
            continue
        if rule.module not in paths.values():
            problems.append(f"class {rule.key}: {rule.module} is not instantiated below {top}")
        if rule.scope and not any(rule.scope.fullmatch(path) and kind == rule.module for path, kind in paths.items()):
            problems.append(f"class {rule.key}: no instance of {rule.module} at {rule.scope.pattern}")
        module = modules[rule.module]
        if rule.kind == "registers":
            problems += [f"class {rule.key}: {name} is not a register of {rule.module}" for name in rule.names
                         if name not in module.registers]
            continue
        instances = [(name, kind, pins) for name, (kind, pins) in module.instances.items()
                     if rule.instance.fullmatch(name) and kind == rule.child]
        if not instances:
            problems.append(f"class {rule.key}: {rule.module} has no {rule.child} named {rule.instance.pattern}")
        for name, kind, pins in instances:
            known = set(modules[kind].ports) if kind in modules else pins
            problems += [f"class {rule.key}: {name} of {rule.module} has no pin {pin}" for pin in rule.names
                         if pin not in known]
    if problems:
        raise TableError("the classes do not agree with the RTL:\n  " + "\n  ".join(problems))


# ---- endpoints

def base_name(text):
    return re.sub(r"(\[\d+\])+$", "", text)


def resolve(modules, top, parts, where):
    """Module of a dotted instance path, through the RTL's instances and generate blocks."""
    module = top
    for part in parts:
        name = base_name(part)
        if name in modules[module].instances and modules[module].instances[name][0] in modules:
            module = modules[module].instances[name][0]
        elif name not in modules[module].labels:
            raise TableError(f"{where}: {module} has no instance or generate block {name} in the RTL")
    return module


def read_endpoint(modules, top, name, kind):
    end = {"kind": None, "module": top, "scope": "", "name": None, "pin": None, "child": None, "scan": False}
    if "/" not in name:
        port = base_name(name)
        if modules[top].ports.get(port) != "output":
            raise TableError(f"{name}: not an output of {top} in the RTL")
        end.update(kind="port", name=port)
        return end
    instance, pin = name.rsplit("/", 1)
    end["pin"] = base_name(pin)
    parts = instance.split(".")
    end["scope"] = ".".join(parts[:-1])
    end["module"] = resolve(modules, top, parts[:-1], name)
    module = modules[end["module"]]
    if kind == "register":
        register = base_name(re.sub(r"\$_[A-Z0-9_]+$", "", parts[-1]))
        if register not in module.registers:
            raise TableError(f"{name}: {register} is not a register of {end['module']} in the RTL")
        end.update(kind="register", name=register, scan=end["pin"] == "SI")
        return end
    if parts[-1] not in module.instances:
        raise TableError(f"{name}: {end['module']} has no instance {parts[-1]} in the RTL")
    child = module.instances[parts[-1]][0]
    end.update(kind="pin", name=parts[-1], child=child, scan=child == "iqe_channel" and end["pin"] == "scan_in")
    return end


def read_start(modules, top, name):
    match = re.fullmatch(r"(\w+)(\[\d+\])?", name)
    if match and modules[top].ports.get(match.group(1)) == "input":
        return {"port": match.group(1)}
    return {"port": None}


def read_csv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def classify(level, endpoints, rtl_paths):
    modules = read_rtl(rtl_paths)
    top = RTL_TOP[level]
    if top not in modules:
        raise TableError(f"no module {top} in the RTL")
    rules = rules_of(level)
    check_rules(rules, modules, top)
    rows = []
    problems = []
    left_out = defaultdict(int)
    for row in endpoints:
        if row["group"] != "clk_dsp":
            left_out[row["group"]] += 1
            continue
        try:
            end = read_endpoint(modules, top, row["endpoint"], row["kind"])
        except TableError as error:
            problems.append(str(error))
            continue
        start = read_start(modules, top, row["startpoint"])
        hits = [rule for rule in rules if rule.matches(end, start)]
        if len(hits) != 1:
            names = ", ".join(rule.key for rule in hits) or "no class"
            problems.append(f"{row['endpoint']} (from {row['startpoint']}): {names}")
            continue
        rows.append((row, hits[0], end))
    if problems:
        raise TableError(f"{len(problems)} endpoint(s) not in exactly one class:\n  " + "\n  ".join(problems[:20]))
    if not rows:
        raise TableError("no clk_dsp endpoint")
    return rules, rows, left_out


def path_requests(level, rows, rules):
    """Worst path to the worst endpoint of each class, from each input group, around the generator's loops,
    and, where a class's worst path starts at a reset register, its worst path from any other start."""
    by_class = defaultdict(list)
    for row, rule, _ in rows:
        by_class[rule.key].append(row)
    resets = set()
    starts = set()
    for row, _, end in rows:
        instance = row["endpoint"].rsplit("/", 1)[0]
        if any(rule.reset and rule.holds(end) for rule in rules):
            resets.add(instance)
        elif end["kind"] == "register" or end["child"] in ("iqe_channel", "fakeram_256x128", "fakeregfile_128x64"):
            starts.add(instance)
    ports = [name for rule in rules if rule.kind == "inputs" for name in rule.names]
    data_starts = " ".join([f"bus:{name}" for name in ports] + [f"cell:{name}" for name in sorted(starts)])

    def cells(key):
        return " ".join(f"cell:{row['endpoint'].rsplit('/', 1)[0]}" for row in by_class[key])

    def pins(key):
        return " ".join(f"{'pin' if '/' in row['endpoint'] else 'port'}:{row['endpoint']}" for row in by_class[key])

    requests = []
    for rule in rules:
        members = by_class.get(rule.key)
        if members:
            worst = min(members, key=lambda row: float(row["slack_ps"]))
            side = "port" if "/" not in worst["endpoint"] else "pin"
            requests.append((f"class:{rule.key}", "-", f"{side}:{worst['endpoint']}", "one"))
            if worst["startpoint"] in resets and not rule.reset and rule.kind != "scan":
                requests.append((f"data:{rule.key}", data_starts, pins(rule.key), "any"))
        if rule.kind == "inputs":
            requests.append((f"ports:{rule.key}", " ".join(f"bus:{name}" for name in rule.names), "-", "one"))
    if RTL_TOP[level] == "iqe_top":
        for key in ("generator.y", "generator.acc"):
            requests.append((f"loop:{key}", cells(key), pins(key), "one"))
    else:
        requests.append(("swap:store.active", cells("store.shadow"), pins("store.active"), "one"))
    return requests


def write_classes(out, level, rules, rows, left_out, requests):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "classes.csv"), "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["endpoint", "startpoint", "slack_ps", "depth", "depth_logic", "unit", "class", "label", "stage"])
        for row, rule, _ in rows:
            writer.writerow([row["endpoint"], row["startpoint"], row["slack_ps"], row["depth"], row["depth_logic"],
                             rule.unit, rule.key, rule.label, rule.stage])
    with open(os.path.join(out, "left_out.csv"), "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["group", "endpoints"])
        writer.writerows(sorted(left_out.items()))
    with open(os.path.join(out, "requests.tsv"), "w") as handle:
        handle.write("# request, from, to, paths needed (one or any)\n")
        for request in requests:
            handle.write("\t".join(request) + "\n")
    classes = len({rule.key for _, rule, _ in rows})
    print(f"{level}: {len(rows)} clk_dsp endpoints in {classes} classes, {len(requests)} path requests; "
          f"left out: " + ", ".join(f"{group} {count}" for group, count in sorted(left_out.items())))


# ---- tables

class Level:
    """Classes, paths and left-out counts of one level, checked."""

    def __init__(self, trial, level, title):
        self.level = level
        self.title = title
        self.rules = rules_of(level)
        folder = os.path.join(trial, level, "units")
        self.classes = read_csv(os.path.join(folder, "classes.csv"))
        self.left_out = {row["group"]: int(row["endpoints"]) for row in read_csv(os.path.join(folder, "left_out.csv"))}
        self.paths = {row["request"]: row for row in read_csv(os.path.join(folder, "paths.csv"))}
        with open(os.path.join(folder, "requests.tsv")) as handle:
            self.requests = [line.split("\t", 1)[0] for line in handle if line.strip() and not line.startswith("#")]
        missing = [name for name in self.requests if name not in self.paths]
        if not self.classes or missing:
            raise TableError(f"{folder}: no classes, or no path row for " + ", ".join(missing[:5]))
        self.members = defaultdict(list)
        for row in self.classes:
            self.members[row["class"]].append(row)
        self.worst = {key: min(rows, key=lambda row: float(row["slack_ps"])) for key, rows in self.members.items()}
        self.check()

    def path(self, request):
        """The request's path, or None where it found none or was not asked."""
        row = self.paths.get(request)
        return row if row is not None and row["startpoint"] != "-" else None

    def check(self):
        """Each path's parts add up to the period, each class's path is its worst endpoint's, and each port
        group's external delay is its budget."""
        problems = []
        for name in self.requests:
            path = self.path(name)
            if path is None:
                if not name.startswith("data:"):
                    problems.append(f"{name}: no path")
                continue
            parts = sum(float(path[field]) for field in ("launch_ps", "external_ps", "cells_ps", "wires_ps", "setup_ps",
                                                         "uncertainty_ps", "slack_ps"))
            if abs(parts - float(path["period_ps"])) > 0.01:
                problems.append(f"{name}: the parts add up to {parts:.3f} ps, not the period {path['period_ps']} ps")
        for key, row in self.worst.items():
            path = self.path(f"class:{key}")
            if path is None:
                problems.append(f"class {key}: no path")
            elif path["endpoint"] != row["endpoint"] or abs(float(path["slack_ps"]) - float(row["slack_ps"])) > TOLERANCE:
                problems.append(f"class {key}: path to {path['endpoint']} at {path['slack_ps']} ps, but the worst "
                                f"endpoint is {row['endpoint']} at {row['slack_ps']} ps")
        for rule in self.rules:
            if rule.budget is None:
                continue
            for request in (f"class:{rule.key}", f"ports:{rule.key}"):
                path = self.path(request)
                if path is not None and abs(float(path["external_ps"]) - rule.budget) > 0.001:
                    problems.append(f"{request}: external delay {path['external_ps']} ps, budget {rule.budget} ps")
        if problems:
            raise TableError(f"{self.level}:\n  " + "\n  ".join(problems))

    def units(self):
        order = []
        for rule in self.rules:
            if rule.unit not in order and any(row["unit"] == rule.unit for row in self.classes):
                order.append(rule.unit)
        return order

    def unit_slacks(self, unit):
        return [float(row["slack_ps"]) for row in self.classes if unit in (None, row["unit"])]


def literal(text):
    return f"``{text}``"


def ps(value):
    return f"{float(value):.1f}"


def simple_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), border]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border, ""]


SPLIT_HEADERS = ["Start", "End", "Depth", "Launch", "External", "Cells", "Wires", "Setup", "Uncertainty", "Slack"]


def split_cells(path):
    external = ps(path["external_ps"]) if float(path["external_ps"]) else "-"
    return [literal(path["startpoint"]), literal(path["endpoint"]), f"{path['depth']} / {path['depth_logic']}",
            ps(path["launch_ps"]), external, ps(path["cells_ps"]), ps(path["wires_ps"]), ps(path["setup_ps"]),
            ps(path["uncertainty_ps"]), ps(path["slack_ps"])]


def describe(path):
    return (f"slack {ps(path['slack_ps'])} ps, depth {path['depth']} / {path['depth_logic']}, "
            f"{path['startpoint']} to {path['endpoint']}")


def bin_counts(values):
    return [sum(1 for value in values if (low is None or value >= low) and (high is None or value < high))
            for low, high, _ in BINS]


def heading(text, mark):
    return [text, mark * len(text), ""]


def tables(trial, out):
    levels = [Level(trial, level, title) for level, title in LEVELS]
    channel, top, top_b = levels
    lines = heading("Setup paths of the 0.8 ns trial by unit and stage", "=")
    summary = []
    lines += [
        "Release 2.2's design was synthesized and placed at 0.8 ns (clk_dsp at 1.25 GHz) as a trial of the",
        "1.25 GHz grade. The figures come from the placed databases at SS in the func mode, with 5% on-chip",
        "variation, 30 ps of setup uncertainty, ideal clocks and placement parasitics. Every clk_dsp setup",
        "endpoint is put into exactly one class by its register or pin in the RTL, or by its start where that",
        "is an input port. The path delay group (the crossings bounded by set_max_delay) and clk_ring are left",
        "out. All times are in ps.",
        "",
    ]

    lines += heading("Classes", "-")
    lines += ["A path that starts at an input port counts in that port's group, whatever register it ends at, so a",
              "class whose registers are loaded from input ports alone has no endpoint of its own. The scan class",
              "holds the SI pins, which the func mode still times although scan_en is held low. Revision B has the",
              "same netlist, and so the same classes, as revision A.", ""]
    body = []
    for level in levels[:2]:
        for rule in level.rules:
            body.append([level.title, rule.unit, rule.label, rule.key, rule.stage, rule.rtl_names(),
                         len(level.members.get(rule.key, []))])
    lines += simple_table(["Level", "Unit", "Class", "Key", "Stage", "RTL names", "Endpoints"], body)
    for level in levels:
        ranked = sorted(level.worst.values(), key=lambda row: float(row["slack_ps"]))[:8]
        empty = [rule.key for rule in level.rules if rule.key not in level.members]
        worst = min(level.classes, key=lambda row: float(row["slack_ps"]))
        summary.append(f"{level.level}: {len(level.classes)} clk_dsp endpoints in {len(level.members)} classes, "
                       f"worst {ps(worst['slack_ps'])} ps ({worst['class']}); classes without an endpoint: "
                       f"{', '.join(empty) or 'none'}; left out: "
                       + ", ".join(f"{group} {count}" for group, count in sorted(level.left_out.items())))
        summary.append(f"{level.level} worst classes: "
                       + ", ".join(f"{row['class']} {ps(row['slack_ps'])}" for row in ranked))

    lines += heading("Worst path of each class", "-")
    lines += ["Depth counts the cells of the path, then those that are neither buffers nor inverters. Launch is the",
              "clock-to-output of the register, memory or partition that starts the path, or the delay of an input",
              "port's driver. External is the port's input or output delay. Setup is the library's setup time at",
              "the register, memory or clock gate, or the setup of the partition's view at its pin. The parts of",
              "each row add up to the 800 ps period.", ""]
    for level in levels[:2]:
        lines += heading(level.title, "~")
        body = [[f"{rule.unit}: {rule.label}", len(level.members[rule.key])] + split_cells(level.path(f"class:{rule.key}"))
                for rule in level.rules if rule.key in level.members]
        lines += simple_table(["Class", "Endpoints"] + SPLIT_HEADERS, body)

    lines += heading(top_b.title, "~")
    lines += ["Each class's worst path in revision B, beside revision A's worst slack.", ""]
    body = []
    for rule in top_b.rules:
        path = top_b.path(f"class:{rule.key}")
        if path is None:
            continue
        slack_a = float(top.worst[rule.key]["slack_ps"])
        body.append([f"{rule.unit}: {rule.label}", len(top_b.members[rule.key]), f"{slack_a:.1f}",
                     ps(path["slack_ps"]), f"{float(path['slack_ps']) - slack_a:+.1f}", literal(path["startpoint"]),
                     literal(path["endpoint"]), f"{path['depth']} / {path['depth_logic']}"])
    lines += simple_table(["Class", "Endpoints", "Slack A", "Slack B", "B - A", "Start", "End", "Depth"], body)

    lines += heading("Classes led by the reset", "-")
    lines += ["The registers with a synchronous reset take it through D, so the fanout of the reset registers ends",
              "in many classes. Where it gives a class its worst path, the worst path from any other start is",
              "given here. A class whose registers are loaded only from the reset and from clk_ring has none.", ""]
    body = []
    for level in levels:
        led = []
        for rule in level.rules:
            if f"data:{rule.key}" not in level.paths:
                continue
            led.append(rule.key)
            path = level.path(f"data:{rule.key}")
            reset_slack = ps(level.path(f"class:{rule.key}")["slack_ps"])
            cells = split_cells(path) if path else ["only the reset"] + ["-"] * (len(SPLIT_HEADERS) - 1)
            body.append([level.title, f"{rule.unit}: {rule.label}", reset_slack] + cells)
        summary.append(f"{level.level}: {len(led)} classes take their worst path from a reset register: "
                       + ", ".join(led))
    lines += simple_table(["Level", "Class", "Reset slack"] + SPLIT_HEADERS, body)

    lines += heading("Port budgets", "-")
    lines += ["An input group's row is its worst path from any of its ports, whichever endpoint that reaches. The",
              "external delay is read from the constraints and is checked against the budget.", ""]
    body = []
    for level in levels:
        for rule in level.rules:
            if rule.budget is None:
                continue
            path = level.path(f"ports:{rule.key}") or level.path(f"class:{rule.key}")
            direction = "inputs" if rule.kind == "inputs" else "outputs"
            body.append([level.title, rule.label, rule.budget] + split_cells(path))
            summary.append(f"{level.level} {rule.key} ({direction}, {rule.budget} ps): {describe(path)}")
    lines += simple_table(["Level", "Group", "Budget"] + SPLIT_HEADERS, body)

    lines += heading("Generator and broadcast", "-")
    lines += ["The loops are the worst paths from a loop register to a loop register. Where a stage's worst path",
              "starts at a reset register, its worst path from any other start follows it.", ""]
    body = []
    for level, revision in ((top, "A"), (top_b, "B")):
        named = [("loop:generator.y", "Shaping loop, Y to Y"), ("loop:generator.acc", "Accumulator, ACC to ACC")]
        for rule in level.rules:
            if rule.unit == "Generator":
                named += [(f"class:{rule.key}", rule.label), (f"data:{rule.key}", f"{rule.label}, not from a reset")]
        named += [(f"class:{rule.key}", f"{rule.unit}: {rule.label}") for rule in level.rules
                  if rule.unit == "Broadcast" or rule.key == "pins.angles"]
        for request, label in named:
            path = level.path(request)
            if path is None:
                continue
            body.append([revision, label] + split_cells(path))
            if request.startswith("loop:") or request in ("class:generator.u", "class:generator.ya",
                                                          "class:generator.offset", "class:generator.theta",
                                                          "class:generator.table", "class:generator.sign",
                                                          "class:broadcast.b3", "class:pins.angles"):
                summary.append(f"{level.level} {label}: {describe(path)}")
    lines += simple_table(["Top", "Path"] + SPLIT_HEADERS, body)

    path = channel.path("swap:store.active")
    if path is None:
        raise TableError("iqe_channel: no path of the shadow to active swap")
    lines += heading("Profile store swap", "-")
    lines += ["The swap's worst path from the shadow set itself, beside the class's worst path from the reset.", ""]
    lines += simple_table(["Path"] + SPLIT_HEADERS,
                          [["Shadow set to active sets"] + split_cells(path),
                           ["Any start to active sets"] + split_cells(channel.path("class:store.active"))])
    summary.append(f"iqe_channel shadow to active swap: {describe(path)}")

    lines += heading("Endpoint slack by unit", "-")
    lines += ["The number of endpoints in each slack bin, and each unit's worst slack.", ""]
    body = []
    for level in levels:
        for unit in level.units() + [None]:
            slacks = level.unit_slacks(unit)
            body.append([level.title, unit or "All"] + bin_counts(slacks) + [f"{min(slacks):.1f}"])
            if unit is not None:
                summary.append(f"{level.level} {unit}: {len(slacks)} endpoints, worst {min(slacks):.1f} ps; bins "
                               + ", ".join(f"{label}: {count}" for (_, _, label), count in zip(BINS, bin_counts(slacks))))
    lines += simple_table(["Level", "Unit"] + [label for _, _, label in BINS] + ["Worst"], body)

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "tables.rst"), "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    with open(os.path.join(out, "results.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("classify", help="class every clk_dsp endpoint of one level and write the path requests")
    first.add_argument("--level", required=True, choices=sorted(RTL_TOP))
    first.add_argument("--endpoints", required=True, help="the level's timing/endpoints.csv")
    first.add_argument("--rtl", nargs="+", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("tables", help="check the paths of all levels and write tables.rst and results.txt")
    second.add_argument("--trial", required=True, help="folder of the three levels")
    second.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "classify":
            rules, rows, left_out = classify(args.level, read_csv(args.endpoints), args.rtl)
            write_classes(args.out, args.level, rules, rows, left_out, path_requests(args.level, rows, rules))
        else:
            tables(args.trial, args.out)
    except (OSError, KeyError, ValueError, TableError) as error:
        print(f"unit_table: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
