# =============================================================================
# views_netlist.py : hand-off netlists against the final database
# =============================================================================

import os
import re
import sys

from openroad import Design, Tech

flow_dir = os.environ["FLOW_DIR"]
view_dir = os.environ.get("VIEW_DIR", os.path.join(flow_dir, "views"))
design_name = "derby_dmap"
with open(os.path.join(flow_dir, "tech", "cells.tcl")) as handle:
    fill_cells = set(re.search(r"set tech\(fill_cells\)\s+\{([^}]*)\}", handle.read()).group(1).split())
failures = 0


def verdict(passed, label, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL':5} {label:16} {detail}")
    if not passed:
        failures += 1


# -----------------------------------------------------------------------------
# Verilog reader
# -----------------------------------------------------------------------------
# Reads the structural netlist that write_verilog makes: port and net
# declarations, assigns and cell instances. Any other statement stops the check.
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxzXZ_]+|\d+|\[|\]|\(|\)|\{|\}|,|;|\.|:|=)")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable text: {text[position:position + 60]!r}")
            return
        position = match.end()
        yield match.group(1)


def name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    words = list(tokens(open(path).read()))
    statements = []
    current = []
    for word in words:
        current.append(word)
        if word == ";" or word == "endmodule":
            statements.append(current)
            current = []
    if current:
        raise ValueError(f"{path}: unterminated statement {' '.join(current[:8])}")

    ports = {}
    instances = {}
    for statement in statements:
        head = statement[0]
        if head in ("module", "endmodule", "wire", "assign"):
            continue
        if head in ("input", "output", "inout"):
            rest = statement[1:-1]
            if rest and rest[0] == "[":
                rest = rest[rest.index("]") + 1:]
            for word in rest:
                if word != ",":
                    ports[name(word)] = head
            continue
        if len(statement) < 5 or statement[2] != "(" or statement[-2] != ")":
            raise ValueError(f"{path}: unparsed statement {' '.join(statement[:8])}")
        master, instance = statement[0], name(statement[1])
        pins = {}
        body = statement[3:-2]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise ValueError(f"{path}: unparsed connection in {instance}: {' '.join(body[index:index + 6])}")
            pin = name(body[index + 1])
            depth = 0
            end = index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = body[index + 3:end]
            index = end + 1
        instances[instance] = (master, pins)
    return ports, instances


# Net of each bit of a connection, most significant bit first
def bits(expression):
    if expression and expression[0] == "{":
        expression = expression[1:-1]
    result = []
    index = 0
    while index < len(expression):
        word = expression[index]
        if word == ",":
            index += 1
            continue
        if index + 3 < len(expression) and expression[index + 1] == "[" and expression[index + 3] == "]":
            result.append(f"{name(word)}[{expression[index + 2]}]")
            index += 4
        else:
            result.append(name(word))
            index += 1
    return result


# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(flow_dir, "final.odb"))
block = design.getBlock()


# The database escapes brackets inside names, the netlist escapes whole names
def plain(text):
    return re.sub(r"\\(.)", r"\1", text)


layout = {}
supply_pins = {}
signal_pins = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master in fill_cells:
        continue
    instance = plain(inst.getName())
    layout[instance] = master
    for iterm in inst.getITerms():
        net = iterm.getNet()
        pin = iterm.getMTerm().getName()
        if iterm.getSigType() in ("POWER", "GROUND"):
            supply_pins[(instance, pin)] = net.getName() if net else None
        elif net:
            signal_pins[(instance, pin)] = plain(net.getName())

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
plain_file = os.path.join(view_dir, f"{design_name}.v")
supplies_file = os.path.join(view_dir, f"{design_name}_supplies.v")
for path in (plain_file, supplies_file):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"FAIL  {path} is missing or empty")
        sys.exit(1)
plain_ports, unsupplied_netlist = read_netlist(plain_file)
supplies_ports, supplied = read_netlist(supplies_file)

for label, netlist in (("netlist", unsupplied_netlist), ("supplies netlist", supplied)):
    missing = sorted(set(layout) - set(netlist))
    extra = sorted(set(netlist) - set(layout))
    masters = sorted(inst for inst in set(layout) & set(netlist) if netlist[inst][0] != layout[inst])
    verdict(not missing and not extra and not masters, label,
            f"{len(netlist)} instances, layout {len(layout)} without fill; {len(missing)} missing, {len(extra)} extra, "
            f"{len(masters)} of another cell {' '.join((missing + extra + masters)[:5])}")

# Signal connections, bit by bit against the database
for label, netlist in (("netlist nets", unsupplied_netlist), ("supplies nets", supplied)):
    wrong = []
    for instance, (master, pins) in netlist.items():
        for pin, expression in pins.items():
            nets = bits(expression)
            if (instance, pin) in supply_pins or not nets:
                continue
            if len(nets) == 1 and (instance, pin) in signal_pins:
                if nets[0] != signal_pins[(instance, pin)]:
                    wrong.append(f"{instance}/{pin}")
                continue
            for offset, net in enumerate(nets):
                key = (instance, f"{pin}[{len(nets) - 1 - offset}]")
                if signal_pins.get(key) != net:
                    wrong.append(f"{instance}/{key[1]}")
    connected = set()
    for instance, (master, pins) in netlist.items():
        for pin, expression in pins.items():
            nets = bits(expression)
            if len(nets) == 1:
                connected.add((instance, pin))
            for offset in range(len(nets)):
                connected.add((instance, f"{pin}[{len(nets) - 1 - offset}]"))
    open_pins = sorted(f"{instance}/{pin}" for instance, pin in signal_pins if instance in netlist and (instance, pin) not in connected)
    verdict(not wrong and not open_pins, label,
            f"{len(signal_pins)} signal pins of the layout; {len(wrong)} on another net, {len(open_pins)} left open "
            f"{' '.join((wrong + open_pins)[:5])}")

# Supply pins: every one in the supplies netlist on its grid net, none in the other
unsupplied = []
for (instance, pin), net in supply_pins.items():
    if net is None:
        unsupplied.append(f"{instance}/{pin} (open in the layout)")
        continue
    pins = supplied.get(instance, (None, {}))[1]
    if bits(pins.get(pin, [])) != [net]:
        unsupplied.append(f"{instance}/{pin}")
supply_nets = sorted(set(net for net in supply_pins.values() if net))
verdict(not unsupplied and supply_nets == ["VDD", "VSS"], "supply pins",
        f"{len(supply_pins)} supply pins on {' '.join(supply_nets)}; {len(unsupplied)} not connected as in the layout "
        f"{' '.join(unsupplied[:5])}")
verdict(all(supplies_ports.get(net) for net in ("VDD", "VSS")), "supply ports",
        f"supplies netlist ports {' '.join(f'{net} {supplies_ports.get(net)}' for net in ('VDD', 'VSS'))}")
in_plain = sum(1 for instance, pin in supply_pins if pin in unsupplied_netlist.get(instance, (None, {}))[1])
verdict(in_plain == 0 and "VDD" not in plain_ports and "VSS" not in plain_ports, "no supplies",
        f"netlist without supplies: {in_plain} supply pins connected")

print(f"{'FAIL' if failures else 'PASS':5} {'netlists':16} {failures} failures")
sys.exit(1 if failures else 0)
