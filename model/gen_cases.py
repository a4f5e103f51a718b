#!/usr/bin/env python3
# Nara-OCC test-case generator

import argparse
import math
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import nara_occ_model as model  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
NEAR = 1.0
FAR_PLANE = 100.0
FIELD_OF_VIEW = 90.0
SUPERSAMPLE = 4


# Random scenes

def random_scene(seed, rectangles=60):
    rng = np.random.default_rng(seed)
    yy, xx = np.mgrid[0:model.SOURCE_SIZE, 0:model.SOURCE_SIZE]
    depth = 20000 + 60 * yy + 30 * xx
    for _ in range(rectangles):
        x0, y0 = rng.integers(0, model.SOURCE_SIZE, 2)
        width, height = rng.integers(2, 48, 2)
        depth[y0:y0 + height, x0:x0 + width] = rng.integers(0, model.FAR + 1)
    depth += rng.integers(0, 64, depth.shape)

    # Add exact near and far patches
    depth[10:14, 200:206] = 0
    depth[100:103, 37:45] = 0
    depth[30:50, 60:90] = model.FAR
    depth[240:256, 0:20] = model.FAR
    return np.clip(depth, 0, model.FAR)


# Ray-cast scenes

def render(boxes):
    """Block-maximum depth of axis-aligned boxes seen from the origin, looking along +z."""
    size = model.SOURCE_SIZE * SUPERSAMPLE
    half = math.tan(math.radians(FIELD_OF_VIEW) / 2)
    centres = (np.arange(size) + 0.5) / size * 2 - 1
    direction_x = np.broadcast_to(centres[None, :] * half, (size, size))
    direction_y = np.broadcast_to(-centres[:, None] * half, (size, size))
    nearest = np.full((size, size), np.inf)

    # Intersect every box by slabs, with ray length measured along z
    with np.errstate(divide="ignore", invalid="ignore"):
        for low, high in boxes:
            entry = np.full((size, size), -np.inf)
            leave = np.full((size, size), np.inf)
            for axis, direction in enumerate((direction_x, direction_y, None)):
                if direction is None:
                    t1 = np.full((size, size), low[axis])
                    t2 = np.full((size, size), high[axis])
                else:
                    t1 = low[axis] / direction
                    t2 = high[axis] / direction
                entry = np.maximum(entry, np.minimum(t1, t2))
                leave = np.minimum(leave, np.maximum(t1, t2))
            hit = (entry <= leave) & (entry > 0)
            nearest = np.where(hit, np.minimum(nearest, entry), nearest)

    # Round toward far, then take block maxima
    unorm = 65536 * (1 - NEAR / nearest) / (1 - NEAR / FAR_PLANE)
    depth = np.where(np.isfinite(nearest), np.ceil(unorm), model.FAR)
    depth = np.clip(depth, 0, model.FAR).astype(np.int64)
    blocks = depth.reshape(model.SOURCE_SIZE, SUPERSAMPLE, model.SOURCE_SIZE, SUPERSAMPLE)
    return blocks.max(axis=(1, 3))


def room_scene():
    floor = -1.6
    ceiling = 1.4
    return render([
        ((-3.0, floor - 0.1, 0.0), (4.0, floor, 25.0)),
        ((-60.0, floor - 0.1, 25.0), (60.0, floor, 150.0)),
        ((-3.1, floor, 0.0), (-3.0, ceiling, 25.0)),
        ((4.0, floor, 0.0), (4.1, ceiling, 25.0)),
        ((-3.0, floor, 25.0), (0.5, ceiling, 25.2)),
        ((2.0, floor, 25.0), (4.0, ceiling, 25.2)),
        ((0.5, 0.6, 25.0), (2.0, ceiling, 25.2)),
        ((-1.2, floor, 2.5), (-0.2, -0.8, 3.3)),
        ((1.0, floor, 5.0), (2.2, -0.4, 6.2)),
        ((-2.0, floor, 9.0), (-1.6, ceiling, 9.4)),
        ((0.5, floor, 15.0), (1.5, -0.6, 16.0)),
        ((-0.3, floor, 40.0), (3.0, 6.0, 44.0)),
    ])


def sky_scene():
    return render([
        ((-0.4, -0.5, 2.0), (0.4, 0.3, 2.5)),
        ((-14.0, -12.0, 40.0), (-10.0, 6.0, 40.5)),
    ])


def outdoor_scene():
    ground = -1.6

    # Line the horizon with ridges just short of the far plane
    ridges = []
    for i in range(20):
        west = -99.0 + 9.9 * i
        ridges.append(((west, ground, 88.0 + 0.5 * i), (west + 9.9, 12.0, 99.9)))

    return render([
        ((-200.0, ground - 0.1, 0.0), (200.0, ground, 300.0)),
        ((-30.0, ground, 35.0), (-12.0, 14.0, 50.0)),
        ((-8.0, ground, 60.0), (6.0, 25.0, 75.0)),
        ((10.0, ground, 20.0), (18.0, 6.0, 28.0)),
        ((2.0, ground, 8.0), (3.0, 1.0, 9.0)),
        ((25.0, ground, 85.0), (60.0, 40.0, 98.0)),
    ] + ridges)


# Realistic poses

def rotation(yaw, pitch):
    a, b = math.radians(yaw), math.radians(pitch)
    about_y = np.array([[math.cos(a), 0, math.sin(a)], [0, 1, 0], [-math.sin(a), 0, math.cos(a)]])
    about_x = np.array([[1, 0, 0], [0, math.cos(b), -math.sin(b)], [0, math.sin(b), math.cos(b)]])
    return about_y @ about_x


def head_matrix(yaw=0.0, pitch=0.0, translation=(0.0, 0.0, 0.0)):
    """Real map from (x, y, d, 1) to the cell terms after the head turns right by yaw and down by pitch
    (degrees) and moves by translation (m, x right, y up, z forward)."""
    focal = 1 / math.tan(math.radians(FIELD_OF_VIEW) / 2)
    depth_scale = FAR_PLANE / (FAR_PLANE - NEAR)
    projection = np.array([
        [focal, 0, 0, 0],
        [0, focal, 0, 0],
        [0, 0, depth_scale, -NEAR * depth_scale],
        [0, 0, 1, 0],
    ])

    # Map pixel, unorm depth to old clip space, and new clip space to cells
    half = model.SOURCE_SIZE / 2
    source = np.array([
        [1 / half, 0, 0, 0.5 / half - 1],
        [0, -1 / half, 0, 1 - 0.5 / half],
        [0, 0, 1 / 65536, 0],
        [0, 0, 0, 1],
    ])
    cells = model.GRID_SIZE / 2
    target = np.array([
        [cells, 0, 0, cells],
        [0, -cells, 0, cells],
        [0, 0, 1, 0],
        [0, 0, 0, 1],
    ])

    # Move old view space into the new head's frame
    turn = rotation(yaw, pitch)
    view = np.eye(4)
    view[:3, :3] = turn.T
    view[:3, 3] = -turn.T @ np.asarray(translation, dtype=float)

    unproject = np.array([
        [1 / focal, 0, 0, 0],
        [0, 1 / focal, 0, 0],
        [0, 0, 0, 1],
        [0, 0, -1 / (NEAR * depth_scale), 1 / NEAR],
    ])
    return target @ projection @ view @ unproject @ source


def head_pose(yaw=0.0, pitch=0.0, translation=(0.0, 0.0, 0.0), toward_far=True):
    return quantise(head_matrix(yaw, pitch, translation), toward_far)


def quantise(real, toward_far=True):
    # Scale so the largest coefficient is full range
    weights = np.array([1 / 256, 1 / 256, 1.0, 1 / 65536])
    scaled = real * weights[None, :]
    scaled *= (model.COEFFICIENT_MAX - 1) / np.abs(scaled).max()

    # Round c2 up and c3 down so that warped depth errs toward far. Every
    # multiplier of a coefficient (256 x, 256 y, d, 65536) is non-negative.
    if toward_far:
        pose = np.vstack([np.rint(scaled[:2]), np.ceil(scaled[2]), np.floor(scaled[3])])
    else:
        pose = np.rint(scaled)
    pose = pose.astype(np.int64).tolist()
    model.check_pose(pose)
    return pose


def affine_pose(cells_per_pixel_x, cells_per_pixel_y, offset_x, offset_y, w_shift=0):
    """Affine pose with c3 = 2^(26 - w_shift), cell = rate * pixel + offset, depth unchanged."""
    unit = 1024 >> w_shift
    pose = [[0] * 4 for _ in range(4)]
    pose[0][0] = round(cells_per_pixel_x * 4 * 65536 / (1 << w_shift))
    pose[1][1] = round(cells_per_pixel_y * 4 * 65536 / (1 << w_shift))
    pose[0][3] = round(offset_x * unit)
    pose[1][3] = round(offset_y * unit)
    pose[2][2] = unit
    pose[3][3] = unit
    model.check_pose(pose)
    return pose


def shifted_identity(east=0, south=0):
    pose = model.identity_pose()
    pose[0][3] += east
    pose[1][3] += south
    return pose


# Depth-steered columns

def steered_pose(flip=False):
    """Pose whose cell column follows the source depth and whose cell row follows the pixel row.
    With c3 = 327,680 and c2 = 4 d, one depth in five leaves the divider a remainder of 2^17, half of the
    divisor's leading power of two. The depth weight of c0, 12,288, has bits 12 and 13 set."""
    pose = [[32, 0, 12288, -448], [0, 320, 0, 0], [0, 0, 4, 0], [0, 0, 0, 5]]
    if flip:
        pose[1] = [0, -320, 0, 319]
    model.check_pose(pose)
    return pose


def steered_range(pose, x, column):
    """Depths that a sample at pixel column x sends to a cell column."""
    c3 = 65536 * pose[3][3]
    base = 256 * pose[0][0] * x + 65536 * pose[0][3]
    weight = pose[0][2]
    low = -((base - column * c3) // weight)
    high = -((base - (column + 1) * c3) // weight) - 1
    return max(low, 0), min(high, model.FAR - 1)


def steered_scene(seed, flip=False, marked=()):
    """Every sample lands on a random column of its row's cell row, so every lane misses its buffer on
    most samples. Half of the rows give all lanes one column sequence, so lanes evict the same cell at the
    same time. The marked columns (cell row 63) are met by lane 0 only as the last twelve samples of row 255,
    or, flipped, as the first twelve samples of row 0, where they carry their column's deepest value."""
    rng = np.random.default_rng(seed)
    pose = steered_pose(flip)
    depth = np.zeros((model.SOURCE_SIZE, model.SOURCE_SIZE), dtype=np.int64)
    marked = list(marked)
    edge_rows = range(0, 4) if flip else range(model.SOURCE_SIZE - 4, model.SOURCE_SIZE)
    free = [column for column in range(model.GRID_SIZE) if column not in marked]

    # Draw a column for every sample, then a depth inside it
    for y in range(model.SOURCE_SIZE):
        shared = rng.integers(0, model.GRID_SIZE, model.STRIP_WIDTH) if rng.random() < 0.5 else None
        for lane in range(model.LANES):
            columns = shared if shared is not None else rng.integers(0, model.GRID_SIZE, model.STRIP_WIDTH)
            for step in range(model.STRIP_WIDTH):
                x = model.STRIP_WIDTH * lane + step
                column = int(columns[step])

                # Leave the marked cells to lane 0's own samples
                if y in edge_rows and column in marked:
                    column = free[int(rng.integers(0, len(free)))]
                low, high = steered_range(pose, x, column)
                depth[y, x] = rng.integers(low, high + 1)

    # Place the marked columns in lane 0
    for index, column in enumerate(marked):
        if flip:
            x, y = index, 0
            depth[y, x] = steered_range(pose, x, column)[1]
        else:
            x, y = model.STRIP_WIDTH - len(marked) + index, model.SOURCE_SIZE - 1
            depth[y, x] = rng.integers(*steered_range(pose, x, column))
    return depth, pose


def steered_marks(seed):
    rng = np.random.default_rng(seed)
    return [int(column) for column in rng.permutation(model.GRID_SIZE)[:12]]


# Case list

def case_list():
    room = room_scene()
    return [
        ("identity", lambda: (random_scene(101), model.identity_pose())),
        ("shift_east", lambda: (random_scene(102), shifted_identity(east=1024))),
        ("shift_south", lambda: (random_scene(103), shifted_identity(south=1024))),
        # Round to nearest, which leaves most sky samples short of the far
        # plane, so that only the source-depth rule keeps them far
        ("sky_yaw", lambda: (sky_scene(), head_pose(yaw=2.0, toward_far=False))),
        ("far_depths", lambda: (outdoor_scene(), head_pose(yaw=0.3, pitch=-0.2, translation=(0.001, 0.0, 0.001)))),
        ("recentre", lambda: (random_scene(104), affine_pose(0.25, 0.25, -8.5, 0.25))),
        ("holes", lambda: (random_scene(105, rectangles=12), affine_pose(0.25, 1.25, 2.0, 10.0, w_shift=2))),
        ("behind", lambda: (room, head_pose(yaw=10.0, translation=(0.0, 0.0, 5.0)))),
        ("workload", lambda: (room, head_pose(yaw=1.0, pitch=0.8, translation=(0.003, -0.002, 0.004)))),
        ("frame_a", lambda: (room, head_pose(yaw=1.0))),
        ("frame_b", lambda: (room, head_pose(pitch=-1.5, translation=(0.0, 0.004, 0.0)))),
        ("frame_c", lambda: (room, head_pose(yaw=-0.7, translation=(0.005, 0.0, 0.003)))),
        ("steered", lambda: steered_scene(106, marked=steered_marks(107))),
        ("steered_flip", lambda: steered_scene(108, flip=True, marked=steered_marks(107))),
    ]


# File writers

def case_files(depth, pose, result):
    return {
        "depth.hex": [f"{word:032x}" for word in model.pack_beats(depth)],
        "pose.hex": [f"{word:05x}" for word in model.pose_words(pose)],
        "grid.hex": [f"{int(value):04x}" for value in result.cull.flatten()],
        "build.hex": [f"{int(value):04x}" for value in result.build.flatten()],
        "stats.hex": [
            f"{result.evictions:05x}",
            f"{result.kept:05x}",
            f"{int(np.count_nonzero(result.cull == model.FAR)):05x}",
        ],
    }


def main():
    parser = argparse.ArgumentParser(description="Write the Nara-OCC test cases from the reference model.")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--entries", type=int, default=model.BUFFER_ENTRIES, help="combining-buffer depth")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    parser.add_argument("--sweep", action="store_true", help="print the workload's evictions for depths 8 to 32")
    parser.add_argument("cases", nargs="*", help="case names (default all)")
    options = parser.parse_args()

    started = time.monotonic()
    cases = case_list()
    known = [name for name, _ in cases]
    for name in options.cases:
        if name not in known:
            parser.error(f"unknown case {name}")
    print(f"scenes rendered in {time.monotonic() - started:.1f} s")

    grids = {}
    mismatches = 0
    for name, make in cases:
        if options.cases and name not in options.cases:
            continue
        begun = time.monotonic()
        depth, pose = make()
        result = model.run_frame(depth, pose, options.entries)
        grids[name] = result.cull
        files = case_files(depth, pose, result)
        folder = options.out / name

        # Write or compare each file
        for file_name, lines in files.items():
            path = folder / file_name
            if options.check:
                if not path.is_file():
                    print(f"  {name}/{file_name}: missing")
                    mismatches += 1
                elif path.read_text().split() != lines:
                    print(f"  {name}/{file_name}: differs from the model")
                    mismatches += 1
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text("\n".join(lines) + "\n")

        far_cells = int(np.count_nonzero(result.cull == model.FAR))
        print(f"{name:12s} evictions {result.evictions:6d}  kept {result.kept:6d}  "
              f"far cells {far_cells:5d}  lanes kept {result.lane_kept}  {time.monotonic() - begun:.1f} s")

    # Require distinct grids for the per-frame pose test
    frames = [grids[name] for name in ("frame_a", "frame_b", "frame_c") if name in grids]
    for i in range(len(frames)):
        for j in range(i + 1, len(frames)):
            if np.array_equal(frames[i], frames[j]):
                print("frame cases give equal grids")
                mismatches += 1

    if options.sweep:
        depth, pose = dict(cases)["workload"]()
        samples = [model.lane_samples(depth, pose, lane) for lane in range(model.LANES)]
        for entries in (8, 12, 16, 24, 32):
            events = [model.combine(lane, entries) for lane in samples]
            print(f"workload with {entries:2d} entries: evictions {model.eviction_count(events)}")

    print(f"finished in {time.monotonic() - started:.1f} s")
    if options.check:
        print(f"{mismatches} mismatches")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
