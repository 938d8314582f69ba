"""Cycle model of the hash encoder's crossbar, and of a whole core on the workload case."""

import argparse
import os
import sys
from collections import deque

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rme_model as rm  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORKLOAD = os.path.join(REPO, "tests", "cases", "workload")

REQUESTS = 16
QUEUE_SAMPLES = 2

# core timing
RETURN_CYCLES = 3
SUM_CYCLES = 2
ENCODER_SAMPLES = 4
MLP_LATENCY = 40
STOP_CYCLES = 3
RETIRE_CYCLES = 3
SWITCH_CYCLES = 2
EMPTY_STEPS = 16
SLOTS = 64
DISPATCH_INTERVAL = 2
DISPATCH_CYCLES = 12


class Crossbar:
    """Four request ports over eight banks.

    Port p queues the 16 corner requests of levels 2p and 2p+1 of each sample and offers
    its ``window`` oldest ones.  With the ``age`` arbiter the offered requests are taken
    oldest first, then lower port, then queue order, and each is granted when neither its
    bank nor its port has a grant yet in the cycle.  With the ``port`` arbiter the ports
    are taken in the order of their oldest request (then lower port), and each takes the
    first request of its window whose bank is still free, a four-stage chain that is
    easier to build in one cycle.  The ``bank`` arbiter is the naive one-pass form: each
    bank grants its oldest offered request, and a port that wins several banks issues its
    oldest grant while the other banks stay idle.
    """

    def __init__(self, window, arbiter="age"):
        self.window = window
        self.arbiter = arbiter
        self.queues = [[] for _ in range(rm.PORTS)]
        self.issued = 0

    def room(self):
        return all(len(q) + REQUESTS <= QUEUE_SAMPLES * REQUESTS for q in self.queues)

    def push(self, age, banks):
        """banks: (4, 16) bank of every request, by port."""
        for port in range(rm.PORTS):
            queue = self.queues[port]
            for bank in banks[port]:
                queue.append((age, int(bank)))

    def cycle(self):
        """Grant one cycle; returns the ages of the requests issued."""
        offered = []
        for port, queue in enumerate(self.queues):
            for position in range(min(self.window, len(queue))):
                age, bank = queue[position]
                offered.append((age, port, position, bank))
        if not offered:
            return []
        offered.sort()

        grants = {}
        if self.arbiter == "age":
            banks_used = set()
            for age, port, position, bank in offered:
                if port not in grants and bank not in banks_used:
                    grants[port] = position
                    banks_used.add(bank)
        elif self.arbiter == "bank":
            winners = {}
            for age, port, position, bank in offered:
                if bank not in winners:
                    winners[bank] = (age, port, position)
            for age, port, position in sorted(winners.values()):
                if port not in grants:
                    grants[port] = position
        else:
            banks_used = set()
            heads = sorted((queue[0][0], port) for port, queue in enumerate(self.queues) if queue)
            for _, port in heads:
                queue = self.queues[port]
                for position in range(min(self.window, len(queue))):
                    bank = queue[position][1]
                    if bank not in banks_used:
                        grants[port] = position
                        banks_used.add(bank)
                        break

        ages = []
        for port, position in grants.items():
            ages.append(self.queues[port].pop(position)[0])
        self.issued += len(ages)
        return ages


def port_banks(positions):
    return rm.corner_banks(positions).reshape(-1, rm.PORTS, REQUESTS)


def crossbar_rate(sample_banks, window, arbiter, sample_cycles=16, warmup=200):
    """Offer sample n from cycle n * sample_cycles; returns (port busy, sample rate) in percent,
    measured from the finish of the first ``warmup`` samples to the last."""
    crossbar = Crossbar(window, arbiter)
    outstanding = {}
    finished = 0
    cycle = 0
    next_sample = 0
    total = len(sample_banks)
    mark = None
    while finished < total:
        if next_sample < total and next_sample * sample_cycles <= cycle and crossbar.room():
            crossbar.push(next_sample, sample_banks[next_sample])
            outstanding[next_sample] = rm.PORTS * REQUESTS
            next_sample += 1
        for age in crossbar.cycle():
            outstanding[age] -= 1
            if outstanding[age] == 0:
                del outstanding[age]
                finished += 1
                if finished == warmup:
                    mark = (cycle, crossbar.issued)
        cycle += 1
    cycles = cycle - 1 - mark[0]
    busy = (crossbar.issued - mark[1]) / (rm.PORTS * cycles)
    rate = (total - warmup) * sample_cycles / cycles
    return 100 * busy, 100 * rate


# whole core

class RayPlan:
    """What one ray will do: its march visits, the bank requests of its samples, and the
    sample at which the compositor retires it."""

    def __init__(self, visits, steps, banks, composited, retired):
        self.visits = visits
        self.steps = steps
        self.banks = banks
        self.composited = composited
        self.retired = retired


def plan_rays(case, model=0):
    plans = []
    results = case.field.render(case.rays, case.shift, model)
    for ray, result in zip(case.rays, results):
        samples, visits, steps = rm.march_trace(ray.pos, ray.direction, case.shift, case.field.grid)
        banks = port_banks(samples) if samples else np.zeros((0, rm.PORTS, REQUESTS), dtype=int)
        plans.append(RayPlan(visits, steps, banks, result.composited,
                             result.transmittance < rm.T_RETIRE))
    return plans


class Slot:
    def __init__(self, plan):
        self.plan = plan
        self.visit = 0
        self.next_sample = 0
        self.stop = False
        self.marker_sent = False
        self.dropping = False


class Core:
    def __init__(self, window, arbiter, sample_cycles):
        self.sample_cycles = sample_cycles
        self.crossbar = Crossbar(window, arbiter)
        self.slots = [None] * SLOTS
        self.arrivals = deque()
        self.ready_order = deque()
        self.current = None
        self.switch_wait = 0
        self.empty_steps = 0
        self.stops = deque()
        self.retires = deque()

        self.encoder = deque()
        self.outstanding = {}
        self.encoder_samples = 0
        self.age = 0
        self.mlp_free = 0
        self.mlp_out = deque()
        self.last_out = 0

        self.composited = 0
        self.dropped = 0
        self.pixels = 0

    def free_slot(self):
        for index, slot in enumerate(self.slots):
            if slot is None:
                return index
        return None

    def reserve(self, now, plan):
        index = self.free_slot()
        self.slots[index] = "reserved"
        self.arrivals.append((now + DISPATCH_CYCLES, index, plan))

    # stepper

    def pick(self):
        while self.ready_order:
            index = self.ready_order.popleft()
            slot = self.slots[index]
            if isinstance(slot, Slot) and not slot.marker_sent:
                self.current = index
                self.switch_wait = SWITCH_CYCLES
                self.empty_steps = 0
                return
        self.current = None

    def leave(self, requeue):
        if requeue:
            self.ready_order.append(self.current)
        self.pick()

    def stepper(self, now):
        while self.arrivals and self.arrivals[0][0] <= now:
            _, index, plan = self.arrivals.popleft()
            self.slots[index] = Slot(plan)
            self.ready_order.append(index)
        while self.stops and self.stops[0][0] <= now:
            index = self.stops.popleft()[1]
            if isinstance(self.slots[index], Slot):
                self.slots[index].stop = True
        while self.retires and self.retires[0][0] <= now:
            index = self.retires.popleft()[1]
            self.slots[index] = None
            self.pixels += 1

        if self.current is None:
            self.pick()
        if self.current is None:
            return
        if self.switch_wait:
            self.switch_wait -= 1
            return

        slot = self.slots[self.current]
        plan = slot.plan
        if slot.stop or slot.visit >= plan.steps:
            self.encoder.append(("marker", self.current, None))
            slot.marker_sent = True
            self.leave(False)
            return
        taking = slot.next_sample < len(plan.visits) and plan.visits[slot.next_sample] == slot.visit
        if taking:
            if self.encoder_samples >= ENCODER_SAMPLES or not self.crossbar.room():
                return
            banks = plan.banks[slot.next_sample]
            self.crossbar.push(self.age, banks)
            self.outstanding[self.age] = rm.PORTS * REQUESTS
            self.encoder.append(["sample", self.current, slot.next_sample, self.age, None])
            self.encoder_samples += 1
            self.age += 1
            slot.next_sample += 1
            slot.visit += 1
            self.leave(True)
            return
        slot.visit += 1
        self.empty_steps += 1
        if self.empty_steps >= EMPTY_STEPS and slot.visit < plan.steps:
            self.leave(True)

    # encoder, MLP and compositor

    def pipeline(self, now):
        for age in self.crossbar.cycle():
            self.outstanding[age] -= 1
            if self.outstanding[age] == 0:
                del self.outstanding[age]
                for item in self.encoder:
                    if item[0] == "sample" and item[3] == age:
                        item[4] = now + RETURN_CYCLES + SUM_CYCLES
                        break

        if self.encoder:
            head = self.encoder[0]
            if head[0] == "marker":
                self.encoder.popleft()
                self.last_out = max(self.last_out + 1, now + 1)
                self.mlp_out.append((self.last_out, head))
            elif head[4] is not None and head[4] <= now and self.mlp_free <= now:
                self.encoder.popleft()
                self.encoder_samples -= 1
                self.mlp_free = now + self.sample_cycles
                self.last_out = max(self.last_out + 1, now + MLP_LATENCY)
                self.mlp_out.append((self.last_out, head))

        while self.mlp_out and self.mlp_out[0][0] <= now:
            item = self.mlp_out.popleft()[1]
            index = item[1]
            slot = self.slots[index]
            if item[0] == "marker":
                self.retires.append((now + RETIRE_CYCLES, index))
                continue
            if slot.dropping:
                self.dropped += 1
                continue
            self.composited += 1
            if slot.plan.retired and item[2] + 1 == slot.plan.composited:
                slot.dropping = True
                self.stops.append((now + STOP_CYCLES, index))

    def in_use(self):
        return sum(slot is not None for slot in self.slots)


def core_rate(plans, window=4, arbiter="age", lanes=48, cores=rm.PORTS):
    """Run the workload through four cores fed by round-robin dispatch; returns the worst
    core's composited samples per cycle times 768/L, in percent, and the totals."""
    sample_cycles = 768 // lanes
    machines = [Core(window, arbiter, sample_cycles) for _ in range(cores)]
    queue = deque(plans)
    total = len(plans)
    window_start = window_end = None
    start_counts = None
    turn = 0
    now = 0
    next_dispatch = 0
    while queue or any(m.in_use() for m in machines):
        if queue and now >= next_dispatch:
            for attempt in range(cores):
                core = machines[(turn + attempt) % cores]
                if core.free_slot() is not None:
                    core.reserve(now, queue.popleft())
                    turn = (turn + attempt + 1) % cores
                    next_dispatch = now + DISPATCH_INTERVAL
                    break
            dispatched = total - len(queue)
            if window_start is None and dispatched >= total // 4:
                window_start = now
                start_counts = [m.composited for m in machines]
            if window_end is None and not queue:
                window_end = now
                end_counts = [m.composited for m in machines]
        for core in machines:
            core.stepper(now)
            core.pipeline(now)
        now += 1

    assert sum(m.composited for m in machines) == sum(p.composited for p in plans)
    cycles = window_end - window_start
    rates = [100 * (end - start) * sample_cycles / cycles
             for start, end in zip(start_counts, end_counts)]
    return min(rates), rates, sum(m.composited for m in machines), sum(m.dropped for m in machines), now


def main():
    parser = argparse.ArgumentParser(description="Crossbar and core throughput model.")
    parser.add_argument("--samples", type=int, default=6000, help="samples per crossbar run")
    parser.add_argument("--lanes", type=int, default=48)
    parser.add_argument("--core-windows", type=int, nargs="+", default=[4],
                        help="encoder windows for the core model")
    args = parser.parse_args()

    rng = np.random.default_rng(7)
    random_banks = rng.integers(0, rm.BANKS, size=(args.samples, rm.PORTS, REQUESTS))

    case = rm.load_case(WORKLOAD)
    plans = plan_rays(case)
    streams = [deque(range(len(p.visits))) for p in plans]
    ordered = []
    for group in range(0, len(plans), SLOTS):
        members = list(range(group, min(group + SLOTS, len(plans))))
        while any(streams[i] for i in members):
            for i in members:
                if streams[i]:
                    ordered.append(plans[i].banks[streams[i].popleft()])
    workload_banks = np.array(ordered[:args.samples])

    print("crossbar, 4 ports x 8 banks, queue of 2 samples a port, one sample offered per 16 cycles")
    print(f"{'hashes':10} {'arbiter':8} {'W':>2} {'busy %':>7} {'rate %':>7}")
    for name, banks in (("random", random_banks), ("workload", workload_banks)):
        for arbiter in ("age", "port", "bank"):
            for window in (1, 2, 4):
                busy, rate = crossbar_rate(banks, window, arbiter)
                print(f"{name:10} {arbiter:8} {window:2d} {busy:7.1f} {rate:7.1f}")

    worst = {}
    for window in args.core_windows:
        best, rates, composited, dropped, cycles = core_rate(plans, window, lanes=args.lanes)
        worst[window] = best
        print(f"core model, L = {args.lanes}, W = {window}: {len(plans)} rays, {composited} composited, "
              f"{dropped} dropped, {cycles} cycles, per-core rate "
              + " ".join(f"{r:.1f}" for r in rates))
    window = 4 if 4 in worst else args.core_windows[-1]
    print(f"modelled sample_rate_pct {worst[window]:.1f}")


if __name__ == "__main__":
    main()
