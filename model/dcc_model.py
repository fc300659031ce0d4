import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import secded  # noqa: E402

# FORMATS
VPN_BITS = 36
PPN_MASK = (1 << 36) - 1
FRAME_MASK = (1 << 20) - 1
WORD_ADDRESS_MASK = (1 << 45) - 1

PTE_P = 1 << 0
PTE_W = 1 << 1
PTE_NC = 1 << 2
PTE_VC = 1 << 3
PTE_PU = 1 << 4
PTE_PAGE_SHIFT = 12
PTE_PAGE_MASK = PPN_MASK << PTE_PAGE_SHIFT

BEATS_PER_PAGE = 128
LANES = 4
INBOUND_CREDITS = 128
OUTBOUND_CREDITS = 32


def table_entry(next_ppn):
    return PTE_P | ((next_ppn & PPN_MASK) << PTE_PAGE_SHIFT)


def leaf_pte(ppn, writable=True, noncacheable=False, present=True, extra=0):
    value = (ppn & PPN_MASK) << PTE_PAGE_SHIFT
    value |= PTE_P if present else 0
    value |= PTE_W if writable else 0
    value |= PTE_NC if noncacheable else 0
    return value | extra


def pte_page(pte):
    return (pte >> PTE_PAGE_SHIFT) & PPN_MASK


def with_page(pte, page):
    return (pte & ~PTE_PAGE_MASK) | ((page & PPN_MASK) << PTE_PAGE_SHIFT)


def vpn_index(vpn, level):
    return (vpn >> (27 - 9 * level)) & 0x1FF


def word_address(table_ppn, index):
    return ((table_ppn & PPN_MASK) << 9) | (index & 0x1FF)


# PAGE TABLES
class PageTableMemory:
    """Word-addressed memory behind the page-table port, holding page tables and reverse-map entries."""

    def __init__(self):
        self.words = {}
        self.next_table = 0x10000

    def read(self, address):
        return self.words.get(address, 0)

    def write(self, address, value):
        self.words[address] = value & ((1 << 64) - 1)

    def new_table(self):
        ppn = self.next_table
        self.next_table += 1
        return ppn

    def map(self, root, vpn, pte):
        """Write leaf PTE for vpn under root, adding tables as needed; return the leaf word address."""
        table = root
        for level in range(3):
            address = word_address(table, vpn_index(vpn, level))
            entry = self.read(address)
            if not entry & PTE_P:
                entry = table_entry(self.new_table())
                self.write(address, entry)
            table = pte_page(entry)
        address = word_address(table, vpn_index(vpn, 3))
        self.write(address, pte)
        return address


class Walk:
    def __init__(self, reads, leaf_address, pte, fault):
        self.reads = reads
        self.leaf_address = leaf_address
        self.pte = pte
        self.fault = fault


def walk(memory, root, vpn, error_addresses=()):
    """Four-level walk from root; a read of an address in error_addresses fails as with pt_rsp_err."""
    table = root
    reads = []
    for level in range(4):
        address = word_address(table, vpn_index(vpn, level))
        reads.append(address)
        entry = memory.read(address)
        if address in error_addresses or not entry & PTE_P:
            return Walk(reads, address if level == 3 else None, entry, True)
        if level == 3:
            return Walk(reads, address, entry, False)
        table = pte_page(entry)
    raise AssertionError("unreachable")


# RESPONSES
class Response:
    """What miss_rsp carries; `allocate` and `hold` are outcomes that need more work before a response."""

    def __init__(self, pfn=0, nc=False, fault=False, allocate=False, hold=False):
        self.pfn = pfn
        self.nc = nc
        self.fault = fault
        self.allocate = allocate
        self.hold = hold

    def __eq__(self, other):
        return vars(self) == vars(other)

    def __repr__(self):
        return f"Response({vars(self)})"


FAULT = Response(fault=True)


def miss_outcome(walk_result, write):
    """Outcome of a miss by the leaf PTE, in the order of the interface's table."""
    if walk_result.fault:
        return FAULT
    pte = walk_result.pte
    if write and not pte & PTE_W:
        return FAULT
    if pte & PTE_NC:
        return Response(pfn=pte_page(pte), nc=True)
    if pte & PTE_PU:
        return Response(hold=True)
    if pte & PTE_VC:
        return Response(pfn=pte_page(pte) & FRAME_MASK)
    return Response(allocate=True)


def response_fields(response):
    """(fault, nc, pfn) on the port; a fault always carries pfn zero."""
    if response.fault:
        return (1, 0, 0)
    return (0, int(response.nc), response.pfn)


# LEAF PTE WRITES
def pending_update(pte):
    return pte | PTE_PU


def fill_complete(pte, frame):
    return with_page((pte | PTE_VC) & ~PTE_PU, frame & FRAME_MASK)


def eviction_complete(pte, ppn):
    return with_page(pte & ~(PTE_VC | PTE_PU), ppn)


def classify_leaf_write(old, new, ppn):
    """Name the form of a block write of a leaf PTE (old as read, ppn the page behind it), or None if illegal."""
    if not old & PTE_PU and new == pending_update(old):
        return "eviction start" if old & PTE_VC else "fill start"
    if old & PTE_PU and not old & PTE_VC and new & PTE_VC:
        frame = pte_page(new)
        if frame <= FRAME_MASK and new == fill_complete(old, frame):
            return "fill complete"
        return None
    if old & PTE_PU and old & PTE_VC and new == eviction_complete(old, ppn):
        return "eviction complete"
    return None


def eviction_writes_pte(pte, frame, ppn):
    """Step 4 of an eviction writes the PTE only if it names the frame with VC set, or holds the frame's page with PU
    set and VC clear (a fill whose final write failed); otherwise the eviction only frees the frame."""
    if pte & PTE_VC:
        return (pte_page(pte) & FRAME_MASK) == frame
    return bool(pte & PTE_PU) and pte_page(pte) == ppn


# REVERSE MAP IN MEMORY
def rmap_words(ppn, vpn, pte_address, slot, residence=0, dirty=False, valid=True):
    word0 = (ppn & PPN_MASK) | (((vpn >> 9) & ((1 << 27) - 1)) << 36) | (int(valid) << 63)
    word1 = (pte_address & WORD_ADDRESS_MASK) | ((slot & 7) << 45) | ((residence & 0xFF) << 48) | (int(dirty) << 56)
    return word0, word1


def rmap_fields(word0, word1):
    pte_address = word1 & WORD_ADDRESS_MASK
    return {
        "valid": bool(word0 >> 63),
        "ppn": word0 & PPN_MASK,
        "vpn": (((word0 >> 36) & ((1 << 27) - 1)) << 9) | (pte_address & 0x1FF),
        "pte_address": pte_address,
        "slot": (word1 >> 45) & 7,
        "residence": (word1 >> 48) & 0xFF,
        "dirty": bool((word1 >> 56) & 1),
    }


def rmap_address(base, frame):
    return (base + 2 * frame) & WORD_ADDRESS_MASK


def rmap_cache_slot(frame):
    """(bank, index, tag) of a frame in the reverse-map cache."""
    return frame & 1, (frame >> 1) & 0xFF, (frame >> 9) & 0x7FF


# PAGE DATA ON THE MEMORY PORT
def lane_check_bits(data, poisoned=False):
    return secded.encode(data, poison=poisoned)


def beat_check_bits(lanes, poisoned_lanes=0):
    return [lane_check_bits(lane, bool(poisoned_lanes >> index & 1)) for index, lane in enumerate(lanes)]


def pass_lane(data, check):
    """A lane through the mover: (data out, check bits out, corrected, poisoned)."""
    corrected_data, outcome = secded.decode(data, check)
    poisoned = outcome == secded.UNCORRECTABLE
    return corrected_data, secded.encode(corrected_data, poison=poisoned), outcome == secded.CORRECTED, poisoned


def ecc_log(page, beat, lanes, writeback):
    return (page & FRAME_MASK) | ((beat & 0x7F) << 20) | ((lanes & 0xF) << 27) | (int(writeback) << 31)


# PTE CACHE
class PteCache:
    """256 sets of two ways with one LRU bit a set; holds only final PTEs (P with NC, or P with VC and PU clear)."""

    SETS = 256

    def __init__(self):
        self.ways = [[None, None] for _ in range(self.SETS)]
        self.lru = [0] * self.SETS

    @staticmethod
    def cacheable(pte):
        return bool(pte & PTE_P) and (bool(pte & PTE_NC) or (bool(pte & PTE_VC) and not pte & PTE_PU))

    def lookup(self, slot, vpn):
        index = vpn & 0xFF
        for way, entry in enumerate(self.ways[index]):
            if entry is not None and entry[0] == slot and entry[1] == vpn:
                self.lru[index] = 1 - way
                return entry[2]
        return None

    def fill(self, slot, vpn, pte):
        if not self.cacheable(pte):
            return None
        index = vpn & 0xFF
        ways = self.ways[index]
        way = next((w for w in (0, 1) if ways[w] is not None and ways[w][:2] == (slot, vpn)), None)
        if way is None:
            way = next((w for w in (0, 1) if ways[w] is None), self.lru[index])
        ways[way] = (slot, vpn, pte)
        self.lru[index] = 1 - way
        return way

    def invalidate_key(self, slot, vpn):
        index = vpn & 0xFF
        for way in (0, 1):
            entry = self.ways[index][way]
            if entry is not None and entry[:2] == (slot, vpn):
                self.ways[index][way] = None

    def invalidate_all(self):
        self.ways = [[None, None] for _ in range(self.SETS)]

    def invalidate_slot(self, slot):
        """A root write removes every way of its slot, so the slot's next process cannot hit its predecessor's PTEs."""
        for ways in self.ways:
            for way in (0, 1):
                if ways[way] is not None and ways[way][0] == slot:
                    ways[way] = None

    def evict_frame(self, vpn, frame):
        """An eviction's update ignores the slot: it drops each way of vpn whose PTE has VC set and names frame."""
        index = vpn & 0xFF
        for way in (0, 1):
            entry = self.ways[index][way]
            if entry is None or entry[1] != vpn:
                continue
            pte = entry[2]
            if pte & PTE_VC and pte_page(pte) == frame:
                self.ways[index][way] = None


# STALE WALKS AND ALLOCATIONS
def walk_is_stale(marked, lock_taken_on_leaf, leaf_locked_at_issue):
    """A walk answers, fills and allocates only if nothing made it stale: a marking of its key or slot, a lock taken
    on its leaf address while it runs, or its leaf read issued while the lock table holds that address."""
    return marked or lock_taken_on_leaf or leaf_locked_at_issue


def allocation_proceeds(lock_broadcast_since_handover, entry_marked_stale):
    """A fill whose entry was marked stale, or that saw a lock on its PTE address broadcast since the walk handed it
    over, gives up before its own lock: it writes nothing, its frame goes back to the free queue and its entry is
    walked again."""
    return not (lock_broadcast_since_handover or entry_marked_stale)


def allocation_fills(entry_stale_at_tag_write):
    """The allocation fills the PTE cache after its final PTE write and before its unlock, unless its entry is stale
    in the cycle of the tag write, since its PTE may belong to another process by then."""
    return not entry_stale_at_tag_write


# PTE LOCK (INV_COMMAND 3 AND 4)
class PteLock:
    """Software's PTE lock, without timing: COMMAND_STATUS bits and what the block does when it takes the lock."""

    def __init__(self):
        self.state = "idle"
        self.key = None
        self.address = None
        self.no_frame = False
        self.error = False

    def status(self):
        """COMMAND_STATUS: bit 0 busy, bit 1 the locked PTE named no frame, bit 2 held, bit 3 page-table error."""
        return (int(self.state == "waiting") | (int(self.no_frame) << 1) | (int(self.state == "held") << 2)
                | (int(self.error) << 3))

    def command(self, slot, vpn, address):
        """Command 3 with INV_VPN and LOCK_PTE, taken in the cycle of the write after the key is invalidated as
        command 1 does; ignored while a PTE lock is busy or held. Bits 1 and 3 clear."""
        if self.state != "idle":
            return False
        self.state = "waiting"
        self.key = (slot, vpn)
        self.address = address
        self.no_frame = False
        self.error = False
        return True

    def take(self, locked_addresses, pte, error=False):
        """The block takes the lock once no fill or eviction holds the PTE address; pte is the entry it then reads,
        and error a page-table error on that read or on a write of the eviction, which keeps the lock. Returns None
        while it waits, ("evict", frame) when a P, VC, NC-clear PTE names a frame (the eviction leaves VC and PU
        clear and the frame invalid, not pushed), ("error",) or ("no frame",)."""
        if self.state != "waiting" or self.address in locked_addresses:
            return None
        self.state = "held"
        if error:
            self.error = True
            return ("error",)
        if pte & PTE_P and pte & PTE_VC and not pte & PTE_NC:
            return ("evict", pte_page(pte) & FRAME_MASK)
        self.no_frame = True
        return ("no frame",)

    def locks(self, address):
        """From the lock to the release, walks of the address replay and no fill starts on it."""
        return self.state == "held" and self.address == address

    def release(self, slot, vpn):
        """Command 4 releases a held lock of its key; while the command is busy it only invalidates."""
        if self.state == "held" and self.key == (slot, vpn):
            self.state = "idle"
            self.key = None
            self.address = None
            return True
        return False


# EVICTION NOTICES
class CoreNotices:
    """A core's unsent eviction notices: one goes with each miss and the others are dropped (PM-8), and a shootdown
    of a frame drops its unsent notice (PM-6)."""

    def __init__(self):
        self.pending = []

    def replace(self, frame):
        if frame not in self.pending:
            self.pending.append(frame)

    def shootdown(self, frame):
        if frame in self.pending:
            self.pending.remove(frame)

    def next_miss(self):
        """The notice that rides on the next miss, or None; the others are dropped."""
        notice = self.pending[0] if self.pending else None
        self.pending = []
        return notice


def notice_voided(frame, acknowledged_frames, answered_frames):
    """The block voids a notice on its way when it takes that core's acknowledgment of the frame or answers that
    core with the frame (PM-7)."""
    return frame in acknowledged_frames or frame in answered_frames


# FRAMES, FREE QUEUE AND EVICTOR
INVALID = "invalid"
QUEUED = "queued"
VALID = "valid"


class Frames:
    """Hand sweep of the evictor, free-frame queue order and eviction choice, without timing."""

    def __init__(self, frame_count, low_mark=16, high_mark=64):
        self.frame_count = frame_count
        self.low_mark = low_mark
        self.high_mark = high_mark
        self.state = [INVALID] * frame_count
        self.residence = [0] * frame_count
        self.dirty = [False] * frame_count
        self.free = []
        self.hand = 0
        self.running = False

    def allocate(self):
        if not self.free:
            return None
        frame = self.free.pop(0)
        self.state[frame] = VALID
        self.residence[frame] = 0
        self.dirty[frame] = False
        return frame

    def answer(self, frame, mask, dirty=False):
        self.residence[frame] |= mask
        self.dirty[frame] |= dirty

    def notice(self, frame, core):
        self.residence[frame] &= ~(1 << core)

    def sweep_step(self):
        """One evictor decision: returns ("push", F), ("evict", F, shootdown mask) or None when idle."""
        if len(self.free) < self.low_mark:
            self.running = True
        if len(self.free) >= self.high_mark or self.frame_count == 0:
            self.running = False
        if not self.running:
            return None
        for _ in range(self.frame_count):
            frame = self.hand
            self.hand = (self.hand + 1) % self.frame_count
            if self.state[frame] == INVALID:
                self.state[frame] = QUEUED
                self.free.append(frame)
                return ("push", frame)
            if self.state[frame] == VALID and not self.residence[frame]:
                return self._evict(frame)
        for _ in range(self.frame_count):
            frame = self.hand
            self.hand = (self.hand + 1) % self.frame_count
            if self.state[frame] == VALID:
                return self._evict(frame)
        return None

    def _evict(self, frame):
        mask = self.residence[frame]
        writeback = self.dirty[frame]
        self.state[frame] = QUEUED
        self.residence[frame] = 0
        self.dirty[frame] = False
        self.free.append(frame)
        return ("evict", frame, mask, writeback)


# REGISTERS
FAB = "fab"
CORE = "core"

OKAY = 0
ERROR = 1

REGISTERS = {
    0x000: ("ID", FAB, "RO", 0x0DCC0100, 0xFFFFFFFF),
    0x004: ("STATUS", FAB, "RO", None, 0x1),
    0x008: ("IRQ_ENABLE", FAB, "RW", 0, 0x1),
    0x100: ("CONTROL", CORE, "RW", 0, 0x1),
    0x104: ("FRAME_COUNT", CORE, "RW", 0, 0x1FFFFF),
    0x108: ("RMAP_BASE_LO", CORE, "RW", 0, 0xFFFFFFFF),
    0x10C: ("RMAP_BASE_HI", CORE, "RW", 0, 0x1FFF),
    0x110: ("WATER_MARKS", CORE, "RW", (64 << 16) | 16, 0x01FF01FF),
    0x114: ("INIT_STATUS", CORE, "RO", None, 0x1),
    0x120: ("INV_VPN_LO", CORE, "RW", 0, 0xFFFFFFFF),
    0x124: ("INV_VPN_HI", CORE, "RW", 0, 0x70F),
    0x128: ("INV_COMMAND", CORE, "WO", 0, 0x0),
    0x12C: ("COMMAND_STATUS", CORE, "RO", 0, 0xF),
    0x130: ("LOCK_PTE_LO", CORE, "RW", 0, 0xFFFFFFFF),
    0x134: ("LOCK_PTE_HI", CORE, "RW", 0, 0x1FFF),
    0x180: ("IRQ_STATUS", CORE, "RW1C", 0, 0x1),
    0x184: ("ECC_LOG", CORE, "RO", 0, 0xFFFFFFFF),
    0x188: ("ECC_CORRECTED", CORE, "RO", 0, 0xFFFFFFFF),
    0x18C: ("ECC_POISONED", CORE, "RO", 0, 0xFFFFFFFF),
    0x1C0: ("HITS", CORE, "COUNTER", 0, 0xFFFFFFFF),
    0x1C4: ("WALKS", CORE, "COUNTER", 0, 0xFFFFFFFF),
    0x1C8: ("FILLS", CORE, "COUNTER", 0, 0xFFFFFFFF),
    0x1CC: ("WRITEBACKS", CORE, "COUNTER", 0, 0xFFFFFFFF),
    0x1D0: ("EVICTIONS", CORE, "COUNTER", 0, 0xFFFFFFFF),
    0x1D4: ("SHOOTDOWNS", CORE, "COUNTER", 0, 0xFFFFFFFF),
    0x1D8: ("CLEARS_DROPPED", CORE, "COUNTER", 0, 0xFFFFFFFF),
}
for _slot in range(8):
    REGISTERS[0x140 + 8 * _slot] = (f"ROOT_LO[{_slot}]", CORE, "RW", 0, 0xFFFFFFFF)
    REGISTERS[0x144 + 8 * _slot] = (f"ROOT_HI[{_slot}]", CORE, "RW", 0, 0xF)

ID_VALUE = 0x0DCC0100


class RegisterFile:
    """AHB-visible registers: answers (resp, rdata) and records the commands that writes issue."""

    def __init__(self):
        self.core_in_reset = False
        self.values = {}
        self.commands = []
        self.roots = [0] * 8
        self.init_done = False
        self.reset_core()
        self.reset_fabric()

    def reset_core(self):
        for offset, (_, domain, _, reset, _) in REGISTERS.items():
            if domain == CORE:
                self.values[offset] = reset or 0
        self.roots = [0] * 8
        self.init_done = False

    def reset_fabric(self):
        self.values[0x008] = 0

    def irq(self):
        return bool(self.values[0x180] & self.values[0x008] & 1)

    def access(self, offset, write, size=2, wdata=0):
        entry = REGISTERS.get(offset)
        if size != 2 or entry is None:
            return ERROR, 0
        name, domain, kind, _, mask = entry
        if domain == CORE and self.core_in_reset:
            return ERROR, 0
        if not write:
            return OKAY, self.read(offset)
        if kind == "RW":
            self.values[offset] = wdata & mask
            if name.startswith("ROOT_HI"):
                slot = (offset - 0x144) // 8
                self.roots[slot] = ((wdata & 0xF) << 32) | self.values[offset - 4]
                self.commands.append(("root", slot, self.roots[slot]))
        elif kind == "RW1C":
            self.values[offset] &= ~(wdata & mask)
        elif kind == "COUNTER":
            self.values[offset] = 0
        elif name == "INV_COMMAND":
            self.commands.append(self.command(wdata & 0xFFFFFFFF))
        return OKAY, 0

    def read(self, offset):
        name, _, kind, _, mask = REGISTERS[offset]
        if name == "ID":
            return ID_VALUE
        if name == "STATUS":
            return 0 if self.core_in_reset else 1
        if name == "INIT_STATUS":
            return int(self.init_done)
        if kind == "WO":
            return 0
        return self.values[offset] & mask

    def command(self, code):
        vpn = ((self.values[0x124] & 0xF) << 32) | self.values[0x120]
        slot = (self.values[0x124] >> 8) & 7
        if code == 1:
            return ("invalidate", slot, vpn)
        if code == 2:
            return ("invalidate all",)
        if code == 3:
            return ("lock pte", slot, vpn, (self.values[0x134] << 32) | self.values[0x130])
        if code == 4:
            return ("release", slot, vpn)
        return ("none", code)

    def count(self, offset, amount=1):
        self.values[offset] = (self.values[offset] + amount) & 0xFFFFFFFF

    def count_saturating(self, offset, amount=1):
        self.values[offset] = min(self.values[offset] + amount, 0xFFFFFFFF)
