#!/usr/bin/env python3
"""Reference model of the cfc merge with offset-value codewords."""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

UNIT_BYTES = 4
UNITS_PER_CHUNK = 8
LEVELS = 6
LEAVES = 64
LINE_BYTES = 64
FORMAT_TAG = 0xCFC00001
GENERATOR = "python3 model/cfc_model.py generate tests/cases"

OK, ABORTED, MCHK, REJECTED = range(4)

CAUSE_L2 = 1
CAUSE_NODE = 2
CAUSE_STREAM_TABLE = 3
CAUSE_KEY_STORE = 4
CAUSE_FIFO = 5


class ModelError(Exception):
    pass


def parity(value, bits):
    return bin(value & ((1 << bits) - 1)).count("1") & 1


def byte_parity(data, count):
    return sum(parity(data >> (8 * i), 8) << i for i in range(count))


def key_units(key_bytes):
    return (key_bytes + UNIT_BYTES - 1) // UNIT_BYTES


def config_word(key_bytes, stride, descending):
    if not 1 <= key_bytes <= 128 or not 1 <= stride <= 65535:
        raise ModelError(f"illegal configuration KEYLEN {key_bytes} STRIDE {stride}")
    return key_bytes | stride << 8 | int(descending) << 24


def prepare_key(raw, key_bytes, descending):
    """Key as the comparator sees it: inverted for descending order, zero padded."""
    key = bytes(raw[:key_bytes]).ljust(key_bytes, b"\0")
    if descending:
        key = bytes(b ^ 0xFF for b in key)
    return key.ljust(key_units(key_bytes) * UNIT_BYTES, b"\0")


def unit_value(key, unit):
    return int.from_bytes(key[UNIT_BYTES * unit:UNIT_BYTES * unit + UNIT_BYTES], "big")


def codeword(key, base):
    """(unit offset, big-endian value) of key against base."""
    units = len(key) // UNIT_BYTES
    for unit in range(units):
        if unit_value(key, unit) != unit_value(base, unit):
            return unit, unit_value(key, unit)
    return units - 1, unit_value(key, units - 1)


def l2_request(address, key_bytes):
    """First line and line count of the fetch of the key at address."""
    last = address + key_units(key_bytes) * UNIT_BYTES - 1
    first_line = address // LINE_BYTES
    return first_line, last // LINE_BYTES - first_line + 1


def node_stream(level, index):
    """Stream a node holds after merge start: leftmost leaf of its right subtree."""
    return (2 * index + 1) << (level - 1)


# stream table words, bit 63 is the even parity of bits 62:0
def stream_word0(address, left):
    word = address | left << 44
    return word | parity(word, 63) << 63


def stream_word1(valid, eor, unit=0, value=0):
    word = value | unit << 32 | int(eor) << 37 | int(valid) << 38
    return word | parity(word, 63) << 63


def node_word(eor, stream, unit, value):
    word = value << 1 | unit << 33 | stream << 38 | int(eor) << 44
    return word | parity(word >> 1, 44)


def sq_record(address, unit, value, stream, last):
    data = address | value << 44 | unit << 76 | stream << 81 | int(last) << 87
    return data, byte_parity(data, 14)


def sq_fields(data):
    return {
        "address": data & ((1 << 44) - 1),
        "value": data >> 44 & 0xFFFFFFFF,
        "unit": data >> 76 & 0x1F,
        "stream": data >> 81 & 0x3F,
        "last": data >> 87 & 1,
        "zero": data >> 88,
    }


# error injection targets of ERRINJ, and where each one ends
INJECTIONS = {
    1: ("NODE_WRITE", "machine check", CAUSE_NODE),
    2: ("NODE_READ", "replay", CAUSE_NODE),
    3: ("KEY_WRITE", "machine check", CAUSE_KEY_STORE),
    4: ("KEY_READ", "repeated compare", CAUSE_KEY_STORE),
    5: ("STREAM_WRITE", "machine check", CAUSE_STREAM_TABLE),
    6: ("FIFO_WRITE", "machine check", CAUSE_FIFO),
    7: ("reserved", "none", 0),
}


def injection_outcome(target):
    """(fatal, cause) of an applied injection; None when nothing is logged."""
    if target == 0 or INJECTIONS[target][1] == "none":
        return None
    name, outcome, cause = INJECTIONS[target]
    return outcome == "machine check", cause


def l2_parity_outcome(bad_returns):
    """(fatal, cause) after 1 or 2 bad returns for the same key."""
    if bad_returns == 0:
        return None
    return bad_returns >= 2, CAUSE_L2


@dataclass
class ErrorLog:
    fatal: int = 0
    fatal_cause: int = 0
    fatal_stream: int = 0
    corrected: int = 0
    corrected_cause: int = 0
    corrected_stream: int = 0
    count: int = 0

    def log(self, fatal, cause, stream):
        if fatal:
            if not self.fatal:
                self.fatal, self.fatal_cause, self.fatal_stream = 1, cause, stream
        else:
            if not self.corrected:
                self.corrected, self.corrected_cause, self.corrected_stream = 1, cause, stream
            self.count = min(self.count + 1, 0xFFFF)

    def errlog(self):
        return (self.fatal | self.fatal_cause << 1 | self.fatal_stream << 4
                | self.corrected << 16 | self.corrected_cause << 17
                | self.corrected_stream << 20)


@dataclass
class Entry:
    stream: int
    eor: bool
    unit: int = 0
    value: int = 0

    def word(self):
        return node_word(self.eor, self.stream, self.unit, self.value)


@dataclass
class Tie:
    level: int
    unit: int
    decided_unit: int
    chunks: int


@dataclass
class Record:
    stream: int
    index: int
    address: int
    unit: int
    value: int
    last: bool
    ties: list = field(default_factory=list)

    def sq(self):
        return sq_record(self.address, self.unit, self.value, self.stream, self.last)


@dataclass
class Load:
    stream: int
    address: int
    count: int


class Memory:
    def __init__(self):
        self.bytes = {}

    def write(self, address, data):
        for offset, byte in enumerate(data):
            self.bytes[address + offset] = byte

    def read(self, address, length):
        return bytes(self.bytes.get(address + i, 0) for i in range(length))

    def lines(self):
        first = min(self.bytes) // LINE_BYTES
        last = max(self.bytes) // LINE_BYTES
        return first, [self.read(line * LINE_BYTES, LINE_BYTES) for line in range(first, last + 1)]


class Merge:
    """The merge as cfc_tree steps it: one winner a step, levels 1 to 6."""

    def __init__(self, key_bytes, stride, descending, streams, loads, memory):
        if not 1 <= streams <= LEAVES:
            raise ModelError(f"merge of {streams} streams")
        self.key_bytes = key_bytes
        self.units = key_units(key_bytes)
        self.stride = stride
        self.descending = descending
        self.streams = streams
        self.memory = memory
        self.zero = bytes(self.units * UNIT_BYTES)
        self.loaded = [False] * LEAVES
        self.address = [0] * LEAVES
        self.left = [0] * LEAVES
        for load in loads:
            if self.loaded[load.stream]:
                raise ModelError(f"stream {load.stream} loaded twice")
            self.loaded[load.stream] = True
            self.address[load.stream] = load.address
            self.left[load.stream] = load.count
        self.first_address = list(self.address)
        self.started = [False] * LEAVES
        self.entered = [0] * LEAVES

    def key(self, stream, index):
        address = self.address_of(stream, index)
        return prepare_key(self.memory.read(address, self.key_bytes), self.key_bytes, self.descending)

    def address_of(self, stream, index):
        return self.first_address[stream] + index * self.stride

    def sentinel(self, stream):
        # every leaf below N starts as a zero key, loaded or not, so that the real
        # leaves form a prefix and each node holds the loser of its two subtrees
        if stream < self.streams:
            return Entry(stream, False, self.units - 1, 0)
        return Entry(stream, True)

    def entry_key(self, stream, winner):
        """Key an entry stands for: the winner's candidate is its next record."""
        index = self.entered[stream] - 1 + (1 if stream == winner else 0)
        if index < 0:
            return self.zero
        return self.key(stream, index)

    def tie(self, a, b, unit, winner, level):
        key_a = self.entry_key(a.stream, winner)
        key_b = self.entry_key(b.stream, winner)
        decided = self.units - 1
        for u in range(unit + 1, self.units):
            if unit_value(key_a, u) != unit_value(key_b, u):
                decided = u
                break
        value_a = unit_value(key_a, decided)
        value_b = unit_value(key_b, decided)
        if value_a != value_b:
            a_wins = value_a < value_b
        else:
            a_wins = a.stream < b.stream
        chunks = decided // UNITS_PER_CHUNK - (unit + 1) // UNITS_PER_CHUNK + 1
        loser = b if a_wins else a
        loser = Entry(loser.stream, False, decided, unit_value(key_b if a_wins else key_a, decided))
        return (a if a_wins else b), loser, Tie(level, unit, decided, chunks)

    def play(self, a, b, winner, level):
        """Returns (winner, loser, tie or None); a goes up, b sits in the node."""
        if a.eor or b.eor:
            if a.eor and b.eor:
                return (a, b, None) if a.stream < b.stream else (b, a, None)
            return (b, a, None) if a.eor else (a, b, None)
        if a.unit != b.unit:
            return (a, b, None) if a.unit > b.unit else (b, a, None)
        if a.value != b.value:
            return (a, b, None) if a.value < b.value else (b, a, None)
        if a.unit == self.units - 1:
            return (a, b, None) if a.stream < b.stream else (b, a, None)
        return self.tie(a, b, a.unit, winner, level)

    def run(self):
        nodes = {(level, index): self.sentinel(node_stream(level, index))
                 for level in range(1, LEVELS + 1) for index in range(LEAVES >> level)}
        self.initial_nodes = {position: entry.word() for position, entry in nodes.items()}
        self.stream_table = {}
        for stream in range(LEAVES):
            if self.loaded[stream]:
                self.stream_table[stream] = (stream_word0(self.address[stream], self.left[stream]),
                                             stream_word1(self.left[stream] == 0, self.left[stream] == 0))
        winner = self.sentinel(0)
        winner_ties = []
        records = []
        while not winner.eor:
            w = winner.stream
            if self.loaded[w] and self.left[w] > 0:
                index = self.entered[w]
                base = self.zero if index == 0 else self.key(w, index - 1)
                unit, value = codeword(self.key(w, index), base)
                candidate = Entry(w, False, unit, value)
            else:
                candidate = Entry(w, True)

            going_up = candidate
            ties = []
            for level in range(1, LEVELS + 1):
                position = (level, w >> level)
                going_up, nodes[position], tie = self.play(going_up, nodes[position], w, level)
                if tie:
                    ties.append(tie)

            # commit
            if self.started[w]:
                records.append(Record(w, self.entered[w] - 1, self.address[w], winner.unit,
                                      winner.value, going_up.eor, winner_ties))
            if not candidate.eor:
                if self.started[w]:
                    self.address[w] += self.stride
                self.left[w] -= 1
                self.entered[w] += 1
                done = self.left[w] == 0
                self.stream_table[w] = (stream_word0(self.address[w], self.left[w]),
                                        stream_word1(done, done))
            self.started[w] = True
            winner = going_up
            winner_ties = ties
        self.final_nodes = {position: entry.word() for position, entry in nodes.items()}
        return records


def check_records(records, key_bytes, stride, descending, streams, loads, memory):
    """Independent of the tree: order, completeness and codewords of a merge's output."""
    units = key_units(key_bytes)
    expected = []
    for load in loads:
        if load.stream >= streams:
            continue
        previous = None
        for index in range(load.count):
            raw = memory.read(load.address + index * stride, key_bytes)
            key = prepare_key(raw, key_bytes, descending)
            if previous is not None and key < previous:
                raise ModelError(f"input run of stream {load.stream} is not sorted at record {index}")
            previous = key
            expected.append((key, load.stream, index, load.address + index * stride))
    expected.sort()
    if len(records) != len(expected):
        raise ModelError(f"{len(records)} records out, {len(expected)} expected")
    base = bytes(units * UNIT_BYTES)
    for position, (record, want) in enumerate(zip(records, expected)):
        key, stream, index, address = want
        data, par = record
        fields = sq_fields(data)
        if (fields["stream"], fields["address"]) != (stream, address):
            raise ModelError(f"record {position}: stream {fields['stream']} address "
                             f"{fields['address']:#x}, expected stream {stream} address {address:#x}")
        if fields["zero"]:
            raise ModelError(f"record {position}: bits 127:88 not zero")
        if (fields["unit"], fields["value"]) != codeword(key, base):
            raise ModelError(f"record {position}: codeword ({fields['unit']}, {fields['value']:#010x}) "
                             f"not relative to the previous record")
        if fields["last"] != (position == len(expected) - 1):
            raise ModelError(f"record {position}: last flag {fields['last']}")
        if par != byte_parity(data, 16):
            raise ModelError(f"record {position}: sq_par {par:#06x}")
        base = key
    return len(expected)


@dataclass
class Case:
    name: str
    title: str
    key_bytes: int
    stride: int
    descending: bool
    streams: int
    runs: dict
    notes: str = ""


def build(case):
    memory = Memory()
    loads = []
    address = 0x10000
    for stream in sorted(case.runs):
        keys = case.runs[stream]
        misalign = (4 * stream + 12) % LINE_BYTES
        start = address + misalign
        loads.append(Load(stream, start, len(keys)))
        for index, raw in enumerate(keys):
            memory.write(start + index * case.stride, bytes(raw).ljust(case.key_bytes, b"\0")[:case.key_bytes])
        span = len(keys) * case.stride + case.key_bytes + LINE_BYTES
        address = (start + span + LINE_BYTES - 1) // LINE_BYTES * LINE_BYTES
    return loads, memory


def simulate(case):
    loads, memory = build(case)
    merge = Merge(case.key_bytes, case.stride, case.descending, case.streams, loads, memory)
    records = merge.run()
    check_records([r.sq() for r in records], case.key_bytes, case.stride, case.descending,
                  case.streams, loads, memory)
    return loads, memory, records


def hex_lines(case, loads, memory, records):
    first_line, lines = memory.lines()
    out = [f"// generated by {GENERATOR}", f"// {case.name}: {case.title}", "// header"]
    out += [f"{FORMAT_TAG:08x}", f"{config_word(case.key_bytes, case.stride, case.descending):08x}",
            f"{case.streams:08x}", f"{len(loads):08x}", f"{len(lines):08x}", f"{len(records):08x}",
            f"{first_line:08x}", f"{OK:08x}"]
    out.append("// loads: stream, address[31:0], address[43:32], count")
    for load in loads:
        out.append(f"{load.stream:08x} {load.address & 0xFFFFFFFF:08x} {load.address >> 32:08x} {load.count:08x}")
    out.append("// memory: one 64-byte line a row, word k holds bytes 4k to 4k+3, byte 4k in bits 7:0")
    for line in lines:
        out.append(" ".join(f"{int.from_bytes(line[4 * k:4 * k + 4], 'little'):08x}" for k in range(16)))
    out.append("// records: sq_data[31:0], [63:32], [95:64], [127:96], sq_par, {ties[15:8], tie chunks[7:0]}")
    for record in records:
        data, par = record.sq()
        words = [data >> (32 * k) & 0xFFFFFFFF for k in range(4)]
        ties = len(record.ties) << 8 | sum(t.chunks for t in record.ties)
        out.append(" ".join(f"{w:08x}" for w in words) + f" {par:08x} {ties:08x}")
    return out


def show_key(raw):
    text = bytes(raw)
    if all(32 <= b < 127 for b in text.rstrip(b"\0")):
        return '"' + text.rstrip(b"\0").decode() + '"'
    if len(text) <= 16:
        return text.hex(" ", 4)
    units = [f"u{u} {text[4 * u:4 * u + 4].hex()}" for u in range(len(text) // 4) if any(text[4 * u:4 * u + 4])]
    return "{" + ", ".join(units) + ", zero elsewhere}"


def description(case, loads, records):
    order = "descending" if case.descending else "ascending"
    out = [f"{case.name}: {case.title}", "",
           f"Generated by {GENERATOR}.", "",
           f"KEYLEN {case.key_bytes} ({key_units(case.key_bytes)} units), STRIDE {case.stride}, "
           f"{order}, MERGE of {case.streams} streams, expected status OK.", ""]
    if case.notes:
        out += [case.notes, ""]
    out.append("Streams:")
    for load in loads:
        keys = ", ".join(show_key(k) for k in case.runs[load.stream])
        out.append(f"  {load.stream:2d} at {load.address:#x}, {load.count} records: {keys}")
    out += ["", "Expected records (stream.index, address, codeword unit and value, ties of the deciding step):"]
    for record in records:
        raw = case.runs[record.stream][record.index]
        ties = "; ".join(f"level {t.level} u {t.unit} -> u {t.decided_unit}, {t.chunks} chunk"
                         f"{'s' if t.chunks > 1 else ''}" for t in record.ties) or "-"
        last = " last" if record.last else ""
        out.append(f"  {record.stream:2d}.{record.index} {record.address:#x} ({record.unit:2d}, "
                   f"{record.value:08x}) {show_key(raw)}{last}  ties: {ties}")
    return out


def padded(text, length):
    return text.encode().ljust(length, b" ")


def tie_case(chunks, partner, key_bytes=128):
    decided = UNITS_PER_CHUNK * (chunks - 1) + 1
    def key(index, tag):
        value = bytearray(key_bytes)
        value[0:4] = (0x54494530 + index + 1).to_bytes(4, "big")
        value[4 * decided:4 * decided + 4] = (0x100 + tag).to_bytes(4, "big")
        return bytes(value)
    name = f"tie_{chunks}chunk" if key_bytes == 128 else f"tie_{chunks}chunk_{key_bytes}"
    return Case(
        name, f"ties decided in chunk {chunks - 1}, {chunks} chunk{'s' if chunks > 1 else ''} a tie",
        key_bytes, 160, False, LEAVES,
        {0: [key(i, 1) for i in range(3)], partner: [key(i, 2) for i in range(3)]},
        f"Only streams 0 and {partner} are loaded, so they meet at level "
        f"{partner.bit_length()}. Their keys differ first in unit {decided}, so every tie at "
        f"unit 0 reads {chunks} chunk{'s' if chunks > 1 else ''}.")


def random_case():
    rng = random.Random(0xCFC)
    runs = {}
    for stream in range(8):
        count = [0, 1, 5, 9, 12][stream % 5] if stream != 3 else 12
        keys = sorted(bytes(rng.choice(b"AAB") for _ in range(6)) + bytes(rng.choice(b"AB") for _ in range(4))
                      for _ in range(count))
        runs[stream] = keys
    return Case("random_8", "eight streams of random keys from a small alphabet", 10, 24, False, 9, runs,
                "Stream 0 is loaded with no record and stream 8 is not loaded. KEYLEN 10 pads every key "
                "with two zero bytes.")


CASES = [
    Case("review_abc", "stale byte offset, first key set", 8, 16, False, 2,
         {0: [padded("ABC0", 8), padded("ABC9", 8)], 1: [padded("ABC5", 8)]},
         "With a byte offset and a 4-byte value the output would be ABC0, ABC9, ABC5."),
    Case("review_smith", "stale byte offset, second key set", 8, 16, False, 2,
         {0: [padded("SMITH", 8), padded("SNOW", 8)], 1: [padded("SMYTH", 8)]},
         "With a byte offset and a 4-byte value SNOW would leave before SMYTH."),
    Case("descending", "descending order, stream 0 leaves first", 8, 16, True, 2,
         {0: [bytes.fromhex("0000000500000000"), bytes.fromhex("0000000000000003")],
          1: [bytes.fromhex("0000000000000007"), bytes.fromhex("0000000000000001")]},
         "Runs are sorted in descending order. Key 00000005 00000000 is the largest and leaves first."),
    tie_case(1, 1),
    tie_case(2, 2),
    tie_case(3, 4),
    tie_case(4, 63),
    tie_case(1, 4, 64),
    tie_case(2, 63, 64),
    Case("equal_keys", "equal keys within and across streams", 8, 8, False, 4,
         {0: [padded("KEY1", 8)] * 2 + [padded("KEY2", 8)],
          1: [padded("KEY1", 8)] * 3,
          2: [padded("KEY0", 8), padded("KEY1", 8), padded("KEY2", 8)],
          3: [padded("KEY2", 8)] * 2},
         "Equal keys leave in stream order, and a stream's own equal keys in record order."),
    random_case(),
]


def generate(directory):
    directory.mkdir(parents=True, exist_ok=True)
    for case in CASES:
        loads, memory, records = simulate(case)
        (directory / f"{case.name}.hex").write_text("\n".join(hex_lines(case, loads, memory, records)) + "\n")
        (directory / f"{case.name}.txt").write_text("\n".join(description(case, loads, records)) + "\n")
        yield case.name, len(records)


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0]
        words += [int(word, 16) for word in line.split()]
    return words


def parse_case(words):
    position = 0

    def take(count):
        nonlocal position
        if position + count > len(words):
            raise ModelError("file ends early")
        position += count
        return words[position - count:position]

    tag, config, streams, load_count, line_count, record_count, first_line, status = take(8)
    if tag != FORMAT_TAG:
        raise ModelError("not a cfc case file")
    loads = []
    for _ in range(load_count):
        stream, low, high, count = take(4)
        loads.append(Load(stream, high << 32 | low, count))
    memory = Memory()
    for line in range(line_count):
        data = b"".join(w.to_bytes(4, "little") for w in take(16))
        memory.write((first_line + line) * LINE_BYTES, data)
    records = []
    for _ in range(record_count):
        row = take(6)
        records.append((sum(w << (32 * k) for k, w in enumerate(row[:4])), row[4]))
    if position != len(words):
        raise ModelError(f"{len(words) - position} words left over")
    key_bytes = config & 0xFF
    stride = config >> 8 & 0xFFFF
    descending = bool(config >> 24 & 1)
    return key_bytes, stride, descending, streams, loads, memory, records, status


def check_file(path):
    """Checks a case file against the order rules and against the tree model."""
    key_bytes, stride, descending, streams, loads, memory, records, status = parse_case(read_hex(path))
    if status != OK:
        raise ModelError(f"expected status {status}, only OK cases are checked")
    count = check_records(records, key_bytes, stride, descending, streams, loads, memory)
    merge = Merge(key_bytes, stride, descending, streams, loads, memory)
    model = [r.sq() for r in merge.run()]
    if model != records:
        raise ModelError("records differ from the tree model")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    generate_command = commands.add_parser("generate", help="write the case files")
    generate_command.add_argument("directory", type=Path)
    check_command = commands.add_parser("check", help="check case files")
    check_command.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    if args.command == "generate":
        for name, count in generate(args.directory):
            print(f"{name}: {count} records")
        return 0
    failed = 0
    for path in args.files:
        try:
            print(f"{path}: {check_file(path)} records PASS")
        except (ModelError, ValueError) as error:
            print(f"{path}: FAIL {error}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
