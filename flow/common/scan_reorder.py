"""Scan run order for scan_reorder.tcl, which writes the runs and applies the result.

A link costs the distance from an SI to the box of the launching net's other
pins. Each run is ordered by 2-opt and segment moves with its ends fixed, then
single flops move to a run of their own clock branch, in any chain, wherever
that saves wire, and the runs are ordered again.
"""

import argparse

WINDOW = 80
RADIUS = 15.0


def cost(box, si):
    return max(box[0] - si[0], 0.0, si[0] - box[2]) + max(box[1] - si[1], 0.0, si[1] - box[3])


class Run:
    def __init__(self, fields):
        self.name = fields[0]
        self.chain = int(fields[1])
        self.branch = fields[2]
        self.frozen = fields[3] == "1"
        x, y, ex, ey = map(float, fields[4:8])
        self.start = (x, y, x, y)
        self.end = (ex, ey)
        self.nodes = []


class Node:
    def __init__(self, fields):
        self.name = fields[0]
        self.run = fields[1]
        self.fixed = fields[2] == "1"
        self.size = int(fields[3])
        self.si = (float(fields[4]), float(fields[5]))
        self.box = tuple(map(float, fields[6:10]))


def boxes(run):
    return [run.start] + [node.box for node in run.nodes]


def sinks(run):
    return [node.si for node in run.nodes] + [run.end]


def run_cost(run):
    return sum(cost(box, si) for box, si in zip(boxes(run), sinks(run)))


def improve(run):
    """2-opt and moves of 1 to 3 nodes inside a window, ends fixed"""
    seq = [None] + run.nodes + [None]

    def link(a, b):
        box = run.start if a is None else a.box
        si = run.end if b is None else b.si
        return cost(box, si)

    n = len(seq)
    for _ in range(40):
        moves = 0
        for i in range(n - 3):
            ab = link(seq[i], seq[i + 1])
            forward = backward = 0.0
            for j in range(i + 2, min(n - 2, i + WINDOW) + 1):
                forward += link(seq[j - 1], seq[j])
                backward += link(seq[j], seq[j - 1])
                old = ab + forward + link(seq[j], seq[j + 1])
                new = link(seq[i], seq[j]) + backward + link(seq[i + 1], seq[j + 1])
                if new < old - 1e-6:
                    seq[i + 1:j + 1] = seq[i + 1:j + 1][::-1]
                    moves += 1
                    break
        for length in (1, 2, 3):
            i = 1
            while i + length < n:
                end = i + length - 1
                saved = link(seq[i - 1], seq[i]) + link(seq[end], seq[end + 1]) - link(seq[i - 1], seq[end + 1])
                segment = seq[i:end + 1]
                rest = seq[:i] + seq[end + 1:]
                for k in range(max(1, i - WINDOW), min(len(rest) - 1, i + WINDOW) + 1):
                    if link(rest[k - 1], segment[0]) + link(segment[-1], rest[k]) - link(rest[k - 1], rest[k]) < saved - 1e-6:
                        seq = rest[:k] + segment + rest[k:]
                        moves += 1
                        break
                i += 1
        if not moves:
            break
    run.nodes = seq[1:-1]


def relocate(runs, slack):
    """Move single flops to the cheapest link of a run on their branch"""
    chain_size = {}
    for run in runs:
        chain_size[run.chain] = chain_size.get(run.chain, 0) + sum(node.size for node in run.nodes)
    base = dict(chain_size)
    open_runs = [run for run in runs if not run.frozen]
    by_branch = {}
    for run in open_runs:
        by_branch.setdefault(run.branch, []).append(run)
    moved = 0
    for _ in range(20):
        changed = 0
        for run in open_runs:
            i = 0
            while i < len(run.nodes):
                node = run.nodes[i]
                # a run keeps a flop, so that each latch stays behind its own branch
                if node.fixed or len(run.nodes) == 1:
                    i += 1
                    continue
                before = run.start if i == 0 else run.nodes[i - 1].box
                after = run.end if i == len(run.nodes) - 1 else run.nodes[i + 1].si
                saved = cost(before, node.si) + cost(node.box, after) - cost(before, after)
                best = None
                for other in by_branch[run.branch]:
                    if other.chain != run.chain and (chain_size[run.chain] - 1 < base[run.chain] - slack
                                                     or chain_size[other.chain] + 1 > base[other.chain] + slack):
                        continue
                    other_boxes = boxes(other)
                    other_sinks = sinks(other)
                    for k, (box, si) in enumerate(zip(other_boxes, other_sinks)):
                        if other is run and k in (i, i + 1):
                            continue
                        if node.si[0] < box[0] - RADIUS or node.si[0] > box[2] + RADIUS or \
                           node.si[1] < box[1] - RADIUS or node.si[1] > box[3] + RADIUS:
                            continue
                        extra = cost(box, node.si) + cost(node.box, si) - cost(box, si)
                        if extra < saved - 1e-6 and (best is None or extra < best[0]):
                            best = (extra, other, k)
                if best is None:
                    i += 1
                    continue
                _, other, k = best
                del run.nodes[i]
                if other is run and k > i:
                    k -= 1
                other.nodes.insert(k, node)
                chain_size[run.chain] -= 1
                chain_size[other.chain] += 1
                changed += 1
        moved += changed
        if not changed:
            break
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs")
    parser.add_argument("orders")
    # 10 of about 500 keeps the chains within 5% of the longest
    parser.add_argument("--slack", type=int, default=10, help="flops a chain may gain or lose")
    args = parser.parse_args()

    runs = {}
    order = []
    with open(args.runs) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "run":
                runs[fields[1]] = Run(fields[1:])
                order.append(runs[fields[1]])
            elif fields[0] == "node":
                node = Node(fields[1:])
                runs[node.run].nodes.append(node)
            else:
                raise SystemExit(f"scan_reorder.py: unparsed line: {line.strip()}")
    names = sorted(node.name for run in order for node in run.nodes)

    before = sum(run_cost(run) for run in order)
    for run in order:
        if not run.frozen:
            improve(run)
    ordered = sum(run_cost(run) for run in order)
    moved = relocate(order, args.slack)
    for run in order:
        if not run.frozen:
            improve(run)
    after = sum(run_cost(run) for run in order)

    if sorted(node.name for run in order for node in run.nodes) != names:
        raise SystemExit("scan_reorder.py: flops lost or doubled")
    with open(args.orders, "w") as stream:
        for run in order:
            stream.write(" ".join(["run", run.name] + [node.name for node in run.nodes]) + "\n")
    print(f"scan_reorder.py: link cost {before:.0f} um, {ordered:.0f} um after ordering the runs, "
          f"{after:.0f} um after moving {moved} flops between runs")


if __name__ == "__main__":
    main()
