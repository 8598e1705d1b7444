#!/usr/bin/env python3
import argparse
from collections import Counter

DEPTH_FLOOR = 12


def engine_exists(x, y):
    return 0 <= x < 8 and 0 <= y < 8 and (x <= 3 or y <= 3)


def exit_engine(channel):
    return (3, 4 + channel) if channel < 4 else (channel, 3)


def unicast_path(src, dst):
    x, y = src
    links = []
    while (x, y) != dst:
        dx, dy = dst
        if dx < x:
            step = (x - 1, y)
        elif dy < y:
            step = (x, y - 1)
        elif dx > x:
            step = (x + 1, y)
        else:
            step = (x, y + 1)
        links.append(((x, y), step))
        x, y = step
    return links


def tree_outputs(x, y, came_from):
    """Neighbours a broadcast word goes on to, by the routers' table; None off the tree."""
    if y == 3 and (came_from == "notch" and x == 7 or came_from == "E" and x < 7):
        outputs = [(x, 2)]
        if x > 0:
            outputs.append((x - 1, 3))
        if x <= 3:
            outputs.append((x, 4))
        return outputs
    if y < 3 and came_from == "N":
        return [(x, y - 1)] if y > 0 else []
    if y > 3 and came_from == "S":
        return [(x, y + 1)] if y < 7 else []
    return None


def broadcast_tree():
    """Directed links of the tree entered at (7, 3) from the notch, and the engines reached."""
    links = set()
    reached = Counter()
    pending = [((7, 3), "notch")]
    while pending:
        (x, y), came_from = pending.pop()
        outputs = tree_outputs(x, y, came_from)
        if outputs is None:
            raise SystemExit(f"broadcast tree: ({x}, {y}) from {came_from} is off the tree")
        reached[(x, y)] += 1
        for nx, ny in outputs:
            if not engine_exists(nx, ny):
                raise SystemExit(f"broadcast tree: ({x}, {y}) forwards into the notch or off the array")
            links.add(((x, y), (nx, ny)))
            side = {(1, 0): "W", (-1, 0): "E", (0, 1): "S", (0, -1): "N"}[(nx - x, ny - y)]
            pending.append(((nx, ny), side))
    return links, reached


def result_channel(x, y):
    if x <= 3 and y >= 4:
        return y - 4
    if x <= 3:
        return 4 + x
    return x


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int, default=16)
    args = parser.parse_args()

    engines = [(x, y) for x in range(8) for y in range(8) if engine_exists(x, y)]
    tree, reached = broadcast_tree()
    spanning = all(reached[engine] == 1 for engine in engines) and len(reached) == len(engines)

    link_words = Counter()
    channel_engines = Counter()
    conflicts = []
    for engine in engines:
        channel = result_channel(*engine)
        channel_engines[channel] += 1
        for link in unicast_path(engine, exit_engine(channel)):
            link_words[link] += 1
            if link in tree:
                conflicts.append((engine, link))

    rate = 1.0 / args.depth
    print(f"engines {len(engines)}, one result per {args.depth} cycles each")
    print(f"broadcast tree: {len(tree)} links, each 1.000 words/cycle, "
          f"reaches every engine once: {'yes' if spanning else 'no'}")
    print("channel  engines  words/cycle")
    for channel in range(8):
        print(f"{channel:7d}  {channel_engines[channel]:7d}  {channel_engines[channel] * rate:11.3f}")
    busiest = max(link_words.items(), key=lambda item: (item[1], item[0]))
    ties = sorted(link for link, words in link_words.items() if words == busiest[1])
    print(f"busiest link outside the tree: {busiest[1] * rate:.3f} words/cycle on "
          + ", ".join(f"{a} -> {b}" for a, b in ties))
    print(f"result paths on tree links: {len(conflicts)}")
    for engine, link in conflicts:
        print(f"  {engine}: {link[0]} -> {link[1]}")

    worst = max(channel_engines.values()) * rate
    failed = []
    if args.depth < DEPTH_FLOOR:
        failed.append(f"depth {args.depth} is below the floor of {DEPTH_FLOOR}")
    if not spanning:
        failed.append("the broadcast tree does not reach every engine exactly once")
    if conflicts:
        failed.append("a result path uses a tree link")
    if worst >= 1.0 or busiest[1] * rate >= 1.0:
        failed.append("a channel or link carries a word every cycle")
    for reason in failed:
        print(reason)
    if failed:
        print("LOADS FAIL")
        raise SystemExit(1)
    print("LOADS PASS")


if __name__ == "__main__":
    main()
