# Gwadar-D2DX reference model

import argparse
from collections import deque
from dataclasses import dataclass

# flit geometry
LANES = 16
LANE_BITS = 16
BEAT_BITS = 256
BEATS_PER_FLIT = 8
CYCLES_PER_FLIT = 8
QUEUES = 4

# header codes
FLIT_NOP = 0
FLIT_DATA = 1
ACK_NONE = 0
ACK = 1
NAK = 2

# sequence space and replay window
SEQ_MASK = 0xFF
WINDOW = 64

# CRC-16 and its field in beat 7
CRC_POLY = 0x8BB7
CRC_INIT = 0xFFFF
CRC_SHIFT = 240
CRC_FIELD = 0xFFFF << CRC_SHIFT
HEADER_FIELD = (1 << 64) - 1

# PRBS-31
PRBS_ORDER = 31
PRBS_TAP = 28
PRBS_DEFAULT_SEED = 0x7FFFFFFF

# training block
MARKER = 0xB4E1
STATUS_PREFIX = 0xA5
TRAINING_BEATS = 32
DEFAULT_DESKEW_DEPTH = 8

# register defaults
DEFAULT_CREDIT_POOL = 16
DEFAULT_REPLAY_TIMEOUT = 0x400
MIN_REPLAY_TIMEOUT = 64
DEFAULT_RETRAIN_LIMIT = 4

# script actions
SCRIPT_END = 0
SCRIPT_CORRUPT = 1
SCRIPT_SHIFT = 2
SCRIPT_WITHHOLD_ACK = 3
SCRIPT_ENTRIES = 512

# capture
CAPTURE_ENTRIES = 512
TAG_FLIT_START = 0
TAG_CRC_ERROR = 1
TAG_NAK_SCHEDULED = 2
TAG_NAK_RECEIVED = 3
TAG_REPLAY_START = 4
TAG_SCRIPT_FIRED = 5
TAG_CAPTURE_TRIGGER = 6
TAG_LINK_STATE = 7


def seq_add(seq, count):
    return (seq + count) & SEQ_MASK


def seq_distance(later, earlier):
    return (later - earlier) & SEQ_MASK


def seq_later(candidate, reference):
    return 1 <= seq_distance(candidate, reference) <= 127


# CRC

def _crc_table(poly):
    table = []
    for byte in range(256):
        register = byte << 8
        for _ in range(8):
            if register & 0x8000:
                register = ((register << 1) ^ poly) & 0xFFFF
            else:
                register = (register << 1) & 0xFFFF
        table.append(register)
    return table


_CRC_TABLE = _crc_table(CRC_POLY)


def crc16(data, init=CRC_INIT):
    register = init
    for byte in data:
        register = ((register << 8) & 0xFFFF) ^ _CRC_TABLE[(register >> 8) ^ byte]
    return register


def flit_bytes(beats):
    # Zero the CRC field, since the CRC covers the flit with its field taken as zero.
    words = list(beats)
    words[7] &= ~CRC_FIELD
    return b"".join(word.to_bytes(BEAT_BITS // 8, "big") for word in words)


def flit_crc(beats):
    return crc16(flit_bytes(beats))


# PRBS

class Prbs:
    # The state holds the last `order` bits with s[n-1] in bit 0, which is exactly
    # the seed layout, so a seed loads without reordering.
    def __init__(self, seed=PRBS_DEFAULT_SEED, order=PRBS_ORDER, tap=PRBS_TAP):
        self.order = order
        self.tap = tap
        self.mask = (1 << order) - 1
        seed &= self.mask
        self.state = seed if seed else self.mask

    def next_bits(self, count):
        value = 0
        while count:
            step = min(count, self.tap)
            chunk_mask = (1 << step) - 1
            chunk = ((self.state >> (self.tap - step)) ^ (self.state >> (self.order - step))) & chunk_mask
            self.state = ((self.state << step) | chunk) & self.mask
            value = (value << step) | chunk
            count -= step
        return value

    def next_beat(self):
        return self.next_bits(BEAT_BITS)

    def next_payload(self):
        return [self.next_beat() for _ in range(BEATS_PER_FLIT)]


# header

@dataclass
class Header:
    type: int = FLIT_NOP
    queue: int = 0
    seq: int = 0
    ack_type: int = ACK_NONE
    ack_seq: int = 0
    credit_total: tuple = (0, 0, 0, 0)
    reserved: int = 0


def pack_header(header):
    value = header.type & 0x3
    value |= (header.queue & 0x3) << 2
    value |= (header.seq & 0xFF) << 4
    value |= (header.ack_type & 0x3) << 12
    value |= (header.ack_seq & 0xFF) << 14
    for queue, total in enumerate(header.credit_total):
        value |= (total & 0xFF) << (22 + 8 * queue)
    value |= (header.reserved & 0x3FF) << 54
    return value


def unpack_header(value):
    return Header(
        type=value & 0x3,
        queue=(value >> 2) & 0x3,
        seq=(value >> 4) & 0xFF,
        ack_type=(value >> 12) & 0x3,
        ack_seq=(value >> 14) & 0xFF,
        credit_total=tuple((value >> (22 + 8 * queue)) & 0xFF for queue in range(QUEUES)),
        reserved=(value >> 54) & 0x3FF,
    )


# flit build and check

def build_flit(header, payload=None):
    beats = list(payload) if payload is not None else [0] * BEATS_PER_FLIT
    beats[0] = (beats[0] & ~HEADER_FIELD) | pack_header(header)
    beats[7] &= ~CRC_FIELD
    beats[7] |= flit_crc(beats) << CRC_SHIFT
    return beats


def received_crc(beats):
    return (beats[7] >> CRC_SHIFT) & 0xFFFF


def check_flit(beats):
    return flit_crc(beats) == received_crc(beats), unpack_header(beats[0] & HEADER_FIELD)


def payload_of(beats):
    # Mask the fields that a replay refreshes, leaving what the replay buffer keeps.
    words = list(beats)
    words[0] &= ~HEADER_FIELD
    words[7] &= ~CRC_FIELD
    return tuple(words)


def corrupt_flit(beats, lane, beat, mask):
    words = list(beats)
    words[beat] ^= (mask & 0xFFFF) << (LANE_BITS * lane)
    return words


# striping

def stripe(beat):
    return [(beat >> (LANE_BITS * lane)) & 0xFFFF for lane in range(LANES)]


def destripe(words):
    beat = 0
    for lane, word in enumerate(words):
        beat |= (word & 0xFFFF) << (LANE_BITS * lane)
    return beat


# training block

def status_word(fresh, aligned):
    return (STATUS_PREFIX << 8) | (int(bool(fresh)) << 1) | int(bool(aligned))


def decode_status(word):
    if word >> 8 != STATUS_PREFIX or word & 0xFC:
        return None
    return bool(word & 0x2), bool(word & 0x1)


def training_block(fresh, aligned):
    words = [MARKER, status_word(fresh, aligned)] + [0] * (TRAINING_BEATS - 2)
    return [destripe([word] * LANES) for word in words]


def choose_taps(arrivals, deskew_depth=DEFAULT_DESKEW_DEPTH):
    # The latest lane gets tap 0. A spread beyond the delay line is refused (SKEW_RANGE).
    latest = max(arrivals)
    if latest - min(arrivals) > deskew_depth + 2:
        return None
    return [latest - arrival for arrival in arrivals]


# transmit lane FIFOs

class LaneFifos:
    def __init__(self, deskew_depth=DEFAULT_DESKEW_DEPTH):
        self.deskew_depth = deskew_depth
        self.fifos = [deque() for _ in range(LANES)]
        self.shift = [0] * LANES

    def push(self, beat, valid=True):
        for lane, word in enumerate(stripe(beat)):
            self.fifos[lane].append((int(valid), word))

    def shift_lane(self, lane, beats):
        if not shift_allowed(self.shift[lane], beats, self.deskew_depth):
            return False
        self.fifos[lane].extend([(0, 0)] * beats)
        self.shift[lane] += beats
        return True

    def pop(self):
        # Read every lane in lockstep, or send an idle word on all of them.
        if all(self.fifos):
            return [fifo.popleft() for fifo in self.fifos]
        return [(0, 0)] * LANES


def shift_allowed(total, beats, deskew_depth):
    return 1 <= beats and total + beats <= deskew_depth


# lane wires

class LaneWires:
    def __init__(self, skew):
        self.lines = [deque([(0, 0)] * delay) for delay in skew]

    def carry(self, words):
        output = []
        for line, word in zip(self.lines, words):
            line.append(word)
            output.append(line.popleft())
        return output


# receive alignment and framing

class Aligner:
    def __init__(self, deskew_depth=DEFAULT_DESKEW_DEPTH):
        self.deskew_depth = deskew_depth
        length = deskew_depth + 3
        self.history = [deque([(0, 0)] * length, maxlen=length) for _ in range(LANES)]
        self.taps = [0] * LANES
        self.slot = 0
        self.events = []
        self.flits = []
        self.restart()

    def restart(self):
        self.state = "search"
        self.arrival = [None] * LANES
        self.confirmed = 0
        self.block_position = None
        self.partial = []

    def step(self, words):
        for lane, word in enumerate(words):
            self.history[lane].appendleft(word)
        delayed = [self.history[lane][self.taps[lane]] for lane in range(LANES)]
        frame_start = False
        if self.state == "search":
            self._search(words)
        elif self.state == "confirm":
            self._confirm(delayed)
        else:
            frame_start = self._frame(delayed)
        self.slot += 1
        return delayed, frame_start

    def _search(self, words):
        # The window opens at the first marker on any lane and closes DESKEW_DEPTH + 2 slots later.
        first = min((slot for slot in self.arrival if slot is not None), default=None)
        if first is not None and self.slot - first > self.deskew_depth + 2:
            self.events.append(("skew_range", self.slot, list(self.arrival)))
            self.arrival = [None] * LANES
            first = None
        for lane, (valid, word) in enumerate(words):
            if valid and word == MARKER and self.arrival[lane] is None:
                self.arrival[lane] = self.slot
        if None in self.arrival:
            return
        self.taps = choose_taps(self.arrival, self.deskew_depth)
        self.state = "confirm"
        self.events.append(("taps", self.slot, list(self.taps)))

    def _confirm(self, delayed):
        markers = sum(1 for valid, word in delayed if valid and word == MARKER)
        if markers == LANES:
            self.confirmed += 1
        elif markers:
            self.events.append(("search_restart", self.slot))
            self.restart()
            return
        if self.confirmed == 2:
            self.state = "aligned"
            self.block_position = 0
            self.events.append(("aligned", self.slot))

    def lose(self, reason):
        self.events.append((reason, self.slot))
        self.restart()

    def _frame(self, delayed):
        valid = [bit for bit, _ in delayed]
        if any(valid) and not all(valid):
            self.lose("alignment_error")
            return False
        if not any(valid):
            return False
        words = [word for _, word in delayed]
        markers = words.count(MARKER)

        # follow training blocks
        if self.block_position is not None:
            if markers == LANES:
                self.block_position = 0
                return False
            if self.block_position < TRAINING_BEATS - 1:
                self.block_position += 1
                if self.block_position == 1:
                    status = decode_status(words[0]) if len(set(words)) == 1 else None
                    self.events.append(("status", self.slot, status))
                return False
            self.block_position = None

        # frame flits
        if markers >= LANES // 2:
            self.lose("marker_loss")
            return False
        self.partial.append(destripe(words))
        if len(self.partial) == BEATS_PER_FLIT:
            self.flits.append(self.partial)
            self.partial = []
        return len(self.partial) == 1


class LaneLink:
    def __init__(self, skew, deskew_depth=DEFAULT_DESKEW_DEPTH, retrain_limit=DEFAULT_RETRAIN_LIMIT, capture=None):
        self.fifos = LaneFifos(deskew_depth)
        self.wires = LaneWires(skew)
        self.aligner = Aligner(deskew_depth)
        self.retrain_limit = retrain_limit
        self.capture = capture
        self.queue = deque()
        self.stall = 0
        self.cycle = 0
        self.checked = 0
        self.passed = 0
        self.failed = 0
        self.failed_in_row = 0

    def send_training(self, blocks=4, fresh=False, aligned=True):
        for _ in range(blocks):
            self.queue.extend(training_block(fresh, aligned))

    def send_flits(self, flits):
        for beats in flits:
            self.queue.extend(beats)

    def send_shift(self, lane, beats):
        self.queue.append(("shift", lane, beats))

    def step(self):
        # feed the lane FIFOs
        if self.stall:
            self.stall -= 1
        elif self.queue:
            item = self.queue.popleft()
            if isinstance(item, tuple):
                _, lane, beats = item
                if self.fifos.shift_lane(lane, beats):
                    self.stall = beats - 1
            else:
                self.fifos.push(item)
        else:
            self.fifos.push(0, valid=False)

        # carry one slot to the deskew output
        words = self.wires.carry(self.fifos.pop())
        delayed, frame_start = self.aligner.step(words)
        if self.capture is not None and all(valid for valid, _ in delayed):
            beat = destripe([word for _, word in delayed])
            self.capture.record(beat, self.cycle, frame_start)

        # check every framed flit
        while self.checked < len(self.aligner.flits):
            passed, _ = check_flit(self.aligner.flits[self.checked])
            self.checked += 1
            self._count(passed)
        self.cycle += 1

    def _count(self, passed):
        if passed:
            self.passed += 1
            self.failed_in_row = 0
            return
        self.failed += 1
        self.failed_in_row += 1
        if self.capture is not None:
            self.capture.event(TAG_CRC_ERROR)
        if self.retrain_limit and self.failed_in_row >= self.retrain_limit:
            self.failed_in_row = 0
            self.aligner.lose("retrain_limit")

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def drain(self, extra=64):
        while self.queue or self.stall:
            self.step()
        self.run(extra)


# script engine

@dataclass
class ScriptEntry:
    flit: int
    action: int
    lane: int = 0
    beat: int = 0
    mask: int = 0
    beats: int = 0
    flits: int = 0


def encode_entry(flit, action, lane=0, beat=0, mask=0, beats=0, flits=0):
    value = (flit & 0xFFFFFFFF) | ((action & 0x7) << 32)
    if action == SCRIPT_CORRUPT:
        value |= (lane & 0xF) << 35 | (beat & 0x7) << 39 | (mask & 0xFFFF) << 42
    elif action == SCRIPT_SHIFT:
        value |= (lane & 0xF) << 35 | (beats & 0xF) << 39
    elif action == SCRIPT_WITHHOLD_ACK:
        value |= (flits & 0xFFFF) << 35
    return value


def decode_entry(value):
    action = (value >> 32) & 0x7
    entry = ScriptEntry(flit=value & 0xFFFFFFFF, action=action)
    if action == SCRIPT_CORRUPT:
        entry.lane = (value >> 35) & 0xF
        entry.beat = (value >> 39) & 0x7
        entry.mask = (value >> 42) & 0xFFFF
    elif action == SCRIPT_SHIFT:
        entry.lane = (value >> 35) & 0xF
        entry.beats = (value >> 39) & 0xF
    elif action == SCRIPT_WITHHOLD_ACK:
        entry.flits = (value >> 35) & 0xFFFF
    return entry


class ScriptEngine:
    def __init__(self, entries):
        self.entries = list(entries) + [0] * (SCRIPT_ENTRIES - len(entries))
        self.running = False
        self.done = False
        self.error = False
        self.index = 0
        self.missed = 0
        self.pending = None

    def start(self):
        self.running = True
        self.done = False
        self.index = 0
        self.missed = 0
        self._fetch(0)

    def _stop(self, error=False):
        self.running = False
        self.done = True
        self.error = self.error or error
        self.pending = None

    def _fetch(self, flit_count):
        # An END or an undefined action stops the engine when it is fetched.
        while self.running:
            if self.index >= SCRIPT_ENTRIES:
                self._stop()
                return
            entry = decode_entry(self.entries[self.index])
            if entry.action == SCRIPT_END:
                self._stop()
                return
            if entry.action > SCRIPT_WITHHOLD_ACK:
                self._stop(error=True)
                return
            if entry.flit < flit_count:
                self.missed += 1
                self.index += 1
                continue
            self.pending = entry
            return

    def at_boundary(self, flit_count):
        if not self.running or self.pending is None or self.pending.flit != flit_count:
            return None
        entry = self.pending
        self.index += 1
        self._fetch(flit_count + 1)
        return entry


# capture

class Capture:
    def __init__(self, trigger_mask=0, post_count=0):
        self.trigger_mask = trigger_mask & 0xFF
        self.post_count = post_count & 0x1FF
        self.beats = [0] * CAPTURE_ENTRIES
        self.words = [0] * CAPTURE_ENTRIES
        self.armed = False
        self.triggered = False
        self.done = False
        self.trigger_entry = 0
        self.next_entry = 0
        self.remaining = 0
        self.pending_tag = 0

    def arm(self):
        self.armed = True
        self.triggered = False
        self.done = False
        self.next_entry = 0
        self.pending_tag = 0

    def event(self, bit):
        self.pending_tag |= 1 << bit

    def record(self, beat, timestamp, flit_start=False):
        # Events since the last captured beat are folded into this beat's tag.
        tag = self.pending_tag | int(bool(flit_start))
        self.pending_tag = 0
        if not self.armed:
            return None
        entry = self.next_entry
        self.beats[entry] = beat
        self.words[entry] = (tag << 24) | (timestamp & 0xFFFFFF)
        self.next_entry = (entry + 1) % CAPTURE_ENTRIES

        # count down after the trigger
        if self.triggered:
            self.remaining -= 1
        elif tag & self.trigger_mask:
            self.triggered = True
            self.trigger_entry = entry
            self.remaining = self.post_count
        if self.triggered and self.remaining == 0:
            self.armed = False
            self.done = True
        return entry


# receiver

@dataclass
class Received:
    passed: bool
    header: Header = None
    verdict: str = "crc_error"
    beats: list = None


class Receiver:
    def __init__(self, retrain_limit=DEFAULT_RETRAIN_LIMIT):
        self.retrain_limit = retrain_limit
        self.counters = dict.fromkeys(
            ("rx_flit", "rx_data", "crc_error", "nak_scheduled", "nak_sent", "duplicate", "out_of_order"), 0)
        self.protocol_error = False
        self.retrain_requests = 0
        self.failed_in_row = 0
        self.sequence_reset()

    def sequence_reset(self):
        self.eseq = 0
        self.gap = False
        self.accepted_any = False
        self.nak_pending = None
        self.returned_total = [0] * QUEUES

    def nak_allowed(self):
        return not self.gap

    def _gap_nak(self):
        if self.nak_allowed():
            self.nak_pending = self.eseq
            self.counters["nak_scheduled"] += 1
        self.gap = True

    def receive(self, beats):
        passed, header = check_flit(beats)

        # CRC failure and the retrain count
        if not passed:
            self.counters["crc_error"] += 1
            self.failed_in_row += 1
            if self.retrain_limit and self.failed_in_row >= self.retrain_limit:
                self.failed_in_row = 0
                self.retrain_requests += 1
            self._gap_nak()
            return Received(False, None, "crc_error", beats)
        self.failed_in_row = 0
        self.counters["rx_flit"] += 1

        # reserved codes
        if header.type > FLIT_DATA or header.ack_type > NAK:
            self.protocol_error = True
            return Received(True, header, "protocol_error", beats)
        if header.type == FLIT_NOP:
            return Received(True, header, "nop", beats)

        # sequence rules
        ahead = seq_distance(header.seq, self.eseq)
        if ahead == 0:
            self.eseq = seq_add(self.eseq, 1)
            self.gap = False
            self.nak_pending = None
            self.accepted_any = True
            self.returned_total[header.queue] = (self.returned_total[header.queue] + 1) & 0xFF
            self.counters["rx_data"] += 1
            return Received(True, header, "accept", beats)
        if ahead <= 127:
            self.counters["out_of_order"] += 1
            self._gap_nak()
            return Received(True, header, "out_of_order", beats)
        self.counters["duplicate"] += 1
        return Received(True, header, "duplicate", beats)

    def header_fields(self, withhold=False):
        # A pending nak goes in exactly one header, and it still goes while acks are withheld.
        if self.nak_pending is not None:
            nak = self.nak_pending
            self.nak_pending = None
            self.counters["nak_sent"] += 1
            return NAK, nak, tuple(self.returned_total)
        if withhold or not self.accepted_any:
            return ACK_NONE, 0, tuple(self.returned_total)
        return ACK, seq_add(self.eseq, -1), tuple(self.returned_total)


# transmitter

@dataclass
class Sent:
    beats: list
    header: Header
    kind: str
    script: ScriptEntry = None
    new_payload: tuple = None


@dataclass
class Replay:
    start: int
    next: int
    end: int


class Transmitter:
    def __init__(self, seed=PRBS_DEFAULT_SEED, credit_pool=(DEFAULT_CREDIT_POOL,) * QUEUES,
                 queue_enable=0xF, data_enable=True, replay_timeout=DEFAULT_REPLAY_TIMEOUT,
                 deskew_depth=DEFAULT_DESKEW_DEPTH, script=None):
        self.prbs = Prbs(seed)
        self.pool = [min(pool, 128) for pool in credit_pool]
        self.queue_enable = queue_enable
        self.data_enable = data_enable
        self.replay_timeout = max(replay_timeout & 0xFFFF, MIN_REPLAY_TIMEOUT)
        self.deskew_depth = deskew_depth
        self.script = script
        self.flit_count = 0
        self.withhold = 0
        self.lane_shift = [0] * LANES
        self.script_error = False
        self.timeout_event = False
        self.counters = dict.fromkeys(
            ("tx_flit", "tx_data", "tx_nop", "tx_replayed", "nak_received", "replay", "timeout"), 0)
        self.sequence_reset()

    def sequence_reset(self):
        self.nseq = 0
        self.oseq = 0
        self.replay = None
        self.buffer = {}
        self.consumed = [0] * QUEUES
        self.far_total = [0] * QUEUES
        self.timer = 0
        self.timeout_pending = False
        self.last_queue = QUEUES - 1

    def start_script(self):
        self.flit_count = 0
        self.script.start()

    # window and credits

    def unacknowledged(self):
        return seq_distance(self.nseq, self.oseq)

    def in_window(self, seq):
        return seq_distance(seq, self.oseq) < self.unacknowledged()

    def available(self, queue):
        return (self.pool[queue] + self.far_total[queue] - self.consumed[queue]) & 0xFF

    def _pick_queue(self):
        for step in range(1, QUEUES + 1):
            queue = (self.last_queue + step) % QUEUES
            if self.queue_enable >> queue & 1 and self.available(queue):
                return queue
        return None

    # acks, naks and credit totals from the far side

    def take_header(self, header):
        self.far_total = list(header.credit_total)
        if header.ack_type == ACK:
            self._ack(header.ack_seq)
        elif header.ack_type == NAK:
            self.counters["nak_received"] += 1
            self._ack(seq_add(header.ack_seq, -1))
            if self.nak_starts_replay(header.ack_seq):
                self.start_replay(header.ack_seq)

    def _ack(self, seq):
        if self.in_window(seq):
            self.oseq = seq_add(seq, 1)
            self.timer = 0

    def nak_starts_replay(self, seq):
        if not self.in_window(seq):
            return False
        return self.replay is None or seq_later(seq, self.replay.start)

    def start_replay(self, seq):
        self.replay = Replay(start=seq, next=seq, end=self.nseq)
        self.timer = 0
        self.counters["replay"] += 1

    def link_up(self):
        # Entering UP with unacknowledged flits replays from the oldest one.
        if self.unacknowledged():
            self.start_replay(self.oseq)

    def tick(self, cycles=CYCLES_PER_FLIT):
        if not self.unacknowledged():
            self.timer = 0
            return
        self.timer += cycles
        if self.timer >= self.replay_timeout:
            self.timeout_pending = True

    # flit boundary

    def next_flit(self, receiver=None):
        entry = self.script.at_boundary(self.flit_count) if self.script is not None else None
        if entry is not None and entry.action == SCRIPT_SHIFT:
            if shift_allowed(self.lane_shift[entry.lane], entry.beats, self.deskew_depth):
                self.lane_shift[entry.lane] += entry.beats
            else:
                self.script_error = True
        if entry is not None and entry.action == SCRIPT_WITHHOLD_ACK:
            self.withhold = entry.flits

        # timeout replay
        if self.timeout_pending:
            self.timeout_pending = False
            if self.unacknowledged():
                self.timeout_event = True
                self.counters["timeout"] += 1
                self.start_replay(self.oseq)

        # choose the flit
        header = Header()
        payload = None
        new_payload = None
        if self.replay is not None:
            kind = "replay"
            queue, payload = self.buffer[self.replay.next % WINDOW]
            header.type = FLIT_DATA
            header.queue = queue
            header.seq = self.replay.next
            self.replay.next = seq_add(self.replay.next, 1)
            if self.replay.next == self.replay.end:
                self.replay = None
        else:
            queue = self._pick_queue() if self.data_enable and self.unacknowledged() < WINDOW else None
            if queue is not None:
                kind = "data"
                payload = self.prbs.next_payload()
                header.type = FLIT_DATA
                header.queue = queue
                header.seq = self.nseq
                self.buffer[self.nseq % WINDOW] = (queue, payload)
                self.consumed[queue] = (self.consumed[queue] + 1) & 0xFF
                self.last_queue = queue
                self.nseq = seq_add(self.nseq, 1)
            else:
                kind = "nop"

        # refresh ack and credit fields
        withhold = self.withhold > 0
        if withhold:
            self.withhold -= 1
        if receiver is not None:
            header.ack_type, header.ack_seq, header.credit_total = receiver.header_fields(withhold)
        beats = build_flit(header, payload)
        if kind == "data":
            new_payload = payload_of(beats)

        # inject after the CRC
        if entry is not None and entry.action == SCRIPT_CORRUPT:
            beats = corrupt_flit(beats, entry.lane, entry.beat, entry.mask)

        self.flit_count += 1
        self.counters["tx_flit"] += 1
        self.counters[{"data": "tx_data", "nop": "tx_nop", "replay": "tx_replayed"}[kind]] += 1
        return Sent(beats, header, kind, entry, new_payload)


# ports and link

class Port:
    def __init__(self, transmitter=None, receiver=None):
        self.transmitter = transmitter if transmitter is not None else Transmitter()
        self.receiver = receiver if receiver is not None else Receiver()

    def send(self):
        return self.transmitter.next_flit(self.receiver)

    def receive(self, beats):
        result = self.receiver.receive(beats)
        if result.passed and result.verdict != "protocol_error":
            self.transmitter.take_header(result.header)
        return result

    def sequence_reset(self):
        self.transmitter.sequence_reset()
        self.receiver.sequence_reset()


class Channel:
    def __init__(self, latency=4, corrupt=None):
        self.pipe = deque([None] * latency)
        self.corrupt = corrupt
        self.carried = 0
        self.corrupted = 0

    def carry(self, beats):
        if self.corrupt is not None:
            damaged = self.corrupt(self.carried, beats)
            if damaged is not None and damaged != beats:
                beats = damaged
                self.corrupted += 1
        self.carried += 1
        self.pipe.append(beats)
        return self.pipe.popleft()

    def flush(self):
        self.pipe = deque([None] * len(self.pipe))


class Link:
    def __init__(self, near=None, far=None, latency=4, near_to_far=None, far_to_near=None):
        self.ports = (near if near is not None else Port(), far if far is not None else Port())
        self.channels = (Channel(latency, near_to_far), Channel(latency, far_to_near))
        self.sent = ([], [])
        self.delivered = ([], [])
        self.kinds = ([], [])
        self.slot = 0

    def step(self):
        sent = [port.send() for port in self.ports]
        arriving = []
        for direction, record in enumerate(sent):
            self.kinds[direction].append(record.kind)
            if record.new_payload is not None:
                self.sent[direction].append((record.header.queue, record.header.seq, record.new_payload))
            arriving.append(self.channels[direction].carry(record.beats))

        # receive at the far end of each direction
        for direction, beats in enumerate(arriving):
            if beats is None:
                continue
            result = self.ports[1 - direction].receive(beats)
            if result.verdict == "accept":
                header = result.header
                self.delivered[direction].append((header.queue, header.seq, payload_of(beats)))

        for port in self.ports:
            port.transmitter.tick(CYCLES_PER_FLIT)
        self.slot += 1

    def run(self, slots):
        for _ in range(slots):
            self.step()

    def retrain(self):
        # Flits in flight are lost, and each side replays what is still unacknowledged.
        for channel in self.channels:
            channel.flush()
        for port in self.ports:
            port.transmitter.link_up()

    def set_data_enable(self, enable):
        for port in self.ports:
            port.transmitter.data_enable = enable

    def delivery_faults(self):
        faults = []
        for direction in (0, 1):
            sent = self.sent[direction]
            delivered = self.delivered[direction]
            if delivered != sent[:len(delivered)]:
                faults.append(f"direction {direction}: delivered flits differ from those sent")
        return faults

    def data_rate(self, direction, slots):
        recent = self.kinds[direction][-slots:]
        return recent.count("data") / max(len(recent), 1)


# reference vectors

def _hex(value, bits):
    digits = f"{value:0{bits // 4}x}"
    groups = [digits[max(0, end - 8):end] for end in range(len(digits), 0, -8)]
    return f"{bits}'h" + "_".join(reversed(groups))


def reference_vectors():
    lines = []

    # PRBS beats for the default seed
    prbs = Prbs(PRBS_DEFAULT_SEED)
    for beat in range(2):
        lines.append(("PRBS_BEAT_%d" % beat, 256, prbs.next_beat()))

    # CRC of fixed flits
    zero = [0] * BEATS_PER_FLIT
    last_bit = [0] * 7 + [1]
    first_bit = [1 << 255] + [0] * 7
    init_cancel = [0xFFFF << 240] + [0] * 7
    lines.append(("CRC_ZERO_FLIT", 16, flit_crc(zero)))
    lines.append(("CRC_LAST_BIT_FLIT", 16, flit_crc(last_bit)))
    lines.append(("CRC_FIRST_BIT_FLIT", 16, flit_crc(first_bit)))
    lines.append(("CRC_INIT_CANCEL_FLIT", 16, flit_crc(init_cancel)))

    # first DATA flit and an acking NOP after a sequence reset
    first = build_flit(Header(type=FLIT_DATA), Prbs(PRBS_DEFAULT_SEED).next_payload())
    lines.append(("FIRST_DATA_HEADER", 64, first[0] & HEADER_FIELD))
    lines.append(("FIRST_DATA_CRC", 16, received_crc(first)))
    nop = build_flit(Header(ack_type=ACK, ack_seq=0, credit_total=(1, 0, 0, 0)))
    lines.append(("NOP_ACK0_HEADER", 64, nop[0] & HEADER_FIELD))
    lines.append(("NOP_ACK0_CRC", 16, received_crc(nop)))

    # training words
    lines.append(("TRAIN_STATUS_FRESH", 16, status_word(True, False)))
    lines.append(("TRAIN_STATUS_ALIGNED", 16, status_word(False, True)))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.d2dx_model")
    parser.add_argument("--vectors", action="store_true", help="print reference vectors as SystemVerilog constants")
    options = parser.parse_args(argv)
    if not options.vectors:
        parser.print_help()
        return 1
    for name, bits, value in reference_vectors():
        print(f"localparam logic [{bits - 1}:0] {name} = {_hex(value, bits)};")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
