# LEF abstracts pin for pin

import re
import sys


class Unparsed(Exception):
    pass


def parse(path):
    """Return the macro's size, its pins and its obstructions by layer."""
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if words and words[0].startswith("#"):
            continue
        if not words or words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS",
                                     "DATABASE", "FOREIGN", "CLASS", "ORIGIN",
                                     "SYMMETRY", "SITE", "LIBRARY"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise Unparsed(f"{path}:{number}: a second macro {words[1]}")
            macro = words[1]
        elif keyword == "SIZE":
            size = (words[1], words[3])
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword in ("PORT", "SHAPE"):
            continue
        elif keyword == "OBS":
            section = "obs"
            layer = None
        elif keyword == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.setdefault(layer, [])
        elif keyword == "RECT":
            box = tuple(round(float(value), 4) for value in words[1:5])
            if section == "pin" and layer is not None:
                pin["shapes"].append((layer, box))
            elif section == "obs" and layer is not None:
                obstructions[layer].append(box)
            else:
                raise Unparsed(f"{path}:{number}: a shape outside a pin or OBS")
        elif keyword == "END":
            if len(words) == 1:
                layer = None
                if section == "obs":
                    section = None
            elif section == "pin" and pin is not None and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
                section = None
            elif words[1] in (macro, "UNITS", "LIBRARY"):
                section = None
            else:
                raise Unparsed(f"{path}:{number}: unexpected '{line}'")
        else:
            raise Unparsed(f"{path}:{number}: unparsed line '{line}'")
    if macro is None or size is None or not pins:
        raise Unparsed(f"{path}: no macro with a size and pins")
    return macro, size, pins, obstructions


def main():
    usage = ("usage compare_abstracts.py REFERENCE.lef OTHER.lef LAYER vertical|horizontal "
             "TRACK_ORIGIN TRACK_STEP EVERY")
    if len(sys.argv) != 8 or sys.argv[4] not in ("vertical", "horizontal"):
        print(f"abstracts: cannot run: {usage}")
        return 2
    reference_path, other_path, obs_layer, direction = sys.argv[1:5]
    try:
        origin, step, every = float(sys.argv[5]), float(sys.argv[6]), int(sys.argv[7])
    except ValueError:
        print(f"abstracts: cannot run: {usage}")
        return 2
    try:
        reference = parse(reference_path)
        other = parse(other_path)
    except (OSError, Unparsed, IndexError, ValueError) as error:
        print(f"abstracts: cannot run: {error}")
        return 2

    # Compare outline, pins and the reserved layer
    failures = []
    name, size, pins, obstructions = reference
    other_name, other_size, other_pins, other_obstructions = other
    print(f"abstracts: {reference_path} against {other_path}")
    if name != other_name:
        failures.append(f"macro {other_name}, not {name}")
    if size != other_size:
        failures.append(f"size {' x '.join(other_size)}, not {' x '.join(size)}")
    for pin_name in sorted(set(pins) - set(other_pins)):
        failures.append(f"pin {pin_name} missing")
    for pin_name in sorted(set(other_pins) - set(pins)):
        failures.append(f"pin {pin_name} added")
    moved = 0
    for pin_name in sorted(set(pins) & set(other_pins)):
        first, second = pins[pin_name], other_pins[pin_name]
        for key in ("direction", "use"):
            if first[key] != second[key]:
                failures.append(f"pin {pin_name} {key} {second[key]}, not {first[key]}")
        if sorted(first["shapes"]) != sorted(second["shapes"]):
            moved += 1
            if moved <= 10:
                failures.append(f"pin {pin_name} shapes {sorted(second['shapes'])}, "
                                f"not {sorted(first['shapes'])}")
    if moved > 10:
        failures.append(f"{moved - 10} more pins with other shapes")
    if sorted(obstructions) != sorted(other_obstructions):
        failures.append(f"obstruction layers {sorted(other_obstructions)}, not {sorted(obstructions)}")
    # The reserved layer's obstructions are the block's own wires there, so
    # they differ wherever the routing does. What a chip routed over the
    # reference relies on is each reserved track that the reference leaves
    # free: it must stay free in the other abstract.
    reserved = sorted(obstructions.get(obs_layer, []))
    other_reserved = sorted(other_obstructions.get(obs_layer, []))
    axis = 0 if direction == "vertical" else 1
    length = float(size[axis])
    tracks = [origin + index * step for index in range(0, int((length - origin) / step) + 1, every)]

    def free_tracks(boxes):
        return {round(track, 4) for track in tracks
                if not any(box[axis] < track < box[axis + 2] for box in boxes)}

    free = free_tracks(reserved)
    other_free = free_tracks(other_reserved)
    if not reserved or not free:
        failures.append(f"the reference has no {obs_layer} obstruction or no free reserved track")
    blocked = sorted(free - other_free)
    for track in blocked[:10]:
        failures.append(f"reserved {obs_layer} track at {track} is free in the reference, not in the other")
    if len(blocked) > 10:
        failures.append(f"{len(blocked) - 10} more reserved {obs_layer} tracks blocked in the other")
    same = len(set(reserved) & set(other_reserved))

    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"abstracts: {len(pins)} pins with {shapes} shapes; {obs_layer}: "
          f"{len(reserved)} obstructions in the reference, {len(other_reserved)} in the other, "
          f"{same} alike; {len(free)} of {len(tracks)} reserved tracks free in the reference, "
          f"{len(other_free)} in the other")
    if failures:
        for failure in failures:
            print(f"abstracts: {failure}")
        print(f"abstracts: FAIL: {len(failures)} differences")
        return 1
    print("abstracts: PASS: outline, pins, pin layers and positions are equal, and every "
          f"reserved {obs_layer} track free in the reference is free in the other")
    return 0


if __name__ == "__main__":
    sys.exit(main())
