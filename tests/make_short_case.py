#!/usr/bin/env python3
"""Writes tests/cases/short and tests/cases/slots, two ray sets on one field with a wall of occupied voxels."""
import os
import sys

import numpy as np

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "model"))
import gen_cases as gc  # noqa: E402
import rme_model as rm  # noqa: E402

SHIFT = 0
WALL_X = rm.GRID - 1
BATCH = 96
ORDINARY = 48
SLOTS = 64
LONG_SLOTS = range(56, 63)


def first_sample(result):
    composite = rm.composite(result.outputs[:1])
    return composite.transmittance, composite.colour


def main():
    rng = np.random.default_rng(1010)

    # A wall at the far x face and a sparse block in the middle. The wall's rays
    # keep their y and z outside the block, so every voxel below them on x is empty.
    centres = gc.voxel_centres()
    block = np.all((centres > 12) & (centres < 20), axis=-1)
    grid = gc.grid_where(rng, block, 0.5)
    grid[WALL_X, :, :] = True
    model0 = gc.random_model(rng, 20)
    model1 = gc.random_model(rng, 24, -20, 40)
    field = rm.Field(rm.occupancy_words(grid), gc.random_hash_words(rng), gc.weight_beats(model0, model1))

    def clear_of_block():
        while True:
            yz = rng.integers(0, 0x10000, size=2)
            if np.any((yz >> 11 < 12) | (yz >> 11 > 19)):
                return yz

    # Tiny negative steps from the wall's first x unit. The march leaves the
    # wall voxel after the first position only when the rule is broken.
    rays = []
    kinds = []
    for i in range(BATCH):
        step_x = -1 if i % 4 == 0 else -int(rng.integers(1, 9))
        direction_x = step_x * (1 << SHIFT) + int(rng.integers(0, 1 << SHIFT))
        direction = (direction_x, int(rng.integers(-(1 << SHIFT), 1 << SHIFT)),
                     int(rng.integers(-(1 << SHIFT), 1 << SHIFT)))
        if i % 8 == 0:
            direction = (-1, -1, -1)
        y, z = clear_of_block()
        rays.append(rm.Ray((WALL_X * gc.VOXEL, int(y), int(z)), direction, 0))
        kinds.append("tiny")

    # other short steps: zero, positive, the -127 and 127 edges, in and out of the wall
    edge = 127
    for direction in [(0, 0, 0), (1, 1, 1), (1, 0, 0), (-edge, edge, -edge),
                      (edge, -edge, edge), (-edge, 0, 0), (edge, 0, 0), (-edge, 3, -3)]:
        for start_x in (WALL_X * gc.VOXEL + int(rng.integers(0, gc.VOXEL)), int(rng.integers(0, 8 * gc.VOXEL))):
            y, z = clear_of_block()
            rays.append(rm.Ray((start_x, int(y), int(z)), direction, 0))
            kinds.append("short")

    # ordinary rays from the low x face towards the wall, through the block
    for _ in range(ORDINARY):
        start = np.array([0.1, rng.uniform(8.0, 24.0), rng.uniform(8.0, 24.0)])
        target = np.array([rm.GRID, rng.uniform(12.0, 20.0), rng.uniform(12.0, 20.0)])
        rays.append(gc.ray_towards(rng, start, target, rng.uniform(0.5, 0.9), SHIFT, 0))
        kinds.append("ordinary")

    # Legal steps next to the short ones on each axis: 128 and -128, and one bit
    # of 7 to 14 alone, or alone clear in a negative step. Each ray takes a
    # second sample that changes its pixel, so ending it early shows.
    steps = [128, -128] + [(1 << k) + 1 for k in range(7, 15)] + [-(1 << k) - 1 for k in range(7, 15)]
    for axis in range(3):
        for step in steps:
            direction = [0, 0, 0]
            direction[axis] = step
            while True:
                pos = tuple(int(v) for v in rng.integers(0, 0x10000, size=3))
                ray = rm.Ray(pos, tuple(direction), 0)
                result = field.render([ray], SHIFT, 0)[0]
                if len(result.samples) < 2 or result.samples[0] != pos:
                    continue
                first = rm.pixel_word(*first_sample(result), 0)
                if first != result.pixel_word:
                    break
            rays.append(ray)
            kinds.append("legal")

    for i, ray in enumerate(rays):
        ray.pixel = gc.pixel_index(10, i)
        ray.flags = int(rng.integers(0, 256))

    outcomes = gc.render_case(field, rays, SHIFT)
    results0 = outcomes[""][0]
    for kind, ray, result in zip(kinds, rays, results0):
        delta = rm.step_vector(ray.direction, SHIFT)
        visits = rm.march_trace(ray.pos, ray.direction, SHIFT, field.grid)[2]
        occupied = bool(grid[ray.pos[0] >> 11, ray.pos[1] >> 11, ray.pos[2] >> 11])
        if kind == "tiny":
            assert rm.short_step(delta) and min(delta) < 0 and occupied
            assert visits == 1 and len(result.samples) == 1
        elif kind == "short":
            assert rm.short_step(delta) and visits == 1
        else:
            assert not rm.short_step(delta) and result.composited >= 1
    assert any(rm.step_vector(ray.direction, SHIFT) == (-1, -1, -1) for ray in rays)
    gc.write_case("short", SHIFT, rays, field, outcomes)
    gc.summary("short", results0)

    # Four rays for each slot of a core, in dispatch order: rays along x of 128
    # positions, and of 512 positions for slots 56 to 62, which end last. The
    # rays of slots 52 to 55 end first, so that the last rounds of every core
    # pick only from slots above them and wrap from slot 63 to the lower pick.
    rays = []
    for i in range(4 * SLOTS):
        positions = 512 if i // 4 in LONG_SLOTS else 128
        y, z = clear_of_block()
        rays.append(rm.Ray((0, int(y), int(z)), ((0x10000 // positions) << SHIFT, 0, 0), gc.pixel_index(11, i),
                           int(rng.integers(0, 256))))
    outcomes = gc.render_case(field, rays, SHIFT)
    for i, ray in enumerate(rays):
        visits = rm.march_trace(ray.pos, ray.direction, SHIFT, field.grid)[2]
        assert visits == (512 if i // 4 in LONG_SLOTS else 128)
    gc.write_case("slots", SHIFT, rays, field, outcomes)
    gc.summary("slots", outcomes[""][0])


if __name__ == "__main__":
    main()
