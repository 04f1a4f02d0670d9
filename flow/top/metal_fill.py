import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype):
    """Shapes of a layer in the top cell and its cells, the lanes' own left out."""
    index = layout.find_layer(layer, datatype)
    region = pya.Region()
    if index is None:
        return region
    walk = pya.RecursiveShapeIterator(layout, top, index)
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


# The seal ring and the lanes are never filled, and device layers stay off every cell.
seal_ring = 70.0
die = pya.Region(top.bbox()).sized(-um(seal_ring + 5.0))
lanes = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("tracker_lane"):
        lanes.insert(instance.bbox())
    if not instance.cell.name.startswith("VIA_"):
        cells.insert(instance.bbox())
free = die - lanes.sized(um(2.0))
device_free = free - cells.merged().sized(um(1.1))

# metals: square, gap and spacing to drawn metal, in um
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
    keep_out = (shapes(layer, 0) + shapes(layer, 2)).sized(um(spacing)) + shapes(layer, 23)
    (tiles,) = grid(free, size + gap, size + gap, [pya.Box(0, 0, um(size), um(size))])
    placed = tiles.inside(free).not_interacting(keep_out)
    top.shapes(layout.layer(layer, 22)).insert(placed)
    print(f"{name}: {placed.count()} squares of {size} um")

# Activ and poly share a tile, the poly bar 0.5 um beside the Activ square. The filler rules hold
# both 1.1 um from drawn Activ, poly, contacts and implant blocks and keep them apart from the
# wells, but set no distance between the two fills.
keep_out = (shapes(1, 0).sized(um(1.1)) + shapes(5, 0).sized(um(1.1)) + shapes(6, 0).sized(um(1.1))
            + shapes(31, 0).sized(um(1.1)) + shapes(32, 0).sized(um(1.1)) + shapes(26, 0).sized(um(1.0))
            + shapes(14, 0).sized(um(1.1)) + shapes(7, 21).sized(um(1.1)) + shapes(28, 0).sized(um(1.1))
            + shapes(46, 21).sized(um(1.0)) + shapes(1, 23) + shapes(5, 23))
activ, poly = grid(device_free, 7.6, 4.5, [pya.Box(0, 0, um(4.0), um(4.0)), pya.Box(um(4.5), 0, um(7.1), um(4.0))])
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
