#!/usr/bin/env python3
"""Clock fence for the clear-on-read ECO's route, and its coupling check.

Both read the shapes that rc_shapes.tcl writes (coordinates in database
units, layers M2 to M7).

fence SHAPES PORTS OUT
    The route step destroys the touched nets' wires and routes them again,
    and the router may reroute kept nets beside them. To keep every routed
    wire off the tracks next to the clock nets on the way to a port register
    (PORTS, from rc_shapes.tcl), this writes routing obstructions on those
    tracks: for each shape of such a clock net that keeps its wire, the
    nearest free track on either side, over the shape's length and one pitch
    beyond, wherever no kept shape (a kept net's wire, a special wire, a
    cell's or a port's pin or obstruction) lies within its spacing, ending
    three pitches short of a kept shape on its track or of a kept shape's end
    on the next track, where the line-end keep-out rules reach. A strip is
    half a wire wide on the track's centre, so that the tracks beyond it and
    every kept shape keep their spacing from it. On M2 and M3 no strip comes
    within 0.2 um of a touched net's pin, where the router reaches the pins.
    The clock trunk nets get no strips: the route step holds them and spaces
    the nets routed near them by a rule of its own. OUT has one
    "LAYER XL YL XH YH" line a strip.

coupling START ROUTED PORTS
    Compares the clock nets' wires and neighbours in two databases: a clock
    net whose wire changed, and for each clock net the length of other nets'
    wire on the next track beside it (edge gap under two pitches less a
    width) that the routed database adds. PORTS marks the clock nets on the
    way to a port register. Prints one line a clock net that changed or
    gained a neighbour, with its neighbours, and a summary; exits 1 where a
    clock net on the way to a port register changed its wire or gained a
    neighbour.

damage ROUTED PORTS OUT
    Writes a copy of ROUTED with one touched net's wire added on the track
    beside the longest wire of a port register's clock net, the coupling
    check's bad case.
"""

import sys
from collections import defaultdict

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
PIN_LAYERS = ("M2", "M3")
PIN_MARGIN_UM = 0.2
# A strip ends this many pitches short of a kept shape on its track, and of
# a kept shape's end on the next track, for the line-end rules
END_PITCHES = 3


def fail(message):
    print(f"rc_fence: {message}")
    sys.exit(1)


def records(path):
    """(line number, line, fields) of each line with fields; a file that can't be read fails."""
    try:
        channel = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if fields:
                yield number, line, fields


def read_shapes(path):
    layers, tracks, nets, wires, kept, pins = {}, {}, {}, defaultdict(list), defaultdict(list), defaultdict(list)
    dbu = None
    trunks = set()
    for number, line, fields in records(path):
        kind = fields[0]
        try:
            if kind == "layer":
                name, direction, width, spacing, pitch = fields[1], fields[2], int(fields[3]), int(fields[4]), int(fields[5])
                if direction not in ("HORIZONTAL", "VERTICAL"):
                    raise ValueError(direction)
                layers[name] = (direction == "HORIZONTAL", width, spacing, pitch)
            elif kind == "tracks":
                tracks[fields[1]] = sorted(int(value) for value in fields[2:])
            elif kind == "net":
                nets[int(fields[1])] = (fields[2], fields[3])
            elif kind == "s":
                wires[int(fields[1])].append((fields[2], *map(int, fields[3:7])))
            elif kind == "k":
                kept[fields[1]].append(tuple(map(int, fields[2:6])))
            elif kind == "p":
                pins[int(fields[1])].append(tuple(map(int, fields[2:6])))
            elif kind == "trunk":
                trunks.add(int(fields[1]))
            elif kind == "dbu":
                dbu = int(fields[1])
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    for name in LAYERS:
        if name not in layers or name not in tracks:
            fail(f"{path}: no layer record or tracks for {name}")
    if not nets:
        fail(f"{path}: no nets")
    if dbu is None:
        fail(f"{path}: no database units")
    for index, shapes in wires.items():
        if index not in nets:
            fail(f"{path}: shapes of an unlisted net {index}")
        for shape in shapes:
            if shape[0] not in layers:
                fail(f"{path}: net {nets[index][0]} has a shape on {shape[0]}")
    return {"layers": layers, "tracks": tracks, "nets": nets, "wires": wires, "kept": kept, "pins": pins, "dbu": dbu, "trunks": trunks}


def axes(horizontal, box):
    """(across low, across high, along low, along high) of a box."""
    xl, yl, xh, yh = box
    return (yl, yh, xl, xh) if horizontal else (xl, xh, yl, yh)


def box_of(horizontal, c1, c2, a1, a2):
    return (a1, c1, a2, c2) if horizontal else (c1, a1, c2, a2)


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def subtract(wanted, blocked):
    result = []
    blocked = merge(blocked)
    for low, high in merge(wanted):
        start = low
        for b_low, b_high in blocked:
            if b_high <= start or b_low >= high:
                continue
            if b_low > start:
                result.append((start, b_low))
            start = max(start, b_high)
            if start >= high:
                break
        if start < high:
            result.append((start, high))
    return result


def track_range(tracks, low, high):
    """Indices of the tracks with low <= coordinate < high."""
    from bisect import bisect_left
    return range(bisect_left(tracks, low), bisect_left(tracks, high))


def fence(shapes_path, ports_path, out_path):
    data = read_shapes(shapes_path)
    port_clocks = read_ports(ports_path)
    nets, wires, kept, pins = data["nets"], data["wires"], data["kept"], data["pins"]
    margin = int(PIN_MARGIN_UM * data["dbu"])
    kept_by_layer = defaultdict(list)
    clock_by_layer = defaultdict(list)
    for index, (name, kind) in nets.items():
        if kind in ("touched", "touched_clock"):
            continue
        for layer, *box in wires.get(index, []):
            kept_by_layer[layer].append(tuple(box))
            if kind == "clock" and name in port_clocks and index not in data["trunks"]:
                clock_by_layer[layer].append(tuple(box))
    for layer, boxes in kept.items():
        kept_by_layer[layer].extend(boxes)
    pin_windows = [(xl - margin, yl - margin, xh + margin, yh + margin)
                   for index, boxes in pins.items() for (xl, yl, xh, yh) in boxes]

    strips = []
    summary = []
    for layer in LAYERS:
        horizontal, width, spacing, pitch = data["layers"][layer]
        tracks = data["tracks"][layer]
        wanted = defaultdict(list)
        for box in clock_by_layer[layer]:
            c1, c2, a1, a2 = axes(horizontal, box)
            above = track_range(tracks, c2 + spacing + width // 2, c2 + spacing + width // 2 + pitch)
            below = track_range(tracks, c1 - spacing - width // 2 - pitch + 1, c1 - spacing - width // 2 + 1)
            for track in list(above)[:1] + list(below)[-1:]:
                wanted[track].append((a1 - pitch, a2 + pitch))
        blocked = defaultdict(list)
        for box in kept_by_layer[layer]:
            c1, c2, a1, a2 = axes(horizontal, box)
            wide = min(c2 - c1, a2 - a1) > width
            clearance = 3 * spacing if wide else spacing
            for track in track_range(tracks, c1 - clearance - width // 2 + 1, c2 + clearance + width // 2):
                if track in wanted:
                    blocked[track].append((a1 - END_PITCHES * pitch, a2 + END_PITCHES * pitch))
            # The line-end rules reach past the next track at a wire's ends
            for track in track_range(tracks, c1 - clearance - width // 2 - pitch + 1, c2 + clearance + width // 2 + pitch):
                if track in wanted:
                    blocked[track].append((a1 - END_PITCHES * pitch, a1 + pitch))
                    blocked[track].append((a2 - pitch, a2 + END_PITCHES * pitch))
        if layer in PIN_LAYERS:
            for box in pin_windows:
                c1, c2, a1, a2 = axes(horizontal, box)
                for track in track_range(tracks, c1, c2 + 1):
                    if track in wanted:
                        blocked[track].append((a1, a2))
        count = 0
        for track, intervals in wanted.items():
            centre = tracks[track]
            for low, high in subtract(intervals, blocked.get(track, [])):
                if high - low < width:
                    continue
                strips.append((layer, *box_of(horizontal, centre - width // 4, centre + width // 4, low, high)))
                count += 1
        summary.append(f"{layer} {count}")
    with open(out_path, "w") as out:
        for strip in strips:
            out.write(" ".join(map(str, strip)) + "\n")
    fenced = sum(1 for index, (name, kind) in nets.items()
                 if kind == "clock" and name in port_clocks and index not in data["trunks"])
    print(f"rc_fence: {len(strips)} strips beside {fenced} kept clock nets on the way to port registers "
          f"({', '.join(summary)})")


def read_ports(path):
    port_clocks = set()
    for number, line, fields in records(path):
        if fields[0] == "port_clock" and len(fields) == 2:
            port_clocks.add(fields[1])
        elif fields[0] != "register" or len(fields) != 2:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not port_clocks:
        fail(f"{path}: no clock net on the way to a port register")
    return port_clocks


def adjacency(data, clock_names):
    """{clock net: {other net: next-track run length}} and clock wire sets."""
    by_name = {name: index for index, (name, kind) in data["nets"].items()}
    buckets = defaultdict(list)
    bin_size = {}
    for layer in LAYERS:
        horizontal, width, spacing, pitch = data["layers"][layer]
        bin_size[layer] = 40 * pitch
    for index, shapes in data["wires"].items():
        for layer, *box in shapes:
            horizontal = data["layers"][layer][0]
            c1, c2, a1, a2 = axes(horizontal, box)
            size = bin_size[layer]
            for across in range(c1 // size, c2 // size + 1):
                for along in range(a1 // size, a2 // size + 1):
                    buckets[(layer, across, along)].append((index, c1, c2, a1, a2))
    result = {}
    for name in clock_names:
        index = by_name.get(name)
        if index is None:
            continue
        runs = defaultdict(int)
        for layer, *box in data["wires"].get(index, []):
            horizontal, width, spacing, pitch = data["layers"][layer]
            reach = 2 * pitch - width
            c1, c2, a1, a2 = axes(horizontal, box)
            size = bin_size[layer]
            seen = set()
            for across in range((c1 - reach) // size, (c2 + reach) // size + 1):
                for along in range(a1 // size, a2 // size + 1):
                    for other, o1, o2, b1, b2 in buckets.get((layer, across, along), []):
                        if other == index or (other, o1, o2, b1, b2) in seen:
                            continue
                        seen.add((other, o1, o2, b1, b2))
                        gap = max(o1 - c2, c1 - o2)
                        run = min(a2, b2) - max(a1, b1)
                        if 0 < gap < reach and run > 0:
                            runs[data["nets"][other][0]] += run
        result[name] = dict(runs)
    return result


def coupling(start_path, routed_path, ports_path):
    start = read_shapes(start_path)
    routed = read_shapes(routed_path)
    port_clocks = read_ports(ports_path)
    dbu = routed["dbu"]
    kinds = {name: kind for name, kind in routed["nets"].values()}
    clocks = sorted(name for name, kind in start["nets"].values() if kind == "clock")
    missing = sorted(port_clocks - set(clocks) - {name for name, kind in routed["nets"].values() if "clock" in kind})
    if missing:
        fail(f"clock nets on the way to port registers not found as clock nets: {', '.join(missing[:5])}")

    def wire_set(data):
        by_name = {}
        for index, (name, kind) in data["nets"].items():
            by_name[name] = frozenset(data["wires"].get(index, []))
        return by_name

    start_wires = wire_set(start)
    routed_wires = wire_set(routed)
    changed = {name for name in routed_wires if start_wires.get(name) != routed_wires[name]}
    checked = sorted(set(clocks) | {name for name, kind in kinds.items() if kind == "touched_clock"})
    before = adjacency(start, checked)
    after = adjacency(routed, checked)
    bad = 0
    lines = 0
    total_port = total_other = 0
    for name in checked:
        kind = kinds.get(name, "gone")
        added = {}
        for other, run in after.get(name, {}).items():
            gain = run - before.get(name, {}).get(other, 0)
            if gain > 0 and (other in changed or name in changed):
                added[other] = gain
        wire_changed = name in changed
        if not added and not wire_changed:
            continue
        port = name in port_clocks
        gain_um = sum(added.values()) / dbu
        if port:
            total_port += gain_um
        else:
            total_other += gain_um
        refused = port
        bad += refused
        lines += 1
        partners = ", ".join(f"{other} {run / dbu:.3f} um ({kinds.get(other, '?')})"
                             for other, run in sorted(added.items(), key=lambda item: -item[1])[:6])
        print(f"{'FAIL' if refused else 'note'} {name} ({kind}{', port register clock' if port else ''}): "
              f"{'wire changed, ' if wire_changed else ''}next-track run added {gain_um:.3f} um"
              f"{': ' + partners if partners else ''}")
    print(f"rc_fence: {len(checked)} clock nets, {len(port_clocks)} on the way to port registers; "
          f"{len(changed)} nets with a changed wire; {lines} clock nets changed or gained a neighbour, "
          f"{bad} of them refused; next-track run added {total_port:.3f} um on port register clocks, "
          f"{total_other:.3f} um on the others")
    sys.exit(1 if bad else 0)


def damage(routed_path, ports_path, out_path):
    """Copy the routed shapes with one touched net's wire beside a port register's clock wire."""
    routed = read_shapes(routed_path)
    port_clocks = read_ports(ports_path)
    touched = sorted(index for index, (name, kind) in routed["nets"].items() if kind == "touched")
    if not touched:
        fail(f"{routed_path}: no touched net")
    best = None
    for index, (name, kind) in routed["nets"].items():
        if kind != "clock" or name not in port_clocks:
            continue
        for layer, *box in routed["wires"].get(index, []):
            horizontal, width, spacing, pitch = routed["layers"][layer]
            c1, c2, a1, a2 = axes(horizontal, box)
            if c2 - c1 == width and (best is None or a2 - a1 > best[0]):
                best = (a2 - a1, name, layer, c1, c2, a1, a2)
    if best is None:
        fail(f"{routed_path}: no port register clock wire of the layer's width")
    length, name, layer, c1, c2, a1, a2 = best
    horizontal, width, spacing, pitch = routed["layers"][layer]
    added = (layer, *box_of(horizontal, c1 + pitch, c2 + pitch, a1, a2))
    with open(routed_path) as source, open(out_path, "w") as out:
        out.write(source.read())
        out.write(" ".join(map(str, ("s", touched[0], *added))) + "\n")
    print(f"rc_fence: damaged copy with {routed['nets'][touched[0]][0]} on {layer} one pitch beside {name} "
          f"for {length / routed['dbu']:.2f} um")


def main(argv):
    if len(argv) == 4 and argv[0] == "fence":
        fence(argv[1], argv[2], argv[3])
    elif len(argv) == 4 and argv[0] == "coupling":
        coupling(argv[1], argv[2], argv[3])
    elif len(argv) == 4 and argv[0] == "damage":
        damage(argv[1], argv[2], argv[3])
    else:
        fail("usage: rc_fence.py fence SHAPES PORTS OUT | coupling START ROUTED PORTS | damage ROUTED PORTS OUT")


if __name__ == "__main__":
    main(sys.argv[1:])
