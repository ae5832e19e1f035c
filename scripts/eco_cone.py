#!/usr/bin/env python3
"""The cone of a functional change, between two gate-level netlists.

    eco_cone.py --lib SLOW.lib --old OLD.v --new NEW.v --json CONE.json

OLD is the released layout's netlist, NEW the synthesized netlist of the
changed RTL. Registers are matched by name (without the synthesis cell
suffix). A register of NEW is changed when it is new, or when the signature of
its D input differs from that of the register of the same name in OLD; a
port likewise. From each changed D input and port the cone is followed back
through NEW until a net whose signature equals that of a net of OLD, or its
complement: such nets are the taps, each with every net of OLD that carries
it. The cone's gates and the taps are written to CONE.json and listed.
"""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_logic  # noqa: E402

MASK = netlist_logic.MASK


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", default="brioude_cal")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    cells = netlist_logic.read_liberty_functions(args.lib)
    old = netlist_logic.Logic(args.old, cells, args.top)
    new = netlist_logic.Logic(args.new, cells, args.top)

    # every net of the old netlist, by signature
    by_signature = {}
    nets = set(old.driver) | set(old.loads)
    for net in sorted(nets):
        by_signature.setdefault(old.value(net), []).append(net)

    def old_nets(signature):
        found = [(net, False) for net in by_signature.get(signature, [])]
        found += [(net, True) for net in by_signature.get(MASK ^ signature, [])]
        return found

    changed = []
    for name, index in sorted(new.registers.items()):
        d_net = new.pin_net(index, "D")
        signature = new.value(d_net) if d_net else 0
        if name not in old.registers:
            changed.append({"register": name, "kind": "new", "d_net": d_net})
            continue
        old_d = old.pin_net(old.registers[name], "D")
        if old.value(old_d) != signature:
            changed.append({"register": name, "kind": "changed", "d_net": d_net, "old_d_net": old_d})
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and port in old.ports and new.value(port) != old.value(port):
            changed.append({"register": None, "port": port, "kind": "port", "d_net": port})
    removed = sorted(set(old.registers) - set(new.registers))

    # the cone, back from each changed input to nets that the old netlist has
    gates = {}
    taps = {}
    new_registers = {item["register"] for item in changed if item["kind"] == "new"}
    stack = [item["d_net"] for item in changed if item["d_net"]]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is not None and driver[0] != "assign":
            cell, instance, pins = new.instances[driver[0]]
            info = cells.get(cell)
            if info is not None and info["sequential"] and netlist_logic.register_name(instance) in new_registers:
                taps[net] = {"register": netlist_logic.register_name(instance), "old": []}
                continue
        matches = old_nets(new.value(net))
        if matches:
            taps[net] = {"old": [[name, inverted] for name, inverted in matches]}
            continue
        if driver is None or driver[0] == "assign":
            taps[net] = {"old": [], "note": "no driver and no net of the old netlist"}
            continue
        cell, instance, pins = new.instances[driver[0]]
        gates[instance] = {"cell": cell, "pins": pins}
        for pin in cells[cell]["inputs"]:
            if pin in pins:
                stack.append(pins[pin])

    result = {"changed": changed, "removed": removed, "gates": gates, "taps": taps}
    Path(args.json).write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")

    print(f"eco_cone: {len(changed)} changed registers or ports, {len(removed)} removed registers, "
          f"{len(gates)} gates in the cone, {len(taps)} taps")
    for item in changed:
        print(f"  {item['kind']:8s} {item['register'] or item.get('port')}  D {item['d_net']}")
    for instance, gate in sorted(gates.items()):
        print(f"  gate {gate['cell']:16s} {instance}  " + " ".join(f"{pin}={net}" for pin, net in sorted(gate['pins'].items())))
    for net, tap in sorted(taps.items()):
        if "register" in tap:
            print(f"  tap  {net}: output of new register {tap['register']}")
        else:
            shown = ", ".join(("~" if inverted else "") + name for name, inverted in tap["old"][:6])
            more = f" and {len(tap['old']) - 6} more" if len(tap["old"]) > 6 else ""
            print(f"  tap  {net}: {len(tap['old'])} old nets: {shown}{more}{'  ' + tap.get('note', '') if 'note' in tap else ''}")


if __name__ == "__main__":
    main()
