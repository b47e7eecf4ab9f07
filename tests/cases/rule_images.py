# ---------------------------------------------------------------
# rule_images.py  Rule images for the test cases
# ---------------------------------------------------------------

import os
import sys
from collections import deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from dse_model import CLASS_COUNT, STATE_COUNT, RuleImage  # noqa: E402

SCAN_PATTERNS = [
    (b"attack", 1),
    (b"GET /", 2),
    (b"\x90\x90\x90\x90", 3),
    (b"passwd", 4),
]


def pattern_image(patterns):
    """Deterministic automaton that reports every occurrence of the patterns.

    Each byte that occurs in a pattern gets a class of its own and every
    other byte falls in class 0. The states are the nodes of the pattern
    trie with Aho-Corasick failure transitions folded in. An entry carries
    the identifier of the longest pattern that ends at its target state.
    """
    alphabet = sorted({byte for pattern, _ in patterns for byte in pattern})
    if len(alphabet) >= CLASS_COUNT:
        raise ValueError(f"{len(alphabet)} pattern bytes need more than {CLASS_COUNT} classes")
    classes = [0] * 256
    for index, byte in enumerate(alphabet):
        classes[byte] = index + 1

    # Trie
    children = [{}]
    output = [0]
    for pattern, match_id in patterns:
        state = 0
        for byte in pattern:
            if byte not in children[state]:
                children.append({})
                output.append(0)
                children[state][byte] = len(children) - 1
            state = children[state][byte]
        output[state] = match_id
    if len(children) > STATE_COUNT:
        raise ValueError(f"{len(children)} states")

    # Transitions in breadth-first order, so a state's failure state is done first
    delta = [dict() for _ in children]
    fail = [0] * len(children)
    queue = deque([0])
    while queue:
        state = queue.popleft()
        for byte in alphabet:
            child = children[state].get(byte)
            if child is None:
                delta[state][byte] = delta[fail[state]][byte] if state else 0
                continue
            delta[state][byte] = child
            fail[child] = delta[fail[state]][byte] if state else 0
            output[child] = output[child] or output[fail[child]]
            queue.append(child)

    # Rows
    rows = []
    for state in range(STATE_COUNT):
        row = [(0, 0)] * CLASS_COUNT
        if state < len(children):
            for byte in alphabet:
                target = delta[state][byte]
                row[classes[byte]] = (target, output[target])
        rows.append(row)
    return RuleImage.from_tables(rows, classes)


def random_image(rng, match_rate):
    """Random automaton over all 256 states and 16 classes."""
    order = list(range(256))
    rng.shuffle(order)
    classes = [0] * 256
    for index, byte in enumerate(order):
        classes[byte] = index if index < CLASS_COUNT else rng.randrange(CLASS_COUNT)
    rows = []
    for _ in range(STATE_COUNT):
        row = []
        for _ in range(CLASS_COUNT):
            match_id = rng.randrange(1, 256) if rng.random() < match_rate else 0
            row.append((rng.randrange(STATE_COUNT), match_id))
        rows.append(row)
    return RuleImage.from_tables(rows, classes)
