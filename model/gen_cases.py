#!/usr/bin/env python3
# Bench vector cases
#
# Each case NAME is written to tests/cases/ as three $readmemh files, each
# opening with one comment line:
#   NAME.stream.hex  one CDEF stream beat a line, {cdef_last, cdef_data[31:0]}
#                    in 9 hex digits, valid beats only
#   NAME.expect.hex  one expected bus beat a line, 72 hex digits, slot field
#                    zero, in no particular order
#   NAME.info.hex    32-bit words, 8 hex digits a line:
#     0       stream beats
#     1       expected beats
#     2       band width BW of the first frame (luma columns)
#     3       bit depth of the first frame (8 or 10)
#     4       first stream beat of the measured superblock row
#     5       last stream beat of the measured superblock row
#     6       output samples of the passes of the measured superblock row
#     7       frames in the stream
#     8+4f    frame f: height [31:16], width [15:0]
#     9+4f    frame f: band X0 [31:16], band width BW [15:0]
#     10+4f   frame f: tag [19:16], monochrome [8], bit depth [7:0]
#     11+4f   frame f: expected beats
# Stream beats are numbered from 0 in file order. Words 4 and 5 are ffffffff
# and word 6 is 0 in a case without a measured superblock row. The measured
# row runs from the header of the first ROW packet of stripe 1 to the last
# beat of the saved rows of the last pass of stripe 1.

import os
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from av1_lr import (Frame, SGR_PARAMS, SGRPROJ_XQD_MAX, SGRPROJ_XQD_MIN,  # noqa: E402
                    WIENER_TAPS_MAX, WIENER_TAPS_MIN, clip3, restore_frame)
from band_stream import BandStream  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(REPOSITORY, "tests", "cases")
NO_BEAT = 0xFFFFFFFF


def frame_spec(width, height, bitdepth=10, mono=False, unit_size=(64, 32), units="mixed",
               x0=0, bw=None, tag=1, patches=True, edges=True, pairs=None, sgr=None):
    return {"width": width, "height": height, "bitdepth": bitdepth, "mono": mono,
            "unit_size": unit_size, "units": units, "x0": x0,
            "bw": width - x0 if bw is None else bw, "tag": tag,
            "patches": patches, "edges": edges, "pairs": pairs, "sgr": sgr}


# A flat 10-bit area of 769 gives radius-2 boxes with b = 19225 and z = 0 (A = 1), for which
# (256 - A) * b * oneOverN lies 4 below a rounding step of B, so B depends on a low sum bit of the
# carry-save reduction in lr_sgr_gain. Each pair raises a sample by the step and lowers the one above
# it by the same amount, which keeps b of every box over both and moves the filtered sample onto a
# rounding step of F. Set 8 with weights -71 and 85 carries a change of B by one to the restored
# sample at seven places of each plane.
FLAT_LEVEL = 769
FLAT_PAIRS = ((3, 8, 8), (3, 16, -8), (3, 24, 24), (5, 12, -24), (5, 20, 40), (5, 28, -40))


CASES = {
    "workload": {"frames": [frame_spec(512, 192, units="mixed_few_none", tag=5)],
                 "figure_stripe": 1},
    "bit8": {"frames": [frame_spec(192, 128, bitdepth=8, unit_size=(128, 64), tag=2)]},
    "sgr_sets": {"frames": [frame_spec(256, 128, units="sgr_cycle", tag=3)]},
    "alternate": {"frames": [frame_spec(256, 128, units="alternate", tag=4)]},
    "height576": {"frames": [frame_spec(40, 576, unit_size=(64, 64), tag=6)]},
    "height64": {"frames": [frame_spec(96, 64, bitdepth=8, unit_size=(256, 128), tag=7)]},
    "mono": {"frames": [frame_spec(64, 256, mono=True, unit_size=(128, 128), tag=8)]},
    "interior": {"frames": [frame_spec(384, 72, x0=128, bw=128, tag=9)]},
    "narrow": {"frames": [
        frame_spec(16, 48, tag=10),
        frame_spec(67, 40, bitdepth=8, unit_size=(256, 256), tag=11),
        frame_spec(65, 24, unit_size=(128, 64), tag=12),
        frame_spec(97, 37, tag=13),
        frame_spec(64, 16, units="sgr_fixed", tag=14, pairs=FLAT_PAIRS, sgr=(8, -71, 85)),
    ]},
}


# Picture content

def picture(rng, width, height, bitdepth, patches, edges):
    top = (1 << bitdepth) - 1
    y, x = np.mgrid[0:height, 0:width]
    fx, fy, fd = rng.uniform(0.02, 0.12, 3)
    px, py = rng.uniform(0.0, 6.3, 2)
    smooth = 0.5 + 0.3 * np.sin(fx * x + px) * np.cos(fy * y + py) + \
        0.1 * np.sin(fd * (x + y))
    values = smooth * top + rng.normal(0.0, top / 80.0, (height, width))

    # place flat patches
    if patches:
        for _ in range(max(2, width * height // 900)):
            h, w = rng.integers(6, 20, 2)
            r, c = rng.integers(0, height), rng.integers(0, width)
            values[r:r + h, c:c + w] = rng.integers(0, top + 1)

    # place strong edges
    if edges:
        for _ in range(max(2, width * height // 1200)):
            h, w = rng.integers(6, 24, 2)
            r, c = rng.integers(0, height), rng.integers(0, width)
            cell = int(rng.integers(1, 5))
            rows = np.arange(r, min(r + h, height))[:, None]
            cols = np.arange(c, min(c + w, width))[None, :]
            if rng.integers(0, 2):
                pattern = ((rows // cell + cols // cell) & 1) * top
            else:
                pattern = np.broadcast_to((cols // cell & 1) * top, (rows.size, cols.size))
            values[r:r + h, c:c + w] = pattern

    return np.clip(np.rint(values), 0, top).astype(np.int64)


def flat_picture(width, height, pairs):
    values = np.full((height, width), FLAT_LEVEL, dtype=np.int64)
    for row, col, step in pairs:
        values[row, col] += step
        values[row - 1, col] -= step
    return values


def deblocked_version(rng, cdef, bitdepth):
    """Deblocked samples that differ from the CDEF samples almost everywhere."""
    step = rng.integers(1, 6, cdef.shape) * rng.choice([-1, 1], cdef.shape)
    return np.clip(cdef + step, 0, (1 << bitdepth) - 1)


# Unit coefficients

def wiener_taps(rng, plane):
    taps = []
    for _ in range(2):
        # Use the most negative taps now and then, since only they push the
        # intermediate past its clip limits.
        if rng.random() < 0.2:
            taps.append([0 if plane > 0 and k == 0 else WIENER_TAPS_MIN[k] for k in range(3)])
            continue
        coeffs = []
        for k in range(3):
            if plane > 0 and k == 0:
                coeffs.append(0)
            elif rng.random() < 0.2:
                coeffs.append(int(rng.choice([WIENER_TAPS_MIN[k], WIENER_TAPS_MAX[k]])))
            else:
                coeffs.append(int(rng.integers(WIENER_TAPS_MIN[k], WIENER_TAPS_MAX[k] + 1)))
        taps.append(coeffs)
    return taps


def sgr_weights(rng, sgr_set):
    r0, _, r1, _ = SGR_PARAMS[sgr_set]
    w0 = int(rng.integers(SGRPROJ_XQD_MIN[0], SGRPROJ_XQD_MAX[0] + 1)) if r0 else 0
    if r1:
        w1 = int(rng.integers(SGRPROJ_XQD_MIN[1], SGRPROJ_XQD_MAX[1] + 1))
    else:
        w1 = clip3(SGRPROJ_XQD_MIN[1], SGRPROJ_XQD_MAX[1], 128 - w0)
    return [w0, w1]


def unit_type(rng, units, row, col):
    if units in ("sgr_cycle", "sgr_fixed"):
        return 2
    if units == "alternate":
        return 1 + ((row + col) & 1)
    draw = rng.random()
    none_share = 0.05 if units == "mixed_few_none" else 0.15
    if draw < none_share:
        return 0
    return 1 if draw < (1 + none_share) / 2 else 2


def make_frame(rng, spec):
    width, height, bitdepth = spec["width"], spec["height"], spec["bitdepth"]
    planes = 1 if spec["mono"] else 3
    sizes = [(width, height), ((width + 1) >> 1, (height + 1) >> 1)]
    cdef = []
    deblocked = []
    for plane in range(planes):
        w, h = sizes[min(plane, 1)]
        if spec["pairs"] is None:
            samples = picture(rng, w, h, bitdepth, spec["patches"], spec["edges"])
        else:
            samples = flat_picture(w, h, spec["pairs"])
        cdef.append(samples)
        deblocked.append(deblocked_version(rng, samples, bitdepth))

    unit_size = [spec["unit_size"][min(plane, 1)] for plane in range(planes)]
    frame = Frame(bitdepth, spec["mono"], cdef, deblocked, unit_size, [], [], [], [])

    # draw each plane's units
    sgr_count = 0
    for plane in range(planes):
        rows, cols = frame.unit_grid(plane)
        types = np.zeros((rows, cols), dtype=np.int64)
        wiener = np.zeros((rows, cols, 2, 3), dtype=np.int64)
        sets = np.zeros((rows, cols), dtype=np.int64)
        xqd = np.zeros((rows, cols, 2), dtype=np.int64)
        for row in range(rows):
            for col in range(cols):
                kind = unit_type(rng, spec["units"], row, col)
                types[row, col] = kind
                if kind == 1:
                    wiener[row, col] = wiener_taps(rng, plane)
                elif kind == 2 and spec["units"] == "sgr_fixed":
                    sets[row, col] = spec["sgr"][0]
                    xqd[row, col] = spec["sgr"][1:]
                elif kind == 2:
                    if spec["units"] == "sgr_cycle":
                        sgr_set = sgr_count % 16
                        sgr_count += 1
                    else:
                        sgr_set = int(rng.integers(0, 16))
                    sets[row, col] = sgr_set
                    xqd[row, col] = sgr_weights(rng, sgr_set)
        frame.lr_type.append(types)
        frame.lr_wiener.append(wiener)
        frame.lr_sgr_set.append(sets)
        frame.lr_sgr_xqd.append(xqd)
    return frame


# Case assembly

def figure_samples(stream, stripe):
    total = 0
    for pass_ in stream.passes:
        if pass_["stripe"] == stripe:
            emitted = sum(1 for row in pass_["rows"] if row["emit"])
            planes = 1 if pass_["group"] == 0 else 2
            total += pass_["nout"] * emitted * planes
    return total


def build_case(name):
    case = CASES[name]
    rng = np.random.default_rng(zlib.crc32(name.encode()))
    beats = []
    expect = []
    frame_words = []
    stats = {}
    figure = [NO_BEAT, NO_BEAT, 0]
    for spec in case["frames"]:
        frame = make_frame(rng, spec)
        restored = restore_frame(frame, stats)
        stream = BandStream(frame, spec["x0"], spec["bw"], spec["tag"])
        frame_expect = stream.expected_beats(restored)
        stripe = case.get("figure_stripe")
        if stripe is not None and stripe in stream.stripe_beats:
            first, last = stream.stripe_beats[stripe]
            figure = [len(beats) + first, len(beats) + last, figure_samples(stream, stripe)]
        beats += stream.beats
        expect += frame_expect
        frame_words += [
            (spec["height"] << 16) | spec["width"],
            (spec["x0"] << 16) | spec["bw"],
            (spec["tag"] << 16) | (int(spec["mono"]) << 8) | spec["bitdepth"],
            len(frame_expect),
        ]
    first = case["frames"][0]
    info = [len(beats), len(expect), first["bw"], first["bitdepth"]] + figure + \
        [len(case["frames"])] + frame_words
    return {"beats": beats, "expect": expect, "info": info, "stats": stats}


def case_text(name, built):
    title = "// Generated by model/gen_cases.py, case %s\n" % name
    stream = title + "".join("%01x%08x\n" % beat for beat in built["beats"])
    expect = title + "".join("%072x\n" % beat for beat in built["expect"])
    info = title + "".join("%08x\n" % word for word in built["info"])
    return {"stream": stream, "expect": expect, "info": info}


def main(argv):
    out_dir = argv[1] if len(argv) > 1 else CASE_DIR
    os.makedirs(out_dir, exist_ok=True)
    for name in CASES:
        built = build_case(name)
        for kind, text in case_text(name, built).items():
            with open(os.path.join(out_dir, "%s.%s.hex" % (name, kind)), "w") as handle:
                handle.write(text)
        stats = built["stats"]
        print("%-10s %6d stream beats %5d expected beats  p<0 %d  z=0 %d  z>=255 %d  "
              "Wiener clips %d" % (name, len(built["beats"]), len(built["expect"]),
                                   stats.get("p_negative", 0), stats.get("z_zero", 0),
                                   stats.get("z_saturated", 0), stats.get("wiener_clip", 0)))
    print("cases written to %s" % out_dir)


if __name__ == "__main__":
    main(sys.argv)
