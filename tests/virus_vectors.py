#!/usr/bin/env python3
"""Writes the virus workload's table load and lookup streams to tests/cases."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
TABLE = CASES / "virus_table.txt"
LOOKUPS = CASES / "virus_lookups.txt"

PIPES = 4
FIRST_SEQUENCE = 0x2A00
ROW = 0x5A

OP_L1_WRITE = 1
OP_BUCKET_WRITE = 2
OP_CLEAR = 4
OP_ENABLE = 6
OP_SET_SEQUENCE = 9


def inverse(value, bits):
    return value ^ ((1 << bits) - 1)


def pivot(suffix, length, hop):
    return (hop << 25) | (1 << 24) | (length << 19) | suffix


def bucket(pivots, spare):
    word = spare << 240
    for position, value in enumerate(pivots):
        word |= value << (40 * position)
    return word


def words(value, count):
    return [(value >> (16 * i)) & 0xFFFF for i in range(count)]


def deep_entry(bank, row):
    return 0x8000 | (bank << 8) | row


def addresses(pipe):
    """A, its inverse, B and B's inverse, where B differs from A in addr[21]."""
    a = (pipe << 29) | (0b1010011010 << 19) | 0x2AAAA
    b = a ^ 0x0020_0000
    return [a, inverse(a, 32), b, inverse(b, 32)]


def tags(pipe):
    """The tags follow the addresses: each one inverts or nearly inverts the last."""
    t = 0x5A0 | pipe
    return [t, inverse(t, 12), t ^ 0x400, inverse(t ^ 0x400, 12)]


def buckets(pipe):
    """Words for row r of banks k and k+4. Each complement is a usable bucket too:
    pivots 0 to 2 are valid in the word, and 3 to 5 in its complement."""
    pivots = [
        pivot(0x00000, 0, 0x0A5 + pipe),
        pivot(0x2AAAA, 19, 0xA5A - pipe),
        pivot(0x2A000, 9, 0x3C3 + pipe),
        inverse(pivot(0x2AAAA, 19, 0x5A5 + pipe), 40),
        inverse(pivot(0x00000, 0, 0xC3C - pipe), 40),
        inverse(pivot(0x2A000, 7, 0x0F0 + pipe), 40),
    ]
    word_a = bucket(pivots, 0xA5A5)
    pivots[1] = pivot(0x55555, 19, 0x5A0 + pipe)
    pivots[2] = pivot(0x55000, 9, 0x0C3 + pipe)
    pivots[3] = inverse(pivot(0x55555, 19, 0xA50 - pipe), 40)
    pivots[5] = inverse(pivot(0x55000, 7, 0xF0F - pipe), 40)
    word_b = bucket(pivots, 0x5A5A)
    return word_a, word_b


def table_packets():
    packets = [[OP_SET_SEQUENCE << 12, FIRST_SEQUENCE]]
    sequence = FIRST_SEQUENCE + 1

    def command(opcode, body):
        nonlocal sequence
        packets.append([opcode << 12, sequence] + body)
        sequence = (sequence + 1) & 0xFFFF

    command(OP_CLEAR, [])
    row_inverse = inverse(ROW, 8)
    l1_words = {}
    for pipe in range(PIPES):
        word_a, word_b = buckets(pipe)
        for bank, row, data in [(pipe, ROW, word_a), (pipe, row_inverse, inverse(word_a, 256)),
                                (pipe + 4, ROW, word_b), (pipe + 4, row_inverse, inverse(word_b, 256))]:
            command(OP_BUCKET_WRITE, [(bank << 8) | row] + words(data, 16))

        # A and B read rows r and ~r of bank k, the inverses those of bank k+4.
        a, a_inverse, b, b_inverse = addresses(pipe)
        for address, bank, row in [(a, pipe, ROW), (b, pipe, row_inverse), (a_inverse, pipe + 4, ROW),
                                   (b_inverse, pipe + 4, row_inverse)]:
            index = address >> 19
            word = l1_words.get(index >> 2, 0)
            word &= inverse(0xFFFF << (16 * (index & 3)), 64)
            word |= deep_entry(bank, row) << (16 * (index & 3))
            l1_words[index >> 2] = word
            command(OP_L1_WRITE, [index >> 2] + words(word, 4))
    command(OP_ENABLE, [])
    return packets


def table_text():
    lines = ["// Written by tests/virus_vectors.py",
             "// Virus table load: one ring packet a line, its 16-bit words in hex from the header on.",
             "// SET SEQUENCE, CLEAR, four BUCKET WRITEs and four L1 WRITEs per pipe, ENABLE."]
    lines += [" ".join(f"{word:04x}" for word in packet) for packet in table_packets()]
    return "\n".join(lines) + "\n"


def lookups_text():
    lines = ["// Written by tests/virus_vectors.py",
             "// Virus lookups: pipe, address and tag in hex. Each pipe offers its four in turn,",
             "// one a cycle, for as long as the workload runs."]
    for pipe in range(PIPES):
        for address, tag in zip(addresses(pipe), tags(pipe)):
            lines.append(f"{pipe} {address:08x} {tag:03x}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare the files in tests/cases instead of writing them")
    arguments = parser.parse_args()

    stale = []
    for path, text in [(TABLE, table_text()), (LOOKUPS, lookups_text())]:
        if arguments.check:
            if not path.is_file() or path.read_text() != text:
                stale.append(str(path.relative_to(ROOT)))
        else:
            path.write_text(text)
    if stale:
        print(f"VIRUS VECTORS STALE: {', '.join(stale)} differ from tests/virus_vectors.py")
        return 1
    print("VIRUS VECTORS " + ("CURRENT" if arguments.check else "WRITTEN"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
