#!/usr/bin/env python3
# Static IR drop split by grid stage

import argparse
import itertools
import math
import re
import sys
from pathlib import Path

import numpy as np
import pandas as pd

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
TOLERANCE_UM = 0.05
CLUSTER_SLACK_UM = 0.5
KCL_TOLERANCE = 0.02
MAX_STEPS = 5000
CLUSTER_LAYER = 15
TILE_REACH_UM = 60.0

STAGES = [
    "bump and M9",
    "M9 to M8 vias",
    "M8",
    "M8 to M7 vias",
    "M7",
    "M7 to M6 vias",
    "tile M6 pins",
    "top M6",
    "top M6 to cell rails",
    "model residual",
]
VIA_STAGES = {8: "M9 to M8 vias", 7: "M8 to M7 vias", 6: "M7 to M6 vias"}


def fail(message):
    print(f"ir_split: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"ir_split: {message}", flush=True)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", str(name))
    return int(match.group(1)) if match else None


def node_keys(layers, x, y):
    return (np.asarray(layers, dtype=np.int64) << 48) \
        | (np.rint(np.asarray(x) * 1000).astype(np.int64) << 24) \
        | np.rint(np.asarray(y) * 1000).astype(np.int64)


def key_layer(key):
    return int(key >> 48)


# Supply, resistances and feed points of the analysis
def read_settings(tcl_path):
    if not tcl_path.is_file():
        fail(f"{tcl_path} is missing")
    text = tcl_path.read_text()
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.MULTILINE)
    ohms = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.MULTILINE)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.MULTILINE)
    if not (volts and ohms and sources):
        fail(f"{tcl_path} has no volts, ohms or sources setting")
    values = re.findall(r'"([^"]*)"', ohms.group(1))
    if not values or len(values) % 2:
        fail(f"{tcl_path}: the ohms setting is not pairs of layer and value")
    resistance = {values[k]: float(values[k + 1]) for k in range(0, len(values), 2)}
    boxes = []
    for layer, numbers in re.findall(r'\[list "(\w+)" \[list ((?:"[-\d.]+" ?){4})\]\]', sources.group(1)):
        boxes.append((layer_number(layer), [float(value) for value in re.findall(r'"([-\d.]+)"', numbers)]))
    if not boxes:
        fail(f"{tcl_path}: no feed point boxes in the sources setting")
    return float(volts.group(1)), resistance, boxes


def via_cuts(line):
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
    if layers:
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
        return layers.group(2), int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
    cuts = [name for name in re.findall(r"\+ RECT (\S+)", line) if name.startswith("V")]
    return (cuts[0], len(cuts)) if cuts else (None, 0)


# Straps and via arrays of the net from the layout
def read_def(def_path, net):
    if not def_path.is_file():
        fail(f"{def_path} is missing")
    dbu = None
    definitions = {}
    straps = []
    vias = []
    section = None
    in_net = False
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                dbu = float(words[3])
            elif words[0] in ("VIAS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "SPECIALNETS"):
                if words[1] == "SPECIALNETS":
                    break
                section = None
            elif section == "VIAS" and words[0] == "-":
                definitions[words[1]] = via_cuts(line)
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    in_net = words[1] == net
                    continue
                if not in_net or words[0] not in ("+", "NEW") or (words[0] == "+" and words[1] != "ROUTED"):
                    continue
                body = words[2:] if words[0] == "+" else words[1:]
                layer, width = body[0], int(body[1])
                points = []
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", line):
                    points.append((points[-1][0] if x == "*" else float(x), points[-1][1] if y == "*" else float(y)))
                tail = line.rsplit(")", 1)[-1].split()
                if width == 0 and len(points) == 1 and tail:
                    vias.append((tail[0], *points[0]))
                elif width > 0 and len(points) == 2:
                    straps.append((layer, width, *points[0], *points[1]))
    if dbu is None:
        fail(f"{def_path}: no UNITS line")
    if not straps:
        fail(f"{def_path}: no special wires on net {net}")
    strap_frame = pd.DataFrame(straps, columns=["layer", "width", "x0", "y0", "x1", "y1"])
    strap_frame[["width", "x0", "y0", "x1", "y1"]] /= dbu
    # Vias from the technology LEF are below the straps and are left out
    rows = []
    for name, x, y in vias:
        if name in definitions:
            cut, count = definitions[name]
            rows.append((cut, count, x / dbu, y / dbu))
    return dbu, strap_frame, pd.DataFrame(rows, columns=["cut", "cuts", "x", "y"])


def read_csv(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        frame = pd.read_csv(path)
    except Exception as error:
        fail(f"{path} cannot be parsed: {error}")
    if list(frame.columns) != columns:
        fail(f"{path} has columns {list(frame.columns)}, expected {columns}")
    if frame.empty:
        fail(f"{path} has no rows")
    for name in columns:
        if "location" in name or name in ("Current", "Voltage"):
            values = pd.to_numeric(frame[name], errors="coerce")
            if values.isna().any():
                line = int(np.flatnonzero(values.isna().to_numpy())[0]) + 2
                fail(f"{path} line {line}: {name} is not a number")
            frame[name] = values
        elif "Layer" in name:
            bad = frame[name].map(layer_number).isna()
            if bad.any():
                line = int(np.flatnonzero(bad.to_numpy())[0]) + 2
                fail(f"{path} line {line}: unknown layer '{frame[name][bad].iloc[0]}'")
    return frame


# Straps of one layer as centre lines
class Straps:
    def __init__(self, frame, layer):
        rows = frame[frame.layer == layer]
        vertical = rows[rows.x0 == rows.x1]
        horizontal = rows[rows.y0 == rows.y1]
        self.vertical = len(vertical) >= len(horizontal)
        chosen = vertical if self.vertical else horizontal
        centre = (chosen.x0 if self.vertical else chosen.y0).to_numpy()
        order = np.argsort(centre)
        self.centre = centre[order]
        self.width = chosen.width.to_numpy()[order]
        self.modal_width = float(pd.Series(self.width).mode().iloc[0])

    def width_at(self, across):
        # Width of the strap under this coordinate, else the usual width
        index = int(np.searchsorted(self.centre, across))
        for pick in (index - 1, index):
            if 0 <= pick < len(self.centre) and abs(across - self.centre[pick]) <= self.width[pick] / 2 + TOLERANCE_UM:
                return self.width[pick]
        return self.modal_width


class Grid:
    def __init__(self, current, strap_frame, via_frame, resistance, boxes):
        self.resistance = resistance
        self.straps = {}
        for name in strap_frame.layer.unique():
            number = layer_number(name)
            if number is not None and number >= 6:
                self.straps[number] = Straps(strap_frame, name)
        for layer in (6, 7, 8, 9):
            if layer not in self.straps:
                fail(f"no M{layer} straps on the net in the layout")

        # Keep the elements on M5 and above
        layer0 = current["Node0 Layer"].map(layer_number).to_numpy()
        layer1 = current["Node1 Layer"].map(layer_number).to_numpy()
        keep = np.maximum(layer0, layer1) >= 5
        layer0, layer1 = layer0[keep], layer1[keep]
        x0 = current["Node0 X location"].to_numpy()[keep]
        y0 = current["Node0 Y location"].to_numpy()[keep]
        x1 = current["Node1 X location"].to_numpy()[keep]
        y1 = current["Node1 Y location"].to_numpy()[keep]
        amps = current["Current"].to_numpy()[keep]
        key0 = node_keys(layer0, x0, y0)
        key1 = node_keys(layer1, x1, y1)
        self.position = {}
        for keys, xs, ys in ((key0, x0, y0), (key1, x1, y1)):
            self.position.update(zip(keys.tolist(), zip(xs.tolist(), ys.tolist())))
        self.merge_arrays(via_frame, layer0, layer1, key0, key1, x0, y0, x1, y1)

        # Find the nodes inside the feed point boxes
        self.sources = {}
        for keys, layers, xs, ys in ((key0, layer0, x0, y0), (key1, layer1, x1, y1)):
            for layer, (left, bottom, right, top) in boxes:
                inside = (layers == layer) & (xs >= left - TOLERANCE_UM) & (xs <= right + TOLERANCE_UM) \
                    & (ys >= bottom - TOLERANCE_UM) & (ys <= top + TOLERANCE_UM)
                for key in keys[inside].tolist():
                    self.sources[self.node(key)] = ((left + right) / 2, (bottom + top) / 2)
        if not self.sources:
            fail("no grid node lies in a feed point box")

        # Sum parallel elements between the same two nodes
        node0 = np.array([self.node(key) for key in key0.tolist()], dtype=np.int64)
        node1 = np.array([self.node(key) for key in key1.tolist()], dtype=np.int64)
        kind = np.where(layer0 == layer1, layer0, 100 + np.minimum(layer0, layer1))
        distinct = node0 != node1
        edges = pd.DataFrame({"a": np.minimum(node0, node1)[distinct], "b": np.maximum(node0, node1)[distinct],
                              "kind": kind[distinct], "amps": amps[distinct]})
        edges = edges.groupby(["a", "b", "kind"], as_index=False).amps.sum()
        self.adjacent = {}
        for a, b, kind, value in edges.itertuples(index=False):
            self.adjacent.setdefault(a, []).append((b, value, kind))
            self.adjacent.setdefault(b, []).append((a, value, kind))
        self.top_m6_cache = {}
        self.m6_rows = None

    def merge_arrays(self, via_frame, layer0, layer1, key0, key1, x0, y0, x1, y1):
        # Merge the nodes that each via array joins into one cluster node. The
        # solver spreads an array over many nodes and elements, and current
        # circulates among them, so only the array as a whole has a clear net
        # current.
        vias = via_frame[via_frame.cut.isin(["V6", "V7", "V8"])].reset_index(drop=True)
        parent = list(range(len(vias)))

        def find(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        buckets = {}
        footprint = []
        for index, (cut, x, y) in enumerate(zip(vias.cut, vias.x, vias.y)):
            buckets.setdefault((cut, math.floor(x / 5), math.floor(y / 5)), []).append(index)
            low = int(cut[1:])
            vertical, horizontal = (self.straps[low], self.straps[low + 1]) if self.straps[low].vertical \
                else (self.straps[low + 1], self.straps[low])
            footprint.append((vertical.width_at(x) / 2 + CLUSTER_SLACK_UM,
                              horizontal.width_at(y) / 2 + CLUSTER_SLACK_UM))

        def locate(cut, x, y):
            for dx, dy in itertools.product((-1, 0, 1), repeat=2):
                for index in buckets.get((cut, math.floor(x / 5) + dx, math.floor(y / 5) + dy), []):
                    half_x, half_y = footprint[index]
                    if abs(x - vias.x[index]) <= half_x and abs(y - vias.y[index]) <= half_y:
                        return index
            return None

        # Join arrays that share a node, such as a V6 under a V7
        owner = {}
        for k in np.flatnonzero((layer0 != layer1) & (np.minimum(layer0, layer1) >= 6)):
            cut = f"V{min(layer0[k], layer1[k])}"
            for key, x, y in ((key0[k], x0[k], y0[k]), (key1[k], x1[k], y1[k])):
                index = locate(cut, x, y)
                if index is None:
                    fail(f"no {cut} via array in the layout at ({x:.3f}, {y:.3f})")
                if key in owner:
                    parent[find(index)] = find(owner[key])
                else:
                    owner[key] = index
        groups = {}
        for key, index in owner.items():
            groups.setdefault(find(index), []).append(key)
        arrays = {}
        for index in range(len(vias)):
            arrays.setdefault(find(index), []).append(index)
        self.clusters = []
        self.cluster_of = {}
        for root, members in groups.items():
            cuts = {}
            for index in arrays[root]:
                cuts[vias.cut[index]] = cuts.get(vias.cut[index], 0) + int(vias.cuts[index])
            anchor = min(arrays[root], key=lambda index: vias.cut[index])
            for key in members:
                self.cluster_of[key] = len(self.clusters)
            self.clusters.append({"cuts": cuts, "x": float(vias.x[anchor]), "y": float(vias.y[anchor])})

    def node(self, key):
        cluster = self.cluster_of.get(key)
        return key if cluster is None else (CLUSTER_LAYER << 48) | cluster

    def where(self, node):
        if key_layer(node) == CLUSTER_LAYER:
            cluster = self.clusters[node & 0xFFFFFF]
            return cluster["x"], cluster["y"]
        return self.position[node]

    def wire_drop(self, a, b, amps, layer):
        # Sheet resistance times squares along the strap
        own = self.straps.get(layer)
        if own is None:
            fail(f"the path left the upper grid on M{layer} at {self.where(a)}")
        (xa, ya), (xb, yb) = self.where(a), self.where(b)
        width = own.width_at(xa if own.vertical else ya)
        return amps * self.resistance[f"M{layer}"] * (abs(xa - xb) + abs(ya - yb)) / width

    def orient(self, node, outflow, outflow_amps, outflow_layer):
        # Give each element of the node a direction by KCL
        edges = [edge for edge in self.adjacent.get(node, []) if (edge[0], edge[2]) != outflow]
        if len(edges) > 18:
            fail(f"grid node at {self.where(node)} has {len(edges)} elements, too many to orient")
        best = None
        for signs in itertools.product((1, -1), repeat=len(edges)):
            net = sum(sign * value for sign, (_, value, _) in zip(signs, edges)) - outflow_amps
            if outflow is None and outflow_layer is not None:
                # At a start on a via, the current must leave on the lower side
                below = sum(sign * value for sign, (_, value, kind) in zip(signs, edges)
                            if edge_layer(kind) <= outflow_layer)
                if below >= 0:
                    continue
            if best is None or abs(net) < abs(best[0]):
                best = (net, signs)
        if best is None:
            fail(f"no current leaves the grid node at {self.where(node)} downwards")
        net, signs = best
        scale = outflow_amps + sum(value for _, value, _ in edges)
        return list(zip(signs, edges)), abs(net) / scale if scale else 0.0

    def walk(self, start, start_is_sink, target=None):
        # Follow the inflows from the start node back to a feed point. With a
        # target bump, take the largest inflow that comes from nearer to it.
        path = []
        node, outflow, amps, arrival = start, None, 0.0, 6
        worst = 0.0
        for _ in range(MAX_STEPS):
            if node in self.sources:
                return path, node, worst
            if start_is_sink and node == start:
                oriented = [(1, edge) for edge in self.adjacent.get(node, [])]
            else:
                oriented, residual = self.orient(node, outflow, amps, arrival if outflow is None else None)
                worst = max(worst, residual)
                if residual > KCL_TOLERANCE:
                    fail(f"currents at the grid node at {self.where(node)} do not balance ({residual:.1%})")
            incoming = [edge for sign, edge in oriented if sign > 0 and edge[1] > 0]
            if not incoming:
                fail(f"no current flows into the grid node at {self.where(node)}")
            if node == start and not start_is_sink:
                # Leave a start on a via upwards, through its own array
                incoming = [edge for edge in incoming if edge_layer(edge[2]) > arrival] or incoming
            if target is not None:
                here = self.distance(node, target)
                closer = [edge for edge in incoming if self.distance(edge[0], target) < here - TOLERANCE_UM]
                incoming = closer or incoming
            upstream, value, kind = max(incoming, key=lambda edge: edge[1])
            layer = edge_layer(kind)

            # Cross the via arrays inside a cluster
            if key_layer(node) == CLUSTER_LAYER and layer != arrival:
                cluster = self.clusters[node & 0xFFFFFF]
                for low in range(min(layer, arrival), max(layer, arrival)):
                    cut = f"V{low}"
                    if cut not in cluster["cuts"]:
                        fail(f"the path crosses {cut} at {self.where(node)}, where there is no {cut} array")
                    through = sum(sign * edge[1] for sign, edge in oriented if edge_layer(edge[2]) <= low)
                    if outflow is not None and arrival <= low:
                        through -= amps
                    drop = abs(through) * self.resistance[cut] / cluster["cuts"][cut]
                    path.append((VIA_STAGES[low], node, node, abs(through), drop))
            if kind >= 100:
                fail(f"a via between M{kind - 100} and M{kind - 99} at {self.where(node)} is outside any array")
            stage = f"M{layer}" if layer in (7, 8) else "bump and M9" if layer == 9 else \
                ("top M6" if self.over_top_m6(node) else "tile M6 pins") if layer == 6 else "top M6 to cell rails"
            path.append((stage, node, upstream, value, self.wire_drop(node, upstream, value, layer)))
            node, outflow, amps, arrival = upstream, (node, kind), value, layer
        fail(f"no feed point reached within {MAX_STEPS} steps from {self.where(start)}")

    def on_tile_pin(self, x, y):
        # A tile's own node sits on one of its M6 pin stripes, and the cells'
        # nodes never share the y of an M6 node
        return self.pin_node(x, y, quiet=True) is not None

    def pin_node(self, x, y, quiet=False):
        if self.m6_rows is None:
            self.m6_rows = {}
            for key, (nx, ny) in self.position.items():
                if key_layer(key) == 6:
                    self.m6_rows.setdefault(round(ny * 1000), []).append((nx, key))
        row = self.m6_rows.get(round(y * 1000), [])
        near = [(abs(nx - x), key) for nx, key in row if abs(nx - x) <= 1.0]
        if not near:
            if quiet:
                return None
            fail(f"no M6 node at the tile node ({x:.3f}, {y:.3f})")
        return self.node(min(near)[1])

    def nearest_feed(self, x, y):
        return min(self.sources.values(), key=lambda centre: math.hypot(centre[0] - x, centre[1] - y))

    def distance(self, node, target):
        x, y = self.where(node)
        return abs(x - target[0]) + abs(y - target[1])

    def sinks(self, x, y, reach_y):
        # A tile's pin stripes end in sink nodes under its centre, with no via
        found = []
        for node, edges in self.adjacent.items():
            if key_layer(node) != 6 or any(kind != 6 for _, _, kind in edges):
                continue
            nx, ny = self.position[node]
            if abs(nx - x) < 1e-6 and abs(ny - y) <= reach_y:
                found.append(node)
        return found

    def over_top_m6(self, node):
        # Tile pins carry no M5, so look for an M5 via along the M6 stripe
        if node in self.top_m6_cache:
            return self.top_m6_cache[node]
        self.top_m6_cache[node] = self.search_m5(node)
        return self.top_m6_cache[node]

    def search_m5(self, node):
        seen, queue = {node}, [node]
        while queue and len(seen) < 40:
            here = queue.pop()
            for other, _, kind in self.adjacent[here]:
                if kind == 105 or key_layer(other) == 5:
                    return True
                if kind == 6 and other not in seen:
                    seen.add(other)
                    queue.append(other)
        return False


def edge_layer(kind):
    return kind - 100 if kind >= 100 else kind


def print_table(title, rows, shown, supply_mv, total_mv):
    print(title)
    print(f"  {'stage':<22} {'drop mV':>9} {'% of ' + format(supply_mv, '.0f') + ' mV':>11} {'share':>7}")
    for stage in STAGES:
        if stage in rows or stage in shown:
            value = rows.get(stage, 0.0)
            print(f"  {stage:<22} {value:9.3f} {value / supply_mv * 100:10.3f}% {value / total_mv * 100:6.1f}%")
    print(f"  {'total':<22} {total_mv:9.3f} {total_mv / supply_mv * 100:10.3f}% {100.0:6.1f}%")


def check_stages(title, rows, needed):
    # A path that skips a stage every path must cross was not traced
    for stage in needed:
        if not isinstance(stage, tuple):
            stage = (stage,)
        if not any(name in rows for name in stage):
            fail(f"{title}: no {' or '.join(stage)} stage on the path")


def by_stage(path):
    rows = {}
    for stage, *_, drop in path:
        rows[stage] = rows.get(stage, 0.0) + drop * 1000
    return rows


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's static IR drop by grid stage.")
    parser.add_argument("ir_dir", type=Path, help="the run's ir folder")
    parser.add_argument("rail", help="supply net, such as VDD or VSS")
    parser.add_argument("--steps", action="store_true", help="list every element of each path")
    parser.add_argument("--def", dest="def_path", type=Path, help="layout DEF (default: ../layout/final.def)")
    arguments = parser.parse_args()
    ir_dir, rail = arguments.ir_dir, arguments.rail
    if not ir_dir.is_dir():
        fail(f"{ir_dir} is not a folder")
    def_path = arguments.def_path or ir_dir.parent / "layout" / "final.def"

    # Read the run
    progress(f"reading {ir_dir / (rail + '.tcl')}")
    volts, resistance, boxes = read_settings(ir_dir / f"{rail}.tcl")
    supply_mv = volts * 1000
    log = ir_dir / f"{rail}.log"
    if not log.is_file():
        fail(f"{log} is missing")
    feed = re.search(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(), re.MULTILINE)
    if not feed:
        fail(f"{log} has no supply voltage line")
    feed_volts = float(feed.group(1))
    progress(f"reading {def_path} for {rail}")
    dbu, straps, vias = read_def(def_path, rail)
    boxes = [(layer, [value / dbu for value in box]) for layer, box in boxes]
    progress(f"reading {ir_dir / (rail + '.voltage.csv')}")
    voltage = read_csv(ir_dir / f"{rail}.voltage.csv", VOLTAGE_COLUMNS)
    progress(f"reading {ir_dir / (rail + '.current.csv')}")
    current = read_csv(ir_dir / f"{rail}.current.csv", CURRENT_COLUMNS)
    grid = Grid(current, straps, vias, resistance, boxes)
    progress(f"{len(current)} elements, {len(grid.adjacent)} nodes on M5 and above, "
             f"{len(grid.clusters)} via clusters, {len(grid.sources)} feed point nodes")

    # Tell the tiles from the cells by their node on M6
    voltage["drop_mv"] = (voltage["Voltage"] - feed_volts).abs() * 1000
    voltage["tile"] = [grid.on_tile_pin(x, y) for x, y in zip(voltage["X location"], voltage["Y location"])]
    worst = voltage.loc[voltage.drop_mv.idxmax()]
    cells = voltage[~voltage.tile]
    if cells.empty:
        fail("no cell in the voltage file")
    progress(f"worst {worst.Instance} at ({worst['X location']:.3f}, {worst['Y location']:.3f}), "
             f"{worst.Voltage * 1000:.3f} mV, drop {worst.drop_mv:.3f} mV")
    tables = []

    # Split the worst tile's drop along its path from the nearest bump
    if worst.tile:
        target = grid.nearest_feed(worst["X location"], worst["Y location"])
        path, bump, mismatch = grid.walk(grid.pin_node(worst["X location"], worst["Y location"]), True, target)
        rows = by_stage(path)
        title = f"{rail} worst {worst.Instance}"
        check_stages(title, rows, [("M8", "bump and M9"), "M7", "M7 to M6 vias", "tile M6 pins"])
        rows["model residual"] = worst.drop_mv - sum(rows.values())
        tables.append((title, worst, path, bump, rows, STAGES[:7] + ["model residual"], mismatch))

    # Split the worst top cell's drop down to the nearest M7 to M6 via
    cell = cells.loc[cells.drop_mv.idxmax()]
    candidates = []
    for index, item in enumerate(grid.clusters):
        node = (CLUSTER_LAYER << 48) | index
        if "V6" in item["cuts"] and grid.over_top_m6(node):
            candidates.append((abs(item["x"] - cell["X location"]) + abs(item["y"] - cell["Y location"]), node))
    if not candidates:
        fail(f"no M7 to M6 via over the top's own M6 near {cell.Instance}")
    _, start = min(candidates)
    target = grid.nearest_feed(cell["X location"], cell["Y location"])
    path, bump, mismatch = grid.walk(start, False, target)
    rows = by_stage(path)
    title = f"{rail} worst top cell {cell.Instance}"
    check_stages(title, rows, [("M8", "bump and M9"), "M7", "M7 to M6 vias"])
    rows["top M6 to cell rails"] = cell.drop_mv - sum(rows.values())
    tables.append((title, cell, path, bump, rows, STAGES[:6] + ["top M6 to cell rails"], mismatch))

    for title, instance, path, bump, rows, shown, mismatch in tables:
        bump_x, bump_y = grid.sources[bump]
        length = sum(grid.distance(a, grid.where(b)) for _, a, b, _, _ in path)
        print()
        print_table(f"{title} at ({instance['X location']:.3f}, {instance['Y location']:.3f}), "
                    f"{1000 * instance.Voltage:.3f} mV, fed from the bump at ({bump_x:.3f}, {bump_y:.3f}) "
                    f"over {length:.1f} um, worst KCL mismatch {mismatch:.2%}",
                    rows, shown, supply_mv, instance.drop_mv)
        if arguments.steps:
            print(f"  {'element':<22} {'from':>18} {'to':>18} {'mA':>7} {'ohm':>7} {'mV':>7}")
            for stage, a, b, amps, drop in path:
                (xa, ya), (xb, yb) = grid.where(a), grid.where(b)
                ohms = drop / amps if amps else 0.0
                print(f"  {stage:<22} {xa:8.3f},{ya:8.3f} {xb:8.3f},{yb:8.3f} {amps * 1000:7.3f} {ohms:7.3f} "
                      f"{drop * 1000:7.3f}")

    # Check the split on the worst tile's other pin stripes
    if worst.tile:
        sinks = grid.sinks(worst["X location"], worst["Y location"], TILE_REACH_UM) \
            or [grid.pin_node(worst["X location"], worst["Y location"])]
        totals = [sum(step[-1] for step in grid.walk(node, True)[0]) * 1000 for node in sinks]
        print()
        print(f"{worst.Instance}: paths from its {len(sinks)} pin stripe sinks add up to {min(totals):.3f} "
              f"to {max(totals):.3f} mV, against {worst.drop_mv:.3f} mV in {rail}.voltage.csv")

    # Currents per bump, per tile and in total
    print()
    bumps = {node: sum(value for other, value, _ in grid.adjacent.get(node, []) if other not in grid.sources)
             for node in grid.sources}
    values = np.array(list(bumps.values())) * 1000
    print(f"{rail} bump currents (mA), by bump row:")
    for row in sorted({round(centre[1], 3) for centre in grid.sources.values()}):
        line = [f"{x:.1f}: {bumps[node] * 1000:.2f}"
                for node, (x, y) in sorted(grid.sources.items(), key=lambda item: item[1]) if round(y, 3) == row]
        print(f"  y {row:7.3f}  " + ", ".join(line))
    print(f"  {len(values)} bumps, total {values.sum():.3f}, mean {values.mean():.3f}, "
          f"min {values.min():.3f}, max {values.max():.3f}")
    print(f"{rail} tile currents (mA):")
    tile_total = 0.0
    tiles = voltage[voltage.tile].sort_values("X location")
    counted = 0
    for name, x, y in zip(tiles.Instance, tiles["X location"], tiles["Y location"]):
        sinks = grid.sinks(x, y, TILE_REACH_UM)
        if not sinks:
            print(f"  {name:<10} not counted: its sinks share a node with an M7 to M6 via")
            continue
        amps = sum(value for node in sinks for _, value, _ in grid.adjacent[node]) * 1000
        tile_total += amps
        counted += 1
        print(f"  {name:<10} {amps:7.3f} over {len(sinks)} pin stripes")
    print(f"  {counted} of {len(tiles)} tiles {tile_total:.3f}" +
          (f", rest of the top {values.sum() - tile_total:.3f}" if counted == len(tiles) else ""))
    progress("done")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped on {type(error).__name__}: {error}")
