# Learner reference model

from collections import namedtuple

BUCKETS = 256
WAYS = 4
DATA_BITS = 120
WORD_BITS = 128
KEY_BITS = 60
VALUE_BITS = 32
DATA_MASK = (1 << DATA_BITS) - 1
KEY_MASK = (1 << KEY_BITS) - 1
VALUE_MASK = (1 << VALUE_BITS) - 1
MAC_MASK = (1 << 48) - 1

# entry kinds
KIND_VNI = 0
KIND_MAC = 1

# bank operations
OP_LOOKUP = 0
OP_READ = 1
OP_SWEEP = 2
OP_WRITE = 3
OP_HITSET = 4

# hit bit action of a write
HIT_KEEP = 0
HIT_SET = 1
HIT_CLEAR = 2

# result status
STATUS_HIT = 0
STATUS_MOVE = 1
STATUS_LEARN = 2
STATUS_STATIC_CONFLICT = 3
STATUS_LEARN_BLOCKED = 4
STATUS_VNI_MISS = 5
STATUS_MISS_NO_LEARN = 6

# notification events
EVENT_MOVE = 1
EVENT_AGE = 2
EVENT_INSERT_FAIL = 3
EVENT_ECC_DELETE = 4

# register port commands and outcomes
COMMAND_ADD = 1
COMMAND_DELETE = 2
COMMAND_LOOKUP = 3
COMMAND_READ_RAW = 4
COMMAND_WRITE_RAW = 5
OUTCOME_DONE = 1
OUTCOME_NOT_FOUND = 2
OUTCOME_TABLE_FULL = 3

# reset values of CONTROL
AGE_LIMIT = 7
PATH_LIMIT = 8
FILTER_ENTRIES = 8

# Engine timing: a request is issued in cycle t, its response reaches the
# engine's register at t+3, and a request that depends on it goes out at t+4.
RESPONSE_DELAY = 4
ENGINE_LANES = 2


# Hash

SEED_A = 0x9E3779B9
SEED_B = 0x85EBCA6B
WORD_MASK = 0xFFFFFFFF


def xorshift32(state):
    state ^= (state << 13) & WORD_MASK
    state ^= state >> 17
    state ^= (state << 5) & WORD_MASK
    return state


def hash_columns(seed, count=64):
    columns = []
    state = seed
    for _ in range(count):
        state = xorshift32(state)
        columns.append(state)
    return columns


class Hasher:
    def __init__(self, columns_a=None, columns_b=None):
        self.columns_a = list(columns_a or hash_columns(SEED_A))
        self.columns_b = list(columns_b or hash_columns(SEED_B))

        # Fold the 64 columns into eight byte tables per hash for speed
        self.tables_a = self._byte_tables(self.columns_a)
        self.tables_b = self._byte_tables(self.columns_b)

    @staticmethod
    def _byte_tables(columns):
        tables = []
        for byte in range(8):
            table = []
            for value in range(256):
                word = 0
                for bit in range(8):
                    if value >> bit & 1:
                        word ^= columns[byte * 8 + bit]
                table.append(word)
            tables.append(table)
        return tables

    @staticmethod
    def _hash(tables, x):
        word = 0
        for byte in range(8):
            word ^= tables[byte][(x >> (8 * byte)) & 0xFF]
        return word

    def hash_a(self, kind, key):
        return self._hash(self.tables_a, (kind << KEY_BITS) | key)

    def hash_b(self, kind, key):
        return self._hash(self.tables_b, (kind << KEY_BITS) | key)

    def candidates(self, kind, key, num_banks=8):
        word_a = self.hash_a(kind, key)
        word_b = self.hash_b(kind, key)
        bank_a = ((word_a >> 16) * num_banks) >> 16
        offset = ((word_b >> 16) * (num_banks - 1)) >> 16
        bank_b = (bank_a + 1 + offset) % num_banks
        return bank_a, word_a & 0xFF, bank_b, word_b & 0xFF


DEFAULT_HASHER = Hasher()


def candidates(kind, key, num_banks=8):
    return DEFAULT_HASHER.candidates(kind, key, num_banks)


def pack_candidates(bank_a, bucket_a, bank_b, bucket_b):
    return (bank_a << 19) | (bucket_a << 11) | (bank_b << 8) | bucket_b


# SEC-DED code

DATA_POSITIONS = [position for position in range(3, 128) if position & (position - 1)]
POSITION_TO_DATA = {position: index for index, position in enumerate(DATA_POSITIONS)}
CHECK_MASKS = [
    sum(1 << index for index, position in enumerate(DATA_POSITIONS) if position >> bit & 1)
    for bit in range(7)
]


def parity(value):
    return value.bit_count() & 1


def check_bits(data):
    check = 0
    for bit, mask in enumerate(CHECK_MASKS):
        check |= parity(data & mask) << bit
    return check | ((parity(data) ^ parity(check)) << 7)


def encode(data):
    return (check_bits(data) << DATA_BITS) | data


Decoded = namedtuple("Decoded", "data corrected uncorrectable")


def decode(word):
    data = word & DATA_MASK
    stored = word >> DATA_BITS
    syndrome = (check_bits(data) ^ stored) & 0x7F
    overall = parity(word)

    if overall == 0 and syndrome == 0:
        return Decoded(data, 0, 0)
    if overall == 0:
        return Decoded(data, 0, 1)

    # Correct a single data bit, and leave the data alone for a check bit
    if syndrome in POSITION_TO_DATA:
        data ^= 1 << POSITION_TO_DATA[syndrome]
    return Decoded(data, 1, 0)


# Entry fields

Entry = namedtuple("Entry", "valid kind static age key value")


def pack_entry(entry):
    return (
        (entry.valid << 119)
        | (entry.kind << 118)
        | (entry.static << 117)
        | ((entry.age & 7) << 114)
        | ((entry.key & KEY_MASK) << 54)
        | ((entry.value & VALUE_MASK) << 22)
    )


def unpack_entry(data):
    return Entry(
        data >> 119 & 1,
        data >> 118 & 1,
        data >> 117 & 1,
        data >> 114 & 7,
        data >> 54 & KEY_MASK,
        data >> 22 & VALUE_MASK,
    )


def vni_key(vni):
    return vni & 0xFFFFFF


def mac_key(bd, mac):
    return ((bd & 0xFFF) << 48) | (mac & MAC_MASK)


def key_bd(key):
    return key >> 48 & 0xFFF


def key_mac(key):
    return key & MAC_MASK


# Bank partition

WayInfo = namedtuple("WayInfo", "valid static age hit match corrected uncorrectable")
Response = namedtuple("Response", "ways way data")
EMPTY_WAY = WayInfo(0, 0, 0, 0, 0, 0, 0)


def pack_way_info(info):
    return (
        (info.valid << 8)
        | (info.static << 7)
        | (info.age << 4)
        | (info.hit << 3)
        | (info.match << 2)
        | (info.corrected << 1)
        | info.uncorrectable
    )


def pack_ways(ways):
    word = 0
    for way, info in enumerate(ways):
        word |= pack_way_info(info) << (9 * way)
    return word


class Bank:
    def __init__(self):
        self.words = [[0] * WAYS for _ in range(BUCKETS)]
        self.decoded = [[Decoded(0, 0, 0)] * WAYS for _ in range(BUCKETS)]
        self.hits = [[0] * WAYS for _ in range(BUCKETS)]

    def store(self, bucket, way, word):
        self.words[bucket][way] = word
        self.decoded[bucket][way] = decode(word)

    def access(self, op, bucket, way=0, kind=0, key=0, data=0, check_flip=0, hit=HIT_KEEP):
        hits = self.hits[bucket]
        before = list(hits)

        # Write and hit-set carry only the hit bits as they were
        if op in (OP_WRITE, OP_HITSET):
            if op == OP_WRITE:
                word = ((check_bits(data) ^ check_flip) << DATA_BITS) | data
                self.store(bucket, way, word)
                if hit == HIT_SET:
                    hits[way] = 1
                elif hit == HIT_CLEAR:
                    hits[way] = 0
            else:
                hits[way] = 1
            ways = tuple(EMPTY_WAY._replace(hit=bit) for bit in before)
            return Response(ways, way, 0)

        # Read all four ways, correct and compare
        ways = []
        for index in range(WAYS):
            stored = self.decoded[bucket][index]
            fields = stored.data
            valid = fields >> 119 & 1
            match = int(
                valid
                and not stored.uncorrectable
                and (fields >> 118 & 1) == kind
                and (fields >> 54 & KEY_MASK) == key
            )
            ways.append(WayInfo(
                valid,
                fields >> 117 & 1,
                fields >> 114 & 7,
                before[index],
                match,
                stored.corrected,
                stored.uncorrectable,
            ))

        # Choose the selected way
        selected = way
        if op == OP_LOOKUP:
            matching = [index for index in range(WAYS) if ways[index].match]
            if matching:
                selected = matching[0]

        # Update the hit bits in operation order
        if op == OP_LOOKUP:
            for index in range(WAYS):
                if ways[index].match:
                    hits[index] = 1
        elif op == OP_SWEEP:
            for index in range(WAYS):
                hits[index] = 0

        return Response(tuple(ways), selected, self.decoded[bucket][selected].data)


# Learner

Result = namedtuple("Result", "seq bd status")
Notification = namedtuple("Notification", "kind event bd mac ipv4")
CommandResult = namedtuple("CommandResult", "outcome data way found corrected uncorrectable hit bank bucket")
Request = namedtuple("Request", "cycle lane bank op")


def outcome_only(outcome):
    return CommandResult(outcome, 0, 0, 0, 0, 0, 0, 0, 0)


def pack_result(result):
    return ((result.seq & 0xFFFF) << 16) | ((result.bd & 0xFFF) << 4) | result.status


def pack_notification(note):
    return (
        (note.kind << 95)
        | (note.event << 92)
        | ((note.bd & 0xFFF) << 80)
        | ((note.mac & MAC_MASK) << 32)
        | (note.ipv4 & VALUE_MASK)
    )


def pack_result_info(result):
    return (
        result.way
        | (result.found << 2)
        | (result.corrected << 3)
        | (result.uncorrectable << 4)
        | (result.hit << 5)
        | (result.bank << 8)
        | (result.bucket << 16)
    )


def free_ways(response):
    return [way for way, info in enumerate(response.ways) if not info.valid]


class Learner:
    def __init__(self, num_banks=8, age_limit=AGE_LIMIT, path_limit=PATH_LIMIT, hasher=DEFAULT_HASHER,
                 response_delay=RESPONSE_DELAY):
        self.num_banks = num_banks
        self.response_delay = response_delay
        self.age_limit = age_limit
        self.path_limit = path_limit
        self.hasher = hasher
        self.banks = [Bank() for _ in range(num_banks)]
        self.filter = []
        self.victim_pointer = 0
        self.sweep_position = 0
        self.notifications = []
        self.broadcasts = []
        self.requests = []
        self.cycle = 0

    # Helpers

    def candidates(self, kind, key):
        return self.hasher.candidates(kind, key, self.num_banks)

    def filter_hit(self, kind, key):
        return (kind, key) in self.filter

    def notify(self, kind, event, data, ipv4=None):
        entry = unpack_entry(data)
        if kind == KIND_VNI:
            note = Notification(kind, event, entry.value & 0xFFF, key_mac(entry.key), 0)
        else:
            value = entry.value if ipv4 is None else ipv4
            note = Notification(kind, event, key_bd(entry.key), key_mac(entry.key), value)
        self.notifications.append(note)

    def access(self, bank, op, bucket, way=0, kind=0, key=0, data=0, check_flip=0, hit=HIT_KEEP, cycle=None):
        if cycle is None:
            cycle = self.cycle

        # Place the request on a free lane, never twice on one bank in a cycle
        while True:
            same_cycle = [request for request in self.requests if request.cycle == cycle]
            if len(same_cycle) < ENGINE_LANES and all(request.bank != bank for request in same_cycle):
                break
            cycle += 1
        self.requests.append(Request(cycle, len(same_cycle), bank, op))
        return self.banks[bank].access(op, bucket, way, kind, key, data, check_flip, hit)

    def begin_operation(self):
        self.requests = []
        self.cycle = 0

    def operation_cycles(self):
        last = max((request.cycle for request in self.requests), default=-1)
        return max(last + 1, self.cycle)

    def find(self, responses):
        for (bank, bucket), response in responses:
            for way, info in enumerate(response.ways):
                if info.match:
                    return bank, bucket, way, info
        return None

    # Lookups of the descriptor path

    def lookup(self, kind, key):
        bank_a, bucket_a, bank_b, bucket_b = self.candidates(kind, key)
        response_a = self.banks[bank_a].access(OP_LOOKUP, bucket_a, 0, kind, key)
        response_b = self.banks[bank_b].access(OP_LOOKUP, bucket_b, 0, kind, key)

        # Two matching copies are identical, so the first one answers
        for response in (response_a, response_b):
            if response.ways[response.way].match:
                return unpack_entry(response.data)
        return None

    def decide(self, key, ipv4, learn_disable, entry):
        if entry is not None:
            if entry.value == ipv4:
                return STATUS_HIT, False
            if entry.static:
                return STATUS_STATIC_CONFLICT, False
            return STATUS_MOVE, not learn_disable
        if self.filter_hit(KIND_MAC, key):
            return STATUS_LEARN_BLOCKED, False
        if learn_disable:
            return STATUS_MISS_NO_LEARN, False
        return STATUS_LEARN, True

    def descriptor(self, vni, mac, ipv4, seq=0, flags=0):
        mapping = self.lookup(KIND_VNI, vni_key(vni))
        if mapping is None:
            return Result(seq, 0, STATUS_VNI_MISS)
        bd = mapping.value & 0xFFF

        key = mac_key(bd, mac)
        entry = self.lookup(KIND_MAC, key)
        status, update = self.decide(key, ipv4, flags & 1, entry)
        if update:
            self.key_operation(KIND_MAC, key, ipv4)
        return Result(seq, bd, status)

    # Engine key operation

    def key_operation(self, kind, key, value, source="traffic", static=0):
        self.begin_operation()
        bank_a, bucket_a, bank_b, bucket_b = self.candidates(kind, key)
        if kind == KIND_VNI:
            static = 1

        # Read both candidate buckets
        response_a = self.access(bank_a, OP_READ, bucket_a, 0, kind, key)
        response_b = self.access(bank_b, OP_READ, bucket_b, 0, kind, key)
        self.cycle += self.response_delay
        responses = [((bank_a, bucket_a), response_a), ((bank_b, bucket_b), response_b)]
        found = self.find(responses)

        if found is not None:
            return self._found(kind, key, value, source, static, found)
        if source in ("delete", "lookup"):
            return outcome_only(OUTCOME_NOT_FOUND)
        if source == "traffic" and self.filter_hit(kind, key):
            return None

        # Take the emptier bucket, then bucket a, then the lowest free way
        new_data = pack_entry(Entry(1, kind, static, 0, key, value))
        free_a = free_ways(response_a)
        free_b = free_ways(response_b)
        if free_a or free_b:
            if len(free_b) > len(free_a):
                bank, bucket, way = bank_b, bucket_b, free_b[0]
            else:
                bank, bucket, way = bank_a, bucket_a, free_a[0]
            self.access(bank, OP_WRITE, bucket, way, data=new_data, hit=HIT_SET)
            self.cycle += 1
            self.broadcast(kind, key)
            return self._done(source)

        # Search a displacement path, then move backwards
        path = self.search_path(responses)
        if path is None:
            if source == "traffic":
                self.notify(kind, EVENT_INSERT_FAIL, new_data, value)
                self.filter.append((kind, key))
                if len(self.filter) > FILTER_ENTRIES:
                    self.filter.pop(0)
                return None
            return outcome_only(OUTCOME_TABLE_FULL)
        self.move_path(path, new_data)
        self.broadcast(kind, key)
        return self._done(source)

    def _done(self, source):
        if source == "traffic":
            return None
        return outcome_only(OUTCOME_DONE)

    def _found(self, kind, key, value, source, static, found):
        bank, bucket, way, info = found

        # Remove a deleted key and empty the filter
        if source == "delete":
            self.access(bank, OP_WRITE, bucket, way, data=0, hit=HIT_CLEAR)
            self.cycle += 1
            self.filter.clear()
            return outcome_only(OUTCOME_DONE)

        # Write a CPU add in place
        if source == "add":
            data = pack_entry(Entry(1, kind, static, 0, key, value))
            self.access(bank, OP_WRITE, bucket, way, data=data, hit=HIT_SET)
            self.cycle += 1
            self.broadcast(kind, key)
            return outcome_only(OUTCOME_DONE)

        # Fetch the matching way, since a read selects only the requested way
        response = self.access(bank, OP_READ, bucket, way, kind, key)
        self.cycle += self.response_delay
        entry = unpack_entry(response.data)

        if source == "lookup":
            return CommandResult(
                OUTCOME_DONE, response.data, way, 1,
                info.corrected, info.uncorrectable, info.hit, bank, bucket,
            )

        # Rewrite a moved dynamic binding and report it
        if entry.value == value or entry.static:
            return None
        data = pack_entry(entry._replace(age=0, value=value))
        self.access(bank, OP_WRITE, bucket, way, data=data, hit=HIT_SET)
        self.cycle += 1
        self.notify(kind, EVENT_MOVE, data, value)
        self.broadcast(kind, key)
        return None

    def broadcast(self, kind, key):
        if kind == KIND_MAC:
            self.broadcasts.append(key)

    def search_path(self, responses):
        used = set()
        path = []

        # Start in bucket a, or in bucket b when a holds no candidate victim
        current, response = responses[0]
        if not self.victims(current, response, used):
            current, response = responses[1]

        for _ in range(self.path_limit):
            eligible = self.victims(current, response, used)
            if not eligible:
                return None

            # Rotate the victim choice over the ways
            for offset in range(WAYS):
                victim = (self.victim_pointer + offset) % WAYS
                if victim in eligible:
                    break
            self.victim_pointer = (self.victim_pointer + 1) % WAYS
            used.add((current, victim))

            # Read the victim and its other bucket
            bank, bucket = current
            victim_response = self.access(bank, OP_READ, bucket, victim)
            self.cycle += self.response_delay
            resident = victim_response.data
            entry = unpack_entry(resident)
            bank_a, bucket_a, bank_b, bucket_b = self.candidates(entry.kind, entry.key)
            other = (bank_b, bucket_b) if (bank_a, bucket_a) == current else (bank_a, bucket_a)
            response = self.access(other[0], OP_READ, other[1], 0)
            self.cycle += self.response_delay
            path.append((current, victim, resident))

            free = [way for way in free_ways(response) if (other, way) not in used]
            if free:
                path.append((other, free[0], None))
                return path
            current = other
        return None

    def victims(self, location, response, used):
        return [
            way for way, info in enumerate(response.ways)
            if info.valid and not info.static and not info.uncorrectable and (location, way) not in used
        ]

    def move_path(self, path, new_data):
        # Write each resident into the next slot, from the free end backwards
        carried = []
        for index in range(len(path) - 2, -1, -1):
            target, target_way, _ = path[index + 1]
            _, _, resident = path[index]
            response = self.access(target[0], OP_WRITE, target[1], target_way, data=resident, hit=HIT_CLEAR)
            carried.append((self.cycle, index + 1, response.ways[target_way].hit))
            self.cycle += 1

        # Write the new key into the first slot
        (bank, bucket), way, _ = path[0]
        response = self.access(bank, OP_WRITE, bucket, way, data=new_data, hit=HIT_SET)
        carried.append((self.cycle, 0, response.ways[way].hit))
        self.cycle += 1

        # Give each moved copy the hit bit that its old slot held
        for cycle, slot, old_hit in carried:
            if old_hit and slot < len(path) - 1:
                (bank, bucket), way, _ = path[slot + 1]
                self.access(bank, OP_HITSET, bucket, way, cycle=cycle + self.response_delay)
        self.cycle = max(self.cycle, self.operation_cycles())

    # Register port commands

    def command(self, op, kind=0, key=0, value=0, static=0, bank=0, bucket=0, way=0, flip_a=None, flip_b=None):
        if op == COMMAND_ADD:
            return self.key_operation(kind, key, value, "add", static)
        if op == COMMAND_DELETE:
            return self.key_operation(kind, key, value, "delete")
        if op == COMMAND_LOOKUP:
            return self.key_operation(kind, key, value, "lookup")

        self.begin_operation()
        if op == COMMAND_READ_RAW:
            response = self.access(bank, OP_READ, bucket, way)
            info = response.ways[way]
            return CommandResult(
                OUTCOME_DONE, response.data, way, info.valid,
                info.corrected, info.uncorrectable, info.hit, bank, bucket,
            )

        # Write raw data with chosen codeword bits inverted
        if op == COMMAND_WRITE_RAW:
            data = pack_entry(Entry(1, kind, static, 0, key, value))
            flips = 0
            for bit in (flip_a, flip_b):
                if bit is not None:
                    flips ^= 1 << bit
            data_flips = flips & DATA_MASK
            check_flip = check_bits(data_flips) ^ (flips >> DATA_BITS)
            self.access(bank, OP_WRITE, bucket, way, data=data ^ data_flips, check_flip=check_flip, hit=HIT_KEEP)
            return CommandResult(OUTCOME_DONE, 0, way, 0, 0, 0, 0, bank, bucket)
        raise ValueError(f"unknown command {op}")

    # Sweep

    def sweep_step(self):
        self.begin_operation()
        bank, bucket = divmod(self.sweep_position, BUCKETS)
        response = self.access(bank, OP_SWEEP, bucket)
        self.cycle += self.response_delay

        # Scrub empty ways with a corrected error without reading them
        for way, info in enumerate(response.ways):
            if not info.valid and info.corrected and not info.uncorrectable:
                self.access(bank, OP_WRITE, bucket, way, data=0, hit=HIT_KEEP)
                self.cycle += 1

        # Decide every other way from the summary
        actions = []
        for way, info in enumerate(response.ways):
            age = 0 if info.hit else info.age + 1
            if info.uncorrectable:
                actions.append((way, EVENT_ECC_DELETE, None))
            elif not info.valid:
                continue
            elif info.static:
                if info.corrected:
                    actions.append((way, None, info.age))
            elif age >= self.age_limit:
                actions.append((way, EVENT_AGE, None))
            elif age != info.age or info.corrected:
                actions.append((way, None, age))

        # Read each way to change, then write it back or delete it
        reads = []
        for way, _, _ in actions:
            reads.append(self.access(bank, OP_READ, bucket, way))
            self.cycle += 1
        self.cycle += self.response_delay - 1
        for (way, event, age), read in zip(actions, reads):
            if event is None:
                data = pack_entry(unpack_entry(read.data)._replace(age=age))
                self.access(bank, OP_WRITE, bucket, way, data=data, hit=HIT_KEEP)
            else:
                self.access(bank, OP_WRITE, bucket, way, data=0, hit=HIT_CLEAR)
                self.notify(read.data >> 118 & 1, event, read.data)
                self.filter.clear()
            self.cycle += 1

        # Advance the bucket counter and empty the filter after a pass
        self.sweep_position += 1
        if self.sweep_position == self.num_banks * BUCKETS:
            self.sweep_position = 0
            self.filter.clear()
        return actions

    def sweep_pass(self):
        for _ in range(self.num_banks * BUCKETS):
            self.sweep_step()

    # Inspection

    def entries(self):
        for bank_index, bank in enumerate(self.banks):
            for bucket in range(BUCKETS):
                for way in range(WAYS):
                    stored = bank.decoded[bucket][way]
                    if stored.data >> 119 & 1:
                        yield bank_index, bucket, way, unpack_entry(stored.data)

    def locate(self, kind, key):
        return [
            (bank, bucket, way) for bank, bucket, way, entry in self.entries()
            if entry.kind == kind and entry.key == key
        ]

    def hit_bit(self, bank, bucket, way):
        return self.banks[bank].hits[bucket][way]


def bank_histogram(num_banks, keys, kind=KIND_MAC, hasher=DEFAULT_HASHER):
    counts_a = [0] * num_banks
    counts_b = [0] * num_banks
    for key in keys:
        bank_a, _, bank_b, _ = hasher.candidates(kind, key, num_banks)
        counts_a[bank_a] += 1
        counts_b[bank_b] += 1
    return counts_a, counts_b


def chi_square(counts):
    expected = sum(counts) / len(counts)
    return sum((count - expected) ** 2 / expected for count in counts)
