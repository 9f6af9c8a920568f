# ============================================================================
# rru_model.py  Gelada-RRU functional model and table builder
# ============================================================================
import ipaddress
from dataclasses import dataclass

# ---------------------------------------------------------------- sizes
MEMORY_WORDS = 256
TRIE_LEVELS  = 8
PASS_LIMIT   = 4
MAX_SKIP     = 64
MAX_STRIDE   = 4
KEY_BITS     = 128

MEM_ROOT   = 0
MEM_TARGET = 9
MEM_ENCAP  = 10
MEM_COUNT  = 11

MEMORY_WIDTH = {MEM_ROOT: 64, MEM_TARGET: 64, MEM_ENCAP: 128}
for _level in range(1, TRIE_LEVELS + 1):
    MEMORY_WIDTH[_level] = 128

REASON_NO_ROUTE   = 1
REASON_PASS_LIMIT = 2
REASON_REVISIT    = 3

TYPE_NEXT_HOP = 0
TYPE_PEERING  = 1
TYPE_TRANSIT  = 2
TYPE_ENDPOINT = 3

STREAM_EXCEPTION = 0
STREAM_RESULT    = 1

# ---------------------------------------------------------- file widths
REQUEST_BITS     = 192
EXPECTED_BITS    = 257     # stream bit above the word
TABLE_WRITE_BITS = 140
EVENT_BITS       = 164

EVENT_TABLE_WRITE = 1


class ModelError(Exception):
    pass


class UnwrittenRead(ModelError):
    pass


# ------------------------------------------------------------- bit helpers
def mask(width):
    return (1 << width) - 1


def get_field(word, lsb, width):
    return (word >> lsb) & mask(width)


def put_field(value, lsb, width, name="field"):
    value = int(value)
    if value < 0 or value > mask(width):
        raise ModelError(f"{name} = {value:#x} does not fit {width} bits")
    return value << lsb


def popcount(value):
    return bin(value).count("1")


def key_of(v6, dest):
    if v6:
        return dest & mask(KEY_BITS)
    return (dest & mask(32)) << 96


def key_bit(key, index):
    if index >= KEY_BITS:
        return 0
    return (key >> (KEY_BITS - 1 - index)) & 1


def key_bits(key, start, count):
    value = 0
    for i in range(count):
        value = (value << 1) | key_bit(key, start + i)
    return value


# ------------------------------------------------------------ root entry
@dataclass(frozen=True)
class RootHalf:
    valid: bool = False
    node_ptr: int = 0
    start_pos: int = 0
    default_valid: bool = False
    default_target: int = 0

    def pack(self):
        return (put_field(self.valid, 0, 1)
                | put_field(self.node_ptr, 1, 8, "node_ptr")
                | put_field(self.start_pos, 9, 7, "start_pos")
                | put_field(self.default_valid, 16, 1)
                | put_field(self.default_target, 17, 8, "default_target"))

    @classmethod
    def unpack(cls, bits):
        return cls(valid=bool(get_field(bits, 0, 1)),
                   node_ptr=get_field(bits, 1, 8),
                   start_pos=get_field(bits, 9, 7),
                   default_valid=bool(get_field(bits, 16, 1)),
                   default_target=get_field(bits, 17, 8))


ROOT_V4_LSB = 0
ROOT_V6_LSB = 32


def pack_root(v4_half, v6_half):
    return (v4_half.pack() << ROOT_V4_LSB) | (v6_half.pack() << ROOT_V6_LSB)


def root_half_of(word, v6):
    return RootHalf.unpack(get_field(word, ROOT_V6_LSB if v6 else ROOT_V4_LSB, 25))


# ------------------------------------------------------------- trie node
@dataclass(frozen=True)
class Node:
    valid: bool = True
    skip_len: int = 0
    skip_bits: int = 0       # first key bit in bit 63
    stride: int = 0
    child_bitmap: int = 0
    child_base: int = 0
    prefix_bitmap: int = 0
    result_base: int = 0

    def pack(self):
        return (put_field(self.valid, 0, 1)
                | put_field(self.skip_len, 1, 7, "skip_len")
                | put_field(self.skip_bits, 8, 64, "skip_bits")
                | put_field(self.stride, 72, 3, "stride")
                | put_field(self.child_bitmap, 75, 16, "child_bitmap")
                | put_field(self.child_base, 91, 8, "child_base")
                | put_field(self.prefix_bitmap, 99, 15, "prefix_bitmap")
                | put_field(self.result_base, 114, 8, "result_base"))

    @classmethod
    def unpack(cls, word):
        return cls(valid=bool(get_field(word, 0, 1)),
                   skip_len=get_field(word, 1, 7),
                   skip_bits=get_field(word, 8, 64),
                   stride=get_field(word, 72, 3),
                   child_bitmap=get_field(word, 75, 16),
                   child_base=get_field(word, 91, 8),
                   prefix_bitmap=get_field(word, 99, 15),
                   result_base=get_field(word, 114, 8))


# ---------------------------------------------------------- target entry
@dataclass(frozen=True)
class Target:
    ttype: int = TYPE_NEXT_HOP
    next_table: int = 0
    encap_index: int = 0
    next_hop: int = 0
    valid: bool = True

    def pack(self):
        return (put_field(self.next_hop, 0, 40, "next_hop")
                | put_field(self.encap_index, 40, 8, "encap_index")
                | put_field(self.next_table, 48, 8, "next_table")
                | put_field(self.ttype, 56, 3, "ttype")
                | put_field(self.valid, 59, 1))

    @classmethod
    def unpack(cls, word):
        return cls(next_hop=get_field(word, 0, 40),
                   encap_index=get_field(word, 40, 8),
                   next_table=get_field(word, 48, 8),
                   ttype=get_field(word, 56, 3),
                   valid=bool(get_field(word, 59, 1)))


# ----------------------------------------------- context and result entries
@dataclass(frozen=True)
class ContextEntry:
    handle: int
    flow_tag: int
    table_id: int
    v6: bool

    def pack(self):
        return (put_field(self.handle, 0, 16, "handle")
                | put_field(self.flow_tag, 16, 32, "flow_tag")
                | put_field(self.table_id, 48, 8, "table_id")
                | put_field(self.v6, 56, 1))


@dataclass(frozen=True)
class ResultEntry:
    status: int
    pass_m1: int
    final_table: int
    ttype: int = 0
    encap_index: int = 0
    next_hop: int = 0

    @property
    def passes(self):
        return self.pass_m1 + 1

    def pack(self):
        return (put_field(self.next_hop, 0, 40, "next_hop")
                | put_field(self.encap_index, 40, 8, "encap_index")
                | put_field(self.ttype, 48, 3, "ttype")
                | put_field(self.final_table, 51, 8, "final_table")
                | put_field(self.pass_m1, 59, 2, "pass_m1")
                | put_field(self.status, 61, 3, "status"))

    @classmethod
    def unpack(cls, word):
        return cls(next_hop=get_field(word, 0, 40),
                   encap_index=get_field(word, 40, 8),
                   ttype=get_field(word, 48, 3),
                   final_table=get_field(word, 51, 8),
                   pass_m1=get_field(word, 59, 2),
                   status=get_field(word, 61, 3))


# ---------------------------------------------------------- request word
@dataclass(frozen=True)
class Request:
    table_id: int
    v6: bool
    dest: int
    flow_tag: int = 0
    handle: int = 0

    def pack(self):
        return (put_field(self.dest, 0, 128, "dest")
                | put_field(self.flow_tag, 128, 32, "flow_tag")
                | put_field(self.table_id, 160, 8, "table_id")
                | put_field(self.v6, 168, 1)
                | put_field(self.handle, 169, 16, "handle"))

    @classmethod
    def unpack(cls, word):
        return cls(dest=get_field(word, 0, 128),
                   flow_tag=get_field(word, 128, 32),
                   table_id=get_field(word, 160, 8),
                   v6=bool(get_field(word, 168, 1)),
                   handle=get_field(word, 169, 16))


# -------------------------------------------------- result and exception
def result_word(request, entry, encap_entry):
    return (put_field(encap_entry, 0, 128, "encap entry")
            | put_field(entry.next_hop, 128, 40)
            | put_field(entry.encap_index, 168, 8)
            | put_field(entry.final_table, 176, 8)
            | put_field(entry.ttype, 184, 3)
            | put_field(entry.passes, 187, 3)
            | put_field(request.flow_tag, 192, 32)
            | put_field(request.handle, 224, 16))


def exception_word(request, entry):
    return (put_field(request.handle, 0, 16)
            | put_field(request.flow_tag, 16, 32)
            | put_field(entry.status, 48, 4)
            | put_field(entry.final_table, 52, 8)
            | put_field(entry.passes, 60, 3))


def expected_word(stream, word):
    return (stream << 256) | word


# -------------------------------------------------------------- memories
class Memories:
    """Contents of one replica of the table memories and the encapsulation memory.

    Unwritten words read as an error in strict mode, because the macros power up
    unknown and a test must never depend on them.
    """

    def __init__(self, strict=True):
        self.strict = strict
        self.words = [[0] * MEMORY_WORDS for _ in range(MEM_COUNT)]
        self.written = [[False] * MEMORY_WORDS for _ in range(MEM_COUNT)]

    def copy(self):
        other = Memories(self.strict)
        other.words = [list(words) for words in self.words]
        other.written = [list(flags) for flags in self.written]
        return other

    def write(self, mem, addr, data):
        if mem not in MEMORY_WIDTH:
            raise ModelError(f"memory {mem} does not exist")
        if not 0 <= addr < MEMORY_WORDS:
            raise ModelError(f"address {addr} out of range")
        self.words[mem][addr] = data & mask(MEMORY_WIDTH[mem])
        self.written[mem][addr] = True

    def read(self, mem, addr):
        if self.strict and not self.written[mem][addr]:
            raise UnwrittenRead(f"read of unwritten word {addr} of memory {mem}")
        return self.words[mem][addr]


# ------------------------------------------------------------ one pass
@dataclass
class PassResult:
    best_valid: bool
    best: int
    levels: list          # (level, node pointer) of every node read
    stop: str             # why the walk ended


def walk(memories, table_id, v6, dest):
    key = key_of(v6, dest)
    half = root_half_of(memories.read(MEM_ROOT, table_id), v6)
    best_valid = half.default_valid
    best = half.default_target
    pos = half.start_pos
    ptr = half.node_ptr
    active = half.valid
    levels = []
    stop = "no trie"

    for level in range(1, TRIE_LEVELS + 1):
        if not active:
            break
        node = Node.unpack(memories.read(level, ptr))
        levels.append((level, ptr))
        if not node.valid:
            stop = "invalid node"
            break
        if node.skip_len > MAX_SKIP or node.stride > MAX_STRIDE:
            raise ModelError(f"level {level} node {ptr}: skip or stride out of range")
        skip = node.skip_len
        stride = node.stride

        # skip
        if skip and key_bits(key, pos, skip) != node.skip_bits >> (64 - skip):
            stop = "skip mismatch"
            break

        # internal prefixes, longest first
        index = key_bits(key, pos + skip, stride)
        for length in range(stride - 1, -1, -1):
            bit = (1 << length) - 1 + (index >> (stride - length))
            if (node.prefix_bitmap >> bit) & 1:
                best = (node.result_base + popcount(node.prefix_bitmap & mask(bit))) & 0xFF
                best_valid = True
                break

        # child, or a result of full stride on level 8
        if not (node.child_bitmap >> index) & 1:
            stop = "no child"
            break
        rank = popcount(node.child_bitmap & mask(index))
        if level == TRIE_LEVELS:
            best = (node.child_base + rank) & 0xFF
            best_valid = True
            stop = "level 8 result"
            break
        ptr = (node.child_base + rank) & 0xFF
        pos = pos + skip + stride

    return PassResult(best_valid, best, levels, stop)


# ------------------------------------------------------------ whole request
def resolve(memories, table_id, v6, dest, trace=None):
    visited = []
    table = table_id
    for number in range(1, PASS_LIMIT + 1):
        visited.append(table)
        outcome = walk(memories, table, v6, dest)
        if trace is not None:
            trace.append((table, outcome))
        if not outcome.best_valid:
            return ResultEntry(REASON_NO_ROUTE, number - 1, table)

        target = Target.unpack(memories.read(MEM_TARGET, outcome.best))
        fields = dict(ttype=target.ttype, encap_index=target.encap_index,
                      next_hop=target.next_hop)
        if not target.valid:
            return ResultEntry(REASON_NO_ROUTE, number - 1, table, **fields)
        if target.ttype == TYPE_NEXT_HOP or target.ttype >= 4:
            return ResultEntry(0, number - 1, table, **fields)
        if number == PASS_LIMIT:
            return ResultEntry(REASON_PASS_LIMIT, number - 1, table, **fields)
        if target.next_table in visited:
            return ResultEntry(REASON_REVISIT, number - 1, table, **fields)
        table = target.next_table

    raise AssertionError("pass loop ended without a result")


def respond(memories, request):
    """Return (stream, word) for one request."""
    entry = resolve(memories, request.table_id, request.v6, request.dest)
    if entry.status == 0:
        encap = memories.read(MEM_ENCAP, entry.encap_index)
        return STREAM_RESULT, result_word(request, entry, encap)
    return STREAM_EXCEPTION, exception_word(request, entry)


def run_requests(memories, requests, events=()):
    """Expected words in request order, applying each table write after its request."""
    pending = sorted(events, key=lambda event: event.after_request)
    outputs = []
    position = 0
    for number, request in enumerate(requests):
        outputs.append(respond(memories, request))
        while position < len(pending) and pending[position].after_request == number:
            event = pending[position]
            if event.kind != EVENT_TABLE_WRITE:
                raise ModelError(f"event kind {event.kind} is not a table write")
            memories.write(event.mem, event.addr, event.data)
            position += 1
    if position != len(pending):
        raise ModelError("event after the last request")
    return outputs


# ---------------------------------------------------------------- writes
@dataclass(frozen=True)
class TableWrite:
    mem: int
    addr: int
    data: int

    def pack(self):
        return (put_field(self.data, 0, 128, "data")
                | put_field(self.addr, 128, 8, "addr")
                | put_field(self.mem, 136, 4, "mem"))


@dataclass(frozen=True)
class Event:
    after_request: int
    mem: int
    addr: int
    data: int
    kind: int = EVENT_TABLE_WRITE

    def pack(self):
        return (put_field(self.data, 0, 128, "data")
                | put_field(self.addr, 128, 8, "addr")
                | put_field(self.mem, 136, 4, "mem")
                | put_field(self.after_request, 140, 16, "after_request")
                | put_field(self.kind, 156, 8, "kind"))


# ----------------------------------------------------------------- routes
@dataclass(frozen=True)
class Route:
    v6: bool
    prefix: int
    length: int
    target: Target


def ipv4(text):
    return int(ipaddress.IPv4Address(text))


def ipv6(text):
    return int(ipaddress.IPv6Address(text))


def route(text, target):
    """Route from 'a.b.c.d/n' or 'x::/n' notation."""
    address, length = text.split("/")
    v6 = ":" in address
    return Route(v6, ipv6(address) if v6 else ipv4(address), int(length), target)


def route_key(item):
    width = KEY_BITS if item.v6 else 32
    if not 0 <= item.length <= width:
        raise ModelError(f"prefix length {item.length} out of range")
    key = key_of(item.v6, item.prefix)
    kept = key & ~mask(KEY_BITS - item.length) if item.length < KEY_BITS else key
    if kept != key:
        raise ModelError(f"route {item.prefix:#x}/{item.length} has bits beyond its length")
    return key


def longest_match(routes, v6, dest):
    """Plain longest-prefix match over a route list, for checking built tables."""
    key = key_of(v6, dest)
    best = None
    for item in routes:
        if item.v6 != v6:
            continue
        prefix = route_key(item)
        if item.length and key >> (KEY_BITS - item.length) != prefix >> (KEY_BITS - item.length):
            continue
        if best is None or item.length > best.length:
            best = item
    return best


def resolve_routes(tables, table_id, v6, dest):
    """Request outcome from route lists alone: (status, passes, final table, target)."""
    visited = []
    table = table_id
    for number in range(1, PASS_LIMIT + 1):
        visited.append(table)
        best = longest_match(tables.get(table, ()), v6, dest)
        if best is None or not best.target.valid:
            return REASON_NO_ROUTE, number, table, best and best.target
        target = best.target
        if target.ttype == TYPE_NEXT_HOP or target.ttype >= 4:
            return 0, number, table, target
        if number == PASS_LIMIT:
            return REASON_PASS_LIMIT, number, table, target
        if target.next_table in visited:
            return REASON_REVISIT, number, table, target
        table = target.next_table
    raise AssertionError("pass loop ended without a result")


# ---------------------------------------------------------- table builder
class TableFull(ModelError):
    pass


class TableTooDeep(ModelError):
    pass


@dataclass
class _KeyRoute:
    key: int
    length: int
    target: Target


class TableBuilder:
    """Lays out route tables as root, trie and target words.

    Nodes use path compression (skips of up to 64 bits) and strides of up to
    four bits.  A skip ends where a prefix ends or the paths divide.  A level 8
    node takes the remaining bits as its stride and keeps the prefixes of full
    stride as results in its child bitmap.  Runs of identical target words are
    shared between nodes.
    """

    def __init__(self, memories=None, share_targets=True):
        self.memories = memories if memories is not None else Memories()
        self.share_targets = share_targets
        self.next_free = {mem: 0 for mem in range(1, MEM_TARGET + 1)}
        self.pending = []
        self.tables = {}

    # ---- raw words
    def place(self, mem, addr, data):
        self.memories.write(mem, addr, data)
        self.pending.append(TableWrite(mem, addr, data & mask(MEMORY_WIDTH[mem])))

    def reserve(self, mem, count):
        base = self.next_free[mem]
        if base + count > MEMORY_WORDS:
            raise TableFull(f"memory {mem} has no room for {count} more words")
        self.next_free[mem] = base + count
        return base

    def take_writes(self):
        order = {MEM_ENCAP: 0, MEM_TARGET: 1, MEM_ROOT: 99}
        for level in range(1, TRIE_LEVELS + 1):
            order[level] = 10 - level
        writes = sorted(self.pending, key=lambda item: order[item.mem])
        self.pending = []
        return writes

    def add_encap(self, index, data):
        self.place(MEM_ENCAP, index, data)

    def add_targets(self, targets):
        words = [target.pack() for target in targets]
        if self.share_targets:
            used = self.next_free[MEM_TARGET]
            image = self.memories.words[MEM_TARGET]
            written = self.memories.written[MEM_TARGET]
            for base in range(0, used - len(words) + 1):
                if image[base:base + len(words)] == words and all(written[base:base + len(words)]):
                    return base
        base = self.reserve(MEM_TARGET, len(words))
        for offset, word in enumerate(words):
            self.place(MEM_TARGET, base + offset, word)
        return base

    # ---- tables
    def add_table(self, table_id, routes, max_stride=4, max_skip=64, start_pos=0):
        if table_id in self.tables:
            raise ModelError(f"table {table_id} built twice")
        word = self.layout(routes, max_stride, max_skip, start_pos)
        self.tables[table_id] = list(routes)
        self.place(MEM_ROOT, table_id, word)

    def layout(self, routes, max_stride=4, max_skip=64, start_pos=0):
        """Write the nodes and targets of a route list and return its root word."""
        if not 1 <= max_stride <= MAX_STRIDE or not 0 <= max_skip <= MAX_SKIP:
            raise ModelError("stride or skip limit out of range")
        halves = []
        for v6 in (False, True):
            family = [item for item in routes if item.v6 == v6]
            halves.append(self._build_half(family, max_stride, max_skip, start_pos))
        return pack_root(*halves)

    def _build_half(self, routes, max_stride, max_skip, start_pos):
        seen = set()
        keyed = []
        for item in routes:
            key = route_key(item)
            if (key, item.length) in seen:
                raise ModelError(f"route {item.prefix:#x}/{item.length} given twice")
            seen.add((key, item.length))
            keyed.append(_KeyRoute(key, item.length, item.target))

        default = [item for item in keyed if item.length == 0]
        rest = [item for item in keyed if item.length > 0]
        if any(item.length < start_pos for item in rest):
            raise ModelError("a route is shorter than the start position")
        default_valid = bool(default)
        default_target = self.add_targets([default[0].target]) if default else 0
        if not rest:
            return RootHalf(default_valid=default_valid, default_target=default_target)

        slot = self.reserve(1, 1)
        self._build_node(rest, start_pos, 1, slot, max_stride, max_skip)
        return RootHalf(valid=True, node_ptr=slot, start_pos=start_pos,
                        default_valid=default_valid, default_target=default_target)

    def _build_node(self, routes, pos, level, slot, max_stride, max_skip):
        # skip
        skip = 0
        while skip < max_skip:
            here = pos + skip
            if any(item.length == here for item in routes):
                break
            if len({key_bit(item.key, here) for item in routes}) > 1:
                break
            skip += 1
        start = pos + skip
        skip_bits = key_bits(routes[0].key, pos, skip) << (64 - skip) if skip else 0
        path_goes_on = (skip == max_skip and skip > 0
                        and all(item.length > start for item in routes)
                        and len({key_bit(item.key, start) for item in routes}) == 1)

        # stride
        depth = max(item.length for item in routes) - start
        if level == TRIE_LEVELS:
            if depth > max_stride:
                raise TableTooDeep(f"prefixes reach {depth} bits past level 8 at bit {start}")
            stride = depth
        elif path_goes_on:
            stride = 0
        elif depth < max_stride:
            stride = depth + 1
        else:
            stride = max_stride

        # prefixes, children and results
        prefixes = {}
        children = {}
        for item in routes:
            length = item.length - start
            if length < stride:
                bit = (1 << length) - 1 + key_bits(item.key, start, length)
                prefixes[bit] = item.target
            else:
                index = key_bits(item.key, start, stride)
                children.setdefault(index, []).append(item)

        prefix_bitmap = sum(1 << bit for bit in prefixes)
        result_base = self.add_targets([prefixes[bit] for bit in sorted(prefixes)]) if prefixes else 0
        child_bitmap = sum(1 << index for index in children)
        child_base = 0
        if children and level == TRIE_LEVELS:
            child_base = self.add_targets([children[index][0].target for index in sorted(children)])
        elif children:
            child_base = self.reserve(level + 1, len(children))
            for rank, index in enumerate(sorted(children)):
                self._build_node(children[index], start + stride, level + 1,
                                 child_base + rank, max_stride, max_skip)

        node = Node(valid=True, skip_len=skip, skip_bits=skip_bits, stride=stride,
                    child_bitmap=child_bitmap, child_base=child_base,
                    prefix_bitmap=prefix_bitmap, result_base=result_base)
        self.place(level, slot, node.pack())
