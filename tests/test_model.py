# Reference model tests

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import hash_check
import throughput
import vtep_model as model

VNI = 0x00ABCD
BD = 0x123
IPV4_A = 0x0A000001
IPV4_B = 0x0A000002


@pytest.fixture
def learner():
    learner = model.Learner()
    outcome = learner.command(model.COMMAND_ADD, model.KIND_VNI, model.vni_key(VNI), BD)
    assert outcome.outcome == model.OUTCOME_DONE
    return learner


def keys_at(learner, bank, bucket, count, generator, exclude=()):
    # Search MAC keys of the test's bridge domain with a candidate at (bank, bucket)
    found = []
    while len(found) < count:
        mac = generator.getrandbits(48)
        key = model.mac_key(BD, mac)
        bank_a, bucket_a, bank_b, bucket_b = learner.candidates(model.KIND_MAC, key)
        if (bank, bucket) in ((bank_a, bucket_a), (bank_b, bucket_b)) and key not in exclude:
            found.append(key)
    return found


def fill(learner, bank, bucket, keys, static=0, first_way=0):
    for way, key in enumerate(keys, first_way):
        learner.command(
            model.COMMAND_WRITE_RAW, model.KIND_MAC, key, 0x0B000000 + way,
            static=static, bank=bank, bucket=bucket, way=way,
        )


def statuses(learner, stations):
    return [learner.descriptor(VNI, model.key_mac(key), ipv4).status for key, ipv4 in stations]


# Descriptor decisions

def test_learn_then_hit(learner):
    mac = 0x0200_0000_0001
    first = learner.descriptor(VNI, mac, IPV4_A, seq=7)
    second = learner.descriptor(VNI, mac, IPV4_A, seq=8)
    assert first == model.Result(7, BD, model.STATUS_LEARN)
    assert second == model.Result(8, BD, model.STATUS_HIT)
    assert model.pack_result(second) == (8 << 16) | (BD << 4) | model.STATUS_HIT
    assert len(learner.locate(model.KIND_MAC, model.mac_key(BD, mac))) == 1
    assert learner.notifications == []


def test_vni_miss_and_learn_disable(learner):
    assert learner.descriptor(VNI + 1, 5, IPV4_A) == model.Result(0, 0, model.STATUS_VNI_MISS)
    assert learner.descriptor(VNI, 5, IPV4_A, flags=1).status == model.STATUS_MISS_NO_LEARN
    assert learner.locate(model.KIND_MAC, model.mac_key(BD, 5)) == []


def test_move(learner):
    mac = 0x0200_0000_0002
    learner.descriptor(VNI, mac, IPV4_A)
    assert learner.descriptor(VNI, mac, IPV4_B, flags=1).status == model.STATUS_MOVE
    assert learner.notifications == []
    assert learner.descriptor(VNI, mac, IPV4_B).status == model.STATUS_MOVE
    assert learner.descriptor(VNI, mac, IPV4_B).status == model.STATUS_HIT

    note = learner.notifications[-1]
    assert note == model.Notification(model.KIND_MAC, model.EVENT_MOVE, BD, mac, IPV4_B)
    assert model.pack_notification(note) >> 92 == (1 << 3) | model.EVENT_MOVE


def test_move_back_gives_two_notifications(learner):
    mac = 0x0200_0000_0003
    learner.descriptor(VNI, mac, IPV4_A)
    assert statuses(learner, [(model.mac_key(BD, mac), IPV4_B), (model.mac_key(BD, mac), IPV4_A)]) == [
        model.STATUS_MOVE, model.STATUS_MOVE,
    ]
    events = [(note.event, note.ipv4) for note in learner.notifications]
    assert events == [(model.EVENT_MOVE, IPV4_B), (model.EVENT_MOVE, IPV4_A)]
    result = learner.command(model.COMMAND_LOOKUP, model.KIND_MAC, model.mac_key(BD, mac))
    assert model.unpack_entry(result.data).value == IPV4_A


def test_static_binding_is_not_moved(learner):
    key = model.mac_key(BD, 0x0200_0000_0004)
    learner.command(model.COMMAND_ADD, model.KIND_MAC, key, IPV4_A, static=1)
    assert learner.descriptor(VNI, model.key_mac(key), IPV4_B).status == model.STATUS_STATIC_CONFLICT
    assert learner.notifications == []
    result = learner.command(model.COMMAND_LOOKUP, model.KIND_MAC, key)
    assert model.unpack_entry(result.data).value == IPV4_A


def test_learn_takes_emptier_bucket_then_bucket_a(learner):
    generator = random.Random(4)
    key = model.mac_key(BD, generator.getrandbits(48))
    bank_a, bucket_a, bank_b, bucket_b = learner.candidates(model.KIND_MAC, key)
    filler_a = keys_at(learner, bank_a, bucket_a, 2, generator)
    filler_b = keys_at(learner, bank_b, bucket_b, 2, generator, filler_a)

    # Prefer the bucket with more free ways
    fill(learner, bank_a, bucket_a, filler_a[:1], first_way=0)
    learner.command(model.COMMAND_ADD, model.KIND_MAC, key, IPV4_A)
    assert learner.locate(model.KIND_MAC, key) == [(bank_b, bucket_b, 0)]

    # Break a tie towards bucket a and its lowest free way
    learner.command(model.COMMAND_DELETE, model.KIND_MAC, key)
    fill(learner, bank_b, bucket_b, filler_b, first_way=0)
    fill(learner, bank_a, bucket_a, filler_a[1:], first_way=2)
    learner.command(model.COMMAND_ADD, model.KIND_MAC, key, IPV4_A)
    assert learner.locate(model.KIND_MAC, key) == [(bank_a, bucket_a, 1)]


# Register port commands

def test_commands(learner):
    key = model.mac_key(BD, 0x0200_0000_0005)
    assert learner.command(model.COMMAND_LOOKUP, model.KIND_MAC, key).outcome == model.OUTCOME_NOT_FOUND
    assert learner.command(model.COMMAND_DELETE, model.KIND_MAC, key).outcome == model.OUTCOME_NOT_FOUND

    # Add, look up and delete a binding
    assert learner.command(model.COMMAND_ADD, model.KIND_MAC, key, IPV4_A).outcome == model.OUTCOME_DONE
    result = learner.command(model.COMMAND_LOOKUP, model.KIND_MAC, key)
    entry = model.unpack_entry(result.data)
    assert (result.found, result.hit, entry.value, entry.static) == (1, 1, IPV4_A, 0)
    bank, bucket, way = learner.locate(model.KIND_MAC, key)[0]
    assert model.pack_result_info(result) == way | (1 << 2) | (1 << 5) | (bank << 8) | (bucket << 16)
    assert learner.command(model.COMMAND_DELETE, model.KIND_MAC, key).outcome == model.OUTCOME_DONE
    assert learner.locate(model.KIND_MAC, key) == []

    # Force a VNI mapping static
    learner.command(model.COMMAND_ADD, model.KIND_VNI, model.vni_key(77), 9, static=0)
    result = learner.command(model.COMMAND_LOOKUP, model.KIND_VNI, model.vni_key(77))
    assert model.unpack_entry(result.data).static == 1


def test_add_to_full_buckets_of_static_entries(learner):
    generator = random.Random(3)
    key = model.mac_key(BD, generator.getrandbits(48))
    bank_a, bucket_a, bank_b, bucket_b = learner.candidates(model.KIND_MAC, key)
    fill(learner, bank_a, bucket_a, keys_at(learner, bank_a, bucket_a, 4, generator), static=1)
    fill(learner, bank_b, bucket_b, keys_at(learner, bank_b, bucket_b, 4, generator), static=1)
    assert learner.command(model.COMMAND_ADD, model.KIND_MAC, key, IPV4_A).outcome == model.OUTCOME_TABLE_FULL
    assert learner.notifications == []
    assert learner.filter == []


# Displacement

def displacement_setup(learner, seed):
    generator = random.Random(seed)
    key = model.mac_key(BD, generator.getrandbits(48))
    bank_a, bucket_a, bank_b, bucket_b = learner.candidates(model.KIND_MAC, key)
    residents_a = keys_at(learner, bank_a, bucket_a, 4, generator)
    residents_b = keys_at(learner, bank_b, bucket_b, 4, generator, residents_a)
    fill(learner, bank_a, bucket_a, residents_a)
    fill(learner, bank_b, bucket_b, residents_b)
    return key, residents_a, residents_b


@pytest.mark.parametrize("active", [False, True])
def test_displacement_carries_hit_bit(learner, active):
    key, residents_a, residents_b = displacement_setup(learner, 11)
    bank_a, bucket_a, _, _ = learner.candidates(model.KIND_MAC, key)
    victim = residents_a[0]
    if active:
        learner.descriptor(VNI, model.key_mac(victim), 0x0B000000)

    # Learn the new key into bucket a, way 0
    assert learner.descriptor(VNI, model.key_mac(key), IPV4_A).status == model.STATUS_LEARN
    assert learner.locate(model.KIND_MAC, key) == [(bank_a, bucket_a, 0)]
    assert learner.hit_bit(bank_a, bucket_a, 0) == 1

    # Find the victim in its other bucket with the hit bit it had
    [(bank, bucket, way)] = learner.locate(model.KIND_MAC, victim)
    assert (bank, bucket) != (bank_a, bucket_a)
    assert learner.hit_bit(bank, bucket, way) == int(active)
    for resident in residents_a + residents_b:
        assert len(learner.locate(model.KIND_MAC, resident)) == 1
    assert learner.notifications == []


def test_displacement_engine_requests(learner):
    key, _, _ = displacement_setup(learner, 11)
    learner.descriptor(VNI, model.key_mac(key), IPV4_A)
    operations = [request.op for request in sorted(learner.requests)]
    assert operations == [model.OP_READ] * 4 + [model.OP_WRITE] * 2
    assert all(request.lane < model.ENGINE_LANES for request in learner.requests)


def block_other_buckets(learner, key, residents):
    # Fill the other bucket of every resident with static entries
    bank_a, bucket_a, bank_b, bucket_b = learner.candidates(model.KIND_MAC, key)
    fillers = [model.mac_key(BD + 1, 0x0300_0000_0000 + way) for way in range(4)]
    for resident in residents:
        candidates = learner.candidates(model.KIND_MAC, resident)
        for bank, bucket in (candidates[:2], candidates[2:]):
            if (bank, bucket) not in ((bank_a, bucket_a), (bank_b, bucket_b)):
                fill(learner, bank, bucket, fillers, static=1)


def test_path_search_reads_only_until_it_fails(learner):
    learner.path_limit = 1
    key, residents_a, residents_b = displacement_setup(learner, 12)
    block_other_buckets(learner, key, residents_a + residents_b)

    # Fail the search with reads alone, then block the key
    assert learner.descriptor(VNI, model.key_mac(key), IPV4_A).status == model.STATUS_LEARN
    assert all(request.op == model.OP_READ for request in learner.requests)
    assert [note.event for note in learner.notifications] == [model.EVENT_INSERT_FAIL]
    assert learner.notifications[0].ipv4 == IPV4_A
    assert learner.descriptor(VNI, model.key_mac(key), IPV4_A).status == model.STATUS_LEARN_BLOCKED
    assert len(learner.notifications) == 1


# Failed-insert filter

def blocked_key(learner, seed):
    generator = random.Random(seed)
    key = model.mac_key(BD, generator.getrandbits(48))
    bank_a, bucket_a, bank_b, bucket_b = learner.candidates(model.KIND_MAC, key)
    residents = keys_at(learner, bank_a, bucket_a, 4, generator)
    fill(learner, bank_a, bucket_a, residents, static=1)
    fill(learner, bank_b, bucket_b, keys_at(learner, bank_b, bucket_b, 4, generator, residents), static=1)
    learner.descriptor(VNI, model.key_mac(key), IPV4_A)
    assert learner.filter_hit(model.KIND_MAC, key)
    return key, residents


def test_filter_cleared_by_delete(learner):
    key, residents = blocked_key(learner, 21)
    assert learner.command(model.COMMAND_DELETE, model.KIND_MAC, residents[2]).outcome == model.OUTCOME_DONE
    assert not learner.filter
    assert learner.descriptor(VNI, model.key_mac(key), IPV4_A).status == model.STATUS_LEARN
    assert len(learner.locate(model.KIND_MAC, key)) == 1


def test_filter_cleared_at_end_of_sweep_pass(learner):
    key, _ = blocked_key(learner, 22)
    for _ in range(learner.num_banks * model.BUCKETS - 1):
        learner.sweep_step()
    assert learner.filter_hit(model.KIND_MAC, key)
    learner.sweep_step()
    assert not learner.filter


def test_filter_holds_eight_keys(learner):
    for index in range(model.FILTER_ENTRIES):
        learner.filter.append((model.KIND_MAC, index))
    key, _ = blocked_key(learner, 23)
    assert len(learner.filter) == model.FILTER_ENTRIES
    assert learner.filter[-1] == (model.KIND_MAC, key)


def test_failed_key_learned_after_age_out(learner):
    learner.path_limit = 1
    key, residents_a, residents_b = displacement_setup(learner, 31)
    block_other_buckets(learner, key, residents_a + residents_b)
    learner.descriptor(VNI, model.key_mac(key), IPV4_A)
    assert learner.filter_hit(model.KIND_MAC, key)

    # Age the residents of both buckets out, then learn the key
    for _ in range(model.AGE_LIMIT):
        learner.sweep_pass()
    ages = [note for note in learner.notifications if note.event == model.EVENT_AGE]
    assert len(ages) == 8
    assert learner.descriptor(VNI, model.key_mac(key), IPV4_A).status == model.STATUS_LEARN
    assert len(learner.locate(model.KIND_MAC, key)) == 1


# Ageing

def test_ageing(learner):
    learner.age_limit = 3
    active = 0x0200_0000_0010
    idle = 0x0200_0000_0011
    learner.descriptor(VNI, active, IPV4_A)
    learner.descriptor(VNI, idle, IPV4_B)

    # Keep one station active, while the learn's hit bit spares the idle one a pass
    for sweep in range(4):
        assert learner.descriptor(VNI, active, IPV4_A).status == model.STATUS_HIT
        learner.sweep_pass()
        expected = [] if sweep < 3 else [model.Notification(model.KIND_MAC, model.EVENT_AGE, BD, idle, IPV4_B)]
        assert learner.notifications == expected
    assert learner.locate(model.KIND_MAC, model.mac_key(BD, idle)) == []
    assert len(learner.locate(model.KIND_MAC, model.mac_key(BD, active))) == 1


def test_vni_mapping_never_ages(learner):
    for _ in range(model.AGE_LIMIT + 1):
        learner.sweep_pass()
    assert learner.notifications == []
    assert learner.descriptor(VNI, 1, IPV4_A).status == model.STATUS_LEARN


def test_idle_binding_displaced_late_ages_on_time(learner):
    key, residents_a, _ = displacement_setup(learner, 41)
    victim = residents_a[0]
    for _ in range(model.AGE_LIMIT - 1):
        learner.sweep_pass()
    assert learner.notifications == []

    # Displace the idle victim one pass before its limit
    learner.descriptor(VNI, model.key_mac(key), IPV4_A)
    [(bank, bucket, way)] = learner.locate(model.KIND_MAC, victim)
    assert learner.hit_bit(bank, bucket, way) == 0
    learner.sweep_pass()
    aged = {note.mac for note in learner.notifications if note.event == model.EVENT_AGE}
    assert model.key_mac(victim) in aged
    assert model.key_mac(key) not in aged


# Error correction

def test_secded_code():
    generator = random.Random(5)
    assert model.decode(0) == (0, 0, 0)
    for _ in range(20):
        data = generator.getrandbits(model.DATA_BITS)
        word = model.encode(data)
        assert model.decode(word) == (data, 0, 0)
        for bit in range(model.WORD_BITS):
            assert model.decode(word ^ (1 << bit)) == (data, 1, 0)
        for _ in range(50):
            first, second = generator.sample(range(model.WORD_BITS), 2)
            assert model.decode(word ^ (1 << first) ^ (1 << second)).uncorrectable == 1


def test_check_bit_positions():
    assert len(model.DATA_POSITIONS) == model.DATA_BITS
    assert model.DATA_POSITIONS[:4] == [3, 5, 6, 7]
    assert model.DATA_POSITIONS[-1] == 127
    assert model.check_bits(1) == 0b1000_0011


def test_single_error_is_corrected_and_scrubbed(learner):
    key = model.mac_key(BD, 0x0200_0000_0020)
    learner.command(model.COMMAND_WRITE_RAW, model.KIND_MAC, key, IPV4_A, bank=2, bucket=9, way=1, flip_a=60)
    result = learner.command(model.COMMAND_READ_RAW, bank=2, bucket=9, way=1)
    assert (result.found, result.corrected, result.uncorrectable) == (1, 1, 0)
    assert model.unpack_entry(result.data).key == key

    # Scrub the entry in its sweep step
    learner.sweep_position = 2 * model.BUCKETS + 9
    learner.sweep_step()
    result = learner.command(model.COMMAND_READ_RAW, bank=2, bucket=9, way=1)
    assert (result.corrected, model.unpack_entry(result.data).age) == (0, 1)


def test_static_entry_with_check_bit_error_is_scrubbed(learner):
    bank, bucket, way = learner.locate(model.KIND_VNI, model.vni_key(VNI))[0]
    learner.command(
        model.COMMAND_WRITE_RAW, model.KIND_VNI, model.vni_key(VNI), BD, static=1,
        bank=bank, bucket=bucket, way=way, flip_a=124,
    )
    assert learner.descriptor(VNI, 1, IPV4_A).bd == BD
    learner.sweep_position = bank * model.BUCKETS + bucket
    assert learner.sweep_step() == [(way, None, 0)]
    assert learner.command(model.COMMAND_READ_RAW, bank=bank, bucket=bucket, way=way).corrected == 0


def test_double_error_never_matches_and_is_deleted(learner):
    key = model.mac_key(BD, 0x0200_0000_0021)
    bank, bucket, _, _ = learner.candidates(model.KIND_MAC, key)
    learner.command(
        model.COMMAND_WRITE_RAW, model.KIND_MAC, key, IPV4_A,
        bank=bank, bucket=bucket, way=3, flip_a=0, flip_b=127,
    )
    result = learner.command(model.COMMAND_READ_RAW, bank=bank, bucket=bucket, way=3)
    assert (result.found, result.uncorrectable) == (1, 1)
    assert learner.command(model.COMMAND_LOOKUP, model.KIND_MAC, key).outcome == model.OUTCOME_NOT_FOUND

    # Delete and report it in the sweep
    learner.sweep_position = bank * model.BUCKETS + bucket
    learner.sweep_step()
    assert [note.event for note in learner.notifications] == [model.EVENT_ECC_DELETE]
    assert learner.command(model.COMMAND_READ_RAW, bank=bank, bucket=bucket, way=3).found == 0


def test_bank_write_response_carries_only_hit_bits():
    bank = model.Bank()
    data = model.pack_entry(model.Entry(1, 1, 0, 0, 5, 6))
    bank.access(model.OP_WRITE, 4, 2, data=data, hit=model.HIT_SET)
    response = bank.access(model.OP_WRITE, 4, 2, data=data, hit=model.HIT_CLEAR)
    assert response.data == 0
    assert model.pack_ways(response.ways) == 1 << (9 * 2 + 3)
    assert bank.hits[4] == [0, 0, 0, 0]
    lookup = bank.access(model.OP_LOOKUP, 4, 0, kind=1, key=5)
    assert (lookup.way, lookup.ways[2].match, bank.hits[4][2]) == (2, 1, 1)
    sweep = bank.access(model.OP_SWEEP, 4, 0)
    assert sweep.ways[2].hit == 1 and bank.hits[4][2] == 0


# Hash and candidates

@pytest.fixture(scope="module")
def rtl_keys(tmp_path_factory):
    keys = hash_check.test_keys(256)
    work = tmp_path_factory.mktemp("hash_check")
    return keys, {banks: hash_check.rtl_candidates(banks, keys, work) for banks in (6, 8)}


@pytest.mark.parametrize("banks", [6, 8])
def test_candidates_match_rtl(rtl_keys, banks):
    keys, results = rtl_keys
    assert hash_check.mismatches(banks, keys, results[banks]) == []


def test_corrupted_column_is_caught(rtl_keys):
    keys, results = rtl_keys
    columns = model.hash_columns(model.SEED_A)
    columns[0] ^= 1
    corrupted = model.Hasher(columns_a=columns)
    assert len(hash_check.mismatches(8, keys, results[8], corrupted)) > 0


@pytest.mark.parametrize("banks", [6, 7, 8])
def test_bank_choice_is_uniform(banks):
    counts_a, counts_b = hash_check.histogram(banks, seed=banks)
    limit = hash_check.CHI_SQUARE_LIMIT[banks]
    assert model.chi_square(counts_a) < limit
    assert model.chi_square(counts_b) < limit

    # Keep the two candidates in different banks
    generator = random.Random(banks)
    for _ in range(2000):
        bank_a, _, bank_b, _ = model.candidates(model.KIND_MAC, generator.getrandbits(model.KEY_BITS), banks)
        assert bank_a != bank_b


def test_histogram_rejects_three_bits_modulo_six():
    generator = random.Random(6)
    counts = [0] * 6
    for _ in range(30000):
        word = model.DEFAULT_HASHER.hash_a(model.KIND_MAC, generator.getrandbits(model.KEY_BITS))
        counts[(word >> 16 & 7) % 6] += 1
    assert model.chi_square(counts) > hash_check.CHI_SQUARE_LIMIT[6]


# Throughput model

def test_burst_with_free_banks():
    figures = throughput.burst(8, throughput.POOL_SIZE, 1, 300)
    assert figures["rate"] == 1.0
    assert figures["latency_min"] == figures["latency_max"] == 11


def test_sustained_rate_is_plausible():
    figures = throughput.sustained(8, throughput.POOL_SIZE, "uniform", [1], 3000, 500, 1)
    assert 0.85 < figures["rate"] <= 1.0
