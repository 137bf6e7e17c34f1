import argparse
import collections
import csv
import glob
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "gates"))
import netlist

TRACKER = "u_tracker"
ENTRY = re.compile(r"^u_tracker\.entry\[(\d+)\]\.(\w+?)(\[\d+\])?$")

# where each and-or reduction of the tracker ends, by register name
READOUT = [
    (r"u_tracker\.(\w+)_found_status(\d)(\[\d+\])?$", r"\1 status\2"),
    (r"u_tracker\.(\w+)_found_(snooped|error)(\[\d+\])?$", r"\1 \2"),
    (r"u_tracker\.(\w+)_found(\[\d+\])?$", r"\1 done"),
    (r"u_tracker\.timeout_event$", "sweep fire"),
    (r"u_tracker\.timeout_allocated$", "sweep mark"),
    (r"u_sched\.stage_live\[(\d)\]$", r"lane\1 repeat"),
    (r"u_regs\.error_valid\[(\d)\]$", r"lane\1 repeat"),
    (r"u_sched\.stage_ready\[(\d)\]$", r"lane\1 ready"),
    (r"u_sched\.beat2_bogus$", "pull snooped"),
    (r"u_sched\.beat2_poison$", "pull poison"),
]

# tracker logic that neither holds nor reads entry state, by the registers that it feeds
REST = {
    "sweep": ("sweep pointer", "fan-out reaches only sweep_* registers"),
    "tick": ("aging tick", "fan-out reaches only tick* registers"),
    "group": ("group clock gate enables", "fan-out reaches only the group clock gates"),
    "outputs": ("group join and outputs", "fan-in from tracker registers only, fan-out leaves the unit"),
}

# staged line data outside the srams
LINE_GROUPS = [
    ("write slots", "u_write", re.compile(r"^u_write\.(slot_slice\.)?slot[01]_")),
    ("write data", "u_lines", re.compile(r"^u_lines\.slice\.wdata$")),
    ("read data", "u_lines", re.compile(r"^u_lines\.slice\.rdata[01]?$")),
    ("d2h queue", "u_sched", re.compile(r"^u_sched\.queue\.beat_")),
]

# statements of a flat netlist, escaped names replaced by \x01
IDENTIFIER = r"(?:\x01|[A-Za-z_][\w$]*)"
NET = r"(?:" + IDENTIFIER + r"(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"
EXPRESSION = r"(?:" + NET + r"|\{\s*" + NET + r"(?:\s*,\s*" + NET + r")*\s*\})"
CONNECTION = r"\.[\w$]+\s*\(\s*(?:" + EXPRESSION + r")?\s*\)"
STATEMENTS = [
    ("module", r"module\s+" + IDENTIFIER + r"\s*\(\s*(?:" + IDENTIFIER + r"(?:\s*,\s*" + IDENTIFIER + r")*)?\s*\)"),
    ("port", r"(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?" + IDENTIFIER),
    ("wire", r"wire\s+(?:\[\d+:\d+\]\s+)?" + IDENTIFIER),
    ("assign", r"assign\s+" + NET + r"\s*=\s*" + NET),
    ("instance",
     IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\(\s*(?:" + CONNECTION + r"(?:\s*,\s*" + CONNECTION + r")*)?\s*\)"),
]
STATEMENTS = [(kind, re.compile(pattern + "$")) for kind, pattern in STATEMENTS]
CONSTANT = re.compile(r"^\d+'[bBhHdD]")


class Failure(Exception):
    pass


def check_text(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\\\S+", "\x01", text)
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        raise Failure(f"{path}: the netlist does not end with endmodule")
    counts = collections.Counter()
    line = 1
    for statement in statements[:-1]:
        body = statement.strip()
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        if body.startswith("endmodule"):
            raise Failure(f"{path}:{start}: more than one module, the netlist must be flat")
        kind = next((kind for kind, pattern in STATEMENTS if pattern.match(body)), None)
        if kind is None:
            raise Failure(f"{path}:{start}: cannot read the statement '{' '.join(body.split())[:80]}'")
        counts[kind] += 1
        if kind != "instance":
            continue
        for value in re.findall(r"\.[\w$]+\s*\(\s*([^()]*?)\s*\)", body):
            if value.startswith("{"):
                counts["connections"] += len([part for part in value[1:-1].split(",") if part.strip()])
            else:
                counts["connections"] += 1
    if counts["module"] != 1:
        raise Failure(f"{path}: expected one module, found {counts['module']}")
    return counts


def clock_gate_cells(paths):
    cells = set()
    pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)|clock_gating_integrated_cell", re.M)
    for path in paths:
        cell = None
        for match in pattern.finditer(open(path).read()):
            if match.group(1):
                cell = match.group(1)
            elif cell:
                cells.add(cell)
    return cells


class Design:
    def __init__(self, path, library_folder):
        self.path = path
        counts = check_text(path)
        self.netlist = netlist.Netlist(path)
        design = self.netlist
        if len(design.instances) != counts["instance"]:
            raise Failure(f"{path}: {counts['instance']} instances written but {len(design.instances)} read")
        connections = sum(len(instance.pins) for instance in design.instances.values())
        if connections != counts["connections"]:
            raise Failure(f"{path}: {counts['connections']} pin connections written but {connections} read")
        ports = len({port.split("[")[0] for port in design.ports})
        if ports != counts["port"]:
            raise Failure(f"{path}: {counts['port']} port declarations but {ports} ports read")
        if len(design.assigns) != counts["assign"]:
            raise Failure(f"{path}: {counts['assign']} assignments written but {len(design.assigns)} read")

        paths = sorted(glob.glob(os.path.join(library_folder, "*.lib")))
        if not paths:
            raise Failure(f"{library_folder}: no Liberty files")
        self.library = netlist.Library(paths)
        gates = clock_gate_cells(paths)
        unknown = sorted({instance.cell for instance in design.instances.values()} - set(self.library.cells))
        if unknown:
            raise Failure(f"{path}: no Liberty for cells {', '.join(unknown)}")

        self.alias = dict(design.assigns)
        self.kind = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for instance in design.instances.values():
            self.connect(instance, gates)
        self.port_sinks = collections.defaultdict(list)
        for port, direction in design.ports.items():
            if direction == "inout":
                raise Failure(f"{path}: inout port {port}")
            if direction == "output":
                self.port_sinks[self.resolve(port)].append(port)
        for net in list(self.loads) + list(self.port_sinks):
            if net not in self.driver and design.ports.get(net) != "input" and not CONSTANT.match(net):
                raise Failure(f"{path}: net {net} has no driver")
        self.order = self.topological()

    def resolve(self, net):
        seen = set()
        while net in self.alias:
            if net in seen:
                raise Failure(f"{self.path}: assignments loop through {net}")
            seen.add(net)
            net = self.alias[net]
        return net

    def connect(self, instance, gates):
        cell = self.library.cells[instance.cell]
        inputs = []
        outputs = []
        for pin, net in instance.pins.items():
            entry = cell["pins"].get(pin.split("[")[0])
            if entry is None or entry["direction"] not in ("input", "output"):
                raise Failure(f"{self.path}: {instance.name} has no input or output pin {pin} in {instance.cell}")
            if net is None:
                continue
            net = self.resolve(net)
            if entry["direction"] == "input":
                self.loads[net].append((instance.name, pin))
                inputs.append((pin, net))
                continue
            if net in self.driver or CONSTANT.match(net) or self.netlist.ports.get(net) == "input":
                raise Failure(f"{self.path}: net {net} has more than one driver")
            self.driver[net] = (instance.name, pin)
            outputs.append(net)
        connected = {pin.split("[")[0] for pin, net in instance.pins.items() if net is not None}
        for pin, entry in cell["pins"].items():
            if entry["direction"] == "input" and pin not in connected:
                raise Failure(f"{self.path}: input {pin} of {instance.name} is not connected")
        self.inputs[instance.name] = inputs
        self.outputs[instance.name] = outputs

        functions = [entry["function"] for entry in cell["pins"].values() if entry["direction"] == "output"]
        if cell["sequential"]:
            self.kind[instance.name] = "flop"
        elif instance.cell in gates:
            self.kind[instance.name] = "clock gate"
        elif not all(functions):
            self.kind[instance.name] = "macro"
        elif not inputs:
            self.kind[instance.name] = "tie"
        else:
            self.kind[instance.name] = self.library.kind(instance.cell) or "logic"

    def storage(self, name):
        return self.kind[name] in ("flop", "clock gate", "macro")

    def topological(self):
        waiting = {}
        ready = []
        for name in self.kind:
            if self.storage(name):
                continue
            drivers = [self.driver[net][0] for pin, net in self.inputs[name] if net in self.driver]
            count = sum(1 for driver in drivers if not self.storage(driver))
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for net in self.outputs[name]:
                for load, pin in self.loads.get(net, []):
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(order) != len(waiting):
            loop = sorted(name for name, count in waiting.items() if count > 0)[:5]
            raise Failure(f"{self.path}: combinational loop through {', '.join(loop)}")
        return order


def register_name(instance):
    return re.sub(r"\$.*", "", instance.lstrip("\\"))


def group_of(instance):
    return re.sub(r"\[\d+\]", "", register_name(instance))


def unit_of(instance):
    name = register_name(instance)
    return name.split(".")[0] if name.startswith("u_") else "top"


def readout_name(register):
    for pattern, name in READOUT:
        match = re.match(pattern, register)
        if match:
            return match.expand(name)
    if register.startswith(TRACKER + "."):
        register = re.sub(r"\[\d+\]$", "[*]", register)
    return "read-out to " + register


def port_of(group):
    unit, _, base = group.partition(".")
    if unit.endswith("_reset"):
        return "reset"
    if base == "lane_pair":
        return "lane pair"
    return re.match(r"[a-z]+\d*", base).group()


class Labels:
    def __init__(self):
        self.index = {}
        self.names = []

    def bit(self, key):
        if key not in self.index:
            self.index[key] = len(self.names)
            self.names.append(key)
        return 1 << self.index[key]

    def keys(self, mask):
        keys = []
        while mask:
            low = mask & -mask
            keys.append(self.names[low.bit_length() - 1])
            mask ^= low
        return keys

    def mask(self, test):
        mask = 0
        for key, position in self.index.items():
            if test(key):
                mask |= 1 << position
        return mask


class Census:
    def __init__(self, design):
        self.design = design
        self.labels = Labels()
        self.rows = {}
        self.row_of = {}
        self.merged = 0
        entries = [ENTRY.match(register_name(name)) for name in design.kind]
        self.entries = len({entry.group(1) for entry in entries if entry})
        self.forward()
        self.backward()

    # source labels run forward from register outputs, input ports and constants
    def forward(self):
        design = self.design
        bit = self.labels.bit
        self.fanin = {}
        for net, (name, pin) in design.driver.items():
            if design.storage(name):
                self.fanin[net] = bit("src:" + group_of(name))
        for name in design.order:
            mask = 0 if design.inputs[name] else bit("const")
            for pin, net in design.inputs[name]:
                if net not in self.fanin:
                    port = design.netlist.ports.get(net) == "input"
                    self.fanin[net] = bit("port:" + net.split("[")[0] if port else "const")
                mask |= self.fanin[net]
            for net in design.outputs[name]:
                self.fanin[net] = mask
        self.entry_sources = self.labels.mask(lambda key: key.startswith("src:u_tracker.entry."))

    # a register input that entry state reaches, other than an entry's own, ends a reduction
    def sink_key(self, name, pin, net):
        register = register_name(name)
        kind = self.design.kind[name]
        if not ((kind == "flop" and pin == "D") or (kind == "clock gate" and pin == "ENA")):
            return "sink:" + group_of(name) + ":" + pin.split("[")[0]
        entry = ENTRY.match(register)
        if entry:
            return "field:" + entry.group(2)
        if self.fanin.get(net, 0) & self.entry_sources:
            key = "reduce:" + readout_name(register)
            inside = unit_of(name) == TRACKER
            self.endpoints[key[7:]].add(re.sub(r"\[\d+\]$", "[*]", register) if inside else register)
            self.endpoint_units[key].add(unit_of(name))
            return key
        return "sink:" + group_of(name)

    # sink labels run backward from register inputs, clock gate enables, macro pins and output ports
    def backward(self):
        design = self.design
        bit = self.labels.bit
        self.fanout = {}
        self.endpoints = collections.defaultdict(set)
        self.endpoint_units = collections.defaultdict(set)
        for name in reversed(design.order):
            mask = 0
            for net in design.outputs[name]:
                for port in design.port_sinks.get(net, []):
                    if self.fanin.get(net, 0) & self.entry_sources:
                        self.endpoints[readout_name(port)].add(port)
                        self.endpoint_units["reduce:" + readout_name(port)].add("top")
                        mask |= bit("reduce:" + readout_name(port))
                    else:
                        mask |= bit("sink:port." + port.split("[")[0])
                for load, pin in design.loads.get(net, []):
                    if design.storage(load):
                        mask |= bit(self.sink_key(load, pin, net))
                    else:
                        mask |= self.fanout[load]
            self.fanout[name] = mask

        labels = self.labels
        self.fields = labels.mask(lambda key: key.startswith("field:"))
        self.reductions = labels.mask(lambda key: key.startswith("reduce:"))
        self.inside_reductions = labels.mask(lambda key: self.endpoint_units.get(key) == {TRACKER})
        self.tracker_sinks = labels.mask(lambda key: key.startswith("sink:u_tracker."))
        self.tracker_sources = labels.mask(lambda key: key.startswith("src:u_tracker."))
        self.constants = labels.mask(lambda key: key == "const")
        self.ports_in = labels.mask(lambda key: key.startswith("port:"))

        # registers of other units that feed entry next-state
        feeding = 0
        for name in design.order:
            if self.fanout[name] & self.fields:
                feeding |= self.cell_fanin(name)
        for net, loads in design.loads.items():
            if any(design.kind[load] == "flop" and ENTRY.match(register_name(load)) for load, pin in loads):
                feeding |= self.fanin.get(net, 0)
        self.tracker_inputs = feeding & ~self.entry_sources & ~self.tracker_sources & ~self.constants

    def cell_fanin(self, name):
        mask = 0 if self.design.inputs[name] else self.labels.bit("const")
        for pin, net in self.design.inputs[name]:
            mask |= self.fanin.get(net, 0)
        return mask

    def add(self, section, unit, function, name, rule):
        if name in self.row_of:
            raise Failure(f"{name} placed in two rows")
        key = (section, unit, function)
        row = self.rows.setdefault(key, {"cells": 0, "flops": 0, "inverters": 0, "rule": rule})
        row["cells"] += 1
        row["flops"] += 1 if self.design.kind[name] == "flop" else 0
        row["inverters"] += 1 if self.design.kind[name] in ("inverter", "buffer") else 0
        self.row_of[name] = key

    def tracker(self, function, name, rule):
        self.add("tracker", TRACKER, function, name, rule)

    def line(self, unit, function, name, rule):
        self.add("line data", unit, function, name, rule)

    def other(self, unit, function, name, rule):
        self.add("other", unit, function, name, rule)

    def units(self, mask):
        units = set()
        for key in self.labels.keys(mask):
            kind, _, rest = key.partition(":")
            if kind in ("src", "sink"):
                units.add(rest.split(".")[0] if rest.startswith("u_") else "top")
            elif kind == "field":
                units.add(TRACKER)
            elif kind == "reduce":
                units |= self.endpoint_units[key]
        return units

    # the tracker holds what reads entry state, what feeds only its own registers, and its read-out
    def tracker_member(self, fanin, fanout):
        if fanin & self.entry_sources:
            return True
        inside = self.fields | self.tracker_sinks | self.inside_reductions
        if fanout and not fanout & ~inside:
            return True
        readers = self.tracker_inputs | self.tracker_sources | self.constants
        if fanout and not fanout & ~(inside | self.reductions) and not fanin & ~readers:
            return True
        return bool(fanin & self.tracker_sources) and not fanin & ~(self.tracker_sources | self.constants)

    def qn_source(self, name):
        if self.design.kind[name] != "inverter":
            return None
        pin, net = self.design.inputs[name][0]
        if net in self.design.driver and self.design.kind[self.design.driver[net][0]] == "flop":
            return self.design.driver[net][0]
        return None

    def place_tracker(self, name, fanin, fanout):
        keys = self.labels.keys
        fields = [key[6:] for key in keys(fanout & self.fields)]
        reductions = [key[7:] for key in keys(fanout & self.reductions)]
        other = fanout & ~(self.fields | self.reductions)
        entry = fanin & self.entry_sources
        if entry and fanin & ~(self.tracker_inputs | self.tracker_sources | self.constants):
            self.merged += 1
        source = self.qn_source(name)

        if source:
            reach = "both" if fields and reductions else "next-state" if fields else "read-out" if reductions else ""
            reach = "other loads" if other or not reach else reach
            flops = "entry flops" if ENTRY.match(register_name(source)) else "other flops"
            self.tracker(f"QN inverters, {flops}, to {reach}", name,
                         "inverter on a flop's QN, by its fan-out (both: next-state and read-out)")
        elif not entry and (fields or reductions):
            ports = sorted({port_of(key[4:]) for key in keys(fanin) if key.startswith("src:")})
            self.tracker("select decode " + "+".join(ports), name,
                         "no entry state in fan-in, fan-in from these ports, feeds entry logic")
        elif fields and not reductions and not other:
            if len(fields) == 1:
                self.tracker("next-state " + fields[0], name, "fan-out reaches only this entry field")
            else:
                self.tracker("shared next-state", name, "fan-out reaches only entry registers of several fields")
        elif reductions and not fields and not other:
            if len(reductions) == 1:
                ends = ", ".join(sorted(self.endpoints[reductions[0]]))
                self.tracker("reduction " + reductions[0], name, "fan-out reaches only " + ends)
            else:
                self.tracker("shared between reductions", name, "fan-out reaches only endpoints of several reductions")
        elif fields and reductions and not other:
            self.tracker("shared next-state and read-out", name, "fan-out reaches entry registers and reductions")
        elif entry:
            self.tracker("entry logic with other loads", name, "entry state in fan-in, other registers in fan-out")
        else:
            tokens = set()
            for key in keys(other):
                group = key[5:].split(":")[0]
                tokens.add(group.split(".")[1].split("_")[0] if group.startswith(TRACKER + ".") else "outputs")
            function, rule = ("other control", "none of the above")
            if len(tokens) == 1 and tokens <= set(REST):
                function, rule = REST[tokens.pop()]
            self.tracker(function, name, rule)

    def line_masks(self):
        design = self.design
        labels = self.labels
        self.line_sources = {}
        self.line_sinks = {}
        for title, unit, pattern in LINE_GROUPS:
            self.line_sources[title] = labels.mask(lambda key: key.startswith("src:") and bool(pattern.match(key[4:])))
            self.line_sinks[title] = labels.mask(lambda key: key.startswith("sink:") and bool(pattern.match(key[5:])))
        self.sram_pins = 0
        for net, loads in design.loads.items():
            if self.fanin.get(net, 0) & self.line_sources["write data"]:
                for load, pin in loads:
                    if design.kind[load] == "macro":
                        self.sram_pins |= labels.bit(self.sink_key(load, pin, net))
        self.queue_ports = 0
        for net, ports in design.port_sinks.items():
            if self.fanin.get(net, 0) & self.line_sources["d2h queue"]:
                for port in ports:
                    self.queue_ports |= labels.bit("sink:port." + port.split("[")[0])
        self.line_all = self.sram_pins | self.queue_ports
        for mask in self.line_sinks.values():
            self.line_all |= mask

        # queue slots that each cell feeds, to tell the shared bank mux from each slot's own mux
        pattern = next(item[2] for item in LINE_GROUPS if item[0] == "d2h queue")
        self.queue_slots = {}
        for name in reversed(design.order):
            slots = 0
            for net in design.outputs[name]:
                for load, pin in design.loads.get(net, []):
                    if not design.storage(load):
                        slots |= self.queue_slots[load]
                    elif pin == "D" and pattern.match(group_of(load)):
                        slots |= 1 << int(re.search(r"\[(\d+)\]", register_name(load)).group(1))
            self.queue_slots[name] = slots

    def place_line(self, name, fanin, fanout):
        sinks = self.line_sinks
        if not fanout or fanout & ~self.line_all:
            return False
        if not fanout & ~sinks["write slots"]:
            self.line("u_write", "slot inputs", name, "fan-out reaches only the write slots")
        elif not fanout & ~sinks["write data"]:
            self.line("u_write", "slot head mux", name, "fan-out reaches only the write data registers")
        elif not fanout & ~self.sram_pins:
            self.line("u_lines", "write data to srams", name, "fan-out reaches only sram pins of the write data")
        elif not fanout & ~sinks["read data"]:
            self.line("u_lines", "sram read data", name, "fan-out reaches only the read data registers")
        elif not fanout & ~sinks["d2h queue"]:
            slots = self.queue_slots[name]
            if bin(slots).count("1") == 1:
                self.line("u_sched", f"queue slot {slots.bit_length() - 1} shift and load mux", name,
                          "fan-out reaches this queue slot only")
            elif fanin & self.line_sources["read data"]:
                self.line("u_lines", "bank mux", name, "fan-out reaches several queue slots, read data in fan-in")
            else:
                self.line("u_sched", "queue selects and beat fields", name,
                          "fan-out reaches several queue slots, no read data")
        elif not fanout & ~self.queue_ports:
            self.line("u_sched", "d2h output mux", name, "fan-out reaches only output ports fed by the queue")
        else:
            self.line("u_sched", "shared between line stages", name, "fan-out reaches several stages")
        return True

    def place_storage(self, name):
        kind = self.design.kind[name]
        unit = unit_of(name)
        group = group_of(name)
        entry = ENTRY.match(register_name(name))
        staged = [item for item in LINE_GROUPS if item[2].match(group)]
        if kind != "flop":
            self.add("tracker" if unit == TRACKER else "other", unit, kind + "s", name, "by instance name")
        elif entry:
            self.tracker("flops entry." + entry.group(2), name, "entry register by field")
        elif staged:
            title, owner, pattern = staged[0]
            self.add("line data", owner, "flops " + title, name, "register name " + pattern.pattern)
        elif unit == TRACKER:
            base = group.split(".", 1)[1]
            title = "*_found*" if "_found" in base else base.split("_")[0] + "*"
            self.tracker("flops " + title, name, "other tracker registers by name")
        else:
            self.other(unit, "flops", name, "register by unit name")

    def place_other(self, name, fanin, fanout):
        from_units = self.units(fanin & ~(self.ports_in | self.constants))
        to_units = self.units(fanout) - {"top"}
        unit = from_units if len(from_units) == 1 else to_units if len(to_units) == 1 else set()
        if unit == {TRACKER}:
            self.place_tracker(name, fanin, fanout)
        elif len(from_units) == 1:
            self.other(from_units.pop(), "logic", name, "fan-in from this unit's registers only")
        elif len(to_units) == 1:
            self.other(to_units.pop(), "logic fed by other units", name, "fan-in from several units, fan-out to one")
        elif not from_units and not to_units:
            self.other("top", "ports and constants", name, "no register in fan-in or fan-out")
        else:
            self.other("top", "glue between units", name, "fan-in and fan-out both span several units")

    def classify(self):
        design = self.design
        self.line_masks()
        for name in design.kind:
            if design.storage(name):
                self.place_storage(name)
        for name in design.order:
            fanin = self.cell_fanin(name)
            fanout = self.fanout[name]
            if self.tracker_member(fanin, fanout):
                self.place_tracker(name, fanin, fanout)
            elif not self.place_line(name, fanin, fanout):
                self.place_other(name, fanin, fanout)
        missing = [name for name in design.kind if name not in self.row_of]
        if missing:
            raise Failure(f"{len(missing)} cells unclassified, first {missing[0]}")


SECTIONS = {
    "tracker": ["select decode", "next-state", "shared next-state", "reduction", "shared between",
                "shared next-state and", "QN inverters", "", "clock gates", "flops"],
    "line data": ["slot inputs", "slot head mux", "write data to srams", "sram read data", "bank mux", "queue selects",
                  "queue slot", "d2h output", "shared", "flops write slots", "flops write data", "flops read data",
                  "flops d2h queue", ""],
    "other": ["logic", "logic fed", "ports", "glue", "clock gates", "macros", "flops", ""],
}


# rows by section, then by the longest prefix that the function starts with
def row_order(key):
    section, unit, function = key
    prefixes = SECTIONS[section]
    rank = max((len(prefix), index) for index, prefix in enumerate(prefixes) if function.startswith(prefix))[1]
    return (list(SECTIONS).index(section), unit if section == "other" else "", rank, function)


def sums(rows):
    return [sum(row[column] for row in rows) for column in ("cells", "flops", "inverters")]


def report(census, seconds, as_csv):
    rows = sorted(census.rows.items(), key=lambda item: row_order(item[0]))
    total = len(census.design.kind)
    entries = census.entries
    cells, flops, inverters = sums([row for key, row in rows])

    def per_entry(section, count):
        return f"{count / entries:.2f}" if section in ("tracker", TRACKER) and entries else ""

    if as_csv:
        writer = csv.writer(sys.stdout)
        writer.writerow(["section", "unit", "function", "cells", "flops", "inverters and buffers", "per entry", "rule"])
        for (section, unit, function), row in rows:
            writer.writerow([section, unit, function, row["cells"], row["flops"], row["inverters"],
                             per_entry(section, row["cells"]), row["rule"]])
        writer.writerow(["total", "", "", cells, flops, inverters, "", ""])
        return cells == total

    line = "{:<10} {:<18} {:<42} {:>6} {:>6} {:>7} {:>7}  {}"
    print(f"Cell functions of {census.design.path}")
    print(f"{total} cells, {entries} tracker entries")
    section = None
    for key, row in rows:
        if key[0] != section:
            section = key[0]
            print()
            print(line.format("section", "unit", "function", "cells", "flops", "inv/buf", "/entry", "rule"))
        counts = [row["cells"], row["flops"], row["inverters"]]
        print(line.format(*key, *counts, per_entry(section, row["cells"]), row["rule"]))

    print()
    print(line.format("", "unit", "", "cells", "flops", "inv/buf", "/entry", ""))
    for unit in sorted({key[1] for key, row in rows}):
        counts = sums([row for key, row in rows if key[1] == unit])
        print(line.format("unit", unit, "", *counts, per_entry(unit, counts[0]), ""))
    line_rows = [(key, row) for key, row in rows if key[0] == "line data"]
    owners = ", ".join(sorted({key[1] for key, row in line_rows}))
    counts = sums([row for key, row in line_rows])
    print(line.format("section", "line data", "", *counts, "", f"already counted in {owners}"))
    print(line.format("total", "", "", cells, flops, inverters, "", f"every cell in exactly one row of {total}"))

    reaches = collections.Counter()
    for key, row in rows:
        if key[2].startswith("QN inverters"):
            reaches[key[2].split(" to ")[1]] += row["cells"]
    print()
    split = ", ".join(f"{count} to {reach}" for reach, count in sorted(reaches.items()))
    print(f"QN inverters in the tracker: {sum(reaches.values())} ({split})")
    print(f"Read-out cells that also read registers outside the tracker and its inputs: {census.merged}")
    print(f"Run time {seconds:.1f} s")
    return cells == total


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a synthesized netlist by function.")
    parser.add_argument("netlist")
    parser.add_argument("liberty", help="folder of Liberty files")
    parser.add_argument("--csv", action="store_true", help="write CSV instead of the table")
    arguments = parser.parse_args()
    start = time.time()
    try:
        design = Design(arguments.netlist, arguments.liberty)
        census = Census(design)
        census.classify()
    except (Failure, OSError, UnicodeDecodeError, SystemExit) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if not report(census, time.time() - start, arguments.csv):
        print("error: the rows do not add up to the netlist", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
