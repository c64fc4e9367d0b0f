#!/usr/bin/env python3
import argparse
import collections
import sys

import klayout.db as db
import klayout.lay as lay

from layout_files import read_def, read_macros

# Runs with the Python that carries the layout viewer's module. Each spare cluster gets a frame 2 um
# outside its cells on a marker layer, drawn over the layout.
parser = argparse.ArgumentParser(description="Picture of a final layout with its spare clusters framed.")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1600, help="width of the picture in pixels")
parser.add_argument("--hide", action="append", default=[], help="GDS layer number to leave out, such as the mesh")
parser.add_argument("--block", help="master of a hardened block whose own clusters are framed too")
parser.add_argument("--block-def", help="final DEF of that block")
args = parser.parse_args()

macros = read_macros(args.lef)


def spare_clusters(design):
    clusters = collections.defaultdict(list)
    for name, component in design["components"].items():
        if not name.startswith("spare_") or component["x"] is None:
            continue
        width, height = macros[component["master"]]["size"]
        clusters[name[len("spare_"):].rsplit("_", 1)[0]].append(
            (component["x"], component["y"], component["x"] + width, component["y"] + height))
    return clusters


design = read_def(args.def_file)
clusters = spare_clusters(design)
if not clusters:
    sys.exit("no spare cells in %s" % args.def_file)

# Each instance of the block adds the block's own clusters, in R0 or mirrored in MY.
if args.block_def:
    block = read_def(args.block_def)
    block_width = block["die"][2] - block["die"][0]
    for name, component in design["components"].items():
        if component["master"] != args.block:
            continue
        if component["orient"] not in ("N", "FN"):
            sys.exit("%s is placed in %s" % (name, component["orient"]))
        for cluster, boxes in spare_clusters(block).items():
            for box in boxes:
                if component["orient"] == "N":
                    placed = (box[0], box[1], box[2], box[3])
                else:
                    placed = (block_width - box[2], box[1], block_width - box[0], box[3])
                clusters["%s/%s" % (name, cluster)].append((component["x"] + placed[0], component["y"] + placed[1],
                                                           component["x"] + placed[2], component["y"] + placed[3]))

view = lay.LayoutView()
view.load_layout(args.gds, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell
marker = layout.layer(db.LayerInfo(1000, 0, "spares"))
margin = 2.0
for boxes in clusters.values():
    outer = db.DBox(min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
                    max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)
    inner = outer.enlarged(-0.6, -0.6)
    frame = db.Region(db.Box.from_dbox(outer.transformed(db.DCplxTrans(1 / layout.dbu)))) - \
        db.Region(db.Box.from_dbox(inner.transformed(db.DCplxTrans(1 / layout.dbu))))
    top.shapes(marker).insert(frame)

view.add_missing_layers()
hidden = {int(number) for number in args.hide}
for properties in view.each_layer():
    if properties.source_layer in hidden:
        properties.visible = False
    if properties.source_layer == 1000:
        properties.fill_color = 0xff00ff
        properties.frame_color = 0xff00ff
        properties.dither_pattern = 0
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.output, args.width, height)
print("%d spare clusters framed in %s" % (len(clusters), args.output))
