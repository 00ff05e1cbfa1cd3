#!/usr/bin/env python3
"""Check that the three copies of every triplicated register were placed in separate regions."""

import argparse
import collections
import itertools
import json
import re
import sys

# copy flip-flops keep the instance names copy0, copy1 and copy2 of hs_tmr_reg
COPY = re.compile(r"^(?P<owner>.*?)\.copy(?P<copy>[012])\.")
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def kept(cell):
    return str(cell["attributes"].get("keep", "0")).strip("0 ") != ""


def top_module(modules):
    tops = [name for name, module in modules.items() if str(module.get("attributes", {}).get("top", "0")).strip("0 ")]
    if len(tops) == 1:
        return modules[tops[0]]
    if len(modules) == 1:
        return next(iter(modules.values()))
    return None


def rectangles_overlap(first, second):
    return not (first[2] < second[0] or second[2] < first[0] or first[3] < second[1] or second[3] < first[1])


def check(cells, minimum_distance):
    problems = []
    tiles = collections.defaultdict(lambda: collections.defaultdict(set))
    rectangles = collections.defaultdict(lambda: collections.defaultdict(set))
    copies = 0
    for name, cell in cells.items():
        match = COPY.match(name)
        if cell["type"] != "TRELLIS_FF" or not match or not kept(cell):
            continue
        copies += 1
        owner, copy = match["owner"], match["copy"]
        attributes = cell["attributes"]
        location = BEL.match(str(attributes.get("NEXTPNR_BEL", attributes.get("BEL", ""))))
        if not location:
            problems.append(f"{name} is not placed")
            continue
        x, y = int(location[1]), int(location[2])
        tiles[owner][copy].add((x, y))
        region = attributes.get("floorplan_region")
        if region is None:
            problems.append(f"{name} at X{x}/Y{y} has no region")
            continue
        try:
            rectangle = tuple(int(value) for value in str(region).split())
        except ValueError:
            rectangle = ()
        if len(rectangle) != 4:
            problems.append(f"{name} has a malformed region '{region}'")
            continue
        rectangles[owner][copy].add(rectangle)
        if not (rectangle[0] <= x <= rectangle[2] and rectangle[1] <= y <= rectangle[3]):
            problems.append(f"{name} at X{x}/Y{y} is outside its region {region}")

    # sister copies: regions apart, and no two flip-flops closer than the
    # minimum distance (in tiles, the larger of the x and y distances)
    closest = None
    for owner in sorted(tiles):
        for first, second in itertools.combinations("012", 2):
            for one, other in itertools.product(rectangles[owner][first], rectangles[owner][second]):
                if rectangles_overlap(one, other):
                    problems.append(f"{owner}: regions of copy{first} {one} and copy{second} {other} overlap")
            near = distance(tiles[owner][first], tiles[owner][second], minimum_distance)
            if near is not None and near < minimum_distance:
                problems.append(f"{owner}: copy{first} and copy{second} have flip-flops {near} tiles apart")
            if near is not None:
                closest = near if closest is None else min(closest, near)
    return copies, len(tiles), closest, problems


def distance(first, second, reach):
    # smallest distance up to reach between two sets of tiles, else None
    if not first or not second:
        return None
    best = None
    for x, y in second:
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                if (x + dx, y + dy) in first:
                    gap = max(abs(dx), abs(dy))
                    best = gap if best is None else min(best, gap)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="placed or routed netlist written by nextpnr --write")
    parser.add_argument("--minimum-distance", type=int, default=1,
                        help="fewest tiles between flip-flops of sister copies (1: never in one tile)")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_regions: cannot read {arguments.netlist}: {error}")
    module = top_module(modules)
    if module is None:
        sys.exit(f"check_regions: no top module in {arguments.netlist}")

    copies, registers, closest, problems = check(module["cells"], arguments.minimum_distance)
    if copies == 0:
        sys.exit(f"check_regions: no copy flip-flops in {arguments.netlist}")
    for problem in problems[:50]:
        print(f"check_regions: {problem}")
    if len(problems) > 50:
        print(f"check_regions: {len(problems) - 50} more problems")
    if problems:
        sys.exit(1)
    apart = f"more than {arguments.minimum_distance}" if closest is None else f"{closest}"
    print(f"check_regions: {registers} triplicated registers, {copies} copy flip-flops, "
          f"each copy in its own region, the closest sister copies {apart} tiles apart")


if __name__ == "__main__":
    main()
