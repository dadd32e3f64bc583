import unittest

from tok_model import (
    Descriptor,
    TileConfig,
    crc32c,
    lane_schedule,
    ring_text,
    tokenize,
    window_segments,
)


def bitwise_crc32c(data):
    crc = 0xFFFFFFFF
    for value in data:
        crc ^= value
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def window(text, keep=0xFF, last=False, forced=False):
    data = text.encode("latin-1") if isinstance(text, str) else bytes(text)
    assert len(data) == 8
    return (data, keep, last, forced)


def summary(descriptors):
    return [(d.text, d.offset, d.entry, d.byte, d.length) for d in descriptors]


PLAIN = TileConfig()
COMMA = TileConfig(delimiters=[(ord(","), True)])
QUOTED = TileConfig(quote=ord('"'), quote_enable=True, escape=ord("\\"), escape_enable=True)


class Crc(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(crc32c(b"123456789"), 0xE3069283)

    def test_iscsi_vectors(self):
        # Test patterns from RFC 3720, appendix B.4
        self.assertEqual(crc32c(bytes(32)), 0x8A9136AA)
        self.assertEqual(crc32c(b"\xff" * 32), 0x62A8AB43)
        self.assertEqual(crc32c(bytes(range(32))), 0x46DD794E)

    def test_matches_bitwise(self):
        for data in (b"", b"a", b"hello", bytes(range(256))):
            self.assertEqual(crc32c(data), bitwise_crc32c(data))


class Splitting(unittest.TestCase):
    def test_space_and_delimiter(self):
        beats = [window("ab cd,ef", last=True)]
        got = tokenize(beats, COMMA)
        self.assertEqual(summary(got), [(b"ab", 0, 0, 0, 2), (b"cd", 3, 0, 3, 2), (b"ef", 6, 0, 6, 2)])
        for descriptor in got:
            self.assertEqual(descriptor.hash, bitwise_crc32c(descriptor.text))

    def test_disabled_delimiter_is_token_byte(self):
        config = TileConfig(delimiters=[(ord(","), False)])
        got = tokenize([window("ab cd,ef", last=True)], config)
        self.assertEqual([d.text for d in got], [b"ab", b"cd,ef"])

    def test_other_whitespace(self):
        got = tokenize([window("a\tb\nc\rd ", last=True)], PLAIN)
        self.assertEqual([(d.text, d.offset) for d in got], [(b"a", 0), (b"b", 2), (b"c", 4), (b"d", 6)])

    def test_open_token_without_tlast_gives_nothing(self):
        self.assertEqual(tokenize([window("   abcde")], PLAIN), [])


class Quotes(unittest.TestCase):
    def test_space_inside_quotes(self):
        got = tokenize([window('"a b" c ', last=True)], QUOTED)
        self.assertEqual(summary(got), [(b"a b", 1, 0, 1, 3), (b"c", 6, 0, 6, 1)])

    def test_quote_separates(self):
        got = tokenize([window('x""y    ', last=True)], QUOTED)
        self.assertEqual([(d.text, d.offset) for d in got], [(b"x", 0), (b"y", 3)])

    def test_empty_quotes_give_no_token(self):
        self.assertEqual(tokenize([window('""      ', last=True)], QUOTED), [])

    def test_quoted_state_across_windows(self):
        beats = [window('ab "c de'), window('f" g    ', last=True)]
        got = tokenize(beats, QUOTED)
        self.assertEqual(summary(got), [(b"ab", 0, 0, 0, 2), (b"c def", 4, 0, 4, 5), (b"g", 11, 1, 3, 1)])

    def test_tlast_clears_quote(self):
        beats = [window('a "b c  ', last=True), window("d e     ", last=True)]
        got = tokenize(beats, QUOTED)
        self.assertEqual(summary(got), [(b"a", 0, 0, 0, 1), (b"b c  ", 3, 0, 3, 5), (b"d", 0, 1, 0, 1), (b"e", 2, 1, 2, 1)])

    def test_quote_disabled(self):
        config = TileConfig(quote=ord('"'), quote_enable=False)
        got = tokenize([window('"a b"   ', last=True)], config)
        self.assertEqual([d.text for d in got], [b'"a', b'b"'])


class Escapes(unittest.TestCase):
    def test_escaped_quote_inside_quotes(self):
        got = tokenize([window('"a\\"b" c', last=True)], QUOTED)
        self.assertEqual(summary(got), [(b'a\\"b', 1, 0, 1, 4), (b"c", 7, 0, 7, 1)])

    def test_escape_across_windows(self):
        beats = [window("abc def\\"), window(" gh     ", last=True)]
        got = tokenize(beats, QUOTED)
        self.assertEqual(summary(got), [(b"abc", 0, 0, 0, 3), (b"def\\ gh", 4, 0, 4, 7)])

    def test_escaped_space(self):
        got = tokenize([window("a\\ b c  ", last=True)], QUOTED)
        self.assertEqual([d.text for d in got], [b"a\\ b", b"c"])

    def test_escaped_escape(self):
        got = tokenize([window("a\\\\ b   ", last=True)], QUOTED)
        self.assertEqual([d.text for d in got], [b"a\\\\", b"b"])

    def test_escaped_delimiter(self):
        config = TileConfig(delimiters=[(ord(","), True)], escape=ord("\\"), escape_enable=True)
        got = tokenize([window("a\\,b,c  ", last=True)], config)
        self.assertEqual([d.text for d in got], [b"a\\,b", b"c"])

    def test_null_clears_escape(self):
        beats = [window("     ab\\"), window("\0x      ", keep=0xFE, last=True)]
        got = tokenize(beats, QUOTED)
        self.assertEqual(summary(got), [(b"ab\\", 5, 0, 5, 3), (b"x", 9, 1, 1, 1)])

    def test_tlast_clears_escape(self):
        beats = [window("     ab\\", last=True), window(" x      ", last=True)]
        got = tokenize(beats, QUOTED)
        self.assertEqual(summary(got), [(b"ab\\", 5, 0, 5, 3), (b"x", 1, 1, 1, 1)])


class Spanning(unittest.TestCase):
    def test_three_windows(self):
        beats = [window("   abcde"), window("fghijklm"), window("nopqrst ", last=True)]
        got = tokenize(beats, PLAIN)
        self.assertEqual(summary(got), [(b"abcdefghijklmnopqrst", 3, 0, 3, 20)])
        self.assertEqual(got[0].hash, bitwise_crc32c(b"abcdefghijklmnopqrst"))
        self.assertFalse(got[0].truncated)

    def test_closed_by_first_byte(self):
        beats = [window("    abcd"), window(" efg    ", last=True)]
        got = tokenize(beats, PLAIN)
        self.assertEqual(summary(got), [(b"abcd", 4, 0, 4, 4), (b"efg", 9, 1, 1, 3)])

    def test_tlast_ends_token_and_record(self):
        beats = [window("aaaa bbb", last=True), window("bbb     "), window("  cc    ", last=True)]
        got = tokenize(beats, PLAIN)
        self.assertEqual(summary(got), [(b"aaaa", 0, 0, 0, 4), (b"bbb", 5, 0, 5, 3), (b"bbb", 0, 1, 0, 3), (b"cc", 10, 2, 2, 2)])


class NullBytes(unittest.TestCase):
    def test_partial_keep(self):
        got = tokenize([window("abcdefgh", keep=0b11101101, last=True)], PLAIN)
        self.assertEqual([(d.text, d.offset) for d in got], [(b"a", 0), (b"cd", 2), (b"fgh", 5)])

    def test_null_separates_inside_quotes(self):
        got = tokenize([window('"a b" c ', keep=0b11111011, last=True)], QUOTED)
        self.assertEqual([(d.text, d.offset) for d in got], [(b"a", 1), (b"b", 3), (b"c", 6)])

    def test_null_quote_does_not_toggle(self):
        got = tokenize([window('a"b c d ', keep=0b11111101, last=True)], QUOTED)
        self.assertEqual([d.text for d in got], [b"a", b"b", b"c", b"d"])

    def test_null_window_counts(self):
        beats = [window("ABCDEFGH", keep=0), window("xy      ", last=True)]
        got = tokenize(beats, PLAIN)
        self.assertEqual(summary(got), [(b"xy", 8, 1, 0, 2)])

    def test_null_bytes_written_to_ring(self):
        config = TileConfig(fold=True)
        self.assertEqual(ring_text([window("ABCDEFGH", keep=0)], config), [0x6867666564636261])


class Fold(unittest.TestCase):
    def test_fold_on(self):
        got = tokenize([window("HeLLo Z@", last=True)], TileConfig(fold=True))
        self.assertEqual([d.text for d in got], [b"hello", b"z@"])
        self.assertEqual(got[0].hash, bitwise_crc32c(b"hello"))

    def test_fold_off(self):
        got = tokenize([window("HeLLo Z@", last=True)], PLAIN)
        self.assertEqual([d.text for d in got], [b"HeLLo", b"Z@"])
        self.assertEqual(got[0].hash, bitwise_crc32c(b"HeLLo"))

    def test_fold_edges(self):
        got = tokenize([window("@AZ[`az{", last=True)], TileConfig(fold=True))
        self.assertEqual(got[0].text, b"@az[`az{")

    def test_ring_fold(self):
        beats = [window("Hi There"), window("Hi There", last=True)]
        self.assertEqual(ring_text(beats, TileConfig(fold=True)), [0x6572656874206968] * 2)
        self.assertEqual(ring_text(beats, PLAIN)[0], 0x6572656854206948)


class Saturation(unittest.TestCase):
    def test_length(self):
        for size, expected in ((1022, 1022), (1023, 1023), (1024, 1023), (1030, 1023)):
            stream = b"a" * size + b" " * (-size % 8)
            beats = [window(stream[i:i + 8]) for i in range(0, len(stream), 8)]
            beats[-1] = beats[-1][:2] + (True, False)
            got = tokenize(beats, PLAIN)
            self.assertEqual(len(got), 1)
            self.assertEqual(got[0].length, expected)
            self.assertEqual(len(got[0].text), size)
            self.assertEqual(got[0].hash, bitwise_crc32c(b"a" * size))

    def test_offset_and_entry_wrap(self):
        beats = [window("        ")] * 255
        beats.append(window("     z x"))
        beats.append(window(" y      ", last=True))
        beats.append(window("w       ", last=True))
        got = tokenize(beats, PLAIN)
        self.assertEqual(summary(got), [(b"z", 2045, 63, 5, 1), (b"x", 2047, 63, 7, 1), (b"y", 2047, 0, 1, 1), (b"w", 0, 1, 0, 1)])


class Truncated(unittest.TestCase):
    def span(self, middle_windows):
        beats = [window("       a")]
        beats += [window("aaaaaaaa")] * middle_windows
        beats.append(window("a       ", last=True))
        got = tokenize(beats, PLAIN)
        self.assertEqual(len(got), 1)
        return got[0]

    def test_span_59_not_flagged(self):
        got = self.span(58)
        self.assertEqual(got.length, 1 + 58 * 8 + 1)
        self.assertFalse(got.truncated)

    def test_span_60_flagged(self):
        got = self.span(59)
        self.assertEqual(got.length, 1 + 59 * 8 + 1)
        self.assertTrue(got.truncated)

    def test_window_index_not_byte_count(self):
        # 480 bytes in exactly 60 windows, first index 0 and last index 59
        beats = [window("aaaaaaaa")] * 60 + [window("        ", last=True)]
        got = tokenize(beats, PLAIN)
        self.assertEqual(got[0].length, 480)
        self.assertFalse(got[0].truncated)


class Forced(unittest.TestCase):
    def test_forced_close(self):
        beats = [window("abc defg"), window(bytes(8), keep=0, last=True, forced=True), window("h       ", last=True)]
        got = tokenize(beats, PLAIN)
        self.assertEqual(summary(got), [(b"abc", 0, 0, 0, 3), (b"defg", 4, 0, 4, 4), (b"h", 0, 2, 0, 1)])
        self.assertEqual([d.forced for d in got], [False, True, False])

    def test_forced_without_open_token(self):
        beats = [window("abc     "), window(bytes(8), keep=0, last=True, forced=True)]
        got = tokenize(beats, PLAIN)
        self.assertEqual([(d.text, d.forced) for d in got], [(b"abc", False)])


class Packing(unittest.TestCase):
    def descriptor(self, **fields):
        values = dict(hash=0, entry=0, byte=0, length=0, offset=0, truncated=False, forced=False, text=b"")
        values.update(fields)
        return Descriptor(**values)

    def test_single_fields(self):
        cases = (
            (dict(hash=0xFFFFFFFF), 0x00000000FFFFFFFF),
            (dict(entry=63, byte=7), 0x000001FF00000000),
            (dict(byte=1), 0x0000000100000000),
            (dict(entry=1), 0x0000000800000000),
            (dict(length=1023), 0x0007FE0000000000),
            (dict(length=1), 0x0000020000000000),
            (dict(offset=2047), 0x3FF8000000000000),
            (dict(offset=1), 0x0008000000000000),
            (dict(truncated=True), 0x4000000000000000),
            (dict(forced=True), 0x8000000000000000),
        )
        for fields, expected in cases:
            self.assertEqual(self.descriptor(**fields).pack(), expected, fields)

    def test_all_fields(self):
        word = self.descriptor(hash=0xFFFFFFFF, entry=63, byte=7, length=1023, offset=2047, truncated=True, forced=True).pack()
        self.assertEqual(word, 0xFFFFFFFFFFFFFFFF)

    def test_mixed(self):
        # hash 0x89ABCDEF, address 341 (0x155), length 693 (0x2B5), offset 1445 (0x5A5), truncated
        word = self.descriptor(hash=0x89ABCDEF, entry=42, byte=5, length=693, offset=1445, truncated=True).pack()
        self.assertEqual(word, 0x6D2D6B5589ABCDEF)


class Dense(unittest.TestCase):
    def test_even_alignment(self):
        beats = [window("a,b,c,d,")] * 3 + [window("a,b,c,d,", last=True)]
        got = tokenize(beats, COMMA)
        self.assertEqual(len(got), 16)
        self.assertEqual([d.offset for d in got[4:8]], [8, 10, 12, 14])
        windows = window_segments(beats, COMMA)
        self.assertEqual([(w.segments, w.descriptors) for w in windows], [(4, 4)] * 4)
        for lanes, cycles in ((4, 1), (3, 2), (2, 2)):
            self.assertEqual([lane_schedule(w, lanes) for w in windows], [cycles] * 4)

    def test_odd_alignment(self):
        beats = [window(",a,b,c,d")] * 3 + [window(",a,b,c,d", last=True)]
        got = tokenize(beats, COMMA)
        self.assertEqual(len(got), 3 + 4 + 4 + 5)
        self.assertEqual([(d.offset, d.entry, d.byte) for d in got[3:7]], [(7, 0, 7), (9, 1, 1), (11, 1, 3), (13, 1, 5)])
        windows = window_segments(beats, COMMA)
        self.assertEqual([(w.segments, w.descriptors) for w in windows], [(4, 3), (4, 4), (4, 4), (4, 5)])
        self.assertEqual([lane_schedule(w, 4) for w in windows], [1, 1, 1, 2])
        self.assertEqual([lane_schedule(w, 2) for w in windows], [2, 2, 2, 2])

    def test_closing_byte_takes_no_lane(self):
        beats = [window("aaaaaaaa"), window(",b,c,d,e", last=True)]
        windows = window_segments(beats, COMMA)
        self.assertEqual([(w.segments, w.descriptors) for w in windows], [(1, 0), (4, 5)])
        self.assertEqual(lane_schedule(windows[1], 4), 2)
        self.assertEqual(lane_schedule(windows[1], 3), 2)

    def test_lane_range(self):
        with self.assertRaises(ValueError):
            lane_schedule(window_segments([window("a       ")], PLAIN)[0], 5)


if __name__ == "__main__":
    unittest.main()
