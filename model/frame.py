from model import bch

SIZE = 256
ROWS = 255
LANES = 128
HALF_LANES = 64
PARITY_LANE = 127
FIRST_INFORMATION = bch.CHECK_BITS
PAYLOAD_BITS = (ROWS - FIRST_INFORMATION) * (ROWS - FIRST_INFORMATION - 1) // 2
WORD_BITS = 128
OUTPUT_WORDS = (PAYLOAD_BITS + WORD_BITS - 1) // WORD_BITS


def column_of(row, lane):
    if lane == PARITY_LANE:
        return 255
    return (row + lane + 1) % ROWS


def plane_position(i, j):
    # plane row and lane that carry the pair M[i][j] = M[j][i]
    if i == j:
        raise ValueError("the diagonal is not transferred")
    if j == 255 or i == 255:
        return (i if j == 255 else j), PARITY_LANE
    distance = (j - i) % ROWS
    if distance <= 127:
        return i, distance - 1
    return j, ROWS - distance - 1


def locate(component, position):
    # plane row, lane, crossing component and its position, or None on the diagonal
    if component == 255:
        if position == 255:
            return None
        return position, PARITY_LANE, position, 255
    if position == 0:
        return None
    if position == 255:
        return component, PARITY_LANE, 255, component
    crossing = (component + position) % ROWS
    if position <= 127:
        return component, position - 1, crossing, 255 - position
    return crossing, 254 - position, crossing, 255 - position


def diagonal_of(component):
    return 255 if component == 255 else 0


def owners(row, lane):
    # the two (component, position) pairs that hold plane bit (row, lane)
    if lane == PARITY_LANE:
        return (row, 255), (255, row)
    return (row, lane + 1), ((row + lane + 1) % ROWS, 254 - lane)


def payload_lanes(row):
    if row < FIRST_INFORMATION:
        return []
    excluded = range(255 - row, 279 - row)
    return [d - 1 for d in range(1, 128) if d not in excluded]


PAYLOAD_MAP = [(row, lane) for row in range(ROWS) for lane in payload_lanes(row)]


def product_codeword(payload):
    # rows of X as 256-bit integers, bit k of row i = X[i][k]
    information = [[0] * SIZE for _ in range(SIZE)]
    for bit, (row, lane) in enumerate(PAYLOAD_MAP):
        if (payload >> bit) & 1:
            column = column_of(row, lane)
            information[min(row, column)][max(row, column)] = 1

    # information rows, then every column
    rows = [0] * SIZE
    for i in range(FIRST_INFORMATION, ROWS):
        value = 0
        for j in range(ROWS - 1, FIRST_INFORMATION - 1, -1):
            value = (value << 1) | information[i][j]
        rows[i] = bch.encode(value)
    columns = [0] * SIZE
    for j in range(SIZE):
        value = 0
        for i in range(ROWS - 1, FIRST_INFORMATION - 1, -1):
            value = (value << 1) | ((rows[i] >> j) & 1)
        columns[j] = bch.encode(value)
    return transpose(columns)


def transpose(rows):
    result = [0] * SIZE
    for i, row in enumerate(rows):
        j = 0
        while row:
            if row & 1:
                result[j] |= 1 << i
            row >>= 1
            j += 1
    return result


def frame_matrix(payload):
    x = product_codeword(payload)
    xt = transpose(x)
    return [a ^ b for a, b in zip(x, xt)]


def check_matrix(matrix):
    for i, row in enumerate(matrix):
        if (row >> i) & 1:
            raise ValueError(f"diagonal bit {i} is set")
        if not bch.is_codeword(row):
            raise ValueError(f"row {i} is not a codeword")
    if transpose(matrix) != matrix:
        raise ValueError("matrix is not symmetric")


def beats_of(matrix):
    beats = []
    for r in range(ROWS):
        beat = 0
        for lane in range(LANES):
            beat |= ((matrix[r] >> column_of(r, lane)) & 1) << lane
        beats.append(beat)
    return beats


def matrix_of(beats):
    matrix = [0] * SIZE
    for r, beat in enumerate(beats):
        for lane in range(LANES):
            if (beat >> lane) & 1:
                k = column_of(r, lane)
                matrix[r] |= 1 << k
                matrix[k] |= 1 << r
    return matrix


def payload_of(beats):
    payload = 0
    for bit, (row, lane) in enumerate(PAYLOAD_MAP):
        payload |= ((beats[row] >> lane) & 1) << bit
    return payload


def pack(beats):
    payload = payload_of(beats)
    mask = (1 << WORD_BITS) - 1
    return [(payload >> (WORD_BITS * word)) & mask for word in range(OUTPUT_WORDS)]
