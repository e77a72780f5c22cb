# Zapateado-ZCE reference model

from collections import deque
from dataclasses import dataclass, field
from enum import IntEnum
from typing import Callable, NamedTuple, Optional

# Sizes
NUM_BANKS = 16
NUM_SLOTS = NUM_BANKS
NUM_ZONES = 256
DATA_BEATS = 256
BLOCK_BEATS = 257
PROTECTION_INDEX = 256
BLOCK_BYTES = 4096
COMPLETION_DEPTH = 64
ZONE_SHIFT = 20

# Field widths
BEAT_MASK = (1 << 128) - 1
WORD_MASK = 0xFFFF_FFFF
LBA_MASK = (1 << 60) - 1
ZONE_START_MASK = (1 << 40) - 1
POINTER_MASK = (1 << 21) - 1
COUNTER_MAX = WORD_MASK
AGE_UNIT = 256
AGE_MAX = 0xFFFF

ID_VALUE = 0x5A43_4501
CRC_POLYNOMIAL = 0x8BB7


class Status(IntEnum):
    SUCCESS = 0
    ZONE_NOT_VALID = 1
    ZONE_NOT_OPEN = 2
    OVER_CAPACITY = 3
    MALFORMED = 4


class ZoneState(IntEnum):
    CLOSED = 0
    OPEN = 1
    FULL = 2


class SlotState(IntEnum):
    FREE = 0
    WAITING = 1
    COMPLETE = 2
    DRAINING = 3


class Irq(IntEnum):
    COMPLETION = 0
    STRAY = 1
    APPEND_FORMAT = 2
    GUARD = 3
    READ_ERROR = 4


class Response(IntEnum):
    OKAY = 0
    SLVERR = 2


class Register(IntEnum):
    ID = 0x000
    STATUS = 0x004
    IRQ_STATUS = 0x008
    IRQ_ENABLE = 0x00C
    STRAY_BEATS = 0x010
    FORMAT_ERRORS = 0x014
    GUARD_ERRORS = 0x018
    ZONE_INDEX = 0x020
    ZONE_START_LO = 0x024
    ZONE_START_HI = 0x028
    ZONE_CAPACITY = 0x02C
    ZONE_WP = 0x030
    ZONE_STATE = 0x034
    ZONE_COMMAND = 0x038
    CPL_COUNT = 0x040
    CPL_HEAD = 0x044
    CPL_LBA_LO = 0x048
    CPL_LBA_HI = 0x04C
    CPL_POP = 0x050
    SLOT_STATUS = 0x080


ZONE_COMMAND_WRITE = 1
ZONE_COMMAND_READ = 2
IRQ_ALL = 0x1F
IRQ_CLEARABLE = IRQ_ALL & ~(1 << Irq.COMPLETION)


class ModelError(Exception):
    """An event that the design refuses or never produces."""


# CRC-16 T10-DIF

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = (crc << 1) ^ CRC_POLYNOMIAL if crc & 0x8000 else crc << 1
        table.append(crc & 0xFFFF)
    return table


CRC_TABLE = _crc_table()


def crc16_t10dif(data: bytes, crc: int = 0) -> int:
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
    return crc


# Beat encoding

def beat_to_bytes(beat: int) -> bytes:
    return beat.to_bytes(16, "little")


def bytes_to_beats(data: bytes) -> list:
    return [int.from_bytes(data[offset:offset + 16], "little") for offset in range(0, len(data), 16)]


def descriptor_header(tag: int, zone: int) -> int:
    return (tag & 0xFFFF) | (zone & 0xFF) << 16


def descriptor_range(source_lba: int, count: int) -> int:
    return (source_lba & LBA_MASK) | (count & 0xFFFF) << 64


def append_header(tag: int, zone: int, count: int) -> int:
    return (tag & 0xFFFF) | (zone & 0xFF) << 16 | (count & 0xFFFF) << 24


def protection_beat(guard: int, application_tag: int, reference_tag: int = 0) -> int:
    return (guard & 0xFFFF) | (application_tag & 0xFFFF) << 16 | (reference_tag & WORD_MASK) << 32


def block_beats(data: bytes, application_tag: int = 0, guard: Optional[int] = None) -> list:
    """Return the 257 beats of one block, with its true guard unless one is given."""
    if len(data) != BLOCK_BYTES:
        raise ValueError("a block holds 4096 bytes")
    if guard is None:
        guard = crc16_t10dif(data)
    return bytes_to_beats(data) + [protection_beat(guard, application_tag)]


def staging_location(slot: int, index: int) -> tuple:
    """Return (bank, address) of data beat `index` of `slot`."""
    if not 0 <= index < DATA_BEATS:
        raise ValueError("the protection beat is kept in the slot table")
    return (slot + index) % NUM_BANKS, index


# Zone table

@dataclass
class ZoneEntry:
    start: Optional[int] = None
    capacity: Optional[int] = None
    write_pointer: Optional[int] = None
    state: Optional[int] = None
    valid: bool = False

    def lba(self, write_pointer: int) -> int:
        return self.start << ZONE_SHIFT | write_pointer


class ZoneTable:
    def __init__(self):
        self.entries = [ZoneEntry() for _ in range(NUM_ZONES)]

    def write(self, zone: int, start: int, capacity: int, write_pointer: int, state: int):
        self.entries[zone] = ZoneEntry(start & ZONE_START_MASK, capacity & POINTER_MASK,
                                       write_pointer & POINTER_MASK, state & 0x3, True)

    def read(self, zone: int) -> ZoneEntry:
        entry = self.entries[zone]
        return ZoneEntry(entry.start, entry.capacity, entry.write_pointer, entry.state, entry.valid)

    def check(self, zone: int, count: int) -> Status:
        entry = self.entries[zone]
        if not entry.valid:
            return Status.ZONE_NOT_VALID
        if entry.state != ZoneState.OPEN:
            return Status.ZONE_NOT_OPEN
        if entry.write_pointer + count > entry.capacity:
            return Status.OVER_CAPACITY
        return Status.SUCCESS

    def reserve(self, zone: int, count: int) -> tuple:
        """Return (status, first write pointer or None)."""
        status = self.check(zone, count)
        if status != Status.SUCCESS:
            return status, None

        entry = self.entries[zone]
        first = entry.write_pointer
        entry.write_pointer += count
        if entry.write_pointer == entry.capacity:
            entry.state = ZoneState.FULL
        return Status.SUCCESS, first

    def clear_valid(self):
        for entry in self.entries:
            entry.valid = False


def reserve_extents(table: ZoneTable, zone: int, counts: list) -> list:
    """Reserve the extents of one command in order, with the abort rule."""
    results = []
    aborted = None
    for count in counts:
        if aborted is not None:
            results.append((aborted, None))
            continue

        if count == 0:
            status, first = Status.MALFORMED, None
        else:
            status, first = table.reserve(zone, count)
        if status != Status.SUCCESS:
            aborted = status
        results.append((status, first))
    return results


# Completion records

@dataclass(frozen=True)
class CompletionRecord:
    tag: int
    status: int
    lba: int
    sequence: int


class CompletionQueue:
    def __init__(self):
        self.records = deque()
        self.reserved = 0
        self.sequence = 0

    def has_place(self) -> bool:
        return len(self.records) + self.reserved < COMPLETION_DEPTH

    def reserve_place(self):
        if not self.has_place():
            raise ModelError("a header is refused while the completion queue has no place for its record")
        self.reserved += 1

    def write(self, tag: int, status: int, lba: int) -> CompletionRecord:
        if self.reserved == 0:
            raise ModelError("a record is written without a reserved place")
        self.reserved -= 1
        record = CompletionRecord(tag & 0xFFFF, int(status), lba & LBA_MASK, self.sequence)
        self.records.append(record)
        self.sequence = (self.sequence + 1) % 256
        return record

    def head(self) -> Optional[CompletionRecord]:
        return self.records[0] if self.records else None

    def pop(self, sequence: int) -> bool:
        if self.records and self.records[0].sequence == sequence & 0xFF:
            self.records.popleft()
            return True
        return False


# Blocks and drain output

class BlockState(IntEnum):
    UNSLOTTED = 0
    WAITING = 1
    COMPLETE = 2
    DRAINING = 3
    DONE = 4


@dataclass
class Block:
    order: int
    zone: int
    write_pointer: int
    lba: int
    source_lba: Optional[int]
    state: BlockState = BlockState.UNSLOTTED
    slot: Optional[int] = None
    allocation: Optional[int] = None
    beats: list = field(default_factory=lambda: [None] * BLOCK_BEATS)
    beats_taken: int = 0
    read_error: bool = False
    truncated: bool = False

    @property
    def is_copy(self) -> bool:
        return self.source_lba is not None

    def guard_mismatch(self) -> Optional[bool]:
        """True or False, or None where the data are undefined."""
        if self.truncated:
            return None

        # A lost beat of a copy block leaves stale data in its place, which the guard catches.
        if any(beat is None for beat in self.beats):
            return True

        data = b"".join(beat_to_bytes(beat) for beat in self.beats[:DATA_BEATS])
        return crc16_t10dif(data) != self.beats[PROTECTION_INDEX] & 0xFFFF

    def error(self) -> bool:
        return self.read_error or self.truncated or bool(self.guard_mismatch())


class DrainBeat(NamedTuple):
    data: int
    known: int
    last: bool
    user: int


def drain_packet(block: Block) -> list:
    """Return the 257 beats that carry `block` on a drain port."""
    packet = []
    for index in range(DATA_BEATS):
        value = block.beats[index]
        if value is None:
            packet.append(DrainBeat(0, 0, False, block.zone))
        else:
            packet.append(DrainBeat(value, BEAT_MASK, False, block.zone))

    # Protection beat
    reference_tag = block.lba & WORD_MASK
    stored = block.beats[PROTECTION_INDEX]
    data = reference_tag << 32
    known = BEAT_MASK
    if stored is None:
        known &= ~WORD_MASK
    else:
        data |= stored & WORD_MASK
    user = block.zone | int(block.error()) << 8
    packet.append(DrainBeat(data, known, True, user))
    return packet


class ReadRequest(NamedTuple):
    slot: int
    source_lba: int

    @property
    def data(self) -> int:
        return self.slot << 60 | self.source_lba


class RegisterRead(NamedTuple):
    data: int
    response: Response
    known: int


def lowest_free_slot(free_slots: list) -> int:
    return free_slots[0]


# Engine

class ZoneCopyEngine:
    """Block-level model of zce_top. It follows transfers in the order in which they happen, not cycle by cycle."""

    def __init__(self, slot_policy: Callable = lowest_free_slot):
        self.slot_policy = slot_policy
        self.zone_table = ZoneTable()
        self.core_in_reset = False
        self.lite_in_reset = False
        self._clear_core()

    def _clear_core(self):
        self.zone_table.clear_valid()
        self.completions = CompletionQueue()
        self.slots = [None] * NUM_SLOTS
        self.slot_cycles = [0] * NUM_SLOTS
        self.copy_queue = deque()
        self.zone_blocks = {}
        self.drains = [None, None]
        self.block_count = 0
        self.allocation_count = 0

        # Stream parsers
        self.descriptor_state = "header"
        self.descriptor_tag = 0
        self.descriptor_zone = 0
        self.descriptor_ranges = []
        self.append_state = "header"
        self.append_blocks = []
        self.append_block_index = 0
        self.append_beat_index = 0
        self.append_backlog = deque()

        # Registers
        self.irq_status = 0
        self.irq_enable = 0
        self.stray_beats = 0
        self.format_errors = 0
        self.guard_errors = 0
        self.guard_count_known = True
        self.guard_irq_known = True
        self.zone_registers = {name: 0 for name in (Register.ZONE_INDEX, Register.ZONE_START_LO,
                                                    Register.ZONE_START_HI, Register.ZONE_CAPACITY,
                                                    Register.ZONE_WP, Register.ZONE_STATE)}
        self.zone_known = {name: WORD_MASK for name in self.zone_registers}

    # Resets

    def assert_core_reset(self):
        self.core_in_reset = True
        self._clear_core()

    def release_core_reset(self):
        self.core_in_reset = False

    def core_reset(self):
        self.assert_core_reset()
        self.release_core_reset()

    def assert_lite_reset(self):
        self.lite_in_reset = True

    def release_lite_reset(self):
        self.lite_in_reset = False

    def _require_core(self, port: str):
        if self.core_in_reset:
            raise ModelError(f"{port} accepts nothing during a core reset")

    # Slot allocation

    def _grant_blocks(self, zone: int, first: int, count: int, source_lba: Optional[int]) -> list:
        entry = self.zone_table.entries[zone]
        blocks = []
        for offset in range(count):
            source = None if source_lba is None else (source_lba + offset) & LBA_MASK
            block = Block(self.block_count, zone, first + offset, entry.lba(first + offset), source)
            self.block_count += 1
            blocks.append(block)
        self.zone_blocks.setdefault(zone, deque()).extend(blocks)
        return blocks

    def _older_blocks_have_slots(self, block: Block) -> bool:
        for older in self.zone_blocks[block.zone]:
            if older is block:
                return True
            if older.state == BlockState.UNSLOTTED:
                return False
        raise ModelError("block is not pending in its zone")

    def free_slots(self) -> list:
        return [slot for slot in range(NUM_SLOTS) if self.slots[slot] is None]

    def _can_give_slot(self, block: Block) -> bool:
        return bool(self.free_slots()) and self._older_blocks_have_slots(block)

    def _give_slot(self, block: Block, slot: Optional[int]):
        if not self._older_blocks_have_slots(block):
            raise ModelError(f"block {block.write_pointer} of zone {block.zone} waits for an older block of its zone")
        free = self.free_slots()
        if not free:
            raise ModelError("no slot is free")
        if slot is None:
            slot = self.slot_policy(free)
        elif slot not in free:
            raise ModelError(f"slot {slot} is not free")

        self.slots[slot] = block
        self.slot_cycles[slot] = 0
        block.slot = slot
        block.allocation = self.allocation_count
        self.allocation_count += 1
        block.state = BlockState.WAITING

    # Copy descriptors

    def descriptor_ready(self) -> bool:
        if self.core_in_reset:
            return False
        return self.descriptor_state != "header" or self.completions.has_place()

    def descriptor_beat(self, data: int, last: bool = False):
        self._require_core("desc_")
        if self.descriptor_state == "header":
            self.completions.reserve_place()
            tag = data & 0xFFFF
            if last:
                self.completions.write(tag, Status.MALFORMED, 0)
                return
            self.descriptor_tag = tag
            self.descriptor_zone = data >> 16 & 0xFF
            self.descriptor_ranges = []
            self.descriptor_state = "ranges"
            return

        self.descriptor_ranges.append((data & LBA_MASK, data >> 64 & 0xFFFF))
        if last:
            self._reserve_copy()
            self.descriptor_state = "header"

    def descriptor_packet(self, tag: int, zone: int, ranges: list):
        beats = [descriptor_header(tag, zone)] + [descriptor_range(source, count) for source, count in ranges]
        for index, beat in enumerate(beats):
            self.descriptor_beat(beat, index == len(beats) - 1)

    def _reserve_copy(self):
        zone = self.descriptor_zone
        counts = [count for _, count in self.descriptor_ranges]
        results = reserve_extents(self.zone_table, zone, counts)

        # Queue granted blocks
        status = Status.SUCCESS
        for (source, count), (result, first) in zip(self.descriptor_ranges, results):
            if result == Status.SUCCESS:
                self.copy_queue.extend(self._grant_blocks(zone, first, count, source))
            elif status == Status.SUCCESS:
                status = result

        # Write the record
        first_result, first_pointer = results[0]
        lba = 0
        if first_result == Status.SUCCESS:
            lba = self.zone_table.entries[zone].lba(first_pointer)
        self.completions.write(self.descriptor_tag, status, lba)

    # Read requests and returns

    def read_request_ready(self) -> bool:
        if self.core_in_reset or not self.copy_queue:
            return False
        return self._can_give_slot(self.copy_queue[0])

    def issue_read_request(self, slot: Optional[int] = None) -> ReadRequest:
        self._require_core("rdreq_")
        if not self.copy_queue:
            raise ModelError("no copy block waits for a slot")
        block = self.copy_queue[0]
        self._give_slot(block, slot)
        self.copy_queue.popleft()
        self._fill_backlog()
        return ReadRequest(block.slot, block.source_lba)

    def return_beat(self, slot: int, index: int, data: int, error: bool = False) -> bool:
        """Take one read-return beat and report whether it was stored."""
        self._require_core("rtn")
        if error:
            self.irq_status |= 1 << Irq.READ_ERROR

        block = self.slots[slot % NUM_SLOTS]
        waiting = block is not None and block.is_copy and block.state == BlockState.WAITING
        if not waiting or index > PROTECTION_INDEX:
            self.stray_beats = min(self.stray_beats + 1, COUNTER_MAX)
            self.irq_status |= 1 << Irq.STRAY
            return False

        block.beats[index] = data & BEAT_MASK
        block.beats_taken += 1
        block.read_error |= error
        if block.beats_taken == BLOCK_BEATS:
            block.state = BlockState.COMPLETE
        return True

    # Appends

    def append_ready(self) -> bool:
        if self.core_in_reset or self.append_backlog:
            return False
        if self.append_state == "header":
            return self.completions.has_place()
        if self.append_state == "data" and self.append_beat_index == 0:
            return self._can_give_slot(self.append_blocks[self.append_block_index])
        return True

    def append_beat(self, data: int, last: bool = False, slot: Optional[int] = None):
        self._require_core("app_")
        if self.append_backlog:
            raise ModelError("the intake still gives slots to the blocks of a cut packet")

        if self.append_state == "header":
            self._append_header(data, last)
            return

        if self.append_state == "discard":
            if last:
                self.append_state = "header"
            return

        # Store a data or protection beat
        block = self.append_blocks[self.append_block_index]
        index = self.append_beat_index
        if index == 0:
            self._give_slot(block, slot)
        block.beats[index] = data & BEAT_MASK
        block.beats_taken += 1
        final_block = self.append_block_index == len(self.append_blocks) - 1
        final_beat = final_block and index == PROTECTION_INDEX
        if index == PROTECTION_INDEX:
            block.state = BlockState.COMPLETE

        # Check the packet end
        if last and not final_beat:
            self._format_error()
            self._cut_append()
            return
        if final_beat:
            self.append_state = "header"
            if not last:
                self._format_error()
                self.append_state = "discard"
            return

        self.append_beat_index += 1
        if self.append_beat_index == BLOCK_BEATS:
            self.append_beat_index = 0
            self.append_block_index += 1

    def append_packet(self, tag: int, zone: int, blocks: list):
        """Send a header and each block's 257 beats, with app_tlast on the last beat."""
        beats = [append_header(tag, zone, len(blocks))]
        for block in blocks:
            beats.extend(block)
        for index, beat in enumerate(beats):
            self.append_beat(beat, index == len(beats) - 1)

    def _append_header(self, data: int, last: bool):
        self.completions.reserve_place()
        tag = data & 0xFFFF
        zone = data >> 16 & 0xFF
        count = data >> 24 & 0xFFFF

        if last or count == 0:
            self.completions.write(tag, Status.MALFORMED, 0)
            self.append_state = "header" if last else "discard"
            return

        status, first = reserve_extents(self.zone_table, zone, [count])[0]
        if status != Status.SUCCESS:
            self.completions.write(tag, status, 0)
            self.append_state = "discard"
            return

        self.append_blocks = self._grant_blocks(zone, first, count, None)
        self.completions.write(tag, Status.SUCCESS, self.append_blocks[0].lba)
        self.append_block_index = 0
        self.append_beat_index = 0
        self.append_state = "data"

    def _format_error(self):
        self.format_errors = min(self.format_errors + 1, COUNTER_MAX)
        self.irq_status |= 1 << Irq.APPEND_FORMAT

    def _cut_append(self):
        current = self.append_blocks[self.append_block_index]
        current.truncated = True
        current.state = BlockState.COMPLETE
        for block in self.append_blocks[self.append_block_index + 1:]:
            block.truncated = True
            self.append_backlog.append(block)
        self.append_state = "header"
        self._fill_backlog()

    def _fill_backlog(self):
        while self.append_backlog and self._can_give_slot(self.append_backlog[0]):
            block = self.append_backlog.popleft()
            self._give_slot(block, None)
            block.state = BlockState.COMPLETE

    # Drains

    def eligible_blocks(self) -> list:
        eligible = []
        for blocks in self.zone_blocks.values():
            for block in blocks:
                if block.state == BlockState.COMPLETE:
                    eligible.append(block)
                if block.state != BlockState.DRAINING:
                    break
        return sorted(eligible, key=lambda block: block.allocation)

    def start_drain(self, port: Optional[int] = None, slot: Optional[int] = None) -> list:
        """Start the next block on a drain port and return its expected beats."""
        self._require_core("drain")
        if port is None:
            port = 0 if self.drains[0] is None else 1
        if self.drains[port] is not None:
            raise ModelError(f"drain {port} is busy")

        eligible = self.eligible_blocks()
        if slot is None:
            if not eligible:
                raise ModelError("no block is eligible")
            block = eligible[0]
        else:
            block = self.slots[slot]
            if block not in eligible:
                raise ModelError(f"slot {slot} is not eligible")

        block.state = BlockState.DRAINING
        self.drains[port] = block
        return drain_packet(block)

    def finish_drain(self, port: int) -> Block:
        """Send the tlast beat of the block on `port` and free its slot."""
        self._require_core("drain")
        block = self.drains[port]
        if block is None:
            raise ModelError(f"drain {port} is idle")
        pending = self.zone_blocks[block.zone]
        if pending[0] is not block:
            raise ModelError(f"tlast of zone {block.zone} block {block.write_pointer} comes before an older block")

        pending.popleft()
        self.slots[block.slot] = None
        self.drains[port] = None
        block.state = BlockState.DONE

        # Count guard errors
        mismatch = block.guard_mismatch()
        if mismatch is None:
            self.guard_count_known = False
            self.guard_irq_known = False
        elif mismatch:
            self.guard_errors = min(self.guard_errors + 1, COUNTER_MAX)
            self.irq_status |= 1 << Irq.GUARD

        self._fill_backlog()
        return block

    def advance(self, cycles: int):
        for slot in range(NUM_SLOTS):
            if self.slots[slot] is not None:
                self.slot_cycles[slot] += cycles

    # Interrupt

    def irq_status_value(self) -> int:
        value = self.irq_status
        if self.completions.records:
            value |= 1 << Irq.COMPLETION
        return value

    def irq(self) -> Optional[bool]:
        """Return the irq output, or None when it rests on an undefined guard result."""
        if self.lite_in_reset:
            return False
        active = self.irq_status_value() & self.irq_enable
        if active & ~(1 << Irq.GUARD):
            return True
        if not self.guard_irq_known and self.irq_enable & 1 << Irq.GUARD:
            return None
        return bool(active)

    # Registers

    def read_register(self, offset: int) -> RegisterRead:
        if self.lite_in_reset:
            raise ModelError("the AXI4-Lite port is closed during its reset")
        if self.core_in_reset:
            if offset == Register.ID:
                return RegisterRead(ID_VALUE, Response.OKAY, WORD_MASK)
            return RegisterRead(0, Response.SLVERR, WORD_MASK)

        value, known = self._register_value(offset)
        return RegisterRead(value, Response.OKAY, known)

    def _register_value(self, offset: int) -> tuple:
        head = self.completions.head()

        if Register.SLOT_STATUS <= offset < Register.SLOT_STATUS + 4 * NUM_SLOTS and offset % 4 == 0:
            return self._slot_status((offset - Register.SLOT_STATUS) // 4)

        if offset == Register.ID:
            return ID_VALUE, WORD_MASK
        if offset == Register.STATUS:
            return len(self.free_slots()) | len(self.completions.records) << 8, WORD_MASK
        if offset == Register.IRQ_STATUS:
            known = WORD_MASK if self.guard_irq_known else WORD_MASK & ~(1 << Irq.GUARD)
            return self.irq_status_value(), known
        if offset == Register.IRQ_ENABLE:
            return self.irq_enable, WORD_MASK
        if offset == Register.STRAY_BEATS:
            return self.stray_beats, WORD_MASK
        if offset == Register.FORMAT_ERRORS:
            return self.format_errors, WORD_MASK
        if offset == Register.GUARD_ERRORS:
            return self.guard_errors, WORD_MASK if self.guard_count_known else 0
        if offset in self.zone_registers:
            return self.zone_registers[offset], self.zone_known[offset]
        if offset == Register.CPL_COUNT:
            return len(self.completions.records), WORD_MASK
        if offset == Register.CPL_HEAD:
            if head is None:
                return 0, 0
            return head.tag | head.status << 16 | head.sequence << 24, WORD_MASK
        if offset == Register.CPL_LBA_LO:
            if head is None:
                return 0, 0
            return head.lba & WORD_MASK, WORD_MASK
        if offset == Register.CPL_LBA_HI:
            if head is None:
                return 0, 0
            return head.lba >> 32, WORD_MASK
        return 0, WORD_MASK

    def _slot_status(self, slot: int) -> tuple:
        block = self.slots[slot]
        if block is None:
            return SlotState.FREE, 0x3
        state = {
            BlockState.WAITING: SlotState.WAITING,
            BlockState.COMPLETE: SlotState.COMPLETE,
            BlockState.DRAINING: SlotState.DRAINING,
        }[block.state]
        age = min(self.slot_cycles[slot] // AGE_UNIT, AGE_MAX)
        return state | block.zone << 8 | age << 16, WORD_MASK

    def write_register(self, offset: int, value: int) -> Response:
        if self.lite_in_reset:
            raise ModelError("the AXI4-Lite port is closed during its reset")
        if self.core_in_reset:
            return Response.SLVERR
        value &= WORD_MASK

        if offset == Register.IRQ_STATUS:
            self.irq_status &= ~(value & IRQ_CLEARABLE)
            if value & 1 << Irq.GUARD:
                self.guard_irq_known = True
        elif offset == Register.IRQ_ENABLE:
            self.irq_enable = value & IRQ_ALL
        elif offset == Register.STRAY_BEATS:
            self.stray_beats = 0
        elif offset == Register.FORMAT_ERRORS:
            self.format_errors = 0
        elif offset == Register.GUARD_ERRORS:
            self.guard_errors = 0
            self.guard_count_known = True
        elif offset in self.zone_registers:
            self._write_zone_register(offset, value)
        elif offset == Register.ZONE_COMMAND:
            self._zone_command(value)
        elif offset == Register.CPL_POP:
            self.completions.pop(value & 0xFF)
        return Response.OKAY

    def _write_zone_register(self, offset: int, value: int):
        masks = {
            Register.ZONE_INDEX: 0xFF,
            Register.ZONE_START_LO: WORD_MASK,
            Register.ZONE_START_HI: 0xFF,
            Register.ZONE_CAPACITY: POINTER_MASK,
            Register.ZONE_WP: POINTER_MASK,
            Register.ZONE_STATE: 0x3,
        }
        if offset == Register.ZONE_STATE:
            self.zone_registers[offset] = self.zone_registers[offset] & 0x100 | value & 0x3
            self.zone_known[offset] |= 0x3
        else:
            self.zone_registers[offset] = value & masks[offset]
            self.zone_known[offset] = WORD_MASK

    def _zone_command(self, command: int):
        registers = self.zone_registers
        zone = registers[Register.ZONE_INDEX]

        if command == ZONE_COMMAND_WRITE:
            start = registers[Register.ZONE_START_HI] << 32 | registers[Register.ZONE_START_LO]
            self.zone_table.write(zone, start, registers[Register.ZONE_CAPACITY],
                                  registers[Register.ZONE_WP], registers[Register.ZONE_STATE] & 0x3)
            return

        if command != ZONE_COMMAND_READ:
            return

        # Load the entry into the zone registers
        entry = self.zone_table.read(zone)
        fields = {
            Register.ZONE_START_LO: None if entry.start is None else entry.start & WORD_MASK,
            Register.ZONE_START_HI: None if entry.start is None else entry.start >> 32,
            Register.ZONE_CAPACITY: entry.capacity,
            Register.ZONE_WP: entry.write_pointer,
        }
        for offset, value in fields.items():
            registers[offset] = 0 if value is None else value
            self.zone_known[offset] = 0 if value is None else WORD_MASK
        state = 0 if entry.state is None else entry.state
        registers[Register.ZONE_STATE] = state | int(entry.valid) << 8
        self.zone_known[Register.ZONE_STATE] = WORD_MASK if entry.state is not None else WORD_MASK & ~0x3

    # Zone access over the register port

    def write_zone(self, zone: int, start: int, capacity: int, write_pointer: int,
                   state: int = ZoneState.OPEN) -> None:
        """Load one zone entry over the register port."""
        self.write_register(Register.ZONE_INDEX, zone)
        self.write_register(Register.ZONE_START_LO, start & WORD_MASK)
        self.write_register(Register.ZONE_START_HI, start >> 32)
        self.write_register(Register.ZONE_CAPACITY, capacity)
        self.write_register(Register.ZONE_WP, write_pointer)
        self.write_register(Register.ZONE_STATE, state)
        self.write_register(Register.ZONE_COMMAND, ZONE_COMMAND_WRITE)

    def read_zone(self, zone: int) -> dict:
        """Read one zone entry over the register port."""
        self.write_register(Register.ZONE_INDEX, zone)
        self.write_register(Register.ZONE_COMMAND, ZONE_COMMAND_READ)
        state = self.read_register(Register.ZONE_STATE).data
        return {
            "start": self.read_register(Register.ZONE_START_HI).data << 32
            | self.read_register(Register.ZONE_START_LO).data,
            "capacity": self.read_register(Register.ZONE_CAPACITY).data,
            "write_pointer": self.read_register(Register.ZONE_WP).data,
            "state": state & 0x3,
            "valid": bool(state >> 8 & 1),
        }
