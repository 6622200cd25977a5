#!/usr/bin/env python3
# ============================================================================
# stil_replay.py : STIL scan patterns replayed on the gate-level ste netlist
# ============================================================================

import argparse
import json
import os
import re
import shutil
import sys
import time

from scan_shift import HERE, MEMORY_MODELS, VERILATOR, RunError
from scan_shift import run as run_step
from scan_shift_check import CheckError, cell_ports, read_netlist, trace_chain
from stil_write import WriteError, read_ports

CHAINS = 12
DRIVES = {"D": "0", "U": "1"}
COMPARES = {"L", "H", "X"}
LOCKUP_NOTE = re.compile(r'Ann\s*\{\*\s*lockup\s+"([^"]+)"\s+after\s+"([^"]+)"\s*\*\}', re.S)


class StilError(Exception):
    pass


def run(step, command, log, timeout, cpu):
    run_step(step, command, log, timeout, cpu, label="stil_replay")


# ============================================================================
# Tokens and blocks
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<ann>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expr>'[^']*')
  | (?P<punct>[{};:=])
  | (?P<word>[^\s{};:='"]+)
""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"line {line}: unreadable text {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("string", value[1:-1], line))
        elif kind == "expr":
            tokens.append(("expr", value[1:-1], line))
        elif kind in ("ann", "punct", "word"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Node:
    def __init__(self, tokens, children, line, label=None):
        self.tokens = tokens
        self.children = children
        self.line = line
        self.label = label

    @property
    def head(self):
        if self.tokens and self.tokens[0][0] == "ann":
            return "Ann"
        return self.tokens[0][1] if self.tokens else ""

    def fail(self, message):
        raise StilError(f"line {self.line}: {message}")


def parse_block(tokens, index, closing):
    nodes = []
    while index < len(tokens):
        kind, value, line = tokens[index]
        if kind == "punct" and value == "}":
            if not closing:
                raise StilError(f"line {line}: unexpected }}")
            return nodes, index + 1
        if kind == "ann":
            nodes.append(Node([tokens[index]], None, line))
            index += 1
            continue
        label = None
        if kind == "string" and index + 1 < len(tokens) and tokens[index + 1][1] == ":" \
                and tokens[index + 1][0] == "punct":
            label = value
            index += 2
        statement = []
        start = tokens[index][2] if index < len(tokens) else line
        while index < len(tokens) and not (tokens[index][0] == "punct" and tokens[index][1] in ";{}"):
            if tokens[index][0] == "ann":
                raise StilError(f"line {tokens[index][2]}: Ann inside a statement")
            statement.append(tokens[index])
            index += 1
        if index >= len(tokens):
            raise StilError(f"line {start}: statement not closed")
        kind, value, line = tokens[index]
        if value == ";":
            nodes.append(Node(statement, None, start, label))
            index += 1
        elif value == "{":
            children, index = parse_block(tokens, index + 1, True)
            nodes.append(Node(statement, children, start, label))
        else:
            raise StilError(f"line {line}: unexpected }}")
    if closing:
        raise StilError("block not closed at the end of the file")
    return nodes, index


# ============================================================================
# STIL subset
# ============================================================================

def picoseconds(text, node):
    match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*(ps|ns)\s*", text)
    if not match:
        node.fail(f"time expression '{text}' not understood")
    value = float(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
    if value != int(value):
        node.fail(f"time '{text}' is not a whole number of ps")
    return int(value)


def expand_data(tokens, node):
    text = ""
    index = 0
    while index < len(tokens):
        kind, value, _ = tokens[index]
        if kind != "word":
            node.fail(f"data {value!r} not understood")
        repeat = re.fullmatch(r"\\r(\d+)", value)
        if repeat:
            if index + 1 >= len(tokens):
                node.fail("repeat without data")
            text += tokens[index + 1][1] * int(repeat.group(1))
            index += 2
        else:
            text += value
            index += 1
    return text


class Stil:
    def __init__(self, path):
        with open(path) as text:
            nodes, _ = parse_block(tokenize(text.read()), 0, False)
        self.signals = {}
        self.order = []
        self.scan_ports = {}
        self.groups = {}
        self.chains = []
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = []
        self.burst = None
        self.executed = None

        if not nodes or [t[1] for t in nodes[0].tokens] != ["STIL", "1.0"] or nodes[0].children is not None:
            raise StilError("the file does not begin with STIL 1.0;")
        for node in nodes[1:]:
            handler = {"Header": self.header, "Signals": self.read_signals, "SignalGroups": self.read_groups,
                       "ScanStructures": self.scan_structures, "Timing": self.timing,
                       "PatternBurst": self.pattern_burst, "PatternExec": self.pattern_exec,
                       "Procedures": self.blocks, "MacroDefs": self.blocks, "Pattern": self.pattern}
            if node.head == "Ann":
                continue
            if node.head not in handler or node.children is None:
                node.fail(f"statement {node.head} not understood")
            handler[node.head](node)
        if self.executed is None or self.burst is None or self.executed != self.burst[0]:
            raise StilError("no PatternExec of the PatternBurst")
        names = [name for name, _ in self.patterns]
        if self.burst[1] != names:
            raise StilError(f"PatternBurst lists {self.burst[1]}, the file holds {names}")

    def header(self, node):
        for child in node.children:
            if child.head == "Ann":
                continue
            if child.head not in ("Title", "Source", "Date") or len(child.tokens) != 2 or child.children is not None:
                child.fail(f"Header statement {child.head} not understood")

    def read_signals(self, node):
        for child in node.children:
            if child.head == "Ann":
                continue
            if len(child.tokens) != 2 or child.tokens[0][0] != "string" or child.tokens[1][1] not in ("In", "Out"):
                child.fail("signal declaration not understood")
            name = child.head
            if name in self.signals:
                child.fail(f"signal {name} declared twice")
            self.signals[name] = child.tokens[1][1]
            self.order.append(name)
            for attribute in child.children or []:
                if [t[1] for t in attribute.tokens] not in (["ScanIn"], ["ScanOut"]) or attribute.children:
                    attribute.fail(f"signal attribute of {name} not understood")
                self.scan_ports[name] = attribute.head

    def read_groups(self, node):
        for child in node.children:
            if child.head == "Ann":
                continue
            if len(child.tokens) != 3 or child.tokens[1][1] != "=" or child.tokens[2][0] != "expr" \
                    or child.children is not None:
                child.fail("signal group not understood")
            members = []
            for part in child.tokens[2][1].split("+"):
                match = re.fullmatch(r'\s*"([^"]+)"\s*', part)
                if not match or match.group(1) not in self.signals:
                    child.fail(f"group member {part.strip()} is no declared signal")
                members.append(match.group(1))
            self.groups[child.head] = members

    def members(self, name, node):
        if name in self.signals:
            return [name]
        if name in self.groups:
            return self.groups[name]
        node.fail(f"unknown signal or group {name}")

    def scan_structures(self, node):
        for child in node.children:
            if child.head == "Ann":
                continue
            if child.head != "ScanChain" or len(child.tokens) != 2 or child.children is None:
                child.fail(f"ScanStructures statement {child.head} not understood")
            chain = {"name": child.tokens[1][1], "lockups": [], "line": child.line}
            for item in child.children:
                words = [t[1] for t in item.tokens]
                if item.head == "Ann":
                    match = LOCKUP_NOTE.fullmatch(item.tokens[0][1])
                    if match:
                        chain["lockups"].append((match.group(1), match.group(2)))
                elif item.children is not None:
                    item.fail(f"ScanChain statement {item.head} not understood")
                elif item.head in ("ScanLength", "ScanInversion") and len(words) == 2 and words[1].isdigit():
                    chain[item.head] = int(words[1])
                elif item.head in ("ScanIn", "ScanOut") and len(words) == 2 and item.tokens[1][0] == "string":
                    chain[item.head] = words[1]
                elif item.head == "ScanCells":
                    cells = []
                    marks = []
                    inverted = False
                    for kind, value, _ in item.tokens[1:]:
                        if kind == "string":
                            if inverted:
                                marks.append(len(cells))
                            cells.append(value)
                            inverted = False
                        elif value == "!" and not inverted:
                            inverted = True
                        else:
                            item.fail(f"ScanCells entry {value} not understood")
                    if inverted:
                        item.fail("ScanCells ends in !")
                    chain["ScanCells"] = cells
                    chain["inverted"] = marks
                else:
                    item.fail(f"ScanChain statement {item.head} not understood")
            missing = {"ScanLength", "ScanIn", "ScanOut", "ScanCells", "ScanInversion"} - set(chain)
            if missing:
                child.fail(f"ScanChain {chain['name']} lacks {' '.join(sorted(missing))}")
            if chain["ScanInversion"] not in (0, 1):
                child.fail(f"ScanChain {chain['name']}: ScanInversion {chain['ScanInversion']}")
            if self.scan_ports.get(chain["ScanIn"]) != "ScanIn" \
                    or self.scan_ports.get(chain["ScanOut"]) != "ScanOut":
                child.fail(f"ScanChain {chain['name']}: scan ports not declared ScanIn and ScanOut")
            self.chains.append(chain)

    def timing(self, node):
        for child in node.children:
            if child.head == "Ann":
                continue
            if child.head != "WaveformTable" or len(child.tokens) != 2 or child.children is None:
                child.fail(f"Timing statement {child.head} not understood")
            name = child.tokens[1][1]
            table = {"period": None, "waveforms": {}}
            for item in child.children:
                if item.head == "Ann":
                    continue
                if item.head == "Period" and len(item.tokens) == 2 and item.tokens[1][0] == "expr" \
                        and item.children is None:
                    table["period"] = picoseconds(item.tokens[1][1], item)
                elif item.head == "Waveforms" and len(item.tokens) == 1 and item.children is not None:
                    self.waveforms(item, table)
                else:
                    item.fail(f"WaveformTable statement {item.head} not understood")
            if not table["period"]:
                child.fail(f"WaveformTable {name} has no period")
            self.tables[name] = table

    def waveforms(self, node, table):
        for entry in node.children:
            if entry.head == "Ann":
                continue
            if len(entry.tokens) != 1 or entry.children is None:
                entry.fail("waveform entry not understood")
            signals = self.members(entry.head, entry)
            for shape in entry.children:
                if len(shape.tokens) != 1 or shape.tokens[0][0] != "word" or shape.children is None:
                    shape.fail("waveform characters not understood")
                characters = shape.head
                events = {c: [] for c in characters}
                for event in shape.children:
                    if len(event.tokens) != 2 or event.tokens[0][0] != "expr" or event.children is not None:
                        event.fail("waveform event not understood")
                    moment = picoseconds(event.tokens[0][1], event)
                    if moment >= table["period"]:
                        event.fail(f"event at {moment} ps outside the period")
                    kinds = event.tokens[1][1].split("/")
                    if len(kinds) != len(characters):
                        event.fail("event list does not match the waveform characters")
                    for character, kind in zip(characters, kinds):
                        events[character].append((moment, kind))
                for signal in signals:
                    for character, items in events.items():
                        direction = self.signals[signal]
                        allowed = DRIVES if direction == "In" else COMPARES
                        if any(kind not in allowed for _, kind in items):
                            shape.fail(f"event on {direction} signal {signal} not understood")
                        table["waveforms"][(signal, character)] = sorted(items)

    def pattern_burst(self, node):
        if len(node.tokens) != 2 or len(node.children) != 1 or node.children[0].head != "PatList":
            node.fail("PatternBurst not understood")
        names = []
        for item in node.children[0].children or []:
            if len(item.tokens) != 1 or item.tokens[0][0] != "string" or item.children is not None:
                item.fail("PatList entry not understood")
            names.append(item.head)
        self.burst = (node.tokens[1][1], names)

    def pattern_exec(self, node):
        for item in node.children:
            if item.head == "Ann":
                continue
            if item.head != "PatternBurst" or len(item.tokens) != 2 or item.children is not None:
                item.fail("PatternExec statement not understood")
            self.executed = item.tokens[1][1]

    def blocks(self, node):
        target = self.procedures if node.head == "Procedures" else self.macros
        if len(node.tokens) != 1:
            node.fail(f"{node.head} not understood")
        for item in node.children:
            if item.head == "Ann":
                continue
            if len(item.tokens) != 1 or item.tokens[0][0] != "string" or item.children is None:
                item.fail(f"{node.head} entry not understood")
            target[item.head] = item.children

    def pattern(self, node):
        if len(node.tokens) != 2 or node.tokens[1][0] != "string":
            node.fail("Pattern not understood")
        self.patterns.append((node.tokens[1][1], node.children))


# ============================================================================
# Vectors
# ============================================================================

class Flattener:
    def __init__(self, stil):
        self.stil = stil
        self.table = None
        self.state = {}
        self.vectors = []
        self.context = "-"
        self.used = set()

    def assignments(self, node, parameters=None, shift=None):
        values = {}
        for item in node.children or []:
            if item.head == "Ann":
                continue
            if len(item.tokens) < 3 or item.tokens[1][1] != "=" or item.children is not None:
                item.fail("assignment not understood")
            signals = self.stil.members(item.head, item)
            data = expand_data(item.tokens[2:], item)
            if len(data) != len(signals):
                item.fail(f"{len(data)} characters for the {len(signals)} signals of {item.head}")
            for signal, character in zip(signals, data):
                if character == "#":
                    if shift is None or signal not in parameters:
                        item.fail(f"# on {signal} outside a Shift or without data")
                    character = parameters[signal][shift]
                values[signal] = character
        return values

    def vector(self, node, parameters=None, shift=None):
        if self.table is None:
            node.fail("vector before any W statement")
        self.state.update(self.assignments(node, parameters, shift))
        self.vectors.append((self.table, dict(self.state), self.context, shift))

    def statements(self, nodes, parameters=None, in_procedure=False):
        for node in nodes:
            head = node.head
            if head == "Ann":
                continue
            if node.label is not None and not in_procedure:
                self.context = node.label
            if head == "W" and len(node.tokens) == 2 and node.children is None:
                if node.tokens[1][1] not in self.stil.tables:
                    node.fail(f"unknown WaveformTable {node.tokens[1][1]}")
                self.table = node.tokens[1][1]
            elif head == "V" and len(node.tokens) == 1 and node.children is not None:
                self.vector(node)
            elif head == "C" and len(node.tokens) == 1 and node.children is not None:
                self.state.update(self.assignments(node))
            elif head == "Loop" and len(node.tokens) == 2 and node.tokens[1][1].isdigit() \
                    and node.children is not None:
                for _ in range(int(node.tokens[1][1])):
                    self.statements(node.children, parameters, in_procedure)
            elif head == "Shift" and len(node.tokens) == 1 and in_procedure and node.children is not None:
                self.shift(node, parameters)
            elif head == "Macro" and len(node.tokens) == 2 and node.children is None:
                if node.tokens[1][1] not in self.stil.macros:
                    node.fail(f"unknown macro {node.tokens[1][1]}")
                self.statements(self.stil.macros[node.tokens[1][1]], None, True)
            elif head == "Call" and len(node.tokens) == 2:
                self.call(node)
            else:
                node.fail(f"pattern statement {head} not understood")

    def call(self, node):
        name = node.tokens[1][1]
        if name not in self.stil.procedures:
            node.fail(f"unknown procedure {name}")
        parameters = {}
        for item in node.children or []:
            if item.head == "Ann":
                continue
            if len(item.tokens) < 3 or item.tokens[1][1] != "=" or item.head not in self.stil.signals:
                item.fail("procedure data must name one signal")
            parameters[item.head] = expand_data(item.tokens[2:], item)
        self.used = set()
        self.statements(self.stil.procedures[name], parameters, True)
        if set(parameters) - self.used:
            node.fail(f"data for {' '.join(sorted(set(parameters) - self.used))} is not used by {name}")

    def shift(self, node, parameters):
        body = [n for n in node.children if n.head != "Ann"]
        if len(body) != 1 or body[0].head != "V" or body[0].children is None:
            node.fail("Shift holds exactly one V")
        if parameters is None:
            node.fail("Shift outside a procedure call")
        substituted = [item.head for item in body[0].children
                       if item.head != "Ann" and expand_data(item.tokens[2:], item) == "#"]
        lengths = {len(parameters.get(s, "")) for s in substituted}
        if not substituted or len(lengths) != 1 or 0 in lengths:
            node.fail("every # signal of the Shift needs data of one common length")
        self.used.update(substituted)
        for shift in range(lengths.pop()):
            self.vector(body[0], parameters, shift)


# ============================================================================
# Structure check
# ============================================================================

def check_structures(stil, netlist, models):
    problems = []

    # Ports
    ports = dict(read_ports(netlist))
    declared = {name: ("input" if direction == "In" else "output") for name, direction in stil.signals.items()}
    for name in sorted(set(ports) | set(declared)):
        if ports.get(name) != declared.get(name):
            problems.append(f"port {name}: netlist {ports.get(name, 'none')}, STIL {declared.get(name, 'none')}")

    # Chains traced from scan_out
    outputs = cell_ports(models)
    instances, aliases = read_netlist(netlist)
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            raise CheckError(f"no model ports for {master}")
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                drivers.setdefault(net, []).append((name, pin))

    indices = []
    rows = []
    for chain in stil.chains:
        match = re.fullmatch(r"scan_in\[(\d+)\]", chain["ScanIn"])
        index = int(match.group(1)) if match else -1
        if chain["ScanOut"] != f"scan_out[{index}]":
            problems.append(f"{chain['name']}: ScanIn {chain['ScanIn']} and ScanOut {chain['ScanOut']} differ")
            continue
        indices.append(index)
        reasons = []
        cells = chain["ScanCells"]
        if chain["ScanLength"] != len(cells):
            reasons.append(f"ScanLength {chain['ScanLength']}, {len(cells)} ScanCells")
        try:
            path, inversions = trace_chain(index, instances, aliases, outputs, drivers)
        except CheckError as error:
            rows.append((index, chain["ScanLength"], "-", f"FAIL {error}"))
            continue
        flops = [c for c in path if instances[c][0].startswith("SDF")]
        latches = [(c, path[k - 1]) for k, c in enumerate(path) if not instances[c][0].startswith("SDF")]
        if len(flops) != len(cells):
            reasons.append(f"netlist path holds {len(flops)} flops, STIL {len(cells)}")
        first = next((k for k in range(min(len(flops), len(cells))) if flops[k] != cells[k]), None)
        if first is not None:
            reasons.append(f"order differs at cell {first} (netlist {flops[first]}, STIL {cells[first]})")
        if inversions % 2 != chain["ScanInversion"]:
            reasons.append(f"ScanInversion {chain['ScanInversion']}, netlist path inverts {inversions} times")

        # Every flop shifts from QN, so every cell but the first carries a mark.
        if chain["inverted"] != list(range(1, len(cells))):
            reasons.append(f"STIL marks {len(chain['inverted'])} of {len(cells)} cells inverted")
        if inversions != len(flops):
            reasons.append(f"netlist path holds {inversions - len(flops)} inverters besides the flops")
        if latches != chain["lockups"]:
            reasons.append(f"lockup latches {[c for c, _ in latches]} in the netlist, "
                           f"{[c for c, _ in chain['lockups']]} in the STIL")
        rows.append((index, chain["ScanLength"], f"{len(flops)}/{len(latches)}",
                     "pass" if not reasons else "FAIL " + "; ".join(reasons)))
    if sorted(indices) != list(range(CHAINS)):
        problems.append(f"ScanStructures hold chains {sorted(indices)}, {CHAINS} expected")

    print(f"{'chain':>5}  {'length':>6}  {'traced':>7}  structure")
    for index, length, traced, result in sorted(rows):
        print(f"{index:>5}  {length:>6}  {traced:>7}  {result}")
    for problem in problems:
        print(f"stil_replay: FAIL {problem}")
    return sum(1 for row in rows if row[3] != "pass") + len(problems)


# ============================================================================
# Stimulus
# ============================================================================

def write_stimulus(stil, vectors, work):
    inputs = [s for s in stil.order if stil.signals[s] == "In"]
    outputs = [s for s in stil.order if stil.signals[s] == "Out"]
    input_index = {s: k for k, s in enumerate(inputs)}
    output_index = {s: k for k, s in enumerate(outputs)}
    scan_outs = {s for s, kind in stil.scan_ports.items() if kind == "ScanOut"}

    # Port include
    lines = [f"localparam int INPUTS  = {len(inputs)};", f"localparam int OUTPUTS = {len(outputs)};",
             "logic [INPUTS-1:0]  drive = '0;", "logic [INPUTS-1:0]  next_drive;", "wire  [OUTPUTS-1:0] sense;",
             "", "ste u_ste ("]
    buses = {}
    for name in stil.order:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append((bit, name))
    connections = []
    for base, bits in buses.items():
        vector = "drive" if stil.signals[bits[0][1]] == "In" else "sense"
        index = input_index if vector == "drive" else output_index
        if bits[0][0] is None:
            connections.append(f"  .{base} ({vector}[{index[bits[0][1]]}])")
        else:
            ordered = sorted(bits, reverse=True)
            if [b for b, _ in ordered] != list(range(len(ordered) - 1, -1, -1)):
                raise StilError(f"bus {base} is not declared bit by bit from 0")
            connections.append(f"  .{base} ({{{', '.join(f'{vector}[{index[n]}]' for _, n in ordered)}}})")
    lines += [",\n".join(connections), ");"]
    with open(f"{work}/stil_replay_ports.svh", "w") as out:
        out.write("\n".join(lines) + "\n")

    # Events
    drive = [None] * len(inputs)
    strobes = []
    now = 0
    last = 0
    cache = {}
    with open(f"{work}/stimulus.txt", "w") as out:
        for table_name, state, context, shift in vectors:
            table = stil.tables[table_name]
            key = (table_name, tuple(sorted(state.items())))
            if key not in cache:
                moments = {}
                for signal in stil.order:
                    character = state.get(signal)
                    if character is None:
                        raise StilError(f"{signal} has no value in a vector of {context}")
                    events = table["waveforms"].get((signal, character))
                    if events is None:
                        raise StilError(f"WaveformTable {table_name} has no {character} for {signal}")
                    for moment, kind in events:
                        entry = moments.setdefault(moment, ([], []))
                        if kind in DRIVES:
                            entry[0].append((input_index[signal], DRIVES[kind]))
                        elif kind != "X" or signal in scan_outs:
                            entry[1].append((output_index[signal], kind, signal))
                cache[key] = sorted(moments.items())
            for moment, (drives, compares) in cache[key]:
                for position, value in drives:
                    drive[position] = value
                if None in drive:
                    raise StilError(f"input {inputs[drive.index(None)]} undriven in the first vector")
                if compares:
                    strobes.append([(position, kind, signal, context, shift) for position, kind, signal in compares])
                out.write(f"{now + moment - last} {int(bool(compares))} {''.join(reversed(drive))}\n")
                last = now + moment
            now += table["period"]
    return outputs, strobes, now


# ============================================================================
# Comparison
# ============================================================================

def compare(stil, outputs, strobes, dump, record):
    with open(dump) as text:
        rows = [line.strip() for line in text if line.strip()]
    if not rows or not rows[-1].startswith("end "):
        raise StilError(f"{dump}: no end line, the simulation stopped early")
    rows = rows[:-1]
    if len(rows) != len(strobes):
        raise StilError(f"{dump}: {len(rows)} strobes recorded, {len(strobes)} expected")

    lengths = {}
    for chain in stil.chains:
        lengths[int(re.fullmatch(r"scan_out\[(\d+)\]", chain["ScanOut"]).group(1))] = chain["ScanLength"]
    results = {}
    observed = {}
    tap = [0, 0]
    for row, entries in zip(rows, strobes):
        if len(row) != len(outputs):
            raise StilError(f"{dump}: strobe of {len(row)} bits, {len(outputs)} outputs")
        for position, kind, signal, context, shift in entries:
            bit = row[len(outputs) - 1 - position]
            seen = {"0": "L", "1": "H"}.get(bit, "X")
            match = re.fullmatch(r"scan_out\[(\d+)\]", signal)
            if match:
                chain = int(match.group(1))
                if shift is None and kind == "X":
                    continue
                if shift is not None and shift < lengths[chain]:
                    observed.setdefault(context, {}).setdefault(chain, []).append(seen)
                counts = results.setdefault((chain, context), [0, 0])
            else:
                counts = tap
            if kind == "X":
                continue
            counts[0] += 1
            if seen != kind:
                counts[1] += 1

    contexts = []
    for _, context in results:
        if context not in contexts:
            contexts.append(context)
    failures = 0
    print(f"{'chain':>5}  " + "  ".join(f"{c:>12}" for c in contexts) + "  result")
    for chain in range(CHAINS):
        cells = []
        wrong = 0
        for context in contexts:
            compared, bad = results.get((chain, context), [0, 0])
            cells.append("masked" if compared == 0 else (f"{compared} ok" if bad == 0 else f"{bad} wrong"))
            wrong += bad
        failures += bool(wrong)
        print(f"{chain:>5}  " + "  ".join(f"{c:>12}" for c in cells) + f"  {'PASS' if not wrong else 'FAIL'}")
    print(f"  tap  tap_tdo {tap[0]} strobes, {tap[1]} wrong  {'PASS' if not tap[1] and tap[0] else 'FAIL'}")
    failures += bool(tap[1]) or not tap[0]

    if record:
        last = contexts[-1]
        recorded = {str(chain): "".join(observed.get(last, {}).get(chain, [])) for chain in range(CHAINS)}
        return failures, last, recorded
    return failures, None, None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--netlist")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cpu", default="13")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
    parser.add_argument("--record", help="JSON file for the scan_out values of the last unload")
    args = parser.parse_args()
    started = time.time()

    try:
        for path in [args.db or args.netlist, args.stil] + MEMORY_MODELS:
            if not os.path.isfile(path):
                raise RunError(f"missing file {path}")
        tools = ["yosys", "taskset"] + (["iverilog", "vvp"] if args.simulator == "icarus" else ["verilator"])
        for tool in tools + (["openroad"] if args.db else []):
            if shutil.which(tool) is None:
                raise RunError(f"missing tool {tool}")
        work = os.path.abspath(args.work)
        logs = f"{work}/logs"
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(logs)

        # STIL
        stil = Stil(args.stil)
        flattener = Flattener(stil)
        for _, nodes in stil.patterns:
            flattener.statements(nodes)
        print(f"stil_replay: {args.stil}: {len(stil.signals)} signals, {len(stil.chains)} chains, "
              f"{len(flattener.vectors)} vectors", flush=True)

        # Netlist and cell models
        netlist = f"{work}/netlist.v"
        if args.db:
            env = dict(os.environ, SCAN_DB=os.path.abspath(args.db), SCAN_NETLIST=netlist)
            run_step("netlist", ["openroad", "-no_splash", "-exit", f"{HERE}/scan_netlist.tcl"],
                     f"{logs}/netlist.log", 600, args.cpu, env, label="stil_replay")
        else:
            shutil.copyfile(args.netlist, netlist)
        cells = f"{work}/cells.v"
        run("cell models", [sys.executable, f"{HERE}/scan_cells.py", "--netlist", netlist, "--output", cells,
                            "--memory-models"] + MEMORY_MODELS, f"{logs}/cells.log", 300, args.cpu)
    except (RunError, StilError, CheckError, WriteError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"stil_replay: ERROR {error}")
        print("stil_replay: FAIL (replay could not run)")
        return 2

    # Structures before any simulation
    try:
        if check_structures(stil, netlist, [cells] + MEMORY_MODELS):
            print("stil_replay: FAIL (ScanStructures do not match the netlist, nothing simulated)")
            print(f"stil_replay: run time {time.time() - started:.0f} s")
            return 1
    except (CheckError, WriteError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"stil_replay: ERROR {error}")
        print("stil_replay: FAIL (replay could not run)")
        return 2

    try:
        outputs, strobes, length = write_stimulus(stil, flattener.vectors, work)
        print(f"stil_replay: {len(strobes)} strobes over {length / 1e6:.2f} us", flush=True)

        # Simulation
        design = [f"{HERE}/stil_replay_tb.sv", netlist, cells] + MEMORY_MODELS
        dump = f"{work}/{args.simulator}.dump"
        plusargs = [f"+stimulus={work}/stimulus.txt", f"+dump={dump}"]
        if args.simulator == "icarus":
            run("build (Icarus)", ["iverilog", "-g2012", "-s", "stil_replay_tb", "-I", work, "-o",
                                   f"{work}/replay.vvp"] + design, f"{logs}/build.log", 600, args.cpu)
            run("run (Icarus)", ["vvp", "-n", f"{work}/replay.vvp"] + plusargs, f"{logs}/run.log", 1800, args.cpu)
        else:
            run("build (Verilator)", VERILATOR + ["-j", "1", "--top-module", "stil_replay_tb", f"-I{work}",
                                                  "-Mdir", f"{work}/verilator"] + design,
                f"{logs}/build.log", 1200, args.cpu)
            run("run (Verilator)", [f"{work}/verilator/Vstil_replay_tb"] + plusargs, f"{logs}/run.log", 900,
                args.cpu)

        # Comparison
        failures, context, recorded = compare(stil, outputs, strobes, dump, args.record)
        if args.record:
            with open(args.record, "w") as out:
                json.dump({"simulator": args.simulator, "netlist": args.db or args.netlist, "unload": context,
                           "chains": recorded}, out, indent=1)
            print(f"stil_replay: scan_out values of {context} written to {args.record}")
    except (RunError, StilError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"stil_replay: ERROR {error}")
        print("stil_replay: FAIL (replay could not run)")
        return 2

    print(f"stil_replay: run time {time.time() - started:.0f} s")
    print("stil_replay: FAIL" if failures else "stil_replay: PASS")
    return 1 if failures else 0


def guarded_main():
    # An unexpected exception must not leave exit 1, which means a mismatch.
    try:
        return main()
    except Exception as error:
        print(f"stil_replay: ERROR {type(error).__name__}: {error}")
        print("stil_replay: FAIL (replay could not run)")
        return 2


if __name__ == "__main__":
    sys.exit(guarded_main())
