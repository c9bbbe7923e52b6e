# =============================================================================
# shapes.py : 8-connected shape catalogue for tests and vectors
# =============================================================================

import bodrum_model as model


def connected(pixels):
    pixels = set(pixels)
    if not pixels:
        return False
    start = min(pixels)
    seen = {start}
    stack = [start]
    while stack:
        x, z = stack.pop()
        for dx, dz in model.NEIGHBOURS:
            pixel = (x + dx, z + dz)
            if pixel in pixels and pixel not in seen:
                seen.add(pixel)
                stack.append(pixel)
    return seen == pixels


def connected_shapes(width, depth):
    """Every 8-connected shape whose bounding box is at most width x depth.

    A shape is a sorted tuple of (dx, dz) with both minima at 0.
    """
    cells = [(x, z) for z in range(depth) for x in range(width)]
    shapes = []
    for mask in range(1, 1 << len(cells)):
        pixels = [cells[i] for i in range(len(cells)) if (mask >> i) & 1]
        if min(x for x, _ in pixels) or min(z for _, z in pixels):
            continue
        if connected(pixels):
            shapes.append(tuple(sorted(pixels)))
    return shapes


def exceeding_shapes(width, depth):
    """Connected shapes one column wider or one row taller than the footprint."""
    shapes = set()
    for box in ((width + 1, depth), (width, depth + 1)):
        for shape in connected_shapes(*box):
            span = (max(x for x, _ in shape) + 1, max(z for _, z in shape) + 1)
            if span[0] > width or span[1] > depth:
                shapes.add(shape)
    return sorted(shapes)


def span(shape):
    return max(x for x, _ in shape) + 1, max(z for _, z in shape) + 1


def place(shape, phi, row):
    return {((phi + dx) % model.PHI, row + dz) for dx, dz in shape}


def first_pixel(shape):
    return min(shape, key=lambda pixel: (pixel[1], pixel[0]))


def pattern_of(shape, width):
    return sum(1 << (dz * width + dx) for dx, dz in shape)


def check_placement(finder, shape, phi, row):
    """Problems found with one shape alone in the map, as a list of strings."""
    width, depth = finder.width, finder.depth
    pixels = place(shape, phi, row)
    seeds = [seed for sector in finder.seeds(pixels) for seed in sector]
    sectors = {p // model.SECTOR_COLUMNS for p, _ in pixels}
    where = f"shape {shape} at phi {phi} row {row}"
    columns, rows = span(shape)
    fits = columns <= width and rows <= depth

    if not fits:
        return [f"{where}: seed {seed} not oversize" for seed in seeds if not seed.oversize]

    if len(sectors) > 1:
        problems = []
        if not 1 <= len(seeds) <= 2:
            problems.append(f"{where}: {len(seeds)} seeds across a border")
        problems += [f"{where}: border seed {seed} not oversize"
                     for seed in seeds if not seed.oversize]
        return problems

    if len(seeds) != 1:
        return [f"{where}: {len(seeds)} seeds"]
    seed = seeds[0]
    dx, dz = first_pixel(shape)
    expected = model.Descriptor(sector=sectors.pop(),
                                column=(phi + dx) % model.SECTOR_COLUMNS + 1,
                                row=row + dz,
                                size=len(shape),
                                width_code=columns - 1,
                                pattern=pattern_of(shape, width),
                                oversize=0)
    if seed != expected:
        return [f"{where}: got {seed}, expected {expected}"]
    return []
