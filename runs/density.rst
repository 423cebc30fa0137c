Metal density of revisions 0 to 3
=================================

The sign-off command does not check density ("density was not checked"
in its drc check). ``make density`` runs the kit's density deck
(``met_min_ca_density.lydrc``) on a block's GDS and fails on any marker,
and on a missing or undefined clear-area figure or marker database. It
ran on 2026-12-23 on the GDS streams of revisions 0 to 3 that release
1.1's run built, with the SRAMs' own layout in them, about 2.5 minutes
each.

=====  ===========  ===========  ===========  ===========  =========
layer  revision 0   revision 1   revision 2   revision 3   limit
=====  ===========  ===========  ===========  ===========  =========
li1    16.4%        16.4%        16.4%        16.4%        60%
met1   24.3%        24.3%        24.3%        24.3%        60%
met2   11.7%        11.7%        11.7%        11.7%        60%
met3   9.7%         9.7%         9.7%         9.7%         60%
met4   8.1%         8.1%         8.2%         8.2%         60%
met5   11.7%        11.7%        11.7%        11.7%        76%
=====  ===========  ===========  ===========  ===========  =========

The deck states its limits as clear area (at least 0.4, and 0.24 on
met5), and the table gives one less that fraction. Each run reported 0
markers.

``make density-bad`` (in ``make ci``) runs the same deck on a planted
100 um square whose outline is 80% met1. It reported one marker and a
met1 density of 80.0%, and the check failed as it must. Before the
report path was made absolute, KLayout could not write the marker
database and still exited with 0: the check then stopped on the missing
database, which is why it reads the database rather than KLayout's exit
code. An outline of zero area makes the deck log -Infinity and flag
nothing, and the check stops on that too (seen on a planted GDS without
an outline).


Release 1.2
-----------

After the release run release_1_2, ``make density`` ran on the GDS
streams of revisions 0 to 3 that it built from a clean checkout of
commit c7f8126, about 1.5 minutes each. Each reported 0 markers.

=====  ===========  ===========  ===========  ===========  =========
layer  revision 0   revision 1   revision 2   revision 3   limit
=====  ===========  ===========  ===========  ===========  =========
li1    16.4%        16.4%        16.4%        16.4%        60%
met1   24.4%        24.4%        24.4%        24.4%        60%
met2   11.6%        11.7%        11.7%        11.6%        60%
met3   9.6%         9.6%         9.6%         9.6%         60%
met4   8.1%         8.1%         8.1%         8.1%         60%
met5   11.7%        11.7%        11.7%        11.7%        76%
=====  ===========  ===========  ===========  ===========  =========

Not covered: the deck judges the whole outline, with no window and no
minimum density. No metal fill is drawn, so the chip's fill and density
rules must cover the block.
