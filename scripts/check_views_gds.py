# GDS view against the die

import re
import sys

import klayout.db as db


def stop(message):
    print(f"check_views_gds: cannot run: {message}")
    sys.exit(2)


def die_of(def_path):
    units = None
    with open(def_path) as file:
        for line in file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+(.*);", line)
            if match:
                if units is None:
                    break
                values = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
                xs = [value / units for value in values[0::2]]
                ys = [value / units for value in values[1::2]]
                return units, (min(xs), min(ys), max(xs), max(ys))
    stop(f"no UNITS or DIEAREA in {def_path}")


def main():
    if len(sys.argv) != 4:
        stop("usage: check_views_gds.py GDS DEF TOP")
    gds_path, def_path, top_name = sys.argv[1:]
    units, die = die_of(def_path)

    print(f"check_views_gds: reading {gds_path}")
    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"check_views_gds: {layout.cells()} cells, {layout.layers()} layers, "
          f"top cells {' '.join(tops[:5])}")

    failures = []
    if tops != [top_name]:
        failures.append(f"top cells are {tops}, not [{top_name}]")
    else:
        box = layout.top_cell().dbbox()
        corners = (box.left, box.bottom, box.right, box.top)
        # Allow half a unit of the DEF or the GDS, whichever is coarser
        tolerance = max(0.5 / units, 0.5 * layout.dbu)
        print("check_views_gds: bounding box %.4f %.4f %.4f %.4f um, die %.4f %.4f %.4f %.4f um"
              % (corners + die))
        if any(abs(a - b) > tolerance for a, b in zip(corners, die)):
            failures.append("the bounding box is not the die")

    for failure in failures:
        print(f"check_views_gds: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("check_views_gds: PASS")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    stop(f"{type(error).__name__}: {error}")
