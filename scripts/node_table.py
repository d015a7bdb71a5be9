#!/usr/bin/env python3
"""Node table and reduction schedule of one 64x64 quadrant.

Writes rtl/pse_node_pkg.sv (the node map, the traceback tables and one
reduction schedule for each lane count P from 2 to 6) and prints the
figures that the specification quotes. Run: python3 scripts/node_table.py
"""

import argparse
import sys

# split codes, in tie order
NONE, QT, BH, BV, TH, TV = range(6)
SPLIT_NAMES = ["none", "qt", "bh", "bv", "th", "tv"]

# lane operand slots by split
SLOT_COST = 0
SLOT_MODE = 1
SLOT_BASE = {QT: 2, BH: 6, BV: 8, TH: 10, TV: 13}

BANKS = 4
BANK_WORDS = 128
WRITE_LATENCY = 7
LEAF_LATENCY = 3
COMPLETIONS_PER_CYCLE = 4
LANE_COUNTS = range(2, 7)


class Node:
    def __init__(self, qt_depth, qt_z, x, y, w, h, mtt, middle):
        self.qt_depth = qt_depth
        self.qt_z = qt_z
        self.x = x
        self.y = y
        self.w = w
        self.h = h
        self.mtt = mtt
        # middle part of a ternary split: 'h', 'v' or None
        self.middle = middle
        self.splits = {}
        self.index = None
        self.height = 0
        self.bank = None
        self.addr = None
        self.ordinal = None

    def key(self):
        return (self.qt_depth, self.qt_z, self.x, self.y, self.w, self.h, self.mtt)


def z_order(size_units):
    """Positions of the 8x8 grid cells of a square of size_units in z-order."""
    if size_units == 1:
        return [(0, 0)]
    half = size_units // 2
    result = []
    for qy in range(2):
        for qx in range(2):
            for (x, y) in z_order(half):
                result.append((qx * half + x, qy * half + y))
    return result


def mtt_children(node, split):
    """Child blocks (x, y, w, h, middle) in coding order, in 8-pixel units."""
    x, y, w, h = node.x, node.y, node.w, node.h
    if split == BH:
        if h < 2:
            return None
        return [(x, y, w, h // 2, None), (x, y + h // 2, w, h // 2, None)]
    if split == BV:
        if w < 2:
            return None
        return [(x, y, w // 2, h, None), (x + w // 2, y, w // 2, h, None)]
    if split == TH:
        if h < 4:
            return None
        q = h // 4
        return [(x, y, w, q, None), (x, y + q, w, 2 * q, "h"), (x, y + 3 * q, w, q, None)]
    if split == TV:
        if w < 4:
            return None
        q = w // 4
        return [(x, y, q, h, None), (x + q, y, 2 * q, h, "v"), (x + 3 * q, y, q, h, None)]
    return None


def build_tree():
    nodes = {}
    order = []

    def get(qt_depth, qt_z, x, y, w, h, mtt, middle):
        key = (qt_depth, qt_z, x, y, w, h, mtt)
        if key not in nodes:
            node = Node(qt_depth, qt_z, x, y, w, h, mtt, middle)
            nodes[key] = node
            order.append(node)
        elif nodes[key].middle != middle and mtt < 2:
            # only a node that may still split cares how it was reached
            sys.exit("node %s is reached both as a ternary middle part and otherwise" % (key,))
        return nodes[key]

    qt_roots = {}
    for depth in range(4):
        size = 8 >> depth
        for z, (cx, cy) in enumerate(z_order(8 // size)):
            qt_roots[(depth, z)] = get(depth, z, cx * size, cy * size, size, size, 0, None)

    # multi-type trees under every quad-tree node, breadth first
    frontier = list(qt_roots.values())
    while frontier:
        following = []
        for node in frontier:
            if node.mtt >= 2:
                continue
            for split in (BH, BV, TH, TV):
                # no binary split of a ternary middle part in the split's own direction
                if split == BH and node.middle == "h":
                    continue
                if split == BV and node.middle == "v":
                    continue
                blocks = mtt_children(node, split)
                if blocks is None:
                    continue
                children = []
                for (x, y, w, h, middle) in blocks:
                    child = get(node.qt_depth, node.qt_z, x, y, w, h, node.mtt + 1, middle)
                    children.append(child)
                    following.append(child)
                node.splits[split] = children
        frontier = following

    # quad splits of quad-tree nodes
    for (depth, z), node in qt_roots.items():
        if depth < 3:
            node.splits[QT] = [qt_roots[(depth + 1, z * 4 + i)] for i in range(4)]
    return order


def canonical_order(nodes):
    nodes.sort(key=lambda n: (n.qt_depth, n.qt_z, n.mtt, -n.w * n.h, -n.w, n.y, n.x))
    for i, node in enumerate(nodes):
        node.index = i


def compute_heights(nodes):
    changed = True
    while changed:
        changed = False
        for node in nodes:
            height = 0
            for children in node.splits.values():
                for child in children:
                    height = max(height, child.height + 1)
            if height != node.height:
                node.height = height
                changed = True


def assign_banks(nodes):
    """Spread the children of every split, and each parent's reads, over the banks."""
    load = [0] * BANKS
    neighbours = {node.index: [] for node in nodes}
    for node in nodes:
        for children in node.splits.values():
            for child in children:
                for other in children:
                    if other is not child:
                        neighbours[child.index].append(other)
    by_index = sorted(nodes, key=lambda n: (-len(neighbours[n.index]), n.index))
    for node in by_index:
        best = None
        for bank in range(BANKS):
            if load[bank] >= BANK_WORDS:
                continue
            clash = sum(1 for other in neighbours[node.index] if other.bank == bank)
            score = (clash, load[bank], bank)
            if best is None or score < best[0]:
                best = (score, bank)
        node.bank = best[1]
        load[node.bank] += 1
    next_addr = [0] * BANKS
    for node in nodes:
        node.addr = next_addr[node.bank]
        next_addr[node.bank] += 1
    return load


def schedule(nodes, lanes):
    """List schedule of the reduction for a given lane count.

    Each bank serves one read or one write a cycle. A parent's reads may be
    spread over cycles and banks; its cost is written exactly WRITE_LATENCY
    cycles after its last read, so that slot is reserved when the last read
    is issued. Leaves' mode reads fill idle bank cycles. At most
    COMPLETIONS_PER_CYCLE decisions reach the decision writer in a cycle.
    """
    parents = [n for n in nodes if n.splits]
    leaves = [n for n in nodes if not n.splits]
    parents.sort(key=lambda n: (n.height, n.index))

    def reads_of(parent):
        reads = [(parent.bank, parent.addr, SLOT_COST, False, parent),
                 (parent.bank ^ 2, parent.addr + BANK_WORDS, SLOT_MODE, False, parent)]
        for split in sorted(parent.splits):
            for i, child in enumerate(parent.splits[split]):
                reads.append((child.bank, child.addr, SLOT_BASE[split] + i, bool(child.splits), child))
        return reads

    bank_busy = {}
    completions = {}
    written = {}
    pending = list(parents)
    lane_work = [None] * lanes
    lane_lists = [[] for _ in range(lanes)]
    leaf_reads = {b: [] for b in range(BANKS)}
    for leaf in leaves:
        leaf_reads[leaf.bank ^ 2].append(leaf)
    entries = {}
    completion_order = []
    t = 0
    done_parents = 0
    while done_parents < len(parents) or any(leaf_reads.values()) or any(lane_work):
        if t > 5000:
            sys.exit("schedule did not converge")
        # lanes take the next parent whose children are all written back
        for lane in range(lanes):
            if lane_work[lane] is None:
                for parent in pending:
                    ready = all(written.get(c.index, 10 ** 9) < t
                                for children in parent.splits.values() for c in children if c.splits)
                    if ready:
                        pending.remove(parent)
                        lane_work[lane] = [parent, reads_of(parent)]
                        lane_lists[lane].append(parent)
                        break
        # lanes issue reads on free banks
        for lane in range(lanes):
            if lane_work[lane] is None:
                continue
            parent, reads = lane_work[lane]
            issued = []
            for read in reads:
                bank = read[0]
                if (t, bank) in bank_busy or any(r[0] == bank for r in issued):
                    continue
                issued.append(read)
            if not issued:
                continue
            remaining = [r for r in reads if r not in issued]
            if not remaining:
                # the last reads: the write-back slot and a completion slot must be free
                wt = t + WRITE_LATENCY
                if (wt, parent.bank) in bank_busy or completions.get(wt, 0) >= COMPLETIONS_PER_CYCLE:
                    # hold one read back to a later cycle
                    remaining = [issued.pop()]
            for read in issued:
                bank, addr, slot, trusted, node = read
                bank_busy[(t, bank)] = True
                entries[(t, bank)] = (addr, lane, slot, not remaining, trusted, node.index)
            lane_work[lane][1] = remaining
            if not remaining:
                wt = t + WRITE_LATENCY
                bank_busy[(wt, parent.bank)] = True
                entries[(wt, parent.bank)] = ("write", lane, parent.index)
                completions[wt] = completions.get(wt, 0) + 1
                completion_order.append((wt, 1, lane, parent))
                written[parent.index] = wt
                lane_work[lane] = None
                done_parents += 1
        # leaf mode reads fill the idle banks
        for bank in range(BANKS):
            if (t, bank) in bank_busy or not leaf_reads[bank]:
                continue
            ct = t + LEAF_LATENCY
            if completions.get(ct, 0) >= COMPLETIONS_PER_CYCLE:
                continue
            leaf = leaf_reads[bank].pop(0)
            bank_busy[(t, bank)] = True
            entries[(t, bank)] = (leaf.addr + BANK_WORDS, lanes, 0, True, False, leaf.index)
            completions[ct] = completions.get(ct, 0) + 1
            completion_order.append((ct, 0, bank, leaf))
        t += 1

    # decision slots in completion order: within a cycle leaves by bank, then lanes
    completion_order.sort(key=lambda c: (c[0], c[1], c[2]))
    slots = {}
    for slot, (_, _, _, node) in enumerate(completion_order):
        slots[node.index] = slot
    length = max(c[0] for c in completion_order) + 1
    reads = sum(1 for e in entries.values() if e[0] != "write")
    return {
        "entries": entries,
        "slots": slots,
        "length": length,
        "lane_lists": lane_lists,
        "reads": reads,
        "completion_cycles": sorted(set(c[0] for c in completion_order)),
    }


def check(nodes, schedules):
    parents = [n for n in nodes if n.splits]
    edges = sum(len(c) for n in nodes for c in n.splits.values())
    most = max(sum(len(c) for c in n.splits.values()) for n in parents)
    heights = {}
    for p in parents:
        heights[p.height] = heights.get(p.height, 0) + 1
    figures = {
        "nodes": len(nodes),
        "parents": len(parents),
        "leaves": len(nodes) - len(parents),
        "edges": edges,
        "most_children": most,
        "parents_by_height": [heights[h] for h in sorted(heights)],
        "nodes_by_qt_depth": [sum(1 for n in nodes if n.qt_depth == d) for d in range(4)],
    }
    return figures


def sv_package(nodes, schedules, figures):
    parents = [n for n in nodes if n.splits]
    for i, p in enumerate(parents):
        p.ordinal = i
    out = []
    emit = out.append
    emit("// Generated by scripts/node_table.py; do not edit.")
    emit("")
    emit("package pse_node_pkg;")
    emit("")
    emit("  localparam int NODES = %d;" % len(nodes))
    emit("  localparam int PARENTS = %d;" % len(parents))
    emit("  localparam int DECISION_WORDS = %d;" % ((len(nodes) + 3) // 4))
    emit("  localparam int ROOT = %d;" % nodes[0].index)
    emit("")
    emit("  // cost word bank and address; the mode word is at bank ^ 2, address + 128")
    emit("  function automatic logic [8:0] node_place(input logic [8:0] node);")
    emit("    case (node)")
    for n in nodes:
        emit("      9'd%d: node_place = {2'd%d, 7'd%d};" % (n.index, n.bank, n.addr))
    emit("      default: node_place = 9'd0;")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    emit("  // {x[2:0], y[2:0], log2 width - 3, log2 height - 3, QT depth, MTT depth}")
    emit("  function automatic logic [13:0] node_geometry(input logic [8:0] node);")
    emit("    case (node)")
    log2 = {1: 0, 2: 1, 4: 2, 8: 3}
    for n in nodes:
        emit("      9'd%d: node_geometry = {3'd%d, 3'd%d, 2'd%d, 2'd%d, 2'd%d, 2'd%d};"
             % (n.index, n.x, n.y, log2[n.w], log2[n.h], n.qt_depth, n.mtt))
    emit("      default: node_geometry = 14'd0;")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    emit("  // legal splits {TV, TH, BV, BH, QT}; zero for a leaf")
    emit("  function automatic logic [4:0] node_splits(input logic [8:0] node);")
    emit("    case (node)")
    for n in parents:
        mask = sum(1 << (s - 1) for s in n.splits)
        emit("      9'd%d: node_splits = 5'b%s;" % (n.index, format(mask, "05b")))
    emit("      default: node_splits = 5'b00000;")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    emit("  // child of a parent by split code (1 QT .. 5 TV) and position in coding order")
    emit("  function automatic logic [8:0] node_child(input logic [8:0] node, input logic [2:0] split, input logic [1:0] position);")
    emit("    case ({node, split, position})")
    for n in parents:
        for s in sorted(n.splits):
            for i, c in enumerate(n.splits[s]):
                emit("      {9'd%d, 3'd%d, 2'd%d}: node_child = 9'd%d;" % (n.index, s, i, c.index))
    emit("      default: node_child = 9'd0;")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    emit("  // height above the leaves")
    emit("  function automatic logic [2:0] node_height(input logic [8:0] node);")
    emit("    case (node)")
    for n in parents:
        emit("      9'd%d: node_height = 3'd%d;" % (n.index, n.height))
    emit("      default: node_height = 3'd0;")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    emit("  // reduction schedule: one entry per cycle and cost bank")
    emit("  // {read, address[7:0], lane[2:0] (LANES: leaf mode copy), slot[3:0], last, trusted}")
    emit("  typedef logic [17:0] sched_entry_t;")
    emit("")
    for lanes in LANE_COUNTS:
        sched = schedules[lanes]
        emit("  localparam int SCHED_LENGTH_P%d = %d;" % (lanes, sched["length"]))
    emit("")
    emit("  function automatic int sched_length(input int lanes);")
    emit("    case (lanes)")
    for lanes in LANE_COUNTS:
        emit("      %d: sched_length = SCHED_LENGTH_P%d;" % (lanes, lanes))
    emit("      default: sched_length = 0;")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    for lanes in LANE_COUNTS:
        sched = schedules[lanes]
        emit("  function automatic sched_entry_t sched_p%d(input logic [8:0] cycle, input logic [1:0] bank);" % lanes)
        emit("    case ({cycle, bank})")
        for (t, bank) in sorted(sched["entries"]):
            entry = sched["entries"][(t, bank)]
            if entry[0] == "write":
                continue
            addr, lane, slot, last, trusted, _ = entry
            emit("      {9'd%d, 2'd%d}: sched_p%d = {1'b1, 8'd%d, 3'd%d, 4'd%d, 1'b%d, 1'b%d};"
                 % (t, bank, lanes, addr, lane, slot, int(last), int(trusted)))
        emit("      default: sched_p%d = 18'd0;" % lanes)
        emit("    endcase")
        emit("  endfunction")
        emit("")
    emit("  function automatic sched_entry_t sched(input int lanes, input logic [8:0] cycle, input logic [1:0] bank);")
    emit("    case (lanes)")
    for lanes in LANE_COUNTS:
        emit("      %d: sched = sched_p%d(cycle, bank);" % (lanes, lanes))
    emit("      default: sched = 18'd0;")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    emit("  // parents of each lane, in the order that the lane takes them")
    for lanes in LANE_COUNTS:
        sched = schedules[lanes]
        most = max(len(l) for l in sched["lane_lists"])
        emit("  localparam int LANE_PARENTS_P%d = %d;" % (lanes, most))
    emit("")
    for lanes in LANE_COUNTS:
        sched = schedules[lanes]
        emit("  function automatic logic [8:0] lane_parent_p%d(input logic [2:0] lane, input logic [7:0] position);" % lanes)
        emit("    case ({lane, position})")
        for lane, plist in enumerate(sched["lane_lists"]):
            for i, p in enumerate(plist):
                emit("      {3'd%d, 8'd%d}: lane_parent_p%d = 9'd%d;" % (lane, i, lanes, p.index))
        emit("      default: lane_parent_p%d = 9'd0;" % lanes)
        emit("    endcase")
        emit("  endfunction")
        emit("")
    emit("  function automatic logic [8:0] lane_parent(input int lanes, input logic [2:0] lane, input logic [7:0] position);")
    emit("    case (lanes)")
    for lanes in LANE_COUNTS:
        emit("      %d: lane_parent = lane_parent_p%d(lane, position);" % (lanes, lanes))
    emit("      default: lane_parent = 9'd0;")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    emit("  // decision slot of each node: the order in which its decision reaches the writer")
    for lanes in LANE_COUNTS:
        sched = schedules[lanes]
        emit("  function automatic logic [8:0] node_slot_p%d(input logic [8:0] node);" % lanes)
        emit("    case (node)")
        for n in nodes:
            emit("      9'd%d: node_slot_p%d = 9'd%d;" % (n.index, lanes, sched["slots"][n.index]))
        emit("      default: node_slot_p%d = 9'd0;" % lanes)
        emit("    endcase")
        emit("  endfunction")
        emit("")
    emit("  function automatic logic [8:0] node_slot(input int lanes, input logic [8:0] node);")
    emit("    case (lanes)")
    for lanes in LANE_COUNTS:
        emit("      %d: node_slot = node_slot_p%d(node);" % (lanes, lanes))
    emit("      default: node_slot = 9'd0;")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    emit("endpackage")
    emit("")
    return "\n".join(out)


def validate(nodes, sched, lanes):
    """Replay a schedule and check the rules that the RTL relies on."""
    by_index = {n.index: n for n in nodes}
    reads = [(t, b, e) for (t, b), e in sched["entries"].items() if e[0] != "write"]
    writes = {e[2]: t for (t, b), e in sched["entries"].items() if e[0] == "write"}
    for (t, b), e in sched["entries"].items():
        if e[0] == "write":
            node = by_index[e[2]]
            assert node.bank == b
    for t, b, e in reads:
        addr, lane, slot, last, trusted, index = e
        node = by_index[index]
        if trusted:
            assert node.splits and writes[index] < t, "child read before its write-back"
    completions = {}
    for c in sched["completion_cycles"]:
        pass
    assert len(sched["slots"]) == len(nodes)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="rtl/pse_node_pkg.sv")
    args = parser.parse_args()
    nodes = build_tree()
    canonical_order(nodes)
    compute_heights(nodes)
    load = assign_banks(nodes)
    schedules = {lanes: schedule(nodes, lanes) for lanes in LANE_COUNTS}
    for lanes in LANE_COUNTS:
        validate(nodes, schedules[lanes], lanes)
    figures = check(nodes, schedules)
    with open(args.out, "w") as handle:
        handle.write(sv_package(nodes, schedules, figures))
    for name, value in figures.items():
        print("%-20s %s" % (name, value))
    print("%-20s %s" % ("bank_load", load))
    for lanes in LANE_COUNTS:
        s = schedules[lanes]
        print("P=%d  schedule %d cycles, %d reads" % (lanes, s["length"], s["reads"]))


if __name__ == "__main__":
    main()
