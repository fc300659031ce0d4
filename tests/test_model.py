import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import dcc_model as m  # noqa: E402
import secded  # noqa: E402


def build_tables():
    memory = m.PageTableMemory()
    root = memory.new_table()
    return memory, root


def test_walk_reads_four_levels_at_vpn_slices():
    memory, root = build_tables()
    vpn = 0x123456789
    leaf = memory.map(root, vpn, m.leaf_pte(0x4242))
    walk = m.walk(memory, root, vpn)
    assert len(walk.reads) == 4
    assert walk.reads[0] == m.word_address(root, vpn >> 27)
    assert walk.reads[3] == leaf and leaf & 0x1FF == vpn & 0x1FF
    assert not walk.fault


def test_outcomes_follow_the_leaf_pte():
    memory, root = build_tables()
    cases = {
        0x10: (m.leaf_pte(0x500, noncacheable=True), False, m.Response(pfn=0x500, nc=True)),
        0x11: (m.leaf_pte(0x501, writable=False), True, m.FAULT),
        0x12: (m.leaf_pte(0x502, writable=False), False, m.Response(allocate=True)),
        0x13: (m.fill_complete(m.leaf_pte(0x503) | m.PTE_PU, 0x77), True, m.Response(pfn=0x77)),
        0x14: (m.leaf_pte(0x504) | m.PTE_PU, False, m.Response(hold=True)),
        0x15: (m.leaf_pte(0x505, present=False), False, m.FAULT),
    }
    for vpn, (pte, _, _) in cases.items():
        memory.map(root, vpn, pte)
    for vpn, (_, write, expected) in cases.items():
        assert m.miss_outcome(m.walk(memory, root, vpn), write) == expected, hex(vpn)
    assert m.miss_outcome(m.walk(memory, root, 0x999), False) == m.FAULT
    leaf = m.walk(memory, root, 0x10).reads[2]
    assert m.miss_outcome(m.walk(memory, root, 0x10, error_addresses={leaf}), False) == m.FAULT
    assert m.response_fields(m.FAULT) == (1, 0, 0)


def test_leaf_writes_have_three_forms():
    pte = m.leaf_pte(0x1234) | (0xABC << 52) | (1 << 7)
    start = m.pending_update(pte)
    done = m.fill_complete(start, 0x5)
    assert m.classify_leaf_write(pte, start, 0x1234) == "fill start"
    assert m.classify_leaf_write(start, done, 0x1234) == "fill complete"
    assert m.pte_page(done) == 0x5 and done >> 52 == 0xABC
    locked = m.pending_update(done)
    assert m.classify_leaf_write(done, locked, 0x1234) == "eviction start"
    assert m.classify_leaf_write(locked, m.eviction_complete(locked, 0x1234), 0x1234) == "eviction complete"
    assert m.classify_leaf_write(locked, m.eviction_complete(locked, 0x1234) | m.PTE_PU, 0x1234) is None
    assert m.classify_leaf_write(locked, m.eviction_complete(locked, 0x1235), 0x1234) is None
    assert m.classify_leaf_write(start, done ^ (1 << 7), 0x1234) is None
    assert m.classify_leaf_write(pte, m.fill_complete(pte, 5), 0x1234) is None


def test_reverse_map_words_round_trip():
    words = m.rmap_words(0x9ABCDEF01, 0xFEDCBA987, (0x1F0000 << 9) | (0xFEDCBA987 & 0x1FF), 5, residence=0x81, dirty=True)
    fields = m.rmap_fields(*words)
    assert fields["ppn"] == 0x9ABCDEF01 and fields["slot"] == 5 and fields["valid"]
    assert fields["vpn"] == 0xFEDCBA987 and fields["residence"] == 0x81 and fields["dirty"]
    assert words[1] >> 57 == 0
    assert m.rmap_cache_slot(0x203) == (1, 1, 1)
    assert m.rmap_address(0x1000, 3) == 0x1006


def test_secded_single_corrected_double_and_poison_flagged():
    generator = random.Random(7)
    for _ in range(40):
        data = generator.getrandbits(64)
        check = secded.encode(data)
        bit = generator.randrange(64)
        out = m.pass_lane(data ^ (1 << bit), check)
        assert out[0] == data and out[2] and not out[3] and out[1] == check
        first, second = generator.sample(range(64), 2)
        bad = data ^ (1 << first) ^ (1 << second)
        out = m.pass_lane(bad, check)
        assert out[3] and out[1] == secded.encode(bad) ^ 0x3
        assert secded.decode(out[0], out[1])[1] == secded.UNCORRECTABLE
    assert m.ecc_log(0x12345, 100, 0b0100, False) == 0x12345 | (100 << 20) | (4 << 27)


def test_pte_cache_fill_way_and_eviction_update():
    cache = m.PteCache()
    vpn = 0x155
    old = m.fill_complete(m.leaf_pte(0x10) | m.PTE_PU, 7)
    assert cache.fill(3, vpn, m.leaf_pte(0x10)) is None
    assert cache.fill(3, vpn, old) == 0
    other = m.fill_complete(m.leaf_pte(0x11) | m.PTE_PU, 9)
    assert cache.fill(3, vpn + 0x100, other) == 1
    assert cache.fill(3, vpn, old) == 0
    newer = m.fill_complete(m.leaf_pte(0x12) | m.PTE_PU, 12)
    assert cache.fill(4, vpn + 0x200, newer) == 1
    cache.invalidate_key(3, vpn)
    assert cache.lookup(3, vpn) is None
    cache.fill(3, vpn, newer)
    cache.fill(5, vpn, old)
    cache.evict_frame(vpn, 7)
    assert cache.lookup(5, vpn) is None
    assert cache.lookup(3, vpn) == newer


def test_root_write_removes_only_its_slot():
    cache = m.PteCache()
    vc = m.fill_complete(m.leaf_pte(0x10) | m.PTE_PU, 7)
    nc = m.leaf_pte(0x20, noncacheable=True)
    cache.fill(0, 0x41, vc)
    cache.fill(1, 0x41, nc)
    cache.fill(0, 0x7FF, nc)
    cache.invalidate_slot(0)
    assert cache.lookup(0, 0x41) is None and cache.lookup(0, 0x7FF) is None
    assert cache.lookup(1, 0x41) == nc


def test_stale_walks_and_allocations():
    assert not m.walk_is_stale(False, False, False)
    assert m.walk_is_stale(False, False, True)
    assert m.walk_is_stale(False, True, False) and m.walk_is_stale(True, False, False)
    assert m.allocation_proceeds(False, False)
    assert not m.allocation_proceeds(True, False) and not m.allocation_proceeds(False, True)
    assert m.allocation_fills(False) and not m.allocation_fills(True)


def test_eviction_writes_only_a_pte_that_still_names_its_frame():
    cached = m.fill_complete(m.leaf_pte(0x500) | m.PTE_PU, 0x42)
    assert m.eviction_writes_pte(cached, 0x42, 0x500)
    assert not m.eviction_writes_pte(m.fill_complete(m.leaf_pte(0x500) | m.PTE_PU, 0x43), 0x42, 0x500)
    assert m.eviction_writes_pte(m.pending_update(m.leaf_pte(0x500)), 0x42, 0x500)
    assert not m.eviction_writes_pte(m.leaf_pte(0x500), 0x42, 0x500)
    assert not m.eviction_writes_pte(m.pending_update(m.leaf_pte(0x501)), 0x42, 0x500)


def test_pte_lock_waits_evicts_and_releases():
    lock = m.PteLock()
    address = 0x1234_5678
    cached = m.fill_complete(m.leaf_pte(0x500) | m.PTE_PU, 0x42)
    assert lock.command(2, 0x99, address) and lock.status() == 0b001
    assert not lock.command(2, 0x98, address + 1)
    assert lock.take({address}, cached) is None and lock.status() == 0b001
    assert lock.take(set(), cached) == ("evict", 0x42) and lock.status() == 0b100
    assert lock.locks(address) and not lock.locks(address + 1)
    assert not lock.command(2, 0x99, address)
    assert not lock.release(2, 0x98) and lock.status() == 0b100
    assert lock.release(2, 0x99) and lock.status() == 0 and not lock.locks(address)
    assert lock.command(3, 0x10, address)
    assert not lock.release(3, 0x10) and lock.status() == 0b001
    assert lock.take(set(), m.leaf_pte(0x600)) == ("no frame",) and lock.status() == 0b110
    assert lock.release(3, 0x10) and lock.status() == 0b010
    lock.command(3, 0x10, address)
    assert lock.status() == 0b001
    assert lock.take(set(), m.leaf_pte(0x600, noncacheable=True) | m.PTE_VC) == ("no frame",)
    lock.release(3, 0x10)
    lock.command(3, 0x10, address)
    assert lock.take(set(), cached, error=True) == ("error",) and lock.status() == 0b1100
    assert lock.locks(address) and lock.release(3, 0x10) and lock.status() == 0b1000


def test_notices_of_a_core_and_their_voiding():
    core = m.CoreNotices()
    core.replace(5)
    core.replace(9)
    assert core.next_miss() == 5 and core.next_miss() is None
    core.replace(5)
    core.shootdown(5)
    assert core.next_miss() is None
    assert m.notice_voided(5, {5}, set()) and m.notice_voided(5, set(), {5})
    assert not m.notice_voided(5, {4}, {6})


def test_free_order_and_forced_eviction():
    frames = m.Frames(4, low_mark=1, high_mark=2)
    steps = [frames.sweep_step() for _ in range(3)]
    assert steps == [("push", 0), ("push", 1), None]
    assert [frames.allocate(), frames.allocate()] == [0, 1]
    frames.answer(0, 0b1, dirty=True)
    frames.answer(1, 0b10)
    assert frames.sweep_step() == ("push", 2)
    assert frames.sweep_step() == ("push", 3)
    assert [frames.allocate(), frames.allocate()] == [2, 3]
    frames.answer(2, 0b100)
    frames.answer(3, 0b1000)
    assert frames.sweep_step() == ("evict", 0, 0b1, True)
    frames.notice(2, 2)
    assert frames.sweep_step() == ("evict", 2, 0, False)
    assert frames.free == [0, 2]


def test_register_access_rules():
    registers = m.RegisterFile()
    assert registers.access(0x000, False) == (m.OKAY, m.ID_VALUE)
    assert registers.access(0x110, False) == (m.OKAY, (64 << 16) | 16)
    assert registers.access(0x000, False, size=1)[0] == m.ERROR
    assert registers.access(0x00C, False)[0] == m.ERROR
    assert registers.access(0x104, True, wdata=0xFFFFFFFF) == (m.OKAY, 0)
    assert registers.access(0x104, False) == (m.OKAY, 0x1FFFFF)
    registers.access(0x148, True, wdata=0x89ABCDEF)
    registers.access(0x14C, True, wdata=0x35)
    assert registers.roots[1] == 0x589ABCDEF and registers.commands[-1] == ("root", 1, 0x589ABCDEF)
    registers.access(0x120, True, wdata=0x1234)
    registers.access(0x124, True, wdata=0x305)
    registers.access(0x128, True, wdata=1)
    assert registers.commands[-1] == ("invalidate", 3, 0x500001234)
    registers.access(0x130, True, wdata=0x89ABCDEF)
    registers.access(0x134, True, wdata=0xFFFF_FFFF)
    assert registers.access(0x134, False) == (m.OKAY, 0x1FFF)
    registers.access(0x128, True, wdata=3)
    assert registers.commands[-1] == ("lock pte", 3, 0x500001234, 0x1FFF_89ABCDEF)
    registers.access(0x128, True, wdata=4)
    assert registers.commands[-1] == ("release", 3, 0x500001234)
    assert registers.access(0x138, False)[0] == m.ERROR
    registers.count(0x1C0, 5)
    registers.access(0x1C0, True, wdata=0x99)
    assert registers.access(0x1C0, False) == (m.OKAY, 0)
    registers.values[0x180] = 1
    registers.access(0x008, True, wdata=1)
    assert registers.irq()
    registers.access(0x180, True, wdata=1)
    assert not registers.irq()
    registers.core_in_reset = True
    assert registers.access(0x104, False)[0] == m.ERROR
    assert registers.access(0x004, False) == (m.OKAY, 0)
    assert registers.access(0x008, False) == (m.OKAY, 1)
