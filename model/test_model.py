"""Self-checks of the reference model."""

import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rme_model as rm  # noqa: E402


def empty_field(occupied_voxels=(), hash_words=None, weight_beats=None):
    grid = np.zeros((rm.GRID,) * 3, dtype=bool)
    for voxel in occupied_voxels:
        grid[voxel] = True
    return rm.Field(rm.occupancy_words(grid), hash_words or [0] * rm.HASH_BEATS,
                    weight_beats or [0] * rm.WEIGHT_BEATS)


def test_fp16_corners():
    cases = {
        0x0000: 0, 0x8000: 0,
        0x0001: 0, 0x03FF: 0, 0x83FF: 0,
        0x0400: 0, 0x1000: 2, 0x1400: 4,
        0x8C01: -1,
        0x3800: 2048, 0x3C00: 4096, 0xBC00: -4096, 0x3E00: 6144,
        0x47FF: 32752, 0xC7FF: -32752,
        0x4800: 32767, 0xC800: -32767, 0x7BFF: 32767, 0xFBFF: -32767,
        0x7C00: 32767, 0xFC00: -32767, 0x7E00: 32767, 0xFE01: -32767,
    }
    for bits, q in cases.items():
        assert rm.fp16_to_q412(bits) == q, (hex(bits), rm.fp16_to_q412(bits), q)


def test_fp16_all_normals():
    bits = np.arange(1 << 16)
    exponent = (bits >> 10) & 31
    normal = (exponent > 0) & (exponent < 31)
    value = bits[normal].astype(np.uint16).view(np.float16).astype(np.float64)
    expect = np.sign(value) * np.minimum(np.floor(np.abs(value) * 4096), 32767)
    assert np.array_equal(rm.fp16_to_q412(bits[normal]), expect.astype(np.int64))


def test_corner_weights():
    rng = np.random.default_rng(3)
    positions = rng.integers(0, 1 << 16, size=(500, 3))
    for level in range(rm.LEVELS):
        _, weight = rm.level_corners(positions, level)
        assert np.all(weight.sum(axis=1) == 4096)
        assert np.all(weight >= 0)


def test_hash_decode_by_hand():
    # level 0 at p = (0x4C00, 0x2400, 0x8800): cells (1, 0, 2), fractions (3, 9, 2); corner
    # (0, 0, 0) has h = 1 ^ 0 ^ 810 = 811 (bank 3, word 5, bits 127:96) and W = 13 * 7 * 14
    index, weight = rm.level_corners([(0x4C00, 0x2400, 0x8800)], 0)
    assert index[0, 0] == 811 and weight[0, 0] == 1274
    assert 811 not in index[0, 1:]

    hash_words = [0] * rm.HASH_BEATS
    hash_words[(3 << 8) | 5] = (0xBC00 << 112) | (0x3C00 << 96)
    features = rm.encode([(0x4C00, 0x2400, 0x8800)], rm.hash_entries(hash_words))[0]
    assert features[0] == 39 and features[1] == -40
    assert not np.any(features[2:])


def test_weight_layout():
    beats = [0] * rm.WEIGHT_BEATS
    beats[(1 << 6) | (3 << 2) | 2] = sum((i + 1) << (8 * i) for i in range(16))
    w1, w2 = rm.weight_matrices(beats, 1)
    for i in range(8):
        assert w1[7, 12 + i] == i + 1
    for i in range(8, 16):
        assert w2[0, 24 + i - 8] == i + 1
    assert w1.sum() + w2.sum() == sum(range(1, 17))
    assert not rm.weight_matrices(beats, 0)[0].any()

    rng = np.random.default_rng(4)
    w1s = rng.integers(-128, 128, size=(2, rm.HIDDEN, rm.INPUTS))
    w2s = rng.integers(-128, 128, size=(2, rm.OUTPUTS, rm.HIDDEN))
    beats = rm.weight_beats_from(w1s, w2s)
    for model in range(2):
        w1, w2 = rm.weight_matrices(beats, model)
        assert np.array_equal(w1, w1s[model]) and np.array_equal(w2, w2s[model])
        assert not rm.weight_bytes(beats, model)[:, 48:].any()


def test_occupancy_layout():
    words = [0] * rm.OCC_BEATS
    words[0b10110_101] = 1 << (0b10 << 5 | 7)
    grid = rm.occupancy_grid(words)
    assert grid.sum() == 1 and grid[7, 0b101_10, 0b10110]
    rng = np.random.default_rng(5)
    grid = rng.random((rm.GRID,) * 3) < 0.3
    assert np.array_equal(rm.occupancy_grid(rm.occupancy_words(grid)), grid)


def hand_example_field():
    # every entry holds features 0.25 and -0.125, so x[2l] = 32 and x[2l + 1] = -16
    entry = (0xB000 << 16) | 0x3400
    hash_words = [sum(entry << (32 * s) for s in range(4))] * rm.HASH_BEATS
    w1 = np.zeros((2, rm.HIDDEN, rm.INPUTS), dtype=int)
    w2 = np.zeros((2, rm.OUTPUTS, rm.HIDDEN), dtype=int)
    w1[0, 0, [0, 1, 16, 19]] = [4, -2, 1, 2]
    w1[0, 1, 19] = -5
    w1[0, 2, 19] = 127
    w1[0, 3, 0] = 127
    w2[0, 0, 2] = 100
    w2[0, 1, 3] = 127
    w2[0, 2, 0] = -10
    w2[0, 3, [2, 3]] = [127, 100]
    return empty_field([(5, 9, 20)], hash_words, rm.weight_beats_from(w1, w2))


def test_single_sample_by_hand():
    # h = (3, 0, 126, 31), y = (98, 30, 0, 149); w = 65535 * 98 >> 8 = 25087,
    # R = 25087 * 30 >> 8 = 2939, B = 25087 * 149 >> 8 = 14601, T = 40448
    field = hand_example_field()
    pos = (5 * 2048 + 100, 9 * 2048 + 7, 20 * 2048 + 2047)
    ray = rm.Ray(pos, (0x1000, 0, 0), 0x123456, 0xA5)
    result = field.render([ray], 13, 0)[0]
    assert list(result.outputs[0]) == [98, 30, 0, 149]
    assert result.transmittance == 40448 and result.composited == 1 and result.dropped == 0
    assert result.pixel_word == 11 | (0 << 8) | (57 << 16) | (97 << 24) | (0x123456 << 32)


def test_two_samples_by_hand():
    # second sample: w = 40448 * 98 >> 8 = 15484, R = 2939 + 1814, B = 14601 + 9012, T = 24964
    field = hand_example_field()
    ray = rm.Ray((5 * 2048 + 1536, 9 * 2048, 20 * 2048), (0x1000, 0, 0), 7)
    result = field.render([ray], 4, 0)[0]
    assert len(result.samples) == 2
    assert result.transmittance == 24964
    assert result.pixel_word == 18 | (92 << 16) | (158 << 24) | (7 << 32)
    assert field.render([ray], 4, 1)[0].pixel_word == 7 << 32


def test_short_step_rule():
    field = empty_field([(3, 4, 5)])
    inside = (3 * 2048 + 9, 4 * 2048, 5 * 2048 + 2047)
    outside = (3 * 2048, 4 * 2048, 6 * 2048)
    assert rm.march(inside, (0, 0, 0), 0, field.grid) == [inside]
    assert rm.march(outside, (0, 0, 0), 0, field.grid) == []
    assert rm.step_vector((255, 1, 0), 8) == (0, 0, 0)
    assert rm.march(inside, (255, 1, 0), 8, field.grid) == [inside]
    assert rm.step_vector((-1, -256, -257), 8) == (-1, -1, -2)
    assert rm.step_vector((0x7FFF, -0x8000, 0), 15) == (0, -1, 0)
    assert rm.march(inside, (-1, -256, -257), 8, field.grid) == [inside]
    assert rm.march(inside, (127, -127, 0), 0, field.grid) == [inside]
    assert len(rm.march(inside, (128, 0, 0), 0, field.grid)) == 16
    assert rm.march_trace((0xFFFF, 0, 0), (-128, 127, 0), 0, field.grid)[2] == 512
    result = field.render([rm.Ray(outside, (0, 0, 0), 0xABCDEF)], 0, 0)[0]
    assert result.pixel_word == 0xABCDEF << 32 and result.composited == 0


def test_march_bounds():
    field = empty_field([(31, 0, 0)])
    samples = rm.march((0xFF7F, 0, 0), (128, 0, 0), 0, field.grid)
    assert samples == [(0xFF7F, 0, 0), (0xFFFF, 0, 0)]
    samples, visits, steps = rm.march_trace((0xF800, 3, 0), (0x0200, -2, 0), 0, field.grid)
    assert visits == [0, 1] and steps == 2


def test_retirement_threshold():
    one = rm.composite([(255, 0, 0, 0)])
    assert one.transmittance == 256 and not one.retired
    two = rm.composite([(255, 0, 0, 0)] * 3)
    assert two.transmittance == 1 and two.retired and two.composited == 2
    light = rm.composite([(1, 255, 255, 255)] * 4)
    assert light.composited == 4 and light.colour == (1013, 1013, 1013)
    assert rm.composite([]).transmittance == rm.T_ONE


def test_colour_bound():
    # the colour never reaches its clamp, since the weights of a ray add up to 0xFFFF - T
    rng = np.random.default_rng(6)
    for _ in range(200):
        outputs = rng.integers(0, 256, size=(int(rng.integers(1, 40)), 4))
        result = rm.composite(outputs)
        assert max(result.colour) <= rm.T_ONE - result.transmittance


def test_ray_packing():
    ray = rm.Ray((1, 0xFFFF, 0x8000), (-1, 0x7FFF, -0x8000), 0xFEDCBA, 0x81)
    word = ray.pack()
    assert rm.Ray.unpack(word) == ray
    assert ray.mlp_direction() == (-1, 127, -128)
    assert (word >> 48) & 0xFFFF == 0xFFFF and word >> 120 == 0x81


def scalar_q412(bits):
    sign, exponent, fraction = bits >> 15, (bits >> 10) & 31, bits & 1023
    if exponent == 0:
        magnitude = 0
    elif exponent == 31:
        magnitude = 32767
    elif exponent >= 13:
        magnitude = min((1024 + fraction) << (exponent - 13), 32767)
    else:
        magnitude = (1024 + fraction) >> (13 - exponent)
    return -magnitude if sign else magnitude


def scalar_shade(pos, direction, hash_words, weight_beats, model):
    """One sample worked straight from the beats, one corner and one weight at a time."""
    x = []
    for level in range(rm.LEVELS):
        acc = [0, 0]
        for dz in (0, 1):
            for dy in (0, 1):
                for dx in (0, 1):
                    weight = 1
                    corner = []
                    for p, d in zip(pos, (dx, dy, dz)):
                        fraction = (p >> (10 - level)) & 15
                        weight *= fraction if d else 16 - fraction
                        corner.append((p >> (14 - level)) + d)
                    h = (corner[0] ^ (corner[1] * 433) ^ (corner[2] * 405)) & 1023
                    word = hash_words[((h & 7) << 8) | (level << 5) | ((h >> 3) & 31)]
                    entry = (word >> (32 * (h >> 8))) & 0xFFFFFFFF
                    for feature in range(2):
                        acc[feature] += weight * scalar_q412((entry >> (16 * feature)) & 0xFFFF)
        x += [max(-128, min(127, a >> 17)) for a in acc]
    x += [rm.to_signed(d >> 8, 8) for d in direction] + [127]

    def weight_byte(k, b):
        beat = weight_beats[(model << 6) | (k << 2) | (b // 16)]
        return rm.to_signed(beat >> (8 * (b % 16)), 8)

    w1 = {}
    w2 = {}
    for k in range(16):
        for b in range(48):
            if b < 40:
                w1[2 * k + b // 20, b % 20] = weight_byte(k, b)
            else:
                w2[k // 4, 8 * (k % 4) + b - 40] = weight_byte(k, b)
    hidden = [max(0, min(127, sum(w1[j, i] * x[i] for i in range(20)) >> 7)) for j in range(32)]
    return [max(0, min(255, sum(w2[n, j] * hidden[j] for j in range(32)) >> 7)) for n in range(4)]


def test_against_scalar_reference():
    rng = np.random.default_rng(8)
    specials = [0x0000, 0x8001, 0x7C00, 0xFE00, 0x4800, 0xC7FF, 0x7BFF]
    values = rng.normal(0.0, 1.0, size=rm.HASH_BEATS * 8).astype(np.float16).view(np.uint16)
    values = values.astype(np.int64)
    values[rng.random(values.size) < 0.05] = rng.choice(specials)
    hash_words = [sum(int(v) << (16 * i) for i, v in enumerate(values[8 * n:8 * n + 8]))
                  for n in range(rm.HASH_BEATS)]
    weight_beats = [int.from_bytes(rng.integers(0, 256, size=16, dtype=np.uint8).tobytes(), "little")
                    for _ in range(rm.WEIGHT_BEATS)]
    field = rm.Field([0] * rm.OCC_BEATS, hash_words, weight_beats)
    positions = rng.integers(0, 1 << 16, size=(60, 3))
    directions = rng.integers(-32768, 32768, size=(60, 3))
    for model in range(2):
        mlp_directions = [[rm.to_signed(d >> 8, 8) for d in row] for row in directions.tolist()]
        fast = field.shade(positions, mlp_directions, model)
        for pos, direction, row in zip(positions.tolist(), directions.tolist(), fast.tolist()):
            assert row == scalar_shade(pos, direction, hash_words, weight_beats, model)
    assert len({tuple(r) for r in fast.tolist()}) > 30


def main():
    tests = [(name, f) for name, f in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failures} of {len(tests)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
