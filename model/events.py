from collections import Counter

from model import decoder, frame

KINDS = ("commit", "stale", "empty", "failed", "veto_anchors", "veto_log", "veto_backtracked", "backtrack")

SPECIALS = (
    "anchor_set",
    "three_bits_one_half",
    "same_word_in_slot",
    "same_word_consecutive",
    "bank_aba",
    "bank_consecutive",
    "lazy_clear",
    "cutoff_busy",
)

ABA_WINDOW = 15


def plane_words(event):
    return {(row, lane // frame.HALF_LANES) for row, lane in event.bits}


def crossing_banks(event):
    banks = set()
    for row, lane in event.bits:
        for component, _ in frame.owners(row, lane):
            if component != event.component:
                banks.add(component % 4)
    return banks


def specials(result):
    found = Counter()
    events = result.events
    for event in events:
        found["anchor_set"] += len(event.anchors_set)
        found["lazy_clear"] += len(event.lazy_clear)
        if event.kind in ("commit", "veto_anchors", "veto_log", "veto_backtracked", "backtrack"):
            if len(event.bits) == 3 and len({lane // frame.HALF_LANES for _, lane in event.bits}) == 1:
                found["three_bits_one_half"] += 1

    # commits of one slot on one plane word
    for index, event in enumerate(events):
        if event.kind != "commit":
            continue
        for earlier in reversed(events[:index]):
            if (earlier.pass_number, earlier.slot) != (event.pass_number, event.slot):
                break
            if earlier.kind == "commit" and plane_words(earlier) & plane_words(event):
                found["same_word_in_slot"] += 1
                if earlier is events[index - 1]:
                    found["same_word_consecutive"] += 1
                break

    # syndrome writes of one bank
    writes = sorted(result.syndrome_writes)
    for bank in range(4):
        stream = [(cycle, component) for cycle, component in writes if component % 4 == bank]
        for first, middle, last in zip(stream, stream[1:], stream[2:]):
            if first[1] == last[1] != middle[1] and last[0] - first[0] <= ABA_WINDOW:
                found["bank_aba"] += 1
    for earlier, later in zip(events, events[1:]):
        if earlier.kind == later.kind == "commit" and crossing_banks(earlier) & crossing_banks(later):
            found["bank_consecutive"] += 1

    if result.cutoff and events and events[-1].start + events[-1].cost > decoder.CUTOFF_CYCLE:
        found["cutoff_busy"] += 1
    return found


def summarize(results):
    total = Counter()
    for result in results:
        total.update(event.kind for event in result.events)
        total.update(specials(result))
        total["frames"] += 1
        total["converged"] += int(result.nonzero() == 0)
        total["cutoff"] += int(result.cutoff)
        total["passes"] += result.passes
        total["flips"] += result.flips
        total["backtracks"] += result.backtracks
        total["retired"] += result.retired
    return total
