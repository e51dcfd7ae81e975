"""Reference model of the Chimaera-PIC tile mapping, coding, packing and lists.

A box is (x_min, y_min, x_max, y_max), inclusive. A bin state is a dict with
the window (newest first, its length is the count n), the last index, the
partial word and its fill. A memory image maps the byte address of every
written 8-byte word to its 64-bit value.
"""

import random

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
NULL_LINK = MASK64
GRID = 32
TILES = GRID * GRID
WINDOW_DEPTH = 16
CHUNK_BYTES = 512
CHUNK_DATA_WORDS = 63
LINK_OFFSET = 504

HIT, DELTA, ESCAPE, END = 0, 1, 2, 3
CODE_LENGTH = (6, 10, 34, 2)
CODE, FLUSH, CLEAR = 0, 1, 2


# tiles, lanes and bins

def tile_number(x, y):
    return GRID * y + x


def tile_position(tile):
    return tile % GRID, tile // GRID


def window_width(lanes=2):
    return 2 * lanes


def lane_count(lanes=2):
    return 4 * lanes


def lane_and_bin(x, y, lanes=2):
    width = window_width(lanes)
    lane = (x % width) + width * (y % 2)
    bin_number = (GRID // width) * (y // 2) + x // width
    return lane, bin_number


def tile_of(lane, bin_number, lanes=2):
    width = window_width(lanes)
    columns = GRID // width
    x = width * (bin_number % columns) + lane % width
    y = 2 * (bin_number // columns) + lane // width
    return tile_number(x, y)


def box_is_empty(box):
    x_min, y_min, x_max, y_max = box
    return x_min > x_max or y_min > y_max


def box_tiles(box):
    x_min, y_min, x_max, y_max = box
    return [tile_number(x, y) for y in range(y_min, y_max + 1) for x in range(x_min, x_max + 1)]


# primitive word

def prim_word(indices, box):
    idx0, idx1, idx2 = indices
    x_min, y_min, x_max, y_max = box
    word = idx0 | idx1 << 32 | idx2 << 64
    word |= x_min << 96 | y_min << 101 | x_max << 106 | y_max << 111
    return word


def unpack_prim(word):
    indices = tuple((word >> (32 * i)) & MASK32 for i in range(3))
    box = tuple((word >> (96 + 5 * i)) & 31 for i in range(4))
    return indices, box


# bin walker

def walk(box, lanes=2):
    """Windows of a box in walker order, each a list of (lane, tile)."""
    if box_is_empty(box):
        return []
    x_min, y_min, x_max, y_max = box
    width = window_width(lanes)
    windows = []
    for wy in range(y_min, y_max + 1, 2):
        for wx in range(x_min, x_max + 1, width):
            entries = []
            for lane in range(lane_count(lanes)):
                x = wx + (lane % width - wx) % width
                y = wy + (lane // width - wy) % 2
                if x <= x_max and y <= y_max:
                    entries.append((lane, tile_number(x, y)))
            windows.append(entries)
    return windows


# coding

def new_state():
    return {"window": [], "last": 0, "word": 0, "fill": 0}


def clear(state):
    state.update(new_state())


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def classify(state, value):
    window = state["window"]
    if value in window:
        return HIT, window.index(value)
    delta = signed32(value - state["last"])
    if -128 <= delta <= 127:
        return DELTA, delta
    return ESCAPE, value


def code_bits(kind, payload):
    if kind == HIT:
        return payload << 2
    if kind == DELTA:
        return DELTA | (payload & 0xFF) << 2
    if kind == ESCAPE:
        return ESCAPE | (payload & MASK32) << 2
    return END


def pack(state, code, length):
    fill = state["fill"]
    word = state["word"] | (code << fill) & MASK64
    if fill + length < 64:
        state["word"] = word
        state["fill"] = fill + length
        return []
    state["word"] = code >> (64 - fill)
    state["fill"] = fill + length - 64
    return [word]


def code_index(state, value, trace=None):
    value &= MASK32
    kind, payload = classify(state, value)
    count = len(state["window"])
    last = state["last"]
    if kind != HIT:
        state["window"] = ([value] + state["window"])[:WINDOW_DEPTH]
    state["last"] = value
    fill = state["fill"]
    words = pack(state, code_bits(kind, payload), CODE_LENGTH[kind])
    if trace is not None:
        trace.append((kind, payload, fill, len(words), count, last, value))
    return words


def code_entry(state, indices, trace=None):
    words = []
    for value in indices:
        words += code_index(state, value, trace)
    return words


def flush(state, trace=None):
    if trace is not None:
        trace.append((END, 0, state["fill"], 1, len(state["window"]), state["last"], 0))
    word = state["word"] | END << state["fill"]
    clear(state)
    return word


# frame at the top level

def run_frame(prims, lanes=2, traces=None):
    """Code one frame from the first-frame state and flush every bin.

    prims is a list of (indices, box). Returns the data words of every tile
    in list order and a dict of counts. With traces (a list of 1,024 lists)
    every code and flush is recorded per tile.
    """
    states = [new_state() for tile in range(TILES)]
    words = [[] for tile in range(TILES)]
    stats = {"prims": len(prims), "entries": 0, "windows": 0, "empty_boxes": 0,
             "codes": [0, 0, 0], "code_bits": 0}
    for indices, box in prims:
        windows = walk(box, lanes)
        if not windows:
            stats["empty_boxes"] += 1
        stats["windows"] += len(windows)
        for window in windows:
            for lane, tile in window:
                record = []
                words[tile] += code_entry(states[tile], indices, record)
                stats["entries"] += 1
                for kind, *rest in record:
                    stats["codes"][kind] += 1
                    stats["code_bits"] += CODE_LENGTH[kind]
                if traces is not None:
                    traces[tile] += record
    for tile in range(TILES):
        words[tile].append(flush(states[tile], None if traces is None else traces[tile]))
    return words, stats


def tile_triples(prims):
    """Index triples each tile receives, from the box geometry alone."""
    triples = [[] for tile in range(TILES)]
    for indices, box in prims:
        for tile in box_tiles(box):
            triples[tile].append(tuple(value & MASK32 for value in indices))
    return triples


# lanes of one partition

def run_lanes(entries, lane_total=2, bins=128, traces=None):
    """Run entries (lane, kind, bin, indices) through the lanes of a partition.

    Returns, per lane and bin, the emitted words and, for each, whether it
    is a last word. With traces (keyed by (lane, bin)) every code and flush
    is recorded.
    """
    states = [[new_state() for b in range(bins)] for lane in range(lane_total)]
    words = [[[] for b in range(bins)] for lane in range(lane_total)]
    lasts = [[[] for b in range(bins)] for lane in range(lane_total)]
    for lane, kind, bin_number, indices in entries:
        state = states[lane][bin_number]
        trace = None if traces is None else traces.setdefault((lane, bin_number), [])
        if kind == CODE:
            emitted = code_entry(state, indices, trace)
            words[lane][bin_number] += emitted
            lasts[lane][bin_number] += [False] * len(emitted)
        elif kind == FLUSH:
            words[lane][bin_number].append(flush(state, trace))
            lasts[lane][bin_number].append(True)
        elif kind == CLEAR:
            clear(state)
            if trace is not None:
                trace.append(None)
        else:
            raise ValueError("entry kind %d is not defined" % kind)
    return words, lasts


# chunk lists in memory

def allocation_order(requests, order, seed=0):
    """Sequence of tiles, one per pool request, in the chosen order."""
    if order == "tile":
        return [tile for tile in range(len(requests)) for k in range(requests[tile])]
    if order == "reverse":
        return [tile for tile in reversed(range(len(requests))) for k in range(requests[tile])]
    if order == "round":
        sequence = []
        for k in range(max(requests, default=0)):
            sequence += [tile for tile in range(len(requests)) if k < requests[tile]]
        return sequence
    if order == "random":
        sequence = [tile for tile in range(len(requests)) for k in range(requests[tile])]
        random.Random(seed).shuffle(sequence)
        return sequence
    raise ValueError("unknown chunk order %r" % order)


def build_memory(tile_words, list_base, pool_base, pool_chunks=None, order="tile", seed=0):
    """Lay the tile lists out in chunks and return the memory image.

    Allocation is eager, so a tile of n words asks for n div 63 pool chunks.
    The order of the requests across tiles is free; within a tile it follows
    the list. With pool_chunks set, a request that finds the pool empty gets
    the null link and the tile's later words are dropped.
    """
    requests = [len(words) // CHUNK_DATA_WORDS for words in tile_words]
    chunks = [[list_base + CHUNK_BYTES * tile] for tile in range(len(tile_words))]
    overflowed = set()
    used = 0
    for tile in allocation_order(requests, order, seed):
        if tile in overflowed:
            continue
        if pool_chunks is not None and used >= pool_chunks:
            overflowed.add(tile)
            continue
        chunks[tile].append(pool_base + CHUNK_BYTES * used)
        used += 1

    image = {}
    for tile, words in enumerate(tile_words):
        for n, word in enumerate(words):
            chunk = n // CHUNK_DATA_WORDS
            if chunk >= len(chunks[tile]):
                break
            base = chunks[tile][chunk]
            image[base + 8 * (n % CHUNK_DATA_WORDS)] = word
            if n % CHUNK_DATA_WORDS == CHUNK_DATA_WORDS - 1:
                link = chunks[tile][chunk + 1] if chunk + 1 < len(chunks[tile]) else NULL_LINK
                image[base + LINK_OFFSET] = link
    cut = {tile for tile in overflowed
           if len(tile_words[tile]) > CHUNK_DATA_WORDS * len(chunks[tile])}
    return image, {"pool_used": used, "overflowed": overflowed, "cut": cut, "chunks": chunks}


def self_test():
    import subprocess
    import sys
    from pathlib import Path
    script = Path(__file__).resolve().parent / "test_model.py"
    return subprocess.call([sys.executable, str(script)])


if __name__ == "__main__":
    import sys
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    print("usage: pic_model.py --self-test")
    sys.exit(2)
