# Fixed-point arithmetic of the canceller


def rne(x, s):
    """Return x / 2**s rounded to nearest, ties to even (x * 2**-s for s <= 0)."""
    if s <= 0:
        return x << -s
    q = x >> s
    rem = x - (q << s)
    half = 1 << (s - 1)
    if rem > half or (rem == half and (q & 1)):
        q += 1
    return q


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if x > high:
        return high
    if x < low:
        return low
    return x


def sat16(x):
    return sat(x, 16)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Complex pairs (I, Q)

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """Return a * conj(b)."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def crne(a, s):
    return (rne(a[0], s), rne(a[1], s))


def crne_sat(a, s, bits):
    return (sat(rne(a[0], s), bits), sat(rne(a[1], s), bits))


# Sample words

def unpack_word(word):
    """Split a 32-bit {Q, I} word into a complex pair."""
    return (signed(word, 16), signed(word >> 16, 16))


def pack_word(value):
    return (unsigned(value[1], 16) << 16) | unsigned(value[0], 16)


def unpack_bus(bus, chains=4):
    return [unpack_word(bus >> (32 * k)) for k in range(chains)]


def pack_bus(values):
    bus = 0
    for k, value in enumerate(values):
        bus |= pack_word(value) << (32 * k)
    return bus


# Basis term

def basis_term(a, b, c):
    """Return sat16(rne(sat16(rne(a * b, 15)) * conj(c), 15))."""
    p16 = crne_sat(cmul(a, b), 15, 16)
    return crne_sat(cmul_conj(p16, c), 15, 16)


# Cancellation

def weight_shift(exponent):
    """Return the output shift 19 - E for a weight exponent, E saturated to -32..19."""
    return 19 - max(-32, min(19, exponent))


def cancel_chain(received, weights, terms, mask, exponent):
    """Return sat16(r - rne(sum of w * phi over unmasked slots, 19 - E)) for one chain."""
    acc = (0, 0)
    for w, phi, live in zip(weights, terms, mask):
        if live:
            acc = cadd(acc, cmul(w, phi))
    difference = csub(received, crne(acc, weight_shift(exponent)))
    return (sat16(difference[0]), sat16(difference[1]))
