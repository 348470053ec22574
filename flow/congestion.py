# ----------------------------------------------------------------------------
# congestion.py
# Probabilistic routing congestion estimate from placement
# ----------------------------------------------------------------------------

# Usage: openroad -python flow/congestion.py DATABASE [--png MAP.png]
#
# The method is that of the paper "Probabilistic Congestion Prediction",
# sections 2 and 3. Every net is cut into two-pin connections by a minimum
# spanning tree, and each connection is spread over its one-bend (L) and
# two-bend (Z) routes, with L taking the share alpha. Capacity is counted
# from the routing tracks on M2 to M7, less supply wires and macro
# obstructions. Blockage usage is not handed to neighbouring buckets.

import argparse
import os
import struct
import zlib

import numpy as np
import odb

ALPHA = 0.6
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
ROWS_PER_BUCKET = 2


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in "L R SL".split()]
        lefs += ["fakeram7_64x256.lef", "fakeram7_256x256.lef", "fakeram_256x64.lef"]
        odb.read_lef(db, os.path.join(platform, lefs[0]))
        for lef in lefs[1:]:
            odb.read_lef(db, os.path.join(platform, lef))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db.getChip().getBlock()


# ----------------------------------------------------------------------------
# Buckets and capacity
# ----------------------------------------------------------------------------

class Grid:
    def __init__(self, block):
        tech = block.getDataBase().getTech()
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        row_height = block.getRows()[0].getSite().getHeight()
        self.size = ROWS_PER_BUCKET * row_height
        self.x0, self.y0 = die.xMin(), die.yMin()
        self.nx = -(-die.dx() // self.size)
        self.ny = -(-die.dy() // self.size)
        self.capacity = {"H": np.zeros((self.ny, self.nx)), "V": np.zeros((self.ny, self.nx))}
        self.tracks = {}
        for name in LAYERS:
            layer = tech.findLayer(name)
            grid = block.findTrackGrid(layer)
            horizontal = layer.getDirection() == "HORIZONTAL"
            coords = np.array(sorted(grid.getGridY() if horizontal else grid.getGridX()))
            self.tracks[name] = (horizontal, coords)
            counts = np.bincount(((coords - (self.y0 if horizontal else self.x0)) // self.size).astype(int),
                                 minlength=self.ny if horizontal else self.nx)
            if horizontal:
                self.capacity["H"] += counts[:self.ny, None]
            else:
                self.capacity["V"] += counts[None, :self.nx]
        self.blocked = {"H": np.zeros((self.ny, self.nx)), "V": np.zeros((self.ny, self.nx))}

    def block_rect(self, name, x0, y0, x1, y1):
        """Remove the tracks that a shape covers, for the length that it covers them."""
        horizontal, coords = self.tracks[name]
        if horizontal:
            across0, across1, along0, along1, origin_across, origin_along = y0, y1, x0, x1, self.y0, self.x0
        else:
            across0, across1, along0, along1, origin_across, origin_along = x0, x1, y0, y1, self.x0, self.y0
        covered = coords[(coords >= across0) & (coords <= across1)]
        if covered.size == 0:
            return
        rows = np.bincount(((covered - origin_across) // self.size).astype(int))
        first = int((along0 - origin_along) // self.size)
        last = int((along1 - origin_along - 1) // self.size)
        for bucket in range(max(first, 0), min(last, (self.nx if horizontal else self.ny) - 1) + 1):
            start = origin_along + bucket * self.size
            fraction = (min(along1, start + self.size) - max(along0, start)) / self.size
            for row, count in enumerate(rows):
                if count == 0:
                    continue
                if horizontal and row < self.ny:
                    self.blocked["H"][row, bucket] += count * fraction
                elif not horizontal and row < self.nx:
                    self.blocked["V"][bucket, row] += count * fraction


def add_blockages(grid, block):
    for net in block.getNets():
        if not net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() not in LAYERS:
                    continue
                grid.block_rect(wire.getTechLayer().getName(), wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        placed = inst.getBBox()
        width, height = master.getWidth(), master.getHeight()
        mirror_x = inst.getOrient() in ("MY", "R180")
        mirror_y = inst.getOrient() in ("MX", "R180")
        for obstruction in master.getObstructions():
            layer = obstruction.getTechLayer()
            if layer is None or layer.getName() not in LAYERS:
                continue
            x0, x1 = obstruction.xMin(), obstruction.xMax()
            y0, y1 = obstruction.yMin(), obstruction.yMax()
            if mirror_x:
                x0, x1 = width - x1, width - x0
            if mirror_y:
                y0, y1 = height - y1, height - y0
            grid.block_rect(layer.getName(), placed.xMin() + x0, placed.yMin() + y0,
                            placed.xMin() + x1, placed.yMin() + y1)


# ----------------------------------------------------------------------------
# Nets and two-pin connections
# ----------------------------------------------------------------------------

def pin_points(net):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        points.append((x, y))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return np.array(points, dtype=np.int64)


def spanning_tree(points):
    """Prim's minimum spanning tree under the Manhattan distance."""
    count = len(points)
    inside = np.zeros(count, dtype=bool)
    inside[0] = True
    distance = np.abs(points - points[0]).sum(axis=1)
    parent = np.zeros(count, dtype=np.int64)
    edges = []
    for _ in range(count - 1):
        candidate = np.where(inside, np.iinfo(np.int64).max, distance)
        nearest = int(np.argmin(candidate))
        edges.append((parent[nearest], nearest))
        inside[nearest] = True
        closer = np.abs(points - points[nearest]).sum(axis=1)
        update = closer < distance
        distance = np.where(update, closer, distance)
        parent = np.where(update, nearest, parent)
    return edges


# ----------------------------------------------------------------------------
# Usage
# ----------------------------------------------------------------------------

class Usage:
    def __init__(self, grid):
        self.grid = grid
        shape = (grid.ny, grid.nx)
        self.horizontal = np.zeros(shape)
        self.vertical = np.zeros(shape)
        self.horizontal_rows = np.zeros((grid.ny + 1, grid.nx))
        self.vertical_columns = np.zeros((grid.ny, grid.nx + 1))

    def profile(self, start, end, origin):
        """Share of each bucket that a straight run from start to end covers"""
        low, high = min(start, end), max(start, end)
        first = int((low - origin) // self.grid.size)
        last = int((high - origin) // self.grid.size)
        edges = origin + np.arange(first, last + 2) * self.grid.size
        lengths = np.minimum(edges[1:], high) - np.maximum(edges[:-1], low)
        return lengths / self.grid.size

    def connection(self, a, b):
        grid = self.grid
        (xa, ya), (xb, yb) = a, b
        if xa > xb:
            (xa, ya), (xb, yb) = (xb, yb), (xa, ya)
        ca, ra = int((xa - grid.x0) // grid.size), int((ya - grid.y0) // grid.size)
        cb, rb = int((xb - grid.x0) // grid.size), int((yb - grid.y0) // grid.size)
        width, height = cb - ca + 1, abs(rb - ra) + 1
        column = self.profile(xa, xb, grid.x0)
        row = self.profile(ya, yb, grid.y0)
        columns = slice(ca, cb + 1)
        rows = slice(min(ra, rb), max(ra, rb) + 1)

        # Short and flat nets run straight, their small cross part spread
        if width == 1 or height == 1:
            dx, dy = (xb - xa) / grid.size, abs(yb - ya) / grid.size
            if height == 1:
                self.horizontal[ra, columns] += column
                self.vertical[ra, columns] += dy / width
            else:
                self.vertical[rows, ca] += row
                self.horizontal[rows, ca] += dx / height
            return

        # Two L shapes, one bend each
        vertical_z = width - 2
        horizontal_z = height - 2
        z_shapes = max(vertical_z, 0) + max(horizontal_z, 0)
        weight_l = 0.5 * (ALPHA if z_shapes else 1.0)
        self.horizontal[ra, columns] += weight_l * column
        self.horizontal[rb, columns] += weight_l * column
        self.vertical[rows, ca] += weight_l * row
        self.vertical[rows, cb] += weight_l * row
        if not z_shapes:
            return

        # Z shapes, two bends, the middle piece in any inner bucket with
        # equal chance and on average at the bucket's centre
        if vertical_z > 0:
            weight = (1.0 - ALPHA) * vertical_z / z_shapes
            k = np.arange(width, dtype=float)
            inner = (k >= 1) & (k <= width - 2)
            start = np.where(inner, (width - 2 - k + 0.5) / vertical_z, 0.0)
            start[0] = column[0]
            end = np.where(inner, (k - 1 + 0.5) / vertical_z, 0.0)
            end[-1] = column[-1]
            self.horizontal[ra, columns] += weight * start
            self.horizontal[rb, columns] += weight * end
            self.vertical_columns[rows, ca + 1] += weight * row / vertical_z
            self.vertical_columns[rows, cb] -= weight * row / vertical_z
        if horizontal_z > 0:
            weight = (1.0 - ALPHA) * horizontal_z / z_shapes
            low_row, high_row = rows.start, rows.stop - 1
            low_column, high_column = (ca, cb) if ra == low_row else (cb, ca)
            k = np.arange(height, dtype=float)
            inner = (k >= 1) & (k <= height - 2)
            start = np.where(inner, (height - 2 - k + 0.5) / horizontal_z, 0.0)
            start[0] = row[0]
            end = np.where(inner, (k - 1 + 0.5) / horizontal_z, 0.0)
            end[-1] = row[-1]
            self.vertical[rows, low_column] += weight * start
            self.vertical[rows, high_column] += weight * end
            self.horizontal_rows[low_row + 1, columns] += weight * column / horizontal_z
            self.horizontal_rows[high_row, columns] -= weight * column / horizontal_z

    def totals(self):
        horizontal = self.horizontal + np.cumsum(self.horizontal_rows, axis=0)[:-1]
        vertical = self.vertical + np.cumsum(self.vertical_columns, axis=1)[:, :-1]
        return horizontal, vertical


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def write_png(path, congestion, macros, scale=2):
    level = np.clip(congestion / 1.2, 0, 1)
    red = np.clip(2 * level, 0, 1)
    green = np.clip(2 - 2 * level, 0, 1) * np.clip(2 * level, 0.15, 1)
    blue = np.clip(1 - 3 * level, 0, 1) * 0.6
    image = (np.stack([red, green, blue], axis=2) * 255).astype(np.uint8)
    for c0, r0, c1, r1 in macros:
        image[r0:r1 + 1, [c0, c1]] = 255
        image[[r0, r1], c0:c1 + 1] = 255
    image = np.repeat(np.repeat(image[::-1], scale, axis=0), scale, axis=1)
    raw = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                     + chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--png")
    parser.add_argument("--worst", type=int, default=15)
    options = parser.parse_args()

    block = load(options.database)
    grid = Grid(block)
    add_blockages(grid, block)
    usage = Usage(grid)

    connections = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        points = pin_points(net)
        if len(points) < 2:
            continue
        for first, second in spanning_tree(points):
            usage.connection(tuple(points[first]), tuple(points[second]))
            connections += 1

    horizontal, vertical = usage.totals()
    capacity_h = np.maximum(grid.capacity["H"] - grid.blocked["H"], 0)
    capacity_v = np.maximum(grid.capacity["V"] - grid.blocked["V"], 0)
    with np.errstate(divide="ignore", invalid="ignore"):
        congestion_h = np.where(capacity_h > 0.5, horizontal / np.maximum(capacity_h, 0.5), np.where(horizontal > 0, 9.99, 0))
        congestion_v = np.where(capacity_v > 0.5, vertical / np.maximum(capacity_v, 0.5), np.where(vertical > 0, 9.99, 0))
    congestion = np.maximum(congestion_h, congestion_v)

    micron = grid.size / grid.dbu
    print(f"congestion: {block.getName()} {grid.nx} x {grid.ny} buckets of {micron:.2f} um, "
          f"{connections} two-pin connections, alpha {ALPHA}")
    print(f"congestion: capacity per bucket H {grid.capacity['H'].max():.0f} V {grid.capacity['V'].max():.0f} tracks, "
          f"wire {(horizontal.sum() + vertical.sum()) * micron / 1000:.1f} mm")
    for limit in (0.8, 0.9, 1.0):
        share = 100.0 * (congestion > limit).sum() / congestion.size
        print(f"congestion: buckets over {limit:.0%}: {(congestion > limit).sum():6d} ({share:.2f}%)  "
              f"H {(congestion_h > limit).sum():6d}  V {(congestion_v > limit).sum():6d}")
    overflow_h = np.maximum(horizontal - capacity_h, 0).sum()
    overflow_v = np.maximum(vertical - capacity_v, 0).sum()
    print(f"congestion: overflow H {overflow_h:.0f} V {overflow_v:.0f} tracks")
    top = np.sort(congestion.ravel())[::-1]
    print(f"congestion: mean {congestion.mean():.3f}, worst 1% {top[:max(1, top.size // 100)].mean():.3f}, "
          f"worst 0.1% {top[:max(1, top.size // 1000)].mean():.3f}, max {top[0]:.3f}")
    print(f"congestion: {'x um':>8} {'y um':>8} {'H use':>7} {'H cap':>7} {'V use':>7} {'V cap':>7} {'ratio':>6}")
    for index in np.argsort(congestion.ravel())[::-1][:options.worst]:
        row, column = divmod(int(index), grid.nx)
        print(f"congestion: {(grid.x0 / grid.dbu + (column + 0.5) * micron):8.2f} {(grid.y0 / grid.dbu + (row + 0.5) * micron):8.2f} "
              f"{horizontal[row, column]:7.1f} {capacity_h[row, column]:7.1f} "
              f"{vertical[row, column]:7.1f} {capacity_v[row, column]:7.1f} {congestion[row, column]:6.2f}")

    if options.png:
        macros = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                macros.append([int((box.xMin() - grid.x0) // grid.size), int((box.yMin() - grid.y0) // grid.size),
                               int((box.xMax() - grid.x0 - 1) // grid.size), int((box.yMax() - grid.y0 - 1) // grid.size)])
        write_png(options.png, congestion, macros)


main()
