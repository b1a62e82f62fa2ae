"""Bit-accurate reference model of Senna-DOA (Senna-DOA functional specification)."""

import math

ELEMENTS = 32
BEATS = 16
TX_SLOTS = 4
RX_CHANNELS = 8
FFT_POINTS = 64
ITERATIONS = 3

FLAG_LAST = 1
FLAG_RESET = 2
FLAG_WAIT = 4
FLAG_CLEAR = 8

# revision with the step limit and convergence flag (Senna-DOA functional specification, section "Revision with
# the step limit and convergence flag"); the base revision leaves these out
LIMIT_U = 1 << 15
LIMIT_D = 1 << 8
GRADIENT_SHIFT_U = 2
CONVERGED_U = 1 << 12


# number formats

def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def bitlen(value):
    return value.bit_length()


def spec_round(value):
    return math.floor(value + 0.5)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# sine and cosine tables

def table_words():
    words = []
    for i in range(256):
        angle = 2 * math.pi * i / 1024
        cosine = spec_round(32767 * math.cos(angle))
        sine = spec_round(32767 * math.sin(angle))
        words.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return words


def lookup(words, p):
    quadrant = (p >> 8) & 3
    word = words[p & 255]
    cosine = signed(word, 16)
    sine = signed(word >> 16, 16)
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


# snapshot

def elements_from_beats(words16):
    elements = [None] * ELEMENTS
    for beat, word in enumerate(words16):
        channel = beat >> 1
        half = beat & 1
        for slot_in_word in range(2):
            slot = 2 * half + slot_in_word
            i = signed(word >> (32 * slot_in_word), 16)
            q = signed(word >> (32 * slot_in_word + 16), 16)
            elements[8 * slot + channel] = (i, q)
    return elements


def beats_from_elements(elements):
    words = []
    for beat in range(BEATS):
        channel = beat >> 1
        half = beat & 1
        word = 0
        for slot_in_word in range(2):
            i, q = elements[8 * (2 * half + slot_in_word) + channel]
            word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * slot_in_word)
        words.append(word)
    return words


# gather

def derotate(elements, k, words):
    corrected = list(elements)
    for m in range(1, TX_SLOTS):
        c, s = lookup(words, (m * k) % 1024)
        for r in range(RX_CHANNELS):
            n = 8 * m + r
            x_i, x_q = elements[n]
            y_i = sat((x_i * c + x_q * s) >> 15, 16)
            y_q = sat((x_q * c - x_i * s) >> 15, 16)
            corrected[n] = (y_i, y_q)
    return corrected


# beam

def twiddle(t):
    real = spec_round(32767 * math.cos(2 * math.pi * t / FFT_POINTS))
    imag = -spec_round(32767 * math.sin(2 * math.pi * t / FFT_POINTS))
    return real, imag


def bitrev6(value):
    return int(format(value, "06b")[::-1], 2)


def fft64(elements, trace=None):
    position = list(elements) + [(0, 0)] * (FFT_POINTS - ELEMENTS)
    for stage in range(6):
        span = 32 >> stage
        following = list(position)
        for a in range(FFT_POINTS):
            if a & span:
                continue
            b = a + span
            w_r, w_i = twiddle((a % span) << stage)
            a_i, a_q = position[a]
            b_i, b_q = position[b]
            following[a] = ((a_i + b_i) >> 1, (a_q + b_q) >> 1)
            d_i = a_i - b_i
            d_q = a_q - b_q
            following[b] = (sat((d_i * w_r - d_q * w_i) >> 16, 16),
                            sat((d_i * w_i + d_q * w_r) >> 16, 16))
        position = following
        if trace is not None:
            trace.append(list(position))

    spectrum = [None] * FFT_POINTS
    for i in range(FFT_POINTS):
        spectrum[bitrev6(i)] = position[i]

    peak = 0
    peak_power = -1
    for bin_index, (x_i, x_q) in enumerate(spectrum):
        power = x_i * x_i + x_q * x_q
        if power > peak_power:
            peak = bin_index
            peak_power = power
    return spectrum, peak


# refine

def scaled_quotient(numerator, exponent, det):
    magnitude = abs(numerator)
    if exponent >= 0:
        magnitude <<= exponent
    else:
        magnitude >>= -exponent
    quotient = magnitude // det
    return -quotient if numerator < 0 else quotient


def power_fields(s0, e):
    power = s0[0] * s0[0] + s0[1] * s0[1]
    if power == 0:
        return 0, 0
    length = bitlen(power)
    if length >= 7:
        mantissa = (power >> (length - 7)) & 63
    else:
        mantissa = (power << (7 - length)) & 63
    return length + 2 * e, mantissa


def negative_definite(det, haa):
    return det > 0 and haa < 0


def clamp(value, limit):
    return max(-limit, min(limit, value))


def limit_step(step):
    """The applied step of the revision: a gradient step where the Newton step is singular, then clamped."""
    gradient = step["singular"]
    if gradient:
        chosen_u = step["ga"] >> GRADIENT_SHIFT_U
        chosen_d = step["gb"]
    else:
        chosen_u = step["dU"]
        chosen_d = step["dD"]
    return gradient, chosen_u, chosen_d, clamp(chosen_u, LIMIT_U), clamp(chosen_d, LIMIT_D)


def iterate(elements, u, d, words_b, words_a, eco=False):
    phases = []
    interpolated = []
    rotated = []
    for n in range(ELEMENTS):
        m = n >> 3
        phase = (u * n + 4 * d * m) % (1 << 22)
        p = phase >> 12
        f = (phase >> 4) & 255
        # a second lane takes the odd elements
        words = words_a if (n & 1 and words_a is not None) else words_b
        c, s = lookup(words, p)
        w = 201 * f
        c_fine = c - ((s * w) >> 23)
        s_fine = s + ((c * w) >> 23)
        x_i, x_q = elements[n]
        phases.append(phase)
        interpolated.append((c_fine, s_fine))
        rotated.append(((x_i * c_fine + x_q * s_fine) >> 15,
                        (x_q * c_fine - x_i * s_fine) >> 15))

    # exact sums
    weights = {
        "S0": lambda n, m: 1,
        "S1a": lambda n, m: n,
        "S1b": lambda n, m: m,
        "S2aa": lambda n, m: n * n,
        "S2ab": lambda n, m: n * m,
        "S2bb": lambda n, m: m * m,
    }
    sums = {}
    for name, weight in weights.items():
        total_i = 0
        total_q = 0
        for n, (y_i, y_q) in enumerate(rotated):
            factor = weight(n, n >> 3)
            total_i += factor * y_i
            total_q += factor * y_q
        sums[name] = (total_i, total_q)

    # block scaling
    S0 = sums["S0"]
    e = max(0, bitlen(max(abs(S0[0]), abs(S0[1]))) - 19)

    def scale(value, shift):
        return (sat(value[0] >> shift, 22), sat(value[1] >> shift, 22))

    s0 = (S0[0] >> e, S0[1] >> e)
    s1a = scale(sums["S1a"], e + 4)
    s2aa = scale(sums["S2aa"], e + 8)
    s1b = scale(sums["S1b"], e)
    s2ab = scale(sums["S2ab"], e + 4)
    s2bb = scale(sums["S2bb"], e)

    # gradient and hessian
    Ga = s0[0] * s1a[1] - s0[1] * s1a[0]
    Gb = s0[0] * s1b[1] - s0[1] * s1b[0]
    Haa = s1a[0] * s1a[0] + s1a[1] * s1a[1] - (s0[0] * s2aa[0] + s0[1] * s2aa[1])
    Hab = s1a[0] * s1b[0] + s1a[1] * s1b[1] - (s0[0] * s2ab[0] + s0[1] * s2ab[1])
    Hbb = s1b[0] * s1b[0] + s1b[1] * s1b[1] - (s0[0] * s2bb[0] + s0[1] * s2bb[1])

    # scaling to 18 bits
    fg = max(0, bitlen(max(abs(Ga), abs(Gb))) - 17)
    fh = max(0, bitlen(max(abs(Haa), abs(Hab), abs(Hbb))) - 17)
    ga = Ga >> fg
    gb = Gb >> fg
    haa = Haa >> fh
    hab = Hab >> fh
    hbb = Hbb >> fh

    # 2x2 solve
    det = haa * hbb - hab * hab
    Na = hab * gb - hbb * ga
    Nb = hab * ga - haa * gb
    qa = 0
    qb = 0
    singular = not negative_definite(det, haa)
    if not singular:
        qa = scaled_quotient(Na, 15 + fg - fh, det)
        qb = scaled_quotient(Nb, 21 + fg - fh, det)
        if abs(qa) >= 1 << 16 or abs(qb) >= 1 << 16:
            singular = True
            qa = 0
            qb = 0

    # update
    dU = (qa * 20861) >> 14
    dD = (qb * 20861) >> 18
    limited = {}
    if eco:
        gradient, chosen_u, chosen_d, applied_u, applied_d = limit_step(
            {"singular": singular, "ga": ga, "gb": gb, "dU": dU, "dD": dD})
        limited = {"gradient": gradient, "newton_dU": dU, "newton_dD": dD, "chosen_dU": chosen_u,
                   "chosen_dD": chosen_d}
        dU = applied_u
        dD = applied_d
    u_next = (u + dU) % (1 << 22)
    d_next = signed(d + dD, 16)

    step = {
        "phases": phases,
        "interpolated": interpolated,
        "rotated": rotated,
        "e": e,
        "s0": s0, "s1a": s1a, "s1b": s1b, "s2aa": s2aa, "s2ab": s2ab, "s2bb": s2bb,
        "Ga": Ga, "Gb": Gb, "Haa": Haa, "Hab": Hab, "Hbb": Hbb,
        "fg": fg, "fh": fh,
        "ga": ga, "gb": gb, "haa": haa, "hab": hab, "hbb": hbb,
        "det": det, "Na": Na, "Nb": Nb, "qa": qa, "qb": qb, "singular": singular,
        "dU": dU, "dD": dD, "U": u_next, "D": d_next,
    }
    step.update(sums)
    step.update(limited)
    return step


def newton(elements, peak, words_b, words_a=None, eco=False):
    u = peak << 16
    d = 0
    trace = []
    for _ in range(ITERATIONS):
        step = iterate(elements, u, d, words_b, words_a, eco)
        trace.append(step)
        u = step["U"]
        d = step["D"]
        if step["singular"]:
            break
    last = trace[-1]
    exponent, mantissa = power_fields(last["s0"], last["e"])
    return {
        "U": u,
        "D": d,
        "iterations": len(trace),
        "singular": last["singular"],
        "unconverged": eco and abs(last["dU"]) > CONVERGED_U,
        "power_exponent": exponent,
        "power_mantissa": mantissa,
        "trace": trace,
    }


# result

def result_word(detection_id, k, newton_out):
    azimuth = (newton_out["U"] >> 6) & 0xFFFF
    doppler = ((k << 7) + (newton_out["D"] >> 3)) & 0xFFFF
    power = ((newton_out["power_exponent"] & 63) << 6) | (newton_out["power_mantissa"] & 63)
    word = (detection_id & 0xFFF) << 52
    word |= azimuth << 36
    word |= doppler << 20
    word |= power << 8
    word |= int(newton_out.get("unconverged", False)) << 7
    word |= int(newton_out["singular"]) << 2
    word |= newton_out["iterations"] & 3
    return word


def decode_desc(desc):
    return {
        "id": (desc >> 20) & 0xFFF,
        "range_bin": (desc >> 10) & 0x3FF,
        "k": signed(desc >> 2, 8),
    }


def make_desc(detection_id, range_bin, k):
    return ((detection_id & 0xFFF) << 20) | ((range_bin & 0x3FF) << 10) | ((k & 0xFF) << 2)


def detection_result(detection, words_a=None, words_b=None, eco=False):
    if words_a is None:
        words_a = table_words()
    if words_b is None:
        words_b = words_a
    fields = decode_desc(detection["desc"])
    elements = derotate(elements_from_beats(detection["words"]), fields["k"], words_a)
    _, peak = fft64(elements)
    refined = newton(elements, peak, words_b, eco=eco)
    return result_word(fields["id"], fields["k"], refined)


# ingest framing

class Ingest:
    """Framing rules. `discards` and `framing_error` follow the status and counter registers."""

    def __init__(self):
        self.discards = 0
        self.framing_error = False
        self.reset()

    def reset(self):
        self.count = 0
        self.dropping = False
        self.words = []

    def _discard(self):
        self.discards += 1
        self.framing_error = True

    def beat(self, last, desc, data):
        if self.dropping:
            if last:
                self.dropping = False
            return None

        self.words.append(data)
        self.count += 1
        if self.count < BEATS:
            if last:
                self._discard()
                self.reset()
            return None

        words = self.words
        self.reset()
        if not last:
            self._discard()
            self.dropping = True
            return None
        return {"desc": desc, "words": words}


def run_stream(stream, words_a=None, words_b=None, eco=False):
    """Results of a beat stream of (flags, desc, data) records, as (segment, result word), and the final ingest."""
    if words_a is None:
        words_a = table_words()
    ingest = Ingest()
    segment = 0
    results = []
    for flags, desc, data in stream:
        if flags & FLAG_RESET:
            ingest.reset()
            ingest.discards = 0
            ingest.framing_error = False
            segment += 1
        elif flags & FLAG_CLEAR:
            ingest.reset()
            segment += 1
        detection = ingest.beat(bool(flags & FLAG_LAST), desc, data)
        if detection is not None:
            results.append((segment, detection_result(detection, words_a, words_b, eco)))
    return results, ingest


def expected_results(stream, words_a=None, words_b=None, eco=False):
    return run_stream(stream, words_a, words_b, eco)[0]
