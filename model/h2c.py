import hashlib

from bls12_381 import (
    E2, E2_ISO, P, Fp2, add, clear_cofactor, sgn0,
)

SUITE_DST = b"QUUX-V01-CS02-with-BLS12381G2_XMD:SHA-256_SSWU_RO_"
FIELD_BYTES = 64  # L for k = 128
STRING_COUNT = 4  # count 2 times m 2
Z = Fp2(-2, -1)


# EXPAND_MESSAGE_XMD, RFC 9380, section 5.3.1

def expand_message_xmd(msg, dst, length):
    block_bytes = 64
    digest_bytes = 32
    ell = -(-length // digest_bytes)
    if ell > 255 or length > 65535 or len(dst) > 255:
        raise ValueError("expand_message_xmd: length or DST out of range")

    dst_prime = dst + bytes([len(dst)])
    msg_prime = (bytes(block_bytes) + msg + length.to_bytes(2, "big")
                 + b"\x00" + dst_prime)
    b_0 = hashlib.sha256(msg_prime).digest()

    blocks = [hashlib.sha256(b_0 + b"\x01" + dst_prime).digest()]
    for index in range(2, ell + 1):
        mixed = bytes(x ^ y for x, y in zip(b_0, blocks[-1]))
        blocks.append(hashlib.sha256(mixed + bytes([index]) + dst_prime).digest())
    return b"".join(blocks)[:length]


# HASH_TO_FIELD, RFC 9380, section 5.2, for m = 2 and count = 2

def hash_to_field(msg, dst):
    elements = reduce_strings(strings_from_msg(msg, dst))
    return [Fp2(elements[0], elements[1]), Fp2(elements[2], elements[3])]


# SQRT_RATIO, RFC 9380, appendix F.2.1.1, for q = p^2
# The steps alone give is_qr false for u = 0, although 0 is a square, so that
# case is set here. Simplified SWU never calls it with u = 0, which would be a
# root of g(x) while E2' has no point of order 2, so the microprogram can
# follow the steps as written.

def _sqrt_ratio_constants():
    q = P * P
    c1 = 0
    while (q - 1) % (2 ** (c1 + 1)) == 0:
        c1 += 1
    c2 = (q - 1) // 2**c1
    c3 = (c2 - 1) // 2
    c4 = 2**c1 - 1
    c5 = 2 ** (c1 - 1)
    c6 = Z**c2
    c7 = Z ** ((c2 + 1) // 2)
    return c1, c3, c4, c5, c6, c7


SQRT_C1, SQRT_C3, SQRT_C4, SQRT_C5, SQRT_C6, SQRT_C7 = _sqrt_ratio_constants()


def sqrt_ratio(u, v):
    tv1 = SQRT_C6
    tv2 = v**SQRT_C4
    tv3 = tv2 * tv2 * v
    tv5 = (u * tv3) ** SQRT_C3
    tv5 = tv5 * tv2
    tv2 = tv5 * v
    tv3 = tv5 * u
    tv4 = tv3 * tv2
    is_qr = tv4**SQRT_C5 == Fp2(1) or u.is_zero()

    if not is_qr:
        tv3 = tv3 * SQRT_C7
        tv4 = tv4 * tv1

    for k in range(SQRT_C1, 1, -1):
        e1 = tv4 ** (2 ** (k - 2)) == Fp2(1)
        tv2 = tv3 * tv1
        tv1 = tv1 * tv1
        if not e1:
            tv3 = tv2
            tv4 = tv4 * tv1
    return is_qr, tv3


# SIMPLIFIED SWU, RFC 9380, section 6.6.2, in the straight-line form of appendix F.2

def map_to_curve_simple_swu(u):
    a = E2_ISO.a
    b = E2_ISO.b

    tv1 = Z * u * u
    tv2 = tv1 * tv1 + tv1
    tv3 = b * (tv2 + 1)
    tv4 = a * (Z if tv2.is_zero() else -tv2)
    tv6 = tv4 * tv4
    tv2 = (tv3 * tv3 + a * tv6) * tv3
    tv6 = tv6 * tv4
    tv2 = tv2 + b * tv6

    is_gx1_square, y1 = sqrt_ratio(tv2, tv6)
    if is_gx1_square:
        x, y = tv3, y1
    else:
        x, y = tv1 * tv3, tv1 * u * y1
    if sgn0(u) != sgn0(y):
        y = -y
    return (x / tv4, y)


# 3-ISOGENY MAP, RFC 9380, appendix E.3

K1 = [
    Fp2(0x05C759507E8E333EBB5B7A9A47D7ED8532C52D39FD3A042A88B58423C50AE15D5C2638E343D9C71C6238AAAAAAAA97D6,
        0x05C759507E8E333EBB5B7A9A47D7ED8532C52D39FD3A042A88B58423C50AE15D5C2638E343D9C71C6238AAAAAAAA97D6),
    Fp2(0,
        0x11560BF17BAA99BC32126FCED787C88F984F87ADF7AE0C7F9A208C6B4F20A4181472AAA9CB8D555526A9FFFFFFFFC71A),
    Fp2(0x11560BF17BAA99BC32126FCED787C88F984F87ADF7AE0C7F9A208C6B4F20A4181472AAA9CB8D555526A9FFFFFFFFC71E,
        0x08AB05F8BDD54CDE190937E76BC3E447CC27C3D6FBD7063FCD104635A790520C0A395554E5C6AAAA9354FFFFFFFFE38D),
    Fp2(0x171D6541FA38CCFAED6DEA691F5FB614CB14B4E7F4E810AA22D6108F142B85757098E38D0F671C7188E2AAAAAAAA5ED1,
        0),
]
K2 = [
    Fp2(0,
        0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFAA63),
    Fp2(0x0C,
        0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFAA9F),
    Fp2(1),
]
K3 = [
    Fp2(0x1530477C7AB4113B59A4C18B076D11930F7DA5D4A07F649BF54439D87D27E500FC8C25EBF8C92F6812CFC71C71C6D706,
        0x1530477C7AB4113B59A4C18B076D11930F7DA5D4A07F649BF54439D87D27E500FC8C25EBF8C92F6812CFC71C71C6D706),
    Fp2(0,
        0x05C759507E8E333EBB5B7A9A47D7ED8532C52D39FD3A042A88B58423C50AE15D5C2638E343D9C71C6238AAAAAAAA97BE),
    Fp2(0x11560BF17BAA99BC32126FCED787C88F984F87ADF7AE0C7F9A208C6B4F20A4181472AAA9CB8D555526A9FFFFFFFFC71C,
        0x08AB05F8BDD54CDE190937E76BC3E447CC27C3D6FBD7063FCD104635A790520C0A395554E5C6AAAA9354FFFFFFFFE38F),
    Fp2(0x124C9AD43B6CF79BFBF7043DE3811AD0761B0F37A1E26286B0E977C69AA274524E79097A56DC4BD9E1B371C71C718B10,
        0),
]
K4 = [
    Fp2(0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFA8FB,
        0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFA8FB),
    Fp2(0,
        0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFA9D3),
    Fp2(0x12,
        0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFAA99),
    Fp2(1),
]


def _polynomial(coefficients, x):
    result = Fp2(0)
    for coefficient in reversed(coefficients):
        result = result * x + coefficient
    return result


# A zero denominator means the kernel of the isogeny, which maps to infinity.
def iso_map(point):
    if point is None:
        return None
    x, y = point
    x_den = _polynomial(K2, x)
    y_den = _polynomial(K4, x)
    if x_den.is_zero() or y_den.is_zero():
        return None
    return (_polynomial(K1, x) / x_den, y * _polynomial(K3, x) / y_den)


def map_to_curve(u):
    return iso_map(map_to_curve_simple_swu(u))


# HASH_TO_CURVE, RFC 9380, section 3

def hash_to_curve(msg, dst=SUITE_DST):
    u0, u1 = hash_to_field(msg, dst)
    q0 = map_to_curve(u0)
    q1 = map_to_curve(u1)
    return clear_cofactor(add(E2, q0, q1))


# HARDWARE VIEW

def strings_from_msg(msg, dst=SUITE_DST):
    uniform = expand_message_xmd(msg, dst, STRING_COUNT * FIELD_BYTES)
    return [int.from_bytes(uniform[FIELD_BYTES * s:FIELD_BYTES * (s + 1)], "big")
            for s in range(STRING_COUNT)]


def reduce_strings(strings):
    return [string % P for string in strings]


# The engine adds the two points on E2' and applies the isogeny once. That
# equals the order of section 3, because the isogeny is a group homomorphism.
def point_from_strings(strings):
    e0, e1, e2, e3 = reduce_strings(strings)
    q0 = map_to_curve_simple_swu(Fp2(e0, e1))
    q1 = map_to_curve_simple_swu(Fp2(e2, e3))
    point = clear_cofactor(iso_map(add(E2_ISO, q0, q1)))
    if point is None:
        return (0, 0, 0, 0)
    x, y = point
    return (x.c0, x.c1, y.c0, y.c1)


def beats_from_strings(strings):
    beats = []
    for string in strings:
        beats += [(string >> (128 * (3 - k))) & (2**128 - 1) for k in range(4)]
    return beats


def beats_from_point(values):
    beats = []
    for value in values:
        beats += [(value >> (128 * (2 - k))) & (2**128 - 1) for k in range(3)]
    return beats


# MONTGOMERY ARITHMETIC

WORD_BITS = 64
WORD_MASK = 2**WORD_BITS - 1
LIMBS = 6
R = 2 ** (WORD_BITS * LIMBS)
R_INV = pow(R, -1, P)
R2 = R * R % P
N_PRIME = -pow(P, -1, 2**WORD_BITS) % 2**WORD_BITS
P_LIMBS = [(P >> (WORD_BITS * j)) & WORD_MASK for j in range(LIMBS)]
WORD_PRODUCTS = 78


def to_mont(value):
    return value * R % P


def from_mont(value):
    return value * R_INV % P


def to_limbs(value):
    return [(value >> (WORD_BITS * j)) & WORD_MASK for j in range(LIMBS)]


def from_limbs(limbs):
    return sum(limb << (WORD_BITS * j) for j, limb in enumerate(limbs))


# Word products of one Montgomery product in issue order, as (column, kind, i, j):
# kind "ab" is a_i * b_j, "qp" is q_i * p_j and "q" is the digit step of column i.
def mont_schedule():
    steps = []
    for column in range(2 * LIMBS - 1):
        low = max(0, column - LIMBS + 1)
        for i in range(low, min(column, LIMBS)):
            steps.append((column, "ab", i, column - i))
            steps.append((column, "qp", i, column - i))
        if column < LIMBS:
            steps.append((column, "ab", column, 0))
            steps.append((column, "q", column, 0))
            steps.append((column, "qp", column, 0))
    return steps


MONT_SCHEDULE = mont_schedule()


# Result word t_m is written over a_m at the end of column m + 6, so a schedule
# that read a_m later would give a wrong product.
def mont_mul_words(a, b):
    assert 0 <= a < 2 * P and 0 <= b < 2 * P, "operand outside [0, 2p)"
    words = to_limbs(a)
    b_limbs = to_limbs(b)
    digits = [0] * LIMBS
    accumulator = 0
    products = 0
    column = 0

    for step_column, kind, i, j in MONT_SCHEDULE:
        if step_column != column:
            if column < LIMBS:
                assert accumulator & WORD_MASK == 0, "digit step left a low word"
            else:
                words[column - LIMBS] = accumulator & WORD_MASK
            accumulator >>= WORD_BITS
            column = step_column
        products += 1
        if kind == "ab":
            accumulator += words[i] * b_limbs[j]
        elif kind == "qp":
            accumulator += digits[i] * P_LIMBS[j]
        else:
            digits[i] = (accumulator & WORD_MASK) * N_PRIME & WORD_MASK

    words[column - LIMBS] = accumulator & WORD_MASK
    accumulator >>= WORD_BITS
    assert accumulator < 2**WORD_BITS, "final carry wider than one word"
    words[LIMBS - 1] = accumulator
    assert products == WORD_PRODUCTS, "word product count"

    result = from_limbs(words)
    assert result < 2 * P, "product outside [0, 2p)"
    return result


# ADD/SUBTRACT UNIT

def _check_operands(*values):
    for value in values:
        assert 0 <= value < 2 * P, "operand outside [0, 2p)"


def addsub_add(a, b):
    _check_operands(a, b)
    total = a + b
    return total - 2 * P if total >= 2 * P else total


def addsub_sub(a, b):
    _check_operands(a, b)
    difference = a - b + 2 * P
    return difference - 2 * P if difference >= 2 * P else difference


def canon(a):
    _check_operands(a)
    value = a - P if a >= P else a
    return value, int(value == 0), value & 1
