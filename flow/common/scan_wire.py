"""Scan wiring against signal wiring, from the routing where a database has it."""

import re
from collections import defaultdict

import odb

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
LATCH = re.compile(r"^DLL")


def is_clock_net(net):
    if net.getSigType() == "CLOCK":
        return True
    return any(i.getMTerm().getName() in ("CLK", "clk") and i.isInputSignal() for i in net.getITerms())


def signal_nets(block):
    return [net for net in block.getNets()
            if net.getSigType() == "SIGNAL" and not net.isSpecial() and not is_clock_net(net)]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


class ScanLoads:
    """Tells scan loads from functional ones, through buffers and inverters"""

    def __init__(self, out_stem="scan_out"):
        self.out_stem = out_stem
        self.only_scan = {}

    def iterm_is_scan(self, iterm):
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if pin == "SI" and inst.findITerm("SE") is not None:
            return True
        if pin == "D" and LATCH.match(master.getName()):
            return True
        # a retiming flop takes the bit on D and SI alike
        if pin == "D" and inst.findITerm("SI") is not None and inst.findITerm("SI").getNet() == iterm.getNet():
            return True
        if master.isBlock() and pin.startswith("scan_in["):
            return True
        if BUFFER.match(master.getName()):
            out = output_net(inst)
            return out is not None and self.net_is_scan(out)
        return False

    def bterm_is_scan(self, bterm):
        return bterm.getName().startswith(self.out_stem + "[")

    def loads(self, net):
        """(object, is_scan) for every load of a net"""
        found = [(i, self.iterm_is_scan(i)) for i in net.getITerms() if i.isInputSignal()]
        found += [(b, self.bterm_is_scan(b)) for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
        return found

    def net_is_scan(self, net):
        key = net.getId()
        if key not in self.only_scan:
            self.only_scan[key] = False
            loads = self.loads(net)
            self.only_scan[key] = bool(loads) and all(scan for _, scan in loads)
        return self.only_scan[key]


def pin_boxes(term):
    """(layer name, box) of a pin's shapes"""
    boxes = []
    if isinstance(term, odb.dbBTerm):
        for bpin in term.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box))
        return boxes
    for layer, rect in term.getGeometries():
        if layer is not None:
            boxes.append((layer.getName(), rect))
    return boxes


def term_xy(term):
    if isinstance(term, odb.dbBTerm):
        box = term.getBBox()
        return box.xCenter(), box.yCenter()
    _, x, y = term.getAvgXY()
    return x, y


def hpwl(points):
    if len(points) < 2:
        return 0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


class RoutedTree:
    """Graph of a routed net: nodes are (x, y, layer), edges carry their length"""

    def __init__(self, wire):
        self.edges = defaultdict(dict)
        segments = []
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        by_id = {}
        previous = None
        layer = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op == odb.dbWireDecoder.PATH:
                layer = decoder.getLayer().getName()
                previous = None
            elif op in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                previous = by_id.get(decoder.getJunctionValue())
                if previous is not None and previous[2] != layer:
                    node = (previous[0], previous[1], layer)
                    self.join(previous, node, 0)
                    previous = node
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2] if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                node = (x, y, layer)
                self.edges[node]
                if previous is not None and previous != node:
                    segments.append((previous, node))
                by_id[decoder.getJunctionId()] = node
                previous = node
            elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                layer = top if layer == bottom else bottom
                if previous is not None:
                    node = (previous[0], previous[1], layer)
                    self.join(previous, node, 0)
                    previous = node
                    by_id[decoder.getJunctionId()] = node

        # The router joins a path to the middle of another, or drops a via onto
        # it, without a point there, so each segment is cut at every node on it.
        on_layer = defaultdict(list)
        for node in self.edges:
            on_layer[node[2]].append(node)
        for a, b in segments:
            if a[0] == b[0]:
                low, high = sorted((a[1], b[1]))
                inside = [n for n in on_layer[a[2]] if n[0] == a[0] and low < n[1] < high]
                points = sorted([a, b] + inside, key=lambda n: n[1])
            else:
                low, high = sorted((a[0], b[0]))
                inside = [n for n in on_layer[a[2]] if n[1] == a[1] and low < n[0] < high]
                points = sorted([a, b] + inside, key=lambda n: n[0])
            for u, v in zip(points, points[1:]):
                self.join(u, v, abs(u[0] - v[0]) + abs(u[1] - v[1]))

    def join(self, a, b, length):
        self.edges[a][b] = length
        self.edges[b][a] = length

    def length(self):
        return sum(length for node in self.edges for length in self.edges[node].values()) / 2

    def terminal(self, term):
        """The node where a pin joins the routing: inside a pin shape on its own
        layer if any, else inside a pin shape, else the nearest"""
        boxes = pin_boxes(term)
        inside_layer, inside = [], []
        for node in self.edges:
            x, y, layer = node
            for pin_layer, box in boxes:
                if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                    (inside_layer if pin_layer == layer else inside).append(node)
                    break
        if inside_layer or inside:
            return (inside_layer or inside)[0]
        if not self.edges:
            return None
        x, y = term_xy(term)
        return min(self.edges, key=lambda n: abs(n[0] - x) + abs(n[1] - y))

    def kept_length(self, terminals):
        """Wire left once every branch that leads to no terminal is pruned"""
        degree = {node: len(others) for node, others in self.edges.items()}
        removed = set()
        leaves = [node for node, d in degree.items() if d <= 1 and node not in terminals]
        cut = 0
        while leaves:
            node = leaves.pop()
            if node in removed:
                continue
            removed.add(node)
            for other, length in self.edges[node].items():
                if other in removed:
                    continue
                cut += length
                degree[other] -= 1
                if degree[other] <= 1 and other not in terminals:
                    leaves.append(other)
        return self.length() - cut


def measure(block, out_stem="scan_out"):
    """Scan and signal wirelength in um, the method, and counts of the nets.

    A net that only scan uses (a lockup latch's output, a scan port's net, a
    hold buffer on a shift path) counts whole. Most links share the launching
    flop's QN net with its functional loads, and there only the wire that the
    scan loads alone need is counted: on a routed net the branches that serve
    nothing else, before routing the half-perimeter that they add.

    The method is 'routed' when every signal net with two or more pins has
    routing, 'hpwl' when none has, and 'mixed' otherwise (which the checks
    treat as a failure to measure).
    """
    dbu = block.getDbUnitsPerMicron()
    scan = ScanLoads(out_stem)
    nets = signal_nets(block)
    routed = [net for net in nets if net.getWire() is not None]
    multi = [net for net in nets if net.getITermCount() + net.getBTermCount() >= 2]
    if len(routed) == 0:
        method = "hpwl"
    elif all(net.getWire() is not None for net in multi):
        method = "routed"
    else:
        method = "mixed"

    signal = 0
    scan_whole = 0
    scan_shared = 0
    counts = {"signal": len(nets), "scan_only": 0, "shared": 0}
    for net in nets:
        loads = scan.loads(net)
        driver = [i for i in net.getITerms() if i.isOutputSignal()] + \
                 [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
        terms = driver + [term for term, _ in loads]
        functional = driver + [term for term, is_scan in loads if not is_scan]
        has_scan = any(is_scan for _, is_scan in loads)
        wire = net.getWire()
        if method != "hpwl" and wire is not None:
            tree = RoutedTree(wire)
            total = tree.length()
            if has_scan and len(functional) > len(driver):
                ends = {tree.terminal(term) for term in terms}
                kept = {tree.terminal(term) for term in functional}
                extra = tree.kept_length(ends) - tree.kept_length(kept)
            else:
                extra = total
        else:
            total = hpwl([term_xy(term) for term in terms])
            extra = total - hpwl([term_xy(term) for term in functional])
        signal += total
        if has_scan and len(functional) == len(driver):
            scan_whole += total
            counts["scan_only"] += 1
        elif has_scan:
            scan_shared += max(extra, 0)
            counts["shared"] += 1
    return {
        "method": method,
        "signal_um": signal / dbu,
        "scan_um": (scan_whole + scan_shared) / dbu,
        "scan_only_um": scan_whole / dbu,
        "scan_shared_um": scan_shared / dbu,
        "nets": counts,
    }


def enable_wire(block, method, port="scan_en"):
    """Wire of the scan enable tree, through buffers, in um"""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return 0.0
    dbu = block.getDbUnitsPerMicron()
    total = 0
    pending = [bterm.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        wire = net.getWire()
        if method != "hpwl" and wire is not None:
            total += RoutedTree(wire).length()
        else:
            total += hpwl([term_xy(t) for t in list(net.getITerms()) + list(net.getBTerms())])
        for iterm in net.getITerms():
            if iterm.isInputSignal() and BUFFER.match(iterm.getInst().getMaster().getName()):
                out = output_net(iterm.getInst())
                if out is not None:
                    pending.append(out)
    return total / dbu
