PRIMITIVE = 0x11d
ORDER = 255

EXP = [0] * (2 * ORDER)
LOG = [0] * 256

value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= PRIMITIVE
for power in range(ORDER, 2 * ORDER):
    EXP[power] = EXP[power - ORDER]


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def divide(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def power(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % ORDER]


def alpha_power(exponent):
    return EXP[exponent % ORDER]


def cyclotomic_coset(exponent):
    coset = []
    member = exponent % ORDER
    while member not in coset:
        coset.append(member)
        member = (member * 2) % ORDER
    return coset


def minimal_polynomial(exponent):
    # product of (x + alpha^e) over the coset, coefficients low first
    coefficients = [1]
    for member in cyclotomic_coset(exponent):
        root = alpha_power(member)
        shifted = [0] + coefficients
        scaled = [multiply(root, c) for c in coefficients] + [0]
        coefficients = [s ^ t for s, t in zip(shifted, scaled)]
    if any(c not in (0, 1) for c in coefficients):
        raise ArithmeticError("minimal polynomial has a coefficient outside GF(2)")
    return sum(c << k for k, c in enumerate(coefficients))


def binary_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def binary_remainder(dividend, divisor):
    degree = divisor.bit_length() - 1
    while dividend.bit_length() - 1 >= degree:
        dividend ^= divisor << (dividend.bit_length() - 1 - degree)
    return dividend


def evaluate_binary(polynomial, x):
    result = 0
    for k in range(polynomial.bit_length() - 1, -1, -1):
        result = multiply(result, x) ^ ((polynomial >> k) & 1)
    return result


GENERATOR = binary_multiply(binary_multiply(minimal_polynomial(1), minimal_polynomial(3)), minimal_polynomial(5))
