#!/usr/bin/env python3
# Test case writer

import argparse
import os
import sys
import time
from pathlib import Path

# Start numpy's BLAS with one thread, since the cases need no linear algebra
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy as np

import zone_model as model
from zone_model import Config, ZoneOptimizer

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
SIZE_LIMIT = 8 * 1024 * 1024


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# Packets

def header(packet_type, count, tlast=False, sync=model.SYNC_WORD, filler=0):
    """One header beat. filler goes into the ignored bits 87:80 and 63:0."""
    ignored = (filler >> 64 & 0xFF) << 80 | (filler & (1 << 64) - 1)
    return (int(tlast), sync << 96 | packet_type << 88 | count << 64 | ignored)


def histogram_frame(histograms, filler=0):
    beats = [header(model.TYPE_HISTOGRAM, model.HISTOGRAM_BEATS, filler=filler)]
    data = model.histogram_beats(histograms)
    beats += [(int(index == len(data) - 1), word) for index, word in enumerate(data)]
    return beats


def slot(address, data, junk=0):
    return address << 24 | (junk & 0xFF) << 16 | (data & 0xFFFF)


def config_beats(slots):
    """Data beats of a configuration packet, the last one padded with no-op slots."""
    slots = list(slots)
    while len(slots) % 4:
        slots.append(slot(model.ADDRESS_NONE, 0))
    return [sum(word << (32 * position) for position, word in enumerate(slots[index:index + 4]))
            for index in range(0, len(slots), 4)]


def config_packet(slots, filler=0):
    data = config_beats(slots)
    beats = [header(model.TYPE_CONFIG, len(data), filler=filler)]
    beats += [(int(index == len(data) - 1), word) for index, word in enumerate(data)]
    return beats


def register_slots(config, names=None, rng=None):
    """Slots that write the named registers (default all) of config.

    With rng, the ignored slot bits and the data bits above each register's width
    are filled at random. The iterations register is always written plainly.
    """
    values = config.values()
    slots = []
    for name in names or values:
        if name.startswith("weight["):
            address, width = int(name[7:-1]), 8
        elif name.startswith("bin_code["):
            address, width = 0x40 + int(name[9:-1]), 8
        else:
            address, width = model.ADDRESSES[name], model.REGISTERS[model.ADDRESSES[name]].width
        data = values[name] & ((1 << width) - 1)
        junk = 0
        if rng is not None:
            junk = int(rng.integers(0, 256))
            if name != "iterations":
                data |= int(rng.integers(0, 1 << (16 - width))) << width
        slots.append(slot(address, data, junk))
    return slots


# Configurations and pictures

def gaussian_kernel(sigma, total, centre=(0.0, 0.0)):
    offsets = np.arange(-3, 4)
    shape = np.exp(-((offsets[:, None] - centre[0]) ** 2 + (offsets[None, :] - centre[1]) ** 2) / (2 * sigma ** 2))
    return np.round(shape / shape.sum() * total).astype(int)


# Bins are eighths of the gamma-coded peak value, and each code is the linear light
# of its bin's centre, 255 ((i + 0.5) / 8) ^ 2.2
SCENE_BIN_CODES = [1, 6, 20, 41, 72, 112, 161, 221]


def scene_config(**changes):
    values = dict(weight=gaussian_kernel(1.3, 256), bin_code=SCENE_BIN_CODES, target=40000, dark_bin=2,
                  halo_floor=1500, alpha=32, clip_shift=16, beta=24, halo_shift=8, mu=40, step_shift=17,
                  b0=256, b1=256, a1=-512, level_init=512, iterations=12)
    values.update(changes)
    return Config(**values)


def scene(rng, moon_column=46):
    """Histograms of a night scene: a bright moon, lit windows in a street and a dim foreground."""
    rows, columns = np.mgrid[0:model.ZONE_ROWS, 0:model.ZONE_COLUMNS]
    peak = np.full(rows.shape, 0.03)
    peak[(rows - 8) ** 2 + (0.9 * (columns - moon_column)) ** 2 < 25] = 0.97
    street = (rows >= 20) & (rows < 28)
    lit = rng.random(rows.shape) < 0.5
    brightness = 0.3 + 0.5 * rng.random(rows.shape)
    peak[street & lit] = brightness[street & lit]
    peak[street & ~lit] = 0.12
    peak[28:] = 0.08 + 0.02 * columns[28:] / model.ZONE_COLUMNS
    histograms = np.zeros((model.ZONE_ROWS, model.ZONE_COLUMNS, model.BINS), dtype=np.int64)
    for row in range(model.ZONE_ROWS):
        for column in range(model.ZONE_COLUMNS):
            pixels = peak[row, column] * rng.beta(4, 1.5, size=200)
            bins = np.minimum((pixels * model.BINS).astype(int), model.BINS - 1)
            histograms[row, column] = np.bincount(bins, minlength=model.BINS)
    return histograms


def shift_for(values, scale):
    """Smallest shift that brings the 90th percentile of the non-zero values down to scale."""
    values = np.abs(values[values != 0])
    if values.size == 0:
        return 0
    return int(np.clip(np.ceil(np.log2(np.percentile(values, 90) / scale)), 0, 31))


def random_config(rng, histograms, levels=None, iterations=1, weight=None):
    """Any register value is legal. The target and the shifts are drawn around the scale of
    the backlight and of the error sums, so that only some results saturate. A kernel given
    as weight is taken as it is."""
    if weight is None:
        weight = rng.integers(0, 13, 49)
        weight[rng.random(49) < 0.3] = 0
        weight[24] = rng.integers(0, 97)

    # Stable filter with a DC gain near 1, b1 sometimes negative
    a1 = int(rng.integers(-900, 600))
    numerator = (1024 + a1) * rng.uniform(0.8, 1.2)
    b0 = int(numerator * rng.uniform(0.2, 1.3))
    b1 = int(numerator) - b0

    config = Config(weight=weight, bin_code=np.sort(rng.integers(0, 256, model.BINS)),
                    dark_bin=int(rng.integers(0, 8)), alpha=int(rng.integers(1, 256)), beta=int(rng.integers(1, 256)),
                    mu=int(rng.integers(1, 256)), b0=b0, b1=b1, a1=a1, level_init=int(rng.integers(0, 1024)),
                    iterations=iterations)
    if levels is None:
        levels = np.full((model.ZONE_ROWS, model.ZONE_COLUMNS), config.level_init)

    # Scale the target and the halo floor to the backlight
    backlight = model.closing_pass(levels, config)[0]
    config.target = int(min(65535, np.median(backlight) * rng.uniform(0.8, 1.6)))
    config.halo_floor = int(np.median(backlight) * rng.uniform(0, 0.5))

    # Scale the error sums to about 2^13 and the filtered steps to about 128
    detail = model.gain_pass_detail(levels, histograms, config)
    config.clip_shift = shift_for(config.alpha * detail["energy"], 8192)
    config.halo_shift = shift_for(config.beta * detail["halo"], 8192)
    errors = model.gain_pass(levels, histograms, config)[2]
    gather = model.kernel_sum(errors, model.transposed(config.kernel()))
    config.step_shift = shift_for(config.mu * gather, min(512, 128 * 1024 // max(config.b0, 128)))
    return config


def random_histograms(rng):
    """Random counts up to a random top bin, with some blocks empty."""
    counts = rng.integers(0, 256, (model.ZONE_ROWS, model.ZONE_COLUMNS, model.BINS))
    top = rng.integers(-1, model.BINS, (model.ZONE_ROWS, model.ZONE_COLUMNS))
    counts[np.arange(model.BINS)[None, None, :] > top[..., None]] = 0
    return counts


def random_filler(rng):
    return int(rng.integers(0, 1 << 62)) << 10 | int(rng.integers(0, 1 << 10))


# Checks shared by the cases

def passes_of(frame, kind):
    return [detail for name, detail in frame.passes if name.startswith(kind)]


def require_frames(optimizer, iterations):
    found = [frame.config.iterations for frame in optimizer.frames]
    require(found == iterations, f"frames ran {found} iterations, expected {iterations}")


def require_varied(frame, label):
    require(len(np.unique(frame.levels)) >= 32, f"{label}: fewer than 32 distinct levels")
    require((frame.backlight < model.BACKLIGHT_MAX).any(), f"{label}: every backlight saturated")
    require(((frame.gain > 0) & (frame.gain < model.GAIN_MAX)).any(), f"{label}: no gain from the divider")
    errors = np.concatenate([detail["error"].ravel() for detail in passes_of(frame, "gain")])
    require((errors != 0).any(), f"{label}: every error sum is zero")


def require_last_update_visible(frame, label):
    update = passes_of(frame, "update")[-1]
    require((update["y"] != update["level_in"]).any(), f"{label}: the last update pass changes no level")


def require_streams_differ(optimizer):
    frames = optimizer.frames
    for first, second in zip(frames, frames[1:]):
        require((first.levels != second.levels).any(), "two frames stream the same levels")


def frame_with(optimizer, index, config):
    """Levels and field of frame index recomputed with another active configuration."""
    frame = optimizer.frames[index]
    if frame.initialized:
        levels = np.full_like(frame.levels, config.level_init)
        history = levels
    else:
        levels, history = optimizer.frames[index - 1].levels, optimizer.frames[index - 1].history
    return model.run_frame(levels, history, frame.histograms, config)[:4]


def require_config_visible(optimizer, index, config, label):
    frame = optimizer.frames[index]
    levels, _, backlight, gain = frame_with(optimizer, index, config)
    require((levels != frame.levels).any() or (backlight != frame.backlight).any() or (gain != frame.gain).any(),
            f"{label}: the outputs do not depend on it")


def simulate(beats):
    optimizer = ZoneOptimizer(trace=True)
    optimizer.run(beats)
    return optimizer


def outcomes(optimizer):
    return [packet.outcome for packet in optimizer.packets]


# Cases

def build_workload(rng):
    beats = config_packet(register_slots(scene_config()))
    beats += histogram_frame(scene(rng))
    beats += config_packet(register_slots(scene_config(iterations=1), ["iterations"]))
    beats += histogram_frame(scene(rng, moon_column=44))
    return beats


def check_workload(optimizer, beats):
    require_frames(optimizer, [12, 1])
    first = optimizer.frames[0]
    require(first.config.alpha and first.config.beta and first.config.mu, "alpha, beta and mu must be set")
    require(first.config.b1 and first.config.a1, "the filter must be first order")
    for number, update in enumerate(passes_of(first, "update"), start=1):
        require((update["y"] != update["level_in"]).any(), f"update pass {number} changes no level")
    gains = passes_of(first, "gain")
    require(any((detail["energy"] > 0).any() for detail in gains), "no block clips")
    require(any((detail["halo"] > 0).any() for detail in gains), "no block leaks halo")
    require(any((detail["error"] < 0).any() for detail in gains)
            and any((detail["error"] > 0).any() for detail in gains), "error sums of one sign only")
    require(int(first.levels.max()) - int(first.levels.min()) > 200, "levels span less than 200")
    require((gains[-1]["gain"] != first.gain).any(), "the closing pass equals the last gain pass")
    require_last_update_visible(optimizer.frames[1], "second frame")
    require_streams_differ(optimizer)


def build_backpressure(rng):
    beats = config_packet(register_slots(scene_config(iterations=2)))
    beats += histogram_frame(scene(rng))
    beats += histogram_frame(scene(rng, moon_column=40))
    return beats


def check_backpressure(optimizer, beats):
    require_frames(optimizer, [2, 2])
    for frame in optimizer.frames:
        require_varied(frame, "frame")
    require_streams_differ(optimizer)


CONFIG_CHANGE_FIRST = dict(weight=gaussian_kernel(1.0, 256), target=30000, b0=384, b1=384, a1=-256, iterations=2)
CONFIG_CHANGE_SECOND = dict(weight=gaussian_kernel(1.2, 288, centre=(0.8, -1.1)), target=45000,
                            b0=512, b1=0, a1=-512, iterations=1)


def config_change_third():
    config = scene_config(**CONFIG_CHANGE_SECOND)
    config.target = 20000
    config.iterations = 2
    for dx in range(-3, 4):
        config.weight[model.weight_address(-3, dx)] = 9
    return config


def build_config_change(rng):
    first = scene_config(**CONFIG_CHANGE_FIRST)
    second = scene_config(**CONFIG_CHANGE_SECOND)
    third = config_change_third()
    beats = config_packet(register_slots(first))
    beats += histogram_frame(scene(rng))
    beats += config_packet(register_slots(second, rng=rng))
    beats += histogram_frame(scene(rng, moon_column=42))

    # Write target twice in one beat and pad in the middle, so the later slot must win
    partial = [slot(0x50, 1234), slot(model.ADDRESS_NONE, 0x5555)] + register_slots(third, ["target"])
    partial += [slot(model.ADDRESS_NONE, 0)] + register_slots(third, ["iterations"])
    partial += register_slots(third, [f"weight[{model.weight_address(-3, dx)}]" for dx in range(-3, 4)])
    beats += config_packet(partial)
    beats += histogram_frame(scene(rng, moon_column=38))
    return beats


def check_config_change(optimizer, beats):
    require_frames(optimizer, [2, 1, 2])
    first, second, third = (frame.config for frame in optimizer.frames)
    for name in ("target", "b0", "b1", "a1", "iterations"):
        require(getattr(first, name) != getattr(second, name), f"{name} is the same in frames 1 and 2")
    require(first.weight != second.weight, "the kernel is the same in frames 1 and 2")
    require(second.kernel().tolist() != second.kernel()[::-1, ::-1].tolist(), "the second kernel is symmetric")
    written = {address for address, _ in optimizer.packets[optimizer.frames[2].packet - 1].writes}
    expected = {model.ADDRESSES["target"], model.ADDRESSES["iterations"]}
    expected |= {model.weight_address(-3, dx) for dx in range(-3, 4)}
    require(written == expected, f"the third packet writes {sorted(written)}")
    require({"target", "iterations"} <= set(third.changes(second)), "the third packet must change target and iterations")
    require(third == config_change_third(), "the third frame's configuration is not the expected one")
    for index in (1, 2):
        require_config_visible(optimizer, index, optimizer.frames[index - 1].config, f"packet before frame {index + 1}")
        require_last_update_visible(optimizer.frames[index], f"frame {index + 1}")


def build_config_first(rng):
    histograms = random_histograms(rng)
    config = random_config(rng, histograms, np.full((model.ZONE_ROWS, model.ZONE_COLUMNS), 300))
    config.level_init = 300
    beats = config_packet(register_slots(config))
    beats += histogram_frame(histograms)
    return beats


def check_config_first(optimizer, beats):
    require_frames(optimizer, [1])
    frame = optimizer.frames[0]
    require(frame.initialized and (frame.start_levels == 300).all(), "the frame does not start from level 300")
    require_config_visible(optimizer, 0, Config(), "configuration before the first frame")
    stale = frame.config.copy()
    stale.level_init = 512
    require_config_visible(optimizer, 0, stale, "level_init of 300")
    require_varied(frame, "frame")


MALFORMED_OUTCOMES = ["config", "bad sync", "unknown type", "bad count", "bad count", "bad count", "bad sync",
                      "unknown type", "early tlast",
                      "config", "late tlast", "frame", "early tlast", "late tlast", "bad count", "config",
                      "early tlast", "config", "early tlast", "config", "frame"]

# Packets that are whole frames but for a wrong sync word or type
MALFORMED_FRAMES = ["bad sync frame", "unknown type frame"]

# Packets whose writes must each change the streamed frames. Each follows a malformed
# packet, so a decoder that runs on past the malformed packet's end loses it.
MALFORMED_VISIBLE = ["config after early frame", "early config", "late config", "config after count 0",
                     "config after histogram header", "config after config header"]


def malformed_parts(rng):
    """The case's packets in order, each a list of beats, with the configurations of its two frames."""
    base = scene_config(iterations=1)
    parts = {}

    # Good packet with junk bits, unmapped addresses and no-op slots between the writes
    slots = register_slots(base, rng=rng)
    for address in (0x31, 0x3F, 0x48, 0x4F, 0x5E, 0x80, 0xC0, 0xFE):
        slots.insert(int(rng.integers(0, len(slots))), slot(address, 0xFFFF, 0xFF))
    slots.insert(int(rng.integers(0, len(slots))), slot(model.ADDRESS_NONE, 0x7FFF, 0x5A))
    parts["good config"] = config_packet(slots, filler=random_filler(rng))

    # Wrong sync word, with a well-formed configuration packet inside the drop
    parts["bad sync"] = [header(model.TYPE_CONFIG, 2, sync=model.SYNC_WORD ^ 1)]
    parts["bad sync"] += config_packet([slot(0x57, 0)] + [slot(model.ADDRESS_NONE, 0)] * 3 + [slot(0x50, 1)])

    parts["unknown type"] = [header(0x03, 1), (1, config_beats([slot(0x57, 0)])[0])]

    # Illegal counts, each followed by beats that a decoder without the check would take
    data = model.histogram_beats(random_histograms(rng))
    parts["count 512"] = [header(model.TYPE_HISTOGRAM, 512)] + [(int(n == 511), data[n]) for n in range(512)]
    parts["count 65"] = [header(model.TYPE_CONFIG, 65), (0, config_beats([slot(0x57, 0)])[0]),
                         (1, config_beats([slot(0x50, 1)])[0])]
    parts["count 1025"] = histogram_frame(random_histograms(rng))
    parts["count 1025"][0] = header(model.TYPE_HISTOGRAM, 1025)

    # A whole frame behind a wrong sync word, and behind type 8'h03, which shares bit 0 with a histogram
    frame_data = [(int(n == model.HISTOGRAM_BEATS - 1), data[n]) for n in range(model.HISTOGRAM_BEATS)]
    parts["bad sync frame"] = [header(model.TYPE_HISTOGRAM, model.HISTOGRAM_BEATS, sync=model.SYNC_WORD ^ 1 << 20)]
    parts["bad sync frame"] += frame_data
    parts["unknown type frame"] = [header(0x03, model.HISTOGRAM_BEATS)] + frame_data

    parts["early frame"] = histogram_frame(random_histograms(rng))[:701]
    parts["early frame"][-1] = (1, parts["early frame"][-1][1])
    parts["config after early frame"] = config_packet([slot(0x52, 1600)])

    # A frame whose tlast is lost takes the following packet with it
    late = histogram_frame(random_histograms(rng))
    late[-1] = (0, late[-1][1])
    parts["late frame"] = late + [header(model.TYPE_CONFIG, 2), (0, config_beats([slot(0x57, 0)])[0]),
                                  (1, config_beats([slot(0x50, 1)])[0])]

    parts["frame 1"] = histogram_frame(scene(rng))

    # Early tlast: the writes of beats 0 and 1 stand, those of beat 2 are lost
    parts["early config"] = [header(model.TYPE_CONFIG, 4),
                             (0, config_beats([slot(0x50, 30000), slot(0x57, 90)])[0]),
                             (0, config_beats([slot(0x18, 40), slot(0x19, 30)])[0]),
                             (1, config_beats([slot(0x59, 300)])[0])]

    # Late tlast: beat 0 stands, the counted last beat and the beats after it are lost
    parts["late config"] = [header(model.TYPE_CONFIG, 2),
                            (0, config_beats([slot(0x55, 60), slot(0x52, 900)])[0]),
                            (0, config_beats([slot(0x58, 20)])[0]), header(model.TYPE_CONFIG, 1),
                            (1, config_beats([slot(0x5A, 700)])[0])]

    parts["count 0"] = [header(model.TYPE_CONFIG, 0, tlast=True)]
    parts["config after count 0"] = config_packet([slot(0x50, 38000)])
    parts["histogram header alone"] = [header(model.TYPE_HISTOGRAM, 1024, tlast=True)]
    parts["config after histogram header"] = config_packet([slot(0x55, 20)])
    parts["config header alone"] = [header(model.TYPE_CONFIG, 1, tlast=True)]
    parts["config after config header"] = config_packet([slot(0x5C, 100), slot(0x53, 48)])
    parts["frame 2"] = histogram_frame(scene(rng, moon_column=43))

    first = base.copy()
    first.write(0x52, 1600)
    second = first.copy()
    for address, data in ((0x50, 30000), (0x57, 90), (0x18, 40), (0x19, 30), (0x55, 60), (0x52, 900),
                          (0x50, 38000), (0x55, 20), (0x5C, 100), (0x53, 48)):
        second.write(address, data)
    return parts, first, second


def build_malformed(rng):
    parts, _, _ = malformed_parts(rng)
    return [beat for part in parts.values() for beat in part]


def check_malformed(optimizer, beats):
    require(outcomes(optimizer) == MALFORMED_OUTCOMES, f"packet outcomes {outcomes(optimizer)}")
    require_frames(optimizer, [1, 1])
    parts, first, second = malformed_parts(np.random.default_rng(CASES["malformed"][2]))
    require(optimizer.frames[0].config == first, "the first frame's configuration is not the expected one")
    require(optimizer.frames[1].config == second, "the second frame's configuration is not the expected one")
    for frame in optimizer.frames:
        require_varied(frame, "frame")

    # Show that each frame behind a bad header would stream with a legal one
    for name in MALFORMED_FRAMES:
        legal = dict(parts)
        legal[name] = [header(model.TYPE_HISTOGRAM, model.HISTOGRAM_BEATS)] + parts[name][1:]
        alternative = simulate([beat for part in legal.values() for beat in part])
        require(len(alternative.frames) == 3, f"{name} is not a whole frame behind its header")

    # Show that every write that stands changes the streams
    for name in MALFORMED_VISIBLE:
        without = dict(parts)
        if name == "late config":
            without[name] = list(without[name])
            without[name][1] = (0, config_beats([slot(model.ADDRESS_NONE, 0)])[0])
        else:
            del without[name]
        alternative = simulate([beat for part in without.values() for beat in part])
        require(len(alternative.frames) == 2, f"without {name} the stream does not give two frames")
        require(any((old.levels != new.levels).any() or (old.gain != new.gain).any()
                    for old, new in zip(optimizer.frames, alternative.frames)),
                f"the writes of {name} do not show in the streams")


def build_iterations(rng):
    config = scene_config()
    names = [name for name in config.values() if name != "iterations"]
    beats = config_packet(register_slots(config, names, rng=rng) + [slot(0x5D, 0)])
    beats += histogram_frame(scene(rng))
    beats += config_packet([slot(0x5D, 15)])
    beats += histogram_frame(scene(rng, moon_column=45))
    return beats


def check_iterations(optimizer, beats):
    require_frames(optimizer, [1, 12])
    for frame, data in zip(optimizer.frames, (0, 15)):
        writes = optimizer.packets[frame.packet - 1].writes
        require((model.ADDRESSES["iterations"], data) in writes, f"iterations is not written as {data}")
    for frame in optimizer.frames:
        require_last_update_visible(frame, "frame")
    first = optimizer.frames[0]
    more = first.config.copy()
    more.iterations = 2
    require_config_visible(optimizer, 0, more, "one iteration against two")


def extremes_configs():
    identity = dict(mu=0, b0=1024, b1=0, a1=0)
    boundary_kernel = np.zeros((7, 7), dtype=int)
    boundary_kernel[3, 3], boundary_kernel[3, 6], boundary_kernel[6, 3] = 15, 1, 1

    # A neutral zone between a block at +32767 and one at -32768 gathers exactly -4,
    # so the streamed level shows both limits of the error sum
    row_kernel = np.zeros((7, 7), dtype=int)
    row_kernel[3, 2:5] = 4
    driving = dict(weight=row_kernel, bin_code=[0, 0, 0, 0, 1, 2, 255, 255], target=65535, dark_bin=4,
                   halo_floor=0, alpha=1, clip_shift=8, beta=255, halo_shift=0, mu=255, step_shift=8)
    return [
        # BL of 2176 inside, 2048 on the last rows and columns (2048 T = 8191 BL) and 1920 in the corner
        scene_config(weight=boundary_kernel, target=8191, level_init=512, iterations=1, **identity),
        # Drive levels to both clamps through saturated clip energy and halo
        scene_config(iterations=1, b0=1024, b1=0, a1=0, **driving),
        # The filter now overshoots both limits
        scene_config(iterations=2, b0=2047, b1=-1024, a1=0, **driving),
        # Saturated backlight with a zero target, and the most negative coefficients
        scene_config(weight=np.full(49, 255), target=0, iterations=1, mu=0, b0=1024, b1=-2048, a1=-2048),
    ]


def extremes_histograms(rng, bright_left):
    """Bright blocks on one side, empty ones on the other and a random mix between."""
    histograms = np.zeros((model.ZONE_ROWS, model.ZONE_COLUMNS, model.BINS), dtype=np.int64)
    bright = slice(0, 21) if bright_left else slice(43, 64)
    histograms[:, bright, :] = 255
    middle = histograms[:, 21:43, :]
    kind = rng.integers(0, 4, middle.shape[:2])
    counts = rng.integers(0, 6, middle.shape)
    middle[kind == 0, :4] = counts[kind == 0, :4]
    middle[kind == 1, 4:6] = counts[kind == 1, 4:6] + 1
    middle[kind == 2, 6:] = counts[kind == 2, 6:]
    middle[kind == 3, 6:] = 255
    return histograms


def build_extremes(rng):
    beats = []
    for number, config in enumerate(extremes_configs()):
        beats += config_packet(register_slots(config))
        beats += histogram_frame(extremes_histograms(rng, bright_left=number < 2))
    return beats


def check_extremes(optimizer, beats):
    require_frames(optimizer, [1, 1, 2, 1])
    frames = optimizer.frames
    gains = [detail for frame in frames for detail in passes_of(frame, "gain")]
    updates = [detail for frame in frames for detail in passes_of(frame, "update")]

    # Streamed field
    backlight = np.concatenate([frame.backlight.ravel() for frame in frames])
    gain = np.concatenate([frame.gain.ravel() for frame in frames])
    targets = np.concatenate([np.full(model.ZONES, frame.config.target) for frame in frames])
    require(((backlight == 0) & (gain == 4095)).any(), "no streamed block with BL = 0")
    capped = (backlight > 0) & (2048 * targets >= 8191 * backlight)
    require((capped & (gain == 4095)).any(), "no streamed gain capped at 4095")
    require(((2048 * targets == 8191 * backlight) & (backlight > 0)).any(), "no streamed block exactly on the cap boundary")
    require((~capped & (backlight > 0) & (gain < 4095) & (gain > 0)).any(), "no streamed gain from the divider")
    require((gain == 0).any(), "no streamed gain of 0")
    require(any((frame.passes[-1][1]["acc"] >> 2 > model.BACKLIGHT_MAX).any() for frame in frames),
            "no streamed backlight saturated")

    # Gain passes
    require(any((detail["energy_raw"] > model.ENERGY_MAX).any() for detail in gains), "E never saturates")
    require(any((detail["energy"] == model.ENERGY_MAX).any() for detail in gains), "E never at 2^24 - 1")
    require(any((detail["error_raw"] > model.ERROR_MAX).any() for detail in gains), "e never above 32767")
    require(any((detail["error_raw"] < model.ERROR_MIN).any() for detail in gains), "e never below -32768")

    # Update passes
    for key, label in (("step_raw", "step"), ("filter_raw", "filter")):
        require(any((detail[key] < 0).any() for detail in updates), f"the {label} never clamps at 0")
        require(any((detail[key] > model.LEVEL_MAX).any() for detail in updates), f"the {label} never clamps at 1023")
    levels = np.concatenate([frame.levels.ravel() for frame in frames])
    require((levels == 0).any() and (levels == 1023).any(), "streamed levels miss 0 or 1023")
    require(((levels > 0) & (levels < 1023)).any(), "no streamed level between the limits")

    # Error sums one step inside either limit must change the streamed levels
    for limit, inside in ((model.ERROR_MAX, model.ERROR_MAX - 1), (model.ERROR_MIN, model.ERROR_MIN + 1)):
        require(any(error_limit_visible(frame, limit, inside) for frame in frames),
                f"an error sum of {limit} does not show in the streamed levels")
    require(frames[3].config.b1 == -2048 and frames[3].config.a1 == -2048, "no coefficient of -2048")
    require_last_update_visible(frames[3], "frame with coefficients of -2048")


def error_limit_visible(frame, limit, inside):
    """Whether the frame's levels change when its last gain pass gives inside instead of limit."""
    gain, update = passes_of(frame, "gain")[-1], passes_of(frame, "update")[-1]
    if not (gain["error"] == limit).any():
        return False
    errors = np.where(gain["error"] == limit, inside, gain["error"])
    levels, _ = model.update_pass(update["level_in"], update["history_in"], errors, frame.config)
    return bool((levels != frame.levels).any())


def build_short(rng):
    histograms = random_histograms(rng)
    beats = config_packet(register_slots(random_config(rng, histograms), rng=rng), filler=random_filler(rng))
    beats += histogram_frame(histograms, filler=random_filler(rng))
    return beats


def check_short(optimizer, beats):
    require_frames(optimizer, [1])
    require_varied(optimizer.frames[0], "frame")


def build_random(rng):
    beats = []
    levels = None
    for _ in range(2):
        histograms = random_histograms(rng)
        slots = register_slots(random_config(rng, histograms, levels), rng=rng)
        order = rng.permutation(len(slots))
        beats += config_packet([slots[index] for index in order], filler=random_filler(rng))
        beats += histogram_frame(histograms, filler=random_filler(rng))
        levels = simulate(beats).frames[-1].levels
    return beats


def check_random(optimizer, beats):
    require_frames(optimizer, [1, 1])
    for frame in optimizer.frames:
        require_varied(frame, "frame")
    require(all(packet.writes for packet in optimizer.packets if packet.type == model.TYPE_CONFIG), "a packet writes nothing")
    require_streams_differ(optimizer)


# Lane count of the built block. The kernel case is checked against its step schedule.
BUILT_LANES = 6
KERNELS_LEVEL_INIT = 40


def step_blocks(lanes):
    """First and last block of each step of a row, found greedily as the block's schedule does."""
    steps = []
    first = 0
    while first < model.ZONE_COLUMNS:
        base_word = (first - 3) // 8
        last = min(first + lanes - 1, 8 * base_word + 12, model.ZONE_COLUMNS - 1)
        steps.append((first, last))
        first = last + 1
    return steps


def lane_columns(lanes):
    """Columns of the blocks that each lane computes."""
    columns = [[] for _ in range(lanes)]
    for first, last in step_blocks(lanes):
        for lane in range(last - first + 1):
            columns[lane].append(first + lane)
    return columns


def shifted(values, dy, dx):
    """values[r + dy][c + dx] at [r][c], with zeros off the grid."""
    reach = model.KERNEL_REACH
    padded = np.zeros((model.ZONE_ROWS + 2 * reach, model.ZONE_COLUMNS + 2 * reach), dtype=np.int64)
    padded[reach:-reach, reach:-reach] = values
    return padded[reach + dy:reach + dy + model.ZONE_ROWS, reach + dx:reach + dx + model.ZONE_COLUMNS]


def hidden_weight_bits(frames):
    """Weight bits that are set in no frame where clearing them changes the streamed backlight."""
    shown = set()
    for frame in frames:
        closing = frame.passes[-1][1]
        for address, weight in enumerate(frame.config.weight):
            plane = shifted(frame.levels, address // 7 - 3, address % 7 - 3)
            for bit in range(8):
                if weight >> bit & 1:
                    backlight = np.minimum((closing["acc"] - (plane << bit)) >> 2, model.BACKLIGHT_MAX)
                    if (backlight != closing["backlight"]).any():
                        shown.add((address, bit))
    return [(address, bit) for address in range(49) for bit in range(8) if (address, bit) not in shown]


def hidden_negative_products(frames, lanes):
    """Lane, tap and weight bit for which no update pass multiplies a negative error sum.

    A product row of a lane carries 2^(15 + bit) more when the sign of a negative error sum
    is lost. The row counts only if raising the zone's gather by that much changes its level.
    """
    columns = lane_columns(lanes)
    shown = set()
    for frame in frames:
        config = frame.config
        kernel = config.kernel()
        for position, (name, update) in enumerate(frame.passes):
            if not name.startswith("update"):
                continue
            errors = frame.passes[position - 1][1]["error"]
            for tap in range(7):
                dx = tap - 3
                for bit in range(8):
                    rows = np.zeros((model.ZONE_ROWS, model.ZONE_COLUMNS), dtype=np.int64)
                    for dy in range(-3, 4):
                        if kernel[3 - dy, 3 - dx] >> bit & 1:
                            rows += shifted(errors, dy, dx) < 0
                    raised = update["gather"] + (rows << (15 + bit))
                    step_raw = update["level_in"] + ((config.mu * raised) >> config.step_shift)
                    x = np.clip(step_raw, 0, model.LEVEL_MAX)
                    y = np.clip((config.b0 * x + config.b1 * update["history_in"] - config.a1 * update["level_in"]
                                 + 512) >> 10, 0, model.LEVEL_MAX)
                    changed = (rows > 0) & (y != update["y"])
                    for lane in range(lanes):
                        if changed[:, columns[lane]].any():
                            shown.add((lane, tap, bit))
    return [(lane, tap, bit) for lane in range(lanes) for tap in range(7) for bit in range(8)
            if (lane, tap, bit) not in shown]


def build_kernels(rng):
    weight = rng.integers(0, 256, 49)
    levels = np.full((model.ZONE_ROWS, model.ZONE_COLUMNS), KERNELS_LEVEL_INIT)
    beats = []
    for kernel in (weight, 255 - weight):
        histograms = random_histograms(rng)
        config = random_config(rng, histograms, levels, weight=kernel)
        config.level_init = KERNELS_LEVEL_INIT
        beats += config_packet(register_slots(config, rng=rng))
        beats += histogram_frame(histograms)
        levels = simulate(beats).frames[-1].levels
    return beats


def check_kernels(optimizer, beats):
    require_frames(optimizer, [1, 1])
    first, second = optimizer.frames
    require(all(a + b == 255 for a, b in zip(first.config.weight, second.config.weight)),
            "the second kernel is not the complement of the first")
    require(first.initialized and (first.start_levels == KERNELS_LEVEL_INIT).all(),
            f"the first frame does not start from level {KERNELS_LEVEL_INIT}")
    errors = np.concatenate([detail["error"].ravel() for frame in optimizer.frames for detail in passes_of(frame, "gain")])
    require((errors < 0).any() and (errors > 0).any(), "error sums of one sign only")
    hidden = hidden_weight_bits(optimizer.frames)
    require(not hidden, f"weight bits (address, bit) {hidden} never show in the streamed backlight")
    hidden = hidden_negative_products(optimizer.frames, BUILT_LANES)
    require(not hidden, f"at {BUILT_LANES} lanes, (lane, tap, bit) {hidden} never multiply a negative error sum"
                        " that shows in the levels")
    require_streams_differ(optimizer)


CASES = {
    "workload": (build_workload, check_workload, 101),
    "backpressure": (build_backpressure, check_backpressure, 102),
    "config_change": (build_config_change, check_config_change, 103),
    "config_first": (build_config_first, check_config_first, 104),
    "malformed": (build_malformed, check_malformed, 105),
    "iterations": (build_iterations, check_iterations, 106),
    "extremes": (build_extremes, check_extremes, 107),
    "short": (build_short, check_short, 108),
    "random": (build_random, check_random, 109),
    "kernels": (build_kernels, check_kernels, 110),
}


# Files

def write_hex(path, lines):
    path.write_text("\n".join([model.HEX_TITLE] + lines) + "\n")


def write_case(directory, beats, level_out, field_out):
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "stimulus.hex", [f"{tlast << 128 | data:033x}" for tlast, data in beats])
    write_hex(directory / "expected_level.hex", [f"{tlast << 64 | data:017x}" for tlast, data in level_out])
    write_hex(directory / "expected_field.hex", [f"{tlast << 64 | data:017x}" for tlast, data in field_out])
    write_hex(directory / "counts.hex", [f"{len(beats):08x}", f"{len(level_out):08x}", f"{len(field_out):08x}"])


def make_case(name, out_dir):
    build, check, seed = CASES[name]
    beats = build(np.random.default_rng(seed))
    started = time.perf_counter()
    optimizer = ZoneOptimizer(trace=True)
    level_out, field_out = optimizer.run(beats)
    elapsed = time.perf_counter() - started
    check(optimizer, beats)
    require(len(level_out) == model.LEVEL_BEATS * len(optimizer.frames), "level beats do not match the frames")
    require(len(field_out) == model.FIELD_BEATS * len(optimizer.frames), "field beats do not match the frames")
    write_case(out_dir / name, beats, level_out, field_out)
    return len(beats), len(level_out), len(field_out), len(optimizer.frames), elapsed


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help=f"output folder (default {CASES_DIR})")
    parser.add_argument("cases", nargs="*", metavar="CASE", help=f"cases to write (default all): {', '.join(CASES)}")
    options = parser.parse_args(arguments)
    names = options.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    for name in names:
        print(f"{name}: building", flush=True)
        try:
            stimulus, levels, fields, frames, elapsed = make_case(name, options.out)
        except CaseError as error:
            print(f"{name}: FAILED: {error}", flush=True)
            return 1
        print(f"{name}: {frames} frames, {stimulus} input beats, {levels} level beats, {fields} field beats,"
              f" model {elapsed:.2f} s", flush=True)
    total = sum(path.stat().st_size for path in options.out.rglob("*.hex"))
    print(f"cases total {total / 1e6:.2f} MB", flush=True)
    if total > SIZE_LIMIT:
        print(f"FAILED: the cases exceed {SIZE_LIMIT / 1e6:.1f} MB")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
