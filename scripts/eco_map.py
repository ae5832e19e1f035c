#!/usr/bin/env python3
"""Maps a functional change onto the spare cells of a released layout.

    eco_map.py --lib SLOW.lib --old OLD.v --def OLD.def --new NEW.v --patch PATCH --out DIR

OLD and OLD.def are the released netlist and layout, NEW the synthesized
netlist of the changed RTL, PATCH the change written in the spare cells'
kinds (eco/release_1_5_spares.patch). The script

  1. finds the change's cone (scripts/eco_cone.py) and checks that PATCH
     computes the D input of every new or changed register of NEW, by
     signature;
  2. finds, for every signal that PATCH takes from the old design, the old
     nets that carry it;
  3. places PATCH's cells on free spares (near what they connect, each tap
     of a lane's last stage beside the tapped net), puts a spare buffer ahead
     of long nets, picks the tapped nets, the clock and reset leaves with room
     and a scan link beside each flop;
  4. writes DIR/patch.tcl, the connections for the router's ECO stage, and
     DIR/spares.json and DIR/spares.rst, the record of the spares taken.

Every choice is printed; an unmet check stops the script with exit 1.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_logic  # noqa: E402

MASK = netlist_logic.MASK
FANOUT_LIMIT = 8
SPARE_KINDS = {
    "flop": "sg13g2_sdfrbpq_1",
    "nand": "sg13g2_nand2_1",
    "nor": "sg13g2_nor2_1",
    "inv": "sg13g2_inv_1",
    "mux": "sg13g2_mux2_1",
    "xor": "sg13g2_xor2_1",
    "aoi": "sg13g2_a21oi_1",
    "buf": "sg13g2_buf_8",
}
OUTPUT_PIN = {"flop": "Q", "nand": "Y", "nor": "Y", "inv": "Y", "mux": "X", "xor": "Y", "aoi": "Y", "buf": "X"}
FUNCTIONS = {
    "nand": lambda v: MASK ^ (v["A"] & v["B"]),
    "nor": lambda v: MASK ^ (v["A"] | v["B"]),
    "inv": lambda v: MASK ^ v["A"],
    "mux": lambda v: (v["A0"] & (MASK ^ v["S"])) | (v["A1"] & v["S"]),
    "xor": lambda v: v["A"] ^ v["B"],
    "aoi": lambda v: MASK ^ ((v["A1"] & v["A2"]) | v["B1"]),
    "buf": lambda v: v["A"],
}
# a weak spare's output net longer than this gets a spare buf_8 beside it
REPEAT_UM = 250.0


def fail(message):
    print(f"eco_map: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    """Component places (um) and masters, and each net's pins, from a DEF."""
    places = {}
    masters = {}
    nets = {}
    section = None
    units = 1000.0
    current = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
                current = None
            elif section == "components" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", text)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
                    masters[name] = match.group(2)
            elif section == "nets":
                # pins come first, up to the first '+' of the net's statement
                if text.startswith("- "):
                    current = text.split()[1].replace("\\", "")
                    nets[current] = []
                if current is not None:
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]):
                        nets[current].append((instance.replace("\\", ""), pin))
                    if "+" in text or text.endswith(";"):
                        current = None
    return places, masters, nets


def read_patch(path):
    """Lines 'KIND NAME PIN=SIGNAL .. [register=R] [drive=R] [clock=R] [reset=R]'."""
    cells = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        kind, name = words[0], words[1]
        if kind not in SPARE_KINDS:
            fail(f"{path}:{number}: unknown kind {kind}")
        cell = {"kind": kind, "name": name, "pins": {}, "line": number}
        for word in words[2:]:
            key, _, value = word.partition("=")
            if key in ("register", "drive", "clock", "reset", "beside", "near"):
                cell[key] = value
            else:
                cell["pins"][key] = value
        cells.append(cell)
    return cells


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="brioude_cal")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cells = netlist_logic.read_liberty_functions(args.lib)
    old = netlist_logic.Logic(args.old, cells, args.top)
    new = netlist_logic.Logic(args.new, cells, args.top)
    places, masters, def_nets = read_def(args.def_file)
    patch = read_patch(args.patch)
    by_name = {cell["name"]: cell for cell in patch}
    outputs = {}
    for cell in patch:
        outputs[cell["pins"].get(OUTPUT_PIN[cell["kind"]], cell["name"])] = cell
        cell["pins"].setdefault(OUTPUT_PIN[cell["kind"]], cell["name"])

    # old nets by signature, with their loads
    old_nets = set(old.driver) | set(old.loads)
    by_signature = {}
    for net in old_nets:
        by_signature.setdefault(old.value(net), []).append(net)
    load_count = {net: len(def_nets.get(net, [])) - (1 if net in old.driver else 0) for net in old_nets}

    def old_d_net(register):
        """The net ahead of a register's D pin, before the D pin's own slew buffer."""
        if register not in old.registers:
            fail(f"register {register} is not in the old netlist")
        net = old.pin_net(old.registers[register], "D")
        driver = old.driver.get(net)
        if driver and driver[0] != "assign":
            cell, instance, pins = old.instances[driver[0]]
            if cell.startswith("sg13g2_buf_") and instance.startswith("input_slew"):
                return pins["A"], (instance, "A")
        return net, (netlist_logic.register_name(old.instances[old.registers[register]][1]), "D")

    # signals of the patch, as signatures in the new netlist's terms
    values = {}

    def signal_value(signal):
        if signal in values:
            return values[signal]
        invert = signal.startswith("~")
        body = signal[1:] if invert else signal
        if body in ("tie:0", "tie:1"):
            value = MASK if body == "tie:1" else 0
        elif body.startswith("new:"):
            net = body[4:]
            if net not in new.driver and net not in new.loads:
                fail(f"net {net} is not in the new netlist")
            value = new.value(net)
        elif body.startswith("reg:"):
            value = new.source_value("reg:" + body[4:])
        elif body.startswith("port:"):
            value = new.value(body[5:])
        elif body.startswith("old:D(") and body.endswith(")"):
            value = old.value(old_d_net(body[6:-1])[0])
        elif body in outputs:
            cell = outputs[body]
            if cell["kind"] == "flop":
                value = new.source_value("reg:" + cell["register"])
            else:
                inputs = {pin: signal_value(source) for pin, source in cell["pins"].items()
                          if pin != OUTPUT_PIN[cell["kind"]]}
                value = FUNCTIONS[cell["kind"]](inputs)
        else:
            fail(f"signal {signal} is neither a patch output nor new:, reg:, port: or old:D()")
        values[signal] = (MASK ^ value) if invert else value
        return values[signal]

    # 1. the patch against the cone
    cone = {}
    for name, index in new.registers.items():
        d_net = new.pin_net(index, "D")
        if name not in old.registers:
            cone[name] = ("new", d_net)
        elif old.value(old.pin_net(old.registers[name], "D")) != new.value(d_net):
            cone[name] = ("changed", d_net)
    covered = {}
    for cell in patch:
        if cell["kind"] == "flop":
            covered[cell["register"]] = signal_value(cell["pins"]["D"])
        if "drive" in cell:
            covered[cell["drive"]] = signal_value(cell["pins"][OUTPUT_PIN[cell["kind"]]])
    for name, (kind, d_net) in sorted(cone.items()):
        if name not in covered:
            fail(f"{kind} register {name} of the new netlist has no cell in the patch")
        if covered[name] != new.value(d_net):
            fail(f"the patch's D input of {name} differs from the new netlist's")
        print(f"eco_map: {kind} register {name}: the patch's D input equals the new netlist's ({d_net})")
    for name in covered:
        if name not in cone:
            fail(f"the patch drives {name}, which the new netlist leaves unchanged")

    # 2. old nets for each signal the patch takes from the old design
    def candidates(signal):
        if signal.startswith("old:D(") or signal.startswith("~old:D("):
            if signal.startswith("~"):
                fail(f"{signal}: a complement of an old D net is not taken")
            return [old_d_net(signal[6:-1])[0]]
        value = signal_value(signal)
        return sorted(by_signature.get(value, []))

    def net_point(net):
        points = [places[instance] for instance, pin in def_nets.get(net, []) if instance in places]
        if not points:
            return None
        return centroid(points)

    taps = {}
    for cell in patch:
        for pin, signal in cell["pins"].items():
            if pin == OUTPUT_PIN[cell["kind"]] or signal in outputs or signal.startswith("tie:"):
                continue
            if signal not in taps:
                found = [net for net in candidates(signal) if net not in ("VDD", "VSS")]
                found = [net for net in found if net_point(net) is not None]
                if not found:
                    fail(f"no net of the old netlist carries {signal} (line {cell['line']})")
                taps[signal] = found
    for signal, found in sorted(taps.items()):
        print(f"eco_map: {signal} is carried by {len(found)} old nets: {', '.join(found[:5])}{' ...' if len(found) > 5 else ''}")

    # reference domains of each flop
    def pin_signature(register, pin):
        if register not in old.registers:
            fail(f"reference register {register} is not in the old netlist")
        net = old.pin_net(old.registers[register], pin)
        return old.value(net), net

    # 3. places: anchors from the taps, then the patch's own connections
    spares = {}
    for instance, master in masters.items():
        match = re.match(r"spare_(g\d+)_(\w+?)(\d+)$", instance)
        if match and match.group(2) in SPARE_KINDS and SPARE_KINDS[match.group(2)] == master:
            spares[instance] = {"group": match.group(1), "kind": match.group(2), "place": places[instance]}
    taken = {}
    positions = {}
    die = centroid(places.values())
    for cell in patch:
        anchors = []
        for pin, signal in cell["pins"].items():
            if signal in taps:
                anchors += [net_point(net) for net in taps[signal]]
        cell["anchors"] = anchors
        positions[cell["name"]] = centroid(anchors) if anchors else die
    links = {}
    for cell in patch:
        for pin, signal in cell["pins"].items():
            if signal in outputs and outputs[signal] is not cell:
                links.setdefault(cell["name"], []).append(outputs[signal]["name"])
                links.setdefault(outputs[signal]["name"], []).append(cell["name"])
    # each tap pulls toward its nearest carrier, each link toward the other cell
    for _ in range(60):
        for cell in patch:
            here = positions[cell["name"]]
            points = [(positions[other], 1.0) for other in links.get(cell["name"], [])]
            for pin, signal in cell["pins"].items():
                if signal in taps:
                    points.append((min((net_point(net) for net in taps[signal]), key=lambda p: distance(p, here)), 3.0))
            if "drive" in cell:
                points.append((places[old_d_net(cell["drive"])[1][0]], 3.0))
            if points:
                weight = sum(w for _, w in points)
                positions[cell["name"]] = (sum(p[0] * w for p, w in points) / weight, sum(p[1] * w for p, w in points) / weight)

    # anchored cells first, then those placed beside another cell (near=)
    order = sorted(patch, key=lambda cell: (2 if "near" in cell else 0 if cell.get("anchors") else 1, cell["line"]))
    for cell in order:
        free = [name for name, spare in spares.items() if spare["kind"] == cell["kind"] and name not in taken]
        if not free:
            fail(f"no free spare {cell['kind']} left for {cell['name']}")
        if "near" in cell:
            if by_name.get(cell["near"], {}).get("place") is None:
                fail(f"{cell['name']} is to stand near {cell['near']}, which is not placed before it")
            positions[cell["name"]] = by_name[cell["near"]]["place"]
        best = min(free, key=lambda name: distance(spares[name]["place"], positions[cell["name"]]))
        taken[best] = cell["name"]
        cell["spare"] = best
        cell["place"] = spares[best]["place"]

    for cell in patch:
        print(f"eco_map: {cell['name']} on {cell['spare']} at ({cell['place'][0]:.0f}, {cell['place'][1]:.0f})")

    # the tapped nets: nearest with room under the fanout limit
    added = {}
    connections = []

    def pick(signal, place, purpose):
        found = taps[signal] if isinstance(signal, str) else signal
        usable = [net for net in found if load_count.get(net, 0) + added.get(net, 0) < FANOUT_LIMIT]
        if not usable:
            fail(f"every net carrying {signal} is at the fanout limit ({purpose})")
        net = min(usable, key=lambda n: distance(net_point(n), place))
        added[net] = added.get(net, 0) + 1
        return net

    net_names = {}
    for cell in patch:
        net_names[cell["pins"][OUTPUT_PIN[cell["kind"]]]] = f"eco15_{cell['name']}"

    for cell in patch:
        for pin, signal in sorted(cell["pins"].items()):
            if pin == OUTPUT_PIN[cell["kind"]]:
                connections.append((cell["spare"], pin, net_names[signal], "new"))
            elif signal in outputs:
                connections.append((cell["spare"], pin, net_names[signal], "new"))
            elif signal.startswith("tie:"):
                # the spare's own group's tie cell
                group = spares[cell["spare"]]["group"]
                tie = f"spare_{group}_tiehi0" if signal == "tie:1" else f"spare_{group}_tielo0"
                tie_nets = [net for net, pins in def_nets.items() if (tie, "L_HI" if signal == "tie:1" else "L_LO") in pins]
                if len(tie_nets) != 1:
                    fail(f"no net from {tie} for {cell['name']} {pin}")
                connections.append((cell["spare"], pin, tie_nets[0], "tie"))
            else:
                net = pick(signal, cell["place"], f"{cell['name']} {pin}")
                cell.setdefault("taps", {})[pin] = net
                connections.append((cell["spare"], pin, net, "tap"))
                if "beside" in cell:
                    gap = distance(net_point(net), cell["place"])
                    print(f"eco_map: {cell['name']} ({cell['spare']}) stands {gap:.0f} um from the middle of its tapped net {net}")
                    if gap > float(cell["beside"]):
                        fail(f"{cell['name']} stands {gap:.0f} um from its tapped net {net} (limit {cell['beside']} um)")
        if "drive" in cell:
            net, (instance, pin) = old_d_net(cell["drive"])
            cell["cut"] = (instance, pin, net)
            connections.append((instance, pin, net_names[cell["pins"][OUTPUT_PIN[cell["kind"]]]], "cut"))

    # repeaters: a weak spare's long output net gets a spare buf_8 beside it
    repeaters = []
    for cell in patch:
        output = cell["pins"][OUTPUT_PIN[cell["kind"]]]
        sinks = [other for other in patch for pin, signal in other["pins"].items()
                 if signal == output and pin != OUTPUT_PIN[other["kind"]]]
        points = [cell["place"]] + [other["place"] for other in sinks]
        if "cut" in cell:
            points.append(places[cell["cut"][0]])
        span = (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))
        if span <= REPEAT_UM:
            continue
        # the free buffer most nearly on the way from the cell to its sinks
        free = [name for name, spare in spares.items() if spare["kind"] == "buf" and name not in taken]
        sink_middle = centroid(points[1:])
        best = min(free, key=lambda name: 2 * distance(spares[name]["place"], cell["place"])
                   + distance(spares[name]["place"], sink_middle))
        taken[best] = cell["name"] + "_repeater"
        net = net_names[output]
        driven = net + "_repeated"
        # the weak cell drives the buffer alone; the buffer drives every sink
        for index, (instance, pin, target, kind) in enumerate(connections):
            if target == net and instance != cell["spare"]:
                connections[index] = (instance, pin, driven, kind)
        connections.append((best, "A", net, "new"))
        connections.append((best, "X", driven, "new"))
        repeaters.append({"spare": best, "group": spares[best]["group"], "after": cell["name"], "span_um": round(span)})
        print(f"eco_map: {cell['name']}'s output spans {span:.0f} um: {best} repeats it")

    # flops: clock and reset leaves with room, the scan enable, a scan link
    def load_pins(net):
        driver = old.driver.get(net)
        if driver is None or driver[0] == "assign":
            return []
        source = (old.instances[driver[0]][1], driver[1])
        return [item for item in def_nets.get(net, []) if item != source]

    scan_en_value = old.value("scan_en")
    old_flops = {}
    for index, (cell_name, instance, pins) in enumerate(old.instances):
        if cell_name.startswith("sg13g2_sdf") and "SCD" in pins and instance in places and not instance.startswith("spare_"):
            old_flops[instance] = pins
    for cell in patch:
        if cell["kind"] != "flop":
            continue
        spare = cell["spare"]
        clock_value, clock_net = pin_signature(cell["clock"], "CLK")
        reset_value, reset_net = pin_signature(cell["reset"], "RESET_B")
        spare_pins = old.instances[[i for i, item in enumerate(old.instances) if item[1] == spare][0]][2]
        current_clock = spare_pins["CLK"]
        if old.value(current_clock) == clock_value:
            cell["clock_net"] = current_clock
            print(f"eco_map: {cell['name']} ({spare}) keeps its clock leaf {current_clock}")
        else:
            leaves = [net for net in by_signature.get(clock_value, [])
                      if load_pins(net) and all(pin == "CLK" for instance, pin in load_pins(net))]
            leaves = [net for net in leaves if load_count.get(net, 0) + added.get(net, 0) < FANOUT_LIMIT]
            if not leaves:
                fail(f"no clock leaf of {clock_net}'s clock has room for {cell['name']}")
            leaf = min(leaves, key=lambda net: distance(net_point(net), cell["place"]))
            added[leaf] = added.get(leaf, 0) + 1
            cell["clock_net"] = leaf
            connections.append((spare, "CLK", leaf, "clock"))
            print(f"eco_map: {cell['name']} ({spare}) moves from clock leaf {current_clock} to {leaf}")
        reset_leaves = [net for net in by_signature.get(reset_value, [])
                        if load_pins(net) and all(pin == "RESET_B" for instance, pin in load_pins(net))]
        reset_leaves = [net for net in reset_leaves if load_count.get(net, 0) + added.get(net, 0) < FANOUT_LIMIT]
        if not reset_leaves:
            fail(f"no reset leaf of {reset_net}'s reset has room for {cell['name']}")
        leaf = min(reset_leaves, key=lambda net: distance(net_point(net), cell["place"]))
        added[leaf] = added.get(leaf, 0) + 1
        cell["reset_net"] = leaf
        connections.append((spare, "RESET_B", leaf, "reset"))
        enable = pick(sorted(n for n in by_signature.get(scan_en_value, []) if n in old.driver or n == "scan_en"),
                      cell["place"], f"{cell['name']} SCE")
        cell["scan_enable_net"] = enable
        connections.append((spare, "SCE", enable, "scan"))
        # link: a chain flop on the same clock, on the same leaf where one is near
        links_here = []
        for instance, pins in old_flops.items():
            if old.value(pins["CLK"]) != clock_value or instance in taken:
                continue
            scd = pins["SCD"]
            if old.value(scd) in (0, MASK) or scd.startswith("spare_"):
                continue
            same_leaf = pins["CLK"] == cell["clock_net"]
            links_here.append((0 if same_leaf and distance(places[instance], cell["place"]) < 150 else 1,
                               distance(places[instance], cell["place"]), instance, scd))
        if not links_here:
            fail(f"no scan link on {clock_net}'s clock for {cell['name']}")
        links_here.sort()
        _, gap, follower, link_net = links_here[0]
        taken[follower] = "scan link"
        cell["scan"] = {"follower": follower, "link_net": link_net, "gap_um": round(gap, 1)}
        connections.append((spare, "SCD", link_net, "scan"))
        q_net = net_names[cell["pins"]["Q"]]
        connections.append((follower, "SCD", q_net, "scan"))
        print(f"eco_map: {cell['name']} ({spare}) joins the scan chain ahead of {follower} ({gap:.0f} um), "
              f"scan enable {enable}, reset leaf {leaf}")

    # 4. the ECO's connections and the record
    lines = ["# generated by scripts/eco_map.py from " + Path(args.patch).name + "; connections of the spare cells",
             "# eco_connect INSTANCE PIN NET KIND: the pin leaves its net and joins NET, made if new"]
    for instance, pin, net, kind in connections:
        lines.append(f"eco_connect {{{instance}}} {pin} {{{net}}} {kind}")
    (out / "patch.tcl").write_text("\n".join(lines) + "\n")

    record = {"cells": [], "repeaters": repeaters, "taps": {}, "groups": {}}
    for cell in patch:
        entry = {key: cell[key] for key in ("name", "kind", "spare", "register", "drive", "taps", "clock_net", "reset_net",
                                            "scan_enable_net", "scan", "cut") if key in cell}
        entry["group"] = spares[cell["spare"]]["group"]
        entry["place"] = cell["place"]
        record["cells"].append(entry)
    used_groups = {}
    for name, what in taken.items():
        if name in spares:
            used_groups.setdefault(spares[name]["group"], []).append(name)
    for group in sorted({spare["group"] for spare in spares.values()}):
        total = [name for name, spare in spares.items() if spare["group"] == group]
        record["groups"][group] = {"total": len(total), "taken": sorted(used_groups.get(group, []))}
    (out / "spares.json").write_text(json.dumps(record, indent=1, sort_keys=True) + "\n")
    taken_spares = sum(1 for name in taken if name in spares)
    print(f"eco_map: {len(patch)} patch cells and {len(repeaters)} repeaters on {taken_spares} spares in "
          f"{len(used_groups)} groups, {len(connections)} connections written to {out / 'patch.tcl'}")


if __name__ == "__main__":
    main()
