#!/usr/bin/env python3
# draws the placement of a DEF as a PNG: bank and tracker macros, through-bus station cells and other cells
# usage: layout_picture.py DEF PNG [WIDTH] [--routes]
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

arguments = [word for word in sys.argv[1:] if not word.startswith("--")]
def_file, png_file = arguments[0], arguments[1]
width = int(arguments[2]) if len(arguments) > 2 else 1200
with_routes = "--routes" in sys.argv
# the top signal layers only: below them the routing covers the die
route_layers = ("M7",)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# cell sizes from the kit's LEF files
sizes = {}
for lef in glob.glob(os.path.join(platform, "*.lef")):
    macro = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# die and components from the DEF
units = 1000.0
die = None
components = []
routes = []
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
wire = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)")
point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
section = None
with open(def_file) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = placed.match(line)
            if match:
                components.append(match.groups())
        elif section == "NETS" and with_routes:
            # signal wires as centre lines, a '*' repeating the last coordinate
            for layer, points in wire.findall(line):
                if layer not in route_layers:
                    continue
                x = y = None
                path = []
                for px, py in point.findall(points):
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    path.append((x, y))
                if len(path) > 1:
                    routes.append(path)

picture = db.Layout()
picture.dbu = 1.0 / units
cell = picture.create_cell("placement")
classes = ["die", "cells", "stations", "banks", "trackers", "routes"]
layers = {name: picture.layer(number + 1, 0) for number, name in enumerate(classes)}
cell.shapes(layers["die"]).insert(db.Box(die[0], die[1], die[2], die[3]))

for name, master, x, y, orient in components:
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    if master.startswith("fakeregfile"):
        kind = "banks"
    elif master.startswith("fakeram"):
        kind = "trackers"
    elif "thru" in name:
        kind = "stations"
    elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    else:
        kind = "cells"
    x, y = int(x), int(y)
    cell.shapes(layers[kind]).insert(db.Box(x, y, x + int(w * units), y + int(h * units)))

for path in routes:
    cell.shapes(layers["routes"]).insert(db.Path([db.Point(x, y) for x, y in path], 0))

view = lay.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
colours = {"die": 0x000000, "cells": 0x4f81bd, "stations": 0x4caf50, "banks": 0xc0504d, "trackers": 0xf79646,
           "routes": 0x808080}
# with routes drawn, the macros keep only their outlines and a sparse hatch, so the wires over them show
for number, name in enumerate(classes):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@{index + 1}"
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    if name == "die":
        node.dither_pattern = 1
    elif name == "routes":
        node.dither_pattern = 0
        node.frame_color = 0x8c8c8c
        node.fill_color = 0x8c8c8c
    elif with_routes and name in ("banks", "trackers"):
        node.dither_pattern = 5
        node.width = 2
    else:
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 20
view.save_image(png_file, width, height)
print(f"layout_picture: {png_file} {width}x{height}, {len(components)} components, {len(routes)} wires")
