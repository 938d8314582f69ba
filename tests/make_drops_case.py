#!/usr/bin/env python3
"""Writes tests/cases/drops, long rays through a dense block whose density retires them at their second sample."""
import os
import sys

import numpy as np

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "model"))
import gen_cases as gc  # noqa: E402
import rme_model as rm  # noqa: E402

SHIFT = 0
RAYS = 1024
BLOCK_LOW = 4
BLOCK_HIGH = 28
MIN_SAMPLES = 40


def dense_model(rng):
    # A large weight on the constant input keeps every hidden unit near 127, so the
    # density saturates at 255 and T falls from 0xFFFF to 256 and then to 1.
    w1 = rng.integers(-8, 9, size=(rm.HIDDEN, rm.INPUTS))
    w1[:, rm.INPUTS - 1] = rng.integers(100, 128, size=rm.HIDDEN)
    w2 = np.zeros((rm.OUTPUTS, rm.HIDDEN), dtype=np.int64)
    w2[0] = rng.integers(40, 128, size=rm.HIDDEN)
    w2[1:] = rng.integers(-12, 31, size=(3, rm.HIDDEN))
    return w1, w2


def main():
    rng = np.random.default_rng(1012)

    # every voxel of the block is occupied
    centres = gc.voxel_centres()
    block = np.all((centres > BLOCK_LOW) & (centres < BLOCK_HIGH), axis=-1)
    model0 = dense_model(rng)
    field = rm.Field(rm.occupancy_words(block), gc.random_hash_words(rng),
                     gc.weight_beats(model0, gc.recoloured(rng, model0)))

    # rays from just inside one face of the block towards the opposite face
    rays = []
    while len(rays) < RAYS:
        face = int(rng.integers(6))
        axis, side = face // 2, face % 2
        start = rng.uniform(BLOCK_LOW + 1.0, BLOCK_HIGH - 1.0, size=3)
        start[axis] = BLOCK_LOW + 0.1 if side == 0 else BLOCK_HIGH - 0.1
        target = rng.uniform(BLOCK_LOW + 1.0, BLOCK_HIGH - 1.0, size=3)
        target[axis] = BLOCK_HIGH if side == 0 else BLOCK_LOW
        ray = gc.ray_towards(rng, start, target, rng.uniform(0.3, 0.5), SHIFT, gc.pixel_index(12, len(rays)))
        if len(rm.march(ray.pos, ray.direction, SHIFT, field.grid)) >= MIN_SAMPLES:
            rays.append(ray)

    outcomes = gc.render_case(field, rays, SHIFT)
    results0, results1 = outcomes[""]
    for results in (results0, results1):
        assert all(r.composited == 2 and r.transmittance < rm.T_RETIRE for r in results)
        assert all(r.dropped >= MIN_SAMPLES - 2 for r in results)
    assert len({r.pixel_word & 0xFFFFFFFF for r in results0}) > RAYS // 4
    gc.write_case("drops", SHIFT, rays, field, outcomes)
    gc.summary("drops", results0)


if __name__ == "__main__":
    main()
