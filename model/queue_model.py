#!/usr/bin/env python3
"""Cycle-level queue model of one Celaeno-LPM unit, used to size the request pools, credits and ROB."""

import random
import sys
from collections import deque

PIPES = 4
BANKS = 8
UPDATE_INTERVAL = 1000
CYCLES = 100_000
WARMUP = 2_000
SEEDS = (2026, 2027, 2028, 2029)
TARGET = 0.992
CREDITS = 16
ROB_SLOTS = 32

# cycles after acceptance in cycle 0
POOL_ELIGIBLE = 5
SHALLOW_DONE = 4
SHALLOW_CREDIT = 4

# cycles after the grant of a deep request
GRANT_CREDIT = 3
GRANT_DONE = 7

# cycles after the ROB head retires
RETIRE_SEEN = 1
RETIRE_FREE = 2

# The L1 macro samples the address at the end of cycle 1
L1_READ = 1

# The sequencer's own delay from bank write to write slot is not a port
# figure. Rule 1 only needs the slot to come later, so the model uses the
# shortest legal gap.
SLOT_AFTER_BANK_WRITE = 1


class Lookup:
    __slots__ = ("accepted", "deep", "bank", "done", "eligible", "lost_turns")

    def __init__(self, accepted, deep, bank):
        self.accepted = accepted
        self.deep = deep
        self.bank = bank
        self.done = None
        self.eligible = accepted + POOL_ELIGIBLE
        self.lost_turns = 0


def lookup_stream(seed, repeat=0.0):
    """Offer a lookup every cycle, half of them deep on a uniformly random bank.

    With probability repeat a lookup takes the address of the one before it.
    """
    rng = random.Random(seed)
    offer = None
    while True:
        if offer is None or not repeat or rng.random() >= repeat:
            deep = rng.random() < 0.5
            offer = (deep, rng.randrange(BANKS) if deep else None)
        yield offer


def twice_stream(seed):
    for offer in lookup_stream(seed):
        yield offer
        yield offer


def deep_pair_stream(seed):
    """Deep lookups come as two on one bank, shallow ones alone, and half of all lookups are deep."""
    rng = random.Random(seed)
    while True:
        if rng.random() < 1 / 3:
            bank = rng.randrange(BANKS)
            yield (True, bank)
            yield (True, bank)
        else:
            yield (False, None)


def one_bank_stream():
    while True:
        yield (True, 0)


def single_deep_lookup():
    yield (True, 3)
    while True:
        yield None


def idle_stream():
    while True:
        yield None


def simulate(streams, credits=CREDITS, rob_slots=ROB_SLOTS, cycles=CYCLES, warmup=WARMUP, updates=True):
    """Run one unit for a number of cycles and return its figures.

    streams holds one offer generator per pipe. An offer is (deep, bank) or
    None, and it is held until the port accepts it, as on a valid/ready port.
    Credits and ROB slots are counted as the RTL's registered ready sees them.
    Each pipe's request pool has as many entries as the pipe has credits.
    """
    rob = [deque() for _ in range(PIPES)]
    entering = [deque() for _ in range(PIPES)]
    pool = [[deque() for _ in range(BANKS)] for _ in range(PIPES)]
    pool_fill = [0] * PIPES
    credits_held = [0] * PIPES
    rob_held = [0] * PIPES
    credit_release = [dict() for _ in range(PIPES)]
    rob_release = [dict() for _ in range(PIPES)]
    pending = [None] * PIPES
    accepted = [0] * PIPES
    stalls = {"credits": 0, "rob": 0}
    max_deep_latency = 0
    max_read_to_grant = 0
    max_pool_wait = 0
    max_pool = 0
    last_grants = set()
    last_counts = [[0] * BANKS for _ in range(PIPES)]

    for cycle in range(cycles):
        for pipe in range(PIPES):
            credits_held[pipe] -= credit_release[pipe].pop(cycle, 0)
            rob_held[pipe] -= rob_release[pipe].pop(cycle, 0)

        # update traffic
        write_bank = None
        write_slot = False
        if updates:
            phase = cycle % UPDATE_INTERVAL
            if phase == UPDATE_INTERVAL // 2:
                write_bank = (cycle // UPDATE_INTERVAL) % BANKS
            write_slot = phase == UPDATE_INTERVAL // 2 + SLOT_AFTER_BANK_WRITE

        # ROB retire
        for pipe in range(PIPES):
            head = rob[pipe][0] if rob[pipe] else None
            if head is not None and head.done is not None and head.done <= cycle:
                rob[pipe].popleft()
                rob_release[pipe][cycle + RETIRE_FREE] = rob_release[pipe].get(cycle + RETIRE_FREE, 0) + 1
                if head.deep:
                    max_deep_latency = max(max_deep_latency, cycle + RETIRE_SEEN - head.accepted)

        # pool write
        for pipe in range(PIPES):
            while entering[pipe] and entering[pipe][0].eligible <= cycle:
                request = entering[pipe].popleft()
                pool[pipe][request.bank].append(request)
                pool_fill[pipe] += 1
            max_pool = max(max_pool, pool_fill[pipe])

        # bank grants
        # The RTL registers each cycle's grants in the cycle before, before it knows which
        # entry a pipe takes. A pipe that a bank granted then asks that bank again only if
        # it held two or more entries for it, so a single entry left behind skips a cycle.
        held_one = {(pipe, bank) for pipe, bank in last_grants if last_counts[pipe][bank] == 1}
        last_counts = [[len(pool[pipe][bank]) for bank in range(BANKS)] for pipe in range(PIPES)]
        last_grants = set()
        granted = [[] for _ in range(PIPES)]
        for bank in range(BANKS):
            first = (cycle + bank) % PIPES
            if bank == write_bank:
                # the write costs the first pipe its turn
                for request in pool[first][bank]:
                    request.lost_turns += 1
                continue
            for offset in range(PIPES):
                pipe = (first + offset) % PIPES
                asking = [request for request in pool[pipe][bank]
                          if (pipe, bank) not in held_one or request.eligible == cycle]
                if asking:
                    granted[pipe].append(bank)
                    last_grants.add((pipe, bank))
                    break

        # each pipe takes its oldest granted entry
        for pipe in range(PIPES):
            if not granted[pipe]:
                continue
            bank = min(granted[pipe], key=lambda bank: pool[pipe][bank][0].accepted)
            request = pool[pipe][bank].popleft()
            pool_fill[pipe] -= 1
            request.done = cycle + GRANT_DONE
            release = cycle + GRANT_CREDIT
            credit_release[pipe][release] = credit_release[pipe].get(release, 0) + 1
            max_read_to_grant = max(max_read_to_grant, cycle - (request.accepted + L1_READ))

            # Rule 2 bound. The pipe holds top priority at this bank every
            # PIPES cycles, and each of those turns serves this entry or one
            # of its older ones, unless a bucket write took the turn.
            wait = cycle - request.eligible
            max_pool_wait = max(max_pool_wait, wait)
            if wait >= (credits + request.lost_turns) * PIPES:
                raise AssertionError(f"pool entry of pipe {pipe} waited {wait} cycles for bank {bank}, "
                                     f"bound {(credits + request.lost_turns) * PIPES}")

        # port
        for pipe in range(PIPES):
            if pending[pipe] is None:
                pending[pipe] = next(streams[pipe])
            rob_full = rob_held[pipe] >= rob_slots
            credits_out = credits_held[pipe] >= credits
            if pending[pipe] is None or write_slot or rob_full or credits_out:
                if pending[pipe] is not None and not write_slot and cycle >= warmup:
                    stalls["credits" if credits_out else "rob"] += 1
                continue
            deep, bank = pending[pipe]
            pending[pipe] = None
            lookup = Lookup(cycle, deep, bank)
            rob[pipe].append(lookup)
            rob_held[pipe] += 1
            credits_held[pipe] += 1
            if deep:
                entering[pipe].append(lookup)
            else:
                lookup.done = cycle + SHALLOW_DONE
                release = cycle + SHALLOW_CREDIT
                credit_release[pipe][release] = credit_release[pipe].get(release, 0) + 1
            if cycle >= warmup:
                accepted[pipe] += 1

    if max_pool > credits:
        raise AssertionError(f"request pool held {max_pool} entries, size {credits}")
    rates = [count / (cycles - warmup) for count in accepted]
    return {
        "rate": min(rates),
        "rates": rates,
        "max_deep_latency": max_deep_latency,
        "max_read_to_grant": max_read_to_grant,
        "max_pool_wait": max_pool_wait,
        "max_pool": max_pool,
        "stalls": stalls,
    }


def independent(seed):
    return [lookup_stream(seed + pipe) for pipe in range(PIPES)]


def identical(seed, repeat=0.0):
    return [lookup_stream(seed, repeat) for _ in range(PIPES)]


WORKLOADS = {
    "independent streams": independent,
    "identical streams": identical,
    "identical, repeat 1/8": lambda seed: identical(seed, 1 / 8),
    "identical, repeat 1/4": lambda seed: identical(seed, 1 / 4),
    "identical, repeat 1/2": lambda seed: identical(seed, 1 / 2),
    "identical, every lookup twice": lambda seed: [twice_stream(seed) for _ in range(PIPES)],
    "identical, deep pairs": lambda seed: [deep_pair_stream(seed) for _ in range(PIPES)],
}


def worst_over_seeds(workload, **sizes):
    results = [simulate(workload(seed), **sizes) for seed in SEEDS]
    return {
        "rate": min(result["rate"] for result in results),
        "max_deep_latency": max(result["max_deep_latency"] for result in results),
        "max_pool": max(result["max_pool"] for result in results),
        "max_read_to_grant": max(result["max_read_to_grant"] for result in results),
        "stalls": {cause: sum(result["stalls"][cause] for result in results) for cause in results[0]["stalls"]},
    }


def main():
    failed = False

    # uncontended deep latency
    alone = simulate([single_deep_lookup()] + [idle_stream() for _ in range(PIPES - 1)],
                     cycles=100, warmup=0, updates=False)
    latency = alone["max_deep_latency"]
    failed |= latency > 14
    print(f"uncontended deep latency: {latency} cycles (limit 14)")

    # planned sizes
    print()
    print(f"credits and pool entries {CREDITS}, ROB {ROB_SLOTS}, one update per 1,000 cycles, "
          f"worst of {len(SEEDS)} seeds over {CYCLES - WARMUP:,} cycles")
    print(f"{'workload':<32}{'lookup_rate':>12}{'deep latency':>14}{'pool fill':>11}{'L1 read to grant':>18}")
    hardest = None
    for name, workload in WORKLOADS.items():
        result = worst_over_seeds(workload)
        failed |= result["rate"] < TARGET
        if hardest is None or result["rate"] < hardest[1]:
            hardest = (name, result["rate"])
        print(f"{name:<32}{result['rate']:>12.4f}{result['max_deep_latency']:>14}"
              f"{result['max_pool']:>11}{result['max_read_to_grant']:>18}")

    # worst interval from L1 read to bank grant
    result = simulate([one_bank_stream() for _ in range(PIPES)], cycles=20_000)
    wait_bound = CREDITS * PIPES - 1
    print()
    print(f"all pipes deep on one bank: lookup_rate {result['rate']:.4f}, "
          f"L1 read to grant at most {result['max_read_to_grant']} cycles "
          f"(bound {POOL_ELIGIBLE - L1_READ + wait_bound}), "
          f"pool wait at most {result['max_pool_wait']} cycles (bound {wait_bound})")

    # sizing sweep
    name = hardest[0]
    print()
    print(f"sizing sweep on {name}, lookup_rate of the slowest pipe")
    print(f"{'credits':>8}" + "".join(f"{'ROB ' + str(slots):>10}" for slots in (16, 24, 32)))
    for credits in (8, 12, 16):
        rates = [worst_over_seeds(WORKLOADS[name], credits=credits, rob_slots=slots)["rate"]
                 for slots in (16, 24, 32)]
        print(f"{credits:>8}" + "".join(f"{rate:>10.4f}" for rate in rates))

    # Longer trains lie outside the covered traffic. They show where the rate
    # falls and what holds it, and do not set the exit code.
    print()
    print(f"identical streams with longer trains, credits {CREDITS}, ROB {ROB_SLOTS}, "
          f"share of all pipe cycles not ready")
    print(f"{'repeat':>8}{'lookup_rate':>13}{'no credit':>11}{'ROB full':>10}")
    pipe_cycles = len(SEEDS) * PIPES * (CYCLES - WARMUP)
    for repeat in (1 / 2, 5 / 8, 3 / 4, 4 / 5, 7 / 8):
        result = worst_over_seeds(lambda seed: identical(seed, repeat))
        no_credit = result["stalls"]["credits"] / pipe_cycles
        rob_full = result["stalls"]["rob"] / pipe_cycles
        print(f"{repeat:>8.3f}{result['rate']:>13.4f}{no_credit:>11.2%}{rob_full:>10.2%}")

    print()
    print(f"target {TARGET}: {'missed' if failed else 'met'} at the planned sizes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
