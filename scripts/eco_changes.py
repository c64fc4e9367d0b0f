#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

FILLER = re.compile(r"^FILLER")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_layout(path):
    """Cells with master and place, and a digest of each net's connections and of its wiring."""
    cells, nets = {}, {}
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                found = COMPONENT.match(line)
                if found:
                    name = found.group(1)
                    cells[name] = [found.group(2), None]
                    rest = found.group(3)
                else:
                    rest = line
                place = PLACE.search(rest)
                if place and name:
                    cells[name][1] = (place.group(2), place.group(3), place.group(4))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    nets[name] = [hashlib.sha1(), hashlib.sha1(), False]
                    stripped = stripped[len(name) + 2:]
                if name is None:
                    continue
                if "+ ROUTED" in stripped or "+ FIXED" in stripped or nets[name][2]:
                    nets[name][2] = True
                    nets[name][1].update(stripped.encode())
                else:
                    nets[name][0].update(stripped.encode())
    return cells, {net: (pins.hexdigest(), wires.hexdigest()) for net, (pins, wires, _) in nets.items()}


def main():
    parser = argparse.ArgumentParser(description="Cells and nets that an ECO changed, from the start and final DEF.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--output", required=True, help="list of every change")
    args = parser.parse_args()

    start_cells, start_nets = read_layout(args.start)
    final_cells, final_nets = read_layout(args.final)

    def logic(cells):
        return {name for name, (master, _) in cells.items() if not FILLER.match(master)}

    def fillers(cells):
        return {name for name, (master, _) in cells.items() if FILLER.match(master)}

    added = sorted(logic(final_cells) - logic(start_cells))
    removed = sorted(logic(start_cells) - logic(final_cells))
    kept = logic(start_cells) & logic(final_cells)
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in kept if start_cells[name][1] != final_cells[name][1])
    fillers_removed = sorted(name for name in fillers(start_cells)
                             if name not in final_cells or final_cells[name] != start_cells[name])
    fillers_added = sorted(name for name in fillers(final_cells)
                           if name not in start_cells or start_cells[name] != final_cells[name])
    rerouted = sorted(net for net in final_nets if net not in start_nets or final_nets[net][1] != start_nets[net][1])
    repinned = sorted(net for net in final_nets if net not in start_nets or final_nets[net][0] != start_nets[net][0])
    gone = sorted(net for net in start_nets if net not in final_nets)

    with open(args.output, "w") as output:
        for name in added:
            output.write("added %s %s\n" % (name, final_cells[name][0]))
        for name in removed:
            output.write("removed %s %s\n" % (name, start_cells[name][0]))
        for name in resized:
            output.write("resized %s %s %s\n" % (name, start_cells[name][0], final_cells[name][0]))
        for name in moved:
            output.write("moved %s\n" % name)
        for net in rerouted:
            output.write("rerouted %s%s\n" % (net, "" if net in repinned else " (pins unchanged)"))
        for net in gone:
            output.write("net_removed %s\n" % net)
        for name in fillers_removed:
            output.write("filler_removed %s %s\n" % (name, start_cells[name][0]))
        for name in fillers_added:
            output.write("filler_added %s %s\n" % (name, final_cells[name][0]))

    print("cells added: %d" % len(added))
    print("cells removed: %d" % len(removed))
    print("cells resized: %d" % len(resized))
    print("cells moved: %d" % len(moved))
    print("nets rerouted: %d, %d of them with changed pins; nets removed: %d" % (
        len(rerouted), len(set(rerouted) & set(repinned)), len(gone)))
    print("fillers removed: %d, added: %d" % (len(fillers_removed), len(fillers_added)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
