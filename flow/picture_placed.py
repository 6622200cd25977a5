# ============================================================================
# picture_placed.py : placed ste coloured by top-level unit
# ============================================================================

import collections
import os
import re
import sys

import odb
import klayout.db as kdb
import klayout.lay as klay


def fail(message):
    print(f"picture_placed: ERROR {message}", file=sys.stderr)
    sys.exit(1)


db_path = os.environ.get("STE_DB", "")
picture = os.environ.get("STE_PICTURE", "")
if not db_path or not os.path.isfile(db_path):
    fail(f"missing input STE_DB={db_path!r}")
if not picture:
    fail("STE_PICTURE is not set")

database = odb.dbDatabase.create()
odb.read_db(database, db_path)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{db_path} holds no block")
block = chip.getBlock()
micron = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# First match wins. The order puts the sweep sides ahead of the engine's
# smaller units, and the SRAM wrappers after them.
UNITS = [
    ("g_side[0].u_sweep",        r"u_engine\.g_side\[0\]\.",                   0x1f77b4),
    ("g_side[1].u_sweep",        r"u_engine\.g_side\[1\]\.",                   0x17becf),
    ("u_freemap",                r"u_engine\.u_freemap\.",                     0xff7f0e),
    ("u_insert",                 r"u_engine\.u_insert\.",                      0xd62728),
    ("u_cascade",                r"u_engine\.u_cascade\.",                     0x2ca02c),
    ("u_reclaim, u_walk",        r"u_engine\.u_(reclaim|walk)\.",              0x9467bd),
    ("u_elect, u_elect_skid",    r"u_engine\.u_elect(_skid)?\.",               0x8c564b),
    ("order, ack, print skids",  r"u_engine\.u_(order|ack|print)_skid\.",      0xe377c2),
    ("SRAM wrappers",            r"u_engine\.u_(order_store|buy_table|sell_table)\[", 0xbcbd22),
    ("u_apb, resets, pclk mux",  r"u_(apb|apb_reset|apb_reset_core|core_reset|pclk_mux)\.", 0x7f7f7f),
    ("u_tap",                    r"u_tap\.",                                   0x393b79),
    ("u_mbist",                  r"u_mbist(_gate)?\.",                         0xad494a),
]
OTHER = ("other", 0xc7c7c7)
patterns = [re.compile(pattern) for _, pattern, _ in UNITS]


def unit_of(name):
    name = name.replace("\\", "")
    for index, pattern in enumerate(patterns):
        if pattern.match(name):
            return index
    return None


SKIPPED_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "CORE_ANTENNACELL"}

cells = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.getType() not in SKIPPED_TYPES and not master.isFiller() and inst.isPlaced():
        cells.append(inst)
if not cells:
    fail(f"{db_path} holds no placed standard cells")

# ----------------------------------------------------------------------------
# Unnamed gates
# ----------------------------------------------------------------------------
# Flat synthesis keeps the hierarchy only in register names. Every other
# cell takes the majority unit of its neighbours, one net hop per round, so
# it ends up with the unit of the nearest registers.
MAX_NET_PINS = 24

unit = {}
for inst in cells:
    found = unit_of(inst.getName())
    if found is not None:
        unit[inst.getId()] = found

neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "RESET", "SCAN", "TIEOFF"):
        continue
    members = [iterm.getInst().getId() for iterm in net.getITerms()]
    if len(members) < 2 or len(members) > MAX_NET_PINS:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

pending = [inst.getId() for inst in cells if inst.getId() not in unit]
while pending:
    chosen = {}
    for ident in pending:
        votes = collections.Counter(unit[other] for other in neighbours[ident] if other in unit)
        if votes:
            chosen[ident] = min(votes, key=lambda index: (-votes[index], index))
    if not chosen:
        break
    unit.update(chosen)
    pending = [ident for ident in pending if ident not in chosen]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = kdb.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("ste")


def um(value):
    return int(round(value * micron))


def text(string, height, x, y, rotate=False, centred=False):
    label = kdb.Text(string, kdb.Trans(kdb.Trans.R90 if rotate else kdb.Trans.R0, x, y))
    label.size = um(height)
    label.halign = kdb.Text.HAlignCenter if centred else kdb.Text.HAlignLeft
    label.valign = kdb.Text.VAlignCenter
    return label


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


layers = {}


def layer(key, number):
    if key not in layers:
        layers[key] = layout.layer(number, 0)
    return layers[key]


die = block.getDieArea()
width, height = die.dx(), die.dy()
top.shapes(layer("die", 1)).insert(box(die))

for inst in cells:
    index = unit.get(inst.getId(), len(UNITS))
    top.shapes(layer(("unit", index), 10 + index)).insert(box(inst.getBBox()))

# Macros carry their instance name without the wrapper levels.
for inst in macros:
    outline = box(inst.getBBox())
    top.shapes(layer("macro", 2)).insert(outline)
    name = inst.getName().replace("\\", "")
    short = re.sub(r"^u_engine\.|\.u_sram\.u_macro$", "", name)
    centre = outline.center()
    top.shapes(layer("label", 3)).insert(text(short, 3.0, centre.x, centre.y,
                                              outline.height() > outline.width(), True))

# Pins are drawn as marks 1.2 um deep on the die edge, because their own
# shapes are a few tens of nanometres wide.
mark = um(1.2)
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            x, y = (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2
            half = um(0.25)
            if x - die.xMin() < mark or die.xMax() - x < mark:
                side = die.xMin() if x - die.xMin() < die.xMax() - x else die.xMax() - mark
                pin = kdb.Box(side, y - half, side + mark, y + half)
            else:
                side = die.yMin() if y - die.yMin() < die.yMax() - y else die.yMax() - mark
                pin = kdb.Box(x - half, side, x + half, side + mark)
            top.shapes(layer("pin", 4)).insert(pin)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
counts = collections.Counter(unit.get(inst.getId(), len(UNITS)) for inst in cells)
entries = [(name, colour) for name, _, colour in UNITS] + [OTHER]
left = die.xMax() + um(6)
row = um(6.0)
swatch = um(3.6)
y = die.yMax() - swatch
for index, (name, colour) in enumerate(entries):
    top.shapes(layer(("unit", index), 10 + index)).insert(kdb.Box(left, y, left + swatch, y + swatch))
    top.shapes(layer("label", 3)).insert(text(f"{name} ({counts[index]})", 3.0,
                                              left + swatch + um(2), y + swatch // 2))
    y -= row
y -= um(2)
for note in ("SRAM macro", "pin"):
    key = "macro" if note == "SRAM macro" else "pin"
    top.shapes(layer(key, 2 if key == "macro" else 4)).insert(kdb.Box(left, y, left + swatch, y + swatch))
    top.shapes(layer("label", 3)).insert(text(note, 3.0, left + swatch + um(2), y + swatch // 2))
    y -= row
y -= um(2)
for line in ("Cell counts are in brackets.", "Unnamed gates take the unit", "of their nearest registers."):
    top.shapes(layer("label", 3)).insert(text(line, 2.6, left, y))
    y -= um(4.0)

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------
STYLE = {"die": (0x000000, None), "macro": (0x202020, 0xe8e8e8), "label": (None, 0x000000),
         "pin": (0xc00000, 0xc00000)}

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "3")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()

order = {index: key for key, index in layers.items()}
properties = view.begin_layers()
while not properties.at_end():
    current = properties.current().dup()
    key = order[layout.find_layer(current.source_layer, current.source_datatype)]
    if isinstance(key, tuple):
        colour = entries[key[1]][1]
        frame, fill = colour, colour
    else:
        frame, fill = STYLE[key]
    current.width = 2 if key in ("die", "macro") else 0
    if frame is None:
        current.frame_color = fill
    else:
        current.frame_color = frame
    if fill is None:
        current.dither_pattern = 1
    else:
        current.fill_color = fill
        current.dither_pattern = 0
    view.set_layer_properties(properties, current)
    properties.next()

margin = um(3)
extent = kdb.Box(die.xMin() - margin, die.yMin() - margin, left + um(86), die.yMax() + margin)
scale = 820.0 / extent.height()
view.zoom_box(kdb.DBox(extent.left * layout.dbu, extent.bottom * layout.dbu,
                       extent.right * layout.dbu, extent.top * layout.dbu))
view.save_image(picture, int(round(extent.width() * scale)), 820)
if not os.path.isfile(picture) or os.path.getsize(picture) == 0:
    fail(f"no picture written to {picture}")
print(f"picture_placed: wrote {picture} from {db_path}, {len(cells)} cells, {len(macros)} macros, "
      f"{sum(1 for inst in cells if inst.getId() in unit)} placed in a unit")
