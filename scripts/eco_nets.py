#!/usr/bin/env python3
"""Find the nets of a routed netlist that carry named RTL signals.

Registers keep their RTL names through the flow and the nets between them do not, so each net is
simulated from random register values and matched against a model of the signal written from the RTL.
"""

import argparse
import glob
import gzip
import os
import random
import re
import sys

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


# LIBERTY
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        if name in cells:
            continue
        end = text.find("\n  cell", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        sequential = re.search(r"^\s*(ff|latch|ff_bank|statetable)\s*\(", body, re.M) is not None
        pins = {}
        for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{(.*?)^\s*\}", body, re.M | re.S):
            pin_body = pin.group(2)
            direction = re.search(r"^\s*direction\s*:\s*(\w+)", pin_body, re.M)
            function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", pin_body, re.M)
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        bus_outputs = re.findall(r"^\s*bus\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*output",
                                 body, re.M | re.S)
        cells[name] = {"sequential": sequential, "pins": pins, "bus_outputs": bus_outputs}


_compiled = {}


def compile_function(function):
    if function in _compiled:
        return _compiled[function]
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "M", re.sub(r"\b0\b", "Z", expression))
    # Juxtaposed operands mean AND in Liberty.
    expression = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"M", "Z"})
    _compiled[function] = (compile(expression.strip(), function, "eval"), names)
    return _compiled[function]


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^\s*module\s+(\S+)\s*\(", text, re.M).group(1)
    inputs = []
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text, re.M):
        if match.group(1):
            high, low = int(match.group(1)), int(match.group(2))
            inputs += [f"{match.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            inputs.append(match.group(3))
    instances = []
    body = text[text.find(");", text.find("module")) + 2:]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "module", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", connections):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        instances.append((master, name.lstrip("\\"), pins))
    return module, inputs, instances


# SIMULATION
def simulate(cells, inputs, instances, stimulus, seed, free=None):
    """free(name) may give the value of an input or of a free cell output by its name."""
    rng = random.Random(seed)
    free = free or (lambda name: None)
    values = {"1'b0": 0, "1'b1": MASK}
    registers = {}
    for net in inputs:
        values[net] = free(net)
        if values[net] is None:
            values[net] = rng.getrandbits(PATTERNS)

    register_values = stimulus(rng)
    gates = []
    for master, name, pins in instances:
        cell = cells.get(master)
        if cell is None and not pins:
            continue
        if cell is None:
            sys.exit(f"eco_nets: no Liberty cell for {master} ({name})")
        outputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]
        if cell["sequential"] or any(function is None for pin, (_, function) in cell["pins"].items()
                                     if pin in outputs):
            register = re.sub(r"\$_\w+$", "", name) if "$_" in name else None
            value = register_values.get(register) if register else None
            if value is None:
                value = free(register or name)
            if value is None:
                value = rng.getrandbits(PATTERNS)
            if register:
                registers[register] = value
            for pin in outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                function = cell["pins"][pin][1] or ""
                inverted = function.strip().startswith("IQN") or pin.endswith("N")
                values[net] = (~value & MASK) if inverted else value
            for net_pin, net in pins.items():
                if net_pin not in cell["pins"] and net not in values:
                    values[net] = rng.getrandbits(PATTERNS)
            continue
        for pin in outputs:
            if pin in pins:
                code, names = compile_function(cell["pins"][pin][1])
                gates.append((pins[pin], code, [(input_name, pins.get(input_name)) for input_name in names],
                              name))

    # Levelized evaluation
    drivers = {gate[0]: gate for gate in gates}
    order = []
    state = {}
    for gate in gates:
        if gate[0] in state:
            continue
        stack = [(gate, 0)]
        while stack:
            current, index = stack.pop()
            net = current[0]
            if index == 0:
                if state.get(net) == 2:
                    continue
                state[net] = 1
            arguments = current[2]
            while index < len(arguments):
                source = arguments[index][1]
                index += 1
                if source in drivers and state.get(source) is None:
                    stack.append((current, index))
                    stack.append((drivers[source], 0))
                    break
            else:
                state[net] = 2
                order.append(current)
    for net, code, arguments, name in order:
        scope = {"M": MASK, "Z": 0}
        for input_name, source in arguments:
            if source is None:
                scope[input_name] = 0
            elif source not in values:
                values[source] = rng.getrandbits(PATTERNS)
                scope[input_name] = values[source]
            else:
                scope[input_name] = values[source]
        values[net] = eval(code, scope) & MASK
    return values, registers, {gate[0]: gate for gate in order}


def bits(rng, probability):
    """A value whose patterns are 1 with the probability, or, for a list, pattern p with the list's
    entry p modulo its length (one entry a profile)."""
    if probability == 0.5:
        return rng.getrandbits(PATTERNS)
    profiles = probability if isinstance(probability, (list, tuple)) else [probability]
    value = 0
    for bit in range(PATTERNS):
        if rng.random() < profiles[bit % len(profiles)]:
            value |= 1 << bit
    return value


def pooled_words(rng, names, width, pool_size):
    """Words that repeat across names within a pattern, so that equality tests fire."""
    words = {name: [0] * width for name in names}
    for pattern in range(PATTERNS):
        pool = [rng.getrandbits(width) for _ in range(pool_size)]
        for name in names:
            word = pool[rng.randrange(pool_size)]
            for bit in range(width):
                if (word >> bit) & 1:
                    words[name][bit] |= 1 << pattern
    return words


# MODELS OF THE WANTED SIGNALS
# Each model gives the register values that it wants biased or related, and the signals as
# functions of the registers' values.
def lane_model():
    channels, width, groups = 8, 7, 16

    def stimulus(rng):
        return {}

    def signals(register):
        wanted = {"control[3].format": register("u_requant.control[33]")}
        optional = set()
        # control[3].index is bits 32:24, and its token part bits 32:28
        first_token = MASK
        for bit in range(28, 33):
            first_token &= ~register(f"u_requant.control[{bit}]") & MASK
        for channel in range(channels):
            for bit in range(width):
                value = 0
                for group in range(groups):
                    value |= register(f"u_requant.group_3[{group}]") & \
                        register(f"u_requant.g_residual[{group}].stored[{channel * width + bit}]")
                # the addend of the fraction, carried[c] gated by first_token
                wanted[f"addend[{channel}][{bit}]"] = value & ~first_token & MASK
                # Repair may read residual_read ahead of the gating as well.
                wanted[f"residual_read[{channel}][{bit}]"] = value
                optional.add(f"residual_read[{channel}][{bit}]")
        return wanted, optional

    return stimulus, signals


def ctrl_model():
    entries, ports, page_width = 32, 4, 24
    entry = "u_tracker.g_entry[{}].u_entry."

    # Patterns take four profiles in turn: (0) mixed states, (1) failed pages offered while the
    # page-table register is empty and no commit was accepted, so that the failed page goes first
    # and the entry multiplexer's select leaves the commit select, (2) commits ready with few
    # failed pages, and (3) lookups in compare on every port. With one profile alone, a failed page
    # went first with a commit selected at entry 28 in no pattern, and the multiplexer's select
    # there matched the commit select.
    def stimulus(rng):
        values = {}
        pages = [f"capture_page{port}" for port in range(ports)] + [f"src{index}" for index in range(entries)]
        words = pooled_words(rng, pages, page_width, 3)
        for port in range(ports):
            for bit in range(page_width):
                values[f"u_tracker.capture_page[{port * page_width + bit}]"] = words[f"capture_page{port}"][bit]
            values[f"u_tracker.capture_valid[{port}]"] = bits(rng, [0.5, 0.3, 0.3, 0.9])
            values[f"u_tracker.capture_op[{port}]"] = bits(rng, [0.5, 0.5, 0.5, 0.1])
        for index in range(entries):
            for bit in range(page_width):
                values[entry.format(index) + f"src[{bit}]"] = words[f"src{index}"][bit]
            for bit in range(4):
                values[entry.format(index) + f"count_q[{bit}]"] = bits(rng, [0.1, 0.02, 0.02, 0.1])
            values[entry.format(index) + "valid_q"] = bits(rng, [0.8, 0.9, 0.9, 0.9])
            values[entry.format(index) + "done_q"] = bits(rng, [0.8, 0.9, 0.9, 0.8])
            values[entry.format(index) + "error_q"] = bits(rng, [0.02, 0.4, 0.01, 0.05])
            values[entry.format(index) + "issued_q"] = bits(rng, [0.3, 0.2, 0.1, 0.3])
            values[f"u_tracker.commit_candidate_q[{index}]"] = bits(rng, [0.1, 0.3, 0.3, 0.2])
            values[f"u_tracker.fail_candidate_q[{index}]"] = bits(rng, [0.1, 0.3, 0.03, 0.05])
        values["u_tracker.pt_valid_q"] = bits(rng, [0.3, 0.05, 0.2, 0.3])
        values["u_tracker.accept_q"] = bits(rng, [0.5, 0.05, 0.3, 0.5])
        return values

    # Where synthesis merged lookup_present into the failed-page logic, the ECO rebuilds it
    # from the four lookup_match nets.
    def signals(register):
        wanted = {}
        optional = set()
        select_any = 0
        fail_any = 0
        selects = []
        for index in range(entries):
            prefix = entry.format(index)
            valid = register(prefix + "valid_q")
            count_zero = MASK
            for bit in range(4):
                count_zero &= ~register(prefix + f"count_q[{bit}]") & MASK
            present = 0
            for port in range(ports):
                equal = MASK
                for bit in range(page_width):
                    equal &= ~(register(f"u_tracker.capture_page[{port * page_width + bit}]") ^
                               register(prefix + f"src[{bit}]")) & MASK
                lookup = register(f"u_tracker.capture_valid[{port}]") & valid & equal & \
                    ~register(f"u_tracker.capture_op[{port}]") & MASK
                wanted[f"lookup_match[{index}][{port}]"] = lookup
                present |= lookup
            wanted[f"lookup_present[{index}]"] = present
            optional.add(f"lookup_present[{index}]")
            issued = register(prefix + "issued_q")
            ready = valid & register(prefix + "done_q") & ~register(prefix + "error_q") & ~issued & count_zero & MASK
            fail_any |= valid & register(prefix + "done_q") & register(prefix + "error_q") & count_zero
            candidate = register(f"u_tracker.commit_candidate_q[{index}]")
            select = candidate & ready
            wanted[f"commit_select[{index}]"] = select
            # Where synthesis merged an entry's select into the gate of its count block, the ECO
            # rebuilds it from the entry's ready term and its candidate register.
            wanted[f"commit_ready[{index}]"] = ready
            wanted[f"commit_candidate[{index}]"] = candidate
            optional.update({f"commit_select[{index}]", f"commit_ready[{index}]", f"commit_candidate[{index}]"})
            wanted[f"issued[{index}]"] = issued
            selects.append(select)
            select_any |= select
        room = ~register("u_tracker.pt_valid_q") & ~fail_any & MASK
        wanted["commit_go"] = select_any & room
        # Synthesis loads the page-table register with room alone where the select already implies
        # a commit, so room counts as a form of commit_go there.
        wanted["commit_room"] = room
        # The base's lookup_block is the entry's issue, and synthesis joins it with issued_q into
        # one net, the inverse of count_enable, which feeds the counts and the issued register alike.
        for index in range(entries):
            wanted[f"count_block[{index}]"] = wanted[f"issued[{index}]"] | (selects[index] & room)
        for port in range(ports):
            wanted[f"compare_blocked[{port}]"] = register(f"u_tracker.compare_blocked[{port}]")
        return wanted, optional

    return stimulus, signals


MODELS = {"kvq_lane": lane_model, "kvq_ctrl": ctrl_model}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(MODELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = {}
    for path in sorted(glob.glob(os.path.join(arguments.platform, "lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"))):
        read_liberty(path, cells)
    for path in sorted(glob.glob(os.path.join(arguments.platform, "lib/NLDM/fakeram*.lib"))):
        read_liberty(path, cells)

    module, inputs, instances = read_netlist(arguments.netlist)
    stimulus, signals = MODELS[arguments.level]()
    values, registers, gates = simulate(cells, inputs, instances, stimulus, arguments.seed)

    def register(name):
        if name not in registers:
            sys.exit(f"eco_nets: no register {name} in {arguments.netlist}")
        return registers[name]

    wanted, optional = signals(register)
    by_value = {}
    for net, value in values.items():
        if not net.startswith("1'b"):
            by_value.setdefault(value, []).append(net)

    all_matches = {}
    lines = []
    failures = 0
    for signal, value in wanted.items():
        required = signal not in optional
        if value in (0, MASK):
            print(f"eco_nets: {signal} is constant under the patterns")
            failures += required
            continue
        same = by_value.get(value, [])
        inverse = by_value.get(~value & MASK, [])
        matches = set(same) | set(inverse)
        all_matches[signal] = matches
        roots = [net for net in same + inverse
                 if net not in gates or not any(source in matches for _, source in gates[net][2])]
        if not roots:
            print(f"eco_nets: no net carries {signal}{'' if required else ' (optional)'}")
            failures += required
            continue
        for net in roots:
            polarity = "true" if net in same else "inverted"
            lines.append(f"{{{signal}}} {{{net}}} {polarity}")
        if len(roots) > 1:
            print(f"eco_nets: {signal} is carried by {len(roots)} nets: {' '.join(roots)}")
        print(f"{signal}: {' '.join(roots)} ({len(matches)} nets in all)")

    with open(arguments.out, "w") as handle:
        handle.write(f"# {module}: signal, first net, polarity\nset eco_nets {{\n")
        for line in lines:
            handle.write(f"  {line}\n")
        handle.write("}\n")
    if failures:
        sys.exit(f"eco_nets: {failures} signals not found in {arguments.netlist}")


if __name__ == "__main__":
    main()
