#!/usr/bin/env python3
"""Reference model of the Urtite-SAE requests and memory image."""

import argparse
import sys

PORTS = 8
LANES = 4
BATCH_RECORDS = 256
SELECT_RESET = 4
WORD_MASK = 0xFFFFFFFF


class Request:
    def __init__(self, line):
        self.line = line
        self.mask = 0
        self.words = [0] * 16
        self.batch_last = False

    def text(self, port):
        words = " ".join(f"{word:08x}" for word in self.words)
        return f"req {port} {self.line:07x} {self.mask:04x} {words}"


class Engine:
    def __init__(self):
        self.select = SELECT_RESET
        self.open = [dict() for _ in range(PORTS)]
        self.count = [0] * PORTS
        self.requests = [[] for _ in range(PORTS)]
        self.image = {}
        self.records = 0
        self.batches = 0

    def tile_of(self, key):
        return (key >> self.select) & 7

    def set_select(self, value):
        if not 4 <= value <= 29:
            raise ValueError(f"SELECT {value} is outside 4 to 29")
        if any(self.count):
            raise ValueError("SELECT written while a tile holds records")
        self.select = value

    def accept(self, keep, records):
        for lane in range(LANES):
            if not keep >> lane & 1:
                continue
            key, addend = records[lane]
            tile = self.tile_of(key)
            batch = self.open[tile]
            batch[key] = (batch.get(key, 0) + addend) & WORD_MASK
            self.image[key] = (self.image.get(key, 0) + addend) & WORD_MASK
            self.count[tile] += 1
            self.records += 1
            if self.count[tile] == BATCH_RECORDS:
                self.close(tile)

    def flush(self):
        for tile in range(PORTS):
            if self.count[tile]:
                self.close(tile)

    def close(self, tile):
        lines = {}
        for key in sorted(self.open[tile]):
            request = lines.setdefault(key >> 4, Request(key >> 4))
            request.mask |= 1 << (key & 15)
            request.words[key & 15] = self.open[tile][key]
        ordered = [lines[line] for line in sorted(lines)]
        ordered[-1].batch_last = True
        self.requests[tile].extend(ordered)
        self.open[tile] = {}
        self.count[tile] = 0
        self.batches += 1


def read_case(path):
    """Read a case file into (verb, values) pairs.

    A case has one operation a line, and '#' starts a comment:
    'select S' writes SELECT while the engine is idle, 'beat KEEP K0 A0 K1 A1 K2 A2 K3 A3'
    is one accepted beat in hexadecimal (lanes whose keep bit is low carry junk),
    'empty N' and 'idle N' are N beats with keep zero and N cycles without a beat,
    and 'flush' is a flush marker placed after every beat before it.
    """
    operations = []
    with open(path) as case:
        for number, line in enumerate(case, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            verb = fields[0]
            values = [int(field, 16) if verb == "beat" else int(field) for field in fields[1:]]
            expected = {"select": 1, "beat": 9, "empty": 1, "idle": 1, "flush": 0}
            if verb not in expected or len(values) != expected[verb]:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            operations.append((verb, values))
    return operations


def run_case(operations):
    engine = Engine()
    for verb, values in operations:
        if verb == "select":
            engine.set_select(values[0])
        elif verb == "beat":
            records = [(values[1 + 2 * lane], values[2 + 2 * lane]) for lane in range(LANES)]
            engine.accept(values[0], records)
        elif verb == "flush":
            engine.flush()
    return engine


def write_requests(engine, stream):
    for port in range(PORTS):
        for request in engine.requests[port]:
            stream.write(request.text(port) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Print the requests that a case makes.")
    parser.add_argument("case")
    parser.add_argument("--image", action="store_true", help="print the memory image instead")
    arguments = parser.parse_args()

    engine = run_case(read_case(arguments.case))

    if arguments.image:
        for key in sorted(engine.image):
            print(f"mem {key:08x} {engine.image[key]:08x}")
    else:
        write_requests(engine, sys.stdout)
        if any(engine.count):
            print("# records left open, no flush at the end", file=sys.stderr)


if __name__ == "__main__":
    main()
