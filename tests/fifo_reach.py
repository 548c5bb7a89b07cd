#!/usr/bin/env python3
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


def main():
    start = (0, 0, 0, 0, 1)
    seen = {start}
    queue = deque([start])
    largest = 0
    overwrite = []
    while queue:
        state = queue.popleft()
        for pop, following in successors(state):
            count, push = state[0], state[1]
            if count == DEPTH - 1 and push == 1 and not pop:
                overwrite.append(state)
            if following[0] > DEPTH:
                print('FIFO overflow from %s' % (state,))
                return 1
            largest = max(largest, following[0])
            if following not in seen:
                seen.add(following)
                queue.append(following)

    print('%d states, largest count %d' % (len(seen), largest))
    print('31 entries held with a one-entry push and no pop: %s' % ('reached' if overwrite else 'never'))
    return 1 if overwrite else 0


if __name__ == '__main__':
    sys.exit(main())
