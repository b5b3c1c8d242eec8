# ----------------------------------------------------------------------
# jpm_ref.py    bit-accurate reference model of Dalkeith-JPM
# ----------------------------------------------------------------------

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction
from typing import NamedTuple


# ======================================================================
# Short floating point
# ======================================================================

class FloatFields(NamedTuple):
    sign:        int
    exponent:    int
    mantissa:    int
    significand: int


@dataclass(frozen=True)
class FloatFormat:
    width:         int
    exponent_bits: int
    bias:          int
    mantissa_bits: int
    signed:        bool

    def encode(self, sign: int, exponent: int, mantissa: int) -> int:
        if not 0 <= exponent < 1 << self.exponent_bits:
            raise ValueError(f"exponent {exponent} out of range")
        if not 0 <= mantissa < 1 << self.mantissa_bits:
            raise ValueError(f"mantissa {mantissa} out of range")
        if sign and not self.signed:
            raise ValueError("unsigned format")
        bits = (exponent << self.mantissa_bits) | mantissa
        if self.signed:
            bits |= (sign & 1) << (self.width - 1)
        return bits

    def decode(self, bits: int) -> FloatFields:
        if not 0 <= bits < 1 << self.width:
            raise ValueError(f"field value {bits:#x} wider than {self.width} bits")
        mantissa = bits & ((1 << self.mantissa_bits) - 1)
        exponent = (bits >> self.mantissa_bits) & ((1 << self.exponent_bits) - 1)
        sign = (bits >> (self.width - 1)) & 1 if self.signed else 0
        significand = (1 << self.mantissa_bits) + mantissa
        return FloatFields(sign, exponent, mantissa, significand)

    def value(self, bits: int) -> Fraction:
        fields = self.decode(bits)
        if fields.exponent == 0:
            return Fraction(0)
        scale = fields.exponent - self.bias - self.mantissa_bits
        magnitude = Fraction(fields.significand) * Fraction(2) ** scale
        return -magnitude if fields.sign else magnitude


VELOCITY   = FloatFormat(width=16, exponent_bits=6, bias=32,  mantissa_bits=9,  signed=True)
HALF_ACCEL = FloatFormat(width=14, exponent_bits=6, bias=40,  mantissa_bits=7,  signed=True)
SIXTH_JERK = FloatFormat(width=10, exponent_bits=6, bias=48,  mantissa_bits=3,  signed=True)
MASS       = FloatFormat(width=24, exponent_bits=8, bias=128, mantissa_bits=16, signed=False)


# ======================================================================
# Record and predicted particle
# ======================================================================

TIME_MODULUS   = 4096
POSITION_MASK  = (1 << 32) - 1
RECORD_BITS    = 256
PARTICLE_BITS  = 168
AXIS_BITS      = 72
PARTICLE_AXIS  = 48
MASS_OFFSET    = 216
TIME_OFFSET    = 240
LEVEL_OFFSET   = 252
PARTICLE_MASS  = 144


@dataclass(frozen=True)
class Axis:
    position:   int = 0
    velocity:   int = 0
    half_accel: int = 0
    sixth_jerk: int = 0


@dataclass(frozen=True)
class Record:
    axes:   tuple[Axis, Axis, Axis] = (Axis(), Axis(), Axis())
    mass:   int = 0
    time:   int = 0
    level:  int = 0


@dataclass(frozen=True)
class Particle:
    positions:  tuple[int, int, int]
    velocities: tuple[int, int, int]
    mass:       int


def _field(word: int, offset: int, width: int) -> int:
    return (word >> offset) & ((1 << width) - 1)


def pack_record(record: Record) -> int:
    word = 0
    for index, axis in enumerate(record.axes):
        base = AXIS_BITS * index
        word |= (axis.position & POSITION_MASK) << base
        word |= _checked(axis.velocity, 16) << (base + 32)
        word |= _checked(axis.half_accel, 14) << (base + 48)
        word |= _checked(axis.sixth_jerk, 10) << (base + 62)
    word |= _checked(record.mass, 24) << MASS_OFFSET
    word |= _checked(record.time, 12) << TIME_OFFSET
    word |= _checked(record.level, 4) << LEVEL_OFFSET
    return word


def unpack_record(word: int) -> Record:
    axes = []
    for index in range(3):
        base = AXIS_BITS * index
        axes.append(Axis(position=_field(word, base, 32),
                         velocity=_field(word, base + 32, 16),
                         half_accel=_field(word, base + 48, 14),
                         sixth_jerk=_field(word, base + 62, 10)))
    return Record(axes=tuple(axes),
                  mass=_field(word, MASS_OFFSET, 24),
                  time=_field(word, TIME_OFFSET, 12),
                  level=_field(word, LEVEL_OFFSET, 4))


def pack_particle(particle: Particle) -> int:
    word = 0
    for index in range(3):
        base = PARTICLE_AXIS * index
        word |= (particle.positions[index] & POSITION_MASK) << base
        word |= _checked(particle.velocities[index], 16) << (base + 32)
    word |= _checked(particle.mass, 24) << PARTICLE_MASS
    return word


def unpack_particle(word: int) -> Particle:
    positions = tuple(_field(word, PARTICLE_AXIS * index, 32) for index in range(3))
    velocities = tuple(_field(word, PARTICLE_AXIS * index + 32, 16) for index in range(3))
    return Particle(positions, velocities, _field(word, PARTICLE_MASS, 24))


def _checked(value: int, width: int) -> int:
    if not 0 <= value < 1 << width:
        raise ValueError(f"value {value:#x} wider than {width} bits")
    return value


def record_beats(word: int) -> list[int]:
    return [_field(word, 32 * beat, 32) for beat in range(8)]


# ======================================================================
# Prediction arithmetic
# ======================================================================

VELOCITY_TERM_LIMIT = (1 << 62) - 1


class Term(NamedTuple):
    sign:     int
    exponent: int
    product:  int
    shift:    int


def round_shift(product: int, shift: int) -> int:
    if product < 0:
        raise ValueError("product must be unsigned")
    if shift >= 0:
        return product << shift
    return (product + (1 << (-shift - 1))) >> -shift


def rounded_term(term: Term) -> int:
    if term.exponent == 0:
        return 0
    magnitude = round_shift(term.product, term.shift)
    return -magnitude if term.sign else magnitude


def time_step(block_time: int, update_time: int) -> int:
    return (block_time - update_time) % TIME_MODULUS


def position_products(axis: Axis, dt: int) -> list[Term]:
    velocity = VELOCITY.decode(axis.velocity)
    accel = HALF_ACCEL.decode(axis.half_accel)
    jerk = SIXTH_JERK.decode(axis.sixth_jerk)
    return [
        Term(velocity.sign, velocity.exponent, velocity.significand * dt,      velocity.exponent - 41),
        Term(accel.sign,    accel.exponent,    accel.significand * dt ** 2,    accel.exponent - 47),
        Term(jerk.sign,     jerk.exponent,     jerk.significand * dt ** 3,     jerk.exponent - 51),
    ]


def velocity_products(axis: Axis, dt: int) -> list[Term]:
    velocity = VELOCITY.decode(axis.velocity)
    accel = HALF_ACCEL.decode(axis.half_accel)
    jerk = SIXTH_JERK.decode(axis.sixth_jerk)
    return [
        Term(velocity.sign, velocity.exponent, velocity.significand,           velocity.exponent - 17),
        Term(accel.sign,    accel.exponent,    accel.significand * dt,         accel.exponent - 22),
        Term(jerk.sign,     jerk.exponent,     3 * jerk.significand * dt ** 2, jerk.exponent - 27),
    ]


def position_terms(axis: Axis, dt: int) -> list[int]:
    return [rounded_term(term) & POSITION_MASK for term in position_products(axis, dt)]


def limit_term(value: int) -> int:
    if value > VELOCITY_TERM_LIMIT:
        return VELOCITY_TERM_LIMIT
    if value < -VELOCITY_TERM_LIMIT:
        return -VELOCITY_TERM_LIMIT
    return value


def velocity_terms(axis: Axis, dt: int) -> list[int]:
    return [limit_term(rounded_term(term)) for term in velocity_products(axis, dt)]


def velocity_encode(total: int) -> int:
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    top_bit = magnitude.bit_length() - 1

    # Nine bits below the leading one, rounded on the rest
    rounded = round_shift(magnitude, 9 - top_bit)
    exponent = top_bit + 8
    if rounded >> 10:
        rounded >>= 1
        exponent += 1

    if exponent > 63:
        return VELOCITY.encode(sign, 63, 511)
    return VELOCITY.encode(sign, exponent, rounded - 512)


def predict_position(axis: Axis, dt: int) -> int:
    return (axis.position + sum(position_terms(axis, dt))) & POSITION_MASK


def predict_velocity(axis: Axis, dt: int) -> int:
    return velocity_encode(sum(velocity_terms(axis, dt)))


def predict(record: Record | int, block_time: int) -> Particle:
    if isinstance(record, int):
        record = unpack_record(record)
    dt = time_step(block_time, record.time)
    positions = tuple(predict_position(axis, dt) for axis in record.axes)
    velocities = tuple(predict_velocity(axis, dt) for axis in record.axes)
    return Particle(positions, velocities, record.mass)


def predict_word(record_word: int, block_time: int) -> int:
    return pack_particle(predict(record_word, block_time))


# ======================================================================
# Due and overdue
# ======================================================================

MAX_LEVEL = 10


def is_due(level: int, block_step: int) -> bool:
    return level <= block_step


def is_overdue(level: int, dt: int) -> bool:
    return level > MAX_LEVEL or dt > 1 << level


# ======================================================================
# Transaction-level model of write-back, sweeps and commands
# ======================================================================

BANKS           = 4
BANK_RECORDS    = 512
BUFFER_RECORDS  = 64
RECORD_BEATS    = 8
RETRY_DEPTH     = 4
SB_DEPTH        = 64

REG_ID           = 0x000
REG_COMMAND      = 0x004
REG_STATUS       = 0x008
REG_STATUS_CLEAR = 0x00C
REG_BLOCK_TIME   = 0x010
REG_BLOCK_STEP   = 0x014
REG_DUE_COUNT    = 0x018
REG_BIST_RESULT  = 0x01C
REG_SWEEP_CYCLES = 0x020

ID_VALUE         = 0x4A504D01

COMMAND_SWEEP    = 1 << 0
COMMAND_BIST     = 1 << 1

STATUS_SWEEP_BUSY = 1 << 0
STATUS_BIST_BUSY  = 1 << 1
STATUS_BIST_DONE  = 1 << 2
STATUS_BIST_FAIL  = 1 << 3
STATUS_OVERDUE    = 1 << 4
STATUS_VOID       = 1 << 5
STATUS_CORE_RESET = 1 << 6
STATUS_WB_EMPTY   = 1 << 7
STATUS_STICKY     = STATUS_OVERDUE | STATUS_VOID

OKAY  = "OKAY"
ERROR = "ERROR"


@dataclass
class Entry:
    bank:    int
    address: int
    closed:  bool = False
    void:    bool = False
    drained: bool = False
    done:    bool = False


@dataclass
class OpenRecord:
    bank:    int
    address: int
    words:   list[int]


@dataclass
class Buffer:
    owner:   str = "fabric"
    records: list[int | None] = field(default_factory=list)


@dataclass
class SentParticle:
    bank:     int
    address:  int
    particle: Particle | None
    due:      bool
    overdue:  bool


@dataclass
class BankSweep:
    next_address: int = 0
    retry:        deque[int] = field(default_factory=deque)
    slots:        int = 0
    held:         int = 0
    sent:         list[SentParticle] = field(default_factory=list)

    @property
    def done(self) -> bool:
        return self.next_address == BANK_RECORDS and not self.retry


@dataclass
class SlotResult:
    kind:        str
    address:     int | None = None
    sent:        SentParticle | None = None
    write_first: bool = False


class TransactionModel:
    """Write-back path, sweeps and commands at the level of whole transfers.

    Every method is one event seen at a port or inside the core side.
    A test orders events by calling them: beats and AHB accesses on the
    fabric side, then cross() to pass allocations, closes and commands
    to the core side in order, drain() for the buffer read side, and
    read_slot() for one read slot of a bank's sweep.
    """

    def __init__(self, sb_depth: int = SB_DEPTH):
        if not 32 <= sb_depth <= 128:
            raise ValueError("SB_DEPTH must be 32 to 128")
        self.sb_depth = sb_depth
        self.banks: list[list[int | None]] = [[None] * BANK_RECORDS for _ in range(BANKS)]

        # Resets as seen by both sides
        self.core_in_reset = False
        self.fabric_in_reset = False

        # Register file
        self.block_time = 0
        self.block_step = 0
        self.sticky = 0
        self.due_count = 0
        self.bist_result = 0
        self.bist_done = False
        self.pending_sweep = False
        self.pending_bist = False

        # Core control
        self.sweep: list[BankSweep] | None = None
        self.last_sweep: list[BankSweep] | None = None
        self.sweep_time = 0
        self.sweep_step = 0
        self.bist_running = False

        self.framing = False
        self._flush_write_back()

    # ------------------------------------------------------------------
    # Write-back state
    # ------------------------------------------------------------------

    def _flush_write_back(self) -> None:
        self.record: OpenRecord | None = None
        self.tail_drop = False
        self.buffers = [Buffer(), Buffer()]
        self.filling = 0
        self.core_buffers: deque[int] = deque()
        self.drain_slot = 0
        self.credits = self.sb_depth
        self.channel: deque[tuple] = deque()
        self.scoreboard: deque[Entry] = deque()
        self.fabric_entries: deque[Entry] = deque()
        self.write_register: list[tuple[int, int, Entry] | None] = [None] * BANKS

    def _filling_has_slot(self) -> bool:
        buffer = self.buffers[self.filling]
        return buffer.owner == "fabric" and len(buffer.records) < BUFFER_RECORDS

    def between_records(self) -> bool:
        return self.record is None and not self.framing and not self.tail_drop

    def wb_empty(self) -> bool:
        buffers_back = all(buffer.owner == "fabric" and not buffer.records for buffer in self.buffers)
        return self.between_records() and buffers_back and self.credits == self.sb_depth

    # ------------------------------------------------------------------
    # Host stream
    # ------------------------------------------------------------------

    def tready(self) -> bool:
        if self.core_in_reset or self.fabric_in_reset:
            return False
        if self.pending_bist or self.bist_running:
            return False
        if self.record is not None or self.framing or self.tail_drop:
            return True
        return self.credits > 0 and self._filling_has_slot()

    def send_beat(self, data: int, dest: int, last: bool) -> bool:
        """Offer one beat; returns True when it is accepted."""
        if not self.tready():
            return False

        # Dropped beats
        if self.record is None and (self.framing or self.tail_drop):
            if last:
                self.framing = False
                self.tail_drop = False
                self._try_handover()
            return True

        # First beat
        if self.record is None:
            bank = (dest >> 9) & 3
            address = dest & (BANK_RECORDS - 1)
            self.credits -= 1
            self.framing = True
            self.record = OpenRecord(bank, address, [data])
            entry = Entry(bank, address)
            self.fabric_entries.append(entry)
            self.channel.append(("alloc", entry))
        else:
            self.record.words.append(data)

        # Record end
        beats = len(self.record.words)
        if last and beats == RECORD_BEATS:
            self._close(void=False)
        elif last:
            self._close(void=True)
        elif beats == RECORD_BEATS:
            self._close(void=True, framing=True)
            self.tail_drop = True
        return True

    def send_record(self, index: int, word: int, last_beat: int | None = RECORD_BEATS,
                    beats: int = RECORD_BEATS) -> int:
        """Send beats of one packet, tlast on beat last_beat (1-based); returns beats accepted."""
        data = record_beats(word)
        data += [0] * (beats - len(data))
        accepted = 0
        for beat in range(beats):
            if not self.send_beat(data[beat], index, last_beat == beat + 1):
                break
            accepted += 1
        return accepted

    def _close(self, void: bool, framing: bool = False) -> None:
        record = self.record
        word = None
        if not void:
            word = sum(value << (32 * beat) for beat, value in enumerate(record.words))
        self.buffers[self.filling].records.append(word)
        self.channel.append(("close", void))
        if void:
            self.sticky |= STATUS_VOID
        self.record = None
        self.framing = framing
        self._try_handover()

    def _try_handover(self) -> None:
        if self.record is not None:
            return
        current = self.buffers[self.filling]
        other = self.buffers[1 - self.filling]
        if current.owner != "fabric" or not current.records:
            return
        other_back = other.owner == "fabric" and not other.records
        if len(current.records) == BUFFER_RECORDS or other_back:
            current.owner = "core"
            self.core_buffers.append(self.filling)
            self.filling = 1 - self.filling

    # ------------------------------------------------------------------
    # AHB-Lite
    # ------------------------------------------------------------------

    def status(self) -> int:
        value = self.sticky
        if self.pending_sweep or self.sweep is not None:
            value |= STATUS_SWEEP_BUSY
        if self.pending_bist or self.bist_running:
            value |= STATUS_BIST_BUSY
        if self.bist_done:
            value |= STATUS_BIST_DONE
            if self.bist_result:
                value |= STATUS_BIST_FAIL
        if self.core_in_reset:
            value |= STATUS_CORE_RESET
        if self.wb_empty():
            value |= STATUS_WB_EMPTY
        return value

    def ahb_read(self, offset: int) -> int | None:
        """Register read; SWEEP_CYCLES is not a transaction-level figure and reads as None."""
        if self.fabric_in_reset:
            return 0
        offset &= 0xFFC
        if offset == REG_ID:
            return ID_VALUE
        if offset == REG_STATUS:
            return self.status()
        if offset == REG_BLOCK_TIME:
            return self.block_time
        if offset == REG_BLOCK_STEP:
            return self.block_step
        if offset == REG_DUE_COUNT:
            return self.due_count
        if offset == REG_BIST_RESULT:
            return self.bist_result
        if offset == REG_SWEEP_CYCLES:
            return None
        return 0

    def ahb_write(self, offset: int, value: int) -> str:
        if self.fabric_in_reset:
            return OKAY
        offset &= 0xFFC
        if offset == REG_COMMAND:
            return self._command(value)
        if offset == REG_STATUS_CLEAR:
            self.sticky &= ~(value & STATUS_STICKY)
        elif offset == REG_BLOCK_TIME:
            self.block_time = value & 0xFFF
        elif offset == REG_BLOCK_STEP:
            self.block_step = value & 0xF
        return OKAY

    def _command(self, value: int) -> str:
        status = self.status()
        busy = status & (STATUS_SWEEP_BUSY | STATUS_BIST_BUSY | STATUS_CORE_RESET)

        if value & COMMAND_SWEEP:
            if busy or value & COMMAND_BIST:
                return ERROR
            if self.block_step > MAX_LEVEL or self.block_time % (1 << self.block_step):
                return ERROR
            self.pending_sweep = True
            self.channel.append(("sweep", self.block_time, self.block_step))
            return OKAY

        if value & COMMAND_BIST:
            if busy or not status & STATUS_WB_EMPTY:
                return ERROR
            self.pending_bist = True
            self.bist_done = False
            self.channel.append(("bist",))
            return OKAY

        return OKAY

    # ------------------------------------------------------------------
    # Ordered crossing to the core side
    # ------------------------------------------------------------------

    def cross(self, count: int | None = None) -> int:
        """Deliver up to count messages (all by default) to the core side, in order."""
        if self.core_in_reset:
            return 0
        moved = 0
        while self.channel and (count is None or moved < count):
            message = self.channel.popleft()
            moved += 1
            if message[0] == "alloc":
                self.scoreboard.append(message[1])
            elif message[0] == "close":
                entry = self.fabric_entries.popleft()
                entry.closed = True
                entry.void = message[1]
            elif message[0] == "sweep":
                self.pending_sweep = False
                self.sweep_time = message[1]
                self.sweep_step = message[2]
                self.sweep = [BankSweep() for _ in range(BANKS)]
            elif message[0] == "bist":
                self.pending_bist = False
                self.bist_running = True
        return moved

    # ------------------------------------------------------------------
    # Drain, bank write and release
    # ------------------------------------------------------------------

    def live(self, bank: int, address: int) -> bool:
        return any(entry.bank == bank and entry.address == address for entry in self.scoreboard)

    def drain(self, commit: bool = True) -> str | None:
        """Drain the next record; returns 'written', 'void', 'registered' or None when blocked."""
        if self.core_in_reset or not self.core_buffers:
            return None
        entry = next((item for item in self.scoreboard if not item.drained), None)
        if entry is None or not entry.closed:
            return None
        bank = entry.bank
        if not entry.void and self.write_register[bank] is not None:
            return None

        buffer = self.buffers[self.core_buffers[0]]
        word = buffer.records[self.drain_slot]
        entry.drained = True
        self.drain_slot += 1
        if self.drain_slot == len(buffer.records):
            self._return_buffer()

        if entry.void:
            entry.done = True
            self._release()
            return "void"

        self.write_register[bank] = (entry.address, word, entry)
        if not commit:
            return "registered"
        self.commit(bank)
        return "written"

    def commit(self, bank: int) -> bool:
        """Issue the bank write held in the bank's write register."""
        pending = self.write_register[bank]
        if pending is None:
            return False
        address, word, entry = pending
        self.banks[bank][address] = word
        self.write_register[bank] = None
        entry.done = True
        self._release()
        return True

    def _release(self) -> None:
        while self.scoreboard and self.scoreboard[0].done:
            self.scoreboard.popleft()
            self.credits += 1

    def _return_buffer(self) -> None:
        index = self.core_buffers.popleft()
        self.buffers[index] = Buffer()
        self.drain_slot = 0
        self._try_handover()

    # ------------------------------------------------------------------
    # Sweep
    # ------------------------------------------------------------------

    def read_slot(self, bank: int) -> SlotResult:
        """One read slot of the running sweep in one bank.

        New addresses go first. The oldest retry entry is offered when
        the retry list is full or every address has been issued, and a
        retry that is held again goes to the back of the list. The
        interface leaves this order free.
        """
        if self.sweep is None or self.core_in_reset:
            return SlotResult("idle")
        state = self.sweep[bank]
        if state.done:
            return SlotResult("idle")

        write_first = self.commit(bank)

        if len(state.retry) == RETRY_DEPTH or state.next_address == BANK_RECORDS:
            address = state.retry.popleft()
        else:
            address = state.next_address
            state.next_address += 1
        state.slots += 1

        if self.live(bank, address):
            state.held += 1
            state.retry.append(address)
            result = SlotResult("held", address, write_first=write_first)
        else:
            sent = self._predict_read(bank, address)
            state.sent.append(sent)
            result = SlotResult("sent", address, sent, write_first)

        if all(item.done for item in self.sweep):
            self._end_sweep()
        return result

    def _predict_read(self, bank: int, address: int) -> SentParticle:
        word = self.banks[bank][address]
        if word is None:
            return SentParticle(bank, address, None, False, False)
        record = unpack_record(word)
        dt = time_step(self.sweep_time, record.time)
        return SentParticle(bank, address, predict(record, self.sweep_time),
                            is_due(record.level, self.sweep_step),
                            is_overdue(record.level, dt))

    def _end_sweep(self) -> None:
        sent = [particle for state in self.sweep for particle in state.sent]
        self.due_count = sum(particle.due for particle in sent)
        if any(particle.overdue for particle in sent):
            self.sticky |= STATUS_OVERDUE
        self.last_sweep = self.sweep
        self.sweep = None

    def run(self, limit: int = 100000) -> bool:
        """Cross, drain and sweep until nothing moves; False when a sweep is left stalled."""
        for _ in range(limit):
            moved = self.cross()
            moved += sum(self.commit(bank) for bank in range(BANKS))
            while self.drain() is not None:
                moved += 1
            if self.sweep is not None:
                before = [(state.next_address, len(state.sent)) for state in self.sweep]
                for bank in range(BANKS):
                    self.read_slot(bank)
                after = [(state.next_address, len(state.sent)) for state in self.sweep] if self.sweep else None
                moved += before != after
            if not moved:
                return self.sweep is None
        return False

    # ------------------------------------------------------------------
    # Memory BIST
    # ------------------------------------------------------------------

    def bist_finish(self, result: int = 0) -> None:
        """Complete a running BIST with an 18-bit fail vector; every bank record becomes unknown."""
        if not self.bist_running:
            return
        self.bist_running = False
        self._clear_banks()
        self.bist_result = result & 0x3FFFF
        self.bist_done = True

    def _clear_banks(self) -> None:
        self.banks = [[None] * BANK_RECORDS for _ in range(BANKS)]

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def core_reset_assert(self) -> None:
        self.core_in_reset = True
        self.pending_sweep = False
        self.pending_bist = False
        self.sweep = None
        if self.bist_running:
            self.bist_running = False
            self._clear_banks()
        self._flush_write_back()

    def core_reset_release(self) -> None:
        self.core_in_reset = False

    def core_reset(self) -> None:
        self.core_reset_assert()
        self.core_reset_release()

    def fabric_reset_assert(self) -> None:
        self.fabric_in_reset = True
        self.block_time = 0
        self.block_step = 0
        self.sticky = 0
        self.due_count = 0
        self.bist_result = 0
        self.bist_done = False
        self.pending_sweep = False
        self.pending_bist = False
        self.framing = False
        self._flush_write_back()

    def fabric_reset_release(self) -> None:
        self.fabric_in_reset = False

    def fabric_reset(self) -> None:
        self.fabric_reset_assert()
        self.fabric_reset_release()

    # ------------------------------------------------------------------
    # Test access
    # ------------------------------------------------------------------

    def preload(self, index: int, word: int) -> None:
        self.banks[(index >> 9) & 3][index & (BANK_RECORDS - 1)] = word

    def contents(self, index: int) -> int | None:
        return self.banks[(index >> 9) & 3][index & (BANK_RECORDS - 1)]
