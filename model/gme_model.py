#!/usr/bin/env python3
# Ashtarak-GME reference model

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import av1_tables as av1  # noqa: E402

MASK32 = 0xFFFFFFFF
IDENTITY = (0, 0, 1 << av1.WARPEDMODEL_PREC_BITS, 0, 0, 1 << av1.WARPEDMODEL_PREC_BITS)
TILE = 32
BLOCK = 8
WINDOW = 64
CASE_MAGIC = 0x47434153
FILTERS = np.array(av1.WARPED_FILTERS, dtype=np.int64)

# ID register value of each release
ID_VALUES = {"1.0": 0x474D4501, "1.1": 0x474D4502, "1.2": 0x474D4502, "1.3": 0x474D4502, "1.4": 0x474D4503,
             "2.0": 0x474D4502}


class ModelError(Exception):
    pass


def round2(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def round2_signed(value, bits):
    if value >= 0:
        return round2(value, bits)
    return -round2(-value, bits)


def clip3(low, high, value):
    return max(low, min(high, value))


def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


# Quantization

def quantize(params):
    prec = av1.WARPEDMODEL_PREC_BITS
    trans_shift = prec - av1.GM_TRANS_PREC_BITS
    alpha_shift = prec - av1.GM_ALPHA_PREC_BITS
    trans_max = 1 << av1.GM_ABS_TRANS_BITS
    alpha_max = 1 << av1.GM_ABS_ALPHA_BITS
    result = []
    for index, value in enumerate(params):
        value = to_signed32(value)
        if index < 2:
            level = clip3(-trans_max, trans_max, round2_signed(value, trans_shift))
            result.append(level << trans_shift)
        elif index in (2, 5):
            level = clip3(-alpha_max, alpha_max, round2_signed(value - (1 << prec), alpha_shift))
            result.append((level << alpha_shift) + (1 << prec))
        else:
            level = clip3(-alpha_max, alpha_max, round2_signed(value, alpha_shift))
            result.append(level << alpha_shift)
    return tuple(result)


def proxy_model(params):
    # scale the translation to the quarter-size picture
    return (params[0] >> 2, params[1] >> 2) + tuple(params[2:])


# Shear setup

def resolve_divisor(divisor):
    n = abs(divisor).bit_length() - 1
    e = abs(divisor) - (1 << n)
    if n > av1.DIV_LUT_BITS:
        f = round2(e, n - av1.DIV_LUT_BITS)
    else:
        f = e << (av1.DIV_LUT_BITS - n)
    shift = n + av1.DIV_LUT_PREC_BITS
    factor = av1.DIV_LUT[f]
    return shift, (-factor if divisor < 0 else factor), f


def setup_shear(params):
    prec = av1.WARPEDMODEL_PREC_BITS
    reduce_bits = av1.WARP_PARAM_REDUCE_BITS
    alpha0 = clip3(-32768, 32767, params[2] - (1 << prec))
    beta0 = clip3(-32768, 32767, params[3])
    shift, factor, _ = resolve_divisor(params[2])
    gamma0 = clip3(-32768, 32767, round2_signed((params[4] << prec) * factor, shift))
    product = params[3] * params[4]
    delta0 = clip3(-32768, 32767, params[5] - round2_signed(product * factor, shift) - (1 << prec))
    alpha, beta, gamma, delta = (round2_signed(v, reduce_bits) << reduce_bits
                                 for v in (alpha0, beta0, gamma0, delta0))
    valid = True
    if 4 * abs(alpha) + 7 * abs(beta) >= (1 << prec):
        valid = False
    if 4 * abs(gamma) + 4 * abs(delta) >= (1 << prec):
        valid = False
    return valid, alpha, beta, gamma, delta


# Test pictures

def hash_values(seed, x, y):
    x = np.asarray(x, dtype=np.uint32)
    y = np.asarray(y, dtype=np.uint32)
    seed = np.asarray(seed & MASK32, dtype=np.uint32)
    with np.errstate(over="ignore"):
        h = (x * np.uint32(73856093)) ^ (y * np.uint32(19349663)) ^ (seed * np.uint32(83492791))
        h = h ^ (h >> np.uint32(13))
        h = h * np.uint32(0x5BD1E995)
        h = h ^ (h >> np.uint32(15))
    return h


def pixel_values(seed, x, y):
    x = np.asarray(x, dtype=np.uint32)
    y = np.asarray(y, dtype=np.uint32)
    with np.errstate(over="ignore"):
        ramp = ((x * x + np.uint32(3) * y * y) >> np.uint32(5)) + np.uint32(2) * x + y
        value = (ramp + (hash_values(seed, x, y) & np.uint32(15))) & np.uint32(255)
    return value.astype(np.int64)


def reference_picture(seed, width, height):
    ys, xs = np.mgrid[0:height, 0:width]
    return pixel_values(seed, xs, ys)


def source_picture(seed, width, height, sdx, sdy):
    ys, xs = np.mgrid[0:height, 0:width]
    return pixel_values(seed, xs + sdx, ys + sdy)


def outside_source_value(seed, x, y):
    return int(hash_values(seed + 1, x, y) & np.uint32(255))


# Pass geometry

def tile_grid(width, height):
    columns = (width + TILE - 1) // TILE
    rows = (height + TILE - 1) // TILE
    return [(TILE * (index % columns), TILE * (index // columns)) for index in range(columns * rows)]


def tile_blocks(tile_x, tile_y):
    return [(tile_x + BLOCK * (j % 4), tile_y + BLOCK * (j // 4)) for j in range(16)]


def block_position(proxy, block_x, block_y):
    src_x = block_x + 4
    src_y = block_y + 4
    dst_x = proxy[2] * src_x + proxy[3] * src_y + proxy[0]
    dst_y = proxy[4] * src_x + proxy[5] * src_y + proxy[1]
    mask = (1 << av1.WARPEDMODEL_PREC_BITS) - 1
    shift = av1.WARPEDMODEL_PREC_BITS
    return dst_x >> shift, dst_y >> shift, dst_x & mask, dst_y & mask


def window_origin(positions, width, height):
    xlo = clip3(0, width - 1, min(p[0] for p in positions) - 7)
    ylo = clip3(0, height - 1, min(p[1] for p in positions) - 7)
    return min(xlo & ~7, width - WINDOW), min(ylo & ~7, height - WINDOW)


def pass_descriptors(params, width, height):
    """Tile and block descriptors of one pass, in issue order."""
    if not (64 <= width <= 1024 and 64 <= height <= 576):
        raise ModelError("picture %dx%d is outside 64x64 to 1024x576" % (width, height))
    proxy = proxy_model(params)
    tiles = []
    grid = tile_grid(width, height)
    for tile_index, (tile_x, tile_y) in enumerate(grid):
        blocks = tile_blocks(tile_x, tile_y)
        positions = [block_position(proxy, bx, by) for bx, by in blocks]
        wx, wy = window_origin(positions, width, height)
        cmax = min(WINDOW - 1, width - 1 - wx)
        rmax = min(WINDOW - 1, height - 1 - wy)
        block_list = []
        for j, ((bx, by), (ix4, iy4, sx4, sy4)) in enumerate(zip(blocks, positions)):
            check_window(ix4, iy4, wx, wy, width, height)
            block_list.append({
                "j": j, "x": bx, "y": by, "ix4": ix4, "iy4": iy4, "sx4": sx4, "sy4": sy4,
                "cs": ix4 - 7 - wx, "rs": iy4 - 7 - wy, "cmax": cmax, "rmax": rmax,
                "cols": clip3(0, BLOCK, width - bx), "rows": clip3(0, BLOCK, height - by),
                "last": tile_index == len(grid) - 1 and j == 15,
            })
        tiles.append({
            "index": tile_index, "x": tile_x, "y": tile_y, "wx": wx, "wy": wy,
            "slot": tile_index % 2, "first": tile_index == 0, "last": tile_index == len(grid) - 1,
            "blocks": block_list,
        })
    return tiles


def check_window(ix4, iy4, wx, wy, width, height):
    # every clamped sample must lie in the window, at the clamped window index
    cmax = min(WINDOW - 1, width - 1 - wx)
    rmax = min(WINDOW - 1, height - 1 - wy)
    for k in range(-7, 8):
        column = clip3(0, width - 1, ix4 + k)
        row = clip3(0, height - 1, iy4 + k)
        if not (wx <= column <= wx + WINDOW - 1 and wy <= row <= wy + WINDOW - 1):
            raise ModelError("sample (%d, %d) outside window (%d, %d)" % (column, row, wx, wy))
        if column - wx != clip3(0, cmax, ix4 + k - wx) or row - wy != clip3(0, rmax, iy4 + k - wy):
            raise ModelError("window index rule fails at ix4 %d iy4 %d" % (ix4, iy4))


# Block warp, one block

def warp_block(ref, ix4, iy4, sx4, sy4, shear):
    """Intermediate 15x8 array and 8x8 prediction of one block."""
    height, width = ref.shape
    _, alpha, beta, gamma, delta = shear
    intermediate = [[0] * 8 for _ in range(15)]
    for i1 in range(-7, 8):
        for i2 in range(-4, 4):
            sx = sx4 + alpha * i2 + beta * i1
            offs = round2(sx, av1.WARPEDDIFF_PREC_BITS) + av1.WARPEDPIXEL_PREC_SHIFTS
            total = 0
            for i3 in range(8):
                row = clip3(0, height - 1, iy4 + i1)
                column = clip3(0, width - 1, ix4 + i2 - 3 + i3)
                total += av1.WARPED_FILTERS[offs][i3] * int(ref[row, column])
            intermediate[i1 + 7][i2 + 4] = round2(total, av1.INTER_ROUND0)
    prediction = [[0] * 8 for _ in range(8)]
    for i1 in range(-4, 4):
        for i2 in range(-4, 4):
            sy = sy4 + gamma * i2 + delta * i1
            offs = round2(sy, av1.WARPEDDIFF_PREC_BITS) + av1.WARPEDPIXEL_PREC_SHIFTS
            total = 0
            for i3 in range(8):
                total += av1.WARPED_FILTERS[offs][i3] * intermediate[i1 + i3 + 4][i2 + 4]
            value = round2(round2(total, av1.INTER_ROUND1), av1.INTER_POST_ROUND)
            prediction[i1 + 4][i2 + 4] = clip3(0, 255, value)
    return intermediate, prediction


# Block warp, many blocks

def warp_blocks(ref, proxy, shear, block_x, block_y):
    """Predictions (N, 8, 8) of blocks at block_x, block_y, vectorized."""
    height, width = ref.shape
    _, alpha, beta, gamma, delta = shear
    block_x = np.asarray(block_x, dtype=np.int64)
    block_y = np.asarray(block_y, dtype=np.int64)
    dst_x = proxy[2] * (block_x + 4) + proxy[3] * (block_y + 4) + proxy[0]
    dst_y = proxy[4] * (block_x + 4) + proxy[5] * (block_y + 4) + proxy[1]
    ix4 = dst_x >> 16
    iy4 = dst_y >> 16
    sx4 = dst_x & 0xFFFF
    sy4 = dst_y & 0xFFFF
    rows_h = np.arange(-7, 8)
    rows_v = np.arange(-4, 4)
    columns = np.arange(-4, 4)
    taps = np.arange(8)

    # filter rows horizontally
    sx = sx4[:, None, None] + alpha * columns[None, None, :] + beta * rows_h[None, :, None]
    offs = ((sx + 512) >> av1.WARPEDDIFF_PREC_BITS) + av1.WARPEDPIXEL_PREC_SHIFTS
    sample_rows = np.clip(iy4[:, None] + rows_h[None, :], 0, height - 1)
    sample_columns = np.clip(ix4[:, None, None] + columns[None, :, None] - 3 + taps[None, None, :],
                             0, width - 1)
    samples = ref[sample_rows[:, :, None, None], sample_columns[:, None, :, :]]
    total = (FILTERS[offs] * samples).sum(axis=-1)
    intermediate = (total + (1 << (av1.INTER_ROUND0 - 1))) >> av1.INTER_ROUND0

    # filter columns vertically
    sy = sy4[:, None, None] + gamma * columns[None, None, :] + delta * rows_v[None, :, None]
    offs = ((sy + 512) >> av1.WARPEDDIFF_PREC_BITS) + av1.WARPEDPIXEL_PREC_SHIFTS
    row_index = np.arange(8)[:, None] + taps[None, :]
    gathered = intermediate[:, row_index[:, None, :], np.arange(8)[None, :, None]]
    total = (FILTERS[offs] * gathered).sum(axis=-1)
    prediction = (total + (1 << (av1.INTER_ROUND1 - 1))) >> av1.INTER_ROUND1
    return np.clip(prediction, 0, 255)


def block_origins(width, height):
    origins = [block for tile in tile_grid(width, height) for block in tile_blocks(*tile)]
    return np.array([b[0] for b in origins]), np.array([b[1] for b in origins])


def score(params, ref, src, chunk=2048):
    """Error of one pass for a quantized, valid model."""
    height, width = ref.shape
    shear = setup_shear(params)
    if not shear[0]:
        raise ModelError("score of an invalid shear")
    pass_descriptors(params, width, height)
    proxy = proxy_model(params)
    block_x, block_y = block_origins(width, height)
    padded = np.zeros((height + TILE, width + TILE), dtype=np.int64)
    padded[:height, :width] = src
    inside = np.zeros_like(padded, dtype=bool)
    inside[:height, :width] = True
    offsets = np.arange(8)
    error = 0
    for start in range(0, len(block_x), chunk):
        bx = block_x[start:start + chunk]
        by = block_y[start:start + chunk]
        prediction = warp_blocks(ref, proxy, shear, bx, by)
        rows = by[:, None, None] + offsets[None, :, None]
        columns = bx[:, None, None] + offsets[None, None, :]
        difference = np.abs(prediction - padded[rows, columns])
        error += int(difference[inside[rows, columns]].sum())
    return error & MASK32


# Refinement

class Candidate:
    def __init__(self, params, ref_index=0, last=False):
        self.params = tuple(to_signed32(p) for p in params)
        self.ref_index = ref_index
        self.last = last


class Result:
    def __init__(self, params, error, ref_index, identity=False, rejected=False, passes=0, trials=None):
        self.params = tuple(params)
        self.error = error
        self.ref_index = ref_index
        self.identity = identity
        self.rejected = rejected
        self.passes = passes
        self.trials = trials or []

    def kept(self):
        """Refinement trials kept because their error was lower."""
        return sum(1 for label, _, _, _, kept in self.trials if label != "pass0" and kept)

    def words(self):
        flags = (self.ref_index & 7) | (int(self.identity) << 3) | (int(self.rejected) << 4)
        flags |= (self.passes & 31) << 5
        return [p & MASK32 for p in self.params] + [self.error & MASK32, flags]


def refine(candidate, ref, src, refine_enable, step):
    """Result of one candidate and the trial log."""
    model = quantize(candidate.params)
    if not setup_shear(model)[0]:
        return Result(model, MASK32, candidate.ref_index, rejected=True, passes=0)
    best = model
    best_error = score(model, ref, src)
    passes = 1
    trials = [("pass0", None, model, best_error, True)]
    if refine_enable:
        for round_step in (step, step >> 1):
            for index in (2, 3, 4, 5):
                start = best
                for sign in (-1, 1):
                    trial = list(start)
                    trial[index] = start[index] + sign * round_step
                    trial = quantize(trial)
                    label = "%s%d" % ("-" if sign < 0 else "+", index)
                    if trial == start or not setup_shear(trial)[0]:
                        trials.append((label, round_step, trial, None, False))
                        continue
                    error = score(trial, ref, src)
                    passes += 1
                    kept = error < best_error
                    trials.append((label, round_step, trial, error, kept))
                    if kept:
                        best = trial
                        best_error = error
    return Result(best, best_error, candidate.ref_index, passes=passes, trials=trials)


def run_batch(case):
    """Results of every candidate of a case, in port order."""
    ref = reference_picture(case["seed"], case["width"], case["height"])
    src = source_picture(case["seed"], case["width"], case["height"], case["sdx"], case["sdy"])
    refine_enable = bool(case["ctrl"] & 2)
    step = case["step"] & 0xFFFF
    results = []
    for candidate in case["candidates"]:
        results.append(refine(candidate, ref, src, refine_enable, step))
        if candidate.last:
            error = score(IDENTITY, ref, src)
            results.append(Result(IDENTITY, error, candidate.ref_index, identity=True, passes=1))
    return results


def pass_count(width, height):
    return len(tile_grid(width, height))


# Case files

def case_words(case, results):
    words = [CASE_MAGIC, case["width"], case["height"], case["seed"] & MASK32, case["sdx"], case["sdy"],
             case["step"], case["ctrl"], len(case["candidates"]), len(results)]
    for candidate in case["candidates"]:
        words += [p & MASK32 for p in candidate.params] + [candidate.ref_index, int(candidate.last)]
    for result in results:
        words += result.words()
    return words


def read_case(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    if words[0] != CASE_MAGIC:
        raise ModelError("%s: bad magic word" % path)
    case = {"width": words[1], "height": words[2], "seed": words[3], "sdx": words[4], "sdy": words[5],
            "step": words[6], "ctrl": words[7]}
    count, result_count = words[8], words[9]
    position = 10
    case["candidates"] = []
    for _ in range(count):
        entry = words[position:position + 8]
        case["candidates"].append(Candidate(entry[:6], entry[6], bool(entry[7])))
        position += 8
    expected = [words[position + 8 * k:position + 8 * k + 8] for k in range(result_count)]
    if position + 8 * result_count != len(words):
        raise ModelError("%s: %d words, expected %d" % (path, len(words), position + 8 * result_count))
    return case, expected


# Command line

def parse_params(text):
    values = [int(v, 0) for v in text.replace(",", " ").split()]
    if len(values) != 6:
        raise SystemExit("--params needs six values, wmmat[0] to wmmat[5]")
    return values


def show_shear(arguments):
    model = quantize(parse_params(arguments.params))
    valid, alpha, beta, gamma, delta = setup_shear(model)
    shift, factor, index = resolve_divisor(model[2])
    print("quantized  %s" % " ".join(str(v) for v in model))
    print("divisor    index %d factor %d shift %d" % (index, factor, shift))
    print("alpha %d beta %d gamma %d delta %d" % (alpha, beta, gamma, delta))
    print("valid %d" % int(valid))


def show_block(arguments):
    model = quantize(parse_params(arguments.params))
    shear = setup_shear(model)
    if not shear[0]:
        print("shear invalid: the pass would not run")
    proxy = proxy_model(model)
    ref = reference_picture(arguments.seed, arguments.width, arguments.height)
    src = source_picture(arguments.seed, arguments.width, arguments.height, arguments.sdx, arguments.sdy)
    ix4, iy4, sx4, sy4 = block_position(proxy, arguments.bx, arguments.by)
    intermediate, prediction = warp_block(ref, ix4, iy4, sx4, sy4, shear)
    print("quantized  %s" % " ".join(str(v) for v in model))
    print("proxy      %s" % " ".join(str(v) for v in proxy))
    print("alpha %d beta %d gamma %d delta %d valid %d" % (shear[1], shear[2], shear[3], shear[4], shear[0]))
    print("ix4 %d iy4 %d sx4 %d sy4 %d" % (ix4, iy4, sx4, sy4))
    print("reference 15x15 (rows iy4-7.., columns ix4-7.., clamped)")
    for k in range(-7, 8):
        row = clip3(0, arguments.height - 1, iy4 + k)
        values = [ref[row, clip3(0, arguments.width - 1, ix4 + c)] for c in range(-7, 8)]
        print("  " + " ".join("%3d" % v for v in values))
    print("intermediate 15x8")
    for row in intermediate:
        print("  " + " ".join("%6d" % v for v in row))
    print("prediction 8x8")
    for row in prediction:
        print("  " + " ".join("%3d" % v for v in row))
    print("source 8x8")
    error = 0
    for r in range(8):
        values = []
        for c in range(8):
            y = arguments.by + r
            x = arguments.bx + c
            if x < arguments.width and y < arguments.height:
                values.append("%3d" % src[y, x])
                error += abs(prediction[r][c] - int(src[y, x]))
            else:
                values.append("  -")
        print("  " + " ".join(values))
    print("block error %d" % error)


def show_tiles(arguments):
    model = quantize(parse_params(arguments.params))
    tiles = pass_descriptors(model, arguments.width, arguments.height)
    for tile in tiles:
        print("tile %d x %d y %d wx %d wy %d slot %d first %d last %d" % (
            tile["index"], tile["x"], tile["y"], tile["wx"], tile["wy"], tile["slot"],
            tile["first"], tile["last"]))
        if arguments.blocks:
            for block in tile["blocks"]:
                print("  block %d cs %d rs %d cmax %d rmax %d sx4 %d sy4 %d cols %d rows %d last %d" % (
                    block["j"], block["cs"], block["rs"], block["cmax"], block["rmax"], block["sx4"],
                    block["sy4"], block["cols"], block["rows"], block["last"]))


def show_score(arguments):
    model = quantize(parse_params(arguments.params))
    ref = reference_picture(arguments.seed, arguments.width, arguments.height)
    src = source_picture(arguments.seed, arguments.width, arguments.height, arguments.sdx, arguments.sdy)
    if not setup_shear(model)[0]:
        print("rejected")
        return
    print("error %d" % score(model, ref, src))


def show_kept(arguments):
    for path in arguments.cases:
        case, _ = read_case(path)
        counts = [result.kept() for result in run_batch(case)]
        print("%s: %d kept trials in %d results: %s" % (path, sum(counts), len(counts), " ".join(str(c) for c in counts)))


def show_id(arguments):
    releases = [arguments.release] if arguments.release else sorted(ID_VALUES)
    for release in releases:
        if release not in ID_VALUES:
            raise SystemExit("no release %s; releases are %s" % (release, ", ".join(sorted(ID_VALUES))))
        print("release %s ID 0x%08X revision 0x%02X" % (release, ID_VALUES[release], ID_VALUES[release] & 0xFF))


def check_case(arguments):
    failures = 0
    for path in arguments.cases:
        case, expected = read_case(path)
        results = run_batch(case)
        words = [result.words() for result in results]
        status = "ok" if words == expected else "MISMATCH"
        failures += status != "ok"
        print("%s: %d results %s" % (path, len(results), status))
        if arguments.verbose:
            for result in results:
                print("  params %s error %d passes %d identity %d rejected %d" % (
                    result.params, result.error, result.passes, result.identity, result.rejected))
                for label, step, trial, error, kept in result.trials:
                    print("    %-5s step %-5s error %-10s kept %d" % (label, step, error, kept))
    if failures:
        raise SystemExit(1)


def main():
    parser = argparse.ArgumentParser(description="Ashtarak-GME reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    shear = commands.add_parser("shear", help="quantize a model and set up its shear")
    shear.add_argument("--params", required=True)
    shear.set_defaults(handler=show_shear)

    picture_options = argparse.ArgumentParser(add_help=False)
    picture_options.add_argument("--params", required=True)
    picture_options.add_argument("--seed", type=lambda v: int(v, 0), default=1)
    picture_options.add_argument("--width", type=int, default=64)
    picture_options.add_argument("--height", type=int, default=64)
    picture_options.add_argument("--sdx", type=int, default=0)
    picture_options.add_argument("--sdy", type=int, default=0)

    block = commands.add_parser("block", parents=[picture_options], help="warp one block")
    block.add_argument("--bx", type=int, required=True)
    block.add_argument("--by", type=int, required=True)
    block.set_defaults(handler=show_block)

    tiles = commands.add_parser("tiles", parents=[picture_options], help="tile and block descriptors")
    tiles.add_argument("--blocks", action="store_true")
    tiles.set_defaults(handler=show_tiles)

    score_command = commands.add_parser("score", parents=[picture_options], help="error of one pass")
    score_command.set_defaults(handler=show_score)

    check = commands.add_parser("check", help="recompute the results of case files")
    check.add_argument("cases", nargs="+")
    check.add_argument("--verbose", action="store_true")
    check.set_defaults(handler=check_case)

    kept = commands.add_parser("kept", help="kept refinement trials of each result of case files")
    kept.add_argument("cases", nargs="+")
    kept.set_defaults(handler=show_kept)

    identity = commands.add_parser("id", help="ID register value of a release")
    identity.add_argument("--release")
    identity.set_defaults(handler=show_id)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
