# Reference model tests

import random
import sys
import unittest

from zce_model import (
    BLOCK_BEATS, COMPLETION_DEPTH, DATA_BEATS, ID_VALUE, NUM_BANKS, NUM_SLOTS, WORD_MASK,
    Irq, ModelError, Register, Response, SlotState, Status, ZoneCopyEngine, ZoneState,
    ZoneTable, append_header, block_beats, crc16_t10dif, descriptor_header, descriptor_range,
    reserve_extents, staging_location,
)

ZONE_START = 0x12_3456_789A


def say(text):
    print(f"    {text}", file=sys.stderr, flush=True)


def block_data(seed):
    return random.Random(seed).randbytes(4096)


def open_engine(zones=(3,), capacity=1 << 20, write_pointer=0):
    engine = ZoneCopyEngine()
    for zone in zones:
        engine.write_zone(zone, ZONE_START + zone, capacity, write_pointer)
    return engine


def return_block(engine, slot, beats, order=None, error_index=None):
    indexes = list(range(BLOCK_BEATS)) if order is None else order
    for index in indexes:
        stored = engine.return_beat(slot, index, beats[index], error=index == error_index)
        if not stored:
            raise AssertionError(f"beat {index} of slot {slot} was dropped")


def drained_data(packet):
    return b"".join(beat.data.to_bytes(16, "little") for beat in packet[:DATA_BEATS])


class CrcTests(unittest.TestCase):
    def test_check_value(self):
        """CRC-16 T10-DIF check value"""
        value = crc16_t10dif(b"123456789")
        say(f"crc of '123456789' is 0x{value:04X}")
        self.assertEqual(value, 0xD0DB)

    def test_zero_block(self):
        """CRC of a zero block is zero with initial value 0"""
        self.assertEqual(crc16_t10dif(bytes(4096)), 0)

    def test_continuation(self):
        """CRC can be carried across beats"""
        data = block_data(1)
        crc = 0
        for offset in range(0, 4096, 16):
            crc = crc16_t10dif(data[offset:offset + 16], crc)
        self.assertEqual(crc, crc16_t10dif(data))

    def test_beat_byte_order(self):
        """byte k of a beat is tdata[8k+7:8k]"""
        data = bytes(range(16)) * 256
        beats = block_beats(data)
        self.assertEqual(beats[0] & 0xFF, 0x00)
        self.assertEqual(beats[0] >> 8 & 0xFF, 0x01)
        self.assertEqual(beats[0] >> 120, 0x0F)
        self.assertEqual(len(beats), BLOCK_BEATS)


class StagingTests(unittest.TestCase):
    def test_interleave(self):
        """beat i of slot s lies in bank (s + i) mod NUM_BANKS at address i"""
        for slot in range(NUM_SLOTS):
            self.assertEqual(staging_location(slot, 0), (slot, 0))
            banks = [staging_location(slot, index)[0] for index in range(DATA_BEATS)]
            self.assertEqual(banks.count(slot), DATA_BEATS // NUM_BANKS)

        # One address holds one beat of every slot
        for index in (0, 17, 255):
            banks = {staging_location(slot, index)[0] for slot in range(NUM_SLOTS)}
            self.assertEqual(len(banks), NUM_BANKS)

    def test_protection_beat_not_staged(self):
        """the protection beat has no bank"""
        with self.assertRaises(ValueError):
            staging_location(0, 256)


class ReservationTests(unittest.TestCase):
    def setUp(self):
        self.table = ZoneTable()
        self.table.write(5, ZONE_START, 1000, 990, ZoneState.OPEN)

    def test_abort_rule(self):
        """capacity 1000, wp 990, extents 5, 8, 3: one grant then two rejections"""
        results = reserve_extents(self.table, 5, [5, 8, 3])
        for count, (status, first) in zip([5, 8, 3], results):
            say(f"extent of {count}: status {int(status)}, first {first}")
        self.assertEqual(results, [(Status.SUCCESS, 990), (Status.OVER_CAPACITY, None),
                                   (Status.OVER_CAPACITY, None)])
        self.assertEqual(self.table.entries[5].write_pointer, 995)

    def test_zero_count_aborts(self):
        """a zero-count extent is rejected with status 4 and aborts the rest"""
        results = reserve_extents(self.table, 5, [2, 0, 1])
        self.assertEqual([status for status, _ in results],
                         [Status.SUCCESS, Status.MALFORMED, Status.MALFORMED])
        self.assertEqual(self.table.entries[5].write_pointer, 992)

    def test_not_valid(self):
        """a zone never written is rejected with status 1"""
        self.assertEqual(self.table.reserve(6, 1), (Status.ZONE_NOT_VALID, None))

    def test_not_open(self):
        """a closed zone is rejected with status 2"""
        self.table.write(7, ZONE_START, 100, 0, ZoneState.CLOSED)
        self.assertEqual(self.table.reserve(7, 1), (Status.ZONE_NOT_OPEN, None))

    def test_capacity_and_full(self):
        """an exact fit is granted and makes the zone full"""
        self.assertEqual(self.table.reserve(5, 11), (Status.OVER_CAPACITY, None))
        self.assertEqual(self.table.entries[5].write_pointer, 990)
        self.assertEqual(self.table.reserve(5, 10), (Status.SUCCESS, 990))
        self.assertEqual(self.table.entries[5].state, ZoneState.FULL)
        self.assertEqual(self.table.reserve(5, 1), (Status.ZONE_NOT_OPEN, None))

    def test_back_to_back(self):
        """grants into one zone follow each other"""
        firsts = [self.table.reserve(5, 1)[1] for _ in range(3)]
        self.assertEqual(firsts, [990, 991, 992])

    def test_valid_cleared(self):
        """clearing the valid bits rejects every zone but keeps the entries"""
        self.table.clear_valid()
        self.assertEqual(self.table.reserve(5, 1)[0], Status.ZONE_NOT_VALID)
        self.assertEqual(self.table.entries[5].write_pointer, 990)


class CopyTests(unittest.TestCase):
    def setUp(self):
        self.engine = open_engine(zones=(3, 5))

    def test_copy_end_to_end(self):
        """a copy block is requested, returned out of order and drained"""
        engine = self.engine
        engine.descriptor_packet(0x1234, 3, [(0xABC_0000, 2)])

        # Read requests
        requests = [engine.issue_read_request() for _ in range(2)]
        self.assertEqual([request.source_lba for request in requests], [0xABC_0000, 0xABC_0001])
        self.assertEqual(requests[1].data, 1 << 60 | 0xABC_0001)
        say(f"read requests: {[hex(request.data) for request in requests]}")

        # Return beats out of order
        data = block_data(2)
        beats = block_beats(data, application_tag=0xBEEF)
        order = list(range(BLOCK_BEATS))
        random.Random(3).shuffle(order)
        return_block(engine, 0, beats, order)
        self.assertEqual(engine.read_register(Register.SLOT_STATUS).data & 0x3, SlotState.COMPLETE)

        # Drain
        packet = engine.start_drain()
        self.assertEqual(len(packet), BLOCK_BEATS)
        self.assertEqual(drained_data(packet), data)
        self.assertTrue(all(beat.user == 3 and not beat.last for beat in packet[:DATA_BEATS]))
        protection = packet[-1]
        lba = (ZONE_START + 3) << 20
        self.assertEqual(protection.data & 0xFFFF, crc16_t10dif(data))
        self.assertEqual(protection.data >> 16 & 0xFFFF, 0xBEEF)
        self.assertEqual(protection.data >> 32 & WORD_MASK, lba & WORD_MASK)
        self.assertEqual(protection.data >> 64, 0)
        self.assertEqual(protection.user, 3)
        self.assertTrue(protection.last)
        engine.finish_drain(0)
        self.assertEqual(engine.read_register(Register.SLOT_STATUS).data & 0x3, SlotState.FREE)

    def test_reference_tag_rewritten(self):
        """the returned reference tag is replaced by the destination LBA"""
        engine = self.engine
        engine.write_zone(5, ZONE_START, 100, 41)
        engine.descriptor_packet(1, 5, [(0, 1)])
        engine.issue_read_request()
        beats = block_beats(block_data(4))
        beats[-1] |= 0xDEAD_BEEF << 32
        return_block(engine, 0, beats)
        protection = engine.start_drain()[-1]
        self.assertEqual(protection.data >> 32 & WORD_MASK, (ZONE_START << 20 | 41) & WORD_MASK)

    def test_record_for_middle_rejection(self):
        """a copy with a rejected middle extent reports status 3 and drains its first extent"""
        engine = self.engine
        engine.write_zone(5, ZONE_START, 1000, 990)
        engine.descriptor_packet(9, 5, [(100, 5), (200, 8), (300, 3)])
        sources = [engine.issue_read_request().source_lba for _ in range(5)]
        self.assertEqual(sources, [100, 101, 102, 103, 104])
        self.assertFalse(engine.read_request_ready())
        head = engine.read_register(Register.CPL_HEAD).data
        self.assertEqual(head & 0xFFFF, 9)
        self.assertEqual(head >> 16 & 0xFF, Status.OVER_CAPACITY)
        self.assertEqual(engine.read_register(Register.CPL_LBA_LO).data, (ZONE_START << 20 | 990) & WORD_MASK)
        self.assertEqual(engine.read_zone(5)["write_pointer"], 995)
        say("copy 5, 8, 3 at wp 990: blocks 990 to 994, record status 3")

    def test_first_extent_rejected(self):
        """a copy whose first extent fails reports LBA 0"""
        engine = self.engine
        engine.write_zone(5, ZONE_START, 10, 8)
        engine.descriptor_packet(2, 5, [(0, 4), (10, 1)])
        self.assertEqual(engine.read_register(Register.CPL_HEAD).data >> 16 & 0xFF, Status.OVER_CAPACITY)
        self.assertEqual(engine.read_register(Register.CPL_LBA_LO).data, 0)
        self.assertFalse(engine.read_request_ready())

    def test_header_with_tlast(self):
        """a descriptor without ranges completes with status 4 and reserves nothing"""
        engine = self.engine
        engine.descriptor_beat(descriptor_header(7, 3), last=True)
        head = engine.read_register(Register.CPL_HEAD).data
        self.assertEqual(head & 0xFFFF, 7)
        self.assertEqual(head >> 16 & 0xFF, Status.MALFORMED)
        self.assertEqual(engine.read_zone(3)["write_pointer"], 0)

    def test_zero_count_range(self):
        """a zero-count range is rejected with status 4"""
        engine = self.engine
        engine.descriptor_packet(8, 3, [(0, 0), (5, 2)])
        self.assertEqual(engine.read_register(Register.CPL_HEAD).data >> 16 & 0xFF, Status.MALFORMED)
        self.assertEqual(engine.read_zone(3)["write_pointer"], 0)

    def test_ignored_bits(self):
        """bits outside the descriptor fields are ignored"""
        engine = self.engine
        engine.descriptor_beat(descriptor_header(1, 3) | 0xFF << 24 | 1 << 127)
        engine.descriptor_beat(descriptor_range(40, 1) | 0xF << 60 | 1 << 100, last=True)
        self.assertEqual(engine.issue_read_request().source_lba, 40)


class ReturnTests(unittest.TestCase):
    def setUp(self):
        self.engine = open_engine()
        self.engine.descriptor_packet(1, 3, [(0, 1)])
        self.engine.issue_read_request()
        self.data = block_data(5)
        self.beats = block_beats(self.data)

    def test_guard_mismatch(self):
        """a wrong guard sets the error bit, GUARD and GUARD_ERRORS"""
        engine = self.engine
        self.beats[-1] ^= 1
        return_block(engine, 0, self.beats)
        packet = engine.start_drain()
        self.assertEqual(packet[-1].user, 3 | 1 << 8)
        engine.finish_drain(0)
        self.assertEqual(engine.read_register(Register.GUARD_ERRORS).data, 1)
        self.assertTrue(engine.read_register(Register.IRQ_STATUS).data & 1 << Irq.GUARD)

    def test_read_error(self):
        """a beat with error marks its block and sets READ_ERROR"""
        engine = self.engine
        return_block(engine, 0, self.beats, error_index=17)
        packet = engine.start_drain()
        self.assertEqual(packet[-1].user >> 8, 1)
        self.assertEqual(drained_data(packet), self.data)
        self.assertTrue(engine.read_register(Register.IRQ_STATUS).data & 1 << Irq.READ_ERROR)

    def test_stray_beats(self):
        """beats for a free or complete slot, or an index past 256, are dropped and counted"""
        engine = self.engine
        self.assertFalse(engine.return_beat(4, 0, 0))
        self.assertFalse(engine.return_beat(0, 300, 0))
        return_block(engine, 0, self.beats)
        self.assertFalse(engine.return_beat(0, 0, 0))
        self.assertEqual(engine.read_register(Register.STRAY_BEATS).data, 3)
        self.assertTrue(engine.read_register(Register.IRQ_STATUS).data & 1 << Irq.STRAY)
        self.assertEqual(drained_data(engine.start_drain()), self.data)

    def test_duplicate_beat(self):
        """a duplicated beat in place of a missing one shows as a guard error"""
        engine = self.engine
        order = list(range(BLOCK_BEATS))
        order[9] = 8
        return_block(engine, 0, self.beats, order)
        packet = engine.start_drain()
        self.assertEqual(packet[9].known, 0)
        self.assertEqual(packet[-1].user >> 8, 1)

    def test_complete_after_257(self):
        """a slot is complete after exactly 257 beats"""
        engine = self.engine
        return_block(engine, 0, self.beats, list(range(256)))
        self.assertEqual(engine.eligible_blocks(), [])
        engine.return_beat(0, 256, self.beats[256])
        self.assertEqual(len(engine.eligible_blocks()), 1)


class AppendTests(unittest.TestCase):
    def setUp(self):
        self.engine = open_engine(zones=(3,), capacity=100, write_pointer=10)
        self.blocks = [block_beats(block_data(10 + index), application_tag=index) for index in range(3)]

    def test_append(self):
        """an append packet drains block by block with its own tags"""
        engine = self.engine
        engine.append_packet(0x55, 3, self.blocks)
        head = engine.read_register(Register.CPL_HEAD).data
        self.assertEqual(head & 0xFFFF, 0x55)
        self.assertEqual(head >> 16 & 0xFF, Status.SUCCESS)
        self.assertEqual(engine.read_register(Register.CPL_LBA_LO).data, (ZONE_START + 3 << 20 | 10) & WORD_MASK)

        for index in range(3):
            packet = engine.start_drain(0)
            self.assertEqual([beat.data for beat in packet[:DATA_BEATS]], self.blocks[index][:DATA_BEATS])
            self.assertEqual(packet[-1].data >> 16 & 0xFFFF, index)
            self.assertEqual(packet[-1].data >> 32, (ZONE_START + 3 << 20 | 10 + index) & WORD_MASK)
            self.assertEqual(packet[-1].user, 3)
            engine.finish_drain(0)
        self.assertEqual(engine.read_register(Register.FORMAT_ERRORS).data, 0)

    def test_slot_at_first_beat(self):
        """an append block takes its slot when its first beat arrives"""
        engine = self.engine
        engine.append_beat(append_header(1, 3, 2))
        self.assertEqual(len(engine.free_slots()), NUM_SLOTS)
        engine.append_beat(self.blocks[0][0])
        self.assertEqual(len(engine.free_slots()), NUM_SLOTS - 1)

    def test_rejected_append(self):
        """a rejected packet is discarded up to its tlast"""
        engine = self.engine
        engine.append_packet(2, 4, self.blocks[:1])
        self.assertEqual(engine.read_register(Register.CPL_HEAD).data >> 16 & 0xFF, Status.ZONE_NOT_VALID)
        self.assertEqual(len(engine.free_slots()), NUM_SLOTS)
        engine.append_packet(3, 3, self.blocks[:1])
        self.assertEqual(len(engine.eligible_blocks()), 1)

    def test_malformed_appends(self):
        """a zero count or a tlast on the header completes with status 4"""
        engine = self.engine
        engine.append_beat(append_header(4, 3, 0))
        engine.append_beat(1)
        engine.append_beat(2, last=True)
        engine.append_beat(append_header(5, 3, 1), last=True)
        statuses = []
        for _ in range(2):
            head = engine.read_register(Register.CPL_HEAD).data
            statuses.append(head >> 16 & 0xFF)
            engine.write_register(Register.CPL_POP, head >> 24)
        self.assertEqual(statuses, [Status.MALFORMED, Status.MALFORMED])
        self.assertEqual(engine.read_zone(3)["write_pointer"], 10)
        self.assertEqual(engine.read_register(Register.FORMAT_ERRORS).data, 0)

    def test_early_tlast(self):
        """an early tlast drains the cut block and every later block with the error flag"""
        engine = self.engine
        engine.append_beat(append_header(6, 3, 3))
        for beat in self.blocks[0]:
            engine.append_beat(beat)
        for index in range(40):
            engine.append_beat(self.blocks[1][index], last=index == 39)
        self.assertEqual(engine.read_register(Register.FORMAT_ERRORS).data, 1)
        self.assertTrue(engine.read_register(Register.IRQ_STATUS).data & 1 << Irq.APPEND_FORMAT)

        # Drain all three
        users = []
        for index in range(3):
            packet = engine.start_drain(0)
            users.append(packet[-1].user)
            if index == 1:
                self.assertEqual(packet[39].data, self.blocks[1][39])
                self.assertEqual(packet[40].known, 0)
            engine.finish_drain(0)
        say(f"tuser on the tlast beats: {[hex(user) for user in users]}")
        self.assertEqual(users, [3, 3 | 1 << 8, 3 | 1 << 8])
        self.assertEqual(engine.read_register(Register.GUARD_ERRORS).known, 0)

    def test_missing_tlast(self):
        """a missing tlast leaves the blocks intact and discards up to the next tlast"""
        engine = self.engine
        engine.append_beat(append_header(7, 3, 1))
        for beat in self.blocks[0]:
            engine.append_beat(beat)
        self.assertEqual(engine.read_register(Register.FORMAT_ERRORS).data, 1)
        engine.append_beat(append_header(8, 3, 1))
        engine.append_beat(0, last=True)
        self.assertEqual(engine.read_register(Register.CPL_COUNT).data, 1)

        packet = engine.start_drain()
        self.assertEqual(packet[-1].user, 3)
        engine.finish_drain(0)
        engine.append_packet(9, 3, self.blocks[1:2])
        self.assertEqual(engine.read_register(Register.CPL_COUNT).data, 2)


class SlotOrderTests(unittest.TestCase):
    def setUp(self):
        self.engine = open_engine(zones=(1, 2))
        self.beats = block_beats(block_data(20))

    def test_copy_blocks_in_grant_order(self):
        """copy blocks take slots in grant order"""
        engine = self.engine
        engine.descriptor_packet(1, 1, [(100, 2)])
        engine.descriptor_packet(2, 2, [(200, 1)])
        sources = [engine.issue_read_request().source_lba for _ in range(3)]
        self.assertEqual(sources, [100, 101, 200])

    def test_zone_order_before_slot(self):
        """a copy block waits until every older append block of its zone has a slot"""
        engine = self.engine
        engine.append_beat(append_header(1, 1, 2))
        engine.descriptor_packet(2, 1, [(300, 1)])
        self.assertFalse(engine.read_request_ready())
        with self.assertRaises(ModelError):
            engine.issue_read_request()

        for beat in self.beats:
            engine.append_beat(beat)
        self.assertFalse(engine.read_request_ready())
        engine.append_beat(self.beats[0])
        request = engine.issue_read_request()
        say(f"copy block of zone 1 got slot {request.slot} after both append blocks")
        self.assertEqual(request.slot, 2)

    def test_slots_run_out(self):
        """a block waits while every slot is taken"""
        engine = self.engine
        engine.descriptor_packet(1, 1, [(0, NUM_SLOTS + 1)])
        for _ in range(NUM_SLOTS):
            engine.issue_read_request()
        self.assertEqual(engine.read_register(Register.STATUS).data & 0x1F, 0)
        self.assertFalse(engine.read_request_ready())
        with self.assertRaises(ModelError):
            engine.issue_read_request()

        return_block(engine, 0, self.beats)
        engine.start_drain()
        engine.finish_drain(0)
        self.assertEqual(engine.issue_read_request().slot, 0)

    def test_chosen_slot_must_be_free(self):
        """a slot named by the design must be free"""
        engine = self.engine
        engine.descriptor_packet(1, 1, [(0, 2)])
        engine.issue_read_request(slot=9)
        with self.assertRaises(ModelError):
            engine.issue_read_request(slot=9)


class DrainOrderTests(unittest.TestCase):
    def setUp(self):
        self.engine = open_engine(zones=(1, 2))
        self.beats = block_beats(block_data(30))

    def test_zone_start_order(self):
        """a younger block of a zone waits for the older one, other zones do not"""
        engine = self.engine
        engine.descriptor_packet(1, 1, [(0, 2)])
        engine.descriptor_packet(2, 2, [(0, 1)])
        for _ in range(3):
            engine.issue_read_request()

        return_block(engine, 1, self.beats)
        return_block(engine, 2, self.beats)
        self.assertEqual([block.slot for block in engine.eligible_blocks()], [2])
        with self.assertRaises(ModelError):
            engine.start_drain(slot=1)

        return_block(engine, 0, self.beats)
        self.assertEqual([block.slot for block in engine.eligible_blocks()], [0, 2])

    def test_oldest_first_and_port_choice(self):
        """the oldest eligible block goes to drain 0 when both are free"""
        engine = self.engine
        engine.descriptor_packet(1, 1, [(0, 1)])
        engine.descriptor_packet(2, 2, [(0, 1)])
        engine.issue_read_request()
        engine.issue_read_request()
        return_block(engine, 1, self.beats)
        return_block(engine, 0, self.beats)
        engine.start_drain()
        self.assertEqual(engine.drains[0].slot, 0)
        engine.start_drain()
        self.assertEqual(engine.drains[1].slot, 1)

    def test_tlast_order(self):
        """per zone the tlast beats of both ports follow the write pointer"""
        engine = self.engine
        engine.descriptor_packet(1, 1, [(0, 2)])
        engine.issue_read_request()
        engine.issue_read_request()
        return_block(engine, 0, self.beats)
        return_block(engine, 1, self.beats)
        engine.start_drain(0)
        engine.start_drain(1)
        with self.assertRaises(ModelError):
            engine.finish_drain(1)
        engine.finish_drain(0)
        engine.finish_drain(1)
        self.assertEqual(engine.read_zone(1)["write_pointer"], 2)

    def test_state_of_draining_slot(self):
        """a slot reads 3 while it drains"""
        engine = self.engine
        engine.descriptor_packet(1, 2, [(0, 1)])
        engine.issue_read_request()
        return_block(engine, 0, self.beats)
        engine.start_drain()
        status = engine.read_register(Register.SLOT_STATUS).data
        self.assertEqual(status & 0x3, SlotState.DRAINING)
        self.assertEqual(status >> 8 & 0xFF, 2)


class CompletionTests(unittest.TestCase):
    def setUp(self):
        self.engine = open_engine()

    def test_sequence_and_pop(self):
        """records count up and pop only by the right sequence number"""
        engine = self.engine
        for tag in range(3):
            engine.descriptor_beat(descriptor_header(tag, 3), last=True)
        self.assertEqual(engine.read_register(Register.CPL_COUNT).data, 3)

        # Reads do not pop
        first = engine.read_register(Register.CPL_HEAD).data
        self.assertEqual(engine.read_register(Register.CPL_HEAD).data, first)
        self.assertEqual(first >> 24, 0)

        # Pop by sequence number
        engine.write_register(Register.CPL_POP, 1)
        self.assertEqual(engine.read_register(Register.CPL_COUNT).data, 3)
        engine.write_register(Register.CPL_POP, 0)
        engine.write_register(Register.CPL_POP, 0)
        self.assertEqual(engine.read_register(Register.CPL_COUNT).data, 2)
        self.assertEqual(engine.read_register(Register.CPL_HEAD).data >> 24, 1)

    def test_sequence_wraps(self):
        """sequence numbers count modulo 256"""
        engine = self.engine
        for tag in range(258):
            engine.descriptor_beat(descriptor_header(tag, 3), last=True)
            head = engine.read_register(Register.CPL_HEAD).data
            engine.write_register(Register.CPL_POP, head >> 24)
        self.assertEqual(head >> 24, 1)
        self.assertEqual(head & 0xFFFF, 257)

    def test_queue_full(self):
        """a header waits while 64 records are queued"""
        engine = self.engine
        for tag in range(COMPLETION_DEPTH):
            engine.descriptor_beat(descriptor_header(tag, 3), last=True)
        self.assertFalse(engine.descriptor_ready())
        self.assertFalse(engine.append_ready())
        with self.assertRaises(ModelError):
            engine.descriptor_beat(descriptor_header(99, 3), last=True)
        engine.write_register(Register.CPL_POP, 0)
        self.assertTrue(engine.descriptor_ready())

    def test_high_lba(self):
        """the record splits the 60-bit LBA over two registers"""
        engine = self.engine
        start = (1 << 40) - 1
        engine.write_zone(3, start, 1 << 20, 7)
        engine.descriptor_packet(1, 3, [(0, 1)])
        lba = start << 20 | 7
        self.assertEqual(engine.read_register(Register.CPL_LBA_LO).data, lba & WORD_MASK)
        self.assertEqual(engine.read_register(Register.CPL_LBA_HI).data, lba >> 32)
        self.assertEqual(engine.read_register(Register.CPL_LBA_HI).data, 0x0FFF_FFFF)


class RegisterTests(unittest.TestCase):
    def setUp(self):
        self.engine = ZoneCopyEngine()

    def test_identity_and_unmapped(self):
        """ID reads its value, unmapped and read-only writes are ignored with OKAY"""
        engine = self.engine
        self.assertEqual(engine.read_register(Register.ID), (ID_VALUE, Response.OKAY, WORD_MASK))
        self.assertEqual(engine.write_register(Register.ID, 0), Response.OKAY)
        self.assertEqual(engine.read_register(Register.ID).data, ID_VALUE)
        for offset in (0x01C, 0x03C, 0x054, 0x07C, 0x0C0, 0xFFC):
            self.assertEqual(engine.write_register(offset, WORD_MASK), Response.OKAY)
            self.assertEqual(engine.read_register(offset)[:2], (0, Response.OKAY))
        self.assertEqual(engine.read_register(Register.STATUS).data, NUM_SLOTS)

    def test_irq_status_and_enable(self):
        """IRQ_STATUS clears on writing 1, COMPLETION follows the queue, irq needs the enable"""
        engine = self.engine
        engine.return_beat(0, 0, 0)
        self.assertEqual(engine.read_register(Register.IRQ_STATUS).data, 1 << Irq.STRAY)
        self.assertFalse(engine.irq())
        engine.write_register(Register.IRQ_ENABLE, WORD_MASK)
        self.assertEqual(engine.read_register(Register.IRQ_ENABLE).data, 0x1F)
        self.assertTrue(engine.irq())

        engine.write_register(Register.IRQ_STATUS, 1 << Irq.COMPLETION)
        self.assertTrue(engine.irq())
        engine.write_register(Register.IRQ_STATUS, 1 << Irq.STRAY)
        self.assertFalse(engine.irq())

        # Completion bit follows the queue
        engine.write_zone(3, 0, 10, 0)
        engine.descriptor_beat(descriptor_header(1, 3), last=True)
        self.assertEqual(engine.read_register(Register.IRQ_STATUS).data, 1 << Irq.COMPLETION)
        engine.write_register(Register.IRQ_STATUS, 1 << Irq.COMPLETION)
        self.assertTrue(engine.irq())
        engine.write_register(Register.CPL_POP, 0)
        self.assertFalse(engine.irq())

    def test_counters(self):
        """counters saturate and a write clears them"""
        engine = self.engine
        engine.stray_beats = WORD_MASK
        engine.return_beat(1, 0, 0)
        self.assertEqual(engine.read_register(Register.STRAY_BEATS).data, WORD_MASK)
        engine.write_register(Register.STRAY_BEATS, 12345)
        self.assertEqual(engine.read_register(Register.STRAY_BEATS).data, 0)

    def test_zone_access(self):
        """zone entries are written and read through ZONE_COMMAND"""
        engine = self.engine
        engine.write_zone(200, 0xAB_1234_5678, 1 << 20, 77, ZoneState.OPEN)
        for offset in (Register.ZONE_START_LO, Register.ZONE_WP, Register.ZONE_STATE):
            engine.write_register(offset, 0)
        entry = engine.read_zone(200)
        say(f"zone 200 reads back start 0x{entry['start']:X}, wp {entry['write_pointer']}")
        self.assertEqual(entry, {"start": 0xAB_1234_5678, "capacity": 1 << 20, "write_pointer": 77,
                                 "state": ZoneState.OPEN, "valid": True})
        self.assertEqual(engine.read_register(Register.ZONE_COMMAND).data, 0)

        # Valid bit is read-only
        engine.write_register(Register.ZONE_STATE, 0x101)
        self.assertEqual(engine.read_register(Register.ZONE_STATE).data, 0x101)
        engine.write_register(Register.ZONE_STATE, 0x002)
        self.assertEqual(engine.read_register(Register.ZONE_STATE).data, 0x102)

    def test_zone_read_follows_reservations(self):
        """a zone read sees every reservation taken before it"""
        engine = self.engine
        engine.write_zone(4, 0, 8, 6)
        engine.descriptor_packet(1, 4, [(0, 2)])
        self.assertEqual(engine.read_zone(4)["write_pointer"], 8)
        self.assertEqual(engine.read_zone(4)["state"], ZoneState.FULL)

    def test_slot_age(self):
        """slot age counts units of 256 cycles and saturates"""
        engine = self.engine
        engine.write_zone(3, 0, 10, 0)
        engine.descriptor_packet(1, 3, [(0, 1)])
        engine.issue_read_request()
        engine.advance(600)
        status = engine.read_register(Register.SLOT_STATUS).data
        self.assertEqual(status & 0x3, SlotState.WAITING)
        self.assertEqual(status >> 16, 2)
        engine.advance(1 << 30)
        self.assertEqual(engine.read_register(Register.SLOT_STATUS).data >> 16, 0xFFFF)
        self.assertEqual(engine.read_register(Register.SLOT_STATUS + 4).known & 0x3, 0x3)


class ResetTests(unittest.TestCase):
    def setUp(self):
        self.engine = open_engine(zones=(3,), capacity=50, write_pointer=20)
        self.engine.write_register(Register.IRQ_ENABLE, 0x1F)
        self.engine.descriptor_packet(1, 3, [(0, 2)])
        self.engine.issue_read_request()

    def test_core_reset(self):
        """a core reset clears the valid bits, records, slots and registers"""
        engine = self.engine
        engine.assert_core_reset()
        self.assertEqual(engine.read_register(Register.ID).data, ID_VALUE)
        self.assertEqual(engine.read_register(Register.STATUS)[:2], (0, Response.SLVERR))
        self.assertEqual(engine.write_register(Register.IRQ_ENABLE, 1), Response.SLVERR)
        with self.assertRaises(ModelError):
            engine.descriptor_beat(descriptor_header(1, 3), last=True)
        engine.release_core_reset()

        # State after release
        self.assertEqual(engine.read_register(Register.IRQ_ENABLE).data, 0)
        self.assertEqual(engine.read_register(Register.CPL_COUNT).data, 0)
        self.assertEqual(engine.read_register(Register.STATUS).data & 0x1F, NUM_SLOTS)
        entry = engine.read_zone(3)
        say(f"zone 3 after core reset: wp {entry['write_pointer']}, valid {entry['valid']}")
        self.assertEqual((entry["write_pointer"], entry["valid"]), (22, False))

        # Reservations wait for the table write
        engine.descriptor_packet(2, 3, [(0, 1)])
        head = engine.read_register(Register.CPL_HEAD).data
        self.assertEqual(head >> 16 & 0xFF, Status.ZONE_NOT_VALID)
        self.assertEqual(head >> 24, 0)
        engine.write_zone(3, ZONE_START, 50, 22)
        engine.descriptor_packet(3, 3, [(0, 1)])
        self.assertEqual(engine.read_register(Register.CPL_COUNT).data, 2)
        self.assertEqual(engine.issue_read_request().slot, 0)

    def test_lite_reset(self):
        """an AXI4-Lite reset drops irq and changes nothing in the core"""
        engine = self.engine
        self.assertTrue(engine.irq())
        engine.assert_lite_reset()
        self.assertFalse(engine.irq())
        with self.assertRaises(ModelError):
            engine.read_register(Register.ID)
        engine.release_lite_reset()
        self.assertTrue(engine.irq())
        self.assertEqual(engine.read_register(Register.IRQ_ENABLE).data, 0x1F)
        self.assertEqual(engine.read_register(Register.CPL_COUNT).data, 1)
        self.assertEqual(engine.issue_read_request().source_lba, 1)


if __name__ == "__main__":
    unittest.main(verbosity=2)
