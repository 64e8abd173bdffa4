from collections import Counter, defaultdict

from model import channel, decoder, frame

HAZARDS = (
    ("h1_stale", "stale drop of a bit that an earlier commit flipped"),
    ("h1_one_slot", "the same, committed in the slot time of the read"),
    ("h2_in_flight", "backtrack of a component read but not retired"),
    ("h2_veto", "veto, other already backtracked in flight"),
    ("h3_merge", "backtrack anchor clear merged with a log bit"),
    ("h3_commit", "later commit of that log bit"),
    ("h4_capture", "issue read with a commit reading its bank"),
)


def position(component, other):
    return (other - component) % frame.ROWS


def complement(completer, rng, component, fixed, low, high):
    # real errors that make a weight-8 word with the fixed positions, crossings strictly between low and high
    word = completer.weight_eight(rng, component, fixed, lambda p: low < channel.crossing(component, p) < high,
                                  tries=20000)
    return word - set(fixed)


def crossings(component, positions):
    return [channel.crossing(component, p) for p in positions]


def disjoint(*groups):
    seen = set()
    for group in groups:
        for item in group:
            if item in seen:
                return False
            seen.add(item)
    return True


def decode(errors, max_passes=8):
    return decoder.Decode(channel.apply([0] * frame.ROWS, errors), max_passes)


# frame builders
def stale_in_slot():
    # components 40 and 68 share an error, and filler pairs keep groups 11 to 16 pending, so 40 retires in the
    # slot time that reads 68
    errors = channel.component_errors(40, (position(40, 68),))
    for low in (44, 52, 60):
        errors |= channel.component_errors(low, (4,))
    return errors, "components 40 and 68 share one error seven slots apart"


def backtrack_in_flight(completer, rng, same_slot):
    # proposer and later each set an anchor on their bit with other while other is zero; in the next pass
    # proposer backtracks other in flight and later is vetoed
    if same_slot:
        proposer = rng.randrange(0, 3)
        other = rng.randrange(proposer + 1, 4)
    else:
        proposer = rng.randrange(0, 8)
        other = 4 * (proposer // 4) + rng.randrange(4, 12)
    later = rng.randrange(130, 170)
    first_bit = position(other, proposer)
    later_bit = position(other, later)
    fixes = complement(completer, rng, other, (later_bit,), other + 8, later - 4)
    pair = complement(completer, rng, other, (first_bit, later_bit), later + 4, 251)
    own_first = complement(completer, rng, proposer, (position(proposer, other),), other + 4, 251)
    own_later = complement(completer, rng, later, (position(later, other),), later + 4, 251)
    reached = (crossings(other, fixes), crossings(other, pair), crossings(proposer, own_first),
               crossings(later, own_later), (proposer, other, later))
    if not disjoint(*reached):
        return None
    errors = (channel.component_errors(other, fixes | pair)
              | channel.component_errors(proposer, own_first)
              | channel.component_errors(later, own_later))
    slot = "the same slot" if same_slot else "a later slot"
    return errors, f"component {proposer} backtracks {other} of {slot} in flight, then {later} is vetoed"


def merged_anchor_clear(completer, rng, upper):
    # other logs its bit with partner and holds the conflicting anchor in the same half of its own row; after
    # the backtrack the log bit is a real error again and partner must commit it
    if upper:
        other = rng.randrange(140, 170)
        conflict = rng.randrange(255 - other + 8, 128)
        log_bit = rng.randrange(65, min(128, 255 - other))
    else:
        other = rng.randrange(194, 202)
        conflict = rng.randrange(255 - other + 2, 65)
        log_bit = rng.randrange(1, min(65, 255 - other))
    proposer = other + conflict - 255
    partner = other + log_bit
    fixes = complement(completer, rng, other, (log_bit,), proposer + 8, other - 40)
    rest = complement(completer, rng, other, (conflict,), other, 251)
    own = complement(completer, rng, proposer, (position(proposer, other),), proposer + 8, other - 40)

    # filler pairs keep eight groups pending ahead of other, so that it is read after the last fix retires
    group = other // 4
    fillers = [4 * (group - step) for step in (9, 7, 5, 3)]
    reached = (crossings(other, fixes), crossings(other, rest), crossings(proposer, own),
               fillers + [low + 4 for low in fillers], (proposer, other, partner))
    if not disjoint(*reached):
        return None
    errors = channel.component_errors(other, fixes | rest | {log_bit}) | channel.component_errors(proposer, own)
    for low in fillers:
        errors |= channel.component_errors(low, (4,))
    half = "upper" if upper else "lower"
    return errors, f"component {proposer} backtracks {other}, whose log bit with {partner} shares the {half} half"


def search(rng, build, wanted, limit=200):
    for _ in range(limit):
        built = build(rng)
        if built is None:
            continue
        errors, note = built
        found = hazards(decode(errors))
        if all(found[name] for name in wanted):
            return errors, note
    raise RuntimeError(f"no frame reached {wanted}")


# event log analysis
def read_cycles(result):
    slots = defaultdict(lambda: defaultdict(list))
    for event in result.events:
        slots[event.pass_number][event.slot].append(event)
    reads = {}
    for number, by_slot in slots.items():
        first = result.pass_starts[number - 1] + 1
        for slot in by_slot:
            if slot < decoder.PIPELINE_DEPTH:
                reads[number, slot] = first + slot
            else:
                reads[number, slot] = by_slot[slot - decoder.PIPELINE_DEPTH][0].start
    return reads, slots


def crossed(event):
    # components other than the proposer that own the proposed bits, with their positions
    found = []
    for row, lane in event.bits:
        for component, place in frame.owners(row, lane):
            if component != event.component:
                found.append((component, place))
    return found


def hazards(result):
    found = Counter()
    events = result.events
    reads, slots = read_cycles(result)

    # stale drops of a bit that an earlier commit flipped after the read
    for event in events:
        if event.kind != "stale" or not event.positions:
            continue
        read = reads[event.pass_number, event.slot]
        for earlier in events:
            if earlier.kind != "commit" or earlier.pass_number != event.pass_number:
                continue
            if not read <= earlier.start < event.start:
                continue
            if any(component == event.component and place in event.positions for component, place in crossed(earlier)):
                found["h1_stale"] += 1
                if earlier.slot + decoder.PIPELINE_DEPTH == event.slot:
                    found["h1_one_slot"] += 1

    # backtracks of a component in flight, and later vetoes on it
    in_flight = set()
    for index, event in enumerate(events):
        if event.kind == "backtrack":
            victim = [later for later in events[index + 1:] if later.component == event.other
                      and later.pass_number == event.pass_number]
            if victim and victim[0].kind == "stale" and reads[event.pass_number, victim[0].slot] <= event.start:
                found["h2_in_flight"] += 1
                in_flight.add(event.other)
        if event.kind == "veto_backtracked" and event.other in in_flight:
            found["h2_veto"] += 1

    # replay logs and anchors, and check them against every outcome
    logs = defaultdict(list)
    anchors = set()
    cleared = set()
    for event in events:
        anchored = [bit for bit in event.bits if bit in anchors]
        expected = {"commit": 0, "veto_log": 0, "backtrack": 1, "veto_backtracked": 1}.get(event.kind)
        if expected is not None and len(anchored) != expected:
            raise AssertionError(f"anchor replay disagrees with {event.kind} of component {event.component}")
        if event.kind == "veto_anchors" and len(anchored) < 2:
            raise AssertionError(f"anchor replay disagrees with veto of component {event.component}")
        if event.kind == "commit":
            for place in event.positions:
                if place in logs[event.component]:
                    logs[event.component].remove(place)
                else:
                    logs[event.component].append(place)
            anchors.update(event.anchors_set)
            found["h3_commit"] += len(cleared & set(event.bits))
            cleared -= set(event.bits)
        if event.kind == "backtrack":
            conflict = anchored[0]
            log_bits = [frame.locate(event.other, place)[:2] for place in logs[event.other]]
            for bit in log_bits:
                if bit != conflict and bit in anchors and bit[0] == conflict[0] \
                        and bit[1] // frame.HALF_LANES == conflict[1] // frame.HALF_LANES:
                    found["h3_merge"] += 1
                    cleared.add(bit)
            anchors -= set(log_bits) | {conflict}
            logs[event.other] = []

    # issue reads in a slot time whose commits read a crossing word of the same bank
    for number, by_slot in slots.items():
        for slot, issued in by_slot.items():
            retiring = by_slot.get(slot - decoder.PIPELINE_DEPTH, [])
            banks = {event.component % 4 for event in issued}
            for event in retiring:
                if event.kind == "commit" and banks & {component % 4 for component, _ in crossed(event)}:
                    found["h4_capture"] += 1
    return found


def report(results):
    total = Counter()
    frames = defaultdict(list)
    for number, result in enumerate(results):
        found = hazards(result)
        total.update(found)
        for name in found:
            if found[name]:
                frames[name].append(number)
    lines = ["", "hazards over all frames (count, frames):"]
    for name, label in HAZARDS:
        lines.append(f"  {name:14s} {total[name]:4d}  {str(frames[name] or 'none'):22s} {label}")
    return "\n".join(lines) + "\n", total
