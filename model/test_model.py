import filecmp
import os
import random
import subprocess
import sys

from hollyhock_kf import (
    COLUMNS, Beat, Candidate, Coefficients, Entry, Measurement, R, SEED, State, pack_measurement,
    pack_state, predict, rdiv, recip, rshift, run_case, sat_s, sat_u, unpack_state, update,
)

HERE = os.path.dirname(os.path.abspath(__file__))

# One Newton step from the 128-entry seed leaves up to 1.16 * 2**-15 against the normalised
# mantissa, and truncating a 27-bit input to 16 bits adds up to 2**-15 more, so we check
# against 2**-14.
RECIP_BOUND = 2.0 ** -14


def identity(origin=0, height=16, epoch_previous=0):
    a = [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]]
    return Coefficients(a, [0, 0, 0], [0, 0, 0, 16384], origin, 112, height, 2304, 0, 0, 300,
                        1 - epoch_previous, epoch_previous)


def worst_recip_error(seed):
    worst = 0.0
    inputs = [(u, 13) for u in range(1, 1 << 13)]
    for m in range(1 << 15, 1 << 16):
        inputs += [(m, 16), (m << 11, 27), ((m << 11) + 2047, 27)]
    for u, n in inputs:
        r, k = recip(u, n, seed)
        worst = max(worst, abs(r * u / 2.0 ** (16 + k) - 1))
    return worst


# ROUNDING

def round_half_away(numerator, denominator):
    quotient, remainder = divmod(abs(numerator), denominator)
    if 2 * remainder >= denominator:
        quotient += 1
    return quotient if numerator >= 0 else -quotient


def test_rshift_ties_go_away_from_zero():
    assert rshift(1, 1) == 1
    assert rshift(-1, 1) == -1
    assert rshift(3, 1) == 2
    assert rshift(-3, 1) == -2
    assert rshift(-6, 2) == -2
    assert rshift(-5, 2) == -1
    assert rshift(-8, 4) == -1
    assert rshift(-7, 4) == 0
    assert rshift(-37, 0) == -37
    for v in range(-300, 301):
        for s in range(1, 6):
            assert rshift(v, s) == round_half_away(v, 1 << s)


def test_saturation():
    assert sat_u(-1, 12) == 0
    assert sat_u(4096, 12) == 4095
    assert sat_s(2048, 12) == 2047
    assert sat_s(-2049, 12) == -2048
    assert sat_s(-2048, 12) == -2048


def test_measurement_noise_table():
    assert R[1:] == [1024, 256, 114, 64, 41, 28, 21, 16, 13, 10, 8, 7, 6, 5, 5]


# RECIPROCAL

def test_seed_table_ends():
    assert len(SEED) == 128
    assert SEED[0] == 65281
    assert SEED[127] == 32832


def test_recip_exact_at_powers_of_two():
    for n in (13, 27):
        for k in range(n):
            assert recip(1 << k, n) == (65536, k)


def test_recip_within_bound():
    assert worst_recip_error(SEED) < RECIP_BOUND


def test_recip_bound_catches_a_wrong_seed_table():
    left_edge = [rdiv(1 << 24, 256 + 2 * i) for i in range(128)]
    assert worst_recip_error(left_edge) > RECIP_BOUND
    bumped = list(SEED)
    bumped[64] += 256
    assert worst_recip_error(bumped) > RECIP_BOUND


# PREDICTOR

def test_identity_maps_every_cell_to_itself():
    rng = random.Random(7)
    for origin in (0, 100, 2000, 4095):
        coeff = identity(origin)
        for row in range(coeff.height):
            for column in range(COLUMNS):
                d = rng.choice([0, 1, 8191, rng.randrange(8192)])
                state = State(d, rng.randrange(-2048, 2048), rng.randrange(4096),
                              rng.randrange(-2048, 2048), rng.randrange(4096), rng.randrange(4), 0)
                candidate = predict(coeff, origin, row, column, state)
                assert isinstance(candidate, Candidate)
                assert (candidate.row, candidate.column) == (row, column)
                assert candidate.entry.d == sat_u(d + state.v, 13)


def test_stale_state_is_not_predicted():
    state = State(1000, 0, 10, 0, 10, 1, 1)
    assert predict(identity(), 0, 0, 0, state) == "stale"


# UPDATE

def run_update(entry, meas):
    return update(identity(), entry, meas)


def test_hand_worked_update():
    # S = 96 + R[4] = 160, so recip gives r = 52428 (8388608 / 160 = 52428.8) with k = 7,
    # K1 = 96 r / 128 = 39321 and K2 = 20 r / 128 = 8191.875, which rounds to 8192.
    assert recip(160, 13) == (52428, 7)
    entry = Entry(1000, 8, 96, 20, 40, 1, 1)
    posterior, outcome = run_update(entry, Measurement(1010, 4, 0))
    assert outcome == "update"
    # d 1000 + 5.9999, v 8 + 1.25, p11 96 - 57.599, p12 20 - 11.9998, p22 40 - 2.5 (a tie)
    assert posterior == State(1006, 9, 38, 8, 37, 2, 1)


def test_update_outcomes():
    entry = Entry(1000, 8, 96, 20, 40, 2, 1)
    assert run_update(entry, Measurement(0, 0, 0)) == (State(1000, 8, 96, 20, 40, 1, 1), "no_match")
    aged_out = entry._replace(age=0)
    assert run_update(aged_out, Measurement(0, 0, 0)) == (State(0, 0, 0, 0, 0, 0, 0), "no_match")
    empty = Entry(0, 0, 0, 0, 0, 0, 0)
    assert run_update(empty, Measurement(77, 2, 0)) == (State(77, 0, 256, 0, 300, 0, 1), "restart")

    # S = 160 and gate 9 sigma squared: |y| = 12 sqrt(160) = 151.8 is the limit
    assert run_update(entry, Measurement(1151, 4, 0))[1] == "update"
    assert run_update(entry, Measurement(1152, 4, 0)) == (State(1152, 0, 64, 0, 300, 0, 1),
                                                          "gate_fail")


def test_gate_of_zero_passes_every_match():
    entry = Entry(1000, 8, 96, 20, 40, 1, 1)
    gate_off = identity()._replace(gate=0)

    # Same gains as the hand-worked update, with y = 7191 beyond the widest gate.
    # d 1000 + 4314.53, v 8 + 898.875
    far = Measurement(8191, 4, 0)
    assert update(gate_off, entry, far) == (State(5315, 907, 38, 8, 37, 2, 1), "update")
    for gate in (1, 65535):
        assert update(identity()._replace(gate=gate), entry, far) == (
            State(8191, 0, 64, 0, 300, 0, 1), "gate_fail")

    # no match and empty entries
    assert update(gate_off, entry, Measurement(0, 0, 0)) == (State(1000, 8, 96, 20, 40, 0, 1),
                                                              "no_match")
    assert update(gate_off, entry._replace(age=0), Measurement(0, 0, 0)) == (
        State(0, 0, 0, 0, 0, 0, 0), "no_match")
    empty = Entry(0, 0, 0, 0, 0, 0, 0)
    assert update(gate_off, empty, Measurement(77, 2, 0)) == (State(77, 0, 256, 0, 300, 0, 1),
                                                               "restart")
    assert update(gate_off, empty, Measurement(77, 0, 0)) == (State(0, 0, 0, 0, 0, 0, 0),
                                                               "no_match")


def test_gate_of_zero_counts_no_gate_failure():
    states = [Beat(pack_state(State(500, 0, 20, 0, 20, 1, 0)), int(j == 127), 3 if j == 0 else 0)
              for j in range(COLUMNS)]
    meas = [Beat(pack_measurement(Measurement(8000, 15, j)), int(j == 127), 3 if j == 0 else 0)
            for j in range(COLUMNS)]
    for gate, failures in ((0, 0), (1, 128)):
        coeff = identity(height=1)._replace(gate=gate)
        _, counters = run_case([coeff, coeff], states + states, meas + meas)
        assert counters[1] == [0, 0, 0, 0, 0, failures, 0, 0, 0, 0, 0, 1]


# CASE

def test_counters_and_framing_of_a_small_case():
    coeff = identity(height=1)
    states = [Beat(pack_state(State(500, 0, 20, 0, 20, 1, 1)), int(j == 127), 3 if j == 0 else 0)
              for j in range(COLUMNS)]
    meas = [Beat(pack_measurement(Measurement(500, 0, j)), int(j == 127), 3 if j == 0 else 0)
            for j in range(COLUMNS)]
    states[5] = states[5]._replace(last=1)
    meas[6] = Beat(pack_measurement(Measurement(500, 0, 7)), 0, 0)
    posteriors, counters = run_case([coeff, coeff], states + states, meas + meas)

    assert len(posteriors) == 2 * COLUMNS
    assert [beat.user for beat in posteriors[:2]] == [3, 0]
    assert [beat.last for beat in posteriors[126:129]] == [0, 1, 0]
    assert unpack_state(posteriors[0].data) == State(0, 0, 0, 0, 0, 0, 0)
    assert counters[0] == [0] * 12
    assert counters[1] == [128, 0, 0, 0, 0, 0, 0, 128, 1, 1, 0, 1]


def test_committed_cases_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), str(tmp_path)],
                   check=True, capture_output=True)
    committed = os.path.join(HERE, "..", "tests", "cases")
    for name in sorted(os.listdir(tmp_path)):
        files = sorted(os.listdir(tmp_path / name))
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, os.path.join(committed, name),
                                                   files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)
