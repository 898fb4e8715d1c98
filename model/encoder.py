# ==============================================================================
# encoder.py : systematic GF(64) encoder for the pool code
# ==============================================================================

import ldpc_model as m


# ------------------------------------------------------------------------------
# Parity-check matrix
# ------------------------------------------------------------------------------

def parity_matrix(shifts=m.SHIFT, exponents=m.COEFF_EXP):
    """Dense 44 x 88 matrix of GF(64) entries, one row per check in check order."""
    rows = []
    for layer in range(m.LAYERS):
        for index in range(m.LIFT):
            row = [0] * m.N_SYMBOLS
            for block in range(m.ROW_WEIGHT):
                variable = m.LIFT * block + (index + shifts[layer][block]) % m.LIFT
                row[variable] = m.GF_EXP[exponents[layer][index][block]]
            rows.append(row)
    return rows


def gf_inverse_matrix(matrix):
    """Inverse of a square GF(64) matrix by Gauss-Jordan, or None if singular."""
    size = len(matrix)
    work = [list(row) + [1 if column == row_index else 0 for column in range(size)]
            for row_index, row in enumerate(matrix)]
    for column in range(size):
        pivot = next((row for row in range(column, size) if work[row][column]), None)
        if pivot is None:
            return None
        work[column], work[pivot] = work[pivot], work[column]
        scale = m.gf_inv(work[column][column])
        work[column] = [m.gf_mul(scale, value) for value in work[column]]
        for row in range(size):
            factor = work[row][column]
            if row != column and factor:
                work[row] = [value ^ m.gf_mul(factor, pivot_value)
                             for value, pivot_value in zip(work[row], work[column])]
    return [row[size:] for row in work]


def gf_rank(matrix):
    work = [list(row) for row in matrix]
    rank = 0
    for column in range(len(work[0])):
        pivot = next((row for row in range(rank, len(work)) if work[row][column]), None)
        if pivot is None:
            continue
        work[rank], work[pivot] = work[pivot], work[rank]
        scale = m.gf_inv(work[rank][column])
        work[rank] = [m.gf_mul(scale, value) for value in work[rank]]
        for row in range(len(work)):
            factor = work[row][column]
            if row != rank and factor:
                work[row] = [value ^ m.gf_mul(factor, pivot_value)
                             for value, pivot_value in zip(work[row], work[rank])]
        rank += 1
    return rank


# ------------------------------------------------------------------------------
# Encoder
# ------------------------------------------------------------------------------

_H = parity_matrix()
_PARITY_INVERSE = gf_inverse_matrix([row[m.K_SYMBOLS:] for row in _H])


def encode(information):
    """88 symbols: information at 0 to 43, parity at 44 to 87."""
    assert len(information) == m.K_SYMBOLS
    assert _PARITY_INVERSE is not None

    # Parity part times p equals information part times x, since minus is plus
    partial = []
    for row in _H:
        total = 0
        for column in range(m.K_SYMBOLS):
            total ^= m.gf_mul(row[column], information[column])
        partial.append(total)

    parity = []
    for row in _PARITY_INVERSE:
        total = 0
        for column, value in enumerate(partial):
            total ^= m.gf_mul(row[column], value)
        parity.append(total)

    codeword = list(information) + parity
    assert not any(m.syndrome(codeword))
    return codeword
