from model import bch, frame
from model.bch import DELTA

FIRST_SLOT_CYCLE = 289
CUTOFF_CYCLE = 1005
PIPELINE_DEPTH = 7
LOG_LIMIT = 4

COST = {
    "stale": 1,
    "empty": 1,
    "failed": 1,
    "veto_anchors": 4,
    "veto_log": 4,
    "veto_backtracked": 6,
    "commit": 11,
    "backtrack": 15,
}


class Word:
    __slots__ = ("key", "log", "backtracked")

    def __init__(self, key):
        self.key = key
        self.log = []
        self.backtracked = False


class Proposal:
    __slots__ = ("component", "key", "positions", "slot", "read_cycle")

    def __init__(self, component, key, positions, slot, read_cycle):
        self.component = component
        self.key = key
        self.positions = positions
        self.slot = slot
        self.read_cycle = read_cycle


class Event:
    def __init__(self, **fields):
        self.__dict__.update(fields)

    def __repr__(self):
        return f"Event({self.__dict__})"


def component_keys(beats):
    keys = [0] * frame.SIZE
    for row, beat in enumerate(beats):
        lane = 0
        while beat:
            if beat & 1:
                for component, position in frame.owners(row, lane):
                    keys[component] ^= DELTA[position]
            beat >>= 1
            lane += 1
    return keys


def group_size(decoders):
    return min(decoders, 4)


def pack_status(converged, cutoff, passes, nonzero, flips, backtracks, retired):
    return (converged
            | cutoff << 1
            | passes << 4
            | nonzero << 8
            | flips << 17
            | backtracks << 27
            | retired << 36)


class Decode:
    # one frame in one partition, from the loaded plane to the unloaded plane and status

    def __init__(self, beats, max_passes, decoders=2, retire_limit=None, old_anchors=None):
        self.bits = list(beats)
        self.anchors = [0] * frame.ROWS
        self.valid_halves = set()
        self.old_anchors = old_anchors
        self.words = [Word(key) for key in component_keys(beats)]
        self.touched = [False] * frame.SIZE
        self.max_passes = max_passes
        self.group = group_size(decoders)
        self.retire_limit = retire_limit
        self.passes = 0
        self.flips = 0
        self.backtracks = 0
        self.retired = 0
        self.cutoff = False
        self.events = []
        self.syndrome_writes = []
        self.end_cycle = None
        self.pass_starts = []
        self.run()

    # stop tests
    def stopped(self, cycle):
        if self.retire_limit is not None:
            return self.retired >= self.retire_limit
        if cycle >= CUTOFF_CYCLE:
            self.cutoff = True
            return True
        return False

    def run(self):
        cycle = FIRST_SLOT_CYCLE
        while self.passes < self.max_passes:
            # snapshot slot time
            if self.stopped(cycle):
                break
            snapshot = [c for c in range(frame.SIZE) if self.words[c].key]
            if not snapshot:
                break
            self.passes += 1
            self.pass_starts.append(cycle)
            slots = []
            for component in snapshot:
                if slots and slots[-1][-1] // self.group == component // self.group:
                    slots[-1].append(component)
                else:
                    slots.append([component])
            cycle += 1

            # issue, decode and retire in lockstep
            proposals = []
            for slot_time in range(len(slots) + PIPELINE_DEPTH):
                if self.stopped(cycle):
                    self.end_cycle = cycle
                    return
                if slot_time < len(slots):
                    proposals.append([self.read(c, slot_time, cycle) for c in slots[slot_time]])
                start = cycle
                if slot_time >= PIPELINE_DEPTH:
                    for proposal in proposals[slot_time - PIPELINE_DEPTH]:
                        if self.stopped(start):
                            self.end_cycle = start
                            return
                        start += self.retire(proposal, start)
                cycle += max(1, start - cycle)
        self.end_cycle = cycle

    def read(self, component, slot, cycle):
        self.touched[component] = False
        key = self.words[component].key
        positions = bch.decode(key, frame.diagonal_of(component))
        return Proposal(component, key, positions, slot, cycle)

    def write_word(self, component, by, cycle):
        if component != by:
            self.touched[component] = True
        self.syndrome_writes.append((cycle, component))

    def flip_bit(self, row, lane):
        self.bits[row] ^= 1 << lane

    def anchored(self, row, lane):
        return (self.anchors[row] >> lane) & 1

    def retire(self, proposal, start):
        component = proposal.component
        word = self.words[component]
        event = Event(pass_number=self.passes, slot=proposal.slot, component=component,
                      positions=proposal.positions, start=start, bits=[], anchors_set=[],
                      lazy_clear=[], other=None)
        if self.touched[component]:
            kind = "stale"
        elif proposal.positions is None:
            kind = "failed"
        elif not proposal.positions:
            kind = "empty"
        else:
            located = [frame.locate(component, p) for p in proposal.positions]
            event.bits = [(row, lane) for row, lane, _, _ in located]
            event.lazy_clear = self.lazy_clear_reads(event.bits)
            anchored = [index for index, (row, lane, _, _) in enumerate(located) if self.anchored(row, lane)]
            net = list(word.log)
            for position in proposal.positions:
                if position in net:
                    net.remove(position)
                else:
                    net.append(position)
            if len(anchored) >= 2:
                kind = "veto_anchors"
            elif len(anchored) == 1:
                row, lane, other, _ = located[anchored[0]]
                event.other = other
                if self.words[other].backtracked:
                    kind = "veto_backtracked"
                else:
                    kind = "backtrack"
                    self.backtrack(other, row, lane, component, start)
            elif len(net) > LOG_LIMIT:
                kind = "veto_log"
            else:
                kind = "commit"
                self.commit(component, proposal.positions, located, net, start, event)
        event.kind = kind
        event.cost = COST[kind]
        self.events.append(event)
        self.retired += 1
        return event.cost

    def lazy_clear_reads(self, bits):
        # anchor reads of a half that is still clear while the other half of its row was written
        if self.old_anchors is None:
            return []
        found = []
        for row, lane in bits:
            half = lane // frame.HALF_LANES
            if (row, half) in self.valid_halves or (row, 1 - half) not in self.valid_halves:
                continue
            if (self.old_anchors[row] >> lane) & 1:
                found.append((row, lane))
        return found

    def commit(self, component, positions, located, net, start, event):
        word = self.words[component]
        self.write_word(component, component, start + 4)
        for index, (position, (row, lane, crossing, crossing_position)) in enumerate(zip(positions, located)):
            self.flip_bit(row, lane)
            word.key ^= DELTA[position]
            self.words[crossing].key ^= DELTA[crossing_position]
            self.write_word(crossing, component, start + 5 + index)
        if word.key:
            raise AssertionError(f"commit of component {component} leaves a nonzero word")
        word.log = net
        for row, lane, crossing, _ in located:
            self.valid_halves.add((row, lane // frame.HALF_LANES))
            if self.words[crossing].key == 0:
                self.anchors[row] |= 1 << lane
                event.anchors_set.append((row, lane))
        self.flips += len(positions)

    def backtrack(self, other, conflict_row, conflict_lane, by, start):
        word = self.words[other]
        self.write_word(other, by, start + 10)
        for index, position in enumerate(word.log):
            row, lane, crossing, crossing_position = frame.locate(other, position)
            self.flip_bit(row, lane)
            word.key ^= DELTA[position]
            self.words[crossing].key ^= DELTA[crossing_position]
            self.write_word(crossing, by, start + 11 + index)
            self.anchors[row] &= ~(1 << lane)
            self.valid_halves.add((row, lane // frame.HALF_LANES))
        self.anchors[conflict_row] &= ~(1 << conflict_lane)
        self.valid_halves.add((conflict_row, conflict_lane // frame.HALF_LANES))
        word.log = []
        word.backtracked = True
        self.backtracks += 1

    # results
    def nonzero(self):
        return sum(1 for word in self.words if word.key)

    def status(self):
        nonzero = self.nonzero()
        return pack_status(int(nonzero == 0), int(self.cutoff), self.passes, nonzero,
                           self.flips, self.backtracks, self.retired)
