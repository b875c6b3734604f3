######################
Metal-Only ECO Changes
######################

Each folder here holds one change for the metal-only ECO stage: its RTL,
model and case-generator change as ``change.patch`` (for ``patch -p1`` from
the project's root) and a ``README.rst`` that says what the change does. The
stage applies the patch to a copy, never to the base's own files, and is run
with ``make eco-metal METAL_ECO=NAME``. The Metal-Only ECO note describes the
stage, what it keeps frozen and how its result is judged.

The changes are listed below.

=================  ===============================================================
Folder             Change
=================  ===============================================================
``revision_m1``    the stage's test: metal revision 1 and a REVISION read flag
=================  ===============================================================
