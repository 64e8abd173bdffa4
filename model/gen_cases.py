import os
import random
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import channel, decoder, directed, events, frame, hpcd_model
from model.hpcd_model import (CONFIG_WRITE, IN_SOF, IN_VALID, LATENCY, RING_RESET, RING_RESET_LONG, RING_STOPPED, RST_N,
                              SLOT_CYCLES, Line)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FIRST_INPUT = 20
TAIL = 40
GUARD = hpcd_model.CONFIG_GUARD
WORKLOAD_RATE = 1.5e-3
PARTITIONS = 4

# components 16 to 20 share an error in every pair, so the frame ends on the pass limit with its payload intact
LIMIT_COMPONENTS = (16, 17, 18, 19, 20)


class Run:
    def __init__(self, name, seed, purpose, power_up=16):
        self.name = name
        self.rng = random.Random(seed)
        self.purpose = purpose
        self.lines = []
        self.notes = []
        self.end = 0
        self.report = None
        self.checks = []
        for cycle in range(power_up):
            self.at(cycle).control &= ~RST_N
        self.at(0).control |= RING_RESET
        self.first_input = power_up + hpcd_model.RESET_RELEASE_EDGE

    def at(self, cycle):
        while len(self.lines) <= cycle:
            self.lines.append(Line())
        return self.lines[cycle]

    def payload_beats(self, payload=None):
        if payload is None:
            payload = self.rng.getrandbits(frame.PAYLOAD_BITS)
        return frame.beats_of(frame.frame_matrix(payload))

    def frame(self, start, errors=(), payload=None, gaps=(), note="", beats=None):
        if beats is None:
            beats = self.payload_beats(payload)
        beats = channel.apply(beats, errors)
        for index, beat in enumerate(beats):
            line = self.at(start + index)
            line.control |= IN_VALID
            line.data = beat
        self.at(start).control |= IN_SOF
        for index in gaps:
            line = self.at(start + index)
            line.control &= ~IN_VALID
            line.data = self.rng.getrandbits(128)
        self.end = max(self.end, start + LATENCY + frame.OUTPUT_WORDS)
        self.notes.append(f"frame at cycle {start}: {note or f'{len(errors)} bit errors'}")
        return start + SLOT_CYCLES

    def spread(self, start, errors, note, test=None):
        # frames are dealt round robin, so four copies in a row reach every partition
        for copy in range(PARTITIONS):
            if test is not None:
                self.check(start, test)
            start = self.frame(start, errors, note=f"{note}, copy {copy + 1} of {PARTITIONS}")
        return start

    def check(self, start, test):
        # test takes the decode of the frame at start and returns lines for info.txt, or raises
        self.checks.append((start, test))

    def stray(self, start, count):
        for cycle in range(start, start + count):
            line = self.at(cycle)
            line.control |= IN_VALID
            line.data = self.rng.getrandbits(128)
        self.notes.append(f"beats without in_sof outside a slot in cycles {start} to {start + count - 1}")

    def config(self, cycle, value):
        line = self.at(cycle)
        line.control |= CONFIG_WRITE
        line.config = value
        self.notes.append(f"config write of max_passes {value} at cycle {cycle}")

    def ring_reset(self, cycle):
        self.at(cycle).control |= RING_RESET
        self.notes.append(f"ring reset at cycle {cycle}")

    def long_ring_reset(self):
        self.at(0).control |= RING_RESET_LONG
        self.notes.append(f"ring_rst_n low from cycle 0 for {hpcd_model.RING_RESET_LONG_CYCLES} ring_clk cycles")

    def stop_ring_clock(self, first, last):
        for cycle in range(first, last + 1):
            self.at(cycle).control |= RING_STOPPED
        self.notes.append(f"ring_clk stopped in cycles {first} to {last}")

    def limit_frame(self, start, limit):
        # passes equals the limit, so the status shows the pass limit that the frame used
        self.check(start, lambda result: pass_limit(result, limit))
        return self.frame(start, directed.clique(LIMIT_COMPONENTS), payload=0,
                          note=f"components {LIMIT_COMPONENTS[0]} to {LIMIT_COMPONENTS[-1]} share an error in every "
                               f"pair, pass limit {limit}")

    def core_reset(self, cycle, length=8):
        for offset in range(length):
            self.at(cycle + offset).control &= ~RST_N
        self.notes.append(f"rst_n low in cycles {cycle} to {cycle + length - 1}, inputs accepted from cycle {cycle + length + 4}")
        return cycle + length + hpcd_model.RESET_RELEASE_EDGE

    def finish(self):
        self.at(self.end + TAIL)
        return hpcd_model.Model(self.lines)


def random_errors(rng, rate):
    return channel.random_errors(rng, rate)


# directed error patterns
def three_in_half():
    # component 0 flips positions 130, 140 and 150, rows 130, 140, 150 lanes 124, 114, 104 of the upper half
    return channel.component_errors(0, (130, 140, 150))


def same_plane_word():
    # components 4 and 5 share one slot and flip row 204 lanes 54 and 55
    return channel.component_errors(4, (200,)) | channel.component_errors(5, (199,))


def bank_sequence():
    # component 33 updates 37 and 41, then component 34 updates 37, all in bank 1
    return channel.component_errors(33, (4, 8)) | channel.component_errors(34, (3,))


def five_flips(rng, completer, component=10):
    # component miscorrects three bits in pass 1 and proposes two more in pass 2
    def accept(position):
        return component + 40 < channel.crossing(component, position) < 200

    while True:
        word = completer.weight_eight(rng, component, (), accept)
        chosen = sorted(word, key=lambda p: channel.crossing(component, p))
        true_errors = rng.sample(chosen, 5)
        errors = channel.component_errors(component, true_errors)
        ordered = sorted(true_errors, key=lambda p: channel.crossing(component, p))

        # the three later crossings hold four errors each, so they fail in pass 1
        for position in ordered[2:]:
            other = channel.crossing(component, position)
            extra = rng.sample([q for q in range(1, 255) if other + 8 < (other + q) % 255 < 250], 3)
            errors ^= channel.component_errors(other, extra)
        return errors


def twin(rng, completer, first, second):
    # first and second each hold seven errors that complete a weight-8 word through their shared bit
    errors = set()
    low = max(first, second) + 8
    for owner, other in ((first, second), (second, first)):
        shared = (other - owner) % 255
        word = completer.weight_eight(rng, owner, (shared,), lambda p: low < channel.crossing(owner, p) < 250)
        errors ^= channel.component_errors(owner, word - {shared})
    return errors


def triple(rng, completer, owner, first, second):
    # owner miscorrects the bits it shares with first and second, which then hold seven errors each
    low = max(owner, first, second) + 8
    shared = ((first - owner) % 255, (second - owner) % 255)
    word = completer.weight_eight(rng, owner, shared, lambda p: low < channel.crossing(owner, p) < 250)
    errors = channel.component_errors(owner, word - set(shared))
    for other in (first, second):
        position = (owner - other) % 255
        word = completer.weight_eight(rng, other, (position,), lambda p: low < channel.crossing(other, p) < 250)
        errors ^= channel.component_errors(other, word - {position})
    return errors


def decode_errors(errors, max_passes=8):
    return decoder.Decode(channel.apply([0] * frame.ROWS, errors), max_passes)


def kinds(result):
    found = events.specials(result)
    found.update(event.kind for event in result.events)
    return found


def search(rng, build, wanted, limit=400):
    for _ in range(limit):
        errors = build(rng)
        result = decode_errors(errors)
        found = kinds(result)
        if all(found[name] for name in wanted):
            return errors, result
    raise RuntimeError(f"no pattern reached {wanted}")


def payload_backtrack(completer, rng):
    # The owner lies above the check rows, so the three bits that it miscorrects, in three crossing rows,
    # are payload bits, and a bit that the backtrack fails to flip back reaches out_data.
    owner = rng.randrange(24, 70)
    word = completer.weight_eight(rng, owner, (), lambda p: 16 < p < 250 - owner)
    upper = [p for p in word if p >= 128]
    if len(upper) < 3:
        return None
    wrong = rng.sample(upper, 3)
    real = sorted(word - set(wrong))
    target = owner + rng.choice(wrong)
    place = directed.position(target, owner)
    if target - owner < 58:
        return None
    seven = directed.complement(completer, rng, target, (place,), owner + 8, target - 40)
    errors = channel.component_errors(owner, real) | channel.component_errors(target, seven)

    # filler pairs keep eight groups pending ahead of target, so that its crossings retire before its read
    fillers = [target - 36 + 8 * step for step in range(4)]
    for filler in fillers:
        errors |= channel.component_errors(filler, (4,))
    used = [directed.crossings(owner, word), directed.crossings(target, seven), (owner,),
            fillers + [filler + 4 for filler in fillers]]
    if not directed.disjoint(*used):
        return None
    note = f"component {owner} logs three flips in payload lanes of three rows, then {target} backtracks it"
    return errors, owner, note


def payload_log(result, owner):
    for event, log, rows in directed.long_backtracks(result, 3):
        lanes = [frame.locate(owner, place)[1] for place in log]
        if event.other == owner and all(lane in frame.payload_lanes(row) for row, lane in zip(rows, lanes)):
            return [f"component {event.component} backtracks {owner} in pass {event.pass_number}, log positions "
                    f"{log} in rows {rows}, lanes {lanes}, all payload lanes"]
    raise RuntimeError(f"component {owner} is not backtracked with three payload bits in its log")


def search_payload_backtrack(completer, rng, limit=2000):
    for _ in range(limit):
        try:
            built = payload_backtrack(completer, rng)
        except RuntimeError:
            continue
        if built is None:
            continue
        errors, owner, note = built
        try:
            payload_log(decode_errors(errors), owner)
        except RuntimeError:
            continue
        return errors, owner, note
    raise RuntimeError("no backtrack of a payload log")


def shared_half(completer, rng):
    # Holder's lower half gets two anchored miscorrections, at position a from early = holder + a and at
    # position x from late = holder + x. Holder holds 16 errors: three below a, whose crossings fix them
    # after holder's first decode has failed, seven between a and x, fixed after early's commit, and six
    # above x, fixed after late's commit. The seven with x, and the six with a and x, are weight-8 words,
    # so holder is zero after each miscorrection and both bits become anchors. In pass 2 early backtracks
    # holder on a, and late, which then proposes x, must still find its anchor.
    holder = rng.randrange(24, 120)
    a = rng.randrange(8, 22)
    x = rng.randrange(a + 24, 65)
    early = holder + a
    late = holder + x
    try:
        middle = completer.weight_eight(rng, holder, (x,), lambda p: a < p <= x, tries=20000) - {x}
        high = completer.weight_eight(rng, holder, (a, x), lambda p: p in (a, x) or x < p < 250 - holder,
                                      tries=20000) - {a, x}
        late_errors = completer.weight_eight(rng, late, (255 - x,), lambda p: p == 255 - x or 8 < p < 250 - late,
                                             tries=20000) - {255 - x}
        early_errors = completer.weight_eight(rng, early, (255 - a,),
                                              lambda p: p == 255 - a or 8 < p < 250 - early, tries=20000) - {255 - a}
    except RuntimeError:
        return None
    low = rng.sample(range(1, a), 3)
    used = [directed.crossings(holder, middle), directed.crossings(holder, high), directed.crossings(holder, low),
            directed.crossings(late, late_errors), directed.crossings(early, early_errors), (holder, early, late)]
    if not directed.disjoint(*used):
        return None
    errors = (channel.component_errors(holder, low + sorted(middle | high))
              | channel.component_errors(late, late_errors) | channel.component_errors(early, early_errors))
    return errors, (holder, early, late)


def shared_half_events(result, holder, early, late):
    # both anchors set in pass 1, then the backtrack on the first and the veto on the second
    events = [event for event in result.events if event.kind not in ("stale", "empty")]
    first = (holder, early - holder - 1)
    second = (holder, late - holder - 1)
    anchors_set = {event.component: event.anchors_set for event in events
                   if event.kind == "commit" and event.pass_number == 1}
    if first not in anchors_set.get(early, []) or second not in anchors_set.get(late, []):
        raise RuntimeError("the two anchors of the lower half are not set in pass 1")
    for index, event in enumerate(events):
        if event.kind == "backtrack" and event.component == early and event.other == holder:
            later = [item for item in events[index + 1:] if item.component == late]
            if later and later[0].kind == "veto_backtracked" and later[0].pass_number == event.pass_number:
                return [f"component {early} backtracks {holder} on row {holder} lane {first[1]} in pass "
                        f"{event.pass_number}, and {late} is vetoed on lane {second[1]} of the same half, whose "
                        f"anchor the backtrack keeps"]
    raise RuntimeError("no backtrack on the lower half followed by a veto on its other anchor")


def search_shared_half(completer, rng, limit=200):
    for _ in range(limit):
        built = shared_half(completer, rng)
        if built is None:
            continue
        errors, members = built
        try:
            shared_half_events(decode_errors(errors), *members)
        except RuntimeError:
            continue
        holder, early, late = members
        return errors, members, (f"components {early} and {late} anchor lanes {early - holder - 1} and "
                                 f"{late - holder - 1} of row {holder}, then {early} backtracks {holder}")
    raise RuntimeError("no pair of anchors in one row half")


# runs
def workload():
    run = Run("workload", 101, "Sustained back-to-back frames through all four partitions at a bit error rate "
                               f"of {WORKLOAD_RATE}. The mean interval between out_sof pulses is 255 cycles.")
    start = FIRST_INPUT
    for _ in range(24):
        start = run.frame(start, random_errors(run.rng, WORKLOAD_RATE))
    return run


def errors_low():
    run = Run("errors_low", 102, "Frames at low bit error rates that converge in one or two passes, with an "
                                 "error-free frame and all-zero and all-one payloads.")
    start = run.frame(FIRST_INPUT, note="no errors")
    start = run.frame(start, random_errors(run.rng, 3e-4), payload=0, note="all-zero payload")
    start = run.frame(start + 17, random_errors(run.rng, 5e-4), payload=(1 << frame.PAYLOAD_BITS) - 1,
                      note="all-one payload")
    for rate in (5e-4, 8e-4, 1e-3, 1e-3, 1.2e-3):
        start = run.frame(start + run.rng.randrange(0, 40), random_errors(run.rng, rate))
    return run


def errors_high(completer):
    run = Run("errors_high", 103, "Heavy errors. Random frames at bit error rates of 3e-3 to 1e-2 are cut off, "
                                  "and frames with miscorrecting components make backtracks and anchor vetoes.")
    rng = run.rng
    start = FIRST_INPUT
    for rate in (3e-3, 5e-3, 1e-2):
        start = run.frame(start, random_errors(rng, rate), note=f"bit error rate {rate}")
    errors, _ = search(rng, lambda r: triple(r, completer, r.randrange(0, 60), r.randrange(61, 90),
                                             r.randrange(91, 120)), ("backtrack", "veto_anchors"))
    start = run.spread(start, errors | random_errors(rng, 5e-4), "miscorrection of two anchored bits")
    errors, _ = search(rng, lambda r: twin(r, completer, r.randrange(0, 60), r.randrange(61, 120)), ("backtrack",))
    start = run.spread(start, errors | random_errors(rng, 1e-3), "twin miscorrection and rate 1e-3")
    start = run.frame(start, random_errors(rng, 2e-2), note="bit error rate 2e-2")
    return run


def anchors(completer):
    run = Run("anchors", 104, "Directed frames for the flip unit, each sent to all four partitions: anchor set, "
                              "vetoes by two anchors and by the log limit on both decoders, backtrack, stale drops, "
                              "three bits in one plane half, two proposals on one plane word, updates 37, 41, 37 of "
                              "bank 1, reads of a lazily cleared anchor half, the pure cube branch of the cubic on "
                              "both decoders, three flips of component 255, and backtracks of logs with three and "
                              "four entries in distinct rows, four on both decoders, three in payload lanes.")
    rng = run.rng

    # frames 0 to 3 carry one payload, so every partition holds its ones when frames 4 to 7 read
    # their anchor pairs
    start = FIRST_INPUT
    first_beats = run.payload_beats()
    for _ in range(PARTITIONS):
        start = run.frame(start, random_errors(rng, 1e-3), beats=first_beats)

    # frames 4 to 7 read row 130 lower half after frames 0 to 3 left ones there
    lane = next(lane for lane in range(1, 64) if (first_beats[130] >> lane) & 1)
    errors = three_in_half() | channel.component_errors(130, (lane + 1,))
    start = run.spread(start, errors, f"component 0 flips 130, 140, 150; component 130 position {lane + 1} "
                                      "meets a clear lower half of row 130")
    start = run.spread(start, same_plane_word(), "components 4 and 5 flip row 204 lanes 54 and 55")
    start = run.spread(start, bank_sequence(), "components 33 and 34 update 37, 41, 37 in bank 1")
    for component in (10, 11, 13):
        start = run.spread(start, five_flips(rng, completer, component),
                           f"component {component} commits three flips, then two more are vetoed")
    errors, _ = search(rng, lambda r: triple(r, completer, r.randrange(0, 40), r.randrange(41, 80),
                                             r.randrange(81, 120)), ("backtrack", "veto_anchors"))
    start = run.spread(start, errors, "one component miscorrects two bits that become anchors")
    errors, _ = search(rng, lambda r: twin(r, completer, r.randrange(0, 60), r.randrange(61, 120)), ("backtrack",))
    start = run.spread(start, errors, "two components miscorrect through their shared bit")

    # pure cube branch of the cubic on both decoders
    for plan in (((1, 3), (2, 3), (5, 4), (6, 5)), ((9, 3), (10, 3), (13, 5), (14, 4))):
        errors, cases = directed.pure_cube_frame(rng, plan)
        start = run.spread(start, errors, "E = 0 in the first decode of components "
                           + ", ".join(str(component) for component, _ in plan),
                           lambda result, cases=cases: directed.check_pure_cube(result, cases))

    # component 255 locates three flips in lane 127, and an odd component proposes its parity bit
    owners, odd = (100, 111, 130), 7
    start = run.spread(start, directed.last_component_frame(rng, owners, odd),
                       "component 255 flips three bits, component 7 flips two and its parity bit",
                       lambda result: directed.check_last_component(result, owners, odd))

    # backtracks of logs with three and four entries in distinct rows, the four-entry log on both decoders
    for second_commit, parity in ((False, 0), (True, 0), (True, 1)):
        errors, owner, note = directed.search_long_backtrack(completer, rng, second_commit, parity)
        size = 4 if second_commit else 3
        start = run.spread(start, errors, note,
                           lambda result, owner=owner, size=size: directed.check_long_backtrack(result, owner, size))

    # Component 255 again, with all three flips below position 128. Lane 127 of those rows sits beside
    # payload lanes, where a wrong lane shows at out_data, while above 128 it sits beside check columns.
    # Its own generator keeps the frames before it unchanged.
    low_owners, low_odd = (40, 70, 100), 9
    start = run.spread(start, directed.last_component_frame(random.Random(1114), low_owners, low_odd),
                       "component 255 flips three bits below position 128, component 9 flips two and its parity bit",
                       lambda result: directed.check_last_component(result, low_owners, low_odd))

    # a three-entry log above the check rows, so that every bit the backtrack restores is a payload bit
    errors, owner, note = search_payload_backtrack(completer, random.Random(1115))
    start = run.spread(start, errors, note, lambda result, owner=owner: payload_log(result, owner))
    return run


def format_errors():
    run = Run("format", 105, "Input format: valid gaps, early in_sof, idle gaps, and beats outside slots.")
    rng = run.rng
    start = run.frame(FIRST_INPUT, random_errors(rng, 5e-4))
    start = run.frame(start, random_errors(rng, 5e-4), gaps=(100, 101, 102, 103), note="valid gap in beats 100 to 103")
    run.stray(start + 20, 30)
    start += 100

    # early in_sof at beat 120, the dropped frame runs on past the slot
    early = run.frame(start, random_errors(rng, 5e-4), note="open frame of an early in_sof")
    run.frame(start + 120, random_errors(rng, 5e-4), note="early in_sof at beat 120, dropped")
    start = early + 120
    start = run.frame(start, random_errors(rng, 5e-4), gaps=(1, 254), note="valid gaps in beats 1 and 254")
    start = run.frame(start, random_errors(rng, 5e-4), note="back to back")
    last = run.frame(start, random_errors(rng, 5e-4), note="open frame of an early in_sof on its last beat")
    run.frame(start + 254, random_errors(rng, 5e-4), note="early in_sof at beat 254, dropped")
    start = last + 254 + 3
    run.frame(start, random_errors(rng, 5e-4))
    return run


def core_reset():
    run = Run("core_reset", 106, "rst_n alone in mid-traffic, four times. Each reset falls 105 cycles into the load "
                                 "of a partition that is also unloading, while the partition before it decodes, so "
                                 "that every partition is reset once in mid-load and mid-unload and once with its "
                                 "flip unit busy. Frames in flight are lost, a frame opens in the first cycle after "
                                 "each reset ends, and counters and frame numbers restart.")
    rng = run.rng
    start = FIRST_INPUT

    # after count frames from a reset, frame count - 1 loads and frame count - 5 unloads in partition
    # (count - 1) mod 4, and frame count - 2 decodes in the partition before it
    for count in (6, 7, 8, 5):
        first = start
        for _ in range(count):
            start = run.frame(start, random_errors(rng, 1e-3))
        start = run.core_reset(first + SLOT_CYCLES * (count - 1) + 105)
    for _ in range(6):
        start = run.frame(start, random_errors(rng, 1e-3))
    return run


def two_pass_errors(rng, rate=1.5e-3):
    # random errors that converge with eight passes but not with one
    while True:
        errors = random_errors(rng, rate)
        full = decode_errors(errors, 8)
        if full.nonzero() or full.cutoff or full.passes < 2:
            continue
        if decode_errors(errors, 1).nonzero():
            return errors


def ring_reset():
    run = Run("ring_reset", 107, "Power-up with ring_clk stopped until the core has left reset, and a frame in the "
                                 "first accepted cycle that shows the reset pass limit. Then a config write of "
                                 "max_passes 1 during traffic, and ring_rst_n alone in mid-traffic, after which frames "
                                 "use the reset value again. Every later frame needs two passes.", power_up=8)
    rng = run.rng
    run.stop_ring_clock(0, 39)
    start = run.limit_frame(run.first_input, 4)
    start = run.frame(start, two_pass_errors(rng))
    last = start = run.frame(start, two_pass_errors(rng))
    run.config(last - SLOT_CYCLES + GUARD, 1)
    start = last - SLOT_CYCLES + 2 * GUARD
    start = run.frame(start, two_pass_errors(rng), note="max_passes 1")
    start = run.frame(start, two_pass_errors(rng), note="max_passes 1")
    run.ring_reset(start - SLOT_CYCLES + GUARD)
    start = start - SLOT_CYCLES + 2 * GUARD
    start = run.frame(start, two_pass_errors(rng), note="reset value")
    run.frame(start, two_pass_errors(rng), note="reset value")
    return run


def both_resets():
    run = Run("both_resets", 108, "Power-up with rst_n low for 8 cycles and ring_rst_n for 30 ring_clk cycles, and a "
                                  "frame in the first accepted cycle that shows the reset pass limit. Then rst_n and "
                                  "ring_rst_n together at their minimum length, at offsets of 0, 40, 80 and 120 cycles "
                                  "after a config write of max_passes 1, each with a frame in flight that is lost. "
                                  "Every later frame uses the reset value and needs two passes.", power_up=8)
    rng = run.rng
    run.long_ring_reset()
    first = run.first_input
    run.limit_frame(first, 4)

    # the first reset falls after the first frame has left
    start = first + LATENCY + frame.OUTPUT_WORDS + 10 - GUARD
    for offset in (0, 40, 80, 120):
        run.frame(start, two_pass_errors(rng), note="in flight at the resets, lost")
        write = start + GUARD
        run.config(write, 1)
        run.ring_reset(write + offset)
        release = run.core_reset(write + offset)
        after = release - hpcd_model.RESET_RELEASE_EDGE + GUARD
        run.frame(after, two_pass_errors(rng), note="after both resets")
        start = after + LATENCY + frame.OUTPUT_WORDS + 10 - GUARD - offset
    return run


def ring():
    run = Run("ring", 109, "Light traffic at the reset configuration while the testbench reads and writes "
                           "registers through the ring. Register writes that the testbench makes on its own must "
                           "leave max_passes at its reset value.")
    rng = run.rng
    start = FIRST_INPUT
    for _ in range(3):
        start = run.frame(start, random_errors(rng, 1e-3))
    start += 1500
    for _ in range(2):
        start = run.frame(start, random_errors(rng, 1e-3))
    return run


def passes(completer):
    run = Run("passes", 110, "max_passes set by config writes to 0, 1, 3 and 15 (above the limit of 4), each for "
                             "the same two error patterns, which need several passes. Five components that fail every "
                             "pass then end on the limit of 4, with max_passes 15 and after a write of 4.")
    rng = run.rng
    slow = five_flips(rng, completer)
    slower, _ = search(rng, lambda r: twin(r, completer, r.randrange(0, 60), r.randrange(61, 120)), ("backtrack",))
    start = FIRST_INPUT
    for value in (None, 0, 1, 3, 15):
        if value is not None:
            run.config(start - SLOT_CYCLES + GUARD, value)
            start = start - SLOT_CYCLES + 2 * GUARD
        label = "reset value" if value is None else f"max_passes {value}"
        start = run.frame(start, slow, note=f"five-flip pattern, {label}")
        start = run.frame(start, slower, note=f"twin pattern, {label}")

    # five components that fail every pass, with 15 clamped to the limit and then with 4 written. Components
    # 16 to 19 fill the low end of one group of the nonzero count, so its running sum reaches 4.
    stuck = directed.clique(LIMIT_COMPONENTS)
    for value in (None, 4):
        if value is not None:
            run.config(start - SLOT_CYCLES + GUARD, value)
            start = start - SLOT_CYCLES + 2 * GUARD
        start = run.spread(start, stuck, f"components 16 to 20 share an error in every pair, max_passes {value or 15}",
                           lambda result: pass_limit(result, 4))

    # a pass that starts in cycle 1004 is cut off in its snapshot slot time, which still counts the pass
    errors = snapshot_cutoff(random.Random(1104))
    run.check(start, snapshot_cut)
    start = run.frame(start, errors, note="cut off after the snapshot slot time in cycle 1004")
    return run


def snapshot_cutoff(rng):
    while True:
        errors = random_errors(rng, rng.choice((2.5e-3, 3e-3, 3.5e-3, 4e-3)))
        result = decode_errors(errors, 4)
        if result.cutoff and result.pass_starts[-1] == decoder.CUTOFF_CYCLE - 1:
            return errors


def snapshot_cut(result):
    if not result.cutoff or result.pass_starts[-1] != decoder.CUTOFF_CYCLE - 1 or result.passes >= 4:
        raise RuntimeError("frame is not cut off in a snapshot slot time")
    return [f"snapshot slot time of pass {result.passes} in cycle {result.pass_starts[-1]}, cut off with "
            f"{result.nonzero()} components nonzero"]


def pass_limit(result, limit):
    failed = [event for event in result.events if event.kind == "failed"]
    if result.passes != limit or result.cutoff or result.nonzero() != 5 or len(failed) != 5 * limit \
            or len(result.events) != len(failed):
        raise RuntimeError(f"frame does not end on the pass limit of {limit}")
    return [f"{result.passes} passes, every one with five failed proposals, not cut off, 5 components nonzero"]


def cutoff_cases(completer):
    run = Run("cutoff", 111, "Frames that reach the cut-off with the flip unit busy: a commit and a backtrack that "
                             "run past cycle 1005, a proposal that starts in cycle 1004, a converged frame whose pass "
                             "has not ended, and a cut-off at a slot time boundary.")
    rng = run.rng
    wanted = [
        ("commit running at the cut-off", lambda r: random_errors(r, 4e-3),
         lambda d: d.events[-1].kind == "commit" and d.events[-1].start + 11 > decoder.CUTOFF_CYCLE + 5),
        ("backtrack running at the cut-off",
         lambda r: triple(r, completer, r.randrange(0, 40), r.randrange(41, 80), r.randrange(81, 120))
         | random_errors(r, r.choice((2e-3, 2.3e-3, 2.6e-3))),
         lambda d: d.events[-1].kind == "backtrack" and d.events[-1].start + 15 > decoder.CUTOFF_CYCLE),
        ("proposal starting in cycle 1004", lambda r: random_errors(r, 3e-3),
         lambda d: d.events[-1].start == decoder.CUTOFF_CYCLE - 1),
        ("converged while the pass runs on", lambda r: random_errors(r, 2e-3),
         lambda d: d.nonzero() == 0),
        ("cut off at a slot time boundary", lambda r: random_errors(r, 1e-2),
         lambda d: d.events[-1].start + d.events[-1].cost <= decoder.CUTOFF_CYCLE),
    ]
    start = FIRST_INPUT
    for note, build, accept in wanted:
        for _ in range(3000):
            errors = build(rng)
            result = decode_errors(errors)
            if result.cutoff and accept(result):
                break
        else:
            raise RuntimeError(f"no frame found: {note}")
        start = run.spread(start, errors, note)
    start = run.frame(start, random_errors(rng, 3e-3))
    return run


def hazards(completer):
    run = Run("hazards", 112, "Directed frames for the pipeline hazards: a stale drop in the slot time of the read, "
                              "backtracks of a component in flight followed by vetoes because it is already "
                              "backtracked, backtracks whose anchor clear shares a row half with a log bit that is "
                              "committed again later, issue reads while commits read the same bank, and a backtrack "
                              "whose conflict word must not take the anchors of the other half of its row, which is "
                              "the word of another proposed bit and of the previous commit's third bit. A last "
                              "backtrack must keep the other anchor of its conflict's own row half.")
    rng = run.rng
    errors, note = directed.stale_in_slot()
    start = run.spread(FIRST_INPUT, errors, note)
    for same_slot in (True, False):
        errors, note = directed.search(rng, lambda r: directed.backtrack_in_flight(completer, r, same_slot),
                                       ("h2_in_flight", "h2_veto"))
        start = run.spread(start, errors, note)
    for upper in (True, False):
        errors, note = directed.search(rng, lambda r: directed.merged_anchor_clear(completer, r, upper),
                                       ("h3_merge", "h3_commit"))
        start = run.spread(start, errors, note)

    # own random generator, so that the random frames after it keep their errors
    errors, note = directed.search(random.Random(1113), lambda r: directed.conflict_word_neighbours(completer, r),
                                   ("h5_proposed", "h5_previous"))
    start = run.spread(start, errors, note)
    for _ in range(2):
        start = run.frame(start, random_errors(rng, WORKLOAD_RATE), note=f"bit error rate {WORKLOAD_RATE}")

    # a backtrack whose conflict word must keep the other anchor of its own half
    errors, members, note = search_shared_half(completer, random.Random(1116))
    start = run.spread(start, errors, note, lambda result, members=members: shared_half_events(result, *members))
    run.report = directed.report
    return run


# files
def describe(run, model):
    results = [item.decode for item in model.frames]
    total = events.summarize(results)
    lines = [f"run: {run.name}", f"cycles: {len(run.lines)}", "", run.purpose, "", "stimulus:"]
    lines += [f"  {note}" for note in run.notes]
    lines += ["", "frames (number, in_sof cycle, partition, max_passes, format_error, converged, cutoff, passes, "
                  "nonzero, flips, backtracks, retired, out_sof cycle):"]
    for item in model.frames:
        result = item.decode
        silenced = model.silenced_from(item)
        out = item.sof + LATENCY
        shown = "lost" if silenced is not None and silenced <= out else str(out)
        lines.append(f"  {item.number:3d} {item.sof:6d} {item.partition} {item.max_passes:2d} {int(item.format_error)} "
                     f"{int(result.nonzero() == 0)} {int(result.cutoff)} {result.passes} {result.nonzero():3d} "
                     f"{result.flips:3d} {result.backtracks:2d} {result.retired:3d} {shown}")
    lines += ["", f"dropped frames: {len(model.dropped)}", "", "events over all frames:"]
    for name in events.KINDS + events.SPECIALS:
        lines.append(f"  {name:24s} {total[name]}")
    lines += ["", "counters 0x10 to 0x1d:"]
    for index, name in enumerate(hpcd_model.COUNTER_NAMES):
        low, high = model.counters[2 * index:2 * index + 2]
        lines.append(f"  {name:14s} {high << 16 | low}")
    return "\n".join(lines) + "\n", total


def write(run, model):
    text, total = describe(run, model)
    if run.report:
        extra, found = run.report([item.decode for item in model.frames])
        missing = [name for name, _ in directed.HAZARDS if not found[name]]
        if missing:
            raise RuntimeError(f"run {run.name} does not reach {missing}")
        text += extra
    if run.checks:
        decodes = {item.sof: item.decode for item in model.frames}
        text += "\ndirected cases reached in the model event log:\n"
        for start, test in run.checks:
            text += "".join(f"  frame at cycle {start}: {line}\n" for line in test(decodes[start]))
    folder = os.path.join(CASES, run.name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stim.hex"), "w") as handle:
        handle.writelines(line.encode() + "\n" for line in run.lines)
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.writelines(hpcd_model.expect_line(value) + "\n" for value in model.expect)
    with open(os.path.join(folder, "counters.hex"), "w") as handle:
        handle.writelines(f"{value:04x}\n" for value in model.counters)
    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write(text)
    return total


def write_limit_frame(decoders=2):
    # the frame that the testbench sends on its own to read the pass limit, with its status at every limit
    beats = channel.apply([0] * frame.ROWS, directed.clique(LIMIT_COMPONENTS))
    lines = [f"Pass limit frame: components {LIMIT_COMPONENTS[0]} to {LIMIT_COMPONENTS[-1]} share an error in every "
             "pair of an all-zero frame. Every proposal fails, so the frame never converges, its passes field equals "
             "the pass limit, and no bit is flipped. The errors lie in check rows, so out_data is zero.", "",
             "limit, status (frame field zero):"]
    statuses = []
    for limit in range(2 * decoders + 1):
        result = decoder.Decode(beats, limit, decoders)
        if limit:
            pass_limit(result, limit)
        if result.passes != limit or result.flips or result.cutoff or any(frame.pack(result.bits)):
            raise RuntimeError(f"pass limit frame does not show limit {limit}")
        statuses.append(result.status())
        lines.append(f"  {limit} {result.status():016x}")
    folder = os.path.join(CASES, "limit_frame")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "beats.hex"), "w") as handle:
        handle.writelines(f"{beat:032x}\n" for beat in beats)
    with open(os.path.join(folder, "status.hex"), "w") as handle:
        handle.writelines(f"{status:016x}\n" for status in statuses)
    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return statuses


ANCHOR_TARGETS = (
    ("anchor set", "anchor_set"),
    ("veto by two anchors", "veto_anchors"),
    ("veto with a backtrack", "backtrack"),
    ("veto, other already backtracked", "veto_backtracked"),
    ("veto by the log limit", "veto_log"),
    ("stale drop", "stale"),
    ("three bits in one plane half", "three_bits_one_half"),
    ("two proposals of a slot on one word", "same_word_in_slot"),
    ("lazy clear read", "lazy_clear"),
    ("bank updates 37, 41, 37", "bank_aba"),
)


def anchor_table(model):
    rows = []
    for label, name in ANCHOR_TARGETS:
        frames = [item.number for item in model.frames if events.specials(item.decode)[name]
                  or any(event.kind == name for event in item.decode.events)]
        count = sum(events.specials(item.decode)[name] + sum(1 for event in item.decode.events if event.kind == name)
                    for item in model.frames)
        rows.append(f"  {label:38s} {count:4d}  frames {frames if frames else 'none'}")
    return "\n".join(rows)


def main():
    completer = channel.Completer()
    builders = [workload, errors_low, lambda: errors_high(completer), lambda: anchors(completer), format_errors,
                core_reset, ring_reset, both_resets, ring, lambda: passes(completer), lambda: cutoff_cases(completer),
                lambda: hazards(completer)]
    total_size = 0
    for build in builders:
        run = build()
        model = run.finish()
        total = write(run, model)
        folder = os.path.join(CASES, run.name)
        size = sum(os.path.getsize(os.path.join(folder, name)) for name in os.listdir(folder))
        total_size += size
        print(f"{run.name:12s} {len(run.lines):6d} cycles {len(model.frames):3d} frames {size // 1024:6d} KiB "
              f"converged {total['converged']} cutoff {total['cutoff']} backtracks {total['backtracks']}")
        if run.name == "anchors":
            print(anchor_table(model))
        if run.report:
            print(run.report([item.decode for item in model.frames])[0].strip("\n"))
    statuses = write_limit_frame()
    print("limit_frame  " + " ".join(f"{status:x}" for status in statuses))
    print(f"total {total_size // 1024} KiB")


if __name__ == "__main__":
    main()
