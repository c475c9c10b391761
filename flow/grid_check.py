"""M7 strap ends moved by flow/grid_upper.tcl against the routed signals.

Reads the stage's report of moved M7 strap ends and the rebuilt database.
Each part that a strap gained must stay 0.5 um clear of every signal shape
on M7 (wires and the vias that land on it), and each part that it lost
must hold no supply via. Run with openroad -python; GRID_DB names the
database and GRID_ENDS the report. Prints GRID CHECK PASS or fails.
"""

import os
import sys

import odb

MARGIN_UM = 0.5


def fail(message):
    print(f"grid check: {message}")
    print("GRID CHECK FAIL")
    sys.exit(1)


def via_layers(shape):
    via = shape.getTechVia() or shape.getVia()
    if via is None:
        return ()
    return (via.getTopLayer().getName(), via.getBottomLayer().getName())


def main():
    database = os.environ.get("GRID_DB", "")
    report = os.environ.get("GRID_ENDS", "")
    for path in (database, report):
        if not path or not os.path.isfile(path):
            fail(f"{path or 'a path'} is missing")

    ends = []
    with open(report) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                fail(f"unparsed line in {report}: {line.rstrip()}")
            try:
                ends.append((fields[0], *[int(value) for value in fields[1:]]))
            except ValueError:
                fail(f"unparsed line in {report}: {line.rstrip()}")
    if not ends:
        fail(f"{report} lists no strap")

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    margin = block.micronsToDbu(MARGIN_UM)

    gained = []
    lost = []
    for net, x0, y0, x1, y1, new_y0, new_y1 in ends:
        for a, b, grew in ((new_y0, y0, new_y0 < y0), (y1, new_y1, new_y1 > y1)):
            low, high = min(a, b), max(a, b)
            if low == high:
                continue
            (gained if grew else lost).append((net, x0, low, x1, high))

    signal_shapes = 0
    clashes = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    if "M7" not in via_layers(shape):
                        continue
                elif shape.getTechLayer() is None or shape.getTechLayer().getName() != "M7":
                    continue
                signal_shapes += 1
                for _, x0, low, x1, high in gained:
                    if (shape.xMax() > x0 - margin and shape.xMin() < x1 + margin
                            and shape.yMax() > low - margin and shape.yMin() < high + margin):
                        clashes.append((net.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    if signal_shapes == 0:
        fail("no signal shape on M7 was read")

    open_vias = []
    for name, x0, low, x1, high in lost:
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if not box.isVia() or "M7" not in via_layers(box):
                    continue
                if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > low and box.yMin() < high:
                    open_vias.append((name, box.xMin(), box.yMin()))

    print(f"grid check: {len(ends)} straps, {len(gained)} grown ends, {len(lost)} shortened ends, "
          f"{signal_shapes} signal shapes on M7")
    for clash in clashes[:10]:
        print(f"grid check:   signal within {MARGIN_UM} um of a grown end: {clash}")
    for via in open_vias[:10]:
        print(f"grid check:   supply via on a shortened end: {via}")
    if clashes or open_vias:
        fail(f"{len(clashes)} signal shapes near grown ends, {len(open_vias)} vias on shortened ends")
    print("GRID CHECK PASS")


main()
