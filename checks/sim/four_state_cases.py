#!/usr/bin/env python3
"""Stimulus and expected descriptors for the four-state power-cycle simulation."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from gen_cases import MIXED_CONFIGS, Stream, config_words, fold_word, mixed_record  # noqa: E402

STREAMS = 8
BEAT_SLOTS = 128
DESC_SLOTS = 256
INFO_WORDS = 8

# Before the loss each stream gets more beats than it can take, so the loss lands in mid-record.
BEFORE_BEATS = 64
AFTER_BEATS = 40


def records(rng, cfg, beats):
    stream = Stream()
    while len(stream.beats) < beats:
        mixed_record(stream, rng, cfg, rng.choice((12, 30, 57, 90)), gap_chance=0.05, null_chance=0.05)
    stream.run_model([(0, len(stream.beats), cfg, False, True)])
    return stream


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(41)
    beats = {}
    descriptors = {}
    folds = {}
    info = {}
    for tile in range(STREAMS):
        cfg = MIXED_CONFIGS[tile]
        before = records(rng, cfg, BEFORE_BEATS)
        after = records(rng, cfg, AFTER_BEATS)
        for phase, stream in enumerate((before, after)):
            assert len(stream.beats) <= BEAT_SLOTS and len(stream.descriptors) <= DESC_SLOTS
            for index, (data, keep, last, gap) in enumerate(stream.beats):
                word = int.from_bytes(data, "little") | keep << 64 | int(last) << 72 | gap << 80
                beats[(tile * 2 + phase) * BEAT_SLOTS + index] = word
                folds[(tile * 2 + phase) * BEAT_SLOTS + index] = fold_word(data, cfg.fold)
            for index, entry in enumerate(stream.descriptors):
                descriptors[(tile * 2 + phase) * DESC_SLOTS + index] = entry[0]
        words = [len(before.beats), len(before.descriptors), len(after.beats), len(after.descriptors)]
        for index, word in enumerate(words + config_words(cfg)):
            info[tile * INFO_WORDS + index] = word

    for name, table, digits in (("beat", beats, 24), ("fold", folds, 16), ("desc", descriptors, 16),
                                ("info", info, 8)):
        with open(os.path.join(folder, "four_state_%s.mem" % name), "w") as out:
            for address in sorted(table):
                out.write("@%x %0*x\n" % (address, digits, table[address]))
    total = sum(info[tile * INFO_WORDS + 1] + info[tile * INFO_WORDS + 3] for tile in range(STREAMS))
    print("four-state cases: %d descriptors in %s" % (total, folder))


if __name__ == "__main__":
    main()
