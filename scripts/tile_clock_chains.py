"""Pick a delay chain for each tile clock pin from the arrivals that tile_clock_chains.tcl printed.

Usage: tile_clock_chains.py SS.log FF.log

Cell and wire delays scale apart between the slow and the fast corner, so one chain a tile sets both
corners' arrivals. The pick makes the larger of the two spreads between the twelve pins smallest,
then uses the fewest cells. It prints the table for flow/pe_array/cts.tcl and the spreads expected,
which the next routed build measures again. It fails on a missing or unreadable line.
"""
import itertools
import sys

TARGET_PS = 20.0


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

    # For a window of width w_ss below each slow arrival, the smallest fast window that holds an
    # option of every tile whose slow arrival lies in the first (a sweep over the sorted fast
    # arrivals). The pair of windows whose larger width is smallest wins; within it, fewest cells.
    slows = sorted({option[1] for values in options.values() for option in values})
    best = None
    for step in range(0, 121):
        w_ss = step * 0.5
        if best and w_ss >= best[0]:
            break
        for top_ss in slows:
            entries = sorted((option[2], index) for index, tile in enumerate(tiles) for option in options[tile]
                             if top_ss - w_ss <= option[1] <= top_ss)
            if len({index for _, index in entries}) < len(tiles):
                continue
            counts, held, low = [0] * len(tiles), 0, 0
            for high in range(len(entries)):
                index = entries[high][1]
                counts[index] += 1
                held += counts[index] == 1
                while held == len(tiles):
                    width = entries[high][0] - entries[low][0]
                    if best is None or max(w_ss, width) < best[0]:
                        best = (max(w_ss, width), top_ss, w_ss, entries[low][0], entries[high][0])
                    counts[entries[low][1]] -= 1
                    held -= counts[entries[low][1]] == 0
                    low += 1
    if best is None:
        sys.exit("no choice found")
    _, top_ss, w_ss, low_ff, high_ff = best
    pick = [min((option for option in options[tile]
                 if top_ss - w_ss <= option[1] <= top_ss and low_ff <= option[2] <= high_ff),
                key=lambda option: (len(option[0]), option[0])) for tile in tiles]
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
