"""Spare-cell islands for one level: where they stand and which clock leaf feeds their flops."""

import argparse
import sys

import numpy as np

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
ISLAND_WIDTH = 63.36            # um of row that the island's 14 cells take side by side
# Room for an island: free area in a window about its centre (sites and rows each side), over the
# island's own area. The wider window serves only logic that no place with the narrow one reaches,
# such as the dense rows at the partition's ports.
# Both flops need a run of fill as long as a flop within the tier's distance too.
ROOM_TIERS = (((62, 5), 1.2, 40.0), ((124, 10), 1.0, 80.0), ((124, 10), 1.0, np.inf))
FLOP_WIDTH = 16.8
CANDIDATE_STEP = 10.0           # um
BIN = 10.0                      # um, logic is counted in square bins
FANOUT_LIMIT = 8                # the kit's, clock nets too
MAX_ADDED_ISLANDS = 20
LATTICE_STEP = 20.0             # um between the lattice offsets tried
# The most wire from an island's clock buffer to either flop, in um. Sign-off holds clock pins to
# 150 ps of slew at the typical corner. In run R6, flops side by side 305 and 544 um from their
# buffer had 61 and 95 ps, and two flops 650 um apart, each over 330 um from it, had 193 and 204.
MAX_CLOCK_WIRE = 600.0


def parse_box(text):
    values = [float(value) for value in text.split(",")]
    if len(values) != 4:
        raise ValueError(f"a box is x0,y0,x1,y1, not {text}")
    return values


def read_layout(path):
    logic = []
    fill = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in ("logic", "fill"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            box = [float(value) for value in fields[1:]]
            (logic if fields[0] == "logic" else fill).append(box)
    if not logic:
        raise ValueError(f"{path}: no logic cells")
    return np.array(logic), np.array(fill).reshape(-1, 4)


def read_leaves(path):
    leaves = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6 or fields[2] not in ("leaf", "branch"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            points = np.array([[float(value) for value in point.split(",")] for point in fields[5].split(";")])
            leaves.append((fields[0], fields[1], fields[2], int(fields[3]), float(fields[4]), points))
    return leaves


def free_sites(fill, extent):
    """Site raster of the level, one where fill stands."""
    columns = int(np.ceil(extent[0] / SITE_WIDTH)) + 1
    rows = int(np.ceil(extent[1] / ROW_HEIGHT)) + 1
    raster = np.zeros((rows, columns), dtype=np.int32)
    for x0, y0, x1, y1 in fill:
        row = int(round(y0 / ROW_HEIGHT))
        first = int(round(x0 / SITE_WIDTH))
        last = int(round(x1 / SITE_WIDTH))
        raster[row, first:last] = 1
    return raster


def free_runs(fill):
    """Runs of abutting fill cells in each row, as (row y, x0, x1)."""
    runs = []
    for x0, y0, x1, y1 in sorted(fill.tolist(), key=lambda box: (round(box[1], 3), box[0])):
        if runs and abs(runs[-1][0] - y0) < 1e-3 and abs(runs[-1][2] - x0) < 1e-3:
            runs[-1] = (runs[-1][0], runs[-1][1], x1)
        else:
            runs.append((y0, x0, x1))
    return runs


def take_run(runs, width, x, y, what):
    """The free place nearest a point for a cell of the given width, taken out of the runs."""
    best = None
    for index, (row_y, run_x0, run_x1) in enumerate(runs):
        if run_x1 - run_x0 < width - 1e-6:
            continue
        left = min(max(x - width / 2, run_x0), run_x1 - width)
        left = run_x0 + round((left - run_x0) / SITE_WIDTH) * SITE_WIDTH
        distance = abs(left + width / 2 - x) + abs(row_y + ROW_HEIGHT / 2 - y)
        if best is None or distance < best[0]:
            best = (distance, index, left)
    if best is None:
        raise ValueError(f"no free run holds {what}")
    distance, index, left = best
    row_y, run_x0, run_x1 = runs.pop(index)
    for piece in ((row_y, run_x0, left), (row_y, left + width, run_x1)):
        if piece[2] - piece[1] >= SITE_WIDTH - 1e-6:
            runs.append(piece)
    return left, row_y, distance


def window_free(raster, x, y, window):
    """Free area in um2 in the window about a point."""
    row = int(round(y / ROW_HEIGHT))
    column = int(round(x / SITE_WIDTH))
    half_columns, half_rows = window
    window = raster[max(row - half_rows, 0):row + half_rows + 1,
                    max(column - half_columns, 0):column + half_columns + 1]
    return float(window.sum()) * SITE_WIDTH * ROW_HEIGHT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--leaves", required=True)
    parser.add_argument("--reach", type=float, required=True, help="the plan's reach, short of the limit")
    parser.add_argument("--limit", type=float, required=True, help="the reach that placed islands must keep")
    parser.add_argument("--max-loads", type=int, required=True)
    parser.add_argument("--max-lead", type=float, required=True)
    parser.add_argument("--region", action="append", default=[], type=parse_box)
    parser.add_argument("--clock-near", action="append", default=[])
    parser.add_argument("--default-clock", required=True)
    parser.add_argument("--waive", action="append", default=[], type=parse_box)
    parser.add_argument("--cell", action="append", default=[], required=True,
                        help="KIND:WIDTH of each cell of an island, in um")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if not args.region:
        raise ValueError("no region for islands")

    logic, fill = read_layout(args.layout)
    leaves = read_leaves(args.leaves)
    extent = (max(logic[:, 2].max(), fill[:, 2].max() if len(fill) else 0),
              max(logic[:, 3].max(), fill[:, 3].max() if len(fill) else 0))
    raster = free_sites(fill, extent)
    island_area = ISLAND_WIDTH * ROW_HEIGHT

    # CANDIDATES
    # Centres on a coarse grid inside the regions, where the rows hold room for an island.
    slots = []
    for row_y, run_x0, run_x1 in free_runs(fill):
        for slot in range(int((run_x1 - run_x0 + 1e-6) // FLOP_WIDTH)):
            slots.append((run_x0 + (slot + 0.5) * FLOP_WIDTH, row_y + ROW_HEIGHT / 2))
    slots = np.array(slots).reshape(-1, 2)
    candidates = []
    for x0, y0, x1, y1 in args.region:
        for x in np.arange(x0 + CANDIDATE_STEP / 2, x1, CANDIDATE_STEP):
            for y in np.arange(y0 + CANDIDATE_STEP / 2, y1, CANDIDATE_STEP):
                y_row = round(y / ROW_HEIGHT) * ROW_HEIGHT
                flop_reach = np.sort(np.abs(slots[:, 0] - x) + np.abs(slots[:, 1] - y_row))[1] \
                    if len(slots) > 1 else np.inf
                for tier, (window, needed, flop_distance) in enumerate(ROOM_TIERS):
                    free = window_free(raster, x, y_row, window)
                    if free >= needed * island_area and flop_reach <= flop_distance:
                        candidates.append((float(x), float(y_row), free, tier))
                        break
    if not candidates:
        raise ValueError("no place in the regions has room for an island")
    centres = np.array([(x, y) for x, y, _, _ in candidates])
    free_area = np.array([free for _, _, free, _ in candidates])
    tiers = np.array([tier for *_, tier in candidates])

    # COVER
    # Logic is counted in bins, and a bin is covered only if all its corners lie within reach, so
    # every cell in it is covered too. Islands are taken greedily, most uncovered cells first.
    middle_x = (logic[:, 0] + logic[:, 2]) / 2
    middle_y = (logic[:, 1] + logic[:, 3]) / 2
    keys, counts = np.unique(np.stack([np.floor(middle_x / BIN), np.floor(middle_y / BIN)], axis=1),
                             axis=0, return_counts=True)
    covered_by = np.ones((len(centres), len(keys)), dtype=bool)
    for corner_x in (0.0, BIN):
        for corner_y in (0.0, BIN):
            distance = (np.abs(centres[:, 0:1] - (keys[:, 0] * BIN + corner_x)[None, :])
                        + np.abs(centres[:, 1:2] - (keys[:, 1] * BIN + corner_y)[None, :]))
            covered_by &= distance <= args.reach
    needed = np.ones(len(keys), dtype=bool)
    for x0, y0, x1, y1 in args.waive:
        needed &= ~((keys[:, 0] * BIN >= x0) & (keys[:, 0] * BIN + BIN <= x1)
                    & (keys[:, 1] * BIN >= y0) & (keys[:, 1] * BIN + BIN <= y1))

    def complete(chosen):
        """Greedy islands for what the given ones leave uncovered, then redundant ones dropped."""
        chosen = list(chosen)
        uncovered = needed.copy()
        for index in chosen:
            uncovered &= ~covered_by[index]
        while uncovered.any():
            gains = covered_by[:, uncovered].sum(axis=1)
            best = int(np.lexsort((-free_area, -gains, tiers))[0])
            if gains[best] == 0:
                best = int(np.lexsort((-free_area, -gains))[0])
            if gains[best] == 0:
                left = keys[uncovered][0] * BIN
                raise ValueError(f"logic near ({left[0]:.0f}, {left[1]:.0f}) um is beyond reach of every "
                                 "place with room for an island")
            chosen.append(best)
            uncovered &= ~covered_by[best]
        for index in list(reversed(chosen)):
            others = [other for other in chosen if other != index]
            if others and covered_by[others][:, needed].any(axis=0).all():
                chosen.remove(index)
        return chosen

    # Manhattan discs tile the plane on the lattice of points (m, n) x reach with m + n even. The
    # lattice is laid at each offset, each point that reaches logic is moved to the nearest place
    # with room, and the gaps that this leaves are filled greedily. The offset that needs fewest
    # islands is kept.
    reach = args.reach
    low_x = min(box[0] for box in args.region) - reach
    high_x = max(box[2] for box in args.region) + reach
    low_y = min(box[1] for box in args.region) - reach
    high_y = max(box[3] for box in args.region) + reach
    best_plan = None
    for offset_x in np.arange(0.0, 2 * reach, LATTICE_STEP):
        for offset_y in np.arange(0.0, reach, LATTICE_STEP):
            seeds = []
            for m in range(int((low_x - offset_x) // reach) - 1, int((high_x - offset_x) // reach) + 2):
                for n in range(int((low_y - offset_y) // reach) - 1, int((high_y - offset_y) // reach) + 2):
                    if (m + n) % 2:
                        continue
                    x = offset_x + m * reach
                    y = offset_y + n * reach
                    bin_x = keys[:, 0] * BIN + BIN / 2
                    bin_y = keys[:, 1] * BIN + BIN / 2
                    if not (needed & (np.abs(bin_x - x) + np.abs(bin_y - y) <= reach)).any():
                        continue
                    nearest_place = int(np.argmin(np.abs(centres[:, 0] - x) + np.abs(centres[:, 1] - y)
                                                  + 1000.0 * tiers))
                    if nearest_place not in seeds:
                        seeds.append(nearest_place)
            plan = complete(seeds)
            if best_plan is None or len(plan) < len(best_plan):
                best_plan = plan
    chosen = best_plan
    chosen.sort(key=lambda index: (centres[index][1], centres[index][0]))

    # CELL PLACES
    # Each island's cells go into the free rows nearest its centre, widest first, so that the flops
    # find runs of fill long enough for them. No other cell moves.
    runs = free_runs(fill)
    widths = {kind: float(width) for kind, width in (entry.split(":") for entry in args.cell)}
    if "clkbuf" not in widths:
        raise ValueError("no width for the island's clock buffer (clkbuf)")
    places = []

    # An island's flops share its clock buffer's net, so the second flop takes the free place
    # nearest the first, wherever the first found room; flops far apart would load that net with
    # a long wire to each.
    def place_island(island, index):
        x, y = centres[index]
        first_flop = None
        for kind, width in sorted(widths.items(), key=lambda item: -item[1]):
            if kind == "clkbuf":
                continue
            target = (x, y)
            if kind.startswith("flop") and first_flop is not None:
                target = first_flop
            left, row_y, _ = take_run(runs, width, *target, f"{kind} of island {island}")
            if kind.startswith("flop") and first_flop is None:
                first_flop = (left + width / 2, row_y + ROW_HEIGHT / 2)
            distance = abs(left + width / 2 - x) + abs(row_y + ROW_HEIGHT / 2 - y)
            places.append((island, kind, left, row_y, distance))

    def placed_centre(island):
        points = [(left + widths[kind] / 2, row_y + ROW_HEIGHT / 2) for number, kind, left, row_y, _ in places
                  if number == island and kind != "clkbuf" and not kind.startswith("flop")]
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    for island, index in enumerate(chosen):
        place_island(island, index)

    # REACH FROM THE PLACED CELLS
    # An island's centre is the mean of its placed gates and ties. Its flops need a free run of
    # 16.8 um, which the densest rows lack, so they can stand well away and are measured apart.
    # Logic left beyond the limit gets another island, until none is.
    waived = np.zeros(len(middle_x), dtype=bool)
    for x0, y0, x1, y1 in args.waive:
        waived |= (middle_x >= x0) & (middle_x <= x1) & (middle_y >= y0) & (middle_y <= y1)
    cell_keys = np.stack([np.floor(middle_x / BIN), np.floor(middle_y / BIN)], axis=1)
    for _ in range(MAX_ADDED_ISLANDS + 1):
        island_xy = np.array([placed_centre(island) for island in range(len(chosen))])
        nearest = np.full(len(middle_x), np.inf)
        for x, y in island_xy:
            nearest = np.minimum(nearest, np.abs(middle_x - x) + np.abs(middle_y - y))
        beyond = (nearest > args.limit) & ~waived
        if not beyond.any():
            break
        beyond_keys = {tuple(key) for key in cell_keys[beyond]}
        mask = np.array([tuple(key) in beyond_keys for key in keys])
        gains = covered_by[:, mask].sum(axis=1)
        gains[chosen] = 0
        best = int(np.lexsort((-free_area, -gains, tiers))[0])
        if gains[best] == 0:
            best = int(np.lexsort((-free_area, -gains))[0])
        if gains[best] == 0:
            raise ValueError(f"a logic cell lies {nearest[beyond].max():.1f} um from the nearest placed island, "
                             "and no place with room reaches it")
        chosen.append(best)
        place_island(len(chosen) - 1, best)
    else:
        raise ValueError(f"logic is still beyond {args.limit:.0f} um after {MAX_ADDED_ISLANDS} added islands")

    # CLOCK NETS
    # Each island's clock buffer joins the nearest ungated net of its island's clock tree with room
    # for it within the fanout limit and whose clock leads its registers by no more than
    # --max-lead, counted from the middle of the island's flops to the net's nearest pin. An island
    # within the given reach of a net with room of a clock named by --clock-near takes that clock,
    # and where its clock has no net with room within the reach, the nearest net of any clock
    # serves. The buffer stands next to that pin, so that a long wire, where there is one, loads
    # the spare flops alone and not the tree.
    near_clocks = {}
    for entry in args.clock_near:
        clock, distance = entry.split(":")
        near_clocks[clock] = float(distance)
    nets = [(net, source, kind, loads, points) for net, source, kind, loads, lead, points in leaves
            if loads <= args.max_loads and lead <= args.max_lead]
    room = {net: FANOUT_LIMIT - loads for net, _, _, loads, _ in nets}
    rows = []
    for island, index in enumerate(chosen):
        x, y = centres[index]
        flops = [(left + widths[kind] / 2, row_y + ROW_HEIGHT / 2) for number, kind, left, row_y, _ in places
                 if number == island and kind.startswith("flop")]
        flop_x = sum(point[0] for point in flops) / len(flops)
        flop_y = sum(point[1] for point in flops) / len(flops)
        nearest_pins = {}
        for net, _, _, _, points in nets:
            distance = np.abs(points[:, 0] - flop_x) + np.abs(points[:, 1] - flop_y)
            nearest_pins[net] = (float(distance.min()), points[int(distance.argmin())])
        clock = args.default_clock
        for name, reach in near_clocks.items():
            if any(source == name and nearest_pins[net][0] <= reach and room[net] >= 1 for net, source, *_ in nets):
                clock = name
        options = sorted((source != clock or nearest_pins[net][0] > args.reach, nearest_pins[net][0], net)
                         for net, source, *_ in nets if room[net] >= 1)
        if not options:
            raise ValueError(f"island {island} finds no clock net with room")
        _, distance, net = options[0]
        room[net] -= 1
        source = next(source for name, source, *_ in nets if name == net)
        pin_x, pin_y = nearest_pins[net][1]
        left, row_y, _ = take_run(runs, widths["clkbuf"], pin_x, pin_y, f"the clock buffer of island {island}")
        places.append((island, "clkbuf", left, row_y, abs(left - x) + abs(row_y - y)))
        buffer_x = left + widths["clkbuf"] / 2
        buffer_y = row_y + ROW_HEIGHT / 2
        wire = max(abs(buffer_x - flop[0]) + abs(buffer_y - flop[1]) for flop in flops)
        if wire > MAX_CLOCK_WIRE:
            raise ValueError(f"island {island}'s clock buffer stands {wire:.1f} um from a flop that it clocks "
                             f"(at most {MAX_CLOCK_WIRE:.0f} um)")
        rows.append((island, x, y, net, source, distance, free_area[index], tiers[index], wire))

    with open(args.cells, "w") as handle:
        for island, kind, left, row_y, distance in places:
            handle.write(f"{island} {kind} {left:.3f} {row_y:.3f} {distance:.1f}\n")

    with open(args.plan, "w") as handle:
        for island, x, y, net, *_ in rows:
            handle.write(f"{island} {x:.3f} {y:.3f} {net}\n")
    with open(args.report, "w") as handle:
        handle.write(f"spare plan: {len(rows)} islands for {len(middle_x)} logic cells, planned to {args.reach:.0f} um, "
                     f"farthest logic cell {nearest[~waived].max():.1f} um from a placed island's centre "
                     f"(limit {args.limit:.0f} um)\n")
        if waived.any():
            handle.write(f"spare plan: {waived.sum()} logic cells in waived areas, "
                         f"{(nearest[waived] > args.limit).sum()} of them beyond the limit, "
                         f"the farthest {nearest[waived].max():.1f} um from an island\n")
        handle.write(f"spare plan: {len(candidates)} candidate centres with room, {len(nets)} clock nets with room\n")
        for island, x, y, net, clock, distance, free, tier, wire in rows:
            window = ROOM_TIERS[tier][0]
            spread = max(place[4] for place in places if place[0] == island and place[1] != "clkbuf")
            handle.write(f"island {island:2d} at ({x:8.2f}, {y:8.2f}) um, cells within {spread:.1f} um, "
                         f"free {free:6.1f} um2 "
                         f"within {2 * window[0] * SITE_WIDTH:.0f} x {(2 * window[1] + 1) * ROW_HEIGHT:.0f} um, "
                         f"clock buffer on {net} ({clock}, {distance:.1f} um away), {wire:.1f} um to its farther flop\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"spare plan: {error}", file=sys.stderr)
        sys.exit(1)
