# Erfurt-VRU reference model

# Flag bits of res_flags {NV, OF, NX}
FLAG_NX = 1
FLAG_OF = 2
FLAG_NV = 4

# Binary64 fields
MASK64 = (1 << 64) - 1
SIGN_BIT = 1 << 63
FRACTION_BITS = 52
FRACTION_MASK = (1 << FRACTION_BITS) - 1
HIDDEN_BIT = 1 << FRACTION_BITS
QUIET_BIT = 1 << (FRACTION_BITS - 1)
EXPONENT_MAX = 0x7FF

# Special encodings
POSITIVE_ZERO = 0x0000000000000000
NEGATIVE_ZERO = 0x8000000000000000
POSITIVE_INFINITY = 0x7FF0000000000000
NEGATIVE_INFINITY = 0xFFF0000000000000
CANONICAL_NAN = 0x7FF8000000000000

# Guard, round and sticky below the significand
EXTRA_BITS = 3

TREE_LEAVES = 16
TREE_LEVELS = 4
ACCUMULATORS = 4
SUPPORTED_LANES = (12, 14, 16)


def is_nan(bits):
    return (bits >> FRACTION_BITS) & EXPONENT_MAX == EXPONENT_MAX and bits & FRACTION_MASK != 0


def is_signalling_nan(bits):
    return is_nan(bits) and bits & QUIET_BIT == 0


def is_infinity(bits):
    return bits & ~SIGN_BIT & MASK64 == POSITIVE_INFINITY


def round_significand(extended):
    significand = extended >> EXTRA_BITS
    low = extended & ((1 << EXTRA_BITS) - 1)
    half = 1 << (EXTRA_BITS - 1)

    # Round up above the halfway point, and on a tie to an even result
    if low > half or (low == half and significand & 1):
        significand += 1
    return significand, low != 0


def add_special(a, b):
    if is_nan(a) or is_nan(b):
        flags = FLAG_NV if is_signalling_nan(a) or is_signalling_nan(b) else 0
        return CANONICAL_NAN, flags

    if is_infinity(a) and is_infinity(b) and (a ^ b) & SIGN_BIT:
        return CANONICAL_NAN, FLAG_NV

    if is_infinity(a):
        return a, 0
    return b, 0


def fp_add(a, b):
    a &= MASK64
    b &= MASK64

    # Unpack
    sign_a = a >> 63
    sign_b = b >> 63
    field_a = (a >> FRACTION_BITS) & EXPONENT_MAX
    field_b = (b >> FRACTION_BITS) & EXPONENT_MAX

    if field_a == EXPONENT_MAX or field_b == EXPONENT_MAX:
        return add_special(a, b)

    # Take subnormals at exponent 1 without the hidden bit
    significand_a = a & FRACTION_MASK
    significand_b = b & FRACTION_MASK
    exponent_a = field_a
    exponent_b = field_b
    if field_a:
        significand_a |= HIDDEN_BIT
    else:
        exponent_a = 1
    if field_b:
        significand_b |= HIDDEN_BIT
    else:
        exponent_b = 1

    # Put the larger magnitude first
    if (exponent_a, significand_a) < (exponent_b, significand_b):
        sign_a, sign_b = sign_b, sign_a
        exponent_a, exponent_b = exponent_b, exponent_a
        significand_a, significand_b = significand_b, significand_a

    # Align the smaller operand and keep a sticky bit
    large = significand_a << EXTRA_BITS
    small = significand_b << EXTRA_BITS
    shift = min(exponent_a - exponent_b, FRACTION_BITS + EXTRA_BITS + 2)
    aligned = small >> shift
    if small & ((1 << shift) - 1):
        aligned |= 1

    # Add or subtract
    if sign_a == sign_b:
        total = large + aligned
    else:
        total = large - aligned
    exponent = exponent_a
    sign = sign_a

    # Return +0 for an exact zero, or -0 when both operands are -0
    if total == 0:
        return (sign_a & sign_b) << 63, 0

    # Normalize a carry out
    top = FRACTION_BITS + EXTRA_BITS
    if total >> (top + 1):
        total = (total >> 1) | (total & 1)
        exponent += 1

    # Normalize a cancellation, stopping at the subnormal exponent
    leading_zeros = top - (total.bit_length() - 1)
    if leading_zeros > 0:
        shift_left = min(leading_zeros, exponent - 1)
        total <<= shift_left
        exponent -= shift_left

    significand, inexact = round_significand(total)

    # Renormalize a rounding carry
    if significand >> (FRACTION_BITS + 1):
        significand >>= 1
        exponent += 1

    if exponent >= EXPONENT_MAX:
        return (sign << 63) | POSITIVE_INFINITY, FLAG_OF | FLAG_NX

    # Pack, with exponent field 0 for a subnormal
    field = exponent if significand & HIDDEN_BIT else 0
    result = (sign << 63) | (field << FRACTION_BITS) | (significand & FRACTION_MASK)
    return result, FLAG_NX if inexact else 0


def beat_count(length, lanes=16):
    return (length + lanes - 1) // lanes


def tree_levels(lanes=16):
    if lanes not in SUPPORTED_LANES:
        raise ValueError(f"unsupported lane count {lanes}")

    # Build the node list of each level, None for a missing operand
    levels = []
    present = [leaf < lanes for leaf in range(TREE_LEAVES)]
    for _ in range(TREE_LEVELS):
        nodes = []
        for j in range(len(present) // 2):
            left = 2 * j if present[2 * j] else None
            right = 2 * j + 1 if present[2 * j + 1] else None
            nodes.append((left, right))
        levels.append(nodes)
        present = [left is not None or right is not None for left, right in nodes]
    return levels


def check_beats(length, beats, lanes):
    if not 0 <= length <= 511:
        raise ValueError(f"length {length} out of range")
    if len(beats) != beat_count(length, lanes):
        raise ValueError(f"length {length} needs {beat_count(length, lanes)} beats, got {len(beats)}")
    for mask, data in beats:
        if len(data) != lanes or mask >> lanes:
            raise ValueError("beat does not match the lane count")


def reduce_command(length, scalar, beats, lanes=16):
    check_beats(length, beats, lanes)
    flags = 0

    # Accumulate every beat into every lane
    accumulators = [[NEGATIVE_ZERO] * ACCUMULATORS for _ in range(lanes)]
    for beat, (mask, data) in enumerate(beats):
        for lane in range(lanes):
            active = (mask >> lane) & 1 and beat * lanes + lane < length
            element = data[lane] if active else NEGATIVE_ZERO
            slot = beat % ACCUMULATORS
            accumulators[lane][slot], add_flags = fp_add(accumulators[lane][slot], element)
            flags |= add_flags

    # Fold each lane
    sums = []
    for acc in accumulators:
        low, low_flags = fp_add(acc[0], acc[1])
        high, high_flags = fp_add(acc[2], acc[3])
        lane_sum, sum_flags = fp_add(low, high)
        flags |= low_flags | high_flags | sum_flags
        sums.append(lane_sum)

    # Join the lanes; a node with one operand passes it on without an add
    for nodes in tree_levels(lanes):
        next_sums = []
        for left, right in nodes:
            if left is None and right is None:
                next_sums.append(None)
            elif right is None:
                next_sums.append(sums[left])
            elif left is None:
                next_sums.append(sums[right])
            else:
                node_sum, node_flags = fp_add(sums[left], sums[right])
                flags |= node_flags
                next_sums.append(node_sum)
        sums = next_sums

    # Add the scalar
    result, scalar_flags = fp_add(sums[0], scalar)
    return result, flags | scalar_flags


def reduce_command_flat(length, scalar, beats, lanes=16):
    check_beats(length, beats, lanes)
    flags = 0

    # Accumulate only the active elements, in element order
    accumulators = [[NEGATIVE_ZERO] * ACCUMULATORS for _ in range(TREE_LEAVES)]
    for index in range(length):
        lane = index % lanes
        beat = index // lanes
        mask, data = beats[beat]
        if (mask >> lane) & 1:
            slot = beat % ACCUMULATORS
            accumulators[lane][slot], add_flags = fp_add(accumulators[lane][slot], data[lane])
            flags |= add_flags

    # Fold all sixteen leaves, the missing lanes as -0.0
    sums = []
    for acc in accumulators:
        low, low_flags = fp_add(acc[0], acc[1])
        high, high_flags = fp_add(acc[2], acc[3])
        lane_sum, sum_flags = fp_add(low, high)
        flags |= low_flags | high_flags | sum_flags
        sums.append(lane_sum)

    # Add every node of the full tree
    while len(sums) > 1:
        next_sums = []
        for j in range(len(sums) // 2):
            node_sum, node_flags = fp_add(sums[2 * j], sums[2 * j + 1])
            flags |= node_flags
            next_sums.append(node_sum)
        sums = next_sums

    result, scalar_flags = fp_add(sums[0], scalar)
    return result, flags | scalar_flags


def passes_missing_operand(value):
    return fp_add(value, NEGATIVE_ZERO) == (value, 0) and fp_add(NEGATIVE_ZERO, value) == (value, 0)
