import math
import sys

MEASURED_TWO_LANES = 14859
ALLOWED_ERROR = 50
SCHEDULE_LIMIT = 25600
SPARE = 0.05

SETUP = 142
GRAM_OPERATIONS = 52
GRAM_SLOTS = 264
GRAM_LAST_SLOT = 10
CHOLESKY_ROWS = 263
CHOLESKY_LANE_OPERATIONS = 27
PIVOT_LOOP = 14
SUBSTITUTION_ROWS = 522
SUBSTITUTION_OPERATIONS = 7
SUBSTITUTION_LOOP = 8
HANDSHAKE = 2
IDLE = 1


def steps(lanes):
    # a step's row takes its lane operations spread over the lanes, or its recursion, whichever
    # is longer; the recursions do not shorten with more lanes
    gram_slot = math.ceil(GRAM_OPERATIONS / lanes)
    cholesky_row = max(math.ceil(CHOLESKY_LANE_OPERATIONS / lanes), PIVOT_LOOP)
    substitution_row = max(math.ceil(SUBSTITUTION_OPERATIONS / lanes), SUBSTITUTION_LOOP)
    return {
        "setup": SETUP,
        "gram": (GRAM_SLOTS - 1) * gram_slot + GRAM_LAST_SLOT + HANDSHAKE,
        "cholesky": CHOLESKY_ROWS * cholesky_row + 2 + HANDSHAKE,
        "substitution": SUBSTITUTION_ROWS * substitution_row + 2 + HANDSHAKE,
    }


def frame_cycles(lanes):
    return sum(steps(lanes).values()) + IDLE


def main():
    failed = False
    predicted = frame_cycles(2)
    error = predicted - MEASURED_TWO_LANES
    print(f"2 lanes: {predicted} cycles predicted, {MEASURED_TWO_LANES} measured, error {error}")
    if abs(error) > ALLOWED_ERROR:
        print(f"error above {ALLOWED_ERROR} cycles")
        failed = True
    for lanes in (2, 3):
        cycles = frame_cycles(lanes)
        meets = cycles <= SCHEDULE_LIMIT * (1 - SPARE)
        detail = ", ".join(f"{name} {value}" for name, value in steps(lanes).items())
        print(f"{lanes} lanes: {cycles} cycles ({detail}); {'meets' if meets else 'misses'} "
              f"{SCHEDULE_LIMIT} with {SPARE:.0%} to spare")
        failed |= not meets
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
