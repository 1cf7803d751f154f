#!/usr/bin/env python3
# ============================================================================
# eco_diff.py : functional patch from the patched synthesized netlist
# ============================================================================
"""Find the endpoints whose logic the patch changes and write the edits that
carry the patched logic into the layout database.

Every net of the patched synthesized netlist and of the database gets a
signature from a bit-parallel simulation, in which each register output,
macro output and input port carries the same random word in both. Scan
enable and scan mode are 0. An endpoint (a register or macro data pin, a
clock gate enable or an output port) has changed when its signature differs.
The new logic of a changed endpoint reuses every database net of equal (or
inverted) signature and is copied from the patched netlist for the rest.
Database cells that no endpoint reads any more are removed.

A signature match is not a proof. The sign-off's equivalence check proves
the result against the patched netlist."""

import argparse
import collections
import functools
import glob
import gzip
import hashlib
import io
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
CLOCK_PINS = {"CLK", "clk"}
WORDS = 8192
MASK = (1 << WORDS) - 1
TEST_INPUTS = {"scan_en": 0, "scan_mode": 0}


# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


# ----------------------------------------------------------------------------
# Netlist dump of dump_netlist.tcl
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.types = {}
        self.places = {}
        self.pins = collections.defaultdict(dict)
        self.ports = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "I":
                    name = fields[1]
                    self.masters[name] = fields[2]
                    self.types[name] = fields[3]
                    self.places[name] = (int(fields[4]), int(fields[5]), fields[6])
                elif fields[0] == "P":
                    self.pins[fields[1]][fields[2]] = (fields[3], fields[4])
                elif fields[0] == "B":
                    self.ports[fields[1]] = (fields[2], fields[3])
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for inst, pins in self.pins.items():
            for pin, (direction, net) in pins.items():
                if net == "-":
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port, (direction, net) in self.ports.items():
            if net == "-":
                continue
            if direction == "INPUT":
                self.driver[net] = ("PORT", port)
            else:
                self.loads[net].append(("PORT", port))

    def rename(self, old_name, new_name):
        for table in (self.masters, self.types, self.places, self.pins):
            table[new_name] = table.pop(old_name)
        self.index()

    def is_sequential(self, inst):
        return self.types[inst] == "BLOCK" or bool(SEQUENTIAL.match(self.masters[inst]))

    def endpoints(self):
        """Data pins of registers, macros and clock gates, and output ports."""
        result = {}
        for inst, pins in self.pins.items():
            if not self.is_sequential(inst):
                continue
            for pin, (direction, net) in pins.items():
                if direction == "INPUT" and pin not in CLOCK_PINS and pin not in ("SI", "SE"):
                    result[(inst, pin)] = net
        for port, (direction, net) in self.ports.items():
            if direction == "OUTPUT" and not port.startswith("scan_out"):
                result[("PORT", port)] = net
        return result


def random_word(*name):
    seed = hashlib.sha256("/".join(name).encode()).digest()
    generator = __import__("random").Random(seed)
    # Words of mixed density, so that wide compares with all bits 0 or 1
    # are seen too.
    word = 0
    chunk = WORDS // 8
    for index, density in enumerate((0.5, 0.5, 0.5, 0.5, 0.1, 0.9, 0.02, 0.98)):
        bits = 0
        for bit in range(chunk):
            if generator.random() < density:
                bits |= 1 << bit
        word |= bits << (index * chunk)
    return word


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
class Signatures:
    def __init__(self, netlist, functions, sources):
        self.netlist = netlist
        self.functions = functions
        self.sources = sources
        self.values = {}

    def source(self, *name):
        if name not in self.sources:
            self.sources[name] = random_word(*name)
        return self.sources[name]

    def of(self, net):
        if net == "-":
            return 0
        stack = [net]
        values = self.values
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            if driver[0] == "PORT":
                port = re.sub(r"\[.*", "", driver[1])
                values[current] = 0 if port in TEST_INPUTS else self.source("port", driver[1])
                stack.pop()
                continue
            inst, pin = driver
            if netlist.is_sequential(inst):
                values[current] = self.source("register", inst, pin)
                stack.pop()
                continue
            inputs = {p: n for p, (d, n) in netlist.pins[inst].items() if d == "INPUT"}
            missing = [n for n in inputs.values() if n != "-" and n not in values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(netlist.masters[inst], {}).get(pin)
            if function is None:
                raise SystemExit(f"eco_diff: no function for {netlist.masters[inst]} pin {pin}")
            scope = {p: values.get(n, 0) if n != "-" else 0 for p, n in inputs.items()}
            if function in ("0", "1"):
                values[current] = MASK if function == "1" else 0
            else:
                values[current] = eval(function, {}, scope) & MASK
            stack.pop()
        return values[net]



# ----------------------------------------------------------------------------
# Equivalence of the two synthesized netlists, endpoint by endpoint
# ----------------------------------------------------------------------------
def cover(function, inputs):
    """BLIF cover of a sum of products over the named inputs."""
    if function in ("0", "1"):
        return ["1"] if function == "1" else []
    rows = []
    for term in function.split("|"):
        literals = term.replace("(", "").replace(")", "").split("&")
        row = ["-"] * len(inputs)
        for literal in literals:
            literal = literal.strip()
            value = "0" if literal.startswith("~") else "1"
            row[inputs.index(literal.lstrip("~"))] = value
        rows.append("".join(row) + " 1")
    return rows


def write_logic(handle, netlist, functions, tag, sources):
    def name(net):
        driver = netlist.driver.get(net) if net != "-" else None
        if driver is None:
            return "const0"
        if driver[0] == "PORT":
            port = re.sub(r"\[.*", "", driver[1])
            return "const0" if port in TEST_INPUTS else sources.setdefault(("port", driver[1]), f"s{len(sources)}")
        inst, pin = driver
        if netlist.is_sequential(inst):
            return sources.setdefault(("register", inst, pin), f"s{len(sources)}")
        return f"{tag}_{net}"
    for inst, pins in netlist.pins.items():
        if netlist.is_sequential(inst):
            continue
        inputs = sorted(p for p, (d, n) in pins.items() if d == "INPUT")
        for pin, (direction, net) in pins.items():
            if direction != "OUTPUT" or net == "-":
                continue
            function = functions[netlist.masters[inst]][pin]
            handle.write(".names " + " ".join([name(pins[i][1]) for i in inputs] + [name(net)]) + "\n")
            for row in cover(function, inputs):
                handle.write((row if inputs else row.split()[-1]) + "\n")
    return name


def unproven_endpoints(old, new, endpoints, functions, folder):
    """Endpoints whose old and new logic ABC could not prove equal."""
    import subprocess
    path = f"{folder}/miter.blif"
    sources = {}
    body = io.StringIO()
    old_name = write_logic(body, old, functions, "o", sources)
    new_name = write_logic(body, new, functions, "n", sources)
    outputs = []
    for index, (endpoint, (old_net, new_net)) in enumerate(sorted(endpoints.items())):
        output = f"miter{index}"
        outputs.append((output, endpoint))
        body.write(f".names {old_name(old_net)} {new_name(new_net)} {output}\n10 1\n01 1\n")
    with open(path, "w") as handle:
        handle.write(".model miter\n")
        handle.write(".inputs " + " ".join(sorted(sources.values())) + "\n")
        handle.write(".outputs " + " ".join(o for o, e in outputs) + "\n")
        handle.write(".names const0\n")
        handle.write(body.getvalue())
        handle.write(".end\n")
    with open(f"{folder}/miter_inputs.txt", "w") as handle:
        for key, name in sorted(sources.items(), key=lambda item: item[1]):
            handle.write(name + " " + " ".join(key) + "\n")
    script = f"read_blif {path}; strash; fraig -C 20000; write_blif {folder}/proved.blif"
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"eco_diff: ABC failed: {result.stdout[-2000:]} {result.stderr[-2000:]}")
    constant = set()
    lines = open(f"{folder}/proved.blif").read().replace("\\\n", " ").splitlines()
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 2 and fields[0] == ".names":
            following = lines[number + 1] if number + 1 < len(lines) else ""
            if following.strip() in ("", "0") or following.startswith("."):
                constant.add(fields[1])
    return [endpoint for output, endpoint in outputs if output not in constant]


# ----------------------------------------------------------------------------
# Read data of SATURATED
# ----------------------------------------------------------------------------
# Release 1.1 reads 0 at lane address 5, so the patched next state of
# result_data[k] (k < 16) is its 1.1 next state ORed with
#   finish & (command_field[2:0] == 5) & count[command_phase][k].
# Copying the patched netlist's cone instead would copy the whole read
# multiplexer, which flat synthesis has merged with the phase multiplexer,
# and bring every lane's register bits to the middle of the block. This
# keeps the 1.1 read logic and adds the count multiplexer alone. The
# signatures check the identity on every pattern; the sign-off's equivalence
# check proves the result.
READ_VT = "L"
RESULT = re.compile(r"^u_core_control\.result_data\\?\[(\d+)\\?\]")
COUNT = re.compile(r"^g_lane\\?\[(\d)\\?\]\.u_lane\.u_registers\.saturated\\?\[(\d+)\\?\]")
STAMP = re.compile(r"^u_core_control\.(result_stamp|stamp_q)\\?\[(\d+)\\?\]")
FIELD = re.compile(r"^u_cfg_handshake\.command_(field|phase)\\?\[(\d)\\?\]")


def register_output(netlist, values, inst):
    """Output net of a register and the signature of its logical Q."""
    pins = netlist.pins[inst]
    if "Q" in pins and pins["Q"][1] != "-":
        return pins["Q"][1], values.of(pins["Q"][1]), False
    net = pins["QN"][1]
    return net, ~values.of(net) & MASK, True


def read_patch(changed, new, base, new_values, base_values, created, new_cell, connections, say, address=5):
    results = {}
    for endpoint in changed:
        match = RESULT.match(endpoint[0])
        if match and endpoint[1] == "D" and int(match.group(1)) < 16:
            results[int(match.group(1))] = endpoint
    if not results:
        return set(), None
    if sorted(results) != list(range(16)):
        raise SystemExit(f"eco_diff: read patch: changed result_data bits {sorted(results)}, expected 15:0")

    def registers(netlist, pattern):
        found = {}
        for inst in netlist.masters:
            match = pattern.match(inst)
            if match and netlist.is_sequential(inst):
                found[(match.group(1), int(match.group(2)))] = inst
        return found

    # finish, from the stamp capture: result_stamp[j] takes stamp_q[j] in
    # a finish cycle and holds otherwise.
    stamps = registers(base, STAMP)
    known = 0
    target = 0
    for j in range(16):
        stamp = register_output(base, base_values, stamps[("stamp_q", j)])[1]
        held = register_output(base, base_values, stamps[("result_stamp", j)])[1]
        data = base_values.of(base.pins[stamps[("result_stamp", j)]]["D"][1])
        differ = stamp ^ held
        known |= differ
        target |= differ & ~(data ^ stamp) & MASK
    # The new gates of each bit sit at its result_data register, and finish
    # reaches them through one new buffer in the middle of those registers,
    # taken from the copy of finish whose driver is nearest. The buffer adds
    # one load to that copy in place of sixteen.
    flop_places = {k: base.places[endpoint[0]][:2] for k, endpoint in results.items()}
    centre = (sum(p[0] for p in flop_places.values()) // 16, sum(p[1] for p in flop_places.values()) // 16)
    finish = None
    for net in sorted(base.driver):
        if base.driver[net][0] == "PORT":
            continue
        value = base_values.of(net)
        for inverted in (False, True):
            candidate = ~value & MASK if inverted else value
            if candidate & known == target & known:
                x, y = base.places[base.driver[net][0]][:2]
                rank = (inverted, abs(x - centre[0]) + abs(y - centre[1]), net)
                if finish is None or rank < finish[0]:
                    finish = (rank, net, inverted, candidate)
    if finish is None:
        raise SystemExit("eco_diff: read patch: no database net carries finish")
    _, finish_net, finish_inverted, finish_value = finish
    say(f"eco_diff: read patch: finish is {'the inverse of ' if finish_inverted else ''}net {finish_net}, "
        f"{finish[0][1] / 1000:.1f} um from the result_data registers")

    # Decode of lane address 5 on the addressed phase, from the command
    # registers (outputs QN: the database holds scan flip-flops).
    fields = registers(base, FIELD)
    field_q = {key: register_output(base, base_values, inst) for key, inst in fields.items()}
    counts = registers(new, COUNT)
    if len(counts) != 128:
        raise SystemExit(f"eco_diff: read patch: {len(counts)} count registers, expected 128")

    def cell(master, pins, place=None):
        entry = new_cell(f"{master}_ASAP7_75t_{READ_VT}", "read patch")
        entry["pins"] = dict(pins)
        entry["pins"]["Y"] = f"{entry['name']}_Y"
        if place is not None:
            entry["fixed_place"] = place
        return entry["pins"]["Y"]

    # A 1.1 net that the patches read is taken through a buffer or an
    # inverter of its own at the net's driver, so that the 1.1 net gains one
    # pin and no wire: loads hung on the command and handshake registers
    # themselves slowed 1.1 paths by up to 22 ps at SS.
    taps = {}

    def tap(net, invert=False):
        if (net, invert) not in taps:
            place = base.places[base.driver[net][0]][:2]
            taps[(net, invert)] = cell("INVx1" if invert else "BUFx2", {"A": net}, place)
        return taps[(net, invert)]

    def literal(key, polarity):
        """Net of a command register bit (polarity True) or of its complement."""
        net, value, inverted = field_q[key]
        return tap(net, polarity == inverted)

    def true_net_of(key):
        return literal(key, True)

    def false_net_of(key):
        return literal(key, False)
    # not_address5 = !(field[0] & !field[1] & field[2]); another address is
    # the bad input of the signature check (make eco-diff-bad)
    not_address5 = cell("OR3x1", {pin: false_net_of(("field", b)) if address >> b & 1 else true_net_of(("field", b))
                                  for b, pin in enumerate("ABC")})
    not_select = {}
    for phase in range(8):
        literals = [false_net_of(("phase", b)) if phase >> b & 1 else true_net_of(("phase", b)) for b in range(3)]
        not_select[phase] = cell("OR4x1", {"A": not_address5, "B": literals[0], "C": literals[1], "D": literals[2]})
    finish_net = cell("INVx2" if finish_inverted else "BUFx4", {"A": finish_net}, centre)

    # Expected signatures
    def value(key):
        return field_q[key][1]
    address5 = MASK
    for b in range(3):
        address5 &= value(("field", b)) if address >> b & 1 else ~value(("field", b)) & MASK
    read_endpoints = set()
    for k, endpoint in sorted(results.items()):
        count_not = {}
        expected = 0
        for phase in range(8):
            inst = counts[(str(phase), k)]
            net, count_value, inverted = register_output(new, new_values, inst)
            if not inverted:
                raise SystemExit(f"eco_diff: read patch: count register {inst} has Q")
            # The count register is created under its own name, output net
            # <name>_QN (resolve above)
            count_not[phase] = created[inst]["pins"]["QN"]
            select = address5
            for b in range(3):
                bit = value(("phase", b))
                select &= bit if phase >> b & 1 else ~bit & MASK
            expected |= select & count_value
        pairs = [cell("OAI22x1", {"A1": not_select[2 * i], "A2": count_not[2 * i],
                                  "B1": not_select[2 * i + 1], "B2": count_not[2 * i + 1]})
                 for i in range(4)]
        any_count = cell("OR4x1", {"A": pairs[0], "B": pairs[1], "C": pairs[2], "D": pairs[3]},
                         flop_places[k])
        old_net = base.pins[endpoint[0]][endpoint[1]][1]
        next_state = cell("AO21x1", {"A1": finish_net, "A2": any_count, "B": old_net}, flop_places[k])
        expected = base_values.of(old_net) | (finish_value & expected)
        if expected != new_values.of(new.pins[endpoint[0]][endpoint[1]][1]):
            raise SystemExit(f"eco_diff: read patch: result_data[{k}] differs from the patched netlist")
        connections.append({"inst": endpoint[0], "pin": endpoint[1], "net": next_state})
        read_endpoints.add(endpoint)
    say(f"eco_diff: read patch: result_data[15:0] take the 1.1 next state ORed with the count of phase "
        f"command_phase at address 5; signatures agree on all {WORDS} patterns")
    shared = {"not_select": not_select, "address5": address5, "phase": {b: value(("phase", b)) for b in range(3)},
              "cell": cell, "counts": counts, "tap": tap}
    return read_endpoints, shared


# ----------------------------------------------------------------------------
# Next state of the counts
# ----------------------------------------------------------------------------
# The count of lane p takes
#   keep & (count ^ (inc & all ones below bit k)),
#   keep = !rst & !(start & kind == WRITE & phase == p & address == 5),
#   inc  = clip & !(count == 65535),
# with start = request_seen & !taken_q & !rst (core_handshake). The core
# reset and the clear enter at the last gate. The patched netlist's cone,
# copied as it is, put them six gates from the register, behind the 1.1
# reset tree or write decode, and missed setup by 18 to 44 ps at SS.
HANDSHAKE = {"request": re.compile(r"^u_core_handshake\.u_request_sync\.data_out"),
             "taken": re.compile(r"^u_core_handshake\.taken_q"),
             "kind0": re.compile(r"^u_cfg_handshake\.command_kind\\?\[0\\?\]"),
             "kind1": re.compile(r"^u_cfg_handshake\.command_kind\\?\[1\\?\]"),
             "rst": re.compile(r"^u_core_reset_stretch\.rst")}
CLIP = re.compile(r"^g_lane\\?\[(\d)\\?\]\.u_lane\.u_interpolate\.sample_clipped")


def count_patch(changed, new, base, new_values, base_values, created, shared, copies, module_centre, say):
    cell = shared["cell"]
    counts = shared["counts"]
    endpoints = {}
    for endpoint in changed:
        match = COUNT.match(endpoint[0])
        if match and endpoint[1] == "D":
            endpoints[(int(match.group(1)), int(match.group(2)))] = endpoint
    if not endpoints:
        return set()
    if len(endpoints) != 128:
        raise SystemExit(f"eco_diff: count patch: {len(endpoints)} count registers changed, expected 128")
    regs = {}
    for key, pattern in HANDSHAKE.items():
        found = [i for i in base.masters if pattern.match(i) and base.is_sequential(i)]
        if len(found) != 1:
            raise SystemExit(f"eco_diff: count patch: {len(found)} registers for {key}")
        regs[key] = register_output(base, base_values, found[0])
    clips = {}
    for inst in new.masters:
        match = CLIP.match(inst)
        if match:
            clips[int(match.group(1))] = inst

    def pos(key):
        net, value, inverted = regs[key]
        return shared["tap"](net, inverted)

    def neg(key):
        net, value, inverted = regs[key]
        return shared["tap"](net, not inverted)

    # not_start_write = !(request_seen & !taken_q & kind == WRITE), once
    not_start_write = cell("OR4x1", {"A": neg("request"), "B": pos("taken"), "C": pos("kind0"), "D": pos("kind1")})
    value = {key: entry[1] for key, entry in regs.items()}
    rst = value["rst"]
    start_write = value["request"] & ~value["taken"] & ~value["kind0"] & ~value["kind1"] & MASK
    rst_net, rst_value, rst_inverted = regs["rst"]

    handled = set()
    for lane in range(8):
        centre = module_centre(endpoints[(lane, 0)][0])
        # !rst from the copy of the reset tree nearest to the lane's registers
        tap = min(copies[rst_net], key=lambda c: (abs(c[1][0] - centre[0]) + abs(c[1][1] - centre[1]), c[0]))[0]
        not_rst = tap if rst_inverted else cell("INVx1", {"A": tap})
        keep = cell("OA21x2", {"A1": not_start_write, "A2": shared["not_select"][lane], "B": not_rst})
        keep = cell("BUFx4", {"A": keep})
        count_not = [created[counts[(str(lane), k)]]["pins"]["QN"] for k in range(16)]
        clip_net, clip_value, clip_inverted = register_output(new, new_values, clips[lane])
        if not clip_inverted:
            raise SystemExit(f"eco_diff: count patch: {clips[lane]} has Q")
        clip = cell("INVx1", {"A": created[clips[lane]]["pins"]["QN"]})
        # not_ones[k] = !(count[k-1:0] all ones), k = 1..16, in groups of
        # four bits, three gates deep: a chain of fifteen OR2 gates took
        # 600 ps at SS and missed setup by 8 ps at global route.
        def any_of(nets):
            if len(nets) == 1:
                return nets[0]
            return cell(f"OR{len(nets)}x1" if len(nets) > 2 else "OR2x2", dict(zip("ABCD", nets)))
        group = [any_of(count_not[4 * g:4 * g + 4]) for g in range(4)]
        prefix = {0: None, 1: group[0]}
        for g in range(2, 5):
            prefix[g] = any_of(group[:g])
        not_ones = {}
        for k in range(1, 17):
            g, j = divmod(k, 4)
            if j == 0:
                not_ones[k] = prefix[g]
            else:
                nets = ([prefix[g]] if prefix[g] else []) + count_not[4 * g:4 * g + j]
                not_ones[k] = any_of(nets)
        not_inc = cell("NAND2x1", {"A": clip, "B": not_ones[16]})
        inc = cell("INVx1", {"A": not_inc})
        # expected signatures
        select = shared["address5"]
        for b in range(3):
            bit = shared["phase"][b]
            select &= bit if lane >> b & 1 else ~bit & MASK
        keep_value = ~rst & ~(start_write & ~rst & select) & MASK
        count_value = [register_output(new, new_values, counts[(str(lane), k)])[1] for k in range(16)]
        ones = MASK
        inc_value = clip_value & ~(functools.reduce(lambda a, b: a & b, count_value)) & MASK
        for k in range(16):
            toggle = inc if k == 0 else cell("NOR2x1", {"A": not_inc, "B": not_ones[k]})
            bit = cell("XNOR2x1", {"A": count_not[k], "B": toggle})
            d = cell("AND2x2", {"A": keep, "B": bit})
            endpoint = endpoints[(lane, k)]
            created[endpoint[0]]["pins"]["D"] = d
            expected = keep_value & (count_value[k] ^ (inc_value & ones)) & MASK
            ones &= count_value[k]
            if expected != new_values.of(new.pins[endpoint[0]]["D"][1]):
                raise SystemExit(f"eco_diff: count patch: lane {lane} bit {k} differs from the patched netlist")
            handled.add(endpoint)
    say(f"eco_diff: count patch: 128 count registers take keep & (count ^ increment), the reset and clear "
        f"at the last gate; signatures agree on all {WORDS} patterns")
    return handled


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="frozen synthesized netlist dump")
    parser.add_argument("--new", required=True, help="patched synthesized netlist dump")
    parser.add_argument("--work", required=True, help="folder for the miter")
    parser.add_argument("--base", required=True, help="database netlist dump")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files, for cell functions")
    parser.add_argument("--prefix", default="eco_saturation")
    parser.add_argument("--edits", required=True, help="edit list, JSON")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True, help="edit list for the layout session")
    parser.add_argument("--copy-whole", default="",
                        help="endpoints (pattern) whose cones are copied whole, with only register and port outputs reused")
    parser.add_argument("--read-address", type=int, default=5,
                        help="lane address of the count in the read patch; another is a bad input")
    arguments = parser.parse_args()

    report = open(arguments.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    functions = read_functions([p for pattern in arguments.liberty for p in glob.glob(pattern)])
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    base = Netlist(arguments.base)
    sources = {}
    new_values = Signatures(new, functions, sources)
    base_values = Signatures(base, functions, sources)

    # Registers that synthesis merged under another name
    # Equal registers are merged into one, whose name can differ from the
    # frozen netlist's. A new register that matches a database register
    # missing from the patched netlist by its data input takes that name.
    base_registers = {i for i in base.masters if base.is_sequential(i)}
    aliases = {}
    while True:
        by_input = collections.defaultdict(list)
        for inst in sorted(base_registers):
            if inst not in new.masters and "D" in base.pins[inst]:
                by_input[base_values.of(base.pins[inst]["D"][1])].append(inst)
        renamed = {}
        for inst in sorted(i for i in new.masters if new.is_sequential(i) and i not in base.masters):
            match = by_input.get(new_values.of(new.pins[inst]["D"][1]))
            if match:
                renamed[inst] = match.pop(0)
        if not renamed:
            break
        for inst, target in renamed.items():
            new.rename(inst, target)
            say(f"alias {inst} {target}")
        aliases.update(renamed)
        new_values = Signatures(new, functions, sources)
    new_values = Signatures(new, functions, sources)

    # Changed endpoints
    # ABC proves each endpoint of the patched netlist equal to the frozen
    # netlist's, with register and port outputs as free inputs. What it
    # cannot prove, and every endpoint that the frozen netlist lacks, has
    # changed.
    new_endpoints = new.endpoints()
    old_endpoints = old.endpoints()
    base_endpoints = base.endpoints()
    common = {e: (old_endpoints[e], n) for e, n in new_endpoints.items() if e in old_endpoints}
    unproven = set(unproven_endpoints(old, new, common, functions, arguments.work))
    changed = sorted(e for e in new_endpoints if e not in old_endpoints or e in unproven)
    say(f"eco_diff: {len(new_endpoints)} endpoints, {len(common)} in both netlists, {len(unproven)} not proven equal")

    # The database must agree with the patched netlist wherever that is
    # unchanged, which the signatures show.
    mismatched = [e for e, n in new_endpoints.items() if e not in changed and e in base_endpoints
                  and new_values.of(n) != base_values.of(base_endpoints[e])]
    if mismatched:
        raise SystemExit(f"eco_diff: {len(mismatched)} unchanged endpoints differ in the database: {mismatched[:5]}")
    missing = [e for e in changed if e[0] != "PORT" and e[0] in base.masters and e not in base_endpoints]
    if missing:
        raise SystemExit(f"eco_diff: changed endpoints missing in the database: {missing[:5]}")
    new_registers = sorted(i for i in new.masters if new.is_sequential(i) and i not in base.masters)
    say(f"eco_diff: {len(new_registers)} new registers")
    if any(endpoint[0] == "PORT" for endpoint in changed):
        raise SystemExit("eco_diff: an output port changed, which the ECO does not allow")

    # Database nets by signature
    # A net driven by a logic cell is preferred to one behind a buffer.
    by_value = {}
    for net in sorted(base.driver):
        driver = base.driver[net]
        value = base_values.of(net)
        if driver[0] == "PORT":
            continue
        buffered = base.masters[driver[0]].startswith(("BUF", "HB"))
        if value not in by_value or (by_value[value][1] and not buffered):
            by_value[value] = (net, buffered)
    # Inputs from ports are taken behind their port buffer.
    for port, (direction, net) in base.ports.items():
        if direction != "INPUT" or net == "-":
            continue
        value = base_values.of(net)
        if value not in by_value:
            loads = base.loads.get(net, [])
            if len(loads) == 1 and loads[0][0] != "PORT" and base.masters[loads[0][0]].startswith("BUF"):
                by_value[value] = (base.pins[loads[0][0]]["Y"][1], True)

    def port_net(port):
        direction, net = base.ports[port]
        loads = base.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "PORT" and base.masters[loads[0][0]].startswith("BUF"):
            return base.pins[loads[0][0]]["Y"][1]
        return net

    # New logic
    # A net of the new logic reuses the database net of equal (or inverted)
    # signature. A signature is no proof, so the result is proved below, and
    # the cone of an endpoint that the proof does not settle is copied again
    # whole ("strict"), with only register, macro and port outputs reused.
    # Structural copies of each register and macro output: the output net and
    # every net behind a chain of buffers from it, by the place of its driver.
    copies = collections.defaultdict(list)
    for net, (inst, pin) in sorted(base.driver.items()):
        if inst == "PORT" or not base.is_sequential(inst):
            continue
        queue = [net]
        while queue:
            current = queue.pop()
            driver = base.driver[current][0]
            copies[net].append((current, base.places[driver][:2]))
            for load, load_pin in base.loads.get(current, []):
                if load != "PORT" and base.masters[load].startswith("BUF"):
                    queue.append(base.pins[load]["Y"][1])

    def module_centre(inst):
        points = [base.places[i][:2] for i in base.masters
                  if base.is_sequential(i) and base.types[i] == "CORE" and i.rsplit(".", 1)[0] == inst.rsplit(".", 1)[0]]
        if not points:
            return None
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    def build(strict):
        created = {}
        net_maps = {False: {}, True: {}}
        counter = [0]
        inverters = {}

        def new_cell(master, source):
            counter[0] += 1
            name = f"{arguments.prefix}_{counter[0]}"
            entry = {"name": name, "master": master, "source": source, "pins": {}}
            created[name] = entry
            return entry

        def resolve(net, exact=False, near=None):
            # Copies made for an endpoint serve every endpoint of its module
            # (the same place to take register outputs from).
            net_map = net_maps[exact].setdefault(near, {})
            if net in net_map:
                return net_map[net]
            value = new_values.of(net)
            driver = new.driver.get(net)
            if driver is not None and driver[0] == "PORT":
                # An input port by its name, behind its port buffer
                net_map[net] = port_net(driver[1])
                return net_map[net]
            if exact and driver is not None and driver[0] not in new_registers and new.is_sequential(driver[0]):
                # A register output by its name, from the copy behind its
                # buffers that is nearest to the endpoint's module
                own = base.pins.get(driver[0], {}).get(driver[1])
                if own is None:
                    raise SystemExit(f"eco_diff: register output {driver[0]} {driver[1]} is not in the database")
                if near is None:
                    return own[1]
                return min(copies[own[1]], key=lambda c: (abs(c[1][0] - near[0]) + abs(c[1][1] - near[1]), c[0]))[0]
            is_new_register = driver is not None and driver[0] in new_registers
            # A net that is constant on every pattern is no match.
            reusable = not is_new_register and value not in (0, MASK) and (
                not exact or driver is None or new.is_sequential(driver[0]))
            if reusable and value in by_value:
                net_map[net] = by_value[value][0]
                return net_map[net]
            inverted = ~value & MASK
            if reusable and not exact and inverted in by_value:
                source = by_value[inverted][0]
                if source not in inverters:
                    entry = new_cell("INVx1_ASAP7_75t_R", "inverter")
                    entry["pins"] = {"A": source, "Y": f"{entry['name']}_Y"}
                    inverters[source] = entry["pins"]["Y"]
                net_map[net] = inverters[source]
                return net_map[net]
            if driver is None or driver[0] == "PORT":
                raise SystemExit(f"eco_diff: net {net} has no database counterpart")
            inst, pin = driver
            if inst in new_registers:
                if inst in created:
                    return created[inst]["pins"][pin]
                entry = {"name": inst, "master": new.masters[inst], "source": inst, "pins": {}}
                created[inst] = entry
            else:
                entry = new_cell(new.masters[inst], inst)
            for out_pin, (direction, out_net) in new.pins[inst].items():
                if direction == "OUTPUT" and out_net != "-":
                    net_map[out_net] = f"{entry['name']}_{out_pin}"
                    entry["pins"][out_pin] = net_map[out_net]
            if not new.is_sequential(inst):
                for in_pin, (direction, in_net) in new.pins[inst].items():
                    if direction == "INPUT":
                        entry["pins"][in_pin] = resolve(in_net, exact, near)
            return net_map[net]

        for inst in new_registers:
            outputs = [n for p, (d, n) in new.pins[inst].items() if d == "OUTPUT" and n != "-"]
            if outputs:
                resolve(outputs[0])
            else:
                entry = {"name": inst, "master": new.masters[inst], "source": inst, "pins": {}}
                created[inst] = entry
        connections = []
        read_endpoints, shared = read_patch(changed, new, base, new_values, base_values, created, new_cell,
                                            connections, say, arguments.read_address)
        count_endpoints = count_patch(changed, new, base, new_values, base_values, created, shared, copies,
                                      module_centre, say) if shared else set()
        for endpoint in changed:
            if endpoint in read_endpoints or endpoint in count_endpoints:
                continue
            inst, pin = endpoint
            if endpoint in strict:
                target = resolve(new_endpoints[endpoint], True, module_centre(inst))
            else:
                target = resolve(new_endpoints[endpoint])
            if inst in new_registers:
                created[inst]["pins"][pin] = target
            else:
                connections.append({"inst": inst, "pin": pin, "net": target})

        # Old logic that no endpoint reads any more
        loads = collections.defaultdict(set)
        for net, load_list in base.loads.items():
            loads[net].update(load_list)
        for connection in connections:
            old_net = base.pins[connection["inst"]][connection["pin"]][1]
            loads[old_net].discard((connection["inst"], connection["pin"]))
        for connection in connections:
            loads[connection["net"]].add((connection["inst"], connection["pin"]))
        for entry in created.values():
            for pin, net in entry["pins"].items():
                loads[net].add((entry["name"], pin))

        removed = []
        queue = [base.pins[c["inst"]][c["pin"]][1] for c in connections]
        seen = set()
        while queue:
            net = queue.pop()
            if net == "-" or net in seen or loads[net]:
                continue
            driver = base.driver.get(net)
            if driver is None or driver[0] == "PORT":
                continue
            inst = driver[0]
            if base.is_sequential(inst) or base.types[inst] != "CORE":
                continue
            outputs = [n for p, (d, n) in base.pins[inst].items() if d == "OUTPUT" and n != "-"]
            if any(loads[n] for n in outputs):
                continue
            seen.update(outputs)
            removed.append(inst)
            for pin, (direction, in_net) in base.pins[inst].items():
                if direction == "INPUT" and in_net != "-":
                    loads[in_net].discard((inst, pin))
                    queue.append(in_net)
        return created, connections, removed, inverters

    def edited_netlist(created, connections, removed):
        """The database netlist with the edits applied."""
        edited = object.__new__(Netlist)
        gone = set(removed)
        edited.masters = {i: m for i, m in base.masters.items() if i not in gone}
        edited.types = {i: t for i, t in base.types.items() if i not in gone}
        edited.places = {}
        edited.pins = collections.defaultdict(dict)
        for inst, pins in base.pins.items():
            if inst not in gone:
                edited.pins[inst] = dict(pins)
        edited.ports = dict(base.ports)
        for entry in created.values():
            edited.masters[entry["name"]] = entry["master"]
            edited.types[entry["name"]] = "CORE"
            outputs = functions.get(entry["master"], {})
            for pin, net in entry["pins"].items():
                edited.pins[entry["name"]][pin] = ("OUTPUT" if pin in outputs else "INPUT", net)
        for connection in connections:
            edited.pins[connection["inst"]][connection["pin"]] = ("INPUT", connection["net"])
        edited.index()
        return edited

    # Endpoints whose cones are copied whole from the start
    strict = {e for e in changed if arguments.copy_whole and re.search(arguments.copy_whole, e[0])}
    for attempt in range(3):
        created, connections, removed, inverters = build(strict)
        edited = edited_netlist(created, connections, removed)
        pairs = {e: (edited.pins[e[0]][e[1]][1], new_endpoints[e]) for e in changed}
        unproven_edit = set(unproven_endpoints(edited, new, pairs, functions, arguments.work))
        say(f"eco_diff: edit pass {attempt + 1}: {len(pairs)} changed endpoints, {len(unproven_edit)} not proven "
            f"equal to the patched netlist, {len(strict)} cones copied whole")
        if not unproven_edit:
            break
        if unproven_edit <= strict:
            raise SystemExit(f"eco_diff: edited endpoints not proven: {sorted(unproven_edit)[:5]}")
        strict |= unproven_edit
    else:
        raise SystemExit("eco_diff: the edit is not proven after three passes")
    for endpoint in sorted(strict):
        say(f"copied whole {endpoint[0]} {endpoint[1]}")

    # First places
    # A new register goes to the middle of the 1.1 registers of its module
    # instance, so that it sits in its own lane. A new gate goes to the median
    # of the cells that it connects to, found by repeated passes in which the
    # 1.1 cells and the new registers stay put. A net of many pins counts
    # only with its driver, so that a reset or select net spanning the block
    # does not pull the gate to the middle of the die.
    removed_set = set(removed)
    module_points = collections.defaultdict(list)
    for inst, (x, y, status) in base.places.items():
        if inst not in removed_set and base.is_sequential(inst) and base.types[inst] == "CORE":
            module_points[inst.rsplit(".", 1)[0]].append((x, y))
    anchors = collections.defaultdict(list)
    for net, load_list in base.loads.items():
        if len(load_list) > 16:
            continue
        for inst, pin in load_list:
            if inst != "PORT" and inst not in removed_set:
                anchors[net].append(base.places[inst][:2])
    for net, (inst, pin) in base.driver.items():
        if inst != "PORT" and inst not in removed_set:
            anchors[net].append(base.places[inst][:2])
    net_cells = collections.defaultdict(list)
    for entry in created.values():
        for net in entry["pins"].values():
            net_cells[net].append(entry["name"])

    def median(values):
        values = sorted(values)
        return values[len(values) // 2]

    places = {}
    fixed = set()
    for entry in created.values():
        if "fixed_place" in entry:
            places[entry["name"]] = tuple(entry["fixed_place"])
            fixed.add(entry["name"])
        elif SEQUENTIAL.match(entry["master"]):
            points = module_points.get(entry["name"].rsplit(".", 1)[0])
            if points:
                places[entry["name"]] = (sum(p[0] for p in points) // len(points),
                                         sum(p[1] for p in points) // len(points))
                fixed.add(entry["name"])
    for _ in range(50):
        for entry in created.values():
            if entry["name"] in fixed:
                continue
            points = []
            for net in entry["pins"].values():
                points += anchors.get(net, [])
                points += [places[n] for n in net_cells[net] if n in places and n != entry["name"]]
            if points:
                places[entry["name"]] = (median(p[0] for p in points), median(p[1] for p in points))
    for entry in created.values():
        entry["place"] = places.get(entry["name"])

    flops = sum(1 for e in created.values() if SEQUENTIAL.match(e["master"]))
    say(f"eco_diff: {len(created)} cells to add ({flops} registers, {len(created) - flops} gates, "
        f"{len(inverters)} of them inverters on reused nets)")
    say(f"eco_diff: {len(connections)} database pins to reconnect")
    say(f"eco_diff: {len(removed)} database cells to remove")
    for endpoint in changed:
        say(f"changed {endpoint[0]} {endpoint[1]}")
    for inst in removed:
        say(f"removed {inst} {base.masters[inst]}")
    unplaced = [e["name"] for e in created.values() if e["place"] is None]
    if unplaced:
        raise SystemExit(f"eco_diff: {len(unplaced)} new cells without a place: {unplaced[:5]}")
    with open(arguments.edits, "w") as handle:
        json.dump({"create": sorted(created.values(), key=lambda e: e["name"]),
                   "connect": connections,
                   "remove": removed,
                   "new_registers": new_registers}, handle, indent=1)
    # One edit a line, for the layout session
    with open(arguments.tcl, "w") as handle:
        handle.write("# edits written by eco/saturation/eco_diff.py\n")
        for inst in removed:
            handle.write(f"remove {{{inst}}}\n")
        for entry in sorted(created.values(), key=lambda e: e["name"]):
            x, y = entry["place"]
            handle.write(f"create {{{entry['name']}}} {entry['master']} {x} {y}\n")
            for pin, net in sorted(entry["pins"].items()):
                handle.write(f"pin {{{entry['name']}}} {pin} {{{net}}}\n")
        for connection in connections:
            handle.write(f"connect {{{connection['inst']}}} {connection['pin']} {{{connection['net']}}}\n")
    report.close()


if __name__ == "__main__":
    main()
