#!/usr/bin/env python3
"""Reference model of the Mallow-RTX retransmission engine."""

import argparse
import random
import sys
from collections import namedtuple

# GF(256)

GF_POLY = 0x11D
GF_EXP = [0] * 512
GF_LOG = [0] * 256

_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= GF_POLY
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(256) inverse of 0")
    return GF_EXP[255 - GF_LOG[a]]


def gf_pow_alpha(power):
    return GF_EXP[power % 255]


def poly_eval(coefficients, x):
    """Horner evaluation, highest power first."""
    result = 0
    for coefficient in coefficients:
        result = gf_mul(result, x) ^ coefficient
    return result


# REED-SOLOMON CODE

RS_CHECK_BYTES = 16
RS_MAX_ERRORS = 8

STATUS_NO_ERROR = 0
STATUS_CORRECTED = 1
STATUS_UNCORRECTABLE = 2


def rs_generator():
    """Generator coefficients, highest power first (leading 1 included)."""
    generator = [1]
    for root in range(RS_CHECK_BYTES):
        factor = gf_pow_alpha(root)
        product = generator + [0]
        for index in range(1, len(product)):
            product[index] ^= gf_mul(generator[index - 1], factor)
        generator = product
    return generator


RS_GENERATOR = rs_generator()


def rs_encode(message):
    """Check bytes for N-16 message bytes, the first of them for x^15."""
    remainder = [0] * RS_CHECK_BYTES
    for byte in message:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for index in range(RS_CHECK_BYTES):
                remainder[index] ^= gf_mul(feedback, RS_GENERATOR[index + 1])
    return bytes(remainder)


def rs_syndromes(codeword):
    return [poly_eval(codeword, gf_pow_alpha(root)) for root in range(RS_CHECK_BYTES)]


def _berlekamp_massey(syndromes):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(len(syndromes)):
        discrepancy = syndromes[step]
        for index in range(1, length + 1):
            if index < len(locator):
                discrepancy ^= gf_mul(locator[index], syndromes[step - index])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_mul(discrepancy, gf_inv(previous_discrepancy))
        update = [0] * shift + [gf_mul(scale, term) for term in previous]
        candidate = [
            (locator[i] if i < len(locator) else 0) ^ (update[i] if i < len(update) else 0)
            for i in range(max(len(locator), len(update)))
        ]
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def _poly_eval_low(coefficients, x):
    """Evaluation with the constant term first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


RsResult = namedtuple("RsResult", "status count decoded fixes")


def rs_decode(received):
    """Decode one shortened codeword of N bytes.

    fixes lists (byte index, XOR mask) in byte order. A codeword is uncorrectable when the
    locator degree is above 8 or differs from its number of roots at positions 0..N-1.
    """
    size = len(received)
    syndromes = rs_syndromes(received)
    if not any(syndromes):
        return RsResult(STATUS_NO_ERROR, 0, bytes(received), [])

    locator, length = _berlekamp_massey(syndromes)
    degree = len(locator) - 1
    if degree > RS_MAX_ERRORS or degree != length:
        return RsResult(STATUS_UNCORRECTABLE, 0, bytes(received), [])

    # Chien search over the shortened positions only
    roots = []
    for position in range(size):
        if _poly_eval_low(locator, gf_pow_alpha(-position)) == 0:
            roots.append(position)
    if len(roots) != degree:
        return RsResult(STATUS_UNCORRECTABLE, 0, bytes(received), [])

    # Forney, first root alpha^0
    evaluator = [0] * RS_CHECK_BYTES
    for i, syndrome in enumerate(syndromes):
        for j, term in enumerate(locator):
            if i + j < RS_CHECK_BYTES:
                evaluator[i + j] ^= gf_mul(syndrome, term)
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]

    decoded = bytearray(received)
    fixes = []
    for position in roots:
        locator_value = gf_pow_alpha(position)
        inverse = gf_pow_alpha(-position)
        numerator = gf_mul(locator_value, _poly_eval_low(evaluator, inverse))
        value = gf_mul(numerator, gf_inv(_poly_eval_low(derivative, inverse)))
        index = size - 1 - position
        decoded[index] ^= value
        fixes.append((index, value))
    fixes.sort()
    return RsResult(STATUS_CORRECTED, degree, bytes(decoded), fixes)


# EXTENDED GOLAY (24,12)

GOLAY_B_ROWS = [
    "110111000101",
    "101110001011",
    "011100010111",
    "111000101101",
    "110001011011",
    "100010110111",
    "000101101111",
    "001011011101",
    "010110111001",
    "101101110001",
    "011011100011",
    "111111111110",
]
GOLAY_B = [[int(bit) for bit in row] for row in GOLAY_B_ROWS]
GOLAY_UNCORRECTABLE = 4


def golay_parity(info):
    parity = 0
    for j in range(12):
        bit = 0
        for i in range(12):
            bit ^= ((info >> (11 - i)) & 1) & GOLAY_B[i][j]
        parity |= bit << (11 - j)
    return parity


def golay_encode(info):
    info &= 0xFFF
    return (info << 12) | golay_parity(info)


def _golay_syndrome_table():
    table = {}
    for first in range(-1, 24):
        for second in range(first, 24):
            for third in range(second, 24):
                pattern = 0
                for bit in (first, second, third):
                    if bit >= 0:
                        pattern |= 1 << bit
                syndrome = golay_parity(pattern >> 12) ^ (pattern & 0xFFF)
                weight = bin(pattern).count("1")
                if syndrome not in table or bin(table[syndrome]).count("1") > weight:
                    table[syndrome] = pattern
    return table


GOLAY_SYNDROMES = _golay_syndrome_table()


def golay_decode(word):
    """Return (info, errors); errors 4 means uncorrectable and info is the received one."""
    word &= 0xFFFFFF
    syndrome = golay_parity(word >> 12) ^ (word & 0xFFF)
    pattern = GOLAY_SYNDROMES.get(syndrome)
    if pattern is None:
        return (word >> 12) & 0xFFF, GOLAY_UNCORRECTABLE
    return ((word ^ pattern) >> 12) & 0xFFF, bin(pattern).count("1")


def golay_properties():
    """Brute force: minimum distance of the code and whether B times B transposed is I."""
    distance = min(bin(golay_encode(info)).count("1") for info in range(1, 4096))
    identity = True
    for row in range(12):
        for column in range(12):
            bit = 0
            for k in range(12):
                bit ^= GOLAY_B[row][k] & GOLAY_B[column][k]
            if bit != (1 if row == column else 0):
                identity = False
    return distance, identity


# RRC MESSAGES

RRC_ACK = 0
RRC_NACK = 1

RrcMessage = namedtuple("RrcMessage", "kind sid run")


def rrc_info(message):
    return ((message.kind & 1) << 11) | ((message.sid & 0xFF) << 3) | (message.run & 7)


def rrc_message(info):
    return RrcMessage((info >> 11) & 1, (info >> 3) & 0xFF, info & 7)


# DTU FORMAT

DTU_OVERHEAD = 20
DTU_SIZES = range(64, 129, 4)

Dtu = namedtuple("Dtu", "sid timestamp packet_start data")


def build_dtu(size, sid, timestamp, packet_start, data):
    capacity = size - DTU_OVERHEAD
    if len(data) > capacity:
        raise ValueError("DTU data longer than %d bytes" % capacity)
    message = bytearray(size - RS_CHECK_BYTES)
    message[0] = sid & 0xFF
    message[1] = timestamp & 0xFF
    message[2] = 1 if packet_start else 0
    message[3:3 + len(data)] = bytes(data)
    message[size - 17] = len(data)
    return bytes(message) + rs_encode(message)


def idle_dtu(size):
    return bytes(size)


def parse_dtu(codeword):
    size = len(codeword)
    count = codeword[size - 17]
    return Dtu(codeword[0], codeword[1], bool(codeword[2] & 1), bytes(codeword[3:3 + count]))


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


# TRANSMIT FRAMER


class TxFramer:
    """Packs TPS-TC bytes into DTUs by the three close rules."""

    def __init__(self, size=128):
        self.size = size
        self.sid = 0
        self.open_data = bytearray()
        self.open_packet_start = False
        self.open_timestamp = 0

    def capacity(self):
        return self.size - DTU_OVERHEAD

    def push(self, byte, sop, symbol_count):
        """Take one byte; return a closed DTU (Dtu) or None."""
        closed = None
        if sop and self.open_data:
            closed = self.close()
        if not self.open_data:
            self.open_packet_start = bool(sop)
            self.open_timestamp = symbol_count & 0xFF
        self.open_data.append(byte & 0xFF)
        if len(self.open_data) == self.capacity():
            if closed is not None:
                raise AssertionError("two closes on one byte")
            closed = self.close()
        return closed

    def needs_entry(self, sop):
        """True when the next byte opens a DTU, which holds a window entry from then on."""
        return not self.open_data or bool(sop)

    def close(self):
        """Close the open DTU (rules a, b and c); None when it holds no data."""
        if not self.open_data:
            return None
        dtu = Dtu(self.sid, self.open_timestamp, self.open_packet_start, bytes(self.open_data))
        self.sid = (self.sid + 1) & 0xFF
        self.open_data = bytearray()
        self.open_packet_start = False
        return dtu

    def discard_open(self):
        self.open_data = bytearray()
        self.open_packet_start = False


# TRANSMIT WINDOW

TX_EVENTS = ("built", "sent", "retransmits", "idle", "expired", "acked",
             "rrc_corrected", "rrc_discarded")


class TxEntry:
    def __init__(self, dtu):
        self.dtu = dtu
        self.sent = False
        self.pending = False
        self.last_send = 0
        self.reading = False
        self.retired = False


class TxWindow:
    """Window of live DTUs, kept in SID order from the tail."""

    def __init__(self, window=64, delay_bound=16, holdoff=4, max_errors=0, first_sid=0):
        self.window = window
        self.delay_bound = delay_bound
        self.holdoff = holdoff
        self.max_errors = max_errors
        self.symbol_count = 0
        self.head = (first_sid - 1) & 0xFF
        self.live = []
        self.freed_reading = 0
        self.counts = dict.fromkeys(TX_EVENTS, 0)

    # occupancy

    def tail(self):
        return self.live[0].dtu.sid if self.live else (self.head + 1) & 0xFF

    def free_entries(self):
        return self.window - len(self.live) - self.freed_reading

    def full(self):
        return self.free_entries() == 0

    def find(self, sid):
        offset = (sid - self.tail()) & 0xFF
        if offset < len(self.live):
            return self.live[offset]
        return None

    def age(self, entry):
        return (self.symbol_count - entry.dtu.timestamp) & 0xFF

    def expired(self, entry):
        return self.age(entry) > self.delay_bound

    def add(self, dtu):
        if self.full():
            raise AssertionError("DTU closed with no free entry")
        if dtu.sid != (self.head + 1) & 0xFF:
            raise AssertionError("SID %d out of order after head %d" % (dtu.sid, self.head))
        self.live.append(TxEntry(dtu))
        self.head = dtu.sid
        self.counts["built"] += 1

    def _retire(self, entry, event):
        self.live.remove(entry)
        self.counts[event] += 1
        entry.retired = True
        if entry.reading:
            self.freed_reading += 1

    # symbol and expiry

    def tx_symbol(self):
        self.symbol_count = (self.symbol_count + 1) & 0xFF
        self.expire()

    def expire(self):
        for entry in [entry for entry in self.live if self.expired(entry)]:
            self._retire(entry, "expired")

    # pick

    def pick(self):
        """Return ("retransmit", dtu), ("new", dtu) or ("idle", None), and the entry picked."""
        for entry in self.live:
            if entry.sent and entry.pending and not self.expired(entry):
                entry.pending = False
                entry.last_send = self.symbol_count
                entry.reading = True
                self.counts["retransmits"] += 1
                return "retransmit", entry
        for entry in self.live:
            if not entry.sent and not self.expired(entry):
                entry.sent = True
                entry.last_send = self.symbol_count
                entry.reading = True
                self.counts["sent"] += 1
                return "new", entry
        self.counts["idle"] += 1
        return "idle", None

    def read_done(self, entry):
        if entry.reading and entry.retired:
            self.freed_reading -= 1
        entry.reading = False

    # RRC apply

    def in_range(self, sid):
        low = (self.tail() - 1) & 0xFF
        return ((sid - low) & 0xFF) <= ((self.head - low) & 0xFF)

    def apply_rrc(self, word):
        """Decode one received RRC word and apply it; return the message or None."""
        info, errors = golay_decode(word)
        if errors > self.max_errors:
            self.counts["rrc_discarded"] += 1
            return None
        message = rrc_message(info)
        if not self.in_range(message.sid):
            self.counts["rrc_discarded"] += 1
            return None
        if errors:
            self.counts["rrc_corrected"] += 1

        last_acked = message.sid if message.kind == RRC_ACK else (message.sid - 1) & 0xFF
        while self.live and ((last_acked - self.tail()) & 0xFF) < 0x80:
            self._retire(self.live[0], "acked")

        if message.kind == RRC_NACK:
            for step in range(message.run + 1):
                entry = self.find((message.sid + step) & 0xFF)
                if entry is None or not entry.sent:
                    continue
                since = (self.symbol_count - entry.last_send) & 0xFF
                if since > self.holdoff:
                    entry.pending = True
        return message

    def clear(self):
        self.live = []
        self.freed_reading = 0


# RECEIVE RELEASE

RX_EVENTS = ("received", "corrected", "uncorrectable", "idle", "released", "dropped",
             "duplicates", "reserve_discards", "splice_discards", "skipped")

LOST_MAX = 7
QUIET_MARGIN = 2
QUIET_MAX = 127


class RxRelease:
    """Reorder buffer contents, release order and RRC builder, one DTU at a time."""

    def __init__(self, delay_bound=16, slots=64, idle_keeps_base=True):
        self.delay_bound = delay_bound
        self.reserve = slots - 5       # the next SID, one being read out, three arriving
        self.idle_keeps_base = idle_keeps_base
        self.symbol_count = 0
        self.counts = dict.fromkeys(RX_EVENTS, 0)
        self.reset()

    def reset(self):
        """Core reset or re-enable: base and offset both unknown."""
        self.base_known = False
        self.offset_known = False
        self.next_sid = 0
        self.offset = 0
        self.quiet_symbols = 0
        self.lost = 0
        self.behind = False
        self.splice = False
        self.table = {}

    def age(self, dtu):
        return signed8(self.symbol_count - dtu.timestamp - self.offset)

    def quiet_limit(self):
        return self.delay_bound + QUIET_MARGIN

    def forget_base(self):
        """Quiet forget. The offset stays for a further quiet limit, so that a late copy
        of a DTU released or skipped before is dropped instead of setting a new base.
        The count of uncorrectable codewords also stays, so a DTU lost just before the
        forget is still asked for by the next base."""
        self.base_known = False
        self.splice = False
        self.table = {}
        self.quiet_symbols = 0
        self.behind = False

    def check_quiet(self):
        if self.quiet_symbols < self.quiet_limit():
            return
        if self.base_known and not self.table:
            self.forget_base()
        elif not self.base_known and self.offset_known:
            self.offset_known = False
            self.quiet_symbols = 0

    def rx_symbol(self):
        self.symbol_count = (self.symbol_count + 1) & 0xFF
        self.quiet_symbols = min(self.quiet_symbols + 1, QUIET_MAX)
        self.check_quiet()

    def receive(self, codeword):
        """Decode and file one received codeword; return the event that it caused."""
        self.counts["received"] += 1
        result = rs_decode(codeword)
        size = len(codeword)

        # a count byte beyond the data field is treated as a decoder failure
        count_bad = result.decoded[size - 17] > size - DTU_OVERHEAD
        if result.status == STATUS_UNCORRECTABLE or count_bad:
            self.counts["uncorrectable"] += 1
            self.lost = min(self.lost + 1, LOST_MAX)
            return "uncorrectable"
        if result.status == STATUS_CORRECTED:
            self.counts["corrected"] += 1
        dtu = parse_dtu(result.decoded)
        if not dtu.data:
            self.counts["idle"] += 1
            self.idle()
            return "idle"
        return self.accept(dtu)

    def idle(self):
        """A correct idle DTU holds the base, except after a duplicate: a far end that
        restarted alone sends SIDs behind the next SID and must not be locked out."""
        if self.idle_keeps_base and self.base_known and not self.behind:
            self.quiet_symbols = 0

    def accept(self, dtu):
        if not self.base_known:
            if self.offset_known and self.age(dtu) >= self.delay_bound:
                self.counts["dropped"] += 1
                return "stale"
            if not self.offset_known:
                self.offset = (self.symbol_count - dtu.timestamp) & 0xFF
            self.base_known = True
            self.offset_known = True
            self.next_sid = (dtu.sid - self.lost) & 0xFF
            self.quiet_symbols = 0
            self.behind = False
            self.splice = True
        age = self.age(dtu)
        if age < 0:
            self.offset = (self.offset + age) & 0xFF

        ahead = signed8(dtu.sid - self.next_sid)
        if ahead < 0 or dtu.sid in self.table:
            self.counts["duplicates"] += 1
            self.behind = True
            return "duplicate"
        others = len(self.table) - (1 if self.next_sid in self.table else 0)
        if ahead > 0 and others >= self.reserve:
            self.counts["reserve_discards"] += 1
            return "reserve"
        self.table[dtu.sid] = dtu
        self.quiet_symbols = 0
        self.lost = 0
        self.behind = False
        return "kept"

    def release_step(self):
        """One release decision: (event, dtu) or (None, None) when nothing can move."""
        if not self.base_known:
            return None, None
        dtu = self.table.get(self.next_sid)
        if dtu is not None:
            del self.table[self.next_sid]
            self.next_sid = (self.next_sid + 1) & 0xFF
            if self.age(dtu) > self.delay_bound:
                self.splice = True
                self.counts["dropped"] += 1
                return "dropped", dtu
            if self.splice and not dtu.packet_start:
                self.counts["splice_discards"] += 1
                return "splice", dtu
            self.splice = False
            self.counts["released"] += 1
            return "released", dtu
        later = self.oldest_later()
        if later is not None and self.age(later) >= self.delay_bound:
            self.next_sid = (self.next_sid + 1) & 0xFF
            self.splice = True
            self.counts["skipped"] += 1
            return "skipped", None
        return None, None

    def release_all(self):
        events = []
        while True:
            event, dtu = self.release_step()
            if event is None:
                self.check_quiet()
                return events
            events.append((event, dtu))

    def oldest_later(self):
        if not self.table:
            return None
        sid = min(self.table, key=lambda s: (s - self.next_sid) & 0xFF)
        return self.table[sid]

    def rrc_message(self):
        """Message for the next RRC word, or None before the base is known."""
        if not self.base_known:
            return None
        if self.next_sid not in self.table and self.table:
            missing = 0
            while missing < 8 and (self.next_sid + missing) & 0xFF not in self.table:
                missing += 1
            return RrcMessage(RRC_NACK, self.next_sid, min(missing, 8) - 1)
        return RrcMessage(RRC_ACK, (self.next_sid - 1) & 0xFF, 0)

    def rrc_word(self):
        message = self.rrc_message()
        return None if message is None else golay_encode(rrc_info(message))


# LINK SIMULATION


def corrupt(codeword, generator):
    """Nine byte errors, one more than the code corrects."""
    damaged = bytearray(codeword)
    for index in generator.sample(range(len(codeword)), RS_MAX_ERRORS + 1):
        damaged[index] ^= generator.randrange(1, 256)
    return bytes(damaged)


def run_link(symbols=400, requests=4, load=0.8, loss=0.05, rrc_loss=0.05, size=64,
             window=16, delay_bound=8, holdoff=2, seed=1, phases=None, idle_keeps_base=True):
    """One direction at DTU level: framer, window, noisy line, release and RRC back.

    Every DTU and every RRC word takes one symbol across. A DTU hit by noise arrives as an
    uncorrectable codeword and an RRC word hit by noise is lost. phases is a list of
    (symbols, load) and replaces symbols and load when given. Returns the DTUs built, the
    DTUs released at the far end, and both sets of counters.
    """
    generator = random.Random(seed)
    framer = TxFramer(size)
    sender = TxWindow(window, delay_bound, holdoff)
    receiver = RxRelease(delay_bound, idle_keeps_base=idle_keeps_base)
    built = []
    delivered = []
    line = []
    rrc_path = []
    packet_left = 0
    budget = 0.0

    def close_into_window(dtu):
        if dtu is not None:
            sender.add(dtu)
            built.append(dtu)

    def deliver(events):
        delivered.extend(dtu for event, dtu in events if event == "released")

    for phase_symbols, phase_load in phases or [(symbols, load)]:
        rate = phase_load * requests * (size - DTU_OVERHEAD)
        for _ in range(phase_symbols):
            # TPS-TC bytes, held back while no entry is free for a new DTU
            budget = min(budget + rate, max(4.0 * size, 2.0 * rate))
            while budget >= 1:
                sop = packet_left == 0
                reserved = 1 if framer.open_data else 0
                if framer.needs_entry(sop) and sender.free_entries() <= reserved:
                    break
                if sop:
                    packet_left = generator.randint(1, 3 * (size - DTU_OVERHEAD))
                packet_left -= 1
                budget -= 1
                close_into_window(framer.push(generator.randrange(256), sop,
                                              sender.symbol_count))

            # framer requests
            arrived, line = line, []
            for _ in range(requests):
                kind, entry = sender.pick()
                if kind == "idle":
                    close_into_window(framer.close())
                    codeword = idle_dtu(size)
                else:
                    codeword = build_dtu(size, *entry.dtu)
                    sender.read_done(entry)
                if generator.random() < loss:
                    codeword = corrupt(codeword, generator)
                line.append(codeword)

            # far end
            for codeword in arrived:
                receiver.receive(codeword)
                deliver(receiver.release_all())
            receiver.rx_symbol()
            deliver(receiver.release_all())
            words, rrc_path = rrc_path, []
            word = receiver.rrc_word()
            if word is not None and generator.random() >= rrc_loss:
                rrc_path.append(word)

            # near end
            for word in words:
                sender.apply_rrc(word)
            sender.tx_symbol()

    return built, delivered, sender.counts, receiver.counts


BURSTS = [(60, 0.5), (40, 0.0), (60, 0.5), (4, 0.0)]


def burst_table(windows, idle_keeps_base=True):
    """Two bursts with an idle gap between, error-free line, N = 128, 24 DTUs a symbol."""
    rows = []
    for window in windows:
        built, delivered, sent, received = run_link(
            requests=24, loss=0, rrc_loss=0, size=128, window=window, delay_bound=16,
            holdoff=4, seed=3, phases=BURSTS, idle_keeps_base=idle_keeps_base)
        check_delivery(built, delivered)
        rows.append((window, len(built), len(delivered), sent["retransmits"],
                     sent["expired"], received["skipped"], received["duplicates"]))
    return rows


def check_delivery(built, delivered):
    """Released DTUs must be built ones, in order, once, and start a packet after a gap."""
    position = -1
    for dtu in delivered:
        found = position + 1
        while found < len(built) and built[found] != dtu:
            found += 1
        if found == len(built):
            raise AssertionError("DTU %d released out of order or twice" % dtu.sid)
        if found != position + 1 and not dtu.packet_start:
            raise AssertionError("DTU %d spliced onto an earlier packet" % dtu.sid)
        position = found
    return position


# SELF-TESTS


def _test_gf():
    for a in range(1, 256):
        assert gf_mul(a, gf_inv(a)) == 1
    assert len(set(GF_EXP[:255])) == 255
    return "255 inverses, alpha order 255"


def _test_rs():
    generator = random.Random(7)
    cases = 0
    miscorrected = 0
    for size in (64, 100, 128):
        for errors in range(0, 17):
            for _ in range(20):
                data = bytes(generator.randrange(256) for _ in range(size - 20))
                codeword = build_dtu(size, generator.randrange(256), 3, True, data)
                assert not any(rs_syndromes(codeword))
                received = bytearray(codeword)
                for index in generator.sample(range(size), errors):
                    received[index] ^= generator.randrange(1, 256)
                result = rs_decode(bytes(received))
                cases += 1
                if errors <= RS_MAX_ERRORS:
                    assert result.decoded == codeword, (size, errors)
                    assert result.count == errors
                elif result.status != STATUS_UNCORRECTABLE:
                    miscorrected += 1
                    assert not any(rs_syndromes(result.decoded))
    return "%d codewords, %d miscorrected beyond 8 errors" % (cases, miscorrected)


def _test_golay():
    distance, identity = golay_properties()
    assert distance == 8 and identity
    generator = random.Random(11)
    for _ in range(2000):
        info = generator.randrange(4096)
        errors = generator.randint(0, 4)
        word = golay_encode(info)
        for bit in generator.sample(range(24), errors):
            word ^= 1 << bit
        decoded, count = golay_decode(word)
        if errors < 4:
            assert (decoded, count) == (info, errors)
        else:
            assert count == GOLAY_UNCORRECTABLE
    return "minimum distance %d, B*B^T = I, 2000 words with 0..4 errors" % distance


def _test_dtu():
    for size in DTU_SIZES:
        assert not any(rs_syndromes(idle_dtu(size)))
        dtu = Dtu(17, 200, True, bytes(range(size - 20)))
        assert parse_dtu(build_dtu(size, *dtu)) == dtu
    framer = TxFramer(64)
    closed = [framer.push(byte, byte in (0, 50), 0) for byte in range(60)]
    lengths = [len(dtu.data) for dtu in closed if dtu is not None]
    assert lengths == [44, 6] and len(framer.close().data) == 10
    return "%d sizes, close rules a, b and c" % len(DTU_SIZES)


def _test_window():
    window = TxWindow(window=4, delay_bound=3, holdoff=1)
    for sid in range(4):
        window.add(Dtu(sid, 0, True, b"x"))
    assert window.full()
    picks = []
    for _ in range(5):
        kind, entry = window.pick()
        picks.append(kind)
        if entry is not None:
            window.read_done(entry)
    assert picks == ["new"] * 4 + ["idle"]
    window.apply_rrc(golay_encode(rrc_info(RrcMessage(RRC_NACK, 1, 1))))
    assert window.tail() == 1 and not window.find(1).pending
    window.tx_symbol()
    window.tx_symbol()
    window.apply_rrc(golay_encode(rrc_info(RrcMessage(RRC_NACK, 1, 1))))
    kind, entry = window.pick()
    assert kind == "retransmit" and entry.dtu.sid == 1
    assert window.pick()[1].dtu.sid == 2
    window.apply_rrc(golay_encode(rrc_info(RrcMessage(RRC_ACK, 200, 0))))
    assert window.counts["rrc_discarded"] == 1
    window.tx_symbol()
    window.tx_symbol()
    assert not window.live and window.counts["expired"] == 3
    assert window.free_entries() == 2
    return "pick order, holdoff, window range, expiry, read protection"


def _test_release():
    release = RxRelease(delay_bound=4)
    bad = corrupt(build_dtu(64, 7, 0, True, b"z"), random.Random(1))
    for _ in range(3):
        assert release.receive(bad) == "uncorrectable"
    message = bytearray(48)
    message[47] = 45
    assert release.receive(bytes(message) + rs_encode(message)) == "uncorrectable"

    # base at s - u, first release needs a packet start
    assert release.accept(Dtu(50, 0, False, b"a")) == "kept"
    assert release.next_sid == 46
    assert release.rrc_message() == RrcMessage(RRC_NACK, 46, 3)
    for _ in range(4):
        release.rx_symbol()
    events = [event for event, _ in release.release_all()]
    assert events == ["skipped"] * 4 + ["splice"]

    # after a duplicate, idle DTUs no longer hold the base
    assert release.accept(Dtu(49, 4, True, b"d")) == "duplicate"
    assert release.receive(idle_dtu(64)) == "idle"
    release.rx_symbol()
    assert release.base_known
    release.rx_symbol()
    assert not release.base_known and release.offset_known

    # the kept offset drops a stale DTU, and the next one sets the base at s
    assert release.accept(Dtu(51, 2, True, b"e")) == "stale"
    assert release.accept(Dtu(52, 3, True, b"f")) == "kept"
    assert release.rrc_message() == RrcMessage(RRC_ACK, 51, 0)
    assert [event for event, _ in release.release_all()] == ["released"]

    # the kept offset expires a quiet limit after the forget
    for _ in range(2 * release.quiet_limit()):
        release.rx_symbol()
    assert not release.base_known and not release.offset_known
    assert release.accept(Dtu(60, 0, True, b"g")) == "kept"
    assert [event for event, _ in release.release_all()] == ["released"]

    # idle DTUs alone hold the base
    for _ in range(5 * release.quiet_limit()):
        release.receive(idle_dtu(64))
        release.rx_symbol()
    assert release.base_known and release.counts["dropped"] == 1

    # a DTU corrupted before a quiet forget is asked for by the next base
    release = RxRelease(delay_bound=4)
    assert release.accept(Dtu(13, 0, True, b"h")) == "kept"
    assert [event for event, _ in release.release_all()] == ["released"]
    assert release.receive(bad) == "uncorrectable"
    for _ in range(release.quiet_limit()):
        release.rx_symbol()
    assert not release.base_known and release.offset_known
    assert release.accept(Dtu(15, 6, False, b"i")) == "kept"
    assert release.rrc_message() == RrcMessage(RRC_NACK, 14, 0)
    assert release.accept(Dtu(14, 6, True, b"j")) == "kept"
    assert [event for event, _ in release.release_all()] == ["released"] * 2
    assert release.rrc_message() == RrcMessage(RRC_ACK, 15, 0)
    return "base at s - u, splice at base, quiet forget, kept offset, idle hold, " \
        "loss before a forget"


def _test_link():
    results = []
    for seed in range(1, 4):
        built, delivered, sent, received = run_link(seed=seed)
        check_delivery(built, delivered)
        assert len(delivered) > 0.9 * len(built)
        results.append((len(delivered), len(built), sent["retransmits"]))
    built, delivered, _, received = run_link(loss=0, rrc_loss=0, phases=BURSTS)
    check_delivery(built, delivered)
    assert len(delivered) == len(built) and received["skipped"] == 0
    return ", ".join("%d of %d DTUs (%d resent)" % result for result in results) + \
        ", bursts %d of %d" % (len(delivered), len(built))


SELF_TESTS = (
    ("gf256", _test_gf),
    ("rs", _test_rs),
    ("golay", _test_golay),
    ("dtu", _test_dtu),
    ("window", _test_window),
    ("release", _test_release),
    ("link", _test_link),
)


def self_test():
    failed = 0
    for name, test in SELF_TESTS:
        try:
            print("PASS %-8s %s" % (name, test()))
        except AssertionError as error:
            failed += 1
            print("FAIL %-8s %s" % (name, error))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--bursts", action="store_true",
                        help="link simulation of two bursts at far-end windows 48 to 96")
    parser.add_argument("--idle-ignored", action="store_true",
                        help="with --bursts: idle DTUs do not hold the receive base")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if arguments.bursts:
        print("window  built  delivered  resent  expired  skipped  duplicates")
        for row in burst_table((48, 60, 64, 96), not arguments.idle_ignored):
            print("%6d %6d %10d %7d %8d %8d %11d" % row)
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
