import math
import sys

import numpy as np

import eq_model

# The phasor drops six phase bits, a tap error near -44 dB, and the band and z
# are 16-bit words, whose rounding grows into a relative error near
# cond(G) * 2^-15 in the solution. A case is held to -30 dB, or to 6 dB above
# that rounding floor for an ill-conditioned channel. A clamped pivot departs
# from the channel on purpose, so cases with clamps are held to -20 dB.
LIMIT_DB = -30.0
LIMIT_CLAMPED_DB = -20.0
ROUNDING_FLOOR_DB = 20 * math.log10(2 ** -15)
MARGIN_DB = 6.0


def condition_db(path_list):
    worst = 0.0
    for k in range(4):
        channel = eq_model.channel_matrix(path_list, k)
        gram = channel.conj().T @ channel + eq_model._noise(path_list) / 2 ** 16 * np.eye(256)
        worst = max(worst, np.linalg.cond(gram))
    return 20 * math.log10(worst)


def q15(value):
    return max(-32768, min(32767, int(round(value * 32768))))


def gain(magnitude, angle=0.0):
    return q15(magnitude * math.cos(angle)), q15(magnitude * math.sin(angle))


def random_paths(rng):
    count = int(rng.integers(1, 9))
    magnitude = rng.rayleigh(1.0, count)
    magnitude *= 0.9 / magnitude.sum()
    paths = []
    for m in magnitude:
        re, im = gain(m, rng.uniform(0, 2 * math.pi))
        paths.append((re, im, int(rng.integers(0, 65536)), int(rng.integers(0, 8))))
    return paths


# symbols are sent at 0.5 a part so that the noisy estimates still fit Q1.15
def frame_samples(path_list, seed):
    rng = np.random.default_rng(seed)
    s2 = path_list["s2"] / 2 ** 16
    blocks = []
    for k in range(4):
        H = eq_model.channel_matrix(path_list, k)
        x = ((rng.integers(0, 2, 256) * 2 - 1) + 1j * (rng.integers(0, 2, 256) * 2 - 1)) / 2
        noise = (rng.standard_normal(256) + 1j * rng.standard_normal(256)) * math.sqrt(s2 / 2)
        blocks.append(H @ x + noise)
    y = np.concatenate(blocks)

    # symbols and noise shrink together so that y fits Q1.15
    peak = max(np.abs(y.real).max(), np.abs(y.imag).max())
    y *= min(1.0, 0.9 / peak)
    return [(q15(v.real), q15(v.imag)) for v in y]


def measure(path_list, seed, samples=None):
    y = frame_samples(path_list, seed) if samples is None else samples
    result = eq_model.solve_frame(path_list, y)
    reference = np.concatenate([eq_model.lmmse_float(path_list, y[256 * k:256 * (k + 1)], k)
                                for k in range(4)])
    # symbols leave as Q1.15, so the reference is clipped to the same range
    top = 32767 / 32768
    reference = np.clip(reference.real, -1, top) + 1j * np.clip(reference.imag, -1, top)
    fixed = np.array([complex(re, im) for re, im in result["symbols"]]) / 2 ** 15
    error = np.sum(np.abs(fixed - reference) ** 2) / np.sum(np.abs(reference) ** 2)
    return 10 * math.log10(max(error, 1e-30)), result


def cases():
    rng = np.random.default_rng(2024)
    yield "one path, delay 0, gain 0.7, s2 0.02", 1311, [(*gain(0.7), 0, 0)]
    yield ("three paths, delay 0, gain 0.45, nearly in phase", 655,
           [(*gain(0.45, a), 0, 0) for a in (0.0, 0.05, -0.04)])
    yield ("eight paths, delay 3, full scale in phase", 655,
           [(32767, 0, 0, 3)] * 8)
    yield ("eight paths, delay 0, full scale in phase, Doppler", 655,
           [(32767, 0, 7 * i, 0) for i in range(8)])
    yield ("eight paths, delays 0 to 7, gain 0.354", 655,
           [(*gain(0.354, 0.7 * d), int(rng.integers(0, 65536)), d) for d in range(8)])
    for i in range(12):
        paths = random_paths(rng)
        yield f"random {i}, {len(paths)} paths with Doppler", 655, paths

    # one channel scaled down, so the taps are scaled up
    weak = [(0.6, 0.3, 0), (0.2, -0.25, 2), (0.1, 0.1, 5), (-0.08, 0.05, 7)]
    for scale in (1, 4, 16):
        paths = [(q15(re / scale), q15(im / scale), 50 * (i + 1), d) for i, (re, im, d) in enumerate(weak)]
        yield f"four paths scaled by 1/{scale}", max(1, 66 // scale ** 2), paths

    # weak first path and a strong echo, so the last rows' pivots are small
    echo = [(*gain(0.01), 40, 0), (*gain(0.8, 1.0), 300, 5)]
    for s2 in (6554, 1311, 328, 66, 16, 4, 1):
        yield f"sweep s2 {s2 / 65536:.6f}, weak first path", s2, echo


# near full-scale input on one strong path, every sample the same
def directed_cases():
    for sample in ((0.9, 0.0), (0.9, 0.9)):
        yield (f"headroom, gain 0.99, s2 0.05, y {sample[0]}{sample[1]:+}j", 3277,
               [(*gain(0.99), 0, 0)], [(q15(sample[0]), q15(sample[1]))] * 1024)


def main():
    failed = 0
    clamped_sweep = False
    print(f"{'case':52} {'error dB':>8} {'clamps':>12}  saturated in")
    random_cases = ((name, s2, paths, None) for name, s2, paths in cases())
    for seed, (name, s2, paths, samples) in enumerate([*random_cases, *directed_cases()]):
        path_list = {"s2": s2, "paths": paths}
        error_db, result = measure(path_list, seed, samples)
        clamps = sum(result["clamps"])
        stages = sorted(set(sum(result["saturated_stages"], [])))

        # the bounds keep taps and band in range, and the factor too unless a pivot clamps
        forbidden = {"taps", "gram"} | (set() if clamps else {"cholesky"})
        if samples is not None:
            forbidden |= {"forward", "back", "output"}
        limit = max(LIMIT_DB, condition_db(path_list) + ROUNDING_FLOOR_DB + MARGIN_DB)
        if clamps:
            limit = max(limit, LIMIT_CLAMPED_DB)
        bad = error_db > limit or bool(forbidden & set(stages))
        failed += bad
        clamped_sweep |= name.startswith("sweep") and clamps > 0
        clamp_text = "/".join(str(c) for c in result["clamps"])
        print(f"{name:52} {error_db:8.1f} {clamp_text:>12}  {' '.join(stages) or '-'}"
              + ("  FAIL" if bad else ""))

    if not clamped_sweep:
        print("the s2 sweep never reached the pivot floor")
        failed += 1
    print(f"limit {LIMIT_DB} dB, or cond(G) * 2^-15 + {MARGIN_DB} dB when higher; {LIMIT_CLAMPED_DB} dB with clamped pivots")
    print(f"{failed} cases failed" if failed else "all cases within the limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
