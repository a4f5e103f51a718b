#!/usr/bin/env python3
# Nara-OCC model self-checks

import argparse
import importlib.util
import math
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
CASES = HERE.parent / "tests" / "cases"
FAR = 0xFFFF
IDENTITY = [[65536, 0, 0, 0], [0, 65536, 0, 0], [0, 0, 1024, 0], [0, 0, 0, 1024]]
ALL_CASES = ["identity", "shift_east", "shift_south", "sky_yaw", "far_depths", "recentre", "holes",
             "behind", "workload", "frame_a", "frame_b", "frame_c", "steered", "steered_flip"]

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
        print(f"PASS {name}")
    else:
        failed += 1
        print(f"FAIL {name} {detail}".rstrip())


def load_model(path):
    spec = importlib.util.spec_from_file_location("nara_occ_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def pose_with(**changes):
    pose = [row[:] for row in IDENTITY]
    for name, value in changes.items():
        pose[int(name[1])][int(name[2])] = value
    return pose


# Independent expectations

def random_depth(seed):
    rng = np.random.default_rng(seed)
    depth = rng.integers(0, FAR + 1, (256, 256))
    depth[rng.random((256, 256)) < 0.05] = FAR
    depth[rng.random((256, 256)) < 0.02] = 0
    depth[0:4, 8:12] = 0
    depth[4:8, 8:12] = FAR
    return depth


def block_maximum(depth):
    blocks = np.asarray(depth).reshape(64, 4, 64, 4).max(axis=(1, 3))
    return np.maximum(blocks, 1)


def direct_fill(build):
    grid = np.zeros((64, 64), dtype=np.int64)
    for y in range(64):
        for x in range(64):
            if build[y, x]:
                grid[y, x] = build[y, x]
                continue
            best = 0
            for ny in range(y - 1, y + 2):
                for nx in range(x - 1, x + 2):
                    if 0 <= nx < 64 and 0 <= ny < 64:
                        best = max(best, int(build[ny, nx]))
            grid[y, x] = best if best else FAR
    return grid


def plain_buffer(samples, entries):
    slots = []
    evicted = []
    for cell, depth in samples:
        hit = [slot for slot in slots if slot[0] == cell]
        if hit:
            hit[0][1] = max(hit[0][1], depth)
        elif len(slots) < entries:
            slots.append([cell, depth])
        else:
            evicted.append((slots[0][0], slots[0][1], False))
            slots = slots[1:] + [[cell, depth]]
    evicted += [(cell, depth, False) for cell, depth in slots]
    return evicted + [(0, 0, True)]


def shifted(grid, east=0, south=0):
    moved = np.zeros_like(grid)
    height, width = grid.shape
    moved[max(south, 0):height + min(south, 0), max(east, 0):width + min(east, 0)] = \
        grid[max(-south, 0):height + min(-south, 0), max(-east, 0):width + min(-east, 0)]
    return moved


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_case(name):
    folder = CASES / name
    beats = read_hex(folder / "depth.hex")
    depth = np.zeros((256, 256), dtype=np.int64)
    for beat, word in enumerate(beats):
        for lane in range(8):
            depth[beat // 32, 32 * lane + beat % 32] = (word >> (16 * lane)) & 0xFFFF
    words = read_hex(folder / "pose.hex")
    pose = [[w - (1 << 18) if w >> 17 else w for w in words[4 * i:4 * i + 4]] for i in range(4)]
    grid = np.array(read_hex(folder / "grid.hex")).reshape(64, 64)
    build = np.array(read_hex(folder / "build.hex")).reshape(64, 64)
    stats = read_hex(folder / "stats.hex")
    return depth, pose, grid, build, stats


# Checks of the model

def check_packing(model):
    rng = np.random.default_rng(1)
    depth = rng.integers(0, FAR + 1, (256, 256))
    beats = model.pack_beats(depth)
    check("packing gives 8192 beats", len(beats) == 8192)
    good = all(
        (beats[b] >> (16 * k)) & 0xFFFF == depth[b // 32, 32 * k + b % 32]
        for b in range(0, 8192, 7) for k in range(8))
    check("packing puts lane k at bits 16k+15:16k", good)
    check("packing puts lane 7 in the top bits", beats[0] >> 112 == depth[0, 224])
    check("unpacking inverts packing", np.array_equal(model.unpack_beats(beats), depth))


def check_coefficients(model):
    check("coefficient -1 is 0x3ffff", model.coefficient_word(-1) == 0x3FFFF)
    check("coefficient -131072 is 0x20000", model.coefficient_word(-131072) == 0x20000)
    check("coefficient 131071 is 0x1ffff", model.coefficient_word(131071) == 0x1FFFF)
    check("word 0x20001 is -131071", model.coefficient_value(0x20001) == -131071)
    try:
        model.coefficient_word(131072)
        check("coefficient 131072 is refused", False)
    except ValueError:
        check("coefficient 131072 is refused", True)


def check_identity(model):
    depth = random_depth(2)
    result = model.run_frame(depth, IDENTITY)
    expected = block_maximum(depth)
    check("identity build grid is the 4x4 block maximum", np.array_equal(result.build, expected))
    check("identity cull grid equals the build grid", np.array_equal(result.cull, expected))
    check("identity keeps every sample", result.kept == 65536, f"kept {result.kept}")
    check("identity evicts every cell once", result.evictions == 4096, f"evictions {result.evictions}")
    check("identity keeps far blocks far", result.cull[1, 2] == FAR)
    check("identity makes a zero block 1", result.cull[0, 2] == 1)


def check_shift(model, label, east, south):
    depth = random_depth(3 + abs(east) + 2 * abs(south))
    pose = pose_with(m03=1024 * east, m13=1024 * south)
    result = model.run_frame(depth, pose)
    build = shifted(block_maximum(depth), east, south)
    check(f"{label} build grid is the block maximum moved one cell", np.array_equal(result.build, build))
    check(f"{label} drops one block column or row", result.kept == 65536 - 1024, f"kept {result.kept}")
    check(f"{label} cull grid is the direct fill", np.array_equal(result.cull, direct_fill(build)))

    # Fill the empty edge from the next column or row in
    if east:
        edge, inner = (0, 1) if east > 0 else (63, 62)
        holes = build[:, edge]
        filled = result.cull[:, edge]
        source = np.pad(build[:, inner], 1)
    else:
        edge, inner = (0, 1) if south > 0 else (63, 62)
        holes = build[edge, :]
        filled = result.cull[edge, :]
        source = np.pad(build[inner, :], 1)
    expected = np.maximum(np.maximum(source[:-2], source[1:-1]), source[2:])
    check(f"{label} fills the empty edge from its neighbours",
          not np.any(holes) and np.array_equal(filled, expected))


def check_off_grid_lane(model):
    depth = random_depth(9)
    result = model.run_frame(depth, pose_with(m03=-8192))
    build = shifted(block_maximum(depth), east=-8)
    check("strip moved off the grid keeps no lane 0 sample", result.lane_kept[0] == 0)
    check("lane 0 sends only its end mark", result.lane_evictions[0] == [(0, 0, True)])
    check("every lane ends with one end mark",
          all(events[-1] == (0, 0, True) and sum(e[2] for e in events) == 1 for events in result.lane_evictions))
    check("eviction count leaves out end marks",
          result.evictions == sum(len(events) - 1 for events in result.lane_evictions))
    check("strip moved west gives the shifted build grid", np.array_equal(result.build, build))
    check("columns 57 to 63 have no neighbours and become far", bool(np.all(result.cull[:, 57:] == FAR)))
    column = np.pad(build[:, 55], 1)
    expected = np.maximum(np.maximum(column[:-2], column[1:-1]), column[2:])
    check("column 56 is filled from column 55", np.array_equal(result.cull[:, 56], expected))


def check_drop_edges(model):
    east = pose_with(m03=1024)
    check("c0 = 64 c3 is dropped", model.project(east, 252, 0, 5) is None)
    check("source column 251 lands in cell 63", model.project(east, 251, 0, 5) == (63, 5))
    below = pose_with(m02=-1, m03=1024)
    check("c0 = 64 c3 - 1 lands in cell 63", model.project(below, 252, 0, 1) == (63, 1))
    check("c0 = 64 c3 with a depth term is dropped", model.project(below, 252, 0, 0) is None)
    south = pose_with(m12=-1, m13=1024)
    check("c1 = 64 c3 - 1 lands in row 63", model.project(south, 0, 252, 1) == (63 << 6, 1))
    check("c1 = 64 c3 is dropped", model.project(south, 0, 252, 0) is None)
    low = pose_with(m02=-1)
    check("c0 = 0 is kept", model.project(low, 0, 0, 0) == (0, 1))
    check("c0 = -1 is dropped", model.project(low, 0, 0, 1) is None)
    low_y = pose_with(m12=-1)
    check("c1 = -1 is dropped", model.project(low_y, 0, 0, 1) is None)

    zero_w = pose_with(m33=0)
    check("c3 = 0 is dropped", model.project(zero_w, 8, 8, 100) is None)
    negated = [[-value for value in row] for row in IDENTITY]
    check("c3 < 0 is dropped though c0/c3 is on the grid", model.project(negated, 40, 40, 100) is None)
    check("c3 < 0 drops a whole frame", model.run_frame(random_depth(4), negated).kept == 0)


def check_depth_rules(model):
    short = pose_with(m22=1000)
    check("source far stays far though c2 < c3", model.project(short, 10, 10, FAR) == (2 * 64 + 2, FAR))
    expected = math.ceil(Fraction(1000 * 0xFFFE, 1024))
    check("source 0xfffe is rounded up", model.project(short, 10, 10, 0xFFFE) == (130, expected),
          f"expected {expected}")

    near = pose_with(m23=-4)
    check("c2 < 0 is far", model.project(near, 0, 0, 255) == (0, FAR))
    check("c2 = 0 gives depth 1", model.project(near, 0, 0, 256) == (0, 1))
    check("c2 > 0 gives the exact quotient", model.project(near, 0, 0, 300) == (0, 44))

    long = pose_with(m22=1100)
    check("c2 >= c3 is far", model.project(long, 0, 0, 61010) == (0, FAR))
    check("q of 65536 saturates to far", model.project(long, 0, 0, 61008) == (0, FAR))
    check("q of 65535 is kept", model.project(long, 0, 0, 61007) == (0, 65535))
    check("q is rounded toward far", model.project(long, 0, 0, 61000) == (0, 65528))

    scaled = pose_with(m00=3 * 65536 // 4, m22=1024 + 1)
    result = model.project(scaled, 50, 0, 1000)
    expected = (math.floor(Fraction(3 * 50, 16)), math.ceil(Fraction(1025 * 1000, 1024)))
    check("cell is floor and depth is ceiling", result == expected, f"got {result}, expected {expected}")


def check_buffer(model):
    rng = np.random.default_rng(5)
    streams = [[], [(7, 3)], [(c, c + 1) for c in range(16)], [(c, c + 1) for c in range(17)]]
    for _ in range(40):
        length = int(rng.integers(1, 3000))
        cells = rng.integers(0, int(rng.integers(4, 80)), length)
        drift = np.arange(length) // int(rng.integers(1, 64))
        depths = rng.integers(1, FAR + 1, length)
        streams.append([(int((c + d) % 4096), int(v)) for c, d, v in zip(cells, drift, depths)])
    for entries in (8, 12, 16, 24, 32):
        good = all(model.combine(stream, entries) == plain_buffer(stream, entries) for stream in streams)
        check(f"combining buffer of {entries} matches the plain simulation", good)
    revisit = streams[3] + [(0, 5)]
    check("buffer depth defaults to 16",
          len(model.combine(revisit)) == 19 and len(model.combine(revisit, 17)) == 18)
    check("an empty lane sends only its end mark", model.combine([]) == [(0, 0, True)])


def check_fill(model):
    rng = np.random.default_rng(6)
    grids = [np.zeros((64, 64), dtype=np.int64)]
    for density in (0.02, 0.3, 0.7, 0.95):
        values = rng.integers(1, FAR + 1, (64, 64))
        grids.append(np.where(rng.random((64, 64)) < density, values, 0))
    single = np.zeros((64, 64), dtype=np.int64)
    single[0, 63] = 1234
    grids.append(single)
    for index, build in enumerate(grids):
        check(f"fill {index} matches the direct 3x3 computation",
              np.array_equal(model.hole_fill(build), direct_fill(build)))
    check("an empty build grid fills to far", bool(np.all(model.hole_fill(grids[0]) == FAR)))


def check_cull(model):
    rng = np.random.default_rng(7)
    grid = rng.integers(1, FAR + 1, (64, 64))
    good = True
    for _ in range(4000):
        x, y = (int(v) for v in rng.integers(0, 64, 2))
        if rng.random() < 0.3:
            x = 63
        if rng.random() < 0.3:
            y = 63
        wide, tall, valid, enable = (bool(v) for v in rng.integers(0, 2, 4))
        depth = int(rng.integers(0, FAR + 1))
        cells = [grid[y, x]]
        if wide and x < 63:
            cells.append(grid[y, x + 1])
        if tall and y < 63:
            cells.append(grid[y + 1, x])
        if wide and tall and x < 63 and y < 63:
            cells.append(grid[y + 1, x + 1])
        expected = valid and enable and depth > max(cells)
        good &= model.cull_test(grid, x, y, wide, tall, depth, valid, enable) == expected
    check("cull test matches a direct box compare", good)
    cell = int(grid[3, 3])
    check("depth equal to the cell is not occluded", not model.cull_test(grid, 3, 3, False, False, cell, True, True))
    check("depth one above the cell is occluded", model.cull_test(grid, 3, 3, False, False, cell + 1, True, True))
    check("far cell is never occluded", not model.cull_test(np.full((64, 64), FAR), 0, 0, True, True, FAR, True, True))


# Checks of the written cases

def check_case_formats():
    widths = {"depth.hex": (8192, 32), "pose.hex": (16, 5), "grid.hex": (4096, 4), "build.hex": (4096, 4),
              "stats.hex": (3, 5)}
    for name in ALL_CASES:
        folder = CASES / name
        good = True
        for file_name, (lines, digits) in widths.items():
            path = folder / file_name
            if not path.is_file():
                good = False
                print(f"  missing {path}")
                continue
            text = path.read_text().split("\n")
            if text[-1] == "":
                text = text[:-1]
            if len(text) != lines or any(len(line) != digits or line.strip("0123456789abcdef") for line in text):
                good = False
                print(f"  bad format in {path}")
        check(f"case {name} has every file in its format", good)
        if not good:
            continue
        depth, pose, grid, build, stats = read_case(name)
        check(f"case {name} counts its far cells", stats[2] == int(np.count_nonzero(grid == FAR)))
        check(f"case {name} cull grid is the fill of its build grid", np.array_equal(grid, direct_fill(build)))


def check_case_files():
    try:
        depth, pose, grid, build, stats = read_case("identity")
        expected = block_maximum(depth)
        check("case identity has the identity pose", pose == IDENTITY)
        check("case identity grid is the block maximum",
              np.array_equal(grid, expected) and np.array_equal(build, expected))
        check("case identity keeps every sample", stats[1] == 65536)

        for name, east, south in (("shift_east", 1, 0), ("shift_south", 0, 1)):
            depth, pose, grid, build, stats = read_case(name)
            expected = shifted(block_maximum(depth), east, south)
            check(f"case {name} has its pose", pose == pose_with(m03=1024 * east, m13=1024 * south))
            check(f"case {name} build grid is the moved block maximum", np.array_equal(build, expected))
            check(f"case {name} grid is the direct fill", np.array_equal(grid, direct_fill(expected)))
            check(f"case {name} drops one block column or row", stats[1] == 65536 - 1024)

        grids = [read_case(name)[2] for name in ("frame_a", "frame_b", "frame_c")]
        check("cases frame_a, frame_b and frame_c have distinct grids",
              not any(np.array_equal(grids[i], grids[j]) for i, j in ((0, 1), (0, 2), (1, 2))))

        _, _, grid, _, stats = read_case("recentre")
        check("case recentre leaves the east columns far", bool(np.all(grid[:, 57:] == FAR)))
        check_sky_case()
        check_steered_cases()
    except (OSError, ValueError) as error:
        check("case files can be read", False, str(error))


def check_steered_cases():
    # Every sample lands in a cell and most of them evict the lane's buffer entry
    for name in ("steered", "steered_flip"):
        depth, pose, grid, build, stats = read_case(name)
        check(f"case {name} keeps every sample", stats[1] == 65536, f"{stats[1]}")
        check(f"case {name} leaves no cell far", stats[2] == 0 and bool(np.all(grid < FAR)), f"{stats[2]}")
        check(f"case {name} evicts on more than half of the samples", stats[0] > 65536 // 2, f"{stats[0]}")
    _, pose_a, _, build_a, _ = read_case("steered")
    _, pose_b, _, build_b, _ = read_case("steered_flip")
    check("cases steered and steered_flip differ only in the pose's row terms",
          pose_a[0] == pose_b[0] and pose_a[2:] == pose_b[2:] and pose_a[1] != pose_b[1])


def check_sky_case():
    depth, pose, grid, build, stats = read_case("sky_yaw")
    m = np.array(pose, dtype=np.int64)
    yy, xx = np.mgrid[0:256, 0:256].astype(np.int64)
    terms = [256 * (m[i, 0] * xx + m[i, 1] * yy) + 65536 * m[i, 3] + m[i, 2] * depth for i in range(4)]
    c0, c1, c2, c3 = terms
    kept = (c3 > 0) & (c0 >= 0) & (c1 >= 0) & (c0 < 64 * c3) & (c1 < 64 * c3)
    safe_w = np.where(kept, c3, 1)
    cell_x = np.where(kept, c0 // safe_w, 0)
    cell_y = np.where(kept, c1 // safe_w, 0)
    sky = depth == FAR

    object_cells = np.zeros((64, 64), dtype=bool)
    sky_cells = np.zeros((64, 64), dtype=bool)
    object_cells[cell_y[kept & ~sky], cell_x[kept & ~sky]] = True
    sky_cells[cell_y[kept & sky], cell_x[kept & sky]] = True

    short_sky = int(np.count_nonzero(kept & sky & (c2 >= 0) & (c2 < c3)))
    check("case sky_yaw has sky samples short of the far plane", short_sky > 0, f"{short_sky}")
    check("case sky_yaw has an object", bool(np.any(object_cells & ~sky_cells)))
    check("case sky_yaw keeps every cell without object samples far", bool(np.all(grid[~object_cells] == FAR)))
    check("case sky_yaw keeps every cell with sky samples far", bool(np.all(grid[sky_cells] == FAR)))
    check("case sky_yaw keeps the object nearer than far", bool(np.all(grid[object_cells & ~sky_cells] < FAR)))


def main():
    global CASES
    parser = argparse.ArgumentParser(description="Check the Nara-OCC reference model and its cases.")
    parser.add_argument("--model", type=Path, default=HERE / "nara_occ_model.py", help="model file to check")
    parser.add_argument("--cases", type=Path, default=CASES, help="folder of written cases")
    options = parser.parse_args()
    CASES = options.cases
    print(f"checking {options.model}")
    model = load_model(options.model)

    check_packing(model)
    check_coefficients(model)
    check_identity(model)
    check_shift(model, "shift east", 1, 0)
    check_shift(model, "shift south", 0, 1)
    check_shift(model, "shift west", -1, 0)
    check_shift(model, "shift north", 0, -1)
    check_off_grid_lane(model)
    check_drop_edges(model)
    check_depth_rules(model)
    check_buffer(model)
    check_fill(model)
    check_cull(model)
    check_case_formats()
    check_case_files()

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
