"""Reference model of one Pyramidpeak-TOK tile."""

from dataclasses import dataclass, field
from math import ceil

WHITESPACE = (0x20, 0x09, 0x0A, 0x0D)
WINDOW_BYTES = 8
RING_ENTRIES = 64
LENGTH_MAX = 1023
OFFSET_MAX = 2047
TRUNCATE_SPAN = 60
LANES_MIN = 2
LANES_MAX = 4


def _crc32c_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            if value & 1:
                value = (value >> 1) ^ 0x82F63B78
            else:
                value >>= 1
        table.append(value)
    return table


CRC32C_TABLE = _crc32c_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for value in data:
        crc = (crc >> 8) ^ CRC32C_TABLE[(crc ^ value) & 0xFF]
    return crc ^ 0xFFFFFFFF


def fold_byte(value, enable):
    if enable and 0x41 <= value <= 0x5A:
        return value + 0x20
    return value


@dataclass
class TileConfig:
    delimiters: list = field(default_factory=list)
    quote: int = 0x22
    quote_enable: bool = False
    escape: int = 0x5C
    escape_enable: bool = False
    fold: bool = False

    def __post_init__(self):
        if len(self.delimiters) > 8:
            raise ValueError("at most eight delimiters")

    def is_delimiter(self, value):
        return any(enable and value == byte for byte, enable in self.delimiters)


@dataclass
class Descriptor:
    hash: int
    entry: int
    byte: int
    length: int
    offset: int
    truncated: bool
    forced: bool
    text: bytes

    def pack(self):
        word = self.hash & 0xFFFFFFFF
        word |= ((self.entry & 0x3F) << 3 | (self.byte & 0x7)) << 32
        word |= (self.length & 0x3FF) << 41
        word |= (self.offset & 0x7FF) << 51
        word |= int(self.truncated) << 62
        word |= int(self.forced) << 63
        return word


@dataclass
class WindowSegments:
    segments: int
    descriptors: int
    last: bool


@dataclass
class _OpenToken:
    window: int
    byte: int
    offset: int
    text: bytearray
    last_window: int


def _unpack_beat(beat):
    if len(beat) == 3:
        data, keep, last = beat
        forced = False
    else:
        data, keep, last, forced = beat
    if len(data) != WINDOW_BYTES:
        raise ValueError("a window holds exactly eight bytes")
    return bytes(data), keep & 0xFF, bool(last), bool(forced)


class Tile:
    def __init__(self, cfg):
        self.cfg = cfg
        self.window_count = 0
        self.record_window = 0
        self.quoted = False
        self.escape_pending = False
        self.token = None

    def _close(self, forced):
        token = self.token
        self.token = None
        span = token.last_window - token.window
        return Descriptor(
            hash=crc32c(bytes(token.text)),
            entry=token.window % RING_ENTRIES,
            byte=token.byte,
            length=min(len(token.text), LENGTH_MAX),
            offset=min(token.offset, OFFSET_MAX),
            truncated=span >= TRUNCATE_SPAN,
            forced=forced,
            text=bytes(token.text),
        )

    def _is_token_byte(self, value, valid):
        cfg = self.cfg
        if not valid:
            self.escape_pending = False
            return False
        if self.escape_pending:
            self.escape_pending = False
            return True
        if cfg.escape_enable and value == cfg.escape:
            self.escape_pending = True
            return True
        if cfg.quote_enable and value == cfg.quote:
            self.quoted = not self.quoted
            return False
        if self.quoted:
            return True
        if cfg.is_delimiter(value) or value in WHITESPACE:
            return False
        return True

    def step(self, beat):
        """Accept one window and return (descriptors, segments)."""
        data, keep, last, forced = _unpack_beat(beat)
        descriptors = []
        segments = 0
        previous_token_byte = False

        for index, value in enumerate(data):
            valid = bool(keep >> index & 1)
            if self._is_token_byte(value, valid):
                if not previous_token_byte:
                    segments += 1
                if self.token is None:
                    offset = self.record_window * WINDOW_BYTES + index
                    self.token = _OpenToken(self.window_count, index, offset, bytearray(), self.window_count)
                self.token.text.append(fold_byte(value, self.cfg.fold))
                self.token.last_window = self.window_count
                previous_token_byte = True
            else:
                if self.token is not None:
                    descriptors.append(self._close(forced))
                previous_token_byte = False

        # End of record
        if last:
            if self.token is not None:
                descriptors.append(self._close(forced))
            self.quoted = False
            self.escape_pending = False
            self.record_window = 0
        else:
            self.record_window += 1

        self.window_count += 1
        return descriptors, segments


def tokenize(beats, cfg):
    """Descriptors in port order. A token still open after the last beat gives none."""
    tile = Tile(cfg)
    descriptors = []
    for beat in beats:
        descriptors.extend(tile.step(beat)[0])
    return descriptors


def ring_text(beats, cfg):
    """Word written for each window in turn, to entry (window index mod 64)."""
    words = []
    for beat in beats:
        data = _unpack_beat(beat)[0]
        folded = bytes(fold_byte(value, cfg.fold) for value in data)
        words.append(int.from_bytes(folded, "little"))
    return words


def window_segments(beats, cfg):
    tile = Tile(cfg)
    windows = []
    for beat in beats:
        descriptors, segments = tile.step(beat)
        windows.append(WindowSegments(segments, len(descriptors), _unpack_beat(beat)[2]))
    return windows


def lane_schedule(window, lanes):
    """Cycles one window holds the hash lanes."""
    if not LANES_MIN <= lanes <= LANES_MAX:
        raise ValueError("lanes must be 2 to 4")
    cycles = max(1, ceil(window.segments / lanes))

    # The fifth descriptor of a TLAST window has no port lane in the first cycle.
    if window.last and window.descriptors > 4:
        cycles = max(cycles, 2)
    return cycles
