#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from layout_files import read_def, read_macros

# CLUSTER PLAN
# Cells of one cluster, as the specification gives them (Spare cells)
CLUSTER_MIX = {
    "SDFHx1_ASAP7_75t_R": 2,
    "AOI22x1_ASAP7_75t_L": 2,
    "NOR2x1_ASAP7_75t_L": 2,
    "NAND2x1_ASAP7_75t_L": 2,
    "INVx2_ASAP7_75t_L": 6,
    "AOI21x1_ASAP7_75t_L": 1,
    "OAI21x1_ASAP7_75t_L": 1,
    "XOR2x1_ASAP7_75t_L": 1,
    "BUFx4_ASAP7_75t_L": 1,
    "TIELOx1_ASAP7_75t_R": 1,
}
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
FLOP = re.compile(r"^SDF[HL]x\d")
TILE_MASTER = "pdm_tile"


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        self.failed += not ok


def cluster_of(name):
    """Cluster of a spare instance: spare_<cluster>_<cell><index> or spare_<cluster>_tielo."""
    if not name.startswith("spare_"):
        return None
    body = name[len("spare_"):]
    return body.rsplit("_", 1)[0] if "_" in body else None


def regions(design, macros):
    """Regions of the level: the core of a tile, or the top's west, south, north and centre."""
    rows = design["rows"]
    core = (min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count"] * row["step"] for row in rows), max(row["y"] for row in rows) + 0.27)
    tiles = []
    for name, component in design["components"].items():
        if component["master"] == TILE_MASTER:
            width, height = macros[TILE_MASTER]["size"]
            tiles.append((name, component["x"], component["y"], component["x"] + width, component["y"] + height))
    if not tiles:
        return {"core": core}
    by_name = {tile[0]: tile for tile in tiles}
    west = min(tile[1] for tile in tiles)
    south = min(tile[2] for tile in tiles)
    north = max(tile[4] for tile in tiles)
    return {
        "west": (core[0], core[1], west, core[3]),
        "south": (west, core[1], core[2], south),
        "north": (west, north, core[2], core[3]),
        "centre": (by_name["u_tile3"][3], south, by_name["u_tile4"][1], north),
    }


def keepouts(design, macros, sram_gap, mouth):
    """The SRAM block with its launch rows, the rows under it down to the core's edge and a margin above, and the
    mouths of the channels between tiles."""
    tiles, srams = [], []
    for component in design["components"].values():
        if component["master"] == TILE_MASTER:
            tiles.append((component["x"], component["y"], component["x"] + macros[TILE_MASTER]["size"][0],
                          component["y"] + macros[TILE_MASTER]["size"][1]))
        elif component["master"].startswith("fakeregfile"):
            width, height = macros[component["master"]]["size"]
            srams.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    if not tiles or not srams:
        return []
    south = min(tile[1] for tile in tiles)
    bottom = min(row["y"] for row in design["rows"])
    boxes = [(min(box[0] for box in srams) - sram_gap, bottom, max(box[2] for box in srams) + sram_gap,
              max(box[3] for box in srams) + mouth)]
    edges = sorted([tile[0] for tile in tiles] + [tile[2] for tile in tiles])
    boxes += [(edge - mouth, south - mouth, edge + mouth, south) for edge in edges[1:-1]]
    return boxes


def region_of(box, areas):
    for name, (x0, y0, x1, y1) in areas.items():
        if x0 <= box[0] and box[2] <= x1 and y0 <= box[1] and box[3] <= y1:
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Counts the spare cells of a final DEF against the plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clusters", action="append", required=True, metavar="REGION=COUNT",
                        help="clusters that the plan puts in a region")
    parser.add_argument("--reach", type=float, required=True, help="most distance from a flop to a cluster, um")
    parser.add_argument("--keepout-reach", type=float, help="the same for flops inside the keep-outs of a top")
    parser.add_argument("--sram-gap", type=float, default=4.0, help="launch rows beside the SRAM block, um")
    parser.add_argument("--mouth", type=float, default=5.0, help="half width of a channel mouth's keep-out, um")
    args = parser.parse_args()

    report = Report()
    macros = read_macros(args.lef)
    design = read_def(args.def_file)
    areas = regions(design, macros)
    planned = {}
    for entry in args.clusters:
        region, count = entry.split("=")
        planned[region] = int(count)
    report.item("plan/regions", set(planned) <= set(areas), "regions %s in a level with %s"
                % (sorted(planned), sorted(areas)))

    # CLUSTERS
    clusters = collections.defaultdict(list)
    for name, component in design["components"].items():
        cluster = cluster_of(name)
        if cluster:
            clusters[cluster].append(name)

    pins_of = collections.defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN":
                pins_of[inst][pin] = net

    by_type = collections.Counter()
    by_region = collections.Counter()
    for cluster, members in sorted(clusters.items()):
        masters = collections.Counter(design["components"][name]["master"] for name in members)
        by_type.update(masters)
        report.item("cluster/%s/cells" % cluster, masters == collections.Counter(CLUSTER_MIX),
                    "%d cells%s" % (len(members), "" if masters == collections.Counter(CLUSTER_MIX) else
                                    ", differs from the plan by %s" % dict((collections.Counter(CLUSTER_MIX) - masters)
                                                                         + (masters - collections.Counter(CLUSTER_MIX)))))

        boxes = []
        unplaced = []
        for name in members:
            component = design["components"][name]
            if component["status"] not in ("PLACED", "FIXED"):
                unplaced.append(name)
                continue
            width, height = macros[component["master"]]["size"]
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
        found = {region_of(box, areas) for box in boxes}
        region = found.pop() if len(found) == 1 else None
        report.item("cluster/%s/region" % cluster, region is not None and not unplaced,
                    "in %s" % region if region else "cells unplaced %s or across regions %s"
                    % (unplaced[:3], sorted(str(name) for name in found)))
        if region:
            by_region[region] += 1

        # Every input on the cluster's own tie cell, and no output on a net
        ties = [name for name in members if design["components"][name]["master"] == TIE_MASTER]
        tie_net = pins_of.get(ties[0], {}).get("L") if len(ties) == 1 else None
        drivers = [(inst, pin) for inst, pin in design["nets"].get(tie_net, [])
                   if macros.get(design["components"].get(inst, {}).get("master"), {}).get("pins", {}).get(pin) == "OUTPUT"]
        report.item("cluster/%s/tie" % cluster, tie_net is not None and drivers == [(ties[0], "L")],
                    "tie net %s driven by %s" % (tie_net, drivers))
        untied, driving = [], []
        for name in members:
            master = design["components"][name]["master"]
            for pin, direction in macros[master]["pins"].items():
                net = pins_of.get(name, {}).get(pin)
                if direction == "INPUT" and net != tie_net:
                    untied.append("%s/%s" % (name, pin))
                if direction == "OUTPUT" and master != TIE_MASTER and net is not None:
                    driving.append("%s/%s on %s" % (name, pin, net))
        report.item("cluster/%s/inputs" % cluster, not untied, "inputs off the tie: %s" % (untied[:3] or "none"))
        report.item("cluster/%s/outputs" % cluster, not driving, "outputs on a net: %s" % (driving[:3] or "none"))

    # REACH
    # Manhattan distance from each flop of the design to the middle of its nearest cluster
    centres = []
    for members in clusters.values():
        placed = [design["components"][name] for name in members if design["components"][name]["x"] is not None]
        if placed:
            centres.append((sum(item["x"] for item in placed) / len(placed), sum(item["y"] for item in placed) / len(placed)))
    kept_out = keepouts(design, macros, args.sram_gap, args.mouth) if args.keepout_reach else []
    distances = {"reach": [], "reach/keepouts": []}
    for name, component in design["components"].items():
        if cluster_of(name) or not FLOP.match(component["master"]) or component["x"] is None:
            continue
        x0, y0 = component["x"], component["y"]
        inside = any(box[0] <= x0 <= box[2] and box[1] <= y0 <= box[3] for box in kept_out)
        distance = min((abs(x0 - x) + abs(y0 - y) for x, y in centres), default=1e9)
        distances["reach/keepouts" if inside else "reach"].append((distance, name))
    for label, bar in (("reach", args.reach), ("reach/keepouts", args.keepout_reach)):
        if bar is None:
            continue
        found = sorted(distances[label])
        far = [name for distance, name in found if distance > bar]
        report.item(label, found and not far, "%d flops, farthest %.1f um from a cluster (%s), %d beyond %.0f um"
                    % (len(found), found[-1][0] if found else 0, found[-1][1] if found else "none", len(far), bar))

    # PLAN
    for region, count in sorted(planned.items()):
        report.item("plan/%s" % region, by_region[region] == count,
                    "%d whole clusters in the region, %d planned" % (by_region[region], count))
    report.item("plan/clusters", len(clusters) == sum(planned.values()),
                "%d clusters, %d planned" % (len(clusters), sum(planned.values())))

    print("spare cells by type: %s" % ", ".join("%s %d" % item for item in sorted(by_type.items())))
    print("spare clusters by region: %s" % ", ".join("%s %d" % item for item in sorted(by_region.items())))
    print("%s: %d failed" % ("SPARE CHECK FAILED" if report.failed else "SPARE CHECK PASSED", report.failed))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
