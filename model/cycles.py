#!/usr/bin/env python3
# ==========================================================================
# cycles.py : cycle estimate of one strip in each pass
# ==========================================================================

import argparse
import math
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from wpe_fill import current_strip, luma_window                            # noqa: E402
from wpe_model import Settings, run_fit, unweighted_strip, weighted_strip  # noqa: E402
from wpe_picture import LUMA                                              # noqa: E402
from wpe_search import BlockCost                                          # noqa: E402

BUDGET = 70000
NEVER = 1 << 40


@dataclass
class Timing:
    fill_latency: int = 12
    return_buffer: int = 16
    decision: int = 10              # a read to the first read that depends on it
    reads_per_candidate: int = 8
    luma_item_latency: int = 8      # moment read to its item at the moments
    chroma_item_latency: int = 2
    chroma_read_latency: int = 2
    write_notice: int = 2           # last beat of a write to the write cycle
    current_write: int = 3          # last beat of a column to the column readable
    record_delay: int = 2
    region_write: int = 2
    strip_gap: int = 2              # every strip_done to the next strip's first request
    moment_credits: int = 4
    moment_lanes: int = 8
    fit_cycles: int = 2900
    parameter_records: int = 3


@dataclass
class Item:
    kind: str
    arrival: int
    block: object
    data_ready: int = NEVER


@dataclass
class StripCycles:
    last_record: int = 0
    end: int = 0
    luma_reads: int = 0
    search_reads: int = 0
    dropped_reads: int = 0
    wasted_reads: int = 0
    write_stalls: int = 0
    fill_idle: int = 0
    search_wait: int = 0
    credit_stalls: int = 0
    item_stalls: int = 0
    steps: int = 0
    step_gaps: int = 0
    chroma_write_stalls: int = 0
    phases: dict = field(default_factory=dict)


# --------------------------------------------------------------------------
# Candidate schedule from the reference model
# --------------------------------------------------------------------------

def block_program(block, costs):
    """Per step, each candidate's abandon read and speculative flag, and the stopping candidate."""
    search = block.search
    best = None
    steps = []
    for number, step in enumerate(search.steps):
        last = number == len(search.steps) - 1
        candidates = []
        for index, vector in enumerate(step.candidates):
            partials = costs.partials(vector)
            speculative = index >= step.evaluated
            abandon = None
            if best is not None and not speculative:
                running = 0
                for read, partial in enumerate(partials):
                    running += partial
                    if running >= best:
                        abandon = read
                        break
            if not speculative:
                cost = sum(partials)
                if best is None or cost < best:
                    best = cost
            candidates.append((abandon, speculative))
        terminated = search.terminated and last
        steps.append((candidates, step.evaluated - 1 if terminated else None))
    return steps


def pass_programs(blocks, window, current):
    programs = []
    for block in blocks:
        costs = BlockCost(window, current, block.column, block.row)
        programs.append(block_program(block, costs))
    return programs


# --------------------------------------------------------------------------
# One strip, cycle by cycle
# --------------------------------------------------------------------------

class StripSimulation:
    def __init__(self, blocks, programs, weighted, timing):
        self.blocks = blocks
        self.programs = programs
        self.weighted = weighted
        self.timing = timing
        self.t = 0
        self.stats = StripCycles()

        self.luma_write_cycles = set()
        self.chroma_write_cycles = set()
        self.luma_ready = [NEVER] * 64
        self.chroma_ready = [NEVER] * 32
        self.current_ready = [NEVER] * 60
        self.vectors_taken = 0

        self.luma_released = 0
        self.current_released = 0
        self.chroma_released = 0

        self.credits = timing.moment_credits
        self.items = []
        self.moment_queue = deque()
        self.item_cycle = -1
        self.last_item = 0
        self.column_items = [0] * 60
        self.column_search_done = [False] * 60
        self.record_times = []
        self.search_end = None
        self.moments_end = None
        self.fill_end = None

    # ---- fill ------------------------------------------------------------

    def fill_units(self):
        """Streams of the fill as [kind, units, beats a unit]."""
        streams = []
        if self.weighted:
            streams.append(("vector", 1, 15))
        streams.append(("luma", 64, 128))
        streams.append(("current", 60, 64 if self.weighted else 192))
        if not self.weighted:
            streams.append(("chroma", 32, 256))
        return streams

    def unit_need(self, kind, index):
        if kind == "vector":
            return -1
        if kind == "luma":
            return max(0, index - 4)
        if kind == "chroma":
            # Moments use chroma after the search has used the column
            return max(0, 2 * index - 4) + 0.5
        return index

    def unit_allowed(self, kind, index):
        if kind == "luma":
            return index < self.luma_released + 8
        if kind == "chroma":
            return index < self.chroma_released + 4
        if kind == "current":
            return index < self.current_released + 2
        return True

    def fill(self):
        timing = self.timing
        streams = self.fill_units()
        requested = {kind: 0 for kind, _, _ in streams}
        arrived = {kind: {} for kind, _, _ in streams}
        total = sum(units * size for _, units, size in streams)
        delivered = 0
        in_flight = deque()
        while True:
            # Returning beats
            while in_flight and in_flight[0][0] == self.t:
                _, kind, index, size = in_flight.popleft()
                delivered += 1
                done = arrived[kind].get(index, 0) + 1
                arrived[kind][index] = done
                if kind == "vector":
                    self.vectors_taken += 1
                elif kind == "luma" and done % 4 == 0:
                    write = self.t + timing.write_notice
                    self.luma_write_cycles.add(write)
                    if done == size:
                        self.luma_ready[index] = write + 1
                elif kind == "chroma":
                    write = self.t + timing.write_notice
                    self.chroma_write_cycles.add(write)
                    if done == size:
                        self.chroma_ready[index] = write + 1
                elif kind == "current" and done == size:
                    self.current_ready[index] = self.t + timing.current_write
            if delivered == total:
                self.fill_end = self.t + timing.write_notice
                return

            # One request a cycle
            choice = None
            if len(in_flight) < timing.return_buffer:
                for kind, units, size in streams:
                    index = requested[kind] // size
                    if index >= units or not self.unit_allowed(kind, index):
                        continue
                    need = self.unit_need(kind, index)
                    if choice is None or need < choice[0]:
                        choice = (need, kind, index, size)
            if choice is None:
                self.stats.fill_idle += 1
            else:
                _, kind, index, size = choice
                in_flight.append((self.t + timing.fill_latency, kind, index, size))
                requested[kind] += 1
            yield

    # ---- search datapath -------------------------------------------------

    def read_slot_free(self):
        return self.t not in self.luma_write_cycles and self.item_cycle != self.t

    def search(self):
        timing = self.timing
        ready = 0
        if self.weighted:
            while self.vectors_taken < 15:
                yield
        for block, program in zip(self.blocks, self.programs):
            column = block.column
            while self.luma_ready[column + 4] > self.t or self.current_ready[column] > self.t:
                self.stats.search_wait += 1
                yield
            ready = max(ready, self.t)

            # Candidate steps
            for candidates, terminated_at in program:
                self.stats.steps += 1
                while self.t < ready:
                    self.stats.step_gaps += 1
                    yield
                last_read = None
                stop_at = None
                for number, (abandon, speculative) in enumerate(candidates):
                    read_cycles = []
                    for read in range(timing.reads_per_candidate):
                        while not self.read_slot_free():
                            if self.item_cycle == self.t:
                                self.stats.item_stalls += 1
                            else:
                                self.stats.write_stalls += 1
                            yield
                        if stop_at is not None and self.t >= stop_at:
                            break
                        if abandon is not None and read > abandon \
                                and self.t >= read_cycles[abandon] + timing.decision:
                            self.stats.dropped_reads += timing.reads_per_candidate - read
                            break
                        self.stats.luma_reads += 1
                        self.stats.search_reads += 1
                        if speculative:
                            self.stats.wasted_reads += 1
                        read_cycles.append(self.t)
                        last_read = self.t
                        yield
                    if stop_at is not None and self.t >= stop_at:
                        break
                    if terminated_at == number:
                        stop_at = last_read + timing.decision
                if terminated_at is not None:
                    ready = stop_at
                    break
                if last_read is not None:
                    ready = last_read + timing.decision
            while self.t < ready:
                self.stats.step_gaps += 1
                yield
            self.record_times.append(self.t + timing.record_delay)

            # Moment items
            if not self.weighted:
                for kind in ("luma", "chroma"):
                    for _ in range(8):
                        self.moment_queue.append((kind, block, self.t))
            self.column_search_done[column] = block.row == 3
            ready = max(ready, self.t)
        self.search_end = self.t

    def item_sender(self):
        """Moment items take the read slot ahead of search reads while a credit is free."""
        timing = self.timing
        while True:
            if self.moment_queue and self.credits > 0:
                kind, block, eligible = self.moment_queue[0]
                writing = self.t in self.luma_write_cycles
                if eligible <= self.t and not (kind == "luma" and writing):
                    self.moment_queue.popleft()
                    self.credits -= 1
                    if not writing:
                        self.item_cycle = self.t
                    if kind == "luma":
                        self.stats.luma_reads += 1
                        latency = timing.luma_item_latency
                    else:
                        latency = timing.chroma_item_latency
                    self.items.append(Item(kind, self.t + latency, block))
                    self.column_items[block.column] += 1
                    self.last_item = self.t
            elif self.moment_queue:
                self.stats.credit_stalls += 1
            yield

    def releases(self):
        while self.luma_released < 60:
            column = self.luma_released
            items_sent = self.weighted or self.column_items[column] == 64
            if self.column_search_done[column] and items_sent:
                self.luma_released += 1
                self.current_released += 1
            else:
                break

    # ---- moments ---------------------------------------------------------

    def moments(self):
        timing = self.timing
        busy = math.ceil(32 / timing.moment_lanes)
        returns = deque()
        head = 0
        free = 0
        reader = self.chroma_reader()
        while head < 240 * 16 or returns:
            next(reader)
            if head < len(self.items) and free <= self.t:
                item = self.items[head]
                ready = item.arrival if item.kind == "luma" else item.data_ready
                if ready <= self.t:
                    head += 1
                    free = self.t + busy
                    returns.append(free)
            while returns and returns[0] <= self.t:
                returns.popleft()
                self.credits += 1
            yield
        self.moments_end = free + timing.region_write

    def chroma_reader(self):
        timing = self.timing
        position = 0
        column_chroma = [0] * 60
        while True:
            while position < len(self.items) and self.items[position].kind == "luma":
                position += 1
            if position < len(self.items):
                item = self.items[position]
                left = 8 * item.block.column + (item.block.vector[0] >> 1)
                groups = (left // 16 + 1, (left + 7) // 16 + 1)
                if item.arrival <= self.t and all(self.chroma_ready[g] <= self.t for g in groups):
                    reads = 0
                    while reads < 2:
                        if self.t not in self.chroma_write_cycles:
                            reads += 1
                            last = self.t
                        else:
                            self.stats.chroma_write_stalls += 1
                        yield
                    item.data_ready = last + timing.chroma_read_latency
                    column = item.block.column
                    column_chroma[column] += 1
                    if column_chroma[column] == 32:
                        self.chroma_released = max(self.chroma_released, (column + 1) // 2)
                    position += 1
                    continue
            yield

    # ---- run -------------------------------------------------------------

    def run(self):
        fill, search = self.fill(), self.search()
        processes = [fill, self.item_sender(), search]
        finite = {id(fill), id(search)}
        if not self.weighted:
            moments = self.moments()
            processes.append(moments)
            finite.add(id(moments))
        while finite:
            for process in list(processes):
                try:
                    next(process)
                except StopIteration:
                    processes.remove(process)
                    finite.discard(id(process))
            self.releases()
            self.t += 1
            if self.t > 400000:
                raise RuntimeError("strip simulation does not finish")

        if not self.weighted:
            self.search_end = max(self.search_end, self.last_item + 1)
        ends = [self.fill_end, self.search_end]
        if not self.weighted:
            ends.append(self.moments_end)
        stats = self.stats
        stats.end = max(ends) + 1
        stats.last_record = self.record_times[-1]
        stats.phases = {"fill": self.fill_end, "search": self.search_end}
        if not self.weighted:
            stats.phases["moments"] = self.moments_end
        return stats


# --------------------------------------------------------------------------
# Workload figures
# --------------------------------------------------------------------------

def pass_traces(picture, quadrant, reference):
    """Reference-model results of strips 0 and 1 in both passes, with their windows."""
    settings = Settings()
    current = [current_strip(picture, quadrant, strip, LUMA) for strip in (0, 1)]

    first = unweighted_strip(picture, quadrant, reference, 0, None, settings, keep_trace=True)
    second = unweighted_strip(picture, quadrant, reference, 1, first.bottom_row(), settings,
                              keep_trace=True)
    unweighted = []
    for strip, result in zip((0, 1), (first, second)):
        window = luma_window(picture, quadrant, reference, strip)
        unweighted.append((result, pass_programs(result.blocks, window, current[strip])))

    store = dict(first.regions)
    store.update(second.regions)
    fits = run_fit(store, settings)
    parameters = (fits[0].weight, fits[0].offset, settings.luma_denom)

    weighted = []
    for strip, result in zip((0, 1), (first, second)):
        refined = weighted_strip(picture, quadrant, reference, strip, result.vectors(), parameters,
                                 settings, keep_trace=True)
        window = luma_window(picture, quadrant, reference, strip, weights=parameters)
        weighted.append((refined, pass_programs(refined.blocks, window, current[strip])))
    return unweighted, weighted, parameters


def second_strip(traces, weighted, timing):
    """Cycles from the first strip's last vector record to the second's."""
    runs = [StripSimulation(result.blocks, programs, weighted, timing).run()
            for result, programs in traces]
    first, second = runs
    figure = (first.end - first.last_record) + timing.strip_gap + second.last_record
    return figure, second


def workload_figures(timing, traces):
    unweighted, weighted, _ = traces
    unweighted_cycles, unweighted_strip_stats = second_strip(unweighted, False, timing)
    weighted_cycles, weighted_strip_stats = second_strip(weighted, True, timing)
    fit = (unweighted_strip_stats.end - unweighted_strip_stats.last_record) + timing.strip_gap \
        + timing.fit_cycles + timing.parameter_records
    return {
        "unweighted": (unweighted_cycles, unweighted_strip_stats),
        "fit": (fit, None),
        "weighted": (weighted_cycles, weighted_strip_stats),
        "total": (unweighted_cycles + fit + weighted_cycles, None),
    }


def report(figures, lanes, out):
    print(f"MOMENT_LANES {lanes}", file=out)
    print(f"  {'phase':<11}{'cycles':>7}{'search':>8}{'moment':>8}{'steps':>7}{'gaps':>7}"
          f"{'writes':>8}{'items':>7}{'waits':>7}{'wasted':>8}{'dropped':>8}", file=out)
    for name in ("unweighted", "fit", "weighted"):
        cycles, stats = figures[name]
        if stats is None:
            print(f"  {name:<11}{cycles:>7}", file=out)
            continue
        print(f"  {name:<11}{cycles:>7}{stats.search_reads:>8}"
              f"{stats.luma_reads - stats.search_reads:>8}{stats.steps:>7}{stats.step_gaps:>7}"
              f"{stats.write_stalls:>8}{stats.item_stalls:>7}{stats.search_wait:>7}"
              f"{stats.wasted_reads:>8}{stats.dropped_reads:>8}", file=out)
    print(f"  {'total':<11}{figures['total'][0]:>7}", file=out)


def diagnose(figures, out):
    for name in ("unweighted", "weighted"):
        cycles, stats = figures[name]
        busy = stats.search_reads + stats.step_gaps + stats.write_stalls + stats.item_stalls
        print(f"  {name}: {cycles} cycles, {stats.search_reads} search reads, {stats.step_gaps} "
              f"dependent-step gaps, {stats.write_stalls} window writes, {stats.item_stalls} "
              f"moment items, {stats.search_wait} waiting for the fill "
              f"({100 * busy // max(cycles, 1)}% of the pass is the search datapath)", file=out)


def main():
    parser = argparse.ArgumentParser(description="cycle estimate of a workload strip")
    parser.add_argument("--picture", default="workload")
    parser.add_argument("--quadrant", type=int, default=0)
    parser.add_argument("--reference", type=int, default=0)
    parser.add_argument("--lanes", type=int, nargs="*", default=[8, 16, 32])
    parser.add_argument("--budget", type=int, default=BUDGET)
    arguments = parser.parse_args()

    traces = pass_traces(arguments.picture, arguments.quadrant, arguments.reference)
    weight, offset, denom = traces[2]
    print(f"picture {arguments.picture}, quadrant {arguments.quadrant}, reference "
          f"{arguments.reference}, luma weight {weight}/{1 << denom} offset {offset}")
    failed = False
    for lanes in arguments.lanes:
        figures = workload_figures(Timing(moment_lanes=lanes), traces)
        report(figures, lanes, sys.stdout)
        total = figures["total"][0]
        print(f"MODEL strip_cycles {total}")
        if total > arguments.budget:
            failed = True
            print(f"  over the budget of {arguments.budget}", file=sys.stdout)
            diagnose(figures, sys.stdout)
    if not failed:
        print(f"every total is at or below {arguments.budget}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
