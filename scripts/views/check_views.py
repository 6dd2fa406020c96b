#!/usr/bin/env python3
"""Hand-off view checks"""

import argparse
import os
import re
import subprocess
import sys


def fail(message):
    print(f"views-check: FAIL: {message}")
    sys.exit(1)


# Ports of the RTL top
# Every line of the port list must be a parameter, a port or a comment, so
# that a new declaration style fails here instead of being skipped.
def rtl_ports(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"^module\s+pbs\b(.*?)^\);", text, flags=re.S | re.M)
    if not header:
        fail(f"no module pbs in {path}")
    ports = []
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip()
        if line in ("", "#(", ") (", "(", ")"):
            continue
        if re.fullmatch(r"parameter\s+int\s+\w+\s*=\s*\d+", line):
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+),?", line)
        if not match:
            fail(f"unparsed port line in {path}: {line}")
        direction, msb, name = match.groups()
        ports.append((name, direction, int(msb) + 1 if msb else 1))
    if not ports:
        fail(f"no ports in {path}")
    return ports


def port_bits(ports):
    bits = {}
    for name, direction, width in ports:
        if width == 1:
            bits[name] = direction
        else:
            for bit in range(width):
                bits[f"{name}[{bit}]"] = direction
    return bits


# Abstract against the RTL
def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO pbs\n(.*?)^END pbs", text, flags=re.S | re.M)
    if not macro:
        fail(f"no MACRO pbs in {path}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), flags=re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END (\S+)", macro.group(1), flags=re.S | re.M):
        name, body, end = match.groups()
        if end != name:
            fail(f"PIN {name} closed by END {end}")
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    fail(f"pin {name} has a RECT before any LAYER")
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": shapes,
        }
    return float(size.group(1)), float(size.group(2)), pins


def check_lef(args):
    ports = rtl_ports(args.rtl)
    bits = port_bits(ports)
    width, height, pins = read_lef(args.lef)
    layers = set(args.pin_layers.split())
    print(f"views-check: {args.lef}: {width} x {height} um, {len(pins)} pins; "
          f"{args.rtl}: {len(ports)} ports, {len(bits)} bits")
    errors = []
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    # Names and directions
    for name in sorted(set(bits) - set(signal_pins)):
        errors.append(f"RTL port {name} has no pin")
    for name in sorted(set(signal_pins) - set(bits)):
        errors.append(f"pin {name} is no RTL port")
    for name in sorted(set(bits) & set(signal_pins)):
        if signal_pins[name]["direction"] != bits[name].upper():
            errors.append(f"pin {name} is {signal_pins[name]['direction']}, the RTL port is {bits[name]}")

    # Layers and sides
    # Inputs enter on the west edge and outputs leave on the east edge.
    tolerance = 0.001
    for name, pin in sorted(signal_pins.items()):
        if not pin["shapes"]:
            errors.append(f"pin {name} has no shape")
            continue
        for layer, *_ in pin["shapes"]:
            if layer not in layers:
                errors.append(f"pin {name} is on {layer}, not a signal routing layer")
        west = any(abs(x0) < tolerance for _, x0, _, _, _ in pin["shapes"])
        east = any(abs(x1 - width) < tolerance for _, _, _, x1, _ in pin["shapes"])
        south = any(abs(y0) < tolerance for _, _, y0, _, _ in pin["shapes"])
        north = any(abs(y1 - height) < tolerance for _, _, _, _, y1 in pin["shapes"])
        if not (west or east or south or north):
            errors.append(f"pin {name} does not reach the die edge")
        elif pin["direction"] == "INPUT" and not west:
            errors.append(f"input {name} is not on the west edge")
        elif pin["direction"] == "OUTPUT" and not east:
            errors.append(f"output {name} is not on the east edge")

    # Path order on the east edge
    def centre(name):
        _, _, y0, _, y1 = signal_pins[name]["shapes"][0]
        return (y0 + y1) / 2

    path0 = [name for name in signal_pins if re.match(r"(main|peak)0_", name)]
    path1 = [name for name in signal_pins if re.match(r"(main|peak)1_", name)]
    if path0 and path1 and min(map(centre, path0)) <= max(map(centre, path1)):
        errors.append("path 0 drives are not all north of path 1 drives")

    # Supplies on the top metal
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            errors.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            errors.append(f"pin {name} is USE {pin['use']}, not {use}")
        supply_layers = {layer for layer, *_ in pin["shapes"]}
        if supply_layers != {args.supply_layer}:
            errors.append(f"pin {name} is on {sorted(supply_layers) or 'no layer'}, not {args.supply_layer}")
        print(f"views-check: {name} has {len(pin['shapes'])} shapes on {', '.join(sorted(supply_layers))}")
    extra = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND") and name not in ("VDD", "VSS"))
    for name in extra:
        errors.append(f"unexpected supply pin {name}")

    for error in errors:
        print(f"views-check: FAIL: {error}")
    if errors:
        print(f"views-check: abstract: {len(errors)} failures")
        sys.exit(1)
    print(f"views-check: abstract: {len(signal_pins)} signal pins match the RTL, on {', '.join(sorted(layers))} "
          f"at their edge, supplies on {args.supply_layer}: pass")


# Clocks and load of the constraints the views were written from
def sdc_settings(path):
    clocks = []
    load = None
    for line in open(path):
        match = re.match(r"create_clock -name (\w+) -period ([\d.]+) ", line)
        if match:
            clocks += [match.group(1), match.group(2)]
        match = re.match(r"set_load ([\d.]+) \[all_outputs\]", line)
        if match:
            load = match.group(1)
    if not clocks or load is None:
        fail(f"no create_clock or no set_load on all outputs in {path}")
    return clocks, load


# The clock of each checked port, as the view relates it
def related_clocks(lib_path, names):
    text = open(lib_path).read()
    pairs = []
    for name in names:
        start = text.find(f'pin("{name}")')
        if start < 0:
            fail(f"{lib_path} has no pin {name}")
        end = text.find("\n    pin(", start + 1)
        block = text[start:end if end > 0 else len(text)]
        clocks = sorted(set(re.findall(r'related_pin : "(\w+)"', block)))
        if len(clocks) != 1:
            fail(f"pin {name} of {lib_path} relates to {clocks or 'no clock'}, expected exactly one")
        pairs += [name, clocks[0]]
    return pairs


def write_ports(args):
    pairs = related_clocks(args.lib, args.port)
    with open(args.out, "w") as out:
        out.write(" ".join(pairs) + "\n")
    print(f"views-check: {len(args.port)} ports and their clocks in {args.out}")


ARC = re.compile(r"arc (view|nominal|derated) (\S+) (\w+) (setup|hold|max|min) (rise|fall) (-?[\d.]+)")
QUIET = re.compile(r"views: |\[WARNING STA-1212\] ")


# Read arc lines by label; any other line that is not known noise fails
def read_arcs(lines, source):
    arcs = {}
    for line in lines:
        line = line.rstrip("\n")
        match = ARC.fullmatch(line)
        if match:
            label, name, clock, kind, edge, value = match.groups()
            arcs.setdefault(label, {})[(name, kind, edge)] = (clock, float(value))
        elif line.startswith("FAIL"):
            fail(f"{source}: {line}")
        elif line and not QUIET.match(line):
            fail(f"{source}: unparsed line: {line}")
    if not arcs:
        fail(f"{source}: no arcs")
    return arcs


def write_wrapper(ports, path):
    with open(path, "w") as out:
        out.write("module pbs_view_top (\n")
        out.write(",\n".join(f"  {name}" for name, _, _ in ports) + "\n);\n")
        for name, direction, width in ports:
            bus = f"[{width - 1}:0] " if width > 1 else ""
            out.write(f"  {direction} {bus}{name};\n")
        out.write("  pbs u_pbs (\n")
        out.write(",\n".join(f"    .{name}({name})" for name, _, _ in ports) + "\n  );\n")
        out.write("endmodule\n")


def check_liberty(args):
    ports = rtl_ports(args.rtl)
    os.makedirs(args.work, exist_ok=True)
    wrapper = os.path.join(args.work, "pbs_view_top.v")
    write_wrapper(ports, wrapper)
    clocks, load = sdc_settings(args.sdc)
    pairs = open(args.ports).read().split()
    block = read_arcs(open(args.block), args.block)
    if set(block) != {"nominal", "derated"}:
        fail(f"{args.block} lacks the nominal or the derated arcs")

    # Time the view in OpenSTA
    print(f"views-check: timing {args.lib} in OpenSTA")
    environment = dict(os.environ, VIEWS_LIB=args.lib, VIEWS_WRAPPER=wrapper, VIEWS_CLOCKS=" ".join(clocks),
                       VIEWS_LOAD=load, VIEWS_PORTS=" ".join(pairs))
    run = subprocess.run(["sta", "-no_splash", "-exit", args.script], env=environment,
                         capture_output=True, text=True, timeout=600)
    output = run.stdout + run.stderr
    log = os.path.join(args.work, os.path.basename(args.lib) + ".sta.log")
    with open(log, "w") as out:
        out.write(output)
    if run.returncode != 0:
        print(output)
        fail(f"sta exited with {run.returncode} on {args.lib}")
    errors = [line for line in output.splitlines() if re.match(r"(\[ERROR|Error)", line)]
    if errors:
        fail(f"sta reported errors on {args.lib}: {errors[0]}")
    model = read_arcs(output.splitlines(), log).get("view", {})
    nominal = block["nominal"]
    derated = block["derated"]
    if set(model) != set(nominal) or set(nominal) != set(derated):
        fail(f"the view and the block give different arcs: {sorted(set(model) ^ set(nominal))}")

    # Compare arc by arc
    # write_timing_model leaves the derates out of the input constraints, so
    # those must equal the block timed without derates. Its clock-to-output
    # keeps part of the late derate, so that must lie between the block's
    # figures without and with derates. The view has one clock-to-output a
    # corner, so the earliest is printed and not judged. The OCV column is
    # what the view leaves out, positive where the view is optimistic.
    print(f"{'port':<16} {'clock':<8} {'arc':<6} {'edge':<5} {'view':>8} {'nominal':>8} {'diff':>7} "
          f"{'derated':>8} {'OCV':>7}  (ps)")
    worst = 0.0
    failures = 0
    judged = 0
    ocv_late = 0.0
    ocv_early = 0.0
    for key in sorted(nominal):
        name, kind, edge = key
        clock, value = nominal[key]
        model_clock, model_value = model[key]
        derated_value = derated[key][1]
        if model_clock != clock:
            fail(f"{name} is timed on {model_clock} in the view and {clock} in the block")
        difference = model_value - value
        if kind in ("setup", "max"):
            ocv = derated_value - model_value
            ocv_late = max(ocv_late, ocv)
        elif kind == "hold":
            ocv = derated_value - model_value
            ocv_early = max(ocv_early, ocv)
        else:
            ocv = model_value - derated_value
            ocv_early = max(ocv_early, ocv)
        if kind in ("setup", "hold"):
            outside = abs(difference)
        elif kind == "max":
            outside = max(value - model_value, model_value - derated_value, 0.0)
        else:
            outside = None
        verdict = "not judged"
        if outside is not None:
            judged += 1
            worst = max(worst, outside)
            verdict = "FAIL" if outside > args.tolerance else ""
            failures += verdict == "FAIL"
        print(f"{name:<16} {clock:<8} {kind:<6} {edge:<5} {model_value:8.2f} {value:8.2f} {difference:+7.2f} "
              f"{derated_value:8.2f} {ocv:+7.2f}  {verdict}")
    print(f"views-check: {os.path.basename(args.lib)}: margin left to the chip, late {ocv_late:.1f} ps, "
          f"early {ocv_early:.1f} ps")
    summary = (f"views-check: {os.path.basename(args.lib)}: {judged} arcs judged, worst departure from the "
               f"block {worst:.2f} ps, tolerance {args.tolerance} ps")
    if failures:
        print(f"{summary}: {failures} over: FAIL")
        sys.exit(1)
    print(f"{summary}: pass")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--rtl", required=True)
    lef.add_argument("--lef", required=True)
    lef.add_argument("--pin-layers", required=True)
    lef.add_argument("--supply-layer", required=True)
    lef.set_defaults(run=check_lef)

    ports = commands.add_parser("ports")
    ports.add_argument("--lib", required=True)
    ports.add_argument("--out", required=True)
    ports.add_argument("port", nargs="+")
    ports.set_defaults(run=write_ports)

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--rtl", required=True)
    liberty.add_argument("--lib", required=True)
    liberty.add_argument("--sdc", required=True)
    liberty.add_argument("--ports", required=True)
    liberty.add_argument("--block", required=True)
    liberty.add_argument("--script", required=True)
    liberty.add_argument("--work", required=True)
    liberty.add_argument("--tolerance", type=float, required=True)
    liberty.set_defaults(run=check_liberty)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
