import math
import sys
import time

import numpy as np

import eq_model as m


def band_matrix(rows):
    matrix = np.zeros((256, 256), dtype=complex)
    for a, row in enumerate(rows):
        for j, (re, im) in enumerate(row):
            if j and a + j < 256:
                matrix[a, a + j] = complex(re, im)
    return matrix


def hermitian_band(B):
    upper = band_matrix(B)
    return upper + upper.conj().T + np.diag([row[0][0] for row in B]).astype(complex)


def factor_matrix(U):
    matrix = band_matrix(U) / 2 ** 15
    for j, row in enumerate(U):
        y, s = row[0]
        matrix[j, j] = 1 / (y * 2.0 ** (s - 14))
    return matrix


def random_band(seed, diagonal):
    rng = np.random.default_rng(seed)
    B = []
    for a in range(256):
        row = [(diagonal, 0)]
        for j in range(1, 8):
            if a + j > 255:
                row.append((0, 0))
            else:
                row.append(tuple(int(v) for v in rng.integers(-diagonal // 24, diagonal // 24, 2)))
        B.append(row)
    return B


def test_round_trip():
    rng = np.random.default_rng(1)
    for count in range(9):
        paths = [(int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768)),
                  int(rng.integers(0, 65536)), int(rng.integers(0, 8))) for _ in range(count)]
        s2 = int(rng.integers(0, 65536))
        assert m.parse_path_list(m.pack_path_list(s2, paths)) == {"s2": s2, "paths": paths}
    assert m.parse_path_list(m.pack_path_list(5, [(-32768, 32767, 65535, 7)]))["paths"] == [(-32768, 32767, 65535, 7)]


def test_reserved_bits_ignored():
    beats = m.pack_path_list(100, [(1000, -1000, 300, 2)])
    dirty = [beats[0] | (0xABC << 20), beats[1] | (0x1F55 << 51)]
    assert m.parse_path_list(dirty) == m.parse_path_list(beats)


def test_malformed_lists():
    paths = [(100, 0, 0, d) for d in range(3)]
    beats = m.pack_path_list(100, paths)
    assert m.parse_path_list(beats[:3]) is None
    assert m.parse_path_list(beats + [beats[1]]) is None
    assert m.parse_path_list([]) is None
    assert m.parse_path_list(m.pack_path_list(5, [(100, 200, 300, 1)] * 2), tlast=False) is None
    nine = m.pack_path_list(100, [(100, 0, 0, 0)] * 9)
    assert (nine[0] >> 16) & 0xF == 9
    assert m.parse_path_list(nine) is None
    assert m.parse_path_list([100 | (15 << 16)]) is None


def test_tables():
    S, T, D = m.S, m.T, m.D
    assert (S, (T, D)) == (m.phasor_table(), m.rsqrt_tables())
    assert len(S) == 257 and S[0] == 0 and S[128] == 23170 and S[256] == 32767
    for j, v in enumerate(S):
        exact = 32767 * math.sin(math.pi * j / 512)
        assert abs(v - exact) <= 0.5 and abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6
    assert T[16] == 32768 and T[64] == 16384
    for i in range(16, 65):
        exact = 2 ** 14 * math.sqrt(64 / i)
        assert abs(T[i] - exact) <= 0.5
    for i in range(16, 64):
        assert D[i] == T[i] - T[i + 1] and 0 < D[i] < 1024 and 0 < T[i] < 65536


def test_rsqrt():
    assert m._rsqrt(1 << 28) == (32768, 0)
    assert m._rsqrt((1 << 30) - 1) == (16384, 0)
    assert m._rsqrt(1 << 16) == (32768, 6)
    assert m._rsqrt(3 << 27) == (m.T[24], 0)
    for p in list(range(1 << 16, 1 << 30, 9973)) + [(1 << 30) - 1, 1 << 28, (1 << 28) - 1]:
        y, s = m._rsqrt(p)
        assert 1 << 14 <= y <= 1 << 15 and 0 <= s <= 6
        exact = 1 / math.sqrt(p / 2 ** 30)
        assert abs(y * 2.0 ** (s - 14) / exact - 1) < 4e-4


def test_phasor():
    assert m.phasor(0) == (32767, 0)
    assert m.phasor(16384) == (0, 32767)
    assert m.phasor(32768) == (-32767, 0)
    assert m.phasor(49152) == (0, -32767)
    for theta in range(0, 65536, 37):
        re, im = m.phasor(theta)
        angle = 2 * math.pi * (theta & ~63) / 65536
        assert abs(re - 32767 * math.cos(angle)) <= 0.5 + 1e-9
        assert abs(im - 32767 * math.sin(angle)) <= 0.5 + 1e-9


def test_scales():
    assert m.frame_scales({"s2": 1311, "paths": [(22938, 0, 0, 0)]}) == (0, 1, 3)
    assert m.frame_scales({"s2": 0, "paths": [(32767, 0, 0, 3)] * 8}) == (3, 1, 3)
    assert m.frame_scales({"s2": 0, "paths": [(11600, 0, 0, d) for d in range(8)]}) == (-1, 4, 5)
    assert m.frame_scales({"s2": 0, "paths": [(-32768, -32768, 0, 0)] * 8}) == (5, 0, 2)
    assert m.frame_scales({"s2": 0, "paths": [(16000, 16000, 0, d) for d in range(8)]}) == (0, 4, 6)
    assert m.frame_scales(None) == (-4, 9, 7)
    assert m.frame_scales({"s2": 0, "paths": [(1000, 0, 0, 0)]}) == (-4, 0, -2)


def test_taps_shared_delay():
    path_list = {"s2": 655, "paths": [(32767, 0, 0, 3)] * 8}
    h = m.taps(path_list, 2)
    assert all(h[n][3] == (32766, 0) for n in range(256))
    assert all(h[n][d] == (0, 0) for n in range(256) for d in range(8) if d != 3)


def test_cholesky_reproduces_band():
    for seed, diagonal in enumerate((9000, 600)):
        B = random_band(seed, diagonal)
        U, clamps, saturated = m.cholesky(B)
        assert clamps == 0 and not saturated
        factor = factor_matrix(U)
        band = hermitian_band(B) / 2 ** 15
        error = np.abs(factor.conj().T @ factor - band).max()

        # the interpolated rsqrt is off by up to 4e-4, so a pivot by up to 8e-4,
        # and each product of rounded entries adds about one band step
        assert error < 1e-3 * diagonal / 2 ** 15 + 2 ** -15, error


def test_substitution_residual():
    rng = np.random.default_rng(7)
    B = random_band(3, 9000)
    zs = [tuple(int(v) for v in rng.integers(-2000, 2000, 2)) for _ in range(256)]
    U, _, _ = m.cholesky(B)
    w, saturated_forward = m.forward(U, zs)
    x, saturated_back = m.back(U, w)
    assert not saturated_forward and not saturated_back
    band = hermitian_band(B) / 2 ** 15
    solution = np.array([complex(*v) for v in x]) / 2 ** 15
    target = np.array([complex(*v) for v in zs]) / 2 ** 15
    residual = np.linalg.norm(band @ solution - target) / np.linalg.norm(target)
    assert residual < 2e-3, residual


def test_pivot_clamp():
    B = [[(9000, 0)] + [(0, 0)] * 7 for _ in range(256)]
    B[40][0] = (1, 0)
    U, clamps, saturated = m.cholesky(B)
    assert clamps == 1 and not saturated
    assert U[40][0] == (32768, 6) and U[41][0] == m._rsqrt(9000 << 15)


def test_missing_list():
    samples = [(1000, -1000)] * 1024
    result = m.solve_frame(None, samples)
    assert result["symbols"] == [(0, 0)] * 1024
    assert result["clamps"] == [0] * 4 and result["saturated"] == [False] * 4

    result = m.solve_frame(m.parse_path_list(m.pack_path_list(32768, [])), samples)
    assert result["symbols"] == [(0, 0)] * 1024 and result["clamps"] == [0] * 4

    result = m.solve_frame(m.parse_path_list(m.pack_path_list(0, [])), samples)
    assert result["clamps"] == [256] * 4


def stream_of(lengths, tlast=True):
    stream = []
    for index, length in enumerate(lengths):
        words = [(index << 16) | n for n in range(length)]
        stream += [(word, tlast and n == length - 1) for n, word in enumerate(words)]
    return stream


def test_framing():
    frames = m.frame_stream(stream_of([1024, 1024]))
    assert [f["flagged"] for f in frames] == [False, False]
    assert frames[1]["samples"] == [(1 << 16) | n for n in range(1024)]

    # early tlast and a lost sample: the rest is zeros, the next frame aligned
    for length in (700, 1023, 1):
        frames = m.frame_stream(stream_of([length, 1024, 1024]))
        assert [(f["flagged"], f["received"]) for f in frames] == [(True, length), (False, 1024), (False, 1024)]
        assert frames[0]["samples"][length - 1:] == [length - 1] + [0] * (1024 - length)
        assert frames[1]["samples"][0] == 1 << 16

    # late tlast: six samples discarded
    framer = m.SampleFramer()
    frames = [f for f in (framer.push(w, last) for w, last in stream_of([1030, 1024])) if f]
    assert [f["flagged"] for f in frames] == [True, False] and framer.discarded == 6
    assert frames[0]["samples"] == list(range(1024)) and frames[1]["samples"][0] == 1 << 16

    # tlast missing: the next frame is discarded up to its tlast
    stream = stream_of([1024], tlast=False) + stream_of([1024, 1024, 1024])[1024:]
    frames = m.frame_stream(stream)
    assert [f["flagged"] for f in frames] == [True, False]
    assert frames[1]["samples"][0] == 2 << 16

    # window before sample 0, while discarding and after sample 768
    framer = m.SampleFramer()
    opens = [framer.window_open()]
    for word, last in stream_of([1024], tlast=False) + [(0, False), (0, True)]:
        framer.push(word, last)
        opens.append(framer.window_open())
    assert opens[:770] == [True] + [False] * 768 + [True] and all(opens[770:])

    # an unfinished frame is not returned
    assert len(m.frame_stream(stream_of([1024]) + [(5, False)] * 500)) == 1


def test_flat_channel():
    path_list = {"s2": 66, "paths": [(16384, 0, 0, 0)]}
    samples = [(8192, -4096)] * 1024
    result = m.solve_frame(path_list, samples)
    expected = 0.5 / (0.25 + 66 / 65536)
    for re, im in result["symbols"]:
        assert abs(re - 8192 * expected) < 8 and abs(im + 4096 * expected) < 8
    assert result["saturated"] == [False] * 4


def test_saturation_flagged():
    path_list = {"s2": 0, "paths": [(983, 0, 0, 0)]}
    result = m.solve_subblock(path_list, [(29491, 0)] * 256, 0)
    assert result["clamps"] == 0 and result["saturated"]
    assert "output" in result["saturated_stages"]


def test_float_reference_agrees():
    rng = np.random.default_rng(11)
    path_list = {"s2": 1311, "paths": [(22938, 0, 0, 0)]}
    samples = [tuple(int(v) for v in rng.integers(-12000, 12000, 2)) for _ in range(256)]
    fixed = np.array([complex(*v) for v in m.solve_subblock(path_list, samples, 1)["symbols"]]) / 2 ** 15
    reference = m.lmmse_float(path_list, samples, 1)
    assert np.abs(fixed - reference).max() < 2e-3


def test_frame_speed():
    rng = np.random.default_rng(5)
    paths = [(int(rng.integers(-8000, 8000)), int(rng.integers(-8000, 8000)),
              int(rng.integers(0, 65536)), d) for d in range(8)]
    samples = [tuple(int(v) for v in rng.integers(-5000, 5000, 2)) for _ in range(1024)]
    start = time.perf_counter()
    m.solve_frame({"s2": 655, "paths": paths}, samples)
    assert time.perf_counter() - start < 2.0


def main():
    tests = [(name, f) for name, f in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, f in tests:
        try:
            f()
            passed += 1
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
