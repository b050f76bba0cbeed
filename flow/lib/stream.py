# ----------------------------------------------------------------------------
# stream.py
# GDS merge of a routed DEF in KLayout
# ----------------------------------------------------------------------------

import collections
import os
import re
import sys

import pya


def message(text):
    print("flow: " + text, flush=True)


def fail(text):
    print("stream: error: " + text, flush=True)
    sys.exit(1)


def argument(name):
    value = globals().get(name)
    if value is None:
        fail("missing -rd %s=..." % name)
    return value


def words(name):
    return argument(name).split()


# ============================================================================
# Signal vias of the DEF
# ============================================================================

KEYWORDS = {"NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHAPE", "STYLE", "TAPER",
            "TAPERRULE", "RECT", "VIRTUAL", "MASK", "USE", "SOURCE"}


def def_signal_vias(path):
    counts = collections.Counter()
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            for token in re.findall(r"\)\s+([A-Za-z_][\w\[\]$.]*)", line):
                if token not in KEYWORDS:
                    counts[token] += 1
    return counts


# ============================================================================
# Inputs
# ============================================================================

def_file = argument("def_file")
gds_file = argument("gds_file")
top_name = argument("top")
lyt_file = argument("lyt")
lef_files = words("lefs")
gds_inputs = words("gds_inputs")

for path in [def_file, lyt_file] + lef_files + gds_inputs:
    if not os.path.isfile(path):
        fail("no file %s" % path)

# The platform's technology names its LEF files and layer map relative to
# the DEF's folder, so both are given here with full paths.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
map_file = lefdef.map_file
if not os.path.isabs(map_file):
    map_file = os.path.join(os.path.dirname(os.path.abspath(lyt_file)), map_file)
lefdef.map_file = map_file
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
via_prefix = lefdef.via_cellname_prefix or "VIA_"
options.lefdef_config = lefdef

# ============================================================================
# DEF
# ============================================================================

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail("the DEF has no cell %s" % top_name)

# ============================================================================
# Cell and SRAM layouts
# ============================================================================

replaced = set()
for path in gds_inputs:
    source = pya.Layout()
    source.read(path)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in replaced:
            continue
        source_cell = source.cell(cell.name)
        if source_cell is None:
            continue
        cell.clear()
        cell.copy_tree(source_cell)
        replaced.add(cell.name)

missing = []
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name not in replaced and not name.startswith(via_prefix):
        missing.append(name)
if missing:
    fail("no layout for %d cells, such as %s" % (len(missing), sorted(missing)[0]))
message("%d cells take their layout from the GDS libraries" % len(replaced))

# ============================================================================
# Pin shapes
# ============================================================================

# The block's pins must also stand on the drawing datatype, or wires that
# meet them from above end on a pin shape alone.
pin_datatype = 2
drawing_datatype = 0
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype or info.layer <= 0:
        continue
    pins = pya.Region(top.shapes(layout.layer(info)))
    if pins.is_empty():
        continue
    drawing_layer = layout.layer(info.layer, drawing_datatype)
    missing_metal = pins - pya.Region(top.begin_shapes_rec(drawing_layer))
    if not missing_metal.is_empty():
        top.shapes(drawing_layer).insert(missing_metal)
        copied += missing_metal.count()
message("%d pin shapes copied onto the drawing datatype" % copied)

# ============================================================================
# Signal vias
# ============================================================================

expected = def_signal_vias(def_file)
placed = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(via_prefix):
        placed[name[len(via_prefix):]] += instance.cell_inst.size()

problems = []
for name, count in sorted(expected.items()):
    cell = layout.cell(via_prefix + name)
    if cell is None or cell.bbox().empty():
        problems.append("%s has no layout" % name)
    elif placed[name] < count:
        problems.append("%s placed %d times, the DEF has %d" % (name, placed[name], count))
if not expected:
    problems.append("the DEF has no signal vias")
if problems:
    fail("signal vias lost: " + "; ".join(problems[:5]))
message("%d signal vias of %d kinds came through" % (sum(expected.values()), len(expected)))

# ============================================================================
# Output
# ============================================================================

# Vias and cells of the LEF that the DEF does not use stand as top cells of
# their own.
pruned = 0
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
        pruned += 1
message("%d unused LEF cells and vias left out" % pruned)
layout.write(gds_file)
message("wrote %s with top cell %s" % (gds_file, top_name))
