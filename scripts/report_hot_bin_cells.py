# Which cells carry the pins of the densest bins of a placed lane
#
#   openroad -python -no_init -exit scripts/report_hot_bin_cells.py LANE.odb [BIN_UM] [PINS_PER_UM2]
#
# Counts the signal pins of every standard cell (fill, taps and decaps aside) in square bins of BIN_UM
# (10) um by the cell's centre, and for the bins of PINS_PER_UM2 (18) or more lists the cell types by
# their share of those bins' pins beside their share of all the lane's pins. A report, not a check: it
# exits 2 on a database without cells or bins, 0 otherwise.

import collections
import sys

import odb

SKIPPED = ("FILL", "TAP", "DECAP")
LISTED = 20


def main():
    if len(sys.argv) < 2:
        print("usage: report_hot_bin_cells.py LANE.odb [BIN_UM] [PINS_PER_UM2]")
        sys.exit(2)
    bin_um = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
    limit = float(sys.argv[3]) if len(sys.argv) > 3 else 18.0
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    size = int(bin_um * block.getDefUnits())

    bin_pins = collections.Counter()
    bin_types = collections.defaultdict(collections.Counter)
    all_types = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(SKIPPED):
            continue
        box = inst.getBBox()
        key = ((box.xMin() + box.xMax()) // 2 // size, (box.yMin() + box.yMax()) // 2 // size)
        pins = sum(1 for iterm in inst.getITerms()
                   if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"))
        cell_type = master.getName().split("_ASAP7")[0]
        bin_pins[key] += pins
        bin_types[key][cell_type] += pins
        all_types[cell_type] += pins
    if not bin_pins:
        print("report_hot_bin_cells: no standard cells")
        sys.exit(2)

    hot = [key for key, pins in bin_pins.items() if pins / (bin_um * bin_um) >= limit]
    hot_types = collections.Counter()
    for key in hot:
        hot_types.update(bin_types[key])
    hot_total = sum(hot_types.values())
    all_total = sum(all_types.values())
    densest = max(bin_pins.values()) / (bin_um * bin_um)
    print("report_hot_bin_cells: %d bins of %g um, %d of them at %g or more pins per um2 (densest %.1f), "
          "%d of %d pins" % (len(bin_pins), bin_um, len(hot), limit, densest, hot_total, all_total))
    if not hot_total:
        return
    for cell_type, pins in hot_types.most_common(LISTED):
        print("report_hot_bin_cells: %-14s %5.1f%% of the hot bins' pins, %5.1f%% of all"
              % (cell_type, 100.0 * pins / hot_total, 100.0 * all_types[cell_type] / all_total))


main()
