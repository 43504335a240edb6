# DRC windows run over several draws

import math
import sys
from pathlib import Path

import klayout.db as db
import numpy

WINDOW_UM = 10.0
MARGIN_UM = 0.6
TOUCH_UM = 0.001


def stop(message):
    print(f"drc_windows: cannot run: {message}")
    sys.exit(2)


def main(arguments):
    listing = None
    if "--list" in arguments:
        at = arguments.index("--list")
        if at + 1 >= len(arguments):
            stop("--list needs a file")
        listing = Path(arguments[at + 1])
        arguments = arguments[:at] + arguments[at + 2:]
    if len(arguments) < 3:
        stop("usage: drc_windows.py LAYOUT.gds TOP OUTPUT_FOLDER... [--list FILE]")
    gds, top_name, folders = Path(arguments[0]), arguments[1], [Path(a) for a in arguments[2:]]
    if not gds.is_file():
        stop(f"{gds} is missing")

    # Grid of the die, as the deck's draw cuts it
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        stop(f"{gds} has no cell {top_name}")
    outline = top.dbbox()
    columns = math.ceil(outline.width() / WINDOW_UM)
    lines = math.ceil(outline.height() / WINDOW_UM)
    xs = [outline.left + i * outline.width() / columns for i in range(columns + 1)]
    ys = [outline.bottom + j * outline.height() / lines for j in range(lines + 1)]
    total = columns * lines
    print(f"drc_windows: die {outline.width():.3f} x {outline.height():.3f} um, "
          f"{columns} x {lines} = {total} windows")

    # Place each clip of each draw. A clip holds every shape whose box touches
    # its window enlarged by 0.6 um, written whole, and the tap nearest to it,
    # so its extent is wider than the window. It is placed on the window whose
    # enlarged box the most of its shapes' boxes touch, clearly ahead of the
    # next.
    run = {}
    for folder in folders:
        clips = sorted((folder / "drc").glob("window*.gds"))
        if not clips:
            stop(f"{folder}/drc holds no window*.gds")
        placed = set()
        for clip in clips:
            part = db.Layout()
            part.read(str(clip))
            cells = [cell for cell in part.top_cells()]
            if len(cells) != 1:
                stop(f"{clip} has {len(cells)} top cells")
            boxes = []
            for index in part.layer_indexes():
                found = cells[0].begin_shapes_rec(index)
                while not found.at_end():
                    boxes.append(found.shape().dbbox().transformed(found.dtrans()))
                    found.next()
            if not boxes:
                stop(f"{clip} holds no shapes")
            left = numpy.array([box.left for box in boxes])
            right = numpy.array([box.right for box in boxes])
            bottom = numpy.array([box.bottom for box in boxes])
            top_edge = numpy.array([box.top for box in boxes])
            count = len(boxes)
            middle_x = float(numpy.median((left + right) / 2))
            middle_y = float(numpy.median((bottom + top_edge) / 2))
            column = min(max(int((middle_x - outline.left) / (outline.width() / columns)), 0), columns - 1)
            line = min(max(int((middle_y - outline.bottom) / (outline.height() / lines)), 0), lines - 1)
            counts = []
            for i in range(max(column - 2, 0), min(column + 3, columns)):
                for j in range(max(line - 2, 0), min(line + 3, lines)):
                    touching = int(numpy.count_nonzero(
                        (left <= xs[i + 1] + MARGIN_UM + TOUCH_UM) & (right >= xs[i] - MARGIN_UM - TOUCH_UM)
                        & (bottom <= ys[j + 1] + MARGIN_UM + TOUCH_UM) & (top_edge >= ys[j] - MARGIN_UM - TOUCH_UM)))
                    counts.append((touching, (i, j)))
            counts.sort(reverse=True)
            best, second = counts[0], counts[1]
            if best[0] < 0.95 * count or second[0] > 0.9 * best[0]:
                stop(f"{clip} is not placed clearly: {best[0]} of {count} shapes touch "
                     f"window {best[1]}, {second[0]} touch {second[1]}")
            placed.add(best[1])
        print(f"drc_windows: {folder}: {len(clips)} clips on {len(placed)} windows")
        if len(placed) != len(clips):
            stop(f"{folder}: two clips fall on one window")
        run[folder] = placed

    # Count the distinct windows and list the rest
    every = set().union(*run.values())
    missing = sorted(set((i, j) for i in range(columns) for j in range(lines)) - every)
    print(f"drc_windows: {len(every)} of {total} windows run over {len(folders)} draws, {len(missing)} not run")
    if listing is not None:
        with open(listing, "w") as out:
            for i, j in missing:
                out.write(f"{i} {j} {xs[i]:.3f} {ys[j]:.3f} {xs[i + 1]:.3f} {ys[j + 1]:.3f}\n")
        print(f"drc_windows: windows not run listed in {listing}")


if __name__ == "__main__":
    main(sys.argv[1:])
