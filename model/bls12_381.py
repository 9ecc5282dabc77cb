# FIELD PARAMETERS

P = 0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFAAAB
R_ORDER = 0x73EDA753299D7D483339D80809A1D80553BDA402FFFE5BFEFFFFFFFF00000001
X_PARAM = -0xD201000000010000  # curve parameter x, negative

# cofactor of E2 and the effective cofactor of RFC 9380, section 8.8.2
H2 = (X_PARAM**8 - 4 * X_PARAM**7 + 5 * X_PARAM**6 - 4 * X_PARAM**4
      + 6 * X_PARAM**3 - 4 * X_PARAM**2 - 4 * X_PARAM + 13) // 9
H_EFF = 3 * (X_PARAM**2 - 1) * H2


# FP

def fp_inv(a):
    if a % P == 0:
        raise ZeroDivisionError("inverse of 0 in Fp")
    return pow(a, -1, P)


def fp_is_square(a):
    return pow(a, (P - 1) // 2, P) in (0, 1)


def fp_sqrt(a):
    root = pow(a, (P + 1) // 4, P)
    if root * root % P != a % P:
        return None
    return root


# FP2 = FP[i] / (i^2 + 1)

class Fp2:
    __slots__ = ("c0", "c1")

    def __init__(self, c0, c1=0):
        self.c0 = c0 % P
        self.c1 = c1 % P

    @staticmethod
    def lift(value):
        return value if isinstance(value, Fp2) else Fp2(value)

    def __eq__(self, other):
        other = Fp2.lift(other)
        return self.c0 == other.c0 and self.c1 == other.c1

    def __hash__(self):
        return hash((self.c0, self.c1))

    def __repr__(self):
        return f"Fp2({self.c0:#x}, {self.c1:#x})"

    def __add__(self, other):
        other = Fp2.lift(other)
        return Fp2(self.c0 + other.c0, self.c1 + other.c1)

    __radd__ = __add__

    def __sub__(self, other):
        other = Fp2.lift(other)
        return Fp2(self.c0 - other.c0, self.c1 - other.c1)

    def __rsub__(self, other):
        return Fp2.lift(other) - self

    def __neg__(self):
        return Fp2(-self.c0, -self.c1)

    def __mul__(self, other):
        if isinstance(other, int):
            return Fp2(self.c0 * other, self.c1 * other)
        return Fp2(self.c0 * other.c0 - self.c1 * other.c1,
                   self.c0 * other.c1 + self.c1 * other.c0)

    __rmul__ = __mul__

    def __truediv__(self, other):
        return self * Fp2.lift(other).inverse()

    def __pow__(self, exponent):
        result = Fp2(1)
        base = self
        while exponent:
            if exponent & 1:
                result = result * base
            base = base * base
            exponent >>= 1
        return result

    def is_zero(self):
        return self.c0 == 0 and self.c1 == 0

    def conjugate(self):
        return Fp2(self.c0, -self.c1)

    def norm(self):
        return (self.c0 * self.c0 + self.c1 * self.c1) % P

    def inverse(self):
        scale = fp_inv(self.norm())
        return Fp2(self.c0 * scale, -self.c1 * scale)

    def is_square(self):
        return fp_is_square(self.norm())

    # p = 3 mod 4, so the root is a^((p-3)/4) times a and a fix-up factor
    def sqrt(self):
        if self.is_zero():
            return Fp2(0)
        a1 = self ** ((P - 3) // 4)
        alpha = a1 * a1 * self
        x0 = a1 * self
        if alpha == Fp2(-1):
            root = Fp2(0, 1) * x0
        else:
            root = (alpha + 1) ** ((P - 1) // 2) * x0
        if root * root != self:
            return None
        return root


I = Fp2(0, 1)


# RFC 9380, section 4.1, for m = 2
def sgn0(value):
    sign_0 = value.c0 & 1
    zero_0 = value.c0 == 0
    sign_1 = value.c1 & 1
    return sign_0 | (zero_0 & sign_1)


# CURVES

class Curve:
    def __init__(self, name, a, b):
        self.name = name
        self.a = Fp2.lift(a)
        self.b = Fp2.lift(b)

    def rhs(self, x):
        return x * x * x + self.a * x + self.b

    def is_on(self, point):
        if point is None:
            return True
        x, y = point
        return y * y == self.rhs(x)


E2 = Curve("E2", 0, Fp2(4, 4))
E2_ISO = Curve("E2'", Fp2(0, 240), Fp2(1012, 1012))


# AFFINE ARITHMETIC
# Points are (x, y) tuples of Fp2, and None is the point at infinity.

def neg(point):
    if point is None:
        return None
    x, y = point
    return (x, -y)


def double(curve, point):
    if point is None:
        return None
    x, y = point
    if y.is_zero():
        return None
    slope = (3 * x * x + curve.a) / (2 * y)
    x3 = slope * slope - 2 * x
    return (x3, slope * (x - x3) - y)


def add(curve, first, second):
    if first is None:
        return second
    if second is None:
        return first
    x1, y1 = first
    x2, y2 = second
    if x1 == x2:
        if y1 == y2:
            return double(curve, first)
        return None
    slope = (y2 - y1) / (x2 - x1)
    x3 = slope * slope - x1 - x2
    return (x3, slope * (x1 - x3) - y1)


def sub(curve, first, second):
    return add(curve, first, neg(second))


def mul(curve, scalar, point):
    if scalar < 0:
        return mul(curve, -scalar, neg(point))
    result = None
    for bit in bin(scalar)[2:]:
        result = double(curve, result)
        if bit == "1":
            result = add(curve, result, point)
    return result


def in_subgroup(point):
    return E2.is_on(point) and mul(E2, R_ORDER, point) is None


# PROJECTIVE ARITHMETIC
# Homogeneous (X : Y : Z) with x = X/Z and y = Y/Z. Z = 0 is the point at infinity.

def to_projective(point):
    if point is None:
        return (Fp2(0), Fp2(1), Fp2(0))
    x, y = point
    return (x, y, Fp2(1))


def to_affine(point):
    x, y, z = point
    if z.is_zero():
        return None
    z_inv = z.inverse()
    return (x * z_inv, y * z_inv)


# Renes, Costello and Batina, "Complete addition formulas for prime order
# elliptic curves", algorithm 1. It holds for any pair of points here,
# doubling and inverses included, because neither curve has a point of order 2.
def add_complete(curve, first, second):
    x1, y1, z1 = first
    x2, y2, z2 = second
    a = curve.a
    b3 = 3 * curve.b

    t0 = x1 * x2
    t1 = y1 * y2
    t2 = z1 * z2
    t3 = (x1 + y1) * (x2 + y2) - (t0 + t1)
    t4 = (x1 + z1) * (x2 + z2) - (t0 + t2)
    t5 = (y1 + z1) * (y2 + z2) - (t1 + t2)

    z3 = a * t4 + b3 * t2
    x3 = t1 - z3
    z3 = t1 + z3
    y3 = x3 * z3

    t1 = 3 * t0 + a * t2
    t4 = b3 * t4 + a * (t0 - a * t2)
    y3 = y3 + t1 * t4
    x3 = t3 * x3 - t5 * t4
    z3 = t5 * z3 + t3 * t1
    return (x3, y3, z3)


# PSI ENDOMORPHISM, RFC 9380, appendix G.3

PSI_X = (Fp2(1, 1) ** ((P - 1) // 3)).inverse()
PSI_Y = (Fp2(1, 1) ** ((P - 1) // 2)).inverse()
PSI2_X = (Fp2(2) ** ((P - 1) // 3)).inverse()


def psi(point):
    if point is None:
        return None
    x, y = point
    return (x.conjugate() * PSI_X, y.conjugate() * PSI_Y)


def psi2(point):
    if point is None:
        return None
    x, y = point
    return (x * PSI2_X, -y)


# Budroni and Pintore, in the steps of RFC 9380, appendix G.3
def clear_cofactor(point):
    t1 = mul(E2, X_PARAM, point)
    t2 = psi(point)
    t3 = double(E2, point)
    t3 = psi2(t3)
    t3 = sub(E2, t3, t2)
    t2 = add(E2, t1, t2)
    t2 = mul(E2, X_PARAM, t2)
    t3 = add(E2, t3, t2)
    t3 = sub(E2, t3, t1)
    return sub(E2, t3, point)
