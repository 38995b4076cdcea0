"""Reed-Solomon stage code of juneberry-ecc: GF(2^8) with 0x11D, alpha = 2, 64 symbols."""

ROWS = 64
PRIMITIVE = 0x11D
MAX_PARITY = 16

# FIELD TABLES
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^8)")
    return EXP[255 - LOG[a]]


def power(exponent):
    """alpha ** exponent for any integer exponent."""
    return EXP[exponent % 255]


def poly_eval(coefficients, x):
    """coefficients[i] is the coefficient of x^i."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def _check_parity(parity):
    if parity < 0 or parity > MAX_PARITY or parity % 2:
        raise ValueError(f"parity must be even and 0 to {MAX_PARITY}, got {parity}")


def generator(parity):
    """g(x) = (x - alpha^1) ... (x - alpha^parity), lowest coefficient first."""
    g = [1]
    for j in range(1, parity + 1):
        root = power(j)
        shifted = [0] + g
        for i in range(len(g)):
            shifted[i] ^= mul(g[i], root)
        g = shifted
    return g


def encode(message, parity):
    """Systematic codeword for rows 0..63, the symbol of row r being the coefficient of x^(63 - r)."""
    _check_parity(parity)
    message = list(message)
    if len(message) != ROWS - parity:
        raise ValueError(f"need {ROWS - parity} message symbols, got {len(message)}")
    g = generator(parity)

    # Long division of m(x) x^p by g(x), highest degree first
    remainder = [0] * parity
    for symbol in message:
        feedback = symbol ^ (remainder[0] if parity else 0)
        for i in range(parity - 1):
            remainder[i] = remainder[i + 1] ^ mul(feedback, g[parity - 1 - i])
        if parity:
            remainder[parity - 1] = mul(feedback, g[0])
    return message + remainder


def syndromes(symbols, parity):
    """S_1 .. S_parity, computed by Horner over rows 0..63 as the hardware does."""
    result = []
    for j in range(1, parity + 1):
        step = power(j)
        value = 0
        for symbol in symbols:
            value = mul(value, step) ^ symbol
        result.append(value)
    return result


def berlekamp_massey(syndrome_list):
    """Inversionless Berlekamp-Massey: (locator, register length L), locator lowest coefficient first.

    The locator is a nonzero multiple of the one that Massey's algorithm gives,
    so its degree and roots are the same.
    """
    locator = [1]
    previous = [1]
    gamma = 1
    length = 0
    for r in range(len(syndrome_list)):
        delta = 0
        for i, coefficient in enumerate(locator):
            if r - i >= 0:
                delta ^= mul(coefficient, syndrome_list[r - i])
        shifted = [0] + previous
        size = max(len(locator), len(shifted))
        updated = [0] * size
        for i in range(size):
            own = locator[i] if i < len(locator) else 0
            other = shifted[i] if i < len(shifted) else 0
            updated[i] = mul(gamma, own) ^ mul(delta, other)
        if delta != 0 and 2 * length <= r:
            previous = locator
            length = r + 1 - length
            gamma = delta
        else:
            previous = shifted
        locator = updated
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def degree(coefficients):
    for i in range(len(coefficients) - 1, -1, -1):
        if coefficients[i]:
            return i
    return -1


def decode(symbols, parity):
    """(corrected symbols, failed, corrected count) for one stage."""
    _check_parity(parity)
    symbols = list(symbols)
    if len(symbols) != ROWS:
        raise ValueError(f"need {ROWS} symbols, got {len(symbols)}")
    if parity == 0:
        return symbols, False, 0

    syndrome_list = syndromes(symbols, parity)
    if not any(syndrome_list):
        return symbols, False, 0

    locator, length = berlekamp_massey(syndrome_list)
    if length > parity // 2 or degree(locator) != length:
        return symbols, True, 0

    roots = [r for r in range(ROWS) if poly_eval(locator, power(-(63 - r))) == 0]
    if len(roots) != length:
        return symbols, True, 0

    # Forney with Omega = S Lambda mod x^p and the formal derivative of Lambda
    omega = [0] * parity
    for i in range(parity):
        for k in range(min(i, len(locator) - 1) + 1):
            omega[i] ^= mul(locator[k], syndrome_list[i - k])
    derivative = [locator[i] if i % 2 else 0 for i in range(1, len(locator))]
    corrected = list(symbols)
    for r in roots:
        x_inverse = power(-(63 - r))
        corrected[r] ^= mul(poly_eval(omega, x_inverse), inverse(poly_eval(derivative, x_inverse)))
    return corrected, False, length


def solve(matrix, vector):
    """Gaussian elimination over GF(2^8); None when the matrix is singular."""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = next((i for i in range(column, size) if rows[i][column]), None)
        if pivot is None:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = inverse(rows[column][column])
        rows[column] = [mul(scale, value) for value in rows[column]]
        for i in range(size):
            if i != column and rows[i][column]:
                factor = rows[i][column]
                rows[i] = [value ^ mul(factor, pivot_value) for value, pivot_value in zip(rows[i], rows[column])]
    return [row[size] for row in rows]


def pattern_with_syndromes(target, rows):
    """Error pattern on the given rows whose syndromes S_1 .. S_len(target) are target."""
    if len(rows) != len(target):
        raise ValueError("need one row for each syndrome")
    matrix = [[power(j * (63 - r)) for r in rows] for j in range(1, len(target) + 1)]
    values = solve(matrix, target)
    if values is None:
        return None
    pattern = [0] * ROWS
    for r, value in zip(rows, values):
        pattern[r] = value
    return pattern
