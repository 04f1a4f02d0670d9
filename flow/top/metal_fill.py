import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype, lanes=True):
    """Shapes of a layer in the top cell and in every cell below it, the lanes' only if asked."""
    index = layout.find_layer(layer, datatype)
    region = pya.Region()
    if index is None:
        return region
    walk = pya.RecursiveShapeIterator(layout, top, index)
    if not lanes:
        walk.unselect_cells("tracker_lane*")
    region.insert(walk)
    return region.merged()


def grid(area, pitch_x, pitch_y, boxes):
    """The boxes of one tile, repeated at the pitch over the area's bounding box."""
    bounds = area.bbox()
    tiles = [pya.Shapes() for _ in boxes]
    for y in range(bounds.bottom, bounds.top, um(pitch_y)):
        for x in range(bounds.left, bounds.right, um(pitch_x)):
            for shapes_of_box, box in zip(tiles, boxes):
                shapes_of_box.insert(box.moved(x, y))
    return [pya.Region(shapes_of_box) for shapes_of_box in tiles]


# The seal ring is never filled, and device layers stay off every cell. Metal2 to Metal5 are also
# filled over the lanes, whose own routing leaves 800 um windows under the 25% coverage rule, but
# Metal2 to Metal4 stay off the SRAMs.
seal_ring = 70.0
die = pya.Region(top.bbox()).sized(-um(seal_ring + 5.0))
lanes = pya.Region()
srams = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("tracker_lane"):
        lanes.insert(instance.bbox())
        for inner in instance.cell.each_inst():
            if inner.cell.name.startswith("RM_IHPSG13"):
                srams.insert(inner.bbox().transformed(instance.trans))
    if not instance.cell.name.startswith("VIA_"):
        cells.insert(instance.bbox())
free = die - lanes.sized(um(2.0))
free_with_lanes = die & (free + lanes)
device_free = free - cells.merged().sized(um(1.1))
over_lanes = {"Metal2": free_with_lanes - srams.sized(um(2.0)), "Metal3": free_with_lanes - srams.sized(um(2.0)),
              "Metal4": free_with_lanes - srams.sized(um(2.0)), "Metal5": free_with_lanes}
print(f"lanes: {lanes.count()}, SRAMs in them: {srams.count()}")

# metals: square, gap and spacing to drawn metal, in um
small_size = 1.0
small_gap = 0.42
metals = [
    ("Metal1", 8, 3.0, 1.2, 0.6),
    ("Metal2", 10, 3.0, 1.2, 0.6),
    ("Metal3", 30, 3.0, 1.2, 0.6),
    ("Metal4", 50, 3.0, 1.2, 0.6),
    ("Metal5", 67, 3.0, 1.2, 0.6),
    ("TopMetal1", 126, 6.0, 4.0, 3.1),
    ("TopMetal2", 134, 6.0, 4.0, 3.1),
]
for name, layer, size, gap, spacing in metals:
    area = over_lanes.get(name, free)
    keep_out = (shapes(layer, 0) + shapes(layer, 2)).sized(um(spacing)) + shapes(layer, 23)
    (tiles,) = grid(area, size + gap, size + gap, [pya.Box(0, 0, um(size), um(size))])
    placed = tiles.inside(area).not_interacting(keep_out)
    top.shapes(layout.layer(layer, 22)).insert(placed)
    print(f"{name}: {placed.count()} squares of {size} um")

    # The lanes' routing leaves few gaps for such squares, so the smallest that the filler rules allow
    # follow there, at their least spacing of 0.42 um.
    if name in over_lanes:
        lane_area = area & lanes
        keep_out = ((shapes(layer, 0) + shapes(layer, 2) + placed).sized(um(small_gap))
                    + shapes(layer, 23))
        (tiles,) = grid(lane_area, small_size + small_gap, small_size + small_gap,
                        [pya.Box(0, 0, um(small_size), um(small_size))])
        small = tiles.inside(lane_area).not_interacting(keep_out)
        top.shapes(layout.layer(layer, 22)).insert(small)
        print(f"{name}: {small.count()} squares of {small_size} um over the lanes")

# Activ and poly share a tile, the poly bar 0.5 um beside the Activ square. The filler rules hold
# both 1.1 um from drawn Activ, poly, contacts and implant blocks and keep them apart from the
# wells, but set no distance between the two fills. Rows are 4.8 um apart, since poly fill must
# keep 0.8 um from poly fill.
# Device fill stays outside the lanes, so their own device layers are left out of the keep-out.
drawn = [(1, 0, 1.1), (5, 0, 1.1), (6, 0, 1.1), (31, 0, 1.1), (32, 0, 1.1), (26, 0, 1.0), (14, 0, 1.1),
         (7, 21, 1.1), (28, 0, 1.1), (46, 21, 1.0)]
keep_out = shapes(1, 23, lanes=False) + shapes(5, 23, lanes=False)
for layer, datatype, spacing in drawn:
    keep_out += shapes(layer, datatype, lanes=False).sized(um(spacing))
activ, poly = grid(device_free, 7.6, 4.8, [pya.Box(0, 0, um(4.0), um(4.0)), pya.Box(um(4.5), 0, um(7.1), um(4.0))])
tile_frame = pya.Region()
for box in activ.each():
    tile_frame.insert(pya.Box(box.bbox().left, box.bbox().bottom, box.bbox().left + um(7.1), box.bbox().top))
kept = tile_frame.inside(device_free).not_interacting(keep_out)
top.shapes(layout.layer(1, 22)).insert(activ.interacting(kept))
top.shapes(layout.layer(5, 22)).insert(poly.interacting(kept))
print(f"Activ and GatPoly: {kept.count()} tiles")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
