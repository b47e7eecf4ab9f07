.. ---------------------------------------------------------------
.. release.rst  Release 1.0 of the block
.. ---------------------------------------------------------------

=============
Release 1.0
=============

Release 1.0 holds the RTL frozen at commit 3d38232 with the TAP change of
commit 60bbb89, the layouts of the lane's run L17 and the top's run T40,
and the closing run C1 (runs/closing_signoff.rst), whose figures stand in
runs/signoff.csv and in the README's table. ``make signoff`` rebuilds both
levels, signs them off and writes the hand-off views of this release with
their manifest (``build/handoff/MANIFEST.rst``).

The release is not signed off. The open items are listed in the README,
section 4, and in signoff/pending, so ``signoff run --release`` was not run
on either level.
