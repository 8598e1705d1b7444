#!/usr/bin/env python3
import argparse
from collections import Counter


def engine_exists(x, y):
    return x <= 3 or y <= 3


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


def broadcast_links_h(channel):
    """Directed links of the H tree entered at (channel, 3)."""
    links = set()
    entry = exit_engine(channel)
    for x in range(entry[0], 0, -1):
        links.add(((x, 3), (x - 1, 3)))
    for x in range(entry[0], 7):
        links.add(((x, 3), (x + 1, 3)))
    for x in range(8):
        for y in range(3, 0, -1):
            links.add(((x, y), (x, y - 1)))
        for y in range(3, 7):
            if engine_exists(x, y + 1):
                links.add(((x, y), (x, y + 1)))
    return links


def result_channel(x, y):
    if x <= 3 and y >= 4:
        return y - 4
    if x >= 4:
        return x
    if y == 3:
        return 4
    return 4 + x


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--broadcast-channel", type=int, default=4)
    args = parser.parse_args()

    tree = broadcast_links_h(args.broadcast_channel)
    engines = [(x, y) for x in range(8) for y in range(8) if engine_exists(x, y)]
    link_words = Counter()
    channel_words = Counter()
    conflicts = []
    for engine in engines:
        channel = result_channel(*engine)
        channel_words[channel] += 1
        for link in unicast_path(engine, exit_engine(channel)):
            link_words[link] += 1
            if link in tree:
                conflicts.append((engine, link))

    rate = 1.0 / args.depth
    print(f"engines {len(engines)}, one result per {args.depth} cycles each")
    print("channel  engines  words/cycle")
    for channel in range(8):
        print(f"{channel:7d}  {channel_words[channel]:7d}  {channel_words[channel] * rate:11.3f}")
    busiest = max(link_words.items(), key=lambda item: item[1])
    print(f"busiest mesh link {busiest[0][0]} -> {busiest[0][1]}: {busiest[1] * rate:.3f} words/cycle")
    print(f"broadcast tree links: {len(tree)}, each 1.000 words/cycle")
    print(f"result paths on tree links: {len(conflicts)}")
    worst = max(channel_words.values()) * rate
    if conflicts or worst >= 1.0 or busiest[1] * rate >= 1.0:
        print("LOADS FAIL")
        raise SystemExit(1)
    print("LOADS PASS")


if __name__ == "__main__":
    main()
