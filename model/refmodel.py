# ============================================================================
# refmodel.py : reference model of the adapter's message traffic
# ============================================================================

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Message classes and formats
# ---------------------------------------------------------------------------

EMPTY = 0
M2S_REQ = 1
M2S_RWD = 2
S2M_NDR = 3
S2M_DRS = 4

BEATS = 4
BEAT_BITS = 128
BEAT_MASK = (1 << BEAT_BITS) - 1
LINE_MASK = (1 << (BEATS * BEAT_BITS)) - 1


class ModelMismatch(AssertionError):
    pass


@dataclass(frozen=True)
class Header:
    cls: int
    poison: bool = False
    opcode: int = 0
    tag: int = 0
    address: int = 0
    meta: int = 0

    def pack(self) -> int:
        return (self.cls & 0x7
                | int(self.poison) << 3
                | (self.opcode & 0xF) << 4
                | (self.tag & 0xFFFF) << 8
                | (self.address & ((1 << 52) - 1)) << 24
                | (self.meta & 0xFFFFF) << 76)

    @classmethod
    def unpack(cls, value: int) -> Header:
        return cls(cls=value & 0x7,
                   poison=bool(value >> 3 & 1),
                   opcode=value >> 4 & 0xF,
                   tag=value >> 8 & 0xFFFF,
                   address=value >> 24 & ((1 << 52) - 1),
                   meta=value >> 76 & 0xFFFFF)

    def with_poison(self, poison: bool) -> Header:
        return Header(self.cls, poison, self.opcode, self.tag, self.address, self.meta)


def beat(line: int, index: int) -> int:
    return line >> (index * BEAT_BITS) & BEAT_MASK


@dataclass(frozen=True)
class Line:
    data: int
    poison: tuple[bool, bool, bool, bool] = (False, False, False, False)

    def beats(self) -> list[tuple[int, bool]]:
        return [(beat(self.data, b), self.poison[b]) for b in range(BEATS)]

    @property
    def poisoned(self) -> bool:
        return any(self.poison)


POISONED_LINE = Line(0, (True, True, True, True))


@dataclass(frozen=True)
class M2SMessage:
    header: Header
    line: int | None = None      # RwD only, 512 bits
    viral: bool = False          # viral bit of the flit that carried it


@dataclass(frozen=True)
class S2MMessage:
    header: Header
    line: Line | None = None     # DRS only, with the emulator's beat poison


# ---------------------------------------------------------------------------
# Pure predictions, no resets
# ---------------------------------------------------------------------------

@dataclass
class EmulatorPort:
    req: list[Header] = field(default_factory=list)
    rwd: list[Header] = field(default_factory=list)
    lines: list[Line] = field(default_factory=list)
    viral: bool = False


def predict_m2s(messages: list[M2SMessage]) -> EmulatorPort:
    port = EmulatorPort()
    for message in messages:
        port.viral |= message.viral
        if message.header.cls == M2S_REQ:
            port.req.append(message.header)
        elif message.header.cls == M2S_RWD:
            if message.line is None:
                raise ValueError("RwD without a line")
            port.rwd.append(message.header)
            poison = message.header.poison
            port.lines.append(Line(message.line & LINE_MASK, (poison,) * BEATS))
    return port


@dataclass(frozen=True)
class HostResponse:
    header: Header
    line: int | None = None


def host_header(message: S2MMessage) -> Header:
    if message.header.cls == S2M_DRS:
        assert message.line is not None
        return message.header.with_poison(message.header.poison or message.line.poisoned)
    return message.header


def predict_s2m(messages: list[S2MMessage]) -> list[HostResponse]:
    host = []
    for message in messages:
        if message.header.cls == S2M_NDR:
            host.append(HostResponse(message.header))
        elif message.header.cls == S2M_DRS:
            if message.line is None:
                raise ValueError("DRS without a line")
            host.append(HostResponse(host_header(message), message.line.data))
    return host


# ---------------------------------------------------------------------------
# Scoreboard with resets
# ---------------------------------------------------------------------------

DROP = "drop"


@dataclass
class HostSlot:
    response: HostResponse | None
    optional: bool = False


class Scoreboard:
    """Checks both ports against the traffic given so far.

    A reset drops whole messages only.  Host-bound messages in flight at an
    emulator reset may or may not arrive, so they become optional.
    """

    def __init__(self) -> None:
        self.req: deque[Header] = deque()
        self.rwd: deque[Header] = deque()
        self.lines: deque[Line] = deque()
        self.beats_due: deque[tuple[int, bool]] = deque()

        self.host: deque[HostSlot] = deque()
        self.drs_headers: dict[int, object] = {}
        self.drs_lines: dict[int, object] = {}
        self.drs_slots: dict[int, HostSlot] = {}
        self.drs_header_count = 0
        self.drs_line_count = 0
        self.s2m_beats: list[tuple[int, bool]] = []
        self.owed = 0
        self.stale = 0

        self.viral_rx = False
        self.viral_tx = False
        self.emulator_in_reset = False

    # host to emulator

    def host_sends(self, message: M2SMessage) -> None:
        if message.viral:
            self.viral_rx = True
        if self.emulator_in_reset:
            return
        cls = message.header.cls
        if cls == M2S_REQ:
            self.req.append(message.header)
        elif cls == M2S_RWD:
            if message.line is None:
                raise ValueError("RwD without a line")
            self.rwd.append(message.header)
            self.lines.append(Line(message.line & LINE_MASK, (message.header.poison,) * BEATS))

    def emulator_takes_header(self, value: int, poison: bool) -> None:
        header = Header.unpack(value)
        if poison != header.poison:
            raise ModelMismatch(f"header poison pin {poison} differs from header bit")
        if self.stale:
            raise ModelMismatch("header offered while stale responses are still owed")
        if header.cls == M2S_REQ:
            queue = self.req
        elif header.cls == M2S_RWD:
            queue = self.rwd
        else:
            raise ModelMismatch(f"class {header.cls} offered at the emulator port")
        if not queue:
            raise ModelMismatch(f"unexpected {header} at the emulator port")
        expected = queue.popleft()
        if header != expected:
            raise ModelMismatch(f"emulator took {header}, expected {expected}")
        if header.cls == M2S_RWD:
            self.beats_due.extend(self.lines.popleft().beats())
        self.owed += 1

    def emulator_takes_beat(self, data: int, poison: bool) -> None:
        if not self.beats_due:
            raise ModelMismatch("data beat ahead of its RwD header")
        expected = self.beats_due.popleft()
        if (data, poison) != expected:
            raise ModelMismatch(f"beat {(hex(data), poison)}, expected {(hex(expected[0]), expected[1])}")

    # emulator to host

    def emulator_sends_header(self, value: int) -> None:
        header = Header.unpack(value)
        if header.cls not in (S2M_NDR, S2M_DRS):
            return
        stale = self.stale > 0
        if stale:
            self.stale -= 1
        else:
            self.owed = max(self.owed - 1, 0)
        if header.cls == S2M_NDR:
            if not stale:
                self.host.append(HostSlot(HostResponse(header)))
            return

        index = self.drs_header_count
        self.drs_header_count += 1
        if self.drs_headers.get(index) == DROP or stale:
            self.drs_headers[index] = DROP
        else:
            self.drs_headers[index] = header
            self.drs_slots[index] = HostSlot(None)
            self.host.append(self.drs_slots[index])
        self._pair(index)

    def emulator_sends_beat(self, data: int, poison: bool) -> None:
        self.s2m_beats.append((data & BEAT_MASK, poison))
        if len(self.s2m_beats) < BEATS:
            return
        line = Line(sum(d << (b * BEAT_BITS) for b, (d, _) in enumerate(self.s2m_beats)),
                    tuple(p for _, p in self.s2m_beats))
        self.s2m_beats = []
        index = self.drs_line_count
        self.drs_line_count += 1
        if self.drs_lines.get(index) != DROP:
            self.drs_lines[index] = line
        self._pair(index)

    def emulator_sends_line(self, line: Line) -> None:
        for data, poison in line.beats():
            self.emulator_sends_beat(data, poison)

    def _pair(self, index: int) -> None:
        header = self.drs_headers.get(index)
        line = self.drs_lines.get(index)
        if header is None or line is None or index >= min(self.drs_header_count, self.drs_line_count):
            return
        del self.drs_headers[index]
        del self.drs_lines[index]
        slot = self.drs_slots.pop(index, None)
        if header == DROP or line == DROP:
            if slot is not None:
                self.host.remove(slot)
            return
        slot.response = HostResponse(header.with_poison(header.poison or line.poisoned), line.data)

    def host_receives(self, value: int, line: int | None = None) -> None:
        got = HostResponse(Header.unpack(value), line)
        while self.host:
            slot = self.host[0]
            if slot.response == got:
                self.host.popleft()
                return
            if not slot.optional:
                expected = slot.response or "a DRS still waiting for its line"
                raise ModelMismatch(f"host got {got}, expected {expected}")
            self.host.popleft()
        raise ModelMismatch(f"host got {got} with nothing due")

    # viral

    def emulator_viral(self) -> None:
        self.viral_tx = True

    @property
    def expect_emu_m2s_viral(self) -> bool:
        return self.viral_rx and not self.emulator_in_reset

    @property
    def expect_host_viral(self) -> bool:
        return self.viral_tx

    # resets, each alone

    def link_reset(self) -> None:
        self.req.clear()
        self.rwd.clear()
        self.lines.clear()

        # lines owed to headers already taken end as poisoned zero beats
        self.beats_due = deque([(0, True)] * len(self.beats_due))

        # half-given DRS: the other half is dropped when it arrives
        self.host.clear()
        for index in range(min(self.drs_header_count, self.drs_line_count),
                           max(self.drs_header_count, self.drs_line_count)):
            self.drs_headers[index] = DROP
            self.drs_lines[index] = DROP
        if self.s2m_beats:
            self.drs_lines[self.drs_line_count] = DROP
            self.drs_headers[self.drs_line_count] = DROP
        self.drs_slots.clear()

        self.stale = self.owed
        self.owed = 0
        self.viral_rx = False
        self.viral_tx = False

    def emulator_reset_start(self) -> None:
        self.emulator_in_reset = True
        self.req.clear()
        self.rwd.clear()
        self.lines.clear()
        self.beats_due.clear()
        for slot in self.host:
            slot.optional = True
        self.host = deque(slot for slot in self.host if slot.response is not None)
        self.drs_headers.clear()
        self.drs_lines.clear()
        self.drs_slots.clear()
        self.drs_header_count = 0
        self.drs_line_count = 0
        self.s2m_beats = []
        self.owed = 0
        self.stale = 0
        self.viral_tx = True

    def emulator_reset_end(self) -> None:
        self.emulator_in_reset = False

    def config_reset(self) -> None:
        pass

    # end of a run

    def finish(self) -> None:
        left = [name for name, queue in (("Req", self.req), ("RwD", self.rwd), ("beats", self.beats_due))
                if queue]
        if any(not slot.optional for slot in self.host):
            left.append("host responses")
        if left:
            raise ModelMismatch("not delivered: " + ", ".join(left))
