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


def energy(psi):
    return psi[0] * psi[0] + psi[1] * psi[1]


def score(acc):
    """Return (e, S) with every acc >> e in 16 bits and S the sum of the squares of those values."""
    e = 0
    while any(not (-(1 << 15) <= (x >> e) <= (1 << 15) - 1) for x in acc):
        e += 1
    return e, sum((x >> e) ** 2 for x in acc)


def energy_pair(total):
    """Return (g, F) with F = total >> g below 2^15 for the smallest such g."""
    g = 0
    while total >> g >= 1 << 15:
        g += 1
    return g, total >> g


def ranks_above(score_new, energy_new, score_best, energy_best):
    """Return whether V / E' of the new window is strictly above that of the best, by cross-multiplication."""
    e_new, s_new = score_new
    g_new, f_new = energy_new
    e_best, s_best = score_best
    g_best, f_best = energy_best
    left = s_new * max(f_best, 1)
    right = s_best * max(f_new, 1)
    return left << (2 * e_new + g_best) > right << (2 * e_best + g_new)


def best_score_word(pair):
    e, s = pair
    return ((e & 0x3F) << 26) | ((s >> 8) & 0x3FFFFFF)


def best_energy_word(pair):
    g, f = pair
    return ((g & 0x3F) << 26) | (f & 0x7FFF)
