Run u1: the surviving mutants of release 1.2
============================================

Release 1.2 signed off both revisions with 96.7% of the mutants caught, and
three survived: mutant 26 of the base revision, and mutants 30 and 104 of the
final revision. Runs s8 and s9 put them down as equivalent at the ports, 26
and 30 because the gated macro ports make the repeated buffer read harmless,
and 104 because it cannot be reached. This run checks those claims on the RTL
of release 1.2 (``rtl/`` and ``eco/rtl.patch`` of commit 057af66). Mutant 104
is now proved equivalent. Mutants 26 and 30 are not proved, and no test
catches them.

The edits
---------

The sign-off report names each mutant by the expression it changes. We made
the same change in the source, and ``tests/cases/mutants.tsv`` keeps each one
under a name, with the file, the line and the text before and after, so that
the numbers of a later sign-off do not matter.

============  ======================  ==============================  ==============================================
Mutant        Name                    Place                           Edit
============  ======================  ==============================  ==============================================
26 (base)     ``get_reread_base``     ``fma_packet_builder.sv:398``   ``is_request(d2_kind)`` becomes
                                                                      ``(d2_kind == QK_PUT || 1'b0 || d2_kind ==
                                                                      QK_ATOMIC)`` in the ``p1_hold`` branch of
                                                                      ``wcb_read_enable``
30 (final)    ``get_reread_final``    ``fma_packet_builder.sv:533``   the same edit
104 (final)   ``launch_busy_final``   ``fma_packet_builder.sv:296``   ``!core_busy`` becomes ``1'b1`` in
                                                                      ``q_wants_main``
============  ======================  ==============================  ==============================================

The report gives line 98 (107 in the final revision) for mutants 26 and 30,
which is the body of the function ``is_request``::

    survivor 26 (all): rtl/fma_packet_builder.sv:98: 'kind == QK_GET' stuck at 0 in
    'kind == QK_PUT || kind == QK_GET', in the logic of u_packet_builder.wcb_read_enable

The function is expanded at each call, and the mutant changes only one copy.
In the sign-off run's mutated netlist the mutant's select bit clears the
compare of the kind register that holds its value while ``p1_hold`` is high,
which is ``d2_kind``, so the copy is the one in the D2 branch of
``wcb_read_enable``. Lines of the final revision count in its patched copy of
the RTL.

Equivalence check first
-----------------------

``make mutant-netlist-equiv`` synthesizes the mutant and runs the project's
equivalence job against the unchanged RTL (``tools/README.rst``). The job for
``get_reread_base`` was run by hand before the target existed, with the
slow-corner libraries alone. The equivalence tool gave no answer for either kind of mutant.
For the repeated read it found the difference at the macro pins, where it
compares, and could not follow it to the ports::

    diagnosis: points that differ, with registers paired by name or behaviour (18):
      u_wcb.u_wcb_valid.g_128x64.u_macro.ren_in, u_wcb.g_lane[0].u_wcb_data.g_128x64.u_macro.ren_in, ...
    diagnosis: no trace: no run was found that reaches a case in which the designs part;
      10682 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 764 s

A second try with both resets named and held for three cycles (mode
``reset``) ran out of its 900 s the same way. For ``launch_busy_final`` the
answer was the same after 750 s, with 470 points that differ (macro pins and
registers fed by the launch decision). ``get_reread_final`` was not run there,
since its edit is the base's. An open miter stands in for the check.

The miter
---------

``make mutant-equiv MUTANT=NAME`` runs ``scripts/mutant_equiv.py``. It copies
the revision's RTL twice, makes the edit in one copy, and reads both into
Yosys with the macro models of ``tb/macros``. Every register is moved onto
``clk``. A register behind a clock gate takes the gate's enable, and one on
``cfg_clk`` moves on every second edge, which is what the divided clock does.
One step of the model is then one ``clk`` cycle. Both resets are low for the
first four cycles, ``scan_en`` and ``test_mode`` stay low, and every other
input is free in every cycle, so resets in mid-traffic are covered.

The script first searches for a difference. The two designs run side by side
from an all-zero state, and any output that differs in any cycle, valid or
not, is a difference (SymbiYosys with Yices). Then it tries a proof. The
mutant's registers and memories are replaced by the RTL's, so both read one
state, and the mutant must compute the same values as the RTL on the signals
written by the edited line in every state that the RTL reaches from reset.
If it does, the two designs step alike forever and every port agrees. The
registers start at zero, as in sign-off's own proofs, and the macros with any
contents. ABC's property-directed reachability either finds an invariant that
closes the proof or a reachable state where the signals differ. A difference
there need not reach a port, so the script then compares every next state and
memory write, and otherwise reports no answer.

The runs took the RTL of commit 057af66 from a copy, whose file list was given
as ``RTL_LIST``, with a search of 24 cycles and 1,800 s for each solver run::

    make mutant-equiv MUTANT=get_reread_base MUTANT_DEPTH=24 MUTANT_SECONDS=1800

The final revision's runs called the script itself, with the patched copy's
file list and ``--revision final``.

The failing case is ``make mutant-equiv-bad``, which runs the search on a
mutant that the testbench catches (``p1_valid`` stuck at 1 in ``p1_fire``,
mutant 15 of the base and 17 of the final revision). ``p1_fire`` then rises
with P1 empty, and ``req_flit`` differs from the first cycle::

    MUTANT DIFFERS: req_flit at cycle 1 of the trace

Results
-------

======================  ===============  ====================  ===============================  ============
Mutant                  Equivalence      Search, 24 cycles     Proof                            Result
======================  ===============  ====================  ===============================  ============
``launch_busy_final``   no answer,       no difference, 154 s  ``q_wants_main`` matches,        equivalent
                        750 s                                  frame 20, 1,294 clauses, 25 s
                                                               (137 s with the model)
``get_reread_base``     no answer,       no difference, 137 s  no answer in 2 x 1,800 s         not proved
                        764 s and 900 s
``get_reread_final``    not run          no difference, 156 s  no answer in 2 x 1,800 s         not proved
``fire_valid_base``     not run          differs at cycle 1,   not run                          caught
                                         39 s
``fire_valid_final``    not run          differs at cycle 1,   not run                          caught
                                         56 s
======================  ===============  ====================  ===============================  ============

Mutant 104 is equivalent. The proof closed at frame 20 with 1,294 clauses,
which agrees with the reasoning of run s5: the drain queue resets with the
core and nothing enters it during the counter sweep, so the queue head is
never valid while ``core_busy`` is high. The whole script took 5 minutes 14
seconds, each solver run on one core, and an earlier run of it closed at the
same frame with 1,265 clauses.

Mutants 26 and 30 differ from the RTL on ``wcb_read_enable`` whenever a get
waits in D2 behind a held P1, which a credit stall with a get behind a put
reaches (the directed case below holds one there for 86 cycles). The proof on
the edited line therefore cannot close, and it ran out of its 1,800 s at frame
8 in the base and frame 7 in the final revision. The two designs differ at the
ports only if the get's buffer line changes between its read at D1 and the end
of the hold, since a macro whose read clock is gated keeps its output. Showing
that it never changes takes the invariant that every buffer line is in exactly
one place (free, open, queued, parked or in the packet builder), over the 128
lines, the 144 queue entries and the parking lists. The comparison of every
next state needs that invariant too, and it ran out of its 1,800 s at frame 2
in both revisions. The script then reports no answer, after about an hour for
each revision.

The search cannot stand in for the proof here. The host port opens only after
the 64-cycle counter sweep that follows reset, and a get needs a descriptor
write before it, so a held get lies more than 70 cycles from reset. The search
slows to minutes a cycle after about 26 cycles. A search of 100 cycles for
``get_reread_base`` had covered 30 when its 3,600 s ran out, and ABC's bounded
search (``abc bmc3``) covered 29 in 1,512 s, both with no difference.

A directed case, built on the get payload test, aims at the only way these
mutants could show. It holds a get in D2 for 86 cycles without request credits
while 48 more lines of another window are allocated, written and closed, then
gives credits and checks the get's payload. It passes on the RTL and on the
mutants of both revisions, so it does not catch them either, and it is not in
the repository.

What stays open
---------------

Mutants 26 and 30 stay survivors. That they change nothing at the ports rests
on the buffer lines never being written while a request that read them waits
in D2. A fault there would corrupt the RTL's own gets, which the testbench's
payload checks look for, but no proof covers it. The proofs start from zero registers with
the macros holding any contents, and they hold ``scan_en`` and ``test_mode``
low. The macros are the behavioural models, which keep their read data while
the read clock is gated, and an unknown value of a model (a read of the
address written at the same edge) counts as zero in both designs.

The mutant numbers and lines will move with the RTL of release 1.3. The script
takes an edit whose text has moved to the one line of the file that holds it,
and refuses it where the text is on several lines. A new survivor gets a row
in ``tests/cases/mutants.tsv`` and the same two targets.
