"""Pick a delay chain for each tile clock pin from the arrivals that tile_clock_chains.tcl printed.

Usage: tile_clock_chains.py SS.log FF.log

Cell and wire delays scale apart between the slow and the fast corner, so one chain a tile sets both
corners' arrivals. The pick makes the larger of the two spreads between the twelve pins smallest,
then uses the fewest cells. It prints the table for flow/pe_array/cts.tcl and the spreads expected,
which the next routed build measures again. It fails on a missing or unreadable line.
"""
import sys

import numpy

TARGET_PS = 20.0
GRID_PS = 0.25
MAX_WINDOW_PS = 60.0


def read(path, corner):
    base, chains, present, seen = {}, {}, {}, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "BASE":
                base[words[1]] = float(words[2])
            elif words[0] == "CHAIN":
                chains[(words[1], tuple(words[2].split(",")))] = float(words[3])
            elif words[0] == "PRESENT":
                present[words[1]] = (words[2] if len(words) == 4 else "", float(words[-1]))
            elif words[0] == "CORNER":
                seen = words[1]
    if seen != corner or len(base) != 12:
        sys.exit(f"{path}: not a finished {corner} run ({len(base)} tiles)")
    return base, chains, present


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    slow, fast = read(sys.argv[1], "SS"), read(sys.argv[2], "FF")
    tiles = sorted(slow[0])
    if sorted(fast[0]) != tiles:
        sys.exit("the two corners name different tiles")
    options = {}
    for tile in tiles:
        options[tile] = [((), slow[0][tile], fast[0][tile])]
        for (name, chain), value in slow[1].items():
            if name == tile:
                if (name, chain) not in fast[1]:
                    sys.exit(f"no FF arrival for {tile} {chain}")
                options[tile].append((chain, value, fast[1][(name, chain)]))

    def spreads(pick):
        ss = [option[1] for option in pick]
        ff = [option[2] for option in pick]
        return max(ss) - min(ss), max(ff) - min(ff)

    # Arrivals go on a grid of GRID_PS. For a window width w, a tile's map marks every lower corner
    # (i, j) whose square [i, i + w] x [j, j + w] of slow and fast arrivals holds one of its options
    # (a two-dimensional prefix sum of its options); a pick exists where all twelve maps agree. The
    # smallest such w is found by bisection; among its corners, the one whose options need the
    # fewest cells wins, then the fewest cells of another threshold flavour.
    ss_low = min(option[1] for values in options.values() for option in values)
    ff_low = min(option[2] for values in options.values() for option in values)
    cell = {tile: [(int(round((o[1] - ss_low) / GRID_PS)), int(round((o[2] - ff_low) / GRID_PS))) for o in options[tile]]
            for tile in tiles}
    size_i = max(i for values in cell.values() for i, _ in values) + 1
    size_j = max(j for values in cell.values() for _, j in values) + 1

    def corners(w):
        held = numpy.ones((size_i, size_j), dtype=bool)
        for tile in tiles:
            grid = numpy.zeros((size_i + w + 1, size_j + w + 1), dtype=numpy.int32)
            for i, j in cell[tile]:
                grid[i + 1, j + 1] += 1
            total = grid.cumsum(0).cumsum(1)
            count = (total[w + 1:w + 1 + size_i, w + 1:w + 1 + size_j] - total[:size_i, w + 1:w + 1 + size_j]
                     - total[w + 1:w + 1 + size_i, :size_j] + total[:size_i, :size_j])
            held &= count > 0
        return numpy.argwhere(held)

    low, high = 0, int(MAX_WINDOW_PS / GRID_PS)
    if not len(corners(high)):
        sys.exit(f"no choice puts the pins within {MAX_WINDOW_PS:.0f} ps at both corners")
    while low < high:
        middle = (low + high) // 2
        if len(corners(middle)):
            high = middle
        else:
            low = middle + 1
    w = high

    def cost(option):
        return (len(option[0]), sum(not name.endswith("_L") for name in option[0]), option[0])

    best = None
    for i, j in corners(w):
        pick = []
        for tile in tiles:
            inside = [option for option, (oi, oj) in zip(options[tile], cell[tile])
                      if i <= oi <= i + w and j <= oj <= j + w]
            pick.append(min(inside, key=cost))
        key = (max(spreads(pick)), sum(cost(option)[0] for option in pick), sum(cost(option)[1] for option in pick))
        if best is None or key < best[0]:
            best = (key, pick)
    pick = best[1]
    best = (max(spreads(pick)), sum(len(option[0]) for option in pick), pick)
    width, cells, pick = best
    ss_spread, ff_spread = spreads(pick)
    invariant = [option[1] - 1.8 * option[2] for option in pick]
    print(f"present: SS spread {max(v[1] for v in slow[2].values()) - min(v[1] for v in slow[2].values()):.1f} ps, "
          f"FF spread {max(v[1] for v in fast[2].values()) - min(v[1] for v in fast[2].values()):.1f} ps"
          if slow[2] else "present: no chains")
    print(f"picked: SS spread {ss_spread:.1f} ps, FF spread {ff_spread:.1f} ps, {cells} cells "
          f"(target {TARGET_PS:.0f}); spread of t_SS - 1.8 t_FF {max(invariant) - min(invariant):.1f} ps")
    print("set tile_delays {")
    for tile, option in zip(tiles, pick):
        print(f"  {tile} {{{' '.join(option[0])}}}   ;# {option[1]:.1f} SS, {option[2]:.1f} FF")
    print("}")
    return 0 if max(ss_spread, ff_spread) <= TARGET_PS else 1


if __name__ == "__main__":
    sys.exit(main())
