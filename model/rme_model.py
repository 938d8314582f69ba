"""Bit-exact reference model of the rendering path of Oroblanco-RME."""

import os
from dataclasses import dataclass

import numpy as np

GRID = 32
MIN_STEP = 128
LEVELS = 8
FEATURES = 2 * LEVELS
BANKS = 8
PORTS = 4
WORDS_PER_BANK = 256
ENTRIES_PER_WORD = 4
PRIME_Y = 433
PRIME_Z = 405

INPUTS = 20
HIDDEN = 32
OUTPUTS = 4
CONST_INPUT = 127
WEIGHT_WORDS = 16
WEIGHT_BYTES = 64

T_ONE = 0xFFFF
T_RETIRE = 256

OCC_BEATS = 256
HASH_BEATS = BANKS * WORDS_PER_BANK
WEIGHT_BEATS = 2 * WEIGHT_WORDS * 4


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ray descriptor and pixel word

@dataclass
class Ray:
    pos: tuple
    direction: tuple
    pixel: int
    flags: int = 0

    @classmethod
    def unpack(cls, word):
        pos = tuple((word >> (16 * i)) & 0xFFFF for i in range(3))
        direction = tuple(to_signed(word >> (48 + 16 * i), 16) for i in range(3))
        return cls(pos, direction, (word >> 96) & 0xFFFFFF, (word >> 120) & 0xFF)

    def pack(self):
        word = 0
        for i in range(3):
            word |= (self.pos[i] & 0xFFFF) << (16 * i)
            word |= (self.direction[i] & 0xFFFF) << (48 + 16 * i)
        word |= (self.pixel & 0xFFFFFF) << 96
        word |= (self.flags & 0xFF) << 120
        return word

    def mlp_direction(self):
        return tuple(to_signed(d >> 8, 8) for d in self.direction)


def pixel_word(transmittance, colour, pixel):
    red, green, blue = (c >> 8 for c in colour)
    alpha = (T_ONE - transmittance) >> 8
    return red | (green << 8) | (blue << 16) | (alpha << 24) | ((pixel & 0xFFFFFF) << 32)


# occupancy grid

def occupancy_address(x, y, z):
    word = (z << 3) | (y >> 2)
    bit = ((y & 3) << 5) | x
    return word, bit


def occupancy_grid(occ_words):
    """Voxel array indexed [x, y, z], decoded from the 256 occupancy words."""
    grid = np.zeros((GRID, GRID, GRID), dtype=bool)
    for word_index, word in enumerate(occ_words):
        z = word_index >> 3
        for bit in range(128):
            if (word >> bit) & 1:
                x = bit & 31
                y = ((word_index & 7) << 2) | (bit >> 5)
                grid[x, y, z] = True
    return grid


def occupancy_words(grid):
    words = [0] * OCC_BEATS
    for x, y, z in zip(*np.nonzero(grid)):
        word, bit = occupancy_address(int(x), int(y), int(z))
        words[word] |= 1 << bit
    return words


# marching

def step_vector(direction, shift):
    return tuple(to_signed(d, 16) >> shift for d in direction)


def short_step(delta):
    """A step under MIN_STEP on every axis ends the ray after its first position."""
    return all(-MIN_STEP < d < MIN_STEP for d in delta)


def march_trace(pos, direction, shift, grid, step_limit=1 << 20):
    """Sample positions of one ray as the march takes them (never stopped), the visit at
    which each is taken, and the number of visits."""
    delta = step_vector(direction, shift)
    x, y, z = pos
    samples = []
    visits = []
    for visit in range(step_limit):
        if grid[x >> 11, y >> 11, z >> 11]:
            samples.append((x, y, z))
            visits.append(visit)
        if short_step(delta):
            return samples, visits, visit + 1
        x, y, z = x + delta[0], y + delta[1], z + delta[2]
        if not (0 <= x <= 0xFFFF and 0 <= y <= 0xFFFF and 0 <= z <= 0xFFFF):
            return samples, visits, visit + 1
    raise RuntimeError("march exceeded its step limit")


def march(pos, direction, shift, grid):
    return march_trace(pos, direction, shift, grid)[0]


# hash encoding

def hash_entries(hash_words):
    """Entries as an array [bank, word, entry] of 32-bit values, from the beats {bank, word}."""
    entries = np.zeros((BANKS, WORDS_PER_BANK, ENTRIES_PER_WORD), dtype=np.int64)
    for beat, word in enumerate(hash_words):
        for sub in range(ENTRIES_PER_WORD):
            entries[beat >> 8, beat & 255, sub] = (word >> (32 * sub)) & 0xFFFFFFFF
    return entries


def fp16_to_q412(bits):
    bits = np.asarray(bits, dtype=np.int64)
    sign = (bits >> 15) & 1
    exponent = (bits >> 10) & 31
    mantissa = 1024 + (bits & 1023)
    up = mantissa << np.clip(exponent - 13, 0, 17)
    down = mantissa >> np.clip(13 - exponent, 0, 13)
    magnitude = np.where(exponent >= 13, np.minimum(up, 32767), down)
    magnitude = np.where(exponent == 0, 0, magnitude)
    magnitude = np.where(exponent == 31, 32767, magnitude)
    q = np.where(sign == 1, -magnitude, magnitude)
    return int(q) if q.ndim == 0 else q


def corner_offsets():
    """Corners (dx, dy, dz) in the order used throughout: index dx + 2 dy + 4 dz."""
    return [(i & 1, (i >> 1) & 1, (i >> 2) & 1) for i in range(8)]


def level_corners(positions, level):
    """Table index h and weight W of the eight corners of one level, arrays of shape (N, 8)."""
    positions = np.asarray(positions, dtype=np.int64).reshape(-1, 3)
    cell = positions >> (14 - level)
    fraction = (positions >> (10 - level)) & 15
    index = np.zeros((len(positions), 8), dtype=np.int64)
    weight = np.zeros((len(positions), 8), dtype=np.int64)
    for corner, offset in enumerate(corner_offsets()):
        c = cell + np.array(offset)
        index[:, corner] = (c[:, 0] ^ (c[:, 1] * PRIME_Y) ^ (c[:, 2] * PRIME_Z)) & 1023
        w = np.where(np.array(offset) == 1, fraction, 16 - fraction)
        weight[:, corner] = w[:, 0] * w[:, 1] * w[:, 2]
    return index, weight


def corner_banks(positions):
    """Bank of every corner request, shape (N, LEVELS, 8)."""
    positions = np.asarray(positions, dtype=np.int64).reshape(-1, 3)
    banks = np.zeros((len(positions), LEVELS, 8), dtype=np.int64)
    for level in range(LEVELS):
        index, _ = level_corners(positions, level)
        banks[:, level, :] = index & 7
    return banks


def encode(positions, entries):
    """INT8 features x[0..15] of every sample, shape (N, 16)."""
    positions = np.asarray(positions, dtype=np.int64).reshape(-1, 3)
    features = np.zeros((len(positions), FEATURES), dtype=np.int64)
    for level in range(LEVELS):
        index, weight = level_corners(positions, level)
        word = (level << 5) | ((index >> 3) & 31)
        entry = entries[index & 7, word, (index >> 8) & 3]
        for feature in range(2):
            q = fp16_to_q412((entry >> (16 * feature)) & 0xFFFF)
            acc = (weight * q).sum(axis=1)
            features[:, 2 * level + feature] = np.clip(acc >> 17, -128, 127)
    return features


# MLP

def weight_bytes(weight_beats, model):
    """The 16 weight words of a model as signed bytes, shape (16, 64)."""
    words = np.zeros((WEIGHT_WORDS, WEIGHT_BYTES), dtype=np.int64)
    for k in range(WEIGHT_WORDS):
        for quarter in range(4):
            beat = weight_beats[(model << 6) | (k << 2) | quarter]
            for i in range(16):
                words[k, 16 * quarter + i] = to_signed(beat >> (8 * i), 8)
    return words


def weight_matrices(weight_beats, model):
    words = weight_bytes(weight_beats, model)
    w1 = np.zeros((HIDDEN, INPUTS), dtype=np.int64)
    w2 = np.zeros((OUTPUTS, HIDDEN), dtype=np.int64)
    for k in range(WEIGHT_WORDS):
        for b in range(40):
            w1[2 * k + b // 20, b % 20] = words[k, b]
        for b in range(40, 48):
            w2[k // 4, 8 * (k % 4) + b - 40] = words[k, b]
    return w1, w2


def weight_beats_from(w1_models, w2_models):
    """128 weight beats for two models given as w1 (32, 20) and w2 (4, 32) signed arrays."""
    beats = [0] * WEIGHT_BEATS
    for model in range(2):
        w1 = np.asarray(w1_models[model])
        w2 = np.asarray(w2_models[model])
        for k in range(WEIGHT_WORDS):
            word = [0] * WEIGHT_BYTES
            for b in range(40):
                word[b] = int(w1[2 * k + b // 20, b % 20])
            for b in range(40, 48):
                word[b] = int(w2[k // 4, 8 * (k % 4) + b - 40])
            for quarter in range(4):
                beat = 0
                for i in range(16):
                    beat |= (word[16 * quarter + i] & 0xFF) << (8 * i)
                beats[(model << 6) | (k << 2) | quarter] = beat
    return beats


def mlp(features, directions, w1, w2):
    """Outputs y[0..3] (density, red, green, blue) of every sample, shape (N, 4)."""
    features = np.asarray(features, dtype=np.int64).reshape(-1, FEATURES)
    directions = np.asarray(directions, dtype=np.int64).reshape(-1, 3)
    constant = np.full((len(features), 1), CONST_INPUT, dtype=np.int64)
    x = np.concatenate([features, directions, constant], axis=1)
    hidden = np.clip((x @ w1.T) >> 7, 0, 127)
    return np.clip((hidden @ w2.T) >> 7, 0, 255)


# compositing

@dataclass
class Composite:
    transmittance: int
    colour: tuple
    composited: int
    retired: bool


def composite(outputs):
    transmittance = T_ONE
    colour = [0, 0, 0]
    composited = 0
    for y in outputs:
        if transmittance < T_RETIRE:
            break
        w = (transmittance * int(y[0])) >> 8
        for c in range(3):
            colour[c] = min(colour[c] + ((w * int(y[c + 1])) >> 8), 0xFFFF)
        transmittance -= w
        composited += 1
    return Composite(transmittance, tuple(colour), composited, transmittance < T_RETIRE)


# whole field

@dataclass
class RayResult:
    pixel_word: int
    composited: int
    dropped: int
    samples: list
    outputs: np.ndarray
    transmittance: int


class Field:
    """A loaded field: the occupancy, hash and weight images exactly as the beats carry them."""

    def __init__(self, occ_words, hash_words, weight_beats):
        assert len(occ_words) == OCC_BEATS
        assert len(hash_words) == HASH_BEATS
        assert len(weight_beats) == WEIGHT_BEATS
        self.occ_words = list(occ_words)
        self.hash_words = list(hash_words)
        self.weight_beats = list(weight_beats)
        self.grid = occupancy_grid(self.occ_words)
        self.entries = hash_entries(self.hash_words)
        self.weights = [weight_matrices(self.weight_beats, model) for model in range(2)]

    def shade(self, positions, directions, model):
        features = encode(positions, self.entries)
        return mlp(features, directions, *self.weights[model])

    def render(self, rays, shift, model):
        """Render a list of Ray; returns one RayResult each."""
        paths = [march(ray.pos, ray.direction, shift, self.grid) for ray in rays]
        positions = [p for path in paths for p in path]
        directions = [ray.mlp_direction() for ray, path in zip(rays, paths) for _ in path]
        if positions:
            outputs = self.shade(positions, directions, model)
        else:
            outputs = np.zeros((0, OUTPUTS), dtype=np.int64)
        results = []
        start = 0
        for ray, path in zip(rays, paths):
            ray_outputs = outputs[start:start + len(path)]
            start += len(path)
            result = composite(ray_outputs)
            dropped = len(path) - result.composited
            word = pixel_word(result.transmittance, result.colour, ray.pixel)
            results.append(RayResult(word, result.composited, dropped, path, ray_outputs,
                                     result.transmittance))
        return results


def counts_word(result0, result1):
    for r in (result0, result1):
        assert r.composited < 1 << 16 and r.dropped < 1 << 16
    return (result0.composited | (result0.dropped << 16) | (result1.composited << 32)
            | (result1.dropped << 48))


# case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


@dataclass
class Case:
    shift: int
    rays: list
    swap_layout: bool
    field: Field
    folder: str


def load_case(folder):
    config = read_hex(os.path.join(folder, "config.hex"))
    field = Field(read_hex(os.path.join(folder, "occ.hex")),
                  read_hex(os.path.join(folder, "hash.hex")),
                  read_hex(os.path.join(folder, "weights.hex")))
    rays = [Ray.unpack(word) for word in read_hex(os.path.join(folder, "rays.hex"))]
    assert len(rays) == config[1]
    return Case(config[0], rays, bool(config[2]), field, folder)
