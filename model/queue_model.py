#!/usr/bin/env python3
"""Queue model of one slice's bank scheduling"""
import argparse
import random


def simulate(policy, gather_depth, book_load, cycles, seed,
             lookahead=8, bank_depth=16, index_depth=4, lanes=2):
    rng = random.Random(seed)
    dests = lanes * 4
    index_queues = [[] for _ in range(dests)]
    bank_queues = [[] for _ in range(8)]
    returned = [dict() for _ in range(lanes)]
    next_tag = 0
    retire_tag = 0
    rows_retired = 0
    book_queue = []
    book_wait = 0
    writes_done = 0
    window_start = cycles // 5
    head_diagonal = None
    rows_at_start = 0
    writes_at_start = 0

    for cycle in range(cycles):
        if cycle == window_start:
            rows_at_start = rows_retired
            writes_at_start = writes_done

        # retire the oldest row slot when every lane has all four vectors
        if all(returned[lane].get(retire_tag) == 4 for lane in range(lanes)):
            for lane in range(lanes):
                del returned[lane][retire_tag]
            retire_tag += 1
            rows_retired += 1

        # a waiting codebook write takes its bank when the queue is empty or after two cycles
        if book_load and len(book_queue) < 8:
            book_queue.append(rng.randrange(8))
        write_bank = None
        if book_queue:
            if not bank_queues[book_queue[0]] or book_wait >= 2:
                write_bank = book_queue.pop(0)
                book_wait = 0
                writes_done += 1
            else:
                book_wait += 1

        # request matrix over each bank's first entries: oldest entry per destination
        oldest = {}
        for bank in range(8):
            for position, entry in enumerate(bank_queues[bank][:lookahead]):
                oldest.setdefault((bank, entry[0]), position)

        picks = []
        if policy.startswith("wavefront"):
            bank_free = [bank != write_bank for bank in range(8)]
            dest_free = [True] * dests
            priority = cycle % 8
            if policy == "wavefront_head" and head_diagonal is not None:
                priority = head_diagonal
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
                for position, entry in enumerate(bank_queues[bank][:lookahead]):
                    if entry[0] not in used:
                        used.add(entry[0])
                        picks.append((bank, position))
                        break

        for bank, position in picks:
            dest, tag = bank_queues[bank].pop(position)
            lane = dest // 4
            returned[lane][tag] = returned[lane].get(tag, 0) + 1

        # move index queue heads into bank queues, at most two per bank per cycle
        written = [0] * 8
        for dest in range(dests):
            if index_queues[dest]:
                tag, bank = index_queues[dest][0]
                if written[bank] < 2 and len(bank_queues[bank]) < bank_depth:
                    bank_queues[bank].append((dest, tag))
                    written[bank] += 1
                    index_queues[dest].pop(0)

        # register the diagonal of the oldest row's first waiting lookup
        head_diagonal = None
        for dest in range(dests):
            banks = [bank for bank in range(8) if (dest, retire_tag) in bank_queues[bank]]
            if banks:
                head_diagonal = (banks[0] + dest) % 8
                break

        # unpacker: one code word when every index queue has room and a row slot is free
        room = all(len(queue) < index_depth for queue in index_queues)
        if room and next_tag - retire_tag < gather_depth:
            for lane in range(lanes):
                returned[lane][next_tag] = 0
            for dest in range(dests):
                index_queues[dest].append((next_tag, rng.randrange(8)))
            next_tag += 1

    window = cycles - window_start
    weights_per_cycle = (rows_retired - rows_at_start) / window * lanes * 8 * 4
    writes_per_cycle = (writes_done - writes_at_start) / window
    return weights_per_cycle, writes_per_cycle


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    print("policy          gather  book load  weights/cycle  writes/cycle")
    cases = (("greedy", 16), ("wavefront", 16), ("wavefront", 24), ("wavefront_head", 16))
    for policy, gather_depth in cases:
        for book_load in (False, True):
            weights, writes = simulate(policy, gather_depth, book_load, args.cycles, args.seed)
            print(f"{policy:<15} {gather_depth:>6}  {str(book_load):>9}  {weights:13.1f}  {writes:12.3f}")


if __name__ == "__main__":
    main()
