#!/usr/bin/env python3
# Harderwijk-PLC reference model

import argparse
import collections
import dataclasses
import sys
import zlib

LANES = 2
SLICES = 4
LOCAL_FLOWS = 256
WINDOW = 64
SEQ_MODULUS = 65536
HALF_SPACE = 32768
REBASE_HOLES_MAX = 255
REBASE_BACK = 12
DESC_SEQ_MODULUS = 128
LATE_ENTRIES = LANES * 12
SLOTS = 256
JUMP_SLOT = SLOTS - 1
REL_CREDITS = 4
CREDIT_LOOP_CYCLES = 14
STALL_ABSORB_CYCLES = 4
HOLE_LEAD_CYCLES = 16
RELEASE_SPACING = 4
DELAY_MIN = 282
DELAY_RESET = 564
DELAY_MAX = 846
CLEAR_CYCLES = 256
DEADLINE_FLOOR_CYCLES = 8
LOSS_QUEUE_DEPTH = 8
LOSS_MERGE_CYCLES = 2
BEATS_AFTER_HEADER = 16

CELL_BYTES = 128
WORD_BYTES = 32
FRAME_BYTES = 4 * 3824
WRAP_BYTES = 6400
WRAP_FRAMES = 548
FAS = bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28])
OTU_OVERHEAD = bytes(7)

# Set to False to judge by the rule before the jump, for comparison: a rebase over waiting cells only 64 to
# 191 past the base with an arrival from 128 below the copy on
REBASE_JUMP = True

COUNTERS = (
    "KEPT", "DUPLICATES", "WINDOW_DISCARDS", "SLICE_DISCARDS", "BAD_CRC",
    "LATE_OVERFLOW", "HOLES", "REBASES", "CLOSED_DISCARDS",
)


# cells and headers

def cell_payload(flow, seq, plane):
    """Payload that the directed scenarios use: differs per flow, number and plane."""
    salt = 0x80 if plane == "b" else 0x00
    return bytes(((flow * 7) + (seq * 13) + k + salt) & 0xFF for k in range(CELL_BYTES))


def header_word(flow, seq, crc):
    return ((flow & 0x3FF) << 48) | ((seq & 0xFFFF) << 32) | (crc & 0xFFFFFFFF)


def egress_words(payload):
    return [int.from_bytes(payload[WORD_BYTES * w:WORD_BYTES * (w + 1)], "little") for w in range(4)]


@dataclasses.dataclass
class Copy:
    arrival: int
    plane: str
    lane: int
    flow: int
    seq: int
    payload: bytes
    crc: int

    @property
    def good(self):
        return zlib.crc32(self.payload) == self.crc


def make_copy(arrival, plane, lane, flow, seq, good=True, payload=None):
    if payload is None:
        payload = cell_payload(flow, seq, plane)
    crc = zlib.crc32(payload)
    if not good:
        crc ^= 1
    return Copy(arrival, plane, lane, flow, seq % SEQ_MODULUS, payload, crc)


@dataclasses.dataclass
class Command:
    time: int
    kind: str
    slice: int = 0
    value: int = 0
    plane: str = "a"
    seq: int = 0


@dataclasses.dataclass
class Release:
    stream: int
    flow: int
    seq: int
    hole: bool
    time: int
    plane: str = None
    payload: bytes = b""
    header: int = 0
    words: list = dataclasses.field(default_factory=list)


# ODU-AIS

def frame_overhead(frame_count):
    return FAS + bytes([frame_count & 0xFF]) + OTU_OVERHEAD


def cell_phase(offset0, frame0, seq):
    """Frame offset and frame count of the first byte of cell seq."""
    position = offset0 + CELL_BYTES * seq
    return position % FRAME_BYTES, (frame0 + position // FRAME_BYTES) % 256


def ais_payload(offset0, frame0, seq):
    offset, frame = cell_phase(offset0, frame0, seq)
    data = bytearray()
    for k in range(CELL_BYTES):
        position = offset + k
        count = frame
        if position >= FRAME_BYTES:
            position -= FRAME_BYTES
            count = (count + 1) % 256
        if position < len(FAS) + 1 + len(OTU_OVERHEAD):
            data.append(frame_overhead(count)[position])
        else:
            data.append(0xFF)
    return bytes(data)


def apply_wrap(offset0, frame0):
    offset = offset0 + WRAP_BYTES
    frame = frame0 + WRAP_FRAMES
    if offset >= FRAME_BYTES:
        offset -= FRAME_BYTES
        frame += 1
    return offset, frame % 256


# merge slice

class Slice:

    def __init__(self, number, model, delay=DELAY_RESET):
        self.number = number
        self.model = model
        self.delay = delay
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.loss_events = []
        self.stalls = []

        # start with the links up; a reset command clears the slice again
        self.clear(0)
        self.link_time = 0

    def clear(self, time):
        self.expected = [0] * LOCAL_FLOWS
        self.base = [0] * LOCAL_FLOWS
        self.gap = [0] * LOCAL_FLOWS
        self.open = [False] * LOCAL_FLOWS
        self.bitmap = {"a": [0] * LOCAL_FLOWS, "b": [0] * LOCAL_FLOWS}
        self.late = []
        self.queue = collections.deque()
        self.head = None
        self.next_number = None
        self.next_free = time
        self.closing = None
        self.close_waits = set()
        self.slots_used = 0
        self.slots_peak = 0
        self.queue_peak = 0
        self.late_peak = 0
        self.jumps = 0
        self.descriptor_count = 0
        self.credit_returns = collections.deque(maxlen=REL_CREDITS)
        self.link_time = time + CLEAR_CYCLES

    # bitmap words

    def arrived(self, flow, seq):
        position = seq % WINDOW
        parity = (seq >> 6) & 1
        difference = ((self.bitmap["a"][flow] ^ self.bitmap["b"][flow]) >> position) & 1
        return difference != parity

    def toggle(self, plane, flow, seq):
        self.bitmap[plane][flow] ^= 1 << (seq % WINDOW)

    def rewrite(self, flow, base, seq):
        """Make base to base + 63 read as not arrived, then mark seq as arrived."""
        word = 0
        for i in range(WINDOW):
            number = (base + i) % SEQ_MODULUS
            if (number >> 6) & 1:
                word |= 1 << (number % WINDOW)
        self.bitmap["a"][flow] = word
        self.bitmap["b"][flow] = 0
        self.toggle("a", flow, seq)

    def clear_passed(self, flow, first, after):
        """Make every number from first up to after read as not arrived for the number 64 ahead."""
        number = first
        while number != after:
            if not self.arrived(flow, number):
                self.toggle("a", flow, number)
            number = (number + 1) % SEQ_MODULUS

    def window_arrivals(self, flow, first_offset, last_offset=WINDOW):
        base = self.base[flow]
        return any(self.arrived(flow, (base + i) % SEQ_MODULUS)
                   for i in range(max(first_offset, 0), min(last_offset, WINDOW)))

    # slots

    def take_slot(self):
        self.slots_used += 1
        self.slots_peak = max(self.slots_peak, self.slots_used)

    def free_slot(self):
        assert self.slots_used > 0, "slot freed twice"
        self.slots_used -= 1

    # filter

    def judge(self, copy, time):
        flow = copy.flow & 0xFF
        if time < self.link_time:
            return "ignored"
        if not copy.good:
            self.counters["BAD_CRC"] += 1
            self.loss_events.append((time, copy.plane, copy.lane % LANES, flow))
            return "bad crc"
        if copy.flow >> 8 != self.number:
            self.counters["SLICE_DISCARDS"] += 1
            return "slice discard"
        if self.closing == flow:
            self.counters["CLOSED_DISCARDS"] += 1
            return "closed discard"
        seq = copy.seq

        # open a closed flow
        if not self.open[flow]:
            self.open[flow] = True
            self.expected[flow] = seq
            self.base[flow] = seq
            self.gap[flow] = 0
            self.rewrite(flow, seq, seq)
            self.keep(copy, time, late=False)
            return "open"

        offset = (seq - self.base[flow]) % SEQ_MODULUS
        if offset < WINDOW:
            if self.arrived(flow, seq):
                self.counters["DUPLICATES"] += 1
                return "duplicate"
            self.toggle(copy.plane, flow, seq)
            late = self.window_arrivals(flow, offset + 1)
            if late and len(self.late) >= LATE_ENTRIES:
                self.counters["LATE_OVERFLOW"] += 1
                return "late overflow"
            self.keep(copy, time, late)
            return "late" if late else "kept"

        # Rebase 12 numbers behind the copy when nothing of the flow waits, so that the slower plane's
        # copies of those numbers are still kept. The rebasing cell walks them after a gap within the limit.
        if offset < HALF_SPACE and not self.window_arrivals(flow, 0):
            self.counters["REBASES"] += 1
            new_base = (seq - REBASE_BACK) % SEQ_MODULUS
            gap = (new_base - self.base[flow]) % SEQ_MODULUS
            self.gap[flow] = gap if offset <= REBASE_HOLES_MAX else 0
            self.expected[flow] = new_base
            self.base[flow] = new_base
            self.rewrite(flow, new_base, seq)
            self.keep(copy, time, late=False)
            return "rebase"

        # slide the window base to seq - 63 while a number from seq - 64 on has arrived
        if offset < 2 * WINDOW and self.window_arrivals(flow, offset - WINDOW):
            new_base = (seq - (WINDOW - 1)) % SEQ_MODULUS
            self.clear_passed(flow, self.base[flow], new_base)
            self.base[flow] = new_base
            self.toggle(copy.plane, flow, seq)
            self.keep(copy, time, late=False)
            return "slide"

        # Rebase only the window base over waiting cells and queue a jump ahead of the copy. E stays for the
        # waiting cells, and the engine moves it at the jump once they have left.
        if REBASE_JUMP and offset < HALF_SPACE:
            self.counters["REBASES"] += 1
            new_base = (seq - REBASE_BACK) % SEQ_MODULUS
            self.base[flow] = new_base
            self.rewrite(flow, new_base, seq)
            self.push_jump(flow, seq)
            self.keep(copy, time, late=False)
            return "rebase over waiting cells"

        # rule before the jump
        if not REBASE_JUMP and offset < 3 * WINDOW and self.window_arrivals(flow, offset - 2 * WINDOW):
            self.counters["REBASES"] += 1
            new_base = (seq - REBASE_BACK) % SEQ_MODULUS
            self.base[flow] = new_base
            self.rewrite(flow, new_base, seq)
            self.keep(copy, time, late=False)
            return "rebase over waiting cells"

        self.counters["WINDOW_DISCARDS"] += 1
        return "window discard"

    def keep(self, copy, time, late):
        self.counters["KEPT"] += 1
        self.take_slot()

        # a copy that waited past its deadline for a grant leaves 8 cycles after its decision
        deadline = max(copy.arrival + self.delay, time + DEADLINE_FLOOR_CYCLES)
        entry = {
            "id": self.descriptor_count,
            "flow": copy.flow & 0xFF,
            "seq": copy.seq,
            "seq_low": copy.seq % DESC_SEQ_MODULUS,
            "deadline": deadline,
            "plane": copy.plane,
            "payload": copy.payload,
        }
        self.descriptor_count += 1
        if late:
            self.late.append(entry)
            self.late_peak = max(self.late_peak, len(self.late))
        else:
            self.push(entry)

    def push(self, entry):
        self.queue.append(entry)
        self.queue_peak = max(self.queue_peak, len(self.queue) + (self.head is not None))

    def push_jump(self, flow, seq):
        """Queue a jump: the reserved slot, with the copy's whole number, and no cell behind it."""
        self.jumps += 1
        self.push({"id": self.descriptor_count, "flow": flow, "seq": seq, "slot": JUMP_SLOT, "jump": True})
        self.descriptor_count += 1

    def inject_arrival(self, flow, seq, plane):
        """Set an arrival bit that has no descriptor, as a bitmap upset would."""
        self.toggle(plane, flow, seq)

    # loss merge

    def merge_losses(self):
        """Pass the loss events on one a cycle, taking the lanes in turn; none is dropped here."""
        lanes = [(plane, lane) for plane in ("a", "b") for lane in range(LANES)]
        waiting = {key: collections.deque() for key in lanes}
        events = sorted(self.loss_events, key=lambda event: event[0])
        passed = []
        index = 0
        last = len(lanes) - 1
        time = 0
        while index < len(events) or any(waiting.values()):
            if not any(waiting.values()):
                time = max(time, events[index][0])

            # grant the first waiting lane after the last one served
            for step in range(1, len(lanes) + 1):
                key = lanes[(last + step) % len(lanes)]
                if waiting[key]:
                    passed.append((time + LOSS_MERGE_CYCLES, waiting[key].popleft()))
                    last = (last + step) % len(lanes)
                    break

            # take this cycle's events
            while index < len(events) and events[index][0] <= time:
                _, plane, lane, flow = events[index]
                waiting[(plane, lane)].append(flow)
                index += 1
            time += 1
        return passed

    # close command

    def close(self, flow, time):
        if self.closing is not None:
            return
        self.closing = flow
        self.close_waits = {entry["id"] for entry in self.queue}
        if self.head is not None:
            self.close_waits.add(self.head["id"])
        for entry in [entry for entry in self.late if entry["flow"] == flow]:
            self.late.remove(entry)
            self.free_slot()

    def close_progress(self):
        if self.closing is None:
            return
        pending = {entry["id"] for entry in self.queue}
        if self.head is not None:
            pending.add(self.head["id"])
        if self.close_waits & pending:
            return
        self.expected[self.closing] = 0
        self.base[self.closing] = 0
        self.gap[self.closing] = 0
        self.open[self.closing] = False
        self.closing = None
        self.close_waits = set()

    # release engine

    def rebuild(self, entry):
        base = self.expected[entry["flow"]]
        offset = (entry["seq_low"] - base) % DESC_SEQ_MODULUS
        return offset, (base + offset) % SEQ_MODULUS

    def drop_head(self):
        self.head = None
        self.next_number = None
        self.free_slot()

    def commit(self, time):
        """Move E past the head at the start of its hole phase and fix the numbers it walks."""
        flow = self.head["flow"]
        offset, seq = self.rebuild(self.head)
        first = (self.expected[flow] - self.gap[flow]) % SEQ_MODULUS
        after = (seq + 1) % SEQ_MODULUS

        # Rewrite only from the window base when a slide has moved it past E, and never move it back.
        start = self.base[flow]
        if (start - self.expected[flow]) % SEQ_MODULUS >= HALF_SPACE:
            start = self.expected[flow]
        behind = (after - start) % SEQ_MODULUS >= HALF_SPACE

        # only a head with numbers to walk sends its advance through the filter's bitmap write
        if first != seq and not behind:
            self.clear_passed(flow, start, after)
        if not behind:
            self.base[flow] = after
        self.expected[flow] = after
        self.gap[flow] = 0
        self.head["committed_seq"] = seq
        self.next_number = first

    def engine_time(self, time):
        """Earliest time at or after time at which the engine acts, or None."""
        if self.head is None:
            return time if self.queue else None
        flow = self.head["flow"]
        if self.closing == flow or not self.open[flow]:
            return time
        if "committed_seq" not in self.head:
            return max(time, self.head["deadline"] - HOLE_LEAD_CYCLES)
        if self.next_number != self.head["committed_seq"]:
            return max(time, self.release_free())
        return max(time, self.head["deadline"], self.release_free())

    def release_free(self):
        """First cycle in which the engine may start a release: 4 cycles after the last, with a credit."""
        free = self.next_free
        if len(self.credit_returns) == REL_CREDITS:
            free = max(free, self.credit_returns[0])
        return free

    def credit_return(self, time):
        """Cycle in which the credit of a release decided in time comes back, the egress stalls included.

        The egress queue takes one more cell after eg_ready falls, and the credits of later cells come
        back only once it rises again.
        """
        back = time + CREDIT_LOOP_CYCLES
        if self.credit_returns:
            back = max(back, self.credit_returns[-1] + RELEASE_SPACING)
        for start, end in self.stalls:
            if start + STALL_ABSORB_CYCLES < back < end + STALL_ABSORB_CYCLES:
                back = end + STALL_ABSORB_CYCLES
        return back

    def take_jump(self, entry):
        """Move E to 12 below the copy behind the jump, with the numbers from E on as the gap within the limit."""
        flow = entry["flow"]
        if not self.open[flow]:
            return
        seq = entry["seq"]
        new_expected = (seq - REBASE_BACK) % SEQ_MODULUS
        gap = (new_expected - self.expected[flow]) % SEQ_MODULUS
        if gap >= HALF_SPACE:
            return
        span = (seq - self.expected[flow]) % SEQ_MODULUS
        self.gap[flow] = gap if span <= REBASE_HOLES_MAX else 0
        self.expected[flow] = new_expected
        if (self.base[flow] - new_expected) % SEQ_MODULUS >= HALF_SPACE:
            self.base[flow] = new_expected

    def engine_step(self, time):
        while True:
            if self.head is None:
                if not self.queue:
                    return
                self.head = self.queue.popleft()
                self.next_number = None
                if self.head.get("jump"):
                    self.take_jump(self.head)
                    self.head = None
                    continue
            flow = self.head["flow"]
            if self.closing == flow or not self.open[flow]:
                self.drop_head()
                continue
            if "committed_seq" not in self.head:
                if time < self.head["deadline"] - HOLE_LEAD_CYCLES:
                    return
                self.commit(time)
            seq = self.head["committed_seq"]
            if self.next_number != seq:
                if time < self.release_free():
                    return
                self.release_earlier(flow, self.next_number, time)
                self.next_number = (self.next_number + 1) % SEQ_MODULUS
                self.next_free = time + RELEASE_SPACING
                return
            if time < max(self.head["deadline"], self.release_free()):
                return
            self.emit(flow, seq, False, time, self.head)
            self.head = None
            self.next_number = None
            self.free_slot()
            self.next_free = time + RELEASE_SPACING
            self.drop_late_behind(flow)
            return

    def release_earlier(self, flow, seq, time):
        for entry in self.late:
            if entry["flow"] == flow and entry["seq"] == seq:
                self.late.remove(entry)
                self.emit(flow, seq, False, time, entry)
                self.free_slot()
                return
        self.counters["HOLES"] += 1
        self.emit(flow, seq, True, time, None)

    def drop_late_behind(self, flow):
        base = self.expected[flow]
        for entry in [entry for entry in self.late if entry["flow"] == flow]:
            if (entry["seq"] - base) % SEQ_MODULUS >= HALF_SPACE:
                self.late.remove(entry)
                self.free_slot()

    def emit(self, flow, seq, hole, time, entry):
        self.credit_returns.append(self.credit_return(time))
        release = Release(self.number, (self.number << 8) | flow, seq, hole, time)
        if not hole:
            release.plane = entry["plane"]
            release.payload = entry["payload"]
        self.model.assembler.release(release)


# assembler

class Assembler:

    def __init__(self):
        self.frame_phase = {}
        self.fills = collections.Counter()
        self.fill_times = collections.defaultdict(set)
        self.losses = collections.Counter()
        self.loss_overflow = collections.Counter()
        self.streams = {stream: [] for stream in range(SLICES)}

    def set_phase(self, stream, flow, offset0, frame0, top_bit=0):
        self.frame_phase[(stream, flow & 0xFF)] = [offset0 % FRAME_BYTES, frame0 % 256, top_bit]

    def phase_entry(self, stream, flow, seq):
        entry = self.frame_phase.setdefault((stream, flow & 0xFF), [0, 0, 0])
        top_bit = (seq >> 15) & 1
        if top_bit == 0 and entry[2] == 1:
            entry[0], entry[1] = apply_wrap(entry[0], entry[1])
        entry[2] = top_bit
        return entry

    def release(self, release):
        entry = self.phase_entry(release.stream, release.flow, release.seq)
        if release.hole:
            release.payload = ais_payload(entry[0], entry[1], release.seq)
            self.fills[(release.stream, release.flow & 0xFF)] += 1
            self.fill_times[release.stream].add(release.time)
        release.header = header_word(release.flow, release.seq, zlib.crc32(release.payload))
        release.words = egress_words(release.payload)
        self.streams[release.stream].append(release)

    def count_losses(self, stream, events):
        """Queue a stream's loss events (cycle at the queue, flow) and count them as the pipeline issues them.

        The pipeline issues on even cycles, a pending fill first, and an event that finds all 8 entries
        taken is dropped into LOSS_OVERFLOW.
        """
        for key in [key for key in self.losses if key[0] == stream]:
            del self.losses[key]
        self.loss_overflow[stream] = 0
        fills = self.fill_times[stream]
        queue = collections.deque()
        index = 0
        time = 0
        while index < len(events) or queue:
            if not queue:
                time = max(time, events[index][0])

            # issue from the count at the start of the cycle, and push against it
            issue = time % 2 == 0 and queue and not (time - 1 in fills or time - 2 in fills)
            full = len(queue) >= LOSS_QUEUE_DEPTH
            arriving = []
            while index < len(events) and events[index][0] <= time:
                arriving.append(events[index][1])
                index += 1
            if issue:
                self.losses[(stream, queue.popleft())] += 1
            for flow in arriving:
                if full:
                    self.loss_overflow[stream] += 1
                else:
                    queue.append(flow)
            time += 1


# unit

class HarderwijkModel:

    def __init__(self, delay=DELAY_RESET):
        self.assembler = Assembler()
        self.slices = [Slice(number, self, delay) for number in range(SLICES)]
        self.copies = []
        self.commands = []
        self.outcomes = []

    def add_copy(self, copy):
        self.copies.append(copy)

    def add_command(self, command):
        self.commands.append(command)

    def add_stall(self, start, end, number=0):
        """Hold eg_ready of a stream low from start to end."""
        self.slices[number].stalls.append((start, end))

    def counters(self, number=0):
        return dict(self.slices[number].counters)

    def stream(self, number=0):
        return self.assembler.streams[number]

    def apply_command(self, command):
        target = self.slices[command.slice]
        if command.kind == "close":
            target.close(command.value & 0xFF, command.time)
        elif command.kind == "delay":
            target.delay = min(max(command.value, DELAY_MIN), DELAY_MAX)
        elif command.kind == "reset":
            for one in self.slices:
                one.clear(command.time)
        elif command.kind == "inject":
            target.inject_arrival(command.value & 0xFF, command.seq, command.plane)
        else:
            raise ValueError("unknown command " + command.kind)

    def run(self):
        plane_order = {"a": 0, "b": 1}
        copies = sorted(self.copies, key=lambda c: (c.arrival, plane_order[c.plane], c.lane))
        commands = sorted(self.commands, key=lambda c: c.time)
        copy_index = 0
        command_index = 0
        time = 0
        while True:
            candidates = []
            if copy_index < len(copies):
                candidates.append(copies[copy_index].arrival)
            if command_index < len(commands):
                candidates.append(commands[command_index].time)
            for one in self.slices:
                due = one.engine_time(time)
                if due is not None:
                    candidates.append(due)
            if not candidates:
                break
            time = max(time, min(candidates))

            # take commands, then copies, then the engines
            while command_index < len(commands) and commands[command_index].time <= time:
                self.apply_command(commands[command_index])
                command_index += 1
            while copy_index < len(copies) and copies[copy_index].arrival <= time:
                copy = copies[copy_index]
                owner = self.slices[copy.lane // LANES]
                self.outcomes.append((copy, owner.judge(copy, time)))
                copy_index += 1
            for one in self.slices:
                one.engine_step(time)
                one.close_progress()
            if all(one.engine_time(time) != time for one in self.slices):
                time += 1

        # the loss path feeds nothing back, so count it once the releases are known
        for one in self.slices:
            self.assembler.count_losses(one.number, one.merge_losses())
        return self


# case files

CASE_FORMAT = "cycle event plane lane flow seq crc"


def read_case(path, delay=DELAY_RESET):
    """Read a directed scenario; returns the model and its expect and count lines."""
    model = HarderwijkModel(delay)
    expects = []
    counts = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            cycle, event, plane, lane, flow, seq, crc = line.split()
            if event == "copy":
                model.add_copy(make_copy(int(cycle) + BEATS_AFTER_HEADER, plane, int(lane), int(flow),
                                         int(seq), crc == "good"))
            elif event == "close":
                model.add_command(Command(int(cycle), "close", 0, int(flow)))
            elif event == "delay":
                model.add_command(Command(int(cycle), "delay", 0, int(seq)))
            elif event == "expect":
                expects.append((int(flow), int(seq), plane))
            elif event == "count":
                counts.append((flow, int(seq)))
            else:
                raise ValueError("unknown event in " + path + ": " + event)
    return model, expects, counts


def compare_case(model, expects, counts):
    """Compare the model's stream 0 and slice 0 counters with a case file's lines."""
    problems = []
    by_flow = collections.defaultdict(list)
    for release in model.stream(0):
        by_flow[release.flow].append(release)
    wanted = collections.defaultdict(list)
    for flow, seq, plane in expects:
        wanted[flow].append((seq, plane))
    for flow in sorted(set(by_flow) | set(wanted)):
        got = [(r.seq, "hole" if r.hole else r.plane) for r in by_flow[flow]]
        want = wanted[flow]
        if len(got) != len(want):
            problems.append("flow %d: %d releases, expected %d" % (flow, len(got), len(want)))
        for (seq, kind), (want_seq, want_kind) in zip(got, want):
            if seq != want_seq or (want_kind != "ab" and kind != want_kind) or (want_kind == "ab" and kind == "hole"):
                problems.append("flow %d: released %d %s, expected %d %s" % (flow, seq, kind, want_seq, want_kind))
                break
    counters = model.counters(0)
    for name, value in counts:
        if counters[name] != value:
            problems.append("%s is %d, expected %d" % (name, counters[name], value))
    return problems


def describe(model, stream=0):
    lines = []
    for release in model.stream(stream):
        kind = "hole" if release.hole else "data " + release.plane
        lines.append("%6d flow %4d seq %5d %-6s header %016x" % (release.time, release.flow, release.seq, kind, release.header))
    counters = model.counters(stream)
    lines.append(" ".join("%s=%d" % (name, counters[name]) for name in COUNTERS))
    return lines


# AIS vectors for the testbench

AIS_VECTOR_CASES = (
    # sequence numbers from a frame start
    (0, 0, 9, 0, 0), (0, 0, 9, 1, 0), (0, 0, 9, 2, 0), (0, 0, 9, 118, 0), (0, 0, 9, 119, 0),
    (0, 0, 9, 120, 0), (0, 0, 9, 1000, 0), (0, 0, 9, 32767, 0), (0, 0, 9, 32768, 0),
    # cells that hold a frame start or part of its first 14 bytes
    (15168, 255, 9, 0, 0), (15167, 17, 9, 0, 0), (15169, 1, 9, 0, 0), (15200, 3, 9, 0, 0),
    (15282, 200, 9, 0, 0), (15283, 200, 9, 0, 0), (15295, 200, 9, 0, 0), (1, 0, 9, 0, 0),
    (7, 128, 9, 0, 0), (13, 99, 9, 0, 0), (14, 5, 9, 0, 0), (100, 250, 300, 119, 0),
    (15240, 255, 300, 0, 0), (4000, 128, 9, 119, 0),
    # around the wrap: the last numbers, then the first ones with the wrap applied
    (0, 0, 9, 65534, 0), (0, 0, 9, 65535, 0), (0, 0, 9, 0, 1), (0, 0, 9, 1, 1), (0, 0, 9, 3, 1),
    (1234, 77, 300, 65535, 0), (1234, 77, 300, 0, 1), (8896, 0, 300, 65535, 0), (8896, 0, 300, 0, 1),
    (8896, 255, 9, 119, 1), (15000, 255, 9, 0, 1), (9000, 10, 513, 5, 1), (6400, 0, 9, 0, 1),
    (12345, 42, 9, 64, 1), (2, 0, 9, 1, 1), (15295, 0, 9, 0, 1), (100, 7, 9, 21, 1),
)


def ais_vector_text(command):
    out = ["// generated by %s; one vector a line: offset0 frame0 flow seq wrapped header word0 word1 word2 word3, "
           "hexadecimal, fixed widths 4 2 3 4 1 16 64 64 64 64; offset0 and frame0 are the frame-phase entry, "
           "wrapped 1 means its stored top bit is 1 so the wrap (+6400 bytes, +548 frames) is applied before use; "
           "the header carries the flow, seq and the CRC of the hole's payload" % command]
    for offset0, frame0, flow, seq, wrapped in AIS_VECTOR_CASES:
        offset, frame = offset0, frame0
        if wrapped:
            offset, frame = apply_wrap(offset0, frame0)
        payload = ais_payload(offset, frame, seq)
        header = header_word(flow, seq, zlib.crc32(payload))
        words = egress_words(payload)
        out.append("%04x %02x %03x %04x %d %016x %s" % (
            offset0, frame0, flow, seq, wrapped, header, " ".join("%064x" % w for w in words)))
    return out


def configure(lanes=None, late_entries=None):
    """Set the lanes per plane per slice and the late store size; the store follows LANES unless given."""
    global LANES, LATE_ENTRIES
    if lanes is not None:
        LANES = lanes
        LATE_ENTRIES = LANES * 12
    if late_entries is not None:
        LATE_ENTRIES = late_entries


def add_size_options(parser):
    parser.add_argument("--lanes", type=int, choices=(2, 3, 4), help="lanes per plane per slice (default %d)" % LANES)
    parser.add_argument("--late-entries", type=int,
                        help="late store entries per slice (default LANES x 12, %d)" % LATE_ENTRIES)


def main():
    parser = argparse.ArgumentParser(description="Harderwijk-PLC reference model")
    parser.add_argument("--case", help="replay a scenario file (" + CASE_FORMAT + ") and compare its expect lines")
    parser.add_argument("--delay", type=int, default=DELAY_RESET, help="DELAY of every slice in cycles")
    parser.add_argument("--ais-vectors", action="store_true", help="print the hole vectors for the testbench")
    add_size_options(parser)
    arguments = parser.parse_args()
    configure(arguments.lanes, arguments.late_entries)

    if arguments.ais_vectors:
        print("\n".join(ais_vector_text("python3 model/harderwijk_model.py --ais-vectors")))
        return 0
    if arguments.case:
        model, expects, counts = read_case(arguments.case, arguments.delay)
        model.run()
        print("\n".join(describe(model)))
        problems = compare_case(model, expects, counts)
        for problem in problems:
            print("mismatch: " + problem)
        print("%s: %s" % (arguments.case, "FAIL" if problems else "PASS"))
        return 1 if problems else 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
