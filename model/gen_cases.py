# Generates the test case folders under tests/cases from the reference model, with fixed seeds.

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rme_model as rm  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases")
VOXEL = 2048

# FP16 values that exercise every branch of the Q4.12 conversion
SPECIAL_FP16 = [
    0x0000, 0x8000, 0x0001, 0x83FF, 0x7C00, 0xFC00, 0x7E00, 0xFE01, 0x7BFF, 0xFBFF,
    0x4800, 0xC800, 0x47FF, 0xC7FF, 0x3C00, 0xBC00, 0x0400, 0x8400, 0x1000, 0x2C00,
]


# field images

def random_hash_words(rng, scale=0.6, special_fraction=0.01):
    values = rng.normal(0.0, scale, size=(rm.BANKS, rm.WORDS_PER_BANK, 4, 2))
    bits = values.astype(np.float16).view(np.uint16).astype(np.int64)
    special = rng.random(bits.shape) < special_fraction
    bits[special] = rng.choice(SPECIAL_FP16, size=int(special.sum()))
    entries = bits[..., 0] | (bits[..., 1] << 16)
    words = []
    for bank in range(rm.BANKS):
        for word in range(rm.WORDS_PER_BANK):
            value = 0
            for sub in range(4):
                value |= int(entries[bank, word, sub]) << (32 * sub)
            words.append(value)
    return words


def random_model(rng, density_max, colour_low=-12, colour_high=30):
    w1 = rng.integers(-40, 41, size=(rm.HIDDEN, rm.INPUTS))
    w2 = np.zeros((rm.OUTPUTS, rm.HIDDEN), dtype=np.int64)
    w2[0] = rng.integers(0, density_max + 1, size=rm.HIDDEN)
    w2[1:] = rng.integers(colour_low, colour_high + 1, size=(3, rm.HIDDEN))
    return w1, w2


def recoloured(rng, model):
    """A second model with the same density row, so both models retire rays alike."""
    w1, w2 = model
    w2 = w2.copy()
    w2[1:] = rng.integers(-12, 31, size=(3, rm.HIDDEN))
    return w1, w2


def weight_beats(model0, model1):
    return rm.weight_beats_from([model0[0], model1[0]], [model0[1], model1[1]])


def grid_where(rng, mask, fill):
    return mask & (rng.random(mask.shape) < fill)


def voxel_centres():
    return np.indices((rm.GRID,) * 3).transpose(1, 2, 3, 0) + 0.5


# rays

def pixel_index(case_seed, i):
    return (case_seed * 0x10001 + i * 0x9E3779) & 0xFFFFFF


def ray_towards(rng, start, target, step_voxels, shift, pixel):
    """A ray from start to target (in voxels) whose step is about step_voxels."""
    start = np.asarray(start, dtype=float)
    heading = np.asarray(target, dtype=float) - start
    heading *= step_voxels / np.linalg.norm(heading)
    direction = np.clip(np.round(heading * VOXEL * (1 << shift)), -32768, 32767).astype(int)
    pos = np.clip(np.floor(start * VOXEL), 0, 0xFFFF).astype(int)
    return rm.Ray(tuple(int(v) for v in pos), tuple(int(v) for v in direction), pixel,
                  int(rng.integers(0, 256)))


def face_point(rng, face, margin=0.02):
    axis, side = face // 2, face % 2
    point = rng.uniform(0.5, rm.GRID - 0.5, size=3)
    point[axis] = margin if side == 0 else rm.GRID - margin
    return point


# output

def render_case(field, rays, shift, extra_grids=None):
    """Results with both models, for the loaded grid ("") and each extra grid ("_occ2")."""
    outcomes = {"": (field.render(rays, shift, 0), field.render(rays, shift, 1))}
    for suffix, occ_words in (extra_grids or {}).items():
        grid_field = rm.Field(occ_words, field.hash_words, field.weight_beats)
        outcomes[f"_occ{suffix}"] = (grid_field.render(rays, shift, 0),
                                     grid_field.render(rays, shift, 1))
    return outcomes


def write_case(name, shift, rays, field, outcomes, swap=False, extra_grids=None):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        os.remove(os.path.join(folder, old))

    rm.write_hex(os.path.join(folder, "config.hex"), [shift, len(rays), int(swap)], 1)
    rm.write_hex(os.path.join(folder, "occ.hex"), field.occ_words, 32)
    rm.write_hex(os.path.join(folder, "hash.hex"), field.hash_words, 32)
    rm.write_hex(os.path.join(folder, "weights.hex"), field.weight_beats, 32)
    rm.write_hex(os.path.join(folder, "rays.hex"), [ray.pack() for ray in rays], 32)
    for suffix, occ_words in (extra_grids or {}).items():
        rm.write_hex(os.path.join(folder, f"occ{suffix}.hex"), occ_words, 32)

    for suffix, (results0, results1) in outcomes.items():
        rm.write_hex(os.path.join(folder, f"expect0{suffix}.hex"),
                     [r.pixel_word for r in results0], 16)
        rm.write_hex(os.path.join(folder, f"expect1{suffix}.hex"),
                     [r.pixel_word for r in results1], 16)
        rm.write_hex(os.path.join(folder, f"counts{suffix}.hex"),
                     [rm.counts_word(a, b) for a, b in zip(results0, results1)], 16)


def summary(name, results):
    composited = np.array([r.composited for r in results])
    dropped = np.array([r.dropped for r in results])
    retired = np.array([r.transmittance < rm.T_RETIRE for r in results])
    print(f"{name}: rays {len(results)}, composited mean {composited.mean():.1f} "
          f"(min {composited.min()}, median {np.median(composited):.0f}, max {composited.max()}), "
          f"samples mean {(composited + dropped).mean():.1f}, retired {retired.sum()}, "
          f"dropped total {dropped.sum()}")


# cases

def case_workload():
    rng = np.random.default_rng(1001)
    shift = 4
    centres = voxel_centres()
    radius = np.linalg.norm(centres - rm.GRID / 2, axis=-1)
    grid = grid_where(rng, radius < 14, 0.7)
    model0 = random_model(rng, 19)
    field = rm.Field(rm.occupancy_words(grid), random_hash_words(rng),
                     weight_beats(model0, recoloured(rng, model0)))

    rays = []
    for i in range(1536):
        start = face_point(rng, int(rng.integers(6)))
        target = rm.GRID / 2 + rng.normal(0.0, 4.0, size=3)
        step = rng.uniform(0.3, 0.36)
        rays.append(ray_towards(rng, start, target, step, shift, pixel_index(1, i)))

    outcomes = render_case(field, rays, shift)
    results0, results1 = outcomes[""]
    composited = np.array([r.composited for r in results0])
    retired = np.array([r.transmittance < rm.T_RETIRE for r in results0])
    dropped = np.array([r.dropped for r in results0])
    assert len(rays) >= 1500
    assert 30 <= np.median(composited) <= 60
    assert np.mean((composited >= 30) & (composited <= 60)) >= 0.75
    assert 0.2 <= retired.mean() <= 0.8
    assert (dropped > 0).sum() >= 100
    assert [r.composited for r in results1] == list(composited)
    assert [r.dropped for r in results1] == list(dropped)

    # fine levels spread their requests evenly over the banks
    positions = np.array([p for r in results0 for p in r.samples])
    banks = rm.corner_banks(positions)
    for level in range(4, rm.LEVELS):
        share = np.bincount(banks[:, level, :].ravel(), minlength=rm.BANKS) / banks[:, level, :].size
        assert np.all(np.abs(share - 1 / rm.BANKS) < 0.01), share

    # rays start on every face and cover the grid
    starts = np.array([r.pos for r in rays]) >> 11
    assert len({tuple(v) for v in starts}) > 1000
    write_case("workload", shift, rays, field, outcomes)
    summary("workload", results0)


def short_ray_field(rng):
    centres = voxel_centres()
    block = np.all((centres > 13.5) & (centres < 18.5), axis=-1)
    grid = grid_where(rng, block, 0.75)
    model0 = random_model(rng, 20)
    model1 = random_model(rng, 24, -20, 40)
    return rm.Field(rm.occupancy_words(grid), random_hash_words(rng), weight_beats(model0, model1))


def short_rays(rng, field, shift, count, case_seed, need_sample):
    rays = []
    while len(rays) < count:
        target = rng.uniform(14.0, 18.0, size=3)
        heading = rng.normal(size=3)
        start = target - heading / np.linalg.norm(heading) * rng.uniform(4.0, 7.0)
        ray = ray_towards(rng, start, target, rng.uniform(0.5, 0.7), shift,
                          pixel_index(case_seed, len(rays)))
        samples = rm.march(ray.pos, ray.direction, shift, field.grid)
        if need_sample and not samples:
            continue
        rays.append(ray)
    return rays


def case_basic():
    rng = np.random.default_rng(1002)
    shift = 2
    field = short_ray_field(rng)
    rays = short_rays(rng, field, shift, 64, 2, need_sample=False)
    outcomes = render_case(field, rays, shift)
    results0 = outcomes[""][0]
    samples = np.array([len(r.samples) for r in results0])
    assert 2 <= samples.mean() <= 8 and samples.max() <= 12
    assert (samples > 0).sum() >= 56 and (samples == 0).sum() >= 1
    write_case("basic", shift, rays, field, outcomes)
    summary("basic", results0)


def case_swap():
    rng = np.random.default_rng(1005)
    shift = 2
    field = short_ray_field(rng)
    rays = short_rays(rng, field, shift, 64, 5, need_sample=True)
    outcomes = render_case(field, rays, shift)
    results0, results1 = outcomes[""]
    for a, b in zip(results0, results1):
        assert a.pixel_word != b.pixel_word
    write_case("swap", shift, rays, field, outcomes, swap=True)
    summary("swap", results0)


def lattice_outcomes(outputs, occupied):
    """For each start index s (lattice points s..0 in march order), composited and sample counts."""
    table = {}
    for s in range(len(occupied)):
        order = [k for k in range(s, -1, -1) if occupied[k]]
        result = rm.composite([outputs[k] for k in order])
        table[s] = (result.composited, len(order), result.retired)
    return table


def case_retire():
    rng = np.random.default_rng(1003)
    shift = 4
    centres = voxel_centres()
    slab = (np.all((centres[..., :2] > 6) & (centres[..., :2] < 26), axis=-1)
            & (centres[..., 2] > 20))
    grid = grid_where(rng, slab, 0.85)
    model0 = random_model(rng, 40)
    field = rm.Field(rm.occupancy_words(grid), random_hash_words(rng),
                     weight_beats(model0, recoloured(rng, model0)))

    wanted = {"last": [], "second": [], "early": [], "open": []}
    quota = {"last": 20, "second": 20, "early": 12, "open": 12}
    while any(len(wanted[kind]) < quota[kind] for kind in wanted):
        tilt = rng.uniform(-0.3, 0.3, size=2)
        heading = np.array([tilt[0], tilt[1], 1.0])
        heading *= rng.uniform(0.45, 0.6) / np.linalg.norm(heading)
        direction = tuple(int(v) for v in np.round(heading * VOXEL * (1 << shift)))
        delta = np.array(rm.step_vector(direction, shift))
        end = np.array([rng.integers(9 * VOXEL, 23 * VOXEL), rng.integers(9 * VOXEL, 23 * VOXEL),
                        rng.integers(0x10000 - delta[2], 0x10000)])
        points = []
        for k in range(60):
            point = end - k * delta
            if np.any(point < 0) or np.any(point > 0xFFFF):
                break
            points.append(point)
        points = np.array(points)
        occupied = grid[points[:, 0] >> 11, points[:, 1] >> 11, points[:, 2] >> 11]
        mlp_direction = [rm.to_signed(d >> 8, 8) for d in direction]
        outputs = field.shade(points, [mlp_direction] * len(points), 0)
        table = lattice_outcomes(outputs, occupied)

        starts = {"last": [], "second": [], "early": [], "open": []}
        for s, (composited, samples, retired) in table.items():
            if samples < 2:
                continue
            if retired and composited == samples:
                starts["last"].append(s)
            elif retired and composited == samples - 1:
                starts["second"].append(s)
            elif retired and composited <= samples - 3:
                starts["early"].append(s)
            elif not retired and samples >= 3:
                starts["open"].append(s)
        kinds = [kind for kind in wanted if starts[kind] and len(wanted[kind]) < quota[kind]]
        if not kinds:
            continue
        kind = kinds[int(rng.integers(len(kinds)))]
        s = starts[kind][int(rng.integers(len(starts[kind])))]
        wanted[kind].append(rm.Ray(tuple(int(v) for v in points[s]), direction, 0,
                                   int(rng.integers(0, 256))))

    # interleave the kinds so that every core sees each of them
    rays = []
    kinds = list(wanted)
    for i in range(max(quota.values())):
        for kind in kinds:
            if i < len(wanted[kind]):
                rays.append(wanted[kind][i])
    for i, ray in enumerate(rays):
        ray.pixel = pixel_index(3, i)

    outcomes = render_case(field, rays, shift)
    results0, results1 = outcomes[""]
    last = second = 0
    for results in (results0, results1):
        last = sum(r.transmittance < rm.T_RETIRE and r.dropped == 0 for r in results)
        second = sum(r.transmittance < rm.T_RETIRE and r.dropped == 1 for r in results)
        assert last >= 16 and second >= 16 and abs(last - second) <= 2
    write_case("retire", shift, rays, field, outcomes)
    print(f"retire: {last} rays retire at their last sample, {second} at their second-to-last")
    summary("retire", results0)


def case_zero():
    rng = np.random.default_rng(1004)
    shift = 7
    grid = rng.random((rm.GRID,) * 3) < 0.5
    model0 = random_model(rng, 40)
    model1 = random_model(rng, 40, -20, 40)
    field = rm.Field(rm.occupancy_words(grid), random_hash_words(rng), weight_beats(model0, model1))

    def start_in(want_occupied):
        while True:
            pos = rng.integers(0, 0x10000, size=3)
            if grid[pos[0] >> 11, pos[1] >> 11, pos[2] >> 11] == want_occupied:
                return tuple(int(v) for v in pos)

    def ordinary():
        face = int(rng.integers(6))
        axis, side = face // 2, face % 2
        start = rng.uniform(1.0, rm.GRID - 1.0, size=3)
        start[axis] = rng.uniform(2.0, 4.0) if side == 0 else rm.GRID - rng.uniform(2.0, 4.0)
        target = start + rng.normal(0.0, 0.3, size=3)
        target[axis] = -1.0 if side == 0 else rm.GRID + 1.0
        ray = ray_towards(rng, start, target, 1.0, 0, 0)
        scale = 30000 / max(abs(d) for d in ray.direction)
        ray.direction = tuple(int(d * scale) for d in ray.direction)
        return ("ordinary", ray)

    specials = []
    for want in (False, True) * 3:
        specials.append(("still", rm.Ray(start_in(want), (0, 0, 0), 0)))
    for want in (False, True) * 3:
        small = tuple(int(v) for v in rng.integers(0, 256, size=3))
        specials.append(("shifted", rm.Ray(start_in(want), small, 0)))
    specials.append(("shifted", rm.Ray(start_in(True), (255, 255, 255), 0)))
    specials.append(("shifted", rm.Ray(start_in(True), (1, 0, 0), 0)))
    for x in (40, 300):
        specials.append(("negative", rm.Ray((x, 30000, 30000), (-200, 100, 0), 0)))
    specials.append(("negative", rm.Ray(start_in(True), (-1, -1, -1), 0)))
    specials.append(("negative", rm.Ray(start_in(True), (-16256, 16383, -1), 0)))
    specials.append(("longest", rm.Ray((0xFFFF, 0x8000, 0x8000), (-16384, 0, 0), 0)))
    specials.append(("longest", rm.Ray((0, 0x8000, 0x8000), (16384, 100, -100), 0)))

    rays = []
    kinds = []
    for kind, ray in specials:
        for entry in (ordinary(), (kind, ray)):
            kinds.append(entry[0])
            rays.append(entry[1])
    for i, ray in enumerate(rays):
        ray.pixel = pixel_index(4, i)
        ray.flags = int(rng.integers(0, 256))

    outcomes = render_case(field, rays, shift)
    results0 = outcomes[""][0]
    counted = {"still": [0, 0], "shifted": [0, 0]}
    for kind, ray, result in zip(kinds, rays, results0):
        occupied = bool(grid[ray.pos[0] >> 11, ray.pos[1] >> 11, ray.pos[2] >> 11])
        delta = rm.step_vector(ray.direction, shift)
        if kind in counted:
            assert rm.short_step(delta)
            assert len(result.samples) == int(occupied) and result.dropped == 0
            if not occupied:
                assert result.pixel_word >> 32 == ray.pixel and result.pixel_word & 0xFFFFFFFF == 0
            counted[kind][int(occupied)] += 1
        elif kind == "negative":
            assert rm.short_step(delta) and min(delta) < 0
            assert len(result.samples) <= 1
        elif kind == "longest":
            assert not rm.short_step(delta)
            assert rm.march_trace(ray.pos, ray.direction, shift, field.grid)[2] == 0x10000 // rm.MIN_STEP
        else:
            assert not rm.short_step(delta)
    assert all(n >= 3 for pair in counted.values() for n in pair), counted
    write_case("zero", shift, rays, field, outcomes)
    summary("zero", results0)


def case_occ_reload():
    rng = np.random.default_rng(1006)
    shift = 3
    grid = rng.random((rm.GRID,) * 3) < 0.3
    grid2 = rng.random((rm.GRID,) * 3) < 0.3
    model0 = random_model(rng, 30)
    model1 = random_model(rng, 30, -20, 40)
    field = rm.Field(rm.occupancy_words(grid), random_hash_words(rng), weight_beats(model0, model1))
    occ2 = rm.occupancy_words(grid2)
    field2 = rm.Field(occ2, field.hash_words, field.weight_beats)
    assert all(a != b for a, b in zip(field.occ_words, occ2))

    rays = []
    while len(rays) < 64:
        face = int(rng.integers(6))
        start = face_point(rng, face)
        target = face_point(rng, face ^ 1)
        ray = ray_towards(rng, start, target, rng.uniform(0.8, 1.0), shift,
                          pixel_index(6, len(rays)))
        first = field.render([ray], shift, 0)[0]
        second = field2.render([ray], shift, 0)[0]
        if first.samples and second.samples and first.pixel_word != second.pixel_word:
            rays.append(ray)

    grids = {"2": occ2}
    outcomes = render_case(field, rays, shift, grids)
    for model in range(2):
        for a, b in zip(outcomes[""][model], outcomes["_occ2"][model]):
            assert a.pixel_word != b.pixel_word
    write_case("occ_reload", shift, rays, field, outcomes, extra_grids=grids)
    summary("occ_reload", outcomes[""][0])
    summary("occ_reload (second grid)", outcomes["_occ2"][0])


CASE_BUILDERS = {
    "workload": case_workload,
    "basic": case_basic,
    "retire": case_retire,
    "zero": case_zero,
    "swap": case_swap,
    "occ_reload": case_occ_reload,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    names = parser.parse_args().cases or list(CASE_BUILDERS)
    for name in names:
        CASE_BUILDERS[name]()


if __name__ == "__main__":
    main()
