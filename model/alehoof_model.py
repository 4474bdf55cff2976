#!/usr/bin/env python3
# ============================================================
# alehoof_model.py    Reference model of capture and recombination
# ============================================================

import argparse
import math
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

TIMESTAMP_MOD = 1 << 40
PHASE_MOD     = 1 << 32

COS_AMPLITUDE = 511
MIX_SHIFT     = 9
ROUND_OFFSET  = 16
OUT_SHIFT     = 5
OUT_MIN       = -2048
OUT_MAX       = 2047

# Pairs that pass unwritten between a segment's close and the next slot's
# pair 0. The pair right after the close is taken as pair 0, because the
# specification says only that capture takes the next slot at the close.
PAIRS_SKIPPED_AFTER_CLOSE = 0

HEAD0 = 0
HEAD1 = 1
DATA  = 2
LAST  = 3

# Register byte addresses
CTRL     = 0x000
SLOT_CFG = 0x008
POST_CFG = 0x00C
LO_FREQ  = 0x010
APPLY    = 0x014
COEF_LO  = 0x100
COEF_HI  = 0x180


# ------------------------------------------------------------
# Inputs and results
# ------------------------------------------------------------

@dataclass
class Settings:
    taps: int = 8
    slot_log2: int = 4
    post: int = 4
    lo_freq: int = 0
    coef_lo: list = field(default_factory=list)
    coef_hi: list = field(default_factory=list)
    start: int = 0

    @property
    def pairs(self):
        return 1 << (self.slot_log2 - 1)

    @property
    def slots(self):
        return min(64, 1 << (12 - self.slot_log2))

    @property
    def warmup(self):
        return 1 if self.taps <= 9 else 2

    def check(self):
        if not 6 <= self.taps <= 12:
            raise ValueError(f"TAPS {self.taps} outside 6 to 12")
        if not 4 <= self.slot_log2 <= 12:
            raise ValueError(f"k {self.slot_log2} outside 4 to 12")
        if not 1 <= self.post <= self.pairs:
            raise ValueError(f"P {self.post} outside 1 to {self.pairs}")
        if self.pairs <= self.warmup:
            raise ValueError("slot holds no word after the warm-up")
        for name in ("coef_lo", "coef_hi"):
            values = getattr(self, name)
            if len(values) != 2 * self.taps:
                raise ValueError(f"{name} needs {2 * self.taps} values, has {len(values)}")
            if any(not -512 <= value <= 511 for value in values):
                raise ValueError(f"{name} value outside 10-bit signed range")


@dataclass
class Record:
    lo_valid: int
    lo_data: int
    hi_valid: int
    hi_data: int
    trigger: int = 0
    sync: int = 0


@dataclass
class Segment:
    slot: int
    start: int
    length: int
    timestamp: int
    first: int
    lo_words: list
    hi_words: list

    @property
    def descriptor(self):
        return self.start | (self.length - 1) << 12 | self.timestamp << 24


# ------------------------------------------------------------
# Capture
# ------------------------------------------------------------

def capture(settings, records):
    """Returns the closed segments in closing order, the gap count and
    STATUS.LOST."""
    slot_pairs = settings.pairs
    post = settings.post
    segments = []
    gaps = 0
    lost = 0

    slot = 0
    slot_open = True
    written = 0
    history = deque(maxlen=slot_pairs)
    trigger_count = None
    trigger_stamp = None
    skipped = 0

    timestamp = settings.start % TIMESTAMP_MOD
    even = None

    def restart():
        nonlocal written, trigger_count, gaps
        written = 0
        trigger_count = None
        history.clear()
        gaps = min(gaps + 1, 255)

    for record in records:
        # No slot is open and none is free, whatever the valids
        if record.trigger and not slot_open and len(segments) >= settings.slots:
            lost = 1

        # A resync restarts an open slot like a gap, because the stored
        # beats must be consecutive in timestamp.
        if record.sync:
            timestamp = 0
            even = None
            if slot_open:
                restart()

        if timestamp % 2 == 0:
            even = record
            timestamp = (timestamp + 1) % TIMESTAMP_MOD
            continue

        complete = (even is not None and even.lo_valid and even.hi_valid
                    and record.lo_valid and record.hi_valid)
        pair_stamp = timestamp - 1
        first_beat = even
        even = None
        timestamp = (timestamp + 1) % TIMESTAMP_MOD

        if not slot_open:
            if skipped:
                skipped -= 1
                slot_open = skipped == 0
            continue
        if not complete:
            restart()
            continue

        # Write the pair
        written += 1
        lo_word = first_beat.lo_data | record.lo_data << 32
        hi_word = first_beat.hi_data | record.hi_data << 32
        history.append((pair_stamp, lo_word, hi_word))

        # Trigger acceptance after the pre-trigger fill
        if trigger_count is None and written >= slot_pairs - post + 1:
            if first_beat.trigger:
                trigger_stamp = pair_stamp
            elif record.trigger:
                trigger_stamp = pair_stamp + 1
            if first_beat.trigger or record.trigger:
                trigger_count = written

        if trigger_count is None or written - trigger_count + 1 < post:
            continue

        # Close the segment
        base = slot << settings.slot_log2
        trigger_pair = (trigger_count - 1) % slot_pairs
        first = ((trigger_stamp & ~1) - 2 * (slot_pairs - post)) % TIMESTAMP_MOD
        assert history[0][0] == first
        segments.append(Segment(
            slot=slot,
            start=base + 2 * ((trigger_pair + post) % slot_pairs),
            length=1 << settings.slot_log2,
            timestamp=trigger_stamp,
            first=first,
            lo_words=[pair[1] for pair in history],
            hi_words=[pair[2] for pair in history]))

        # Take the next slot, unless every slot holds a closed segment
        slot = (slot + 1) % settings.slots
        skipped = PAIRS_SKIPPED_AFTER_CLOSE if len(segments) < settings.slots else 0
        slot_open = len(segments) < settings.slots and skipped == 0
        written = 0
        trigger_count = None
        history.clear()

    return segments, gaps, lost


# ------------------------------------------------------------
# Recombination
# ------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def word_samples(words):
    return [signed(word >> (8 * j), 8) for word in words for j in range(8)]


def cosine_table():
    return [math.floor(COS_AMPLITUDE * math.cos(2 * math.pi * i / 256) + 0.5)
            for i in range(256)]


def interpolate(samples, coefs, taps, first):
    outputs = []
    for k in range(first, len(samples)):
        for p in (0, 1):
            outputs.append(sum(coefs[2 * j + p] * samples[k - j] for j in range(taps)))
    return outputs


def nco_seed(settings, segment):
    first_output_stamp = (segment.first + 2 * settings.warmup) % TIMESTAMP_MOD
    return 8 * settings.lo_freq * first_output_stamp % PHASE_MOD


def recombine(settings, segment):
    """Returns the output samples of one segment."""
    first = 8 * settings.warmup
    low = interpolate(word_samples(segment.lo_words), settings.coef_lo, settings.taps, first)
    high = interpolate(word_samples(segment.hi_words), settings.coef_hi, settings.taps, first)
    table = cosine_table()
    seed = nco_seed(settings, segment)

    outputs = []
    for n, (y_lo, y_hi) in enumerate(zip(low, high)):
        phase = (seed + n * settings.lo_freq) % PHASE_MOD
        mixed = (y_hi * table[phase >> 24]) >> MIX_SHIFT
        total = (y_lo + mixed + ROUND_OFFSET) >> OUT_SHIFT
        outputs.append(max(OUT_MIN, min(OUT_MAX, total)))
    return outputs


# ------------------------------------------------------------
# Readout stream
# ------------------------------------------------------------

def stream_word(kind, slot, payload):
    return kind << 30 | slot << 24 | payload & 0xFFFFFF


def segment_words(settings, segment):
    stamp = segment.timestamp
    words = [stream_word(HEAD0, segment.slot, stamp),
             stream_word(HEAD1, segment.slot, stamp >> 24 & 0xFFFF | settings.slot_log2 << 16)]
    outputs = recombine(settings, segment)
    for i in range(0, len(outputs), 2):
        kind = LAST if i == len(outputs) - 2 else DATA
        payload = outputs[i] & 0xFFF | (outputs[i + 1] & 0xFFF) << 12
        words.append(stream_word(kind, segment.slot, payload))
    return words


def run(settings, records):
    """Returns the readout words, the segments, the gap count and
    STATUS.LOST."""
    settings.check()
    segments, gaps, lost = capture(settings, records)
    words = [word for segment in segments for word in segment_words(settings, segment)]
    return words, segments, gaps, lost


def register_writes(settings):
    writes = [(SLOT_CFG, settings.slot_log2), (POST_CFG, settings.post)]
    writes += [(COEF_LO + 4 * i, value) for i, value in enumerate(settings.coef_lo)]
    writes += [(COEF_HI + 4 * i, value) for i, value in enumerate(settings.coef_hi)]
    writes += [(LO_FREQ, settings.lo_freq), (APPLY, 1), (CTRL, 1)]
    return [(address, value & 0xFFFFFFFF) for address, value in writes]


# ------------------------------------------------------------
# Case files
# ------------------------------------------------------------

# A case file holds one setting or beat line per line, and # starts a comment.
# Settings: taps, slot_log2, post, lo_freq, start (timestamp of the first
# record when it carries no sync), coef_lo and coef_hi (2 TAPS values each).
# A beat line repeats one cycle record:
#   beat COUNT LO_VALID LO_DATA HI_VALID HI_DATA TRIGGER SYNC
# with the data in hex. CTRL.ARM is taken as set before the first record.

def parse_number(text):
    return int(text, 0)


def read_case(path):
    settings = Settings()
    records = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        key, values = fields[0], fields[1:]
        try:
            if key == "beat":
                count, lo_valid, lo_data, hi_valid, hi_data, trigger, sync = values
                record = Record(int(lo_valid), int(lo_data, 16), int(hi_valid),
                                int(hi_data, 16), int(trigger), int(sync))
                records += [record] * int(count)
            elif key in ("coef_lo", "coef_hi"):
                setattr(settings, key, [parse_number(value) for value in values])
            elif key in ("taps", "slot_log2", "post", "lo_freq", "start"):
                (value,) = values
                setattr(settings, key, parse_number(value))
            else:
                raise ValueError(f"unknown key {key}")
        except ValueError as error:
            raise SystemExit(f"{path}:{number}: {error}")
    return settings, records


def write_hex(directory, name, header, lines):
    path = Path(directory) / name
    path.write_text("\n".join([header] + lines) + "\n")


def write_case_hex(case_path, directory, settings, records, words, segments):
    name = Path(case_path).stem
    header = (f"// Generated by model/alehoof_model.py from {case_path}: "
              f"python3 model/alehoof_model.py {case_path} --hex {directory}")

    # {present, sync, trigger, hi_valid, lo_valid} in the top byte, then hi_data, lo_data
    stimulus = []
    for record in records:
        flags = 0x10 | record.sync << 3 | record.trigger << 2 | record.hi_valid << 1 | record.lo_valid
        stimulus.append(f"{flags:02x}{record.hi_data:08x}{record.lo_data:08x}")
    write_hex(directory, f"{name}.stim.hex", header, stimulus)

    writes = [f"{address:03x}{value:08x}" for address, value in register_writes(settings)]
    write_hex(directory, f"{name}.regs.hex", header, writes)
    write_hex(directory, f"{name}.expect.hex", header, [f"{word:08x}" for word in words])
    write_hex(directory, f"{name}.desc.hex", header,
              [f"{segment.descriptor:016x}" for segment in segments])
    sizes = [len(records), len(writes), len(words), len(segments)]
    write_hex(directory, f"{name}.sizes.hex", header, [f"{size:08x}" for size in sizes])


def main():
    parser = argparse.ArgumentParser(description="Expected readout words of a case file")
    parser.add_argument("case")
    parser.add_argument("--hex", metavar="DIR", help="write the $readmemh files into DIR")
    parser.add_argument("--descriptors", action="store_true", help="print the descriptors too")
    arguments = parser.parse_args()

    settings, records = read_case(arguments.case)
    try:
        words, segments, gaps, lost = run(settings, records)
    except ValueError as error:
        raise SystemExit(f"{arguments.case}: {error}")

    if arguments.hex:
        write_case_hex(arguments.case, arguments.hex, settings, records, words, segments)
    if arguments.descriptors:
        for segment in segments:
            print(f"# descriptor {segment.slot:2d} {segment.descriptor:016x}")
        print(f"# gaps {gaps}")
        print(f"# lost {lost}")
    for word in words:
        print(f"{word:08x}")


if __name__ == "__main__":
    sys.exit(main())
