p12: scan enable tree, names and slew
=====================================

The tree of p3 named each buffer and its output net alike
(``scan_enable_l1_525``). Sign-off writes a netlist from the DEF and reads it
in Yosys, which refused a cell with the name of a net, and the timing
sessions read the extracted parasitics with about a thousand warnings of the
kind ``pin scan_enable_l1_525:223 not found``, losing part of those nets. The
nets are now ``scan_enable_net_l<level>_<n>``. With the nets renamed in a copy
of the placed DEF, sign-off's equiv, rtl, structure and crossings checks
passed on the placed layout, so the clash was all that stopped them.

After routing, 13 buffers of the tree's second level saw input slews of 370 to
530 ps, against a limit of 320 ps, because two BUFx4 at the top each drove
18 buffers spread over half the die, and the tree is dont_touch. The leaves
are still BUFx4 with 24 loads each. Above them every level is a BUFx12f with
at most 8 loads, up to a single root, and one more BUFx12f under the scan_en
pin drives the wire to the root. Largest input slew of each level at
placement, with the case analysis on scan_en removed so that slews propagate:

==================  ==========  ==========
Level               p11 tree    p12 tree
==================  ==========  ==========
1 (leaves)          176 ps      32 ps
2                   483 ps      90 ps
3                   305 ps      186 ps
4                   none        47 ps
5 (root)            none        156 ps
6 (under the pin)   none        25 ps
scan enable pins    not read    153 ps
Buffers             794         781
==================  ==========  ==========

Routed slews of the new tree have not been measured yet.
