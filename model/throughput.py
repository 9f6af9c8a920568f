#!/usr/bin/env python3
# ============================================================================
# throughput.py  Gelada-RRU admission and merge cycle model
# ============================================================================
import argparse
import random
import sys
from collections import deque

# ---------------------------------------------------------------- timing
PIPE_CYCLES     = 21     # merge, root, eight levels, target
PASS_END_CYCLES = 1
RETURN_CYCLES   = 3      # two return registers and the queue write
LOOP_CYCLES     = PIPE_CYCLES + PASS_END_CYCLES + RETURN_CYCLES

INGRESS_N      = 8
RECIRC_N       = 11
REORDER_N      = 128
RESPIN_GRANTS  = 8
NUM_PIPES      = 2
UNBOUNDED      = 1 << 30


class Lookup:
    __slots__ = ("number", "passes", "done", "finish")

    def __init__(self, number, passes):
        self.number = number
        self.passes = passes
        self.done = 0
        self.finish = None


class Pipe:
    def __init__(self):
        self.queue = deque()
        self.returning = deque()
        self.streak = 0
        self.peak = 0
        self.held_rule = 0


class Machine:
    """One cycle per step.  A pass granted at the merge in cycle g reaches its pass
    end in cycle g + 21, is written into the recirculation queue at the end of
    cycle g + 24 and can be granted again from cycle g + 25.  A last pass sets its
    reorder entry in cycle g + 21, which can retire from cycle g + 22.
    """

    def __init__(self, passes, arrivals=None, ingress_depth=INGRESS_N, recirc_depth=RECIRC_N,
                 reorder=REORDER_N, respin=False, token_cycle=None, pipes=NUM_PIPES):
        self.passes = passes
        self.arrivals = arrivals
        self.ingress_depth = ingress_depth
        self.recirc_depth = recirc_depth
        self.reorder = reorder
        self.respin = respin
        self.token_cycle = token_cycle
        self.token_pending = False
        self.pipes = [Pipe() for _ in range(pipes)]
        self.ingress = deque()
        self.in_order = deque()
        self.cycle = 0
        self.created = 0
        self.backlog = 0
        self.backlog_peak = 0
        self.retired = 0
        self.ingress_peak = 0
        self.reorder_peak = 0
        self.retire_log = []

    def _grant(self, pipe, lookup, cycle):
        lookup.done += 1
        if lookup.done < lookup.passes:
            pipe.returning.append((cycle + LOOP_CYCLES - 1, lookup))
        else:
            lookup.finish = cycle + PIPE_CYCLES

    def step(self):
        cycle = self.cycle

        # offers
        free = self.reorder - len(self.in_order)
        offers = list(self.ingress)[:min(2, free)]

        # write token
        if self.token_cycle is not None and cycle == self.token_cycle:
            self.token_pending = True
        token = self.token_pending and all(len(pipe.queue) < self.recirc_depth for pipe in self.pipes)
        if token:
            self.token_pending = False

        # merges
        taken = 0
        for pipe in self.pipes:
            head = len(pipe.queue) > 0
            offer = offers[taken] if taken < len(offers) else None
            if token:
                pipe.streak = 0
                continue
            take_new = offer is not None and not head
            if self.respin and offer is not None and head and pipe.streak >= RESPIN_GRANTS:
                if len(pipe.queue) < self.recirc_depth:
                    take_new = True
                else:
                    pipe.held_rule += 1
            if take_new:
                taken += 1
                pipe.streak = 0
                self.in_order.append(offer)
                self._grant(pipe, offer, cycle)
            elif head:
                pipe.streak += 1
                self._grant(pipe, pipe.queue.popleft(), cycle)
            else:
                pipe.streak = 0

        # admission
        for _ in range(taken):
            self.ingress.popleft()

        # retirement, one a cycle, of an entry set in an earlier cycle
        if self.in_order and self.in_order[0].finish is not None and self.in_order[0].finish < cycle:
            self.in_order.popleft()
            self.retired += 1
            self.retire_log.append(cycle)

        # returning passes
        for pipe in self.pipes:
            while pipe.returning and pipe.returning[0][0] == cycle:
                pipe.queue.append(pipe.returning.popleft()[1])
            pipe.peak = max(pipe.peak, len(pipe.queue))

        # ingress, ready from the occupancy at the start of the cycle
        room = len(self.ingress) + taken < self.ingress_depth
        if self.arrivals is None:
            ready_count = 1
        else:
            ready_count = self.arrivals(cycle)
        self.backlog += ready_count
        if room and self.backlog:
            self.ingress.append(Lookup(self.created, self.passes(self.created)))
            self.created += 1
            self.backlog -= 1
        self.backlog_peak = max(self.backlog_peak, self.backlog)
        self.reorder_peak = max(self.reorder_peak, len(self.in_order))
        self.ingress_peak = max(self.ingress_peak, len(self.ingress))
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
        return self


# ------------------------------------------------------------ pass mixes
def mix(seed, shares):
    """Pass count of request n, drawn from (share, passes) pairs."""
    chooser = random.Random(seed)
    drawn = []

    def passes(number):
        while len(drawn) <= number:
            pick = chooser.random()
            for share, count in shares:
                if pick < share:
                    drawn.append(count)
                    break
                pick -= share
            else:
                drawn.append(shares[-1][1])
        return drawn[number]
    return passes


MIX_13 = ((1 / 2, 1), (1 / 2, 3))
MIX_14 = ((2 / 3, 1), (1 / 3, 4))


def paced(per, every):
    """Bresenham source of `per` requests every `every` cycles."""
    def arrivals(cycle):
        return (cycle + 1) * per // every - cycle * per // every
    return arrivals


def rate(machine, warmup, cycles):
    machine.run(warmup)
    start = machine.retired
    machine.run(cycles)
    return 1000.0 * (machine.retired - start) / cycles


def short_run(shares, seed, count, **options):
    """Cycles from the first request accepted to the last result retired."""
    machine = Machine(mix(seed, shares), **options)
    source_left = [count]

    def arrivals(cycle):
        if source_left[0]:
            source_left[0] -= 1
            return 1
        return 0
    machine.arrivals = arrivals
    while machine.retired < count:
        machine.step()
    return 1000.0 * count / (machine.retire_log[-1] + 1)


# ----------------------------------------------------- burst of finding 6
def burst(token_cycle, recirc_depth, cycles):
    machine = Machine(lambda number: 4, respin=True, recirc_depth=recirc_depth,
                      token_cycle=token_cycle)
    machine.run(cycles)
    return machine


def main():
    parser = argparse.ArgumentParser(description="Admission and merge throughput")
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--warmup", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ingress", type=int, default=INGRESS_N)
    parser.add_argument("--recirc", type=int, default=RECIRC_N)
    parser.add_argument("--sweep", action="store_true", help="also sweep the ingress depth")
    args = parser.parse_args()

    print(f"loop {LOOP_CYCLES} cycles, ingress {args.ingress}, recirculation queue {args.recirc}, "
          f"reorder {REORDER_N}, {args.cycles} cycles after {args.warmup}")
    print()

    # mixes, saturated source
    print(f"{'mix':<44}{'rule':<8}{'req/kcycle':>11}{'ingress peak':>14}{'queue peak':>12}"
          f"{'reorder peak':>14}")
    for label, shares in (("half 1-pass, half 3-pass", MIX_13),
                          ("two thirds 1-pass, one third 4-pass", MIX_14)):
        for respin in (False, True):
            machine = Machine(mix(args.seed, shares), ingress_depth=args.ingress,
                              recirc_depth=args.recirc, respin=respin)
            figure = rate(machine, args.warmup, args.cycles)
            queue_peak = max(pipe.peak for pipe in machine.pipes)
            print(f"{label:<44}{'respin' if respin else 'base':<8}{figure:>11.1f}"
                  f"{machine.ingress_peak:>14}{queue_peak:>12}{machine.reorder_peak:>14}")
    print()

    # mixes, 1,500 requests from idle
    print(f"{'1,500 requests from idle (base rule)':<52}{'req/kcycle':>11}")
    for label, shares in (("half 1-pass, half 3-pass", MIX_13),
                          ("two thirds 1-pass, one third 4-pass", MIX_14)):
        figure = short_run(shares, args.seed, 1500, ingress_depth=args.ingress,
                           recirc_depth=args.recirc)
        print(f"{label:<52}{figure:>11.1f}")
    print()

    # mixes, 0.88 a cycle offered
    print(f"{'source of 22 requests in 25 cycles (base rule)':<52}{'req/kcycle':>11}"
          f"{'ingress peak':>14}{'stalled':>9}")
    for label, shares in (("half 1-pass, half 3-pass", MIX_13),
                          ("two thirds 1-pass, one third 4-pass", MIX_14)):
        machine = Machine(mix(args.seed, shares), arrivals=paced(22, 25),
                          ingress_depth=args.ingress, recirc_depth=args.recirc)
        figure = rate(machine, args.warmup, args.cycles)
        print(f"{label:<52}{figure:>11.1f}{machine.ingress_peak:>14}{machine.backlog_peak:>9}")
    print()

    # loop full of four-pass requests and one write token
    horizon = 700
    free_peaks = [max(pipe.peak for pipe in burst(None, UNBOUNDED, horizon).pipes)]
    worst = (0, None)
    for token_cycle in range(0, 500):
        machine = burst(token_cycle, UNBOUNDED, horizon)
        peak = max(pipe.peak for pipe in machine.pipes)
        if peak > worst[0]:
            worst = (peak, token_cycle)
    held = 0
    for token_cycle in range(0, 500):
        machine = burst(token_cycle, args.recirc, horizon)
        held = max(held, sum(pipe.held_rule for pipe in machine.pipes))
    print("four-pass requests only, respin rule, unbounded queue")
    print(f"  queue peak without a token      {free_peaks[0]}")
    print(f"  queue peak with one write token {worst[0]} (token raised in cycle {worst[1]})")
    print(f"  queue of {args.recirc}: slots where the rule was held for want of room: {held}")

    if args.sweep:
        print()
        print(f"{'ingress depth':<16}{'mix 1/3':>10}{'mix 1/4':>10}")
        for depth in (2, 4, 6, 8, 12, 16, 32):
            figures = []
            for shares in (MIX_13, MIX_14):
                machine = Machine(mix(args.seed, shares), ingress_depth=depth,
                                  recirc_depth=args.recirc)
                figures.append(rate(machine, args.warmup, args.cycles))
            print(f"{depth:<16}{figures[0]:>10.1f}{figures[1]:>10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
