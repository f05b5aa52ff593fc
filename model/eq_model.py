import math

import numpy as np

ACC_LIMIT = 1 << 39


def rnd(v, s):
    return (v + (1 << (s - 1))) >> s


class _Saturation:
    __slots__ = ("hit",)

    def __init__(self):
        self.hit = False

    def __call__(self, v):
        if v > 32767:
            self.hit = True
            return 32767
        if v < -32768:
            self.hit = True
            return -32768
        return v


def _signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def pack_word(value):
    re, im = value
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unpack_word(word):
    return _signed16(word), _signed16(word >> 16)


# tables

def _round_sqrt(num, den):
    # round(sqrt(num / den)) with halves away from zero, exact
    return (math.isqrt(4 * num // den) + 1) // 2


def phasor_table():
    return [math.floor(32767 * math.sin(math.pi * j / 512) + 0.5) for j in range(257)]


def rsqrt_tables():
    base = [0] * 65
    for i in range(16, 65):
        base[i] = _round_sqrt(2 ** 28 * 64, i)
    slope = [0] * 64
    for i in range(16, 64):
        slope[i] = base[i] - base[i + 1]
    return base, slope


S = phasor_table()
T, D = rsqrt_tables()


# path list

def pack_path_list(s2, paths):
    beats = [(s2 & 0xFFFF) | ((len(paths) & 0xF) << 16)]
    for gain_re, gain_im, step, delay in paths:
        beats.append((gain_re & 0xFFFF) | ((gain_im & 0xFFFF) << 16)
                     | ((step & 0xFFFF) << 32) | ((delay & 7) << 48))
    return beats


def parse_path_list(beats, tlast=True):
    # tlast is on the last beat given, unless the list ended at its ninth beat or was ended by the
    # block after its source stopped, which leaves it malformed
    if not beats or not tlast:
        return None
    count = (beats[0] >> 16) & 0xF
    if count > 8 or len(beats) != count + 1:
        return None
    paths = [(_signed16(b), _signed16(b >> 16), (b >> 32) & 0xFFFF, (b >> 48) & 7)
             for b in beats[1:]]
    return {"s2": beats[0] & 0xFFFF, "paths": paths}


def _paths(path_list):
    return path_list["paths"] if path_list else []


def _noise(path_list):
    # a missing or malformed list is solved as P = 0 with s2 = 0xFFFF
    return path_list["s2"] if path_list else 0xFFFF


# frame scales

def frame_scales(path_list):
    amplitude = [0] * 8
    for gain_re, gain_im, _, delay in _paths(path_list):
        amplitude[delay] += abs(gain_re) + abs(gain_im)
    sg = max(-4, max(amplitude).bit_length() - 15)
    energy = sum(shift_right(a, sg) ** 2 for a in amplitude) + noise_load(_noise(path_list), sg)
    sb = max(0, energy.bit_length() - 29)
    return sg, sb, sb + min(sg, 0) + 2


def shift_right(value, shift):
    return value >> shift if shift >= 0 else value << -shift


def noise_load(s2, sg):
    return shift_right(s2 << 14, 2 * sg)


# taps

def phasor(theta):
    q = (theta >> 14) & 3
    i = (theta >> 6) & 255
    a, b = S[256 - i], S[i]
    if q == 0:
        return a, b
    if q == 1:
        return -b, a
    if q == 2:
        return -a, -b
    return b, -a


def _taps(path_list, partition_index, sat):
    sg = frame_scales(path_list)[0]
    shift = 15 + sg
    paths = _paths(path_list)
    phase = [(step * 256 * partition_index) & 0xFFFF for _, _, step, _ in paths]
    h = []
    for n in range(256):
        acc = [[0, 0] for _ in range(8)]
        for p, (gain_re, gain_im, step, delay) in enumerate(paths):
            c, s = phasor(phase[p])
            acc[delay][0] += gain_re * c - gain_im * s
            acc[delay][1] += gain_re * s + gain_im * c
            phase[p] = (phase[p] + step) & 0xFFFF
        h.append([(sat(rnd(re, shift)), sat(rnd(im, shift))) for re, im in acc])
    return h


def taps(path_list, partition_index):
    return _taps(path_list, partition_index, _Saturation())


# gram matrix and matched filter

def _gram(h, y, s2, sg, sb, sz, sat):
    band = [[[0, 0] for _ in range(8)] for _ in range(256)]
    z = [[0, 0] for _ in range(256)]
    for n in range(256):
        row = h[n]
        yr, yi = y[n]
        for d1 in range(min(n, 7) + 1):
            ar, ai = row[d1]
            if not (ar or ai):
                continue
            entries = band[n - d1]
            for d2 in range(d1 + 1):
                br, bi = row[d2]
                e = entries[d1 - d2]
                e[0] += ar * br + ai * bi
                e[1] += ar * bi - ai * br
            zz = z[n - d1]
            zz[0] += ar * yr + ai * yi
            zz[1] += ar * yi - ai * yr

    load = noise_load(s2, sg)
    shift = 15 + sb
    B = []
    for entries in band:
        row = [(sat(rnd(entries[0][0] + load, shift)), 0)]
        row += [(sat(rnd(re, shift)), sat(rnd(im, shift))) for re, im in entries[1:]]
        B.append(row)
    shift = 15 + sz
    zs = [(sat(rnd(re, shift)), sat(rnd(im, shift))) for re, im in z]
    return B, zs


def gram(h, y, s2, sg, sb, sz):
    sat = _Saturation()
    B, zs = _gram(h, y, s2, sg, sb, sz, sat)
    return B, zs, sat.hit


# band cholesky

def _rsqrt(p):
    s = 0
    while (p << (2 * s)) < (1 << 28):
        s += 1
    f = (p << (2 * s)) >> 14
    idx, fr = f >> 10, f & 1023
    return T[idx] - ((D[idx] * fr + 512) >> 10), s


def _cholesky(B, sat):
    window = [[[re << 15, im << 15] for re, im in row] for row in B]
    window += [[[0, 0] for _ in range(8)] for _ in range(8)]
    U = []
    clamps = 0
    for j in range(256):
        w = window[j]
        p = w[0][0]
        if p < 1 << 16:
            p = 1 << 16
            clamps += 1
        y, s = _rsqrt(p)
        shift = 14 - s
        row = [(y, s)]
        for re, im in w[1:]:
            assert -ACC_LIMIT <= re < ACC_LIMIT and -ACC_LIMIT <= im < ACC_LIMIT
            vr, vi = sat(rnd(re, 15)), sat(rnd(im, 15))
            row.append((sat(rnd(vr * y, shift)), sat(rnd(vi * y, shift))))

        # trailing update
        for a in range(1, 8):
            ar, ai = row[a]
            if not (ar or ai):
                continue
            target = window[j + a]
            for b in range(a, 8):
                br, bi = row[b]
                e = target[b - a]
                e[0] -= ar * br + ai * bi
                e[1] -= ar * bi - ai * br
        U.append(row)
    return U, clamps


def cholesky(B):
    sat = _Saturation()
    U, clamps = _cholesky(B, sat)
    return U, clamps, sat.hit


# substitution

def _forward(U, zs, sat):
    pending = [[0, 0] for _ in range(264)]
    w = []
    for i in range(256):
        y, s = U[i][0]
        shift = 14 - s
        tr = (zs[i][0] << 15) + pending[i][0]
        ti = (zs[i][1] << 15) + pending[i][1]
        assert -ACC_LIMIT <= tr < ACC_LIMIT and -ACC_LIMIT <= ti < ACC_LIMIT
        wr = sat(rnd(sat(rnd(tr, 15)) * y, shift))
        wi = sat(rnd(sat(rnd(ti, 15)) * y, shift))
        w.append((wr, wi))
        for e in range(1, 8):
            ur, ui = U[i][e]
            f = pending[i + e]
            f[0] -= ur * wr + ui * wi
            f[1] -= ur * wi - ui * wr
    return w


def forward(U, zs):
    sat = _Saturation()
    w = _forward(U, zs, sat)
    return w, sat.hit


def _back(U, w, sat):
    x = [(0, 0)] * 264
    for i in range(255, -1, -1):
        row = U[i]
        y, s = row[0]
        shift = 14 - s
        tr = w[i][0] << 15
        ti = w[i][1] << 15
        for e in range(1, 8):
            ur, ui = row[e]
            xr, xi = x[i + e]
            tr -= ur * xr - ui * xi
            ti -= ur * xi + ui * xr
        assert -ACC_LIMIT <= tr < ACC_LIMIT and -ACC_LIMIT <= ti < ACC_LIMIT
        x[i] = (sat(rnd(sat(rnd(tr, 15)) * y, shift)),
                sat(rnd(sat(rnd(ti, 15)) * y, shift)))
    return x[:256]


def back(U, w):
    sat = _Saturation()
    x = _back(U, w, sat)
    return x, sat.hit


# output

def _output(x, sg, sat):
    if sg <= 2:
        shift = 2 - max(sg, 0)
        return [(sat(re << shift), sat(im << shift)) for re, im in x]
    shift = sg - 2
    return [(rnd(re, shift), rnd(im, shift)) for re, im in x]


def output(x, sg):
    sat = _Saturation()
    symbols = _output(x, sg, sat)
    return symbols, sat.hit


# subblock and frame

def _complex(value):
    return unpack_word(value) if isinstance(value, int) else tuple(value)


def solve_subblock(path_list, y, partition_index):
    y = [_complex(v) for v in y]
    stages = {name: _Saturation() for name in ("taps", "gram", "cholesky", "forward", "back", "output")}
    sg, sb, sz = frame_scales(path_list)
    h = _taps(path_list, partition_index, stages["taps"])
    B, zs = _gram(h, y, _noise(path_list), sg, sb, sz, stages["gram"])
    U, clamps = _cholesky(B, stages["cholesky"])
    w = _forward(U, zs, stages["forward"])
    x = _back(U, w, stages["back"])
    symbols = _output(x, sg, stages["output"])
    saturated_stages = [name for name, sat in stages.items() if sat.hit]
    return {"symbols": symbols, "clamps": clamps, "saturated": bool(saturated_stages),
            "saturated_stages": saturated_stages, "scales": (sg, sb, sz),
            "h": h, "B": B, "zs": zs, "U": U, "w": w, "x": x}


def solve_frame(path_list, samples1024):
    symbols, clamps, saturated, saturated_stages = [], [], [], []
    for k in range(4):
        result = solve_subblock(path_list, samples1024[256 * k:256 * (k + 1)], k)
        symbols += result["symbols"]
        clamps.append(result["clamps"])
        saturated.append(result["saturated"])
        saturated_stages.append(result["saturated_stages"])
    return {"symbols": symbols, "clamps": clamps, "saturated": saturated,
            "saturated_stages": saturated_stages}


# sample framing

FRAME = 1024
WINDOW_OPENS_AT = 769


class SampleFramer:
    def __init__(self):
        self.samples = []
        self.discarding = False
        self.discarded = 0

    # the path-list window is open before sample 0, while discarding, and after sample 768
    def window_open(self):
        return not self.samples or len(self.samples) >= WINDOW_OPENS_AT

    def push(self, word, last):
        if self.discarding:
            self.discarded += 1
            self.discarding = not last
            return None
        self.samples.append(word)
        if not last and len(self.samples) < FRAME:
            return None
        received = len(self.samples)
        frame = {"samples": self.samples + [0] * (FRAME - received), "received": received,
                 "flagged": received < FRAME or not last}
        self.samples = []
        self.discarding = not last
        return frame


def frame_stream(stream):
    framer = SampleFramer()
    frames = [framer.push(word, last) for word, last in stream]
    return [frame for frame in frames if frame]


# floating-point reference

def channel_matrix(path_list, partition_index):
    n = np.arange(256)
    frame_sample = 256 * partition_index + n
    H = np.zeros((256, 256), dtype=complex)
    for gain_re, gain_im, step, delay in _paths(path_list):
        gain = complex(gain_re, gain_im) / 2 ** 15
        rotation = np.exp(2j * np.pi * ((step * frame_sample) % 65536) / 65536)
        rows = n[delay:]
        H[rows, rows - delay] += gain * rotation[delay:]
    return H


def lmmse_float(path_list, y, partition_index):
    if not _paths(path_list):
        return np.zeros(256, dtype=complex)
    H = channel_matrix(path_list, partition_index)
    samples = np.array([complex(*_complex(v)) for v in y]) / 2 ** 15
    s2 = _noise(path_list) / 2 ** 16
    gram_matrix = H.conj().T @ H + s2 * np.eye(256)
    return np.linalg.solve(gram_matrix, H.conj().T @ samples)
