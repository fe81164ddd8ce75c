.. ============================================================================
.. README.rst : layout ECOs kept outside the build
.. ============================================================================

===========
Layout ECOs
===========

1. Design
=========

Each folder holds the patches, layout stage and sign-off configuration of one
layout ECO that a later layout no longer needs. None of them is read by the
``Makefile``, by ``make ci`` or by the sign-off configuration of the main line.
They run only in the tree of the commit named in the next table, where they
stand at the paths that the table gives, and ``make release-signoff`` runs them
there.

============= ======================================= ========== ===================================
Folder        ECO                                     Commit     Paths in that commit
============= ======================================= ========== ===================================
release_1_1   ECO 1 on release 1.0's routed database  b1a2730    ``eco/`` and ``signoff/`` (the
              (descriptor written with the valid bit             ``signoff`` folder here), run by
              clear ends tracking), release 1.1                  ``make release-signoff RELEASE=1.1``
============= ======================================= ========== ===================================

The files are byte for byte those of commit b1a2730. Runs E1 and E2 (runs
record r10_eco1) made and judged the ECO, and run F6 rebuilt release 1.1 with
them (runs record r13_release_1_1_rebuild). The main line has carried the
ECO's change in its RTL since release 2.0, and later releases were laid out
again.
