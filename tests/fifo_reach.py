#!/usr/bin/env python3
import heapq
import sys
from collections import deque

DEPTH = 32
MARGIN = 14


# state: FIFO count, push register, step stage entries, bubble, registered room
def successors(state):
    # any column of 0 to 5 entries and any pop, in every cycle, and a pass start that may clear the bubble at any
    # time, so the search covers more than a block can give
    count, push, slots, bubble, room = state
    for entries in range(6):
        for pop in (0, 1) if count else (0,):
            for cleared in (0, 1):
                processing = room and not (bubble and not cleared)
                if processing:
                    next_slots, next_bubble = entries, int(entries == 5)
                else:
                    next_slots, next_bubble = int(slots == 5), 0
                next_room = int(count + push + MARGIN <= DEPTH)
                yield pop, (count + push - pop, min(4, slots), next_slots, next_bubble, next_room)


def overwrites(count, push, pop):
    # a zero written after a one-entry push lands on a waiting entry with 31 held, after a three-entry push with
    # 30 held, or 29 and no pop
    one = count == DEPTH - 1 and push == 1 and not pop
    three = push == 3 and (count >= DEPTH - 2 or (count == DEPTH - 3 and not pop))
    return one, three


def fewest_waits():
    # fewest cycles without a pop, while the FIFO holds entries, before 31 are held with at most one entry in the
    # push register and no pop
    start = (0, 0, 0, 0, 1)
    waits = {start: 0}
    heap = [(0, start)]
    while heap:
        used, state = heapq.heappop(heap)
        if used > waits[state]:
            continue
        for pop, following in successors(state):
            count, push = state[0], state[1]
            more = used + int(count > 0 and not pop)
            if count == DEPTH - 1 and push <= 1 and not pop:
                return more
            if more < waits.get(following, more + 1):
                waits[following] = more
                heapq.heappush(heap, (more, following))
    return None


def main():
    start = (0, 0, 0, 0, 1)
    seen = {start}
    queue = deque([start])
    largest = {}
    one_reached = []
    three_reached = []
    while queue:
        state = queue.popleft()
        for pop, following in successors(state):
            count, push = state[0], state[1]
            one, three = overwrites(count, push, pop)
            if one:
                one_reached.append(state)
            if three:
                three_reached.append(state)
            if following[0] > DEPTH:
                print('FIFO overflow from %s' % (state,))
                return 1
            largest[push] = max(largest.get(push, 0), count)
            if following not in seen:
                seen.add(following)
                queue.append(following)

    print('%d states, largest count %d' % (len(seen), max(largest.values())))
    for push in sorted(largest):
        print('push register %d: largest count %d' % (push, largest[push]))
    print('31 entries held with a one-entry push and no pop: %s' % ('reached' if one_reached else 'never'))
    print('30 entries held, or 29 and no pop, with a three-entry push: %s' % ('reached' if three_reached else 'never'))
    print('31 entries held with at most one entry in the push register and no pop: after %s cycles without a pop'
          % fewest_waits())
    return 1 if one_reached or three_reached else 0


if __name__ == '__main__':
    sys.exit(main())
