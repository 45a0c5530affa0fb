#!/usr/bin/env python3
"""Queue model of one slice's bank scheduling"""
import argparse
import collections
import random

# Loop timing of the RTL
RTL_TIMING = {
    "return_latency": 3,        # pick register, SRAM read, lookup register
    "free_delay": 2,            # head row register, then the unpacker's registered slot count
    "head_delay": 2,            # head search registered twice before it sets the diagonal
    "hold_granted": True,       # a granted entry stays masked in its window for one more cycle
    "registered_full": True,    # index queue full flags are registered
    "write_gap": 1,             # the book FIFO pops in the cycle after a write
    "paired_slots": True,       # at one lane a code word's two slots are admitted together
    "rotate_from_last": True,   # with no head lookup found the diagonal steps on from its last value
}

# Earlier zero-latency timing: a pick is seen by the next cycle's retire, which frees its slot at once
IDEAL_TIMING = {
    "return_latency": 1,
    "free_delay": 0,
    "head_delay": 0,
    "hold_granted": False,
    "registered_full": False,
    "write_gap": 0,
    "paired_slots": False,
    "rotate_from_last": False,
}


def simulate(policy, gather_depth, book_load, cycles, seed, lanes=2, timing=RTL_TIMING,
             lookahead=8, bank_depth=16, index_depth=4, words=None, priority=7):
    rng = random.Random(seed)
    dests = lanes * 4
    index_queues = [[] for _ in range(dests)]
    bank_queues = [[] for _ in range(8)]
    held = [None] * 8
    arrivals = collections.defaultdict(list)
    filled = collections.Counter()
    issued = 0
    loaded = 0
    freed = 0
    free_cycles = collections.deque()
    word_slots = 2 if lanes == 1 and timing["paired_slots"] else 1
    phase = 0
    searches = collections.deque([None] * timing["head_delay"])
    book_queue = []
    book_wait = 0
    next_write = 0
    writes_done = 0
    window_start = cycles // 5
    loaded_at_start = 0
    writes_at_start = 0

    for cycle in range(cycles):
        if cycle == window_start:
            loaded_at_start = loaded
            writes_at_start = writes_done

        # deliver vectors picked return_latency cycles ago
        for lane, group in arrivals.pop(cycle, ()):
            filled[lane, group] += 1

        # each bank's window; an entry granted last cycle is masked but still takes a position
        windows = [[entry for entry in bank_queues[bank][:lookahead] if entry != held[bank]]
                   for bank in range(8)]

        # find the head group's first waiting lookup, and take the one found head_delay cycles ago
        found = None
        for dest in range(dests):
            banks = [bank for bank in range(8) if (dest, loaded) in windows[bank]]
            if banks:
                found = (banks[0] + dest) % 8
                break
        searches.append(found)
        head_diagonal = searches.popleft()

        # load the head group into the row register when all its vectors are in
        if all(filled[lane, loaded] == 4 for lane in range(lanes)):
            for lane in range(lanes):
                del filled[lane, loaded]
            loaded += 1
            free_cycles.append(cycle + timing["free_delay"])
            if words is not None and loaded == len(words):
                return cycle
        while free_cycles and free_cycles[0] <= cycle:
            free_cycles.popleft()
            freed += 1

        # a waiting codebook write takes its bank when the bank has no request or after two cycles
        if book_load and len(book_queue) < 8:
            book_queue.append(rng.randrange(8))
        write_bank = None
        if book_queue and cycle >= next_write:
            if not windows[book_queue[0]] or book_wait >= 2:
                write_bank = book_queue.pop(0)
                book_wait = 0
                writes_done += 1
                next_write = cycle + 1 + timing["write_gap"]
            else:
                book_wait += 1

        # oldest entry per bank and destination
        oldest = {}
        for bank in range(8):
            for entry in windows[bank]:
                oldest.setdefault((bank, entry[0]), entry)

        # allocate banks to lookup registers
        picks = []
        if policy.startswith("wavefront"):
            if policy == "wavefront_head" and head_diagonal is not None:
                priority = head_diagonal
            elif timing["rotate_from_last"]:
                priority = (priority + 1) % 8
            else:
                priority = cycle % 8
            bank_free = [bank != write_bank for bank in range(8)]
            dest_free = [True] * dests
            for diagonal in range(8):
                for bank in range(8):
                    dest = (priority + diagonal - bank) % 8
                    if dest < dests and (bank, dest) in oldest and bank_free[bank] and dest_free[dest]:
                        bank_free[bank] = False
                        dest_free[dest] = False
                        picks.append((bank, oldest[(bank, dest)]))
        else:
            used = set()
            for bank in range(8):
                if bank == write_bank:
                    continue
                for entry in windows[bank]:
                    if entry[0] not in used:
                        used.add(entry[0])
                        picks.append((bank, entry))
                        break

        for bank, (dest, group) in picks:
            arrivals[cycle + timing["return_latency"]].append((dest // 4, group))

        # remove last cycle's grants and hold this cycle's for one more cycle
        for bank in range(8):
            if held[bank] is not None:
                bank_queues[bank].remove(held[bank])
                held[bank] = None
        for bank, entry in picks:
            if timing["hold_granted"]:
                held[bank] = entry
            else:
                bank_queues[bank].remove(entry)

        # move index queue heads into bank queues, at most two per bank per cycle
        full = [len(queue) >= index_depth for queue in index_queues]
        written = [0] * 8
        for dest in range(dests):
            if index_queues[dest]:
                group, bank = index_queues[dest][0]
                if written[bank] < 2 and len(bank_queues[bank]) < bank_depth:
                    bank_queues[bank].append((dest, group))
                    written[bank] += 1
                    index_queues[dest].pop(0)
        if not timing["registered_full"]:
            full = [len(queue) >= index_depth for queue in index_queues]

        # issue a row slot, checking the slots of a whole code word at its first
        slots_needed = word_slots if phase == 0 else 0
        if words is not None and issued == len(words):
            continue
        if not any(full) and issued - freed + slots_needed <= gather_depth:
            for dest in range(dests):
                bank = rng.randrange(8) if words is None else words[issued][dest]
                index_queues[dest].append((issued, bank))
            issued += 1
            phase = (phase + 1) % word_slots

    span = cycles - window_start
    weights_per_cycle = (loaded - loaded_at_start) / span * lanes * 8 * 4
    writes_per_cycle = (writes_done - writes_at_start) / span
    return weights_per_cycle, writes_per_cycle


# Conflict streams of the bench's service_order run: the bank of each lookup register of one slice (lane 0
# codebooks 0 to 3, then lane 1) in each code word. Every slice gets the same stream.
SERVICE_ORDER_STREAMS = (
    "74737167 77377157 77337566 74737156",
    "17777311 77777604 76407203 72773777",
    "76776767 77667767 66666767",
    "56556666 66665555 56665555 56656565",
    "75777575 77575575 57575557",
    "67756556 64565466 54544575",
)

# Two conflict-free words lead each stream. Their lookups are all served in their first cycle, whatever the
# priority diagonal, and the head search then sets the diagonal before the stream's first conflict.
LEAD_IN = "01234567 01234567"


def stream_delay(stream, priority):
    """Cycles from the last word's issue to the retire of its row slot, at two lanes from an idle slice"""
    words = [[int(bank) for bank in word] for word in stream.split()]
    last_retire = simulate("wavefront_head", 20, False, 4000, 1, lanes=2, words=words, priority=priority)
    return last_retire - (len(words) - 1)


def print_streams():
    conflict_free = stream_delay(LEAD_IN, 7)
    print("Service order streams, two lanes, 20 groups, RTL loop timing, from each starting priority diagonal")
    print("stream  extra cycles over a conflict-free tile (diagonals 0 to 7)")
    for number, stream in enumerate(SERVICE_ORDER_STREAMS):
        extra = [stream_delay(LEAD_IN + " " + stream, priority) - conflict_free for priority in range(8)]
        print(f"{number:>6}  {' '.join(f'{cycles:>2}' for cycles in extra)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ideal", action="store_true")
    parser.add_argument("--streams", action="store_true", help="extra latency of the bench's service order streams")
    args = parser.parse_args()
    if args.streams:
        print_streams()
        return
    timing = IDEAL_TIMING if args.ideal else RTL_TIMING
    name = "ideal" if args.ideal else "RTL"
    print(f"{name} loop timing, seed {args.seed}, {args.cycles} cycles, one slice scaled to the block")
    print("lanes  policy          gather  book load  weights/cycle  writes/cycle")
    cases = (("greedy", 16), ("wavefront", 16), ("wavefront", 24),
             ("wavefront_head", 16), ("wavefront_head", 20), ("wavefront_head", 24))
    for lanes in (1, 2):
        for policy, gather_depth in cases:
            for book_load in (False, True):
                weights, writes = simulate(policy, gather_depth, book_load, args.cycles, args.seed, lanes, timing)
                print(f"{lanes:>5}  {policy:<15} {gather_depth:>6}  {str(book_load):>9}  {weights:13.1f}  {writes:12.3f}")
    print("Not modelled: tile buffers (claimed by the unpacker at one lane, held at the gather at two), "
          "the other slices and the code port.")


if __name__ == "__main__":
    main()
