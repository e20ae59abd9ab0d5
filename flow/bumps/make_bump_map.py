#!/usr/bin/env python3
"""Bump map generator"""

import argparse
import string
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the bump map of kwango_moe.")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True,
                        help="die size in um, from the floorplan")
    parser.add_argument("--region", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), required=True,
                        help="box of the combine region CMB in um")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width in um")
    parser.add_argument("--load", nargs=2, type=float, metavar=("VDD", "VDD_CMB"), required=True,
                        help="peak load current of each power rail in mA, from the static IR estimate")
    parser.add_argument("--feed-row", type=int, metavar="ROWS",
                        help="give each always-on column a VDD bump this many rows below the top row")
    parser.add_argument("--site", action="append", default=[], metavar="SITE=NET",
                        help="give one site a net of its own, in place of the checkerboard's")
    parser.add_argument("--output", default="flow/bumps/bump_map.csv")
    return parser.parse_args()


def is_multiple(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


def site_domain(x, y, half, region):
    x0, y0, x1, y1 = region
    inside = x - half >= x0 and x + half <= x1 and y - half >= y0 and y + half <= y1
    apart = x + half <= x0 or x - half >= x1 or y + half <= y0 or y - half >= y1
    if inside:
        return "CMB"
    if apart:
        return "AON"
    return "EDGE"


def column_feeds(sites, feed_row, region, width):
    x0, _, x1, _ = region
    line = [column for column, row, domain in sites if row == feed_row and domain == "CMB"]
    feeds = set()
    if line and x0 > 0:
        feeds.add((min(line), feed_row))
    if line and x1 < width:
        feeds.add((max(line), feed_row))
    return feeds


def site_name(column, row):
    return f"{string.ascii_uppercase[row]}{column + 1}"


def assign_nets(sites, feeds, phases, chosen):
    nets = []
    for column, row, domain in sites:
        if site_name(column, row) in chosen:
            nets.append(chosen[site_name(column, row)])
            continue
        if (column, row) in feeds:
            nets.append("VDD")
            continue
        powered = (column + row) % 2 == phases[domain == "CMB"]
        if domain == "EDGE" or not powered:
            nets.append("VSS")
        elif domain == "CMB":
            nets.append("VDD_CMB")
        else:
            nets.append("VDD")
    return nets


def main():
    arguments = parse_arguments()
    width, height = arguments.die
    pitch = arguments.pitch
    half = arguments.pad / 2

    # check the outline against the bump grid
    if not (is_multiple(width, pitch) and is_multiple(height, pitch)):
        sys.exit(f"error: die {width} x {height} um is not a multiple of the {pitch} um bump pitch")
    if arguments.pad >= pitch:
        sys.exit("error: pad does not fit its site")
    columns = round(width / pitch)
    rows = round(height / pitch)
    if rows > len(string.ascii_uppercase):
        sys.exit("error: too many bump rows")

    # classify each site by the domain under its pad
    sites = []
    for row in range(rows):
        for column in range(columns):
            x = (column + 0.5) * pitch
            y = (row + 0.5) * pitch
            sites.append((column, row, site_domain(x, y, half, arguments.region)))

    # give each always-on column a VDD bump of its own
    # The columns are too narrow for a grid that carries their load from the band alone, so the site of the
    # feed row nearest each column takes VDD and pdn.tcl straps it to that column only, apart from the region's grid.
    feeds = set()
    if arguments.feed_row is not None:
        if not 0 <= arguments.feed_row < rows - 1:
            sys.exit(f"error: feed row {arguments.feed_row} is not above the bottom row")
        feeds = column_feeds(sites, rows - 1 - arguments.feed_row, arguments.region, width)
        if not feeds:
            sys.exit("error: the feed row has no site over the region")

    # read the sites given a net of their own, each allowed only where its domain lies
    chosen = {}
    domains = {site_name(column, row): domain for column, row, domain in sites}
    for entry in arguments.site:
        name, _, net = entry.partition("=")
        if name not in domains:
            sys.exit(f"error: no site {name} on this die")
        allowed = {"CMB": ("VDD_CMB", "VSS"), "AON": ("VDD", "VSS"), "EDGE": ("VSS",)}[domains[name]]
        if net not in allowed:
            sys.exit(f"error: site {name} lies over the {domains[name]} side and cannot carry {net}")
        chosen[name] = net

    # pick the checkerboard phases that give the busiest bump the least current
    # The always-on sites and the region's sites each alternate power and ground, in phases chosen apart.
    load_vdd, load_cmb = arguments.load
    currents = {"VDD": load_vdd, "VDD_CMB": load_cmb, "VSS": load_vdd + load_cmb}

    def score(phases):
        nets = assign_nets(sites, feeds, phases, chosen)
        if min(nets.count(net) for net in currents) == 0:
            return (float("inf"), phases)
        return (max(currents[net] / nets.count(net) for net in currents), phases)
    phases = min(((0, 0), (0, 1), (1, 0), (1, 1)), key=score)
    nets = assign_nets(sites, feeds, phases, chosen)

    # write the map
    command = ("flow/bumps/make_bump_map.py --die {:g} {:g} --region {:g} {:g} {:g} {:g} --pitch {:g} --pad {:g} "
               "--load {:g} {:g}").format(width, height, *arguments.region, pitch, arguments.pad, *arguments.load)
    if arguments.feed_row is not None:
        command += f" --feed-row {arguments.feed_row}"
    for name, net in chosen.items():
        command += f" --site {name}={net}"
    with open(arguments.output, "w") as output:
        output.write(f"# Generated by {command}; do not edit\n")
        output.write("site,x_um,y_um,net,pad_um\n")
        for (column, row, _), net in zip(sites, nets):
            name = site_name(column, row)
            output.write(f"{name},{(column + 0.5) * pitch:g},{(row + 0.5) * pitch:g},{net},{arguments.pad:g}\n")

    # report the counts
    counts = {net: nets.count(net) for net in ("VDD", "VDD_CMB", "VSS")}
    print(f"bump map: {columns} x {rows} sites on a {width:g} x {height:g} um die, written to {arguments.output}")
    for net, count in counts.items():
        print(f"  {net:8s} {count:3d} bumps, {currents[net] / max(count, 1):5.1f} mA a bump")
    for column, row in sorted(feeds):
        print(f"  column feed at {site_name(column, row)}")
    if min(counts.values()) == 0:
        sys.exit("error: a supply has no bump")


if __name__ == "__main__":
    main()
