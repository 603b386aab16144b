#!/usr/bin/env python3
"""Maps the register port change onto the spare cells of the routed row.

Reads the revision's netlist and DEF, finds by their logic function the nets
that the change taps, picks the nearest free spare cells and writes the
connections that the metal stage makes, as Tcl.
"""
import argparse
import math
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_logic import Cone, Netlist, fanin, platform_liberty, read_liberty_functions  # noqa: E402

# SPARE CELLS
# Each function the change needs, and the spare cells that give it. Pins
# named here take the function's inputs in order (a pair of pins takes one
# input on both), the third list's pins go to the group's tie-high net, and
# pins left out stay on the group's tie-low net. The OR takes each input on
# both pins of its AND pair: with a tie beside a signal on the B pair, the
# detailed router left an end-of-line violation on M2 between them.
FORMS = {
    "nor2": [("nor", ["A", "B"], []), ("aoi22", ["A1", "B1"], ["A2", "B2"])],
    "nand2": [("nand", ["A", "B"], []), ("oai22", ["A1", "B1"], [])],
    "ao22": [("ao22", ["A1", "A2", "B1", "B2"], [])],
    "and2": [("ao22", ["A1", "A2"], [])],
    "or2": [("ao22", [("A1", "A2"), ("B1", "B2")], [])],
}


def fail(message):
    print(f"FAIL metal plan: {message}")
    sys.exit(1)


# DEF PLACES
def places(def_path):
    text = Path(def_path).read_text()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    found = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end]):
        found[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return found


# ROUTES ABOVE M5
# The stage reroutes every net that it taps on M2 to M5, so a net that the
# revision routes higher would change a frozen mask.
FROZEN_METALS = {"M6", "M7", "M8", "M9"}


def routed_high(def_path):
    text = Path(def_path).read_text()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M).end()
    end = text.index("END NETS", start)
    found = set()
    for statement in text[start:end].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        vias = re.findall(r"\b(?:VIA|via)([5-9])", statement)
        if layers & FROZEN_METALS or vias:
            found.add(words[1].replace("\\", ""))
    return found


# NETS BY FUNCTION
class Finder:
    def __init__(self, netlist, avoid=frozenset()):
        self.netlist = netlist
        self.avoid = avoid

    def qn(self, register):
        return self.netlist.cells[self.netlist.register(register)][1]["QN"]

    def d(self, register):
        return self.netlist.cells[self.netlist.register(register)][1]["D"]

    def is_leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return True
        _, pins = self.netlist.cells[driver[0]]
        return "D" in pins and "CLK" in pins

    def find(self, registers, name, target, polarity=(False, True), most_leaves=20):
        """A net in the fan-in of the registers' D pins equal to target (or its
        complement) in functional mode. target takes (Q, P, mask): Q(register)
        and P(port) give truth tables, or None where the net's cone lacks them."""
        candidates = set()
        for register in registers:
            candidates |= fanin(self.netlist, self.d(register), set())
        matches = []
        for net in sorted(candidates):
            if self.is_leaf(net):
                continue
            cone = fanin(self.netlist, net, set())
            leaves = sorted(item for item in cone if self.is_leaf(item))
            if len(leaves) > most_leaves:
                continue
            tables = Cone(self.netlist, leaves)
            value = tables.value(net)
            if value is None:
                continue
            mask = tables.mask

            def q_table(register):
                net_name = self.qn(register)
                if net_name not in tables.values:
                    raise LookupError(register)
                return mask & ~tables.values[net_name]

            def p_table(port):
                if port not in tables.values:
                    raise LookupError(port)
                return tables.values[port]

            try:
                wanted = target(q_table, p_table, mask)
            except LookupError:
                continue
            functional = mask & ~tables.values["test_mode"] if "test_mode" in tables.values else mask
            for inverted in polarity:
                expected = mask & ~wanted if inverted else wanted
                if (value ^ expected) & functional == 0:
                    matches.append((len(self.netlist.loads.get(net, [])), net, inverted))
        if not matches:
            fail(f"no net in the cone of {', '.join(registers)} gives {name}")
        matches.sort(key=lambda item: (polarity.index(item[2]), item[1] in self.avoid, -item[0], item[1]))
        load_count, net, inverted = matches[0]
        print(f"INFO {name}: {'complement on ' if inverted else ''}{net} ({load_count} loads, {len(matches)} candidates)")
        return net, inverted

    def net(self, registers, name, target, inverted=False):
        """A net that carries target, or its complement with inverted set."""
        found, found_inverted = self.find(registers, name, target, polarity=(inverted,))
        return found


# CELL CHOICE
class Pool:
    def __init__(self, place):
        self.groups = {}
        for name, (master, x, y) in place.items():
            match = re.match(r"^spare_(\d+)_(\w+)$", name)
            if match:
                self.groups.setdefault(int(match.group(1)), {})[match.group(2)] = (name, x, y)
        if not self.groups:
            fail("no spare cells in the DEF")
        self.used = set()

    def take(self, role, x, y):
        best = None
        for group, cells in self.groups.items():
            if role not in cells or cells[role][0] in self.used:
                continue
            name, cx, cy = cells[role]
            distance = math.hypot(cx - x, cy - y)
            if best is None or distance < best[0]:
                best = (distance, group, name)
        if best is None:
            return None
        self.used.add(best[2])
        return best[1], best[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of the second floorplan's revision")
    parser.add_argument("--def", dest="def_path", required=True, help="its DEF, for the spare cells' places")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of new nets and connections")
    args = parser.parse_args()

    for path in (args.netlist, args.def_path):
        if not Path(path).is_file():
            fail(f"missing {path}")
    netlist = Netlist(args.netlist, "opn_row")
    netlist.index(read_liberty_functions(platform_liberty(args.platform)))
    place = places(args.def_path)
    above_m5 = routed_high(args.def_path)
    finder = Finder(netlist, above_m5)
    pool = Pool(place)
    qn = finder.qn

    # TAPPED NETS
    core = ["u_reg_core.status_q[0]", "u_reg_core.status_q[1]", "u_reg_core.status_q[2]", "u_reg_core.rdata_q[0]"]

    def status_address(Q, P, mask):
        result = mask
        for bit in range(10):
            level = Q(f"u_reg_core.cmd_addr_q[{bit}]")
            result &= level if bit == 1 else mask & ~level
        return result

    def execute(Q, mask):
        return mask & ~Q("u_reg_core.state_q[1]") & Q("u_reg_core.state_q[0]")

    read_exec = finder.net(core, "read_exec", lambda Q, P, m: execute(Q, m) & ~Q("u_reg_core.cmd_we_q") & m)
    address = finder.net(core, "status_address", status_address)
    status_write_n = finder.net(core, "status_write", lambda Q, P, m: execute(Q, m) & Q("u_reg_core.cmd_we_q")
                                & status_address(Q, P, m), inverted=True)
    core_running = finder.net(core, "core_running", lambda Q, P, m: Q("u_reset_sync.sync_q"))

    front = ["u_reg_front.rdata_q[8]", "u_reg_front.rdata_q[9]"]

    def id_access(Q, P, mask):
        idle = mask & ~Q("u_reg_front.state_q[0]") & ~Q("u_reg_front.state_q[1]")
        result = idle & P("reg_req") & Q("u_reg_front.armed_q")
        for bit in range(10):
            result &= mask & ~P(f"reg_addr[{bit}]")
        return result

    access = finder.net(front, "id_access", id_access)
    access_n = finder.net(front, "id_access", id_access, inverted=True)
    running_not_id_write = finder.net(front, "front_running_not_id_write",
                                      lambda Q, P, m: Q("u_reg_front.u_reset_sync.sync_q")
                                      & ~(P("reg_we") & id_access(Q, P, m)) & m)

    # FLOP
    # The clk spare flop nearest the status flags.
    status_place = place[netlist.register("u_reg_core.status_q[2]")][1:]
    front_place = place[netlist.register("u_reg_front.rdata_q[8]")][1:]
    flops = []
    for group, cells in pool.groups.items():
        name = cells["flop"][0]
        clock = netlist.cells[name][1].get("CLK", "")
        if "reg_clk" not in clock:
            flops.append((math.hypot(cells["flop"][1] - status_place[0], cells["flop"][2] - status_place[1]), name))
    if not flops:
        fail("no spare flop on clk")
    flop = min(flops)[1]
    pool.used.add(flop)
    flop_qn = netlist.cells[flop][1]["QN"]
    print(f"INFO alloc_failed register: {flop} on {netlist.cells[flop][1]['CLK']}")

    # PORT BUFFERS
    # A tapped input port is read behind its port buffer, which stays the
    # port's only load.
    def behind_buffer(net):
        if net.split("[")[0] not in netlist.inputs:
            return net
        loads = netlist.loads.get(net, [])
        if len(loads) != 1 or not netlist.cells[loads[0][0]][0].startswith(("BUF", "HB")):
            fail(f"port {net} has no buffer of its own")
        buffered = netlist.cells[loads[0][0]][1]["Y"]
        print(f"INFO port {net} read behind {loads[0][0]} on {buffered}")
        return buffered

    # GATES
    connections = []
    new_nets = []
    cells = []

    def gate(output, function, inputs, anchor):
        for role, pins, high in FORMS[function]:
            chosen = pool.take(role, *anchor)
            if chosen:
                break
        else:
            fail(f"no spare cell left for {function} ({output})")
        group, cell = chosen
        tie = f"spare_{group}_high"
        tied = [pin for pin, net in zip(pins, inputs) if net == "HIGH"] + high
        if tied and netlist.cells.get(f"spare_{group}_tiehi", ("", {}))[1].get("H") != tie:
            fail(f"spare_{group}_tiehi does not drive {tie} in the revision")
        nets = [tie if net == "HIGH" else behind_buffer(net) for net in inputs]
        for pin, net in zip(pins, nets):
            for each in (pin if isinstance(pin, tuple) else (pin,)):
                connections.append((cell, each, net))
        for pin in high:
            connections.append((cell, pin, tie))
        connections.append((cell, "Y", output))
        new_nets.append(output)
        cells.append(cell)
        print(f"INFO {output} = {function}({', '.join(nets)}) on {cell}")

    # alloc_failed, next state: (done & read & fail | q & ~clear) & core running. The allocator's own done
    # and result decide, not the handshake state, which a register port reset clears while the ALLOC runs.
    gate("metal_status3_clear", "nor2", [status_write_n, qn("u_reg_core.cmd_wdata_q[3]")], status_place)
    gate("metal_status3_keep", "nor2", [flop_qn, "metal_status3_clear"], status_place)
    gate("metal_done_fail", "nor2", [qn("u_reg_core.u_alloc.done_q"), qn("u_reg_core.u_alloc.fail_q")],
         status_place)
    gate("metal_status3_held", "ao22", ["metal_done_fail", qn("u_reg_core.cmd_we_q"), "metal_status3_keep", "HIGH"],
         status_place)
    gate("metal_status3_next", "and2", ["metal_status3_held", core_running], status_place)
    connections.append((flop, "D", "metal_status3_next"))

    # STATUS read data, bit 3: old value, or the flag on a STATUS read
    core_d3 = finder.d("u_reg_core.rdata_q[3]")
    gate("metal_status_read_n", "nand2", [read_exec, address], status_place)
    gate("metal_status3_read", "nor2", ["metal_status_read_n", flop_qn], status_place)
    gate("metal_rdata3_next", "or2", ["metal_status3_read", core_d3], status_place)
    connections.append((netlist.register("u_reg_core.rdata_q[3]"), "D", "metal_rdata3_next"))

    # ID.version 0x02: bit 8 cleared and bit 9 set on a read of ID
    front_d8 = finder.d("u_reg_front.rdata_q[8]")
    front_d9 = finder.d("u_reg_front.rdata_q[9]")
    gate("metal_rdata8_next", "ao22", [front_d8, access_n, front_d8, "reg_we"], front_place)
    gate("metal_rdata9_next", "ao22", [access, running_not_id_write, front_d9, "HIGH"], front_place)
    connections.append((netlist.register("u_reg_front.rdata_q[8]"), "D", "metal_rdata8_next"))
    connections.append((netlist.register("u_reg_front.rdata_q[9]"), "D", "metal_rdata9_next"))

    for cell, pin, net in connections:
        if net in above_m5 and net not in new_nets:
            fail(f"{net} ({cell}/{pin}) is routed above M5 in the revision")

    lines = [f"# Written by eco/metal/plan.py from {args.netlist}.",
             f"set metal_flop {{{flop}}}",
             "set metal_cells {" + " ".join("{" + cell + "}" for cell in cells) + "}",
             "set metal_new_nets {" + " ".join(new_nets) + "}",
             "set metal_connections {"]
    lines += [f"  {{{{{cell}}} {pin} {{{net}}}}}" for cell, pin, net in connections]
    lines.append("}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"PASS metal plan: {len(cells)} gates and 1 flop, {len(connections)} connections, {len(new_nets)} new nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
