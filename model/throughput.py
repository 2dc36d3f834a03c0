#!/usr/bin/env python3
# Lookup pipeline throughput model

import argparse
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vtep_model as model

RESULT_SLOTS = 32
BANK_LATENCY = 3
POOL_SIZE = 6
INSERT_EVERY = 64
OCCUPANCY = 0.85

WAIT = 0
FOLLOW = 1
ANSWERED = 2


class Descriptor:
    __slots__ = (
        "seq", "vni", "mac", "ipv4", "flags", "accepted", "bd", "mac_key",
        "status", "update", "decided", "recheck",
    )

    def __init__(self, seq, vni, mac, ipv4, flags, accepted):
        self.seq = seq
        self.vni = vni
        self.mac = mac
        self.ipv4 = ipv4
        self.flags = flags
        self.accepted = accepted
        self.bd = None
        self.mac_key = None
        self.status = None
        self.update = False
        self.decided = None
        self.recheck = False


class Lookup:
    __slots__ = ("descriptor", "key", "banks", "state", "followers", "answer_cycle", "answer", "answered")

    def __init__(self, descriptor, key, banks):
        self.descriptor = descriptor
        self.key = key
        self.banks = banks
        self.state = WAIT
        self.followers = []
        self.answer_cycle = None
        self.answer = None
        self.answered = None


class Pipeline:
    def __init__(self, learner, source, pool_size=POOL_SIZE, handoff_rate=1):
        self.learner = learner
        self.source = source
        self.pool_size = pool_size
        self.handoff_rate = handoff_rate
        self.cycle = 0

        # Descriptor side
        self.input_register = None
        self.desc_ready = True
        self.slots = [None] * RESULT_SLOTS
        self.allocated = 0
        self.results_out = 0
        self.handed_off = 0
        self.seq = 0

        # Pools and lookups in flight
        self.pool_1 = []
        self.pool_2 = []
        self.reserved_2 = 0
        self.flight_1 = []
        self.flight_2 = []
        self.arrivals_2 = {}

        # Engine
        self.engine_banks = {}
        self.engine_free = 0
        self.engine_key = None
        self.engine_cycles = 0

        # Figures
        self.accepted_log = []
        self.latencies = []

    def bank_pair(self, kind, key):
        bank_a, _, bank_b, _ = self.learner.candidates(kind, key)
        return (1 << bank_a) | (1 << bank_b)

    def leader_of(self, pool, flight, key):
        for lookup in pool:
            if lookup.state == WAIT and lookup.key == key:
                return lookup
        for lookup in flight:
            if lookup.key == key and lookup.answer_cycle > self.cycle:
                return lookup
        return None

    def enter(self, pool, flight, descriptor, kind, key):
        lookup = Lookup(descriptor, key, self.bank_pair(kind, key))
        leader = self.leader_of(pool, flight, key)
        if leader is not None:
            lookup.state = FOLLOW
            leader.followers.append(lookup)
        pool.append(lookup)

    def decide(self, descriptor, entry):
        learner = self.learner
        status, update = learner.decide(descriptor.mac_key, descriptor.ipv4, descriptor.flags & 1, entry)
        descriptor.status = status
        descriptor.update = update
        descriptor.decided = self.cycle

    def step(self):
        t = self.cycle
        learner = self.learner

        # Take the answers of lookups granted three cycles ago
        answered_2 = []
        for lookup in [lookup for lookup in self.flight_1 if lookup.answer_cycle == t]:
            self.flight_1.remove(lookup)
            mapping = learner.lookup(model.KIND_VNI, lookup.key)
            for member in [lookup] + lookup.followers:
                descriptor = member.descriptor
                if mapping is not None:
                    descriptor.bd = mapping.value & 0xFFF
                    descriptor.mac_key = model.mac_key(descriptor.bd, descriptor.mac)
                member.answer = mapping
                member.answered = t
                if member is not lookup:
                    member.state = ANSWERED
            if mapping is None:
                lookup.descriptor.status = model.STATUS_VNI_MISS
                lookup.descriptor.decided = t
                self.reserved_2 -= 1
            else:
                self.arrivals_2.setdefault(t + 1, []).append(lookup)
        for lookup in [lookup for lookup in self.flight_2 if lookup.answer_cycle == t]:
            self.flight_2.remove(lookup)
            entry = learner.lookup(model.KIND_MAC, lookup.key)
            answered_2.append(lookup)
            for member in lookup.followers:
                member.answer = entry
                member.answered = t
                member.state = ANSWERED
            lookup.answer = entry

        # Move one answered lookup-1 follower on, oldest first
        movers = [lookup for lookup in self.pool_1 if lookup.state == ANSWERED and lookup.answered < t]
        moved = None
        if movers:
            lookup = min(movers, key=lambda item: item.descriptor.seq)
            descriptor = lookup.descriptor
            if lookup.answer is None:
                self.pool_1.remove(lookup)
                descriptor.status = model.STATUS_VNI_MISS
                descriptor.decided = t
            elif len(self.pool_2) + self.reserved_2 < self.pool_size:
                self.pool_1.remove(lookup)
                moved = lookup

        # Enter lookup-2 leaders into their reserved slots and the moved follower
        for lookup in self.arrivals_2.pop(t, []):
            self.reserved_2 -= 1
            descriptor = lookup.descriptor
            self.enter(self.pool_2, self.flight_2, descriptor, model.KIND_MAC, descriptor.mac_key)
        if moved is not None:
            descriptor = moved.descriptor
            self.enter(self.pool_2, self.flight_2, descriptor, model.KIND_MAC, descriptor.mac_key)

        # Enter the input register into the lookup-1 pool
        if self.input_register is not None:
            descriptor = self.input_register
            self.enter(self.pool_1, self.flight_1, descriptor, model.KIND_VNI, model.vni_key(descriptor.vni))
            self.input_register = None

        # Give the engine its banks first
        busy = self.engine_banks.pop(t, 0)

        # Grant the oldest lookup-2 whose banks are free
        ready = [lookup for lookup in self.pool_2 if lookup.state == WAIT and not lookup.banks & busy]
        if ready:
            lookup = min(ready, key=lambda item: item.descriptor.seq)
            self.pool_2.remove(lookup)
            lookup.answer_cycle = t + BANK_LATENCY
            self.flight_2.append(lookup)
            busy |= lookup.banks

        # Grant the oldest lookup-1 with free banks and lookup-2 credit
        if len(self.pool_2) + self.reserved_2 < self.pool_size:
            ready = [lookup for lookup in self.pool_1 if lookup.state == WAIT and not lookup.banks & busy]
            if ready:
                lookup = min(ready, key=lambda item: item.descriptor.seq)
                self.pool_1.remove(lookup)
                lookup.answer_cycle = t + BANK_LATENCY
                self.flight_1.append(lookup)
                self.reserved_2 += 1

        # Decide lookup-2 leaders and one answered follower
        for lookup in answered_2:
            self.decide(lookup.descriptor, lookup.answer)
        followers = [lookup for lookup in self.pool_2 if lookup.state == ANSWERED and lookup.answered < t]
        if followers:
            lookup = min(followers, key=lambda item: item.descriptor.seq)
            self.pool_2.remove(lookup)
            self.decide(lookup.descriptor, lookup.answer)

        # Send the head result to the output register
        if self.results_out < self.allocated:
            descriptor = self.slots[self.results_out % RESULT_SLOTS]
            if descriptor.decided is not None and descriptor.decided < t:
                self.latencies.append((descriptor.accepted, t + 2 - descriptor.accepted))
                self.results_out += 1

        # Hand updates to the engine in order
        for _ in range(self.handoff_rate):
            if self.handed_off >= self.allocated:
                break
            descriptor = self.slots[self.handed_off % RESULT_SLOTS]
            if descriptor.decided is None or descriptor.decided >= t:
                break
            if t >= self.engine_free:
                self.engine_key = None
            needs = descriptor.update or (
                descriptor.status == model.STATUS_HIT
                and (descriptor.recheck or descriptor.mac_key == self.engine_key)
            )
            if needs:
                if t < self.engine_free:
                    break
                self.start_engine(descriptor)
            self.handed_off += 1

        # Accept a descriptor into the input register
        if self.desc_ready:
            offered = self.source(t)
            if offered is not None:
                vni, mac, ipv4, flags = offered
                descriptor = Descriptor(self.seq, vni, mac, ipv4, flags, t)
                self.seq += 1
                self.slots[self.allocated % RESULT_SLOTS] = descriptor
                self.allocated += 1
                self.input_register = descriptor
                self.accepted_log.append(t)

        # Register desc_ready from the slot and pool credits
        held = self.allocated - min(self.results_out, self.handed_off)
        waiting = len(self.pool_1) + (self.input_register is not None)
        self.desc_ready = held < RESULT_SLOTS and waiting + 1 <= self.pool_size
        self.cycle += 1

    def start_engine(self, descriptor):
        learner = self.learner
        start = self.cycle + 1
        learner.broadcasts = []
        learner.key_operation(model.KIND_MAC, descriptor.mac_key, descriptor.ipv4)

        # Book the engine's bank requests, which lookups must avoid
        for request in learner.requests:
            cycle = start + request.cycle
            self.engine_banks[cycle] = self.engine_banks.get(cycle, 0) | (1 << request.bank)
        duration = learner.operation_cycles()
        self.engine_free = start + duration
        self.engine_key = descriptor.mac_key
        self.engine_cycles += duration

        # Mark held slots that saw the key before its write
        for key in learner.broadcasts:
            for index in range(self.handed_off + 1, self.allocated):
                other = self.slots[index % RESULT_SLOTS]
                if other.mac_key == key:
                    other.recheck = True

    def run(self, cycles):
        for _ in range(cycles):
            self.step()


# Workloads

def prefill(num_banks, vni_count, entries, seed, engine_delay=model.RESPONSE_DELAY):
    generator = random.Random(seed)
    learner = model.Learner(num_banks, response_delay=engine_delay)
    vnis = []
    for index in range(vni_count):
        vni = generator.getrandbits(24)
        learner.command(model.COMMAND_ADD, model.KIND_VNI, model.vni_key(vni), index + 1)
        vnis.append((vni, index + 1))

    # Learn random stations until the table holds the requested count
    residents = []
    while len(residents) + vni_count < entries:
        vni, bd = vnis[generator.randrange(vni_count)]
        mac = generator.getrandbits(48)
        ipv4 = generator.getrandbits(32)
        outcome = learner.command(model.COMMAND_ADD, model.KIND_MAC, model.mac_key(bd, mac), ipv4)
        if outcome.outcome == model.OUTCOME_DONE:
            residents.append((vni, mac, ipv4))
    learner.notifications.clear()
    return learner, vnis, residents


def uniform_source(generator, vnis, residents, insert_every):
    def source(cycle):
        if insert_every and generator.randrange(insert_every) == 0:
            vni, _ = vnis[generator.randrange(len(vnis))]
            station = (vni, generator.getrandbits(48), generator.getrandbits(32))
            residents.append(station)
            return station + (0,)
        return residents[generator.randrange(len(residents))] + (0,)
    return source


def dominant_source(generator, vnis, residents, share, insert_every):
    dominant = residents[0]

    def source(cycle):
        if generator.random() < share:
            return dominant + (0,)
        if insert_every and generator.randrange(insert_every) == 0:
            vni, _ = vnis[generator.randrange(len(vnis))]
            station = (vni, generator.getrandbits(48), generator.getrandbits(32))
            residents.append(station)
            return station + (0,)
        return residents[generator.randrange(len(residents))] + (0,)
    return source


def free_bank_burst(learner, generator, vnis, residents, count, one_vni):
    bd_of = dict(vnis)
    burst = []
    pairs_1 = []
    pairs_2 = []
    # Bind stations of one VNI whose reads miss the VNI's banks
    if one_vni:
        vni, bd = vnis[0]
        bank_a, _, bank_b, _ = learner.candidates(model.KIND_VNI, model.vni_key(vni))
        pair_1 = (1 << bank_a) | (1 << bank_b)
        residents = []
        while len(residents) < 64:
            mac = generator.getrandbits(48)
            ipv4 = generator.getrandbits(32)
            bank_a, _, bank_b, _ = learner.candidates(model.KIND_MAC, model.mac_key(bd, mac))
            if pair_1 & ((1 << bank_a) | (1 << bank_b)):
                continue
            outcome = learner.command(model.COMMAND_ADD, model.KIND_MAC, model.mac_key(bd, mac), ipv4)
            if outcome.outcome == model.OUTCOME_DONE:
                residents.append((vni, mac, ipv4))

    # Pick stations whose reads never meet in one cycle
    while len(burst) < count:
        vni, mac, ipv4 = residents[generator.randrange(len(residents))]
        bank_a, _, bank_b, _ = learner.candidates(model.KIND_VNI, model.vni_key(vni))
        pair_1 = (1 << bank_a) | (1 << bank_b)
        bank_a, _, bank_b, _ = learner.candidates(model.KIND_MAC, model.mac_key(bd_of[vni], mac))
        pair_2 = (1 << bank_a) | (1 << bank_b)
        index = len(burst)
        if index >= 4 and pair_1 & pairs_2[index - 4]:
            continue
        if any(mac == other[1] for other in burst[-4:]):
            continue

        # Keep VNIs apart too, unless the burst shares one on purpose
        if not one_vni and any(vni == other[0] for other in burst[-4:]):
            continue
        burst.append((vni, mac, ipv4, 0))
        pairs_1.append(pair_1)
        pairs_2.append(pair_2)
    return burst


# Runs

def sustained(num_banks, pool_size, workload, seeds, window, warmup, handoff_rate,
              insert_every=INSERT_EVERY, engine_delay=model.RESPONSE_DELAY):
    rates = []
    latencies = []
    engine = []
    failed = 0
    offered = 0
    for seed in seeds:
        capacity = num_banks * model.BUCKETS * model.WAYS
        inserts = (warmup + window) // insert_every if insert_every else 0
        entries = round(OCCUPANCY * capacity) - inserts // 2
        vni_count = 4 if workload == "few_vni" else 256
        learner, vnis, residents = prefill(num_banks, vni_count, entries, seed, engine_delay)
        generator = random.Random(seed + 1000)
        if workload == "few_vni":
            source = dominant_source(generator, vnis, residents, 0.5, insert_every)
        else:
            source = uniform_source(generator, vnis, residents, insert_every)

        stations = len(residents)
        pipeline = Pipeline(learner, source, pool_size, handoff_rate)
        pipeline.run(warmup + window)
        offered += len(residents) - stations
        accepted = sum(1 for cycle in pipeline.accepted_log if cycle >= warmup)
        rates.append(accepted / window)
        latencies.extend(latency for accepted_at, latency in pipeline.latencies if accepted_at >= warmup)
        engine.append(pipeline.engine_cycles / (warmup + window))
        failed += sum(1 for note in learner.notifications if note.event == model.EVENT_INSERT_FAIL)
    return {
        "rate": sum(rates) / len(rates),
        "low": min(rates),
        "latency_mean": sum(latencies) / len(latencies),
        "latency_max": max(latencies),
        "engine": sum(engine) / len(engine),
        "insert_fail": failed / max(offered, 1),
    }


def burst(num_banks, pool_size, seed, count, one_vni=False):
    capacity = num_banks * model.BUCKETS * model.WAYS
    learner, vnis, residents = prefill(num_banks, 256, round(OCCUPANCY * capacity), seed)
    generator = random.Random(seed + 2000)
    descriptors = free_bank_burst(learner, generator, vnis, residents, count, one_vni)

    # Offer the burst back to back after an idle gap
    start = 20

    def source(cycle):
        index = cycle - start
        if 0 <= index < len(descriptors):
            return descriptors[index]
        return None

    pipeline = Pipeline(learner, source, pool_size)
    pipeline.run(start + count + 40)
    if len(pipeline.latencies) != count:
        raise RuntimeError(f"burst: {len(pipeline.latencies)} of {count} results")
    first = pipeline.accepted_log[0]
    last = pipeline.accepted_log[-1]
    return {
        "rate": count / (last - first + 1),
        "latency_max": max(latency for _, latency in pipeline.latencies),
        "latency_min": min(latency for _, latency in pipeline.latencies),
    }


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the lookup pipeline")
    parser.add_argument("--banks", type=int, nargs="+", default=[8, 6])
    parser.add_argument("--pools", type=int, nargs="+", default=[4, 6, 8])
    parser.add_argument("--seeds", type=int, default=6)
    parser.add_argument("--window", type=int, default=10000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--handoff", type=int, default=1, help="result slots passed to the engine per cycle")
    parser.add_argument("--insert-every", type=int, default=INSERT_EVERY, help="descriptors per new station")
    parser.add_argument("--engine-delay", type=int, default=model.RESPONSE_DELAY,
                        help="cycles from an engine request to a request that needs its response")
    arguments = parser.parse_args()
    seeds = list(range(1, arguments.seeds + 1))
    run = (seeds, arguments.window, arguments.warmup, arguments.handoff, arguments.insert_every, arguments.engine_delay)

    rows = []

    def report(name, banks, pool, figures, started):
        rows.append((name, banks, pool, figures))
        print(f"  {name}: {banks} banks, pools of {pool}: {figures['rate']:.3f} per cycle "
              f"({time.time() - started:.1f} s)", flush=True)

    # Sustained rate with uniform keys
    for banks in arguments.banks:
        for pool in arguments.pools:
            started = time.time()
            figures = sustained(banks, pool, "uniform", *run)
            report("uniform", banks, pool, figures, started)

    # Few VNIs and one dominant flow
    for banks in arguments.banks:
        started = time.time()
        figures = sustained(banks, POOL_SIZE, "few_vni", *run)
        report("few_vni", banks, POOL_SIZE, figures, started)

    # Burst with free banks
    for banks in arguments.banks:
        started = time.time()
        figures = burst(banks, POOL_SIZE, seeds[0], 2000)
        report("burst", banks, POOL_SIZE, figures, started)
        started = time.time()
        figures = burst(banks, POOL_SIZE, seeds[0], 2000, one_vni=True)
        report("burst_vni", banks, POOL_SIZE, figures, started)

    # Print the summary table
    print()
    heading = f"{'workload':<10}{'banks':>6}{'pools':>6}{'rate':>7}{'lowest':>7}"
    print(heading + f"{'mean':>6}{'max':>5}{'engine':>7}{'failed':>7}")
    for name, banks, pool, figures in rows:
        line = f"{name:<10}{banks:>6}{pool:>6}{figures['rate']:>7.3f}"
        if "low" in figures:
            line += f"{figures['low']:>7.3f}{figures['latency_mean']:>6.1f}{figures['latency_max']:>5}"
            line += f"{figures['engine']:>7.3f}{100 * figures['insert_fail']:>6.1f}%"
        else:
            line += f"{'':>7}{'':>6}{figures['latency_max']:>5}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
