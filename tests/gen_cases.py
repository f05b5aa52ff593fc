import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import eq_model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
BEAT_SLOTS = 32
INFO_WORDS = 16
NO_SAMPLE = 1024
HEADER = "// tests/gen_cases.py wrote this file"


def q15(value):
    return max(-32768, min(32767, int(round(value * 32768))))


def q16(value):
    return max(0, min(65535, int(round(value * 65536))))


def gain(magnitude, angle=0.0):
    return q15(magnitude * math.cos(angle)), q15(magnitude * math.sin(angle))


# a list ends at its tlast or at its ninth beat, whichever comes first; one still in progress when its
# source stops is ended by the block before sample 0, malformed
def split_lists(beats):
    lists, current = [], []
    for word, last in beats:
        current.append((word, last))
        if last or len(current) == 9:
            lists.append(current)
            current = []
    if current:
        lists.append(current)
    return lists


def well_formed(words_and_lasts):
    count = (words_and_lasts[0][0] >> 16) & 0xF
    return count <= 8 and len(words_and_lasts) == count + 1 and words_and_lasts[-1][1]


# counters of one window, and the list the frame is solved with
def window_result(beats):
    lists = split_lists(beats)
    formed = [well_formed(words) for words in lists]
    malformed = formed.count(False)
    replaced = sum(1 for index in range(len(lists) - 1) if formed[index])
    if lists and formed[-1]:
        return 0, replaced, malformed, [word for word, _ in lists[-1]]
    return 1, replaced, malformed, None


class Frame:
    def __init__(self, s2, paths, samples):
        self.s2 = s2
        self.paths = paths
        self.samples = samples
        self.lists = [(pack(s2, paths), None)]
        self.extra_tlast = NO_SAMPLE
        self.drop_tlast = 0
        self.hold_beats = 0
        self.expect_missing = False

    def beats(self):
        out = []
        for words, last_at in self.lists:
            end = len(words) - 1 if last_at is None else last_at
            out += [(word, index == end) for index, word in enumerate(words[:end + 1])]
        return out


def pack(s2, paths):
    return eq_model.pack_path_list(s2, paths)


def with_reserved(beats, rng):
    # reserved bits are ignored, so set some of them
    header = beats[0] | (int(rng.integers(1, 1 << 44)) << 20)
    rest = [b | (int(rng.integers(1, 1 << 13)) << 51) for b in beats[1:]]
    return [header] + rest


# symbols at 0.5 a part, through the channel, with noise of variance s2
def channel_samples(s2, paths, rng, headroom=0.9):
    path_list = {"s2": s2, "paths": paths}
    blocks = []
    for k in range(4):
        H = eq_model.channel_matrix(path_list, k)
        x = ((rng.integers(0, 2, 256) * 2 - 1) + 1j * (rng.integers(0, 2, 256) * 2 - 1)) / 2
        noise = (rng.standard_normal(256) + 1j * rng.standard_normal(256)) * math.sqrt(s2 / 2 / 65536)
        blocks.append(H @ x + noise)
    y = np.concatenate(blocks)
    peak = max(np.abs(y.real).max(), np.abs(y.imag).max(), 1e-9)
    y *= min(1.0, headroom / peak)
    return [(q15(v.real), q15(v.imag)) for v in y]


def noise_samples(rng, scale=0.5):
    re = rng.uniform(-scale, scale, 1024)
    im = rng.uniform(-scale, scale, 1024)
    return [(q15(a), q15(b)) for a, b in zip(re, im)]


# one dominant path and weaker echoes
def well_conditioned(rng):
    count = int(rng.integers(1, 9))
    paths = [(*gain(rng.uniform(0.6, 0.8), rng.uniform(0, 2 * math.pi)),
              int(rng.integers(0, 1024)), 0)]
    for _ in range(count - 1):
        paths.append((*gain(rng.uniform(0.02, 0.15), rng.uniform(0, 2 * math.pi)),
                      int(rng.integers(0, 65536)), int(rng.integers(1, 8))))
    s2 = q16(rng.uniform(0.005, 0.02))
    return well_formed_frame(s2, paths, rng)


def well_formed_frame(s2, paths, rng):
    return Frame(s2, paths, channel_samples(s2, paths, rng))


def random_channel(rng, count):
    magnitude = rng.rayleigh(1.0, count)
    if count:
        magnitude *= rng.uniform(0.3, 1.6) / magnitude.sum()
    paths = [(*gain(min(m, 0.999), rng.uniform(0, 2 * math.pi)), int(rng.integers(0, 65536)),
              int(rng.integers(0, 8))) for m in magnitude]
    s2 = q16(10 ** rng.uniform(-4, -0.5))
    frame = Frame(s2, paths, channel_samples(s2, paths, rng) if paths else noise_samples(rng))
    if rng.integers(0, 2):
        frame.lists = [(with_reserved(pack(s2, paths), rng), None)]
    return frame


def solve(frame):
    missing, replaced, malformed, words = window_result(frame.beats())
    assert bool(missing) == frame.expect_missing
    path_list = eq_model.parse_path_list(words) if words else None
    return eq_model.solve_frame(path_list, frame.samples), (missing, replaced, malformed)


def write_case(name, frames, counts):
    samples, symbols, beats, info = [], [], [], []
    for frame, stated in zip(frames, counts):
        result, (missing, replaced, malformed) = solve(frame)
        framing = int(frame.extra_tlast != NO_SAMPLE) | frame.drop_tlast
        assert stated is None or stated == (missing, replaced, malformed, framing), (name, stated)
        samples += [eq_model.pack_word(v) for v in frame.samples]
        symbols += [eq_model.pack_word(v) for v in result["symbols"]]
        frame_beats = frame.beats()
        assert len(frame_beats) <= BEAT_SLOTS
        beats += [(int(last) << 64) | word for word, last in frame_beats]
        beats += [0] * (BEAT_SLOTS - len(frame_beats))
        saturated = sum(int(bool(s)) << k for k, s in enumerate(result["saturated"]))
        words = [len(frame_beats), frame.extra_tlast, frame.drop_tlast, frame.hold_beats,
                 missing, replaced, malformed, framing] + list(result["clamps"]) + [saturated]
        info += words + [0] * (INFO_WORDS - len(words))
        frame.result = result

    def dump(suffix, values, digits):
        with open(os.path.join(CASES, f"{name}_{suffix}.hex"), "w") as f:
            f.write(HEADER + "\n")
            f.writelines(f"{v:0{digits}x}\n" for v in values)

    dump("samples", samples, 8)
    dump("symbols", symbols, 8)
    dump("beats", beats, 17)
    dump("info", info, 8)
    clamps = [sum(f.result["clamps"][k] for f in frames) for k in range(4)]
    print(f"{name:10} {len(frames)} frames, clamps {clamps}, saturated "
          f"{[f.result['saturated'] for f in frames if any(f.result['saturated'])]}")
    return frames


def plain(frames):
    return [(0, 0, 0, 0)] * len(frames)


# P = 9 sent as ten beats: nine beats end the first list, the tenth is a list of its own
def ninth_beat_frame(rng, tenth_count):
    frame = well_conditioned(rng)
    paths = (frame.paths * 9)[:9]
    gain_re, gain_im, step, delay = paths[8]
    paths[8] = (gain_re, (gain_im & ~0xF) | tenth_count, step, delay)
    nine = pack(frame.s2, paths)
    assert (nine[0] >> 16) & 0xF == 9 and (nine[9] >> 16) & 0xF == tenth_count
    frame.lists = [(nine, None)]
    frame.expect_missing = tenth_count != 0
    return frame


def check_clean(frames):
    for frame in frames:
        assert not any(frame.result["clamps"])
        assert any(s != (0, 0) for s in frame.result["symbols"])


def workload(rng):
    return [well_conditioned(rng) for _ in range(4)]


def lists(rng):
    frames = [well_conditioned(rng) for _ in range(7)]
    counts = []

    # good list, paused after its header so that sample 0 waits for it
    frames[0].lists = [(with_reserved(pack(frames[0].s2, frames[0].paths), rng), None)]
    frames[0].hold_beats = 1
    counts.append((0, 0, 0, 0))

    # good list, then one whose tlast is late and which pauses: the good one is replaced and the
    # late one is malformed
    late = pack(frames[1].s2, frames[1].paths[:2])
    late.append(late[-1] ^ 0x1234)
    frames[1].lists = [(pack(frames[1].s2, frames[1].paths), None), (late, None)]
    frames[1].hold_beats = len(frames[1].paths) + 2
    frames[1].expect_missing = True
    counts.append((1, 1, 1, 0))

    # tlast early, then a good list
    early = pack(frames[2].s2, (frames[2].paths + [(100, 200, 300, 1)] * 3)[:3])
    frames[2].lists = [(early, len(early) - 2), (pack(frames[2].s2, frames[2].paths), None)]
    counts.append((0, 0, 1, 0))

    # no list
    frames[3].lists = []
    frames[3].expect_missing = True
    counts.append((1, 0, 0, 0))

    # two good lists, the second wins
    decoy = well_conditioned(rng)
    frames[4].lists = [(pack(decoy.s2, decoy.paths), None), (pack(frames[4].s2, frames[4].paths), None)]
    counts.append((0, 1, 0, 0))

    # P = 9 with tlast on beat 9, the tenth beat a malformed list of one beat
    frames[5] = ninth_beat_frame(rng, 3)
    counts.append((1, 0, 2, 0))

    # the same with a tenth beat that reads as a well-formed header with P = 0
    frames.insert(6, ninth_beat_frame(rng, 0))
    counts.append((0, 0, 1, 0))

    # a header alone, P = 0 with tlast, closes its list; the good list after it replaces it
    frames[7].lists = [(pack(frames[7].s2, []), None), (pack(frames[7].s2, frames[7].paths), None)]
    counts.append((0, 1, 0, 0))
    return frames, counts


def channels(rng):
    frames = []
    frames.append(well_formed_frame(q16(0.02), [(*gain(0.7), 0, 0)], rng))
    frames.append(well_formed_frame(q16(0.01), [(*gain(0.45, a), 0, 0) for a in (0.0, 0.05, -0.04)], rng))
    frames.append(well_formed_frame(q16(0.01), [(32767, 0, 0, 3)] * 8, rng))

    # two equal paths drifting apart by one turn a frame cancel near the middle
    paths = [(*gain(0.5), 0, 2), (*gain(0.5), 64, 2)]
    frames.append(Frame(0, paths, noise_samples(rng, 0.3)))

    frames.append(well_formed_frame(q16(0.01), [(*gain(0.354), 0, d) for d in range(8)], rng))
    return frames


# one strong path and every sample near full scale, for the headroom of z and w
def headroom():
    frames = []
    for sample in ((0.9, 0.0), (0.9, 0.9)):
        frames.append(Frame(q16(0.05), [(*gain(0.99), 0, 0)], [(q15(sample[0]), q15(sample[1]))] * 1024))

    # a path of 0.5 holds sg and sb at 0 while six weaker paths in phase add to every z sum, so the
    # sums before delay 7 pass 16 bits at the band scale, though z itself is rounded 2 bits further
    paths = [(*gain(0.5), 0, 0)] + [(*gain(0.18), 0, d) for d in range(1, 7)]
    path_list = {"s2": q16(0.02), "paths": paths}
    samples = []
    for k in range(4):
        y = eq_model.channel_matrix(path_list, k) @ np.full(256, 0.5 + 0.5j)
        samples += [(q15(v.real), q15(v.imag)) for v in y]
    frames.append(Frame(q16(0.02), paths, samples))
    return frames


# the largest part of a z sum before its last delay, rounded at the band scale
def partial_z_peak(frame):
    path_list = {"s2": frame.s2, "paths": frame.paths}
    sb = eq_model.frame_scales(path_list)[1]
    peak = 0
    for k in range(4):
        h = eq_model.taps(path_list, k)
        y = frame.samples[256 * k:256 * (k + 1)]
        for a in range(256):
            re = im = 0
            for d in range(min(7, 256 - a)):
                (hr, hi), (yr, yi) = h[a + d][d], y[a + d]
                re += hr * yr + hi * yi
                im += hr * yi - hi * yr
                peak = max(peak, abs(eq_model.rnd(re, 15 + sb)), abs(eq_model.rnd(im, 15 + sb)))
    return peak


def random_frames(rng):
    return [random_channel(rng, count) for count in (3, 8, 0, 1, 5, 8)]


# stream cases: one source stream with misplaced tlast or a core reset in it, cut into frames
# by the rule of the interface, with each source frame's list offered after its sample 768
# or its tlast, whichever comes first
STREAM_TLAST = 1 << 32
STREAM_OFFER = 1 << 33
STREAM_RESET = 1 << 34
STREAM_END = 1 << 35
STREAM_PAUSE = 1 << 36
LIST_OFFER_AFTER = 768


def source_entries(index, frame, plan, pause):
    words = [eq_model.pack_word(v) for v in frame.samples]
    kind, where = plan
    if kind == "lost":
        words = words[:where] + words[where + 1:]
    elif kind == "short":
        words = words[:where]
    elif kind == "long":
        words = words + words[:where]
    last = len(words) - 1
    entries = []
    for n, word in enumerate(words):
        flags = 0
        if n == last and kind != "untagged":
            flags |= STREAM_TLAST
        if n == min(LIST_OFFER_AFTER, last):
            flags |= STREAM_OFFER
        if kind == "reset" and n == where:
            flags |= STREAM_RESET
        if n == pause:
            flags |= STREAM_PAUSE
        entries.append((index, n, word | flags))
    return entries


def stream_case(name, rng, plans, pauses=None):
    sources = [well_conditioned(rng) for _ in plans]
    entries = []
    for index, (frame, plan) in enumerate(zip(sources, plans)):
        entries += source_entries(index, frame, plan, (pauses or {}).get(index))

    framer = eq_model.SampleFramer()
    offered = [0]
    window = []
    blocks = []
    current = None
    for index, n, entry in entries:
        if entry & STREAM_RESET:
            framer = eq_model.SampleFramer()
            window = []
            current = None
        if offered and framer.window_open():
            window += offered
            offered = []
        if not framer.discarding and not framer.samples:
            current = {"source": index, "start": n, "lists": window, "frame": None}
            blocks.append(current)
            window = []
        frame = framer.push(entry & 0xFFFFFFFF, bool(entry & STREAM_TLAST))
        if frame:
            current["frame"] = frame
        if entry & STREAM_OFFER and index + 1 < len(sources):
            offered.append(index + 1)
        if offered and framer.window_open():
            window += offered
            offered = []

    samples, symbols, info = [], [], []
    for block in blocks:
        beats = []
        for index in block["lists"]:
            beats += sources[index].beats()
        missing, replaced, malformed, words = window_result(beats)
        path_list = eq_model.parse_path_list(words) if words else None
        frame = block["frame"]
        data = frame["samples"] if frame else [0] * eq_model.FRAME
        result = eq_model.solve_frame(path_list, data)
        framing = int(bool(frame and frame["flagged"]))
        clean = frame and not framing and block["start"] == 0 and block["lists"][-1:] == [block["source"]]
        if clean:
            assert data == [eq_model.pack_word(v) for v in sources[block["source"]].samples]
            assert result["symbols"] == solve(sources[block["source"]])[0]["symbols"]
        block["clean"] = bool(clean)
        block["result"] = result
        samples += data
        symbols += [eq_model.pack_word(v) for v in result["symbols"]]
        saturated = sum(int(bool(v)) << k for k, v in enumerate(result["saturated"]))
        words = [0, 0, 0, 0, missing, replaced, malformed, framing] + list(result["clamps"]) + [saturated]
        info += words + [0] * (INFO_WORDS - len(words))

    beats = []
    for frame in sources:
        frame_beats = frame.beats()
        beats += [(int(last) << 64) | word for word, last in frame_beats]
        beats += [0] * (BEAT_SLOTS - len(frame_beats))

    def dump(suffix, values, digits):
        with open(os.path.join(CASES, f"{name}_{suffix}.hex"), "w") as f:
            f.write(HEADER + "\n")
            f.writelines(f"{v:0{digits}x}\n" for v in values)

    dump("stream", [entry for _, _, entry in entries] + [STREAM_END | len(sources)], 10)
    dump("samples", samples, 8)
    dump("symbols", symbols, 8)
    dump("beats", beats, 17)
    dump("info", info, 8)
    summary = [("clean" if b["clean"] else f"s{b['source']}@{b['start']}")
               + ("+F" if b["frame"] and b["frame"]["flagged"] else "") for b in blocks]
    print(f"{name:10} {len(entries)} samples, {len(blocks)} frames: {' '.join(summary)}")
    return blocks


def framing(rng):
    plans = [("untagged", 0), ("clean", 0), ("clean", 0), ("clean", 0), ("short", 700), ("clean", 0),
             ("clean", 0), ("lost", 500), ("clean", 0), ("clean", 0), ("long", 6), ("clean", 0),
             ("clean", 0)]
    # a pause before subblock 3 of source frame 0 leaves partition 3 behind the others, so the fill
    # after the early tlast of frame 4 reaches its subblock 3 before that partition has a free bank
    blocks = stream_case("framing", rng, plans, {0: 768})
    flagged = [b["source"] for b in blocks if b["frame"]["flagged"]]
    assert flagged == [0, 4, 7, 10], flagged
    assert [b["source"] for b in blocks if b["clean"]] == [2, 3, 5, 6, 8, 9, 11, 12]

    # the list of frame 2 is taken while frame 1 is discarded and replaces that of frame 1
    assert blocks[1]["source"] == 2 and blocks[1]["lists"] == [1, 2]


def realign(rng):
    plans = [("reset", 400), ("clean", 0), ("clean", 0), ("reset", 900), ("clean", 0), ("clean", 0),
             ("clean", 0)]
    blocks = stream_case("realign", rng, plans)
    assert [b["clean"] for b in blocks] == [False, False, True, True, False, False, False, True, True]
    for b in (blocks[1], blocks[5], blocks[6]):
        assert all(v == (0, 0) for v in b["result"]["symbols"])
    assert blocks[1]["frame"]["received"] == 624 and blocks[5]["frame"]["received"] == 124


def main():
    global CASES
    if len(sys.argv) > 1:
        CASES = sys.argv[1]
    os.makedirs(CASES, exist_ok=True)

    frames = write_case("workload", workload(np.random.default_rng(11)), plain(range(4)))
    check_clean(frames)
    frames = write_case("stalls", workload(np.random.default_rng(12))[:3], plain(range(3)))
    check_clean(frames)

    frames, counts = lists(np.random.default_rng(13))
    write_case("lists", frames, counts)
    for frame in frames:
        zero = all(s == (0, 0) for s in frame.result["symbols"])
        words = window_result(frame.beats())[3]
        assert zero == (words is None or (words[0] >> 16) & 0xF == 0)

    frames = write_case("channels", channels(np.random.default_rng(14)), plain(range(5)))
    assert any(frames[3].result["clamps"]) and any(frames[3].result["saturated"])
    assert not any(frames[4].result["saturated"])

    frames = write_case("headroom", headroom(), plain(range(3)))
    assert not any(any(frame.result["saturated"]) or any(frame.result["clamps"]) for frame in frames)
    assert partial_z_peak(frames[2]) > 32767

    # the first frame of the reset case replaces a list, so that a counter is set early
    rng = np.random.default_rng(15)
    frames = [well_conditioned(rng) for _ in range(5)]
    decoy = well_conditioned(rng)
    frames[0].lists = [(pack(decoy.s2, decoy.paths), None), (pack(frames[0].s2, frames[0].paths), None)]
    check_clean(write_case("resets", frames, [(0, 1, 0, 0)] + plain(range(4))))

    for name, seed, count in (("ring", 16, 2), ("tap", 17, 1)):
        rng = np.random.default_rng(seed)
        check_clean(write_case(name, [well_conditioned(rng) for _ in range(count)], plain(range(count))))

    write_case("random", random_frames(np.random.default_rng(18)), plain(range(6)))

    framing(np.random.default_rng(19))
    realign(np.random.default_rng(20))
    return 0


if __name__ == "__main__":
    sys.exit(main())
