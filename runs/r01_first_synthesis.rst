R01: first synthesis and the miss-table depth
=============================================

Commit 96444b5 (RTL as first completed), ``make synth`` into a scratch output folder, Yosys with the approved SS
libraries, no placement.

The first synthesis at the planned depth of 24 entries gave 65,491 cells. Setting ``MISS_ENTRIES`` to 16, the lowest
depth that the specification accepts, gave 59,358 cells, so 16 is the depth that comes nearest the planned 47,000.

==========================  ==============  ==============
figure                      24 entries      16 entries
==========================  ==============  ==============
cells                       65,491          59,358
buffers (BUFx*)             5,434           4,934
flip-flops (DFFHQNx1)       17,207          15,807
clock gates (ICGx1)         701             668
cell area, macros included  16,356 um2      15,414 um2
==========================  ==============  ==============

The design has about 54,000 logic cells (buffers aside) at 16 entries, 15% over the planned 47,000. The two
additions that the design review made, residence bits in flip-flops and SRAM hold buffers, account for about 10,000
cells, and the hold buffers are not in this count yet. The excess comes from storage rather than logic. Unit synthesis of each module gave:

===============  ========  =======  ======================================================================
unit             cells     plan     main contents
===============  ========  =======  ======================================================================
``dcc_miss``     11,812    10,000   16 entries of key, eight waiters with tags, and result (3,075 flops)
``dcc_walker``   11,077    9,000    16 walks, leaf queue, PTE-cache pipeline (2,098 flops)
``dcc_rmap``     16,247    7,000    4,608 residence and dirty flip-flops, two 256-way read ports
``dcc_alloc``    4,538     8,000    with ``dcc_evict`` (1,793); four fill slots and the free-queue head
``dcc_mover``    7,076     12,000   ring control, poison flags, eight SEC-DED encoders and decoders
``dcc_order``    3,655     5,000    lock table and shootdown engine
``dcc_regs``     4,789     3,000    eight 36-bit roots staged and committed, nine counters
===============  ========  =======  ======================================================================

The residence bits alone are 4,608 flip-flops with 512 clock gates, which the plan counted at about 7,000 cells and
which take 16,247 with their read ports. No function was padded or cut. The figure and its cause stand as the
design's size, within the limit of 94,000 cells.
