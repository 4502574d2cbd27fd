#!/usr/bin/env python3
import os
import random
import shutil
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mbc_model as model

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# hand-worked values

def test_rq_rounding():
    cases = [
        (0, 0, 0),
        (127, 0, 127),
        (128, 0, 127),
        (-128, 0, -128),
        (-129, 0, -128),
        (1, 1, 1),
        (-1, 1, 0),
        (3, 1, 2),
        (-3, 1, -1),
        (-4, 1, -2),
        (254, 1, 127),
        (255, 1, 127),
        (-256, 1, -128),
        (-258, 1, -128),
        (767, 9, 1),
        (768, 9, 2),
        (-768, 9, -1),
        (-769, 9, -2),
        (126 * 32768 + 16383, 15, 126),
        (126 * 32768 + 16384, 15, 127),
        (1 << 22, 0, 127),
        (-(1 << 22), 3, -128),
        ((1 << 21) - 1, 15, 64),
        (-(1 << 21), 15, -64),
    ]
    for acc, shift, expected in cases:
        assert model.rq(acc, shift) == expected, (acc, shift)


def test_rq_saturation_edges():
    # 127.5 rounds up to 128 and saturates, -128.5 rounds to -128
    assert model.rq(127 * 16 + 7, 4) == 127
    assert model.rq(127 * 16 + 8, 4) == 127
    assert model.rq(-128 * 16 - 8, 4) == -128
    assert model.rq(-128 * 16 - 9, 4) == -128
    assert model.rq(-128 * 16 + 7, 4) == -128
    assert model.rq(-128 * 16 + 8, 4) == -127


def test_sigmoid_segment_edges():
    cases = {
        -128: 0, -80: 0, -79: 1, -39: 11, -38: 11, -37: 11, -16: 32, -15: 34, -1: 62,
        0: 64, 1: 66, 15: 94, 16: 96, 37: 117, 38: 117, 39: 117, 40: 118, 79: 127, 80: 128, 127: 128,
    }
    for q, expected in cases.items():
        assert model.sigmoid(q) == expected, q


def test_tanh_segment_edges():
    cases = {
        0: 0, 1: 8, 7: 56, 8: 64, 18: 104, 19: 106, 20: 108, 38: 126, 39: 126, 40: 127, 127: 127,
        -1: -8, -7: -56, -8: -64, -18: -104, -19: -106, -39: -126, -40: -127, -128: -127,
    }
    for q, expected in cases.items():
        assert model.tanh(q) == expected, q


def test_pwl_table_to_256():
    assert model.pwl(0) == 64
    assert model.pwl(255) == 128
    assert model.pwl(256) == 128


# independent re-derivation of one step

def reference_rq(acc, shift):
    if shift:
        acc = (acc + 2 ** (shift - 1)) // 2 ** shift
    return min(127, max(-128, acc))


def reference_sigmoid(q):
    if q >= 80:
        return 128
    if q >= 38:
        return 108 + q // 4
    if q >= 16:
        return 80 + q
    if q >= -15:
        return 64 + 2 * q
    if q >= -37:
        return 48 + q
    if q >= -79:
        return 20 - (-q) // 4
    return 0


def reference_tanh(q):
    magnitude = abs(q)
    if magnitude <= 7:
        value = 8 * magnitude
    elif magnitude <= 18:
        value = 32 + 4 * magnitude
    elif magnitude <= 39:
        value = 88 + 2 * (magnitude // 2)
    else:
        value = 127
    return value if q >= 0 else -value


def reference_step(net, shifts, state, features):
    sr, sz, sn = shifts
    operands = features + state
    rows = []
    for row in range(model.GATE_ROWS):
        total = 0
        for column in range(model.COLUMNS):
            total += net.gate[row][column] * operands[column]
        rows.append(total)

    new_state = []
    for j in range(model.UNITS):
        r = reference_sigmoid(reference_rq(rows[j] + net.br[j], sr))
        z = reference_sigmoid(reference_rq(rows[64 + j] + net.bz[j], sz))
        input_part = 0
        for column in range(12):
            input_part += net.gate[128 + j][column] * features[column]
        state_part = rows[128 + j] - input_part + net.bnh[j]
        p = input_part + net.bnx[j] + (r * state_part) // 128
        n = reference_tanh(reference_rq(p, sn))
        new_state.append(n + (z * (state[j] - n) + 64) // 128)

    logits = []
    for k in range(model.LABELS):
        total = net.bo[k]
        for column in range(model.UNITS):
            total += net.out[k][column] * new_state[column]
        logits.append(total)
    label = 0
    for k in range(1, model.LABELS):
        if logits[k] > logits[label]:
            label = k
    return new_state, logits, label


def random_network(rng, weight=128, bias=32768):
    def byte():
        return rng.randint(-weight, weight - 1)

    def word():
        return rng.randint(-bias, bias - 1)

    return model.Network(
        [[byte() for _ in range(model.COLUMNS)] for _ in range(model.GATE_ROWS)],
        [[byte() for _ in range(model.UNITS)] for _ in range(model.LABELS)],
        [word() for _ in range(model.UNITS)],
        [word() for _ in range(model.UNITS)],
        [word() for _ in range(model.UNITS)],
        [word() for _ in range(model.UNITS)],
        [word() for _ in range(model.LABELS)],
    )


def test_functions_match_reference_everywhere():
    for q in range(-128, 128):
        assert model.sigmoid(q) == reference_sigmoid(q), q
        assert model.tanh(q) == reference_tanh(q), q
    rng = random.Random(7)
    for _ in range(20000):
        acc = rng.randint(-(1 << 23), (1 << 23) - 1) >> rng.randrange(24)
        shift = rng.randrange(16)
        assert model.rq(acc, shift) == reference_rq(acc, shift), (acc, shift)


def test_step_matches_reference():
    rng = random.Random(11)
    for trial in range(12):
        net = random_network(rng, weight=rng.choice((128, 32, 4)), bias=rng.choice((32768, 4096)))
        shifts = (rng.randrange(16), rng.randrange(16), rng.randrange(16))
        state = [rng.randint(-128, 127) for _ in range(model.UNITS)]
        for _ in range(4):
            features = [rng.randint(-128, 127) for _ in range(model.FEATURES)]
            step = model.pulse_step(net, shifts, state, features)
            new_state, logits, label = reference_step(net, shifts, state, features)
            assert step.next == new_state, trial
            assert step.logits == logits, trial
            assert step.label == label, trial
            state = new_state


def test_step_ties_pick_first():
    rng = random.Random(3)
    net = random_network(rng)
    for k in (0, 1, 3, 4, 6):
        net.out[k] = [0] * model.UNITS
    net.out[2] = list(net.out[5])
    net.bo = [-32768, -32768, 32767, -32768, -32768, 32767, -32768]
    step = model.pulse_step(net, (9, 9, 9), [0] * model.UNITS, [0] * model.FEATURES)
    assert step.logits[2] == step.logits[5] == max(step.logits)
    assert step.label == 2


def test_update_never_saturates():
    # h' lies between n and h, so sat8 in the update never acts
    for z in range(129):
        for h in range(-128, 128, 5):
            for n in range(-127, 128, 7):
                value = n + ((z * (h - n) + 64) >> 7)
                assert min(h, n) <= value <= max(h, n)


# weight store

def test_pack_round_trip_16_and_20():
    rng = random.Random(5)
    net = random_network(rng)
    tail = bytes(rng.randrange(256) for _ in range(model.WORDS * model.WORD_BYTES - model.STREAM_BYTES))
    for lanes in (16, 20):
        words = model.pack_words(net, lanes, tail)
        assert len(words) == model.WORDS
        assert all(0 <= w < 1 << 128 for w in words)
        assert model.unpack_words(words, lanes) == net
        other = 20 if lanes == 16 else 16
        assert model.unpack_words(words, other) != net


def test_pack_positions():
    rng = random.Random(6)
    net = random_network(rng)
    stream = model.pack_stream(net, 16)
    words = model.pack_words(net, 16)

    # 16 lanes: word 76 g + c holds column c of rows 16 g to 16 g + 15, lane i in byte i
    for g, c, i in ((0, 0, 0), (0, 75, 15), (3, 12, 7), (11, 75, 15)):
        byte = (words[76 * g + c] >> (8 * i)) & 0xFF
        assert model.signed(byte, 8) == net.gate[16 * g + i][c]
    assert words[911] >> 120 == net.gate[191][75] & 0xFF
    assert words[912] & 0xFF == net.out[0][0] & 0xFF
    assert (words[912] >> 48) & 0xFF == net.out[6][0] & 0xFF
    assert (words[912] >> 56) & 0xFF == net.out[0][1] & 0xFF

    # biases, low byte first
    def bias(position):
        return model.signed(stream[position] | stream[position + 1] << 8, 16)

    assert bias(15040) == net.br[0]
    assert bias(15166) == net.br[63]
    assert bias(15168) == net.bz[0]
    assert bias(15296) == net.bnx[0]
    assert bias(15298) == net.bnh[0]
    assert bias(15550) == net.bnh[63]
    assert bias(15552) == net.bo[0]
    assert bias(15564) == net.bo[6]
    assert model.STREAM_BYTES == 15566

    # 20 lanes: the last group holds rows 180 to 191
    stream = model.pack_stream(net, 20)
    assert stream[20 * 76 * 9] == net.gate[180][0] & 0xFF
    assert stream[20 * 76 * 9 + 11] == net.gate[191][0] & 0xFF
    assert stream[20 * 76 * 9 + 12] == net.gate[180][1] & 0xFF
    assert stream[14591] == net.gate[191][75] & 0xFF
    assert model.macro_address(973) == (1, 243)


# link formats and chunks

def test_field_layout():
    assert model.sti_header(5, 128, 0xAB) == 0xAB8005
    assert model.sto_header(5, 128, 0xAB, 128) == 0x8000AB8005
    assert model.call_record(0x1234, 63, 6, -2) == 0xFFFFFFFE063F1234
    assert model.call_fields(0xFFFFFFFE063F1234)["score"] == -2
    beat = model.pulse_beat([-1] + [0] * 10 + [0x7F], 33, 0xBEEF, spare=0x3FF)
    assert beat == (0xBEEF << 112) | (0x3FF << 102) | (33 << 96) | (0x7F << 88) | 0xFF
    fields = model.pulse_fields(beat)
    assert fields["features"][0] == -1 and fields["features"][11] == 127
    assert fields["well"] == 33 and fields["index"] == 0xBEEF
    state = list(range(-32, 32))
    beats = model.state_beats(state)
    assert beats[0] & 0xFF == 0xE0
    assert beats[3] >> 120 == 31
    assert model.beats_state(beats) == state


def test_chunk_records_and_state():
    rng = random.Random(8)
    net = random_network(rng)
    net.bo = [0, -32768, -32768, -32768, -32768, -32768, 32767]
    net.out = [[0] * model.UNITS for _ in range(model.LABELS)]
    shift = model.shift_register(9, 10, 8)
    features = [[rng.randint(-128, 127) for _ in range(12)] for _ in range(3)]
    pulses = [model.pulse_beat(f, 9, 100 + i) for i, f in enumerate(features)]
    start = [rng.randint(-128, 127) for _ in range(model.UNITS)]
    header = model.sti_header(9, 3, 0x5A, spare=0xFF)
    records, returned = model.run_chunk(net, shift, header, model.state_beats(start), pulses)
    assert [model.call_fields(r)["label"] for r in records] == [6, 6, 6]
    assert [model.call_fields(r)["index"] for r in records] == [100, 101, 102]
    assert all(model.call_fields(r)["score"] == 32767 for r in records)
    assert returned[0] == model.sto_header(9, 3, 0x5A, 3)

    # a winning blank drops the record but the state still moves on
    net.bo[0] = 32767
    net.bo[6] = 32766
    records, returned = model.run_chunk(net, shift, header, model.state_beats(start), pulses)
    assert records == []
    assert returned[0] == model.sto_header(9, 3, 0x5A, 0)
    state = start
    for f in features:
        state = model.pulse_step(net, (9, 10, 8), state, f).next
    assert returned[1:] == model.state_beats(state)


def test_chunk_rejects_broken_chunks():
    net = random_network(random.Random(9))
    header = model.sti_header(1, 2, 0)
    start = model.state_beats([0] * model.UNITS)
    good = model.pulse_beat([0] * 12, 1, 0)
    for pulses in ([good], [good, good, good], [good, model.pulse_beat([0] * 12, 2, 1)]):
        try:
            model.run_chunk(net, 0, header, start, pulses)
        except ValueError:
            continue
        raise AssertionError("a broken chunk was accepted")


# vector sets

def test_sets_match_model():
    for name in ("main", "reload", "short"):
        assert model.check_set(os.path.join(CASES, name), report=lambda line: None) == 0, name


def test_check_fails_on_corrupt_set():
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "short")
        shutil.copytree(os.path.join(CASES, "short"), copy)
        assert model.check_set(copy, report=lambda line: None) == 0

        # one flipped bit in one expected record
        path = os.path.join(copy, "call_data.hex")
        records = model.read_hex(path)
        records[len(records) // 2] ^= 1 << 40
        model.write_hex(path, records, 64)
        assert model.check_set(copy, report=lambda line: None) == 1

        # one flipped weight bit in the 18-lane image only
        shutil.copy(os.path.join(CASES, "short", "call_data.hex"), path)
        path = os.path.join(copy, "weights_l18.hex")
        words = model.read_hex(path)
        words[100] ^= 1 << 77
        model.write_hex(path, words, 128)
        assert model.check_set(copy, report=lambda line: None) >= 1


def run_all():
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_") and callable(test)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_all())
