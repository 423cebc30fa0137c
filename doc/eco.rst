Functional changes after the freeze
===================================

The frozen design (revision 0) is delivered together with three revisions
that each add one functional change to a routed database. Revisions 1
and 2 patch the database of the revision before them with new cells.
Revision 3 changes revision 0 in metal only, on its spare cells, for a
stepping whose base layers are already in fabrication. Revision 0's RTL,
scripts and database stay as they are, so ``make`` still rebuilds it, and
each change is kept as a patch in ``eco/`` together with its model and
test changes.

==========  ===========================  ==============================
revision    change                       patches
==========  ===========================  ==============================
0           frozen design                none
1           ECO 1, soft-bit quantizer    ``eco/eco1.patch``
2           ECO 1 and ECO 2, peak range  ``eco/eco1.patch``,
                                         ``eco/eco2.patch``
3           ID register, read-only       ``eco/eco3.patch`` (on
            writes refused, in metal     revision 0)
==========  ===========================  ==============================

ECO 1 changes the quantizers in sb_out from truncation to rounding to the
nearest step, ties away from zero, with symmetric saturation at plus or
minus 31. ECO 2 adds the field PEAK_RANGE (bits 10:8, reset value 7) to
register SHIFT_TEST. In the second pass of the shift test a shift is then
active only when its window energy is above the noise threshold and also
reaches E_max >> PEAK_RANGE. Revision 3 makes offset 0x003C the
read-only register ID, whose bits 3:0 (REVISION) read 3, and a write to a
read-only register (STATUS, ACTIVE_SHIFTS, ENERGY_MAX, NOISE,
ACTIVE_CODES, VERDICT, ID) then ends with ERROR and changes nothing. Each
revision's specification, interface and model are the patched copies of
``doc/`` and ``model/``.

Building a revision
-------------------

``make eco1`` and ``make eco2`` build a revision in these steps, each
rerun only when the content of its inputs changes:

#. The sources (``rtl/``, ``tb/``, ``model/``, ``tests/``, ``doc/`` and
   ``design.json``) are copied to ``build/bauchi_jd/NAME/src`` and the
   revision's patches are applied in order. The patched model writes the
   bench cases and its tests must pass. ``flow/eco_design.py`` writes the
   revision's design description, which points the sign-off command at the
   copy and the testbench at the copy's cases (``+cases=``).
#. The patched RTL is synthesized with the script of revision 0.
#. ``flow/eco_patch.py`` finds the patch of the routed netlist (below).
#. ``flow/eco.tcl`` applies it to the routed database of the revision
   before and routes the result (below).
#. ``make eco1-gds`` and ``eco1-views`` write the GDS and the hand-off
   views, as for revision 0.

Finding the patch
-----------------

Synthesis of the patched RTL restructures logic far from the change, so
a fresh netlist cannot be compared gate by gate with the routed one. The
patch is found by function instead:

- Both netlists are simulated on the same 4,096 random patterns at the
  register outputs, ports and SRAM outputs (named alike in both). A net's
  signature is its value over all patterns. A quarter of the patterns
  each has ones with probability 1/2, 1/4, 3/4 and 1/16, so that wide
  compares and decoders toggle.
- A register input whose signature differs between the two netlists takes
  a new fan-in. Its cone is copied from the new netlist down to nets that
  the routed netlist already carries, found by equal signature (only for
  signatures with at least 16 ones and 16 zeros, so that rare and
  constant functions are always copied).
- Where a register input's new function only adds ones to the old one, or
  only removes some, the old net is kept and ORed or ANDed with a
  difference term, if that is cheaper than the whole cone. The term is a
  net of the new cone, or such a net joined with one net of the routed
  netlist that covers what the term misses (for example a register's hold
  arm). ECO 2's read-back bits take a term of two gates this way.
- Synthesis may merge a new compare into old logic. The RTL patch of
  ECO 2 marks the new compare ``(* keep *)`` so that it stays a net of its
  own that the search can find.
- A register of the new netlist that the routed one lacks is added as its
  scan twin.
- Cells whose every load is gone are removed, with the antenna diodes of
  their nets.
- The new cells are placed by repeated averaging over the cells that
  share their nets, with the routed cells held in place.
- A new flop takes the scan enable of the nearest flop of its clock, and
  is put into that flop's chain after it. Its clock leaf is one of the
  leaves of the 16 nearest flops of its clock: one new flop to a leaf
  while any is left, the leaf with the fewest sinks first. The leaves are
  sized to the clock-pin slew limit, and revision 2's three new flops on
  one leaf took it over (154.5 ps at tt against 150 ps). Any other
  input of a new flop that the database already carries, such as its
  reset, is joined once the flop is placed, to the net of that function
  whose driver lies nearest (a leaf of the reset tree, not its root).
- New cells and nets are named as the database names cells that it read
  from the netlist, with the brackets of an escaped name escaped, so that
  parasitics written from the layout name them as the netlist does.

Equal signatures are a hint only. In run signoff_7 the sign-off command
proved each revision's routed netlist equal to its synthesized netlist
(check equiv), and compared that with the patched RTL with scan_en at 0
(check rtl), proving all but 474 of about 41,900 compare points and
leaving those to 64 random runs of 20,000 cycles. No revision has a full
proof of its routed netlist against its patched RTL: ``make eco-equiv``
gave no verdict on revision 1 and has not been run on revisions 2 and 3,
and that requirement stays open in ``signoff/pending`` (row eco_equiv).

Applying it to the routed database
----------------------------------

``flow/eco.tcl`` reads the routed database, removes the fill, starts an
incremental global route and makes the edits. Every cell of the start is
then locked, so that legalization moves only new cells, and a new cell
whose NPC layer would come too close to a neighbour's is padded.

Repair may change only new cells and the nets that the patch touched.
Slew and load are repaired with the margins of revision 0's flow, hold
with its route-stage margin, and setup with a margin of 0.25 ns
(ECO_SETUP_MARGIN), first on placement estimates and again on the
extracted wires. The kept cells on a patched path are frozen, so the new
cells take the wider margin. The stage extracts its wires as sign-off
does, with the open extractor and the kit's via resistances
(``flow/eco_extract.tcl``), because the router's own extractor read the
worst path 0.18 ns below sign-off. After each repair only the nets whose
pins changed since they were last routed lose their wires and are routed
again, so a net that the repair left alone keeps the wire that it was
judged on. A new driver whose net is then still above the SDC's slew
limit less the margin takes the next drive strength of its function, for
at most three rounds of routing and extraction.

Antenna repair, fill and the database checks of revision 0 follow. The
stage stops with an error if any cell of the start has moved or changed
size, if a new driver is above the slew limit, or if an extraction leaves
a driver without wires.

The detailed router may still move the wires of nets next to the new
cells, tree nets among them, although their pins stay as they were
(revision 2 moved 13 such nets of the scan enable tree, the shift test's
gated clock and one clk_core leaf). The trees' cells, connections and
places are kept, which is what the ``[frozen]`` check holds, and sign-off
times the moved wires.

Sign-off of a revision
----------------------

``signoff/bauchi_jd_eco1.toml`` and ``signoff/bauchi_jd_eco2.toml`` use
the limits and the common configuration of revision 0, the revision's
design description and netlists, and a ``[frozen]`` table against the
routed database of revision 0. It keeps the ports, the clock trees, the
placement of every cell, the pins, their order and the outline. Its
exceptions are the cells that the patches removed and the new flops,
which ``make eco-except`` prints from the patch reports. Each revision
has its own target: at most 400 cells added or moved against revision 0.

``make signoff`` runs the sign-off command on revision 0 and the three
revisions, and the project's own scan, four-state and clock checks on
each (``make eco-checks REVISION=eco1``).

Revision order
--------------

ECO 1 is held until its scaling is approved, and ECO 2 may go into the
next stepping without it. That stepping takes the sources of revision 0
with ``eco/eco2.patch`` alone. The patch applies to them with line
offsets only, and the two patches in either order give the sources of
revision 2. ``make eco2-alone-bench``, which ``make ci`` runs, builds
these sources in ``build/bauchi_jd/eco2_alone/src`` by the steps of a
revision, and the patched model's tests and the testbench must pass on
them. Its configuration ``signoff/bauchi_jd_eco2_alone.toml`` names only
the design description.

No layout of this combination exists. The same ECO flow would make one
as a revision ``eco2_alone`` in ``ECO_REVISIONS``, with ``eco/eco2.patch``
as its only ``PATCHES`` entry, the routed database of revision 0
(``$(B)/final``) as ``START``, its chain report as ``CHAINS`` and its own
patch report as ``CHANGES``. The configuration would then need the files
of that layout, the 400-cell target and a ``[frozen]`` table against
revision 0 with the exceptions that ``make eco-except`` prints for it.
The list of revision 2 cannot serve, because it holds the cells of ECO 1
and ECO 2's patch report there is taken against revision 1.

Revision 3 in metal
-------------------

``make eco3`` builds revision 3 from revision 0's routed database. Its
sources are made as for the other revisions, and its synthesis serves
only as the reference of the equivalence proof. The layout is a change of
connections between cells that are already placed:

- The change is written by hand as a netlist of the spare gate types,
  ``eco/eco3_spares.v``. Each input port names the database pin whose net
  it takes, either an output pin with its buffer and inverter tree (in
  true or inverted polarity) or an input pin with its own net. Each output
  port names the input pin that it takes over.
- ``flow/spare_eco.py`` binds every gate to a free spare of its type in
  the u_csr group (inputs on the tie net, no load), the set of spares with
  the least distance to the gates' nets, and fills a constant input from
  the group's tie cell. For each input it takes the net of the tree whose
  driver's output transition rises least, estimated from the Liberty
  tables at the slow corner and the half perimeter of the net with the new
  pins. It writes ``patch.tcl`` and the report ``spare_map.txt``.
- ``flow/spare_eco.tcl`` moves the pins in the database, takes the wires
  off every net whose pins changed and writes the patched DEF.
- The changed nets are routed in a session of their own
  (``flow/spare_route.tcl``), on a DEF in which every other net is a
  special net whose wires are fixed shapes (``flow/spare_hold.py hold``).
  The router can then move no other wire. ``flow/spare_hold.py splice``
  copies the new wiring of the changed nets into the patched DEF, so
  every other net keeps the wiring of revision 0 exactly.
- ``flow/spare_checks.tcl`` loads the result, stops if any cell was added,
  removed, moved or resized, or on a routing rule marker or an antenna
  violation (the stage can add no diode), extracts as sign-off does, and
  reports timing, slew and the worst setup and hold path through each
  used spare (``new_paths.txt``).

A spare can be refused by name (``eco3_AVOID``): the first NOR2 of the
group has held met1 wires on both sides of its inputs, which leaves one
track for two nets. The gates that drive the response registers in
revision 0 are of the smallest sizes and stand 70 to 230 um from the
spares, too weak for a wire there and back. The read data bits therefore
join at an OR term of their read multiplexers that is formed near the
spares, and the refusal is rebuilt from the old register write and memory
access rather than from the old refusal.

The taps name instance pins of revision 0's netlist, so a new synthesis of
revision 0 renames them. ``python3 eco/eco3_taps.py NETLIST LIBERTY``
evaluates every net of the routed netlist over random values of the
request fields and lists the nets that carry the register write, the
memory access and the refusal, in either polarity, and the input terms of
the response registers' D gates. The taps of ``eco/eco3_spares.v`` are
chosen from that list.

``signoff/bauchi_jd_eco3.toml`` holds the base layers of revision 0
(the same cells in the same places, fill included), the clock trees, pins,
pin order and outline, and the supply grid's via4 and met5. The changed
nets take wires and vias from mcon to met4; li1 is allowed to change, but
the XOR of the two GDS streams (``make eco3-masks``) shows that it does
not. Run record: runs/eco3.rst.

Carrying the change into revisions 1 and 2
-------------------------------------------

Not built here. ``eco/eco3.patch`` applies to the sources of revision 1
(after ``eco/eco1.patch``) without offsets. On revision 2's sources it
applies with line offsets except two hunks of the unit bench
``tb/unit/control_tb.sv``, which ECO 2 also changes, so those two would be
redone by hand. A stepping that carries the change into revision 1 or 2
becomes a revision of its own, whose REVISION value is its own number, so
the patch for it sets that value.

In metal, the same stage would start from that revision's routed
database (``eco3_START``) with its own spare record and chain report. ECO
1 and ECO 2 added cells but used no spares, so every spare of u_csr is
free there too. ECO 2 rebuilt the read value of SHIFT_TEST, so the names
of the read multiplexer gates that ``eco/eco3_spares.v`` joins
(``_065763_``, ``_065779_``, ``_069286_``, ``_042380_``, ``_066733_``)
must be looked up again in that database, and the new paths timed there.
