import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from bls12_381 import E2_ISO, P, PSI2_X, PSI_X, PSI_Y, X_PARAM, Fp2  # noqa: E402
from h2c import K1, K2, K3, K4, SQRT_C6, SQRT_C7, Z  # noqa: E402
from isa import FOP_AND, FOP_OR, FOP_XOR  # noqa: E402
from ucode.asm import REPOSITORY  # noqa: E402
from ucode.compiler import Builder, Var  # noqa: E402

R = 2**384
UCODE_IMAGE = REPOSITORY / "tests/cases/ucode/h2c.ucode.hex"
CONST_IMAGE = REPOSITORY / "tests/cases/ucode/h2c.const.hex"

# Exponents. x^c3 for q = p^2 is conj(x)^A * x^(11 A + 7) with A = (p - 11) / 16,
# because c3 = (p^2 - 9) / 16 = A p + 11 A + 7 and x^p is the conjugate of x.
SQRT_A = (P - 11) // 16
FERMAT = P - 2
X_ABS = -X_PARAM
CURVE_FLAG = 7  # 1 while points are on E2, 0 for the addition on E2'


def bits_of(value):
    return [(value >> i) & 1 for i in range(value.bit_length())]


class F2:
    __slots__ = ("c0", "c1")

    def __init__(self, c0, c1):
        self.c0 = c0
        self.c1 = c1

    def __iter__(self):
        return iter((self.c0, self.c1))

    def __getitem__(self, index):
        return (self.c0, self.c1)[index]


class Arith:
    """Fp and Fp2 operations on Montgomery-form values, written into a builder."""

    def __init__(self, builder):
        self.b = builder
        self.program = builder.program
        self.zero = self.program.constant("zero", 0)
        self.one = self.program.constant("one", 1)
        self.one_mont = self.mont("one_mont", 1)
        self.r2 = self.program.constant("r2_mod_p", R * R % P)
        self.zero_reg = Var("zero")
        self.compact = False

    def mont(self, name, value):
        return self.program.constant(name, value % P * R % P)

    # FP

    def mul(self, a, b, into=None):
        return self.b.mul(a, b, into=into)

    def add(self, a, b, into=None):
        return self.b.add(a, b, into=into)

    def sub(self, a, b, into=None):
        return self.b.sub(a, b, into=into)

    def move(self, a, into=None):
        return self.b.add(a, self.zero, into=into)

    def neg(self, a, into=None):
        return self.b.sub(self.zero_reg, a, into=into)

    # FP2

    def var2(self, name):
        return F2(Var(f"{name}.0"), Var(f"{name}.1"))

    def _into(self, into, index):
        return None if into is None else (into.c0, into.c1)[index]

    def add2(self, x, y, into=None):
        return F2(self.add(x.c0, y.c0, self._into(into, 0)), self.add(x.c1, y.c1, self._into(into, 1)))

    def sub2(self, x, y, into=None):
        return F2(self.sub(x.c0, y.c0, self._into(into, 0)), self.sub(x.c1, y.c1, self._into(into, 1)))

    def move2(self, x, into=None):
        return F2(self.move(x.c0, self._into(into, 0)), self.move(x.c1, self._into(into, 1)))

    def neg2(self, x, into=None):
        return F2(self.neg(x.c0, self._into(into, 0)), self.neg(x.c1, self._into(into, 1)))

    def conj2(self, x):
        return F2(x.c0, self.neg(x.c1))

    # Code that runs once a message takes four products for six words of
    # microcode, and loops and subroutines take three products for eight.
    def mul2(self, x, y, into=None):
        if self.compact:
            products = [self.mul(x.c0, y.c0), self.mul(x.c1, y.c1),
                        self.mul(x.c0, y.c1), self.mul(x.c1, y.c0)]
            c0 = self.sub(products[0], products[1], self._into(into, 0))
            c1 = self.add(products[2], products[3], self._into(into, 1))
            return F2(c0, c1)
        t0 = self.mul(x.c0, y.c0)
        t1 = self.mul(x.c1, y.c1)
        t2 = self.mul(self.add(x.c0, x.c1), self.add(y.c0, y.c1))
        c0 = self.sub(t0, t1, self._into(into, 0))
        c1 = self.sub(t2, self.add(t0, t1), self._into(into, 1))
        return F2(c0, c1)

    def sqr2(self, x, into=None):
        x_sum = self.add(x.c0, x.c1)
        difference = self.sub(x.c0, x.c1)
        twice = self.add(x.c1, x.c1)
        c1 = self.mul(x.c0, twice, self._into(into, 1))
        c0 = self.mul(x_sum, difference, self._into(into, 0))
        return F2(c0, c1)

    def mul_fp(self, x, s, into=None):
        return F2(self.mul(x.c0, s, self._into(into, 0)), self.mul(x.c1, s, self._into(into, 1)))

    def norm(self, x):
        return self.add(self.mul(x.c0, x.c0), self.mul(x.c1, x.c1))

    # Products by a constant take two products when the constant is real,
    # imaginary, or a multiple of 1 + i or 1 - i, and three otherwise.
    # Products by a constant take two products when the constant is real,
    # imaginary, or a multiple of 1 + i or 1 - i, and three otherwise. into must
    # not be x itself.
    def mulc2(self, x, k, name, into=None):
        k0, k1 = k.c0 % P, k.c1 % P
        into0, into1 = self._into(into, 0), self._into(into, 1)
        if k1 == 0:
            constant = self.mont(name, k0)
            return F2(self.mul(x.c0, constant, into0), self.mul(x.c1, constant, into1))
        if k0 == 0:
            if k1 in (1, P - 1):
                c0 = self.neg(x.c1, into0) if k1 == 1 else self.move(x.c1, into0)
                c1 = self.move(x.c0, into1) if k1 == 1 else self.neg(x.c0, into1)
                return F2(c0, c1)
            return F2(self.mul(x.c1, self.mont(name + ".neg", -k1), into0),
                      self.mul(x.c0, self.mont(name, k1), into1))
        if k0 == k1:
            constant = self.mont(name, k0)
            return F2(self.mul(self.sub(x.c0, x.c1), constant, into0),
                      self.mul(self.add(x.c0, x.c1), constant, into1))
        if k0 == P - k1:
            constant = self.mont(name, k0)
            return F2(self.mul(self.add(x.c0, x.c1), constant, into0),
                      self.mul(self.sub(x.c1, x.c0), constant, into1))
        c0 = self.mont(name + ".0", k0)
        c1 = self.mont(name + ".1", k1)
        if self.compact:
            products = [self.mul(x.c0, c0), self.mul(x.c1, c1),
                        self.mul(x.c0, c1), self.mul(x.c1, c0)]
            return F2(self.sub(products[0], products[1], into0),
                      self.add(products[2], products[3], into1))
        total = self.mont(name + ".sum", k0 + k1)
        t0 = self.mul(x.c0, c0)
        t1 = self.mul(x.c1, c1)
        t2 = self.mul(self.add(x.c0, x.c1), total)
        return F2(self.sub(t0, t1, into0), self.sub(t2, self.add(t0, t1), into1))

    # b3 = 12 (1 + i) on E2 is applied by additions, which is cheaper than two products
    def mul_b3_e2(self, x, into=None):
        real = self.sub(x.c0, x.c1)
        imaginary = self.add(x.c0, x.c1)
        result = []
        for index, value in enumerate((real, imaginary)):
            four = self.add(self.add(value, value), self.add(value, value))
            eight = self.add(four, four)
            result.append(self.add(eight, four, self._into(into, index)))
        return F2(*result)

    # FLAGS

    def is_one2(self, x, flags):
        """flags[0] = (x == 1), using flags[1] and flags[2] as scratch."""
        self.b.canon(self.sub(x.c0, self.one_mont), flags[0], flags[2])
        self.b.canon(x.c1, flags[1], flags[2])
        self.b.fop(flags[0], flags[0], flags[1], FOP_AND)

    def is_zero2(self, x, flags):
        self.b.canon(x.c0, flags[0], flags[2])
        self.b.canon(x.c1, flags[1], flags[2])
        self.b.fop(flags[0], flags[0], flags[1], FOP_AND)

    def sgn0(self, x, flags, canonical=False):
        """flags[0] = sgn0(x) of RFC 9380, section 4.1, using flags[1] and flags[2]."""
        if canonical:
            x0, x1 = x.c0, x.c1
        else:
            x0, x1 = self.mul(x.c0, self.one), self.mul(x.c1, self.one)
        self.b.canon(x1, flags[1], flags[2])
        self.b.canon(x0, flags[1], flags[0])
        self.b.fop(flags[1], flags[1], flags[2], FOP_AND)
        self.b.fop(flags[0], flags[0], flags[1], FOP_OR)

    def cmov2(self, x, y, flag, neg=0, into=None):
        return F2(self.b.cmov(x.c0, y.c0, flag, neg, self._into(into, 0)),
                  self.b.cmov(x.c1, y.c1, flag, neg, self._into(into, 1)))

    def cmov2_const(self, x, k0, k1, flag):
        return F2(self.b.cmov(x.c0, k0, flag), self.b.cmov(x.c1, k1, flag))


# SIMPLIFIED SWU AND SQRT_RATIO, RFC 9380, appendices F.2 and F.2.1.1

class SwuMap:
    def __init__(self, arith, index, u, u_raw, flags):
        self.f = arith
        self.index = index
        self.u = u
        self.u_raw = u_raw
        self.flags = flags

    def prelude(self, z_into):
        f = self.f
        a = E2_ISO.a
        b = E2_ISO.b
        tv1 = self.times_z(f.sqr2(self.u))
        tv2 = f.add2(f.sqr2(tv1), tv1)
        tv3 = f.mulc2(F2(f.add(tv2.c0, f.one_mont), tv2.c1), b, "swu_b")
        f.is_zero2(tv2, self.flags)
        z_mont = (f.mont("swu_z.0", Z.c0), f.mont("swu_z.1", Z.c1))
        tv4 = f.mulc2(f.cmov2_const(f.neg2(tv2), *z_mont, self.flags[0]), a, "swu_a",
                      into=z_into)
        tv6 = f.sqr2(tv4)
        tv2 = f.mul2(f.add2(f.sqr2(tv3), f.mulc2(tv6, a, "swu_a")), tv3)
        tv6 = f.mul2(tv6, tv4)
        tv2 = f.add2(tv2, f.mulc2(tv6, b, "swu_b"))

        self.x_num = tv3
        self.x_den = tv4
        self.x_other = f.mul2(tv1, tv3)
        self.y_factor = f.mul2(tv1, self.u)
        self.ratio_u = tv2
        self.ratio_v = tv6

    def times_z(self, x):
        f = self.f
        twice0 = f.add(x.c0, x.c0)
        twice1 = f.add(x.c1, x.c1)
        c0 = f.sub(x.c1, twice0)
        c1 = f.neg(f.add(x.c0, twice1))
        return F2(c0, c1)

    def finish(self, into):
        f = self.f
        flags = self.flags
        qr_flag = flags[3]
        tv5 = self.acc
        tv2 = f.mul2(tv5, self.ratio_v)
        tv3 = f.mul2(tv5, self.ratio_u)
        tv4 = f.mul2(tv3, tv2)
        f.is_one2(f.sqr2(f.sqr2(tv4)), flags)
        f.b.fop(qr_flag, flags[0], flags[0], FOP_AND)
        tv3 = f.cmov2(f.mulc2(tv3, SQRT_C7, "sqrt_c7"), tv3, qr_flag)
        tv4 = f.cmov2(f.mulc2(tv4, SQRT_C6, "sqrt_c6"), tv4, qr_flag)
        c6_squared = SQRT_C6 * SQRT_C6
        f.is_one2(f.sqr2(tv4), flags)
        tv2 = f.mulc2(tv3, SQRT_C6, "sqrt_c6")
        tv5 = f.mulc2(tv4, c6_squared, "sqrt_c6_squared")
        tv3 = f.cmov2(tv2, tv3, flags[0])
        tv4 = f.cmov2(tv5, tv4, flags[0])
        f.is_one2(tv4, flags)
        tv2 = f.mulc2(tv3, c6_squared, "sqrt_c6_squared")
        y1 = f.cmov2(tv2, tv3, flags[0])

        f.cmov2(self.x_other, self.x_num, qr_flag, into=into[0])
        y = f.cmov2(f.mul2(self.y_factor, y1), y1, qr_flag)
        f.sgn0(self.u_raw, (flags[3], flags[1], flags[2]), canonical=True)
        f.sgn0(y, flags[0:3])
        f.b.fop(flags[0], flags[0], flags[3], FOP_XOR)
        y = f.cmov2(y, f.neg2(y), flags[0])
        f.mul2(y, self.x_den, into=into[1])


# 3-ISOGENY MAP, RFC 9380, appendix E.3, in projective form:
# X' = N1 D4, Y' = Y N3 D2, Z' = Z D2 D4 for x = X / Z

def iso_map(f, point, into):
    x, y, z = point
    xx = f.sqr2(x)
    zz = f.sqr2(z)
    xz = f.mul2(x, z)
    monomials = [f.mul2(zz, z), f.mul2(xz, z), f.mul2(xx, z), f.mul2(xx, x)]

    def polynomial(coefficients, name):
        terms = []
        for degree, coefficient in enumerate(coefficients):
            monomial = monomials[degree] if len(coefficients) == 4 else [zz, xz, xx][degree]
            if coefficient == Fp2(1):
                terms.append(monomial)
            else:
                terms.append(f.mulc2(monomial, coefficient, f"{name}.{degree}"))
        total = terms[0]
        for term in terms[1:]:
            total = f.add2(total, term)
        return total

    n1 = polynomial(K1, "iso_k1")
    d2 = polynomial(K2, "iso_k2")
    n3 = polynomial(K3, "iso_k3")
    d4 = polynomial(K4, "iso_k4")
    f.mul2(n1, d4, into=into[0])
    f.mul2(f.mul2(y, n3), d2, into=into[1])
    f.mul2(f.mul2(z, d2), d4, into=into[2])


# E2 DOUBLING, Renes, Costello and Batina, algorithm 9 (a = 0)

def e2_double(f, point, into):
    x, y, z = point
    t0 = f.sqr2(y)
    z3 = f.add2(t0, t0)
    z3 = f.add2(z3, z3)
    z3 = f.add2(z3, z3)
    t1 = f.mul2(y, z)
    xy = f.mul2(x, y)
    t2 = f.mul_b3_e2(f.sqr2(z))
    x3 = f.mul2(t2, z3)
    y3 = f.add2(t0, t2)
    z3 = f.mul2(t1, z3, into=into[2])
    t2 = f.add2(f.add2(t2, t2), t2)
    t0 = f.sub2(t0, t2)
    f.add2(x3, f.mul2(t0, y3), into=into[1])
    x3 = f.mul2(t0, xy)
    f.add2(x3, x3, into=into[0])


# Renes, Costello and Batina, algorithm 1. The terms in a and b3 are the only
# difference between E2' (algorithm 1) and E2 (a = 0, algorithm 7), so one body
# serves both and flag CURVE_FLAG (set from a constant) picks the curve.
def point_add(f, first, second, into):
    b = f.b
    x1, y1, z1 = first
    x2, y2, z2 = second
    t0 = f.mul2(x1, x2)
    t1 = f.mul2(y1, y2)
    t2 = f.mul2(z1, z2)
    t3 = f.sub2(f.mul2(f.add2(x1, y1), f.add2(x2, y2)), f.add2(t0, t1))
    t4 = f.sub2(f.mul2(f.add2(x1, z1), f.add2(x2, z2)), f.add2(t0, t2))
    t5 = f.sub2(f.mul2(f.add2(y1, z1), f.add2(y2, z2)), f.add2(t1, t2))
    z3 = f.var2("add_z3")
    u1 = f.var2("add_u1")
    u4 = f.var2("add_u4")
    b.brf("e2", CURVE_FLAG)

    a = E2_ISO.a
    b3 = E2_ISO.b * 3
    a_t2 = f.mulc2(t2, a, "iso_a")
    f.add2(f.mulc2(t4, a, "iso_a"), f.mulc2(t2, b3, "iso_b3"), into=z3)
    f.add2(f.add2(f.add2(t0, t0), t0), a_t2, into=u1)
    f.add2(f.mulc2(t4, b3, "iso_b3"), f.mulc2(f.sub2(t0, a_t2), a, "iso_a"), into=u4)
    b.jmp("join")

    b.label("e2")
    f.mul_b3_e2(t2, into=z3)
    f.add2(f.add2(t0, t0), t0, into=u1)
    f.mul_b3_e2(t4, into=u4)

    b.label("join")
    x3 = f.sub2(t1, z3)
    z3 = f.add2(t1, z3)
    y3 = f.mul2(x3, z3)
    f.add2(y3, f.mul2(u1, u4), into=into[1])
    f.sub2(f.mul2(t3, x3), f.mul2(t5, u4), into=into[0])
    f.add2(f.mul2(t5, z3), f.mul2(t3, u1), into=into[2])


# psi(P) written over P. PSI_X is imaginary and PSI_Y a multiple of 1 - i.
def psi_in_place(f, point):
    x, y, z = point
    assert PSI_X.c0 == 0 and PSI_Y.c0 == P - PSI_Y.c1
    c = f.mont("psi_x", PSI_X.c1)
    swapped = f.mul(x.c1, c)
    f.mul(x.c0, c, into=x.c1)
    f.move(swapped, into=x.c0)
    k = f.mont("psi_y", PSI_Y.c0)
    k_neg = f.mont("psi_y.neg", -PSI_Y.c0)
    difference = f.sub(y.c0, y.c1)
    total = f.add(y.c0, y.c1)
    f.mul(difference, k, into=y.c0)
    f.mul(total, k_neg, into=y.c1)
    f.neg(z.c1, into=z.c1)


def psi2(f, point, into):
    x, y, z = point
    constant = f.mont("psi2_x", PSI2_X.c0)
    f.mul(x.c0, constant, into[0].c0)
    f.mul(x.c1, constant, into[0].c1)
    f.neg2(y, into[1])
    f.move2(z, into[2])


# clear_cofactor, RFC 9380, appendix G.3, rearranged as
# [x] S - S + psi2(2 P) - P with S = [x] P + psi(P), for P in PB
def clear_cofactor(f, pa, pb, double_fn, add_fn, mulx_fn):
    b = f.b
    psi2(f, pb, pa)
    b.call(double_fn)
    f.neg2(pb[1], into=pb[1])
    b.call(add_fn)
    w = tuple(f.move2(c) for c in pa)
    f.neg2(pb[1], into=pb[1])
    b.call(mulx_fn)
    psi_in_place(f, pb)
    b.call(add_fn)
    move_point(f, pa, pb)
    b.call(mulx_fn)
    f.neg2(pb[1], into=pb[1])
    b.call(add_fn)
    move_point(f, w, pb)
    b.call(add_fn)


def point_var(f, name):
    return tuple(f.var2(f"{name}.{c}") for c in "xyz")


def move_point(f, point, into):
    for source, target in zip(point, into):
        f.move2(source, into=target)


def flat(point):
    return [v for pair in point for v in pair]


# EXPONENT LOOP
# Right to left: acc = acc * base when the bit is set, then base = base^2.
# The squarings go to next_base first, so that the optional product still reads
# the old base, and a move closes the iteration.

def exponent_loop(f, name, bits, square, multiply, commit):
    b = f.b
    table = f.program.bit_table(name, list(reversed(bits)))
    b.ldc(0, len(bits) - 1)
    b.label(name)
    b.bit(0, table, 0)
    square()
    b.brf(name + ".skip", 0, neg=1)
    multiply()
    b.label(name + ".skip")
    commit()
    b.loop(0, name)


def window_digits(value, width):
    digits = []
    while value:
        digits.append(value & ((1 << width) - 1))
        value >>= width
    return digits


# Right to left in windows of width bits: bucket d collects the bases whose
# window digit is d, so the squarings stay the only dependent chain. One bit
# table a digit value tells whether a window holds that value. square(step, last)
# writes the base itself on the last step, which the products have already read.
def window_loop(f, name, digits, width, square, multiply):
    b = f.b
    tables = {d: f.program.bit_table(f"{name}.{d}", [int(x == d) for x in reversed(digits)])
              for d in range(1, 2**width)}
    b.ldc(0, len(digits) - 1)
    b.label(name)
    square(0, width == 1)
    for d, table in tables.items():
        b.bit(0, table, 0)
        b.brf(f"{name}.skip{d}", 0, neg=1)
        multiply(d)
        b.label(f"{name}.skip{d}")
    for step in range(1, width):
        square(step, step == width - 1)
    b.loop(0, name)


# The product of bucket d to the power d, by running products from the top bucket
def combine_buckets(buckets, multiply, into):
    top = max(buckets)
    running = total = buckets[top]
    for d in range(top - 1, 0, -1):
        running = multiply(running, buckets[d], None)
        total = multiply(total, running, into if d == 1 else None)
    return total


# PROGRAM

def build(clear=True, sqrt_window=2, fermat_window=3, shared_swu=True):
    """sqrt_window and fermat_window above 1 run those exponents in right-to-left
    windows. shared_swu runs each map's prelude and finish as one subroutine,
    called once a map, which saves microcode words for the windows. The defaults
    give the program of the images."""
    b = Builder()
    f = Arith(b)
    zero = [f.zero_reg]

    # Subroutines work on two fixed points: PA is the accumulator, PB the operand.
    pa = point_var(f, "pa")
    pb = point_var(f, "pb")

    double_fn = b.begin("e2_double", inputs=flat(pa) + zero, outputs=flat(pa))
    e2_double(f, pa, pa)
    b.ret()

    add_fn = b.begin("point_add", inputs=flat(pa) + flat(pb) + zero, outputs=flat(pa))
    point_add(f, pa, pb, pa)
    b.ret()

    # PA = [x] PB, x negative, by double and add from the top bit of |x|
    mulx_fn = b.begin("e2_mul_x", inputs=flat(pb) + zero, outputs=flat(pa))
    move_point(f, pb, pa)
    x_bits = bits_of(X_ABS)
    table = f.program.bit_table("x_abs", x_bits)
    b.ldc(0, len(x_bits) - 2)
    b.label("top")
    b.bit(0, table, 0)
    b.call(double_fn)
    b.brf("skip", 0, neg=1)
    b.call(add_fn)
    b.label("skip")
    b.loop(0, "top")
    f.neg2(pa[1], into=pa[1])
    b.ret()

    # g = g^8 and h = g^7 for both maps
    powers = [f.var2("power_base0"), f.var2("power_base1")]
    sevenths = [f.var2("power_acc0"), f.var2("power_acc1")]
    power_fn = b.begin("power_7", inputs=flat(powers) + zero,
                       outputs=flat(powers) + flat(sevenths))
    for g, h in zip(powers, sevenths):
        f.move2(g, into=h)
    b.ldc(0, 1)
    b.label("top")
    for g in powers:
        f.sqr2(g, into=g)
    for g, h in zip(powers, sevenths):
        f.mul2(h, g, into=h)
    b.loop(0, "top")
    for g in powers:
        f.sqr2(g, into=g)
    b.ret()

    if shared_swu:
        swu = SwuMap(f, 1, f.var2("swu_u"), f.var2("swu_u_raw"), (0, 1, 2, 3))
        f.compact = True
        prelude_fn = b.begin("swu_prelude", inputs=list(swu.u) + zero)
        swu.prelude(z_into=pb[2])
        b.ret()
        swu_state = ("x_num", "x_other", "y_factor", "ratio_u", "ratio_v")
        prelude_fn.outputs = [v for name in swu_state for v in getattr(swu, name)] + list(pb[2])
        swu.acc = f.var2("swu_acc")
        finish_fn = b.begin("swu_finish", inputs=[v for name in swu_state for v in getattr(swu, name)]
                            + list(swu.acc) + list(swu.u_raw) + list(pb[2]) + zero,
                            outputs=flat(pb))
        swu.x_den = pb[2]
        swu.finish(into=pb)
        b.ret()

    main = b.begin("main")
    raw = [Var(f"r{i}", pinned=i) for i in range(4)]
    main.inputs = raw
    f.compact = True
    b.sub(raw[0], raw[0], into=f.zero_reg)
    if shared_swu:
        # map 0 is copied out of the subroutine's registers, map 1 stays in them
        for i in range(2):
            f.mul(raw[i], f.r2, into=swu.u[i])
        b.call(prelude_fn)
        first = SwuMap(f, 0, None, F2(raw[0], raw[1]), (0, 1, 2, 3))
        for name in swu_state:
            setattr(first, name, f.move2(getattr(swu, name)))
        first.x_den = f.move2(pb[2])
        for i in range(2):
            f.mul(raw[2 + i], f.r2, into=swu.u[i])
        b.call(prelude_fn)
        second = SwuMap(f, 1, None, F2(raw[2], raw[3]), (0, 1, 2, 3))
        for name in swu_state:
            setattr(second, name, getattr(swu, name))
        maps = [first, second]
    else:
        mont = [f.mul(raw[i], f.r2) for i in range(4)]
        maps = [SwuMap(f, 0, F2(mont[0], mont[1]), F2(raw[0], raw[1]), (0, 1, 2, 3)),
                SwuMap(f, 1, F2(mont[2], mont[3]), F2(raw[2], raw[3]), (4, 5, 6, 7))]
        for m, point in zip(maps, (pa, pb)):
            m.prelude(z_into=point[2])

    # exponent base conj(x) x^11 = N(x) x^10 with x = u v^15, and x^7 v^7
    for m, g in zip(maps, powers):
        f.move2(m.ratio_v, into=g)
    b.call(power_fn)
    v7 = []
    for m, g, h in zip(maps, powers, sevenths):
        v7.append(f.move2(h))
        x = f.mul2(m.ratio_u, f.mul2(h, g), into=g)
        m.x2 = f.sqr2(x)
        m.norm = f.norm(x)
    b.call(power_fn)
    for m, g, h, v in zip(maps, powers, sevenths, v7):
        m.base = f.mul_fp(f.mul2(g, m.x2), m.norm, into=f.var2(f"base{m.index}"))
        m.acc = f.mul2(h, v, into=f.var2(f"acc{m.index}"))
        m.next_base = f.var2(f"next_base{m.index}")

    # sqrt_ratio exponent, both maps in one loop
    if sqrt_window == 1:
        a_bits = bits_of(SQRT_A)
        assert a_bits[-1] == 1

        def square():
            for m in maps:
                f.sqr2(m.base, into=m.next_base)

        def multiply():
            for m in maps:
                f.mul2(m.acc, m.base, into=m.acc)

        def commit():
            for m in maps:
                f.move2(m.next_base, into=m.base)

        f.compact = False
        exponent_loop(f, "sqrt_exp", a_bits[:-1], square, multiply, commit)
        f.compact = True
        for m in maps:
            f.mul2(m.acc, m.base, into=m.acc)
    else:
        digits = window_digits(SQRT_A, sqrt_window)
        for m in maps:
            m.buckets = {1: m.acc}
            for d in range(2, 2**sqrt_window):
                bucket = f.var2(f"bucket{m.index}.{d}")
                b.add(f.zero_reg, f.one_mont, into=bucket.c0)
                f.move(f.zero_reg, into=bucket.c1)
                m.buckets[d] = bucket

        def square(step, last):
            for m in maps:
                f.sqr2(m.next_base if step else m.base, into=m.base if last else m.next_base)

        def multiply(d):
            for m in maps:
                f.mul2(m.buckets[d], m.base, into=m.buckets[d])

        f.compact = False
        window_loop(f, "sqrt_exp", digits[:-1], sqrt_window, square, multiply)
        f.compact = True
        for m in maps:
            top = m.buckets[digits[-1]]
            f.mul2(top, m.base, into=top)
            m.acc = combine_buckets(m.buckets, f.mul2, swu.acc if shared_swu and m is maps[1] else None)

    if shared_swu:
        for i in range(2):
            f.move(raw[2 + i], into=swu.u_raw[i])
        if maps[1].acc is not swu.acc:
            f.move2(maps[1].acc, into=swu.acc)
        b.call(finish_fn)
        move_point(f, pb, pa)
        f.move2(maps[0].x_den, into=pb[2])
        for name in swu_state:
            f.move2(getattr(maps[0], name), into=getattr(swu, name))
        f.move2(maps[0].acc, into=swu.acc)
        for i in range(2):
            f.move(raw[i], into=swu.u_raw[i])
        b.call(finish_fn)
    else:
        for m, point in zip(maps, (pa, pb)):
            m.finish(into=point)
    b.bit(CURVE_FLAG, f.zero, 1)
    b.call(add_fn)
    iso_map(f, pa, into=pb)
    b.bit(CURVE_FLAG, f.one, 1)
    if clear:
        clear_cofactor(f, pa, pb, double_fn, add_fn, mulx_fn)
    else:
        move_point(f, pb, pa)

    # affine form, with 1 / Z = conj(Z) / N(Z) and N(Z)^(p - 2) in Fp
    x, y, z = pa
    x_scaled = f.mul2(x, f.conj2(z))
    y_scaled = f.mul2(y, f.conj2(z))
    norm = f.norm(z)
    if fermat_window == 1:
        fermat_bits = bits_of(FERMAT)
        assert fermat_bits[0] == 1 and fermat_bits[-1] == 1
        acc = f.move(norm, Var("inv_acc"))
        base = f.mul(norm, norm, Var("inv_base"))
        next_base = Var("inv_next_base")
        exponent_loop(f, "fermat", fermat_bits[1:-1],
                      lambda: f.mul(base, base, next_base),
                      lambda: f.mul(acc, base, acc),
                      lambda: f.move(next_base, base))
        inverse = f.mul(acc, base)
    else:
        # N^(p - 2) = N * (N^2)^((p - 2) / 2), since p - 2 is odd
        assert FERMAT & 1
        digits = window_digits(FERMAT >> 1, fermat_window)
        base = f.mul(norm, norm, Var("inv_base"))
        next_base = Var("inv_next_base")
        buckets = {1: f.move(norm, Var("inv_bucket.1"))}
        for d in range(2, 2**fermat_window):
            buckets[d] = b.add(f.zero_reg, f.one_mont, into=Var(f"inv_bucket.{d}"))
        window_loop(f, "fermat", digits[:-1], fermat_window,
                    lambda step, last: f.mul(next_base if step else base,
                                             next_base if step else base,
                                             base if last else next_base),
                    lambda d: f.mul(buckets[d], base, buckets[d]))
        top = buckets[digits[-1]]
        f.mul(top, base, top)
        inverse = combine_buckets(buckets, f.mul, None)
    values = [f.mul(v, inverse) for v in (x_scaled.c0, x_scaled.c1, y_scaled.c0, y_scaled.c1)]
    values = [b.canon(f.mul(v, f.one), 0, 1) for v in values]
    for i, v in enumerate(values):
        b.out(v, last=(i == 3))
    b.done()

    return b.compile(main)


def main():
    program = build()
    program.write(UCODE_IMAGE, CONST_IMAGE, __file__)


if __name__ == "__main__":
    main()
