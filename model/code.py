"""GF(2^8) arithmetic and the extended BCH(256,239) component code."""

FIELD_POLY = 0x11D
FIELD_ORDER = 255

LENGTH = 256
INFO_BITS = 239
PARITY_BITS = 16
OVERALL_PARITY = 255

# log and antilog tables
EXP = [0] * (2 * FIELD_ORDER)
LOG = [0] * 256
_element = 1
for _power in range(FIELD_ORDER):
    EXP[_power] = _element
    LOG[_element] = _power
    _element <<= 1
    if _element & 0x100:
        _element ^= FIELD_POLY
for _power in range(FIELD_ORDER, 2 * FIELD_ORDER):
    EXP[_power] = EXP[_power - FIELD_ORDER]


def gf_mul(x: int, y: int) -> int:
    if x == 0 or y == 0:
        return 0
    return EXP[LOG[x] + LOG[y]]


def gf_div(x: int, y: int) -> int:
    if y == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if x == 0:
        return 0
    return EXP[(LOG[x] - LOG[y]) % FIELD_ORDER]


def gf_pow(x: int, n: int) -> int:
    if x == 0:
        return 1 if n == 0 else 0
    return EXP[(LOG[x] * n) % FIELD_ORDER]


def poly_mul(x: int, y: int) -> int:
    """Product of two polynomials over GF(2), bit i holding the coefficient of x^i."""
    product = 0
    while y:
        if y & 1:
            product ^= x
        x <<= 1
        y >>= 1
    return product


def poly_mod(x: int, divisor: int) -> int:
    degree = divisor.bit_length() - 1
    while x.bit_length() - 1 >= degree:
        x ^= divisor << (x.bit_length() - 1 - degree)
    return x


def minimal_polynomial(power: int) -> int:
    """Minimal polynomial of alpha^power over GF(2), as a bit mask."""
    coset = []
    exponent = power % FIELD_ORDER
    while exponent not in coset:
        coset.append(exponent)
        exponent = (2 * exponent) % FIELD_ORDER

    # coefficients in GF(2^8), lowest first
    coefficients = [1]
    for exponent in coset:
        root = EXP[exponent]
        shifted = [0] + coefficients
        for i, value in enumerate(coefficients):
            shifted[i] ^= gf_mul(value, root)
        coefficients = shifted

    mask = 0
    for i, value in enumerate(coefficients):
        if value not in (0, 1):
            raise ValueError("minimal polynomial has a coefficient outside GF(2)")
        mask |= value << i
    return mask


M1 = minimal_polynomial(1)
M3 = minimal_polynomial(3)
GENERATOR = poly_mul(M1, M3)


def bits_to_int(bits) -> int:
    value = 0
    for i, bit in enumerate(bits):
        if bit:
            value |= 1 << i
    return value


def encode(message) -> list[int]:
    """Codeword of 256 bits for 239 information bits m[0..238]."""
    if len(message) != INFO_BITS:
        raise ValueError(f"expected {INFO_BITS} information bits, got {len(message)}")
    remainder = poly_mod(bits_to_int(message) << PARITY_BITS, GENERATOR)
    codeword = [bit & 1 for bit in message]
    codeword += [(remainder >> i) & 1 for i in range(PARITY_BITS)]
    codeword.append(sum(codeword) & 1)
    return codeword


def syndromes(bits) -> tuple[int, int]:
    """S1 and S3 of the hard decisions at positions 0..254."""
    s1 = 0
    s3 = 0
    for i in range(FIELD_ORDER):
        if bits[i]:
            s1 ^= EXP[i]
            s3 ^= EXP[(3 * i) % FIELD_ORDER]
    return s1, s3


def is_codeword(bits) -> bool:
    return len(bits) == LENGTH and syndromes(bits) == (0, 0) and sum(bits) % 2 == 0


# Solutions of y^2 + y = k: HALF_TRACE[k] is one root y (the other is y ^ 1), or None
HALF_TRACE: list = [None] * 256
for _y in range(256):
    _key = gf_mul(_y, _y) ^ _y
    if HALF_TRACE[_key] is None:
        HALF_TRACE[_key] = _y


def locate_errors(s1: int, s3: int):
    """Error positions (within 0..254) for syndromes S1 and S3, or None on failure."""
    if s1 == 0:
        return () if s3 == 0 else None

    s1_cubed = gf_mul(gf_mul(s1, s1), s1)
    if s3 == s1_cubed:
        return (LOG[s1],)

    # X^2 + S1 X + c with X = S1 y gives y^2 + y = c / S1^2
    constant = gf_div(s3 ^ s1_cubed, s1)
    y = HALF_TRACE[gf_div(constant, gf_mul(s1, s1))]
    if y is None:
        return None
    first = gf_mul(s1, y)
    second = gf_mul(s1, y ^ 1)
    return tuple(sorted((LOG[first], LOG[second])))
