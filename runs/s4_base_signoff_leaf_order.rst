Runs s3 and s4: the base revision signed off again
==================================================

Three things changed under the signed-off base revision of run f2: the
workload's steady window grew from 3,430 to 20,000 cycles, the unread inputs
of the structure check name ``rsp_flit[127:12]`` bit by bit instead of the
whole bus, and the locked limits gained the outline goal (die area at most
27,440 um2). Then run h1 changed the clock tree stage for both revisions. Each
step had a whole sign-off run of the base.

Run s3, the f2 layout with the new testbench and configuration
----------------------------------------------------------------

``signoff run signoff/contagem_fma.toml -D variant=base -j 4``, on the f2
layout, 68 minutes. Every check passed except record:

::

    FAIL  record       15 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_requests_per_cycle
            fail bench_cycles: 22428, recorded as 3430 (within 68.6)
            fail power_mw: 157.19, recorded as 153.43 (within 3.07)

The longer workload is also the activity for power, so power moved by 2.5%.
Structure passed with the 116 unread response bits listed one by one, the
goals passed with the die at 27,439.5 um2, and gate simulation ran the longer
workload on both netlists from all four starts.

Run s4, laid out with the scan chains in leaf order
---------------------------------------------------

``make final gds`` rebuilt the base from its placement with the clock tree
stage of run h1 (3 minutes 39 seconds), and ``signoff run
signoff/contagem_fma.toml -D variant=base -j 4 --record`` judged it in 66
minutes. Every check passed except one gate simulation item:

::

    FAIL  gatesim      23 of 24 items passed, 3465 s
            fail synth/test=fence: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 6001 test fence:
            watchdog: still running at cycle 6001

The testbench was being extended while the run went on (commit 3a8ff34, new
cases in ``test=fence`` for surviving mutants, with the cycle limit raised
from 6,000 to 25,000), and this item compiled a copy of the file that had the
new cases but not yet the new limit. The committed testbench passed gate
simulation in a run of its own on the same layout (``--only gatesim``, 24 of
24 items, 508 s). The release run judges the committed files from a clean
clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - f2
     - s4
   * - Setup at SS (func)
     - +80.4 ps
     - +77.4 ps
   * - Hold at FF
     - +5.3 ps
     - +9.3 ps
   * - Cells and taps after routing
     - 63,269 and 4,311
     - 60,323 and 4,311
   * - Cell area, utilization
     - 10,291 um2, 49.5%
     - 10,083 um2, 48.5%
   * - Wire
     - 468,964 um
     - 469,663 um
   * - Power (workload activity)
     - 153.4 mW (3,430-cycle workload)
     - 157.1 mW
   * - Router violations, DRC beyond stock, LVS
     - 0, 0, clean
     - 0, 0, clean

The figures of s4 are in ``runs/signoff.csv``. The mutant check of s4 ran
while the testbench changed, so its survivors are not quoted here. Run
separately on the committed testbench, it catches 30 of 30 mutants of the
base (``--only mutants``).

Not run in s3 or s4: the views and the pin match of the rebuilt base, which
follow in runs v1 and m1.
