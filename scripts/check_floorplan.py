#!/usr/bin/env python3
"""Floorplan and scan check of a placed Kwango-MoE database."""

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = os.path.join(ROOT, "flow", "config.mk")
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64", "fakeram7_64x256"]
UTILIZATION_TOLERANCE = 0.06
# The first full run routed globally without overflow at 64% in the region
REGION_UTILIZATION_MAX = 0.68
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_settings():
    settings = {}
    with open(CONFIG) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        print(("  ok    " if condition else "  FAIL  ") + message, flush=True)
        if not condition:
            self.failures += 1


def load(path):
    import odb
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    elif path.endswith(".def"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
        lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in MACROS]
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        raise SystemExit(f"check_floorplan: cannot read {path}: not an .odb or a .def")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"check_floorplan: {path} holds no design")
    return chip.getBlock()


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_member(inst):
    group = inst.getGroup()
    return group is not None and group.getName() == "CMB"


def clock_root(iterm, cache):
    """Port behind a clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    seen = []
    while net is not None:
        if net.getName() in cache:
            root = cache[net.getName()]
            break
        seen.append(net.getName())
        if net.getBTerms():
            root = net.getBTerms()[0].getName()
            break
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            root = None
            break
        inst = drivers[0].getInst()
        pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
        source = inst.findITerm(pin)
        if source is None:
            root = None
            break
        net = source.getNet()
    else:
        root = None
    for name in seen:
        cache[name] = root
    return root


def check_outline(block, settings, checker):
    print("outline and utilization", flush=True)
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    pitch = float(settings["KW_BUMP_PITCH"])
    width, height = die[2] - die[0], die[3] - die[1]
    checker.check(abs(width / pitch - round(width / pitch)) < 1e-6 and abs(height / pitch - round(height / pitch)) < 1e-6,
                  f"die {width:g} x {height:g} um lies on the {pitch:g} um bump grid")
    checker.check(1.3 <= height / width <= 1.7, f"die aspect ratio {height / width:.2f} is about 1.5")

    region = block.findRegion("CMB")
    group = block.findGroup("CMB")
    checker.check(region is not None and group is not None, "region CMB and group CMB exist")
    if region is None or group is None:
        return None
    boxes = [box_um(box, dbu) for box in region.getBoundaries()]
    checker.check(len(boxes) == 1, "region CMB is one rectangle")
    region_box = boxes[0]

    target = float(settings["KW_TARGET_UTILIZATION"])
    region_area = 0.0
    for inst in group.getInsts():
        master = inst.getMaster()
        region_area += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = region_area / area(region_box)
    core = box_um(block.getCoreArea(), dbu)
    total = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / dbu / dbu
    checker.check(abs(total / area(core) - target) <= UTILIZATION_TOLERANCE,
                  f"core utilization {100 * total / area(core):.1f}% is within {100 * UTILIZATION_TOLERANCE:.0f} points "
                  f"of {100 * target:.0f}%")
    # The band's height is set by the dispatch SRAMs, so the region carries more than the core's share
    checker.check(utilization <= REGION_UTILIZATION_MAX,
                  f"region utilization {100 * utilization:.1f}% is at most {100 * REGION_UTILIZATION_MAX:.0f}%")
    print(f"  info  always-on side {100 * (total - region_area) / (area(core) - area(region_box)):.1f}%", flush=True)
    return region_box


def check_region(block, region_box, settings, checker):
    print("region membership and keep-outs", flush=True)
    dbu = block.getDbUnitsPerMicron()
    outside_group = [inst.getName() for inst in block.getInsts()
                     if inst.getName().startswith("u_cmb/") and not is_member(inst)]
    checker.check(not outside_group, f"every instance under u_cmb is in group CMB ({len(outside_group)} not)")
    clamps_inside = [inst.getName() for inst in block.getInsts()
                     if "u_clamp" in inst.getName() and is_member(inst)]
    checker.check(not clamps_inside, f"no clamp is in group CMB ({len(clamps_inside)} are)")

    gap = float(settings["KW_BOUNDARY_GAP"])
    strips = [(region_box[0] - gap, region_box[1], region_box[0], region_box[3]),
              (region_box[2], region_box[1], region_box[2] + gap, region_box[3])]
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    macros = [box_um(inst.getBBox(), dbu) for inst in block.getInsts() if inst.getMaster().isBlock()]
    keepouts = [(m[0] - halo_x, m[1] - halo_y, m[2] + halo_x, m[3] + halo_y) for m in macros]

    misplaced, in_gap, in_halo, unplaced = [], [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        box = box_um(inst.getBBox(), dbu)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        inside = region_box[0] <= centre[0] <= region_box[2] and region_box[1] <= centre[1] <= region_box[3]
        # Taps and endcaps join no group and take the supply of their place
        logic = any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())
        if logic and inside != is_member(inst):
            misplaced.append(inst.getName())
        point = (centre[0], centre[1], centre[0], centre[1])
        if any(strip[0] < centre[0] < strip[2] and strip[1] < centre[1] < strip[3] for strip in strips):
            in_gap.append(inst.getName())
        if any(keepout[0] < centre[0] < keepout[2] and keepout[1] < centre[1] < keepout[3] for keepout in keepouts):
            in_halo.append(inst.getName())
    checker.check(not unplaced, f"every cell is placed ({len(unplaced)} not)")
    checker.check(not misplaced, f"group CMB is inside region CMB and no other cell is ({len(misplaced)} misplaced"
                  + (f", first {misplaced[0]}" if misplaced else "") + ")")
    checker.check(not in_gap, f"no cell stands in the {gap:g} um gaps beside the region ({len(in_gap)} do)")
    checker.check(not in_halo, f"no cell stands in a macro keep-out of {halo_x:g} um ({len(in_halo)} do"
                  + (f", first {in_halo[0]}" if in_halo else "") + ")")


def check_macros(block, region_box, settings, checker):
    print("macros", flush=True)
    halo = float(settings["MACRO_ROWS_HALO_X"])
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {name: sum(1 for inst in macros if inst.getMaster().getName() == name) for name in MACROS}
    checker.check(counts == {"fakeram_256x64": 4, "fakeram_256x128": 4, "fakeregfile_64x64": 1, "fakeram7_64x256": 1},
                  f"ten SRAMs of the planned kinds ({counts})")
    boxes = []
    for inst in macros:
        name = inst.getName()
        box = box_um(inst.getBBox(), dbu)
        boxes.append(box)
        orient = inst.getOrient()
        checker.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed")
        checker.check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
                      f"{name} lies inside the core")
        checker.check(orient in ("R0", "MY"), f"{name} is turned {orient}, so its pins stay on a vertical edge")
        member = is_member(inst)
        inside = region_box[0] <= box[0] and region_box[1] <= box[1] and box[2] <= region_box[2] and box[3] <= region_box[3]
        checker.check(member == inside, f"{name} is {'inside' if member else 'outside'} region CMB with its side")

        # Face the pin edge towards the logic on the SRAM's nets
        xs = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getName() in ("clk", "rclk", "wclk"):
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst != inst and not other_inst.getMaster().isBlock() and other_inst.isPlaced():
                    other_box = other_inst.getBBox()
                    xs.append((other_box.xMin() + other_box.xMax()) / 2 / dbu)
        centre = (box[0] + box[2]) / 2
        logic = sum(xs) / len(xs) if xs else None
        # Logic that sits over the SRAM's middle half, above or below it, favours neither edge
        slack = (box[2] - box[0]) / 4
        facing = logic is not None and ((orient == "R0" and logic < centre + slack) or (orient == "MY" and logic > centre - slack))
        checker.check(facing, f"{name} faces its logic (pins {'west' if orient == 'R0' else 'east'}, logic at "
                      + (f"x {logic:.1f} um" if logic is not None else "no placed cells") + f", SRAM centre {centre:.1f} um)")

    # Leave at least 14 um of rows beside each SRAM, or none at all, so that every row segment gets taps
    for box in boxes:
        rows_y = (box[1], box[3])
        same_rows = [other for other in boxes if other is not box and other[1] < rows_y[1] and rows_y[0] < other[3]]
        west = min([box[0] - halo - core[0]] + [box[0] - other[2] - 2 * halo for other in same_rows if other[2] <= box[0]])
        east = min([core[2] - box[2] - halo] + [other[0] - box[2] - 2 * halo for other in same_rows if other[0] >= box[2]])
        for side, segment in (("west", west), ("east", east)):
            checker.check(segment <= 0 or segment >= 14, f"SRAM at x {box[0]:.1f} um leaves {max(segment, 0):.1f} um "
                          f"of rows on its {side} side")
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            checker.check(not overlaps(first, second), "SRAMs do not overlap")


def check_pins(block, region_box, checker):
    print("pin sides", flush=True)
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    band_top = region_box[1]
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            wrong.append(f"{name} is not placed")
            continue
        box = box_um(pins[0].getBoxes()[0], dbu)
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        centre_y = (box[1] + box[3]) / 2
        if box[0] <= die[0] + 1e-3:
            side = "west"
        elif box[2] >= die[2] - 1e-3:
            side = "east"
        elif box[1] <= die[1] + 1e-3:
            side = "south"
        else:
            side = "north"
        if name.startswith("src_in_"):
            expected = side == "west" and centre_y < band_top
        elif name.startswith("src_out_"):
            expected = side == "west" and centre_y > band_top
        elif name.startswith("xbar_tx_"):
            expected = side == "east" and centre_y < band_top
        elif name.startswith("xbar_rx_"):
            expected = side == "east" and centre_y > band_top
        else:
            expected = side == "south"
        if not expected:
            wrong.append(f"{name} on the {side} edge at y {centre_y:.1f} um")
        if layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {layer}")
    checker.check(not wrong, f"every pin lies on its planned edge and a signal layer ({len(wrong)} do not"
                  + (f", first: {wrong[0]}" if wrong else "") + ")")


def check_layers(block, settings, checker):
    print("routing layers", flush=True)
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    checker.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
                  f"signal routing layers {low} to {high} lie within M1 to M7")
    checker.check(high == "M7", f"signals may use M7, the top signal layer ({high})")
    import odb
    above = []
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() not in SIGNAL_LAYERS:
                above.append(net.getName())
                break
    checker.check(not above, f"no signal wire above M7 ({routed} routed nets, {len(above)} above)")


def chain_reach(net):
    """Scan inputs, clamp inputs and ports behind a net, through the buffers that repair adds"""
    scan_inputs, clamps, ports = [], [], []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and inst.getMaster().getName().startswith("SDFH"):
                scan_inputs.append(inst)
            elif inst.getName().startswith("u_clamp") and pin == "A":
                clamps.append(inst)
            elif inst.getMaster().getName().startswith(("BUF", "HB")):
                pending.append(inst.findITerm("Y").getNet())
    return scan_inputs, clamps, ports


def check_scan(block, settings, checker):
    print("scan chains", flush=True)
    expected = int(settings["KW_SCAN_CHAINS"])
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
    checker.check(not plain, f"every register is a scan flop ({len(plain)} are not)")
    cache = {}
    chained = set()
    domains = {}
    chains = 0
    for bit in range(expected):
        scan_in = block.findBTerm(f"scan_in[{bit}]")
        if scan_in is None or scan_in.getNet() is None:
            checker.check(False, f"scan_in[{bit}] starts a chain")
            continue
        net = scan_in.getNet()
        order = []
        while True:
            loads, clamps, ports = chain_reach(net)
            loads = [inst for inst in loads if inst.getName() in flops]
            if len(loads) != 1:
                break
            inst = loads[0]
            if inst.getName() in chained or len(order) > len(flops):
                break
            order.append(inst)
            chained.add(inst.getName())
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        ends = ports if net is not None else []
        if net is not None and not ends:
            for clamp in clamps:
                ends += chain_reach(clamp.findITerm("Y").getNet())[2]
        if not order:
            checker.check(False, f"chain {bit} holds flops")
            continue
        chains += 1
        kinds = {("cmb" if is_member(inst) else "aon", clock_root(inst.findITerm("CLK"), cache)) for inst in order}
        domain = "/".join(sorted(kinds.pop())) if len(kinds) == 1 else None
        checker.check(len(kinds) == 0 and domain is not None,
                      f"chain {bit:2d} ({len(order)} flops) stays in one supply region and one clock ({domain})")
        domains.setdefault(domain, []).append(len(order))
        checker.check(ends == [f"scan_out[{bit}]"], f"chain {bit:2d} ends on scan_out[{bit}] ({ends})")
        checker.check("stage1_q" not in order[-1].getName(),
                      f"chain {bit:2d} does not end on a synchronizer's first stage")
        region_chain = is_member(order[0])
        through_clamp = bool(chain_reach(order[-1].findITerm("QN").getNet())[1])
        if region_chain:
            checker.check(through_clamp, f"chain {bit:2d} leaves the region through its clamp")
    checker.check(chains == expected, f"{chains} chains of {expected}")
    checker.check(len(chained) == len(flops), f"every scan flop is on a chain ({len(chained)} of {len(flops)})")
    for domain, lengths in sorted(domains.items(), key=lambda item: str(item[0])):
        print(f"  info  {domain}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops", flush=True)


def run_checks(path):
    settings = read_settings()
    print(f"check_floorplan: reading {path}", flush=True)
    block = load(path)
    checker = Checker()
    region_box = check_outline(block, settings, checker)
    if region_box is None:
        raise SystemExit("check_floorplan: FAIL, no region CMB")
    check_region(block, region_box, settings, checker)
    check_macros(block, region_box, settings, checker)
    check_pins(block, region_box, checker)
    check_layers(block, settings, checker)
    check_scan(block, settings, checker)
    if checker.failures:
        print(f"check_floorplan: FAIL, {checker.failures} checks missed", flush=True)
        sys.exit(1)
    print("check_floorplan: PASS", flush=True)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_floorplan.py PLACED.odb|PLACED.def")
    path = os.path.abspath(sys.argv[1])
    if not os.path.exists(path):
        raise SystemExit(f"check_floorplan: FAIL, {path} not found")
    try:
        import odb  # noqa: F401
    except ImportError:
        # Run again inside OpenROAD's Python, which has the database module
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)],
                                env=dict(os.environ, CHECK_FLOORPLAN_INPUT=path))
        sys.exit(result.returncode if result.returncode else 0)
    run_checks(path)


if __name__ == "__main__":
    if "CHECK_FLOORPLAN_INPUT" in os.environ:
        try:
            run_checks(os.environ["CHECK_FLOORPLAN_INPUT"])
        except SystemExit as stop:
            if stop.code not in (0, None):
                print(stop.code if isinstance(stop.code, str) else "", flush=True)
            os._exit(stop.code if isinstance(stop.code, int) else 1)
        except Exception as error:
            print(f"check_floorplan: FAIL, {error!r}", flush=True)
            os._exit(1)
        os._exit(0)
    main()
