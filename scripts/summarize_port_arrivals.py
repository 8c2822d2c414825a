"""Group the clock arrivals of scripts/report_port_arrivals.tcl by unit (a report, not a check).

Usage: summarize_port_arrivals.py FILE.tsv

Prints, at the mean of early and late arrival, the spine registers (top registers that talk to a lane)
by top unit, each lane's port registers, and each lane's port registers by lane unit and port side.
"""

import collections
import math
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    spine = {}
    port = collections.defaultdict(dict)
    with open(sys.argv[1]) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{sys.argv[1]}:{number}: {len(fields)} fields, not 5")
            lane, side, clock_pin, early, late = fields
            early, late = float(early), float(late)
            if not (math.isfinite(early) and math.isfinite(late)) or abs(early) > 1e9 or abs(late) > 1e9:
                sys.exit(f"{sys.argv[1]}:{number}: {clock_pin} gets no clock arrival")
            cell = clock_pin.rsplit("/", 1)[0]
            time = (early + late) / 2
            if cell.startswith(lane + "/"):
                port[lane][(cell, side)] = time
            elif "/" not in cell:
                spine[cell] = time
    if not spine or not port:
        sys.exit(f"{sys.argv[1]}: {len(spine)} spine registers and {len(port)} lanes")

    def line(label, times):
        return (f"{label:<32} {len(times):5d}  min {min(times):6.1f}  mean {sum(times) / len(times):6.1f}"
                f"  max {max(times):6.1f} ps")

    print("spine registers by top unit")
    units = collections.defaultdict(list)
    for cell, time in spine.items():
        unit = cell.split(".")[0]
        units["scan stage flops" if unit.startswith("scan_") else unit].append(time)
    print(line("all", list(spine.values())))
    for unit, times in sorted(units.items(), key=lambda item: sum(item[1]) / len(item[1])):
        print(line(unit, times))
    print("lane port registers")
    for lane in sorted(port):
        print(line(lane, list(port[lane].values())))
    print("lane port registers by lane unit and side")
    for lane in sorted(port):
        groups = collections.defaultdict(list)
        for (cell, side), time in port[lane].items():
            groups[f"{lane} {cell.split('/')[1].split('.')[0]} {side}"].append(time)
        for label, times in sorted(groups.items(), key=lambda item: -len(item[1])):
            if len(times) >= 10:
                print(line(label, times))


if __name__ == "__main__":
    main()
