"""Eigensolver reference model, bit-exact with the RTL."""

import math

from jacobi_schedule import pivot_program

SIZE = 16
HALF = SIZE // 2
WORDS_PER_BIN = 68
ACC_W = 32
WORK_W = 28
ONE_V = 1 << 26

CORDIC_W = 18
ANGLE_W = 20
STEPS = 18
COEF_ONE = 1 << 16
HALF_TURN = 1 << (ANGLE_W - 1)

# arctangent of 2^-i in units of 2^-20 of a turn
ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_W)) for i in range(STEPS)]
GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(STEPS))
ROTATE_W = CORDIC_W + 2
K_Q = round((1 << 18) / GAIN)
K2_Q = round((1 << 18) / GAIN / GAIN)
G_Q = round((1 << 16) * GAIN)

PROGRAM = pivot_program()


def wrap(value, width):
    """Two's complement value of the low width bits."""
    mask = (1 << width) - 1
    value &= mask
    return value - (1 << width) if value >> (width - 1) else value


def shift(value, amount):
    """Left shift for amount >= 0, arithmetic (floor) right shift otherwise."""
    return value << amount if amount >= 0 else value >> -amount


def round_shift(value, amount):
    """value / 2^amount rounded half up, as the CORDIC adders form it."""
    if amount == 0:
        return value
    return (value + (1 << (amount - 1))) >> amount


def conj(entry):
    return (entry[0], wrap(-entry[1], WORK_W))


# ---------------------------------------------------------------- CORDIC

def vector_pass(x, y, z, negate=False):
    """18 vectoring micro-rotations; y is driven to zero, z collects the angle."""
    for i in range(STEPS):
        up = y >= 0
        dx = round_shift(y, i)
        dy = round_shift(x, i)
        if up:
            x, y = x + dx, y - dy
        else:
            x, y = x - dx, y + dy
        x = wrap(x, CORDIC_W)
        y = wrap(y, CORDIC_W)
        z = wrap(z + (ATAN[i] if up != negate else -ATAN[i]), ANGLE_W)
    return x, y, z


def rotate_pass(vectors, z):
    """18 rotation micro-rotations of every (x, y) pair by the angle z."""
    vectors = list(vectors)
    for i in range(STEPS):
        up = z >= 0
        for index, (x, y) in enumerate(vectors):
            dx = round_shift(y, i)
            dy = round_shift(x, i)
            if up:
                x, y = x - dx, y + dy
            else:
                x, y = x + dx, y - dy
            vectors[index] = (wrap(x, ROTATE_W), wrap(y, ROTATE_W))
        z = wrap(z - ATAN[i] if up else z + ATAN[i], ANGLE_W)
    return vectors


def phase_inputs(re, im):
    """Normalize a_pq for the phase pass: returns x0, y0, z0 and the shift n1."""
    magnitude = (re if re >= 0 else -re - 1) | (im if im >= 0 else -im - 1)
    n1 = 15 - magnitude.bit_length()
    z0 = 0
    if re < 0:
        re, im = -re, -im
        z0 = -HALF_TURN
    return shift(re, n1), shift(im, n1), z0, n1


def angle_inputs(a, b, magnitude, n1):
    """Bring G*|b - a| and 2*G*|a_pq| to one 15-bit scale for the angle pass."""
    difference = b - a
    negate = difference < 0
    scaled = abs(difference) * G_Q
    length_x = scaled.bit_length()
    magnitude &= (1 << 17) - 1
    if magnitude >> 16:
        length_m = 17
    elif magnitude >> 15:
        length_m = 16
    else:
        length_m = 15
    length_y = length_m + 17 - n1
    if length_x >= length_y:
        x0 = scaled >> (length_x - 15)
        y0 = magnitude >> (length_x - 32 + n1)
    else:
        x0 = scaled >> (length_m + 2 - n1)
        y0 = magnitude >> (length_m - 15)
    return x0, y0, negate


def coefficients(a_pp, a_pq, a_qq, trace=None):
    """Rotation coefficients (c, w_re, w_im) with w = sin(theta) * exp(-j*phi)."""
    if a_pq == (0, 0):
        return COEF_ONE, 0, 0

    # phase pass
    x0, y0, z0, n1 = phase_inputs(a_pq[0], a_pq[1])
    magnitude, _, phi = vector_pass(x0, y0, z0)

    # angle pass
    ax, ay, negate = angle_inputs(a_pp[0], a_qq[0], magnitude, n1)
    _, _, two_theta = vector_pass(ax, ay, 0, negate)

    # phase rotation, pre-rotated by half a turn outside +-90 degrees
    start = K2_Q
    z = phi
    if ((phi >> 18) & 3) in (1, 2):
        z = wrap(phi + HALF_TURN, ANGLE_W)
        start = -K2_Q
    (k_cos, k_sin), = rotate_pass([(start, 0)], z)

    # angle rotation of three vectors
    theta = two_theta >> 1
    (c, _), (_, w_re), (_, w_im) = rotate_pass(
        [(K_Q, 0), (k_cos, 0), (wrap(-k_sin, ROTATE_W), 0)], theta)
    c, w_re, w_im = (wrap(round_shift(v, 2), CORDIC_W) for v in (c, w_re, w_im))

    if trace is not None:
        trace.update(n1=n1, magnitude=magnitude, phi=phi, angle_x=ax, angle_y=ay,
                     negate=negate, two_theta=two_theta, k_cos=k_cos, k_sin=k_sin)
    return c, w_re, w_im


# ---------------------------------------------------------------- lane

def lane(column_q, coefficient, c_operand, w_operand):
    """One lane operation: c*C - w*W for column p, c*C + conj(w)*W for column q."""
    c, w_re, w_im = coefficient
    sign = 1 if column_q else -1
    real = c * c_operand[0] + sign * w_re * w_operand[0] + w_im * w_operand[1]
    imag = c * c_operand[1] + sign * w_re * w_operand[1] - w_im * w_operand[0]
    real = wrap((real + (1 << 15)) >> 16, WORK_W)
    imag = wrap((imag + (1 << 15)) >> 16, WORK_W)
    return real, imag


def pivot(work, vectors, slot_a, slot_b, exchange, trace=None):
    """One pivot on slots (slot_a, slot_b) of the working and eigenvector matrices."""
    a_pp = work[slot_a][slot_a]
    a_pq = work[slot_a][slot_b]
    a_qq = work[slot_b][slot_b]
    coefficient = coefficients(a_pp, a_pq, a_qq, trace)
    if trace is not None:
        trace["coefficient"] = coefficient

    # rotate columns p and q
    col_p = [lane(False, coefficient, work[r][slot_a], work[r][slot_b]) for r in range(SIZE)]
    col_q = [lane(True, coefficient, work[r][slot_b], work[r][slot_a]) for r in range(SIZE)]

    # finish the pivot block from its rotated columns
    m_pp, m_qp = col_p[slot_a], col_p[slot_b]
    m_pq, m_qq = col_q[slot_a], col_q[slot_b]
    diag_p = (lane(False, coefficient, conj(m_pp), conj(m_qp))[0], 0)
    diag_q = (lane(True, coefficient, conj(m_qq), conj(m_pq))[0], 0)
    remainder = lane(False, coefficient, conj(m_pq), conj(m_qq))
    if trace is not None:
        trace["remainder"] = remainder

    dest_p, dest_q = (slot_b, slot_a) if exchange else (slot_a, slot_b)
    for r in range(SIZE):
        if r in (slot_a, slot_b):
            continue
        work[r][dest_p] = col_p[r]
        work[dest_p][r] = conj(col_p[r])
        work[r][dest_q] = col_q[r]
        work[dest_q][r] = conj(col_q[r])
    work[dest_p][dest_p] = diag_p
    work[dest_q][dest_q] = diag_q
    work[dest_p][dest_q] = conj(remainder)
    work[dest_q][dest_p] = remainder

    # rotate eigenvector columns
    for i in range(SIZE):
        v_p = lane(False, coefficient, vectors[i][slot_a], vectors[i][slot_b])
        v_q = lane(True, coefficient, vectors[i][slot_b], vectors[i][slot_a])
        vectors[i][dest_p] = v_p
        vectors[i][dest_q] = v_q


def identity():
    return [[(ONE_V, 0) if i == c else (0, 0) for c in range(SIZE)] for i in range(SIZE)]


def solve(work, sweeps, observer=None):
    """Run the sweeps; return eigenvalues, eigenvectors and the final matrix."""
    work = [list(row) for row in work]
    vectors = identity()
    for sweep in range(sweeps):
        for index, (slot_a, slot_b, exchange) in enumerate(PROGRAM):
            before = [list(row) for row in work] if observer else None
            pivot(work, vectors, slot_a, HALF + slot_b, exchange)
            if observer:
                observer(sweep, index, before, work, vectors)
    values = [work[k][k][0] for k in range(SIZE)]
    return values, vectors, work


# ---------------------------------------------------------------- harvest

def entry_position(entry):
    """Row and column of upper-triangle entry e in row-major order."""
    row = 0
    while entry >= SIZE - row:
        entry -= SIZE - row
        row += 1
    return row, row + entry


def unpack(word):
    """The two entries of an accumulator word, each (re, im) as signed ints."""
    parts = [(word >> (32 * k)) & 0xFFFFFFFF for k in range(4)]
    parts = [wrap(part, ACC_W) for part in parts]
    return (parts[3], parts[2]), (parts[1], parts[0])


def pack(first, second):
    value = 0
    for part in (first[0], first[1], second[0], second[1]):
        value = (value << 32) | (part & 0xFFFFFFFF)
    return value


def words_from_matrix(matrix):
    """68 accumulator words of a Hermitian matrix given as integer (re, im) pairs."""
    entries = [matrix[i][j] for i in range(SIZE) for j in range(i, SIZE)]
    return [pack(entries[2 * w], entries[2 * w + 1]) for w in range(WORDS_PER_BIN)]


def block_shift(largest):
    """Shift that brings the largest diagonal entry into [2^20, 2^21)."""
    if largest <= 0:
        return 0
    return 21 - largest.bit_length()


def harvest(words):
    """Return (shift, working matrix) from the 68 accumulator words of a bin."""
    entries = []
    for word in words:
        entries.extend(unpack(word))

    # pass 0: largest diagonal entry
    largest = 0
    for index, (re, _) in enumerate(entries):
        row, column = entry_position(index)
        if row == column:
            largest = max(largest, re)
    amount = block_shift(largest)

    # pass 1: both triangles, scaled
    work = [[(0, 0)] * SIZE for _ in range(SIZE)]
    for index, (re, im) in enumerate(entries):
        row, column = entry_position(index)
        value = (wrap(shift(re, amount), WORK_W), wrap(shift(im, amount), WORK_W))
        if row == column:
            work[row][row] = (value[0], 0)
        else:
            work[row][column] = value
            work[column][row] = conj(value)
    return amount, work
