# SRAM array map
#
# Run in KLayout: klayout -zz -r checks/sram_map.py -rd cdl=FILE.cdl -rd gds=FILE.gds
#   [-rd pattern=checkerboard] [-rd out=build/sram_map]

import collections
import itertools
import os
import re
import sys
import time

import pya

macro = "RM_IHPSG13_1P_256x64_c2_bm_bist"
words, bits, rows, columns = 256, 64, 64, 256
start = time.time()


def say(message):
    print("sram map: %s (%.0f s)" % (message, time.time() - start))
    sys.stdout.flush()


def fail(reason):
    print("sram map: FAIL, " + reason)
    sys.exit(1)


cdl_file, gds_file = globals().get("cdl", ""), globals().get("gds", "")
pattern, out_dir = globals().get("pattern", "checkerboard"), globals().get("out", "build/sram_map")
patterns = {
    "checkerboard": lambda address, bit: (address ^ address >> 2) & 1,
    "solid_column": lambda address, bit: address & 1,
    "solid_row": lambda address, bit: address >> 2 & 1,
    "solid": lambda address, bit: 0,
}
if pattern not in patterns:
    fail("unknown pattern %s, expected one of %s" % (pattern, ", ".join(patterns)))
for path in (cdl_file, gds_file):
    if not os.path.isfile(path):
        fail("cannot read %s" % (path or "the file, -rd cdl= and -rd gds= are needed"))

# Read the netlist
statements = []
for raw in open(cdl_file, encoding="latin-1"):
    text = raw.strip()
    if not text or text.startswith("*"):
        continue
    if text.startswith("+"):
        statements[-1] += " " + text[1:]
    else:
        statements.append(text)
subckts = {}
current = None
for text in statements:
    tokens = text.split()
    key = tokens[0].upper()
    if key == ".SUBCKT":
        current = subckts[tokens[1]] = {"pins": tokens[2:], "insts": [], "mos": [], "res": []}
    elif key == ".ENDS":
        current = None
    elif current is None:
        fail("statement outside a subcircuit: " + text[:60])
    elif key[0] == "X":
        cut = tokens.index("/") if "/" in tokens else len(tokens) - 1
        current["insts"].append((tokens[0], tokens[1:cut], tokens[-1]))
    elif key[0] == "M" and ("nmos" in tokens[5] or "pmos" in tokens[5]):
        current["mos"].append(("n" if "nmos" in tokens[5] else "p", tokens[1], tokens[2], tokens[3]))
    elif key[0] == "R":
        current["res"].append((tokens[1], tokens[2]))
    else:
        fail("unparsed netlist statement: " + text[:60])
if macro not in subckts:
    fail("%s has no subcircuit %s" % (cdl_file, macro))

# Flatten it, shorting the resistors
parent = {}


def find(net):
    while parent.get(net, net) != net:
        net = parent[net]
    return net


leaves, instances, loose = [], {}, []


def flatten(name, path, pinmap):
    sub = subckts[name]

    def net(local):
        return pinmap.get(local, local if local.endswith("!") else path + "/" + local)

    for a, b in sub["res"]:
        if find(net(a)) != find(net(b)):
            parent[find(net(a))] = find(net(b))
    for kind, drain, gate, source in sub["mos"]:
        loose.append((kind, net(drain), net(gate), net(source)))
    for instance, nets, model in sub["insts"]:
        child = subckts.get(model)
        if child is None or len(child["pins"]) != len(nets):
            fail("instance %s/%s of %s does not match a subcircuit" % (path, instance, model))
        childmap = dict(zip(child["pins"], [net(n) for n in nets]))
        instances[path + "/" + instance] = (model, childmap)
        if child["insts"]:
            flatten(model, path + "/" + instance, childmap)
        else:
            for a, b in child["res"]:
                if a in childmap and b in childmap and find(childmap[a]) != find(childmap[b]):
                    parent[find(childmap[a])] = find(childmap[b])
            leaves.append((model, childmap))


flatten(macro, "", {pin: pin for pin in subckts[macro]["pins"]})
say("netlist has %d leaf cells and %d transistors outside them" % (len(leaves), len(loose)))

# Derive the leaf cell functions from their transistors
cell_kinds = [
    (r"RSC_IHPSG13_C?INVX\d+(_WN)?", "inv", ["A"], ["Z"]),
    (r"RSC_IHPSG13_(WLDRV|CBUF)X\d+", "buf", ["A"], ["Z"]),
    (r"RSC_IHPSG13_C?NAND[23]X\d", "nand", None, ["Z"]),
    (r"RSC_IHPSG13_NOR[23]X\d", "nor", None, ["Z"]),
    (r"RSC_IHPSG13_AND2X\d", "and", None, ["Z"]),
    (r"RSC_IHPSG13_TIEL", "low", [], ["Z"]),
    (r"RSC_IHPSG13_TIEH", "high", [], ["Z"]),
    (r"RSC_IHPSG13_DFNQMX2IX1", "muxflop", ["BE", "BI", "D"], ["QI", "QIN"]),
    (r"RSC_IHPSG13_LHPQX2", "latch", ["CP", "D"], ["Q"]),
]


def logic(kind, values):
    known = None not in values
    if kind in ("inv", "nand"):
        return (1 if 0 in values else 0 if known else None,)
    if kind in ("buf", "and"):
        return (0 if 0 in values else 1 if known else None,)
    if kind == "nor":
        return (0 if 1 in values else 1 if known else None,)
    if kind in ("low", "high"):
        return (int(kind == "high"),)
    if kind == "muxflop":
        q = None if values[0] is None else values[1 if values[0] else 2]
        return q, None if q is None else 1 - q
    return (values[1] if values[0] == 1 else None,)


def switch_level(mos, state, fixed):
    state = dict(state, **fixed)
    state.update({gate: fixed[source] for _, drain, gate, source in mos if gate == drain and source in fixed})
    for _ in range(20):
        before = dict(state)
        for node in set(n for _, d, _, s in mos for n in (d, s)) - set(fixed):
            seen, driven = [node], set()
            for x in seen:
                for kind, drain, gate, source in mos:
                    other = source if x == drain else drain if x == source else None
                    if other is None or state.get(gate) != (1 if kind == "n" else 0):
                        continue
                    if other in fixed:
                        driven.add(fixed[other])
                    elif other not in seen:
                        seen.append(other)
            state[node] = driven.pop() if len(driven) == 1 else None if driven else state.get(node)
        if state == before:
            return state
    fail("a leaf cell does not settle at switch level")


# Check flops after a falling clock edge and latches while open
leaf_kind = {}
for model in sorted(set(m for m, _ in leaves)):
    for name_re, kind, inputs, outputs in cell_kinds:
        if re.fullmatch(name_re, model):
            pins = [p for p in subckts[model]["pins"] if p not in outputs + ["VDD", "VSS"]]
            leaf_kind[model] = (kind, pins if inputs is None else inputs, outputs)
    if model not in leaf_kind:
        continue
    kind, inputs, outputs = leaf_kind[model]
    for combo in itertools.product((0, 1), repeat=len(inputs)):
        applied = dict(zip(inputs, combo), VDD=1, VSS=0)
        state = switch_level(subckts[model]["mos"], {}, dict(applied, CN=1) if kind == "muxflop" else applied)
        state = switch_level(subckts[model]["mos"], state, dict(applied, CN=0)) if kind == "muxflop" else state
        if (kind != "latch" or applied["CP"]) and tuple(state.get(p) for p in outputs) != logic(kind, combo):
            fail("%s does not behave as a %s" % (model, kind))
say("%d leaf cell types checked against their transistors: %s" % (
    len(leaf_kind), " ".join(m.replace("RSC_IHPSG13_", "") for m in sorted(leaf_kind))))

# Collect gates, bit cells and decoder ports
gates, cells = [], []
readers = collections.defaultdict(list)
for model, pins in leaves:
    if model.endswith("_BITKIT_CELL"):
        cells.append({n: find(pins[n]) for n in ("LWL", "RWL", "BLT_BOT", "BLC_BOT")})
    elif model in leaf_kind:
        kind, inputs, outputs = leaf_kind[model]
        gate = (kind, [find(pins[p]) for p in inputs], [find(pins[p]) for p in outputs])
        for net in gate[1]:
            readers[net].append(len(gates))
        gates.append(gate)


def ports(suffix, count=1):
    found = [pins for path, (model, pins) in instances.items() if model.endswith(suffix)]
    if len(found) != count:
        fail("netlist has %d %s, expected %d" % (len(found), suffix, count))
    return found


wl_o = [find(ports("_ROWDEC6")[0]["WL_O<%d>" % n]) for n in range(rows)]
addr_dec = [find(ports("_COLDEC2")[0]["ADDR_DEC<%d>" % j]) for j in range(4)]
bit_line = {}
for pins in ports("_COLCTRL2", bits):
    bit = int(re.fullmatch(r"A_DIN<(\d+)>", pins["A_DW_I"]).group(1))
    for m in range(4):
        bit_line[find(pins["A_BLT<%d>" % m])] = (bit, m)
row_driver = {gate[2][0]: wl_o.index(gate[1][0]) for gate in gates if gate[0] == "buf" and gate[1][0] in wl_o}
for cell in cells:
    cell["n"] = row_driver.get(cell["LWL"])
    cell["bit"], cell["m"] = bit_line.get(cell["BLT_BOT"], (None, None))
word_lines = set(cell["LWL"] for cell in cells)
pairs = set((cell["BLT_BOT"], cell["BLC_BOT"]) for cell in cells)
say("netlist: %d bit cells, %d word-line nets from %d decoder outputs, %d bit-line pairs" % (
    len(cells), len(word_lines), len(wl_o), len(pairs)))
if (len(cells), len(word_lines), len(pairs)) != (words * bits, 2 * rows, columns):
    fail("netlist bit cell, word-line or bit-line count is not what the macro must have")
if any(cell["n"] is None or cell["bit"] is None or cell["LWL"] != cell["RWL"] for cell in cells):
    fail("a bit cell hangs on no decoder output or no column driver")

# Find the storage node behind the true bit line
cell_mos = subckts[[m for m, _ in leaves if m.endswith("_BITKIT_CELL")][0]]["mos"]
true_node = [s if d in ("BLT_BOT", "BLT_TOP") else d for k, d, g, s in cell_mos
             if g in ("LWL", "RWL") and ("BLT_BOT" in (d, s) or "BLT_TOP" in (d, s))]
if len(true_node) != 1:
    fail("the bit cell has no single access device on its true bit line")

# Settle the gates after each input change
values, forced = {}, {}


def apply(inputs):
    queue = collections.deque(range(len(gates)) if not values else [])
    for net, value in inputs.items():
        net = find(net)
        forced[net] = value
        if values.get(net) != value:
            values[net] = value
            queue.extend(readers[net])
    for step in itertools.count():
        if not queue:
            return
        if step > 100 * len(gates):
            fail("the netlist does not settle")
        kind, sources, outputs = gates[queue.popleft()]
        for net, value in zip(outputs, logic(kind, [values.get(n) for n in sources])):
            if net not in forced and values.get(net) != value:
                values[net] = value
                queue.extend(readers[net])


channel = collections.defaultdict(list)
for kind, drain, gate, source in loose:
    drain, gate, source = find(drain), find(gate), find(source)
    channel[drain].append((source, gate, kind))
    channel[source].append((drain, gate, kind))
rails = {find("VDD!"): 1, find("VDDARRAY!"): 1, find("VSS!"): 0}


def level(net):
    seen, stack, reached = {net}, [net], set()
    while stack:
        x = stack.pop()
        if x in rails:
            reached.add(rails[x])
            continue
        for other, gate, kind in channel[x]:
            if values.get(gate) is None:
                return "X"
            if values[gate] == (1 if kind == "n" else 0) and other not in seen:
                seen.add(other)
                stack.append(other)
    return reached.pop() if len(reached) == 1 else ("X" if reached else "Z")


# Write every word in the netlist through one port
# The control block's clock phases are held at the write phase, not simulated.
# Registers and latches are taken as loaded, so each passes its selected input.
held = {"/a_cs": 1, "/a_eclk": 0, "/a_wclk": 1, "/a_rclk": 0, "A_BIST_EN": 0}
for name in held:
    if find(name) not in readers:
        fail("netlist has no net %s" % name)
by_word_line = collections.defaultdict(list)
for index, cell in enumerate(cells):
    by_word_line[cell["LWL"]].append(index)


def write_trace(test_port):
    used, idle = ("A_BIST_", "A_") if test_port else ("A_", "A_BIST_")
    apply(dict(held, **{"A_BIST_EN": int(test_port)},
               **{"%sBM<%d>" % (p, d): 1 for p in ("A_", "A_BIST_") for d in range(bits)},
               **{"%sDIN<%d>" % (idle, d): 0 for d in range(bits)},
               **{"%sADDR<%d>" % (idle, k): 0 for k in range(8)}))
    netlist_cell, decoded, stored, errors = {}, {}, {}, collections.Counter()
    for address in range(words):
        written = {}
        for data in (0, 1):
            apply(dict({"%sADDR<%d>" % (used, k): address >> k & 1 for k in range(8)},
                       **{"%sDIN<%d>" % (used, d): data ^ d & 1 for d in range(bits)}))
            rows_on = [n for n in range(rows) if values.get(wl_o[n]) == 1]
            muxes_on = [j for j in range(4) if values.get(addr_dec[j]) == 1]
            lines_on = [w for w in word_lines if values.get(w) == 1]
            if len(rows_on) != 1 or len(muxes_on) != 1 or len(lines_on) != 2:
                errors["decode"] += 1
                continue
            decoded[address] = (rows_on[0], muxes_on[0])
            errors["undriven word lines"] += sum(values.get(w) is None for w in word_lines)
            for index in by_word_line[lines_on[0]] + by_word_line[lines_on[1]]:
                true, comp = level(cells[index]["BLT_BOT"]), level(cells[index]["BLC_BOT"])
                if true == comp == "Z":
                    continue
                if true not in (0, 1) or comp != 1 - true:
                    errors["bit lines not driven apart"] += 1
                    continue
                written.setdefault(index, []).append(true ^ cells[index]["bit"] & 1)
        for index, levels in written.items():
            bit = cells[index]["bit"]
            if len(levels) != 2 or levels[0] == levels[1] or (address, bit) in netlist_cell:
                errors["cells written twice or not by the data"] += 1
            netlist_cell[address, bit] = index
            stored[address, bit] = levels[1]
        if len(set(cells[i]["bit"] for i in written)) != bits:
            errors["words not %d cells wide" % bits] += 1
    port = "test port" if test_port else "functional port"
    say("netlist, %s: %d (address, bit) cells written, %d distinct, %d stored inverted at node %s, errors %s" % (
        port, len(netlist_cell), len(set(netlist_cell.values())), list(stored.values()).count(0), true_node[0],
        dict(+errors) or "none"))
    if +errors or len(set(netlist_cell.values())) != words * bits:
        fail("the netlist write trace through the %s is incomplete" % port)
    return netlist_cell, decoded, stored


# Trace both ports and compare them
# The memory test writes through the test port, functional traffic through
# the other, so the map must be the same for both.
say("writing all %d words in the netlist through each port, data 0 then 1" % words)
netlist_cell, decoded, stored = write_trace(False)
test_cell, test_decoded, test_stored = write_trace(True)
port_differences = sum(test_cell.get(key) != index or test_stored.get(key) != stored[key]
                       for key, index in netlist_cell.items())
say("netlist: the two ports write the same cell with the same polarity for %d of %d (address, bit), "
    "differences %d" % (len(netlist_cell) - port_differences, len(netlist_cell), port_differences))
if port_differences or test_decoded != decoded:
    fail("the test port writes another cell than the functional port for %d (address, bit)" % port_differences)

# Read the layout labels of the cells on the map
say("reading " + gds_file)
layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(macro)
if top is None:
    fail("%s has no cell %s" % (gds_file, macro))
wanted = {
    "ROWDEC6": r"WL_O<\d+>", "WLDRV16X8": r"[AZ]<\d+>", "COLDEC2": r"ADDR_DEC<\d+>",
    "COLDRV13X8": r"ADDR_DEC_[IO]<\d+>", "COLCTRL2": r"A_DW_I|A_ADDR_DEC<\d>|A_BL[TC]<\d>",
    "BITKIT_CELL": r"LWL|RWL|BLT_BOT|BLC_BOT", "top": r"A_DIN<\d+>",
}
metals = {8: [(8, 0), (8, 2)], 10: [(10, 0), (10, 2)], 30: [(30, 0), (30, 2)], 50: [(50, 0), (50, 2)]}
found = []
for metal in metals:
    index = layout.find_layer(metal, 25)
    if index is None:
        fail("layout has no text layer %d/25" % metal)
    shapes = pya.RecursiveShapeIterator(layout, top, index)
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        kind = "top" if shapes.cell_index() == top.cell_index() else shapes.cell().name[14:]
        text = shapes.shape().text
        if kind in wanted and re.fullmatch(wanted[kind], text.string):
            point = shapes.trans() * pya.Point(text.x, text.y)
            found.append((kind, shapes.trans().to_s(), shapes.trans().disp, text.string, metal, point))
        shapes.next()
say("layout: %d labels on the map cells" % len(found))

# Extract the metal connectivity of the flattened layout
top.flatten(-1, True)
extractor = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, top, []))
extractor.threads = 4
regions = {}


for metal, specs in metals.items():
    regions[metal] = sum((extractor.make_layer(layout.layer(*spec)) for spec in specs[1:]),
                         extractor.make_layer(layout.layer(*specs[0])))
    extractor.register(regions[metal], "metal%d" % metal)
stack = [extractor.make_layer(layout.layer(layer, 0)) for layer in (5, 6)]
for metal, via in ((8, 19), (10, 29), (30, 49), (50, None)):
    stack += [regions[metal]] + ([extractor.make_layer(layout.layer(via, 0))] if via else [])
for lower, upper in zip(stack, stack[1:] + [None]):
    extractor.connect(lower)
    if upper is not None:
        extractor.connect(lower, upper)
extractor.extract_netlist()
say("layout connectivity extracted")

# Tie each label to its extracted net
placed = collections.defaultdict(dict)
origin, layout_errors = {}, collections.Counter()
for kind, key, disp, name, metal, point in found:
    net = extractor.probe_net(regions[metal], point)
    placed[kind, key][name] = None if net is None else net.cluster_id
    origin[kind, key] = disp
    layout_errors["labels on no metal"] += net is None


def places(kind, count):
    keys = [k for k in placed if k[0] == kind]
    if len(keys) != count:
        fail("layout has %d labelled %s, expected %d" % (len(keys), kind, count))
    return [placed[k] for k in keys]


wl_index = {places("ROWDEC6", 1)[0].get("WL_O<%d>" % n): n for n in range(rows)}
wl_of = {}
for labels in places("WLDRV16X8", 8):
    for k in range(16):
        wl_of[labels.get("Z<%d>" % k)] = wl_index.get(labels.get("A<%d>" % k))
dec_index = {places("COLDEC2", 1)[0].get("ADDR_DEC<%d>" % j): j for j in range(4)}
dec_of = {}
for labels in places("COLDRV13X8", 2):
    for k in range(8):
        dec_of[labels.get("ADDR_DEC_O<%d>" % k)] = dec_index.get(labels.get("ADDR_DEC_I<%d>" % k))
din = {net: int(name[6:-1]) for name, net in places("top", 1)[0].items()}
line_of = {}
for labels in places("COLCTRL2", bits):
    bit = din.get(labels.get("A_DW_I"))
    for m in range(4):
        entry = (bit, m, dec_of.get(labels.get("A_ADDR_DEC<%d>" % m)))
        line_of[labels.get("A_BLT<%d>" % m)] = entry + ("T",)
        line_of[labels.get("A_BLC<%d>" % m)] = entry + ("C",)
layout_cell = {}
for kind, key in [k for k in placed if k[0] == "BITKIT_CELL"]:
    labels = placed[kind, key]
    n = wl_of.get(labels.get("LWL"))
    true, comp = line_of.get(labels.get("BLT_BOT")), line_of.get(labels.get("BLC_BOT"))
    if None in (n, true, comp) or None in true or labels.get("LWL") != labels.get("RWL"):
        layout_errors["cells with an untraced label"] += 1
        continue
    if true[3] != "T" or comp[:3] != true[:3]:
        layout_errors["cells with swapped or split bit lines"] += 1
        continue
    if (n, true[0], true[2]) in layout_cell:
        layout_errors["cells sharing a word line and bit line"] += 1
    layout_cell[n, true[0], true[2]] = (true[1], origin[kind, key])
x_values = sorted(set(p.x for _, p in layout_cell.values()))
y_values = sorted(set(p.y for _, p in layout_cell.values()))
row_at = {y: row for row, y in enumerate(y_values)}
column_at = {x: column for column, x in enumerate(x_values)}
say("layout: %d bit cells traced in %d rows and %d columns, errors %s" % (
    len(layout_cell), len(y_values), len(x_values), dict(+layout_errors) or "none"))
if +layout_errors or len(layout_cell) != words * bits or len(y_values) != rows or len(x_values) != columns:
    fail("the layout trace is incomplete")

# Compare both maps cell by cell
mismatches = collections.Counter()
where = {}
for (address, bit), index in netlist_cell.items():
    n, j = decoded[address]
    cell = cells[index]
    m, origin_point = layout_cell.get((n, bit, j), (None, None))
    if cell["n"] != n:
        mismatches["word line"] += 1
    if m != cell["m"]:
        mismatches["column mux leg"] += 1
    if origin_point is not None:
        where[address, bit] = (row_at[origin_point.y], column_at[origin_point.x])
say("netlist and layout agree on %d of %d cells, mismatches %s" % (
    words * bits - sum(mismatches.values()), words * bits, dict(+mismatches) or "none"))
if +mismatches or len(where) != words * bits:
    fail("%d cells differ between netlist and layout" % sum(mismatches.values()))

# Check the map factors into row and column
row_of, column_of, formula = {}, {}, 0
for (address, bit), (row, column) in where.items():
    if row_of.setdefault(address >> 2, row) != row or column_of.setdefault((bit, address & 3), column) != column:
        fail("the row does not follow A[7:2] or the column does not follow the bit and A[1:0]")
    expect = 4 * bit + 3 - (address & 3) if bit < 32 else 128 + 4 * (bit - 32) + (address & 3)
    formula += (row, column) != (address >> 2, expect)
say("row = A[7:2] from the bottom, column = 4d + 3 - A[1:0] west (bits 0-31), "
    "128 + 4(d-32) + A[1:0] east (bits 32-63): %d exceptions" % formula)
for address, bit in [(0, 0), (1, 0), (3, 0), (4, 0), (0, 31), (0, 32), (5, 40), (255, 63)]:
    row, column = where[address, bit]
    say("  A=%3d bit %2d -> row %2d column %3d at (%.3f, %.3f) um" % (
        address, bit, row, column, x_values[column] * layout.dbu, y_values[row] * layout.dbu))
if formula:
    fail("%d cells are off the documented map" % formula)

# Write the row and column tables
os.makedirs(out_dir, exist_ok=True)
with open(os.path.join(out_dir, "sram_rows.csv"), "w") as table:
    table.write("row,a7_2,y_um\n")
    for word_row, row in sorted(row_of.items(), key=lambda item: item[1]):
        table.write("%d,%d,%.3f\n" % (row, word_row, y_values[row] * layout.dbu))
with open(os.path.join(out_dir, "sram_columns.csv"), "w") as table:
    table.write("column,matrix,bit,a1_0,x_um\n")
    for (bit, low), column in sorted(column_of.items(), key=lambda item: item[1]):
        table.write("%d,%s,%d,%d,%.3f\n" % (
            column, "west" if bit < 32 else "east", bit, low, x_values[column] * layout.dbu))
say("wrote sram_rows.csv and sram_columns.csv in " + out_dir)

# Check the background on neighbouring cells
value = {where[key]: patterns[pattern](*key) ^ (1 - stored[key]) for key in where}
gaps = [b - a for a, b in zip(x_values, x_values[1:])]
pitch = min(gaps)
vertical = [((r, c), (r + 1, c)) for r in range(rows - 1) for c in range(columns)]
horizontal = [((r, c), (r, c + 1)) for r in range(rows) for c in range(columns - 1) if gaps[c] < 2 * pitch]
across = [((r, c), (r, c + 1)) for r in range(rows) for c in range(columns - 1) if gaps[c] >= 2 * pitch]
if (len(vertical), len(horizontal), len(across)) != (16128, 16256, 64):
    fail("neighbour counts %d/%d/%d are not what the macro must have" % (
        len(vertical), len(horizontal), len(across)))
equal = {name: [p for p in group if value[p[0]] == value[p[1]]]
         for name, group in (("vertical", vertical), ("horizontal", horizontal), ("across", across))}
say("row pitch %s um" % " and ".join("%.3f" % (g * layout.dbu) for g in sorted(set(
    b - a for a, b in zip(y_values, y_values[1:])))))
say("pattern %s: vertical pairs %d, equal %d; horizontal pairs %d, equal %d" % (
    pattern, len(vertical), len(equal["vertical"]), len(horizontal), len(equal["horizontal"])))
say("pattern %s: %d pairs face each other across the row decoder (%.1f um apart), equal %d, not counted" % (
    pattern, len(across), max(gaps) * layout.dbu, len(equal["across"])))
for first, second in (equal["vertical"] + equal["horizontal"])[:3]:
    say("  equal neighbours at row %d column %d and row %d column %d" % (first + second))
bad = len(equal["vertical"]) + len(equal["horizontal"])
if bad:
    fail("%d adjacent cell pairs hold the same value under pattern %s" % (bad, pattern))
print("sram map: PASS")
