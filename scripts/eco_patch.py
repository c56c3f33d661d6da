#!/usr/bin/env python3
"""Logic patch of a functional ECO, from the synthesized netlists of both revisions.

The registers that the new revision adds, those whose next state reads an added
register, and those named with --changed get the fan-in cone of the new
netlist. A net of that cone whose structure over the same registers and ports
is found in the released synthesis, and whose driver still stands in the
routed database, is taken from the database instead of being copied, where the routed net
still has that structure. The
routed database's old cones of the changed registers are swept where nothing
reads them any more. The result is a Tcl file of data for the layout's ECO
step.
"""

import argparse
import fnmatch
import hashlib
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTERS = ("DFFHQN", "SDFH")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def plain(name):
    """Instance and net names without Verilog's escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def family(master):
    base = master.split("_ASAP7")[0]
    return re.sub(r"x[0-9p]+[A-Za-z]*$", "", base)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        text = open(path).read()
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            pins = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
            self.cells[plain(name)] = (master, pins)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def is_register(self, name):
        return family(self.cells[name][0]) in REGISTERS

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if family(master) in REGISTERS}

    def structure(self, net):
        """A digest of the logic that drives a net, down to registers, clock gates and ports."""
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = "loop"
        source = self.driver.get(net)
        if source is None:
            digest = "port:" + net
        else:
            name, pin = source
            master, pins = self.cells[name]
            kind = family(master)
            if kind in REGISTERS or kind == "ICG":
                digest = "register:" + name
            elif kind == "BUF":
                digest = self.structure(pins["A"])
            elif kind == "INV" and self.driver_family(pins["A"]) == "INV":
                inner = self.cells[self.driver[pins["A"]][0]][1]
                digest = self.structure(inner["A"])
            elif self.parity(net) is not None:
                leaves, polarity = self.parity(net)
                digest = hashlib.sha1("|".join(["parity", str(polarity)] + sorted(leaves)).encode()).hexdigest()
            else:
                inputs = [f"{p}={self.structure(n)}" for p, n in sorted(pins.items()) if p not in OUTPUT_PINS]
                digest = hashlib.sha1("|".join([kind, pin] + inputs).encode()).hexdigest()
        self.memo[net] = digest
        return digest

    def driver_family(self, net):
        source = self.driver.get(net)
        return None if source is None else family(self.cells[source[0]][0])

    def parity(self, net):
        """Leaves and polarity of an exclusive-or tree, whatever its order and cells."""
        source = self.driver.get(net)
        if source is None:
            return None
        name, pin = source
        master, pins = self.cells[name]
        kind = family(master)
        if kind in ("XOR2", "XNOR2") or (kind == "FA" and pin == "SN"):
            inputs = [pins[p] for p in ("A", "B", "CI") if p in pins]
            polarity = 0 if kind == "XOR2" else 1
        elif kind in ("INV", "BUF") and self.parity(pins["A"]) is not None:
            inputs = [pins["A"]]
            polarity = 1 if kind == "INV" else 0
        else:
            return None
        leaves = set()
        for input_net in inputs:
            inner = self.parity(input_net)
            if inner is None:
                leaves ^= {self.structure(input_net)}
            else:
                leaves ^= inner[0]
                polarity ^= inner[1]
        return frozenset(leaves), polarity

    def cone_registers(self, net, seen):
        """Registers and clock gates that a net's logic reads."""
        if net in seen:
            return set()
        seen.add(net)
        source = self.driver.get(net)
        if source is None:
            return set()
        name, _ = source
        master, pins = self.cells[name]
        if family(master) in REGISTERS or family(master) == "ICG":
            return {name}
        found = set()
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                found |= self.cone_registers(input_net, seen)
        return found


def tcl_word(text):
    return "{" + text + "}"


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the released revision")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new revision")
    parser.add_argument("--routed", required=True, help="netlist of the released routed database")
    parser.add_argument("--changed", action="append", default=[],
                        help="registers whose next state the patch changes without reading an added register (glob)")
    parser.add_argument("--out", required=True, help="Tcl data file for the ECO step")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    routed = Netlist(args.routed)

    added = sorted(new.registers() - old.registers())
    removed = sorted(old.registers() - new.registers())
    if removed:
        sys.exit(f"eco_patch: the new netlist drops registers, which this step does not handle: {removed[:5]}")
    missing = [name for name in old.registers() if name not in routed.cells]
    if missing:
        sys.exit(f"eco_patch: registers of the released synthesis are not in the routed database: {missing[:5]}")

    # Registers that take a new cone
    changed = set()
    added_set = set(added)
    for name in sorted(new.registers() - added_set):
        d_net = new.cells[name][1]["D"]
        if new.cone_registers(d_net, set()) & added_set:
            changed.add(name)
    for pattern in args.changed:
        literal = re.sub(r"([\[\]])", r"[\1]", pattern)
        matched = {name for name in new.registers() - added_set if fnmatch.fnmatchcase(name, literal)}
        if not matched:
            sys.exit(f"eco_patch: --changed {pattern} matches no register")
        changed |= matched

    # Nets of the released synthesis by structure, with a driver that the
    # routed database still holds under the same name and function
    released = {}
    for net, (name, pin) in old.driver.items():
        master = old.cells[name][0]
        if family(master) in REGISTERS:
            continue
        standing = routed.cells.get(name)
        if standing is None or family(standing[0]) != family(master) or pin not in standing[1]:
            continue
        # Repair may have rebuilt a cone under old names, so the routed net
        # must still have the released structure
        if routed.structure(standing[1][pin]) != old.structure(net):
            continue
        released.setdefault(old.structure(net), (name, pin))

    # Copy the cones, stopping at nets that the database already has
    new_cells = {}
    net_keys = {}

    def key_of(net):
        if net in net_keys:
            return net_keys[net]
        source = new.driver.get(net)
        if source is None:
            key = ("port", net)
        else:
            name, pin = source
            master, pins = new.cells[name]
            kind = family(master)
            if kind in REGISTERS:
                key = ("new", net) if name in added_set else ("pin", name, pin)
            elif kind == "ICG":
                key = ("pin", name, pin)
            elif new.structure(net) in released:
                key = ("pin",) + released[new.structure(net)]
            else:
                key = ("new", net)
                net_keys[net] = key
                if name not in new_cells:
                    new_cells[name] = None
                    connections = {}
                    for cell_pin, cell_net in sorted(pins.items()):
                        connections[cell_pin] = key_of(cell_net) if cell_pin not in OUTPUT_PINS else ("new", cell_net)
                    new_cells[name] = (master, connections)
        net_keys[net] = key
        return key

    targets = {}
    for name in sorted(added_set | changed):
        targets[name] = key_of(new.cells[name][1]["D"])

    # Clock roots of the added registers: a clock gate or a port
    clocks = {}
    for name in added:
        clock_net = new.cells[name][1]["CLK"]
        source = new.driver.get(clock_net)
        clocks[name] = ("port", clock_net) if source is None else ("pin",) + source

    # Database nets that the new cones read. A port is read past its input
    # buffer where it has one, as the layout step connects it.
    def routed_net(key):
        if key[0] == "pin":
            return routed.cells[key[1]][1].get(key[2])
        if key[0] == "port":
            loads = routed.loads.get(key[1], [])
            if len(loads) == 1 and family(routed.cells[loads[0][0]][0]).startswith("BUF"):
                return routed.cells[loads[0][0]][1]["Y"]
            return key[1]
        return None

    read_nets = set()
    for master, connections in new_cells.values():
        for key in connections.values():
            net = routed_net(key)
            if net:
                read_nets.add(net)
    for key in targets.values():
        net = routed_net(key)
        if net:
            read_nets.add(net)

    # Old cones of the changed registers that nothing reads any more
    dropped_loads = {(name, "D") for name in changed}
    dead = set()
    pending = [routed.cells[name][1]["D"] for name in sorted(changed)]
    while pending:
        net = pending.pop()
        if net in read_nets:
            continue
        loads = [load for load in routed.loads.get(net, []) if load not in dropped_loads and load[0] not in dead]
        if loads or net not in routed.driver:
            continue
        name, _ = routed.driver[net]
        master, pins = routed.cells[name]
        if family(master) in REGISTERS or family(master) in ("ICG", "TIELO", "TIEHI") or name in dead:
            continue
        outputs = [n for p, n in pins.items() if p in OUTPUT_PINS]
        if any(routed.loads.get(n) and n != net for n in outputs):
            continue
        dead.add(name)
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                pending.append(input_net)

    def key_text(key):
        return tcl_word(" ".join(tcl_word(part) for part in key))

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the synthesized netlists of both revisions\n")
        out.write(f"# and the released routed netlist; {len(added)} registers added, {len(changed)} changed,\n")
        out.write(f"# {len(new_cells)} cells added, {len(dead)} cells swept\n")
        out.write("set eco_registers_added {\n")
        for name in added:
            master = new.cells[name][0]
            output = key_text(("new", new.cells[name][1]["QN"]))
            out.write(f"  {{{tcl_word(name)} {master} {key_text(targets[name])} {output} {key_text(clocks[name])}}}\n")
        out.write("}\n")
        out.write("set eco_registers_changed {\n")
        for name in sorted(changed):
            out.write(f"  {{{tcl_word(name)} {key_text(targets[name])}}}\n")
        out.write("}\n")
        out.write("set eco_cells_added {\n")
        for name in sorted(new_cells):
            master, connections = new_cells[name]
            pins = " ".join(f"{pin} {key_text(key)}" for pin, key in sorted(connections.items()))
            out.write(f"  {{{tcl_word(name)} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells_swept {\n")
        for name in sorted(dead):
            out.write(f"  {tcl_word(name)}\n")
        out.write("}\n")

    print(f"eco_patch: {len(added)} registers added, {len(changed)} changed, "
          f"{len(new_cells)} cells added, {len(dead)} cells swept")
    for name in sorted(changed):
        print(f"  changed {name}")


if __name__ == "__main__":
    main()
