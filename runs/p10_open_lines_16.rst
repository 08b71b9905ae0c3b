p10: outline for OPEN_LINES = 16
================================

After run p8 the base revision was set to 16 open lines, which the plan
accepts (16 to 40), to bring the placed count toward the budget. The netlist
shrank from 54,228 to 46,757 cells and from 8,862 to 7,750 um2. In the core of
p8 it placed at 38.4%, so the outline was set again for 44%: 9,277 / 0.44 =
21,080 um2 for the cells, with 5,665 um2 of macros 26,750 um2, which at 3:2 is
200.3 by 133.5 um. The rows and sites make that 200.286 by 133.38 um (die
202.446 by 135.54 um).

The buffer row now starts 36 um from the west edge and the tag and counter
row 112 um, the farthest east that each can go without reaching the pin
channel of ``u_desc_addr``.

==============================  ================  ================
Figure                          OPEN_LINES 32     OPEN_LINES 16
                                (p9, 211.5x141)   (p10, 200.3x133.5)
==============================  ================  ================
Synthesized cells               54,228            46,757
Placed cells, taps              57,401, 4,506     49,620, 4,311
Placed instances                61,907            53,931
Cell area (um2)                 10,576            9,282
Utilization                     43.8%             44.1%
Worst slack (ps)                +68.2             +87.2
One-cycle match slack (ps)      +106.3            +142.9
SLVT share of cells             4.1%              2.9%
Drop estimate, VDD and VSS      0.75%, 0.74%      0.72%, 0.73%
Routing overflow (tracks)       6                 1
Scan chains on clk              579 to 580        513 to 514
==============================  ================  ================

The placed count of about 54,000 instances is still above the plan's 46,000,
since taps, the scan enable tree and repair add about 7,200 instances to the
synthesized netlist. The worst path into each unit is now in the window
lookup (+87.2 ps, the descriptor toggle from the packet builder) and the line
tracker's free-line return (+89.9 ps). The run was made from a clean checkout
of the repository, since the working copy held RTL edits in progress.

The placed netlist proved equivalent to the RTL with the scan controls held
low (exit 0), and the early sign-off run on the placed DEF passed lock, taps,
exceptions, constraints and SDC.
