# Supply contacts between VDD and VSS in a placed and routed database
#
#   openroad -python -no_init -exit scripts/find_supply_contacts.py TOP.odb [LANE.odb]
#
# Collects the shapes of the VDD and VSS special wires (vias by their layer boxes), the VDD and VSS
# pin shapes of every cell and hardened block as placed and, given the lane's own database, the lane's
# VDD and VSS special wires placed at every lane instance, and lists every pair of VDD and VSS shapes
# on one layer that overlap or touch. A cell placed upside down in its row shows as its rails
# touching the row's other rail. Exits 1 if any pair is found, 2 if a supply net is missing, 0 otherwise.
#
# A diagnostic for the sign-off lvs's "VDD to VSS" shorts: it reads the database, not the GDS, so a
# short inside a cell's layout (beyond its pins) or one made by the GDS merge is not seen.

import collections
import sys

import odb

SUPPLIES = ("VDD", "VSS")
LISTED = 20


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def special_shapes(block):
    """(net, layer, (x0, y0, x1, y1)) of every VDD and VSS special wire and via."""
    shapes = []
    for name in SUPPLIES:
        net = block.findNet(name)
        if net is None:
            print("find_supply_contacts: FAIL no net", name)
            sys.exit(2)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via_boxes = []
                    box.getViaBoxes(via_boxes)
                    for via_box in via_boxes:
                        layer = via_box.getTechLayer()
                        rect = via_box.getBox()
                        if layer is not None:
                            shapes.append((name, layer.getName(),
                                           (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
                else:
                    shapes.append((name, box.getTechLayer().getName(),
                                   (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def placer(inst):
    """Maps a box in the master's frame to the block's frame."""
    bbox = inst.getBBox()
    x, y = bbox.xMin(), bbox.yMin()
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    orient = inst.getOrient()

    def place(box):
        x0, y0, x1, y1 = box
        if orient == "R0":
            return (x + x0, y + y0, x + x1, y + y1)
        if orient == "MX":
            return (x + x0, y + height - y1, x + x1, y + height - y0)
        if orient == "MY":
            return (x + width - x1, y + y0, x + width - x0, y + y1)
        if orient == "R180":
            return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
        print("find_supply_contacts: FAIL orientation", orient, "of", inst.getName())
        sys.exit(2)

    return place


def main():
    if len(sys.argv) < 2:
        print("usage: find_supply_contacts.py TOP.odb [LANE.odb]")
        sys.exit(2)
    block = read_block(sys.argv[1])
    by_layer = collections.defaultdict(list)
    for net, layer, box in special_shapes(block):
        by_layer[layer].append((box, net, "wire"))
    lane_shapes = special_shapes(read_block(sys.argv[2])) if len(sys.argv) > 2 else []
    if lane_shapes:
        print("find_supply_contacts: %d supply shapes of the lane placed at each lane instance"
              % len(lane_shapes))
    for inst in block.getInsts():
        master = inst.getMaster()
        place = placer(inst)
        for mterm in master.getMTerms():
            if mterm.getName() not in SUPPLIES:
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None:
                        by_layer[box.getTechLayer().getName()].append(
                            (place((box.xMin(), box.yMin(), box.xMax(), box.yMax())),
                             mterm.getName(), "pin of " + inst.getName()))
        if not master.isBlock():
            continue
        for net, layer, box in lane_shapes:
            by_layer[layer].append((place(box), net, "lane wire in " + inst.getName()))
    print("find_supply_contacts: shapes by layer",
          {layer: len(shapes) for layer, shapes in sorted(by_layer.items())})

    # Bins of 2 um on both axes; a pair is compared once, in the first bin that both cover
    size = 2 * block.getDefUnits()
    found = 0
    for layer, shapes in sorted(by_layer.items()):
        bins = collections.defaultdict(list)
        for index, (box, net, what) in enumerate(shapes):
            for bx in range(box[0] // size, box[2] // size + 1):
                for by in range(box[1] // size, box[3] // size + 1):
                    bins[(bx, by)].append(index)
        for key, members in bins.items():
            for i, first in enumerate(members):
                box, net, what = shapes[first]
                for second in members[i + 1:]:
                    other_box, other_net, other_what = shapes[second]
                    if other_net == net:
                        continue
                    if not (other_box[0] <= box[2] and box[0] <= other_box[2]
                            and other_box[1] <= box[3] and box[1] <= other_box[3]):
                        continue
                    corner = (max(box[0], other_box[0]) // size, max(box[1], other_box[1]) // size)
                    if corner != key:
                        continue
                    found += 1
                    if found <= LISTED:
                        print("find_supply_contacts:", layer, net, what, box, "touches", other_net,
                              other_what, other_box)
    print("find_supply_contacts: %s %d contacts between VDD and VSS" % ("FAIL" if found else "PASS", found))
    sys.exit(1 if found else 0)


main()
