================================
Storage revision as an ECO
================================

1. Design
=========

The storage revision (specification, section 11) is built as an ECO of the
frozen base. The base's RTL, bench and flow scripts are not edited, so that
make rebuilds the base database from them. The revision is held in
``storage.patch``, a unified diff of ``rtl``, ``model``, ``tb``,
``tests/cases`` and ``design.json`` against the base, which make applies to a
copy of the sources with ``patch -p1``.

The patch is generated from a working copy of the revision. Each file that
the base has changed since that copy was taken is merged three ways first, so
that the patch applies to the current base with no fuzz. Only
``rtl/staging_buffer.sv`` needed this, and its storage change (write
descriptors with the length at the last pass) merged cleanly with the base's
new output stage.

2. Flow
=======

The copy is made in ``build/storage_src`` and built in ``build/storage``. The
stage commands run inside the copy, so its scripts and constraints are the
ones used. The floorplan stage, ``flow/floorplan_from_base.tcl``, takes the
base's ``build/base/2_floorplan.odb`` whole and draws nothing again. The base
database is cut down to its macros, taps and ports and read as DEF in
floorplan mode, which brings the outline, rows, tracks, pins, macro places,
blockages and the M7 group obstructions. Taps and the supply grid are not
taken by that mode, so they are copied shape by shape. The later stages are
the base's own scripts.

The targets are listed below. Each stage is redone when the content of its
inputs changes, and the base databases are read as plain inputs, so no
storage target can start a base stage.

=========================  =====================================================
Target                     Result
=========================  =====================================================
``storage-src``            patched copy and ``design.root.json``
``storage-synth``          ``build/storage/1_synth.v``
``storage-floorplan``      ``build/storage/2_floorplan.odb`` from the base's
``storage-place``          ``build/storage/3_place.odb``
``storage-cts`` to         later stages with the base's scripts
``storage-final``
``storage-compare``        placed databases of both revisions compared
``compare-placed-cases``   the comparison fails on planted faults
``storage-ci-flow``        both of the above
=========================  =====================================================

3. Sign-off
===========

``signoff/witten_rpa_storage.toml`` includes the base's locked limits. Its
design file is ``build/storage_src/design.root.json``, the patched
``design.json`` with every path from the project root, because sign-off and
the bench read paths from there. The ``[frozen]`` table holds pins, pin order
and outline against ``build/base/6_final.odb``, and the eleven base bench runs
are run on the revision's RTL as an extra bench.

``scripts/compare_placed.py`` shows that the revision keeps the base's die
and core, rows, tracks, blockages, pins and their order along each edge,
macro places and orientations and supply grid, and that no block shape lies
on M7 inside a reserved group. ``make signoff`` runs both.
