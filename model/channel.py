import random

from model import bch, frame


def random_errors(rng, rate):
    # plane bits (row, lane) flipped at the given bit error rate
    errors = set()
    for row in range(frame.ROWS):
        for lane in range(frame.LANES):
            if rng.random() < rate:
                errors.add((row, lane))
    return errors


def component_errors(component, positions):
    errors = set()
    for position in positions:
        row, lane, _, _ = frame.locate(component, position)
        errors ^= {(row, lane)}
    return errors


def matrix_errors(pairs):
    errors = set()
    for i, j in pairs:
        errors ^= {frame.plane_position(i, j)}
    return errors


def apply(beats, errors):
    result = list(beats)
    for row, lane in errors:
        result[row] ^= 1 << lane
    return result


def key_of(positions):
    key = 0
    for position in positions:
        key ^= bch.DELTA[position]
    return key


def crossing(component, position):
    return frame.locate(component, position)[2]


class Completer:
    # weight-8 codewords of the extended code through chosen positions, found in the brute-force table

    def __init__(self):
        self.table = bch.brute_force_table()

    def weight_eight(self, rng, component, fixed, accept=lambda position: True, tries=2000):
        diagonal = frame.diagonal_of(component)
        for _ in range(tries):
            chosen = set(fixed)
            while len(chosen) < 5:
                position = rng.randrange(frame.SIZE)
                if position != diagonal and accept(position):
                    chosen.add(position)
            found = bch.brute_force_lookup(self.table, key_of(chosen))
            if not found or len(found[0]) != 3:
                continue
            rest = set(found[0])
            if diagonal in rest or rest & chosen or not all(accept(p) for p in rest):
                continue
            return chosen | rest
        raise RuntimeError(f"no weight-8 codeword found for component {component}")
