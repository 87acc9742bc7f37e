# ============================================================================
# test_formats.py
# Field positions of the SRAM, handler, header and event formats
# ============================================================================

import random

import pytest

from model import formats
from model_helpers import (binding_word, entry_words, event_words, handler_row,
                           header_words)


# ---- Constants -------------------------------------------------------------

def test_constants():
    assert formats.ENTRY_BASE   == 0
    assert formats.BINDING_BASE == 0x80000
    assert formats.SPARE_BASE   == 0xC0000
    assert formats.NUM_HANDLERS == 512
    assert formats.NUM_COUNTERS == 512
    assert formats.NUM_BUFFERS  == 512
    assert formats.NUM_QUEUES   == 16


def test_status_flag_bits():
    assert formats.FLAG_HIT      == 0x01
    assert formats.FLAG_UNLINKED == 0x02
    assert formats.FLAG_LIMIT    == 0x04
    assert formats.FLAG_DISABLED == 0x08
    assert formats.FLAG_RANGE    == 0x10


# ---- Match entry -----------------------------------------------------------

@pytest.mark.parametrize("field, value, word0, word1", [
    ("valid",    1,        1 << 35,     0),
    ("use_once", 1,        1 << 34,     1 << 34),
    ("match",    0xFFFFFF, 0xFFFFFF,    0),
    ("ignore",   0xFF0000, 0xFF << 24,  0),
    ("ignore",   0x00FFFF, 0,           0xFFFF << 18),
    ("next",     0x3FFFF,  0,           0x3FFFF),
])
def test_entry_field_position(field, value, word0, word1):
    fields = dict(valid=0, use_once=0, match=0, ignore=0, next=0)
    fields[field] = value
    assert formats.pack_entry(**fields) == (word0, word1)


def test_entry_all_fields():
    assert formats.pack_entry(1, 1, 0xABCDEF, 0x123456, 0x2ABCD) == (0xC12ABCDEF, 0x4D15AABCD)
    assert formats.unpack_entry(0xC12ABCDEF, 0x4D15AABCD) == dict(
        valid=1, use_once=1, match=0xABCDEF, ignore=0x123456, next=0x2ABCD)


def test_entry_reserved_bits_ignored():
    clean = formats.unpack_entry(0x412ABCDEF, 0xD15AABCD)
    assert formats.unpack_entry(0x412ABCDEF | 0x3 << 32, 0xD15AABCD | 0x3 << 34) == clean


def test_entry_round_trip():
    rng = random.Random(11)
    for _ in range(500):
        fields = dict(valid=rng.getrandbits(1), use_once=rng.getrandbits(1),
                      match=rng.getrandbits(24), ignore=rng.getrandbits(24),
                      next=rng.getrandbits(18))
        words = formats.pack_entry(**fields)
        assert words == entry_words(**fields)
        assert formats.unpack_entry(*words) == fields


# ---- Binding word ----------------------------------------------------------

@pytest.mark.parametrize("field, value, word", [
    ("counter", 511, 0x1FF << 27),
    ("queue",   15,  0xF << 23),
    ("buffer",  511, 0x1FF << 14),
    ("managed", 1,   1 << 9),
])
def test_binding_field_position(field, value, word):
    fields = dict(counter=0, queue=0, buffer=0, managed=0)
    fields[field] = value
    assert formats.pack_binding(**fields) == word


def test_binding_all_fields():
    assert formats.pack_binding(0x155, 0xA, 0x0AB, 1) == 0xAAD2AC200
    assert formats.unpack_binding(0xAAD2AC200) == dict(counter=0x155, queue=0xA,
                                                       buffer=0x0AB, managed=1)


def test_binding_reserved_bits_ignored():
    assert formats.unpack_binding(0xAAD2AC200 | 0xF << 10 | 0x1FF) == \
        formats.unpack_binding(0xAAD2AC200)


def test_binding_round_trip():
    rng = random.Random(12)
    for _ in range(500):
        fields = dict(counter=rng.getrandbits(9), queue=rng.getrandbits(4),
                      buffer=rng.getrandbits(9), managed=rng.getrandbits(1))
        word = formats.pack_binding(**fields)
        assert word == binding_word(**fields)
        assert formats.unpack_binding(word) == fields


# ---- Handler row -----------------------------------------------------------

HANDLER_FIELDS = ("enable", "head", "tail", "limit", "counter", "queue", "buffer", "managed")


@pytest.mark.parametrize("field, value, row", [
    ("enable",  1,       1 << 71),
    ("head",    0x3FFFF, 0x3FFFF << 53),
    ("tail",    0x3FFFF, 0x3FFFF << 35),
    ("limit",   255,     0xFF << 27),
    ("counter", 511,     0x1FF << 18),
    ("queue",   15,      0xF << 14),
    ("buffer",  511,     0x1FF << 5),
    ("managed", 1,       1),
])
def test_handler_field_position(field, value, row):
    fields = dict.fromkeys(HANDLER_FIELDS, 0)
    fields[field] = value
    assert formats.pack_handler(**fields) == row


def test_handler_all_fields():
    row = formats.pack_handler(1, 0x2ABCD, 0x15555, 0x9C, 0x123, 0x6, 0x0F0, 1)
    assert row == 0xD579AAAAACE48D9E01
    assert row < 1 << 72
    assert formats.unpack_handler(row) == dict(
        enable=1, head=0x2ABCD, tail=0x15555, limit=0x9C, counter=0x123, queue=0x6,
        buffer=0x0F0, managed=1)


def test_handler_reserved_flags_ignored():
    row = 0xD579AAAAACE48D9E01
    assert formats.unpack_handler(row | 0x1E) == formats.unpack_handler(row)


def test_handler_round_trip():
    rng = random.Random(13)
    widths = dict(enable=1, head=18, tail=18, limit=8, counter=9, queue=4, buffer=9,
                  managed=1)
    for _ in range(500):
        fields = {name: rng.getrandbits(width) for name, width in widths.items()}
        row = formats.pack_handler(**fields)
        assert row == handler_row(**fields)
        assert formats.unpack_handler(row) == fields


# ---- Header ----------------------------------------------------------------

def test_header_words():
    words = formats.pack_header(0x42, 0x0107, 0xABCDEF, 0xBEEF, 0x0040, 0x89ABCDEF)
    assert words == [0x42000107, 0x00ABCDEF, 0xBEEF0040, 0x89ABCDEF] + [0] * 12


def test_header_payload():
    payload = [0x11111111 * i for i in range(1, 13)]
    words = formats.pack_header(1, 2, 3, 4, 5, 6, payload)
    assert len(words) == 16
    assert words[:4] == [0x01000002, 0x00000003, 0x00040005, 0x00000006]
    assert words[4:] == payload
    assert words == header_words(1, 2, 3, 4, 5, 6, payload)


# ---- Event -----------------------------------------------------------------

def test_event_unpack_fields():
    words = [0x5A131234, 0xDEADBEEF, 0xB002ABCD, 0x13579BDF, 0x2468ACE0, 0xFEDC0BA9,
             0x00876543, 0xAAAA8000]
    assert words == event_words(type=0x5A, status=0x13, handler=0x1234, number=0xDEADBEEF,
                                queue=0xB, entry=0x2ABCD, count=0x13579BDF,
                                target=0x2468ACE0, source=0xFEDC, length=0x0BA9,
                                match=0x876543, counter=0x155, buffer=0x0AA)
    values = set(formats.unpack_event(words).values())
    for value in (0x5A, 0x1234, 0xDEADBEEF, 0xB, 0x2ABCD, 0x13579BDF, 0x2468ACE0, 0xFEDC,
                  0x0BA9, 0x876543, 0x155, 0x0AA):
        assert value in values, hex(value)
