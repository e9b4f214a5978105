#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

LQ_DEPTH = 128
REEXEC_DEPTH = 16
SSN_MASK = 0xFFFF
SSBF_SLOTS = 1024
INVF_SLOTS = 256
CLEAR_STEP = 1 << 13
ID_VALUE = (0x4C51 << 16) | (REEXEC_DEPTH << 8) | (LQ_DEPTH % 256)

REGISTERS = {
    0x00: "ID", 0x04: "CTRL", 0x08: "STATUS", 0x0C: "SSN",
    0x10: "CNT_ALLOC", 0x14: "CNT_RETIRE", 0x18: "CNT_CHECK", 0x1C: "CNT_HELD",
    0x20: "CNT_REEXEC", 0x24: "CNT_MISMATCH", 0x28: "CNT_VFLUSH", 0x2C: "CNT_CLEAR",
    0x30: "CNT_WBWAIT", 0x34: "CNT_URGENT",
}
COUNTERS = [name for name in REGISTERS.values() if name.startswith("CNT_")]

RETIRE = "retire"
HELD = "held"
FLUSH = "flush"


# STAMPS AND HASHES

def newer(stamp, than):
    return 1 <= ((stamp - than) & SSN_MASK) <= 0x7FFF


def wrap_max(a, b):
    return b if newer(b, a) else a


def ssbf_slot(paddr):
    a = (paddr >> 3) & ((1 << 41) - 1)
    return ((a & 0x3FF) ^ ((a >> 10) & 0x3FF) ^ ((a >> 20) & 0x3FF)
            ^ ((a >> 30) & 0x3FF) ^ ((a >> 40) & 1))


def ssbf_location(slot):
    return {"bank": slot & 1, "word": (slot >> 1) & 0x7F, "lane": slot >> 8}


def invf_slot(paddr):
    b = (paddr >> 6) & ((1 << 38) - 1)
    return ((b & 0xFF) ^ ((b >> 8) & 0xFF) ^ ((b >> 16) & 0xFF)
            ^ ((b >> 24) & 0xFF) ^ ((b >> 32) & 0x3F))


def invf_location(slot):
    return {"word": slot & 0x3F, "lane": slot >> 6}


def masked_equal(a, b, mask):
    for byte in range(8):
        if (mask >> byte) & 1 and ((a >> (8 * byte)) & 0xFF) != ((b >> (8 * byte)) & 0xFF):
            return False
    return True


def select_doubleword(block, paddr):
    return (block >> 64) & ((1 << 64) - 1) if (paddr >> 3) & 1 else block & ((1 << 64) - 1)


# BACKGROUND CLEAR, CYCLE BY CYCLE

SSBF_WORDS = 128
INVF_WORDS = 64
FORCED_STEP = 8


def region(ssn):
    return ssn // CLEAR_STEP


class ClearWalk:
    # Each SSBF bank writes one word a cycle, a queued store stamp or the
    # clear's next word. The clear takes the write when no stamp is queued and
    # in any case in the eighth cycle after its last word or its start. The
    # invalidation filter gives the clear every cycle that follows one with no
    # invalidation, except that the clear after reset ignores invalidations.
    def __init__(self):
        self.ssbf_active = [True, True]
        self.ssbf_word = [0, 0]
        self.ssbf_idle = [0, 0]
        self.queued = [0, 0]
        self.invf_active = True
        self.invf_word = 0
        self.init_done = False
        self.start_cycle = None
        self.seen = {}
        self.last_busy = None

    def busy(self):
        return self.ssbf_active[0] or self.ssbf_active[1] or self.invf_active

    def state(self):
        return (tuple(self.ssbf_active), tuple(self.ssbf_word), tuple(self.ssbf_idle), tuple(self.queued),
                self.invf_active, self.invf_word, self.init_done, self.start_cycle)

    def copy(self):
        other = ClearWalk()
        other.ssbf_active = list(self.ssbf_active)
        other.ssbf_word = list(self.ssbf_word)
        other.ssbf_idle = list(self.ssbf_idle)
        other.queued = list(self.queued)
        other.invf_active = self.invf_active
        other.invf_word = self.invf_word
        other.init_done = self.init_done
        other.start_cycle = self.start_cycle
        other.seen = {cycle: set(values) for cycle, values in self.seen.items()}
        other.last_busy = self.last_busy
        return other

    # Stamps arrive from store lanes taken in the cycle before, and an
    # invalidation taken then owns the filter's write port in this cycle
    def step(self, cycle, start, arriving, invalidation):
        busy = self.busy()
        self.seen.setdefault(cycle, set()).add(busy)
        self.seen.pop(cycle - 64, None)
        if busy:
            self.last_busy = cycle
        for bank in range(2):
            grant = self.ssbf_active[bank] and (self.queued[bank] == 0 or self.ssbf_idle[bank] == FORCED_STEP - 1)
            if self.queued[bank] and not grant:
                self.queued[bank] -= 1
            self.queued[bank] += arriving[bank]
            if start:
                self.ssbf_active[bank] = True
                self.ssbf_word[bank] = 0
                self.ssbf_idle[bank] = 0
            elif grant:
                self.ssbf_active[bank] = self.ssbf_word[bank] != SSBF_WORDS - 1
                self.ssbf_word[bank] = (self.ssbf_word[bank] + 1) % SSBF_WORDS
                self.ssbf_idle[bank] = 0
            elif self.ssbf_active[bank] and self.ssbf_idle[bank] != FORCED_STEP - 1:
                self.ssbf_idle[bank] += 1
        if start:
            self.invf_active = True
            self.invf_word = 0
        elif self.invf_active and (not invalidation or not self.init_done):
            self.invf_active = self.invf_word != INVF_WORDS - 1
            self.invf_word = (self.invf_word + 1) % INVF_WORDS
        if not busy:
            self.init_done = True


class ClearTimer:
    # Follows the clear from the transfers at the ports. A CTRL.CLEAR write
    # starts the clear in one cycle within bounds, so a walk is kept for each
    # cycle that the write allows.
    def __init__(self, release_cycle):
        self.walks = [ClearWalk()]
        self.cycle = release_cycle
        self.ssn = 0
        self.ssn_before = 0
        self.alloc_pending = None
        self.captured = [0, 0]
        self.inv_captured = False
        self.write_first = None
        self.starts = 0
        self.taken()

    def taken(self):
        self.stores = [0, 0]
        self.store_ssn = None
        self.alloc = None
        self.invalidation = False

    def store(self, paddr_dw, ssn):
        self.stores[ssbf_slot(paddr_dw << 3) & 1] += 1
        self.store_ssn = ssn if self.store_ssn is None else max(self.store_ssn, ssn)

    def allocate(self, ssn):
        self.alloc = ssn if self.alloc is None else max(self.alloc, ssn)

    def invalidate(self):
        self.invalidation = True

    # Ends the current cycle
    def step(self):
        crossing = region(self.ssn) != region(self.ssn_before)
        self.starts += crossing
        walks = []
        for walk in self.walks:
            if self.write_first is not None and self.cycle >= self.write_first and walk.start_cycle is None:
                started = walk.copy()
                started.start_cycle = self.cycle
                started.step(self.cycle, True, self.captured, self.inv_captured)
                walks.append(started)
            walk.step(self.cycle, crossing, self.captured, self.inv_captured)
            walks.append(walk)
        self.walks = walks
        self.merge()
        newest = [self.ssn] + [ssn for ssn in (self.alloc_pending, self.store_ssn) if ssn is not None]
        self.ssn_before, self.ssn = self.ssn, max(newest)
        self.alloc_pending = self.alloc
        self.captured = self.stores
        self.inv_captured = self.invalidation
        self.taken()
        self.cycle += 1

    def merge(self):
        kept = {}
        for walk in self.walks:
            key = walk.state()
            if key in kept:
                for cycle, values in walk.seen.items():
                    kept[key].seen.setdefault(cycle, set()).update(values)
            else:
                kept[key] = walk
        self.walks = list(kept.values())

    def open_write(self, first):
        self.write_first = first

    # A write ends with OKAY (0) or ERROR (1), or is cut by a fabric reset (2)
    # and may or may not be carried out
    def close_write(self, last, error):
        if self.write_first is None:
            return True
        if error == 2:
            pass
        elif error:
            self.walks = [walk for walk in self.walks if walk.start_cycle is None]
        else:
            self.walks = [walk for walk in self.walks
                          if walk.start_cycle is not None and walk.start_cycle <= last]
        for walk in self.walks:
            walk.start_cycle = None
        self.write_first = None
        self.merge()
        return bool(self.walks)

    # Values that STATUS may show for a read that samples one of these cycles
    def status_values(self, first, last):
        values = set()
        for walk in self.walks:
            for cycle in range(first, last + 1):
                values |= walk.seen.get(cycle, set())
        return values


# LOAD QUEUE AT ITS PORTS

class Entry:
    def __init__(self, stamp):
        self.stamp = stamp
        self.written = False
        self.paddr = 0
        self.mask = 0
        self.data = 0
        self.flagged = False
        self.requested = False
        self.outcome = None


class LoadQueue:
    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = {}
        self.tail = 0
        self.check = 0
        self.head = 0
        self.ssn_now = 0
        self.ssn_committed = 0
        self.ctrl = 0
        self.counters = {name: 0 for name in COUNTERS}
        self.reexec = []
        # The clear after reset writes zero, not ssn_now + 1.
        self.ssbf = [0] * SSBF_SLOTS
        self.invf = [0] * INVF_SLOTS
        self.counters["CNT_CLEAR"] = 1

    def allocated(self):
        return len(self.entries)

    def event_stamp(self):
        return (self.ssn_now + 1) & SSN_MASK

    def clear(self):
        stamp = self.event_stamp()
        self.ssbf = [stamp] * SSBF_SLOTS
        self.invf = [stamp] * INVF_SLOTS
        self.counters["CNT_CLEAR"] += 1

    # ssn_now follows allocations and store commits alike
    def advance(self, ssn):
        before = self.ssn_now
        self.ssn_now = wrap_max(self.ssn_now, ssn & SSN_MASK)
        if newer(self.ssn_now, before) and (before // CLEAR_STEP) != (self.ssn_now // CLEAR_STEP):
            self.clear()

    # Allocation
    def allocate(self, ssns):
        if LQ_DEPTH - self.allocated() < 4:
            raise ValueError("allocation without room for four loads")
        indices = []
        for ssn in ssns:
            index = self.tail
            self.entries[index] = Entry(ssn & SSN_MASK)
            self.tail = (self.tail + 1) % LQ_DEPTH
            self.advance(ssn)
            self.counters["CNT_ALLOC"] += 1
            indices.append(index)
        return indices

    # Write-back
    def writeback(self, index, paddr, mask, data, unresolved):
        entry = self.entries[index]
        if entry.written:
            raise ValueError(f"entry {index} written back twice")
        entry.written = True
        entry.paddr = paddr
        entry.mask = mask
        entry.data = data
        entry.flagged = bool(unresolved)

    # Store commit and invalidation; the store's stamp is newer than its own SSN
    def store_commit(self, paddr_dw, ssn):
        self.advance(ssn)
        self.ssbf[ssbf_slot(paddr_dw << 3)] = self.event_stamp()
        self.ssn_committed = ssn & SSN_MASK

    def invalidate(self, line):
        self.invf[invf_slot(line << 6)] = self.event_stamp()

    def hit(self, entry):
        return (newer(self.ssbf[ssbf_slot(entry.paddr)], entry.stamp)
                or newer(self.invf[invf_slot(entry.paddr)], entry.stamp))

    # Commit: the verdicts that the block may give for the next k loads
    def commit(self, count):
        answers = []
        for _ in range(count):
            index = self.check
            entry = self.entries[index]
            entry.requested = True
            self.check = (self.check + 1) % LQ_DEPTH
            if not entry.flagged:
                allowed = {RETIRE}
            elif (self.ctrl & 1) or self.hit(entry) or newer(entry.stamp, self.ssn_committed):
                allowed = {HELD, FLUSH}
            else:
                allowed = {RETIRE, HELD, FLUSH}
            answers.append((index, allowed))
        return answers

    def verdict(self, index, outcome):
        entry = self.entries[index]
        entry.outcome = outcome
        if entry.flagged:
            self.counters["CNT_CHECK"] += outcome != FLUSH
        if outcome == RETIRE:
            self.counters["CNT_RETIRE"] += 1
        elif outcome == HELD:
            if len(self.reexec) >= REEXEC_DEPTH:
                raise ValueError("held verdict with the re-execution queue full")
            self.counters["CNT_HELD"] += 1
            self.reexec.append(index)
        else:
            self.counters["CNT_VFLUSH"] += 1
        self.release()

    # Re-execution
    def reexec_result(self, index, block):
        entry = self.entries[index]
        ok = masked_equal(select_doubleword(block, entry.paddr), entry.data, entry.mask)
        self.reexec.remove(index)
        self.counters["CNT_REEXEC"] += 1
        if ok:
            entry.outcome = RETIRE
            self.counters["CNT_RETIRE"] += 1
            self.release()
        else:
            entry.outcome = FLUSH
            self.counters["CNT_MISMATCH"] += 1
        return ok

    def release(self):
        while self.head in self.entries and self.entries[self.head].outcome == RETIRE:
            del self.entries[self.head]
            self.head = (self.head + 1) % LQ_DEPTH

    # Squash
    def squash(self, index):
        if index not in self.entries:
            raise ValueError(f"squash of entry {index}, which is not allocated")
        removed = []
        position = index
        while position != self.tail:
            removed.append(position)
            position = (position + 1) % LQ_DEPTH
        for position in removed:
            del self.entries[position]
        self.reexec = [slot for slot in self.reexec if slot not in removed]
        if self.check in removed or self.check == self.tail:
            self.check = index
        self.tail = index
        return removed

    # Registers
    def read(self, offset):
        name = REGISTERS[offset]
        if name == "ID":
            return ID_VALUE
        if name == "CTRL":
            return self.ctrl & 1
        if name == "STATUS":
            return (self.allocated() << 8) | (len(self.reexec) << 16)
        if name == "SSN":
            return (self.ssn_committed << 16) | self.ssn_now
        return self.counters[name] & 0xFFFFFFFF

    def write(self, offset, data):
        name = REGISTERS[offset]
        if name == "CTRL":
            self.ctrl = data & 1
            if data & 2:
                self.clear()
        elif name in self.counters:
            self.counters[name] = 0


# SELF-TEST

def self_test():
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    expect(newer(1, 0), "1 is newer than 0")
    expect(newer(0, 0xFFFF), "0 is newer than 0xFFFF across the wrap")
    expect(newer(0x7FFF, 0), "0x7FFF is newer than 0")
    expect(not newer(0x8000, 0), "0x8000 is not newer than 0")
    expect(not newer(5, 5), "a stamp is not newer than itself")
    expect(not newer(0xFFFF, 0), "0xFFFF is not newer than 0")
    expect(wrap_max(0xFFF0, 0x0003) == 0x0003, "wrap-aware maximum crosses zero")

    expect(ssbf_slot(0) == 0, "SSBF slot of address 0")
    expect(ssbf_slot(1 << 3) == 1, "SSBF a[0]")
    expect(ssbf_slot(1 << 13) == 1, "SSBF a[10] folds onto bit 0")
    expect(ssbf_slot(1 << 43) == 1, "SSBF a[40] folds onto bit 0")
    expect(ssbf_slot(0x7) == 0, "byte offset is not hashed")
    expect(ssbf_slot(((1 << 41) - 1) << 3) == 1, "SSBF of all ones")
    expect(ssbf_location(0x2FF) == {"bank": 1, "word": 0x7F, "lane": 2}, "SSBF bank, word, lane")
    expect(invf_slot(1 << 6) == 1, "invalidation b[0]")
    expect(invf_slot(1 << 38) == 1, "invalidation b[32] folds onto bit 0")
    expect(invf_slot(1 << 43) == 0x20, "invalidation b[37] folds onto bit 5")
    expect(invf_slot(0x3F) == 0, "line offset is not hashed")
    expect(invf_location(0xC5) == {"word": 5, "lane": 3}, "invalidation word and lane")

    # Reset clear writes zero, a later clear writes ssn_now + 1
    queue = LoadQueue()
    expect(set(queue.ssbf) == {0} and set(queue.invf) == {0}, "reset clear writes zero")
    expect(queue.counters["CNT_CLEAR"] == 1, "reset clear is counted")
    queue.allocate([100, 100, 101, 101])
    queue.clear()
    expect(set(queue.ssbf) == {102} and set(queue.invf) == {102}, "clear writes ssn_now + 1")
    queue = LoadQueue()
    queue.allocate([CLEAR_STEP - 1])
    expect(queue.counters["CNT_CLEAR"] == 1, "no clear below a multiple of 2^13")
    queue.allocate([CLEAR_STEP])
    expect(queue.counters["CNT_CLEAR"] == 2, "clear when ssn_now crosses a multiple of 2^13")
    queue.allocate([CLEAR_STEP + 5, 0x10])
    expect(queue.ssn_now == CLEAR_STEP + 5, "an older stamp does not move ssn_now back")

    # A clear never makes a stamp older for a load in flight
    generator = random.Random(7)
    for _ in range(2000):
        ssn_now = generator.randrange(1 << 16)
        old = (ssn_now + 1 - generator.randrange(1 << 12)) & SSN_MASK
        load = (ssn_now - generator.randrange(1 << 12)) & SSN_MASK
        if newer(old, load):
            expect(newer((ssn_now + 1) & SSN_MASK, load), "clear keeps a newer stamp newer")

    # Two store commits to one slot in one cycle leave one stamp
    queue = LoadQueue()
    queue.allocate([3, 3, 3, 3])
    queue.store_commit(0x40, 3)
    queue.store_commit(0x40 ^ (1 << 10), 4)
    expect(queue.ssbf[ssbf_slot(0x40 << 3)] == 4, "one stamp for both store commits")

    # Store commits move ssn_now, and their own stamp is newer than their SSN
    queue = LoadQueue()
    queue.store_commit(0x40, 100)
    expect(queue.ssn_now == 100, "a store commit moves ssn_now")
    expect(queue.read(0x0C) == (100 << 16) | 100, "SSN register after one store commit")
    expect(newer(queue.ssbf[ssbf_slot(0x40 << 3)], 100), "a store's stamp is newer than its SSN")
    queue.store_commit(0x41, CLEAR_STEP)
    expect(queue.counters["CNT_CLEAR"] == 2, "a store commit crossing a multiple of 2^13 starts a clear")

    # A run of stores with no load, then a flagged load whose older store
    # commits after its write-back
    for stores in (0x7FFF, 0x8000, 0xFFFF):
        queue = LoadQueue()
        target = 0x12345678 << 3
        for ssn in range(1, stores + 1):
            queue.store_commit(0x1000 + (ssn & 63) * 8, ssn)
        expect(queue.read(0x0C) == (stores << 16) | stores, f"SSN register after {stores} stores")
        index = queue.allocate([(stores + 1) & SSN_MASK])[0]
        queue.writeback(index, target, 0xFF, 0, True)
        queue.store_commit(target >> 3, stores + 1)
        allowed = queue.commit(1)[0][1]
        expect(RETIRE not in allowed, f"load after {stores} stores is hit by its older store")

    # Clear timing: the walk after reset, a start with no traffic, one SSBF
    # bank kept busy to the end, a restart, and invalidations in every cycle
    failures.extend(clear_timing_checks())

    # Safety of the stamp rule over random traffic
    failures.extend(random_safety(generator, 3000))

    for failure in failures:
        print(f"self-test failed: {failure}")
    print(f"{len(failures) == 0 and 'self-test passed' or 'self-test failed'}")
    return 0 if not failures else 1


def run_clear(timer, cycles, stores=(0, 0), invalidation=False, ssn_step=0):
    for _ in range(cycles):
        for bank in range(2):
            for _ in range(stores[bank]):
                timer.store(bank << 3, timer.ssn + ssn_step)
        if invalidation:
            timer.invalidate()
        timer.step()


def clear_timing_checks():
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    timer = ClearTimer(0)
    run_clear(timer, 200)
    expect(timer.walks[0].last_busy == 127, "the clear after reset writes one word a cycle")

    # A crossing by an allocation in cycle t starts the clear in cycle t + 2
    timer = ClearTimer(0)
    run_clear(timer, 200)
    timer.allocate(CLEAR_STEP)
    start = timer.cycle + 2
    run_clear(timer, 300)
    expect(timer.walks[0].last_busy == start + 128, "a clear with no traffic ends 128 cycles after its start")
    expect(timer.starts == 1, "one crossing starts one clear")

    # One store commit a cycle into bank 0 keeps its queue busy
    timer = ClearTimer(0)
    run_clear(timer, 200)
    timer.store(0, CLEAR_STEP)
    start = timer.cycle + 1
    run_clear(timer, 1100, stores=(1, 0))
    expect(timer.walks[0].last_busy == start + 1024,
           "a clear under store commits in every cycle ends 1,024 cycles after its start")

    # A restart in the middle of the walk counts from the restart
    timer = ClearTimer(0)
    run_clear(timer, 200)
    timer.store(0, CLEAR_STEP)
    run_clear(timer, 301, stores=(1, 0))
    timer.store(0, 2 * CLEAR_STEP)
    restart = timer.cycle + 1
    run_clear(timer, 1100, stores=(1, 0))
    expect(timer.walks[0].last_busy == restart + 1024, "a restart walks every word again")

    # Invalidations in every cycle hold the invalidation filter's walk, but
    # not that of the clear after reset
    timer = ClearTimer(0)
    run_clear(timer, 200, invalidation=True)
    expect(timer.walks[0].last_busy == 127, "the clear after reset ignores invalidations")
    timer.store(0, CLEAR_STEP)
    start = timer.cycle + 1
    run_clear(timer, 2000, invalidation=True)
    expect(timer.walks[0].busy(), "invalidations in every cycle hold the clear")
    stop = timer.cycle
    run_clear(timer, 100)
    expect(timer.walks[0].last_busy == stop + 64, "the clear ends 64 cycles after the invalidations stop")
    return failures


def random_safety(generator, steps):
    # Transaction-level walk: stores and invalidations change memory after
    # flagged loads have read it, and every stale flagged load must be held.
    failures = []
    queue = LoadQueue()
    memory = {}
    pending_stores = []
    next_ssn = 1
    lines = [generator.randrange(1 << 30) << 6 for _ in range(6)]
    for _ in range(steps):
        choice = generator.random()
        if choice < 0.3 and LQ_DEPTH - queue.allocated() >= 4:
            stamp = (next_ssn - 1) & SSN_MASK
            for index in queue.allocate([stamp]):
                paddr = generator.choice(lines) + 8 * generator.randrange(8)
                data = memory.get(paddr >> 3, 0)
                queue.writeback(index, paddr, 0xFF, data, generator.random() < 0.7)
        elif choice < 0.5:
            paddr = generator.choice(lines) + 8 * generator.randrange(8)
            pending_stores.append((paddr, next_ssn))
            next_ssn += 1
        elif choice < 0.65 and pending_stores:
            paddr, ssn = pending_stores.pop(0)
            memory[paddr >> 3] = generator.randrange(1 << 64)
            queue.store_commit(paddr >> 3, ssn)
        elif choice < 0.7:
            paddr = generator.choice(lines) + 8 * generator.randrange(8)
            memory[paddr >> 3] = generator.randrange(1 << 64)
            queue.invalidate(paddr >> 6)
        elif queue.check != queue.tail:
            entry = queue.entries[queue.check]
            if newer(entry.stamp, queue.ssn_committed):
                continue
            index, allowed = queue.commit(1)[0]
            stale = memory.get(entry.paddr >> 3, 0) != entry.data
            if entry.flagged and stale and RETIRE in allowed:
                failures.append(f"stale flagged load {index} may retire")
            queue.entries[index].outcome = RETIRE
            queue.release()
    return failures


# REPLAY OF A TESTBENCH TRACE

# Checks the transactions that the testbench prints with +trace
class Replay:

    def __init__(self):
        self.failures = []
        self.status_reads = 0
        self.reset()

    def reset(self):
        self.queue = LoadQueue()
        self.ssn_now = 0
        self.history = [0, 0, 0, 0]
        self.cycle = -1
        self.stamp = {}
        self.ssbf = [0] * SSBF_SLOTS
        self.invf = [0] * INVF_SLOTS
        self.committed = 0
        self.must_hold = {}
        self.bypass = 0
        self.order = []
        self.timer = None                  # the clear model, from the release of a core reset

    def fail(self, text):
        self.failures.append(f"cycle {self.cycle}: {text}")

    def unwrap(self, ssn):
        # Stamps in flight lie within 2^15 of ssn_now
        delta = (ssn - self.ssn_now) & SSN_MASK
        return self.ssn_now + delta if delta < 0x8000 else self.ssn_now - ((self.ssn_now - ssn) & SSN_MASK)

    def step(self, cycle):
        while self.cycle < cycle:
            self.cycle += 1
            self.history = [self.ssn_now] + self.history[:3]
        while self.timer is not None and self.timer.cycle < cycle:
            self.timer.step()

    def retire(self):
        # The ROB retires in order
        while self.order and self.queue.entries[self.order[0]].outcome == RETIRE:
            del self.queue.entries[self.order.pop(0)]

    def event_stamp(self):
        # Lowest stamp the block can write: ssn_now of three cycles ago, plus one
        return self.history[3] + 1

    def line(self, words):
        cycle, kind, fields = int(words[1]), words[2], [int(word, 16) for word in words[3:]]
        self.step(cycle)
        named = kind in ("writeback", "request", "verdict", "result")
        if named and fields[0] not in self.queue.entries:
            self.fail(f"{kind} names entry {fields[0]}, which is not allocated")
            return
        if kind == "reset":
            self.reset()
            self.cycle = cycle
        elif kind == "release":
            self.timer = ClearTimer(cycle)
        elif kind in ("clear", "cleared", "status") and self.timer is None:
            self.fail(f"{kind} before the release of a core reset")
        elif kind == "clear":
            self.timer.open_write(fields[0])
        elif kind == "cleared":
            if not self.timer.close_write(fields[0], fields[1]):
                self.fail(f"CTRL.CLEAR write that can start no clear up to cycle {fields[0]}")
        elif kind == "status":
            first, last, value = fields
            values = self.timer.status_values(first, last)
            self.status_reads += 1
            if not values:
                self.fail(f"STATUS read of cycles {first} to {last}, which the clear model no longer holds")
            elif bool(value) not in values:
                self.fail(f"STATUS clear busy reads {value} for cycles {first} to {last}, the clear model gives "
                          f"{int(True in values)}")
        elif kind == "bypass":
            self.bypass = fields[0]
        elif kind == "alloc":
            index, ssn = fields
            stamp = self.unwrap(ssn)
            self.queue.entries[index] = Entry(ssn)
            self.queue.tail = (index + 1) % LQ_DEPTH
            self.order.append(index)
            self.stamp[index] = stamp
            self.ssn_now = max(self.ssn_now, stamp)
            if self.timer is not None:
                self.timer.allocate(stamp)
        elif kind == "writeback":
            index, paddr, mask, data, flagged = fields
            self.queue.writeback(index, paddr, mask, data, flagged)
        elif kind == "store":
            paddr_dw, ssn = fields
            self.committed = self.unwrap(ssn)
            self.ssn_now = max(self.ssn_now, self.committed)
            slot = ssbf_slot(paddr_dw << 3)
            self.ssbf[slot] = max(self.ssbf[slot], max(self.history[3], self.committed) + 1)
            if self.timer is not None:
                self.timer.store(paddr_dw, self.committed)
        elif kind == "inv":
            if self.timer is not None:
                self.timer.invalidate()
            slot = invf_slot(fields[0] << 6)
            self.invf[slot] = max(self.invf[slot], self.event_stamp())
        elif kind == "request":
            index = fields[0]
            if index != self.queue.check:
                self.fail(f"request names entry {index}, the check pointer is {self.queue.check}")
                self.queue.check = index
            entry = self.queue.entries[index]
            entry.requested = True
            self.queue.check = (index + 1) % LQ_DEPTH
            stamp = self.stamp[index]
            newest = max(self.ssbf[ssbf_slot(entry.paddr)], self.invf[invf_slot(entry.paddr)])
            hit = newest > stamp and self.ssn_now + 1 - stamp < 0x8000
            self.must_hold[index] = entry.flagged and (self.bypass or hit)
        elif kind == "verdict":
            index, outcome = fields
            entry = self.queue.entries[index]
            if not entry.flagged and outcome != 1:
                self.fail(f"unflagged entry {index} got verdict {outcome}")
            if outcome == 1 and self.must_hold.get(index):
                self.fail(f"flagged entry {index} retired with a newer filter stamp")
            if outcome == 1 and entry.flagged and self.committed < self.stamp[index]:
                self.fail(f"flagged entry {index} retired before the stores up to its stamp")
            entry.outcome = {1: RETIRE, 2: HELD, 3: FLUSH}[outcome]
            self.retire()
        elif kind == "result":
            index, ok, doubleword = fields
            entry = self.queue.entries[index]
            expected = masked_equal(doubleword, entry.data, entry.mask)
            if bool(ok) != expected:
                self.fail(f"re-execution of entry {index} reports ok {ok}, the model gives {int(expected)}")
            entry.outcome = RETIRE if ok else FLUSH
            self.retire()
        elif kind == "squash":
            index = fields[0]
            if index not in self.order:
                self.fail(f"squash of entry {index}, which is not allocated")
                return
            removed = self.order[self.order.index(index):]
            self.order = self.order[:len(self.order) - len(removed)]
            if any(self.queue.entries[position].requested for position in removed):
                self.queue.check = index
            for position in removed:
                del self.queue.entries[position]
            self.queue.tail = index
        else:
            self.fail(f"unknown trace line {' '.join(words)}")


def replay(stream):
    checker = Replay()
    lines = 0
    for text in stream:
        words = text.split()
        if len(words) >= 3 and words[0] == "TRACE":
            checker.line(words)
            lines += 1
    for failure in checker.failures[:20]:
        print(f"replay failed: {failure}")
    if lines == 0:
        print("replay failed: no trace lines")
        return 1
    print(f"replay of {lines} transactions with {checker.status_reads} STATUS reads: {len(checker.failures)} failures")
    return 0 if not checker.failures else 1


# GENERATED TEST CASES

HEADER = "// Generated by model/reference.py --generate; do not edit.\n"


def write_cases(directory):
    generator = random.Random(2026)
    directory.mkdir(parents=True, exist_ok=True)

    # Hash vectors: {paddr[43:0], h[9:0], g[7:0]} as 62 bits
    vectors = [0, 0x7, 1 << 3, 1 << 6, 1 << 13, 1 << 43, (1 << 44) - 1]
    vectors += [1 << bit for bit in range(44)]
    while len(vectors) < 256:
        vectors.append(generator.randrange(1 << 44))
    with open(directory / "hash_vectors.hex", "w") as out:
        out.write(HEADER)
        for paddr in vectors:
            word = (paddr << 18) | (ssbf_slot(paddr) << 8) | invf_slot(paddr)
            out.write(f"{word:016x}\n")

    # Doubleword addresses in SSBF bank 0, each in its own SSBF slot,
    # invalidation slot and line, so that only the intended filter is hit
    region = 0x3_2000_0000
    used_h, used_g, bank0 = set(), set(), []
    while len(bank0) < 64:
        paddr = region + 8 * generator.randrange(1 << 20)
        h, g = ssbf_slot(paddr), invf_slot(paddr)
        if h & 1 or h in used_h or g in used_g:
            continue
        used_h.add(h)
        used_g.add(g)
        bank0.append(paddr)
    with open(directory / "ssbf_bank0.hex", "w") as out:
        out.write(HEADER)
        for paddr in bank0:
            out.write(f"{paddr:011x}\n")

    # Pairs of doublewords in different lines that share an SSBF slot
    with open(directory / "ssbf_alias.hex", "w") as out:
        out.write(HEADER)
        for _ in range(16):
            first = region + 8 * generator.randrange(1 << 20)
            second = first ^ (0x155 << 13) ^ (0x155 << 3)
            assert ssbf_slot(first) == ssbf_slot(second) and first >> 6 != second >> 6
            out.write(f"{first:011x}\n{second:011x}\n")

    # Pairs of lines that share an invalidation slot
    with open(directory / "invf_alias.hex", "w") as out:
        out.write(HEADER)
        for _ in range(16):
            first = region + 64 * generator.randrange(1 << 16)
            second = first ^ (0x5A << 14) ^ (0x5A << 6)
            assert invf_slot(first) == invf_slot(second) and first != second
            out.write(f"{first:011x}\n{second:011x}\n")

    # Register map with reset values and writable masks
    with open(directory / "registers.hex", "w") as out:
        out.write(HEADER)
        out.write("// {offset[7:0], reset[31:0], kind[3:0]}: 0 ID, 1 CTRL, 2 STATUS, 3 SSN, 4 counter\n")
        for offset, name in REGISTERS.items():
            kind = {"ID": 0, "CTRL": 1, "STATUS": 2, "SSN": 3}.get(name, 4)
            reset = ID_VALUE if name == "ID" else (1 if name == "CNT_CLEAR" else 0)
            out.write(f"{offset:02x}{reset:08x}{kind:01x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--generate", action="store_true")
    parser.add_argument("--replay", metavar="LOG", help="testbench output of a run with +trace, or - for stdin")
    parser.add_argument("--cases", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()
    status = 0
    if arguments.self_test:
        status |= self_test()
    if arguments.generate:
        write_cases(Path(arguments.cases))
    if arguments.replay:
        status |= replay(sys.stdin if arguments.replay == "-" else open(arguments.replay))
    if not (arguments.self_test or arguments.generate or arguments.replay):
        parser.print_help()
    return status


if __name__ == "__main__":
    sys.exit(main())
