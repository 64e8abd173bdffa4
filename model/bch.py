from functools import lru_cache

from model.gf import EXP, LOG, ORDER, GENERATOR, binary_remainder, divide, multiply

LENGTH = 256
PARITY_POSITION = 255
CHECK_BITS = GENERATOR.bit_length() - 1
INFORMATION_BITS = ORDER - CHECK_BITS


def delta(position):
    # word bits 24:0 changed by a flip, {P, S5, S3, S1}
    if position == PARITY_POSITION:
        return 1 << 24
    return (EXP[position % ORDER]
            | EXP[(3 * position) % ORDER] << 8
            | EXP[(5 * position) % ORDER] << 16
            | 1 << 24)


DELTA = [delta(position) for position in range(LENGTH)]


def encode(information):
    shifted = information << CHECK_BITS
    word = shifted | binary_remainder(shifted, GENERATOR)
    parity = bin(word).count("1") & 1
    return word | parity << PARITY_POSITION


def information_of(word):
    return (word >> CHECK_BITS) & ((1 << INFORMATION_BITS) - 1)


def syndrome(word):
    key = 0
    position = 0
    while word:
        if word & 1:
            key ^= DELTA[position]
        word >>= 1
        position += 1
    return key


def is_codeword(word):
    return word < (1 << LENGTH) and syndrome(word) == 0


def split(key):
    return key & 0xff, (key >> 8) & 0xff, (key >> 16) & 0xff, (key >> 24) & 1


def cube(a):
    return multiply(multiply(a, a), a)


def located_set(s1, s3, s5):
    d = cube(s1) ^ s3
    if d == 0:
        if s1 == 0:
            return [] if s5 == 0 else None
        if s5 != multiply(cube(s1), multiply(s1, s1)):
            return None
        return [LOG[s1]]
    sigma2 = divide(multiply(multiply(s1, s1), s3) ^ s5, d)
    sigma3 = d ^ multiply(s1, sigma2)
    if sigma3 == 0:
        degree = 2
        coefficients = (sigma2, s1, 1)
    else:
        degree = 3
        coefficients = (sigma3, sigma2, s1, 1)
    roots = []
    for log_x in range(ORDER):
        x = EXP[log_x]
        value = 0
        for coefficient in reversed(coefficients):
            value = multiply(value, x) ^ coefficient
        if value == 0:
            roots.append(log_x)
    if len(roots) != degree:
        return None
    return roots


@lru_cache(maxsize=1 << 16)
def decode(key, diagonal):
    # proposed positions in ascending order, () for a zero word, None on failure
    s1, s3, s5, parity = split(key)
    located = located_set(s1, s3, s5)
    if located is None:
        return None
    if len(located) % 2 != parity:
        if len(located) > 2:
            return None
        located = located + [PARITY_POSITION]
    if diagonal in located:
        return None
    return tuple(sorted(located))


def brute_force_table():
    # every set of at most three of the 256 positions, sorted by syndrome key
    entries = [0]
    for a in range(LENGTH):
        delta_a = DELTA[a]
        entries.append((delta_a << 26) | (1 << 24) | a)
        for b in range(a + 1, LENGTH):
            delta_ab = delta_a ^ DELTA[b]
            entries.append((delta_ab << 26) | (2 << 24) | (b << 8) | a)
            for c in range(b + 1, LENGTH):
                entries.append(((delta_ab ^ DELTA[c]) << 26) | (3 << 24) | (c << 16) | (b << 8) | a)
    entries.sort()
    return entries


def brute_force_lookup(table, key):
    from bisect import bisect_left
    low = key << 26
    found = []
    index = bisect_left(table, low)
    while index < len(table) and table[index] >> 26 == key:
        entry = table[index]
        size = (entry >> 24) & 3
        found.append(tuple((entry >> (8 * k)) & 0xff for k in range(size)))
        index += 1
    return found
