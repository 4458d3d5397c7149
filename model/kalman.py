"""Fixed-point refit of the duplicate-removal block, bit for bit as the Kalman engine computes it."""

import math

LAYERS = 6
ALL_LAYERS = (1 << LAYERS) - 1

# Layer fields of the record
LAYER_STRIDE = 56
PHI_LSB = 12
Z_LSB = 28
RESIDUAL_LSB = 44
MASK_LSB = 336
RESIDUAL_MAX = 4095

# Helix and covariance fields from bit 342 up: name, width, signed, and for the helix its fraction bits
HELIX_LSB = 342
HELIX_MSB = 501
LAYOUT = [
    ('d0', 18, True, 2),
    ('phi0', 15, True, 1),
    ('curvature', 11, True, 1),
    ('z0', 16, True, 0),
    ('cot_theta', 16, True, 0),
    ('phi_exponent', 3, False, 0),
    ('phi_c00', 9, False, 0),
    ('phi_c11', 9, False, 0),
    ('phi_c22', 9, False, 0),
    ('phi_c01', 9, True, 0),
    ('phi_c02', 9, True, 0),
    ('phi_c12', 9, True, 0),
    ('z_exponent', 3, False, 0),
    ('z_c00', 8, False, 0),
    ('z_c11', 8, False, 0),
    ('z_c01', 8, True, 0),
]
PHI_HELIX = ('d0', 'phi0', 'curvature')
Z_HELIX = ('z0', 'cot_theta')

# Covariance blocks: the exponent of field value 0
PHI_EXPONENT_OFFSET = 2
Z_EXPONENT_OFFSET = 6


def build_fields(layout):
    fields = {}
    fraction = {}
    lsb = HELIX_LSB
    for name, width, signed, bits in layout:
        fields[name] = (lsb, width, signed)
        if name in PHI_HELIX + Z_HELIX:
            fraction[name] = bits
        lsb += width
    if lsb - 1 > HELIX_MSB:
        raise ValueError('helix and covariance take %d bits' % (lsb - HELIX_LSB))
    return fields, fraction


FIELD, HELIX_FRACTION = build_fields(LAYOUT)


def mantissa(block):
    return FIELD[block + '_c00'][1]


def exponent_limit(block):
    return (1 << FIELD[block + '_exponent'][1]) - 1


# Layer constants: u in Q1.14, w in Q1.10, variances in Q14.2
U_FRACTION = 14
W_FRACTION = 10
W_BITS = 12
VARIANCE_FRACTION = 2

# Engine arithmetic. Residuals and helix are in quarter coordinate units.
RESIDUAL_FRACTION = 2
HELIX_BITS = {'d0': 18, 'phi0': 16, 'curvature': 12, 'z0': 18, 'cot_theta': 18}
PROJECTION_FRACTION = 10       # C h and h C h in units of 2**(e - 10)
PROJECTION_BITS = 14
INNOVATION_BITS = 13           # biased residuals of the removed hits
NORMAL_BITS = 11               # innovation terms lie below 2**11 after scaling
VECTOR_BITS = 12               # adj(R) r, normalized
GAIN_SHIFT = 12                # bits dropped from (adj(R) r) times the reciprocal
RECIPROCAL_INDEX = 7           # bits after the leading one that address the reciprocal table
RECIPROCAL_GUARD = 6

stats = {'refits': 0, 'degenerate': 0}


def default_geometry():
    """Barrel layer radii (cm) and the variances of the default configuration."""
    radii = [23.0, 36.0, 51.0, 68.0, 84.5, 108.0]
    middle = (radii[0] + radii[-1]) / 2
    half = (radii[-1] - radii[0]) / 2
    u = [(radius - middle) / half for radius in radii]
    phi_variance = [16.0] * LAYERS
    z_variance = [64.0, 64.0, 64.0, 4096.0, 4096.0, 4096.0]
    return u, phi_variance, z_variance


def geometry_word(u, w=None):
    """LAYER_GEOM: u in [15:0] (Q1.14), w in [27:16] (Q1.10), w = u * u unless given."""
    if w is None:
        w = u * u
    code = round(u * (1 << U_FRACTION))
    square = round(w * (1 << W_FRACTION))
    return ((square & ((1 << W_BITS) - 1)) << 16) | (code & 0xFFFF)


def error_word(phi_variance, z_variance):
    phi_code = min(0xFFFF, round(phi_variance * (1 << VARIANCE_FRACTION)))
    z_code = min(0xFFFF, round(z_variance * (1 << VARIANCE_FRACTION)))
    return (z_code << 16) | phi_code


def default_config():
    u, phi_variance, z_variance = default_geometry()
    return {
        'layer_geom': [geometry_word(value) for value in u],
        'layer_err': [error_word(p, z) for p, z in zip(phi_variance, z_variance)],
        'min_hits': 4,
        'max_sweeps': 3,
    }


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def shift(value, amount):
    """Arithmetic shift right by amount, or left where it is negative."""
    return value >> amount if amount >= 0 else value << -amount


def magnitude_bits(value):
    """Bits of a signed value without its sign."""
    return (value if value >= 0 else ~value).bit_length()


def popcount(value):
    return bin(value).count('1')


class Layers:
    """Layer constants decoded from the configuration registers."""

    def __init__(self, cfg):
        self.u = [to_signed(word, 16) for word in cfg['layer_geom']]
        self.w = [to_signed(word >> 16, W_BITS) for word in cfg['layer_geom']]
        self.phi_variance = [word & 0xFFFF for word in cfg['layer_err']]
        self.z_variance = [(word >> 16) & 0xFFFF for word in cfg['layer_err']]
        self.phi_shift = [sigma_shift(code) for code in self.phi_variance]
        self.z_shift = [sigma_shift(code) for code in self.z_variance]

    def rows(self, block):
        """Residual path: 1, u and w in Q1.14."""
        one = 1 << U_FRACTION
        if block == 'phi':
            return [(one, self.u[k], self.w[k] << (U_FRACTION - W_FRACTION)) for k in range(LAYERS)]
        return [(one, self.u[k]) for k in range(LAYERS)]

    def short_rows(self, block):
        """Covariance path: 1, u and w in Q1.10."""
        one = 1 << W_FRACTION
        if block == 'phi':
            return [(one, self.u[k] >> (U_FRACTION - W_FRACTION), self.w[k]) for k in range(LAYERS)]
        return [(one, self.u[k] >> (U_FRACTION - W_FRACTION)) for k in range(LAYERS)]

    def variances(self, block):
        return self.phi_variance if block == 'phi' else self.z_variance


def sigma_shift(variance_code):
    """log2 of the standard deviation, rounded down, as the residual's scale."""
    return max(0, (variance_code.bit_length() - 1) // 2 - 1)


# Reciprocal of a mantissa in [1, 2): a table on the bits after the leading one, taken at the middle
# of each step
def _reciprocal_table():
    steps = 1 << RECIPROCAL_INDEX
    scale = 1 << (2 * RECIPROCAL_INDEX + RECIPROCAL_GUARD + 2)
    return [(scale // (2 * steps + 2 * index + 1) + 1) >> 1 for index in range(steps)]


RECIPROCAL_TABLE = _reciprocal_table()


def reciprocal(determinant):
    """Exponent and table value with 1 / determinant = value * 2**-(exponent + INDEX + GUARD)."""
    top = determinant.bit_length() - 1
    index = shift(determinant, top - RECIPROCAL_INDEX) - (1 << RECIPROCAL_INDEX)
    return top, RECIPROCAL_TABLE[index]


# Record fields
def get_field(record, name):
    lsb, width, signed = FIELD[name]
    value = (record >> lsb) & ((1 << width) - 1)
    return to_signed(value, width) if signed else value


def put_field(record, name, value):
    lsb, width, _ = FIELD[name]
    record &= ~(((1 << width) - 1) << lsb)
    return record | ((value & ((1 << width) - 1)) << lsb)


def layer_coordinates(record, layer):
    base = LAYER_STRIDE * layer
    phi = to_signed(record >> (base + PHI_LSB), 16)
    z = to_signed(record >> (base + Z_LSB), 16)
    return phi, z


def covariance_integers(record, block):
    """Covariance in units of 2**(e - mantissa width), and the exponent e."""
    if block == 'phi':
        exponent = get_field(record, 'phi_exponent') + PHI_EXPONENT_OFFSET
        c = [[0] * 3 for _ in range(3)]
        for i in range(3):
            c[i][i] = get_field(record, 'phi_c%d%d' % (i, i))
        for i, j in ((0, 1), (0, 2), (1, 2)):
            c[i][j] = c[j][i] = 2 * get_field(record, 'phi_c%d%d' % (i, j))
        return c, exponent
    exponent = get_field(record, 'z_exponent') + Z_EXPONENT_OFFSET
    c = [[get_field(record, 'z_c00'), 2 * get_field(record, 'z_c01')],
         [2 * get_field(record, 'z_c01'), get_field(record, 'z_c11')]]
    return c, exponent


def helix_units(record, block):
    """Helix of one block in quarter coordinate units."""
    names = PHI_HELIX if block == 'phi' else Z_HELIX
    return [get_field(record, name) << (RESIDUAL_FRACTION - HELIX_FRACTION[name]) for name in names]


def layer_residual(measurement, helix, row):
    """Signed residual of one layer, in quarter coordinate units."""
    total = measurement << (RESIDUAL_FRACTION + U_FRACTION)
    for parameter, coefficient in zip(helix, row):
        total -= parameter * coefficient
    return total >> U_FRACTION


def sigma_units(value, sigma_shift_of_layer):
    """A quarter-unit magnitude in sixteenths of the layer's standard deviation."""
    return shift(value, sigma_shift_of_layer - 2)


def residual_code(phi_residual, z_residual, phi_shift, z_shift):
    total = sigma_units(abs(phi_residual), phi_shift) + sigma_units(abs(z_residual), z_shift)
    return min(RESIDUAL_MAX, total)


# Removal of one or two hits from one block
def remove_hits(record, block, removed, measurements, layers):
    """New helix of the block in quarter units, or None where the refit is degenerate."""
    rows = layers.rows(block)
    short = layers.short_rows(block)
    variances = layers.variances(block)
    helix = helix_units(record, block)
    c, exponent = covariance_integers(record, block)
    size = len(helix)

    # P = C h of each removed layer, in units of 2**(e - 10)
    gains = []
    for layer in removed:
        column = []
        for i in range(size):
            total = sum(c[i][l] * short[layer][l] for l in range(size))
            column.append(saturate(total >> (mantissa(block) + W_FRACTION - PROJECTION_FRACTION), PROJECTION_BITS))
        gains.append(column)

    # Biased residuals of the removed hits
    innovations = [saturate(layer_residual(measurements[layer], helix, rows[layer]), INNOVATION_BITS)
                   for layer in removed]

    # Variances in the same units, all shifted right by `normal` to stay below 2**11
    scale = PROJECTION_FRACTION - VARIANCE_FRACTION - exponent
    largest = max(variances[layer] for layer in removed)
    normal = max(0, largest.bit_length() + scale - NORMAL_BITS)
    variance = [shift(variances[layer], normal - scale) for layer in removed]

    # R = V - h C h, with the cross term taken as h_b . (C h_a)
    def projected(a, b):
        total = sum(gains[a][l] * short[removed[b]][l] for l in range(size))
        return total >> (W_FRACTION + normal)

    r_aa = saturate(variance[0] - projected(0, 0), NORMAL_BITS + 1)
    if len(removed) == 1:
        if r_aa <= 0:
            return None
        determinant = r_aa
        vector = [innovations[0]]
    else:
        r_bb = saturate(variance[1] - projected(1, 1), NORMAL_BITS + 1)
        r_ab = saturate(-projected(0, 1), NORMAL_BITS + 1)
        determinant = r_aa * r_bb - r_ab * r_ab
        if r_aa <= 0 or determinant <= 0:
            return None
        vector = [r_bb * innovations[0] - r_ab * innovations[1],
                  r_aa * innovations[1] - r_ab * innovations[0]]

    # s = adj(R) r / det, with the reciprocal of the normalized determinant
    top, inverse = reciprocal(determinant)
    spread = max(magnitude_bits(value) for value in vector)
    vector_shift = spread - (VECTOR_BITS - 1)
    solved = [(shift(value, vector_shift) * inverse) >> GAIN_SHIFT for value in vector]

    # x' = x - P s; a gain too large to scale down counts as degenerate
    correction_shift = top + RECIPROCAL_INDEX + RECIPROCAL_GUARD + normal - GAIN_SHIFT - vector_shift
    if correction_shift < 0:
        return None
    names = PHI_HELIX if block == 'phi' else Z_HELIX
    new_helix = []
    for i in range(size):
        correction = sum(gains[j][i] * solved[j] for j in range(len(removed))) >> correction_shift
        new_helix.append(saturate(helix[i] - correction, HELIX_BITS[names[i]]))
    return new_helix


def refit_detail(record, keep_mask, cfg):
    """Signed phi and z residuals of every layer, the residual codes and the fallback flag."""
    layers = Layers(cfg)
    original = (record >> MASK_LSB) & ALL_LAYERS
    removed = [k for k in range(LAYERS) if original >> k & 1 and not keep_mask >> k & 1]
    phi_hits = []
    z_hits = []
    for layer in range(LAYERS):
        phi, z = layer_coordinates(record, layer)
        phi_hits.append(phi)
        z_hits.append(z)

    fallback = len(removed) > 2
    phi_helix = helix_units(record, 'phi')
    z_helix = helix_units(record, 'z')
    if removed and not fallback:
        new_phi = remove_hits(record, 'phi', removed, phi_hits, layers)
        new_z = remove_hits(record, 'z', removed, z_hits, layers)
        if new_phi is None or new_z is None:
            fallback = True
        phi_helix = new_phi or phi_helix
        z_helix = new_z or z_helix

    phi_rows = layers.rows('phi')
    z_rows = layers.rows('z')
    phi_residuals = []
    z_residuals = []
    codes = []
    for layer in range(LAYERS):
        phi_residual = layer_residual(phi_hits[layer], phi_helix, phi_rows[layer])
        z_residual = layer_residual(z_hits[layer], z_helix, z_rows[layer])
        phi_residuals.append(phi_residual)
        z_residuals.append(z_residual)
        if not original >> layer & 1:
            codes.append(0)
        elif fallback and layer in removed:
            codes.append(RESIDUAL_MAX)
        else:
            codes.append(residual_code(phi_residual, z_residual, layers.phi_shift[layer], layers.z_shift[layer]))
    return {'phi': phi_residuals, 'z': z_residuals, 'codes': codes, 'fallback': fallback,
            'removed': removed, 'phi_helix': phi_helix, 'z_helix': z_helix}


def refit(record, keep_mask, cfg):
    """Residual codes of the six layers after removing the original hits that keep_mask leaves out."""
    detail = refit_detail(record, keep_mask, cfg)
    stats['refits'] += 1
    if detail['fallback']:
        stats['degenerate'] += 1
    return detail['codes']


# Finder fit in double precision
def solve(matrix, vector):
    size = len(vector)
    inverse = invert(matrix)
    return [sum(inverse[i][j] * vector[j] for j in range(size)) for i in range(size)]


def invert(matrix):
    size = len(matrix)
    work = [list(row) + [1.0 if i == j else 0.0 for j in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(work[row][column]))
        work[column], work[pivot] = work[pivot], work[column]
        value = work[column][column]
        if value == 0.0:
            raise ZeroDivisionError('singular matrix')
        work[column] = [entry / value for entry in work[column]]
        for row in range(size):
            if row != column and work[row][column] != 0.0:
                factor = work[row][column]
                work[row] = [a - factor * b for a, b in zip(work[row], work[column])]
    return [row[size:] for row in work]


def float_rows(layers, block):
    scale = float(1 << U_FRACTION)
    return [tuple(value / scale for value in row) for row in layers.rows(block)]


def float_variances(layers, block):
    scale = float(1 << VARIANCE_FRACTION)
    return [max(code, 1) / scale for code in layers.variances(block)]


def least_squares(rows, variances, measurements, hits):
    size = len(rows[0])
    information = [[sum(rows[k][i] * rows[k][j] / variances[k] for k in hits) for j in range(size)]
                   for i in range(size)]
    covariance = invert(information)
    weighted = [sum(rows[k][i] * measurements[k] / variances[k] for k in hits) for i in range(size)]
    helix = [sum(covariance[i][j] * weighted[j] for j in range(size)) for i in range(size)]
    return helix, covariance


def removals(hits, least=4):
    """Every set of one or two hits whose removal leaves at least `least` hits."""
    result = []
    for a in hits:
        if len(hits) - 1 >= least:
            result.append((a,))
    for i, a in enumerate(hits):
        for b in hits[i + 1:]:
            if len(hits) - 2 >= least:
                result.append((a, b))
    return result


# Covariance encoding, rounded term by term towards the smallest refit error
_covariance_cache = {}


def covariance_fields(layers, block, hits):
    key = (block, tuple(hits), tuple(layers.u), tuple(layers.w), tuple(layers.variances(block)))
    if key in _covariance_cache:
        return _covariance_cache[key]
    rows = float_rows(layers, block)
    variances = float_variances(layers, block)
    _, covariance = least_squares(rows, variances, [0.0] * LAYERS, hits)
    size = len(rows[0])
    offset = PHI_EXPONENT_OFFSET if block == 'phi' else Z_EXPONENT_OFFSET
    width = mantissa(block)
    largest = max(covariance[i][i] for i in range(size))
    exponent = offset
    while exponent < offset + exponent_limit(block) and largest / 2.0 ** (exponent - width) > (1 << width) - 1:
        exponent += 1
    unit = 2.0 ** (exponent - width)

    terms = [(i, i) for i in range(size)] + [(i, j) for i in range(size) for j in range(i + 1, size)]
    candidates = removals(hits)
    choices = []
    for i, j in terms:
        step = unit if i == j else 2 * unit
        low = math.floor(covariance[i][j] / step)
        near = round(covariance[i][j] / step)
        values = [near] if not candidates else [low, low + 1]
        if i == j:
            options = [min(max(value, 0), (1 << width) - 1) for value in values]
        else:
            top = (1 << (width - 1)) - 1
            options = [min(max(value, -top - 1), top) for value in values]
        choices.append(sorted(set(options)))

    best = None
    for pick in _products(choices):
        quantized = [[0.0] * size for _ in range(size)]
        for (i, j), value in zip(terms, pick):
            step = unit if i == j else 2 * unit
            quantized[i][j] = quantized[j][i] = value * step
        error = removal_error(rows, variances, covariance, quantized, hits, candidates)
        if best is None or error < best[0]:
            best = (error, pick)
    fields = {'exponent': exponent - offset}
    for (i, j), value in zip(terms, best[1]):
        fields['%s_c%d%d' % (block, i, j)] = value
    _covariance_cache[key] = fields
    return fields


def _products(choices):
    if not choices:
        yield ()
        return
    for head in choices[0]:
        for tail in _products(choices[1:]):
            yield (head,) + tail


def gain_matrix(rows, variances, covariance, removed):
    size = len(rows[0])
    count = len(removed)
    projected = [[0.0] * count for _ in range(count)]
    column = [[sum(covariance[i][l] * rows[layer][l] for l in range(size)) for i in range(size)]
              for layer in removed]
    for a in range(count):
        for b in range(count):
            projected[a][b] = (variances[removed[a]] if a == b else 0.0) - \
                sum(column[b][i] * rows[removed[a]][i] for i in range(size))
    if count == 1:
        if projected[0][0] <= 0:
            return None
        inverse = [[1.0 / projected[0][0]]]
    else:
        determinant = projected[0][0] * projected[1][1] - projected[0][1] * projected[1][0]
        if projected[0][0] <= 0 or determinant <= 0:
            return None
        inverse = [[projected[1][1] / determinant, -projected[0][1] / determinant],
                   [-projected[1][0] / determinant, projected[0][0] / determinant]]
    return [[sum(column[b][i] * inverse[b][a] for b in range(count)) for a in range(count)] for i in range(size)]


def removal_error(rows, variances, exact, quantized, hits, candidates):
    """Largest residual error, in standard deviations, for a one-sigma biased residual of a removed hit."""
    worst = 0.0
    for removed in candidates:
        kept = [k for k in hits if k not in removed]
        gain_exact = gain_matrix(rows, variances, exact, removed)
        gain_quantized = gain_matrix(rows, variances, quantized, removed)
        if gain_exact is None:
            continue
        if gain_quantized is None:
            return float('inf')
        _, refitted = least_squares(rows, variances, [0.0] * LAYERS, kept)
        for layer in hits:
            spread = projected_variance(rows[layer], refitted)
            sigma = math.sqrt(variances[layer] + spread if layer in removed else variances[layer])
            for a, hit in enumerate(removed):
                difference = sum(rows[layer][i] * (gain_quantized[i][a] - gain_exact[i][a])
                                 for i in range(len(rows[0])))
                worst = max(worst, abs(difference) * math.sqrt(variances[hit]) / sigma)
    return worst


def projected_variance(row, covariance):
    size = len(row)
    return sum(row[i] * covariance[i][j] * row[j] for i in range(size) for j in range(size))


_helix_map_cache = {}


def helix_maps(layers, block, hits, covariance_fields_of_block):
    """Residual change per unit of helix error, in standard deviations, for every removal."""
    key = (block, tuple(hits), tuple(layers.u), tuple(layers.w), tuple(layers.variances(block)),
           tuple(sorted(covariance_fields_of_block.items())))
    if key in _helix_map_cache:
        return _helix_map_cache[key]
    rows = float_rows(layers, block)
    variances = float_variances(layers, block)
    record = 0
    for name, value in covariance_fields_of_block.items():
        record = put_field(record, block + '_exponent' if name == 'exponent' else name, value)
    integers, exponent = covariance_integers(record, block)
    unit = 2.0 ** (exponent - mantissa(block))
    covariance = [[value * unit for value in row] for row in integers]
    maps = []
    for removed in [()] + removals(hits):
        gain = None
        if removed:
            gain = gain_matrix(rows, variances, covariance, removed)
            if gain is None:
                continue
        kept = [k for k in hits if k not in removed]
        _, refitted = least_squares(rows, variances, [0.0] * LAYERS, kept)
        for layer in hits:
            spread = projected_variance(rows[layer], refitted)
            sigma = math.sqrt(variances[layer] + spread if layer in removed else variances[layer])
            row = list(rows[layer])
            if removed:
                # d residual / d helix = -h (I + G H_r)
                coupling = [sum(rows[layer][i] * gain[i][a] for i in range(len(row))) for a in range(len(removed))]
                for a, hit in enumerate(removed):
                    for i in range(len(row)):
                        row[i] += coupling[a] * rows[hit][i]
            maps.append([value / sigma for value in row])
    _helix_map_cache[key] = maps
    return maps


def helix_fields(layers, block, hits, helix, covariance_fields_of_block):
    """Helix fields rounded up or down, whichever gives the smallest refit error."""
    names = PHI_HELIX if block == 'phi' else Z_HELIX
    options = []
    for name, value in zip(names, helix):
        _, width, _ = FIELD[name]
        scale = float(1 << HELIX_FRACTION[name])
        low = math.floor(value * scale)
        top = (1 << (width - 1)) - 1
        options.append(sorted(set(min(max(v, -top - 1), top) for v in (low, low + 1))))
    maps = helix_maps(layers, block, hits, covariance_fields_of_block)
    best = None
    for pick in _products(options):
        error = [pick[i] / float(1 << HELIX_FRACTION[name]) - helix[i] for i, name in enumerate(names)]
        worst = max(abs(sum(m[i] * error[i] for i in range(len(error)))) for m in maps)
        if best is None or worst < best[0]:
            best = (worst, pick)
    return dict(zip(names, best[1]))


def finder_fit(phi, z, mask, cfg):
    """The finder's helix (five floats) and covariance blocks, in coordinate units."""
    layers = Layers(cfg)
    hits = [k for k in range(LAYERS) if mask >> k & 1]
    phi_helix, phi_covariance = least_squares(float_rows(layers, 'phi'), float_variances(layers, 'phi'), phi, hits)
    z_helix, z_covariance = least_squares(float_rows(layers, 'z'), float_variances(layers, 'z'), z, hits)
    return phi_helix + z_helix, phi_covariance, z_covariance


def finder_record(phi, z, hit_ids, mask, cfg):
    """Candidate record: layer fields, mask, and the finder's helix, covariance and residuals."""
    mask &= ALL_LAYERS
    record = 0
    for layer in range(LAYERS):
        if mask >> layer & 1:
            base = LAYER_STRIDE * layer
            record |= (hit_ids[layer] & 0xFFF) << base
            record |= (phi[layer] & 0xFFFF) << (base + PHI_LSB)
            record |= (z[layer] & 0xFFFF) << (base + Z_LSB)
    record |= mask << MASK_LSB

    layers = Layers(cfg)
    hits = [k for k in range(LAYERS) if mask >> k & 1]
    if len(hits) < 3:
        # No fit: the track loses every claim and is dropped after the first sweep
        for layer in hits:
            record |= RESIDUAL_MAX << (LAYER_STRIDE * layer + RESIDUAL_LSB)
        return record

    phi_values = [to_signed(value, 16) for value in phi]
    z_values = [to_signed(value, 16) for value in z]
    for block, values in (('phi', phi_values), ('z', z_values)):
        rows = float_rows(layers, block)
        helix, _ = least_squares(rows, float_variances(layers, block), values, hits)
        covariance = covariance_fields(layers, block, hits)
        for name, value in covariance.items():
            record = put_field(record, block + '_exponent' if name == 'exponent' else name, value)
        for name, value in helix_fields(layers, block, hits, helix, covariance).items():
            record = put_field(record, name, value)

    codes = refit_detail(record, mask, cfg)['codes']
    for layer in hits:
        record |= codes[layer] << (LAYER_STRIDE * layer + RESIDUAL_LSB)
    return record


# Tracks for tests and width checks
HELIX_RANGE = {'d0': 24000.0, 'phi0': 6000.0, 'curvature': 400.0, 'z0': 12000.0, 'cot_theta': 16000.0}


def track_hits(helix, cfg, rng=None):
    """Hits of a track with helix (d0, phi0, curvature, z0, cot_theta), smeared if rng is given."""
    layers = Layers(cfg)
    phi_rows = float_rows(layers, 'phi')
    z_rows = float_rows(layers, 'z')
    phi_sigma = [math.sqrt(v) for v in float_variances(layers, 'phi')]
    z_sigma = [math.sqrt(v) for v in float_variances(layers, 'z')]
    phi = []
    z = []
    for k in range(LAYERS):
        p = sum(a * b for a, b in zip(helix[:3], phi_rows[k]))
        q = sum(a * b for a, b in zip(helix[3:], z_rows[k]))
        if rng is not None:
            p += rng.gauss(0.0, phi_sigma[k])
            q += rng.gauss(0.0, z_sigma[k])
        phi.append(max(-32768, min(32767, round(p))))
        z.append(max(-32768, min(32767, round(q))))
    return phi, z


def random_helix(rng):
    return [rng.uniform(-HELIX_RANGE[name], HELIX_RANGE[name]) for name in PHI_HELIX + Z_HELIX]
