from model import decoder, frame

IN_VALID = 1 << 0
IN_SOF = 1 << 1
RST_N = 1 << 2
CONFIG_WRITE = 1 << 3
RING_RESET = 1 << 4
RING_RESET_LONG = 1 << 5
RING_STOPPED = 1 << 6

SLOT_CYCLES = 255
LOAD_DELAY = 5
STATUS_CYCLE = 1022
LATENCY = 1310
CONFIG_GUARD = 400
COUNTER_MASK = (1 << 32) - 1

# a pulse of rst_n low in cycles first..last stops the core at the edge ending first+2
# and releases it at the edge ending last+4, so inputs count again from last+5
RESET_ASSERT_EDGE = 2
RESET_RELEASE_EDGE = 4

# ring reset lengths in ring_clk cycles, and clk cycles per ring_clk cycle rounded up
RING_RESET_CYCLES = 8
RING_RESET_LONG_CYCLES = 30
CLK_PER_RING = 11

COUNTER_NAMES = ("frames", "dropped", "format_errors", "failures", "flips", "backtracks", "cutoffs")


class Line:
    __slots__ = ("control", "config", "data")

    def __init__(self, control=RST_N, config=0, data=0):
        self.control = control
        self.config = config
        self.data = data

    def encode(self):
        return f"{self.control:02x}0{self.config:01x}{self.data:032x}"


class Frame:
    def __init__(self, number, sof, epoch):
        self.number = number
        self.partition = number % 4
        self.sof = sof
        self.epoch = epoch
        self.beats = []
        self.format_error = False
        self.max_passes = None
        self.decode = None
        self.status = None
        self.words = None


class Model:
    # top level of one decoder: input stage, partitions, packer and counters, driven by stimulus lines

    def __init__(self, lines, decoders=2):
        self.lines = lines
        self.decoders = decoders
        self.default_passes = 2 * decoders
        self.frames = []
        self.dropped = []
        self.pulses = self.reset_pulses()
        self.check_ring_writes()
        self.take_input()
        self.decode_frames()
        self.expect = self.outputs()
        self.counters = self.count()

    # reset pulses of rst_n
    def reset_pulses(self):
        pulses = []
        first = None
        for cycle, line in enumerate(self.lines):
            low = not (line.control & RST_N)
            if low and first is None:
                first = cycle
            if not low and first is not None:
                pulses.append((first, cycle - 1))
                first = None
        if first is not None:
            pulses.append((first, len(self.lines) - 1))
        for first, last in pulses:
            if last - first + 1 < 8:
                raise ValueError(f"rst_n pulse at cycle {first} is shorter than 8 cycles")
        return pulses

    # A write is lost while ring_clk is stopped or the ring is held in reset, and the model does not
    # follow ring time, so writes are kept clear of both.
    def check_ring_writes(self):
        quiet_until = -1
        for cycle, line in enumerate(self.lines):
            if line.control & RING_STOPPED:
                quiet_until = max(quiet_until, cycle + CLK_PER_RING * (RING_RESET_CYCLES + RESET_RELEASE_EDGE + 1))
            if line.control & RING_RESET_LONG:
                if not line.control & RING_RESET:
                    raise ValueError(f"long ring reset at cycle {cycle} without a ring reset")
                quiet_until = max(quiet_until,
                                  cycle + CLK_PER_RING * (RING_RESET_LONG_CYCLES + RESET_RELEASE_EDGE + 1))
            if line.control & CONFIG_WRITE and cycle <= quiet_until:
                raise ValueError(f"config write at cycle {cycle} while ring_clk is stopped or in a long ring reset")

    def epoch_of(self, cycle):
        epoch = 0
        for index, (first, last) in enumerate(self.pulses):
            if cycle >= first:
                epoch = index + 1
        return epoch

    def blocked(self, cycle):
        return any(first <= cycle <= last + RESET_RELEASE_EDGE for first, last in self.pulses)

    # input stage
    def take_input(self):
        open_frame = None
        number = 0
        epoch = 0
        for cycle, line in enumerate(self.lines):
            if self.blocked(cycle):
                open_frame = None
                number = 0
                epoch = self.epoch_of(cycle)
                continue
            valid = bool(line.control & IN_VALID)
            sof = bool(line.control & IN_SOF)
            if open_frame is not None:
                if valid:
                    open_frame.beats.append(line.data)
                    if sof:
                        open_frame.format_error = True
                        self.dropped.append((cycle, epoch))
                else:
                    open_frame.beats.append(0)
                    open_frame.format_error = True
                if len(open_frame.beats) == SLOT_CYCLES:
                    self.frames.append(open_frame)
                    open_frame = None
            elif valid and sof:
                open_frame = Frame(number, cycle, epoch)
                open_frame.beats.append(line.data)
                number += 1

    # configuration seen at each frame, a write sent while the ring is held in reset is lost
    def ring_value(self, cycle):
        value = self.default_passes
        for earlier in range(min(cycle, len(self.lines))):
            control = self.lines[earlier].control
            if control & CONFIG_WRITE:
                value = self.lines[earlier].config
            if control & RING_RESET:
                value = self.default_passes
        return value

    def config_events(self):
        events = []
        value = self.default_passes
        for cycle, line in enumerate(self.lines):
            before = value
            if line.control & CONFIG_WRITE:
                value = line.config
            if line.control & RING_RESET:
                value = self.default_passes
            if value != before:
                events.append(cycle)
        return events

    def check_config(self, item, value):
        for cycle in self.config_events():
            if abs(item.sof - cycle) < CONFIG_GUARD:
                raise ValueError(f"frame at cycle {item.sof} is within {CONFIG_GUARD} cycles of a config change at {cycle}")
        for first, last in self.pulses:
            if 0 <= item.sof - last < CONFIG_GUARD and value != self.default_passes:
                raise ValueError(f"frame at cycle {item.sof} follows the rst_n pulse ending {last} with a programmed config")

    def decode_frames(self):
        previous = {}
        for item in self.frames:
            value = self.ring_value(item.sof)
            self.check_config(item, value)
            item.max_passes = min(value, self.default_passes)
            old = previous.get((item.epoch, item.partition))
            item.decode = decoder.Decode(item.beats, item.max_passes, self.decoders,
                                         old_anchors=old.decode.bits if old else None)
            item.status = (item.decode.status()
                           | int(item.format_error) << 2
                           | (item.number & 0xffff) << 48)
            item.words = frame.pack(item.decode.bits)
            previous[(item.epoch, item.partition)] = item

    # output port
    def silenced_from(self, item):
        for first, last in self.pulses:
            if first > item.sof:
                return first + RESET_ASSERT_EDGE + 1
        return None

    def outputs(self):
        expect = [0] * len(self.lines)
        for item in self.frames:
            start = item.sof + LATENCY
            stop = self.silenced_from(item)
            for index, word in enumerate(item.words):
                cycle = start + index
                if stop is not None and cycle >= stop:
                    break
                if cycle >= len(self.lines):
                    raise ValueError(f"output of frame at cycle {item.sof} runs past the stimulus")
                value = 1 << 194 | word
                if index == 0:
                    value |= 1 << 193 | item.status << 128
                if index == len(item.words) - 1:
                    value |= 1 << 192
                if expect[cycle]:
                    raise ValueError(f"two frames drive the output in cycle {cycle}")
                expect[cycle] = value
        return expect

    # counters since the last rst_n
    def count(self):
        epoch = len(self.pulses)
        totals = dict.fromkeys(COUNTER_NAMES, 0)
        for item in self.frames:
            if item.epoch != epoch:
                continue
            if item.sof + LOAD_DELAY + STATUS_CYCLE >= len(self.lines):
                raise ValueError(f"status of frame at cycle {item.sof} leaves after the stimulus ends")
            result = item.decode
            totals["frames"] += 1
            totals["format_errors"] += int(item.format_error)
            totals["failures"] += int(result.nonzero() != 0)
            totals["flips"] += result.flips
            totals["backtracks"] += result.backtracks
            totals["cutoffs"] += int(result.cutoff)
        totals["dropped"] = sum(1 for _, dropped_epoch in self.dropped if dropped_epoch == epoch)
        registers = []
        for name in COUNTER_NAMES:
            value = totals[name] & COUNTER_MASK
            registers += [value & 0xffff, value >> 16]
        return registers


def expect_line(value):
    return f"{value:049x}"
