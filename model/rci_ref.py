import collections

IFW_DEPTH = 32
BANKS = 4
BUCKETS = 512
WAYS = 4
SWEEP_CYCLES = 512
PROMOTION_CREDITS = 8
MISS_QUEUE_DEPTH = 8
ADMIT_QUEUE_DEPTH = 4
COUNTERS_PER_ROW = 4096
ALL_SUBBLOCKS = 0xFFFF
MASK32 = 0xFFFFFFFF

# mix constants
MIX_ADD = (0x0B5A3C, 0x1F2E4D, 0x0C3B2A, 0x13579B)
MIX_ROTATE = (5, 9, 13, 7)
HALF_MASK = (1 << 21) - 1

# opcodes
LOOKUP = 0
INSERT = 1
INVALIDATE = 2

# status codes
HIT = 0
MISS = 1
BUSY = 2
PRESENT = 3
INSERTED = 4
REFUSED = 5
INVALIDATED = 6
ABSENT = 7
ERROR = 8

STATUS_NAMES = ("HIT", "MISS", "BUSY", "PRESENT", "INSERTED", "REFUSED",
                "INVALIDATED", "ABSENT", "ERROR")

# register offsets
CTRL = 0x000
STATUS = 0x004
ADMIT_THRESH = 0x008
HALVE_INTERVAL = 0x00C
AGE_INTERVAL = 0x010
INIT_HEAT = 0x014
HOST_CMDS = 0x020
ADMIT_DROPS = 0x024
ADMIT_INSERTS = 0x028
PROMOTIONS = 0x02C
ERRORS = 0x030

REGISTER_NAMES = {
    CTRL: "CTRL",
    STATUS: "STATUS",
    ADMIT_THRESH: "ADMIT_THRESH",
    HALVE_INTERVAL: "HALVE_INTERVAL",
    AGE_INTERVAL: "AGE_INTERVAL",
    INIT_HEAT: "INIT_HEAT",
    HOST_CMDS: "HOST_CMDS",
    ADMIT_DROPS: "ADMIT_DROPS",
    ADMIT_INSERTS: "ADMIT_INSERTS",
    PROMOTIONS: "PROMOTIONS",
    ERRORS: "ERRORS",
}

# register bits
FILL_EN = 1 << 0
ADMIT_EN = 1 << 1
AGE_EN = 1 << 2
STRAY_END = 1 << 0
STRAY_CPL = 1 << 1
CPL_OVERFLOW = 1 << 2
BAD_OPCODE = 1 << 3

# table entry kinds
FREE = 0
FILL = 1
WRITE = 2


class Unspecified(Exception):
    pass


def rotl21(value, amount):
    return ((value << amount) | (value >> (21 - amount))) & HALF_MASK


def mix_function(round_index, value):
    total = (value + MIX_ADD[round_index]) & HALF_MASK
    return rotl21(total, MIX_ROTATE[round_index]) ^ (value >> 3)


def mix(key):
    left = (key >> 21) & HALF_MASK
    right = key & HALF_MASK
    for i in range(4):
        left, right = right, left ^ mix_function(i, right)
    return (left << 21) | right


def unmix(hashed):
    left = (hashed >> 21) & HALF_MASK
    right = hashed & HALF_MASK
    for i in reversed(range(4)):
        left, right = right ^ mix_function(i, left), left
    return (left << 21) | right


def make_key(volume, extent):
    return ((volume & 0x3FF) << 32) | (extent & MASK32)


def split_key(key):
    return (key >> 32) & 0x3FF, key & MASK32


def split_hash(hashed):
    return hashed & 0x3, (hashed >> 2) & 0x1FF, (hashed >> 11) & 0x7FFFFFFF


def join_hash(bank, bucket, tag):
    return (tag << 11) | (bucket << 2) | bank


def covered_mask(first, count):
    last = min(15, first + count - 1)
    mask = 0
    for subblock in range(first, last + 1):
        mask |= 1 << subblock
    return mask


# port words

def host_command(opcode, tag, volume, lba, reserved=0):
    return ((reserved & 0x7) << 61 | (opcode & 0x7) << 58 | (tag & 0xFF) << 50
            | (volume & 0x3FF) << 40 | (lba & 0xFFFFFFFFFF))


def host_response(tag, status, bank=0, bucket=0, way=0, heat=0):
    return ((heat >> 1) << 25 | way << 23 | bucket << 14 | bank << 12
            | status << 8 | tag)


def write_event(end, write_id, volume, lba, count=1, reserved=0):
    return ((reserved & 0x1) << 63 | ((count - 1) & 0xF) << 59 | (end & 0x1) << 58
            | (write_id & 0xFF) << 50 | (volume & 0x3FF) << 40
            | (lba & 0xFFFFFFFFFF))


def promotion_command(extent, volume, way, bucket, bank, generation, entry):
    return (entry << 57 | generation << 55 | bank << 53 | bucket << 44
            | way << 42 | volume << 32 | extent)


def completion_word(bank, entry, generation, error=False, reserved=0):
    return ((reserved & 0x3F) << 10 | int(error) << 9 | (entry & 0x1F) << 4
            | (generation & 0x3) << 2 | (bank & 0x3))


def decode_host_command(data):
    return {
        "lba": data & 0xFFFFFFFFFF,
        "volume": (data >> 40) & 0x3FF,
        "tag": (data >> 50) & 0xFF,
        "opcode": (data >> 58) & 0x7,
    }


def decode_host_response(data):
    return {
        "tag": data & 0xFF,
        "status": (data >> 8) & 0xF,
        "bank": (data >> 12) & 0x3,
        "bucket": (data >> 14) & 0x1FF,
        "way": (data >> 23) & 0x3,
        "heat": ((data >> 25) & 0x7F) << 1,
    }


def decode_write_event(data):
    return {
        "lba": data & 0xFFFFFFFFFF,
        "volume": (data >> 40) & 0x3FF,
        "write_id": (data >> 50) & 0xFF,
        "end": (data >> 58) & 0x1,
        "count": ((data >> 59) & 0xF) + 1,
    }


def decode_promotion(data):
    return {
        "extent": data & MASK32,
        "volume": (data >> 32) & 0x3FF,
        "way": (data >> 42) & 0x3,
        "bucket": (data >> 44) & 0x1FF,
        "bank": (data >> 53) & 0x3,
        "generation": (data >> 55) & 0x3,
        "entry": (data >> 57) & 0x1F,
    }


def decode_completion(data):
    return {
        "bank": data & 0x3,
        "generation": (data >> 2) & 0x3,
        "entry": (data >> 4) & 0x1F,
        "error": (data >> 9) & 0x1,
    }


# readings where the specification is open
class Readings:
    def __init__(self, write_entry_order="lowest", write_bumps_generation=True,
                 cancelled_fill_covers=True, write_blocks_invalid_way=False,
                 timing_skew=0):
        self.write_entry_order = write_entry_order
        self.write_bumps_generation = write_bumps_generation
        self.cancelled_fill_covers = cancelled_fill_covers
        self.write_blocks_invalid_way = write_blocks_invalid_way
        self.timing_skew = timing_skew

    def __repr__(self):
        return ("Readings(%s, bump=%s, cancelled_covers=%s, invalid_way=%s, skew=%d)"
                % (self.write_entry_order, self.write_bumps_generation,
                   self.cancelled_fill_covers, self.write_blocks_invalid_way,
                   self.timing_skew))


class Way:
    __slots__ = ("valid", "tag", "bitmap", "heat")

    def __init__(self):
        self.valid = False
        self.tag = 0
        self.bitmap = 0
        self.heat = 0


class Entry:
    __slots__ = ("kind", "bucket", "tag", "way", "mask", "write_id",
                 "cancelled", "generation")

    def __init__(self):
        self.kind = FREE
        self.bucket = 0
        self.tag = 0
        self.way = 0
        self.mask = 0
        self.write_id = 0
        self.cancelled = False
        self.generation = 0


class Bank:
    def __init__(self, index, depth, readings):
        self.index = index
        self.depth = depth
        self.readings = readings
        self.ways = [[Way() for _ in range(WAYS)] for _ in range(BUCKETS)]
        self.table = [Entry() for _ in range(depth)]
        self.untracked = set()
        self.age_pointer = 0

    def find(self, bucket, tag):
        for number, way in enumerate(self.ways[bucket]):
            if way.valid and way.tag == tag:
                return number
        return None

    def covers(self, bucket, tag):
        for entry in self.table:
            if entry.kind == FREE or entry.bucket != bucket or entry.tag != tag:
                continue
            if entry.kind == FILL and entry.cancelled and not self.readings.cancelled_fill_covers:
                continue
            return True
        return False

    def write_in_flight(self, bucket, tag):
        return any(e.kind == WRITE and e.bucket == bucket and e.tag == tag
                   for e in self.table)

    def fill_count(self):
        return sum(1 for e in self.table if e.kind == FILL)

    def free_entries(self):
        return [n for n, e in enumerate(self.table) if e.kind == FREE]

    def eligible(self, bucket, number):
        way = self.ways[bucket][number]
        for entry in self.table:
            if entry.kind == FILL and entry.bucket == bucket and entry.way == number:
                return False
            if (entry.kind == WRITE and entry.bucket == bucket and entry.tag == way.tag
                    and (way.valid or self.readings.write_blocks_invalid_way)):
                return False
        return True

    def victim(self, bucket):
        candidates = [n for n in range(WAYS) if self.eligible(bucket, n)]
        for number in candidates:
            if not self.ways[bucket][number].valid:
                return number
        if not candidates:
            return None
        return min(candidates, key=lambda n: (self.ways[bucket][n].heat, n))

    def allocate(self, kind):
        free = self.free_entries()
        if not free:
            return None
        if kind == WRITE and self.readings.write_entry_order == "highest":
            number = free[-1]
        else:
            number = free[0]
        entry = self.table[number]
        if kind == FILL or self.readings.write_bumps_generation:
            entry.generation = (entry.generation + 1) & 0x3
        entry.kind = kind
        entry.mask = 0
        entry.cancelled = False
        return number

    def mark_stale(self, bucket, tag, mask):
        number = self.find(bucket, tag)
        if number is not None:
            self.ways[bucket][number].bitmap &= ~mask & ALL_SUBBLOCKS
        for entry in self.table:
            if entry.kind == FILL and entry.bucket == bucket and entry.tag == tag:
                entry.mask |= mask

    def age(self):
        for way in self.ways[self.age_pointer]:
            way.heat >>= 1
        self.age_pointer = (self.age_pointer + 1) % BUCKETS


class Engine:
    def __init__(self, depth=IFW_DEPTH, readings=None):
        self.depth = depth
        self.readings = readings or Readings()
        self.issued = []
        self.reset()

    # reset and sweep

    def reset(self):
        self.banks = [Bank(n, self.depth, self.readings) for n in range(BANKS)]
        self.sweeping = True
        self.ctrl = 0
        self.admit_thresh = 2
        self.halve_interval = 0x1000
        self.age_interval = 0x0400
        self.init_heat = 0x20
        self.host_cmds = 0
        self.admit_drops = 0
        self.admit_inserts = 0
        self.promotions = 0
        self.errors = 0
        self.count_min = [[0] * COUNTERS_PER_ROW, [0] * COUNTERS_PER_ROW]
        self.miss_queue = collections.deque()
        self.admit_queue = collections.deque()
        self.candidates = 0
        self.halving_left = 0
        self.admission_log = []
        self.last_heat = 0
        self.age_credit = 0
        self.prom_queue = collections.deque()
        self.prom_ready = True

    def end_sweep(self):
        self.sweeping = False

    def _require_ready(self):
        if self.sweeping:
            raise RuntimeError("port not ready during reset or sweep")

    # Aging and the halving pass advance only by the cycles that the caller reports, so their
    # timing here is as exact as that count.
    def elapse(self, cycles):
        if self.sweeping:
            return
        if self.ctrl & AGE_EN and self.age_interval:
            self.age_credit += cycles
            while self.age_credit >= self.age_interval:
                self.age_credit -= self.age_interval
                self.age_step()
        if self.halving_left > 0:
            self.halving_left -= cycles
            if self.halving_left <= 0:
                self.halving_left = 0
                self._admission()

    def age_step(self):
        for bank in self.banks:
            bank.age()

    # host commands

    def host(self, data):
        self._require_ready()
        command = decode_host_command(data)
        self.host_cmds = (self.host_cmds + 1) & MASK32
        tag = command["tag"]
        opcode = command["opcode"]
        self.last_heat = 0
        if opcode > INVALIDATE:
            self.errors |= BAD_OPCODE
            return host_response(tag, ERROR)

        hashed = mix(make_key(command["volume"], command["lba"] >> 8))
        bank_index, bucket, key_tag = split_hash(hashed)
        bank = self.banks[bank_index]
        if opcode == LOOKUP:
            status, way = self._lookup(bank, bucket, key_tag, (command["lba"] >> 4) & 0xF)
        elif opcode == INSERT:
            status, way = self._insert(hashed, admission=False)
        else:
            status, way = self._invalidate(bank, bucket, key_tag)

        heat = 0 if way is None else bank.ways[bucket][way].heat
        self.last_heat = heat
        response = host_response(tag, status, bank_index, bucket, way or 0, heat)
        if status == MISS and self.ctrl & ADMIT_EN:
            self._offer(hashed)
        return response

    def _lookup(self, bank, bucket, tag, subblock):
        number = bank.find(bucket, tag)
        if bank.covers(bucket, tag):
            return BUSY, number
        if number is not None and bank.ways[bucket][number].bitmap >> subblock & 1:
            way = bank.ways[bucket][number]
            way.heat = min(255, way.heat + 1)
            return HIT, number
        return MISS, number

    def _insert(self, hashed, admission):
        bank_index, bucket, tag = split_hash(hashed)
        bank = self.banks[bank_index]
        number = bank.find(bucket, tag)
        if number is not None:
            return PRESENT, number
        if bank.write_in_flight(bucket, tag):
            return REFUSED, None
        if (not self.ctrl & FILL_EN or bank.untracked
                or bank.fill_count() >= self.depth // 2
                or len(self.prom_queue) >= PROMOTION_CREDITS):
            return REFUSED, None
        victim = bank.victim(bucket)
        if victim is None:
            return REFUSED, None
        if not bank.free_entries():
            raise Unspecified("insert with every table entry of bank %d held by writes"
                              % bank_index)

        way = bank.ways[bucket][victim]
        way.valid = True
        way.tag = tag
        way.bitmap = 0
        way.heat = self.init_heat
        number = bank.allocate(FILL)
        entry = bank.table[number]
        entry.bucket = bucket
        entry.tag = tag
        entry.way = victim
        volume, extent = split_key(unmix(hashed))
        self.prom_queue.append(promotion_command(extent, volume, victim, bucket, bank_index,
                                                 entry.generation, number))
        if admission:
            self.admit_inserts = (self.admit_inserts + 1) & MASK32
        self._drain_promotions()
        return INSERTED, victim

    def _invalidate(self, bank, bucket, tag):
        number = bank.find(bucket, tag)
        if number is None:
            return ABSENT, None
        way = bank.ways[bucket][number]
        way.valid = False
        way.bitmap = 0
        for entry in bank.table:
            if entry.kind == FILL and entry.bucket == bucket and entry.way == number:
                entry.cancelled = True
        return INVALIDATED, number

    # write path

    def write(self, data):
        self._require_ready()
        event = decode_write_event(data)
        hashed = mix(make_key(event["volume"], event["lba"] >> 8))
        bank_index, bucket, tag = split_hash(hashed)
        bank = self.banks[bank_index]
        write_id = event["write_id"]

        if event["end"]:
            if write_id in bank.untracked:
                bank.untracked.discard(write_id)
                return "untracked end"
            for entry in bank.table:
                if (entry.kind == WRITE and entry.write_id == write_id
                        and entry.bucket == bucket and entry.tag == tag):
                    entry.kind = FREE
                    return "end"
            self.errors |= STRAY_END
            return "stray end"

        mask = covered_mask((event["lba"] >> 4) & 0xF, event["count"])
        bank.mark_stale(bucket, tag, mask)
        number = bank.allocate(WRITE)
        if number is None:
            bank.untracked.add(write_id)
            return "untracked start"
        entry = bank.table[number]
        entry.bucket = bucket
        entry.tag = tag
        entry.write_id = write_id
        entry.mask = mask
        return "start"

    # completions

    def complete(self, data):
        if self.sweeping:
            return "ignored"
        fields = decode_completion(data)
        bank = self.banks[fields["bank"]]
        number = fields["entry"]
        entry = bank.table[number] if number < self.depth else None
        if entry is None or entry.kind != FILL or entry.generation != fields["generation"]:
            self.errors |= STRAY_CPL
            return "stray"

        way = bank.ways[entry.bucket][entry.way]
        if fields["error"] or entry.cancelled or entry.mask == ALL_SUBBLOCKS:
            way.valid = False
            way.bitmap = 0
            outcome = "invalidated"
        else:
            way.bitmap = ALL_SUBBLOCKS & ~entry.mask
            outcome = "filled"
        entry.kind = FREE
        return outcome

    # promotions

    def _drain_promotions(self):
        while self.prom_ready and self.prom_queue:
            self.issued.append(self.prom_queue.popleft())
            self.promotions = (self.promotions + 1) & MASK32

    def set_prom_ready(self, ready):
        self.prom_ready = ready
        self._drain_promotions()
        self._admission()

    def take_promotions(self):
        taken = self.issued
        self.issued = []
        return taken

    # admission

    def _offer(self, hashed):
        if len(self.miss_queue) >= MISS_QUEUE_DEPTH:
            self.admit_drops = (self.admit_drops + 1) & MASK32
        else:
            self.miss_queue.append(hashed)
        self._admission()

    def _filter(self, hashed):
        row0 = hashed & 0xFFF
        row1 = ((hashed >> 30) ^ (hashed >> 12)) & 0xFFF
        self.count_min[0][row0] = min(15, self.count_min[0][row0] + 1)
        self.count_min[1][row1] = min(15, self.count_min[1][row1] + 1)
        if min(self.count_min[0][row0], self.count_min[1][row1]) == self.admit_thresh:
            if len(self.admit_queue) >= ADMIT_QUEUE_DEPTH:
                self.admit_drops = (self.admit_drops + 1) & MASK32
            else:
                self.admit_queue.append(hashed)
        self.candidates += 1
        if self.halve_interval and self.candidates >= self.halve_interval:
            self.candidates = 0
            for row in self.count_min:
                for n in range(COUNTERS_PER_ROW):
                    row[n] >>= 1
            self.halving_left = SWEEP_CYCLES + self.readings.timing_skew

    def _admission(self):
        while True:
            if self.admit_queue and len(self.prom_queue) < PROMOTION_CREDITS:
                hashed = self.admit_queue.popleft()
                status, _ = self._insert(hashed, admission=True)
                self.admission_log.append((hashed, status))
            elif self.miss_queue and not self.halving_left:
                self._filter(self.miss_queue.popleft())
            else:
                return

    # registers

    def _register_ok(self, address, size):
        return size == 2 and address & 0x3 == 0 and address in REGISTER_NAMES

    def ahb_write(self, address, data, size=2):
        if not self._register_ok(address, size):
            return False
        if address == CTRL:
            enabling_age = not self.ctrl & AGE_EN and data & AGE_EN
            self.ctrl = data & 0x7
            if enabling_age:
                self.age_credit = self.readings.timing_skew
        elif address == ADMIT_THRESH:
            self.admit_thresh = data & 0xF
        elif address == HALVE_INTERVAL:
            self.halve_interval = data & 0xFFFF
        elif address == AGE_INTERVAL:
            self.age_interval = data & 0xFFFF
        elif address == INIT_HEAT:
            self.init_heat = data & 0xFF
        elif address == ERRORS:
            self.errors &= ~data & 0xF
        return True

    def ahb_read(self, address, size=2):
        if not self._register_ok(address, size):
            return None
        if address == STATUS:
            status = 0 if self.sweeping else 1
            for bank in self.banks:
                if bank.untracked:
                    status |= 1 << (4 + bank.index)
            return status
        return {
            CTRL: self.ctrl,
            ADMIT_THRESH: self.admit_thresh,
            HALVE_INTERVAL: self.halve_interval,
            AGE_INTERVAL: self.age_interval,
            INIT_HEAT: self.init_heat,
            HOST_CMDS: self.host_cmds,
            ADMIT_DROPS: self.admit_drops,
            ADMIT_INSERTS: self.admit_inserts,
            PROMOTIONS: self.promotions,
            ERRORS: self.errors,
        }[address]
