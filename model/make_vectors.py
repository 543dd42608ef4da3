#!/usr/bin/env python3
# ============================================================================
# make_vectors.py : testbench vectors from the reference model
# ============================================================================

import argparse
import copy
import os
import random
import sys

from witten_rpa_model import (
    BEAT_BYTES, BUFFER_BYTES, CONTEXT_COMMAND, CONTEXT_DATA_HIGH, CONTEXT_DATA_LOW, CONTROL,
    ERROR, IDENTIFICATION, INTERRUPT_ENABLE, INTERRUPT_STATUS, LENGTH_ERROR_COUNT, MASK16,
    MASK32, OUT_OF_ORDER_COUNT, PAGE_BYTES, PAYLOAD_BASE_HIGH, PAYLOAD_BASE_LOW,
    PLACED_BYTE_COUNT, REGISTERS, RING_BASE_HIGH, RING_BASE_LOW, RING_CONSUMER, RING_PRODUCER,
    RING_SIZE, SEGMENT_COUNT, STATUS, UNSPLIT_COUNT, Segment, WittenRpaModel, segment_byte,
    segment_bytes)

# ----------------------------------------------------------------------------
# Encoding shared with tb/witten_rpa_tb.sv
# ----------------------------------------------------------------------------

OP_END = 0x00
OP_SIZES = 0x01
OP_SEGMENT = 0x02
OP_WAIT_TAKEN = 0x03
OP_DRAIN = 0x04
OP_IDLE = 0x05
OP_AHB = 0x06
OP_POLL = 0x07
OP_READY = 0x08
OP_RESET_POINTERS = 0x09
OP_CORE_RESET = 0x0A
OP_CORE_RESET_WAIT = 0x0B
OP_AHB_RESET = 0x0C
OP_AHB_RESET_WAIT = 0x0D
OP_IGNORE = 0x0E
OP_PENDING = 0x0F
OP_IRQ = 0x10
OP_SNAPSHOT = 0x11
OP_THROUGHPUT = 0x12
OP_QUIET = 0x13
OP_STALL_LIMIT = 0x14
OP_RESET_MET = 0x15

RESPONSE_OKAY = 0
RESPONSE_ERROR = 1
RESPONSE_EITHER = 2
RESPONSE_ABORTABLE = 3

READ_EXACT = 0
READ_DELTA = 1
READ_CHOICE = 2

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2

TRIGGER_NOW = 0
TRIGGER_BEAT = 1
TRIGGER_ACCESS = 2

VARIANT_BOTH = 0
VARIANT_A = 1
VARIANT_B = 2

LIMITS = {"program": 16384, "segments": 8192, "payload": 32768, "records": 16384,
          "choices": 1024}

# ----------------------------------------------------------------------------
# Vector set of one run
# ----------------------------------------------------------------------------


class Run:
    def __init__(self, name, seed, header_bytes):
        self.name = name
        self.random = random.Random(seed)
        self.header_bytes = header_bytes
        self.model = WittenRpaModel(header_bytes)
        self.program = []
        self.segments = []
        self.payload = []
        self.records = []
        self.choices = 0
        self.uncertain = set()
        self.watchdog = 200000

    # program
    def op(self, code, a=0, b=0, c=0, d=0, e=0, f=0):
        word = code & 0xFF
        for position, value in ((8, a), (40, b), (72, c), (104, d), (136, e)):
            word |= (value & MASK32) << position
        word |= (f & 0xFFFFFF) << 168
        self.program.append(word)

    def new_choice(self):
        self.choices += 1
        return self.choices

    # ------------------------------------------------------------------------
    # AHB
    # ------------------------------------------------------------------------

    def ahb(self, address, write, size=2, data=0, response=RESPONSE_OKAY, mode=READ_EXACT,
            other=0, mask=MASK32, choice=0, nowait=False, other_waits=0, hsel=True):
        control = (address & 0xFFF) | (int(write) << 12) | ((size & 7) << 13)
        control |= (response & 3) << 16
        control |= (mode & 3) << 18
        control |= int(nowait) << 20
        control |= int(not hsel) << 21
        control |= (other_waits & 0xFF) << 24
        self.op(OP_AHB, control, data, other, mask, 0, choice)

    def write(self, address, value, size=2, nowait=False, response=None):
        result = self.model.register_write(address, value, size)
        if response is None:
            response = RESPONSE_ERROR if result == ERROR else RESPONSE_OKAY
        self.ahb(address, True, size, value, response, nowait=nowait)

    def read(self, address, size=2, mask=MASK32, nowait=False):
        result, value = self.model.register_read(address, size)
        response = RESPONSE_ERROR if result == ERROR else RESPONSE_OKAY
        self.ahb(address, False, size, value, response, mask=mask, nowait=nowait)
        return value

    def read_choice(self, address, first, second, choice, mask=MASK32):
        self.ahb(address, False, 2, first, RESPONSE_OKAY, READ_CHOICE, second, mask, choice)

    def read_delta(self, address, first, second=None, choice=0):
        mode = READ_DELTA
        self.ahb(address, False, 2, first & MASK32, RESPONSE_OKAY, mode,
                 (first if second is None else second) & MASK32, MASK32, choice)

    def snapshot(self, address):
        self.op(OP_SNAPSHOT, address)

    def poll(self, address, value, mask=MASK32, reads=2000):
        self.op(OP_POLL, address, value, reads, mask)

    def poll_okay(self, reads=2000):
        self.op(OP_POLL, IDENTIFICATION | (1 << 12), self.model.identification(), reads, MASK32)

    def context_write(self, flow, entry, nowait=False):
        self.write(CONTEXT_DATA_LOW, entry & MASK32)
        self.write(CONTEXT_DATA_HIGH, entry >> 32)
        self.write(CONTEXT_COMMAND, (1 << 16) | flow, nowait=nowait)

    def context_check(self, flow):
        self.write(CONTEXT_COMMAND, flow)
        self.read(CONTEXT_DATA_LOW)
        self.read(CONTEXT_DATA_HIGH)

    def setup(self, ring_size=None):
        self.write(CONTROL, 0)
        self.write(PAYLOAD_BASE_LOW, self.random.getrandbits(32))
        self.write(PAYLOAD_BASE_HIGH, self.random.getrandbits(32))
        self.write(RING_BASE_LOW, self.random.getrandbits(32))
        self.write(RING_BASE_HIGH, self.random.getrandbits(32))
        if ring_size is not None:
            self.write(RING_SIZE, ring_size)
        self.write(CONTROL, 1)

    def random_context(self, flow, offset=None, sequence=None):
        if offset is None:
            offset = self.random.randrange(BUFFER_BYTES)
        if sequence is None:
            sequence = self.random.getrandbits(32)
        entry = self.model.make_context(sequence, offset, self.random.getrandbits(16))
        self.context_write(flow, entry)

    # ------------------------------------------------------------------------
    # Segments
    # ------------------------------------------------------------------------

    def new_segment(self, flow, header, payload, lane=0, sequence=None, valid=None,
                    pre_gap=0, gap=0):
        index = len(self.segments)
        if sequence is None:
            sequence = self.model.context_sequence(self.model.context[flow & 0xFFF])
        count = header + payload if valid is None else valid
        segment = Segment(flow=flow, sequence=sequence & MASK32, header_length=header,
                          payload_length=payload, start_lane=lane,
                          data=segment_bytes(index, count), key=index)
        assert 0 <= lane < 64 and 0 <= header < 256 and 0 <= payload < 65536
        assert count >= 1
        word = segment.sequence
        word |= payload << 32
        word |= header << 48
        word |= lane << 56
        word |= count << 80
        word |= (flow & 0xFFF) << 100
        word |= (gap & 0xFF) << 112
        word |= (pre_gap & 0xFFFF) << 120
        self.segments.append([word, segment])
        return index

    def queue(self, index):
        self.op(OP_SEGMENT, index)

    def expect(self, index, model=None, variant=VARIANT_BOTH, choice=0, records=True,
               payload=True):
        model = model or self.model
        segment = self.segments[index][1]
        result = model.segment(segment)
        tag = (variant << 74) | (choice << 80)
        if payload:
            for beat in result.payload:
                key, first = beat.source
                for i in range(beat.enables):
                    assert beat.data[i] == segment_byte(key, first + i)
                word = beat.address | (beat.enables << 64) | (int(beat.last) << 72)
                word |= int(beat.first) << 73
                word |= tag | (key << 96) | (first << 112)
                self.payload.append(word)
        if records:
            self.add_record(result.record, variant, choice)
        return result

    def add_record(self, record, variant=VARIANT_BOTH, choice=0, lines=None):
        for line in record if lines is None else record[lines[0]:lines[1]]:
            word = (line.address << 256) | (line.enables << 320) | (int(line.last) << 328)
            word |= (variant << 332) | (choice << 336)
            if line.status:
                word |= int.from_bytes(line.data, "little")
            else:
                key, first = line.source
                for i in range(line.enables):
                    assert line.data[i] == segment_byte(key, first + i)
                word |= (1 << 329) | (key << 352) | (first << 368)
            self.records.append(word)

    def segment(self, flow, header, payload, lane=0, **options):
        index = self.new_segment(flow, header, payload, lane, **options)
        self.queue(index)
        self.expect(index)
        return index

    def drain(self, outputs_only=False):
        self.op(OP_DRAIN, len(self.payload), len(self.records), int(outputs_only))

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)

    def ready(self, payload_mode, record_mode=READY_HIGH, payload_low=0, record_low=0):
        self.op(OP_READY, payload_mode, record_mode, payload_low, record_low)

    def random_lane(self):
        return self.random.randrange(64)

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def core_reset(self, trigger, target=0, position=0, phase=128, length=16, extra=0,
                   release_phase=100):
        self.op(OP_RESET_POINTERS, len(self.payload), len(self.records))
        self.op(OP_CORE_RESET, trigger, target, position, phase, length,
                (release_phase << 8) | extra)
        self.model.core_reset()

    def ahb_reset(self, trigger, position=0, phase=128, length=8, early=False):
        self.op(OP_AHB_RESET, trigger, int(early), position, phase, length)

    # ------------------------------------------------------------------------
    # Closing checks
    # ------------------------------------------------------------------------

    def check_registers(self, contexts=()):
        for offset in sorted(REGISTERS):
            if offset in self.uncertain or offset == CONTEXT_COMMAND:
                continue
            self.read(offset)
        for flow in contexts:
            self.context_check(flow)
        self.read(CONTEXT_COMMAND)

    def finish(self, contexts=()):
        self.ready(READY_HIGH)
        self.drain()
        self.op(OP_QUIET, 64)
        self.check_registers(contexts)
        self.op(OP_END)

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------

    def save(self, folder, command):
        assert len(self.program) + 1 <= LIMITS["program"], self.name
        assert len(self.segments) <= LIMITS["segments"], self.name
        assert len(self.payload) <= LIMITS["payload"], self.name
        assert len(self.records) <= LIMITS["records"], self.name
        assert self.choices < LIMITS["choices"], self.name
        sizes = (OP_SIZES | (len(self.segments) << 8) | (len(self.payload) << 40)
                 | (len(self.records) << 72) | (self.watchdog << 104))
        tables = (("program", 48, [sizes] + self.program),
                  ("segments", 40, [word for word, _ in self.segments]),
                  ("payload", 32, self.payload),
                  ("records", 96, self.records))
        for suffix, digits, words in tables:
            if not words:
                continue
            path = os.path.join(folder, "%s.%s.hex" % (self.name, suffix))
            with open(path, "w") as out:
                out.write("// generated by %s\n" % command)
                for word in words:
                    out.write("%0*x\n" % (digits, word))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def prologue(run, ring_size=None):
    run.poll_okay()
    run.setup(ring_size)


def run_workload(run):
    prologue(run)
    flows = [3, 19, 100, 1027, 2050, 3001, 4095, 511]
    for flow in flows:
        run.random_context(flow)
    run.context_write(flows[0], run.model.make_context(0xFFFFF000, 0xF000, 0x1234))
    run.drain()
    total = 0
    while total < 200000:
        size = run.random.randint(1500, 9000)
        header = run.random.choice([0, 20, 40, 52, 54, 66, 80, 100, 127, 128,
                                    run.random.randint(0, run.header_bytes)])
        flow = run.random.choice(flows)
        run.segment(flow, header, size - header, run.random_lane())
        total += size
    run.drain()
    run.op(OP_THROUGHPUT)
    run.finish(flows)


def run_latency(run):
    prologue(run)
    flows = list(range(5, 5 + 16 * 8, 8))
    headers = [0, 1, 2, 31, 32, 33, 63, 64, 65, 95, 96, 97, 120, 127, run.header_bytes]
    payloads = [1, 2, 31, 63, 64, 65, 127, 128, 200, 513, 1000, 1460]
    for flow in flows:
        run.random_context(flow)
    run.drain()
    count = 0
    for lane in range(64):
        for k in range(4):
            flow = flows[(lane * 4 + k) % len(flows)]
            if count % 3 == 0:
                # Place the flow's offset just below a page end.
                run.drain()
                entry = run.model.context[flow]
                page = run.random.randrange(16)
                offset = page * PAGE_BYTES + PAGE_BYTES - run.random.randint(1, 70)
                entry = run.model.make_context(run.model.context_sequence(entry), offset,
                                               entry >> 48)
                run.context_write(flow, entry)
            header = headers[(lane + 5 * k) % len(headers)]
            payload = run.random.choice(payloads)
            gap = 0 if count % 2 else run.random.randint(0, 3)
            run.segment(flow, header, payload, lane, pre_gap=gap)
            count += 1
    run.finish(flows[:4])


def run_backpressure(run):
    prologue(run)
    flows = [7, 23, 39, 600, 1200, 4000]
    for flow in flows:
        run.random_context(flow)
    run.drain()

    def burst(count, small=64, large=3000, gap=0):
        for _ in range(count):
            size = run.random.randint(small, large)
            header = run.random.randint(0, min(size, run.header_bytes))
            run.segment(run.random.choice(flows), header, size - header, run.random_lane(),
                        gap=gap, pre_gap=run.random.choice([0, 0, 1, 3]))

    run.ready(READY_RANDOM, READY_RANDOM, 64, 64)
    burst(12, gap=40)
    run.ready(READY_RANDOM, READY_RANDOM, 192, 192)
    burst(12)
    run.drain()

    # pw_ready low for 100 cycles in sustained traffic
    run.ready(READY_HIGH)
    burst(10, 1500, 4000)
    run.idle(30)
    run.ready(READY_LOW, READY_HIGH)
    run.idle(100)
    run.ready(READY_HIGH)
    run.idle(60)
    run.ready(READY_HIGH, READY_LOW)
    run.idle(100)
    run.ready(READY_HIGH)
    run.idle(40)
    run.ready(READY_LOW, READY_LOW)
    run.idle(100)
    run.ready(READY_RANDOM, READY_RANDOM, 128, 32)
    run.drain()

    # short records against a slow header stream
    run.ready(READY_HIGH, READY_RANDOM, 0, 224)
    for _ in range(40):
        header = run.random.randint(0, run.header_bytes)
        run.segment(run.random.choice(flows), header, run.random.randint(0, 100),
                    run.random_lane())
    run.drain()
    run.finish(flows)


def run_spacing(run):
    prologue(run)
    bank_flows = [3, 19, 35, 51, 3 + 16 * 100, 3 + 16 * 255]
    for flow in bank_flows + [9]:
        run.random_context(flow)
    run.drain()

    def one_beat(flow, pre_gap=0, sequence=None):
        lane = run.random.randint(0, 40)
        header = run.random.randint(0, 63 - lane)
        payload = run.random.randint(0 if header else 1, 64 - lane - header)
        return run.segment(flow, header, payload, lane, pre_gap=pre_gap, sequence=sequence)

    # one-beat segments of 40 header and 24 payload bytes, back to back, whose
    # records outrun the header path; every wait must come before acceptance
    for i in range(48):
        run.segment(bank_flows[i % 3], 40, 24, 0)
    run.drain()

    # flows of one bank, back to back
    for i in range(96):
        one_beat(bank_flows[i % len(bank_flows)])
    for i in range(48):
        one_beat(run.random.choice(bank_flows[:2]))
    run.drain()

    # same flow at spacings 1 to 6
    for spacing in range(1, 7):
        for flow in (bank_flows[0], 9):
            for _ in range(8):
                one_beat(flow, pre_gap=spacing - 1)
        for i in range(12):
            one_beat(bank_flows[i % 2], pre_gap=spacing - 1)
    run.drain()

    # multi-beat segments of one flow, and out-of-order ones between them
    for spacing in range(0, 7):
        for _ in range(4):
            size = run.random.randint(65, 300)
            header = run.random.randint(0, min(size, run.header_bytes))
            run.segment(bank_flows[1], header, size - header, run.random_lane(),
                        pre_gap=spacing)
        one_beat(bank_flows[1], pre_gap=spacing,
                 sequence=run.random.getrandbits(32))
        one_beat(bank_flows[1], pre_gap=spacing)
    run.finish(bank_flows + [9])


def run_pages(run):
    prologue(run)
    flows = [1, 17, 2222, 4094]
    for flow in flows:
        run.random_context(flow)
    run.drain()
    for i in range(24):
        flow = flows[i % len(flows)]
        if i % 4 == 0:
            run.drain()
            entry = run.model.context[flow]
            if i % 8 == 0:
                offset = BUFFER_BYTES - run.random.randint(1, 9000)
            else:
                offset = run.random.randrange(16) * PAGE_BYTES + run.random.randint(3900, 4095)
            sequence = run.model.context_sequence(entry)
            if i == 8:
                sequence = 0xFFFFFFFF - run.random.randint(0, 20000)
            run.context_write(flow, run.model.make_context(sequence, offset, entry >> 48))
        size = run.random.randint(4000, 9000)
        header = run.random.randint(0, run.header_bytes)
        run.segment(flow, header, size - header, run.random_lane(), gap=8)
    # unsplit segments across pages
    for flow in flows[:2]:
        header = run.random.randint(run.header_bytes + 1, 255)
        run.segment(flow, header, 8500, run.random_lane())

    # placed bytes ending exactly on a page end, sent out of order first and then in
    # order, followed by more of the same flow
    ends = [
        (0, 4096, False), (2, 4094, False), (64, 4032, False), (1000, 3096, False),
        (2048, 2048, False), (3584, 512, True), (4032, 64, False), (4094, 2, False),
        (1, 4095, False), (3, 4093, True), (999, 3097, False), (4033, 63, False),
        (4095, 1, False), (100, 8092, False), (101, 8091, False), (100, 12188, False),
        (101, 12187, False), (4000, 8288, True),
    ]
    for i, (position, placed, unsplit) in enumerate(ends):
        flow = flows[i % len(flows)]
        run.drain()
        entry = run.model.context[flow]
        page = 15 if i % 5 == 2 else run.random.randrange(16)
        offset = page * PAGE_BYTES + position
        assert (offset + placed) % PAGE_BYTES == 0
        run.context_write(flow, run.model.make_context(run.model.context_sequence(entry),
                                                       offset, entry >> 48))
        if unsplit:
            header = run.random.randint(run.header_bytes + 1, 255)
            payload = placed - header
        else:
            header = run.random.choice([0, 20, 52, run.header_bytes])
            payload = placed
        expected = run.model.context_sequence(entry)
        stray = expected + payload if i % 2 else expected - payload
        run.segment(flow, header, payload, run.random_lane(), sequence=stray & MASK32)
        run.segment(flow, header, payload, run.random_lane())
        run.segment(flow, run.random.randint(0, run.header_bytes), run.random.randint(1, 200),
                    run.random_lane())
        run.segment(flow, 40, run.random.randint(3900, 5000), run.random_lane())
        if i % 3 == 0:
            run.drain()
            run.context_check(flow)

    # whole and half pages back to back from a page start, through the buffer wrap
    run.drain()
    flow = flows[0]
    entry = run.model.context[flow]
    run.context_write(flow, run.model.make_context(run.model.context_sequence(entry),
                                                   13 * PAGE_BYTES, entry >> 48))
    for header, placed in ((0, 4096), (32, 4096), (54, 2048), (0, 2048), (200, 4096),
                           (20, 4096), (0, 1)):
        payload = placed - header if header > run.header_bytes else placed
        run.segment(flow, header, payload, run.random_lane())

    # Boundaries whose two writes rotate by the same amount pass the rotator once and cost no
    # seg_ready bubble: every boundary after a segment's first, and the first one too when the
    # offset is a multiple of 64. Each group runs back to back from drained outputs, first with
    # no bubble allowed, then with one for each first boundary. Flow 1500 goes through the
    # buffer wrap and flow 2900 is unsplit.
    shared_flows = [40, 56, 1500, 2900, 3500]
    for aligned in (True, False):
        starts = []
        for i, flow in enumerate(shared_flows):
            entry = run.model.context[flow]
            page = 15 if flow == 1500 else run.random.randrange(16)
            position = 64 * run.random.randrange(64)
            if not aligned:
                position += run.random.randint(1, 63)
            run.context_write(flow, run.model.make_context(run.model.context_sequence(entry),
                                                           page * PAGE_BYTES + position,
                                                           entry >> 48))
            starts.append(page * PAGE_BYTES + position)
        run.drain()
        run.op(OP_STALL_LIMIT, 0)
        allowed = 0
        for i, flow in enumerate(shared_flows):
            while True:
                lane = run.random.randint(1, 63)
                if flow == 2900:
                    header = run.random.randint(run.header_bytes + 1, 255)
                else:
                    header = run.random.randint(0, run.header_bytes)
                if (lane + header) % BEAT_BYTES:
                    break
            # A last write that ends inside its boundary beat makes that beat pass twice even
            # at the same rotate amount, so it is kept out of these groups.
            placed = run.random.randint(9000, 30000)
            end = (starts[i] + placed) % PAGE_BYTES
            if 0 < end <= BEAT_BYTES:
                placed += BEAT_BYTES
            payload = placed - header if header > run.header_bytes else placed
            index = run.new_segment(flow, header, payload, lane)
            run.queue(index)
            result = run.expect(index)
            segment = run.segments[index][1]
            assert not ends_in_boundary_beat(segment, result)
            allowed += page_bubbles(segment, result)
        if aligned:
            assert allowed == 0
        run.drain()
        run.op(OP_STALL_LIMIT, 1, allowed)
    run.finish(flows + shared_flows)


def segment_writes(segment, result):
    # rotate amount (input lane of the first byte) and size of each write
    writes = []
    for beat in result.payload:
        if not writes or writes[-1][2]:
            writes.append([(segment.start_lane + beat.source[1]) % BEAT_BYTES, 0, False])
        writes[-1][1] += beat.enables
        writes[-1][2] = beat.last
    return [(lane, size) for lane, size, _ in writes]


def page_bubbles(segment, result):
    # A boundary costs a bubble only when the beat that holds it carries bytes of both writes
    # and the two writes rotate by different amounts.
    writes = segment_writes(segment, result)
    return sum(int(lane != 0 and lane != writes[w - 1][0])
               for w, (lane, _) in enumerate(writes) if w > 0)


def ends_in_boundary_beat(segment, result):
    writes = segment_writes(segment, result)
    return any(lane != 0 and lane == writes[w - 1][0] and lane + size <= BEAT_BYTES
               for w, (lane, size) in enumerate(writes) if w > 0)


def traffic(run, flows, count, small=40, large=1500, gap=0):
    indexes = []
    for _ in range(count):
        size = run.random.randint(small, large)
        header = run.random.randint(0, min(size - 1, run.header_bytes))
        indexes.append(run.segment(run.random.choice(flows), header, size - header,
                                   run.random_lane(), gap=gap))
    return indexes


def after_core_reset(run, flows, errors=True):
    # A segment is offered from the first cycle after the reset.
    run.op(OP_CORE_RESET_WAIT, 1)
    index = run.segment(flows[0], 10, 90, 5)
    if errors:
        run.ahb(IDENTIFICATION, False, response=RESPONSE_ERROR)
        run.ahb(CONTROL, True, data=0, response=RESPONSE_ERROR)
    run.op(OP_WAIT_TAKEN, index, 1)
    run.poll_okay()
    run.drain()
    for offset in (CONTROL, RING_SIZE, SEGMENT_COUNT, PLACED_BYTE_COUNT, RING_PRODUCER,
                   INTERRUPT_STATUS, PAYLOAD_BASE_LOW, RING_BASE_HIGH):
        run.read(offset)
    run.context_check(flows[1])


def run_core_reset(run):
    prologue(run)
    flows = [11, 27, 300]
    phases = [16, 64, 128, 200, 250]
    iteration = 0

    # in mid-segment, in each cycle of a beat
    for beat in range(4):
        for extra in range(3):
            traffic(run, flows, 2)
            target = run.new_segment(flows[iteration % 3], 30, 400, run.random_lane(),
                                     pre_gap=1)
            run.queue(target)
            run.expect(target)
            traffic(run, flows, 2)
            if extra == 2:
                run.ready(READY_RANDOM, READY_RANDOM, 128, 128)
            length = 16 if iteration % 2 == 0 else run.random.randint(17, 40)
            run.core_reset(TRIGGER_BEAT, target, beat, phases[iteration % len(phases)], length,
                           extra, phases[(iteration + 2) % len(phases)])
            run.op(OP_CORE_RESET_WAIT, 0)
            run.ready(READY_HIGH)
            if extra == 1:
                run.ahb(SEGMENT_COUNT, False, response=RESPONSE_ERROR)
            after_core_reset(run, flows, iteration % 3 == 0)
            run.setup()
            traffic(run, flows, 2)
            iteration += 1

    # during an AHB access
    for offset in range(0, 8):
        traffic(run, flows, 1)
        run.drain()
        count = run.model.registers[SEGMENT_COUNT]
        run.core_reset(TRIGGER_ACCESS, 0, offset, phases[offset % len(phases)], 16, 0, 64)
        if offset % 2:
            run.ahb(SEGMENT_COUNT, False, data=count, response=RESPONSE_EITHER)
        else:
            run.ahb(INTERRUPT_ENABLE, True, data=0xF, response=RESPONSE_EITHER)
        after_core_reset(run, flows, False)
        run.setup()

    # both resets at their minimum length
    traffic(run, flows, 3)
    run.idle(20)
    run.ahb_reset(TRIGGER_NOW, 0, 100, 8)
    run.core_reset(TRIGGER_NOW, 0, 0, 100, 16)
    run.op(OP_AHB_RESET_WAIT)
    after_core_reset(run, flows, False)
    run.setup()
    traffic(run, flows, 3)

    # A read acknowledged just before the reset must end OKAY with the value taken. The reset
    # falls after ahb_clk edges 1 to 6 of the access (edge 1 samples its address phase) at eight
    # phases each, which spans the data phase in steps of 0.31 ns.
    for address in (PLACED_BYTE_COUNT, INTERRUPT_ENABLE):
        for length in (16, 200):
            for position in range(1, 7):
                for phase in range(16, 256, 32):
                    if address == PLACED_BYTE_COUNT:
                        traffic(run, flows, 1, 40, 400)
                        run.drain()
                    else:
                        run.write(INTERRUPT_ENABLE, 0xF)
                    value = run.model.registers[address]
                    run.core_reset(TRIGGER_ACCESS, 0, position, phase, length, 0,
                                   phases[position % len(phases)])
                    run.ahb(address, False, data=value, response=RESPONSE_EITHER)
                    run.op(OP_CORE_RESET_WAIT, 1)
                    run.poll_okay()
            run.op(OP_RESET_MET, 1, 1)
    run.finish(flows)


def run_ahb_reset(run):
    prologue(run)
    flows = [5, 21, 900]
    quiet_flow = 77
    run.write(INTERRUPT_ENABLE, 0x1)
    traffic(run, flows, 1)
    run.drain()
    phases = [16, 96, 180, 240]
    for offset in range(0, 14):
        phase = phases[offset % len(phases)]
        length = 8 if offset % 2 == 0 else 8 + offset
        traffic(run, flows, 2, 200, 1200, gap=16)

        # register write
        old = run.model.registers[CONTEXT_DATA_HIGH]
        new = run.random.getrandbits(32)
        run.ahb_reset(TRIGGER_ACCESS, offset, phase, length)
        run.ahb(CONTEXT_DATA_HIGH, True, data=new, response=RESPONSE_ABORTABLE)
        run.op(OP_AHB_RESET_WAIT)
        run.read_choice(CONTEXT_DATA_HIGH, old, new, run.new_choice())
        run.write(CONTEXT_DATA_HIGH, run.random.getrandbits(32))
        run.op(OP_IRQ, 1)

        # register read, then one in the first cycle after the reset
        run.ahb_reset(TRIGGER_ACCESS, offset, phase, length)
        run.ahb(IDENTIFICATION, False, data=run.model.identification(),
                response=RESPONSE_ABORTABLE)
        run.op(OP_AHB_RESET_WAIT)
        run.read(IDENTIFICATION)

        # context write
        before = run.model.context[quiet_flow]
        entry = run.model.make_context(run.random.getrandbits(32), run.random.randrange(65536),
                                       run.random.getrandbits(16))
        run.write(CONTEXT_DATA_LOW, entry & MASK32)
        run.write(CONTEXT_DATA_HIGH, entry >> 32)
        run.ahb_reset(TRIGGER_ACCESS, offset, phase, length)
        run.ahb(CONTEXT_COMMAND, True, data=(1 << 16) | quiet_flow,
                response=RESPONSE_ABORTABLE)
        run.op(OP_AHB_RESET_WAIT)
        run.write(CONTEXT_COMMAND, quiet_flow)
        choice = run.new_choice()
        run.read_choice(CONTEXT_DATA_LOW, before & MASK32, entry & MASK32, choice)
        run.read_choice(CONTEXT_DATA_HIGH, before >> 32, entry >> 32, choice)
        run.context_write(quiet_flow, entry)

        # context read
        other = flows[offset % len(flows)]
        run.drain()
        run.write(CONTEXT_DATA_LOW, 0x5A5A0000 | offset)
        run.ahb_reset(TRIGGER_ACCESS, offset, phase, length)
        run.ahb(CONTEXT_COMMAND, True, data=other, response=RESPONSE_ABORTABLE)
        run.op(OP_AHB_RESET_WAIT)
        run.read_choice(CONTEXT_DATA_LOW, 0x5A5A0000 | offset,
                        run.model.context[other] & MASK32, run.new_choice())
        run.context_check(other)

    run.drain()
    run.write(INTERRUPT_STATUS, 0xF)
    run.op(OP_IRQ, 0)

    # The master drives its first address phase with the release, so the first edge after it
    # samples the access while the bridge is still held by its synchronizer. Phase 4 releases
    # just after an edge, for a synchronizer whose first stage took the release one edge after
    # the master did.
    malformed = [(INTERRUPT_ENABLE, 1), (INTERRUPT_ENABLE + 1, 2), (0x00C, 2), (0x800, 2)]
    for number, phase in enumerate((4, 64, 128, 200, 250)):
        length = 8 if number % 2 == 0 else 13

        # write, then read back
        value = run.model.registers[INTERRUPT_ENABLE] ^ run.random.randint(1, 0xF)
        run.ahb_reset(TRIGGER_NOW, 0, phase, length, early=True)
        run.op(OP_AHB_RESET_WAIT, 1)
        run.write(INTERRUPT_ENABLE, value, nowait=True)
        run.op(OP_AHB_RESET_WAIT)
        run.read(INTERRUPT_ENABLE)

        # read, after a read of other data
        run.write(INTERRUPT_ENABLE, run.model.registers[INTERRUPT_ENABLE] ^ 0x5)
        run.read(IDENTIFICATION)
        run.ahb_reset(TRIGGER_NOW, 0, phase, length, early=True)
        run.op(OP_AHB_RESET_WAIT, 1)
        run.read(INTERRUPT_ENABLE, nowait=True)
        run.op(OP_AHB_RESET_WAIT)
        run.read(IDENTIFICATION)

        # malformed write
        address, size = malformed[number % len(malformed)]
        run.ahb_reset(TRIGGER_NOW, 0, phase, length, early=True)
        run.op(OP_AHB_RESET_WAIT, 1)
        run.write(address, 0xA, size=size, nowait=True)
        run.op(OP_AHB_RESET_WAIT)
        run.read(INTERRUPT_ENABLE)
    run.write(INTERRUPT_ENABLE, 0)
    run.finish(flows + [quiet_flow])


def collide(run, flow, kind, delay, command_first):
    # The two orders are variants A and B of one choice.
    choice = run.new_choice()
    for offset in (OUT_OF_ORDER_COUNT, PLACED_BYTE_COUNT, SEGMENT_COUNT):
        run.snapshot(offset)
    entry = run.model.context[flow]
    size = run.random.randint(1, 300)
    header = run.random.randint(0, min(size - 1, run.header_bytes))
    index = run.new_segment(flow, header, size - header, run.random_lane())
    if kind == "read":
        written = None
    elif kind == "write_sequence":
        written = run.model.make_context(run.random.getrandbits(32), run.random.randrange(65536),
                                         run.random.getrandbits(16))
    else:
        written = run.model.make_context(run.model.context_sequence(entry),
                                         run.random.randrange(65536),
                                         run.random.getrandbits(16))
    if written is not None:
        run.write(CONTEXT_DATA_LOW, written & MASK32)
        run.write(CONTEXT_DATA_HIGH, written >> 32)
    command = flow if written is None else (1 << 16) | flow

    if command_first:
        run.ahb(CONTEXT_COMMAND, True, data=command, nowait=True)
        run.idle(delay)
        run.queue(index)
    else:
        run.queue(index)
        run.idle(delay)
        run.ahb(CONTEXT_COMMAND, True, data=command)

    if written is None:
        result = run.expect(index)
        run.drain()
        run.model.register_write(CONTEXT_COMMAND, command)
        run.read_choice(CONTEXT_DATA_LOW, entry & MASK32, result.context_after & MASK32, choice)
        run.read_choice(CONTEXT_DATA_HIGH, entry >> 32, result.context_after >> 32, choice)
        return

    first = copy.deepcopy(run.model)
    first.register_write(CONTEXT_COMMAND, command)
    result_a = run.expect(index, first, VARIANT_A, choice, records=False)
    result_b = run.expect(index, run.model, VARIANT_B, choice, records=False)
    run.add_record(result_a.record, VARIANT_A, choice, (0, 1))
    run.add_record(result_b.record, VARIANT_B, choice, (0, 1))
    run.add_record(result_b.record, VARIANT_BOTH, 0, (1, len(result_b.record)))
    run.model.register_write(CONTEXT_COMMAND, command)
    run.drain()
    run.read_delta(OUT_OF_ORDER_COUNT, int(not result_a.in_order), int(not result_b.in_order),
                   choice)
    run.read_delta(PLACED_BYTE_COUNT, result_a.placed, result_b.placed, choice)
    run.read_delta(SEGMENT_COUNT, 1)
    final_a = first.context[flow]
    run.write(CONTEXT_COMMAND, flow)
    run.read_choice(CONTEXT_DATA_LOW, final_a & MASK32, written & MASK32, choice)
    run.read_choice(CONTEXT_DATA_HIGH, final_a >> 32, written >> 32, choice)
    run.write(INTERRUPT_STATUS, 0xF)
    run.context_write(flow, run.model.make_context(run.random.getrandbits(32),
                                                   run.random.randrange(65536), 0x00C0))


def run_context(run):
    prologue(run)
    flows = [2, 18, 34, 1000]
    for flow in flows:
        run.random_context(flow)
    run.drain()
    run.uncertain |= {OUT_OF_ORDER_COUNT, PLACED_BYTE_COUNT}

    kinds = ["read", "write_sequence", "write_offset"]
    for delay in range(0, 24):
        for command_first in (False, True):
            kind = kinds[(delay + int(command_first)) % 3]
            collide(run, flows[delay % 3], kind, delay, command_first)

    # an access that has completed is seen by the next segment
    for flow in flows:
        for _ in range(3):
            entry = run.model.make_context(run.random.getrandbits(32),
                                           run.random.randrange(65536),
                                           run.random.getrandbits(16))
            run.context_write(flow, entry)
            run.segment(flow, 20, run.random.randint(1, 200), run.random_lane())
            run.segment(flow, 0, run.random.randint(1, 200), run.random_lane())
        run.drain()

    # accesses to other flows of the same bank during traffic
    for i in range(12):
        busy = flows[i % 2]
        quiet = flows[2] if i % 2 else flows[3] + 16
        traffic(run, [busy], 3, 64, 600)
        run.context_write(quiet, run.model.make_context(run.random.getrandbits(32),
                                                        run.random.randrange(65536), i))
        run.write(CONTEXT_COMMAND, quiet)
        run.read(CONTEXT_DATA_LOW)
        run.read(CONTEXT_DATA_HIGH)
    run.drain()

    # one row in all sixteen banks
    # All banks see the one write enable, and only the chip enables keep an update in its own bank.
    row_flows = [16 * 200 + bank for bank in range(16)]
    for flow in row_flows:
        run.random_context(flow)
    for _ in range(2):
        for flow in row_flows:
            run.segment(flow, run.random.randint(0, 40), run.random.randint(1, 120),
                        run.random_lane())
    run.drain()
    run.finish(flows + [flows[3] + 16] + row_flows)


def run_records(run):
    prologue(run)
    run.write(INTERRUPT_ENABLE, 0xF)
    flows = [4, 20, 333, 3333]
    for flow in flows:
        run.random_context(flow)
    run.drain()

    # out of order, before and after the expected sequence
    for i in range(16):
        flow = flows[i % 4]
        expected = run.model.context_sequence(run.model.context[flow])
        delta = run.random.choice([1, -1, 1 << 31, run.random.getrandbits(32)])
        header = run.random.randint(0, 200)
        run.segment(flow, header, run.random.randint(0, 500), run.random_lane(),
                    sequence=(expected + delta) & MASK32)
        run.segment(flow, run.random.randint(0, 60), run.random.randint(1, 300),
                    run.random_lane())
    run.drain()
    run.read(INTERRUPT_STATUS)
    run.op(OP_IRQ, 1)
    run.write(INTERRUPT_STATUS, 0xF)
    run.op(OP_IRQ, 0)

    # unsplit long headers, zero-length payloads
    for i in range(24):
        flow = flows[i % 4]
        lane = run.random_lane()
        if i % 3 == 0:
            run.segment(flow, run.random.randint(run.header_bytes + 1, 255),
                        run.random.choice([0, 1, 100, 2000]), lane)
        elif i % 3 == 1:
            run.segment(flow, run.random.randint(1, run.header_bytes), 0, lane)
        else:
            run.segment(flow, run.random.choice([0, run.header_bytes, run.header_bytes + 1]),
                        run.random.randint(1, 200), lane)
    run.drain()
    run.read(UNSPLIT_COUNT)

    # full ring
    for ring_size in (2, 0):
        slots = 1 << ring_size
        run.write(CONTROL, 0)
        run.write(RING_CONSUMER, run.model.record_index)
        run.write(RING_SIZE, ring_size)
        run.write(CONTROL, 1)
        run.write(INTERRUPT_STATUS, 0xF)
        indexes = []
        for i in range(slots + 2):
            indexes.append(run.new_segment(flows[i % 2], 40, run.random.randint(1, 300),
                                           run.random_lane()))
        for index in indexes:
            run.queue(index)
        for index in indexes[:slots]:
            run.expect(index)
        run.drain(outputs_only=True)
        run.op(OP_WAIT_TAKEN, indexes[slots - 1], 0)
        run.idle(60)
        run.op(OP_PENDING, indexes[slots])
        run.model.ring_full_event()
        run.read(STATUS, mask=0x1)
        run.read(INTERRUPT_STATUS)
        run.read(RING_PRODUCER)
        run.op(OP_IRQ, 1)
        run.write(RING_CONSUMER, (run.model.registers[RING_CONSUMER] + 1) & MASK16)
        run.expect(indexes[slots])
        run.drain(outputs_only=True)
        run.op(OP_PENDING, indexes[slots + 1])
        run.write(RING_CONSUMER, (run.model.registers[RING_CONSUMER] + 1) & MASK16)
        run.expect(indexes[slots + 1])
        run.drain()
        run.read(RING_PRODUCER)
        run.write(RING_CONSUMER, run.model.record_index)
        run.read(STATUS)
        run.write(INTERRUPT_STATUS, 0x8)
        run.read(INTERRUPT_STATUS)
    run.write(CONTROL, 0)
    run.write(RING_SIZE, 15)
    run.write(CONTROL, 1)

    # length errors, each followed by correct segments
    run.write(INTERRUPT_STATUS, 0xF)
    for i in range(8):
        flow = flows[i % 4]
        header = run.random.randint(0, 100)
        payload = run.random.randint(1, 400)
        valid = max(1, header + payload + run.random.choice([-64, -5, -1, 1, 7, 70]))
        run.drain()
        run.op(OP_IGNORE, 1)
        index = run.new_segment(flow, header, payload, run.random_lane(), valid=valid)
        run.queue(index)
        result = run.expect(index, records=False, payload=False)
        run.op(OP_WAIT_TAKEN, index, 0)
        run.op(OP_QUIET, 200)
        run.op(OP_IGNORE, 0)
        run.context_check(flow)
        for _ in range(2):
            run.segment(flow, run.random.randint(0, 60), run.random.randint(1, 300),
                        run.random_lane())
    run.drain()
    run.read(LENGTH_ERROR_COUNT)
    run.read(INTERRUPT_STATUS)
    run.op(OP_IRQ, 1)
    run.finish(flows)


def run_registers(run):
    run.poll_okay()

    # reset values
    for offset in sorted(REGISTERS):
        run.read(offset)

    # access types
    patterns = [MASK32, 0, 0xA5A5A5A5, 0x5A5A5A5A, 0x12345678]
    run.write(CONTROL, 0)
    for offset, (name, writable, reset) in sorted(REGISTERS.items()):
        if offset in (CONTROL, INTERRUPT_STATUS, CONTEXT_COMMAND):
            continue
        for value in patterns:
            run.write(offset, value)
            run.read(offset)
    run.write(CONTEXT_COMMAND, 0xFFFEF000 | 123)
    run.read(CONTEXT_COMMAND)
    run.write(RING_SIZE, 0x1F)
    run.read(RING_SIZE)
    run.write(RING_SIZE, 15)
    run.write(CONTROL, MASK32)
    run.read(CONTROL)

    # malformed accesses
    for size in (0, 1, 3, 4, 7):
        run.write(PAYLOAD_BASE_HIGH, 0x11110000 | size, size=size)
        run.read(PAYLOAD_BASE_HIGH, size=size)
        run.read(PAYLOAD_BASE_HIGH)
    for offset in (0x011, 0x012, 0x013, 0x035, 0x066, 0x06B):
        run.write(offset, MASK32)
        run.read(offset)
    for offset in (0x00C, 0x02C, 0x038, 0x03C, 0x054, 0x058, 0x05C, 0x06C, 0x070, 0x100,
                   0x400, 0x800, 0xFFC):
        run.write(offset, MASK32)
        run.read(offset)
    run.check_registers()

    # transfers to another slave, with wait states
    run.ahb(INTERRUPT_ENABLE, True, data=0x5, hsel=False, other_waits=3, nowait=True)
    run.write(RING_CONSUMER, 0x1234, nowait=True)
    run.ahb(RING_CONSUMER, False, hsel=False, other_waits=0, nowait=True)
    run.read(RING_CONSUMER, nowait=True)
    run.ahb(CONTEXT_DATA_LOW, True, data=0xDEAD, hsel=False, other_waits=5, nowait=True)
    run.read(CONTEXT_DATA_LOW)
    run.read(INTERRUPT_ENABLE)

    # back-to-back accesses
    for offset in (CONTEXT_DATA_LOW, RING_BASE_HIGH, INTERRUPT_ENABLE, RING_CONSUMER):
        value = run.random.getrandbits(32)
        run.write(offset, value, nowait=True)
        run.read(offset, nowait=True)
        run.write(offset, ~value & MASK32, nowait=True)
        run.read(offset)
    run.write(RING_CONSUMER, 0)
    run.write(INTERRUPT_ENABLE, 0)
    run.check_registers()

    # segments wait while ENABLE is 0
    run.setup()
    flow = 42
    run.write(CONTROL, 0)
    index = run.new_segment(flow, 16, 100, 3)
    run.queue(index)
    run.idle(80)
    run.op(OP_PENDING, index)
    run.write(CONTROL, 1)
    run.expect(index)
    run.drain()

    # a segment in flight under payload backpressure
    run.ready(READY_LOW, READY_LOW)
    index = run.segment(flow, 32, 3000, 0)
    run.op(OP_WAIT_TAKEN, index, 1)
    run.idle(20)
    run.ahb(STATUS, False, data=0x2, mask=0x2)
    run.ready(READY_HIGH)
    run.drain()
    run.op(OP_QUIET, 16)
    run.read(STATUS)

    # interrupt sources, enables and irq
    run.write(INTERRUPT_STATUS, 0xF)
    run.op(OP_IRQ, 0)
    run.segment(flow, 10, 10, 0)
    run.drain()
    run.read(INTERRUPT_STATUS)
    run.op(OP_IRQ, 0)
    run.write(INTERRUPT_ENABLE, 0x1)
    run.op(OP_IRQ, 1)
    run.write(INTERRUPT_ENABLE, 0xE)
    run.op(OP_IRQ, 0)
    expected = run.model.context_sequence(run.model.context[flow])
    run.segment(flow, 10, 10, 0, sequence=expected + 5)
    run.drain()
    run.read(INTERRUPT_STATUS)
    run.op(OP_IRQ, 1)
    run.write(INTERRUPT_STATUS, 0x1)
    run.read(INTERRUPT_STATUS)
    run.op(OP_IRQ, 1)
    run.write(INTERRUPT_STATUS, 0x2)
    run.read(INTERRUPT_STATUS)
    run.op(OP_IRQ, 0)
    run.write(INTERRUPT_ENABLE, 0x4)
    run.drain()
    run.op(OP_IGNORE, 1)
    index = run.new_segment(flow, 10, 10, 0, valid=25)
    run.queue(index)
    run.expect(index, records=False, payload=False)
    run.op(OP_WAIT_TAKEN, index, 0)
    run.op(OP_QUIET, 200)
    run.op(OP_IGNORE, 0)
    run.read(INTERRUPT_STATUS)
    run.op(OP_IRQ, 1)
    run.write(INTERRUPT_STATUS, 0x7)
    run.op(OP_IRQ, 0)
    run.read(INTERRUPT_STATUS)
    run.finish([flow])


def run_random(run):
    prologue(run)
    flows = [run.random.randrange(4096) for _ in range(10)] + [8, 24]
    for flow in flows:
        run.random_context(flow)
    run.drain()
    for block in range(12):
        run.ready(READY_RANDOM, READY_RANDOM, run.random.choice([0, 32, 96, 160]),
                  run.random.choice([0, 64, 192]))
        for _ in range(16):
            flow = run.random.choice(flows)
            size = run.random.choice([1, 2, 64, 65, 128, 700, 1460, 3000,
                                      run.random.randint(1, 4000)])
            header = run.random.randint(0, min(size, 200))
            sequence = None
            if run.random.random() < 0.1:
                sequence = run.random.getrandbits(32)
            run.segment(flow, header, size - header, run.random_lane(), sequence=sequence,
                        gap=run.random.choice([0, 0, 30, 120]),
                        pre_gap=run.random.choice([0, 0, 0, 1, 2, 5]))
        if block % 4 == 3:
            run.drain()
            run.read(SEGMENT_COUNT)
            run.read(PLACED_BYTE_COUNT)
    run.finish(flows)


def bad_identification(run):
    run.poll_okay()
    run.ahb(IDENTIFICATION, False, data=run.model.identification() ^ 1)
    run.op(OP_END)


def bad_payload_address(run):
    prologue(run)
    run.segment(12, 40, 600, 9)
    run.payload[-1] += BEAT_BYTES
    run.finish([12])


def bad_stall_limit(run):
    prologue(run)
    flow = 300
    entry = run.model.context[flow]
    run.context_write(flow, run.model.make_context(run.model.context_sequence(entry),
                                                   4000, entry >> 48))
    run.drain()
    run.op(OP_STALL_LIMIT, 0)
    index = run.new_segment(flow, 40, 2000, 9)
    run.queue(index)
    result = run.expect(index)
    allowed = page_bubbles(run.segments[index][1], result)
    assert allowed == 1
    run.drain()
    run.op(OP_STALL_LIMIT, 1, allowed - 1)
    run.finish([flow])


BAD_RUNS = [
    ("bad_identification", bad_identification),
    ("bad_payload_address", bad_payload_address),
    ("bad_stall_limit", bad_stall_limit),
]

RUNS = [
    ("workload", run_workload),
    ("latency", run_latency),
    ("backpressure", run_backpressure),
    ("spacing", run_spacing),
    ("pages", run_pages),
    ("core_reset", run_core_reset),
    ("ahb_reset", run_ahb_reset),
    ("context", run_context),
    ("records", run_records),
    ("registers", run_registers),
    ("random", run_random),
]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files.")
    parser.add_argument("--out", default="tb/vectors")
    parser.add_argument("--header-bytes", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad", action="store_true",
                        help="write the vector sets that the testbench must fail")
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()

    command = "model/make_vectors.py --out %s --header-bytes %d --seed %d" % (
        arguments.out, arguments.header_bytes, arguments.seed)
    if arguments.bad:
        command += " --bad"
    os.makedirs(arguments.out, exist_ok=True)
    for number, (name, build) in enumerate(BAD_RUNS if arguments.bad else RUNS):
        if arguments.runs and name not in arguments.runs:
            continue
        run = Run(name, arguments.seed * 1000 + number, arguments.header_bytes)
        build(run)
        run.save(arguments.out, command + (" " + name if arguments.runs else ""))
        print("%-14s %5d ops %5d segments %6d payload beats %5d record lines" % (
            name, len(run.program), len(run.segments), len(run.payload), len(run.records)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
