# ===========================================================================
# sandperch_mf_model.py : reference model and stream decoder
# ===========================================================================

from collections import deque
from dataclasses import dataclass, field
from typing import NamedTuple

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

LANES = 2
ROWS = 256
SLOTS = 16
WMAX = 32752
HISTORY_MAX = 32767
BLOCK_SIZE = 32768
MIN_MATCH = 4
COMPARE_BYTES = 17
CHAIN_STEP = 16
REPEAT_DISTANCE = 6
HASH_MULTIPLIER = 2654435761
LINE_BYTES = 16
LINE_MASK = 0xFFF
POSITION_MASK = 0xFFFF
BANKS = 8
BANK_WORDS = 256
BUFFER_LINES = 8
WRITER_URGENT_LAG = 4
START_REPEATS = (1, 4, 8)

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

CONTROL = 0x04
CONTROL_RESET = 0x0000000F
COUNTER_NAMES = ("POSITIONS", "LITERALS", "MATCHES", "DROPPED", "FRAMES")

# ---------------------------------------------------------------------------
# Record fields
# ---------------------------------------------------------------------------

BLOCK_END = 1 << 48
FRAME_END = 1 << 49


class Beat(NamedTuple):
    data: int
    keep: int
    last: bool


class Write(NamedTuple):
    addr: int
    data: int


class ModelError(Exception):
    pass


class CheckError(Exception):
    pass


@dataclass
class Result:
    records: list = field(default_factory=list)
    literal_beats: list = field(default_factory=list)
    counters: dict = field(default_factory=lambda: dict.fromkeys(COUNTER_NAMES, 0))
    matches: list = field(default_factory=list)
    max_writer_lag: int = 0


def window_limit(window_log):
    return 1 << window_log if window_log < 15 else WMAX


def keep_count(keep):
    count = 0
    while count < 8 and keep >> count & 1:
        count += 1
    if keep >> count:
        raise ModelError(f"tkeep {keep:02x} is not a run of ones from bit 0")
    return count


def hash_row_tag(data, index):
    word = 0
    for byte_index in range(4):
        if index + byte_index < len(data):
            word |= data[index + byte_index] << (8 * byte_index)
    product = (word * HASH_MULTIPLIER) & 0xFFFFFFFF
    return product >> 24, (product >> 16) & 0xFF


# ===========================================================================
# Model
# ===========================================================================

class SandperchModel:

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.tags = [[0] * SLOTS for _ in range(ROWS)]
        self.slot_positions = [[0] * SLOTS for _ in range(ROWS)]
        self.heads = [0] * ROWS
        self.writer_line = 0
        self.bank_lines = [dict() for _ in range(BANKS)]
        self.control = CONTROL_RESET
        self.position = 0
        self.result = Result()

    # -----------------------------------------------------------------------
    # Input
    # -----------------------------------------------------------------------

    def run(self, events):
        frame = bytearray()
        frame_start = None
        frame_window_log = None
        for event in events:
            if isinstance(event, Write):
                self.register_write(event.addr, event.data)
                continue

            # A frame keeps the CONTROL value in force at its first beat. A write
            # inside a frame is placed after its first position has entered F0.
            if frame_start is None:
                frame_start = self.position
                frame_window_log = self.control & 0xF
            count = keep_count(event.keep)
            if count == 0 or (count < 8 and not event.last):
                raise ModelError(f"beat at position {self.position} breaks the tkeep rule")
            frame += event.data.to_bytes(8, "little")[:count]
            self.position += 8

            if event.last:
                self.run_frame(bytes(frame), frame_start, frame_window_log)
                frame = bytearray()
                frame_start = None
        if frame_start is not None:
            raise ModelError("input ends inside a frame")
        return self.result

    def register_write(self, addr, data):
        if addr != CONTROL:
            raise ModelError(f"the model takes CONTROL writes only, not 0x{addr:02x}")
        self.control = data & 0xF

    # -----------------------------------------------------------------------
    # One frame
    # -----------------------------------------------------------------------

    def run_frame(self, data, start, window_log):
        result = self.result
        counters = result.counters
        window = window_limit(window_log)
        last = len(data) - 1

        repeats = list(START_REPEATS)
        pending_starts = deque()
        repeat_offset = 1
        open_match = None
        covered_until = -1
        literal_count = 0
        packer = bytearray()

        for index in range(len(data)):
            position = start + index
            history = min(index, HISTORY_MAX)
            limit = min(history, window)
            can_start = index + CHAIN_STEP <= last
            block_end = min(last, index - index % BLOCK_SIZE + BLOCK_SIZE - 1)
            clip = min(COMPARE_BYTES, last + 1 - index, block_end + 1 - index)

            # Row lookup and insert
            hits = self.lookup_and_insert(data, index, position, limit)

            # Repeat offset seen by B0
            while pending_starts and pending_starts[0][0] <= index - REPEAT_DISTANCE:
                repeat_offset = pending_starts.popleft()[1]

            # Lane offsets
            offsets = [None] * self.lanes
            if 1 <= repeat_offset <= limit:
                offsets[0] = repeat_offset
            if can_start:
                for lane, offset in enumerate(hits[: self.lanes - 1], start=1):
                    if offset != repeat_offset:
                        offsets[lane] = offset

            # Bank arbitration and line writer
            self.arbitrate(position, offsets)

            # Verify
            lengths = [0] * self.lanes
            for lane, offset in enumerate(offsets):
                if offset is None:
                    continue
                source = index - offset
                length = 0
                while length < clip and data[source + length] == data[index + length]:
                    length += 1
                lengths[lane] = length

            # Parse
            record = None
            if open_match is not None and index == open_match["chain"]:
                extension = lengths[0]
                if extension == COMPARE_BYTES:
                    open_match["chain"] += CHAIN_STEP
                else:
                    end = index + max(extension, 1) - 1
                    record = self.match_record(repeats, open_match["literals"],
                                               end - open_match["start"] + 1, open_match["offset"])
                    result.matches.append((start + open_match["start"], open_match["offset"],
                                           end - open_match["start"] + 1))
                    covered_until = end
                    open_match = None
            elif open_match is not None or index <= covered_until:
                pass
            elif can_start and max(lengths) >= MIN_MATCH:
                best = lengths.index(max(lengths))
                offset = offsets[best]
                length = lengths[best]
                pending_starts.append((index, offset))
                if length == COMPARE_BYTES:
                    open_match = {"start": index, "offset": offset,
                                  "chain": index + CHAIN_STEP, "literals": literal_count}
                else:
                    record = self.match_record(repeats, literal_count, length, offset)
                    result.matches.append((position, offset, length))
                    covered_until = index + length - 1
                literal_count = 0
            else:
                literal_count += 1
                packer.append(data[index])
                counters["LITERALS"] += 1

            # Block end
            if index == block_end:
                if open_match is not None:
                    raise ModelError(f"match open across the block end at {position}")
                flags = BLOCK_END | (FRAME_END if index == last else 0)
                if record is None:
                    record = literal_count
                record |= flags
                literal_count = 0
                self.literal_beat(packer, True)
                packer = bytearray()
            elif len(packer) == 8:
                self.literal_beat(packer, False)
                packer = bytearray()

            if record is not None:
                result.records.append(record)
                if record >> 16 & 0xFFFF:
                    counters["MATCHES"] += 1
                if record & FRAME_END:
                    counters["FRAMES"] += 1
            counters["POSITIONS"] += 1

    # -----------------------------------------------------------------------
    # Row table
    # -----------------------------------------------------------------------

    def lookup_and_insert(self, data, index, position, limit):
        row, tag = hash_row_tag(data, index)
        position16 = position & POSITION_MASK
        head = self.heads[row]
        tags = self.tags[row]
        slot_positions = self.slot_positions[row]

        hits = []
        newer_position = None
        for rank in range(SLOTS):
            slot = (head - 1 - rank) % SLOTS
            slot_position = slot_positions[slot]
            distinct = rank == 0 or slot_position != newer_position
            newer_position = slot_position
            offset = (position16 - slot_position) & POSITION_MASK
            if tags[slot] == tag and 1 <= offset <= limit and distinct:
                hits.append(offset)

        tags[head] = tag
        slot_positions[head] = position16
        self.heads[row] = (head + 1) % SLOTS
        return hits

    # -----------------------------------------------------------------------
    # Window banks
    # -----------------------------------------------------------------------

    def lane_banks(self, position, offset):
        # Decide in 12-bit line arithmetic as the hardware does, and cross-check
        # against absolute lines so that a broken window rule raises here.
        writer12 = self.writer_line & LINE_MASK
        first_line = (((position - offset) & POSITION_MASK) >> 4)
        first_absolute = (position - offset) >> 4
        banks = []
        for step in range(2):
            line12 = (first_line + step) & LINE_MASK
            absolute = first_absolute + step
            unwritten = (line12 - writer12) % (LINE_MASK + 1) < BUFFER_LINES
            if unwritten != (absolute >= self.writer_line):
                raise ModelError(f"line {absolute} misclassified at position {position}")
            if unwritten:
                continue
            banks.append((line12 % BANKS, absolute))
        return banks

    def arbitrate(self, position, offsets):
        # Lines are classified against the writer line before this position's
        # own write, because that line is still read from the byte buffer.
        needs = [None if offset is None else self.lane_banks(position, offset)
                 for offset in offsets]
        busy = set()
        reads = []

        line12 = (position & POSITION_MASK) >> 4
        writer12 = self.writer_line & LINE_MASK
        lag = (line12 - writer12) % (LINE_MASK + 1)
        if lag > WRITER_URGENT_LAG:
            raise ModelError(f"line writer {lag} lines behind at position {position}")
        self.result.max_writer_lag = max(self.result.max_writer_lag, lag)

        # A writer that has fallen WRITER_URGENT_LAG lines behind takes its
        # bank from the repeat lane, which is then dropped.
        if needs[0] is not None:
            writer_bank = writer12 % BANKS
            if lag >= WRITER_URGENT_LAG and any(bank == writer_bank for bank, _ in needs[0]):
                offsets[0] = None
                needs[0] = None
                self.result.counters["DROPPED"] += 1
            else:
                busy.update(bank for bank, _ in needs[0])
                reads += needs[0]

        if lag > 0:
            bank = writer12 % BANKS
            if bank not in busy:
                busy.add(bank)
                self.bank_lines[bank][(self.writer_line // BANKS) % BANK_WORDS] = self.writer_line
                self.writer_line += 1

        for lane in range(1, self.lanes):
            banks = needs[lane]
            if banks is None:
                continue
            if any(bank in busy for bank, _ in banks):
                offsets[lane] = None
                self.result.counters["DROPPED"] += 1
                continue
            busy.update(bank for bank, _ in banks)
            reads += banks

        for bank, absolute in reads:
            stored = self.bank_lines[bank].get((absolute // BANKS) % BANK_WORDS)
            if stored != absolute:
                raise ModelError(f"bank {bank} holds line {stored}, not {absolute}, "
                                 f"at position {position}")

    # -----------------------------------------------------------------------
    # Emitter
    # -----------------------------------------------------------------------

    def match_record(self, repeats, literals, length, offset):
        if literals > 0:
            choices = (repeats[0], repeats[1], repeats[2])
        else:
            choices = (repeats[1], repeats[2], repeats[0] - 1)
        value = offset + 3
        for code, choice in enumerate(choices, start=1):
            if offset == choice:
                value = code
                break

        # The repeat offsets can hold one value twice, so the slot that moves to
        # the front follows from the code and never from a search by value.
        used = value - 1 if literals > 0 else value
        if value > 3 or used == 3:
            repeats[:] = [offset, repeats[0], repeats[1]]
        else:
            repeats[:] = [repeats[used]] + [repeats[slot] for slot in range(3) if slot != used]
        return literals | length << 16 | value << 32

    def literal_beat(self, packer, last):
        data = int.from_bytes(bytes(packer), "little")
        keep = (1 << len(packer)) - 1
        self.result.literal_beats.append((data, keep, int(last)))


def run_model(events, lanes=LANES):
    """Records, literal beats and counters for a list of Beat and Write events."""
    return SandperchModel(lanes).run(events)


# ===========================================================================
# Decoder and rule check
# ===========================================================================

def input_frames(events):
    """Frames of the input with the offset limit that applies to each."""
    frames = []
    current = None
    window_log = CONTROL_RESET
    for event in events:
        if isinstance(event, Write):
            if event.addr == CONTROL:
                window_log = event.data & 0xF
            continue
        if current is None:
            current = [bytearray(), window_log]
        kept = bin(event.keep + 1).count("1") == 1 and event.keep != 0
        if not kept or (event.keep != 0xFF and not event.last):
            raise CheckError("input beat with an illegal tkeep")
        current[0] += event.data.to_bytes(8, "little")[: event.keep.bit_length()]
        if event.last:
            frames.append((bytes(current[0]), current[1]))
            current = None
    if current is not None:
        raise CheckError("input ends inside a frame")
    return frames


def literal_blocks(literal_beats):
    blocks = []
    current = bytearray()
    for number, (data, keep, last) in enumerate(literal_beats):
        if keep & (keep + 1):
            raise CheckError(f"literal beat {number}: tkeep {keep:02x} is not a run from bit 0")
        if keep != 0xFF and not last:
            raise CheckError(f"literal beat {number}: short beat without tlast")
        count = keep.bit_length()
        if data >> (8 * count):
            raise CheckError(f"literal beat {number}: bytes not kept are not zero")
        current += data.to_bytes(8, "little")[:count]
        if last:
            blocks.append(bytes(current))
            current = bytearray()
    if current:
        raise CheckError("literal beats after the last lit_tlast")
    return blocks


def decode_and_check(events, records, literal_beats, counters=None):
    """Rebuild every frame from the outputs and hold the outputs to the stream rules.

    Raises CheckError on the first fault. Returns the decoded frames.
    """
    frames = input_frames(events)
    blocks = literal_blocks(literal_beats)
    decoded = []
    block_count = 0
    match_count = 0
    literal_total = 0

    output = bytearray()
    block_bytes = 0
    block_literals = None
    literal_index = 0
    offsets = [1, 4, 8]
    for number, record in enumerate(records):
        where = f"record {number} ({record:016x})"
        if record >> 50:
            raise CheckError(f"{where}: reserved bits set")
        literals = record & 0xFFFF
        length = record >> 16 & 0xFFFF
        value = record >> 32 & 0xFFFF
        block_end = bool(record & BLOCK_END)
        frame_end = bool(record & FRAME_END)
        if len(decoded) >= len(frames):
            raise CheckError(f"{where}: more frames than the input has")
        window = window_limit(frames[len(decoded)][1])

        if block_literals is None:
            if block_count >= len(blocks):
                raise CheckError(f"{where}: no lit_tlast beat left for this block")
            block_literals = blocks[block_count]
            literal_index = 0

        if literals > BLOCK_SIZE or length > BLOCK_SIZE:
            raise CheckError(f"{where}: length above {BLOCK_SIZE}")
        if literal_index + literals > len(block_literals):
            raise CheckError(f"{where}: takes more literals than the block sent")
        output += block_literals[literal_index : literal_index + literals]
        literal_index += literals
        literal_total += literals
        block_bytes += literals

        if length == 0:
            if value != 0 or not block_end:
                raise CheckError(f"{where}: end record without BLOCK_END or with an offset")
        else:
            if length < MIN_MATCH:
                raise CheckError(f"{where}: match shorter than {MIN_MATCH}")
            if value == 0:
                raise CheckError(f"{where}: offset value 0")
            if value > 3:
                offset = value - 3
                offsets = [offset, offsets[0], offsets[1]]
            else:
                slot = value - 1 if literals else value
                if slot == 3:
                    offset = offsets[0] - 1
                    offsets = [offset, offsets[0], offsets[1]]
                else:
                    offset = offsets[slot]
                    offsets.insert(0, offsets.pop(slot))
            history = min(len(output), HISTORY_MAX)
            if not 1 <= offset <= min(history, window):
                raise CheckError(f"{where}: offset {offset} outside the limit "
                                 f"{min(history, window)}")
            for _ in range(length):
                output.append(output[-offset])
            block_bytes += length
            match_count += 1

        if block_bytes > BLOCK_SIZE:
            raise CheckError(f"{where}: block longer than {BLOCK_SIZE}")
        if frame_end and not block_end:
            raise CheckError(f"{where}: FRAME_END without BLOCK_END")
        if not block_end:
            continue

        if literal_index != len(block_literals):
            raise CheckError(f"{where}: block ends with {len(block_literals) - literal_index} "
                             "literals unused")
        if block_bytes == 0 or (block_bytes != BLOCK_SIZE and not frame_end):
            raise CheckError(f"{where}: block of {block_bytes} bytes")
        block_count += 1
        block_bytes = 0
        block_literals = None
        if frame_end:
            expected = frames[len(decoded)][0]
            if bytes(output) != expected:
                first = next((i for i, (a, b) in enumerate(zip(output, expected)) if a != b),
                             min(len(output), len(expected)))
                raise CheckError(f"frame {len(decoded)}: decoded {len(output)} bytes against "
                                 f"{len(expected)}, first difference at byte {first}")
            decoded.append(bytes(output))
            output = bytearray()
            offsets = [1, 4, 8]

    if block_literals is not None or output:
        raise CheckError("records end inside a block")
    if len(decoded) != len(frames):
        raise CheckError(f"{len(decoded)} frames decoded against {len(frames)} sent")
    if block_count != len(blocks):
        raise CheckError(f"{block_count} blocks against {len(blocks)} lit_tlast beats")

    if counters is not None:
        expected = {
            "POSITIONS": sum(len(frame) for frame, _ in frames),
            "LITERALS": literal_total,
            "MATCHES": match_count,
            "FRAMES": len(frames),
        }
        for name, value in expected.items():
            if counters[name] != value:
                raise CheckError(f"counter {name} is {counters[name]}, the outputs give {value}")
    return decoded
