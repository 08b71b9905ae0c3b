Final revision
==============

The final revision adds remote completion signaling to the signed-off base
revision. A window's descriptor can mark one line of the window as its signal
line. The put of that line leaves with opcode 9 and carries a remote counter
index and increment in header bits that the base keeps at zero, and it issues
only once every earlier request of its window has been acknowledged. Other
puts of the window flow as before. The interface specification
(``doc/interface.rst``, Signal lines) gives what is seen at the ports, and the
plan (``doc/plan.rst``) gives the design.

The base revision is frozen, so the change is kept as patches against it.

===============  ========================================================
Patch            Contents
===============  ========================================================
``rtl.patch``    the RTL of the final revision, against ``rtl/``
``tb.patch``     the testbench runs of the final revision, against ``tb/``
===============  ========================================================

Both are unified diffs for ``patch -p1`` from the repository root.

Building
--------

With ``VARIANT=final`` make copies ``rtl/`` and ``tb/`` to
``build/final/src/`` and applies every ``eco/*.patch`` there in name order.
A patch that does not apply exactly (no fuzz) stops the build. The copy's
``rtl/files.f`` then lists the files under ``build/final/src/rtl/``, and
``designs/final.json`` names the same copies for sign-off. The copy is made
again only when a file of ``rtl/`` or ``tb/`` or a patch changes.

Synthesis, the layout stages, the reset check and the scan shift then run on
the copy with the same scripts as the base, into ``build/final/``. Only the
floorplan stage differs. It reads the base revision's floorplan database
(``build/base/floorplan/contagem_fma.odb``, built first if it is missing) and
copies the die, core, rows, tracks, macro places and orientations, pin shapes
and pin channel blockages onto the new netlist by name. The power grid is then
drawn by the base's own script on that floorplan, so it comes out the same.
For example, a netlist of the base RTL with no patch gives a floorplan DEF
equal byte for byte to the base's.

The base revision's RTL is left as it is. The layout scripts serve both
revisions, so a change to them (such as the scan chains in leaf order at the
clock tree stage, run record h1) is made for both, and both are laid out and
signed off again after it. ``make final gds`` rebuilds the base's routed
database from the committed scripts, byte for byte at the same thread count.

Sign-off
--------

The final revision is signed off as variant ``final``:

::

    signoff run signoff/contagem_fma.toml -D variant=final

It has the same locked limits as the base, and ``signoff/final.toml`` adds a
``[frozen]`` table that holds its ports, pin shapes, pin order and outline to
the base revision's routed DEF. ``make signoff`` signs off the base and then
the final revision, each into its own ``build/<variant>/signoff/full``.
