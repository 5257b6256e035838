#!/usr/bin/env python3
"""Reference model of the Knifefish-DHP ROI records, their CRC-32 and the STATUS register."""

import argparse
import random
import sys
import zlib

ROWS = 768
COLUMNS = 32

TYPE_DATA = 1
TYPE_EXPIRED = 2
TYPE_ERROR = 3
TYPE_REGISTER = 4

FLAG_UNALIGNED = 1
FLAG_WAIT_LIMIT = 2

MARKER = 0xA55A

STATUS_WAITING = 1 << 5
STATUS_WAIT_LIMIT_SEEN = 1 << 6


def pixel_value(sequence, row, column):
    """Pixel sent by the testbench in frame `sequence` (count of pix_sof since start).

    Never zero, so that a valid row can be told from a lost one, and different for
    frames two apart, so that an overwritten row does not pass as the old one.
    """
    mix = sequence * 97 + row * 31 + column * 7 + ((row * column) & 0xFF) + (row >> 3)
    return mix % 255 + 1


def crc32_update(crc, data):
    """Reflected CRC-32 (polynomial 0x04C11DB7) over bytes, on the uninverted register."""
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc


def crc32(data):
    return crc32_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF


def word_bytes(words):
    out = bytearray()
    for word in words:
        out += word.to_bytes(4, "big")
    return bytes(out)


def header(record_type, flags, tag, frame, dropped, word1):
    word0 = (record_type << 28) | (flags << 24) | (tag << 16) | (frame << 8) | min(dropped, 255)
    return [word0, word1]


def bounds_word(row_first, row_last, col_first, col_last):
    return (row_first << 22) | (row_last << 12) | (col_first << 7) | (col_last << 2)


def record_length(word0, word1):
    """Words in a record, from its two header words alone."""
    if word0 >> 28 != TYPE_DATA:
        return 3
    row_first = (word1 >> 22) & 0x3FF
    row_last = (word1 >> 12) & 0x3FF
    col_first = (word1 >> 7) & 0x1F
    col_last = (word1 >> 2) & 0x1F
    rows = row_last - row_first + 1
    columns = col_last - col_first + 1
    return 3 + (rows * columns + 3) // 4 + (rows + 31) // 32


def roi_record(tag, frame, row_first, row_last, col_first, col_last, sequence, lost_rows,
               flags=0, dropped=0):
    """ROI data record. lost_rows holds the frame rows that are lost."""
    words = header(TYPE_DATA, flags, tag, frame, dropped,
                   bounds_word(row_first, row_last, col_first, col_last))
    rows = row_last - row_first + 1
    payload = bytearray()
    for row in range(row_first, row_last + 1):
        for column in range(col_first, col_last + 1):
            payload.append(0 if row in lost_rows else pixel_value(sequence, row, column))
    payload += bytes(-len(payload) % 4)
    words += [int.from_bytes(payload[n:n + 4], "big") for n in range(0, len(payload), 4)]
    row_map = [0] * ((rows + 31) // 32)
    for index in range(rows):
        if row_first + index in lost_rows:
            row_map[index // 32] |= 1 << (31 - index % 32)
    words += row_map
    words.append(crc32(word_bytes(words)))
    return words


def short_record(record_type, flags, tag, frame, dropped, word1):
    """Expired, error or register-read record: header and CRC."""
    words = header(record_type, flags, tag, frame, dropped, word1)
    words.append(crc32(word_bytes(words)))
    return words


class StatusBits:
    """STATUS bits 5 (waiting) and 6 (wait limit seen), from the extractor's events.

    Both bits are new in release 1.3, and release 1.2 reads them as 0. Bit 6 shares the
    counters' reset, so only rst_n and a core soft reset clear it. A BIST run resets the ROI
    queue and the extractor, which drops a waiting ROI, but leaves bit 6 alone.
    """

    def __init__(self):
        self.waiting = False
        self.wait_limit_seen = False

    def wait_decided(self):
        """The ROI at the head of the queue is resolved to wait for its frame."""
        self.waiting = True

    def record_made(self, flags):
        if flags & FLAG_WAIT_LIMIT:
            self.wait_limit_seen = True

    def record_started(self):
        """The framer takes the record of the ROI at the head."""
        self.waiting = False

    def reset(self, kind):
        # a pixel reset ends a wait only through the record that the aborted frame brings
        if kind in ("rst_n", "core"):
            self.waiting = False
            self.wait_limit_seen = False
        elif kind == "bist":
            self.waiting = False
        elif kind not in ("pixel", "link"):
            raise ValueError(f"unknown reset {kind}")

    def bits(self, release=(1, 3)):
        if release < (1, 3):
            return 0
        return (STATUS_WAITING if self.waiting else 0) | (STATUS_WAIT_LIMIT_SEEN if self.wait_limit_seen else 0)


def status_word(aligned, ring_holds, writing, writing_ring, ring_frames, occupancy, bits):
    """STATUS (register 0x04); bits comes from StatusBits.bits()."""
    return (int(aligned) | int(ring_holds[0]) << 1 | int(ring_holds[1]) << 2 | int(writing) << 3
            | int(writing_ring) << 4 | bits | ring_frames[0] << 8 | ring_frames[1] << 16 | occupancy << 24)


def status_check():
    status = StatusBits()

    # a wait that its frame ends
    status.wait_decided()
    assert status.bits() == STATUS_WAITING
    status.record_made(0)
    status.record_started()
    assert status.bits() == 0

    # a wait that runs to its limit; the record is made before the framer takes it
    status.wait_decided()
    status.record_made(FLAG_WAIT_LIMIT)
    assert status.bits() == STATUS_WAITING | STATUS_WAIT_LIMIT_SEEN
    status.record_started()
    assert status.bits() == STATUS_WAIT_LIMIT_SEEN
    assert status.bits(release=(1, 2)) == 0

    # later records and the resets that leave bit 6 set
    status.record_made(0)
    status.record_started()
    for kind in ("pixel", "link", "bist"):
        status.wait_decided()
        status.reset(kind)
        assert status.bits() == (STATUS_WAITING if kind != "bist" else 0) | STATUS_WAIT_LIMIT_SEEN, kind
        status.record_started()

    # the resets that clear it
    for kind in ("core", "rst_n"):
        status.wait_decided()
        status.record_made(FLAG_WAIT_LIMIT)
        status.reset(kind)
        assert status.bits() == 0, kind

    # frame 1 written in ring 1 after frame 0, one ROI waiting
    status.wait_decided()
    assert status_word(True, (True, False), True, 1, (0, 1), 1, status.bits()) == 0x0101003B
    assert status_word(True, (True, False), True, 1, (0, 1), 1, status.bits(release=(1, 2))) == 0x0101001B


def self_check():
    assert crc32(b"123456789") == 0xCBF43926
    generator = random.Random(7)
    for size in (0, 1, 3, 4, 17, 256):
        data = bytes(generator.randrange(256) for _ in range(size))
        assert crc32(data) == zlib.crc32(data), size
    for sequence in range(4):
        for row in range(ROWS):
            for column in range(COLUMNS):
                assert pixel_value(sequence, row, column) != 0
                assert pixel_value(sequence, row, column) != pixel_value(sequence + 2, row, column)
    words = roi_record(5, 9, 10, 12, 3, 4, 0, {11})
    assert len(words) == record_length(words[0], words[1]) == 3 + 2 + 1
    assert words[-2] == 0x40000000
    assert crc32(word_bytes(words[:-1])) == words[-1]
    # appending the CRC least significant byte first leaves the residue of IEEE 802.3
    assert crc32(word_bytes(words[:-1]) + words[-1].to_bytes(4, "little")) == 0x2144DF1C
    status_check()


def record_cases():
    """Records for the vector file: fixed corner cases, then a random spread."""
    generator = random.Random(2024)
    cases = [
        (1, 0, 0, 0, 0, 0, 0, set(), 0, 0),
        (2, 1, 0, 767, 31, 31, 1, set(), 0, 0),
        (3, 2, 5, 5, 0, 31, 2, {5}, 0, 3),
        (4, 255, 100, 163, 8, 15, 3, set(range(100, 164, 2)), FLAG_WAIT_LIMIT, 255),
        (5, 7, 700, 767, 29, 31, 4, set(range(720, 768)), 0, 1),
        (6, 128, 31, 64, 3, 4, 5, {31, 32, 63, 64}, 0, 0),
    ]
    for index in range(24):
        row_first = generator.randrange(ROWS)
        row_last = min(ROWS - 1, row_first + generator.choice((0, 1, 7, 31, 32, 33, 90)))
        col_first = generator.randrange(COLUMNS)
        col_last = min(COLUMNS - 1, col_first + generator.randrange(12))
        lost = {row for row in range(row_first, row_last + 1) if generator.random() < 0.3}
        cases.append((16 + index, generator.randrange(256), row_first, row_last, col_first,
                      col_last, generator.randrange(8), lost, 0, generator.randrange(4)))
    return cases


def vector_words():
    """Flat list of vector words.

    ROI record: 1, tag, frame, row_first, row_last, col_first, col_last, sequence, flags,
    dropped, lost count, lost rows, word count, words. Short record: 2, type, flags, tag,
    frame, dropped, word1, word count, words. CRC: 3, byte count, bytes, CRC. End: 0.
    """
    out = []
    for tag, frame, row_first, row_last, col_first, col_last, sequence, lost, flags, dropped in record_cases():
        words = roi_record(tag, frame, row_first, row_last, col_first, col_last, sequence, lost,
                           flags, dropped)
        out += [1, tag, frame, row_first, row_last, col_first, col_last, sequence, flags, dropped,
                len(lost), *sorted(lost), len(words), *words]
    shorts = [
        (TYPE_EXPIRED, FLAG_UNALIGNED, 9, 3, 0, bounds_word(0, 767, 0, 31)),
        (TYPE_EXPIRED, 0, 200, 250, 2, bounds_word(10, 20, 4, 5)),
        (TYPE_ERROR, 0, 17, 1, 0, bounds_word(600, 500, 0, 31)),
        (TYPE_REGISTER, 0, 0x00, 0, 0, 0x4B460001),
        (TYPE_REGISTER, 0, 0x04, 0, 2, 0x2000000B),
    ]
    for record_type, flags, tag, frame, dropped, word1 in shorts:
        words = short_record(record_type, flags, tag, frame, dropped, word1)
        out += [2, record_type, flags, tag, frame, dropped, word1, len(words), *words]
    generator = random.Random(11)
    for data in (b"123456789", b"", bytes(range(1, 40)),
                 bytes(generator.randrange(256) for _ in range(64))):
        out += [3, len(data), *data, crc32(data)]
    out.append(0)
    return out


def write_vectors(path):
    words = vector_words()
    lines = ["// generated by model/knifefish_model.py --vectors; do not edit",
             f"localparam int RECORD_VECTOR_WORDS = {len(words)};",
             "localparam logic [31:0] RECORD_VECTORS [RECORD_VECTOR_WORDS] = '{"]
    for start in range(0, len(words), 8):
        chunk = ", ".join(f"32'h{word:08x}" for word in words[start:start + 8])
        lines.append(f"  {chunk}{',' if start + 8 < len(words) else ''}")
    lines.append("};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vectors", help="write the testbench vector file here")
    parser.add_argument("--check", action="store_true", help="run the self-test")
    options = parser.parse_args()
    self_check()
    if options.vectors:
        write_vectors(options.vectors)
    if options.check:
        print("model self-test passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
