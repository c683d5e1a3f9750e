# -------------------------------------------------------------------
# rpu_solver.py  Fixed-point normal-equation solve and update step
# -------------------------------------------------------------------

FRACTION    = 22
PIVOT_FLOOR = 1 << 14
LOAD_SHIFT  = 7


def nb(value):
    return value if value >= 0 else -value - 1


def lead(value):
    return value.bit_length() - 1


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sat32(value):
    return sat(value, 32)


def power(value, exponent):
    return value << exponent if exponent >= 0 else value >> -exponent


def capture(value):
    exponent = max(0, lead(nb(value)) - 25)
    return value >> exponent, exponent


def solve_update(sums, k):
    """Delta (Q3.20 integers, before the h saturation), update_sat of the delta, solve_floor."""
    upper = {}
    index = 0
    for i in range(8):
        for j in range(i, 8):
            upper[i, j] = sums[index]
            index += 1
    rhs = sums[36:]

    # scaling
    e = [max(lead(nb(upper[i, i])), 0) >> 1 for i in range(8)]
    g = max(lead(nb(rhs[i])) - e[i] for i in range(8))
    a = [[0] * 9 for _ in range(8)]
    for i in range(8):
        for j in range(i + 1, 8):
            mantissa, exponent = capture(upper[i, j])
            a[i][j] = sat32(power(mantissa, exponent + FRACTION - e[i] - e[j]))
        mantissa, exponent = capture(upper[i, i])
        diagonal = sat32(power(mantissa, exponent + FRACTION - 2 * e[i]))
        a[i][i] = diagonal + (diagonal >> LOAD_SHIFT)
        mantissa, exponent = capture(rhs[i])
        a[i][8] = sat32(power(mantissa, exponent + FRACTION - 3 - e[i] - g))

    # elimination
    floor = False
    reciprocal = [0] * 8
    for p in range(8):
        pivot = a[p][p]
        if pivot < PIVOT_FLOOR:
            pivot = PIVOT_FLOOR
            floor = True
        reciprocal[p] = (1 << 44) // pivot
        for i in range(p + 1, 8):
            factor = sat32((a[p][i] * reciprocal[p]) >> FRACTION)
            for j in range(i, 9):
                a[i][j] = sat32(a[i][j] - ((factor * a[p][j]) >> FRACTION))

    # back substitution
    x = [0] * 8
    for i in range(7, -1, -1):
        partial = sum((a[i][j] * x[j]) >> FRACTION for j in range(i + 1, 8))
        x[i] = sat32((sat32(a[i][8] - partial) * reciprocal[i]) >> FRACTION)

    # update
    delta = []
    saturated = False
    for i in range(8):
        value = power(-x[i], g - e[i] - 4 - k)
        clamped = sat(value, 24)
        saturated |= clamped != value
        delta.append(clamped)
    return delta, saturated, floor
