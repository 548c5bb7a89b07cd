#!/usr/bin/env python3
import os
import random
import statistics
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
sys.path.insert(0, HERE)

import blocks  # noqa: E402
from gen_cases import workload  # noqa: E402
from model.ingress import parse  # noqa: E402
from model.lane import Block  # noqa: E402


# first recorded pass before the last that adds bytes with no weight, and the share of weight after it
def level_drop(words):
    recorded = [item for item in Block(words).passes if hasattr(item, 'level')]
    if len(recorded) < 2:
        return None
    total = sum(item.weight for item in recorded)
    for number, item in enumerate(recorded[:-1]):
        if item.weight == 0 and item.rate > 0:
            return sum(later.weight for later in recorded[number + 1:]) / total if total else 0.0
    return False


def report(name, block_set):
    results = [level_drop(words) for words in block_set]
    judged = [result for result in results if result is not None]
    dropped = [result for result in judged if result is not False]
    median = '%.0f%%' % (100 * statistics.median(dropped)) if dropped else '-'
    print('%-28s %4d blocks, %4d with two or more passes, %4d with a pass of no weight before the last '
          '(median weight after it %s)' % (name, len(results), len(judged), len(dropped), median))


def main():
    report('random blocks, seeds 0-399', [blocks.random_block(random.Random(seed)) for seed in range(400)])
    report('workload blocks', [event.words for event in parse(workload().beats) if hasattr(event, 'words')])


if __name__ == '__main__':
    main()
