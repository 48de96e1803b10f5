#!/usr/bin/env python3
# Nakuru-HCS read throughput model

import argparse
import collections
import sys

CORE_PERIOD = 909
QUEUE_RESERVE = 3
READ_CREDITS = 64
PROBE_CREDITS = 8
COMMAND_FIFO_DEPTH = 8
SECTORS_PER_BURST = 16
TAG_ROW_BASE = 30720

# Reset values of the timing registers
REGISTERS = {
    "fast": {"period": 1250, "t0": 0x020F0C0C, "t1": 0x040A0201, "t2": 0x03060203, "ref": 0x00E00C30},
    "slow": {"period": 2500, "t0": 0x01080606, "t1": 0x02050201, "t2": 0x02060202, "ref": 0x00700618},
}


def decode(mode):
    reg = REGISTERS[mode]

    def byte(word, index):
        return (word >> (8 * index)) & 0xFF

    return {
        "period": reg["period"],
        "tRCD": byte(reg["t0"], 0),
        "tRP": byte(reg["t0"], 1),
        "tRAS": byte(reg["t0"], 2),
        "tRRD": byte(reg["t0"], 3),
        "tCCDS": byte(reg["t1"], 0),
        "tCCDL": byte(reg["t1"], 1),
        "tRDEN": byte(reg["t2"], 2),
        "tRTP": byte(reg["t2"], 3),
        "tREFI": reg["ref"] & 0xFFFF,
        "tRFC": byte(reg["ref"], 2),
    }


class Entry:
    __slots__ = ("request", "probe", "burst", "bank", "row", "eligible", "landed", "resolved")

    def __init__(self, request, probe, burst, bank, row, eligible, resolved):
        self.request = request
        self.probe = probe
        self.burst = burst
        self.bank = bank
        self.row = row
        self.eligible = eligible
        self.landed = False
        self.resolved = resolved


class Channel:
    def __init__(self, depth, timing):
        self.depth = depth
        self.timing = timing
        self.used = 0
        self.pending = []
        self.open_rows = {}
        self.commands = collections.deque()
        self.credits = 0
        self.returns = collections.deque()
        self.landed = collections.deque()
        self.last_group = None

        # DFI side
        self.activated = {}
        self.precharged = {}
        self.last_read_bank = {}
        self.last_read = -10**9
        self.last_read_group = {}
        self.last_activate = -10**9
        self.refresh_done = 0
        self.refresh_due = False
        self.next_refresh = timing["tREFI"]

    def free(self):
        return self.depth - self.used


class Model:
    def __init__(self, depth, mode, args):
        self.timing = decode(mode)
        self.args = args
        self.channels = [Channel(depth, self.timing), Channel(depth, self.timing)]
        self.stages = [None, None, None, None]
        self.next_sector = 0
        self.slots = {}
        self.waiters = {}
        self.relookups = collections.deque()
        self.answered = 0
        self.cycle = 0

    # Address map
    def data_location(self, sector):
        pc = sector & 1
        group = (sector >> 1) & 3
        bank = (sector >> 8) & 3
        row = (sector >> 10) & 0x7FFF
        return pc, (group, bank), row

    def tag_location(self, burst):
        group = (burst >> 5) & 3
        bank = (burst >> 7) & 3
        row = TAG_ROW_BASE + (burst >> 9)
        return (group, bank), row

    # Ready rule
    def claims(self, pc):
        own = 0
        other = 0
        for index, request in enumerate(self.stages):
            if request is None or request.get("relookup"):
                continue
            if request["pc"] == pc:
                own += 1
            elif index < 2:
                other += 2
            elif request.get("fill"):
                other += 1
        return own + other

    def ready(self, c1_held):
        if c1_held:
            return False
        return all(channel.free() > self.claims(pc) + QUEUE_RESERVE for pc, channel in enumerate(self.channels))

    # Core clock
    def core_cycle(self, now):
        self.land(now)
        self.respond()
        for pc in (0, 1):
            self.pick(pc)

        # Advance C3 to C1
        c3 = self.stages[3]
        if c3 is not None:
            self.allocate(c3)
        self.stages[3] = self.stages[2]
        c1_held = False
        if self.relookups:
            self.stages[2] = {"relookup": True, "entry": self.relookups.popleft()}
            c1_held = self.stages[1] is not None
        else:
            self.stages[2] = self.classify(self.stages[1])
            self.stages[1] = None
        if self.stages[1] is None:
            self.stages[1] = self.stages[0]
            self.stages[0] = None

        # L2 port
        if self.stages[0] is None and self.ready(c1_held):
            sector = self.next_sector
            self.next_sector += 1
            pc, bank, row = self.data_location(sector)
            self.stages[0] = {"sector": sector, "pc": pc, "bank": bank, "row": row,
                              "burst": (pc, sector >> 5)}
        self.cycle += 1

    def classify(self, request):
        if request is None or not self.args.probes:
            return request
        burst = request["burst"]
        state = self.slots.get(burst)
        if state is None:
            self.slots[burst] = "filling"
            self.waiters[burst] = []
            request["fill"] = True
            request["waiter"] = True
        elif state == "filling" or self.waiters.get(burst):
            request["waiter"] = True
        return request

    def allocate(self, request):
        if request.get("relookup"):
            request["entry"].resolved = True
            return
        channel = self.channels[request["pc"]]
        assert channel.free() > 0, "allocation in a full queue"
        waiter = request.get("waiter", False)
        entry = Entry(request["sector"], False, request["burst"], request["bank"], request["row"],
                      self.cycle + 1, not waiter)
        channel.used += 1
        channel.pending.append(entry)
        if waiter and request["burst"] in self.waiters:
            self.waiters[request["burst"]].append(entry)
        elif waiter:
            self.relookups.append(entry)
        if request.get("fill"):
            other = self.channels[1 - request["pc"]]
            assert other.free() > 0, "probe allocation in a full queue"
            bank, row = self.tag_location(request["burst"][1])
            other.used += 1
            other.pending.append(Entry(None, True, request["burst"], bank, row, self.cycle + 1, True))

    def pick(self, pc):
        channel = self.channels[pc]
        timing = self.timing
        if len(channel.commands) >= COMMAND_FIFO_DEPTH - 1:
            return
        visible = self.now + 2 * timing["period"]

        # Refresh takes the command FIFO first
        if channel.refresh_due:
            channel.commands.append((visible, "PREA", None))
            channel.commands.append((visible, "REF", None))
            channel.open_rows.clear()
            channel.refresh_due = False
            return

        hit = None
        other_group_hit = None
        row_work = None
        other_group_work = None
        for entry in channel.pending:
            if entry.eligible > self.cycle:
                break
            limit = READ_CREDITS if entry.probe else READ_CREDITS - PROBE_CREDITS
            if channel.credits >= limit:
                continue
            open_row = channel.open_rows.get(entry.bank)
            other_group = entry.bank[0] != channel.last_group
            if open_row == entry.row:
                if hit is None:
                    hit = entry
                if other_group and other_group_hit is None:
                    other_group_hit = entry
            else:
                if row_work is None:
                    row_work = entry
                if other_group and other_group_work is None:
                    other_group_work = entry

        # Rotate bank groups so that reads are spaced by tCCDS, not tCCDL
        if self.args.rotate_groups and hit is not None and other_group_hit is None:
            if other_group_work is not None and other_group_work.bank not in channel.open_rows:
                hit = None
                row_work = other_group_work
        elif self.args.rotate_groups and other_group_hit is not None:
            hit = other_group_hit

        if hit is not None:
            channel.last_group = hit.bank[0]
            channel.pending.remove(hit)
            channel.credits += 1
            channel.commands.append((visible, "RD", hit))
            return
        if row_work is not None:
            open_row = channel.open_rows.get(row_work.bank)
            if open_row is None:
                channel.commands.append((visible, "ACT", row_work.bank))
                channel.open_rows[row_work.bank] = row_work.row
            elif not any(e.bank == row_work.bank and e.row == open_row and e.eligible <= self.cycle
                         for e in channel.pending):
                channel.commands.append((visible, "PRE", row_work.bank))
                del channel.open_rows[row_work.bank]

    def land(self, now):
        self.bypassed = False
        for pc, channel in enumerate(self.channels):
            channel.port_busy = False
            if channel.returns and channel.returns[0][0] <= now:
                entry = channel.returns.popleft()[1]
                channel.credits -= 1
                channel.port_busy = True
                entry.landed = True
                if entry.probe:
                    channel.used -= 1
                    self.slots[entry.burst] = "valid"
                    self.relookups.extend(self.waiters.pop(entry.burst))
                elif self.args.bypass and entry.resolved and not self.bypassed and not channel.landed:
                    # Answer a hit from the landing data when nothing older waits in this channel
                    self.bypassed = True
                    channel.used -= 1
                    self.answered += 1
                else:
                    channel.landed.append(entry)

    def respond(self):
        if self.bypassed:
            return
        best = None
        for pc, channel in enumerate(self.channels):
            if channel.port_busy:
                continue
            entry = next((e for e in channel.landed if e.resolved), None)
            if entry is not None and (best is None or entry.request < best[1].request):
                best = (pc, entry)
        if best is not None:
            pc, entry = best
            self.channels[pc].landed.remove(entry)
            self.channels[pc].used -= 1
            self.answered += 1

    # DFI clock
    def dfi_cycle(self, channel, cycle, now):
        timing = self.timing
        if cycle >= channel.next_refresh:
            channel.refresh_due = True
            channel.next_refresh += timing["tREFI"]
        row_used = False
        column_used = False
        while channel.commands and channel.commands[0][0] <= now:
            _, command, item = channel.commands[0]
            if cycle < channel.refresh_done:
                return
            if command == "RD":
                if column_used:
                    return
                group = item.bank[0]
                earliest = max(channel.activated.get(item.bank, 0) + timing["tRCD"],
                               channel.last_read + timing["tCCDS"],
                               channel.last_read_group.get(group, -10**9) + timing["tCCDL"])
                if cycle < earliest:
                    return
                channel.last_read = cycle
                channel.last_read_group[group] = cycle
                channel.last_read_bank[item.bank] = cycle
                back = now + (timing["tRDEN"] + self.args.phy_latency) * timing["period"]
                back += self.args.fifo_crossing * CORE_PERIOD
                channel.returns.append((back, item))
                column_used = True
            elif command in ("ACT", "PRE", "PREA", "REF"):
                if row_used:
                    return
                if command == "ACT":
                    earliest = max(channel.precharged.get(item, -10**9) + timing["tRP"],
                                   channel.last_activate + timing["tRRD"])
                    if cycle < earliest:
                        return
                    channel.activated[item] = cycle
                    channel.last_activate = cycle
                elif command == "PRE":
                    earliest = max(channel.activated.get(item, -10**9) + timing["tRAS"],
                                   channel.last_read_bank.get(item, -10**9) + timing["tRTP"])
                    if cycle < earliest:
                        return
                    channel.precharged[item] = cycle
                elif command == "PREA":
                    earliest = max([a + timing["tRAS"] for a in channel.activated.values()]
                                   + [r + timing["tRTP"] for r in channel.last_read_bank.values()] + [0])
                    if cycle < earliest:
                        return
                    for bank in list(channel.activated):
                        channel.precharged[bank] = cycle
                    channel.activated.clear()
                else:
                    earliest = max(list(channel.precharged.values()) + [0]) + timing["tRP"]
                    if cycle < earliest:
                        return
                    channel.refresh_done = cycle + timing["tRFC"]
                row_used = True
            channel.commands.popleft()

    def run(self, cycles, warmup):
        period = self.timing["period"]
        core_time = 0
        dfi_time = 0
        dfi_count = 0
        start = 0
        while self.cycle < warmup + cycles:
            if self.cycle == warmup and start == 0:
                start = self.answered
            if dfi_time < core_time:
                self.now = dfi_time
                for channel in self.channels:
                    self.dfi_cycle(channel, dfi_count, dfi_time)
                dfi_time += period
                dfi_count += 1
            else:
                self.now = core_time
                self.core_cycle(core_time)
                core_time += CORE_PERIOD
        return (self.answered - start) / cycles


def round_trip(mode, args):
    timing = decode(mode)

    # Command FIFO crossing, issue slot, read latency and PHY in DFI cycles
    dfi = (2 + 1 + timing["tRDEN"] + args.phy_latency) * timing["period"]

    # Eligibility, pick, read FIFO crossing, landing and response in core cycles
    core = (1 + 1 + args.fifo_crossing + 1 + 1) * CORE_PERIOD
    return (dfi + core) / CORE_PERIOD


def main():
    parser = argparse.ArgumentParser(description="Read hits per core cycle on a row-local stream.")
    parser.add_argument("--depths", default="20-56", help="TQ_DEPTH range, for example 20-56 or 40")
    parser.add_argument("--step", type=int, default=4, help="depth step")
    parser.add_argument("--cycles", type=int, default=8000, help="measured core cycles")
    parser.add_argument("--warmup", type=int, default=2000, help="core cycles before measuring")
    parser.add_argument("--phy-latency", type=int, default=4, help="DFI cycles from rddata_en to rddata_valid")
    parser.add_argument("--fifo-crossing", type=int, default=3, help="core cycles through the read FIFO")
    parser.add_argument("--rotate-groups", action="store_true",
                        help="prefer a row hit or activate in another bank group than the last read")
    parser.add_argument("--bypass", action="store_true",
                        help="answer a read hit from its landing data when the response port is free")
    parser.add_argument("--probes", action="store_true",
                        help="fetch one tag burst per 16 sectors of a pseudo-channel")
    args = parser.parse_args()

    if "-" in args.depths:
        low, high = (int(x) for x in args.depths.split("-"))
    else:
        low = high = int(args.depths)
    depths = list(range(low, high + 1, args.step))
    if depths[-1] != high:
        depths.append(high)

    for mode in ("fast", "slow"):
        print(f"# {mode}: estimated round trip {round_trip(mode, args):.1f} core cycles", file=sys.stderr)

    rows = []
    for depth in depths:
        fast = Model(depth, "fast", args).run(args.cycles, args.warmup)
        slow = Model(depth, "slow", args).run(args.cycles, args.warmup)
        print(f"# depth {depth} done", file=sys.stderr)
        rows.append((depth, fast, slow))

    print("TQ_DEPTH  fast   slow")
    for depth, fast, slow in rows:
        print(f"{depth:8d}  {fast:.3f}  {slow:.3f}")


if __name__ == "__main__":
    main()
