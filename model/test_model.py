"""Self-test of the reference model, the list decoder and the case files.

Run with --corrupt to flip one bit of a memory image before the round trip,
which must then fail.
"""

import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from pic_decode import DecodeError, decode_segments, decode_stream, decode_tile
from pic_model import (CHUNK_BYTES, CODE, FLUSH, GRID, MASK32, MASK64,
                       NULL_LINK, TILES, box_tiles, build_memory, code_entry,
                       lane_and_bin, lane_count, new_state, prim_word,
                       run_frame, run_lanes, tile_of, tile_triples,
                       unpack_prim, walk, window_width, flush)

LIST_BASE = 0x9A_C000_0000
POOL_BASE = 0x3F_0004_0200
ORDERS = ("tile", "reverse", "round", "random")


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# mapping and walker

def test_mapping():
    for lanes in (1, 2):
        width = window_width(lanes)
        pairs = {lane_and_bin(x, y, lanes) for x in range(GRID) for y in range(GRID)}
        check(len(pairs) == TILES, "lane and bin are not one to one for LANES %d" % lanes)
        for x in range(GRID):
            for y in range(GRID):
                check(tile_of(*lane_and_bin(x, y, lanes), lanes) == 32 * y + x, "tile_of is not the inverse")
        for x in range(GRID - width + 1):
            for y in range(GRID - 1):
                lanes_seen = {lane_and_bin(x + i, y + j, lanes)[0] for i in range(width) for j in range(2)}
                check(len(lanes_seen) == lane_count(lanes), "window at (%d, %d) repeats a lane" % (x, y))


def test_walker():
    rng = random.Random(21)
    boxes = [(0, 0, 31, 31), (5, 5, 4, 5), (5, 5, 5, 4), (3, 7, 3, 7), (0, 9, 31, 9), (29, 30, 31, 31)]
    for n in range(400):
        x0, x1 = sorted((rng.randrange(GRID), rng.randrange(GRID)))
        y0, y1 = sorted((rng.randrange(GRID), rng.randrange(GRID)))
        boxes.append((x0, y0, x1, y1))
    for lanes in (1, 2):
        width = window_width(lanes)
        for box in boxes:
            windows = walk(box, lanes)
            tiles = [tile for window in windows for lane, tile in window]
            check(sorted(tiles) == sorted(box_tiles(box)), "walker misses or repeats a tile of %s" % (box,))
            if box_tiles(box):
                expected = -(-(box[2] - box[0] + 1) // width) * -(-(box[3] - box[1] + 1) // 2)
                check(len(windows) == expected, "window count of %s" % (box,))
            for window in windows:
                for lane, tile in window:
                    check(lane_and_bin(tile % 32, tile // 32, lanes)[0] == lane, "tile sent to the wrong lane")
                check(len({lane for lane, tile in window}) == len(window), "two entries for one lane")


# coding and packing against an independent bit-string packer

def reference_words(indices_list, flush_at_end=True):
    window, last, bits = [], 0, ""
    for value in (value for indices in indices_list for value in indices):
        delta = (value - last) & MASK32
        delta = delta - (1 << 32) if delta >> 31 else delta
        if value in window:
            bits += "00" + format(window.index(value), "04b")[::-1]
        elif -128 <= delta <= 127:
            bits += "10" + format(delta & 0xFF, "08b")[::-1]
        else:
            bits += "01" + format(value, "032b")[::-1]
        if value not in window:
            window = ([value] + window)[:16]
        last = value
    words = [int(bits[i:i + 64][::-1], 2) for i in range(0, len(bits) - len(bits) % 64, 64)]
    if flush_at_end:
        tail = bits[len(bits) - len(bits) % 64:] + "11"
        words.append(int(tail[::-1], 2))
    return words


def test_known_words():
    state = new_state()
    check(code_entry(state, (0, 1, 2)) == [], "first entry emits a word")
    check(flush(state) == 0xC0501401, "first-frame entry (0, 1, 2)")
    check(state == new_state(), "flush leaves state behind")
    state = new_state()
    check(flush(state) == 3, "empty bin flush is not the bare end-of-list code")
    state = new_state()
    words = code_entry(state, (0x12345678, 0x9ABCDEF0, 0x9ABCDEF0))
    check(len(words) == 1, "escape pair emits one word")
    first = 2 | 0x12345678 << 2 | ((2 | 0x9ABCDEF0 << 2) << 34) & MASK64
    check(words[0] == first, "escape packing at fill 34")
    check(state["fill"] == 10 and state["word"] == (2 | 0x9ABCDEF0 << 2) >> 30, "escape carry into the next word")


def test_against_reference():
    rng = random.Random(22)
    for trial in range(300):
        state = new_state()
        entries = []
        pool = [rng.getrandbits(32) for n in range(24)]
        for n in range(rng.randint(0, 60)):
            entry = []
            for position in range(3):
                chance = rng.random()
                if chance < 0.4:
                    entry.append(rng.choice(pool))
                elif chance < 0.8:
                    entry.append((pool[0] + rng.randint(-140, 140)) & MASK32)
                else:
                    entry.append(rng.getrandbits(32))
                pool.insert(0, entry[-1])
            entries.append(tuple(entry))
        words = []
        for entry in entries:
            words += code_entry(state, entry)
        words.append(flush(state))
        check(words == reference_words(entries), "model packing differs from the reference in trial %d" % trial)


# round trips through memory

def check_round_trip(prims, image, list_base, cut=()):
    expected = tile_triples(prims)
    for tile in range(TILES):
        triples, ended = decode_tile(image, list_base, tile)
        if tile in cut:
            check(not ended and expected[tile][:len(triples)] == triples and len(triples) < len(expected[tile]),
                  "cut tile %d is not a prefix" % tile)
        else:
            check(ended and triples == expected[tile], "tile %d decodes to the wrong indices" % tile)


def test_round_trip(corrupt=False):
    for name, prims in gen_cases.top_cases().items():
        words, stats = run_frame(prims)
        for number, order in enumerate(ORDERS):
            image, info = build_memory(words, LIST_BASE, POOL_BASE, order=order, seed=number)
            check(info["pool_used"] == sum(len(tile_words) // 63 for tile_words in words), "pool count")
            if corrupt and name == "workload" and order == "round":
                address = LIST_BASE + CHUNK_BYTES * max(range(TILES), key=lambda tile: len(words[tile])) + 8 * 5
                image[address] ^= 1 << 17
            check_round_trip(prims, image, LIST_BASE)


def test_exhaustion():
    prims = gen_cases.top_cases()["pool"]
    words, stats = run_frame(prims)
    needed = sum(len(tile_words) // 63 for tile_words in words)
    for pool_chunks in (0, 1, 10, needed - 1):
        for number, order in enumerate(ORDERS):
            image, info = build_memory(words, LIST_BASE, POOL_BASE, pool_chunks, order, number)
            check(info["pool_used"] == pool_chunks, "pool used %d with %d chunks" % (info["pool_used"], pool_chunks))
            check(info["cut"] and info["cut"] <= info["overflowed"], "exhaustion cut nothing")
            check_round_trip(prims, image, LIST_BASE, info["cut"])
    image, info = build_memory(words, LIST_BASE, POOL_BASE, needed, "round")
    check(not info["overflowed"], "a pool of exactly the chunks needed overflows")
    check_round_trip(prims, image, LIST_BASE)


def test_layout():
    lists = [[] for tile in range(TILES)]
    lists[3] = list(range(100, 163))
    lists[7] = list(range(200, 326))
    image, info = build_memory(lists, LIST_BASE, POOL_BASE, pool_chunks=1, order="tile")
    tile3 = LIST_BASE + 3 * CHUNK_BYTES
    tile7 = LIST_BASE + 7 * CHUNK_BYTES
    check(image[tile3 + 8 * 62] == 162, "word 62 of a chunk")
    check(image[tile3 + 504] == POOL_BASE, "eager link of a list that ends in its first chunk")
    check(POOL_BASE not in image, "data written into an unused pool chunk")
    check(image[tile7 + 504] == NULL_LINK and 7 in info["cut"] and 3 not in info["cut"], "null link on exhaustion")
    check(image[tile7 + 8 * 62] == 262 and all(POOL_BASE + 8 * n not in image for n in range(64)), "words after the cut")
    image, info = build_memory(lists, LIST_BASE, POOL_BASE, pool_chunks=0)
    check(info["overflowed"] == {3, 7} and info["cut"] == {7}, "a full first chunk with an empty pool")


# corruption must be caught

def test_flipped_bits():
    prims = gen_cases.top_cases()["workload"]
    words, stats = run_frame(prims)
    image, info = build_memory(words, LIST_BASE, POOL_BASE, order="round")
    expected = tile_triples(prims)
    tile = max(range(TILES), key=lambda tile: len(words[tile]))
    chunk = info["chunks"][tile][0]
    addresses = [chunk, chunk + 8 * 40, chunk + 504, info["chunks"][tile][1] + 8 * (len(words[tile]) - 64)]
    missed = 0
    for address in addresses:
        for bit in range(64):
            image[address] ^= 1 << bit
            try:
                triples, ended = decode_tile(image, LIST_BASE, tile)
                missed += ended and triples == expected[tile]
            except DecodeError:
                pass
            image[address] ^= 1 << bit
    check(missed == 0, "%d flipped bits went unnoticed" % missed)


# case files on disk

def read_hex(path, digits):
    lines = path.read_text().splitlines()
    check(lines[0] == gen_cases.HEADER.strip(), "%s lacks the generator line" % path.name)
    check(all(len(line) == digits for line in lines[1:]), "%s has a line that is not %d digits" % (path.name, digits))
    return [int(line, 16) for line in lines[1:]]


def test_case_files():
    for name in gen_cases.top_cases():
        values = read_hex(gen_cases.CASES_DIR / (name + ".prims.hex"), 40)
        check(values[0] == len(values) - 1, "%s primitive count" % name)
        prims = [unpack_prim(word) for word in values[1:]]
        check(all(prim_word(*prim) == word for prim, word in zip(prims, values[1:])), "%s reserved bits" % name)
        expect = read_hex(gen_cases.CASES_DIR / (name + ".expect.hex"), 16)
        words, stats = run_frame(prims)
        position = 0
        expected = tile_triples(prims)
        for tile in range(TILES):
            count = expect[position]
            tile_words = expect[position + 1:position + 1 + count]
            position += 1 + count
            check(tile_words == words[tile], "%s tile %d words" % (name, tile))
            triples, ended = decode_stream(iter(tile_words))
            check(ended and triples == expected[tile], "%s tile %d decode" % (name, tile))
        check(position == len(expect), "%s expect file length" % name)

    for name in gen_cases.part_cases():
        values = read_hex(gen_cases.CASES_DIR / (name + ".entries.hex"), 27)
        check(values[0] == len(values) - 1, "%s entry count" % name)
        entries = []
        for value in values[1:]:
            check(value >> 106 == 0 and (value >> 103) & 3 != 3, "%s reserved entry bits" % name)
            indices = tuple((value >> (32 * k)) & MASK32 for k in range(3))
            entries.append(((value >> 105) & 1, (value >> 103) & 3, (value >> 96) & 127, indices))
        check(entries[:256] == gen_cases.init_entries() and entries[-256:] == gen_cases.final_entries(),
              "%s does not open with clears and close with flushes" % name)
        words, lasts = run_lanes(entries)
        expect = read_hex(gen_cases.CASES_DIR / (name + ".part_expect.hex"), 16)
        position = 0
        for lane in range(2):
            for bin_number in range(128):
                count = expect[position]
                bin_words = expect[position + 1:position + 1 + count]
                position += 1 + count
                check(bin_words == words[lane][bin_number], "%s lane %d bin %d words" % (name, lane, bin_number))
                check(lasts[lane][bin_number][-1], "%s final word is not a last word" % name)
                segments, current = [], []
                for entry_lane, kind, entry_bin, indices in entries[256:]:
                    if (entry_lane, entry_bin) == (lane, bin_number):
                        if kind == CODE:
                            current.append(indices)
                        elif kind == FLUSH:
                            segments.append(current)
                            current = []
                check(decode_segments(bin_words) == segments, "%s lane %d bin %d decode" % (name, lane, bin_number))
        check(position == len(expect), "%s part_expect file length" % name)


TESTS = (test_mapping, test_walker, test_known_words, test_against_reference, test_layout,
         test_round_trip, test_exhaustion, test_flipped_bits, test_case_files)


def main():
    corrupt = "--corrupt" in sys.argv[1:]
    failures = 0
    for test in TESTS:
        try:
            test(corrupt) if test is test_round_trip else test()
            print("PASS", test.__name__)
        except (AssertionError, DecodeError) as error:
            failures += 1
            print("FAIL", test.__name__ + ":", error)
    print("%d of %d tests failed" % (failures, len(TESTS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
