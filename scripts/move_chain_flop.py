#!/usr/bin/env python3
"""Writes a bad chain list for the scan shift self-test: the last flop of the first chain is
listed at the end of the second chain instead, with both lengths changed to match. The scan
shift simulation must then fail, since the stitched netlist still has the flop on the first
chain."""
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    blocks = []
    with open(source) as lines:
        for line in lines:
            words = line.split()
            if words and words[0] == "chain":
                blocks.append([words, []])
            elif blocks:
                blocks[-1][1].append(line)
    if len(blocks) < 2:
        sys.exit(f"{source}: fewer than two chains")
    first, second = blocks[0], blocks[1]
    flops = [index for index, line in enumerate(first[1]) if line.startswith("flop ")]
    moved = first[1].pop(flops[-1])
    last = max(index for index, line in enumerate(second[1]) if line.startswith("flop "))
    second[1].insert(last + 1, moved)
    first[0][3] = str(int(first[0][3]) - 1)
    second[0][3] = str(int(second[0][3]) + 1)
    with open(target, "w") as out:
        for header, body in blocks:
            out.write(" ".join(header) + "\n")
            out.writelines(body)
    print(f"moved {moved.split()[1]} from chain {first[0][1]} to chain {second[0][1]}")


if __name__ == "__main__":
    main()
