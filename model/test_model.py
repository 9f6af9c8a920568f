# ============================================================================
# test_model.py  Gelada-RRU reference model tests
# ============================================================================
import random
import re
import tempfile
import unittest
from pathlib import Path

import make_cases
from rru_model import (MEM_ROOT, MEM_TARGET, REASON_NO_ROUTE, REASON_PASS_LIMIT,
                       REASON_REVISIT, ContextEntry, Memories, Node, Request, ResultEntry, RootHalf,
                       Route, TableBuilder, Target, UnwrittenRead, exception_word, ipv4, ipv6,
                       key_bit, key_of, longest_match, mask, pack_root, resolve, respond,
                       result_word, route, walk)

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "rru_pkg.sv"


# --------------------------------------------------------- package reader
def package_text():
    return PACKAGE.read_text()


def package_constants():
    return {name: int(value) for name, value in
            re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", package_text())}


def package_struct(name):
    """Field name -> (lsb, width) of a packed struct, first field most significant."""
    match = re.search(r"typedef\s+struct\s+packed\s*\{([^{}]*)\}\s*" + name + r"\s*;",
                      package_text())
    if match is None:
        raise AssertionError(f"{name} not found in {PACKAGE}")
    fields = []
    for line in match.group(1).splitlines():
        text = line.split("//", 1)[0].strip()
        if not text:
            continue
        found = re.fullmatch(r"logic\s*(?:\[(\d+):0\])?\s*(\w+)\s*;", text)
        if found is None:
            raise AssertionError(f"{name}: cannot read '{text}'")
        fields.append((found.group(2), int(found.group(1) or 0) + 1))
    layout = {}
    lsb = sum(width for _, width in fields)
    for field_name, width in fields:
        lsb -= width
        layout[field_name] = (lsb, width)
    return layout


def single_field_words(cls, layout, rename=None):
    """Pack each field alone at its maximum and return name -> packed word."""
    rename = rename or {}
    words = {}
    for field_name, (_, width) in layout.items():
        if field_name == "reserved":
            continue
        attribute = rename.get(field_name, field_name)
        value = True if width == 1 else mask(width)
        words[field_name] = cls(**{attribute: value}).pack()
    return words


class PackageLayout(unittest.TestCase):
    def check_struct(self, cls, name, defaults=None, rename=None):
        layout = package_struct(name)
        zero = cls(**(defaults or {})).pack()
        for field_name, word in single_field_words(
                lambda **kw: cls(**{**(defaults or {}), **kw}), layout, rename).items():
            lsb, width = layout[field_name]
            self.assertEqual(word ^ zero, mask(width) << lsb, f"{name}.{field_name}")

    def test_root_half(self):
        self.check_struct(RootHalf, "root_half_t")

    def test_node(self):
        self.check_struct(Node, "node_t", defaults={"valid": False})

    def test_target(self):
        self.check_struct(Target, "target_t", defaults={"valid": False}, rename={})

    def test_context_entry(self):
        self.check_struct(ContextEntry, "ctx_entry_t",
                          defaults={"handle": 0, "flow_tag": 0, "table_id": 0, "v6": False})

    def test_result_entry(self):
        self.check_struct(ResultEntry, "result_entry_t",
                          defaults={"status": 0, "pass_m1": 0, "final_table": 0})

    def test_request_word(self):
        constants = package_constants()
        request = Request(table_id=0xFF, v6=True, dest=mask(128), flow_tag=mask(32), handle=mask(16))
        expected = (mask(128) << constants["REQ_DEST_LSB"]
                    | mask(32) << constants["REQ_FLOW_LSB"]
                    | mask(8) << constants["REQ_TABLE_LSB"]
                    | 1 << constants["REQ_V6_BIT"]
                    | mask(16) << constants["REQ_HANDLE_LSB"])
        self.assertEqual(request.pack(), expected)
        self.assertEqual(request.pack() >> 185, 0)
        self.assertEqual(Request.unpack(request.pack()), request)

    def test_result_word(self):
        constants = package_constants()
        request = Request(table_id=1, v6=False, dest=0, flow_tag=0x89ABCDEF, handle=0x1234)
        entry = ResultEntry(status=0, pass_m1=3, final_table=0x5A, ttype=5, encap_index=0xC3,
                            next_hop=0x12_3456_789A)
        word = result_word(request, entry, 0xFEDC << 100 | 0x77)
        expected = ((0xFEDC << 100 | 0x77) << constants["RES_ENCAP_LSB"]
                    | 0x12_3456_789A << constants["RES_NHOP_LSB"]
                    | 0xC3 << constants["RES_EIDX_LSB"]
                    | 0x5A << constants["RES_TABLE_LSB"]
                    | 5 << constants["RES_TYPE_LSB"]
                    | 4 << constants["RES_PASS_LSB"]
                    | 0x89ABCDEF << constants["RES_FLOW_LSB"]
                    | 0x1234 << constants["RES_HANDLE_LSB"])
        self.assertEqual(word, expected)
        self.assertEqual(word >> 240, 0)

    def test_exception_word(self):
        constants = package_constants()
        request = Request(table_id=1, v6=True, dest=0, flow_tag=0x0BADF00D, handle=0xBEEF)
        entry = ResultEntry(status=REASON_REVISIT, pass_m1=1, final_table=0xE1)
        word = exception_word(request, entry)
        expected = (0xBEEF << constants["EXC_HANDLE_LSB"]
                    | 0x0BADF00D << constants["EXC_FLOW_LSB"]
                    | REASON_REVISIT << constants["EXC_REASON_LSB"]
                    | 0xE1 << constants["EXC_TABLE_LSB"]
                    | 2 << constants["EXC_PASS_LSB"])
        self.assertEqual(word, expected)
        self.assertEqual(word >> 63, 0)

    def test_reason_codes(self):
        codes = dict(re.findall(r"localparam\s+logic\s*\[3:0\]\s+(REASON_\w+)\s*=\s*4'd(\d+)",
                                package_text()))
        self.assertEqual(int(codes["REASON_NO_ROUTE"]), REASON_NO_ROUTE)
        self.assertEqual(int(codes["REASON_PASS_LIMIT"]), REASON_PASS_LIMIT)
        self.assertEqual(int(codes["REASON_REVISIT"]), REASON_REVISIT)


# ------------------------------------------------------------ hand walks
def hand_memories():
    """Table 4, IPv4: default target 7, level 1 node 3 with skip 1010 and stride 2."""
    memories = Memories()
    root = pack_root(RootHalf(valid=True, node_ptr=3, start_pos=0, default_valid=True,
                              default_target=7), RootHalf())
    memories.write(MEM_ROOT, 4, root)
    node = Node(skip_len=4, skip_bits=0b1010 << 60, stride=2,
                prefix_bitmap=0b101, result_base=20,
                child_bitmap=0b1101, child_base=40)
    memories.write(1, 3, node.pack())
    memories.write(2, 41, Node(valid=False).pack())
    return memories


class HandWalks(unittest.TestCase):
    def test_key_bits(self):
        key = key_of(False, 0x8000_0001 | 1 << 100)
        self.assertEqual(key_bit(key, 0), 1)
        self.assertEqual(key_bit(key, 31), 1)
        self.assertEqual(key_bit(key, 32), 0)
        self.assertEqual(key_bit(key, 200), 0)
        self.assertEqual(key_of(True, 1), 1)
        self.assertEqual(key_bit(key_of(True, 1), 127), 1)

    def test_internal_prefix_and_child(self):
        # 1010 10..: skip matches, c = 2, prefix l = 1 at b = 2 is rank 1, child rank 1
        outcome = walk(hand_memories(), 4, False, 0xA800_0000)
        self.assertEqual((outcome.best_valid, outcome.best), (True, 21))
        self.assertEqual(outcome.levels, [(1, 3), (2, 41)])
        self.assertEqual(outcome.stop, "invalid node")

    def test_shorter_prefix_no_child(self):
        # 1010 01..: c = 1, only the l = 0 prefix at b = 0 matches, no child 1
        outcome = walk(hand_memories(), 4, False, 0xA400_0000)
        self.assertEqual((outcome.best, outcome.stop), (20, "no child"))

    def test_skip_mismatch_keeps_default(self):
        outcome = walk(hand_memories(), 4, False, 0xB000_0000)
        self.assertEqual((outcome.best_valid, outcome.best, outcome.stop), (True, 7, "skip mismatch"))

    def test_level_8_result_beats_internal_prefix(self):
        memories = Memories()
        memories.write(MEM_ROOT, 9, pack_root(RootHalf(), RootHalf(valid=True, node_ptr=0)))
        for level in range(1, 8):
            memories.write(level, 0, Node(stride=0, child_bitmap=1, child_base=0).pack())
        memories.write(8, 0, Node(skip_len=1, skip_bits=1 << 63, stride=2, prefix_bitmap=1,
                                  result_base=100, child_bitmap=0b0100, child_base=200).pack())
        hit = walk(memories, 9, True, 0b110 << 125)
        self.assertEqual((hit.best, hit.stop, len(hit.levels)), (200, "level 8 result", 8))
        internal = walk(memories, 9, True, 0b111 << 125)
        self.assertEqual((internal.best, internal.stop), (100, "no child"))

    def test_key_position_past_the_key(self):
        # levels start at 100, 164, 228 and 256 and read zeros past bit 127
        memories = Memories()
        memories.write(MEM_ROOT, 7, pack_root(RootHalf(valid=True, node_ptr=36, start_pos=100,
                                                       default_valid=True, default_target=200),
                                              RootHalf()))
        memories.write(1, 36, Node(skip_len=64, stride=0, child_bitmap=1, child_base=66).pack())
        memories.write(2, 66, Node(skip_len=64, stride=0, child_bitmap=1, child_base=67).pack())
        memories.write(3, 67, Node(skip_len=28, stride=0, child_bitmap=1, child_base=65).pack())
        memories.write(4, 65, Node(skip_len=8, stride=1, prefix_bitmap=1, result_base=216).pack())
        outcome = walk(memories, 7, False, 0xFFFF_FFFF)
        self.assertEqual((outcome.best_valid, outcome.best, outcome.stop), (True, 216, "no child"))
        self.assertEqual(outcome.levels, [(1, 36), (2, 66), (3, 67), (4, 65)])

        # table 8, IPv6: skips of 1, 64 and 64 from 127 also reach 256
        memories.write(MEM_ROOT, 8, pack_root(RootHalf(), RootHalf(valid=True, node_ptr=37, start_pos=127,
                                                                   default_valid=True, default_target=200)))
        memories.write(1, 37, Node(skip_len=1, skip_bits=1 << 63, child_bitmap=1, child_base=68).pack())
        memories.write(2, 68, Node(skip_len=64, child_bitmap=1, child_base=69).pack())
        memories.write(3, 69, Node(skip_len=64, child_bitmap=1, child_base=70).pack())
        memories.write(4, 70, Node(skip_len=8, stride=1, prefix_bitmap=1, result_base=218).pack())
        for dest in (mask(128), 1):
            self.assertEqual(walk(memories, 8, True, dest).best, 218)

    def test_deepest_key_position(self):
        # table 11: start 127 and seven nodes of skip 64 and stride 4 put level 8 at 603
        memories = Memories()
        memories.write(MEM_ROOT, 11, pack_root(RootHalf(), RootHalf(valid=True, node_ptr=71, start_pos=127,
                                                                    default_valid=True, default_target=200)))
        for level in range(1, 8):
            memories.write(level, 71, Node(skip_len=64, stride=4, child_bitmap=1, child_base=71).pack())
        memories.write(8, 71, Node(skip_len=64, stride=4, child_bitmap=1, child_base=219).pack())
        hit = walk(memories, 11, True, mask(128) ^ 1)
        self.assertEqual((hit.best_valid, hit.best, hit.stop, len(hit.levels)), (True, 219, "level 8 result", 8))
        miss = walk(memories, 11, True, mask(128))
        self.assertEqual((miss.best, miss.stop), (200, "skip mismatch"))

    def test_unwritten_word(self):
        with self.assertRaises(UnwrittenRead):
            walk(Memories(), 0, False, 0)


# ---------------------------------------------------------- pass end rules
class PassEnd(unittest.TestCase):
    def setUp(self):
        builder = TableBuilder()
        builder.add_encap(2, 0xE)
        hop = Target(encap_index=2, next_hop=0x55)

        def link(table_id):
            return Target(ttype=1, next_table=table_id, encap_index=9)

        builder.add_table(1, [route("10.1.0.0/16", link(2)), route("10.2.0.0/16", link(2)),
                              route("10.3.0.0/16", link(1)), route("10.5.0.0/16", Target(ttype=5, encap_index=2)),
                              route("10.6.0.0/16", Target(valid=False))])
        builder.add_table(2, [route("10.1.0.0/16", link(3)), route("10.2.0.0/16", link(1))])
        builder.add_table(3, [route("10.1.0.0/16", link(4))])
        builder.add_table(4, [route("10.1.0.0/16", link(1)), route("0.0.0.0/0", hop)])
        self.memories = builder.memories

    def outcome(self, dest):
        entry = resolve(self.memories, 1, False, ipv4(dest))
        return entry.status, entry.passes, entry.final_table

    def test_pass_limit_wins_over_revisit(self):
        self.assertEqual(self.outcome("10.1.0.1"), (REASON_PASS_LIMIT, 4, 4))

    def test_revisit_of_original_table(self):
        self.assertEqual(self.outcome("10.2.0.1"), (REASON_REVISIT, 2, 2))

    def test_revisit_of_own_table(self):
        self.assertEqual(self.outcome("10.3.0.1"), (REASON_REVISIT, 1, 1))

    def test_reserved_type_resolves_as_next_hop(self):
        entry = resolve(self.memories, 1, False, ipv4("10.5.0.1"))
        self.assertEqual((entry.status, entry.ttype, entry.passes), (0, 5, 1))
        stream, word = respond(self.memories, Request(1, False, ipv4("10.5.0.1"), 3, 4))
        self.assertEqual((stream, word & mask(128)), (1, 0xE))

    def test_invalid_target_and_no_route(self):
        self.assertEqual(self.outcome("10.6.0.1"), (REASON_NO_ROUTE, 1, 1))
        self.assertEqual(self.outcome("10.9.0.1"), (REASON_NO_ROUTE, 1, 1))

    def test_default_route(self):
        entry = resolve(self.memories, 4, False, ipv4("192.0.2.1"))
        self.assertEqual((entry.status, entry.next_hop), (0, 0x55))


# ------------------------------------------------------------ table builder
class Builder(unittest.TestCase):
    def test_host_route_ends_in_level_8(self):
        host = ipv4("172.16.93.45")
        hop = Target(next_hop=1)
        routes = [Route(False, host, 32, Target(next_hop=2))]
        routes += [Route(False, host ^ 1 << bit, 32, hop) for bit in range(32)]
        builder = TableBuilder()
        builder.add_table(6, routes)
        outcome = walk(builder.memories, 6, False, host)
        self.assertEqual((len(outcome.levels), outcome.stop), (8, "level 8 result"))
        self.assertEqual(Target.unpack(builder.memories.words[MEM_TARGET][outcome.best]).next_hop, 2)

    def test_long_skip_uses_stride_0(self):
        builder = TableBuilder()
        builder.add_table(1, [route("2001:db8::1/128", Target())])
        first = Node.unpack(builder.memories.words[1][0])
        self.assertEqual((first.skip_len, first.stride, first.child_bitmap), (64, 0, 1))
        outcome = walk(builder.memories, 1, True, ipv6("2001:db8::1"))
        self.assertEqual((outcome.best_valid, len(outcome.levels)), (True, 2))

    def test_families_are_apart(self):
        builder = TableBuilder()
        builder.add_table(1, [route("10.0.0.0/8", Target(next_hop=1)), route("::/0", Target(next_hop=2))])
        self.assertFalse(walk(builder.memories, 1, False, ipv4("9.9.9.9")).best_valid)
        outcome = walk(builder.memories, 1, True, ipv6("2001:db8::a00:1"))
        self.assertEqual(Target.unpack(builder.memories.words[MEM_TARGET][outcome.best]).next_hop, 2)

    def test_random_tables_match_longest_prefix(self):
        rng = random.Random(11)
        for max_stride in (1, 2, 3, 4):
            for v6, width in ((False, 32), (True, 128)):
                count = iter(range(1000))
                routes = make_cases.nested_routes(rng, v6, [(0, 0)], 12, width,
                                                  lambda: Target(next_hop=next(count)))
                if max_stride % 2:
                    routes.append(Route(v6, 0, 0, Target(next_hop=999)))
                builder = TableBuilder(share_targets=False)
                try:
                    builder.add_table(0, routes, max_stride=max_stride)
                except make_cases.TableTooDeep:
                    continue
                for _ in range(300):
                    item = rng.choice(routes)
                    dest = make_cases.inside(rng, item) ^ (rng.getrandbits(2) << rng.randrange(width - 1))
                    outcome = walk(builder.memories, 0, v6, dest)
                    best = longest_match(routes, v6, dest)
                    got = (Target.unpack(builder.memories.words[MEM_TARGET][outcome.best]).next_hop
                           if outcome.best_valid else None)
                    self.assertEqual(got, best and best.target.next_hop)


# ------------------------------------------------------------------ files
class Files(unittest.TestCase):
    def test_round_trip_and_bad_line(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "tables.hex"
            make_cases.write_hex(path, 140, [1, 1 << 139])
            lines = path.read_text().splitlines()
            self.assertEqual(lines[0], "// generated by model/make_cases.py")
            self.assertEqual(len(lines[1]), 35)
            self.assertEqual(make_cases.read_hex(path, 140), [1, 1 << 139])
            path.write_text(path.read_text() + "123\n")
            with self.assertRaises(make_cases.CaseError):
                make_cases.read_hex(path, 140)

    def test_committed_cases_match_the_model(self):
        for name in make_cases.CASES:
            with self.subTest(case=name):
                folder = make_cases.CASES_DIR / name
                writes, requests, events, expected = make_cases.load_case(folder)
                self.assertTrue(requests)
                self.assertEqual(make_cases.expected_from(writes, requests, events), expected)


if __name__ == "__main__":
    unittest.main()
