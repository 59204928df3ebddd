# Chip fill for the GDS finishing scripts

import pya

FILL_DATATYPE = 22
SEAL_MARGIN = 6.0
METAL_LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
FRAGMENT_LAYERS = ["Metal2"]


class FillError(Exception):
    pass


class Filler:
    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.dbu = layout.dbu
        self.trans_keepout = None

    def box(self, left, bottom, right, top):
        dbu = self.dbu
        return pya.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top / dbu))

    def region(self, *layers):
        region = pya.Region()
        for number, datatype in layers:
            index = self.layout.find_layer(number, datatype)
            if index is not None:
                region += pya.Region(self.top.begin_shapes_rec(index))
        return region.merged()

    # Keep fill 6 um inside the seal ring, clear of its Activ and metal
    def area_inside(self, edge_seal):
        return edge_seal.holes().sized(-round(SEAL_MARGIN / self.dbu))

    # Fill a region with one tile pattern in a scratch cell, then move the
    # shapes into the top cell. What is left is returned for a smaller
    # pattern. Parts narrower than a tile are set aside first: they can hold
    # no tile, and with them the smallest tiles took a minute a layer.
    def tiles(self, region, pitch_x, pitch_y, shapes, name):
        layout = self.layout
        half = round(min(pitch_x, pitch_y) / self.dbu) // 2 - 1
        wide = region.sized(-half).sized(half) & region
        tile = layout.create_cell(f"{name}_tile")
        for index, box in shapes:
            tile.shapes(index).insert(box)
        scratch = layout.create_cell(f"{name}_scratch")
        remaining = pya.Region()
        unfilled = pya.Region()
        scratch.fill_region(wide, tile.cell_index(), self.box(0, 0, pitch_x, pitch_y), pya.Point(0, 0),
                            remaining, pya.Vector(0, 0), unfilled)
        remaining += unfilled + (region - wide)
        scratch.flatten(False)
        count = 0
        for index, box in shapes:
            self.top.shapes(index).insert(scratch.shapes(index))
            count += scratch.shapes(index).size()
        layout.delete_cell(scratch.cell_index())
        layout.delete_cell(tile.cell_index())
        return count, remaining

    # Fill what is left with pieces cut from the free area itself, on a 5 um
    # grid of 0.5 um cuts, and drop any piece that breaks the fill's width or
    # space rule. The area is first pulled back by 0.25 um from the tiles'
    # pitch boxes.
    def fragments(self, region, layer):
        dbu = self.dbu
        region = region.sized(-round(0.25 / dbu))
        half = round(0.5 / dbu) - 1
        cuts = pya.Region()
        frame = region.bbox()
        pitch = round(5.0 / dbu)
        cut = round(0.25 / dbu)
        for x in range(frame.left // pitch * pitch, frame.right + pitch, pitch):
            cuts.insert(pya.Box(x - cut, frame.bottom, x + cut, frame.top))
        for y in range(frame.bottom // pitch * pitch, frame.top + pitch, pitch):
            cuts.insert(pya.Box(frame.left, y - cut, frame.right, y + cut))
        pieces = region.sized(-half).sized(half) & region
        pieces -= cuts
        pieces = pieces.sized(-half).sized(half) & pieces
        faults = pieces.space_check(round(0.42 / dbu)).polygons(1) + pieces.width_check(round(1.0 / dbu)).polygons(1)
        pieces -= pieces.interacting(faults)
        off_grid = sum(1 for piece in pieces.each() for point in piece.each_point_hull()
                       if point.x % 5 or point.y % 5)
        if off_grid:
            raise FillError(f"{off_grid} fill points off the 5 nm grid")
        self.top.shapes(layer).insert(pieces)
        return pieces.count()

    # Fill one metal 0.6 um clear of its own shapes, in big squares first and
    # smaller ones in what remains. The router's wires and via pads break
    # Metal2 into pieces that few tiles fit, and 800 um windows over the lanes
    # stayed under its 25% minimum. Its big squares therefore go only where
    # the free area is 20 um wide, and the rest is filled with cut pieces.
    # Returns the fill count and the drawn and filled areas in dbu squared.
    def metal(self, name, number, inside):
        dbu = self.dbu
        drawn = self.region((number, 0), (number, 2))
        keepout = drawn.sized(round(0.6 / dbu)) + self.region((number, 23)).sized(round(1.0 / dbu))
        if number in (8, 10):
            if self.trans_keepout is None:
                self.trans_keepout = self.region((26, 0)).sized(round(1.0 / dbu))
            keepout += self.trans_keepout
        free = inside - keepout
        filler = self.layout.layer(number, FILL_DATATYPE)
        total = 0
        if name in FRAGMENT_LAYERS:
            reach = round(10.0 / dbu)
            open_area = free.sized(-reach).sized(reach) & free
            total, left = self.tiles(open_area, 5.0, 5.0, [(filler, self.box(0.5, 0.5, 4.5, 4.5))], f"{name}_fill")
            total += self.fragments(left + (free - open_area), filler)
        else:
            for size, gap in ((4.0, 1.0), (2.0, 0.6), (1.0, 0.5)):
                offset = gap / 2
                count, free = self.tiles(free, size + gap, size + gap,
                                         [(filler, self.box(offset, offset, offset + size, offset + size))],
                                         f"{name}_fill")
                total += count
        filled = pya.Region(self.top.shapes(filler))
        return total, drawn.area(), filled.area()
