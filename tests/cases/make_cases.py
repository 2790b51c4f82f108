#!/usr/bin/env python3
"""Write the directed cases and their expected requests."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import sae_model  # noqa: E402


class Case:
    def __init__(self, seed):
        self.lines = []
        self.random = random.Random(seed)
        self.select = sae_model.SELECT_RESET

    def comment(self, text):
        self.lines.append(f"# {text}")

    def junk(self):
        return self.random.getrandbits(32)

    def beat(self, records):
        keep = 0
        fields = []
        for lane in range(4):
            record = records[lane] if lane < len(records) else None
            if record is None:
                fields += [self.junk(), self.junk()]
            else:
                keep |= 1 << lane
                fields += [record[0] & 0xFFFFFFFF, record[1] & 0xFFFFFFFF]
        self.lines.append("beat " + " ".join(f"{value:x}" for value in [keep] + fields))

    def sparse_beat(self, lane, record):
        records = [None] * 4
        records[lane] = record
        self.beat(records)

    def tile_key(self, tile, line, word):
        """The key of a word of the tile's line number 'line' (lines counted within the tile)."""
        free = (line << 4) | word
        low = free & ((1 << self.select) - 1)
        return (((free >> self.select) << (self.select + 3)) | (tile << self.select) | low) & 0xFFFFFFFF

    def key_in_tile(self, tile, line_count=None, base=0):
        """A random key of the tile, from all lines or from line_count lines above base."""
        if line_count is None:
            line = self.random.getrandbits(25)
        else:
            line = base + self.random.randrange(line_count)
        return self.tile_key(tile, line, self.random.randrange(16))

    def addend(self):
        return self.junk()

    def set_select(self, value):
        self.select = value
        self.lines.append(f"select {value}")

    def write(self, name):
        text = "\n".join(self.lines) + "\n"
        case_path = os.path.join(HERE, name + ".case")
        with open(case_path, "w") as case:
            case.write(text)
        engine = sae_model.run_case(sae_model.read_case(case_path))
        if any(engine.count):
            raise RuntimeError(f"{name}: the case must end with a flush")
        with open(os.path.join(HERE, name + ".expect"), "w") as expect:
            sae_model.write_requests(engine, expect)
        total = sum(len(requests) for requests in engine.requests)
        print(f"{name}: {engine.records} records, {engine.batches} batches, {total} requests")


def directed():
    case = Case(seed=7)

    case.comment("flush on an empty engine")
    case.lines.append("flush")

    case.comment("one record, then flush")
    case.sparse_beat(2, (case.key_in_tile(5), 0x11))
    case.lines.append("flush")

    case.comment("partial blocks of one to seven records in every tile")
    for tile in range(8):
        for _ in range(tile % 7 + 1):
            case.sparse_beat(case.random.randrange(4), (case.key_in_tile(tile, 4, 0x1230), case.addend()))
    case.lines.append("flush")

    case.comment("sums that cancel still set their mask bits")
    first, second, third = (case.tile_key(3, 0x5550, word) for word in (4, 5, 6))
    case.beat([(first, 5), (first, -5 & 0xFFFFFFFF), (second, 0), (third, 9)])
    case.beat([(third, -9 & 0xFFFFFFFF)])
    case.lines.append("flush")

    case.comment("hot key: every record the same key, two full batches")
    hot = case.key_in_tile(6)
    for _ in range(128):
        case.beat([(hot, case.addend()) for _ in range(4)])
    case.lines.append("flush")

    case.comment("hot key: one record short of a batch, then one more")
    for _ in range(85):
        case.beat([(hot, 1), (hot, 2), (hot, 3)])
    case.lines.append("flush")
    case.sparse_beat(0, (hot, 7))
    case.lines.append("flush")

    case.comment("one tile receives every record of every beat, four batches")
    for _ in range(256):
        case.beat([(case.key_in_tile(1, 64, 0x40000), case.addend()) for _ in range(4)])
    case.lines.append("flush")

    case.comment("single records between empty beats and idle cycles")
    for index in range(160):
        tile = index % 8
        case.sparse_beat(case.random.randrange(4), (case.key_in_tile(tile, 16, 0x800), case.addend()))
        gap = case.random.randrange(4)
        if gap == 1:
            case.lines.append(f"empty {case.random.randrange(1, 4)}")
        elif gap == 2:
            case.lines.append(f"idle {case.random.randrange(1, 6)}")
        elif gap == 3:
            case.lines.append("empty 1")
            case.lines.append(f"idle {case.random.randrange(1, 20)}")
    case.lines.append("idle 50")
    case.lines.append("flush")

    case.comment("other interleave selects, with equal keys inside one beat")
    for select in (12, 29):
        case.set_select(select)
        for _ in range(96):
            tile = case.random.randrange(8)
            key = case.key_in_tile(tile, 8, 0x2000)
            case.beat([(key, case.addend()), (key, case.addend()),
                       (case.key_in_tile(tile, 8, 0x2000), case.addend()),
                       (case.key_in_tile(case.random.randrange(8), 8, 0x2000), case.addend())])
        case.lines.append("flush")
    case.set_select(4)

    case.comment("eight full lines twice in one tile, one batch of two equal halves")
    # Every tile is empty after the select write, so these 256 records make exactly
    # one batch, and both 32-word runs of its last pass hold the same 128 keys.
    # The merger must give back the burst-queue places of the 32 words that fold
    # away, or it hangs.
    keys = [case.tile_key(2, 0x3300 + line, word) for line in range(8) for word in range(16)]
    for _ in range(2):
        case.random.shuffle(keys)
        for index in range(0, 128, 4):
            case.beat([(key, case.addend()) for key in keys[index:index + 4]])

    case.write("directed")


def stream_order():
    case = Case(seed=11)
    line_base = 0x100

    case.comment("tile 0: ascending keys, so in every pass each run lies below its partner")
    keys = sorted(case.tile_key(0, line_base + line, word) for line in range(16) for word in range(16))
    for index in range(0, 256, 4):
        case.beat([(key, case.addend()) for key in keys[index:index + 4]])

    case.comment("tile 3: descending keys, so every partner run lies below")
    keys = sorted((case.tile_key(3, line_base + line, word) for line in range(16) for word in range(16)),
                  reverse=True)
    for index in range(0, 256, 4):
        case.beat([(key, case.addend()) for key in keys[index:index + 4]])

    case.comment("tile 6: even blocks hold the low half of the keys and odd blocks the high half")
    keys = sorted(case.tile_key(6, line_base + line, word) for line in range(16) for word in range(16))
    low, high = keys[:128], keys[128:]
    for block in range(64):
        half = low if block % 2 == 0 else high
        start = (block // 2) * 4
        case.beat([(key, case.addend()) for key in half[start:start + 4]])

    case.lines.append("idle 100")
    case.lines.append("flush")
    case.write("stream_order")


if __name__ == "__main__":
    directed()
    stream_order()
