import bisect
import collections
import dataclasses

# SIZES
FRAME_CYCLES = 160
RELEASE_CYCLE = 276
CHAIN_LATENCY = 5
CLAIM_WINDOW = 96
RESET_CYCLES = 4
SLOT_CYCLES = 8
SLOTS_PER_GAP = 4
SUBARRAYS = 16
SAMPLES_PER_FRAME = 16
BEAMS = 32
BEAMS_PER_PARTITION = 8
FRAME_COUNT = 64
WINDOW_FRAMES = 16
QUEUE_ENTRIES = 16
COEFFICIENT_ADDRESSES = 512
MAX_DELAY = 62
HEAD_BLOCK_FIRST = RELEASE_CYCLE + CHAIN_LATENCY
HEAD_BLOCK_LAST = HEAD_BLOCK_FIRST + BEAMS
SUM_LIMIT = (1 << 23) - 1

# LINK WORDS
CONTROL_I = 0x800000
TYPE_MARKER = 1
TYPE_HEADER = 2
CHIP_ALL = 7
TARGET_COEFFICIENT = 0
TARGET_DELAY = 1
TARGET_CONTROL = 2
TARGET_RESERVED = 3
FRAME_MARKER = 0x800000_100000

# STATUS BITS
READY = 0
FRAME_ERROR = 1
LATE_SUMS = 2
QUEUE_OVERFLOW = 3
CONFIG_ERROR = 4
UNCLAIMED = 5
STRAY_BLOCK = 6
DROPPED_WORD = 7
FLAG_NAMES = ["ready", "frame_error", "late_sums", "queue_overflow",
              "config_error", "unclaimed", "stray_block", "dropped_word"]


def weight_bits(taps):
    return min(12, (62 - 8 * taps) // 2)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value):
    return max(-SUM_LIMIT, min(SUM_LIMIT, value))


# WORD FORMATS

def sum_word(i, q):
    return ((i & 0xFFFFFF) << 24) | (q & 0xFFFFFF)


def split_sum(word):
    return signed(word >> 24, 24), signed(word, 24)


def is_control(word):
    return (word >> 24) & 0xFFFFFF == CONTROL_I


def control_word(kind, fields):
    return (CONTROL_I << 24) | ((kind & 0xF) << 20) | (fields & 0xFFFFF)


def marker_word(low=0):
    return control_word(TYPE_MARKER, low)


def header_word(chip, target, address, count):
    fields = ((chip & 7) << 17) | ((target & 3) << 15) | ((address & 0x1FF) << 6) | (count & 0x3F)
    return control_word(TYPE_HEADER, fields)


def payload_word(value):
    return value & 0xFFFFFFFF


def sample_value(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def encode_entry(coefficients, residual, weight_i, weight_q, taps=4, unused=0):
    width = weight_bits(taps)
    entry = 0
    for index, coefficient in enumerate(coefficients):
        entry |= (coefficient & 0xFF) << (8 * index)
    base = 8 * taps
    entry |= (residual & 3) << base
    entry |= (weight_i & ((1 << width) - 1)) << (base + 2)
    entry |= (weight_q & ((1 << width) - 1)) << (base + 2 + width)
    top = base + 2 + 2 * width
    if top < 64:
        entry |= (unused << top) & ((1 << 64) - 1)
    return entry


def decode_entry(entry, taps=4):
    width = weight_bits(taps)
    base = 8 * taps
    coefficients = [signed(entry >> (8 * index), 8) for index in range(taps)]
    residual = (entry >> base) & 3
    weight_i = signed(entry >> (base + 2), width)
    weight_q = signed(entry >> (base + 2 + width), width)
    return coefficients, residual, weight_i, weight_q


def beam_term(window, fields, taps=4):
    coefficients, residual, weight_i, weight_q = fields
    width = weight_bits(taps)
    u_i = 0
    u_q = 0
    for index in range(taps):
        sample_i, sample_q = window[residual + index]
        u_i += coefficients[index] * sample_i
        u_q += coefficients[index] * sample_q
    v_i = (u_i + 32) >> 6
    v_q = (u_q + 32) >> 6
    p_i = v_i * weight_i - v_q * weight_q
    p_q = v_i * weight_q + v_q * weight_i
    half = 1 << (width - 2)
    return (p_i + half) >> (width - 1), (p_q + half) >> (width - 1)


# TIMING CHOICES
# The specification fixes every port cycle that the bench checks, but leaves
# some internal latencies open (a flag may take up to 8 cycles, a queued entry
# drains in a free cycle the top picks, sums may complete earlier than the
# derived bound). The model runs with each of these choices and only what all
# of them agree on is expected.

@dataclasses.dataclass(frozen=True)
class Timing:
    input_delay: int = 5         # west sample to slot start
    table_delay: int = 10        # slot start to its first table read
    sum_delay: int = 32          # last slot start to sums in the sum buffer
    enqueue_delay: int = 2       # last payload word to write queue
    flag_delay: tuple = (1,) * 8  # event to flag visible, by status bit
    clear_delay: int = 1         # clear header to flags visible as cleared


NOMINAL = Timing()
VARIANTS = (
    NOMINAL,
    Timing(input_delay=6, sum_delay=20, enqueue_delay=6, flag_delay=(8,) * 8, clear_delay=3),
    Timing(input_delay=5, sum_delay=32, enqueue_delay=1, flag_delay=(8,) * 8, clear_delay=1),
    Timing(input_delay=6, sum_delay=26, enqueue_delay=4, flag_delay=(1, 5, 8, 3, 7, 2, 6, 4), clear_delay=2),
)


# PHASE STIMULUS

@dataclasses.dataclass
class Phase:
    """Traffic from the first ready cycle (cycle 0) up to the cycle in which
    the next reset falls, or the end of the run."""
    chip_id: int
    length: int
    samples: dict = dataclasses.field(default_factory=dict)   # cycle: (strobe, valid, subarray, data)
    chain: dict = dataclasses.field(default_factory=dict)     # cycle: 48-bit word


@dataclasses.dataclass
class Frame:
    index: int
    strobe: int
    counter: int
    subarrays: list = dataclasses.field(default_factory=list)
    arrivals: list = dataclasses.field(default_factory=list)
    closed: int = None
    slot_starts: list = dataclasses.field(default_factory=list)
    bank: int = 0
    delays: list = None
    overtaken: list = None
    sums: list = None
    complete: int = None
    late: bool = False
    claimed: int = None

    @property
    def release(self):
        return self.strobe + RELEASE_CYCLE


@dataclasses.dataclass
class Slot:
    frame: Frame
    subarray: int   # None for an empty last slot
    arrival: int
    start: int


class Engine:
    """One run of the engine from a reset, at the ports, for one timing choice."""

    def __init__(self, phase, timing=NOMINAL, taps=4):
        self.phase = phase
        self.timing = timing
        self.taps = taps
        self.head = phase.chip_id == 0
        self.events = []        # (status bit, cycle of the word, sample or release)
        self.clears = []        # header cycles
        self.frames = []
        self.slots = []
        self.coarse_writes = collections.defaultdict(list)
        self.outputs = []       # (cycle, kind, word, frame, beam)
        self.config_items = []  # (cycle, order, kind, address, value)
        self.delay_words = []   # (header cycle, cycle, subarray, delay), subarray None for a clear
        self.accepted_swaps = []
        self.table_writes = []  # (cycle, bank, address, value)
        self.words = {}

    def flag(self, bit, cycle):
        if cycle < self.phase.length:
            self.events.append((bit, cycle))

    # SAMPLE INGRESS AND LANE

    def ingress(self):
        last_strobe = None
        frame = None
        lane_free = 0

        def schedule(frame, subarray, arrival):
            nonlocal lane_free
            start = max(lane_free, arrival + self.timing.input_delay)
            number = len(frame.slot_starts)
            frame.slot_starts.append(start)
            self.slots.append(Slot(frame, subarray, arrival, start))
            lane_free = start + SLOT_CYCLES + (1 if number % SLOTS_PER_GAP == SLOTS_PER_GAP - 1 else 0)

        for cycle in sorted(self.phase.samples):
            if cycle >= self.phase.length:
                break
            strobe, valid, subarray, data = self.phase.samples[cycle]
            if strobe:
                if last_strobe is None or cycle - last_strobe >= FRAME_CYCLES:
                    if frame is not None and frame.closed is None:
                        self.flag(FRAME_ERROR, cycle)
                        frame.closed = cycle
                        schedule(frame, None, cycle)
                    frame = Frame(len(self.frames), cycle, len(self.frames) % FRAME_COUNT)
                    self.frames.append(frame)
                    last_strobe = cycle
                else:
                    self.flag(FRAME_ERROR, cycle)
            if valid and frame is not None:
                if frame.closed is not None or subarray in frame.subarrays:
                    self.flag(FRAME_ERROR, cycle)
                    continue
                frame.subarrays.append(subarray)
                frame.arrivals.append(cycle)
                self.coarse_writes[(subarray, frame.counter)].append((cycle, data))
                schedule(frame, subarray, cycle)
                if len(frame.subarrays) == SAMPLES_PER_FRAME:
                    frame.closed = cycle

    # CONFIGURATION DECODER AND CHAIN INPUT

    def frame_for_marker(self, cycle):
        for frame in self.frames:
            if frame.release <= cycle < frame.release + CLAIM_WINDOW:
                return frame
        return None

    def decode(self):
        chip_id = self.phase.chip_id
        block = None
        packet = None
        last_control = None
        order = 0
        for cycle in sorted(self.phase.chain):
            if cycle >= self.phase.length:
                break
            word = self.phase.chain[cycle]
            if is_control(word):
                if block is not None and block["count"] < BEAMS:
                    self.flag(STRAY_BLOCK, cycle)
                block = None
                if packet is not None and packet["remaining"] > 0 and packet["apply"]:
                    self.flag(CONFIG_ERROR, cycle)
                packet = None
                kind = (word >> 20) & 0xF
                if kind == TYPE_MARKER:
                    last_control = "marker"
                    if self.head:
                        self.flag(STRAY_BLOCK, cycle)
                        block = {"count": 0, "mode": "drop", "frame": None}
                        continue
                    frame = self.frame_for_marker(cycle)
                    if frame is not None and frame.claimed is None:
                        frame.claimed = cycle
                        block = {"count": 0, "mode": "add", "frame": frame}
                    else:
                        self.flag(STRAY_BLOCK, cycle)
                        block = {"count": 0, "mode": "pass", "frame": None}
                    self.outputs.append((cycle, "pass", word, None, None))
                    continue
                last_control = "header"
                chip = (word >> 17) & 7
                target = (word >> 15) & 3 if kind == TYPE_HEADER else TARGET_RESERVED
                address = (word >> 6) & 0x1FF
                count = word & 0x3F
                own = chip == chip_id
                apply = own or chip == CHIP_ALL
                forward = not own
                if forward:
                    self.outputs.append((cycle, "forward", word, None, None))
                if apply:
                    if target == TARGET_RESERVED:
                        self.flag(CONFIG_ERROR, cycle)
                    elif target == TARGET_CONTROL:
                        if address & 1:
                            self.config_items.append((cycle, order, "swap", cycle, None))
                            order += 1
                        if address & 2:
                            self.clears.append(cycle)
                        if address & 4:
                            self.delay_words.append((cycle, cycle, None, 0))
                if target == TARGET_COEFFICIENT:
                    length = 2 * (count + 1)
                elif target == TARGET_CONTROL:
                    length = 0
                else:
                    length = count + 1
                if length:
                    packet = {"target": target, "address": address, "remaining": length,
                              "apply": apply, "forward": forward, "low": None, "header": cycle}
                continue
            if block is not None:
                if block["mode"] == "add":
                    self.outputs.append((cycle, "add", word, block["frame"], block["count"]))
                elif block["mode"] == "pass":
                    self.outputs.append((cycle, "pass", word, None, None))
                block["count"] += 1
                if block["count"] == BEAMS:
                    block = None
                continue
            if packet is not None:
                if packet["forward"]:
                    self.outputs.append((cycle, "forward", word, None, None))
                if packet["apply"]:
                    value = word & 0xFFFFFFFF
                    if packet["target"] == TARGET_COEFFICIENT:
                        if packet["low"] is None:
                            packet["low"] = value
                        else:
                            entry = (value << 32) | packet["low"]
                            packet["low"] = None
                            self.config_items.append((cycle, order, "entry", packet["address"], entry))
                            order += 1
                            packet["address"] = (packet["address"] + 1) % COEFFICIENT_ADDRESSES
                    elif packet["target"] == TARGET_DELAY:
                        delay = value & 0x3F
                        if delay == 63:
                            self.flag(CONFIG_ERROR, cycle)
                        else:
                            self.delay_words.append((packet["header"], cycle, packet["address"] % SUBARRAYS, delay))
                        packet["address"] = (packet["address"] + 1) % SUBARRAYS
                packet["remaining"] -= 1
                if packet["remaining"] == 0:
                    packet = None
                continue
            if last_control == "header":
                self.flag(CONFIG_ERROR, cycle)
            else:
                self.flag(STRAY_BLOCK, cycle)

    # WRITE QUEUE

    def last_frame_before(self, cycle):
        index = bisect.bisect_right([frame.strobe for frame in self.frames], cycle)
        return self.frames[index - 1] if index else None

    def swap_may_retire(self, header, cycle):
        frame = self.last_frame_before(header)
        if frame is None:
            return True
        if frame.closed is None:
            return False
        return frame.slot_starts[-1] + self.timing.table_delay + SLOT_CYCLES <= cycle

    def run_queue(self):
        length = self.phase.length
        # entries are written only in cycles in which no slot reads the table
        busy = bytearray(length + 1)
        for slot in self.slots:
            if slot.subarray is None:
                continue
            first = slot.start + self.timing.table_delay
            for cycle in range(first, min(length, first + SLOT_CYCLES)):
                busy[cycle] = 1
        arrivals = collections.defaultdict(list)
        for cycle, order, kind, address, value in sorted(self.config_items, key=lambda item: item[1]):
            arrivals[cycle + self.timing.enqueue_delay].append((cycle, kind, address, value))
        queue = collections.deque()
        entries = 0
        swap_waiting = False
        swaps = 0
        self.pending_at_swap = {}
        for cycle in range(length):
            for word_cycle, kind, address, value in arrivals.get(cycle, ()):
                if kind == "entry":
                    if entries >= QUEUE_ENTRIES:
                        self.flag(QUEUE_OVERFLOW, word_cycle)
                        continue
                    queue.append(("entry", (swaps + 1) % 2, address, value, swaps))
                    entries += 1
                else:
                    if swap_waiting:
                        self.flag(QUEUE_OVERFLOW, word_cycle)
                        continue
                    queue.append(("swap", word_cycle, entries))
                    self.accepted_swaps.append(word_cycle)
                    swap_waiting = True
                    swaps += 1
            while queue and queue[0][0] == "swap" and self.swap_may_retire(queue[0][1], cycle):
                queue.popleft()
                swap_waiting = False
            if queue and queue[0][0] == "entry" and not busy[cycle]:
                _, bank, address, value, epoch = queue.popleft()
                entries -= 1
                self.table_writes.append((cycle, bank, address, value, epoch))
        self.unwritten = [item for item in queue if item[0] == "entry"]

    def check_swap_races(self):
        # An entry for the bank that a swap makes active, still queued when the
        # swap's frame starts, is a configuration error.
        for number, header in enumerate(self.accepted_swaps):
            frame = next((frame for frame in self.frames if frame.strobe > header), None)
            if frame is None or not frame.slot_starts:
                continue
            start = frame.slot_starts[0] + self.timing.table_delay
            late = [write for write in self.table_writes if write[4] == number and write[0] > start]
            late += [item for item in self.unwritten if item[4] == number]
            if late:
                self.flag(CONFIG_ERROR, start)

    # PARTITIONS

    # A frame starts with every delay word and clear that entered before its
    # strobe. Words of a packet whose header came before the strobe but which
    # enter later still reach the open frame, from their own cycle on.
    def frame_delays(self):
        words = sorted(self.delay_words, key=lambda word: word[1])
        delays = [0] * SUBARRAYS
        position = 0
        for frame in self.frames:
            while position < len(words) and words[position][1] < frame.strobe:
                _, _, subarray, delay = words[position]
                if subarray is None:
                    delays = [0] * SUBARRAYS
                else:
                    delays[subarray] = delay
                position += 1
            frame.delays = list(delays)
            frame.overtaken = [word for word in words[position:] if word[0] < frame.strobe]

    def sample_delay(self, frame, subarray, arrival):
        delay = frame.delays[subarray]
        for _, cycle, target, value in frame.overtaken:
            if cycle > arrival:
                break
            if target == subarray:
                delay = value
        return delay

    def frame_banks(self):
        for frame in self.frames:
            frame.bank = bisect.bisect_left(self.accepted_swaps, frame.strobe) % 2

    def coarse_read(self, subarray, address, cycle):
        history = self.coarse_writes.get((subarray, address), ())
        value = 0
        for write_cycle, data in history:
            if write_cycle < cycle:
                value = data
        return value

    def run_partitions(self):
        taps = self.taps
        table = [[0] * COEFFICIENT_ADDRESSES for _ in range(2)]
        window = [[(0, 0)] * WINDOW_FRAMES for _ in range(SUBARRAYS)]
        writes = sorted(self.table_writes)
        position = 0
        decoded = {}
        for frame in self.frames:
            frame.sums = [(0, 0)] * BEAMS
        for slot in sorted(self.slots, key=lambda slot: slot.start):
            while position < len(writes) and writes[position][0] < slot.start + self.timing.table_delay:
                _, bank, address, value, _ = writes[position]
                table[bank][address] = value
                position += 1
            if slot.subarray is None:
                continue
            frame = slot.frame
            subarray = slot.subarray
            delay = self.sample_delay(frame, subarray, slot.arrival)
            data = self.coarse_read(subarray, (frame.counter - delay) % FRAME_COUNT, slot.start)
            sample = (signed(data >> 12, 12), signed(data, 12))
            row = window[subarray]
            taps_window = [sample] + [row[(frame.counter - j) % WINDOW_FRAMES] for j in range(1, taps + 3)]
            row[frame.counter % WINDOW_FRAMES] = sample
            bank = table[frame.bank]
            sums = frame.sums
            for beam in range(BEAMS):
                entry = bank[beam * SUBARRAYS + subarray]
                if entry not in decoded:
                    decoded[entry] = decode_entry(entry, taps)
                term_i, term_q = beam_term(taps_window, decoded[entry], taps)
                sum_i, sum_q = sums[beam]
                sums[beam] = (sum_i + term_i, sum_q + term_q)
        for frame in self.frames:
            if frame.closed is not None:
                frame.complete = frame.slot_starts[-1] + self.timing.sum_delay
            frame.late = frame.complete is None or frame.complete > frame.release
            if frame.late:
                self.flag(LATE_SUMS, frame.release)

    # CHAIN ADDER

    def local_sum(self, frame, beam, cycle):
        if frame.late:
            return None
        # The sum bank is shared with frame n + 2, which must not have pushed yet.
        if frame.index + 2 < len(self.frames):
            later = self.frames[frame.index + 2]
            if later.complete is not None and cycle >= later.complete - BEAMS_PER_PARTITION - 16:
                return None
        return frame.sums[beam]

    def assemble(self):
        length = self.phase.length
        words = {}
        if self.head:
            for frame in self.frames:
                first = frame.strobe + HEAD_BLOCK_FIRST
                if first < length:
                    words[first] = FRAME_MARKER
                for beam in range(BEAMS):
                    cycle = first + 1 + beam
                    if cycle < length:
                        words[cycle] = None if frame.late else sum_word(*frame.sums[beam])
        block_cycles = set(words)
        for cycle, kind, word, frame, beam in self.outputs:
            out = cycle + CHAIN_LATENCY
            if self.head and out in block_cycles:
                self.flag(DROPPED_WORD, cycle)
                continue
            if out >= length:
                continue
            if kind == "add":
                local = self.local_sum(frame, beam, cycle)
                if local is None:
                    words[out] = None
                else:
                    upstream_i, upstream_q = split_sum(word)
                    words[out] = sum_word(saturate(upstream_i + local[0]), saturate(upstream_q + local[1]))
            else:
                words[out] = word
        if not self.head:
            for frame in self.frames:
                end = frame.release + CLAIM_WINDOW - 1
                if frame.claimed is None and end < length:
                    self.flag(UNCLAIMED, end)
        self.words = words

    def run(self):
        self.ingress()
        self.decode()
        self.run_queue()
        self.check_swap_races()
        self.frame_delays()
        self.frame_banks()
        self.run_partitions()
        self.assemble()
        return self

    # STATUS

    def status(self, cycle):
        value = 1 << READY
        clear_times = [header + self.timing.clear_delay for header in self.clears]
        for bit in range(1, 8):
            set_times = [event + self.timing.flag_delay[bit] for flag, event in self.events if flag == bit]
            last_set = max((time for time in set_times if time <= cycle), default=None)
            last_clear = max((time for time in clear_times if time <= cycle), default=None)
            if last_set is not None and (last_clear is None or last_set >= last_clear):
                value |= 1 << bit
        return value


class Prediction:
    """What every timing choice agrees on: output words and status."""

    def __init__(self, phase, taps=4, variants=VARIANTS):
        self.phase = phase
        self.engines = [Engine(phase, timing, taps).run() for timing in variants]
        self.nominal = self.engines[0]
        self.words = {}
        self.disputed_valid = []
        cycles = set()
        for engine in self.engines:
            cycles |= set(engine.words)
        for cycle in sorted(cycles):
            values = [engine.words.get(cycle, "idle") for engine in self.engines]
            if any(value == "idle" for value in values):
                self.disputed_valid.append(cycle)
                continue
            self.words[cycle] = values[0] if all(value == values[0] for value in values) else None

    def status(self, cycle):
        """Expected status and the mask of bits that every timing choice agrees on."""
        values = [engine.status(cycle) for engine in self.engines]
        agree = 0xFF
        for value in values[1:]:
            agree &= ~(value ^ values[0]) & 0xFF
        return values[0] & agree, agree

    @property
    def frames(self):
        return self.nominal.frames
