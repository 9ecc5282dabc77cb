import hashlib
import random
import sys
import unittest

import bls12_381 as curve
import h2c
from bls12_381 import E2, E2_ISO, P, Fp2

try:
    from py_ecc.bls import hash_to_curve as py_ecc_h2c
    from py_ecc.optimized_bls12_381 import normalize as py_ecc_normalize
except ImportError:
    py_ecc_h2c = None


def fp2(text):
    c0, c1 = text.split(",")
    return Fp2(int(c0, 16), int(c1, 16))


def point(x_text, y_text):
    return (fp2(x_text), fp2(y_text))


def random_point(rng, target):
    while True:
        x = Fp2(rng.randrange(P), rng.randrange(P))
        y = target.rhs(x).sqrt()
        if y is not None:
            return (x, y)


# RFC 9380, section 6.6.2, step by step, to check the straight-line form
def simple_swu_direct(u):
    a, b, z = E2_ISO.a, E2_ISO.b, h2c.Z
    denominator = z * z * u * u * u * u + z * u * u
    if denominator.is_zero():
        x1 = b / (z * a)
    else:
        x1 = (-b / a) * (1 + denominator.inverse())
    x2 = z * u * u * x1
    x, gx = (x1, E2_ISO.rhs(x1)) if E2_ISO.rhs(x1).is_square() else (x2, E2_ISO.rhs(x2))
    y = gx.sqrt()
    if curve.sgn0(u) != curve.sgn0(y):
        y = -y
    return (x, y)


# EXPAND_MESSAGE_XMD VECTORS, RFC 9380, appendix K.1

XMD_DST = b"QUUX-V01-CS02-with-expander-SHA256-128"
XMD_VECTORS = [
    (b"", 0x20,
     "68a985b87eb6b46952128911f2a4412bbc302a9d759667f87f7a21d803f07235"),
    (b"abc", 0x20,
     "d8ccab23b5985ccea865c6c97b6e5b8350e794e603b4b97902f53a8a0d605615"),
    (b"abcdef0123456789", 0x20,
     "eff31487c770a893cfb36f912fbfcbff40d5661771ca4b2cb4eafe524333f5c1"),
    (b"", 0x80,
     "af84c27ccfd45d41914fdff5df25293e221afc53d8ad2ac06d5e3e29485dadbe"
     "e0d121587713a3e0dd4d5e69e93eb7cd4f5df4cd103e188cf60cb02edc3edf18"
     "eda8576c412b18ffb658e3dd6ec849469b979d444cf7b26911a08e63cf31f9dc"
     "c541708d3491184472c2c29bb749d4286b004ceb5ee6b9a7fa5b646c993f0ced"),
    (b"abc", 0x80,
     "abba86a6129e366fc877aab32fc4ffc70120d8996c88aee2fe4b32d6c7b6437a"
     "647e6c3163d40b76a73cf6a5674ef1d890f95b664ee0afa5359a5c4e07985635"
     "bbecbac65d747d3d2da7ec2b8221b17b0ca9dc8a1ac1c07ea6a1e60583e2cb00"
     "058e77b7b72a298425cd1b941ad4ec65e8afc50303a22c0f99b0509b4c895f40"),
]


# HASH_TO_CURVE VECTORS, RFC 9380, appendix J.10.1

G2_VECTORS = [
    {
        "msg": b"",
        "u0": "03dbc2cce174e91ba93cbb08f26b917f98194a2ea08d1cce75b2b9cc9f21689d80bd79b594a613d0a68eb807dfdc1cf8,"
              "05a2acec64114845711a54199ea339abd125ba38253b70a92c876df10598bd1986b739cad67961eb94f7076511b3b39a",
        "u1": "02f99798e8a5acdeed60d7e18e9120521ba1f47ec090984662846bc825de191b5b7641148c0dbc237726a334473eee94,"
              "145a81e418d4010cc027a68f14391b30074e89e60ee7a22f87217b2f6eb0c4b94c9115b436e6fa4607e95a98de30a435",
        "Q0": ("019ad3fc9c72425a998d7ab1ea0e646a1f6093444fc6965f1cad5a3195a7b1e099c050d57f45e3fa191cc6d75ed7458c,"
               "171c88b0b0efb5eb2b88913a9e74fe111a4f68867b59db252ce5868af4d1254bfab77ebde5d61cd1a86fb2fe4a5a1c1d",
               "0ba10604e62bdd9eeeb4156652066167b72c8d743b050fb4c1016c31b505129374f76e03fa127d6a156213576910fef3,"
               "0eb22c7a543d3d376e9716a49b72e79a89c9bfe9feee8533ed931cbb5373dde1fbcd7411d8052e02693654f71e15410a"),
        "Q1": ("113d2b9cd4bd98aee53470b27abc658d91b47a78a51584f3d4b950677cfb8a3e99c24222c406128c91296ef6b45608be,"
               "13855912321c5cb793e9d1e88f6f8d342d49c0b0dbac613ee9e17e3c0b3c97dfbb5a49cc3fb45102fdbaf65e0efe2632",
               "0fd3def0b7574a1d801be44fde617162aa2e89da47f464317d9bb5abc3a7071763ce74180883ad7ad9a723a9afafcdca,"
               "056f617902b3c0d0f78a9a8cbda43a26b65f602f8786540b9469b060db7b38417915b413ca65f875c130bebfaa59790c"),
        "P": ("0141ebfbdca40eb85b87142e130ab689c673cf60f1a3e98d69335266f30d9b8d4ac44c1038e9dcdd5393faf5c41fb78a,"
              "05cb8437535e20ecffaef7752baddf98034139c38452458baeefab379ba13dff5bf5dd71b72418717047f5b0f37da03d",
              "0503921d7f6a12805e72940b963c0cf3471c7b2a524950ca195d11062ee75ec076daf2d4bc358c4b190c0c98064fdd92,"
              "12424ac32561493f3fe3c260708a12b7c620e7be00099a974e259ddc7d1f6395c3c811cdd19f1e8dbf3e9ecfdcbab8d6"),
    },
    {
        "msg": b"abc",
        "u0": "15f7c0aa8f6b296ab5ff9c2c7581ade64f4ee6f1bf18f55179ff44a2cf355fa53dd2a2158c5ecb17d7c52f63e7195771,"
              "01c8067bf4c0ba709aa8b9abc3d1cef589a4758e09ef53732d670fd8739a7274e111ba2fcaa71b3d33df2a3a0c8529dd",
        "u1": "187111d5e088b6b9acfdfad078c4dacf72dcd17ca17c82be35e79f8c372a693f60a033b461d81b025864a0ad051a06e4,"
              "08b852331c96ed983e497ebc6dee9b75e373d923b729194af8e72a051ea586f3538a6ebb1e80881a082fa2b24df9f566",
        "Q0": ("12b2e525281b5f4d2276954e84ac4f42cf4e13b6ac4228624e17760faf94ce5706d53f0ca1952f1c5ef75239aeed55ad,"
               "05d8a724db78e570e34100c0bc4a5fa84ad5839359b40398151f37cff5a51de945c563463c9efbdda569850ee5a53e77",
               "02eacdc556d0bdb5d18d22f23dcb086dd106cad713777c7e6407943edbe0b3d1efe391eedf11e977fac55f9b94f2489c,"
               "04bbe48bfd5814648d0b9e30f0717b34015d45a861425fabc1ee06fdfce36384ae2c808185e693ae97dcde118f34de41"),
        "Q1": ("19f18cc5ec0c2f055e47c802acc3b0e40c337256a208001dde14b25afced146f37ea3d3ce16834c78175b3ed61f3c537,"
               "15b0dadc256a258b4c68ea43605dffa6d312eef215c19e6474b3e101d33b661dfee43b51abbf96fee68fc6043ac56a58",
               "05e47c1781286e61c7ade887512bd9c2cb9f640d3be9cf87ea0bad24bd0ebfe946497b48a581ab6c7d4ca74b5147287f,"
               "19f98db2f4a1fcdf56a9ced7b320ea9deecf57c8e59236b0dc21f6ee7229aa9705ce9ac7fe7a31c72edca0d92370c096"),
        "P": ("02c2d18e033b960562aae3cab37a27ce00d80ccd5ba4b7fe0e7a210245129dbec7780ccc7954725f4168aff2787776e6,"
              "139cddbccdc5e91b9623efd38c49f81a6f83f175e80b06fc374de9eb4b41dfe4ca3a230ed250fbe3a2acf73a41177fd8",
              "1787327b68159716a37440985269cf584bcb1e621d3a7202be6ea05c4cfe244aeb197642555a0645fb87bf7466b2ba48,"
              "00aa65dae3c8d732d10ecd2c50f8a1baf3001578f71c694e03866e9f3d49ac1e1ce70dd94a733534f106d4cec0eddd16"),
    },
    {
        "msg": b"abcdef0123456789",
        "u0": "0313d9325081b415bfd4e5364efaef392ecf69b087496973b229303e1816d2080971470f7da112c4eb43053130b785e1,"
              "062f84cb21ed89406890c051a0e8b9cf6c575cf6e8e18ecf63ba86826b0ae02548d83b483b79e48512b82a6c0686df8f",
        "u1": "1739123845406baa7be5c5dc74492051b6d42504de008c635f3535bb831d478a341420e67dcc7b46b2e8cba5379cca97,"
              "01897665d9cb5db16a27657760bbea7951f67ad68f8d55f7113f24ba6ddd82caef240a9bfa627972279974894701d975",
        "P": ("121982811d2491fde9ba7ed31ef9ca474f0e1501297f68c298e9f4c0028add35aea8bb83d53c08cfc007c1e005723cd0,"
              "190d119345b94fbd15497bcba94ecf7db2cbfd1e1fe7da034d26cbba169fb3968288b3fafb265f9ebd380512a71c3f2c",
              "05571a0f8d3c08d094576981f4a3b8eda0a8e771fcdcc8ecceaf1356a6acf17574518acb506e435b639353c2e14827c8,"
              "0bb5e7572275c567462d91807de765611490205a941a5a6af3b1691bfe596c31225d3aabdf15faff860cb4ef17c7c3be"),
    },
    {
        "msg": b"a512_" + b"a" * 512,
        "u0": "190b513da3e66fc9a3587b78c76d1d132b1152174d0b83e3c1114066392579a45824c5fa17649ab89299ddd4bda54935,"
              "12ab625b0fe0ebd1367fe9fac57bb1168891846039b4216b9d94007b674de2d79126870e88aeef54b2ec717a887dcf39",
        "u1": "0e6a42010cf435fb5bacc156a585e1ea3294cc81d0ceb81924d95040298380b164f702275892cedd81b62de3aba3f6b5,"
              "117d9a0defc57a33ed208428cb84e54c85a6840e7648480ae428838989d25d97a0af8e3255be62b25c2a85630d2dddd8",
        "P": ("01a6ba2f9a11fa5598b2d8ace0fbe0a0eacb65deceb476fbbcb64fd24557c2f4b18ecfc5663e54ae16a84f5ab7f62534,"
              "11fca2ff525572795a801eed17eb12785887c7b63fb77a42be46ce4a34131d71f7a73e95fee3f812aea3de78b4d01569",
              "0b6798718c8aed24bc19cb27f866f1c9effcdbf92397ad6448b5c9db90d2b9da6cbabf48adc1adf59a1a28344e79d57e,"
              "03a47f8e6d1763ba0cad63d6114c0accbef65707825a511b251a660a9b3994249ae4e63fac38b23da0c398689ee2ab52"),
    },
]

# RFC 9380, section 8.8.2
H_EFF_G2 = int(
    "bc69f08f2ee75b3584c6a0ea91b352888e2a8e9145ad7689986ff031508ffe1329c2f178731db956d82bf015d1212b02ec0ec69d7477c1ae"
    "954cbc06689f6a359894c0adebbf6b4e8020005aaa95551", 16)


class ExpandMessageTest(unittest.TestCase):
    def test_rfc_vectors(self):
        for msg, length, expected in XMD_VECTORS:
            with self.subTest(msg=msg, length=length):
                self.assertEqual(h2c.expand_message_xmd(msg, XMD_DST, length).hex(), expected)

    def test_limits(self):
        with self.assertRaises(ValueError):
            h2c.expand_message_xmd(b"", XMD_DST, 255 * 32 + 1)
        with self.assertRaises(ValueError):
            h2c.expand_message_xmd(b"", b"d" * 256, 32)


class HashToCurveVectorTest(unittest.TestCase):
    def test_hash_to_field(self):
        for vector in G2_VECTORS:
            with self.subTest(msg=vector["msg"][:16]):
                u0, u1 = h2c.hash_to_field(vector["msg"], h2c.SUITE_DST)
                self.assertEqual(u0, fp2(vector["u0"]))
                self.assertEqual(u1, fp2(vector["u1"]))

    def test_map_to_curve(self):
        for vector in G2_VECTORS:
            if "Q0" not in vector:
                continue
            with self.subTest(msg=vector["msg"]):
                self.assertEqual(h2c.map_to_curve(fp2(vector["u0"])), point(*vector["Q0"]))
                self.assertEqual(h2c.map_to_curve(fp2(vector["u1"])), point(*vector["Q1"]))

    def test_hash_to_curve(self):
        for vector in G2_VECTORS:
            with self.subTest(msg=vector["msg"][:16]):
                result = h2c.hash_to_curve(vector["msg"])
                self.assertEqual(result, point(*vector["P"]))
                self.assertTrue(E2.is_on(result))
                self.assertTrue(curve.in_subgroup(result))

    def test_point_from_strings(self):
        for vector in G2_VECTORS:
            with self.subTest(msg=vector["msg"][:16]):
                x, y = point(*vector["P"])
                strings = h2c.strings_from_msg(vector["msg"])
                self.assertEqual(h2c.point_from_strings(strings), (x.c0, x.c1, y.c0, y.c1))


class FieldTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(1)

    def test_sgn0(self):
        self.assertEqual(curve.sgn0(Fp2(0, 0)), 0)
        self.assertEqual(curve.sgn0(Fp2(0, 1)), 1)
        self.assertEqual(curve.sgn0(Fp2(0, 2)), 0)
        self.assertEqual(curve.sgn0(Fp2(1, 0)), 1)
        self.assertEqual(curve.sgn0(Fp2(2, 1)), 0)
        self.assertEqual(curve.sgn0(Fp2(P - 1, 0)), 0)

    def test_inverse_and_sqrt(self):
        for _ in range(50):
            a = Fp2(self.rng.randrange(P), self.rng.randrange(P))
            self.assertEqual(a * a.inverse(), Fp2(1))
            root = (a * a).sqrt()
            self.assertIn(root, (a, -a))
            if not a.is_square():
                self.assertIsNone(a.sqrt())
        self.assertFalse(h2c.Z.is_square())

    def test_sqrt_ratio(self):
        for _ in range(50):
            u = Fp2(self.rng.randrange(P), self.rng.randrange(P))
            v = Fp2(self.rng.randrange(1, P), self.rng.randrange(P))
            is_qr, y = h2c.sqrt_ratio(u, v)
            ratio = u / v
            self.assertEqual(is_qr, ratio.is_square())
            self.assertEqual(y * y, ratio if is_qr else h2c.Z * ratio)
        is_qr, y = h2c.sqrt_ratio(Fp2(0), Fp2(5, 7))
        self.assertTrue(is_qr)
        self.assertTrue(y.is_zero())

    def test_simple_swu_forms_agree(self):
        inputs = [Fp2(0), Fp2(1), Fp2(0, 1), Fp2(P - 1, P - 1)]
        inputs += [Fp2(self.rng.randrange(P), self.rng.randrange(P)) for _ in range(20)]
        for u in inputs:
            with self.subTest(u=u):
                mapped = h2c.map_to_curve_simple_swu(u)
                self.assertEqual(mapped, simple_swu_direct(u))
                self.assertTrue(E2_ISO.is_on(mapped))


class CurveTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(2)

    def test_iso_map_lands_on_e2(self):
        for _ in range(10):
            image = h2c.iso_map(random_point(self.rng, E2_ISO))
            self.assertTrue(E2.is_on(image))

    def test_iso_map_is_homomorphism(self):
        first = random_point(self.rng, E2_ISO)
        second = random_point(self.rng, E2_ISO)
        self.assertEqual(h2c.iso_map(curve.add(E2_ISO, first, second)),
                         curve.add(E2, h2c.iso_map(first), h2c.iso_map(second)))

    def test_effective_cofactor(self):
        self.assertEqual(curve.H_EFF, H_EFF_G2)
        for _ in range(2):
            start = random_point(self.rng, E2)
            self.assertFalse(curve.in_subgroup(start))
            cleared = curve.clear_cofactor(start)
            self.assertEqual(cleared, curve.mul(E2, H_EFF_G2, start))
            self.assertTrue(curve.in_subgroup(cleared))

    # psi acts on G2 as multiplication by p, and p = x mod r
    def test_psi_on_g2(self):
        member = h2c.hash_to_curve(b"psi")
        self.assertTrue(E2.is_on(curve.psi(member)))
        self.assertEqual(curve.psi(member), curve.mul(E2, curve.X_PARAM, member))
        self.assertEqual(curve.psi2(member), curve.psi(curve.psi(member)))

    def test_subgroup_check_rejects(self):
        outside = random_point(self.rng, E2)
        self.assertTrue(E2.is_on(outside))
        self.assertFalse(curve.in_subgroup(outside))


class CompleteAdditionTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(3)

    def check_complete(self, target, first, second):
        expected = curve.add(target, first, second)
        result = curve.add_complete(target, curve.to_projective(first),
                                    curve.to_projective(second))
        self.assertEqual(curve.to_affine(result), expected)

    def test_against_affine(self):
        for target in (E2_ISO, E2):
            first = random_point(self.rng, target)
            second = random_point(self.rng, target)
            with self.subTest(curve=target.name):
                self.check_complete(target, first, second)
                self.check_complete(target, first, first)
                self.check_complete(target, first, curve.neg(first))
                self.check_complete(target, first, None)
                self.check_complete(target, None, None)

    def test_inverse_sums_to_infinity(self):
        first = random_point(self.rng, E2_ISO)
        x, y, z = curve.add_complete(E2_ISO, curve.to_projective(first),
                                     curve.to_projective(curve.neg(first)))
        self.assertTrue(z.is_zero())
        self.assertFalse(y.is_zero())

    def test_equal_inputs(self):
        e0, e1 = self.rng.randrange(P), self.rng.randrange(P)
        u = Fp2(e0, e1)
        mapped = h2c.map_to_curve(u)
        expected = curve.clear_cofactor(curve.double(E2, mapped))
        result = h2c.point_from_strings([e0, e1, e0 + P, e1 + 3 * P])
        self.assertNotEqual(result, (0, 0, 0, 0))
        self.assertEqual(result, (expected[0].c0, expected[0].c1,
                                  expected[1].c0, expected[1].c1))
        self.assertTrue(curve.in_subgroup(expected))

    def test_opposite_inputs(self):
        e0, e1 = self.rng.randrange(1, P), self.rng.randrange(P)
        first = h2c.map_to_curve_simple_swu(Fp2(e0, e1))
        second = h2c.map_to_curve_simple_swu(Fp2(P - e0, P - e1))
        self.assertEqual(second, curve.neg(first))
        self.assertIsNone(curve.add(E2_ISO, first, second))
        self.assertEqual(h2c.point_from_strings([e0, e1, P - e0, P - e1]), (0, 0, 0, 0))


class MontgomeryTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(4)

    def test_constants(self):
        self.assertEqual(P * h2c.N_PRIME % 2**64, 2**64 - 1)
        self.assertLess(4 * P, h2c.R)

    def test_schedule(self):
        schedule = h2c.MONT_SCHEDULE
        self.assertEqual(len(schedule), 78)
        self.assertEqual(len({step[0] for step in schedule}), 11)
        for kind in ("ab", "qp"):
            pairs = sorted((i, j) for _, step_kind, i, j in schedule if step_kind == kind)
            self.assertEqual(pairs, [(i, j) for i in range(6) for j in range(6)])
        digits = [(column, i) for column, kind, i, _ in schedule if kind == "q"]
        self.assertEqual(digits, [(k, k) for k in range(6)])
        for column, kind, i, j in schedule:
            if kind != "q":
                self.assertEqual(i + j, column)

    def check_product(self, a, b):
        result = h2c.mont_mul_words(a, b)
        self.assertLess(result, 2 * P)
        self.assertEqual(result % P, a * b * h2c.R_INV % P)

    def test_edge_inputs(self):
        edges = [0, 1, P - 1, P, P + 1, 2 * P - 1, h2c.R2, 2**383 % (2 * P)]
        for a in edges:
            for b in edges:
                with self.subTest(a=a, b=b):
                    self.check_product(a, b)

    def test_random_inputs(self):
        for _ in range(2000):
            self.check_product(self.rng.randrange(2 * P), self.rng.randrange(2 * P))

    def test_operand_range(self):
        with self.assertRaises(AssertionError):
            h2c.mont_mul_words(2 * P, 1)
        with self.assertRaises(AssertionError):
            h2c.mont_mul_words(1, -1)

    def test_entry_and_exit(self):
        for _ in range(20):
            value = self.rng.randrange(P)
            mont = h2c.mont_mul_words(value, h2c.R2)
            self.assertEqual(mont % P, h2c.to_mont(value))
            back = h2c.mont_mul_words(mont, 1)
            self.assertEqual(h2c.canon(back)[0], value)
            self.assertEqual(h2c.from_mont(h2c.to_mont(value)), value)


class AddSubTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(5)

    def test_add_and_sub(self):
        edges = [0, 1, P - 1, P, P + 1, 2 * P - 1]
        pairs = [(a, b) for a in edges for b in edges]
        pairs += [(self.rng.randrange(2 * P), self.rng.randrange(2 * P)) for _ in range(200)]
        for a, b in pairs:
            total = h2c.addsub_add(a, b)
            difference = h2c.addsub_sub(a, b)
            self.assertLess(total, 2 * P)
            self.assertLess(difference, 2 * P)
            self.assertEqual(total % P, (a + b) % P)
            self.assertEqual(difference % P, (a - b) % P)

    def test_canon(self):
        self.assertEqual(h2c.canon(0), (0, 1, 0))
        self.assertEqual(h2c.canon(P), (0, 1, 0))
        self.assertEqual(h2c.canon(P + 1), (1, 0, 1))
        self.assertEqual(h2c.canon(2 * P - 1), (P - 1, 0, 0))
        self.assertEqual(h2c.canon(P - 1), (P - 1, 0, 0))

    def test_operand_range(self):
        with self.assertRaises(AssertionError):
            h2c.addsub_add(2 * P, 0)
        with self.assertRaises(AssertionError):
            h2c.canon(2 * P)


class HardwareViewTest(unittest.TestCase):
    def test_strings(self):
        uniform = h2c.expand_message_xmd(b"abc", h2c.SUITE_DST, 256)
        strings = h2c.strings_from_msg(b"abc")
        self.assertEqual(len(strings), 4)
        self.assertEqual(strings[2].to_bytes(64, "big"), uniform[128:192])
        self.assertEqual(h2c.reduce_strings(strings), [s % P for s in strings])

    def test_beats(self):
        strings = [2**512 - 1 - s for s in range(4)]
        beats = h2c.beats_from_strings(strings)
        self.assertEqual(len(beats), 16)
        self.assertEqual(beats[0], 2**128 - 1)
        self.assertEqual(beats[7], 2**128 - 2)
        values = (P - 1, 1, 2**383, 0)
        beats = h2c.beats_from_point(values)
        self.assertEqual(len(beats), 12)
        self.assertEqual(beats[3:6], [0, 0, 1])
        self.assertEqual(beats[6], 2**127)


class PyEccCrossCheck(unittest.TestCase):
    def test_random_messages(self):
        if py_ecc_h2c is None:
            reason = "py_ecc is not installed, cross-check not run"
            print(f"SKIP {reason}", file=sys.stderr)
            self.skipTest(reason)
        rng = random.Random(6)
        for length in (0, 1, 33, 100):
            msg = bytes(rng.randrange(256) for _ in range(length))
            with self.subTest(msg=msg.hex()):
                other = py_ecc_normalize(py_ecc_h2c.hash_to_G2(msg, h2c.SUITE_DST, hashlib.sha256))
                x, y = h2c.hash_to_curve(msg)
                self.assertEqual([x.c0, x.c1, y.c0, y.c1],
                                 [other[0].coeffs[0], other[0].coeffs[1],
                                  other[1].coeffs[0], other[1].coeffs[1]])


if __name__ == "__main__":
    unittest.main()
