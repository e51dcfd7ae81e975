"""Reader of the Chimaera-PIC tile lists.

The decoder rebuilds each bin's window and last index from the codes, so it
returns the index triples that the lane was given. It rejects a stream that
the coding rules could not have produced (a hit past the valid entries, an
escape or delta that should have been a shorter code, bits above the end of
list, an index count that is not a multiple of three).
"""

import itertools

from pic_model import (CHUNK_BYTES, CHUNK_DATA_WORDS, DELTA, END, HIT,
                       LINK_OFFSET, MASK32, NULL_LINK, TILES, WINDOW_DEPTH,
                       classify)


class DecodeError(ValueError):
    pass


def read_word(image, address):
    if address not in image:
        raise DecodeError("word at 0x%010x was never written" % address)
    return image[address]


def list_words(image, list_base, tile):
    """Data words of a tile's list, following links until a null link."""
    address = list_base + CHUNK_BYTES * tile
    while True:
        for n in range(CHUNK_DATA_WORDS):
            yield read_word(image, address + 8 * n)
        link = read_word(image, address + LINK_OFFSET)
        if link == NULL_LINK:
            return
        if link >> 40 or link % CHUNK_BYTES:
            raise DecodeError("bad link 0x%016x at 0x%010x" % (link, address + LINK_OFFSET))
        address = link


def decode_stream(words):
    """Decode one list from an iterator of words up to its end-of-list code.

    Returns (triples, ended). ended is False when the words ran out first,
    as for a list cut by pool exhaustion; a partial triple is then dropped.
    """
    state = {"window": [], "last": 0}
    values = []
    buffer = 0
    count = 0

    def take(length):
        nonlocal buffer, count
        while count < length:
            word = next(words, None)
            if word is None:
                return None
            buffer |= word << count
            count += 64
        field = buffer & ((1 << length) - 1)
        buffer >>= length
        count -= length
        return field

    while True:
        prefix = take(2)
        if prefix is None:
            return [tuple(values[i:i + 3]) for i in range(0, len(values) - 2, 3)], False
        if prefix == END:
            if buffer:
                raise DecodeError("bits set above the end-of-list code")
            if len(values) % 3:
                raise DecodeError("list ends after %d indices" % len(values))
            return [tuple(values[i:i + 3]) for i in range(0, len(values), 3)], True
        payload = take((4, 8, 32)[prefix])
        if payload is None:
            return [tuple(values[i:i + 3]) for i in range(0, len(values) - 2, 3)], False

        if prefix == HIT:
            if payload >= len(state["window"]):
                raise DecodeError("hit at position %d with %d valid" % (payload, len(state["window"])))
            value = state["window"][payload]
        elif prefix == DELTA:
            value = (state["last"] + payload - (256 if payload >> 7 else 0)) & MASK32
        else:
            value = payload

        # the coder always takes the shortest code, so anything else is corrupt
        expected = classify(state, value)[0]
        if expected != prefix:
            raise DecodeError("index 0x%08x coded as kind %d, expected %d" % (value, prefix, expected))

        if prefix != HIT:
            state["window"] = ([value] + state["window"])[:WINDOW_DEPTH]
        state["last"] = value
        values.append(value)


def decode_tile(image, list_base, tile):
    return decode_stream(list_words(image, list_base, tile))


def decode_memory(image, list_base):
    return [decode_tile(image, list_base, tile) for tile in range(TILES)]


def decode_segments(words):
    """Split a bin's words at every end-of-list code and decode each list."""
    stream = iter(words)
    segments = []
    while True:
        first = next(stream, None)
        if first is None:
            return segments
        triples, ended = decode_stream(itertools.chain([first], stream))
        if not ended:
            raise DecodeError("words end without an end-of-list code")
        segments.append(triples)

