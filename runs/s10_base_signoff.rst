s10: whole sign-off of the base revision, release 1.3
=====================================================

The base revision with the RTL of release 1.3 (run t1: tracking entries,
turns, the deferred completion read, the tag table rule and the look-ahead
join) was laid out with release 1.2's floorplan, flow and scripts from a
clean clone of commit d3fb702 and signed off whole with ``--record``
(``make VARIANT=base revision-signoff SIGNOFF_FLAGS=--record``, 63 minutes
with the layout already built, which took 3.5 minutes). Its figures are in
``runs/signoff.csv``. The routed DEF has SHA-256 6b163356a3ea7229.

::

    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 3 (all): rtl/fma_response.sv:166: u_response.tag_alloc_mask[238] inverted in
            'tag_busy | tag_alloc_mask', in the logic of u_response.tag_free_valid
            note: survivor 29 (all): rtl/fma_packet_builder.sv:109: 'kind == QK_GET' stuck at 0 in
            'kind == QK_PUT || kind == QK_GET', in the logic of u_packet_builder.wcb_read_enable
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS contagem_fma-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks after it passed too: scan shift through all 32
chains (190 to 519 flops) and its failing case, the four-state reset check and
its failing case, the floorplan and scan check, and the new pin table check
(``make pin-table``), which holds the outline and all 2,176 pins to release
1.2's routed base layout, with its failing case.

==================================  ==================  ==================  ==================
Figure                              Release 1.2 (s8)    Release 1.3 (s10)   Aim of release 1.3
==================================  ==================  ==================  ==================
Setup, func at SS (ps)              +87.2               +62.3               at least +48
Hold at FF, func and shift (ps)     +12.7               +10.1               at least +10
Hold at SS (ps)                     +23.1               +16.8               met
Power at the workload (mW)          146.4               143.6               at most 149.5
Standard-cell area (um2)            9,892.9             10,030.4 (+1.4%)    at most 10,090.8
Hold cells                          4,386               4,433               at most 4,758
SLVT share of cells                 3.7%                3.1%                at most 32%
Static drop, VDD                    1.50%               1.51%               at most 2%
Cells after routing                 56,094              58,054
Registers                           15,808              15,907
Clock latency, mean at SS (ps)      207.1               218.7
Clock skew (ps)                     29.4                28.5
Port register spread, SS (ps)       13.5                15.1
Lines and branches covered          99.74%, 99.41%      99.68%, 99.29%      no lower than 1.2
Mutants caught                      29 of 30            28 of 30            as in release 1.2
==================================  ==================  ==================  ==================

Every aim of release 1.3 for the base revision holds but two. The testbench
of this run is that of commit d3fb702, before the review cases of run t2, and
two of its 1,238 lines and one branch more than in release 1.2 go uncovered:
the new tag table rule's held-response branch (``fma_response.sv`` 282 and
283) and one ``else`` of the packet builder (line 844). Mutant 3 survives a
rewrite of ``tag_free_valid`` in the same change: inverting one bit of the
allocation mask matters only when every other tag is busy, and then only
delays a get. Mutant 29 is release 1.2's mutant 26, which run u1 could
neither prove nor catch. Both stand open for the release run.

Hold at FF is 10.1 ps, with 0.1 ps to spare over the block's own 10 ps. The
ECO stage repairs to its margin and no more, so this figure sits at the
margin by construction. Setup fell from +87.2 to +62.3 ps. The worst paths at
SS now start at the queue head and end in the packet builder's list link
(``head[32]`` to ``link_valid``, +62.3 ps) and the queue's count (+73.5 ps),
then the response buffer pointer into the error count (+65.2 ps) and the
wake pick from the sync slots (+78.2 ps). The logic on these paths was not
read gate by gate here.
