e1: first equivalence check
===========================

The first equivalence check of the synthesized netlist against the RTL
(``make equiv``, netlist of about 16:06) ended without an answer, twice. The
first run found 4,451 registers without a partner and asked for the reset.
The second, with both resets held, used its whole budget of 900 s and left
74,499 compare points open.

The cause was the shared work tree. The reference is written from the RTL at
the time of the check, and the netlist came from a synthesis a few minutes
older. Between the two, the front end had committed changes, so the check
compared two different designs. The equivalence target now depends on its
netlist, so make rebuilds a stale netlist before the reference is written.

To confirm this, the RTL was copied aside and synthesized, and both designs
were taken from that copy:

==================================================  ===================  ===========
Job                                                 Result               Time
==================================================  ===================  ===========
Netlist and reference from different RTL            no answer            900 s
Same RTL, both resets held                          equivalent           22 s
Same RTL, no reset assumed                          equivalent           23 s
Same RTL, registers paired one to one               stopped, no answer   over 120 s
Placed netlist (scan flops, chains, taps ignored)   equivalent           25 s
==================================================  ===================  ===========

The check now assumes no reset, which claims more. Registers stay free to
pair, since the one-to-one pairing was slower. The check holds ``scan_en``
and ``test_mode`` at 0, so the shift paths are not covered here, and with two
clocks it does not look for glitches on clocks and resets.
