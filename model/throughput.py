#!/usr/bin/env python3
# Nakuru-HCS read throughput model

import argparse
import collections
import math
import sys

CORE_PERIOD = 909
DFI_OFFSET = {"fast": 300, "slow": 700}
QUEUE_RESERVE = 3
PORT_CLAIM = 2
READ_CREDITS = 64
DATA_CREDIT_LIMIT = 9
COMMAND_FIFO_DEPTH = 8
BANKS = 16

# Reset values of the timing registers
REGISTERS = {
    "fast": {"period": 1250, "t0": 0x020F0C0C, "t1": 0x040A0201, "t2": 0x03060203, "ref": 0x00E00C30},
    "slow": {"period": 2500, "t0": 0x01080606, "t1": 0x02050201, "t2": 0x02060202, "ref": 0x00700618},
}

# TFAW register from release 1.2, [7:0] fast and [15:8] slow
TFAW_RESET = 0x070D
TFAW_BYTE = {"fast": 0, "slow": 1}


def decode(mode, tfaw_word=0):
    reg = REGISTERS[mode]

    def byte(word, index):
        return (word >> (8 * index)) & 0xFF

    return {
        "period": reg["period"],
        "offset": DFI_OFFSET[mode],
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
        "tFAW": byte(tfaw_word, TFAW_BYTE[mode]),
    }


# ACT times of a back-to-back burst, from the first ACT
def activate_times(count, trrd, tfaw):
    times = []
    for k in range(count):
        earliest = times[-1] + trrd if times else 0
        if k >= 4:
            earliest = max(earliest, times[k - 4] + tfaw)
        times.append(earliest)
    return times


class Entry:
    __slots__ = ("seq", "pc", "slot", "bank", "row", "eligible", "hit_from", "data_at", "pending_at", "times")

    def __init__(self, seq, pc, slot, bank, row, eligible):
        self.seq = seq
        self.pc = pc
        self.slot = slot
        self.bank = bank
        self.row = row
        self.eligible = eligible
        self.hit_from = None
        self.data_at = None
        self.pending_at = None
        self.times = {"allocated": eligible - 1}


class Command:
    __slots__ = ("op", "bank", "entry", "first_edge", "row")

    def __init__(self, op, bank, entry, first_edge, row=0):
        self.op = op
        self.bank = bank
        self.entry = entry
        self.first_edge = first_edge
        self.row = row


class Channel:
    def __init__(self, pc, depth):
        self.pc = pc

        # queue and scheduler
        self.entries = []
        self.free_slots = list(range(depth))
        self.freeing = collections.deque()
        self.open_rows = {}
        self.bank_update = None
        self.push = None
        self.fifo = collections.deque()
        self.fifo_returns = collections.deque()
        self.fifo_used = 0
        self.credits = READ_CREDITS
        self.credit_ok = True
        self.refresh_requests = collections.deque()
        self.refresh_step = None
        self.late_stop_until = None
        self.blocked = False
        self.kept_rows = {}
        self.oldest_miss = None
        self.reopen_queue = collections.deque()
        self.bank_reopen = {}
        self.blocked_banks = {}
        self.refreshed = set()
        self.per_bank = None
        self.last_pick = [0] * BANKS

        # DFI side
        self.activated = [-10**9] * BANKS
        self.precharged = [-10**9] * BANKS
        self.last_read_bank = [-10**9] * BANKS
        self.bank_ready = [-10**9] * BANKS
        self.last_read_group = [-10**9] * 4
        self.last_read = -10**9
        self.last_activate = -10**9
        self.activate_samples = []
        self.window_held = []
        self.last_sample = -10**9
        self.rfc_until = -10**9
        self.last_prea = -10**9
        self.refresh_debt = 0
        self.returns = collections.deque()
        self.ref_samples = []
        self.read_samples = []
        self.prea_samples = []


class Model:
    def __init__(self, depth, mode, sectors, args):
        self.timing = decode(mode, args.tfaw)
        self.mode = mode
        self.args = args
        self.reopening = args.release != "1.0"
        self.trfc_pb = math.ceil(args.trfc_pb * 1000 / self.timing["period"])
        self.depth = depth
        self.sectors = sectors
        self.channels = [Channel(pc, depth) for pc in (0, 1)]
        self.stages = [None, None, None, None]
        self.ready = True
        self.next_sector = 0
        self.seq = 0
        self.answered = []
        self.cycle = 0
        self.finished = []

        # refresh counter of each DFI side in DFI cycles
        refi = self.timing["tREFI"]
        interval = refi // BANKS if args.per_bank else refi
        self.refresh_interval = interval
        self.next_toggle = [interval, interval + (refi // 2 if args.stagger else 0)]

    # DFI edge n of the selected clock
    def dfi_edge(self, n):
        return self.timing["offset"] + n * self.timing["period"]

    def first_dfi_edge_after(self, ps):
        period = self.timing["period"]
        return max(0, (ps - self.timing["offset"]) // period + 1)

    # Address map
    def location(self, sector):
        pc = sector & 1
        group = (sector >> 1) & 3
        bank = (sector >> 8) & 3
        row = (sector >> 10) & 0x7FFF
        return pc, group * 4 + bank, row

    # Ready rule, registered
    def claims(self, pc):
        total = QUEUE_RESERVE + PORT_CLAIM
        for index, request in enumerate(self.stages):
            if request is None:
                continue
            if request[1] == pc:
                total += 1
            elif index < 2:
                total += 2
        return total

    # Core clock
    def core_cycle(self):
        cycle = self.cycle
        for channel in self.channels:
            while channel.freeing and channel.freeing[0][0] <= cycle:
                _, entry = channel.freeing.popleft()
                channel.free_slots.append(entry.slot)
            while channel.fifo_returns and channel.fifo_returns[0] <= cycle:
                channel.fifo_returns.popleft()
                channel.fifo_used -= 1

        self.respond(cycle)
        for channel in self.channels:
            self.pick(channel, cycle)
        self.advance(cycle)
        self.cycle += 1

    def respond(self, cycle):
        args = self.args
        port_used = [[False] * args.wb_banks for _ in (0, 1)]

        # Response read first on its data RAM, one per core cycle
        best = None
        for channel in self.channels:
            for entry in channel.entries:
                if entry.pending_at is not None and entry.pending_at <= cycle:
                    if best is None or entry.seq < best.seq:
                        best = entry
                    break
        if best is not None:
            port_used[best.pc][best.slot % args.wb_banks] = args.wb_ports < 2
            self.finish(best, cycle)

        # Landings in return order, one per pseudo-channel
        for channel in self.channels:
            if not channel.returns or channel.returns[0].data_at > cycle:
                continue
            entry = channel.returns[0]
            if port_used[channel.pc][entry.slot % args.wb_banks]:
                continue
            channel.returns.popleft()
            channel.credits += 1
            entry.times["landed"] = cycle
            if args.bypass and best is None:
                best = entry
                self.finish(entry, cycle)
            else:
                entry.pending_at = cycle + args.pending_delay

    def finish(self, entry, cycle):
        entry.times["answered"] = cycle
        self.finished.append(entry)
        channel = self.channels[entry.pc]
        channel.entries.remove(entry)
        channel.freeing.append((cycle + self.args.free_delay, entry))
        self.answered.append(cycle)

    def pick(self, channel, cycle):
        args = self.args
        timing = self.timing

        # push register into the command FIFO
        if channel.push is not None and channel.fifo_used < COMMAND_FIFO_DEPTH:
            write_ps = (cycle + 1) * CORE_PERIOD
            channel.push.first_edge = self.first_dfi_edge_after(write_ps)
            channel.fifo.append(channel.push)
            channel.fifo_used += 1
            channel.push = None
        command_ready = channel.push is None
        credit_ok = channel.credit_ok
        channel.credit_ok = channel.credits > DATA_CREDIT_LIMIT

        # A PRE waits while any ready entry hit an open row in the cycle before, as the scheduler's one flag for
        # all banks holds it.
        blocked = channel.blocked
        channel.blocked = any(self.pickable(entry, cycle) and entry.hit_from is not None and entry.hit_from <= cycle
                              for entry in channel.entries)

        if channel.bank_update is not None and channel.bank_update[0] < cycle:
            channel.bank_update = None
        skipped = channel.bank_update[1] if channel.bank_update is not None else None

        # per-bank refresh: PRE, and REFpb once tRP has passed, while the other banks go on
        if args.per_bank:
            if (channel.per_bank is None and channel.refresh_requests and channel.refresh_requests[0] <= cycle
                    and command_ready):
                channel.refresh_requests.popleft()
                bank = self.refresh_choice(channel)
                channel.blocked_banks[bank] = 10**12
                channel.per_bank = (bank, cycle)
                if bank in channel.open_rows:
                    if self.reopening:
                        channel.bank_reopen[bank] = channel.open_rows[bank]
                    channel.push = Command("PRE", bank, None, 0)
                    del channel.open_rows[bank]
                    channel.bank_update = (cycle + 1, bank)
                    channel.per_bank = (bank, cycle + math.ceil((4 + timing["tRP"]) * timing["period"] / CORE_PERIOD))
                    return
            if channel.per_bank is not None and cycle >= channel.per_bank[1] and command_ready:
                bank = channel.per_bank[0]
                channel.push = Command("REFPB", bank, None, 0)
                self.block_bank(channel, bank, cycle)
                channel.per_bank = None
                return

        # refresh sequence: PREA, REF, one guard cycle
        waiting = not args.per_bank and channel.refresh_requests and channel.refresh_requests[0] <= cycle
        if channel.refresh_step is None and waiting:
            if args.late_stop and channel.late_stop_until is None:
                channel.late_stop_until = cycle + args.late_stop
            if channel.late_stop_until is None or cycle >= channel.late_stop_until:
                channel.refresh_step = "start"
        if channel.refresh_step is not None:
            if not command_ready:
                return
            step = channel.refresh_step
            if step == "start":
                channel.late_stop_until = None
                channel.kept_rows = dict(channel.open_rows)
                channel.reopen_queue.clear()
                channel.push = Command("PREA", None, None, 0)
                channel.open_rows.clear()
                channel.bank_update = None
                channel.refresh_step = ("REF", args.postpone or 1)
                return
            if step == "guard":
                channel.refresh_requests.popleft()
                channel.refresh_step = None
                self.plan_reopening(channel)
                return
            channel.push = Command("REF", None, None, 0)
            left = step[1] - 1
            channel.refresh_step = ("REF", left) if left else "guard"
            if not left:
                channel.oldest_miss = self.oldest_miss(channel, cycle, credit_ok)
            return
        if waiting and channel.late_stop_until is None or not command_ready:
            return

        # reopening ACTs, every one ahead of any pick
        if channel.reopen_queue:
            if not waiting:
                bank, row = channel.reopen_queue.popleft()
                self.activate(channel, bank, row, cycle)
            return

        # per-bank refresh: the refreshed bank on its old row once its REFpb is done
        done = [bank for bank in channel.bank_reopen if channel.blocked_banks.get(bank, -1) <= cycle]
        if done:
            bank = min(done)
            row = channel.bank_reopen.pop(bank)
            if bank not in channel.open_rows:
                self.activate(channel, bank, row, cycle)
                return

        hit = None
        row_work = None
        blocked_banks = channel.blocked_banks
        for entry in channel.entries:
            if not self.pickable(entry, cycle):
                continue
            if entry.bank == skipped or blocked_banks.get(entry.bank, -1) > cycle:
                continue
            if not credit_ok:
                break
            open_row = channel.open_rows.get(entry.bank)
            if open_row == entry.row and entry.hit_from is not None and entry.hit_from <= cycle:
                hit = entry
                break
            if row_work is None and open_row != entry.row and channel.late_stop_until is None:
                if open_row is None or not blocked:
                    row_work = entry
        if hit is not None:
            hit.hit_from = -1
            hit.data_at = -1
            hit.times["picked"] = cycle
            channel.last_pick[hit.bank] = cycle
            channel.credits -= 1
            channel.push = Command("RD", hit.bank, hit, 0, hit.row)
            return
        if row_work is None:
            return
        bank = row_work.bank
        if bank not in channel.open_rows:
            self.activate(channel, bank, row_work.row, cycle)
        else:
            channel.push = Command("PRE", bank, None, 0)
            del channel.open_rows[bank]
            channel.bank_update = (cycle + 1, bank)
            self.mark_hits(channel, bank, cycle)

    # Valid, eligible and not yet issued
    def pickable(self, entry, cycle):
        return (entry.eligible <= cycle and entry.pending_at is None and entry.data_at is None
                and entry.hit_from != -1)

    def activate(self, channel, bank, row, cycle):
        channel.push = Command("ACT", bank, None, 0, row)
        channel.open_rows[bank] = row
        channel.bank_update = (cycle + 1, bank)
        self.mark_hits(channel, bank, cycle)

    # Every waiting entry is a miss in the REF's cycle, since PREA closed the table
    def oldest_miss(self, channel, cycle, credit_ok):
        if not credit_ok:
            return None
        for entry in channel.entries:
            if self.pickable(entry, cycle):
                return entry.bank, entry.row
        return None

    # Oldest miss's bank on its row first, then the kept banks on that row in bank order
    def plan_reopening(self, channel):
        first = channel.oldest_miss
        channel.oldest_miss = None
        if not self.reopening:
            return
        if first is None:
            if self.args.reopen_idle:
                channel.reopen_queue.extend(sorted(channel.kept_rows.items()))
            return
        bank, row = first
        channel.reopen_queue.append(first)
        for other in range(BANKS):
            if other != bank and channel.kept_rows.get(other) == row:
                channel.reopen_queue.append((other, row))

    # Refresh the idle bank that the stream left last, among those this round has not refreshed
    def refresh_choice(self, channel):
        if len(channel.refreshed) == BANKS:
            channel.refreshed.clear()
        waiting = collections.Counter(e.bank for e in channel.entries)
        left = [b for b in range(BANKS) if b not in channel.refreshed]
        if self.args.per_bank_order:
            bank = left[0]
        else:
            bank = min(left, key=lambda b: (waiting[b], -channel.last_pick[b]))
        channel.refreshed.add(bank)
        return bank

    def block_bank(self, channel, bank, cycle):
        # Hold the bank's entries until its REFpb is done, so that no ACT waits at the head of the FIFO
        timing = self.timing
        dfi = 4 + timing["tRP"] + self.trfc_pb + 2
        channel.blocked_banks[bank] = cycle + math.ceil(dfi * timing["period"] / CORE_PERIOD)

    def mark_hits(self, channel, bank, cycle):
        row = channel.open_rows.get(bank)
        for entry in channel.entries:
            if entry.bank == bank and entry.hit_from != -1:
                entry.hit_from = cycle + 2 if entry.row == row else None

    def advance(self, cycle):
        # C3 allocates in its queue; the entry is eligible in C4
        c3 = self.stages[3]
        if c3 is not None:
            _, pc, bank, row = c3
            channel = self.channels[pc]
            assert channel.free_slots, "allocation in a full queue"
            channel.free_slots.sort()
            slot = channel.free_slots.pop(0)
            entry = Entry(self.seq, pc, slot, bank, row, cycle + 1)
            self.seq += 1
            open_row = channel.open_rows.get(bank)
            entry.hit_from = cycle + 1 if open_row == row else None
            channel.entries.append(entry)
        self.stages[3] = self.stages[2]
        self.stages[2] = self.stages[1]
        self.stages[1] = self.stages[0]
        self.stages[0] = None

        if self.ready:
            sector = self.next_sector % self.sectors
            self.next_sector += 1
            pc, bank, row = self.location(sector)
            self.stages[0] = (sector, pc, bank, row)

        self.ready = all(len(channel.free_slots) > self.claims(pc) for pc, channel in enumerate(self.channels))

    # DFI clock
    def dfi_edge_work(self, channel, n):
        timing = self.timing
        args = self.args

        # refresh interval
        if n >= self.next_toggle[channel.pc]:
            self.next_toggle[channel.pc] += self.refresh_interval
            if not args.no_refresh:
                channel.refresh_debt += 1
                if channel.refresh_debt >= (args.postpone or 1):
                    channel.refresh_debt = 0
                    # two-flop synchronizer into the core clock
                    edge = self.dfi_edge(n)
                    channel.refresh_requests.append(edge // CORE_PERIOD + 2)
                    if args.dfi_trace:
                        print(f"T{channel.pc} {edge}")

        # current command, one per DFI cycle in FIFO order
        if not channel.fifo or n <= channel.last_sample:
            return
        command = channel.fifo[0]
        if n < command.first_edge + 4 or n < channel.rfc_until:
            return
        bank = command.bank
        op = command.op
        if op == "RD":
            group = bank >> 2
            earliest = max(channel.activated[bank] + timing["tRCD"], channel.last_read + timing["tCCDS"],
                           channel.last_read_group[group] + timing["tCCDL"], channel.bank_ready[bank])
            if n < earliest:
                return
            channel.last_read = n
            channel.last_read_group[group] = n
            channel.last_read_bank[bank] = n
            channel.read_samples.append(n)
            entry = command.entry
            entry.times["read"] = self.dfi_edge(n) / CORE_PERIOD
            data_ps = self.dfi_edge(n + timing["tRDEN"] + args.phy_latency + 2)
            entry.data_at = data_ps // CORE_PERIOD + args.fifo_crossing
            channel.returns.append(entry)
        elif op == "ACT":
            earliest = max(channel.precharged[bank] + timing["tRP"], channel.last_activate + timing["tRRD"],
                           channel.bank_ready[bank])
            # four-activate window
            window = channel.activate_samples[-4] + timing["tFAW"] if len(channel.activate_samples) >= 4 else 0
            if n < max(earliest, window):
                return
            if window > max(earliest, command.first_edge + 4, channel.rfc_until, channel.last_sample + 1):
                channel.window_held.append(n)
            channel.activated[bank] = n
            channel.last_activate = n
            channel.activate_samples.append(n)
        elif op == "PRE":
            earliest = max(channel.activated[bank] + timing["tRAS"], channel.last_read_bank[bank] + timing["tRTP"])
            if n < earliest:
                return
            channel.precharged[bank] = n
            channel.activated[bank] = -10**9
        elif op == "PREA":
            earliest = max([a + timing["tRAS"] for a in channel.activated]
                           + [r + timing["tRTP"] for r in channel.last_read_bank])
            if n < earliest:
                return
            channel.precharged = [n] * BANKS
            channel.activated = [-10**9] * BANKS
            channel.last_prea = n
            channel.prea_samples.append(n)
        elif op == "REF":
            if n < channel.last_prea + timing["tRP"]:
                return
            channel.rfc_until = n + timing["tRFC"]
            if not channel.ref_samples or channel.last_prea > channel.ref_samples[-1]:
                channel.ref_samples.append(n)
        elif op == "REFPB":
            if n < channel.precharged[bank] + timing["tRP"] or n < channel.last_activate + timing["tRRD"]:
                return
            channel.bank_ready[bank] = n + self.trfc_pb
            channel.activated[bank] = -10**9
        channel.fifo.popleft()
        channel.last_sample = n
        if args.dfi_trace:
            self.print_command(channel, n, command)
        # the read pointer reaches the core side through two flops
        channel.fifo_returns.append(self.dfi_edge(n - 2) // CORE_PERIOD + 2)

    # Print a command in the format of the testbench's DFI trace
    def print_command(self, channel, n, command):
        rows = {"ACT": 1, "PRE": 2, "PREA": 3, "REF": 4, "REFPB": 4}
        row = rows.get(command.op, 0)
        column = 1 if command.op == "RD" else 0
        bank = command.bank or 0
        print(f"TRACE {self.dfi_edge(n)} ps PC{channel.pc} cycle {n} reset_n 1 row {row} bank {bank} row {command.row} "
              f"col {column} bank {bank} column 0 wrdata_en 00 rddata_en 00")

    def run(self, windows, warmup):
        timing = self.timing
        refi = timing["tREFI"]
        span = windows * refi
        n = 0
        start_cycle = None
        end_cycle = None
        while True:
            edge = self.dfi_edge(n)
            while self.cycle * CORE_PERIOD < edge:
                self.core_cycle()
            for channel in self.channels:
                self.dfi_edge_work(channel, n)
            n += 1

            # window from the end of a PC0 tRFC, at least the given number of tREFI long
            marks = self.channels[0].ref_samples
            if self.args.no_refresh or self.args.per_bank:
                marks = [warmup * refi + k * refi for k in range(windows + 1)]
            if start_cycle is None:
                ends = [m + self.rfc_time() for m in marks if m >= warmup * refi]
                if ends and n > ends[0]:
                    start_cycle = self.dfi_edge(ends[0]) // CORE_PERIOD + 1
                    start_mark = ends[0]
            elif end_cycle is None:
                ends = [m + self.rfc_time() for m in marks if m + self.rfc_time() >= start_mark + span - refi // 2]
                if ends and n > ends[0]:
                    end_cycle = self.dfi_edge(ends[0]) // CORE_PERIOD + 1
                    break
            if n > (warmup + windows + 4) * refi * max(1, self.args.postpone):
                raise RuntimeError("no refresh mark found for the window")
        hits = sum(1 for c in self.answered if start_cycle <= c < end_cycle)
        if self.args.stats:
            self.print_stages(start_cycle, end_cycle)
            self.print_free_rate(start_mark, ends[0])
            self.print_refresh_ends(start_mark, ends[0])
        return hits / (end_cycle - start_cycle), hits, end_cycle - start_cycle

    # RDs of both pseudo-channels from each PC0 tRFC end to the next PC0 PREA, as the testbench counts them
    def print_free_rate(self, first, last):
        if self.args.no_refresh or self.args.per_bank:
            return
        reads = 0
        cycles = 0
        for mark in self.channels[0].ref_samples:
            begin = mark + self.timing["tRFC"]
            if begin < first or begin >= last:
                continue
            end = min(p for p in self.channels[0].prea_samples if p > begin)
            reads += sum(1 for channel in self.channels for n in channel.read_samples if begin <= n < end)
            cycles += (self.dfi_edge(end) - self.dfi_edge(begin)) / CORE_PERIOD
        print(f"# {self.mode}: {reads / cycles:.4f} RD per core cycle between refreshes", file=sys.stderr)

    # DFI cycles from each tRFC end to the first RD, and the ACTs sent in between
    def print_refresh_ends(self, first, last):
        if self.args.no_refresh or self.args.per_bank:
            return
        gaps = []
        activates = []
        held = 0
        # PC1 refreshes within a few DFI cycles of PC0, so take its REFabs by PC0's window with a margin
        for channel in self.channels:
            for mark in channel.ref_samples:
                begin = mark + self.timing["tRFC"]
                if begin < first - 20 or begin >= last - 20:
                    continue
                read = min(n for n in channel.read_samples if n >= begin)
                gaps.append(read - begin)
                activates.append(sum(1 for n in channel.activate_samples if begin <= n < read))
                held += sum(1 for n in channel.window_held if begin <= n < read)
        print(f"# {self.mode}: tRFC end to the first RD {sum(gaps) / len(gaps):.1f} DFI cycles, "
              f"{sum(activates) / len(activates):.1f} ACTs before it, {len(gaps)} REFabs", file=sys.stderr)

        # ACTs that tFAW alone held, in the reopening and elsewhere in the window
        total = sum(1 for channel in self.channels for n in channel.window_held if first <= n < last)
        trrd = self.timing["tRRD"]
        tfaw = self.timing["tFAW"]
        span = activate_times(BANKS, trrd, tfaw)[-1]
        print(f"# {self.mode}: tRRD {trrd}, tFAW {tfaw}: {BANKS} ACTs back to back span {span} DFI cycles, "
              f"{held} reopening ACTs and {total - held} others held by tFAW in the window", file=sys.stderr)

    def print_stages(self, start_cycle, end_cycle):
        entries = [e for e in self.finished if start_cycle <= e.times["allocated"] < end_cycle]
        stages = [("allocated", "picked"), ("picked", "read"), ("read", "landed"), ("landed", "answered")]
        parts = []
        for first, second in stages:
            values = [e.times[second] - e.times[first] for e in entries if first in e.times and second in e.times]
            parts.append(f"{first} to {second} {sum(values) / len(values):.1f}")
        life = sum(e.times["answered"] + self.args.free_delay - e.times["allocated"] for e in entries) / len(entries)
        print(f"# {self.mode}: " + ", ".join(parts) + f", allocation to free {life:.1f} core cycles",
              file=sys.stderr)

    def rfc_time(self):
        if self.args.no_refresh or self.args.per_bank:
            return 0
        return self.timing["tRFC"]


def run_one(depth, mode, sectors, args):
    model = Model(depth, mode, sectors, args)
    windows = args.windows
    if args.postpone:
        windows = max(windows, args.postpone)
    return model.run(windows, args.warmup)


def tfaw_word(text):
    value = int(text, 0)
    if not 0 <= value <= 0xFFFF:
        raise ValueError(text)
    return value


def main():
    parser = argparse.ArgumentParser(description="Read hits per core cycle of a sustained read stream.")
    parser.add_argument("--release", choices=("1.0", "1.1", "1.2"), default="1.1",
                        help="release: 1.0 opens banks on demand after REFab, 1.1 reopens them, "
                             "1.2 reopens them within tFAW")
    parser.add_argument("--tfaw", type=tfaw_word,
                        help="TFAW register word, [7:0] fast and [15:8] slow in DFI cycles "
                             f"(default {TFAW_RESET:#06x} with 1.2, 0 before it, and 0 sets no window)")
    parser.add_argument("--depths", help="TQ_DEPTH range, for example 20-56 or 40 (default 30, or 28 for 1.0)")
    parser.add_argument("--step", type=int, default=4, help="depth step")
    parser.add_argument("--modes", default="fast,slow", help="fast, slow or fast,slow")
    parser.add_argument("--windows", type=int, default=4, help="tREFI in the measured window")
    parser.add_argument("--warmup", type=int, default=2, help="tREFI before the window")
    parser.add_argument("--sectors", default="1024",
                        help="sectors that the stream cycles over, one count or a list such as 1024,2048,4096; "
                             "every 1,024 sectors take the next row")
    parser.add_argument("--phy-latency", type=int, default=8, help="DFI cycles from rddata_en to rddata_valid")
    parser.add_argument("--fifo-crossing", type=int, default=4,
                        help="core cycles from the read FIFO write to the landing request")
    parser.add_argument("--pending-delay", type=int, default=5, help="core cycles from landing to response pending")
    parser.add_argument("--free-delay", type=int, default=4,
                        help="core cycles from the response read to the free count")
    parser.add_argument("--no-refresh", action="store_true", help="refresh-free figure")
    parser.add_argument("--late-stop", type=int, default=0,
                        help="keep picking row hits for this many core cycles after the refresh request")
    parser.add_argument("--reopen-idle", action="store_true",
                        help="with 1.1, reopen every kept bank on its own row when no entry waits in the REF's cycle")
    parser.add_argument("--stagger", action="store_true", help="refresh PC1 half a tREFI after PC0")
    parser.add_argument("--per-bank", action="store_true",
                        help="REFpb to one bank every tREFI/16, with 1.1 the bank reopened after it")
    parser.add_argument("--trfc-pb", type=float, default=140.0, help="tRFCpb in ns")
    parser.add_argument("--per-bank-order", action="store_true", help="refresh banks in index order, not by demand")
    parser.add_argument("--postpone", type=int, default=0, help="send REFab in bursts of this many")
    parser.add_argument("--bypass", action="store_true",
                        help="answer a read hit from its landing data when no response read is due")
    parser.add_argument("--wb-banks", type=int, default=1, help="write-buffer data RAM banks per pseudo-channel")
    parser.add_argument("--wb-ports", type=int, default=1, help="2 gives the response read a port of its own")
    parser.add_argument("--dfi-trace", action="store_true", help="print the DFI commands as the testbench does")
    parser.add_argument("--stats", action="store_true",
                        help="print the mean core cycles of each stage and the timing after each tRFC")
    args = parser.parse_args()

    if args.tfaw is None:
        args.tfaw = TFAW_RESET if args.release == "1.2" else 0
    depths_text = args.depths or ("28" if args.release == "1.0" else "30")
    if "-" in depths_text:
        low, high = (int(x) for x in depths_text.split("-"))
    else:
        low = high = int(depths_text)
    depths = list(range(low, high + 1, args.step))
    if depths[-1] != high:
        depths.append(high)
    modes = args.modes.split(",")
    streams = [int(x) for x in args.sectors.split(",")]
    columns = [(mode, sectors) for sectors in streams for mode in modes]

    # Run every depth, mode and stream
    print(f"# release {args.release}, TFAW {args.tfaw:#06x}", file=sys.stderr)
    rows = []
    for depth in depths:
        row = [depth]
        for mode, sectors in columns:
            figure, hits, cycles = run_one(depth, mode, sectors, args)
            print(f"# depth {depth} {mode} {sectors} sectors: {hits} hits in {cycles} core cycles",
                  file=sys.stderr, flush=True)
            row.append(figure)
        rows.append(row)

    print("TQ_DEPTH  " + "  ".join(f"{mode + '/' + str(sectors):10s}" for mode, sectors in columns))
    for row in rows:
        print(f"{row[0]:8d}  " + "  ".join(f"{value:.3f}     " for value in row[1:]))


if __name__ == "__main__":
    main()
