from collections import namedtuple

WINDOW_ROWS = 8
REACH = (WINDOW_ROWS - 2) // 2
COLUMNS = 128

# STATE, ENTRY AND MEASUREMENT WORDS

State = namedtuple("State", "d v p11 p12 p22 age epoch")
Entry = namedtuple("Entry", "d v p11 p12 p22 age occupied")
Measurement = namedtuple("Measurement", "z confidence column")
Candidate = namedtuple("Candidate", "row column entry")
Beat = namedtuple("Beat", "data last user")

EMPTY = Entry(0, 0, 0, 0, 0, 0, 0)

# Each field as (name, lowest bit, width, signed)
STATE_FIELDS = (
    ("d", 0, 13, False),
    ("v", 13, 12, True),
    ("p11", 25, 12, False),
    ("p12", 37, 12, True),
    ("p22", 49, 12, False),
    ("age", 61, 2, False),
)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def pack_fields(d, v, p11, p12, p22, age, top):
    word = top << 63
    for (_, low, width, _), value in zip(STATE_FIELDS, (d, v, p11, p12, p22, age)):
        word |= (value & ((1 << width) - 1)) << low
    return word


def unpack_fields(word):
    fields = []
    for _, low, width, signed in STATE_FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        fields.append(to_signed(value, width) if signed else value)
    return fields + [word >> 63 & 1]


def pack_state(state):
    return pack_fields(*state)


def unpack_state(word):
    return State(*unpack_fields(word))


def pack_entry(entry):
    return pack_fields(*entry)


def pack_measurement(meas):
    return meas.z | meas.confidence << 13 | meas.column << 17


def unpack_measurement(word):
    return Measurement(word & 0x1FFF, word >> 13 & 0xF, word >> 17 & 0x7F)


# FRAME COEFFICIENTS

Coefficients = namedtuple(
    "Coefficients",
    "a t b origin stride height gate q11 q22 p22_init epoch_current epoch_previous",
)


def coefficients_from_registers(words):
    """Decode the shadow registers 0x10 to 0x27, in address order."""
    transform = [to_signed(word, 16) for word in words[0:16]]
    a = [transform[4 * i:4 * i + 3] for i in range(3)]
    t = [transform[4 * i + 3] for i in range(3)]
    b = transform[12:16]
    height = words[18] & 0xFFF
    return Coefficients(
        a=a,
        t=t,
        b=b,
        origin=words[16] & 0xFFF,
        stride=words[17] & 0xFFF,
        height=height if height else 4096,
        gate=words[19] & 0xFFFF,
        q11=words[20] & 0xFFF,
        q22=words[21] & 0xFFF,
        p22_init=words[22] & 0xFFF,
        epoch_current=words[23] & 1,
        epoch_previous=words[23] >> 1 & 1,
    )


def coefficients_to_registers(coeff):
    transform = []
    for i in range(3):
        transform += list(coeff.a[i]) + [coeff.t[i]]
    transform += list(coeff.b)
    words = [value & 0xFFFF for value in transform]
    words += [
        coeff.origin & 0xFFF,
        coeff.stride & 0xFFF,
        coeff.height & 0xFFF,
        coeff.gate & 0xFFFF,
        coeff.q11 & 0xFFF,
        coeff.q22 & 0xFFF,
        coeff.p22_init & 0xFFF,
        coeff.epoch_current | coeff.epoch_previous << 1,
    ]
    return words


# NUMBERS AND ROUNDING

def rshift(v, s):
    assert s >= 0
    if s == 0:
        return v
    half = 1 << (s - 1)
    if v >= 0:
        return (v + half) >> s
    return -((-v + half) >> s)


def rdiv(numerator, denominator):
    assert numerator >= 0 and denominator > 0
    return (2 * numerator + denominator) // (2 * denominator)


def sat(v, lo, hi):
    return max(lo, min(hi, v))


def sat_u(v, n):
    return sat(v, 0, (1 << n) - 1)


def sat_s(v, n):
    return sat(v, -(1 << (n - 1)), (1 << (n - 1)) - 1)


# MEASUREMENT NOISE

R = [0] + [rdiv(1024, c * c) for c in range(1, 16)]

# RECIPROCAL

SEED = [rdiv(1 << 24, 257 + 2 * i) for i in range(128)]


def recip(u, n, seed=SEED):
    assert 0 < u < 1 << n
    k = u.bit_length() - 1
    if k <= 15:
        m = u << (15 - k)
    else:
        m = u >> (k - 15)
    y0 = seed[(m >> 8) & 127]

    # Newton step
    p = m * y0
    e = rshift((1 << 32) - p, 16)
    r = min(rshift(y0 * e, 15), 65536)
    return r, k


# PREDICTOR

def project(coeff, c, r, d):
    a, t, b = coeff.a, coeff.t, coeff.b
    sums = [((a[i][0] * c + a[i][1] * r) << 4) + a[i][2] * d + (t[i] << 14) for i in range(3)]
    W = ((b[0] * c + b[1] * r) << 4) + b[2] * d + (b[3] << 12)
    X, Y, D = (sat_s(rshift(total, 14), 18) for total in sums)
    return X, Y, D, W


def propagate(coeff, state, dp):
    return Entry(
        d=sat_u(dp + state.v, 13),
        v=state.v,
        p11=sat_u(state.p11 + 2 * state.p12 + state.p22 + coeff.q11, 12),
        p12=sat_s(state.p12 + state.p22, 12),
        p22=sat_u(state.p22 + coeff.q22, 12),
        age=state.age,
        occupied=1,
    )


def predict(coeff, origin_s, row, column, state):
    """Return the state's candidate, or the name of the counter that its drop goes to."""
    if state.epoch != coeff.epoch_previous:
        return "stale"

    # projection and divide
    c = origin_s + column
    X, Y, D, W = project(coeff, c, row, state.d)
    if not (1 << 25) <= W < (1 << 27):
        return "drop_w"
    r_w, k_w = recip(W, 27)
    x = rshift(X * r_w, k_w - 10)
    y = rshift(Y * r_w, k_w - 10)
    dp = rshift(D * r_w, k_w - 10)

    # target and drops
    tc = rshift(x, 4)
    tr = rshift(y, 4)
    tj = tc - origin_s
    if tj < 0 or tj > COLUMNS - 1 or tr < 0 or tr >= coeff.height:
        return "drop_edge"
    if abs(tr - row) > REACH:
        return "drop_reach"

    return Candidate(tr, tj, propagate(coeff, state, dp))


# FORWARD-SPLAT RESOLVER

def splat(candidates, height):
    """Apply candidates in source order to an empty window, and count collisions."""
    window = [[EMPTY] * COLUMNS for _ in range(height)]
    collisions = 0
    for candidate in candidates:
        held = window[candidate.row][candidate.column]
        if held.occupied:
            collisions += 1
            if candidate.entry.d < held.d:
                continue
        window[candidate.row][candidate.column] = candidate.entry
    return window, collisions


# UPDATE

def restart(coeff, meas):
    return State(meas.z, 0, R[meas.confidence], 0, coeff.p22_init, 0, coeff.epoch_current)


def update(coeff, entry, meas):
    """Return the posterior and the outcome (no_match, restart, gate_fail or update)."""
    if meas.confidence == 0:
        if entry.occupied and entry.age > 0:
            coast = State(entry.d, entry.v, entry.p11, entry.p12, entry.p22, entry.age - 1,
                          coeff.epoch_current)
            return coast, "no_match"
        return State(0, 0, 0, 0, 0, 0, 1 - coeff.epoch_current), "no_match"

    if not entry.occupied:
        return restart(coeff, meas), "restart"

    # gate
    y = meas.z - entry.d
    S = entry.p11 + R[meas.confidence]

    # A gate of 0 turns the gate off instead of passing only y = 0.
    if coeff.gate and 16 * y * y > coeff.gate * S:
        return restart(coeff, meas), "gate_fail"

    # gain
    r_s, k_s = recip(S, 13)
    K1 = min(rshift(entry.p11 * r_s, k_s), 65536)
    K2 = sat(rshift(entry.p12 * r_s, k_s), -131072, 131071)

    # posterior
    posterior = State(
        d=sat_u(entry.d + rshift(K1 * y, 16), 13),
        v=sat_s(entry.v + rshift(K2 * y, 16), 12),
        p11=sat_u(entry.p11 - rshift(K1 * entry.p11, 16), 12),
        p12=sat_s(entry.p12 - rshift(K1 * entry.p12, 16), 12),
        p22=sat_u(entry.p22 - rshift(K2 * entry.p12, 16), 12),
        age=min(entry.age + 1, 3),
        epoch=coeff.epoch_current,
    )
    return posterior, "update"


# STREAM FRAMING
#
# Our reading of the framing rules, kept here so that they can be changed in one place:
# - A stripe start is wherever the block's own counts put it. At a stripe start of the state
#   stream, tuser[1] alone decides a frame start, and so does the first state beat of a case.
# - At a stripe start the expected tuser is 3 for a frame start and 1 otherwise. The
#   measurement stream expects the frame starts that the state stream made.
# - A beat whose tlast or tuser differs from the expected one counts one framing error, even
#   when both differ. A measurement beat can count a framing error and a column mismatch.

def frame_starts_here(beat, first_of_case):
    return first_of_case or bool(beat.user >> 1 & 1)


def expected_framing(index, frame_start):
    column = index % COLUMNS
    if index == 0:
        user = 3 if frame_start else 1
    else:
        user = 0
    return column == COLUMNS - 1, user


def framing_error(beat, index, frame_start):
    last, user = expected_framing(index, frame_start)
    return bool(beat.last) != last or beat.user != user


# COUNTERS

COUNTERS = (
    "stale", "drop_w", "drop_edge", "drop_reach", "collision", "gate_fail",
    "restart", "no_match", "column", "framing", "wait", "frames",
)


def new_counts():
    return dict.fromkeys(COUNTERS[:-1], 0)


def count(counts, name, amount=1):
    counts[name] = min(counts[name] + amount, 0xFFFF)


def snapshot(counts, frames_started):
    return [counts[name] for name in COUNTERS[:-1]] + [frames_started & 0xFFFF]


# STRIPE AND CASE

def run_stripe(coeff, origin_s, frame_start, state_beats, meas_beats, counts):
    height = coeff.height

    # predictor and resolver
    candidates = []
    for index, beat in enumerate(state_beats):
        if framing_error(beat, index, frame_start):
            count(counts, "framing")
        row, column = divmod(index, COLUMNS)
        result = predict(coeff, origin_s, row, column, unpack_state(beat.data))
        if isinstance(result, Candidate):
            candidates.append(result)
        else:
            count(counts, result)
    window, collisions = splat(candidates, height)
    count(counts, "collision", collisions)

    # update
    posteriors = []
    for index, beat in enumerate(meas_beats):
        if framing_error(beat, index, frame_start):
            count(counts, "framing")
        row, column = divmod(index, COLUMNS)
        meas = unpack_measurement(beat.data)
        if meas.column != column:
            count(counts, "column")
        posterior, outcome = update(coeff, window[row][column], meas)
        if outcome != "update":
            count(counts, outcome)
        last, user = expected_framing(index, frame_start)
        posteriors.append(Beat(pack_state(posterior), int(last), user))
    return posteriors


def run_case(frames, state_beats, meas_beats):
    """Run a case as the block would, without commit waits.

    Return the posterior beats and, for every frame, the counter registers 0x30 to 0x3B as
    read after that frame's swap acknowledge.
    """
    posteriors = []
    counters = []
    counts = new_counts()
    coeff = None
    origin_s = 0
    state_at = 0
    meas_at = 0

    while state_at < len(state_beats):
        frame_start = frame_starts_here(state_beats[state_at], coeff is None)
        if frame_start:
            counters.append(snapshot(counts, len(counters)))
            counts = new_counts()
            coeff = frames[len(counters) - 1]
            origin_s = coeff.origin
        else:
            origin_s = (origin_s + coeff.stride) % 4096

        cells = coeff.height * COLUMNS
        states = state_beats[state_at:state_at + cells]
        measurements = meas_beats[meas_at:meas_at + cells]
        if len(states) < cells or len(measurements) < cells:
            raise ValueError("stream ends inside a stripe")
        posteriors += run_stripe(coeff, origin_s, frame_start, states, measurements, counts)
        state_at += cells
        meas_at += cells

    if meas_at != len(meas_beats):
        raise ValueError("measurement stream is longer than the state stream")
    return posteriors, counters
