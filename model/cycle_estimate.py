#!/usr/bin/env python3
import argparse
from collections import deque
from dataclasses import dataclass, field

from bpa_model import BANKS, PARTITIONS, ROWS, SLOTS, Geometry, along_track, row_of, slot_column

BANK_LATENCY = 4
UPDATES = 8192


@dataclass
class Request:
    step: int
    lane: int
    bank: int
    chirp: int
    row: int
    predecessor: "Request" = None
    granted: int = None


@dataclass
class Settings:
    lanes: int = 4
    sqrt_depth: int = 10
    queue_depth: int = 8
    free_margin: int = 2
    stall_lag: int = 1
    chirps: int = 4
    chirp_gap: int = 0
    retire: bool = True
    retire_delay: int = 4
    oldest_first: bool = True
    bank_skew: int = 0
    slots: list = field(default_factory=lambda: list(range(SLOTS)))


def walker_steps(geometry, position, base, partition, settings):
    count = geometry.sample_count()
    groups = max(1, -(-count // settings.lanes))
    offsets = {j: along_track(geometry, slot_column(base, partition, j), position)
               for j in settings.slots}
    steps = []
    for g in range(groups):
        for j in settings.slots:
            rows = []
            for k in range(settings.lanes):
                index = settings.lanes * g + k
                rows.append(row_of(geometry, offsets[j], geometry.b0 + index) if index < count else None)
            steps.append((j, rows))
    return steps


def arbitrate(queues, pointers, retire_bank, cycle, lanes, oldest_first):
    granted = []
    for bank in range(BANKS):
        if bank == retire_bank:
            continue
        heads = []
        for queue in queues:
            if not queue or queue[0].bank != bank:
                continue
            predecessor = queue[0].predecessor
            if predecessor is not None and (predecessor.granted is None or predecessor.granted >= cycle):
                continue
            heads.append(queue[0])
        if not heads:
            continue

        # oldest step, then round-robin among its lanes
        oldest = min(request.step for request in heads)
        contenders = [request.lane for request in heads if request.step == oldest or not oldest_first]
        lane = min(contenders, key=lambda k: (k - pointers[bank]) % lanes)
        pointers[bank] = (lane + 1) % lanes
        request = queues[lane].popleft()
        request.granted = cycle
        granted.append(request)
    return granted


def simulate(geometry, position, base, partition, settings):
    steps = walker_steps(geometry, position, base, partition, settings)
    chirps = settings.chirps
    queues = [deque() for _ in range(settings.lanes)]
    pointers = [0] * BANKS
    pipeline = deque([None] * settings.sqrt_depth)
    levels = deque([[0] * settings.lanes] * (settings.stall_lag + 1))
    row_table = {}

    chirp = 0
    step_index = 0
    step_number = 0
    walker_ready = 0
    issued = [0] * chirps
    written = [0] * chirps
    last_write = [0] * chirps
    completion = [None] * chirps
    retire_start = [None] * chirps
    retire_end = [None] * chirps
    if settings.retire:
        retire_start[0] = settings.retire_delay
        retire_end[0] = retire_start[0] + ROWS - 1 + BANK_LATENCY
    stalls = 0
    cycle = 0

    while None in completion:
        if cycle > 200000:
            raise RuntimeError("estimate did not converge")

        # retire takes its bank ahead of scatter
        retire_bank = None
        for c in range(chirps):
            start = retire_start[c]
            if start is not None and start <= cycle < start + ROWS:
                retire_bank = (cycle - start) % BANKS

        for request in arbitrate(queues, pointers, retire_bank, cycle, settings.lanes, settings.oldest_first):
            written[request.chirp] += 1
            last_write[request.chirp] = max(last_write[request.chirp], cycle + BANK_LATENCY)

        # stall rule on registered queue levels
        advance = min(settings.queue_depth - level for level in levels[0]) >= settings.free_margin
        if advance:
            leaving = pipeline.pop()
            for request in leaving or []:
                queues[request.lane].append(request)
                assert len(queues[request.lane]) <= settings.queue_depth, "queue overflow"

            entering = None
            if chirp < chirps and walker_ready is not None and cycle >= walker_ready:
                entering = []
                slot, rows = steps[step_index]
                previous = row_table.get(slot)
                for lane, row in enumerate(rows):
                    if row is None:
                        previous = None
                        continue
                    request = Request(step_number, lane, (row + settings.bank_skew * slot) % BANKS, chirp, row)
                    if previous is not None and previous.row == row:
                        request.predecessor = previous
                    previous = request
                    entering.append(request)
                row_table[slot] = previous
                issued[chirp] += len(entering)
                step_number += 1
                step_index += 1
                if step_index == len(steps):
                    step_index = 0
                    chirp += 1
                    walker_ready = None
            pipeline.appendleft(entering)
        else:
            stalls += 1

        # next chirp waits for the previous retire's last clear
        if walker_ready is None and chirp < chirps:
            clear = retire_end[chirp - 1] if settings.retire else cycle
            if clear is not None:
                walker_ready = max(cycle, clear) + 1 + settings.chirp_gap

        # completion, then the next retire
        for c in range(chirps):
            if completion[c] is None and c < chirp and written[c] == issued[c]:
                completion[c] = max(last_write[c], cycle)
                if settings.retire and c + 1 < chirps:
                    start = max(completion[c], retire_start[c] + ROWS) + settings.retire_delay
                    retire_start[c + 1] = start
                    retire_end[c + 1] = start + ROWS - 1 + BANK_LATENCY

        levels.append([len(queue) for queue in queues])
        levels.popleft()
        cycle += 1

    intervals = [completion[c] - completion[c - 1] for c in range(1, chirps)]
    return max(intervals), completion, stalls, sum(issued) // chirps


def valid_updates(geometry, position, base):
    count = 0
    per_partition = [0] * PARTITIONS
    for partition in range(PARTITIONS):
        for j in range(SLOTS):
            offset = along_track(geometry, slot_column(base, partition, j), position)
            hits = sum(row_of(geometry, offset, b) is not None for b in geometry.bins())
            per_partition[partition] += hits
            count += hits
    return count, per_partition


GEOMETRIES = {
    "nominal": Geometry(r0=700, y0=700, pitch=0, dcol=0x100, b0=0, ns=128),
    "migration": Geometry(r0=200, y0=150, pitch=0, dcol=0x600, b0=0, ns=128),
    "pitch2": Geometry(r0=700, y0=700, pitch=1, dcol=0x100, b0=0, ns=128),
}


def main():
    parser = argparse.ArgumentParser(description="scatter cycle estimate of one partition")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--sqrt-depth", type=int, default=10)
    parser.add_argument("--queue-depth", type=int, default=8)
    parser.add_argument("--chirp-gap", type=int, default=0, help="idle walker cycles between chirps")
    parser.add_argument("--chirps", type=int, default=4)
    parser.add_argument("--round-robin", action="store_true", help="plain round-robin, no step age")
    parser.add_argument("--bank-skew", type=int, default=0, help="bank = (row + skew * slot) mod 4")
    arguments = parser.parse_args()

    base = 0
    position = 32 << 8
    limit = UPDATES / (0.8 * 4 * arguments.lanes)
    print(f"lanes {arguments.lanes}, sqrt depth {arguments.sqrt_depth}, queue depth {arguments.queue_depth}, "
          f"chirp gap {arguments.chirp_gap}, {'round-robin' if arguments.round_robin else 'oldest step first'}, "
          f"bank skew {arguments.bank_skew}, antenna at column 32.0, base 0")
    variants = (("16 slots, retiring", True, list(range(SLOTS))),
                ("15 slots, retiring", True, list(range(1, SLOTS))),
                ("16 slots, no retire", False, list(range(SLOTS))))
    nominal = None
    for name, geometry in GEOMETRIES.items():
        count, per_partition = valid_updates(geometry, position, base)
        print(f"{name}: R0 {geometry.r0} Y0 {geometry.y0} P {1 << geometry.pitch} "
              f"DCOL {geometry.dcol / 256:.2f} NS {geometry.ns}, valid updates {count} of {UPDATES} "
              f"({' '.join(map(str, per_partition))} by partition)")
        for label, retire, slots in variants:
            results = []
            for partition in range(PARTITIONS):
                settings = Settings(lanes=arguments.lanes, sqrt_depth=arguments.sqrt_depth,
                                    queue_depth=arguments.queue_depth, chirps=arguments.chirps,
                                    chirp_gap=arguments.chirp_gap, retire=retire, slots=slots,
                                    oldest_first=not arguments.round_robin, bank_skew=arguments.bank_skew)
                interval, _, stalls, _ = simulate(geometry, position, base, partition, settings)
                results.append((interval, stalls / arguments.chirps))
            longest = max(interval for interval, _ in results)
            if name == "nominal" and retire and len(slots) == SLOTS:
                nominal = longest
            detail = ", ".join(f"{interval} ({stalls:.0f} stalls)" for interval, stalls in results)
            print(f"  {label:20s} chirp_cycles {longest:5d}   by partition: {detail}")
    verdict = "met" if nominal <= limit else "missed"
    print(f"nominal chirp_cycles {nominal} against the limit {limit:.0f}: {verdict}")
    return 0 if nominal <= limit else 1


if __name__ == "__main__":
    raise SystemExit(main())
