# Candidate scoring

CHAINS = 4


def accumulate(acc, psi, errors):
    """Add conj(psi) e_c to the eight accumulators [I0, Q0, I1, Q1, ...]."""
    out = list(acc)
    for c in range(CHAINS):
        e = errors[c]
        out[2 * c] += psi[0] * e[0] + psi[1] * e[1]
        out[2 * c + 1] += psi[0] * e[1] - psi[1] * e[0]
    return out


def score(acc):
    """Return (e, S) with every acc >> e in 16 bits and S the sum of the squares of those values."""
    e = 0
    while any(not (-(1 << 15) <= (x >> e) <= (1 << 15) - 1) for x in acc):
        e += 1
    return e, sum((x >> e) ** 2 for x in acc)


def score_value(pair):
    e, s = pair
    return s << (2 * e)


def best_score_word(pair):
    e, s = pair
    return ((e & 0x3F) << 26) | ((s >> 8) & 0x3FFFFFF)
