# ============================================================================
# formats.py
# Field layouts of entries, bindings, rows, headers, events
# ============================================================================

# ---- Sizes and addresses ---------------------------------------------------

ENTRY_BASE   = 0x00000
BINDING_BASE = 0x80000
SPARE_BASE   = 0xC0000
SRAM_WORDS   = 0x100000

NUM_HANDLERS = 512
NUM_COUNTERS = 512
NUM_BUFFERS  = 512
NUM_QUEUES   = 16
NUM_ENTRIES  = 0x40000

MASK32     = 0xFFFFFFFF
MASK36     = 0xFFFFFFFFF
MASK72     = (1 << 72) - 1
NEXT_MASK  = 0x3FFFF
MATCH_MASK = 0xFFFFFF

# ---- Event status flags (event word 0 bits 23:16) --------------------------

FLAG_HIT      = 0x01
FLAG_UNLINKED = 0x02
FLAG_LIMIT    = 0x04
FLAG_DISABLED = 0x08
FLAG_RANGE    = 0x10
FLAG_TRIGGER  = 0x20
FLAG_MASK     = 0x1F

# Trace records of edits carry this bit when the edit took effect
FLAG_DONE = 0x01

# ---- Decision kinds --------------------------------------------------------

KIND_HEADER  = 0
KIND_APPEND  = 1
KIND_REARM   = 2
KIND_REMOVE  = 3
KIND_HANDLER = 4

# ---- Registers -------------------------------------------------------------

REG_RESET           = 0x0002
REG_DEFAULT_BINDING = 0x0010
REG_COUNTER_BASE    = 0x1000
REG_BUFFER_BASE     = 0x1200
REG_TRIGGER         = 0x1400
REG_THRESHOLD       = 0x1401

TRIGGER_ARMED = 1 << 31


# ---- Trigger register ------------------------------------------------------

def pack_trigger(armed, counter, queue):
    return (armed & 1) << 31 | (queue & 0xF) << 16 | counter & 0x1FF


def unpack_trigger(word):
    return {
        "armed":   word >> 31 & 1,
        "queue":   word >> 16 & 0xF,
        "counter": word & 0x1FF,
    }


# ---- Match entry -----------------------------------------------------------

def pack_entry(valid, use_once, match, ignore, next):
    word0 = ((valid & 1) << 35 | (use_once & 1) << 34 | (ignore >> 16 & 0xFF) << 24
             | match & MATCH_MASK)
    word1 = (use_once & 1) << 34 | (ignore & 0xFFFF) << 18 | next & NEXT_MASK
    return word0, word1


def unpack_entry(word0, word1):
    return {
        "valid":    word0 >> 35 & 1,
        "use_once": word0 >> 34 & 1,
        "match":    word0 & MATCH_MASK,
        "ignore":   (word0 >> 24 & 0xFF) << 16 | (word1 >> 18 & 0xFFFF),
        "next":     word1 & NEXT_MASK,
    }


def entry_addr(number):
    return ENTRY_BASE + 2 * number


def binding_addr(number):
    return BINDING_BASE + number


# ---- Binding word ----------------------------------------------------------

def pack_binding(counter, queue, buffer, managed):
    return ((counter & 0x1FF) << 27 | (queue & 0xF) << 23 | (buffer & 0x1FF) << 14
            | (managed & 1) << 9)


def unpack_binding(word):
    return {
        "counter": word >> 27 & 0x1FF,
        "queue":   word >> 23 & 0xF,
        "buffer":  word >> 14 & 0x1FF,
        "managed": word >> 9 & 1,
    }


# ---- Handler row -----------------------------------------------------------

def pack_handler(enable, head, tail, limit, counter, queue, buffer, managed):
    return ((enable & 1) << 71 | (head & NEXT_MASK) << 53 | (tail & NEXT_MASK) << 35
            | (limit & 0xFF) << 27 | (counter & 0x1FF) << 18 | (queue & 0xF) << 14
            | (buffer & 0x1FF) << 5 | managed & 1)


def unpack_handler(row):
    return {
        "enable":  row >> 71 & 1,
        "head":    row >> 53 & NEXT_MASK,
        "tail":    row >> 35 & NEXT_MASK,
        "limit":   row >> 27 & 0xFF,
        "counter": row >> 18 & 0x1FF,
        "queue":   row >> 14 & 0xF,
        "buffer":  row >> 5 & 0x1FF,
        "managed": row & 1,
    }


def row_binding(row):
    """No-match binding of a handler row, as a binding word."""
    return (row & 0x7FFFFFF) << 9


# ---- Header ----------------------------------------------------------------

def pack_header(type, handler, match, source, length, offset, payload=None):
    words = [
        (type & 0xFF) << 24 | handler & 0xFFFF,
        match & MATCH_MASK,
        (source & 0xFFFF) << 16 | length & 0xFFFF,
        offset & MASK32,
    ]
    if payload is None:
        payload = [0] * 12
    if len(payload) != 12:
        raise ValueError("a header payload is 12 words")
    return words + [word & MASK32 for word in payload]


def unpack_header(words):
    return {
        "type":    words[0] >> 24 & 0xFF,
        "flags":   words[0] >> 16 & 0xFF,
        "handler": words[0] & 0xFFFF,
        "match":   words[1] & MATCH_MASK,
        "source":  words[2] >> 16 & 0xFFFF,
        "length":  words[2] & 0xFFFF,
        "offset":  words[3] & MASK32,
    }


# ---- Event -----------------------------------------------------------------

def pack_event(type, status, handler, number, queue, entry, count, target, source, length,
               match, counter, buffer):
    return [
        (type & 0xFF) << 24 | (status & 0xFF) << 16 | handler & 0xFFFF,
        number & MASK32,
        (queue & 0xF) << 28 | entry & NEXT_MASK,
        count & MASK32,
        target & MASK32,
        (source & 0xFFFF) << 16 | length & 0xFFFF,
        match & MATCH_MASK,
        (counter & 0x1FF) << 23 | (buffer & 0x1FF) << 14,
    ]


def unpack_event(words):
    return {
        "type":    words[0] >> 24 & 0xFF,
        "status":  words[0] >> 16 & 0xFF,
        "handler": words[0] & 0xFFFF,
        "number":  words[1] & MASK32,
        "queue":   words[2] >> 28 & 0xF,
        "entry":   words[2] & NEXT_MASK,
        "count":   words[3] & MASK32,
        "target":  words[4] & MASK32,
        "source":  words[5] >> 16 & 0xFFFF,
        "length":  words[5] & 0xFFFF,
        "match":   words[6] & MATCH_MASK,
        "counter": words[7] >> 23 & 0x1FF,
        "buffer":  words[7] >> 14 & 0x1FF,
    }
