# RLS update arithmetic

from arith import rne, sat

SLOTS = 12
CHAINS = 4


def bitlen(x):
    return x.bit_length()


def cabs(z):
    return max(abs(z[0]), abs(z[1]))


def clamp(x, low, high):
    return max(low, min(high, x))


def clamp_exponent(x):
    return clamp(x, -32, 31)


STORES = ("u", "k", "p", "w")


class Flags:
    """Saturation seen by the stores of one update, counted per store."""

    def __init__(self):
        self.saturated = False
        self.store = None
        self.clips = {name: 0 for name in STORES}

    def clip(self, value, bits):
        clipped = sat(value, bits)
        if clipped != value:
            self.saturated = True
            if self.store is not None:
                self.clips[self.store] += 1
        return clipped


def align(v, s, flags):
    """Return v * 2^s saturated to 44 bits for s >= 0, rne(v, -s) otherwise, on I and Q."""
    if s >= 0:
        return (flags.clip(v[0] << s, 44), flags.clip(v[1] << s, 44))
    return (rne(v[0], -s), rne(v[1], -s))


def store(y, flags):
    return (flags.clip(rne(y[0], 20), 20), flags.clip(rne(y[1], 20), 20))


def divide_rne(numerator, denominator):
    """Return numerator / denominator rounded to nearest, ties to even, for positive operands."""
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


# Gain vector

def pass_u(p, exponent_p, phi, used, flags):
    """Return (u, E_u, Mu) for u = P phi over the used slots."""
    sums = []
    for i in range(SLOTS):
        if not used[i]:
            sums.append((0, 0))
            continue
        acc_i = 0
        acc_q = 0
        for j in range(SLOTS):
            if not used[j]:
                continue
            entry = p[i][j]
            acc_i += entry[0] * phi[j][0] - entry[1] * phi[j][1]
            acc_q += entry[0] * phi[j][1] + entry[1] * phi[j][0]
        sums.append((acc_i, acc_q))
    width = bitlen(max(cabs(value) for value in sums))
    exponent_u = clamp_exponent(exponent_p + width - 33)
    u = []
    for i in range(SLOTS):
        if used[i]:
            u.append(store(align(sums[i], exponent_p - exponent_u + 5, flags), flags))
        else:
            u.append((0, 0))
    return u, exponent_u, max(cabs(value) for value in u)


def alpha_scaled(phi, u, exponent_u, m):
    """Return alpha at a scale of 2^-24: 2^24 - 2^(24 - m) + rne(max(B, 0), 10 - E_u)."""
    b = 0
    for t in range(SLOTS):
        b += phi[t][0] * u[t][0] + phi[t][1] * u[t][1]
    return (1 << 24) - (1 << (24 - m)) + rne(max(b, 0), 10 - exponent_u)


def reciprocal(a):
    """Return (R, E_r) with 1 / alpha = R * 2^(E_r - 19), from alpha scaled by 2^24."""
    n = bitlen(a)
    d24 = rne(a, n - 24)
    if d24 == 1 << 24:
        d24 = 1 << 23
        n += 1
    r = min(divide_rne(1 << 42, d24), (1 << 19) - 1)
    return r, 25 - n


def pass_k(r, exponent_r, u, exponent_u, mu, flags):
    """Return (k, E_k, Mk) for k = r u."""
    exponent_k = clamp_exponent(exponent_r + exponent_u + bitlen(mu) - 19)
    shift = exponent_r + exponent_u - exponent_k + 1
    k = [store(align((r * value[0], r * value[1]), shift, flags), flags) for value in u]
    return k, exponent_k, max(cabs(value) for value in k)


# Covariance pass

def delta_threshold_bits(delta_exp, exponent_new):
    return clamp(delta_exp - exponent_new + 39, 0, 46)


def held_rows(p, exponent_p, used, delta_exp):
    """Return the rows whose stored diagonal has reached delta: p_tt.I >= 2^clamp(D - E_P + 19, 0, 19)."""
    threshold = 1 << clamp(delta_exp - exponent_p + 19, 0, 19)
    return [bool(used[t]) and p[t][t][0] >= threshold for t in range(SLOTS)]


def pass_p(p, exponent_p, mp, k, exponent_k, u, exponent_u, used, m, delta_exp, flags):
    """Return (new P, E_P', MP') for P' = (P - k u^H) / lambda on the used upper triangle, mirrored.

    Entries of free slots are left as they are, since they are neither read nor written.
    """
    exponent_new = clamp_exponent(exponent_p + bitlen(mp) - 18)
    shift_p = exponent_p - exponent_new + 20
    shift_ku = exponent_k + exponent_u - exponent_new + 1
    threshold = 1 << delta_threshold_bits(delta_exp, exponent_new)
    held = held_rows(p, exponent_p, used, delta_exp)
    new = [row[:] for row in p]
    largest = 0
    for j in range(SLOTS):
        for i in range(j + 1):
            if not (used[i] and used[j]):
                continue
            ku = (k[i][0] * u[j][0] + k[i][1] * u[j][1], k[i][1] * u[j][0] - k[i][0] * u[j][1])
            old = align(p[i][j], shift_p, flags)
            product = align(ku, shift_ku, flags)
            x = (old[0] - product[0], old[1] - product[1])
            if i == j and x[0] >= threshold:
                y = x
            elif i != j and (held[i] or held[j]):
                y = x
            else:
                y1 = (x[0] + (x[0] >> m), x[1] + (x[1] >> m))
                y = (y1[0] + (y1[0] >> (2 * m)), y1[1] + (y1[1] >> (2 * m)))
            entry = store(y, flags)
            if i == j:
                entry = (entry[0], 0)
            new[i][j] = entry
            new[j][i] = (entry[0], flags.clip(-entry[1], 20))
            largest = max(largest, cabs(entry))
    return new, exponent_new, largest


def pass_rescale(p, exponent_p, exponent_new, used, flags):
    """Return (P, MP) with every used entry moved to exponent_new.

    This is the covariance pass with a zero product and no division by lambda.
    """
    shift = exponent_p - exponent_new + 20
    new = [row[:] for row in p]
    largest = 0
    for j in range(SLOTS):
        for i in range(j + 1):
            if not (used[i] and used[j]):
                continue
            entry = store(align(p[i][j], shift, flags), flags)
            if i == j:
                entry = (entry[0], 0)
            new[i][j] = entry
            new[j][i] = (entry[0], flags.clip(-entry[1], 20))
            largest = max(largest, cabs(entry))
    return new, largest


# Weight pass

def weight_exponent(exponent_w, width_w, exponent_k, mk, error):
    return clamp(max(exponent_w + width_w - 18, exponent_k + bitlen(mk) + bitlen(cabs(error)) - 32), -32, 19)


def pass_w(weights, exponent_w, width_w, k, exponent_k, mk, error, used, flags):
    """Return (new weights, E'_c, bit length of the largest) for one chain: w += conj(k) e.

    Slots that are not used keep their old words (None marks a word the pass does not write).
    """
    exponent_new = weight_exponent(exponent_w, width_w, exponent_k, mk, error)
    shift_w = exponent_w - exponent_new + 20
    shift_ke = exponent_k - exponent_new + 5
    new = []
    largest = 0
    for t in range(SLOTS):
        if not used[t]:
            new.append(None)
            continue
        kt = k[t]
        ke = (kt[0] * error[0] + kt[1] * error[1], kt[0] * error[1] - kt[1] * error[0])
        old = align(weights[t], shift_w, flags)
        increment = align(ke, shift_ke, flags)
        entry = store((old[0] + increment[0], old[1] + increment[1]), flags)
        new.append(entry)
        largest = max(largest, cabs(entry))
    return new, exponent_new, bitlen(largest)


# Update state

class UpdateEngine:
    """Covariance, exponents and both weight banks, as the updater holds them."""

    def __init__(self):
        self.p = [[None] * SLOTS for _ in range(SLOTS)]
        self.exponent_p = 0
        self.mp = 0
        self.exponent_u = 0
        self.exponent_k = 0
        self.weights = [[[None] * CHAINS for _ in range(SLOTS)] for _ in range(2)]
        self.exponent_w = [[-32] * CHAINS for _ in range(2)]
        self.width_w = [[0] * CHAINS for _ in range(2)]
        self.bank = 0

    def core_reset(self):
        self.exponent_p = 0
        self.mp = 0
        self.exponent_u = 0
        self.exponent_k = 0
        self.exponent_w = [[-32] * CHAINS for _ in range(2)]
        self.width_w = [[0] * CHAINS for _ in range(2)]
        self.bank = 0

    def reseed(self, slot, delta_exp, used):
        """Reseed row and column slot of P with delta and zero the slot's weights in both banks.

        used holds the slots in use before the load. A delta that does not fit at E_P raises E_P
        first, which moves every used entry to the new exponent.
        """
        exponent_seed = clamp_exponent(delta_exp + 2)
        if not any(used):
            self.exponent_p = exponent_seed
            self.mp = 0
        elif self.exponent_p <= delta_exp and self.exponent_p < exponent_seed:
            self.p, self.mp = pass_rescale(self.p, self.exponent_p, exponent_seed, used, Flags())
            self.exponent_p = exponent_seed
        s = 19 + delta_exp - self.exponent_p
        if s >= 19:
            dm = (1 << 19) - 1
        elif s >= 0:
            dm = 1 << s
        else:
            dm = 1
        for i in range(SLOTS):
            self.p[slot][i] = (0, 0)
            self.p[i][slot] = (0, 0)
        self.p[slot][slot] = (dm, 0)
        self.mp = max(self.mp, dm)
        for bank in range(2):
            self.weights[bank][slot] = [(0, 0)] * CHAINS

    def update(self, phi, errors, used, m, delta_exp):
        """Run the passes of one update into the bank that is not current, and return its saturation."""
        flags = Flags()
        p = [[(self.p[i][j] if used[i] and used[j] else (0, 0)) for j in range(SLOTS)] for i in range(SLOTS)]
        for i in range(SLOTS):
            for j in range(SLOTS):
                if used[i] and used[j] and p[i][j] is None:
                    raise ValueError(f"covariance entry ({i}, {j}) read before it was written")

        # Form the gain
        flags.store = "u"
        u, exponent_u, mu = pass_u(p, self.exponent_p, phi, used, flags)
        a = alpha_scaled(phi, u, exponent_u, m)
        r, exponent_r = reciprocal(a)
        flags.store = "k"
        k, exponent_k, mk = pass_k(r, exponent_r, u, exponent_u, mu, flags)
        self.exponent_u = exponent_u
        self.exponent_k = exponent_k

        # Update the covariance
        flags.store = "p"
        new_p, exponent_p, mp = pass_p(p, self.exponent_p, self.mp, k, exponent_k, u, exponent_u, used, m,
                                       delta_exp, flags)
        for i in range(SLOTS):
            for j in range(SLOTS):
                if used[i] and used[j]:
                    self.p[i][j] = new_p[i][j]
        self.exponent_p = exponent_p
        self.mp = mp

        # Update the weights into the other bank
        current = self.bank
        other = 1 - current
        flags.store = "w"
        for c in range(CHAINS):
            column = [self.weights[current][t][c] for t in range(SLOTS)]
            for t in range(SLOTS):
                if used[t] and column[t] is None:
                    raise ValueError(f"weight of slot {t} chain {c} read before it was written")
            new, exponent, width = pass_w(column, self.exponent_w[current][c], self.width_w[current][c],
                                          k, exponent_k, mk, errors[c], used, flags)
            for t in range(SLOTS):
                if new[t] is not None:
                    self.weights[other][t][c] = new[t]
            self.exponent_w[other][c] = exponent
            self.width_w[other][c] = width
        return flags.saturated, {"a": a, "r": r, "exponent_r": exponent_r, "u": u, "k": k,
                                 "clips": dict(flags.clips)}

    def swap(self):
        self.bank = 1 - self.bank
