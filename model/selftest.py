import os
import random
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import bch, channel, decoder, frame, gen_cases, gf, hpcd_model

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


@check
def generator():
    degree = gf.GENERATOR.bit_length() - 1
    assert degree == 24, f"generator degree {degree}"
    for exponent in (1, 3, 5):
        for member in gf.cyclotomic_coset(exponent):
            value = gf.evaluate_binary(gf.GENERATOR, gf.alpha_power(member))
            assert value == 0, f"alpha^{member} is not a root"
    remainder = gf.binary_remainder((1 << 255) | 1, gf.GENERATOR)
    assert remainder == 0, "generator does not divide x^255 + 1"


@check
def encoding():
    rng = random.Random(1)
    for _ in range(300):
        information = rng.getrandbits(bch.INFORMATION_BITS)
        word = bch.encode(information)
        assert bch.is_codeword(word), "encoded word has a nonzero syndrome"
        assert bch.information_of(word) == information, "information is not in positions 24 to 254"
        assert bin(word).count("1") % 2 == 0, "overall parity is odd"


@check
def bounded_distance():
    rng = random.Random(2)
    table = bch.brute_force_table()
    keys = [entry >> 26 for entry in table]
    assert len(set(keys)) == len(keys), "two sets of at most three positions share a syndrome"
    cases = 0
    for trial in range(4000):
        word = bch.encode(rng.getrandbits(bch.INFORMATION_BITS)) if trial % 2 else 0
        if trial % 5 == 0:
            word = rng.getrandbits(bch.LENGTH)
        else:
            for position in rng.sample(range(bch.LENGTH), rng.choice((0, 1, 2, 3, 3, 4, 5, 5, 6))):
                word ^= 1 << position
        key = bch.syndrome(word)
        for diagonal in (0, 255):
            found = bch.brute_force_lookup(table, key)
            expected = None
            if found and diagonal not in found[0]:
                expected = tuple(sorted(found[0]))
            bch.decode.cache_clear()
            got = bch.decode(key, diagonal)
            assert got == expected, f"key {key:07x} diagonal {diagonal}: closed form {got}, search {expected}"
            cases += 1
    return f"{cases} cases"


@check
def frame_format():
    rng = random.Random(3)
    payload = rng.getrandbits(frame.PAYLOAD_BITS)
    matrix = frame.frame_matrix(payload)
    frame.check_matrix(matrix)
    beats = frame.beats_of(matrix)
    assert len(beats) == 255 and all(beat < 1 << 128 for beat in beats), "beat count or width"
    pairs = {frozenset((r, frame.column_of(r, lane))) for r in range(frame.ROWS) for lane in range(frame.LANES)}
    assert len(pairs) == 32640, f"{len(pairs)} distinct pairs in the transfer"
    assert frame.matrix_of(beats) == matrix, "transfer does not rebuild the matrix"
    for component in range(frame.SIZE):
        word = 0
        for position in range(frame.SIZE):
            place = frame.locate(component, position)
            if place is not None and (beats[place[0]] >> place[1]) & 1:
                word |= 1 << position
        assert bch.is_codeword(word), f"component {component} is not a codeword"
    assert frame.payload_of(beats) == payload, "payload does not sit above the diagonal"


@check
def payload_packing():
    assert frame.PAYLOAD_BITS == 26565, f"{frame.PAYLOAD_BITS} payload bits"
    assert len(frame.PAYLOAD_MAP) == 26565, f"{len(frame.PAYLOAD_MAP)} packed bits"
    assert len(set(frame.PAYLOAD_MAP)) == 26565, "a packed bit repeats"
    for row, lane in frame.PAYLOAD_MAP:
        column = frame.column_of(row, lane)
        assert 24 <= row < 255 and 24 <= column < 255, f"row {row} lane {lane} is not an information bit"
    assert frame.OUTPUT_WORDS == 208, f"{frame.OUTPUT_WORDS} output words"
    ones = (1 << frame.PAYLOAD_BITS) - 1
    words = frame.pack(frame.beats_of(frame.frame_matrix(ones)))
    assert words[-1] == (1 << 69) - 1, "last word does not carry 69 bits"


@check
def clean_frame():
    beats = frame.beats_of(frame.frame_matrix(random.Random(4).getrandbits(frame.PAYLOAD_BITS)))
    result = decoder.Decode(beats, 8)
    assert result.bits == beats, "bits changed"
    assert result.status() == 1, f"status {result.status():016x}"


@check
def low_error_rate():
    rng = random.Random(5)
    for rate in (3e-4, 5e-4, 8e-4, 1e-3, 1e-3, 1.2e-3):
        payload = rng.getrandbits(frame.PAYLOAD_BITS)
        beats = frame.beats_of(frame.frame_matrix(payload))
        errors = channel.random_errors(rng, rate)
        result = decoder.Decode(channel.apply(beats, errors), 8)
        assert not result.cutoff and result.nonzero() == 0, f"rate {rate}: not converged"
        assert frame.payload_of(result.bits) == payload, f"rate {rate}: wrong payload"
        for decoders in (2, 3):
            narrow = decoder.Decode(channel.apply(beats, errors), 2 * decoders, decoders)
            assert frame.payload_of(narrow.bits) == payload, f"rate {rate}: wrong payload with {decoders} decoders"


@check
def cycle_budget():
    # hand count: snapshot 289, issue 290 to 293, empty 294 to 296, commit 297 to 307, three stale 308 to 310
    result = decoder.Decode(channel.apply([0] * 255, channel.component_errors(0, (130, 140, 150))), 8)
    kinds = [event.kind for event in result.events]
    assert kinds == ["commit", "stale", "stale", "stale"], f"outcomes {kinds}"
    assert result.end_cycle == 311, f"decode ends in cycle {result.end_cycle}"
    assert [event.start for event in result.events] == [297, 308, 309, 310], "proposal start cycles"

    # component 5 goes stale behind component 4 and commits in pass 2, component 200 fails in pass 1
    errors = channel.matrix_errors(((4, 5), (5, 200), (200, 201), (200, 202), (200, 203)))
    result = decoder.Decode(channel.apply([0] * 255, errors), 8)
    kinds = [(event.component, event.kind) for event in result.events]
    expected = [(4, "commit"), (5, "stale"), (200, "failed"), (201, "commit"), (202, "commit"), (203, "commit"),
                (5, "commit"), (200, "stale")]
    assert kinds == expected, f"outcomes {kinds}"
    assert result.pass_starts == [289, 343], f"pass starts {result.pass_starts}"
    assert result.end_cycle == 363 and result.nonzero() == 0, f"decode ends in cycle {result.end_cycle}"


@check
def replay():
    rng = random.Random(6)
    patterns = [channel.random_errors(rng, rate) for rate in (2.5e-3, 3e-3, 4e-3, 6e-3, 1.5e-3)]

    # a backtrack and anchor vetoes before the cut-off
    completer = channel.Completer()
    for _ in range(200):
        if len(patterns) == 6:
            break
        errors = gen_cases.triple(rng, completer, rng.randrange(0, 40), rng.randrange(41, 80), rng.randrange(81, 120))
        errors |= channel.random_errors(rng, 2.2e-3)
        result = decoder.Decode(channel.apply([0] * 255, errors), 8)
        if result.cutoff and result.backtracks:
            patterns.append(errors)
    assert len(patterns) == 6, "no cut-off frame with a backtrack found"

    replayed = 0
    for errors in patterns:
        beats = channel.apply([0] * 255, errors)
        timed = decoder.Decode(beats, 8)
        again = decoder.Decode(beats, 8, retire_limit=timed.retired)
        for name in ("bits", "anchors", "flips", "backtracks", "retired"):
            assert getattr(timed, name) == getattr(again, name), f"replay differs in {name}"
        assert [word.key for word in timed.words] == [word.key for word in again.words], "replay differs in syndromes"
        replayed += int(timed.cutoff)
    assert replayed >= 4, "too few cut-off frames replayed"
    return f"{replayed} cut-off frames"


@check
def top_level():
    rng = random.Random(7)
    payload = rng.getrandbits(frame.PAYLOAD_BITS)
    beats = frame.beats_of(frame.frame_matrix(payload))
    lines = [hpcd_model.Line(0 if cycle < 16 else hpcd_model.RST_N) for cycle in range(1600)]
    start = 20
    for index, beat in enumerate(channel.apply(beats, channel.random_errors(rng, 5e-4))):
        lines[start + index].control |= hpcd_model.IN_VALID
        lines[start + index].data = beat
    lines[start].control |= hpcd_model.IN_SOF
    model = hpcd_model.Model(lines)
    cycles = [cycle for cycle, value in enumerate(model.expect) if (value >> 193) & 1]
    assert cycles == [start + 1310], f"out_sof in cycles {cycles}"
    valid = [cycle for cycle, value in enumerate(model.expect) if (value >> 194) & 1]
    assert valid == list(range(start + 1310, start + 1310 + 208)), "burst is not 208 consecutive beats"
    words = [model.expect[cycle] & ((1 << 128) - 1) for cycle in valid]
    assert words == frame.pack(beats), "output words differ from the payload"
    assert model.counters[0] == 1 and sum(model.counters) == 1 + model.counters[8], "counters"


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            detail = function()
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"ok   {function.__name__}" + (f" ({detail})" if detail else ""))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
