#!/usr/bin/env python3
"""Map the gates that the strict antenna deck flags in the top's GDS to top-level nets and load pins.

Run with $PYTHON_EXE (needs the klayout Python module); the script starts OpenROAD itself
(`openroad -python`) to read the routed databases, so `openroad` must be on PATH or given
with --openroad.

Steps:
  1. Read the KLayout report database of the project's strict antenna check and collect the distinct
     gate shapes (poly over active), each with its worst cumulative metal ratio.
  2. In OpenROAD, find the cell instances whose placement box holds each gate: in the
     partition's database when the gate lies in a partition instance of the top (after
     undoing that instance's orientation and origin), else in the top's database.  For each
     candidate, collect its pins (master coordinates) and follow the net of every input pin:
     inside a partition the net must reach a partition port, whose net on the partition
     instance in the top is the top-level net; in the top the net is the pin's own net.
  3. In the top's GDS, trace the gate's own poly through Cont, Metal1 and the vias and
     metals above it, inside the candidate cell only, and take the input pin whose LEF
     shapes that traced net overlaps.  The distance from the gate centre to that pin and
     the nearest input pin are printed as well; an SRAM macro's input pins sit on its edge
     about half a micrometre apart while its gates can lie tens of micrometres inside, so
     the nearest pin alone does not name the pin there.
  4. Print a table and write a TSV with one line per top-level load pin that needs a diode.

Any gate that cannot be mapped makes the script exit with status 1 and says why; the TSV is
then not written (an existing file at --out is removed so that a stale list is not used).
A gate whose net never leaves the partition cannot be protected by a diode in the top; with
--allow-partition-internal such gates are listed in their own section, left out of the TSV,
and do not by themselves make the run fail.
"""

import argparse
import json
import math
import os
import subprocess
import sys
import tempfile

PROGRAM = "antenna_strict_nets"

# GDS layer/datatype numbers, the same numbers that the kit's KLayout antenna runset reads
# in its layer inputs (IHP SG13G2 KLayout DRC antenna runset, "Read in polygons from layers").
GATPOLY = (5, 0)
ACTIV = (1, 0)
# Conductor stack from gate poly upwards, alternating conductor and the cut layer above it.
STACK = [
    ("GatPoly", (5, 0)),
    ("Cont", (6, 0)),
    ("Metal1", (8, 0)),
    ("Via1", (19, 0)),
    ("Metal2", (10, 0)),
    ("Via2", (29, 0)),
    ("Metal3", (30, 0)),
    ("Via3", (49, 0)),
    ("Metal4", (50, 0)),
    ("Via4", (66, 0)),
    ("Metal5", (67, 0)),
    ("TopVia1", (125, 0)),
    ("TopMetal1", (126, 0)),
    ("TopVia2", (133, 0)),
    ("TopMetal2", (134, 0)),
]
METAL_GDS = {name: layer for name, layer in STACK if "Metal" in name}

# Report category metal -> the value holding that category's cumulative metal ratio, the
# same pairing as the summary of the project's strict antenna check.
METAL_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIO = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


class MappingError(Exception):
    """A gate that cannot be mapped; the message says why."""


def die(message):
    print("%s: %s" % (PROGRAM, message), file=sys.stderr)
    sys.exit(1)


def need_file(path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        die("%s %s is missing or empty" % (what, path))


# --------------------------------------------------------------------------------------
# Step 1: the report database
# --------------------------------------------------------------------------------------


def category_metal(category):
    """'Ant.b_Metal4' -> 'Metal4'; other categories are not handled by this mapping."""
    kind, _, layer = category.partition("_")
    if kind in ("Ant.b", "Ant.e") and layer in METAL_RATIO:
        return layer
    raise MappingError(
        "report category %s is not a cumulative metal ratio rule; this script maps only "
        "Ant.b_<metal> and Ant.e_<metal> findings" % category
    )


def read_report(path, top, partition):
    import klayout.db as kdb
    import klayout.rdb as rdb

    need_file(path, "report")
    report = rdb.ReportDatabase("")
    try:
        report.load(path)
    except Exception as error:  # the klayout module raises its own RuntimeError subclasses
        die("cannot read report %s: %s" % (path, error))
    if report.top_cell_name != top:
        die("report %s has top cell %r, expected %r" % (path, report.top_cell_name, top))

    gates = {}
    items = 0
    for item in report.each_item():
        category = report.category_by_id(item.category_id()).name()
        cell = report.cell_by_id(item.cell_id()).name()
        where = "item %d (%s in %s)" % (items + 1, category, cell)
        if cell == top:
            frame = "top"
        elif cell == partition:
            # A finding kept in the partition cell holds for every instance of that cell; the
            # cell's references in the report describe only an example placement (KLayout API
            # reference, class RdbCell, description of the references).
            frame = "partition"
        else:
            die("%s: findings in cell %s are not handled (only %s and %s)" % (where, cell, top, partition))
        try:
            metal = category_metal(category)
        except MappingError as error:
            die("%s: %s" % (where, error))

        shape = None
        values = {}
        for value in item.each_value():
            if value.is_float():
                if not value.tag_id:
                    die("%s: float value without a name: %s" % (where, value))
                values[report.tag_name(value.tag_id)] = value.float()
            elif value.is_polygon() or value.is_box():
                if shape is not None:
                    die("%s: more than one shape" % where)
                shape = value.polygon() if value.is_polygon() else kdb.DPolygon(value.box())
            else:
                die("%s: value not understood: %s" % (where, value))
        if shape is None:
            die("%s: no gate shape" % where)
        own = METAL_RATIO[metal]
        if own not in values:
            die("%s: value %s missing" % (where, own))
        cumulative = {name: ratio for name, ratio in values.items() if name.startswith("sum_m1_") or name == "m1_ratio"}

        points = [(point.x, point.y) for point in shape.each_point_hull()]
        key = (frame, tuple(points))
        gate = gates.setdefault(
            key,
            {"frame": frame, "cell": cell, "points": points, "categories": {}, "worst": None},
        )
        gate["categories"][category] = (METAL_ORDER.index(metal), values[own])
        for name, ratio in cumulative.items():
            if gate["worst"] is None or ratio > gate["worst"][0]:
                gate["worst"] = (ratio, name)
        items += 1

    if items == 0:
        die("report %s holds no items" % path)

    result = []
    for gate in gates.values():
        ratio, name = gate["worst"]
        # The category named is the one on the lowest metal whose own cumulative ratio reaches
        # the worst value, that is the metal at which the gate first goes over.
        reaching = [(level, category) for category, (level, own_ratio) in gate["categories"].items() if own_ratio >= ratio]
        if not reaching:
            die("gate %s: no category carries its worst value %s = %g" % (gate["points"], name, ratio))
        xs = [p[0] for p in gate["points"]]
        ys = [p[1] for p in gate["points"]]
        gate["centre"] = ((min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0)
        gate["worst_ratio"] = ratio
        gate["worst_value"] = name
        gate["worst_category"] = min(reaching)[1]
        del gate["worst"]
        result.append(gate)
    result.sort(key=lambda g: (g["frame"], g["centre"][0], g["centre"][1]))
    for number, gate in enumerate(result, 1):
        gate["id"] = number
    return items, result


# --------------------------------------------------------------------------------------
# Step 2: the routed databases (runs inside `openroad -python`)
# --------------------------------------------------------------------------------------


def odb_stage(request_path, reply_path):
    import odb

    with open(request_path) as stream:
        request = json.load(stream)

    def load(path, name):
        if not os.path.isfile(path):
            raise SystemExit("%s: database %s is missing" % (PROGRAM, path))
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        chip = database.getChip()
        if chip is None or chip.getBlock() is None:
            raise SystemExit("%s: database %s has no block" % (PROGRAM, path))
        block = chip.getBlock()
        if block.getName() != name:
            raise SystemExit("%s: database %s holds block %s, expected %s" % (PROGRAM, path, block.getName(), name))
        return block

    top = load(request["top_odb"], request["top"])
    part = load(request["partition_odb"], request["partition"])
    dbu = top.getDbUnitsPerMicron()
    if part.getDbUnitsPerMicron() != dbu:
        raise SystemExit("%s: database units differ between top and partition" % PROGRAM)

    partitions = [inst for inst in top.getInsts() if inst.getMaster().getName() == request["partition"]]
    if not partitions:
        raise SystemExit("%s: no instance of %s in %s" % (PROGRAM, request["partition"], request["top"]))
    # Partition-local coordinates are the partition's block coordinates; the abstract placed in
    # the top must have its origin at the block's die corner for the transform to hold.
    die_area = part.getDieArea()
    master = partitions[0].getMaster()
    if (die_area.xMin(), die_area.yMin()) != (0, 0) or (master.getWidth(), master.getHeight()) != (
        die_area.dx(),
        die_area.dy(),
    ):
        raise SystemExit(
            "%s: partition die %s does not match the %s abstract in the top (%d x %d)"
            % (PROGRAM, [die_area.xMin(), die_area.yMin(), die_area.xMax(), die_area.yMax()], master.getName(),
               master.getWidth(), master.getHeight())
        )

    def to_dbu(value):
        return int(round(value * dbu))

    def apply(transform, x, y):
        point = odb.Point(x, y)
        transform.apply(point)
        return point.x(), point.y()

    def inverse(inst):
        transform = inst.getTransform()
        transform.invert()
        return transform

    def box_of(inst):
        box = inst.getBBox()
        return box.xMin(), box.yMin(), box.xMax(), box.yMax()

    part_names = {inst.getName() for inst in partitions}
    top_index = [(box_of(inst), inst) for inst in top.getInsts() if inst.getName() not in part_names]
    part_index = [(box_of(inst), inst) for inst in part.getInsts()]
    part_boxes = [(box_of(inst), inst) for inst in partitions]

    def containing(index, x, y):
        return [inst for (x0, y0, x1, y1), inst in index if x0 <= x <= x1 and y0 <= y <= y1]

    def pin_shapes(mterm):
        shapes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None:
                    raise SystemExit("%s: pin %s/%s has a shape without a layer" % (PROGRAM, mterm.getMaster().getName(), mterm.getName()))
                shapes.append([layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        return shapes

    def placed_shapes(inst, mterm):
        """The pin's shapes in the coordinates of the block that holds inst."""
        transform = inst.getTransform()
        placed = []
        for layer, x0, y0, x1, y1 in pin_shapes(mterm):
            ax, ay = apply(transform, x0, y0)
            bx, by = apply(transform, x1, y1)
            placed.append([layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)])
        if not placed:
            raise SystemExit("%s: pin %s/%s has no shapes" % (PROGRAM, inst.getName(), mterm.getName()))
        return placed

    def centre_um(shapes):
        x0 = min(s[1] for s in shapes)
        y0 = min(s[2] for s in shapes)
        x1 = max(s[3] for s in shapes)
        y1 = max(s[4] for s in shapes)
        return [(x0 + x1) / 2.0 / dbu, (y0 + y1) / 2.0 / dbu]

    def drivers(net):
        found = ["%s/%s" % (it.getInst().getName(), it.getMTerm().getName()) for it in net.getITerms()
                 if it.getIoType() in ("OUTPUT", "INOUT")]
        found += ["port %s" % bt.getName() for bt in net.getBTerms() if bt.getIoType() in ("INPUT", "INOUT")]
        return found

    def top_load(net, inst, mterm):
        """Top-level net, driver and the load pin (inst/mterm) with its place in the top."""
        return {
            "top_net": net.getName(),
            "top_drivers": drivers(net),
            "load_instance": inst.getName(),
            "load_pin": mterm.getName(),
            "load_xy": centre_um(placed_shapes(inst, mterm)),
        }

    def follow_in_partition(net, contexts, local_centre):
        info = {"net": net.getName(), "drivers": drivers(net), "ports": [bt.getName() for bt in net.getBTerms()], "tops": []}
        if len(info["ports"]) > 1:
            info["error"] = "partition net %s reaches %d ports (%s); this script follows one" % (
                net.getName(), len(info["ports"]), " ".join(info["ports"]))
            return info
        if not info["ports"]:
            return info
        port = info["ports"][0]
        for pinst in contexts:
            iterm = pinst.findITerm(port)
            entry = {"partition_instance": pinst.getName(),
                     "gate_top": [v / dbu for v in apply(pinst.getTransform(), *local_centre)]}
            if iterm is None:
                entry["error"] = "%s has no pin %s in the top" % (pinst.getName(), port)
            elif iterm.getNet() is None:
                entry["error"] = "pin %s/%s is not connected in the top" % (pinst.getName(), port)
            else:
                entry.update(top_load(iterm.getNet(), pinst, iterm.getMTerm()))
            info["tops"].append(entry)
        return info

    replies = []
    for gate in request["gates"]:
        reply = {"id": gate["id"], "candidates": []}
        replies.append(reply)
        centre = (to_dbu(gate["centre"][0]), to_dbu(gate["centre"][1]))
        points = [(to_dbu(x), to_dbu(y)) for x, y in gate["points"]]
        if gate["frame"] == "partition":
            contexts = [inst for _, inst in part_boxes]
            block, index, local_points, local_centre = part, part_index, points, centre
        else:
            hits = containing(part_boxes, *centre)
            if len(hits) > 1:
                reply["error"] = "gate lies in more than one partition instance: %s" % " ".join(i.getName() for i in hits)
                continue
            if hits:
                to_local = inverse(hits[0])
                contexts = hits
                block, index = part, part_index
                local_points = [apply(to_local, x, y) for x, y in points]
                local_centre = apply(to_local, *centre)
            else:
                contexts = []
                block, index = top, top_index
                local_points, local_centre = points, centre
        reply["block"] = block.getName()
        reply["contexts"] = [inst.getName() for inst in contexts]
        reply["local_centre"] = [v / dbu for v in local_centre]

        for inst in containing(index, *local_centre):
            to_master = inverse(inst)
            candidate = {
                "instance": inst.getName(),
                "master": inst.getMaster().getName(),
                "gate_master": [apply(to_master, x, y) for x, y in local_points],
                "centre_master": apply(to_master, *local_centre),
                "pins": [],
            }
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                pin = {
                    "name": mterm.getName(),
                    "io": mterm.getIoType(),
                    "sig": mterm.getSigType(),
                    "shapes": pin_shapes(mterm),
                }
                if pin["io"] == "INPUT" and pin["sig"] not in ("POWER", "GROUND"):
                    net = iterm.getNet()
                    if net is None:
                        pin["follow"] = {"error": "pin %s/%s has no net" % (inst.getName(), pin["name"])}
                    elif block is part:
                        pin["follow"] = follow_in_partition(net, contexts, local_centre)
                    else:
                        follow = {"net": net.getName(), "drivers": drivers(net), "ports": [], "tops": []}
                        entry = {"partition_instance": None, "gate_top": [v / dbu for v in local_centre]}
                        entry.update(top_load(net, inst, mterm))
                        follow["tops"].append(entry)
                        pin["follow"] = follow
                candidate["pins"].append(pin)
            reply["candidates"].append(candidate)
        if not reply["candidates"]:
            reply["error"] = "no cell instance of %s has its placement box over the gate (local %.3f, %.3f um)" % (
                block.getName(), local_centre[0] / dbu, local_centre[1] / dbu)

    placements = [{"name": inst.getName(), "orient": inst.getOrient(),
                   "origin": list(inst.getTransform().getOffset())} for inst in partitions]
    with open(reply_path, "w") as stream:
        json.dump({"dbu": dbu, "partitions": placements, "gates": replies}, stream)


# --------------------------------------------------------------------------------------
# Step 3: trace each gate inside its cell in the GDS
# --------------------------------------------------------------------------------------

# OpenDB orientation -> KLayout fixed transformation code (rotation angle, mirror about x first)
ORIENT_CODE = {"R0": "r0", "R90": "r90", "R180": "r180", "R270": "r270",
               "MX": "m0", "MY": "m90", "MXR90": "m45", "MYR90": "m135"}


def box_distance(x, y, box):
    _, x0, y0, x1, y1 = box
    return math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))


class GdsTracer:
    def __init__(self, path, top, partition, dbu):
        import klayout.db as kdb

        self.kdb = kdb
        need_file(path, "GDS")
        self.layout = kdb.Layout()
        self.layout.read(path)
        if abs(self.layout.dbu * dbu - 1.0) > 1e-9:
            die("GDS database unit %g um does not match %d units per um of the databases" % (self.layout.dbu, dbu))
        self.top = self.layout.cell(top)
        if self.top is None:
            die("GDS %s has no cell %s" % (path, top))
        self.partition = partition
        self.connectivity = kdb.NetTracerConnectivity()
        for i in range(0, len(STACK) - 2, 2):
            self.connectivity.connection(self.spec(STACK[i][1]), self.spec(STACK[i + 1][1]), self.spec(STACK[i + 2][1]))
        self.gatpoly = self.layer(GATPOLY, required=True)
        self.activ = self.layer(ACTIV, required=True)

    @staticmethod
    def spec(layer):
        return "%d/%d" % layer

    def layer(self, layer, required=False):
        index = self.layout.find_layer(layer[0], layer[1])
        if index is None and required:
            die("GDS has no layer %s" % self.spec(layer))
        return index

    def check_placements(self, placements):
        """The partition placements in the GDS must be those of the top's database."""
        seen = set()
        for inst in self.top.each_inst():
            if inst.cell.name == self.partition:
                if inst.is_complex() or inst.is_regular_array():
                    die("partition instance in the GDS is magnified, rotated off-grid or arrayed: %s" % inst)
                trans = inst.trans
                # Trans text is "<code> <x>,<y>", the code as in ORIENT_CODE.
                seen.add((trans.disp.x, trans.disp.y, str(trans).split()[0]))
        wanted = set()
        for placement in placements:
            code = ORIENT_CODE.get(placement["orient"])
            if code is None:
                die("orientation %s of %s not handled" % (placement["orient"], placement["name"]))
            wanted.add((placement["origin"][0], placement["origin"][1], code))
        if seen != wanted:
            die("partition placements differ between the GDS %s and the top database %s" % (sorted(seen), sorted(wanted)))

    def has_shape(self, cell, layer, x, y):
        kdb = self.kdb
        probe = kdb.Box(x - 1, y - 1, x + 1, y + 1)
        return not kdb.Region(cell.begin_shapes_rec_overlapping(layer, probe)).is_empty()

    def trace(self, candidate):
        """Pins of the candidate whose shapes the gate's poly net overlaps, or None if the
        candidate cell has no gate (poly over active) at the point."""
        kdb = self.kdb
        cell = self.layout.cell(candidate["master"])
        if cell is None:
            raise MappingError("GDS has no cell %s" % candidate["master"])
        x, y = candidate["centre_master"]
        gate = kdb.Polygon([kdb.Point(px, py) for px, py in candidate["gate_master"]])
        if not gate.inside(kdb.Point(x, y)):
            raise MappingError("gate centre lies outside the gate shape; the shape is not a rectangle")
        if not (self.has_shape(cell, self.gatpoly, x, y) and self.has_shape(cell, self.activ, x, y)):
            return None
        tracer = kdb.NetTracer()
        tracer.trace(self.connectivity, self.layout, cell, kdb.Point(x, y), self.gatpoly)
        if tracer.incomplete():
            raise MappingError("net trace in %s stopped before completion" % candidate["master"])
        traced = {}
        for element in tracer.each_element():
            info = self.layout.get_info(element.layer())
            region = traced.setdefault((info.layer, info.datatype), kdb.Region())
            region.insert(element.shape().polygon.transformed(element.trans()))
        touched = []
        for pin in candidate["pins"]:
            for shape in pin["shapes"]:
                if shape[0] not in METAL_GDS:
                    raise MappingError("pin %s/%s has a shape on %s, not a metal this script knows" % (
                        candidate["master"], pin["name"], shape[0]))
                region = traced.get(METAL_GDS[shape[0]])
                if region is not None and not (region & kdb.Region(kdb.Box(*shape[1:]))).is_empty():
                    touched.append(pin)
                    break
        return touched


# --------------------------------------------------------------------------------------
# Step 4: combine and report
# --------------------------------------------------------------------------------------


def map_gate(gate, reply, tracer):
    """Returns (records, internal): records for top-level loads, internal for a partition-only net."""
    if "error" in reply:
        raise MappingError(reply["error"])
    found = []
    for candidate in reply["candidates"]:
        touched = tracer.trace(candidate)
        if touched is not None:
            found.append((candidate, touched))
    if not found:
        raise MappingError("no cell over the gate has poly over active there (cells: %s)" % (
            " ".join(c["instance"] for c in reply["candidates"])))
    if len(found) > 1:
        raise MappingError("gate found in more than one cell: %s" % " ".join(c["instance"] for c, _ in found))
    candidate, touched = found[0]
    if len(touched) != 1:
        raise MappingError("gate poly of %s (%s) reaches %d pins (%s), expected one input pin" % (
            candidate["instance"], candidate["master"], len(touched), " ".join(p["name"] for p in touched) or "none"))
    pin = touched[0]
    if "follow" not in pin:
        raise MappingError("gate poly of %s reaches pin %s, which is %s %s, not a signal input" % (
            candidate["instance"], pin["name"], pin["io"], pin["sig"]))

    x, y = candidate["centre_master"]
    dbu = reply["dbu"]
    distance = min(box_distance(x, y, s) for s in pin["shapes"]) / dbu
    inputs = [p for p in candidate["pins"] if "follow" in p]
    nearest = min(inputs, key=lambda p: min(box_distance(x, y, s) for s in p["shapes"]))
    base = {
        "gate": gate,
        "instance": candidate["instance"],
        "master": candidate["master"],
        "pin": pin["name"],
        "distance": distance,
        "nearest": nearest["name"],
        "nearest_distance": min(box_distance(x, y, s) for s in nearest["shapes"]) / dbu,
    }
    follow = pin["follow"]
    if "error" in follow:
        raise MappingError(follow["error"])
    base["net"] = follow["net"]
    base["net_drivers"] = follow["drivers"]
    if reply["block"] != reply["top"] and not follow["ports"]:
        return [], dict(base, partition=reply["block"])
    records = []
    for top in follow["tops"]:
        if "error" in top:
            raise MappingError(top["error"])
        if len(top["top_drivers"]) != 1:
            raise MappingError("top-level net %s has %d drivers (%s)" % (
                top["top_net"], len(top["top_drivers"]), " ".join(top["top_drivers"]) or "none"))
        records.append(dict(base, port=follow["ports"][0] if follow["ports"] else None, **top))
    return records, None


def fmt_xy(xy):
    return "%.3f,%.3f" % (xy[0], xy[1])


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", required=True, help="TSV of top-level load pins to protect")
    parser.add_argument("--report", default=os.path.join(root, "build/antenna/l1d_top.lyrdb"), help="strict deck report (lyrdb)")
    parser.add_argument("--top-odb", default=os.path.join(root, "build/l1d_top/final.odb"))
    parser.add_argument("--partition-odb", default=os.path.join(root, "build/l1d_way/final.odb"))
    parser.add_argument("--gds", default=os.path.join(root, "build/l1d_top/final.gds"), help="the GDS the report was made from")
    parser.add_argument("--top", default="l1d_top")
    parser.add_argument("--partition", default="l1d_way")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--allow-partition-internal", action="store_true",
                        help="list gates whose net stays inside the partition instead of failing on them")
    args = parser.parse_args()

    for path, what in ((args.report, "report"), (args.top_odb, "top database"),
                       (args.partition_odb, "partition database"), (args.gds, "GDS")):
        need_file(path, what)
    if os.path.exists(args.out):
        os.remove(args.out)

    items, gates = read_report(args.report, args.top, args.partition)
    print("%s: %d items, %d distinct gates in %s" % (PROGRAM, items, len(gates), args.report))

    with tempfile.TemporaryDirectory(prefix=PROGRAM + ".") as work:
        request_path = os.path.join(work, "request.json")
        reply_path = os.path.join(work, "reply.json")
        with open(request_path, "w") as stream:
            json.dump({
                "top": args.top, "partition": args.partition,
                "top_odb": os.path.abspath(args.top_odb), "partition_odb": os.path.abspath(args.partition_odb),
                "gates": [{k: g[k] for k in ("id", "frame", "points", "centre")} for g in gates],
            }, stream)
        command = [args.openroad, "-python", "-no_init", "-threads", "1", "-exit",
                   os.path.abspath(__file__), "--odb-stage", request_path, reply_path]
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True)
        if run.returncode != 0 or not os.path.isfile(reply_path):
            sys.stderr.write(run.stdout[-3000:])
            die("OpenROAD stage failed with status %d" % run.returncode)
        with open(reply_path) as stream:
            reply = json.load(stream)

    tracer = GdsTracer(args.gds, args.top, args.partition, reply["dbu"])
    tracer.check_placements(reply["partitions"])

    records, internal, failures = [], [], []
    for gate, answer in zip(gates, reply["gates"]):
        if answer["id"] != gate["id"]:
            die("OpenROAD reply out of order at gate %d" % gate["id"])
        answer = dict(answer, dbu=reply["dbu"], top=args.top)
        try:
            found, inside = map_gate(gate, answer, tracer)
        except MappingError as error:
            failures.append((gate, str(error)))
            continue
        records.extend(found)
        if inside is not None:
            internal.append(inside)
        elif not found:
            failures.append((gate, "no top-level load found"))

    def gate_text(gate):
        where = fmt_xy(gate["centre"]) if gate["frame"] == "top" else "%s:%s" % (args.partition, fmt_xy(gate["centre"]))
        return where

    print()
    print("Gates mapped to top-level loads (gate in top coordinates, um; ratio = worst cumulative metal ratio)")
    header = ("gate", "ratio", "category", "cell", "master", "pin", "dist", "partition", "port", "top_net", "driver", "load_pin", "load_xy")
    rows = []
    for r in records:
        rows.append((fmt_xy(r["gate_top"]), "%.1f" % r["gate"]["worst_ratio"], r["gate"]["worst_category"],
                     r["instance"], r["master"],
                     r["pin"] if r["pin"] == r["nearest"] else "%s (nearest %s %.3f)" % (r["pin"], r["nearest"], r["nearest_distance"]),
                     "%.3f" % r["distance"], r["partition_instance"] or "-", r["port"] or "-",
                     r["top_net"], r["top_drivers"][0], "%s/%s" % (r["load_instance"], r["load_pin"]), fmt_xy(r["load_xy"])))
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    for row in [header] + rows:
        print("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())

    if internal:
        print()
        label = "set aside (--allow-partition-internal)" if args.allow_partition_internal else "FAIL"
        print("Gates whose net stays inside %s (a diode in the top cannot join it) [%s]" % (args.partition, label))
        for r in internal:
            g = r["gate"]
            print("  %s ratio %.1f (%s): %s (%s) pin %s dist %.3f um%s, partition net %s driven by %s, no partition port; "
                  "present in every %s instance" % (
                      gate_text(g), g["worst_ratio"], g["worst_category"], r["instance"], r["master"], r["pin"], r["distance"],
                      "" if r["pin"] == r["nearest"] else " (nearest %s %.3f)" % (r["nearest"], r["nearest_distance"]),
                      r["net"], " ".join(r["net_drivers"]) or "nothing", args.partition))
            if not args.allow_partition_internal:
                failures.append((g, "net %s of %s/%s stays inside %s" % (r["net"], r["instance"], r["pin"], args.partition)))

    if failures:
        print()
        print("Gates not mapped:")
        for gate, reason in failures:
            print("  %s: %s" % (gate_text(gate), reason))
        print("%s: FAIL, %d of %d gates not mapped; %s not written" % (PROGRAM, len(failures), len(gates), args.out))
        sys.exit(1)

    loads = {}
    for r in records:
        key = (r["load_instance"], r["load_pin"])
        entry = loads.setdefault(key, {"top_net": r["top_net"], "xy": r["load_xy"], "ratio": 0.0, "gates": []})
        if entry["top_net"] != r["top_net"]:
            die("load %s/%s seen on two top nets %s and %s" % (key[0], key[1], entry["top_net"], r["top_net"]))
        entry["ratio"] = max(entry["ratio"], r["gate"]["worst_ratio"])
        gate_xy = fmt_xy(r["gate_top"])
        if gate_xy not in entry["gates"]:
            entry["gates"].append(gate_xy)
    if not loads:
        die("no top-level load pin to protect; %s not written" % args.out)

    partial = args.out + ".partial"
    with open(partial, "w") as stream:
        stream.write("top_net\tload_instance\tload_pin\tpin_x_um\tpin_y_um\tworst_ratio\tgates\n")
        for (instance, pin), entry in sorted(loads.items()):
            stream.write("%s\t%s\t%s\t%.3f\t%.3f\t%.1f\t%s\n" % (
                entry["top_net"], instance, pin, entry["xy"][0], entry["xy"][1], entry["ratio"], ";".join(sorted(entry["gates"]))))
    os.replace(partial, args.out)
    print()
    print("%s: PASS, %d gates mapped to %d top-level load pins%s; wrote %s" % (
        PROGRAM, len(gates) - len(internal), len(loads),
        ", %d gates set aside as partition-internal" % len(internal) if internal else "", args.out))


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--odb-stage":
        odb_stage(sys.argv[2], sys.argv[3])
    else:
        main()
