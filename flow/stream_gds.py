# ----------------------------------------------------------------------
# stream_gds.py  DEF to GDS with the kit's cell layouts
# ----------------------------------------------------------------------

import sys
import klayout.db as db

tech_file, def_file, gds_file, top_name = sys.argv[1:5]
cell_gds = sys.argv[5:]

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.macro_resolution_mode = 2
# A wire's segments on one layer are read as one path.
options.lefdef_config.joined_paths = True

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream_gds: no cell {top_name} in {def_file}")


# The database gives every segment of a wire half the wire's width of
# extension at each point unless the point names its own, so a segment
# shorter than that at a path's end, with a short extension of its own,
# lies inside its neighbour's extension: the router's patches such as
# "( 146490 * ) ( 146493 * 0 )". The DEF reader ends the path at the
# patch's point instead, and the GDS lost the rest of the neighbour's
# extension: run 21's top had seven such ends, and sign-off's lvs found
# five M2 pieces of the database missing from the GDS. Such an end is
# replaced by the neighbour's own extension.
def trimmed_end(points, ext, half):
    a, b, c = points[-3], points[-2], points[-1]
    if not ((a.x == b.x == c.x) or (a.y == b.y == c.y)):
        return None
    length = abs(c.x - b.x) + abs(c.y - b.y)
    forward = (b.x - a.x) * (c.x - b.x) + (b.y - a.y) * (c.y - b.y) > 0
    if length >= half or (forward and length + ext > half):
        return None
    return points[:-1]


def mend_short_ends(cell):
    mended = 0
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        fixes = []
        for shape in shapes.each(db.Shapes.SPaths):
            path = shape.path
            points = list(path.each_point())
            half = path.width // 2
            if len(points) < 3 or path.round:
                continue
            bgn_ext, end_ext = path.bgn_ext, path.end_ext
            changed = False
            trimmed = trimmed_end(points, end_ext, half)
            if trimmed is not None:
                points, end_ext, changed = trimmed, half, True
            if len(points) >= 3:
                trimmed = trimmed_end(points[::-1], bgn_ext, half)
                if trimmed is not None:
                    points, bgn_ext, changed = trimmed[::-1], half, True
            if changed:
                fixes.append((shape, db.Path(points, path.width, bgn_ext, end_ext, False)))
        for shape, path in fixes:
            shapes.replace(shape, path)
        mended += len(fixes)
    return mended


print(f"stream_gds: {mend_short_ends(top)} wire ends inside their neighbour's extension mended")

# Cell layouts replace the LEF abstracts of the same name.
for path in cell_gds:
    layout.read(path)

# Kit SRAMs are abstracts without a layout; any other empty cell is a fault.
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    sys.exit(f"stream_gds: cells without layout: {' '.join(sorted(empty)[:20])}")

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.delete()

layout.write(gds_file)
print(f"stream_gds: {gds_file} with {layout.cells()} cells")
