# Nara-OCC reference model

from dataclasses import dataclass, field

import numpy as np

SOURCE_SIZE = 256
GRID_SIZE = 64
LANES = 8
STRIP_WIDTH = 32
BEATS = 8192
FAR = 0xFFFF
COEFFICIENT_BITS = 18
COEFFICIENT_MIN = -(1 << (COEFFICIENT_BITS - 1))
COEFFICIENT_MAX = (1 << (COEFFICIENT_BITS - 1)) - 1
BUFFER_ENTRIES = 12


@dataclass
class FrameResult:
    build: np.ndarray
    cull: np.ndarray
    evictions: int
    kept: int
    lane_evictions: list = field(default_factory=list)
    lane_kept: list = field(default_factory=list)


# Beat packing

def beat_pixel(lane, beat):
    return STRIP_WIDTH * lane + beat % STRIP_WIDTH, beat // STRIP_WIDTH


def pack_beats(depth):
    rows = np.asarray(depth, dtype=np.int64).tolist()
    beats = []
    for beat in range(BEATS):
        word = 0
        for lane in range(LANES):
            x, y = beat_pixel(lane, beat)
            word |= rows[y][x] << (16 * lane)
        beats.append(word)
    return beats


def unpack_beats(beats):
    if len(beats) != BEATS:
        raise ValueError(f"expected {BEATS} beats, got {len(beats)}")
    depth = np.zeros((SOURCE_SIZE, SOURCE_SIZE), dtype=np.int64)
    for beat, word in enumerate(beats):
        for lane in range(LANES):
            x, y = beat_pixel(lane, beat)
            depth[y, x] = (word >> (16 * lane)) & 0xFFFF
    return depth


# Pose coefficients

def coefficient_word(value):
    if not COEFFICIENT_MIN <= value <= COEFFICIENT_MAX:
        raise ValueError(f"coefficient {value} does not fit {COEFFICIENT_BITS} bits")
    return value & ((1 << COEFFICIENT_BITS) - 1)


def coefficient_value(word):
    word &= (1 << COEFFICIENT_BITS) - 1
    if word >> (COEFFICIENT_BITS - 1):
        word -= 1 << COEFFICIENT_BITS
    return word


def pose_words(pose):
    return [coefficient_word(pose[i][j]) for i in range(4) for j in range(4)]


def pose_from_words(words):
    if len(words) != 16:
        raise ValueError(f"expected 16 coefficients, got {len(words)}")
    return [[coefficient_value(words[4 * i + j]) for j in range(4)] for i in range(4)]


def identity_pose():
    pose = [[0] * 4 for _ in range(4)]
    pose[0][0] = 65536
    pose[1][1] = 65536
    pose[2][2] = 1024
    pose[3][3] = 1024
    return pose


def check_pose(pose):
    for row in pose:
        for value in row:
            coefficient_word(value)


# Warp of one sample

def homogeneous_terms(pose, x, y, depth):
    return [256 * (m[0] * x + m[1] * y) + 65536 * m[3] + m[2] * depth for m in pose]


def project(pose, x, y, depth):
    """Return (cell index, projected depth), or None for a dropped sample."""
    c0, c1, c2, c3 = homogeneous_terms(pose, x, y, depth)

    # Drop behind the eye and off the grid
    if c3 <= 0:
        return None
    limit = GRID_SIZE * c3
    if not (0 <= c0 < limit and 0 <= c1 < limit):
        return None

    cell_x = (c0 // c3) & (GRID_SIZE - 1)
    cell_y = (c1 // c3) & (GRID_SIZE - 1)
    cell = (cell_y << 6) | cell_x

    # Choose the depth, far first
    if depth == FAR:
        return cell, FAR
    if c2 < 0 or c2 >= c3:
        return cell, FAR
    quotient = -((-65536 * c2) // c3)
    quotient = min(quotient, FAR)
    quotient = max(quotient, 1)
    return cell, quotient


def lane_samples(depth, pose, lane):
    """Kept samples of one lane as (cell, depth), in beat order."""
    rows = np.asarray(depth, dtype=np.int64).tolist()
    samples = []
    for beat in range(BEATS):
        x, y = beat_pixel(lane, beat)
        result = project(pose, x, y, rows[y][x])
        if result is not None:
            samples.append(result)
    return samples


# Combining buffer

def combine(samples, entries=BUFFER_ENTRIES):
    """Evictions of one lane as (cell, depth, last), the end mark included."""
    # A dict keeps insertion order, and a hit only rewrites the value, so
    # iteration order is allocation order.
    held = {}
    evictions = []
    for cell, depth in samples:
        if cell in held:
            held[cell] = max(held[cell], depth)
            continue
        if len(held) == entries:
            oldest = next(iter(held))
            evictions.append((oldest, held.pop(oldest), False))
        held[cell] = depth

    # Flush oldest first, then the end mark
    for cell, depth in held.items():
        evictions.append((cell, depth, False))
    evictions.append((0, 0, True))
    return evictions


def eviction_count(lane_evictions):
    return sum(1 for events in lane_evictions for event in events if not event[2])


# Build grid

def build_grid(lane_evictions):
    grid = np.zeros((GRID_SIZE, GRID_SIZE), dtype=np.int64)
    for events in lane_evictions:
        for cell, depth, last in events:
            if last:
                continue
            y, x = cell >> 6, cell & (GRID_SIZE - 1)
            grid[y, x] = max(grid[y, x], depth)
    return grid


# Hole fill

def hole_fill(build):
    build = np.asarray(build, dtype=np.int64)
    padded = np.zeros((GRID_SIZE + 2, GRID_SIZE + 2), dtype=np.int64)
    padded[1:-1, 1:-1] = build
    neighbourhood = np.zeros_like(build)
    for dy in range(3):
        for dx in range(3):
            window = padded[dy:dy + GRID_SIZE, dx:dx + GRID_SIZE]
            neighbourhood = np.maximum(neighbourhood, window)
    filled = np.where(neighbourhood != 0, neighbourhood, FAR)
    return np.where(build != 0, build, filled)


# Cull test

def box_cells(x, y, wide, tall):
    cells = [(x, y)]
    if wide:
        cells.append((x + 1, y))
    if tall:
        cells.append((x, y + 1))
    if wide and tall:
        cells.append((x + 1, y + 1))
    return [(cx, cy) for cx, cy in cells if cx < GRID_SIZE and cy < GRID_SIZE]


def cull_test(grid, x, y, wide, tall, depth, grid_valid, cull_enable):
    if not (grid_valid and cull_enable):
        return False
    return all(depth > int(grid[cy][cx]) for cx, cy in box_cells(x, y, wide, tall))


# Whole frame

def run_frame(depth, pose, entries=BUFFER_ENTRIES):
    check_pose(pose)
    lane_evictions = []
    lane_kept = []
    for lane in range(LANES):
        samples = lane_samples(depth, pose, lane)
        lane_kept.append(len(samples))
        lane_evictions.append(combine(samples, entries))

    build = build_grid(lane_evictions)
    return FrameResult(
        build=build,
        cull=hole_fill(build),
        evictions=eviction_count(lane_evictions),
        kept=sum(lane_kept),
        lane_evictions=lane_evictions,
        lane_kept=lane_kept,
    )
