#!/usr/bin/env python3
"""Nakuru-HCS reference model and vector generator."""

import argparse
import os
import random
import sys

MASK64 = (1 << 64) - 1
FULL_MASK = 0xFFFFFFFF
SECTOR_BYTES = 32

KIND_CACHED = 0x01
KIND_ABOVE_RANGE = 0x02
KIND_TAG_ROW = 0x03
KIND_END = 0xFF


def mix64(value):
    z = (value + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def pool_initial(sector):
    """Pool content of a sector never written, lane k in bits [64k+63:64k]."""
    value = 0
    for lane in range(4):
        value |= mix64((lane << 61) | sector) << (64 * lane)
    return value


def merge_bytes(old, new, mask):
    value = old
    for k in range(SECTOR_BYTES):
        if (mask >> k) & 1:
            byte = 0xFF << (8 * k)
            value = (value & ~byte) | (new & byte)
    return value


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


class AddressMap:
    """Fields of a 43-bit sector address."""

    def __init__(self, sector):
        self.sector = sector
        self.pc = bits(sector, 0, 0)
        self.bank_group = bits(sector, 2, 1)
        self.column = bits(sector, 7, 3)
        self.bank = bits(sector, 9, 8)
        self.row = bits(sector, 24, 10)
        self.tag = bits(sector, 38, 25)
        self.high = bits(sector, 42, 39)
        self.set = bits(sector, 24, 0)
        self.entry = bits(sector, 4, 1)
        self.burst = bits(sector, 24, 5)
        self.slot = (bits(self.burst, 6, 0) << 1) | self.pc
        self.burst_tag = bits(self.burst, 19, 7)

    @property
    def tag_row(self):
        return bits(self.row, 14, 11) == 0xF

    @property
    def cached(self):
        return self.high == 0 and not self.tag_row

    @property
    def kind(self):
        if self.high != 0:
            return KIND_ABOVE_RANGE
        if self.tag_row:
            return KIND_TAG_ROW
        return KIND_CACHED

    def burst_location(self):
        """Pseudo-channel, row, bank, bank group and column of the tag burst."""
        b = self.burst
        return (1 - self.pc, (0xF << 11) | bits(b, 19, 9), bits(b, 8, 7), bits(b, 6, 5), bits(b, 4, 0))

    def describe(self):
        pc, row, bank, group, column = self.burst_location()
        return (f"sector {self.sector:#013x}: PC{self.pc} bank group {self.bank_group} bank {self.bank} "
                f"row {self.row} column {self.column} tag {self.tag:#x} "
                f"{'cached' if self.cached else 'uncached'}, set {self.set:#x}, burst {self.burst:#x} "
                f"entry {self.entry} slot {self.slot}, burst stored in PC{pc} row {row} bank {bank} "
                f"bank group {group} column {column}")


class Request:
    def __init__(self, opcode, request_id, sector, attr, wdata=0, wstrb=0, gap=0):
        self.opcode = opcode
        self.id = request_id
        self.sector = sector
        self.attr = attr
        self.wdata = wdata if opcode else 0
        self.wstrb = wstrb if opcode else 0
        self.gap = gap
        self.expected = 0

    @property
    def allocate(self):
        return (self.attr >> 15) & 1


class NakuruModel:
    """Flat sector memory as seen at the L2 port, with the cache state that the interface defines."""

    def __init__(self):
        self.pool = {}
        self.memory = {}
        self.sets = {}
        self.stats = {}

    def value(self, sector):
        if sector in self.memory:
            return self.memory[sector]
        return pool_initial(sector)

    def count(self, name):
        self.stats[name] = self.stats.get(name, 0) + 1

    def classify(self, request):
        """Track the direct-mapped cache to count the cases that a sequence reaches."""
        fields = AddressMap(request.sector)
        if not fields.cached:
            self.count("uncached " + ("write" if request.opcode else "read"))
            return
        key = fields.set
        resident = self.sets.get(key)
        hit = resident is not None and resident[0] == fields.tag
        dirty_victim = resident is not None and not hit and resident[1]
        full = request.wstrb == FULL_MASK
        if not request.opcode:
            if hit:
                self.count("read hit")
            elif not request.allocate:
                self.count("read miss, allocate 0")
            else:
                self.count("read miss, dirty victim" if dirty_victim else "read miss")
                self.sets[key] = (fields.tag, False)
        elif hit:
            self.count("write hit, " + ("full" if full else "partial"))
            self.sets[key] = (fields.tag, True)
        elif full and request.allocate and not dirty_victim:
            self.count("write miss, allocated")
            self.sets[key] = (fields.tag, True)
        else:
            self.count("write miss around the cache" + (", dirty victim" if dirty_victim else ""))

    def apply(self, request):
        """Accept one request in order and return the expected read data."""
        self.classify(request)
        if request.opcode:
            self.memory[request.sector] = merge_bytes(self.value(request.sector), request.wdata, request.wstrb)
            request.expected = 0
        else:
            request.expected = self.value(request.sector)
        return request.expected


class Generator:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.attr_low = self.random.getrandbits(15)
        self.next_id = 0
        self.requests = []

    def sector(self, tag, set_index, high=0):
        return (high << 39) | (tag << 25) | set_index

    def data(self):
        return self.random.getrandbits(256)

    def add(self, opcode, sector, mask=FULL_MASK, allocate=1, gap=0):
        attr = (allocate << 15) | self.attr_low
        request = Request(opcode, self.next_id, sector, attr, self.data(), mask, gap)
        self.next_id += 1
        self.requests.append(request)
        return request

    def read(self, sector, allocate=1, gap=0):
        return self.add(0, sector, 0, allocate, gap)

    def write(self, sector, mask=FULL_MASK, allocate=1, gap=0):
        return self.add(1, sector, mask, allocate, gap)

    def partial_mask(self):
        mask = self.random.getrandbits(32)
        if mask in (0, FULL_MASK):
            mask = 0x0000FFFF
        return mask

    # random mixed traffic
    def random_mixed(self, count):
        hot_sets = [self.random.getrandbits(21) for _ in range(48)]
        row_base = self.random.getrandbits(10) << 10
        for _ in range(count):
            choice = self.random.random()
            if choice < 0.08:
                sector = self.sector(self.random.getrandbits(14), self.random.getrandbits(25),
                                     high=self.random.randint(1, 15))
            elif choice < 0.14:
                sector = self.sector(self.random.randint(0, 3), (0xF << 21) | self.random.getrandbits(21))
            elif choice < 0.40:
                sector = self.sector(self.random.randint(0, 1), row_base | self.random.getrandbits(10))
            else:
                sector = self.sector(self.random.randint(0, 3), self.random.choice(hot_sets))
            allocate = 0 if self.random.random() < 0.1 else 1
            gap = self.random.choice([0] * 12 + [1, 2, 5, 20])
            if self.random.random() < 0.45:
                mask = FULL_MASK if self.random.random() < 0.5 else self.partial_mask()
                self.write(sector, mask, allocate, gap)
            else:
                self.read(sector, allocate, gap)

    # directed same-address and same-set sequences
    def same_address(self):
        r = self.random

        # read after write and write after write with partial masks
        for _ in range(8):
            a = self.sector(r.randint(0, 3), r.getrandbits(21))
            self.read(a)
            self.write(a, self.partial_mask())
            self.read(a)
            self.write(a, self.partial_mask())
            self.write(a, self.partial_mask())
            self.read(a)
            self.write(a, FULL_MASK)
            self.write(a, self.partial_mask())
            self.read(a)

        # write after read to one sector
        for _ in range(4):
            a = self.sector(r.randint(0, 3), r.getrandbits(21))
            self.read(a)
            self.write(a, FULL_MASK)
            self.read(a)

        # set conflict with a dirty victim, then read after the eviction
        for _ in range(8):
            s = r.getrandbits(21)
            a = self.sector(1, s)
            b = self.sector(2, s)
            self.write(a, FULL_MASK)
            self.read(b)
            self.read(a)
            self.read(b)
            self.write(b, self.partial_mask())
            self.read(a)
            self.read(b)

        # partial write miss, then reads of both sectors
        for _ in range(6):
            s = r.getrandbits(21)
            v = self.sector(3, s)
            a = self.sector(4, s)
            self.read(v)
            self.write(a, self.partial_mask(), gap=r.choice([0, 0, 10]))
            self.read(a)
            self.read(v)

        # set holds T dirty and its burst left the tag cache; U waits on the cold burst with T
        for _ in range(4):
            s = r.getrandbits(21) & ~(0x7F << 5)
            other_slot = s | (0x80 << 5)
            t = self.sector(5, s)
            u = self.sector(6, s)
            self.write(t, FULL_MASK)
            self.read(self.sector(0, other_slot), gap=150)
            self.read(u, gap=150)
            self.read(t)
            self.read(u)
            self.read(u)
            self.write(t, self.partial_mask())
            self.read(t)

        # two tag bursts sharing one slot
        for _ in range(4):
            s = r.getrandbits(21) & ~(0x3FF << 5)
            s1 = s | (r.getrandbits(7) << 5)
            s2 = s1 | (r.randint(1, 7) << 12)
            a = self.sector(1, s1)
            b = self.sector(1, s2)
            self.write(a, FULL_MASK)
            self.read(b)
            self.write(b, self.partial_mask())
            self.read(a)
            self.write(self.sector(2, s2), FULL_MASK)
            self.read(b)
            self.read(self.sector(2, s2))

        # requests arriving around the return of a cold tag burst
        for gap in range(0, 40, 3):
            base = (r.getrandbits(16) << 5) | r.randint(0, 1)
            self.read(self.sector(0, base), gap=100)
            self.read(self.sector(0, base + 2), gap=gap)
            self.write(self.sector(0, base + 4), self.partial_mask())
            self.read(self.sector(0, base + 4))
            self.read(self.sector(0, base))

        # back-to-back requests to one pseudo-channel, a full queue
        base = r.getrandbits(14) << 11
        for i in range(160):
            sector = self.sector(r.randint(0, 1), base | (i % 40) * 2)
            if r.random() < 0.3:
                self.write(sector, FULL_MASK if r.random() < 0.5 else self.partial_mask())
            else:
                self.read(sector)

        # uncached sectors, and reads with allocate = 0
        for _ in range(4):
            high = self.sector(r.getrandbits(14), r.getrandbits(25), high=r.randint(1, 15))
            tag_row = self.sector(0, (0xF << 21) | r.getrandbits(21))
            for u in (high, tag_row):
                self.write(u, self.partial_mask())
                self.read(u)
                self.write(u, self.partial_mask())
                self.write(u, FULL_MASK, gap=2)
                self.read(u)
            a = self.sector(7, r.getrandbits(21))
            self.read(a, allocate=0)
            self.write(a, self.partial_mask(), allocate=0)
            self.read(a, allocate=0)
            self.read(a)
            self.read(a)

        # Partial write hits, each behind a free cycle, among full writes to
        # the other pseudo-channel. A merge reads only in a cycle without a C3
        # store, so most merges then meet the store of the partial write
        # behind them and must wait. The full writes use other sets, so each
        # merged sector still holds its merge when it is read back.
        base = 0x500
        merge_count = 48
        merged = {pc: [self.sector(9, base | (i << 1) | pc) for i in range(merge_count)] for pc in (0, 1)}
        filler = {pc: [self.sector(9, base | ((64 + i) << 1) | pc) for i in range(64)] for pc in (0, 1)}
        for pc in (1, 0):
            # allocate the merged sectors and load the filler's tag bursts
            for sector in merged[pc] + filler[1 - pc][::16]:
                self.write(sector, FULL_MASK)

            # stream the partial writes
            for i, sector in enumerate(merged[pc]):
                self.write(filler[1 - pc][3 * i % 64], FULL_MASK)
                self.write(sector, self.partial_mask(), gap=1)
                self.write(filler[1 - pc][(3 * i + 1) % 64], FULL_MASK)
                self.write(filler[1 - pc][(3 * i + 2) % 64], FULL_MASK)

        # read back every merged sector
        for pc in (1, 0):
            for sector in merged[pc]:
                self.read(sector)


def vector_line(request):
    fields = [
        (8, AddressMap(request.sector).kind),
        (16, request.gap),
        (4, request.opcode),
        (20, request.id),
        (44, request.sector),
        (16, request.attr),
        (32, request.wstrb),
        (256, request.wdata),
        (256, request.expected),
    ]
    value = 0
    width = 0
    for size, field in fields:
        assert field < (1 << size)
        value = (value << size) | field
        width += size
    return f"{value:0{width // 4}x}"


def end_line():
    return f"{KIND_END:02x}" + "0" * 161


def write_vectors(path, command, requests):
    model = NakuruModel()
    for request in requests:
        model.apply(request)
    with open(path, "w") as handle:
        handle.write(f"// Generated by {command}, do not edit\n")
        for request in requests:
            handle.write(vector_line(request) + "\n")
        handle.write(end_line() + "\n")
    return model


def generate(arguments):
    command = "python3 model/nakuru_reference.py generate"
    if arguments.seed != 1:
        command += f" --seed {arguments.seed}"
    if arguments.count != 800:
        command += f" --count {arguments.count}"
    os.makedirs(arguments.out, exist_ok=True)

    sets = {
        "random_mixed": lambda g: g.random_mixed(arguments.count),
        "same_address": lambda g: g.same_address(),
    }
    for index, (name, build) in enumerate(sets.items()):
        generator = Generator(arguments.seed * 100 + index)
        build(generator)
        path = os.path.join(arguments.out, name + ".hex")
        model = write_vectors(path, command, generator.requests)
        print(f"{path}: {len(generator.requests)} requests, attributes {generator.attr_low:#06x}")
        for case, number in sorted(model.stats.items()):
            print(f"  {case:40s} {number}")


def self_test():
    # field boundaries of the address map
    fields = AddressMap((5 << 25) | (30719 << 10) | (2 << 8) | (17 << 3) | (3 << 1) | 1)
    assert (fields.pc, fields.bank_group, fields.column, fields.bank, fields.row, fields.tag) == (1, 3, 17, 2, 30719, 5)
    assert fields.cached
    assert not AddressMap(30720 << 10).cached
    assert not AddressMap(1 << 39).cached
    assert AddressMap((1 << 39) - 1).high == 0

    # tag bursts: sixteen sets of one pseudo-channel, stored in the other
    first = AddressMap(0x1234 << 5)
    for j in range(16):
        other = AddressMap((0x1234 << 5) | (j << 1))
        assert other.burst == first.burst and other.entry == j and other.pc == 0
        assert other.burst_location()[0] == 1
    assert AddressMap(0x80 << 5).slot == AddressMap(0).slot
    assert AddressMap(0x40 << 5).slot != AddressMap(0).slot

    # flat memory: the younger write wins where both masks are set
    model = NakuruModel()
    a = 0x42
    first_write = Request(1, 0, a, 1 << 15, (1 << 256) - 1, 0x0000FFFF)
    second_write = Request(1, 1, a, 1 << 15, 0, 0x00FF00FF)
    read = Request(0, 2, a, 1 << 15)
    model.apply(first_write)
    model.apply(second_write)
    expected = merge_bytes(merge_bytes(pool_initial(a), (1 << 256) - 1, 0x0000FFFF), 0, 0x00FF00FF)
    assert model.apply(read) == expected
    assert bits(expected, 7, 0) == 0 and bits(expected, 71, 64) == 0xFF
    print("reference model self-test passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    generate_parser = commands.add_parser("generate", help="write the vector files")
    generate_parser.add_argument("--out", default="tests/cases")
    generate_parser.add_argument("--seed", type=int, default=1)
    generate_parser.add_argument("--count", type=int, default=800)
    map_parser = commands.add_parser("map", help="print the fields of sector addresses")
    map_parser.add_argument("sectors", nargs="+")
    commands.add_parser("selftest", help="check the model against the interface rules")
    arguments = parser.parse_args()

    if arguments.command == "generate":
        self_test()
        generate(arguments)
    elif arguments.command == "map":
        for text in arguments.sectors:
            print(AddressMap(int(text, 0)).describe())
    else:
        self_test()
    return 0


if __name__ == "__main__":
    sys.exit(main())
