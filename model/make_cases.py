#!/usr/bin/env python3
"""Testbench cases from the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import twu_model as model  # noqa: E402

GENERATOR = "model/make_cases.py"
DEFAULT_OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def cube(size, base, row_log2, face_log2):
    return dict(equirect=0, layer_width=size, layer_height=0, row_log2=row_log2,
                face_log2=face_log2, base=base)


def equirect(width, height, base, row_log2):
    return dict(equirect=1, layer_width=width, layer_height=height, row_log2=row_log2,
                face_log2=0, base=base)


# A cube of face size 1800 puts the tiles at every face corner (tile column and
# row 0 or 224) into set 0, so the three faces at a cube corner share one set.
def corner(yaw, pitch, roll, fov, base):
    return model.view_config(yaw=yaw, pitch=pitch, roll=roll, fov_x=fov, out_width=32, out_height=32,
                             **cube(1800, base, 16, 24))


# The same view at two bases has the same sets and tags and other texels, so a
# directory entry that survives a pass start shows in the pixels.
def minified(base):
    return model.view_config(yaw=-20.0, pitch=5.0, roll=10.0, fov_x=45.0, out_width=64, out_height=8,
                             **cube(384, base, 14, 20))


# One pixel whose four taps lie in a single tile of set 10, at two bases. The
# second pass shows a directory entry that the last request of the first one
# leaves behind across the pass start.
def dot(base):
    return model.view_config(yaw=-121.0, pitch=30.0, fov_x=30.0, out_width=1, out_height=1,
                             **cube(256, base, 13, 20))


# One strip of three tile rows whose last line is the first on the third, so
# that the tiles read there offer their neighbours just before the pass ends,
# into sets that the pass left empty. The second view starts at another base
# on the neighbour offered last, so that its request takes the same way while
# the stale one is outstanding, and a stale burst written into the second
# pass gives wrong pixels.
def pass_end(base, yaw, pitch, lines):
    return model.view_config(yaw=yaw, pitch=pitch, fov_x=14.0, out_width=64, out_height=lines,
                             **cube(512, base, 14, 21))


# Sixteen pixels on the tile corners of the 8 by 8 tiles in the middle of -Z,
# each reading four tiles, so that the pass reads two tiles of each of the 32
# sets. The reversed view reads the same tiles from its own base, the last
# pixel's first, so that an entry of either way of any set that survives the
# pass start gives wrong pixels.
def every_set(base, reversed_order):
    step = (16 << 13) * (-1 if reversed_order else 1)
    return model.Config(eye_x0=3 * step // 2, eye_y0=3 * step // 2, eye_z=-(1 << 20), eye_dx=-step, eye_dy=-step,
                        out_width=4, out_height=4, **cube(256, base, 13, 20))


# One tile of each set, 8 tile columns by 4 tile rows in the middle of -Z,
# walked back and forth so that each tile lies beside the one before
CHAIN_TILES = [(12 + (column if row % 2 == 0 else 7 - column), 12 + row)
               for row in range(4) for column in range(8)]


# Link k of a chain of passes on alternate bases reads tile k - 1, which the
# pass before requested last, and then tile k, one pixel in the middle of
# each. An entry that the last request of any set leaves behind across the
# pass start then gives a wrong first pixel and one request fewer.
def chain(link):
    tiles = CHAIN_TILES[max(link - 1, 0):link + 1]
    eye = [((128 - (8 * column + 4)) << 13, (128 - (8 * row + 4)) << 13) for column, row in tiles]
    step_x = eye[-1][0] - eye[0][0]
    step_y = eye[-1][1] - eye[0][1]
    return model.Config(eye_x0=eye[0][0], eye_y0=eye[0][1], eye_z=-(1 << 20), eye_dx=step_x, eye_dy=step_y,
                        out_width=2 if step_x else 1, out_height=2 if step_y else 1,
                        **cube(256, 0x46_0000_0000 + (link % 2 << 32), 13, 20))


def single_pixel():
    cfg = model.view_config(yaw=-60.0, pitch=25.0, fov_x=30.0, out_width=1, out_height=1,
                            **cube(64, 0x00_0100_0000, 9, 12))
    cfg.out_width = 0
    cfg.out_height = 0
    return cfg


# Each case is one committed configuration. Base addresses keep every case in
# its own memory range, and LAYER_BASE_LO[7:0] is set in one case to show that
# it is ignored.
CASES = {
    "cube": lambda: model.view_config(
        yaw=30.0, pitch=15.0, fov_x=41.0, out_width=96, out_height=16,
        **cube(256, 0x12_3456_78AB, 13, 20)),
    "cube_dot": single_pixel,
    "equirect_pole": lambda: model.view_config(
        yaw=10.0, pitch=88.0, fov_x=12.0, out_width=48, out_height=24,
        **equirect(256, 128, 0x20_0000_0000, 13)),
    # half the width above 512, so the pole flip uses the upper bits
    "equirect_pole_wide": lambda: model.view_config(
        yaw=10.0, pitch=90.0, fov_x=1.0, out_width=16, out_height=16,
        **equirect(1200, 600, 0x22_0000_0000, 16)),
    "equirect_wrap": lambda: model.view_config(
        yaw=179.6, pitch=-8.0, roll=12.0, fov_x=45.0, out_width=64, out_height=16,
        **equirect(512, 256, 0x21_0010_0000, 14)),
    # Two strips, the second 16 wide and across the longitude wrap
    "equirect_wrap_strips": lambda: model.view_config(
        yaw=-163.0, pitch=-8.0, roll=12.0, fov_x=45.0, out_width=80, out_height=6,
        **equirect(512, 256, 0x25_0000_0000, 14)),
    # Lines that advance to lower columns across the longitude wrap
    "equirect_wrap_left": lambda: model.view_config(
        yaw=180.0, pitch=-8.0, roll=-20.0, fov_x=45.0, out_width=64, out_height=16,
        **equirect(512, 256, 0x24_0000_0000, 14)),
    # Pixel (4, 1) has a squared horizontal length 15 below a multiple of 2^14,
    # so a carry lost in the square of b moves its latitude by one fraction step.
    "equirect_length": lambda: model.view_config(
        yaw=143.5, pitch=68.0, roll=20.8, fov_x=26.1, out_width=8, out_height=4,
        **equirect(1024, 512, 0x23_0000_0000, 15)),
    "corner_px_py_pz": lambda: corner(-135.0, 35.264, 10.0, 0.9, 0x30_0000_0000),
    "corner_px_my_mz": lambda: corner(-45.0, -35.264, 20.0, 0.2, 0x30_1000_0000),
    "corner_mx_py_mz": lambda: corner(45.0, 35.264, -15.0, 0.2, 0x30_2000_0000),
    "corner_mx_my_pz": lambda: corner(135.0, -35.264, 40.0, 0.2, 0x30_3000_0000),
    "seam_edge": lambda: model.view_config(
        yaw=0.0, pitch=45.0, roll=30.0, fov_x=72.0, out_width=64, out_height=16,
        **cube(64, 0x31_0000_0000, 11, 14)),
    # Two strips across the +Y/-Z edge, the second also across the +X/+Y edge
    "seam_edge_strips": lambda: model.view_config(
        yaw=0.0, pitch=28.0, roll=30.0, fov_x=90.0, out_width=80, out_height=6,
        **cube(64, 0x32_0000_0000, 11, 14)),
    "misses": lambda: minified(0x40_0000_0000),
    "misses_moved": lambda: minified(0x41_0000_0000),
    "dot": lambda: dot(0x42_0000_0000),
    "dot_moved": lambda: dot(0x43_0000_0000),
    "every_set": lambda: every_set(0x44_0000_0000, False),
    "every_set_moved": lambda: every_set(0x45_0000_0000, True),
    "yaw": lambda: model.view_config(
        yaw=90.0, pitch=-90.0, fov_x=35.0, out_width=80, out_height=24,
        **cube(256, 0x50_0000_0000, 13, 20)),
    # Two strips of 512 lines at 0.7 to 1.4 texels a pixel, from -Z down onto
    # -Y, one tile every 56 pixels
    "workload": lambda: model.view_config(
        yaw=10.0, pitch=-37.0, roll=8.0, fov_x=11.0, out_width=128, out_height=512,
        **cube(1024, 0x60_0000_0000, 15, 22)),
    # Strip lines along v, so that the lines advance along u
    "yaw_strip": lambda: model.view_config(
        yaw=90.0, pitch=-90.0, fov_x=7.15, out_width=64, out_height=512,
        **cube(1024, 0x51_0000_0000, 15, 22)),
    # One texel a pixel in the middle of -Z, 7 tile columns by 8 tile rows
    "fill_way": lambda: model.view_config(
        fov_x=24.67, out_width=56, out_height=60,
        **cube(256, 0x70_0000_0000, 13, 20)),
    # Lines that rise by 59 or 60 of 256 a texel, inside the dead zone, so
    # that nothing may be prefetched
    "dead_zone": lambda: model.Config(
        eye_x0=-16000, eye_y0=-20000, eye_z=-(1 << 20), eye_dx=512, eye_dy=480, out_width=64, out_height=160,
        **cube(1024, 0x73_0000_0000, 15, 22)),
    # One strip down the -Z/+X edge, whose lines start on -Z, and one down the
    # -X/-Z edge, whose lines start on -X
    "ring_seam": lambda: model.view_config(
        yaw=-45.0, pitch=-3.0, fov_x=9.0, out_width=64, out_height=160,
        **cube(512, 0x74_0000_0000, 14, 21)),
    "ring_seam_mirror": lambda: model.view_config(
        yaw=45.0, pitch=-3.0, fov_x=9.0, out_width=64, out_height=160,
        **cube(512, 0x75_0000_0000, 14, 21)),
    "pass_end": lambda: pass_end(0x71_0000_0000, 0.0, -5.5, 16),
    "pass_end_moved": lambda: pass_end(0x72_0000_0000, -6.0, -14.1, 46),
}
for number in range(len(CHAIN_TILES) + 1):
    CASES[f"chain_{number:02d}"] = lambda number=number: chain(number)


def seam_flags(records, tap_lists):
    """1 for each pixel that has a tap moved across a face edge, a wrap or a pole."""
    flags = []
    for rec, taps in zip(records, tap_lists):
        plain = [(rec["face"], rec["s"] + (k & 1), rec["t"] + (k >> 1)) for k in range(4)]
        flags.append(int(taps != plain))
    return flags


def lru_requests(tap_lists):
    """Tile requests of an in-order directory of 2-way sets that replaces an invalid way, else the LRU way."""
    ways = {}
    requests = 0
    for taps in tap_lists:
        for face, tx, ty in taps:
            held = ways.setdefault(model.set_index(tx, ty), [])
            tile = model.tag(face, tx, ty)
            if tile in held:
                held.remove(tile)
            else:
                requests += 1
                if len(held) == 2:
                    held.pop(0)
            held.append(tile)
    return requests


# The prefetch direction comes from the first taps of successive strip lines
# on one face, in 1/256 texel, as the block sees them. A component counts from
# a quarter texel, and a step of eight texels or more starts the measurement
# again.
DEAD_ZONE = 64
STEP_LIMIT = 8 * 256

# Faces whose rows run on across their seams, so a direction carries over
SIDE_FACES = (0, 1, 4, 5)

# Lines between the offer of a neighbour and its first read, beyond which a
# prefetch request must have been taken before that read
PREFETCH_LEAD = 4


def advance(step):
    return 1 if step >= DEAD_ZONE else -1 if step <= -DEAD_ZONE else 0


def line_steps(records):
    """Face of the first tap of every strip line and the line-advance direction
    (dcol, drow) measured there, None where the direction is not known."""
    starts = {}
    for rec in records:
        if rec["x"] % model.STRIP_WIDTH == 0:
            starts[(rec["x"] // model.STRIP_WIDTH, rec["y"])] = rec
    steps = {}
    for (strip, y), rec in starts.items():
        before = starts.get((strip, y - 1))
        direction = None
        if before is not None and before["face"] == rec["face"]:
            step_s = (rec["s"] * 256 + rec["fu"]) - (before["s"] * 256 + before["fu"])
            step_t = (rec["t"] * 256 + rec["fv"]) - (before["t"] * 256 + before["fv"])
            if abs(step_s) < STEP_LIMIT and abs(step_t) < STEP_LIMIT:
                direction = (advance(step_s), advance(step_t))
        steps[(strip, y)] = (rec["face"], direction)
    return steps


def same_grid(face, measured_face):
    return face == measured_face or (face in SIDE_FACES and measured_face in SIDE_FACES)


def pass_tiles(cfg, records, tap_lists):
    """Tiles of a pass in the order in which they are first needed, the count of
    new tiles of each pixel, and the tiles that a prefetch may fetch besides."""
    needed = []
    strips = {}
    new_counts = []
    for rec, taps in zip(records, tap_lists):
        strip = rec["x"] // model.STRIP_WIDTH
        count = 0
        for face, tx, ty in taps:
            tile = (face, (tx >> 3) & 0x1FF, (ty >> 3) & 0xFF)
            if tile not in strips:
                needed.append(tile)
                strips[tile] = set()
                count += 1
            strips[tile].add(strip)
        new_counts.append(count)

    lines = line_steps(records)
    directions = {}
    for (strip, _), (face, direction) in lines.items():
        if direction not in (None, (0, 0)):
            directions.setdefault(strip, set()).add((face, direction))
    columns = cfg.layer_w() // 8
    rows = cfg.layer_h() // 8
    others = []
    for tile in needed:
        face, column, row = tile
        steps = set()
        for strip in strips[tile]:
            for measured_face, direction in directions.get(strip, set()):
                if same_grid(face, measured_face):
                    steps.add(direction)
        for step_column, step_row in sorted(steps):
            neighbour_column = column + step_column
            neighbour_row = row + step_row
            if cfg.equirect & 1:
                neighbour_column %= columns
            elif not 0 <= neighbour_column < columns:
                continue
            if not 0 <= neighbour_row < rows:
                continue
            neighbour = (face, neighbour_column, neighbour_row)
            if neighbour not in strips and neighbour not in others:
                others.append(neighbour)

    # A tile is owed to a prefetch when a tile beside it was read, in a line
    # whose direction is known, equals that of the next line and points at
    # it, at least PREFETCH_LEAD lines before the tile is first read. Only
    # such a tile may not become a demand miss.
    first_line = {}
    reads = {}
    for rec, taps in zip(records, tap_lists):
        strip = rec["x"] // model.STRIP_WIDTH
        for face, tx, ty in taps:
            tile = (face, (tx >> 3) & 0x1FF, (ty >> 3) & 0xFF)
            first_line.setdefault(tile, (strip, rec["y"]))
            reads.setdefault((strip, rec["y"]), set()).add(tile)
    owed = set()
    for (strip, y), tiles in reads.items():
        face_now, direction = lines.get((strip, y), (None, None))
        face_next, direction_next = lines.get((strip, y + 1), (None, None))
        if direction in (None, (0, 0)) or direction != direction_next or face_now != face_next:
            continue
        step_column, step_row = direction
        for face, column, row in tiles:
            if not same_grid(face, face_now):
                continue
            neighbour_column = column + step_column
            if cfg.equirect & 1:
                neighbour_column %= columns
            neighbour = (face, neighbour_column, row + step_row)
            if neighbour in first_line and first_line[neighbour][0] == strip \
                    and first_line[neighbour][1] >= y + PREFETCH_LEAD:
                owed.add(neighbour)

    def address(tile):
        face, column, row = tile
        return model.tile_address(cfg, face, column << 3, row << 3)

    return ([(address(tile), tile in owed) for tile in needed], new_counts,
            [address(tile) for tile in others])


def write_case(name, cfg, out):
    header = f"// generated by {GENERATOR}\n"
    writes = model.register_writes(cfg)
    with open(os.path.join(out, f"{name}.regs.hex"), "w") as handle:
        handle.write(header)
        handle.write("// {valid, address, data}, one APB write a line\n")
        for address, value in writes:
            handle.write(f"1_{address:03x}_{value & 0xFFFFFFFF:08x}\n")

    records = model.front(cfg)
    tap_lists = [model.taps(cfg, rec) for rec in records]
    pixels = model.expected_pixels(cfg)
    seams = seam_flags(records, tap_lists)
    needed, new_counts, others = pass_tiles(cfg, records, tap_lists)
    with open(os.path.join(out, f"{name}.pixels.hex"), "w") as handle:
        handle.write(header)
        handle.write("// {valid, new tiles[2:0], seam, tuser, tlast, data} in port order\n")
        for (data, first, line_last), seam, count in zip(pixels, seams, new_counts):
            flags = 64 | count << 3 | seam << 2 | first << 1 | line_last
            handle.write(f"{flags:02x}_{data:08x}\n")

    requests = lru_requests(tap_lists)
    with open(os.path.join(out, f"{name}.requests.hex"), "w") as handle:
        handle.write(header)
        handle.write("// tile requests of an in-order LRU directory\n")
        handle.write(f"{requests:08x}\n")

    with open(os.path.join(out, f"{name}.tiles.hex"), "w") as handle:
        handle.write(header)
        handle.write("// {kind, address}: kind 1 and 3 the tiles that the pass reads, in the order of first\n")
        handle.write("// use, 3 where a prefetch must have asked for it first, 2 a tile that only a prefetch\n")
        handle.write("// in a measured line direction may fetch\n")
        for address, owed in needed:
            handle.write(f"{3 if owed else 1}_{address:010x}\n")
        for address in others:
            handle.write(f"2_{address:010x}\n")
    print(f"{name}: {len(writes)} register writes, {len(pixels)} pixels, {sum(seams)} at a seam, "
          f"{requests} tile requests, {len(needed)} tiles read ({sum(owed for _, owed in needed)} owed to a prefetch), "
          f"{len(others)} more for prefetch")


def main():
    parser = argparse.ArgumentParser(description="Write the register programs and expected pixels of the bench cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=DEFAULT_OUT, help="output folder (default: tests/cases)")
    parser.add_argument("--list", action="store_true", help="list the cases and stop")
    args = parser.parse_args()
    if args.list:
        print("\n".join(CASES))
        return 0
    unknown = [name for name in args.names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}; known: {', '.join(CASES)}")
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or CASES:
        write_case(name, CASES[name](), args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
