#!/usr/bin/env python3
import argparse
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rci_ref as ref
from rci_ref import (CTRL, STATUS, ADMIT_THRESH, HALVE_INTERVAL, AGE_INTERVAL, INIT_HEAT,
                     HOST_CMDS, ADMIT_DROPS, ADMIT_INSERTS, PROMOTIONS, ERRORS,
                     FILL_EN, ADMIT_EN, AGE_EN, STRAY_END, STRAY_CPL,
                     LOOKUP, INSERT, INVALIDATE)

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

KIND_END_OF_FILE = 0x00
KIND_HOST = 0x01
KIND_WRITE = 0x02
KIND_COMPLETION = 0x03
KIND_AHB_WRITE = 0x04
KIND_AHB_READ = 0x05
KIND_PROMOTION = 0x06
KIND_RESET = 0x07
KIND_END_OF_CASE = 0xFF

# spacing in cycles
DEPENDENT_GAP = 24
BURST_STEP = 3
ADMISSION_GAP = 100
RESET_CYCLES = 8
HALVING_CANDIDATES = 13
CYCLE_BUDGET = 20000

# cycle estimates for the budget
READY_POLL = 16
PROMOTION_WAIT = 12
CASE_DRAIN = 32

OPCODE_NAMES = {LOOKUP: "lookup", INSERT: "insert", INVALIDATE: "invalidate"}


class Key:
    def __init__(self, name, bank, bucket, tag):
        self.name = name
        self.bank = bank
        self.bucket = bucket
        self.tag = tag
        self.hashed = ref.join_hash(bank, bucket, tag)
        self.volume, self.extent = ref.split_key(ref.unmix(self.hashed))

    def lba(self, subblock=0, block=0):
        return (self.extent << 8) | (subblock << 4) | block


class Recorder:
    def __init__(self, readings):
        self.model = ref.Engine(readings=readings)
        self.rng = random.Random(1)
        self.items = []
        self.case_names = []
        self.keys = {}
        self.used_hashes = set()
        self.fills = {}
        self.pending_promotions = []
        self.next_tag = 0
        self.previous = None
        self.burst = 0
        self.hold = 0
        self.cycles = 0

    # keys

    def key(self, name, bank=None, bucket=None):
        bank = self.rng.randrange(ref.BANKS) if bank is None else bank
        bucket = self.rng.randrange(ref.BUCKETS) if bucket is None else bucket
        tag = self.rng.randrange(1, 1 << 31)
        key = Key(name, bank, bucket, tag)
        assert name not in self.keys and key.hashed not in self.used_hashes
        self.keys[name] = key
        self.used_hashes.add(key.hashed)
        return key

    def _key_of_hash(self, hashed):
        for key in self.keys.values():
            if key.hashed == hashed:
                return key
        return None

    # spacing

    # Items closer than DEPENDENT_GAP must come from one source and go to one bank, or be a
    # write event ahead of a host command, because the specification leaves other orders free.
    def _space(self, gap, source, bank, cost, force=False):
        needed = max(DEPENDENT_GAP + BURST_STEP * max(self.burst - 1, 0), self.hold)
        follows = self.previous is not None and (
            (self.previous[0] == source and (source == "ahb" or self.previous[1] == bank))
            or (self.previous[0] == "write" and source == "host"))
        if gap is None:
            gap = self.hold if source == "ahb" and follows else needed
        if gap < needed:
            if gap < self.hold or not (follows or force):
                raise ValueError("gap %d before a %s item is too short for a fixed order"
                                 % (gap, source))
            if source != "ahb":
                self.burst += 1
        elif source != "ahb":
            self.burst = 1
        if gap >= DEPENDENT_GAP or source != self.previous_source():
            self._flush_promotions()
        self.hold = 0
        self.previous = (source, bank)
        self.model.elapse(gap + cost)
        self.cycles += gap + cost
        return gap

    def previous_source(self):
        return self.previous[0] if self.previous else None

    def _emit(self, kind, gap, payload, expected, text):
        assert 0 <= gap < (1 << 24)
        word = (kind << 120) | (gap << 96) | (payload << 32) | expected
        self.items.append((word, "%-9s gap %-4d %s" % (ITEM_NAMES[kind], gap, text)))

    # promotions

    def _collect_promotions(self):
        for data in self.model.take_promotions():
            fields = ref.decode_promotion(data)
            hashed = ref.mix(ref.make_key(fields["volume"], fields["extent"]))
            key = self._key_of_hash(hashed)
            name = key.name if key else "%011x" % hashed
            self.fills[name] = (fields["bank"], fields["entry"], fields["generation"])
            self.pending_promotions.append((data, name, fields))

    def _flush_promotions(self):
        for data, name, fields in self.pending_promotions:
            self._emit(KIND_PROMOTION, 0, data, 0,
                       "%s fill bank %d entry %d gen %d way %d bucket %d"
                       % (name, fields["bank"], fields["entry"], fields["generation"],
                          fields["way"], fields["bucket"]))
            self.cycles += PROMOTION_WAIT
        self.pending_promotions = []

    # cases

    def begin(self, name, reset_cycles=RESET_CYCLES):
        self.case_names.append(name)
        self.items.append((None, "case %d %s" % (len(self.case_names) - 1, name)))
        self.previous = None
        self.burst = 0
        self.hold = 0
        self.reset(reset_cycles, gap=0)

    def end(self):
        self._flush_promotions()
        self._emit(KIND_END_OF_CASE, 0, 0, 0, "wait for every response")
        self.cycles += CASE_DRAIN
        assert not self.model.miss_queue and not self.model.admit_queue

    def finish(self):
        self._emit(KIND_END_OF_FILE, 0, 0, 0, "")

    def reset(self, cycles=RESET_CYCLES, gap=None):
        if gap is None:
            gap = self._space(None, "reset", None, 0)
        self._flush_promotions()
        self.model.reset()
        self.model.end_sweep()
        self.fills = {}
        self.previous = None
        self.burst = 0
        self.cycles += gap + cycles + 2 + ref.SWEEP_CYCLES + READY_POLL
        self._emit(KIND_RESET, gap, cycles, 0,
                   "rst_n low for %d cycles, wait for STATUS.READY" % cycles)

    # host commands

    def _tag(self):
        tag = self.next_tag
        self.next_tag = (self.next_tag + 1) & 0xFF
        return tag

    def host(self, opcode, key, subblock=0, gap=None, reserved=0):
        tag = self._tag()
        block = self.rng.randrange(16)
        data = ref.host_command(opcode, tag, key.volume, key.lba(subblock, block), reserved)
        gap = self._space(gap, "host", key.bank, 1)
        logged = len(self.model.admission_log)
        response = self.model.host(data)
        fields = ref.decode_host_response(response)
        name = OPCODE_NAMES.get(opcode, "opcode %d" % opcode)
        if fields["status"] == ref.ERROR:
            result = "ERROR"
        else:
            result = "%s bank %d bucket %d way %d heat %d" % (
                ref.STATUS_NAMES[fields["status"]], fields["bank"], fields["bucket"],
                fields["way"], self.model.last_heat)
        self._emit(KIND_HOST, gap, data, response,
                   "tag %-3d %-10s %s sub %d -> %s" % (tag, name, key.name, subblock, result))
        for hashed, status in self.model.admission_log[logged:]:
            admitted = self._key_of_hash(hashed)
            self.items.append((None, "          admission insert %s -> %s"
                               % (admitted.name, ref.STATUS_NAMES[status])))
            self.hold = ADMISSION_GAP
        self._collect_promotions()
        return fields["status"]

    def lookup(self, key, subblock=0, gap=None, reserved=0):
        return self.host(LOOKUP, key, subblock, gap, reserved)

    def insert(self, key, gap=None):
        return self.host(INSERT, key, self.rng.randrange(16), gap)

    def invalidate(self, key, gap=None):
        return self.host(INVALIDATE, key, self.rng.randrange(16), gap)

    # write path

    def _write(self, end, key, first, count, write_id, gap, reserved, force):
        data = ref.write_event(end, write_id, key.volume, key.lba(first, self.rng.randrange(16)),
                               count, reserved)
        gap = self._space(gap, "write", key.bank, 1, force)
        outcome = self.model.write(data)
        if end:
            text = "end   id %-3d %s -> %s" % (write_id, key.name, outcome)
        else:
            text = "start id %-3d %s sub %d count %d -> %s" % (
                write_id, key.name, first, count, outcome)
        self._emit(KIND_WRITE, gap, data, 0, text)

    def write_start(self, key, first, count, write_id, gap=None, reserved=0, force=False):
        self._write(0, key, first, count, write_id, gap, reserved, force)

    def write_end(self, key, write_id, gap=None, count=1, force=False):
        self._write(1, key, 0, count, write_id, gap, 0, force)

    # completions

    def complete(self, key=None, error=False, fill=None, gap=None, reserved=0):
        bank, entry, generation = fill if fill else self.fills[key.name]
        data = ref.completion_word(bank, entry, generation, error, reserved)
        gap = self._space(gap, "completion", bank, 1)
        outcome = self.model.complete(data)
        name = key.name if key else "fill id"
        self._emit(KIND_COMPLETION, gap, data, 0,
                   "%s bank %d entry %d gen %d %s -> %s" % (
                       name, bank, entry, generation, "error" if error else "ok", outcome))

    # registers

    def write(self, address, data, gap=None):
        gap = self._space(gap, "ahb", None, 2)
        accepted = self.model.ahb_write(address, data)
        name = ref.REGISTER_NAMES.get(address, "0x%03x" % address)
        self._emit(KIND_AHB_WRITE, gap, (address << 32) | data, 0,
                   "%s <= 0x%08x%s" % (name, data, "" if accepted else " -> ERROR, no effect"))

    def read(self, address, gap=None):
        gap = self._space(gap, "ahb", None, 2)
        value = self.model.ahb_read(address)
        assert value is not None
        self._emit(KIND_AHB_READ, gap, address << 32, value,
                   "%s -> 0x%08x" % (ref.REGISTER_NAMES[address], value))
        return value

    def note(self, text):
        self.items.append((None, "          " + text))


ITEM_NAMES = {
    KIND_END_OF_FILE: "eof",
    KIND_HOST: "host",
    KIND_WRITE: "write",
    KIND_COMPLETION: "cpl",
    KIND_AHB_WRITE: "ahb wr",
    KIND_AHB_READ: "ahb rd",
    KIND_PROMOTION: "prom",
    KIND_RESET: "reset",
    KIND_END_OF_CASE: "end",
}


def registers(case):
    case.note("reset values")
    for address in sorted(ref.REGISTER_NAMES):
        case.read(address)

    case.note("read and write fields, reserved bits")
    for address, data in ((CTRL, 0xFFFFFFFF), (CTRL, 0x00000005), (ADMIT_THRESH, 0xFFFFFFF5),
                          (HALVE_INTERVAL, 0xABCD1234), (AGE_INTERVAL, 0x5A5A0001),
                          (INIT_HEAT, 0x000001C3)):
        case.write(address, data)
        case.read(address)

    case.note("read-only registers ignore writes")
    for address in (STATUS, HOST_CMDS, ADMIT_DROPS, ADMIT_INSERTS, PROMOTIONS):
        case.write(address, 0xFFFFFFFF)
        case.read(address)

    case.note("unlisted and unaligned addresses get ERROR")
    for address in (0x018, 0x01C, 0x034, 0x040, 0x400, 0xFFC, 0x001, 0x002, 0x00B, 0x015):
        case.write(address, 0xFFFFFFFF)
    for address in (CTRL, ADMIT_THRESH, HALVE_INTERVAL, AGE_INTERVAL, INIT_HEAT):
        case.read(address)

    case.note("error flags")
    case.write(CTRL, 0)
    case.write(ERRORS, 0xF)
    case.read(ERRORS)
    stray = case.key("E0")
    for opcode in range(3, 8):
        case.host(opcode, stray, gap=None if opcode == 3 else 0)
    case.host(LOOKUP, stray, 2, gap=0, reserved=0x7)
    case.write_end(stray, 0x21)
    case.complete(fill=(2, 5, 1))
    case.read(ERRORS)
    case.write(ERRORS, STRAY_CPL)
    case.read(ERRORS)
    case.write(ERRORS, 0xFFFFFFF4)
    case.read(ERRORS)
    case.write(ERRORS, 0x9)
    case.read(ERRORS)
    case.read(HOST_CMDS)


def outcomes(case):
    keys = [case.key("A%d" % bank, bank=bank) for bank in range(ref.BANKS)]

    case.note("fills disabled after reset")
    case.insert(keys[0])
    case.lookup(keys[0], 3, gap=0)
    case.invalidate(keys[0], gap=0)

    case.note("insert in every bank, busy while filling")
    case.write(CTRL, FILL_EN)
    for key in keys:
        case.insert(key)
    case.lookup(keys[1], 2)
    case.insert(keys[1], gap=0)
    for key in keys:
        case.complete(key)
    for key in keys:
        case.lookup(key, 12)

    case.note("back-to-back hits on one bucket")
    case.lookup(keys[3], 7)
    case.lookup(keys[3], 7, gap=0)
    case.lookup(keys[3], 8, gap=0)
    case.lookup(keys[0], 9, reserved=0x7)

    case.note("present wins over fills disabled")
    other = case.key("A4", bank=2)
    case.write(CTRL, 0)
    case.insert(keys[2])
    case.insert(other, gap=0)
    case.write(CTRL, FILL_EN)

    case.note("heat saturates at 255")
    hot = case.key("A5", bank=3)
    case.write(INIT_HEAT, 0xFD)
    case.insert(hot)
    case.write(INIT_HEAT, 0x20)
    case.complete(hot)
    for n in range(3):
        case.lookup(hot, n, gap=None if n == 0 else 0)

    case.note("invalidate keeps heat, then reuse of the way")
    case.invalidate(keys[0])
    case.lookup(keys[0], 12, gap=0)
    case.invalidate(keys[0], gap=0)
    case.insert(keys[0], gap=0)
    case.lookup(keys[0], 12, gap=0)
    case.insert(keys[0], gap=0)
    case.complete(keys[0])
    case.lookup(keys[0], 12)
    case.invalidate(keys[1], gap=None)
    case.read(PROMOTIONS)
    case.read(HOST_CMDS)


def victim_choice(case):
    bucket = case.rng.randrange(ref.BUCKETS)
    keys = [case.key("V%d" % n, bank=1, bucket=bucket) for n in range(10)]
    case.write(CTRL, FILL_EN)

    case.note("four inserts into one bucket take ways 0 to 3")
    for n in range(4):
        case.insert(keys[n], gap=None if n == 0 else 0)
    for n in range(4):
        case.complete(keys[n], gap=None if n == 0 else 0)

    case.note("heat 34, 33, 33, 35")
    for n, hits in enumerate((2, 1, 1, 3)):
        for hit in range(hits):
            case.lookup(keys[n], hit, gap=None if n == 0 and hit == 0 else 0)

    case.note("lowest heat, lower way on a tie, then inserts back to back")
    case.insert(keys[4])
    case.lookup(keys[1], 0, gap=0)
    case.insert(keys[5], gap=0)
    case.insert(keys[6], gap=0)
    case.insert(keys[7], gap=0)
    case.insert(keys[8], gap=0)

    case.note("an error completion frees its way for the next insert")
    case.complete(keys[4], error=True)
    case.lookup(keys[4], 0)
    case.insert(keys[8], gap=0)
    for n in (5, 6, 7, 8):
        case.complete(keys[n], gap=None if n == 5 else 0)

    case.note("eight fills and seven writes leave one entry")
    others = [case.key("Y%d" % n, bank=1) for n in range(8)]
    for n, key in enumerate(others):
        case.insert(key, gap=None if n == 0 else 0)
    writers = [case.key("Z%d" % n, bank=1) for n in range(7)]
    for n, key in enumerate(writers):
        case.write_start(key, n, 1, 100 + n, gap=None if n == 0 else 0)

    case.note("a way with a host write in flight is skipped")
    case.write_start(keys[6], 0, 1, 1, gap=0)
    case.complete(others[0])
    case.insert(keys[9])
    case.insert(keys[6], gap=0)
    case.write_end(keys[6], 1)
    for n, key in enumerate(writers):
        case.write_end(key, 100 + n, gap=0)
    for n in range(1, 8):
        case.complete(others[n], gap=None if n == 1 else 0)
    case.complete(keys[9], gap=0)
    case.lookup(keys[6], 0)
    case.lookup(keys[6], 1, gap=0)
    case.lookup(keys[8], 1, gap=0)
    case.lookup(keys[9], 1, gap=0)
    case.lookup(others[7], 1, gap=0)


def write_path(case):
    keys = [case.key("W%d" % n, bank=2) for n in range(7)]
    case.write(CTRL, FILL_EN)
    case.insert(keys[0])
    case.complete(keys[0])
    case.lookup(keys[0], 5)

    case.note("write in flight on a cached extent")
    case.write_start(keys[0], 4, 4, 10)
    case.lookup(keys[0], 5)
    case.lookup(keys[0], 0, gap=0)
    case.insert(keys[0], gap=0)
    case.write_end(keys[0], 10, count=16)
    for subblock in (5, 7, 3, 8):
        case.lookup(keys[0], subblock, gap=None if subblock == 5 else 0)

    case.note("count clipped at sub-block 15")
    case.write_start(keys[0], 14, 4, 11)
    case.write_end(keys[0], 11, gap=0, count=9)
    for subblock in (15, 14, 13):
        case.lookup(keys[0], subblock, gap=None if subblock == 15 else 0)

    case.note("start, end and lookup on consecutive cycles")
    case.write_start(keys[0], 0, 1, 12, reserved=1)
    case.write_end(keys[0], 12, gap=0)
    case.lookup(keys[0], 0, gap=0)
    case.lookup(keys[0], 1, gap=0)
    case.write_start(keys[0], 2, 1, 13)
    case.lookup(keys[0], 9, gap=0)
    case.write_end(keys[0], 13)
    case.read(ERRORS)

    case.note("insert refused while a write on the key is in flight")
    case.write_start(keys[1], 2, 1, 14)
    case.insert(keys[1])
    case.lookup(keys[1], 2, gap=0)
    case.write_end(keys[1], 14)
    case.lookup(keys[1], 2)

    case.note("write during the fill is stale")
    stale = case.key("W7", bank=1)
    case.insert(stale)
    case.write_start(stale, 1, 2, 15)
    case.write_end(stale, 15, gap=0)
    case.complete(stale)
    for subblock in (1, 2, 0, 3):
        case.lookup(stale, subblock, gap=None if subblock == 1 else 0)

    case.note("write still in flight when the fill completes")
    late = case.key("W8", bank=0)
    case.insert(late)
    case.write_start(late, 9, 1, 16)
    case.complete(late)
    case.lookup(late, 10)
    case.write_end(late, 16)
    case.lookup(late, 9)
    case.lookup(late, 10, gap=0)

    case.note("all sub-blocks stale")
    whole = case.key("W9", bank=3)
    case.insert(whole)
    case.write_start(whole, 0, 16, 17)
    case.write_end(whole, 17, gap=0)
    case.complete(whole)
    case.lookup(whole, 4)
    case.invalidate(whole, gap=0)

    case.note("write end with the wrong key")
    case.write_start(keys[4], 3, 2, 20)
    case.write_end(keys[5], 20, gap=0)
    case.lookup(keys[4], 3)
    case.read(ERRORS)
    case.write_end(keys[4], 20)
    case.lookup(keys[4], 3)
    case.write(ERRORS, STRAY_END)
    case.read(ERRORS)


def completions(case):
    bucket = case.rng.randrange(ref.BUCKETS)
    keys = [case.key("C%d" % n, bank=3, bucket=bucket) for n in range(4)]
    case.write(CTRL, FILL_EN)

    case.note("error status invalidates")
    case.insert(keys[0])
    case.complete(keys[0], error=True)
    case.lookup(keys[0], 0)
    case.invalidate(keys[0], gap=0)

    case.note("cancelled fill holds its way until the completion")
    case.insert(keys[1], gap=0)
    case.invalidate(keys[1], gap=0)
    case.insert(keys[2], gap=0)
    case.complete(keys[1])
    case.insert(keys[3])
    case.lookup(keys[1], 0, gap=0)
    case.complete(keys[2])
    case.complete(keys[3], gap=0)
    case.lookup(keys[2], 6)
    case.lookup(keys[3], 6, gap=0)

    case.note("duplicate completion")
    case.complete(keys[2])
    case.lookup(keys[2], 6)
    case.read(ERRORS)
    case.write(ERRORS, STRAY_CPL)

    case.note("generation wraps on entry 0")
    wraps = [case.key("G%d" % n, bank=1) for n in range(5)]
    for key in wraps:
        case.insert(key)
        case.complete(key)
    case.lookup(wraps[4], 3)

    case.note("completion with an old generation")
    stale = case.fills["G4"]
    again = case.key("G5", bank=1)
    case.insert(again)
    case.complete(fill=stale)
    case.lookup(again, 3)
    case.complete(again)
    case.lookup(again, 3)
    case.read(ERRORS)
    case.write(ERRORS, STRAY_CPL)

    case.note("completions naming a write entry, a free entry, a missing entry, another bank")
    foreign = case.key("G6", bank=1)
    case.write_start(foreign, 0, 1, 40)
    case.complete(fill=(1, 0, 3))
    case.lookup(foreign, 0)
    case.write_end(foreign, 40)
    case.complete(fill=(1, 7, 1))
    case.complete(fill=(1, 20, 0), gap=0)
    last = case.key("C4", bank=3)
    case.insert(last)
    bank, entry, generation = case.fills["C4"]
    case.complete(fill=(0, entry, generation))
    case.lookup(last, 0)
    case.complete(last, reserved=0x3F)
    case.lookup(last, 0)
    case.read(ERRORS)


def table_full(case):
    fills = [case.key("F%d" % n, bank=2) for n in range(10)]
    case.write(CTRL, FILL_EN)

    case.note("fills take at most half of the table")
    for n in range(9):
        case.insert(fills[n], gap=None if n == 0 else 0)

    case.note("write start and its own end back to back")
    pair = case.key("P0", bank=2)
    case.write_start(pair, 0, 1, 40)
    case.write_end(pair, 40, gap=0)

    case.note("id 5 tracked in bank 0, eight writes fill bank 2")
    reused = case.key("T5", bank=0)
    case.write_start(reused, 2, 1, 5)
    tracked = [case.key("Q%d" % n, bank=2) for n in range(8)]
    for n, key in enumerate(tracked):
        case.write_start(key, n, 1, 50 + n, gap=None if n == 0 else 0)
    case.read(STATUS)

    case.note("24 untracked writes on the filled extents")
    for n in range(24):
        case.write_start(fills[n % 8], (n * 5) % 16, 1, 60 + n, gap=None if n == 0 else 0)
    case.read(STATUS)

    case.note("id 5 ends in bank 0 and starts again in bank 2")
    moved = case.key("U5", bank=2)
    case.write_end(reused, 5)
    case.write_start(moved, 3, 2, 5, gap=0, force=True)
    case.lookup(reused, 2)
    case.insert(fills[9])
    case.insert(fills[0], gap=0)
    elsewhere = case.key("B1", bank=1)
    case.insert(elsewhere)

    case.note("fills complete while untracked writes are open")
    for n in range(8):
        case.complete(fills[n], gap=None if n == 0 else 0)
    case.lookup(fills[0], 0)
    case.lookup(fills[0], 1, gap=0)
    case.lookup(fills[3], 15, gap=0)
    case.lookup(fills[3], 14, gap=0)

    case.note("a stray end leaves the untracked count alone")
    case.write_end(case.key("S0", bank=2), 200)
    for n in range(23):
        case.write_end(fills[n % 8], 60 + n, gap=0)
    case.write_end(moved, 5, gap=0)
    case.read(STATUS)
    case.insert(fills[9])
    case.write_end(fills[23 % 8], 83)
    case.read(STATUS)
    case.insert(fills[9])
    case.complete(fills[9])
    case.lookup(fills[9], 0)

    case.note("tracked writes end")
    for n, key in enumerate(tracked):
        case.write_end(key, 50 + n, gap=None if n == 0 else 0)
    case.lookup(tracked[0], 0)
    case.complete(elsewhere)
    case.read(STATUS)
    case.read(ERRORS)


def admission(case):
    case.write(CTRL, FILL_EN | ADMIT_EN)
    case.write(HALVE_INTERVAL, HALVING_CANDIDATES)

    case.note("second miss reaches the threshold of 2")
    first = case.key("M1")
    case.lookup(first, 0)
    case.read(ADMIT_INSERTS)
    case.lookup(first, 1)
    case.read(ADMIT_INSERTS)
    case.read(PROMOTIONS, gap=0)
    case.lookup(first, 1)
    case.complete(first)
    case.lookup(first, 1)

    case.note("threshold 3, then a count above the threshold")
    second = case.key("M2")
    case.write(ADMIT_THRESH, 3)
    case.lookup(second, 4)
    case.lookup(second, 4, gap=0)
    case.read(ADMIT_INSERTS)
    case.lookup(second, 4)
    case.write(ADMIT_THRESH, 2)
    case.complete(second)
    case.invalidate(second)
    case.lookup(second, 4, gap=0)
    case.read(ADMIT_INSERTS)

    case.note("admitted but refused while fills are disabled")
    third = case.key("M3")
    case.write(CTRL, ADMIT_EN)
    case.lookup(third, 0)
    case.lookup(third, 0, gap=0)
    case.write(CTRL, FILL_EN | ADMIT_EN)
    case.read(ADMIT_INSERTS, gap=0)
    case.read(PROMOTIONS, gap=0)

    case.note("admitted key already present")
    fourth = case.key("M4", bank=3)
    case.insert(fourth)
    case.complete(fourth)
    case.write_start(fourth, 5, 1, 9)
    case.write_end(fourth, 9, gap=0)
    case.lookup(fourth, 5)
    case.lookup(fourth, 5, gap=0)
    case.read(ADMIT_INSERTS)

    case.note("misses are not offered while ADMIT_EN is 0")
    fifth = case.key("M5")
    case.write(CTRL, FILL_EN)
    case.lookup(fifth, 0)
    case.lookup(fifth, 0, gap=0)
    case.write(CTRL, FILL_EN | ADMIT_EN)
    case.lookup(fifth, 0)
    case.read(ADMIT_INSERTS)

    case.note("a halving pass after %d candidates" % HALVING_CANDIDATES)
    sixth = case.key("M6", bank=0)
    case.lookup(sixth, 0)
    filler = 0
    while case.model.candidates < HALVING_CANDIDATES - 1:
        case.lookup(case.key("N%d" % filler), 0)
        filler += 1
    case.lookup(case.key("N%d" % filler), 0)
    assert case.model.halving_left
    case.note("misses during the pass, the last two are dropped")
    case.lookup(sixth, 1)
    for n in range(9):
        case.lookup(case.key("D%d" % n, bank=0), 0, gap=0)
    case.read(ADMIT_DROPS)
    case.read(ADMIT_INSERTS, gap=600)
    case.lookup(sixth, 2)
    case.read(ADMIT_INSERTS)
    case.complete(sixth)
    case.read(ADMIT_DROPS)
    case.read(PROMOTIONS, gap=0)


def aging(case):
    near = case.key("H0", bank=0, bucket=40)
    far = case.key("H1", bank=0, bucket=470)
    middle = case.key("H2", bank=3, bucket=300)
    keys = (near, far, middle)
    case.write(CTRL, FILL_EN)
    case.write(INIT_HEAT, 0x80)
    for key in keys:
        case.insert(key)
    for key in keys:
        case.complete(key)
    for key in keys:
        case.lookup(key, 1)

    case.note("AGE_INTERVAL 0 disables aging")
    case.write(AGE_INTERVAL, 0)
    case.write(CTRL, FILL_EN | AGE_EN)
    case.write(CTRL, FILL_EN, gap=300)
    case.lookup(near, 1)

    case.note("one age operation per bank every 2 cycles, about 200 buckets")
    case.write(AGE_INTERVAL, 2)
    case.write(CTRL, FILL_EN | AGE_EN)
    case.write(CTRL, FILL_EN, gap=400)
    for key in keys:
        case.lookup(key, 1)

    case.note("about 420 more, wrapping after bucket 511")
    case.write(CTRL, FILL_EN | AGE_EN)
    case.write(CTRL, FILL_EN, gap=840)
    for key in keys:
        case.lookup(key, 1)


def reset_mid_traffic(case):
    cached = case.key("R0")
    filling = case.key("R1")
    written = case.key("R2")
    case.write(CTRL, FILL_EN)
    case.insert(cached)
    case.complete(cached)
    case.lookup(cached, 0)
    case.insert(filling)
    old_fill = case.fills["R1"]
    case.write_start(written, 0, 4, 7)
    case.lookup(written, 1)

    case.note("reset at the minimum length with a fill and a write in flight")
    case.reset(4)
    for address in (CTRL, STATUS, INIT_HEAT, HOST_CMDS, PROMOTIONS, ERRORS):
        case.read(address)
    case.lookup(cached, 0)
    case.insert(filling)
    case.lookup(written, 1)
    case.write_end(written, 7)
    case.complete(filling, fill=old_fill)
    case.read(ERRORS)

    case.note("fills enabled again")
    case.write(CTRL, FILL_EN)
    case.insert(filling)
    case.complete(filling)
    case.lookup(filling, 0)
    case.read(HOST_CMDS)
    case.read(PROMOTIONS, gap=0)


CASES = (
    (registers, 4),
    (outcomes, RESET_CYCLES),
    (victim_choice, RESET_CYCLES),
    (write_path, RESET_CYCLES),
    (completions, RESET_CYCLES),
    (table_full, RESET_CYCLES),
    (admission, RESET_CYCLES),
    (aging, RESET_CYCLES),
    (reset_mid_traffic, RESET_CYCLES),
)


def build(readings):
    recorder = Recorder(readings)
    for function, reset_cycles in CASES:
        recorder.begin(function.__name__, reset_cycles)
        function(recorder)
        recorder.end()
    recorder.finish()
    return recorder


def every_reading():
    for order, bump, covers, blocks, skew in itertools.product(
            ("lowest", "highest"), (True, False), (True, False), (False, True), (-32, 0, 32)):
        yield ref.Readings(order, bump, covers, blocks, skew)


def check_readings(reference):
    words = [(word, text) for word, text in reference.items if word is not None]
    for readings in every_reading():
        try:
            other = build(readings)
        except ref.Unspecified as error:
            return "%r: %s" % (readings, error)
        other_words = [word for word, _ in other.items if word is not None]
        for (word, text), other_word in zip(words, other_words):
            if word != other_word:
                return "%r changes the item '%s'" % (readings, text.strip())
        if len(other_words) != len(words):
            return "%r changes the number of items" % (readings,)
    return None


def hex_lines(recorder):
    return ["%032x" % word for word, _ in recorder.items if word is not None]


def listing_lines(recorder):
    lines = ["generated by model/make_cases.py from model/rci_ref.py, "
             "line numbers refer to cases.hex",
             "about %d cycles in all" % recorder.cycles]
    line = 0
    for word, text in recorder.items:
        if word is not None:
            line += 1
            lines.append("%5d  %s" % (line, text))
        elif text.startswith("case"):
            lines.extend(("", text))
        else:
            lines.append(text)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    arguments = parser.parse_args()

    reference = build(ref.Readings())
    problem = check_readings(reference)
    if problem:
        sys.exit("a recorded outcome depends on an open point: " + problem)
    if reference.cycles > CYCLE_BUDGET:
        sys.exit("cases take about %d cycles, over %d" % (reference.cycles, CYCLE_BUDGET))

    outputs = {
        "cases.hex": "\n".join(hex_lines(reference)) + "\n",
        "cases.txt": "\n".join(listing_lines(reference)) + "\n",
    }
    for name, text in outputs.items():
        path = os.path.join(CASE_DIRECTORY, name)
        if arguments.check:
            with open(path) as handle:
                if handle.read() != text:
                    sys.exit("%s is out of date, run model/make_cases.py" % path)
        else:
            with open(path, "w") as handle:
                handle.write(text)
    print("%d items in %d cases, about %d cycles"
          % (len(hex_lines(reference)), len(reference.case_names), reference.cycles))


if __name__ == "__main__":
    main()
