Matera-DCC interface
====================

This note defines everything that is seen at the ports and registers of ``dcc``. A testbench can be written from it
alone. The design behind the ports is in the specification (``doc/spec.rst``).

Notation
--------

Indexed port groups carry one field for each of the eight cores, packed with core 0 in the low bits. For example
``miss_req_vpn[36*c +: 36]`` is core ``c``'s VPN. A transfer on a valid/ready pair takes place in a ``core_clk`` cycle
in which both are high at the rising edge. The block keeps ``pt_req_*`` and ``mem_cmd_*`` stable while valid is high and
ready is low. Valid-only signals (responses, credits, shootdowns and their acknowledgments) transfer in every cycle in
which valid is high. All ports except the AHB-Lite port and ``fab_irq`` are sampled and driven on ``core_clk``.

Addresses and formats
---------------------

==============  ====  ================================================================
field           bits  meaning
==============  ====  ================================================================
VPN             36    virtual page number, virtual address bits 47 to 12
PPN             36    physical page number
frame           20    DRAM-cache frame number (4 KB frames, 4 GB a block)
slot (``ctx``)  3     context slot of the core's process
word address    45    physical address bits 47 to 3 of a 64-bit word (``pt_req_addr``)
==============  ====  ================================================================

Page tables are four-level radix tables of 512 64-bit entries. The walk of slot ``s`` starts at the table whose PPN is
``ROOT[s]``. Level ``L`` (0 to 3) reads the entry at word address ``{table_ppn, vpn[35-9L -: 9]}``. Levels 0 to 2 hold
table entries, level 3 holds the leaf PTE.

Table entry (levels 0 to 2):

======  =====================
bits    field
======  =====================
0       P, next table present
47:12   PPN of the next table
others  ignored
======  =====================

Leaf PTE (level 3):

======  ====  ===================================================================
bits    name  meaning
======  ====  ===================================================================
0       P     page present
1       W     page writable
2       NC    non-cacheable: the translation is the PPN, the page is never cached
3       VC    valid-in-cache: bits 31:12 hold the frame, bits 47:32 are zero
4       PU    pending update: the block is changing this mapping
47:12   PPN   physical page (VC clear) or frame (VC set)
others        kept as read when the block writes the entry back
======  ====  ===================================================================

The block writes a leaf PTE only while it holds that PTE's lock, and only in these three ways:

* ``{PU=1}`` added to the entry as read (start of a fill or an eviction);
* fill complete: ``VC=1``, ``PU=0``, bits 47:12 = ``{16'b0, frame}``;
* eviction complete: ``VC=0``, ``PU=0``, bits 47:12 = PPN.

Every other bit is written back as it was read.

Reverse-map entry in memory. Frame ``F``'s entry is two words at word address ``RMAP_BASE + 2F`` (word 0) and
``RMAP_BASE + 2F + 1`` (word 1). Software clears the whole region (``2 * FRAME_COUNT`` words) to zero before it sets
``CONTROL.ENABLE``.

====  =====  ======================================================================
word  bits   field
====  =====  ======================================================================
0     35:0   PPN of the page held in the frame
0     62:36  VPN bits 35 to 9
0     63     valid: the frame holds a page
1     44:0   word address of the page's leaf PTE (VPN bits 8 to 0 are its low bits)
1     47:45  slot
1     55:48  residence bits, one for each core
1     56     dirty: a write miss was answered with this frame
1     57     queued: the frame is in the free queue or being filled (valid clear)
1     63:58  zero
====  =====  ======================================================================

Miss ports
----------

========================  ===  =====  ==============================================
signal                    dir  width  meaning
========================  ===  =====  ==============================================
``miss_req_valid``        in   8      core ``c`` presents a miss
``miss_req_ready``        out  8      the block takes core ``c``'s miss
``miss_req_ctx``          in   8x3    slot
``miss_req_vpn``          in   8x36   VPN
``miss_req_tag``          in   8x3    core's own tag, returned with the response
``miss_req_write``        in   8      the core will write the page
``miss_req_evict_valid``  in   8      eviction notice rides on this miss
``miss_req_evict_frame``  in   8x20   frame of the TLB entry that the core replaced
``miss_rsp_valid``        out  8      response for core ``c``
``miss_rsp_tag``          out  8x3    tag of the answered miss
``miss_rsp_pfn``          out  8x36   frame (zero-extended) or, with ``nc``, the PPN
``miss_rsp_nc``           out  8      non-cacheable page: ``pfn`` is the PPN
``miss_rsp_fault``        out  8      no translation: ``pfn`` is zero
========================  ===  =====  ==============================================

Rules for a core:

* A miss names ``{ctx, vpn}``. A core never has two misses to one ``{ctx, vpn}`` in flight, and never two misses with
  one tag in flight. Up to eight misses of one core can be in flight, one for each tag.
* The request must stay stable while valid is high and ready is low. The block may keep ready low for any number of
  cycles, for example while the miss table is full or the core domain is initializing.
* Responses have no ready: a core takes a response in every cycle. Responses of one core can come in any order.
* A core that replaces a TLB entry naming frame ``F`` may send ``F`` as an eviction notice with its next miss. A
  notice is optional: a core that sends none only keeps its residence bit set longer.
* A miss carries at most one notice. A core that has replaced several entries since its last miss sends one of their
  frames and drops the other notices. A notice is never sent on a later miss than the next one.
* A core drops an unsent notice for ``F`` when a shootdown of ``F`` arrives, and a TLB entry that a shootdown removes
  gives no notice.
* A core sends a notice for ``F`` only while it holds no TLB entry naming ``F``, and drops an unsent notice for ``F``
  when a response naming ``F`` arrives.
* A core handles responses and shootdowns in the order of the cycles in which they arrive. A response naming a frame
  always arrives at least one cycle before any shootdown naming that frame.
* A notice is older than a response naming its frame if the miss carrying it was first presented (valid high) no
  later than the cycle in which the response arrived. The block ignores such a notice, because the core replaced its
  entry before it was given the frame again. A notice on a miss first presented after the response clears the bit.

Outcomes of a miss on ``{ctx, vpn}``, by the leaf PTE:

=================================  =================================================================
leaf PTE                           response
=================================  =================================================================
walk fails (P clear at any level,  ``fault=1``, ``nc=0``, ``pfn=0``
or ``pt_rsp_err``)
P, write miss, W clear             ``fault=1``, ``nc=0``, ``pfn=0``
P, NC                              ``nc=1``, ``pfn`` = PPN
P, VC, PU clear                    ``pfn`` = frame
P, VC clear, NC clear, PU clear    the block allocates a frame, fills it, and answers with the frame
PU set                             held until the lock is released, then taken again from the walk
=================================  =================================================================

Responses naming a frame are sent only after the frame holds the page. A write miss answered with a frame marks the
frame dirty, so its eviction writes the page back.

Duplicate misses. Misses from several cores to one ``{ctx, vpn}`` that meet in the block are merged: one walk serves
them all, and each is answered with the same outcome. The order in which they are answered is free. A miss that
arrives after the merged entry was answered, or while the entry is stale or its frame is locked, is walked again and
can get a later mapping.

Hit latency. A lone miss whose PTE is in the PTE cache and whose page is cached is answered 7 cycles after the
request transfer (``miss_rsp_valid`` high in the 7th rising edge after the handshake edge), and never later than 8 with
no other traffic. With all eight ports presenting such misses every cycle, the block answers one miss every cycle,
as long as the frames answered hit the reverse-map cache. Frames that share a reverse-map entry (frame numbers equal in
bits 8:0 and different above) each cost a replacement over the page-table port when they are answered in turn.

Shootdowns
----------

================  ===  =====  ======================================================================
signal            dir  width  meaning
================  ===  =====  ======================================================================
``sd_req_valid``  out  8      one-cycle pulse: core ``c`` must drop every TLB entry naming the frame
``sd_req_frame``  out  20     the frame; valid in the cycle of any ``sd_req_valid`` pulse
``sd_ack``        in   8      one-cycle pulse: core ``c`` holds no TLB entry naming the frame
================  ===  =====  ======================================================================

One shootdown is in flight at a time. It is sent to exactly the cores whose residence bit for the frame is set, in
one cycle, and it completes when each of them has acknowledged. An acknowledgment counts from the cycle after the
``sd_req_valid`` pulse; one in the same cycle as the pulse is ignored. A core acknowledges only after it has handled every
response that arrived before the shootdown. The block sends no response naming the frame between the shootdown and
the frame's next fill, unless a page-table error ends the eviction before the frame is freed. The frame then keeps
its page, and misses on the page can be answered with it again. An acknowledgment
with no shootdown outstanding for that core is ignored.

Page-table port
---------------

================  ===  =====  ======================================
signal            dir  width  meaning
================  ===  =====  ======================================
``pt_req_valid``  out  1      request
``pt_req_ready``  in   1      the page-table path takes the request
``pt_req_addr``   out  45     word address
``pt_req_write``  out  1      write ``pt_req_wdata``; otherwise read
``pt_req_wdata``  out  64     write data
``pt_req_tag``    out  6      request tag
``pt_rsp_valid``  in   1      response (no ready)
``pt_rsp_tag``    in   6      tag of the answered request
``pt_rsp_rdata``  in   64     read data (zero for a write)
``pt_rsp_err``    in   1      the access failed
================  ===  =====  ======================================

Every request, read or write, gets exactly one response. Responses can come in any order and at any later cycle.
The block never has two requests with one tag outstanding. The page-table path performs requests to one word in the
order they were accepted, so a read accepted after a write returns the written data. A response is never accepted
while the core domain is in reset.

Tags 0 to 31 are walks (tag = miss-table entry). Tags 32 to 63 are the block's own accesses to PTEs and reverse-map
entries.

When a read or write of a reverse-map entry is answered with ``pt_rsp_err``, the block waits for the responses of the
other accesses of that replacement and then sends its writes and reads again, with the same addresses and data. It
goes on only after an attempt in which no access failed, so it can stop answering misses while the page-table path
keeps failing these accesses.

Memory port
-----------

==================  ===  =====  ==================================================================================
signal              dir  width  meaning
==================  ===  =====  ==================================================================================
``mem_cmd_valid``   out  1      command
``mem_cmd_ready``   in   1      the memory stop takes the command
``mem_cmd_write``   out  1      the block sends the page on ``mem_out``; otherwise the stop sends it on ``mem_in``
``mem_cmd_cache``   out  1      ``mem_cmd_page`` is a DRAM-cache frame (zero-extended); otherwise a PPN
``mem_cmd_page``    out  36     page
``mem_in_valid``    in   1      one 256-bit beat of a page read
``mem_in_data``     in   256    four 64-bit lanes, lane 0 in the low bits
``mem_in_ecc``      in   32     eight check bits for each lane, lane 0 in the low bits
``mem_in_credit``   out  1      one-cycle pulse: one more inbound beat can be sent
``mem_out_valid``   out  1      one beat of a page write
``mem_out_data``    out  256    as ``mem_in_data``
``mem_out_ecc``     out  32     as ``mem_in_ecc``
``mem_out_credit``  in   1      one-cycle pulse: one more outbound beat can be sent
==================  ===  =====  ==================================================================================

A page is 128 beats, beat 0 at the lowest address. The block sustains one page every 128 cycles when the stop
answers a read within 120 cycles of its command and returns an outbound credit within 26 cycles of the beat. The stop returns the beats of reads in command order. The block
sends the beats of writes in command order, each write's beats after its command transfer. Credits count beats.
After a core-domain reset the stop holds 128 inbound credits and the block holds 32 outbound credits. The block
returns one inbound credit for each beat that leaves its staging buffer, and the stop returns one outbound credit for
each beat that it has taken out of its own buffer.

A fill of page ``P`` into frame ``F`` is a read of ``P`` (``cache=0``) followed by a write of ``F`` (``cache=1``). A
writeback is a read of ``F`` (``cache=1``) followed by a write of ``P`` (``cache=0``). The stop orders every later read
or write of a page, in memory or in the cache, behind earlier writes to that page.

Check bits. Each lane is a (72,64) SEC-DED word. Data bit ``i`` takes code position ``pos(i)``, the ``i``-th integer
(from 0) in 3 to 71 that is not a power of two. Check bit ``j`` (0 to 6) is the XOR of the data bits whose position has
bit ``j`` set. Check bit 7 is the XOR of all 64 data bits and check bits 0 to 6. On the way in, the block computes the
syndrome ``s`` (check bits 0 to 6 recomputed, XOR received) and the overall parity ``p`` of all 72 bits:

=======  =====  ====================================================================
``s``    ``p``  outcome
=======  =====  ====================================================================
0        0      no error
any      1      one bit in error, corrected (position ``s``; ``s=0`` is check bit 7)
nonzero  0      uncorrectable: the lane is poisoned
=======  =====  ====================================================================

A syndrome above 71 with ``p=1`` names no bit: the lane counts as corrected and its data is unchanged. An uncorrectable
lane keeps its data as received. On the way out, every lane is encoded again from its (corrected) data. A poisoned lane
then has check bits 0 and 1 inverted, which every SEC-DED decoder of this code reports as uncorrectable, whatever the
data.

AHB-Lite register port
----------------------

================  ===  =====  ========================================
signal            dir  width  meaning
================  ===  =====  ========================================
``ahb_sel``       in   1      HSEL
``ahb_addr``      in   12     HADDR, byte address
``ahb_trans``     in   2      HTRANS (IDLE 0, BUSY 1, NONSEQ 2, SEQ 3)
``ahb_write``     in   1      HWRITE
``ahb_size``      in   3      HSIZE; only 2 (32 bits) is supported
``ahb_wdata``     in   32     HWDATA, in the data phase
``ahb_ready``     in   1      HREADY of the bus
``ahb_rdata``     out  32     HRDATA
``ahb_readyout``  out  1      HREADYOUT
``ahb_resp``      out  1      HRESP (OKAY 0, ERROR 1)
``fab_irq``       out  1      interrupt, level, on ``fab_clk``
================  ===  =====  ========================================

The port is an AHB-Lite slave on ``fab_clk``. An access is one NONSEQ or SEQ transfer with ``ahb_sel`` and
``ahb_ready`` high. A fabric-domain register answers with no wait state. A core-domain register access crosses to
``core_clk`` and inserts wait states until the core side has acted (typically 6 wait states, about 135 for INV_COMMAND
2, and 135 to about 260 for a ROOT_HI write, whose sweep takes 256 to 520 ``core_clk`` cycles). An access with
``ahb_size`` other than 2, to an unmapped offset, or to a core-domain register while the core domain is in reset gets
the two-cycle ERROR response and changes nothing. After a core-domain reset ends, core registers answer ERROR
until STATUS bit 0 is set, up to three ``fab_clk`` cycles later.

Registers
---------

Offsets are bytes. Fields not listed read as zero and ignore writes. Every core-domain register resets with the core
domain, to zero unless the table gives another value.

========  ==============  ======  ======  ======================================================================
offset    name            domain  access  fields
========  ==============  ======  ======  ======================================================================
0x000     ID              fab     RO      0x0DCC0100
0x004     STATUS          fab     RO      bit 0: core domain out of reset
0x008     IRQ_ENABLE      fab     RW      bit 0: ECC interrupt enable (reset 0)
0x100     CONTROL         core    RW      bit 0 ENABLE: allocation and eviction run (reset 0)
0x104     FRAME_COUNT     core    RW      bits 20:0: frames 0 to FRAME_COUNT-1 are managed (reset 0)
0x108     RMAP_BASE_LO    core    RW      word address bits 31:0 of frame 0's reverse-map entry
0x10C     RMAP_BASE_HI    core    RW      bits 12:0: word address bits 44:32
0x110     WATER_MARKS     core    RW      bits 8:0 low mark, bits 24:16 high mark (reset 16 and 64)
0x114     INIT_STATUS     core    RO      bit 0: tag memories cleared after reset
0x120     INV_VPN_LO      core    RW      VPN bits 31:0 of the next command
0x124     INV_VPN_HI      core    RW      bits 3:0: VPN bits 35:32; bits 10:8: slot
0x128     INV_COMMAND     core    WO      1: invalidate ``{slot, vpn}``; 2: invalidate every entry;
                                          3: lock the PTE of ``{slot, vpn}``; 4: release that lock
0x12C     COMMAND_STATUS  core    RO      bit 0: PTE lock busy; bit 1: the locked PTE named no frame; bit 2: PTE
                                          lock held; bit 3: page-table error in the command
0x130     LOCK_PTE_LO     core    RW      word address bits 31:0 of the leaf PTE for command 3
0x134     LOCK_PTE_HI     core    RW      bits 12:0: word address bits 44:32
0x140+8s  ROOT_LO[s]      core    RW      root table PPN bits 31:0 of slot ``s`` (reset 0)
0x144+8s  ROOT_HI[s]      core    RW      bits 3:0: root table PPN bits 35:32; a write commits the root
0x180     IRQ_STATUS      core    RW1C    bit 0: uncorrectable ECC error logged
0x184     ECC_LOG         core    RO      bits 19:0 frame or PPN of the page, bits 26:20 beat, bits 30:27 lanes,
                                          bit 31 writeback (page is a PPN)
0x188     ECC_CORRECTED   core    RO      corrected lanes (saturating)
0x18C     ECC_POISONED    core    RO      poisoned lanes (saturating)
0x1C0     HITS            core    RO      miss-table entries answered from the PTE cache (merged misses count
                                          once)
0x1C4     WALKS           core    RO      walks started
0x1C8     FILLS           core    RO      every page moved into a frame, also when the fill's final PTE write
                                          then fails
0x1CC     WRITEBACKS      core    RO      pages written back
0x1D0     EVICTIONS       core    RO      frames freed by the evictor or by the PTE-lock command (an eviction
                                          that a page-table error ends is not counted)
0x1D4     SHOOTDOWNS      core    RO      shootdowns sent
0x1D8     CLEARS_DROPPED  core    RO      residence clears dropped on a full queue
========  ==============  ======  ======  ======================================================================

The event counters (0x1C0 to 0x1D8) are 32 bits, wrap, and are cleared by a write of any value. A write to any other
RO register is answered OKAY and ignored. INV_COMMAND reads as zero. ECC_CORRECTED and ECC_POISONED saturate and are
cleared only by the core-domain reset. ECC_LOG holds the first poisoned beat since IRQ_STATUS was last cleared. A
poisoned beat in the ``core_clk`` cycle of an IRQ_STATUS clear is logged and sets the status again.

Command registers:

* A ROOT_HI write commits ``{ROOT_HI, ROOT_LO}`` as slot ``s``'s root. Every walk and miss-table entry of slot ``s``
  is marked stale, and every PTE of slot ``s`` is removed from the PTE cache, before the write completes. A miss
  accepted after the write completes therefore uses the new root.
* INV_COMMAND 1 removes ``{slot, vpn}`` from the PTE cache and marks every walk and entry of that key stale before
  the write completes. Command 2 does the same for every key.
* INV_COMMAND 3 locks the leaf PTE of ``{slot, vpn}``, whose word address software writes to LOCK_PTE beforehand.
  The block takes the key and the address in the cycle of the write. It first does what command 1 does, and the
  write completes after that, with COMMAND_STATUS bit 0 set. The block then waits until no fill or eviction holds a
  lock on that PTE, takes the lock (bit 2 rises) and reads the PTE. If the PTE has P and VC set and NC clear, the
  frame it names is evicted: its cores are shot down, the page is written back if dirty, and the PTE is written
  with ``VC=0``, ``PU=0`` and the PPN. Otherwise the PTE is not written and bit 1 is set. Bit 0 then falls. From the
  lock to the release, misses on the PTE wait and no fill starts on it. The command runs whether or not
  ``CONTROL.ENABLE`` is set.
* INV_COMMAND 4 does what command 1 does, and also releases the PTE lock if its ``{slot, vpn}`` is the locked key.
  Bit 2 falls before the write completes, and the waiting misses walk the PTE again. Command 4 while bit 0 is set
  does only what command 1 does.
* COMMAND_STATUS bit 1 and bit 3 are cleared by the next command 3 that is taken, and an ignored command 3 leaves them.
  Bit 3 is set when a page-table error (on the PTE read or on a write of the eviction) ends the command. The lock is
  then kept, the PTE is left as the error left it, and software must release the lock with command 4 without changing
  the PTE.
* Software changes a cacheable leaf PTE (NC clear before or after the change) only under this lock, whether VC is
  set or not. An NC PTE that stays NC can be written directly and then invalidated with command 1 for each of its
  keys. The sequence under the lock is: command 3, poll COMMAND_STATUS until
  bit 0 is clear, check bit 3, read the PTE, write the new PTE with PU and VC clear, then command 4. One PTE lock is
  held at a time, and command 3 while bit 0 or bit 2 is set is ignored. INV_VPN and LOCK_PTE can be written again
  once command 3 has completed. A fill that started before the lock ends first, and its frame is then evicted, so
  the block never overwrites the mapping that software writes. A fill that read the PTE before the lock but had not
  yet locked it gives up and walks again after the release.
* A page-table error on a PTE write of a fill or an eviction can leave PU set in that PTE. Misses on it then wait
  until the frame is evicted, or until software rewrites the PTE under the PTE lock.

Water marks. Software keeps ``low < high < FRAME_COUNT`` and ``high`` at most 256, which leaves room in the 260-deep
queue for the frames that failed fills return. With a high
mark at or above the frame count the evictor would keep evicting held frames.

Interrupt. ``fab_irq`` is ``IRQ_STATUS[0] & IRQ_ENABLE[0]``, carried to ``fab_clk`` by a synchronizer, so it follows
the status by up to three ``fab_clk`` cycles.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. ``core_rst_n`` is held low for at least four
``core_clk`` cycles and at least two ``fab_clk`` cycles, and ``fab_rst_n`` for at least four ``fab_clk`` cycles. Each
domain sees its reset two of its clock's rising edges after the pin changes.

=================  ================================================================================================
event              behaviour
=================  ================================================================================================
core domain reset  every ``miss_``, ``sd_``, ``pt_`` and ``mem_`` valid, ready and credit output is low, every
                   input on those ports is ignored, and all core-domain state is cleared. The cores, the memory
                   stop and the page-table path are reset with the core domain, so credits start again at their
                   reset counts on both ends. The fabric domain goes on: an access to a fabric register is
                   answered, an access to a core register gets ERROR, and ``fab_irq`` falls. After the reset ends,
                   the tag memories are cleared (256 cycles) and ``INIT_STATUS`` rises. ``miss_req_ready`` rises one
                   cycle after the domain leaves reset, so a miss presented in the first cycle is taken at the end
                   of the second; misses are answered only after ``INIT_STATUS`` rises.
fabric domain      the AHB port answers nothing while in reset (``ahb_readyout`` high, ``ahb_resp`` OKAY).
reset              ``IRQ_ENABLE`` clears. An access to a core register that was crossing is abandoned, and the core
                   side finishes or drops it by itself. The core domain goes on serving misses. An access in the
                   first fabric cycle after the reset ends is taken normally. A core-register access then waits
                   until the core side has finished the abandoned one.
=================  ================================================================================================

A core-domain reset writes nothing back. PTEs that name frames, PU bits of fills and evictions in progress,
reverse-map entries held only in the block and the pages in dirty frames are left as they are. After a reset in
traffic, software rewrites every leaf PTE that has VC or PU set to its page's PPN with VC and PU clear, and clears
the reverse-map region, before it sets ``CONTROL.ENABLE``. The data in dirty frames is lost.

Ordering cases
--------------

=========================================  =================================================================
requests that meet                         outcome
=========================================  =================================================================
two misses to one ``{ctx, vpn}``           merged, same outcome, answer order free
(different cores)
miss to a page whose frame is being        held until the eviction completes, then walked again, and
evicted                                    answered with a new frame (or its PPN if NC by then)
eviction of frame ``F`` and an answer      the answer leaves before the residence bits are read, so the
naming ``F`` in flight                     shootdown covers that core, or the answer is held and replays
shootdown of ``F`` and a new miss that     the miss waits for the eviction; no response names ``F`` for the
would name ``F``                           old page after the shootdown
eviction notice for ``F`` and a newer      the set wins: the notice's clear is cancelled
response naming ``F`` to the same core
INV_COMMAND or ROOT write during a walk    the walk is stale, fills nothing, and its misses are walked again
of that key or slot                        after the write completes
two walks that fill one PTE-cache set      both ways end correct, in either order
PTE lock and misses to the page            misses wait until command 4, then walk the new PTE
PTE lock and a fill of the same PTE        the lock waits for the fill, then evicts its frame
credits on a full staging buffer           the stop never sends more beats than it holds credits
=========================================  =================================================================
