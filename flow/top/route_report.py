#!/usr/bin/env python3
"""Spine cut and congestion map of the top's global route."""

import argparse
import collections
import json
import re
import struct
import sys
import zlib

# Track pitch of each signal layer in um, and its direction
LAYERS = {
    "M2": (0.036, "h"), "M3": (0.036, "v"), "M4": (0.048, "h"),
    "M5": (0.048, "v"), "M6": (0.064, "h"), "M7": (0.064, "v"),
}

# Share of the tracks that global routing may fill, as set for the route
USABLE = 0.75

# Cuts lie this far north and south of the middle channel
CUT_OFFSET = 2.0

# Picture scale in pixels per um
SCALE = 2


def read_guides(path, dbu):
    """Yield (net, layer, x1, y1, x2, y2) in um for every guide box."""
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in "()":
                net = words[0].replace("\\", "")
            elif len(words) == 5 and words[4] in LAYERS:
                x1, y1, x2, y2 = (int(word) / dbu for word in words[:4])
                yield net, words[4], x1, y1, x2, y2


def read_overflow(path):
    """Return (direction, capacity, usage, box) for each congested gcell edge."""
    text = open(path).read()
    pattern = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    found = []
    for match in pattern.finditer(text):
        box = [float(value) for value in match.groups()[3:]]
        found.append((match.group(1), int(match.group(2)), int(match.group(3)), box))
    return found


def region_of(x, y, plan):
    for channel in plan["channels"]:
        low, high = channel["y"]
        if low <= y <= high:
            return "channel {}-{}".format(*channel["between"])
    spine = plan["spine"]
    if spine[0] <= x <= spine[2]:
        return "spine"
    return "over a partition or margin"


def cut_report(guides, plan, extra):
    spine = plan["spine"]
    middle = next(c for c in plan["channels"] if c["between"] == [2, 3])
    cuts = {"north": middle["y"][1] + CUT_OFFSET, "south": middle["y"][0] - CUT_OFFSET}
    for row in (2, 3):
        box = next(s["box"] for s in plan["slots"] if s["row"] == row)
        cuts[f"row {row}"] = (box[1] + box[3]) / 2
    cuts.update(extra)
    crossing = {name: collections.defaultdict(set) for name in cuts}
    for net, layer, x1, y1, x2, y2 in guides:
        if LAYERS[layer][1] != "v" or x2 <= spine[0] or x1 >= spine[2]:
            continue
        for name, y in cuts.items():
            if y1 < y < y2:
                crossing[name][layer].add(net)
    width = spine[2] - spine[0]
    rows = []
    for name, y in cuts.items():
        total_nets = set()
        for layer in ("M3", "M5", "M7"):
            tracks = int(width / LAYERS[layer][0])
            nets = crossing[name][layer]
            total_nets |= nets
            rows.append((name, y, layer, len(nets), tracks, int(tracks * USABLE)))
        rows.append((name, y, "all", len(total_nets),
                     sum(r[4] for r in rows[-3:]), sum(r[5] for r in rows[-3:])))
    return width, rows, crossing


def module_of(name):
    """Name the unit of an instance, with the spine half of the kept modules."""
    bank = re.fullmatch(r"u_bank(\d+)", name)
    if bank:
        return "north bank" if int(bank.group(1)) < 4 else "south bank"
    half = re.match(r"gen_port_halves\[(\d)\]\.gen_half\[(\d)\]\.u_half/", name)
    if half:
        return "port {} {} stage".format(half.group(1), "north" if half.group(2) == "0" else "south")
    combine = re.match(r"gen_response\[(\d)\]\.u_combine\.u_(north|south)/", name)
    if combine:
        return "port {} {} combine".format(combine.group(1), combine.group(2))
    if "." in name:
        first = re.split(r"\.(?![^\[]*\])", name)[0]
        return re.sub(r"\[\d+\]", "[]", first)
    return "gate"


def read_def_nets(path, wanted):
    """Return {net: set of the units of the instances on it}."""
    joined = {}
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                current = words[1].replace("\\", "") if words[1].replace("\\", "") in wanted else None
                if current:
                    joined[current] = set()
            if current:
                for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", line):
                    if instance == "PIN":
                        joined[current].add("port")
                    else:
                        joined[current].add(module_of(instance.replace("\\", "")))
    return joined


def demand_map(guides, plan, columns, rows):
    demand = {"h": [[0.0] * columns for _ in range(rows)], "v": [[0.0] * columns for _ in range(rows)]}
    for _, layer, x1, y1, x2, y2 in guides:
        direction = LAYERS[layer][1]
        spans_x = x2 - x1 > y2 - y1
        if (direction == "h") != spans_x:
            continue
        column_low = max(0, int(x1 * SCALE))
        column_high = min(columns, max(column_low + 1, int(x2 * SCALE)))
        row_low = max(0, int(y1 * SCALE))
        row_high = min(rows, max(row_low + 1, int(y2 * SCALE)))
        # one track across the box, spread over its width in pixels
        share = 1.0 / ((row_high - row_low) if direction == "h" else (column_high - column_low))
        for row in range(row_low, row_high):
            line = demand[direction][row]
            for column in range(column_low, column_high):
                line[column] += share
    return demand


def capacity_per_pixel(x, y, plan, direction):
    inside = any(s["box"][0] <= x <= s["box"][2] and s["box"][1] <= y <= s["box"][3] for s in plan["slots"])
    layers = [name for name, (_, way) in LAYERS.items() if way == direction]
    if inside:
        layers = [name for name in layers if name == "M7"]
    return sum(1.0 / SCALE / LAYERS[name][0] for name in layers) * USABLE


def colour(ratio):
    stops = [(0.0, (20, 20, 60)), (0.5, (30, 120, 200)), (0.8, (240, 220, 40)), (1.0, (240, 60, 30))]
    ratio = max(0.0, min(1.0, ratio))
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the generator")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--def", dest="def_file", help="routed DEF, to name the modules that the crossing nets join")
    parser.add_argument("--cut", action="append", default=[], metavar="NAME=Y",
                        help="another cut across the spine at Y um, such as a congested row")
    parser.add_argument("--out", required=True, help="prefix of the report and the picture")
    args = parser.parse_args()
    extra = {name: float(y) for name, y in (cut.split("=") for cut in args.cut)}
    plan = json.load(open(args.floorplan))

    # read the route
    guides = list(read_guides(args.guide, args.dbu))
    overflow = read_overflow(args.congestion)
    print(f"route report: {len(guides)} guide boxes, {len(overflow)} congested gcell edges")

    # sum the overflow by region
    by_region = collections.Counter()
    edges = collections.Counter()
    for direction, capacity, usage, box in overflow:
        key = (region_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, plan), direction.lower())
        by_region[key] += usage - capacity
        edges[key] += 1
    lines = ["Overflow by region", "", "| region | direction | gcell edges | tracks over |", "|---|---|---|---|"]
    for key in sorted(by_region, key=lambda key: -by_region[key]):
        lines.append(f"| {key[0]} | {key[1]} | {edges[key]} | {by_region[key]} |")
    lines.append(f"| total | | {sum(edges.values())} | {sum(by_region.values())} |")

    # count the nets across the spine beside its centre
    width, rows, crossing = cut_report(guides, plan, extra)
    lines += ["", f"Nets across the spine ({width:.2f} um) beside the middle channel and halfway up rows 2 and 3", "",
              "| cut | y (um) | layer | nets | tracks | usable tracks | share of usable |", "|---|---|---|---|---|---|---|"]
    for name, y, layer, nets, tracks, usable in rows:
        lines.append(f"| {name} | {y:.2f} | {layer} | {nets} | {tracks} | {usable} | {100.0 * nets / usable:.0f}% |")
    # name what the crossing nets join
    if args.def_file:
        for name in crossing:
            nets = set().union(*crossing[name].values())
            joined = read_def_nets(args.def_file, nets)
            groups = collections.Counter(" + ".join(sorted(joined.get(net, {"unknown"}))) for net in nets)
            lines += ["", f"Nets across the {name} cut by the modules they join", "",
                      "| modules | nets |", "|---|---|"]
            for key, count in groups.most_common(20):
                lines.append(f"| {key} | {count} |")
            lines.append(f"| all others | {sum(groups.values()) - sum(c for _, c in groups.most_common(20))} |")
    report = "\n".join(lines) + "\n"
    with open(args.out + ".txt", "w") as handle:
        handle.write(report)
    print(report)

    # draw demand over capacity, the worse direction of each pixel
    die = plan["die"]
    columns, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    demand = demand_map(guides, plan, columns, height)
    pixels = []
    for row in range(height - 1, -1, -1):
        y = (row + 0.5) / SCALE
        line = []
        for column in range(columns):
            x = (column + 0.5) / SCALE
            ratio = 0.0
            for direction in ("h", "v"):
                capacity = capacity_per_pixel(x, y, plan, direction)
                if capacity > 0:
                    ratio = max(ratio, demand[direction][row][column] / capacity)
            pixel = colour(ratio)
            inside = any(abs(x - s["box"][0]) < 0.5 or abs(x - s["box"][2]) < 0.5
                         for s in plan["slots"] if s["box"][1] <= y <= s["box"][3])
            inside = inside or any(abs(y - s["box"][1]) < 0.5 or abs(y - s["box"][3]) < 0.5
                                   for s in plan["slots"] if s["box"][0] <= x <= s["box"][2])
            line.append((200, 200, 200) if inside else pixel)
        pixels.append(line)

    # mark each overflowing gcell edge in white
    for _, _, _, box in overflow:
        column = int((box[0] + box[2]) / 2 * SCALE)
        row = height - 1 - int((box[1] + box[3]) / 2 * SCALE)
        if 0 <= row < height and 0 <= column < columns:
            pixels[row][column] = (255, 255, 255)
    write_png(args.out + ".png", pixels, columns, height)
    print(f"route report: wrote {args.out}.txt and {args.out}.png")
    return 0


if __name__ == "__main__":
    sys.exit(main())
