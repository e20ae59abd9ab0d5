#!/usr/bin/env python3
"""Hand-off views read back"""

import argparse
import csv
import json
import os
import re
import sys

# Agreement with sign-off's worst slack
SLACK_TOLERANCE_PS = 1.0
# Agreement of the timing model's port slack with the flat block's. The model gives each output one
# clock-to-output delay, the latest, for hold too, and scales its drive by the load without the port wire's
# resistance, so an output reads a few ps optimistic for setup and up to the spread of its paths for hold.
ARC_TOLERANCE_PS = {"input setup": 2.0, "input hold": 2.0, "output setup": 10.0, "output hold": 25.0}
# Output load of the constraints, at which the models' clock-to-output delays are compared
MODEL_LOAD_FF = 5.0
# The fast corner's clock-to-output is about 0.7 of the slow corner's. A fast model written with both corners loaded
# read 0.96 to 1.06 of the slow one, below it at most outputs, so "below the slow model" alone does not catch it.
MODEL_CORNER_RATIO = 0.85
SIGNAL_LAYERS = {"west": "M4", "east": "M4", "south": "M5"}
SUPPLY_LAYER = "M9"
OBSTRUCTED = [f"M{level}" for level in range(1, 10)]
CORNER_TAG = {"slow": "SS", "fast": "FF"}
WARNING = re.compile(r"^(\[WARNING|\[ERROR|Warning|Error)")
PORT_DELAY = re.compile(r"^set_(input|output)_delay\s+\S+\s+-clock \[get_clocks \{([^}]*)\}\](.*)\[get_ports \{([^}]*)\}\]\s*$")
REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


class Checker:
    def __init__(self, report):
        self.report = report
        self.passed = 0
        self.failed = 0

    def say(self, text):
        print(text, flush=True)
        self.report.write(text + "\n")

    def check(self, condition, message):
        self.say(("  ok    " if condition else "  FAIL  ") + message)
        if condition:
            self.passed += 1
        else:
            self.failed += 1
        return condition


def read_fields(path):
    """Lines of 'key value ...' from a session's report"""
    fields = {}
    for line in open(path):
        words = line.split()
        if words:
            fields[words[0]] = words[1:]
    return fields


def log_between(path, start, end):
    lines = open(path).read().splitlines()
    try:
        first = next(index for index, line in enumerate(lines) if line.startswith(start))
        last = next(index for index, line in enumerate(lines) if index > first and line.startswith(end))
    except StopIteration:
        return None
    return lines[first + 1:last]


def netlist_ports(path):
    text = open(path).read()
    start = re.search(r"^module\s+kwango_moe\s*\(", text, re.M)
    end = text.index(");", start.end())
    body = text[end:text.index("endmodule", end)]
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\S+)\s*;", body, re.M):
        bits = [name] if not width else [f"{name}[{bit}]" for bit in range(int(width) + 1)]
        for bit in bits:
            ports[bit] = direction
    return ports, text


def check_views(arguments, checker):
    checker.say("views")
    out = arguments.out
    names = ["kwango_moe.gds", "kwango_moe.lef", "kwango_moe.v", "kwango_moe.upf", "bump_map.csv",
             "ir/ir_drop.png", "ir/ir_drop_by_site.csv", "ir/ir_summary.txt"]
    names += [f"kwango_moe_{mode}_{corner}.sdc" for mode in arguments.modes for corner in arguments.corners]
    names += [f"kwango_moe_{corner}.spef" for corner in arguments.corners]
    names += [f"kwango_moe_{mode}_{corner}.lib" for mode in arguments.model_modes for corner in arguments.corners]
    for name in names:
        path = os.path.join(out, name)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        checker.check(size > 0, f"{name} ({size / 1e6:.2f} MB)" if size else f"{name} is missing or empty")
    match = os.path.join(out, "work", "signoff_match.txt")
    checker.check(os.path.isfile(match), f"the sign-off output judged this database ({match})")


def check_abstract(arguments, checker, ports, bumps):
    checker.say("GDS, as KLayout read it")
    gds = os.path.join(arguments.out, "work", "check", "gds.txt")
    if checker.check(os.path.isfile(gds), f"KLayout read the GDS ({gds})"):
        fields = read_fields(gds)
        checker.check(fields.get("top") == ["kwango_moe"], f"the GDS's one top cell is kwango_moe ({fields.get('top')})")
        gds_box = [float(value) for value in fields.get("bbox", [])]

    checker.say("abstract, as OpenROAD read it")
    views = os.path.join(arguments.out, "work", "check", "views.txt")
    if not checker.check(os.path.isfile(views), f"OpenROAD read the abstract and the timing models ({views})"):
        return
    size = None
    pins = {}
    obstructions = {}
    libraries = []
    for line in open(views):
        words = line.split()
        if words[0] == "size":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "pin":
            name, direction, use, layer = words[1:5]
            pins.setdefault(name, []).append((direction, use, layer, *map(float, words[5:9])))
        elif words[0] == "obstruction":
            obstructions.setdefault(words[1], []).append(tuple(map(float, words[2:6])))
        elif words[0] == "liberty":
            libraries.append((words[1], words[2], set(words[3:])))
    width, height = size
    if os.path.isfile(gds):
        checker.check(gds_box == [0.0, 0.0, width, height], f"the GDS spans the abstract's outline ({gds_box})")
    pitch = min(abs(a["x"] - b["x"]) for a in bumps for b in bumps if abs(a["x"] - b["x"]) > 1e-6)
    checker.check(abs(width / pitch - round(width / pitch)) < 1e-6 and abs(height / pitch - round(height / pitch)) < 1e-6,
                  f"outline {width:g} x {height:g} um lies on the {pitch:g} um bump grid")

    # Pins: every signal port once, on its edge and layer
    signals = {name: direction for name, direction in ports.items() if direction != "inout"}
    missing = sorted(set(signals) - set(pins))
    checker.check(not missing, f"every one of {len(signals)} signal ports has a pin"
                  + (f" ({len(missing)} missing, first {missing[0]})" if missing else ""))
    wrong = []
    spans = {}
    for name, direction in signals.items():
        for pin_direction, use, layer, x0, y0, x1, y1 in pins.get(name, []):
            side = ("west" if x0 <= 1e-3 else "east" if x1 >= width - 1e-3 else "south" if y0 <= 1e-3
                    else "north" if y1 >= height - 1e-3 else "inside")
            planned = "west" if name.startswith("src_") else "east" if name.startswith("xbar_") else "south"
            if side != planned or layer != SIGNAL_LAYERS[planned]:
                wrong.append(f"{name} on the {side} edge on {layer}")
            if pin_direction.lower() != direction:
                wrong.append(f"{name} is {pin_direction} in the abstract and {direction} in the netlist")
            spans.setdefault("_".join(name.split("_")[:2]), []).append((y0 + y1) / 2)
    checker.check(not wrong, "every signal pin lies on its planned edge and layer (west and east M4, south M5)"
                  + (f": {len(wrong)} do not, first {wrong[0]}" if wrong else ""))
    for low, high in (("src_in", "src_out"), ("xbar_tx", "xbar_rx")):
        if low in spans and high in spans:
            checker.check(max(spans[low]) < min(spans[high]),
                          f"{low} pins ({min(spans[low]):.1f} to {max(spans[low]):.1f} um) lie below the {high} pins "
                          f"({min(spans[high]):.1f} to {max(spans[high]):.1f} um)")

    # Supplies: each on the top layer, and under every bump of its net
    for net, use in (("VDD", "POWER"), ("VDD_CMB", "POWER"), ("VSS", "GROUND")):
        shapes = pins.get(net, [])
        layers = {}
        for shape in shapes:
            layers[shape[2]] = layers.get(shape[2], 0) + 1
        checker.check(shapes and all(shape[1] == use for shape in shapes) and set(layers) == {SUPPLY_LAYER},
                      f"{net} is a {use.lower()} pin on {SUPPLY_LAYER} alone ("
                      + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items())) + ")")
        bare = []
        for bump in bumps:
            if bump["net"] != net:
                continue
            half = bump["pad"] / 2
            if not any(x0 < bump["x"] + half and x1 > bump["x"] - half and y0 < bump["y"] + half and y1 > bump["y"] - half
                       for _, _, _, x0, y0, x1, y1 in shapes):
                bare.append(bump["site"])
        checker.check(not bare, f"every {net} bump lands on a {net} pin" + (f" (not {', '.join(bare)})" if bare else ""))

    # Obstructions: the whole outline on each metal layer
    for layer in OBSTRUCTED:
        whole = any(x0 <= 1e-3 and y0 <= 1e-3 and x1 >= width - 1e-3 and y1 >= height - 1e-3
                    for x0, y0, x1, y1 in obstructions.get(layer, []))
        checker.check(whole, f"{layer} is obstructed over the whole outline")

    checker.say("timing models, as OpenROAD read them")
    expected = {f"kwango_moe_{mode}_{corner}.lib" for mode in arguments.model_modes for corner in arguments.corners}
    buses = {name.split("[")[0] for name in signals if "[" in name}
    for file_name, library, names in libraries:
        missing = sorted(name for name in signals if name not in names and name.split("[")[0] not in names)
        extra = sorted(names - set(signals) - buses)
        checker.check(not missing and not extra, f"{file_name}: library {library} has every one of the "
                      f"{len(signals)} signal ports and no other pin"
                      + (f" (missing {missing[:3]}, extra {extra[:3]})" if missing or extra else ""))
        expected.discard(file_name)
    checker.check(not expected, "every timing model was read" + (f" ({', '.join(sorted(expected))} not)" if expected else ""))


def check_netlist(arguments, checker, text):
    checker.say("netlist supplies")
    body = text[text.index(");", text.index("module kwango_moe")):]
    counts = {}
    wrong = []
    region_buffers = 0
    for statement in body.split(";\n"):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", connections))
        power, ground = pins.get("VDD", "").strip(), pins.get("VSS", "").strip()
        counts[power] = counts.get(power, 0) + 1
        planned = "VDD_CMB" if name.startswith("u_cmb/") else "VDD"
        if ground != "VSS" or power not in ("VDD", "VDD_CMB"):
            wrong.append(f"{name} ({master}) on {power or 'nothing'} and {ground or 'nothing'}")
        elif power != planned:
            if planned == "VDD" and name.startswith("u_clamp"):
                wrong.append(f"clamp {name} on {power}")
            elif planned == "VDD_CMB":
                wrong.append(f"{name} ({master}) of u_cmb on {power}")
            else:
                region_buffers += 1
    checker.check(sum(counts.values()) > 0, f"{sum(counts.values())} instances: "
                  + ", ".join(f"{count} on {net}" for net, count in sorted(counts.items())))
    checker.check(not wrong, "every instance has VSS, every u_cmb instance VDD_CMB and every clamp VDD"
                  + (f": {len(wrong)} do not, first {wrong[0]}" if wrong else ""))
    checker.say(f"  info  {region_buffers} top-level instances (tree, repair and tie cells placed in the region) "
                "are on VDD_CMB by their place")

    upf = open(os.path.join(arguments.out, "kwango_moe.upf")).read()
    named = all(re.search(rf"create_supply_port\s+{net}\b", upf) for net in ("VDD", "VDD_CMB", "VSS"))
    ports = all(re.search(rf"^\s*inout\s+{net}\s*;", text, re.M) for net in ("VDD", "VDD_CMB", "VSS"))
    checker.check(named and ports, "the UPF's supply ports VDD, VDD_CMB and VSS are inout ports of the netlist")
    checker.check(re.search(r"create_power_domain\s+PD_CMB\s+-elements\s+\{u_cmb\}", upf) is not None
                  and counts.get("VDD_CMB", 0) > 0, "the UPF's domain PD_CMB (u_cmb) has its instances on VDD_CMB")


def port_references(path):
    """The register that each port delay of a written SDC counts from, by direction, clock, options and port"""
    references = {}
    for line in open(path):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = PORT_DELAY.match(line)
        if not match:
            raise ValueError(f"unparsed port delay in {path}: {line.strip()}")
        direction, clock, options, port = match.groups()
        reference = REFERENCE_PIN.search(options)
        key = (direction, clock, " ".join(REFERENCE_PIN.sub("", options).split()), port)
        if key in references:
            raise ValueError(f"port delay given twice in {path}: {line.strip()}")
        references[key] = reference.group(1) if reference else "none"
    return references


def setup_findings(log, bounded, region_off, held):
    """check_setup's findings, less the supply ports of the netlist, the asynchronous inputs' own items and, where
    the mode holds the region's clock off, the region's registers and those behind clock gates that the mode holds
    shut, with the scan inputs that they drive"""
    lines = log_between(log, "handoff: check_setup", "handoff: check_setup done")
    if lines is None:
        return ["no check_setup report in the log"]
    supplies = {"VDD", "VDD_CMB", "VSS"}
    findings = []
    heading = None
    for line in lines:
        if not line.strip():
            continue
        if not line.startswith(" "):
            heading = line.strip()
            if not re.search(r"missing set_(input|output)_delay|unconstrained endpoints", heading):
                findings.append(heading)
            continue
        name = line.strip()
        unconstrained = "unconstrained endpoints" in heading
        expected = (name in supplies or name in bounded or (unconstrained and "stage1_q" in name)
                    or (unconstrained and region_off and (name.startswith("u_cmb/") or name in held
                                                          or name.rsplit("/", 1)[0] in held)))
        if not expected:
            findings.append(f"{heading} {name}")
    return findings


def check_timing(arguments, checker):
    checker.say("netlist, parasitics and constraints, as OpenSTA read them, against sign-off")
    report_path = os.path.join(arguments.signoff, "report.json")
    figures = json.load(open(report_path)).get("figures", {}) if os.path.isfile(report_path) else {}
    checker.check(bool(figures), f"sign-off figures in {report_path}")
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            stem = f"{mode}_{corner}"
            written_path = os.path.join(arguments.out, f"kwango_moe_{stem}.sdc")
            judged_path = os.path.join(arguments.signoff, "timing", mode, CORNER_TAG[corner], "effective.sdc")
            written = port_references(written_path) if os.path.isfile(written_path) else {}
            judged = port_references(judged_path) if os.path.isfile(judged_path) else {}
            differ = sorted(key for key in set(written) | set(judged) if written.get(key) != judged.get(key))
            if not written or not judged:
                detail = f": no port delay read from {written_path if not written else judged_path}"
            elif differ:
                detail = (f": {len(differ)} do not, first {' '.join(differ[0])} from {written.get(differ[0])} against "
                          f"{judged.get(differ[0])}")
            else:
                detail = f" ({', '.join(sorted(set(written.values())))})"
            checker.check(written and judged and not differ, f"{stem}: every one of {len(written)} port delays counts "
                          f"from the register that sign-off's constraints name{detail}")
            path = os.path.join(arguments.out, "work", "check", f"timing_{stem}.txt")
            log = os.path.join(arguments.out, "work", "logs", f"handoff_timing_{stem}.log")
            if not checker.check(os.path.isfile(path), f"{stem}: OpenSTA timed the netlist ({path})"):
                continue
            fields = read_fields(path)
            sdc_lines = log_between(log, "handoff: parasitics read", "handoff: constraints read")
            warnings = [line for line in sdc_lines or ["no constraints in the log"] if WARNING.match(line)
                        or not line.startswith("handoff: reading")]
            checker.check(not warnings, f"{stem}: the SDC reads back alone without a message"
                          + (f" ({len(warnings)}, first: {warnings[0]})" if warnings else ""))
            bounded = {words[0]: words[1] for key, *words in
                       (line.split() for line in open(path)) if key == "bounded_input"}
            checker.check(bounded and all(value != "none" for value in bounded.values()),
                          f"{stem}: every asynchronous input is bounded by its maximum delay ("
                          + ", ".join(f"{name} {value if value == 'none' else f'{float(value):.1f} ps'}"
                                      for name, value in bounded.items()) + ")")
            region_off = mode in arguments.region_off_modes
            held = set(fields.get("held_registers", [""])[1:]) | set(fields.get("held_scan_inputs", [""])[1:])
            if "held_gates" not in fields:
                checker.check(False, f"{stem}: no list of clock gates held shut in {path}")
            elif region_off:
                checker.say(f"  info  {stem}: {fields['held_gates'][0]} clock gates held shut by the mode, with "
                            f"{fields['held_registers'][0]} cells behind them (registers, gate copies and clock loads) and "
                            f"{fields['held_scan_inputs'][0]} scan inputs that those drive")
            else:
                checker.check(fields["held_gates"][0] == "0", f"{stem}: no clock gate is held shut by the mode "
                              f"({fields['held_gates'][0]}: {' '.join(fields['held_gates'][1:4])})")
            findings = setup_findings(log, bounded, region_off, held)
            checker.check(not findings, f"{stem}: check_setup finds nothing beyond the supply ports, the "
                          "asynchronous inputs" + (" and the registers held off" if region_off else "")
                          + (f" ({len(findings)}, first: {findings[0]})" if findings else ""))
            unannotated = int(fields["unannotated"][0])
            checker.check(unannotated == 0, f"{stem}: every driver with a load is annotated from the SPEF"
                          + (f" ({unannotated} are not: {' '.join(fields['unannotated'][1:4])})" if unannotated else ""))
            unbounded = int(fields["unbounded"][0])
            checker.check(unbounded == 0, f"{stem}: every endpoint has a bounded arrival"
                          + (f" ({unbounded} do not, on loops: {' '.join(fields['unbounded'][1:6])})" if unbounded else ""))
            for check, key in (("setup", "setup_ps"), ("hold", "hold_ps")):
                ours = float(fields[key][0])
                label = f"{check}_slack_{mode}_{CORNER_TAG[corner]}_ns"
                if label not in figures:
                    checker.check(False, f"{stem}: sign-off gives no {label}")
                    continue
                theirs = figures[label] * 1e3
                basis = ""
                if check == "setup" and unbounded and "setup_bounded_ps" in fields:
                    ours = float(fields["setup_bounded_ps"][0])
                    basis = " (bounded endpoints)"
                difference = ours - theirs
                rows.append((stem, check, ours, theirs, difference))
                checker.check(abs(difference) <= SLACK_TOLERANCE_PS,
                              f"{stem}: worst {check} slack {ours:.2f} ps{basis} against sign-off's {theirs:.2f} ps "
                              f"(difference {difference:+.2f}, tolerance {SLACK_TOLERANCE_PS})")
    return rows


def check_arcs(arguments, checker):
    checker.say("timing model against the flat block at the probed ports (tolerance in ps: "
                + ", ".join(f"{kind} {value:g}" for kind, value in ARC_TOLERANCE_PS.items()) + ")")
    worst = {kind: 0.0 for kind in ARC_TOLERANCE_PS}
    for mode in arguments.model_modes:
        for corner in arguments.corners:
            stem = f"{mode}_{corner}"
            paths = [os.path.join(arguments.out, "work", "check", f"arcs_{view}_{stem}.txt") for view in ("block", "model")]
            if not all(checker.check(os.path.isfile(path), f"{stem}: probed {path}") for path in paths):
                continue
            block, model = ({line.split()[1]: line.split()[2:] for line in open(path) if line.startswith("port ")}
                            for path in paths)
            directions = {line.split()[1]: line.split()[2] for line in open(paths[0]) if line.startswith("port ")}
            checker.check(set(block) == set(model) and block, f"{stem}: both probed the same {len(block)} ports")
            for port in sorted(block):
                for index, check in enumerate(("setup", "hold")):
                    kind = f"{directions[port]} {check}"
                    flat, modelled = block[port][index + 1], model.get(port, ["", "none", "none"])[index + 1]
                    if flat == "none" or modelled == "none":
                        checker.check(flat == modelled, f"{stem}: {port} {check}: block {flat}, model {modelled}")
                        continue
                    difference = float(modelled) - float(flat)
                    worst[kind] = max(worst[kind], abs(difference))
                    checker.check(abs(difference) <= ARC_TOLERANCE_PS[kind],
                                  f"{stem}: {port} ({kind}) slack block {float(flat):.2f} ps, model {float(modelled):.2f} "
                                  f"ps ({difference:+.2f})")
    checker.say("  info  largest difference between model and block in ps: "
                + ", ".join(f"{kind} {value:.2f}" for kind, value in worst.items()))


def table_at(index, values, load):
    """A one-dimensional Liberty table read at one load, linear between its points and beyond its ends"""
    if not index:
        return values[0]
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])


def clock_to_output(path, load):
    """The latest clock-to-output delay of every output of a timing model, by clock and output"""
    text = open(path).read()
    delays = {}
    for chunk in text.split('pin("')[1:]:
        name = chunk[:chunk.index('"')]
        direction = re.search(r"direction : (\w+);", chunk)
        if not direction or direction.group(1) != "output":
            continue
        for arc in chunk.split("timing() {")[1:]:
            kind = re.search(r'related_pin : "(\w+)";\s*timing_type : (\w+);', arc)
            if not kind or kind.group(2) != "rising_edge":
                continue
            latest = None
            for table in re.finditer(r'cell_(rise|fall)\(\w+\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)', arc):
                index = [float(value) for value in table.group(2).split(",")] if table.group(2) else []
                values = [float(value) for value in table.group(3).split(",")]
                if index and len(index) != len(values):
                    raise ValueError(f"unparsed delay table of {name} in {path}")
                delay = table_at(index, values, load)
                latest = delay if latest is None else max(latest, delay)
            if latest is None:
                raise ValueError(f"no delay table in the clock arc of {name} in {path}")
            delays[(kind.group(1), name)] = latest
    return delays


def check_models(arguments, checker):
    checker.say(f"timing models of each corner (clock-to-output at {MODEL_LOAD_FF:g} fF)")
    work = os.path.join(arguments.out, "work")
    for mode in arguments.model_modes:
        for corner in arguments.corners:
            path = os.path.join(work, f"kwango_moe_{mode}_{corner}_model.sdc")
            found = [line.split()[0] for line in open(path)
                     if line.split() and line.split()[0] in ("set_driving_cell", "set_input_transition")]
            checker.check(not found, f"{mode}_{corner}: the model was written without a driving cell or input "
                          "transition on any port" + (f" ({len(found)} found, first {found[0]})" if found else ""))

        # Compare the corners' models, because a session with both corners loaded gives the fast model the slow
        # corner's clock-to-output
        if not {"slow", "fast"} <= set(arguments.corners):
            checker.check(False, f"{mode}: no slow and fast models to compare")
            continue
        slow, fast = (clock_to_output(os.path.join(arguments.out, f"kwango_moe_{mode}_{corner}.lib"), MODEL_LOAD_FF)
                      for corner in ("slow", "fast"))
        checker.check(slow and set(slow) == set(fast), f"{mode}: both models have a clock-to-output arc at the same "
                      f"{len(slow)} outputs")
        common = sorted(set(slow) & set(fast))
        slower = [key for key in common if fast[key] > MODEL_CORNER_RATIO * slow[key]]
        ratio, key = max((fast[key] / slow[key], key) for key in common) if common else (0.0, ("", "none"))
        latest = ", ".join(f"{clock} slow {max(slow[k] for k in common if k[0] == clock):.1f} ps, fast "
                           f"{max(fast[k] for k in common if k[0] == clock):.1f} ps"
                           for clock in sorted({clock for clock, _ in common}))
        checker.check(common and not slower, f"{mode}: the fast model's clock-to-output is at most {MODEL_CORNER_RATIO:g} "
                      f"of the slow model's at every output (latest {latest}; largest ratio {ratio:.3f} at {key[1]})"
                      + (f": {len(slower)} are not, first {slower[0][1]} fast {fast[slower[0]]:.1f} ps, slow "
                         f"{slow[slower[0]]:.1f} ps" if slower else ""))

        # Compare each model's clock-to-output with the flat block's own arrival at the probed outputs
        for corner in arguments.corners:
            stem = f"{mode}_{corner}"
            rows = []
            for view in ("block", "model"):
                report = os.path.join(work, "check", f"arcs_{view}_{stem}.txt")
                rows.append({words[1]: words for words in (line.split() for line in open(report))
                             if words and words[0] == "port" and words[2] == "output"})
            block, model = rows
            outputs = sorted(set(block) & set(model))
            if not outputs or any(len(rows[view][name]) < 7 for view in (0, 1) for name in outputs):
                checker.check(False, f"{stem}: no output arrival in the probe reports")
                continue
            differences = []
            for name in outputs:
                if "none" in (block[name][5], model[name][5]):
                    differences.append((float("inf"), name, block[name][5], model[name][5]))
                else:
                    differences.append((abs(float(model[name][5]) - float(block[name][5])), name, block[name][5],
                                        model[name][5]))
            largest = max(differences)
            tolerance = ARC_TOLERANCE_PS["output setup"]
            checker.check(largest[0] <= tolerance, f"{stem}: the model's clock-to-output agrees with the flat block's "
                          f"latest arrival within {tolerance:g} ps at all {len(outputs)} probed outputs (largest "
                          f"difference at {largest[1]}: block {largest[2]} ps, model {largest[3]} ps)")


def check_scan_enable(arguments, checker, text):
    checker.say("scan enable latency, as OpenSTA timed it")
    expected = len(re.findall(r"^\s*(?:SDFH|ICG)\w*\s", text, re.M))
    for corner in arguments.corners:
        path = os.path.join(arguments.out, "work", "check", f"scan_enable_{corner}.txt")
        if not checker.check(os.path.isfile(path), f"{corner}: scan_en timed to its enables ({path})"):
            continue
        groups = {words[1]: words for words in (line.split() for line in open(path)) if words and words[0] == "group"}
        count = sum(int(words[2]) for words in groups.values())
        checker.check(count == expected and expected > 0, f"{corner}: scan_en reaches all {expected} test enables of "
                      f"the netlist's scan flops and clock gates ({count} timed)")
        for name, words in sorted(groups.items()):
            fields = dict(zip(words[3::2], words[4::2]))
            checker.say(f"  info  {corner} {name}: {words[2]} enables, arrival {fields['earliest_ps']} to "
                        f"{fields['latest_ps']} ps, setup slack {fields['setup_ps']} ps, hold slack {fields['hold_ps']} "
                        "ps from an edge at the pin")


def check_ir(arguments, checker, bumps):
    checker.say("IR maps")
    table = os.path.join(arguments.out, "ir", "ir_drop_by_site.csv")
    rows = list(csv.DictReader(line for line in open(table) if not line.startswith("#")))
    checker.check(len(rows) == len(bumps), f"{len(rows)} bump sites in the table, {len(bumps)} in the bump map")
    blank = [row["site"] for row in rows if not row.get(f"{row['bump_net']}_mv")]
    checker.check(not blank, "every site has a drop of its own bump's net" + (f" (not {', '.join(blank)})" if blank else ""))
    summary = open(os.path.join(arguments.out, "ir", "ir_summary.txt")).read()
    for line in summary.splitlines():
        if re.match(r"^(VDD|VDD_CMB|VSS)\s", line):
            checker.say("  info  " + line)
    cut = summary.split("grid does not reach them:")[-1].split()
    checker.check(cut == ["none"], "every supply pin is on the map"
                  + (f" (left out, cut off in the layout: {' '.join(cut)})" if cut != ["none"] else ""))


def read_bumps(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    return [dict(row, x=float(row["x_um"]), y=float(row["y_um"]), pad=float(row["pad_um"])) for row in csv.DictReader(rows)]


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and compare them with sign-off.")
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--signoff", required=True, help="output folder of the whole sign-off run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--model-modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--region-off-modes", nargs="*", default=[], help="modes that hold the region's clock off")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.out, "handoff_check.txt")
    with open(report_path, "w") as report:
        checker = Checker(report)
        checker.say(f"handoff check of run {arguments.run} in {arguments.out}, against {arguments.signoff}")
        check_views(arguments, checker)

        # Run each step on what is there, and count a view or report that cannot be read as a miss
        def bumps():
            return read_bumps(os.path.join(arguments.out, "bump_map.csv"))

        def netlist():
            return netlist_ports(os.path.join(arguments.out, "kwango_moe.v"))

        for step in (lambda: check_abstract(arguments, checker, netlist()[0], bumps()),
                     lambda: check_netlist(arguments, checker, netlist()[1]),
                     lambda: check_timing(arguments, checker),
                     lambda: check_arcs(arguments, checker),
                     lambda: check_models(arguments, checker),
                     lambda: check_scan_enable(arguments, checker, netlist()[1]),
                     lambda: check_ir(arguments, checker, bumps())):
            try:
                step()
            except (OSError, KeyError, ValueError, IndexError, StopIteration, TypeError, AttributeError) as error:
                checker.check(False, f"a view or report could not be read: {error!r}")
        checker.say(f"handoff check: {checker.passed} passed, {checker.failed} failed")
    print(f"handoff check: written to {report_path}")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
