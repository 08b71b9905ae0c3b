h4: hold cells taken out at their causes
========================================

Release 1.1 carried 9,516 hold cells in the base revision and 9,394 in the
final one, about 15% of the instances (run a1, "Hold cells by cause"). Release
1.2 aims at half of that, 4,758 and 4,697, with hold at FF still at least
+10 ps in each mode. Run a1 split them by the pin at which each cell's path
ends. Three changes act on the three largest classes, each at its cause and
before repair pads it.

Changes
-------

Scan links between two leaf nets (3,435 and 3,391 cells). The chains were
stitched by location before the clock tree existed, in 30 columns of about
6.7 um, while a leaf cluster spans up to 50 um. So a chain crossed from leaf
to leaf about every four flops, and the capture flop's later clock took the
hold of each such link. The clock tree stage now stitches the flops of each
clock again, leaf net by leaf net, along a serpentine through bands of
13.5 um, and cuts the 30 chains in equal lengths from that one sequence (plan,
Test). Links between leaf nets fell from 9,309 as stitched to 972 in the base
revision and from 9,728 to 988 in the final one.

Macro inputs (1,866 and 2,151 cells). A macro input needs 50 ps of hold in
the macros' Liberty, doubled in its derate, so every cell of clock skew
against the launching flops counts. The macros are now clocked through their
own clock gates (run g1), which the tree builder balances like any other gate.
Hanging them on a branch after the tree was built, as release 1.1 did with
their leaf buffers, clocked them about 20 ps after the flops and left 1,915
macro hold cells in a trial of the base revision. Balanced by the builder they
come 188 to 195 ps after the pin at SS, ahead of the register mean of 207 ps.

Functional ends launched by a register (2,000 and 1,908 cells). Here the 5%
derate on the part of the two clock paths that is not common asked for more
hold delay than the real skew did. The shorter tree of run c2 cuts that part.

Result
------

From ``scripts/hold_cells.tcl`` on the routed layouts (``make figures``, the
final stage's extraction, FF), against run a1:

========================================  ==============  ==============  ==============  ==============
Cause (cells, um2)                        Base, 1.1       Base, 1.2       Final, 1.1      Final, 1.2
========================================  ==============  ==============  ==============  ==============
Scan link, flops on one leaf net          6, 0.3          6, 0.3          8, 0.5          11, 0.6
Scan link, flops on two leaf nets         3,435, 209.6    595, 37.8       3,391, 207.5    575, 36.3
Scan link from a ``scan_in`` port         76, 5.7         31, 2.5         65, 5.2         27, 2.0
Functional D pin, launched by a register  2,000, 127.7    794, 53.5       1,908, 119.2    838, 55.2
Functional D pin, launched at a port      2,133, 159.6    1,936, 150.3    1,863, 145.2    1,556, 124.8
Macro input                               1,866, 162.7    1,024, 81.2     2,151, 180.7    1,188, 98.1
Other                                     0               0               8, 0.6          20, 1.4
All                                       9,516, 665.6    4,386, 325.6    9,394, 659.0    4,215, 318.5
Share of release 1.1                                      46%                             45%
========================================  ==============  ==============  ==============  ==============

On the ends launched by a register the mean OCV share fell from 9.8 to 7.8 ps
in the base revision and from 9.0 to 6.8 ps in the final one, with the clock
difference itself about the same (6.4 to 7.4 ps and 7.6 to 6.9 ps). Hold at
FF at sign-off is given in run s8.

The inputs from the ports hardly moved. Their minimum input delay is 0 at the
mean register arrival, so an input register still needs the derate on its own
clock path and the hold time of its flop as data delay, whatever the length of
the tree. Clocking the port registers a few picoseconds before the mean would
move that need to the outputs, whose hold slack at FF is only 22 to 24 ps at
the low end, so this was left.

What was not checked
--------------------

The three changes were made together in the final run, so the table gives
each class before and after, not each change alone. The tries of run c2 show
the tree stage's hold buffers alone falling from 7,553 to 2,424 over the same
changes, but the route stage adds about 2,000 more in each revision on
global routes and extracted wires, and that share was not split by cause.
