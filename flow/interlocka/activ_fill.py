# Activ and GatPoly fill for the chip GDS, run as
#   klayout -n sg13g2 -zz -r activ_fill.py -rd input=IN.gds -rd output=OUT.gds [-rd base=BASE.gds]
# The kit's Activ step takes too long on this die, so the fill is laid here as flat shapes in the top cell.
# Sign-off allows no device layer over a cell, so fill is placed only outside every instance outline.
# With base, a metal-only ECO's GDS takes the base's finished fill unchanged, since both fill layers are base
# layers: computed again, they follow the outlines of the router's via cells, and 42 Activ and 13 GatPoly fill
# shapes changed in top-eco-1.
import pya

UM = 1000

layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()

try:
    base_gds = base  # noqa: F821
except NameError:
    base_gds = ""


def layer(number, datatype):
    return layout.layer(number, datatype)


def drawn(number, datatype):
    return pya.Region(top.begin_shapes_rec(layer(number, datatype))).merged()


def grown(region, distance):
    return region.sized(round(distance * UM))


# Clipping leaves slivers and, where keep-outs meet at a corner, pieces that are too close or too
# narrow in the diagonal. Slivers are opened away and every piece still in a width or space check is dropped.
def cleaned(region, width, space):
    half = round(width * UM / 2)
    region = region.sized(-half).sized(half).rectilinear()
    narrow = region.width_check(round(width * UM)).edges() + region.space_check(round(space * UM)).edges()
    return region.not_interacting(narrow)


# seal ring, Seal.b
seal = drawn(39, 0)
frame = grown(seal.holes(), -4.9)

# instance outlines
# Every instance counts as a cell except the seal ring and the kit's metal fill, which holds no
# device layer. Via cells are kept too, because some of them carry Activ and Cont.
outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name == "sealring" or name.endswith("_FILL_CELL"):
        continue
    outlines.insert(instance.bbox())
outlines.merge()

# device shapes drawn in the top cell itself
# Activ, GatPoly, Cont, nSD:block, pSD, TRANS, SalBlock, NWell, nBuLay, PWell:block
device_layers = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
top_devices = pya.Region()
for number, datatype in device_layers:
    top_devices.insert(top.shapes(layer(number, datatype)))

# The 1.5 um margin is the largest filler spacing to cell content (AFil.i to PWell:block edges),
# so no shape inside an outline needs to be looked at.
cells = grown(outlines + top_devices, 1.5)

# bond pads, Pad.d1R
bond_pads = grown(drawn(41, 0), 11.2)

# nofill marks
activ_nofill = drawn(1, 23)
gatpoly_nofill = drawn(5, 23)

activ_allowed = frame - cells - bond_pads - activ_nofill
gatpoly_allowed = frame - cells - bond_pads - gatpoly_nofill


# fill pattern
# One period is 5.0 x 7.6 um: a 4.0 um Activ square, and in every second period a 5.0 x 1.4 um
# GatPoly bar in the row gap, 1.1 um clear of the squares above and below.
def pattern(width, height, pitch_x, pitch_y, offset_y, box):
    step_x = round(pitch_x * UM)
    step_y = round(pitch_y * UM)
    grid = pya.Region()
    y = box.bottom - box.bottom % step_y + round(offset_y * UM)
    while y < box.top:
        x = box.left - box.left % step_x
        while x < box.right:
            grid.insert(pya.Box(x, y, x + round(width * UM), y + round(height * UM)))
            x += step_x
        y += step_y
    return grid


extent = activ_allowed.bbox() + gatpoly_allowed.bbox()

# Activ fill, AFil.a1 and AFil.b
# The space is 1.0 um as in the kit's technology file, above the 0.42 um of the rule table.
squares = pattern(4.0, 4.0, 5.0, 7.6, 0.0, extent)
activ_fill = cleaned(squares & activ_allowed, 1.0, 1.0)

# GatPoly fill, GFil.b and GFil.c
bars = pattern(5.0, 1.4, 10.0, 7.6, 5.1, extent)
gatpoly_fill = cleaned(bars & (gatpoly_allowed - grown(activ_fill, 1.1)), 0.7, 0.8)

if base_gds:
    base_layout = pya.Layout()
    base_layout.read(base_gds)
    base_top = base_layout.top_cell()
    if base_top.name != top.name:
        raise RuntimeError(f"base top cell {base_top.name} is not {top.name}")
    base_fill = {}
    for number in (1, 5):
        index = base_layout.find_layer(number, 22)
        if index is None:
            raise RuntimeError(f"base {base_gds} has no fill on {number}/22")
        base_fill[number] = pya.Region(base_top.shapes(index))
    print(f"computed fill (not used): activ {activ_fill.count()} shapes, gatpoly {gatpoly_fill.count()} shapes")
    activ_fill = base_fill[1]
    gatpoly_fill = base_fill[5]
    print(f"fill taken from the base {base_gds}")
top.shapes(layer(1, 22)).insert(activ_fill)
top.shapes(layer(5, 22)).insert(gatpoly_fill)
print(f"activ fill {activ_fill.area() / UM / UM:.0f} um2 in {activ_fill.count()} shapes, "
      f"gatpoly fill {gatpoly_fill.area() / UM / UM:.0f} um2 in {gatpoly_fill.count()} shapes")
layout.write(output)  # noqa: F821
